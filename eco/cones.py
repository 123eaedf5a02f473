#!/usr/bin/env python3
import glob
import gzip
import os
import random
import re
import sys
from hashlib import sha1

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
LIBS = [f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*" for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")] + [
    "asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*", "asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*",
    "fakeram_256x64.lib", "fakeram7_256x34.lib", "fakeregfile_64x64.lib"]
WIDTH = 8192
MASK = (1 << WIDTH) - 1


# cell library: pin directions, and output functions of combinational cells
def read_liberty():
    cells = {}
    for pattern in LIBS:
        for path in glob.glob(os.path.join(LIB_DIR, pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as lib:
                for line in lib:
                    if match := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                        cell = cells.setdefault(match[1], {"dir": {}, "func": {}, "state": False})
                        pin = None
                    elif cell is None:
                        continue
                    elif match := re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                        pin = match[2]
                    elif re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                        cell["state"] = True
                    elif pin and (match := re.match(r"\s*direction\s*:\s*(\w+)", line)):
                        cell["dir"][pin] = match[1]
                    elif pin and (match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)):
                        cell["func"][pin] = match[1]
    for cell in cells.values():
        inputs = {pin for pin, direction in cell["dir"].items() if direction == "input"}
        cell["comb"] = not cell["state"] and bool(cell["func"]) and all(
            set(re.findall(r"[A-Za-z_]\w*", func)) <= inputs for func in cell["func"].values())
        if cell["comb"]:
            cell["eval"] = {pin: compile_function(func) for pin, func in cell["func"].items()}
    return cells


def compile_function(func):
    expr = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m[0]}']", func)
    expr = expr.replace("!", "~").replace("*", "&").replace("+", "|")
    expr = re.sub(r"(?<![\w'])1(?![\w'])", "M", expr)
    return eval(f"lambda v, M: ({expr}) & M")


# Yosys netlist: ports, wires, cells and assigns, every connection split into bits
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, sized, number, char = match.groups()
        if escaped:
            yield ("id", escaped)
        elif word:
            yield ("id", word)
        elif sized:
            yield ("const", sized)
        elif number:
            yield ("num", int(number))
        else:
            yield ("char", char)


