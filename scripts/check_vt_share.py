#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count(netlist):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(?:#\(.*?\)\s*)?\\?[\w\[\]./$]+\s*\(", re.M)
    for cell in instance.findall(netlist.read_text()):
        for suffix, flavour in FLAVOURS.items():
            if cell.endswith(suffix) and not PHYSICAL.match(cell):
                counts[flavour] += 1
                break
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", type=Path)
    parser.add_argument("--max-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for netlist in arguments.netlist:
        print(f"reading {netlist}", flush=True)
        if not netlist.is_file():
            print(f"FAIL {netlist}: missing")
            failed += 1
            continue
        counts = count(netlist)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {netlist}: no kit cells found")
            failed += 1
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= arguments.max_pct else "FAIL"
        print(f"{verdict} {netlist}: SLVT {counts['SLVT']} LVT {counts['LVT']} RVT {counts['RVT']}"
              f" of {total} cells, {share:.1f}% SLVT (limit {arguments.max_pct}%)")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
