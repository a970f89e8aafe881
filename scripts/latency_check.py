#!/usr/bin/env python3
"""Update latency check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "latency_bench.sv"
FAULT_PACKAGE = ROOT / "tb" / "fc_fault_pkg.sv"
LIMIT_CYCLES = 10
EXPECTED_UPDATES = 8 * 4 * 8
CELLS = ["ICGx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R"]

MEASUREMENT = re.compile(r"^LATENCY (?P<label>port \d+ partition \d+ bank \d+ vertex 0x[0-9a-f]+) cycles (?P<cycles>-?\d+)$")
VERDICT = re.compile(r"^LATENCY_END measured (?P<measured>\d+) errors (?P<errors>\d+)$")


class CheckFailure(Exception):
    pass


def run(command, log, timeout, echo=None):
    """Run a tool, keep its output in a log, and pass each line to echo."""
    start = time.monotonic()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT)
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if echo:
                    echo(lines[-1])
                if time.monotonic() - start > timeout:
                    raise subprocess.TimeoutExpired(command, timeout)
            process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckFailure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return process.returncode, lines


def cell_models():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    stdcell = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(stdcell.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not models:
        raise CheckFailure(f"no sequential cell models under {stdcell}")
    text = "".join(model.read_text() for model in models)
    missing = [cell for cell in CELLS if not re.search(r"^\s*module\s+" + cell + r"\b", text, re.M)]
    if missing:
        raise CheckFailure(f"cell models {' '.join(missing)} missing under {stdcell}")
    return models


def design_files(rtl_root):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = rtl_root / Path(name).relative_to("rtl")
        if not path.is_file():
            raise CheckFailure(f"{path} missing")
        files.append(path)
    models = sorted((rtl_root / "models").glob("*.v"))
    if not models:
        raise CheckFailure(f"no macro models under {rtl_root / 'models'}")
    for path in [FAULT_PACKAGE, BENCH]:
        if not path.is_file():
            raise CheckFailure(f"{path} missing")
    return files, models


def prepare_rtl(arguments, work):
    """Return the RTL folder to build, a patched copy when a patch is given."""
    if not arguments.patch:
        return ROOT / "rtl"
    patch = arguments.patch.resolve()
    if not patch.is_file():
        raise CheckFailure(f"{arguments.patch} missing")
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    code, lines = run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], work / "patch.log", 60)
    if code != 0:
        raise CheckFailure(f"{arguments.patch} does not apply, see {work / 'patch.log'}")
    print(f"applied {arguments.patch} to a copy of rtl in {copy / 'rtl'}", flush=True)
    return copy / "rtl"


def compile_bench(rtl_root, work, arguments):
    files, models = design_files(rtl_root)
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)

    # Build without C++ optimization, because the run is short and the compile is not
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
               "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "latency_bench", "-Mdir", str(objects),
               str(FAULT_PACKAGE)] + [str(path) for path in files + models + cell_models()] + [str(BENCH)]
    print(f"compiling tomah_fc from {rtl_root} with Verilator ({arguments.threads} jobs)", flush=True)
    start = time.monotonic()
    code, lines = run(command, work / "compile.log", arguments.timeout)
    binary = objects / "Vlatency_bench"
    if code != 0 or not binary.is_file():
        for line in [line for line in lines if line.startswith("%Error")][:10]:
            print(f"  {line}", flush=True)
        raise CheckFailure(f"Verilator failed, see {work / 'compile.log'}")
    print(f"compiled in {time.monotonic() - start:.0f} s", flush=True)
    return binary


def simulate(binary, work, arguments):
    """Run the bench and return its measurements, its errors and its verdict line."""
    measurements = []
    errors = []
    verdict = []

    def echo(line):
        match = MEASUREMENT.match(line)
        if match:
            cycles = int(match.group("cycles"))
            measurements.append((match.group("label"), cycles))
            state = "PASS" if cycles <= LIMIT_CYCLES else "FAIL"
            print(f"{state} {match.group('label')}: {cycles} cycles", flush=True)
            return
        if line.startswith("ERROR "):
            errors.append(line.split(" ", 1)[1])
        match = VERDICT.match(line)
        if match:
            verdict.append(match)
        if not line.startswith("- "):
            print(f"  {line}", flush=True)

    print("simulating", flush=True)
    code, lines = run([str(binary)], work / "run.log", arguments.timeout, echo)
    if code != 0:
        errors.append(f"the simulation exited with {code}, see {work / 'run.log'}")
    return measurements, errors, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "latency" / "design")
    parser.add_argument("--threads", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the compile and for the run")
    arguments = parser.parse_args()
    work = arguments.build.resolve()
    work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    if shutil.which("verilator") is None or shutil.which("patch") is None:
        print("FAIL verilator or patch: not found")
        print("0 passed, 1 failed")
        return 1

    try:
        rtl_root = prepare_rtl(arguments, work)
        binary = compile_bench(rtl_root, work, arguments)
        measurements, errors, verdict = simulate(binary, work, arguments)
    except CheckFailure as problem:
        print(f"FAIL {problem}")
        print("0 passed, 1 failed")
        return 1

    # Judge each measurement against the specification's limit
    over = [(label, cycles) for label, cycles in measurements if cycles > LIMIT_CYCLES]
    passed += len(measurements) - len(over)
    failed += len(over)
    for message in errors:
        print(f"FAIL {message}", flush=True)
        failed += 1
    if not verdict:
        print(f"FAIL the bench ended without a verdict, see {work / 'run.log'}", flush=True)
        failed += 1
    if len(measurements) != EXPECTED_UPDATES:
        print(f"FAIL {len(measurements)} of {EXPECTED_UPDATES} updates measured", flush=True)
        failed += 1

    # Summarize
    if measurements:
        worst = max(cycles for label, cycles in measurements)
        least = min(cycles for label, cycles in measurements)
        print(f"maximum latency {worst} cycles, minimum {least}, over {len(measurements)} updates "
              f"(limit {LIMIT_CYCLES})", flush=True)
    for label, cycles in over[:8]:
        print(f"FAIL {label}: {cycles} cycles exceeds the limit of {LIMIT_CYCLES}", flush=True)
    if len(over) > 8:
        print(f"FAIL {len(over) - 8} more updates exceed the limit", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