def const_bits(literal):
    size, value = literal.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0]]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        stream = list(tokens(open(path).read()))
        position = 0
        while stream[position] != ("id", "endmodule"):
            kind, value = stream[position]
            end = stream.index(("char", ";"), position)
            statement = stream[position:end]
            position = end + 1
            if kind != "id" or value == "module":
                continue
            if value in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif value == "assign":
                self.assign(statement)
            else:
                self.instance(statement)
        for master, pins in self.cells.values():
            for pin, bits in pins.items():
                pins[pin] = [self.resolve(bit) for bit in bits]
        self.outputs = [(bit, self.resolve(bit)) for bit in self.outputs]

    def resolve(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def declare(self, statement):
        kind = statement[0][1]
        rest = statement[1:]
        bits = None
        if rest[0] == ("char", "["):
            bits = (rest[1][1], rest[3][1])
            rest = rest[5:]
        for token in rest:
            if token[0] == "id":
                self.ranges[token[1]] = bits
                if kind in ("input", "output"):
                    getattr(self, kind + "s").extend(self.bits_of(token[1]))

    def bits_of(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, items):
        bits = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "id":
                if position + 1 < len(items) and items[position + 1] == ("char", "["):
                    bits.append(f"{value}[{items[position + 2][1]}]")
                    position += 4
                    continue
                bits.extend(self.bits_of(value))
            elif kind == "const":
                bits.extend(const_bits(value))
            position += 1
        return bits

    def assign(self, statement):
        equals = statement.index(("char", "="))
        for left, right in zip(self.expression(statement[1:equals]), self.expression(statement[equals + 1:])):
            self.alias[left] = right

    def instance(self, statement):
        master, name = statement[0][1], statement[1][1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ("char", "."):
                pin = statement[position + 1][1]
                depth, start = 0, position + 2
                for end in range(start, len(statement)):
                    if statement[end] == ("char", "("):
                        depth += 1
                    elif statement[end] == ("char", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                pins[pin] = self.expression(statement[start + 1:end])
                position = end
            position += 1
        self.cells[name] = (master, pins)


# Registers keep their RTL name and change only the suffix of their Yosys type (a register that resets to 1
# ends in $_SDFF_PN1_), so cut points are named without it.
def key_of(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(len(bits)))]


# the netlist cut at every register, clock gate and macro, whose outputs are leaves and whose inputs are points
class Cut:

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.points = {}
        self.leaves = {}
        self.names = {}
        for bit in netlist.inputs:
            self.leaves[bit] = bit
        for port, bit in netlist.outputs:
            self.points[f"port {port}"] = bit
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"cones: no Liberty view of {master} ({name})")
            key = key_of(name)
            if cell["comb"]:
                for pin, bits in pins.items():
                    if cell["dir"].get(pin) == "output":
                        self.driver[bits[0]] = (name, pin)
                continue
            if key in self.names:
                raise SystemExit(f"cones: {name} and {self.names[key]} share the name {key}")
            self.names[key] = name
            for pin, bits in pins.items():
                direction = cell["dir"].get(pin)
                for label, bit in zip(pin_bits(pin, bits), bits):
                    if direction == "output":
                        self.leaves[bit] = f"{key}/{label}"
                    elif direction == "input":
                        self.points[f"{key}/{label}"] = bit
        self.order = self.topological()

    def topological(self):
        order, state = [], {}
        for root in self.driver:
            stack = [(root, False)]
            while stack:
                bit, done = stack.pop()
                if done:
                    state[bit] = 2
                    order.append(bit)
                    continue
                if state.get(bit) == 2 or bit not in self.driver:
                    continue
                if state.get(bit) == 1:
                    raise SystemExit(f"cones: combinational loop through {bit}")
                state[bit] = 1
                stack.append((bit, True))
                name, _ = self.driver[bit]
                for pin, bits in self.netlist.cells[name][1].items():
                    if self.library[self.netlist.cells[name][0]]["dir"].get(pin) == "input":
                        stack.extend((input_bit, False) for input_bit in bits if state.get(input_bit) != 2)
        return order

    def inputs_of(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: bits[0] for pin, bits in pins.items() if self.library[master]["dir"].get(pin) == "input"}

    # Leaves take random values named by the leaf, so that both netlists see the same ones, constants their value,
    # and an undriven net reads 0.
    def simulate(self, seed):
        values = {bit: random.Random(f"{seed}:{leaf}").getrandbits(WIDTH) for bit, leaf in self.leaves.items()}
        values["1'b1"] = MASK
        for bit in self.order:
            name, pin = self.driver[bit]
            master = self.netlist.cells[name][0]
            inputs = {input_pin: values.get(b, 0) for input_pin, b in self.inputs_of(name).items()}
            values[bit] = self.library[master]["eval"][pin](inputs, MASK)
        return {point: values.get(bit, 0) for point, bit in self.points.items()}

    def structure(self):
        shapes = {}
        for bit in self.order:
            name, pin = self.driver[bit]
            master = self.netlist.cells[name][0]
            fanin = sorted((input_pin, shapes.get(b, f"leaf {self.leaves.get(b, b)}"))
                           for input_pin, b in self.inputs_of(name).items())
            shapes[bit] = sha1(repr((master, pin, fanin)).encode()).hexdigest()
        return {point: shapes.get(bit, f"leaf {self.leaves.get(bit, bit)}") for point, bit in self.points.items()}

    def cone(self, bit):
        gates, leaves, stack, seen = [], set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.driver:
                name = self.driver[bit][0]
                gates.append(name)
                stack.extend(self.inputs_of(name).values())
            elif bit in self.leaves:
                leaves.add(bit)
            else:
                raise SystemExit(f"cones: {bit} in a changed cone is a constant or undriven")
        return gates, leaves


def main():
    old_path, new_path, out_path = sys.argv[1:4]
    library = read_liberty()
    old = Cut(Netlist(old_path), library)
    new = Cut(Netlist(new_path), library)

    # points of both netlists: registers, clock gates and macros by pin, and output ports
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    for point in only_old:
        print(f"cones: {point} only in {old_path}")
    for point in only_new:
        print(f"cones: {point} only in {new_path}")
    if only_old or only_new:
        raise SystemExit("cones: the two netlists have different registers, macros or ports")
    leaves_old, leaves_new = set(old.leaves.values()), set(new.leaves.values())
    if leaves_old != leaves_new:
        raise SystemExit(f"cones: leaves differ: {sorted(leaves_old ^ leaves_new)[:10]}")

    # Every point is simulated on the same random leaf values in both netlists. A point whose values differ has a
    # counterexample. One whose cone has the same gates up to net names is equal, and the rest are equal on every
    # vector and left to the equivalence check of the patched layout.
    differ = set()
    for seed in range(4):
        values_old, values_new = old.simulate(seed), new.simulate(seed)
        differ |= {point for point in old.points if values_old[point] != values_new[point]}
    shape_old, shape_new = old.structure(), new.structure()
    same_shape = {point for point in old.points if shape_old[point] == shape_new[point]}
    if differ & same_shape:
        raise SystemExit(f"cones: equal structure but different values at {sorted(differ & same_shape)}")
    registers = {point.split("/")[0] for point in old.points if point.endswith("/D")}
    print(f"cones: {len(old.points)} points, {len(registers)} registers, {len(old.driver)} and {len(new.driver)} "
          f"gates in {os.path.basename(old_path)} and {os.path.basename(new_path)}")
    print(f"cones: {len(same_shape)} points with the same gates up to net names, "
          f"{len(old.points) - len(same_shape) - len(differ)} restructured and equal on {4 * WIDTH} random vectors, "
          f"{len(differ)} differ")
    for point in sorted(differ):
        print(f"cones: differs {point}")
    changed = sorted({point.split("/")[0] for point in differ})
    for key in changed:
        pins = [point.split("/", 1)[1] for point in differ if point.split("/")[0] == key]
        if key not in registers or pins != ["D"]:
            raise SystemExit(f"cones: {key} changed at {pins}, only register data inputs can be patched")

    # new cones, shared gates once, with the registers that each gate and leaf serves
    users = {}
    for key in changed:
        gates, leaves = new.cone(new.points[f"{key}/D"])
        for item in [("gate", name) for name in gates] + [("leaf", bit) for bit in sorted(leaves)]:
            users.setdefault(item, []).append(old.names[key])
    with open(out_path, "w") as out:
        for key in changed:
            name = new.names[key]
            out.write(f"register {{{old.names[key]}}} {{{name}}} {new.netlist.cells[name][0]} {{{new.points[key + '/D']}}}\n")
        for name, master_pins in new.netlist.cells.items():
            if ("gate", name) not in users:
                continue
            master, pins = master_pins
            connections = " ".join(f"{pin} {{{bits[0]}}}" for pin, bits in sorted(pins.items()))
            registers = " ".join(f"{{{user}}}" for user in users["gate", name])
            out.write(f"gate {{{name}}} {master} {{{connections}}} {{{registers}}}\n")
        for bit in sorted(bit for kind, bit in users if kind == "leaf"):
            leaf = new.leaves[bit]
            registers = " ".join(f"{{{user}}}" for user in users["leaf", bit])
            if "/" in leaf:
                key, pin = leaf.split("/", 1)
                out.write(f"leaf {{{bit}}} {{{old.names[key]}}} {pin} {{{registers}}}\n")
            else:
                out.write(f"leaf {{{bit}}} {{}} {{{leaf}}} {{{registers}}}\n")
    print(f"cones: {len(changed)} registers to patch, {sum(1 for kind, _ in users if kind == 'gate')} gates, "
          f"written to {out_path}")


if __name__ == "__main__":
    main()
