#!/usr/bin/env python3
"""Boundary slacks, flat against views"""

import argparse
import collections
import sys


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected kind, slack, start, pin and end")
            kind, slack, _, pin, _ = fields
            pins[pin] = (kind, float(slack))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("offset", type=float, help="flat port reference minus the views' reference, in ps")
    parser.add_argument("flat")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    # Move the flat port slacks to the views' reference
    later = {"setup": {"port_in": 1, "port_out": -1}, "hold": {"port_in": -1, "port_out": 1}}[arguments.check]
    flat = read_pins(arguments.flat)
    views = [read_pins(path) for path in arguments.views]
    print(f"boundary: {arguments.check}, {len(flat)} flat pins, {len(views)} view readings")

    # Collect each pin that every reading times the same way
    rows = collections.defaultdict(list)
    for pin, (kind, slack) in flat.items():
        if all(pin in view and view[pin][0] == kind for view in views):
            moved = slack + later.get(kind, 0) * arguments.offset
            rows[kind].append((pin, slack, moved, [view[pin][1] for view in views]))

    for kind in sorted(rows):
        pin, slack, moved, slacks = min(rows[kind], key=lambda row: row[1])
        ranges = []
        for index in range(len(views)):
            differences = [row[3][index] - row[2] for row in rows[kind]]
            ranges.append(f"{min(differences):+.2f} to {max(differences):+.2f}")
        print(f"{kind:12} {len(rows[kind]):4} pins, worst flat {pin} {slack:+.2f} ({moved:+.2f} moved),"
              f" views {' '.join(f'{value:+.2f}' for value in slacks)}, view - flat {', '.join(ranges)}")
    if not rows:
        sys.exit("boundary: no pin in common")


if __name__ == "__main__":
    main()
