#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_x_bench.sv"
FAULT_PACKAGE = ROOT / "tb" / "fc_fault_pkg.sv"
CASES = ["rtl", "partition", "netlist"]

# Icarus messages that leave the simulation intact
HARMLESS = [
    "ifnone with an edge-sensitive path is not supported",
    "constant selects in always_* processes are not fully supported",
]
MESSAGE = re.compile(r"^(?P<file>[^:\s]+):(?P<line>\d+): (?P<kind>error|sorry): (?P<text>.*)$")
PORT_WIDTH = re.compile(r"warning: Port .* expects \d+ bit\(s\), given \d+")
VT_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")


class CheckFailure(Exception):
    pass


def run(command, log, timeout, echo=False):
    """Run a tool, keep its output in a log, and return its exit code and output."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT)
        lines = []
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line)
                if echo:
                    print(f"  {line.rstrip()}", flush=True)
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckFailure(f"{command[0]} timed out after {timeout} s, see {log}")
    return process.returncode, "".join(lines)


def cell_models():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    stdcell = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(stdcell.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    groups = {re.sub(r"asap7sc7p5t_([A-Z]+)_.*", r"\1", model.name) for model in models}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} - groups
    if missing:
        raise CheckFailure(f"cell models {' '.join(sorted(missing))} missing under {stdcell}")
    return models


def liberty_views():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lib_dir = flow_home / "platforms" / "asap7" / "lib" / "NLDM"
    views = [lib_dir / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", lib_dir / "fakeregfile_128x64.lib",
             lib_dir / "fakeregfile_64x64.lib", ROOT / "views" / "die_monitor.lib"]
    for view in views:
        if not view.is_file():
            raise CheckFailure(f"Liberty view {view} missing")
    return views


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            raise CheckFailure(f"{path.relative_to(ROOT)} missing")
    return files


def module_name(path):
    match = re.search(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    if not match:
        raise CheckFailure(f"no module in {path}")
    return match.group(1)


def convert(path, sources, work):
    """Write one module as plain Verilog through the Yosys SystemVerilog reader."""
    name = module_name(path)
    header = path.read_text().split(");", 1)[0]
    if re.search(r"^\s*parameter\b", header, re.M):
        raise CheckFailure(f"{name} has parameters, so it cannot be converted on its own")
    target = work / "converted" / f"{name}.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    script = [f"read_liberty -lib {view}" for view in liberty_views()]
    script.append(f"read_slang --top {name} --ignore-assertions " + " ".join(str(s) for s in sources))
    script += ["proc", "opt_clean", f"write_verilog -noattr {target}"]
    code, output = run(["yosys", "-q", "-p", "; ".join(script)], work / f"convert_{name}.log", 300)
    if code != 0 or not target.is_file():
        raise CheckFailure(f"Yosys could not convert {name}, see {work / f'convert_{name}.log'}")
    return target


def compile_bench(case, sources, extra, work, rtl_names):
    """Compile the bench with Icarus, converting RTL files that it does not parse."""
    models = cell_models()
    replaced = {}
    for _ in range(10):
        used = [replaced.get(path, path) for path in sources]
        command = ["iverilog", "-g2012", "-o", str(work / f"{case}.vvp"), "-s", "reset_x_bench",
                   str(BENCH), str(FAULT_PACKAGE)] + [str(p) for p in used + extra + models]
        code, output = run(command, work / f"{case}_compile.log", 1800)
        failing = {}
        for line in output.splitlines():
            match = MESSAGE.match(line)
            if not match or any(text in match.group("text") for text in HARMLESS):
                continue
            failing.setdefault((ROOT / match.group("file")).resolve(), line)
        if code == 0 and not failing:
            widths = [line for line in output.splitlines() if PORT_WIDTH.search(line)]
            if widths:
                raise CheckFailure(f"port width differs from the design's: {widths[0].strip()}")
            return
        if not failing:
            raise CheckFailure(f"iverilog failed, see {work / f'{case}_compile.log'}")

        # Convert each RTL file that Icarus rejects, once
        for path, line in failing.items():
            if path not in rtl_names or path in replaced:
                raise CheckFailure(f"Icarus cannot read {line}")
            print(f"{case}: Icarus: {line}", flush=True)
            replaced[path] = convert(path, sources, work)
            print(f"{case}: {module_name(path)} read by yosys read_slang and written back as plain Verilog",
                  flush=True)
    raise CheckFailure("Icarus still fails after converting every module that it named")


def prepare_netlist(source, target, drop_blackbox=None):
    """Copy a netlist with every threshold flavour mapped to the RVT cell models."""
    text = source.read_text()
    text, count = VT_SUFFIX.subn(r"\1_ASAP7_75t_R", text)
    if drop_blackbox:
        pattern = re.compile(r"^module\s+" + drop_blackbox + r"\s*\(.*?^endmodule\s*$", re.M | re.S)
        text = pattern.sub("", text)
    target.write_text(text)
    return count


def defines_full_module(path, name):
    text = path.read_text()
    match = re.search(r"^module\s+" + name + r"\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    return re.search(r"^\s*\\?[\w$.\[\]]+\s+\\?[\w$.\[\]]+\s*\(", body.split(";", 1)[-1], re.M) is not None


def sources_for(case, arguments, work):
    """Return the Verilog sources of one case and the RTL files among them."""
    files = design_files()
    if arguments.patch:
        patched = work / "patched"
        if patched.exists():
            shutil.rmtree(patched)
        shutil.copytree(ROOT / "rtl", patched / "rtl")
        code, output = run(["patch", "-p1", "-d", str(patched), "-i", str(arguments.patch.resolve())],
                           work / "patch.log", 60)
        if code != 0:
            raise CheckFailure(f"{arguments.patch} does not apply, see {work / 'patch.log'}")
        print(f"{case}: applied {arguments.patch} to a copy of rtl", flush=True)
        files = [patched / path.relative_to(ROOT) for path in files]
    models = sorted((ROOT / "rtl" / "models").glob("*.v"))

    if case == "rtl":
        return files, models, set(files)

    partition_netlist = arguments.partition_netlist
    if not partition_netlist.is_file():
        raise CheckFailure(f"{partition_netlist} missing")
    partition_copy = work / "fc_partition.v"
    renamed = prepare_netlist(partition_netlist, partition_copy)
    print(f"{case}: read {partition_netlist}, {renamed} cells mapped to RVT models", flush=True)

    if case == "partition":
        rtl = [path for path in files if path.stem != "fc_partition"]
        return rtl, [partition_copy] + models, set(rtl)

    top_netlist = arguments.top_netlist
    if not top_netlist.is_file():
        raise CheckFailure(f"{top_netlist} missing")
    full = defines_full_module(top_netlist, "fc_partition")
    top_copy = work / "tomah_fc.v"
    if full:
        renamed = prepare_netlist(top_netlist, top_copy)
        netlists = [top_copy]
        print(f"{case}: read {top_netlist} with the partitions inside, {renamed} cells mapped", flush=True)
    else:
        renamed = prepare_netlist(top_netlist, top_copy, drop_blackbox="fc_partition")
        netlists = [top_copy, partition_copy]
        print(f"{case}: read {top_netlist}, {renamed} cells mapped, partitions from {partition_netlist}",
              flush=True)
    return [], netlists + models, set()


def run_case(case, arguments):
    work = arguments.build / case
    work.mkdir(parents=True, exist_ok=True)
    print(f"{case}: preparing in {work}", flush=True)
    sources, extra, rtl_names = sources_for(case, arguments, work)
    compile_bench(case, sources, extra, work, {path.resolve() for path in rtl_names})
    print(f"{case}: simulating", flush=True)
    code, output = run(["vvp", "-n", str(work / f"{case}.vvp")], work / f"{case}.log", arguments.timeout,
                       echo=True)
    if code != 0:
        raise CheckFailure(f"vvp exited with {code}, see {work / f'{case}.log'}")
    unknown = re.findall(r"^UNKNOWN_SUMMARY (\S+) (\d+) first (\S+ ns)", output, re.M)
    if "RESET_X PASS" in output and not unknown:
        return None
    if unknown:
        return "unknown after reset: " + ", ".join(f"{port} ({count} samples from {first})"
                                                 for port, count, first in unknown)
    if "RESET_X FAIL" in output:
        return "the bench failed, see " + str(work / f"{case}.log")
    return "the bench ended without a verdict, see " + str(work / f"{case}.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default=",".join(CASES), help="cases to run: rtl, partition, netlist")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build" / "tomah_fc" / "synth.v")
    parser.add_argument("--partition-netlist", type=Path, default=ROOT / "build" / "fc_partition" / "synth.v")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "reset_x")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one simulation")
    arguments = parser.parse_args()

    cases = [case for case in arguments.only.split(",") if case]
    unknown_cases = [case for case in cases if case not in CASES]
    if unknown_cases:
        parser.error(f"unknown case {' '.join(unknown_cases)}")
    arguments.build = arguments.build.resolve()

    passed = 0
    failed = 0
    for tool in ["iverilog", "vvp", "yosys"]:
        if shutil.which(tool) is None:
            print(f"FAIL {tool}: not found")
            failed += 1
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    for case in cases:
        try:
            problem = run_case(case, arguments)
        except CheckFailure as error:
            problem = str(error)
        if problem:
            print(f"FAIL {case}: {problem}", flush=True)
            failed += 1
        else:
            print(f"PASS {case}: every control output known from the first edge after reset", flush=True)
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
