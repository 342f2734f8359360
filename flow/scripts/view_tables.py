"""Writes a block's Liberty view again from the tables of flow/scripts/view_tables.tcl."""
import argparse
import csv
import fnmatch
import os
import re
import sys

WRITTEN_TOLERANCE = 0.5  # ps between write_timing_model's numbers and the same conditions timed again


class Group:
    def __init__(self, head, indent):
        self.head = head
        self.indent = indent
        self.children = []
        match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', head)
        self.kind, self.name = (match.group(1), match.group(2)) if match else ("", "")

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, str):
                match = re.match(r'\s*' + name + r'\s*:\s*"?([^";]*)"?\s*;?\s*$', child)
                if match:
                    return match.group(1).strip()
        return None

    def groups(self, kind=None):
        return [child for child in self.children if isinstance(child, Group) and kind in (None, child.kind)]

    def lines(self):
        yield self.head
        for child in self.children:
            if isinstance(child, Group):
                yield from child.lines()
            else:
                yield child
        yield self.indent + "}"


def parse(text):
    root = Group("", "")
    stack = [root]
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line, line[: len(line) - len(line.lstrip())])
            stack[-1].children.append(group)
            stack.append(group)
        elif stripped == "}":
            stack.pop()
            if not stack:
                sys.exit("view_tables: unbalanced braces")
        else:
            stack[-1].children.append(line)
    if len(stack) != 1:
        sys.exit("view_tables: unclosed group")
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_values(group):
    for child in group.children:
        if isinstance(child, str):
            match = re.match(r'\s*values\("([^"]*)"\);', child)
            if match:
                return numbers(match.group(1))
    sys.exit(f"view_tables: no values in {group.head.strip()}")


def table_index(group):
    for child in group.children:
        if isinstance(child, str):
            match = re.match(r'\s*index_1\("([^"]*)"\);', child)
            if match:
                return numbers(match.group(1))
    return None


def read_tables(path):
    tables = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["kind"], row["port"], row["edge"], row["side"], row["timing"])
            tables.setdefault(key, {})[(float(row["index_1"]), float(row["index_2"]))] = float(row["value"])
    if not tables:
        sys.exit(f"view_tables: {path} holds no rows")
    return tables


def lookup(tables, key, first, second):
    values = tables.get(key)
    if values is None:
        sys.exit(f"view_tables: no {' '.join(key)} rows")
    for (index_1, index_2), value in values.items():
        if abs(index_1 - first) < 1e-6 and abs(index_2 - second) < 1e-6:
            return value
    sys.exit(f"view_tables: no {' '.join(key)} row at {first} and {second}")


def formatted(values):
    return ", ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values)


def table(indent, kind, template, rows):
    lines = [f"{indent}{kind}({template}) {{"]
    lines.append(f'{indent}  values({", ".join(chr(34) + ",".join(f"{value:.5f}" for value in row) + chr(34) for row in rows)});')
    return lines + [f"{indent}}}"]


def set_limit(pin, limit):
    pin.children = [child for child in pin.children if not (isinstance(child, str) and "max_transition :" in child)]
    at = next(index for index, child in enumerate(pin.children) if isinstance(child, str) and "direction :" in child)
    indent = pin.children[at][: len(pin.children[at]) - len(pin.children[at].lstrip())]
    pin.children.insert(at + 1, f"{indent}max_transition : {formatted([limit])};")


