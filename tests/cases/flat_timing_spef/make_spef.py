"""Lays out the run folders of the flat timing case: each level's netlist and a hand-sized SPEF.

python3 make_spef.py OUT writes OUT/top, OUT/block and OUT/block_mismatch, each with layout/final.v (copied from
this folder) and parasitics/FF.spef (written here; SPEF files are build products and stay out of the repository).
The block's nets and cells hold '/' in their flat names under the divider '|', as the partition's sign-off SPEF
does; the mismatched copy names cells (u_z/...) that the netlist does not hold.
"""
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = sys.argv[1]
for folder in ("top", "block", "block_mismatch"):
    os.makedirs(os.path.join(OUT, folder, "layout"), exist_ok=True)
    os.makedirs(os.path.join(OUT, folder, "parasitics"), exist_ok=True)
    shutil.copy(os.path.join(HERE, folder, "layout", "final.v"), os.path.join(OUT, folder, "layout", "final.v"))

HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "tomah-fc test case"
*PROGRAM "tests/cases/flat_timing_spef/make_spef.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER |
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def net(name, pins):
    """One net: each pin joins a middle node through 10 ohms, with 1 fF on the node."""
    lines = [f"*D_NET {name} 0.001", "*CONN"]
    for kind, pin, direction in pins:
        lines.append(f"*{kind} {pin} {direction}")
    lines += ["*CAP", f"1 {name}:1 0.001", "*RES"]
    for index, (_, pin, _) in enumerate(pins, start=1):
        lines.append(f"{index} {pin} {name}:1 10")
    lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def write(path, design, ports, nets):
    with open(os.path.join(OUT, path), "w") as handle:
        handle.write(HEAD.format(design=design))
        handle.write("*PORTS\n" + "".join(f"{name} {direction}\n" for name, direction in ports) + "\n")
        for name, pins in nets:
            handle.write(net(name, pins))


write("top/parasitics/FF.spef", "top", [("clk", "I"), ("d", "I"), ("q0", "O"), ("q1", "O")], [
    ("clk", [("P", "clk", "I"), ("I", "u_b0:clk", "I"), ("I", "u_b1:clk", "I")]),
    ("d", [("P", "d", "I"), ("I", "u_b0:d", "I"), ("I", "u_b1:d", "I")]),
    ("q0", [("P", "q0", "O"), ("I", "u_b0:q", "O")]),
    ("q1", [("P", "q1", "O"), ("I", "u_b1:q", "O")]),
])
for folder, prefix in (("block", "u_a"), ("block_mismatch", "u_z")):
    write(f"{folder}/parasitics/FF.spef", "blk", [("clk", "I"), ("d", "I"), ("q", "O")], [
        ("clk", [("P", "clk", "I"), ("I", f"{prefix}/r1:CLK", "I")]),
        ("d", [("P", "d", "I"), ("I", f"{prefix}/b0:A", "I")]),
        (f"{prefix}/n2", [("I", f"{prefix}/b0:Y", "O"), ("I", f"{prefix}/r1:D", "I")]),
        (f"{prefix}/n1", [("I", f"{prefix}/r1:QN", "O"), ("I", f"{prefix}/i1:A", "I")]),
        ("q", [("P", "q", "O"), ("I", f"{prefix}/i1:Y", "O")]),
    ])
