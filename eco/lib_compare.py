#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    def first(self, name):
        for attribute, args, _ in self.complex:
            if attribute == name:
                return args
        return None

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


# tokens and groups

def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("string", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind in ("punct", "word"):
            tokens.append((kind, value, line))
        elif kind == "comment" and not value.endswith("*/"):
            raise LibertyError(f"{path}:{line}: comment not closed")
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0
        self.open = []

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.ended()
        self.position += 1
        return token

    def ended(self):
        where = f", inside {self.open[-1].kind} from line {self.open[-1].line}" if self.open else ""
        raise LibertyError(f"{self.path}: file ends early{where}")

    def fail(self, token, message):
        raise LibertyError(f"{self.path}:{token[2]}: {message}, found {token[1]!r}")

    def arguments(self):
        args = []
        parts = []
        while True:
            token = self.take()
            if token[1] == ")" and token[0] == "punct":
                break
            if token[1] == "," and token[0] == "punct":
                args.append("".join(parts))
                parts = []
            elif token[0] == "punct" and token[1] in "{};(":
                self.fail(token, "unclosed argument list")
            else:
                parts.append(token[1])
        if parts or args:
            args.append("".join(parts))
        return args

    def statement(self, group):
        name = self.take()
        if name[0] not in ("word", "string"):
            self.fail(name, "expected an attribute or group name")
        token = self.take()
        if token[0] == "punct" and token[1] == ":":
            parts = []
            last_line = token[2]
            while True:
                token = self.peek()
                if token[0] == "punct" and token[1] == ";":
                    self.take()
                    break
                if token[0] == "end" or (token[0] == "punct" and token[1] == "}"):
                    break
                if parts and token[2] > last_line:
                    break
                if token[0] == "punct" and token[1] in "({":
                    self.fail(token, f"bad value of {name[1]}")
                parts.append(self.take()[1])
                last_line = token[2]
            if not parts:
                self.fail(token, f"no value for {name[1]}")
            group.simple[name[1]] = " ".join(parts)
            return
        if token[0] != "punct" or token[1] != "(":
            self.fail(token, f"expected ':' or '(' after {name[1]}")
        args = self.arguments()
        following = self.peek()
        if following[0] == "punct" and following[1] == "{":
            self.take()
            child = Group(name[1], args, name[2])
            self.open.append(child)
            self.body(child)
            self.open.pop()
            group.groups.append(child)
            return
        if following[0] == "punct" and following[1] == ";":
            self.take()
        group.complex.append((name[1], args, name[2]))

    def body(self, group):
        while True:
            token = self.peek()
            if token[0] == "end":
                self.ended()
            if token[0] == "punct" and token[1] == "}":
                self.take()
                return
            if token[0] == "punct" and token[1] == ";":
                self.take()
                continue
            self.statement(group)


def parse_file(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    parser = Parser(tokenize(text, path), path)
    root = Group("file", [], 1)
    while parser.peek()[0] != "end":
        parser.statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# units

def time_scale(library, path):
    text = library.simple.get("time_unit", "1ns")
    match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in TIME_SCALE:
        raise LibertyError(f"{path}:{library.line}: unknown time_unit {text!r}")
    return float(match.group(1)) * TIME_SCALE[match.group(2).lower()], text


def cap_scale(library, path):
    args = library.first("capacitive_load_unit") or ["1", "pf"]
    try:
        return float(args[0]) * CAP_SCALE[args[1].lower()], f"{args[0]}{args[1]}"
    except (ValueError, KeyError, IndexError):
        raise LibertyError(f"{path}:{library.line}: unknown capacitive_load_unit {args}")


def quantity(name):
    if "capacitance" in name:
        return "cap"
    if "transition" in name or "constraint" in name or name.startswith(("cell_", "retaining_")) or name == "time":
        return "time"
    return "raw"


# tables

def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{path}:{line}: not a list of numbers: {text[:60]!r}")


class Table:
    def __init__(self, variables, indices, values, unit=""):
        self.variables = variables
        self.indices = indices
        self.values = values
        self.unit = unit
        self.strides = []
        stride = 1
        for index in reversed(indices):
            self.strides.insert(0, stride)
            stride *= len(index)

    def at(self, position):
        return self.values[sum(i * s for i, s in zip(position, self.strides))]

    def evaluate(self, point):
        corners = []
        for index, x in zip(self.indices, point):
            if len(index) == 1:
                corners.append([(0, 1.0)])
                continue
            upper = 1
            while upper < len(index) - 1 and index[upper] < x:
                upper += 1
            weight = (x - index[upper - 1]) / (index[upper] - index[upper - 1])
            corners.append([(upper - 1, 1.0 - weight), (upper, weight)])
        total = 0.0
        for combination in itertools.product(*corners):
            weight = 1.0
            for _, part in combination:
                weight *= part
            if weight:
                total += weight * self.at([i for i, _ in combination])
        return total

    def transposed(self, order):
        indices = [self.indices[axis] for axis in order]
        shape = [len(index) for index in indices]
        values = []
        for position in itertools.product(*[range(n) for n in shape]):
            original = [0] * len(order)
            for axis, i in zip(order, position):
                original[axis] = i
            values.append(self.at(original))
        return Table([self.variables[axis] for axis in order], indices, values, self.unit)


def read_table(group, templates, scales, path):
    name = group.args[0] if group.args else "scalar"
    template = templates.get(name)
    if template is None and name != "scalar":
        raise LibertyError(f"{path}:{group.line}: {group.kind} uses unknown template {name}")
    variables = []
    indices = []
    for axis in (1, 2, 3):
        variable = template.simple.get(f"variable_{axis}") if template else None
        inline = group.first(f"index_{axis}")
        index = inline if inline is not None else (template.first(f"index_{axis}") if template else None)
        if variable is None and index is None:
            break
        if variable is None:
            variable = f"index_{axis}"
        if index is None:
            raise LibertyError(f"{path}:{group.line}: {group.kind} has no index_{axis}")
        points = numbers(",".join(index), path, group.line)
        points = [x * scales[quantity(variable)] for x in points]
        if not points or any(b <= a for a, b in zip(points, points[1:])):
            raise LibertyError(f"{path}:{group.line}: index_{axis} of {group.kind} is not increasing")
        variables.append(variable)
        indices.append(points)
    raw = group.first("values")
    if raw is None:
        raise LibertyError(f"{path}:{group.line}: {group.kind} has no values")
    values = numbers(",".join(raw), path, group.line)
    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected:
        raise LibertyError(f"{path}:{group.line}: {group.kind} has {len(values)} values for {expected} index points")
    kind = quantity(group.kind)
    unit = {"time": "ps", "cap": "fF"}.get(kind, "")
    return Table(variables, indices, [v * scales[kind] for v in values], unit)


# cells, pins and arcs

class Pin:
    def __init__(self, name, group, cap):
        self.name = name
        self.direction = group.simple.get("direction", "")
        self.caps = {}
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if attribute in group.simple:
                self.caps[attribute] = float(group.simple[attribute]) * cap


# The view writer gives each output two clock-to-output groups of the same
# type, the early one with an sdf_cond, so the conditions belong to the name.
def arc_name(pin, timing):
    related = " ".join(timing.simple.get("related_pin", "").split())
    words = [pin, "<-", related] if related else [pin]
    words.append(timing.simple.get("timing_type", "combinational"))
    if "timing_sense" in timing.simple:
        words.append(timing.simple["timing_sense"])
    for condition in ("when", "sdf_cond"):
        if condition in timing.simple:
            words.append(f"{condition}={timing.simple[condition]}")
    mode = timing.first("mode")
    if mode:
        words.append("mode=" + ",".join(mode))
    return " ".join(words)


class View:
    def __init__(self, path):
        self.path = path
        library = parse_file(path)
        self.name = library.args[0] if library.args else ""
        time, self.time_unit = time_scale(library, path)
        cap, self.cap_unit = cap_scale(library, path)
        scales = {"time": time, "cap": cap, "raw": 1.0}
        templates = {}
        for group in library.groups:
            if group.kind.endswith("_template") and group.args:
                templates[group.args[0]] = group
        self.cells = {}
        for cell in library.children("cell"):
            try:
                self.cells[cell.args[0]] = self.read_cell(cell, templates, scales, cap)
            except (ValueError, IndexError):
                raise LibertyError(f"{path}:{cell.line}: bad number or name in cell")

    def read_cell(self, cell, templates, scales, cap):
        area = float(cell.simple["area"]) if "area" in cell.simple else None
        pins = {}
        arcs = {}

        def visit(group, prefix_pins):
            for child in group.groups:
                if child.kind in ("pin", "bus", "bundle"):
                    for name in child.args:
                        pins[name] = Pin(name, child, cap)
                        visit(child, [name])
                elif child.kind == "timing":
                    for pin in prefix_pins:
                        name = arc_name(pin, child)
                        for table in child.groups:
                            if table.first("values") is None:
                                continue
                            key = (pin, f"{name} {table.kind}")
                            copy = 1
                            while key in arcs:
                                copy += 1
                                key = (pin, f"{name} {table.kind} ({copy})")
                            arcs[key] = read_table(table, templates, scales, self.path)

        visit(cell, [])
        return area, pins, arcs


# comparison

def near(a, b):
    return abs(a - b) <= 1e-9 * max(1.0, abs(a), abs(b))


def merged_grid(first, second):
    low = max(first[0], second[0])
    high = min(first[-1], second[-1])
    if low > high and not near(low, high):
        return None
    grid = []
    for x in sorted(first + second):
        if low - 1e-9 * max(1.0, abs(low)) <= x <= high + 1e-9 * max(1.0, abs(high)):
            if not grid or not near(grid[-1], x):
                grid.append(min(max(x, low), high))
    return grid


def compare_tables(old, new, tolerance):
    if old.variables != new.variables:
        if sorted(old.variables) != sorted(new.variables):
            return {"problem": "axes differ: " + " x ".join(old.variables) + " against " + " x ".join(new.variables)}
        new = new.transposed([new.variables.index(v) for v in old.variables])
    same_grid = all(len(a) == len(b) and all(near(x, y) for x, y in zip(a, b))
                    for a, b in zip(old.indices, new.indices))
    if same_grid:
        grid = old.indices
        pairs = zip(old.values, new.values)
    else:
        grid = [merged_grid(a, b) for a, b in zip(old.indices, new.indices)]
        if any(axis is None for axis in grid):
            return {"problem": "indices share no range"}
        pairs = ((old.evaluate(p), new.evaluate(p)) for p in itertools.product(*grid))
    points = list(itertools.product(*grid))
    result = {"same_grid": same_grid, "grid": [len(axis) for axis in grid], "points": len(points),
              "beyond": 0, "largest": 0.0, "worst": None}
    for point, (a, b) in zip(points, pairs):
        difference = 0.0 if near(a, b) else b - a
        relative = abs(difference) / max(abs(a), abs(b)) if difference else 0.0
        if abs(difference) > abs(result["largest"]):
            result["largest"] = difference
        if abs(difference) > tolerance["abs"] and relative > tolerance["rel"]:
            result["beyond"] += 1
            if result["worst"] is None or abs(difference) > abs(result["worst"][1]):
                result["worst"] = (point, difference, relative)
    return result


AXIS_LABEL = {
    "input_net_transition": "slew",
    "related_pin_transition": "related slew",
    "constrained_pin_transition": "constrained slew",
    "total_output_net_capacitance": "load",
}


def describe_point(variables, point):
    if not point:
        return ""
    words = []
    for variable, x in zip(variables, point):
        unit = {"time": " ps", "cap": " fF"}.get(quantity(variable), "")
        words.append(f"{AXIS_LABEL.get(variable, variable)} {x:g}{unit}")
    return " at " + ", ".join(words)


def compare(old, new, tolerance, cap_tolerance, out):
    counts = {"arcs": 0, "arcs_differ": 0, "arcs_one": 0, "pins": 0, "pins_differ": 0, "pins_one": 0}
    other = False
    changed = 0
    largest = (0.0, None)

    for cell_name in list(old.cells) + [name for name in new.cells if name not in old.cells]:
        if cell_name not in new.cells or cell_name not in old.cells:
            side, view = ("old", old) if cell_name in old.cells else ("new", new)
            _, pins, arcs = view.cells[cell_name]
            out.write(f"cell {cell_name} only in {side}: {len(pins)} pins, {len(arcs)} arcs\n")
            counts["pins_one"] += len(pins)
            counts["arcs_one"] += len(arcs)
            continue
        old_area, old_pins, old_arcs = old.cells[cell_name]
        new_area, new_pins, new_arcs = new.cells[cell_name]

        # area
        if old_area != new_area:
            if old_area is None or new_area is None:
                out.write(f"{cell_name} area: {old_area} against {new_area}\n")
            else:
                out.write(f"{cell_name} area: {old_area:.10g} -> {new_area:.10g} ({new_area - old_area:+.10g})\n")
            other = True

        # pins
        for name in list(old_pins) + [name for name in new_pins if name not in old_pins]:
            if name not in new_pins or name not in old_pins:
                side, arcs = ("old", old_arcs) if name in old_pins else ("new", new_arcs)
                count = sum(1 for pin, _ in arcs if pin == name)
                out.write(f"pin only in {side}: {cell_name}/{name} ({count} arcs)\n")
                counts["pins_one"] += 1
                continue
            counts["pins"] += 1
            before, after = old_pins[name], new_pins[name]
            changes = []
            if before.direction != after.direction:
                changes.append(f"direction {before.direction} -> {after.direction}")
            for attribute in sorted(set(before.caps) | set(after.caps)):
                a, b = before.caps.get(attribute), after.caps.get(attribute)
                if a is None or b is None:
                    changes.append(f"{attribute} only in {'new' if a is None else 'old'}")
                elif abs(b - a) > cap_tolerance and abs(b - a) > tolerance["rel"] * max(abs(a), abs(b)):
                    changes.append(f"{attribute} {a:g} -> {b:g} fF")
            if changes:
                counts["pins_differ"] += 1
                out.write(f"pin {cell_name}/{name}: {', '.join(changes)}\n")

        # arcs
        for key in list(old_arcs) + [key for key in new_arcs if key not in old_arcs]:
            pin, name = key
            if key not in new_arcs or key not in old_arcs:
                if pin in old_pins and pin in new_pins:
                    out.write(f"arc only in {'old' if key in old_arcs else 'new'}: {name}\n")
                counts["arcs_one"] += 1
                continue
            counts["arcs"] += 1
            result = compare_tables(old_arcs[key], new_arcs[key], tolerance)
            if "problem" in result:
                counts["arcs_differ"] += 1
                out.write(f"arc {name}: {result['problem']}\n")
                continue
            if result["worst"] is None:
                if result["largest"]:
                    changed += 1
                if abs(result["largest"]) > abs(largest[0]):
                    largest = (result["largest"], f"{old_arcs[key].unit} in {name}")
                continue
            counts["arcs_differ"] += 1
            point, difference, relative = result["worst"]
            grid = "same index" if result["same_grid"] else "merged index " + "x".join(map(str, result["grid"]))
            out.write(f"arc {name}: {difference:+.2f} {old_arcs[key].unit} ({100 * relative:.1f}%)"
                      f"{describe_point(old_arcs[key].variables, point)}, {result['beyond']} of {result['points']} points"
                      f" beyond tolerance, {grid}\n")

    if changed:
        out.write(f"within tolerance: {changed} arcs changed, largest {largest[0]:+.2f} {largest[1]}\n")
    out.write(f"pins: {counts['pins']} compared, {counts['pins_differ']} differ, {counts['pins_one']} only in one file\n")
    out.write(f"arcs: {counts['arcs']} compared, {counts['arcs_differ']} differ, {counts['arcs_one']} only in one file\n")
    return other or any(counts[name] for name in ("arcs_differ", "arcs_one", "pins_differ", "pins_one"))


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs, pins and area of two Liberty files.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--abs", type=float, default=0.5, help="absolute tolerance in ps (0.5)")
    parser.add_argument("--rel", type=float, default=1.0, help="relative tolerance in percent of the larger value (1)")
    parser.add_argument("--cap", type=float, default=0.001, help="absolute pin capacitance tolerance in fF (0.001)")
    options = parser.parse_args()

    try:
        old = View(options.old)
        new = View(options.new)
    except LibertyError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    out = sys.stdout
    for side, view in (("old", old), ("new", new)):
        out.write(f"{side}: {view.path} ({view.name}, time unit {view.time_unit}, capacitance unit {view.cap_unit})\n")
    out.write(f"tolerance: {options.abs:g} ps and {options.rel:g}%, both exceeded; pin capacitance {options.cap:g} fF and {options.rel:g}%\n")
    differs = compare(old, new, {"abs": options.abs, "rel": options.rel / 100}, options.cap, out)
    out.write("LIB DIFFER\n" if differs else "LIB SAME\n")
    return 1 if differs else 0


if __name__ == "__main__":
    sys.exit(main())
