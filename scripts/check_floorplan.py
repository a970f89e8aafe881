#!/usr/bin/env python3
"""Floorplan and scan check of the partition and the top."""

import argparse
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.tcl")


def run_level(level, database, lefs, timeout, routed=False):
    """Run one level's checks in OpenROAD and return its (name, passed, detail) items."""
    name = f"{level}:database"
    if not os.path.isfile(database):
        return [(name, False, f"no file {database}")]
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DB=os.path.abspath(database),
                       CHECK_LEFS=" ".join(os.path.abspath(lef) for lef in lefs),
                       CHECK_ROUTED="1" if routed else "0")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return [(name, False, "openroad is not installed")]
    except subprocess.TimeoutExpired:
        return [(name, False, f"openroad ran past {timeout} s")]
    items = []
    for line in result.stdout.splitlines():
        if line.startswith("check: "):
            print(f"  {line[7:]}", flush=True)
        elif line.startswith("item: "):
            key, verdict, *detail = line[6:].split(" ", 2)
            items.append((key, verdict == "PASS", " ".join(detail)))
    if result.returncode != 0 or not items:
        tail = (result.stderr.strip() or result.stdout.strip()).splitlines()[-3:]
        items.append((name, False, f"openroad stopped with status {result.returncode}: {' / '.join(tail)}"))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="placed fc_partition database (.odb or .def)")
    parser.add_argument("--top", required=True, help="placed tomah_fc database (.odb or .def)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF input, such as the partition's")
    parser.add_argument("--routed", action="store_true",
                        help="the layouts are routed: hold the partition's utilization to its floor too")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for level, database in (("partition", arguments.partition), ("top", arguments.top)):
        print(f"checking {level}: {database}", flush=True)
        for key, verdict, detail in run_level(level, database, arguments.lef, arguments.timeout, arguments.routed):
            print(f"{'PASS' if verdict else 'FAIL'}  {key}  {detail}", flush=True)
            if verdict:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