def set_capacitance_range(pin, tables):
    low = lookup(tables, ("capacitance", pin.name, "rise", "min", "plain"), 0, 0)
    high = lookup(tables, ("capacitance", pin.name, "rise", "max", "plain"), 0, 0)
    at = next(index for index, child in enumerate(pin.children) if isinstance(child, str) and re.match(r"\s*capacitance :", child))
    indent = pin.children[at][: len(pin.children[at]) - len(pin.children[at].lstrip())]
    pin.children[at + 1:at + 1] = [f"{indent}{edge}_capacitance_range ({low:.4f}, {high:.4f});" for edge in ("rise", "fall")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--data-slews", default=os.environ.get("VIEW_DATA_SLEWS"), help="the data pins' slew index, ps")
    parser.add_argument("--clock-slews", default=os.environ.get("VIEW_CLOCK_SLEWS"), help="the clock pin's slew index, ps")
    parser.add_argument("--limits", required=True, help="pattern and max_transition pairs, first match counts")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--output-limit", type=float, help="max_capacitance of every output pin, fF")
    arguments = parser.parse_args()
    if not arguments.data_slews or not arguments.clock_slews:
        sys.exit("view_tables: no slew index (VIEW_DATA_SLEWS, VIEW_CLOCK_SLEWS)")

    data_slews = [float(value) for value in arguments.data_slews.split()]
    clock_slews = [float(value) for value in arguments.clock_slews.split()]
    words = arguments.limits.split()
    limits = list(zip(words[0::2], [float(value) for value in words[1::2]]))
    tables = read_tables(arguments.tables)
    reference = {key[1:4]: values for key, values in tables.items() if key[4] == "reference"}
    with open(arguments.lib) as file:
        root = parse(file.read())

    libraries = root.groups("library")
    if len(libraries) != 1:
        sys.exit("view_tables: not one library group")
    library = libraries[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        sys.exit("view_tables: not one cell")
    cell = cells[0]

    # TEMPLATES
    # A check's index_1 is the data pin's slew and index_2 the clock pin's, an arc's index_1 the clock
    # pin's slew and index_2 the load, an input-to-output arc's index_1 the input's slew and index_2 the
    # load. Each pin's data index ends at its limit.
    def limit_of(pin):
        for pattern, limit in limits:
            if fnmatch.fnmatchcase(pin, pattern):
                return limit
        sys.exit(f"view_tables: no slew limit for {pin}")

    templates = {}
    def check_template(limit):
        index = [slew for slew in data_slews if slew < limit] + [limit]
        name = f"view_check_{int(limit)}"
        templates[name] = [
            f"  lu_table_template({name}) {{",
            "    variable_1 : constrained_pin_transition;",
            "    variable_2 : related_pin_transition;",
            f'    index_1("{formatted(index)}");',
            f'    index_2("{formatted(clock_slews)}");',
            "  }"]
        return name, index

    def arc_template(loads):
        name = f"view_arc_{len([key for key in templates if key.startswith('view_arc')]) + 1}"
        for key, lines in templates.items():
            if key.startswith("view_arc") and lines[4].endswith(f'("{formatted(loads)}");'):
                return key
        templates[name] = [
            f"  lu_table_template({name}) {{",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f'    index_1("{formatted(clock_slews)}");',
            f'    index_2("{formatted(loads)}");',
            "  }"]
        return name

    def through_template(index, loads):
        for key, lines in templates.items():
            if key.startswith("view_through") and lines[3].endswith(f'("{formatted(index)}");') and lines[4].endswith(f'("{formatted(loads)}");'):
                return key
        name = f"view_through_{len([key for key in templates if key.startswith('view_through')]) + 1}"
        templates[name] = [
            f"  lu_table_template({name}) {{",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f'    index_1("{formatted(index)}");',
            f'    index_2("{formatted(loads)}");',
            "  }"]
        return name

    worst = 0.0
    checks = arcs = throughs = 0

    def pins(group):
        for child in group.groups():
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                yield from pins(child)

    for pin in pins(cell):
        direction = pin.attribute("direction")
        timings = pin.groups("timing")
        if pin.name == arguments.clock:
            set_limit(pin, clock_slews[-1])
            set_capacitance_range(pin, tables)
            for timing in timings:
                kind = timing.attribute("timing_type")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    sys.exit(f"view_tables: {kind} on the clock pin")
                side = "min" if kind.startswith("min") else "max"
                slew = clock_slews[0] if side == "min" else clock_slews[-1]
                for values in timing.groups():
                    edge = "rise" if values.kind == "cell_rise" else "fall"
                    value = lookup(tables, ("insertion", arguments.clock, edge, side, "plain"), slew, 0)
                    values.children = [re.sub(r'values\("[^"]*"\)', f'values("{value:.5f}")', child) for child in values.children]
            continue
        if direction == "input" and pin.name not in ("VDD", "VSS"):
            limit = limit_of(pin.name)
            template, index = check_template(limit)
            set_limit(pin, limit)
            set_capacitance_range(pin, tables)
            for timing in timings:
                kind = timing.attribute("timing_type")
                if kind not in ("setup_rising", "hold_rising"):
                    sys.exit(f"view_tables: {pin.name}: a {kind} arc on an input")
                side = "max" if kind == "setup_rising" else "min"
                replaced = []
                for child in timing.children:
                    if isinstance(child, Group) and child.kind in ("rise_constraint", "fall_constraint"):
                        edge = child.kind.split("_")[0]
                        written = table_values(child)[0]
                        expected = lookup(tables, ("check", pin.name, edge, side, "reference"), *next(iter(reference[(pin.name, edge, side)])))
                        worst = max(worst, abs(written - expected))
                        rows = [[lookup(tables, ("check", pin.name, edge, side, "derated"), slew, clock) for clock in clock_slews] for slew in index]
                        group = Group(f"{child.indent}{child.kind}({template}) {{", child.indent)
                        group.children = table(child.indent, child.kind, template, rows)[1:-1]
                        replaced.append(group)
                        checks += 1
                    else:
                        replaced.append(child)
                timing.children = replaced
        elif direction == "output":
            # The arcs drive the block's own wire to the pin as well as the load, so the pin adds no
            # capacitance of its own to the net outside.
            pin.children = [re.sub(r"capacitance : [-0-9.]+;", "capacitance : 0;", child) if isinstance(child, str) else child
                            for child in pin.children]
            if arguments.output_limit:
                at = next(index for index, child in enumerate(pin.children) if isinstance(child, str) and "capacitance :" in child)
                indent = pin.children[at][: len(pin.children[at]) - len(pin.children[at].lstrip())]
                pin.children.insert(at + 1, f"{indent}max_capacitance : {formatted([arguments.output_limit])};")
            for timing in list(timings):
                kind = timing.attribute("timing_type")
                if kind == "combinational":
                    # An input's arc to the output in the same cycle, late and early, over the input's slew
                    # up to its limit and the load; its transitions likewise.
                    related = timing.attribute("related_pin")
                    name = f"{related}>{pin.name}"
                    limit = limit_of(related)
                    index = [slew for slew in data_slews if slew < limit] + [limit]
                    late = Group(timing.head, timing.indent)
                    early = Group(timing.head, timing.indent)
                    for copy, side, condition in ((late, "max", related), (early, "min", "!" + related)):
                        for child in timing.children:
                            if isinstance(child, Group) and child.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                                edge = "rise" if "rise" in child.kind else "fall"
                                table_kind = "through" if child.kind.startswith("cell") else "through_slew"
                                loads = table_index(child)
                                template = through_template(index, loads)
                                rows = [[lookup(tables, (table_kind, name, edge, side, "plain"), slew, load) for load in loads] for slew in index]
                                group = Group(f"{child.indent}{child.kind}({template}) {{", child.indent)
                                group.children = table(child.indent, child.kind, template, rows)[1:-1]
                                copy.children.append(group)
                                throughs += 1
                            elif isinstance(child, Group):
                                sys.exit(f"view_tables: {name}: a {child.kind} group in a combinational arc")
                            else:
                                copy.children.append(child)
                        at = next(index for index, child in enumerate(copy.children) if isinstance(child, str) and "timing_type" in child)
                        indent = copy.children[at][: len(copy.children[at]) - len(copy.children[at].lstrip())]
                        copy.children.insert(at + 1, f'{indent}when : "{condition}";')
                    position = pin.children.index(timing)
                    pin.children[position:position + 1] = [late, early]
                    continue
                if kind != "rising_edge":
                    continue
                late = Group(timing.head, timing.indent)
                early = Group(timing.head, timing.indent)
                for copy, side, condition in ((late, "max", arguments.clock), (early, "min", "!" + arguments.clock)):
                    for child in timing.children:
                        if isinstance(child, Group) and child.kind in ("cell_rise", "cell_fall"):
                            edge = child.kind.split("_")[1]
                            loads = table_index(child)
                            template = arc_template(loads)
                            rows = [[lookup(tables, ("arc", pin.name, edge, side, "plain"), clock, load) for load in loads] for clock in clock_slews]
                            group = Group(f"{child.indent}{child.kind}({template}) {{", child.indent)
                            group.children = table(child.indent, child.kind, template, rows)[1:-1]
                            copy.children.append(group)
                            arcs += 1
                        elif isinstance(child, Group) and child.kind in ("rise_transition", "fall_transition"):
                            edge = child.kind.split("_")[0]
                            loads = table_index(child)
                            slews = [lookup(tables, ("slew", pin.name, edge, side, "plain"), clock_slews[0], load) for load in loads]
                            group = Group(child.head, child.indent)
                            group.children = [re.sub(r'values\("[^"]*"\)', 'values("' + ",".join(f"{slew:.5f}" for slew in slews) + '")', line)
                                              if isinstance(line, str) else line for line in child.children]
                            copy.children.append(group)
                        else:
                            copy.children.append(child)
                    at = next(index for index, child in enumerate(copy.children) if isinstance(child, str) and "timing_type" in child)
                    indent = copy.children[at][: len(copy.children[at]) - len(copy.children[at].lstrip())]
                    copy.children.insert(at + 1, f'{indent}when : "{condition}";')
                position = pin.children.index(timing)
                pin.children[position:position + 1] = [late, early]

    if worst > WRITTEN_TOLERANCE:
        sys.exit(f"view_tables: the reference timing differs from write_timing_model's by up to {worst:.3f} ps")

    # TEMPLATES INTO THE LIBRARY
    at = next(index for index, child in enumerate(library.children) if isinstance(child, Group) and child.kind == "lu_table_template")
    for name in sorted(templates):
        group = Group(templates[name][0], "  ")
        group.children = templates[name][1:-1]
        library.children.insert(at, group)
        at += 1

    with open(arguments.lib, "w") as file:
        file.write("\n".join(line for child in root.children for line in (child.lines() if isinstance(child, Group) else [child])))
    through_text = f", {throughs} input-to-output tables" if throughs else ""
    print(f"VIEW-TABLES {checks} check tables, {arcs} arc tables{through_text}, reference within {worst:.3f} ps of write_timing_model's")


if __name__ == "__main__":
    main()
