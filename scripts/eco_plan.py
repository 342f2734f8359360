"""Find the registers whose next-state functions differ between two synthesised netlists, and name each change.

    python3 scripts/eco_plan.py BASE.v NEW.v PLAN [LIBERTY ...]

Registers are matched by name, without the suffix that synthesis appends to a register's name. Both D inputs
of a register are simulated bit-parallel on 4,096 random values of their cones' leaves (register outputs,
ports, macro outputs), and a register whose inputs agree on all of them is taken as unchanged: this finds the
patch, and sign-off's equivalence check proves the patched netlist afterwards. A register that differs is
simulated again over every combination of its leaves (on the random values beyond 22 leaves, with a note),
and its change is named when the new D is the old D OR a leaf (a value set on that leaf) or the old D AND NOT a leaf (a value
cleared on it), with either polarity of the leaf. PLAN gets one line for each changed register: its name,
set or clear, and the leaf. Any other change fails.
"""

import gzip
import random
import re
import sys

MAX_LEAVES = 22
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORTS = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w]+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(expression, widths):
    """The bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part, widths)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";", text.index("module ")) + 1:]
        self.widths = {}
        self.inputs = []
        for direction, high, low, name in PORTS.findall(body):
            if high:
                self.widths[name] = (int(high), int(low))
            if direction == "input":
                self.inputs += bits(name, self.widths)
        for high, low, name in re.findall(r"^\s*wire\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", body, re.M):
            self.widths[clean(name)] = (int(high), int(low))
        self.driver = {}
        self.registers = {}
        self.cells = []
        self.macros = []
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            pins = {pin: bits(net, self.widths) for pin, net in CONNECTION.findall(connections)}
            self.add(cell, name, pins)
        for target, source in ASSIGN.findall(body):
            for net, value in zip(bits(target, self.widths), bits(source, self.widths)):
                self.driver[net] = ("assign", value)

    def add(self, cell, name, pins):
        if SEQUENTIAL.match(cell):
            for pin, nets in pins.items():
                if pin in ("Q", "QN", "GCLK"):
                    self.driver[nets[0]] = ("leaf", f"{SUFFIX.sub('', name)}/{pin}")
            if "D" in pins:
                self.registers[SUFFIX.sub("", name)] = pins["D"][0]
        elif re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            self.cells.append((cell, name, pins))
        else:
            self.macros.append((name, pins))


def liberty_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = found.group(1)
            if cell not in wanted or cell in functions:
                continue
            end = text.find("\n  cell (", found.end())
            block = text[found.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            functions[cell] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    return re.sub(r"\b([A-Za-z]\w*)\b", r"inputs['\1']", expression)


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.gates = {}
        for cell, name, pins in netlist.cells:
            outputs = functions.get(cell)
            if not outputs:
                sys.exit(f"eco_plan: no function for {cell} ({name})")
            for pin, function in outputs.items():
                inputs = {input_pin: nets[0] for input_pin, nets in pins.items() if input_pin not in outputs}
                self.gates[pins[pin][0]] = (compile(python_expression(function), cell, "eval"), inputs, name)
                netlist.driver.setdefault(pins[pin][0], ("gate", pins[pin][0]))
        # A macro pin whose net has no other driver is one of the macro's outputs.
        for name, pins in netlist.macros:
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    netlist.driver.setdefault(net, ("leaf", f"{name}/{pin}[{index}]"))

    def leaves(self, net, found, seen):
        if net in seen:
            return
        seen.add(net)
        if net.startswith("const:"):
            return
        kind, value = self.netlist.driver.get(net, ("leaf", f"port:{net}"))
        if kind == "leaf":
            found.add(value)
        elif kind == "assign":
            self.leaves(value, found, seen)
        else:
            for source in self.gates[net][1].values():
                self.leaves(source, found, seen)

    def value(self, net, values, memo, mask):
        if net in memo:
            return memo[net]
        if net.startswith("const:"):
            result = mask if net.endswith("1") else 0
        else:
            kind, name = self.netlist.driver.get(net, ("leaf", f"port:{net}"))
            if kind == "leaf":
                result = values[name]
            elif kind == "assign":
                result = self.value(name, values, memo, mask)
            else:
                code, inputs, _ = self.gates[net]
                result = eval(code, {}, {"inputs": {pin: self.value(source, values, memo, mask)
                                                   for pin, source in inputs.items()}}) & mask
        memo[net] = result
        return result


def patterns(leaves, exhaustive):
    """Bit-parallel values of the leaves: every combination, or 4,096 random ones."""
    count = len(leaves)
    if exhaustive and count <= MAX_LEAVES:
        width = 1 << count
        mask = (1 << width) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            block = (1 << (1 << index)) - 1
            word = 0
            for start in range(1 << index, width, 1 << (index + 1)):
                word |= block << start
            values[leaf] = word
        return values, mask, True
    generator = random.Random(1)
    width = 1 << 12
    return {leaf: generator.getrandbits(width) for leaf in leaves}, (1 << width) - 1, False


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    base_path, new_path, plan_path = sys.argv[1:4]
    base = Netlist(base_path)
    new = Netlist(new_path)
    wanted = {cell for cell, _, _ in base.cells + new.cells}
    functions = liberty_functions(sys.argv[4:], wanted)
    simulators = (Simulator(base, functions), Simulator(new, functions))
    missing = sorted(set(base.registers) ^ set(new.registers))
    if missing:
        sys.exit(f"eco_plan: registers in one netlist only: {' '.join(missing[:10])}")

    changes = []
    failures = []
    for register in sorted(base.registers):
        nets = (base.registers[register], new.registers[register])
        leaves = set()
        for simulator, net in zip(simulators, nets):
            simulator.leaves(net, leaves, set())
        leaves = sorted(leaves)
        values, mask, _ = patterns(leaves, False)
        old, new_value = (simulator.value(net, values, {}, mask) for simulator, net in zip(simulators, nets))
        if old == new_value:
            continue
        values, mask, complete = patterns(leaves, True)
        old, new_value = (simulator.value(net, values, {}, mask) for simulator, net in zip(simulators, nets))
        if not complete:
            print(f"eco_plan: note: {register} has {len(leaves)} leaves, and its change is named on random values")
        named = None
        for leaf in leaves:
            for polarity, word in (("", values[leaf]), ("~", mask & ~values[leaf])):
                if new_value == old | word:
                    named = ("set", polarity + leaf)
                elif new_value == old & (mask & ~word):
                    named = ("clear", polarity + leaf)
                if named:
                    break
            if named:
                break
        if named is None:
            failures.append(f"{register}: the change is neither a set nor a clear by one leaf")
            continue
        changes.append((register, *named))

    with open(plan_path, "w") as handle:
        for register, kind, leaf in changes:
            handle.write(f"{register} {kind} {leaf}\n")
    for register, kind, leaf in changes:
        print(f"eco_plan: {register}: {kind} on {leaf}")
    for failure in failures:
        print(f"eco_plan: FAIL {failure}")
    print(f"eco_plan: {len(base.registers)} registers compared, {len(changes) + len(failures)} changed, "
          f"{len(failures)} unnamed")
    sys.exit(1 if failures or not changes else 0)


main()
