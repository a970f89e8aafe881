#!/usr/bin/env python3
"""Functional patch of a signed layout

Compares the start's synthesis with the new one by simulation: both netlists
are driven with the same random values at every register output, port and
macro output, and a register whose data input takes other values in the new
netlist has changed. The named changed registers get their new fan-in cones,
copied cell by cell from the new synthesis into a Tcl patch that
flow/lib/function_eco.tcl applies. A cone net whose values some net of the
start already has is taken from the layout by that net's driving pin, so only
new logic adds cells; sign-off's equivalence check proves the result.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
EXACT_INPUTS = 20


# Read the kit's cell functions and pin directions
def read_cells(library_dir):
    cells = {}
    files = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*")))
    if not files:
        sys.exit(f"patch: no Liberty files in {library_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", block, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                function = function.group(1) if function else None
                if function is not None and re.search(r"\bVDD\b|\bVSS\b", function):
                    function = None
                pins[pin.group(1)] = (direction.group(1) if direction else "input", function)
            cells[base_cell(name)] = pins
    return cells


# Input i of n over all 2**n combinations: bit j of the result is bit i of j
def exhaustive_pattern(index, count):
    half = 1 << index
    unit = ((1 << half) - 1) << half
    return unit * (((1 << (1 << count)) - 1) // ((1 << (2 * half)) - 1))


def base_cell(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), function, "eval")


# Read one module of a netlist that Yosys or OpenROAD wrote
def read_module(path, module, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = None
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1).lstrip("\\") == module:
            body = text[match.start():text.index("endmodule", match.start())]
            break
    if body is None:
        sys.exit(f"patch: module {module} not found in {path}")
    instances = {}
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name = match.group(1), net_name(match.group(2))
        if master in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"patch: no cells read from {path}")
    return Netlist(instances, aliases, cells)


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def base_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.aliases = aliases
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in instances.items():
            library_pins = cells.get(base_cell(master))
            if library_pins is None:
                continue
            for pin, net in pins.items():
                if library_pins.get(pin, ("input",))[0] == "output":
                    self.driver[self.resolve(net)] = (name, pin)
        # Registers that synthesis left unnamed are taken in their order
        unnamed = sorted((name for name, (master, pins) in instances.items()
                          if is_flop(master) and re.fullmatch(r"_\d+_", name)), key=lambda n: int(n.strip("_")))
        self.register_names = {name: f"unnamed#{index}" for index, name in enumerate(unnamed)}
        self.values = {}
        self.functions = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def register_name(self, name):
        return self.register_names.get(name, base_name(name))

    def flops(self):
        return {self.register_name(name): name for name, (master, _) in self.instances.items() if is_flop(master)}

    # Is this net's driver a cell whose function the simulation evaluates
    def logic_driver(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master = self.instances[name][0]
        if is_flop(master) or self.cells[base_cell(master)][pin][1] is None:
            return None
        return source

    # Values of a net over the random patterns
    def value(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.logic_driver(current)
            if source is None:
                self.values[current] = self.boundary_value(current)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            if base_cell(master).startswith(("TIEHI", "TIELO")):
                self.values[current] = MASK if base_cell(master).startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = {p: self.resolve(n) for p, n in pins.items() if p != pin
                      and self.cells[base_cell(master)].get(p, ("input",))[0] == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (base_cell(master), pin)
            if key not in self.functions:
                self.functions[key] = python_expression(self.cells[base_cell(master)][pin][1])
            result = eval(self.functions[key], {}, {p: self.values[n] for p, n in inputs.items()})
            self.values[current] = result & MASK
            stack.pop()
        return self.values[net]

    # Boundary inputs of a net's cone, or None past the limit
    def support(self, net, limit):
        found = set()
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.logic_driver(current)
            if source is None:
                if current not in ("1'b0", "1'h0", "1'b1", "1'h1"):
                    found.add(self.boundary_key(current))
                    if len(found) > limit:
                        return None
                continue
            name, pin = source
            master, pins = self.instances[name]
            if base_cell(master).startswith(("TIEHI", "TIELO")):
                continue
            stack.extend(self.resolve(n) for p, n in pins.items() if p != pin
                         and self.cells[base_cell(master)].get(p, ("input",))[0] == "input")
        return found

    # Values of a net for given boundary values, without the random ones
    def evaluate(self, net, boundary, mask):
        values = {}
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.logic_driver(current)
            if source is None:
                if current in ("1'b0", "1'h0"):
                    values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    values[current] = mask
                else:
                    values[current] = boundary[self.boundary_key(current)]
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            if base_cell(master).startswith(("TIEHI", "TIELO")):
                values[current] = mask if base_cell(master).startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = {p: self.resolve(n) for p, n in pins.items() if p != pin
                      and self.cells[base_cell(master)].get(p, ("input",))[0] == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (base_cell(master), pin)
            if key not in self.functions:
                self.functions[key] = python_expression(self.cells[base_cell(master)][pin][1])
            values[current] = eval(self.functions[key], {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[self.resolve(net)]

    def boundary_key(self, net):
        source = self.driver.get(net)
        if source is not None:
            return f"reg:{self.register_name(source[0])}:{source[1]}"
        return "net:" + net

    def boundary_value_of_register(self, name, pin):
        return random.Random(f"reg:{self.register_name(name)}:{pin}").getrandbits(PATTERNS)

    def boundary_value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return random.Random(self.boundary_key(net)).getrandbits(PATTERNS)

    # Clock of a register: its root and the kinds of cell on the way
    def clock_path(self, net):
        net = self.resolve(net)
        source = self.driver.get(net)
        if source is None:
            return "net:" + net
        master, pins = self.instances[source[0]]
        if base_cell(master).startswith("BUF"):
            return self.clock_path(pins["A"])
        for clock_pin in ("CLK", "A"):
            if clock_pin in pins:
                return f"{base_cell(master)}({self.clock_path(pins[clock_pin])})"
        return base_cell(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="the start layout's netlist")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty_dir)
    old = read_module(args.start_synth, args.module, cells)
    new = read_module(args.new_synth, args.module, cells)
    layout_cells = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(\.", open(args.layout).read(), re.M))
    print(f"patch: {args.module}: {len(old.instances)} cells in the start's synthesis, "
          f"{len(new.instances)} in the new one, {PATTERNS} random patterns")

    # Prove two nets equal over every value of their cones' inputs, when they
    # have few enough. Random patterns alone took the controller's rare
    # transitions (the last element, all partitions done) for equal nets.
    def exactly_equal(new_net, old_net):
        keys = new.support(new_net, EXACT_INPUTS)
        if keys is None:
            return False
        old_keys = old.support(old_net, EXACT_INPUTS)
        if old_keys is None or len(keys | old_keys) > EXACT_INPUTS:
            return False
        order = sorted(keys | old_keys)
        width = 1 << len(order)
        mask = (1 << width) - 1
        boundary = {key: exhaustive_pattern(index, len(order)) for index, key in enumerate(order)}
        return new.evaluate(new_net, boundary, mask) == old.evaluate(old_net, boundary, mask)

    # Match the registers of both syntheses by their RTL names
    old_flops = old.flops()
    new_flops = new.flops()
    if set(old_flops) != set(new_flops):
        sys.exit(f"patch: the registers differ: only in the start {sorted(set(old_flops) - set(new_flops))[:10]}, "
                 f"only in the new synthesis {sorted(set(new_flops) - set(old_flops))[:10]}")

    # Find the registers whose next state changed. A register that the new
    # synthesis puts behind a clock gate keeps its free clock in the layout,
    # and its data input then holds the register while the gate's enable is
    # low.
    changed = []
    enables = {}
    for register in sorted(new_flops):
        old_pins = old.instances[old_flops[register]][1]
        new_pins = new.instances[new_flops[register]][1]
        old_clock = old.clock_path(old_pins["CLK"])
        new_clock = new.clock_path(new_pins["CLK"])
        next_value = new.value(new_pins["D"])
        if old_clock != new_clock:
            gate = new.driver.get(new.resolve(new_pins["CLK"]))
            if gate is None or not new.instances[gate[0]][0].startswith("ICG") \
                    or new.clock_path(new.instances[gate[0]][1]["CLK"]) != old_clock:
                sys.exit(f"patch: register {register} moves from clock {old_clock} to {new_clock}, "
                         "which no patch of data logic can follow")
            enable = new.instances[gate[0]][1]["ENA"]
            enables[register] = enable
            held = MASK & ~new.boundary_value_of_register(new_flops[register], "QN")
            next_value = (new.value(enable) & next_value) | (MASK & ~new.value(enable) & held)
            print(f"patch: register {register} sits behind clock gate {gate[0]} in the new synthesis; "
                  "its data input holds it while the gate is off")
        in_scope = any(fnmatch.fnmatchcase(register, pattern) for pattern in args.registers)
        if old.value(old_pins["D"]) != next_value:
            changed.append(register)
        elif in_scope and (register in enables or not exactly_equal(new_pins["D"], old_pins["D"])):
            print(f"patch: register {register} takes the same random values but is not proved unchanged; patched")
            changed.append(register)
    named = [r for r in changed if any(fnmatch.fnmatchcase(r, pattern) for pattern in args.registers)]
    print(f"patch: {len(changed)} of {len(new_flops)} registers take new values: {' '.join(changed)}")
    unnamed = [register for register in changed if register not in named]
    if unnamed:
        sys.exit(f"patch: {' '.join(unnamed)} take new values but no pattern names them")
    if not named:
        sys.exit("patch: no named register changed")

    # Nets of the start by their values, each with its driving pin in the layout
    def layout_name(synth_name):
        name = args.prefix + synth_name
        return name if name in layout_cells else None

    old_nets = {}
    for name, (master, pins) in old.instances.items():
        if layout_name(name) is None or base_cell(master) not in cells:
            continue
        for pin, net in pins.items():
            if cells[base_cell(master)].get(pin, ("input",))[0] == "output":
                value = old.value(net)
                if value not in (0, MASK):
                    old_nets.setdefault(value, []).append((net, ("pin", layout_name(name), pin)))

    # Copy each cone down to nets that the layout has
    patch_cells = []
    mapped = {}
    unproved = set()

    def map_net(net):
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        value = new.value(net)
        reference = None
        for old_net, candidate in old_nets.get(value, []):
            if exactly_equal(net, old_net):
                reference = candidate
                break
            unproved.add(net)
        source = new.driver.get(net)
        if reference is None and new.logic_driver(net) is None:
            if source is not None and is_flop(new.instances[source[0]][0]):
                register = new.register_name(source[0])
                name = layout_name(old_flops[register])
                if name is None:
                    sys.exit(f"patch: register {register} is not in the layout")
                reference = ("pin", name, source[1])
            else:
                sys.exit(f"patch: {net} has no driver that the layout has")
        if reference is None:
            name, pin = source
            master, pins = new.instances[name]
            inputs = {}
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin != pin and cells[base_cell(master)].get(cell_pin, ("input",))[0] == "input":
                    inputs[cell_pin] = map_net(cell_net)
            index = len(patch_cells)
            reference = ("net", f"{args.prefix}eco12_net_{index}")
            patch_cells.append((f"{args.prefix}eco12_cell_{index}", master, inputs, pin, reference, name))
        mapped[net] = reference
        return reference

    # Hold a register on its free clock: D = E ? next : Q, from QN, as
    # OAI22(!E, !next, E, QN)
    def add_cell(master, inputs, source):
        index = len(patch_cells)
        reference = ("net", f"{args.prefix}eco12_net_{index}")
        patch_cells.append((f"{args.prefix}eco12_cell_{index}", master, inputs, "Y", reference, source))
        return reference

    def hold_mux(enable, data_net, state, register):
        source = f"hold of {register}"
        enable_low = add_cell("INVx1_ASAP7_75t_R", {"A": enable}, source)
        driver = new.logic_driver(data_net)
        if driver is not None and base_cell(new.instances[driver[0]][0]).startswith("INV"):
            data_low = map_net(new.instances[driver[0]][1]["A"])
        else:
            data_low = add_cell("INVx1_ASAP7_75t_R", {"A": map_net(data_net)}, source)
        return add_cell("OAI22x1_ASAP7_75t_R", {"A1": enable_low, "A2": data_low, "B1": enable, "B2": state}, source)

    registers = []
    for register in named:
        name = layout_name(old_flops[register])
        if name is None:
            sys.exit(f"patch: register {register} is not in the layout")
        data_net = new.resolve(new.instances[new_flops[register]][1]["D"])
        if register in enables:
            data = hold_mux(map_net(enables[register]), data_net, ("pin", name, "QN"), register)
        else:
            data = map_net(data_net)
        registers.append((name, data))

    # Write the patch
    def tcl(reference):
        return "{" + " ".join("{" + part + "}" for part in reference) + "}"

    with open(args.out, "w") as handle:
        handle.write("# Functional patch, written by flow/lib/function_patch.py\n")
        handle.write(f"# module {args.module}, registers {' '.join(named)}\n")
        handle.write("set patch_cells {\n")
        for name, master, inputs, output_pin, output, source in patch_cells:
            pins = " ".join(f"{pin} {tcl(reference)}" for pin, reference in inputs.items())
            handle.write(f"  {{{{{name}}} {master} {{{pins}}} {output_pin} {tcl(output)} {{{source}}}}}\n")
        handle.write("}\nset patch_registers {\n")
        for name, reference in registers:
            handle.write(f"  {{{{{name}}} {tcl(reference)}}}\n")
        handle.write("}\n")
    reused = sum(1 for reference in mapped.values() if reference[0] == "pin")
    print(f"patch: {len(named)} registers patched, {len(patch_cells)} cells copied, {reused} nets taken from the layout, "
          f"{len(unproved)} nets that matched by random values alone copied")
    for name, master, inputs, output_pin, output, source in patch_cells:
        print(f"patch: cell {name} {master}, {source} of the new synthesis")
    for name, reference in registers:
        print(f"patch: {name}/D from {'/'.join(reference[1:])}")


if __name__ == "__main__":
    main()
