#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VT_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_R$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_R$")
INVERTER_CELL = re.compile(r"^INVx\w+_ASAP7_75t_R$")
COMPARED_BITS = 64


class CheckFailure(Exception):
    pass


def run(command, log, timeout):
    """Run a tool with its output in a log, failing on a non-zero exit or a time-out."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckFailure(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def kit_paths():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms" / "asap7"
    libraries = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*"))
    libraries += [platform / "lib" / "NLDM" / "fakeregfile_128x64.lib",
                  platform / "lib" / "NLDM" / "fakeregfile_64x64.lib",
                  ROOT / "views" / "die_monitor.lib"]
    models = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    models += [ROOT / "rtl" / "models" / "fakeregfile_128x64.v", ROOT / "rtl" / "models" / "fakeregfile_64x64.v",
               ROOT / "rtl" / "models" / "die_monitor.v"]
    if len([path for path in libraries if "asap7sc7p5t_" in path.name]) < 5 or len(models) < 8:
        raise CheckFailure(f"cell views missing under {platform}")
    for path in libraries + models:
        if not path.is_file():
            raise CheckFailure(f"{path} missing")
    return libraries, models


def flatten(netlists, top, work):
    """Join the netlists, map every flavour to RVT, flatten, and write JSON and Verilog."""
    libraries, models = kit_paths()
    reads = []
    for index, netlist in enumerate(netlists):
        if not netlist.is_file():
            raise CheckFailure(f"{netlist} missing")
        copy = work / f"netlist{index}.v"
        copy.write_text(VT_SUFFIX.sub(r"\1_ASAP7_75t_R", netlist.read_text()))
        reads.append(f"read_verilog {'-overwrite ' if index else ''}{copy}")
    script = [f"read_liberty -lib {library}" for library in libraries] + reads
    script += [f"hierarchy -check -top {top}", "flatten", "setattr -mod -unset keep_hierarchy",
               f"write_json {work / 'flat.json'}", f"write_verilog -noattr {work / 'flat.v'}"]
    run(["yosys", "-q", "-p", "; ".join(script)], work / "flatten.log", 1800)
    design = json.loads((work / "flat.json").read_text())
    return design["modules"][top], models


def port_bits(module, name):
    if name not in module["ports"]:
        raise CheckFailure(f"the top has no port {name}")
    return module["ports"][name]["bits"]


def trace_chains(module, scan_in, scan_out):
    """Follow each chain from its scan_in bit through SI pins to a scan_out bit."""
    loads = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                loads.setdefault(bit, []).append((cell_name, pin))
    cells = module["cells"]
    out_bits = {bit: index for index, bit in enumerate(port_bits(module, scan_out))}
    scan_cells = {name for name, cell in cells.items() if SCAN_CELL.match(cell["type"])}

    # Find the scan inputs and scan outputs that a net reaches through buffers and inverters
    def successors(bit, inverted, seen):
        found = []
        if bit in out_bits:
            found.append(("port", out_bits[bit], inverted))
        for cell_name, pin in loads.get(bit, []):
            cell_type = cells[cell_name]["type"]
            if pin == "SI" and cell_name in scan_cells:
                found.append(("cell", cell_name, inverted))
            elif pin == "A" and (BUFFER_CELL.match(cell_type) or INVERTER_CELL.match(cell_type)):
                output = cells[cell_name]["connections"]["Y"][0]
                if output not in seen:
                    seen.add(output)
                    found += successors(output, inverted ^ bool(INVERTER_CELL.match(cell_type)), seen)
        return found

    chains = []
    visited = set()
    for index, bit in enumerate(port_bits(module, scan_in)):
        chain = {"index": index, "length": 0, "inverted": False, "error": None, "cells": []}
        chains.append(chain)
        current = bit
        inverted = False
        while True:
            found = successors(current, inverted, {current})
            where = chain["cells"][-1] if chain["cells"] else f"{scan_in}[{index}]"
            if not found:
                chain["error"] = f"cut after {where}: it reaches no SI pin and no {scan_out} bit"
                break
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found)
                chain["error"] = f"forks after {where} to {names}"
                break
            kind, name, inverted = found[0]
            if kind == "port":
                if name != index:
                    chain["error"] = f"ends at {scan_out}[{name}] after {chain['length']} flops"
                elif chain["length"] == 0:
                    chain["error"] = f"holds no flop, {scan_in}[{index}] goes straight to {scan_out}[{index}]"
                chain["inverted"] = inverted
                break
            if name in visited:
                chain["error"] = f"meets {name} a second time"
                break
            visited.add(name)
            chain["cells"].append(name)
            chain["length"] += 1
            inverted = not inverted
            current = cells[name]["connections"]["QN"][0]
    return chains, scan_cells - visited


def write_bench(module, top, chains, arguments, work):
    """Write a bench that shifts a pattern through every chain at once."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    count = len(chains)
    longest = max(chain["length"] for chain in chains if not chain["error"])
    cycles = longest + COMPARED_BITS
    lines += [f"  localparam int CHAINS = {count};", f"  localparam int CYCLES = {cycles};",
              f"  localparam int COMPARED = {COMPARED_BITS};", "",
              "  logic clock = 1'b0;", "  logic [CHAINS-1:0] shift_in = '0;", "  wire [CHAINS-1:0] shift_out;",
              "  logic [CHAINS-1:0] history [0:CYCLES];", "  int length [0:CHAINS-1];",
              "  logic inverted [0:CHAINS-1];", "  int mismatches [0:CHAINS-1];", "  logic [31:0] lfsr;",
              "  int failures;", ""]

    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if port["direction"] == "output":
            if name == arguments.scan_out:
                connections.append(f".{name}(shift_out)")
            continue
        if name == arguments.scan_in:
            connections.append(f".{name}(shift_in)")
        elif name in arguments.clocks:
            connections.append(f".{name}(clock)")
        elif name in (arguments.scan_enable, arguments.test_mode):
            connections.append(f".{name}({width}'b1)")
        else:
            connections.append(f".{name}({width}'b0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    lines += ["  // Shift clock, 10 ns", "  always #5 clock = ~clock;", "",
              "  // Shift a pseudo-random pattern and compare each chain after its length",
              "  initial begin"]
    # A chain that did not trace gets a length beyond the run, so it is not compared
    for chain in chains:
        length = cycles + 1 if chain["error"] else chain["length"]
        lines.append(f"    length[{chain['index']}] = {length};")
        lines.append(f"    inverted[{chain['index']}] = 1'b{int(chain['inverted'])};")
    lines += ["    failures = 0;", "    lfsr = 32'h1D87_2B41;", "    for (int n = 0; n < CHAINS; n++) begin",
              "      mismatches[n] = 0;", "    end",
              "    for (int k = 1; k <= CYCLES; k++) begin",
              "      @(negedge clock);",
              "      for (int n = 0; n < CHAINS; n++) begin",
              "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
              "        shift_in[n] = lfsr[0];",
              "      end",
              "      history[k] = shift_in;",
              "      @(posedge clock);",
              "      #1;",
              "      for (int n = 0; n < CHAINS; n++) begin",
              "        if (k >= length[n] && k < length[n] + COMPARED) begin",
              "          if (shift_out[n] !== (history[k - length[n] + 1][n] ^ inverted[n])) begin",
              "            if (mismatches[n] == 0) begin",
              "              $display(\"MISMATCH chain %0d cycle %0d: %b, expected %b\", n, k, shift_out[n],",
              "                       history[k - length[n] + 1][n] ^ inverted[n]);",
              "            end",
              "            mismatches[n] = mismatches[n] + 1;",
              "          end",
              "        end",
              "      end",
              "      if (k % 100 == 0) begin",
              "        $display(\"shifted %0d of %0d cycles\", k, CYCLES);",
              "      end",
              "    end",
              "    for (int n = 0; n < CHAINS; n++) begin",
              "      $display(\"CHAIN %0d %0d %0d\", n, length[n], mismatches[n]);",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    bench = work / "scan_shift_bench.sv"
    bench.write_text("\n".join(lines))
    return bench


def check(arguments):
    work = arguments.build.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ["yosys", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} not found")

    print(f"reading {' '.join(str(path) for path in arguments.netlist)}, top {arguments.top}", flush=True)
    module, models = flatten(arguments.netlist, arguments.top, work)
    scan_cells = [cell for cell in module["cells"].values() if SCAN_CELL.match(cell["type"])]
    print(f"{len(module['cells'])} cells, {len(scan_cells)} scan flops", flush=True)

    chains, orphans = trace_chains(module, arguments.scan_in, arguments.scan_out)
    if len(port_bits(module, arguments.scan_out)) != len(chains):
        raise CheckFailure(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
    if not scan_cells:
        raise CheckFailure("the netlist has no scan flop, so it has no chains")

    results = []
    for chain in chains:
        if chain["error"]:
            results.append((False, f"chain {chain['index']}: {chain['error']}"))
        elif chain["length"] > arguments.max_length:
            results.append((False, f"chain {chain['index']}: {chain['length']} flops, above the limit of "
                                   f"{arguments.max_length}"))
    if orphans:
        sample = ", ".join(sorted(orphans)[:5])
        results.append((False, f"{len(orphans)} scan flops in no chain, such as {sample}"))

    # Shift through the chains that trace cleanly
    traced = [chain for chain in chains if not chain["error"]]
    if not traced:
        return results
    bench = write_bench(module, arguments.top, chains, arguments, work)
    print(f"simulating {len(traced)} chains, longest {max(c['length'] for c in traced)} flops", flush=True)
    run(["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_bench", str(bench),
         str(ROOT / "tb" / "fc_fault_pkg.sv"), str(work / "flat.v")] + [str(model) for model in models],
        work / "compile.log", 1800)
    output = run(["vvp", "-n", str(work / "shift.vvp")], work / "shift.log", arguments.timeout)
    for line in output.splitlines():
        if line.startswith(("MISMATCH", "shifted")):
            print(f"  {line}", flush=True)
    reported = {int(n): (int(length), int(mismatches))
                for n, length, mismatches in re.findall(r"^CHAIN (\d+) (\d+) (\d+)$", output, re.M)}
    for chain in traced:
        if chain["index"] not in reported:
            results.append((False, f"chain {chain['index']}: no result from the simulation"))
            continue
        length, mismatches = reported[chain["index"]]
        polarity = "inverting" if chain["inverted"] else "non-inverting"
        if mismatches:
            results.append((False, f"chain {chain['index']}: {length} flops, {polarity}, {mismatches} of "
                                   f"{COMPARED_BITS} bits wrong after shifting"))
        elif chain["length"] <= arguments.max_length:
            results.append((True, f"chain {chain['index']}: {length} flops, {polarity}, {COMPARED_BITS} bits "
                                  f"shifted through"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", type=Path, help="top netlist first, then the blocks it instantiates")
    parser.add_argument("--top", default="tomah_fc")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--clocks", default="clk,hclk", help="inputs toggled as the shift clock")
    parser.add_argument("--max-length", type=int, default=700)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    arguments.clocks = arguments.clocks.split(",")

    try:
        results = check(arguments)
    except CheckFailure as error:
        results = [(False, str(error))]
    passed = 0
    failed = 0
    for verdict, text in results:
        print(f"{'PASS' if verdict else 'FAIL'} {text}", flush=True)
        if verdict:
            passed += 1
        else:
            failed += 1
    if not results:
        print("FAIL no chain was checked")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
