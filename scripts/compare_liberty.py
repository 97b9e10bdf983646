#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
MOVED_PS = 1.0
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_NUMBERS = {"capacitance": "cap", "rise_capacitance": "cap", "fall_capacitance": "cap",
               "max_capacitance": "cap", "max_transition": "time"}
PIN_WORDS = ("direction", "clock")
BUS_WORDS = ("bus_type",)
CELL_WORDS = ("is_macro_cell",)
TIMING_WORDS = ("related_pin", "timing_type", "timing_sense")
GROUPS = ("clock-to-output", "input setup", "input hold", "others")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


class Unreadable(Exception):
    pass


# liberty syntax

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"[^"\n]*"|[{}();:,]|[^\s{}();:,"\\]+|\n|[ \t\r]+', re.S)


def tokens(text, path):
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unreadable text {text[position:position + 30]!r}")
        piece = match.group()
        if piece.startswith('"'):
            found.append(("string", piece[1:-1], line))
        elif piece in "{}();:," and len(piece) == 1:
            found.append((piece, piece, line))
        elif not piece.isspace() and not piece.startswith("/*") and piece != "\\\n":
            found.append(("word", piece, line))
        line += piece.count("\n")
        position = match.end()
    return found


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.items = tokens(handle.read(), path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None
        return self.items[self.index]

    def take(self, *kinds):
        item = self.peek()
        if item is None:
            raise Unreadable(f"{self.path}: file ends inside a group")
        if item[0] not in kinds:
            raise Unreadable(f"{self.path}:{item[2]}: {item[1]!r} where {' or '.join(kinds)} was expected")
        self.index += 1
        return item

    # write_timing_model leaves out the semicolon after the cell's area, so a statement
    # may also end at the end of its line
    def end_statement(self, line):
        item = self.peek()
        if item is not None and item[0] == ";":
            self.index += 1
        elif item is not None and item[2] == line and item[0] != "}":
            raise Unreadable(f"{self.path}:{line}: {item[1]!r} after a complete statement")

    def arguments(self):
        values = []
        while True:
            item = self.take("word", "string", ")")
            if item[0] == ")":
                return values
            values.append(item[1])
            if self.take(",", ")")[0] == ")":
                return values

    def body(self, group):
        while True:
            item = self.peek()
            if item is None:
                raise Unreadable(f"{self.path}: file ends inside {group.kind} of line {group.line}")
            if item[0] == "}":
                self.index += 1
                return
            name, line = self.take("word")[1], item[2]
            if self.take(":", "(")[0] == ":":
                value = self.take("word", "string")
                if value[2] != line:
                    raise Unreadable(f"{self.path}:{line}: {name} has no value on its line")
                if name in group.simple:
                    raise Unreadable(f"{self.path}:{line}: {name} given twice in {group.kind}")
                group.simple[name] = value[1]
                self.end_statement(value[2])
                continue
            arguments = self.arguments()
            item = self.peek()
            if item is not None and item[0] == "{":
                self.index += 1
                child = Group(name, arguments, line)
                self.body(child)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(arguments)
                self.end_statement(self.items[self.index - 1][2])

    def library(self):
        item = self.take("word")
        if item[1] != "library":
            raise Unreadable(f"{self.path}:{item[2]}: the file does not begin with a library group")
        self.take("(")
        library = Group("library", self.arguments(), item[2])
        self.take("{")
        self.body(library)
        if self.peek() is not None:
            raise Unreadable(f"{self.path}:{self.peek()[2]}: text after the library group")
        return library


# the block's pins and arcs

def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{path}:{line}: not a list of numbers: {text[:40]!r}")


def unit_scales(library, path):
    time_unit = library.simple.get("time_unit", "").replace(" ", "").lower()
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if time_unit not in TIME_UNITS:
        raise Unreadable(f"{path}: time_unit {time_unit or 'missing'} is not one of {', '.join(TIME_UNITS)}")
    if len(load_unit) != 2 or load_unit[1].lower() not in CAP_UNITS:
        raise Unreadable(f"{path}: capacitive_load_unit {load_unit or 'missing'} is not in fF or pF")
    return {"time": TIME_UNITS[time_unit], "cap": float(load_unit[0]) * CAP_UNITS[load_unit[1].lower()]}


def templates(library, path):
    found = {}
    for group in library.children("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = group.simple.get(f"variable_{number}")
            if variable is None:
                break
            if number == 3:
                raise Unreadable(f"{path}:{group.line}: three-axis tables are not compared")
            index = group.complex.get(f"index_{number}")
            axes.append((variable, numbers(index[0][0], path, group.line) if index else None))
        found[group.arguments[0]] = axes
    return found


def axis_scale(variable, scales):
    if "capacitance" in variable:
        return scales["cap"]
    if "transition" in variable:
        return scales["time"]
    return 1.0


def read_table(group, pin, library_templates, scales, path):
    extra = set(group.simple) | (set(group.complex) - {"index_1", "index_2", "values"})
    if extra or group.groups:
        raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} holds {sorted(extra) or 'groups'}, not compared")
    if "values" not in group.complex:
        raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} has no values")
    if any(len(given) > 1 for given in group.complex.values()):
        raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} gives an index or its values twice")
    rows = [numbers(text, path, group.line) for text in group.complex["values"][0]]
    rows = [[value * scales["time"] for value in row] for row in rows]
    template = group.arguments[0] if group.arguments else ""
    if template == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1 or "index_1" in group.complex:
            raise Unreadable(f"{path}:{group.line}: scalar {group.kind} on {pin} is not one value")
        return {"axes": [], "rows": rows}
    if template not in library_templates:
        raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} uses unknown template {template!r}")
    axes = []
    for number, (variable, default) in enumerate(library_templates[template], 1):
        given = group.complex.get(f"index_{number}")
        index = numbers(given[0][0], path, group.line) if given else default
        if not index:
            raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} has no index_{number}")
        axes.append((variable, [point * axis_scale(variable, scales) for point in index]))
    shape = [len(index) for variable, index in axes]
    if len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0]):
        raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} has {len(rows[0])} values for {shape[0]} points")
    if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
        raise Unreadable(f"{path}:{group.line}: {group.kind} on {pin} does not fill its {shape[0]} x {shape[1]} table")
    return {"axes": axes, "rows": rows}


def arc_group(direction, timing_type):
    if direction == "output" and timing_type == "rising_edge":
        return "clock-to-output"
    if direction == "input" and timing_type.startswith("setup_"):
        return "input setup"
    if direction == "input" and timing_type.startswith("hold_"):
        return "input hold"
    return "others"


def check_attributes(group, allowed, path, name):
    extra = (set(group.simple) - set(allowed)) | set(group.complex)
    if extra:
        raise Unreadable(f"{path}:{group.line}: {group.kind} {name} holds {', '.join(sorted(extra))}, not compared")


def read_view(path):
    library = Parser(path).library()
    scales = unit_scales(library, path)
    library_templates = templates(library, path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    check_attributes(cell, ("area",) + CELL_WORDS, path, cell.arguments[0])

    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            check_attributes(group, tuple(PIN_NUMBERS) + PIN_WORDS + BUS_WORDS, path, group.arguments[0])
            pins.append(group)
            for child in group.groups:
                if child.kind != "pin":
                    raise Unreadable(f"{path}:{child.line}: {child.kind} in bus {group.arguments[0]} is not compared")
                pins.append(child)
        else:
            raise Unreadable(f"{path}:{group.line}: {group.kind} in the cell is not compared")

    view = {"cell": cell.arguments[0], "area": cell.simple.get("area"), "pins": {}, "attributes": {}, "arcs": {}}
    for pin in pins:
        if len(pin.arguments) != 1:
            raise Unreadable(f"{path}:{pin.line}: {pin.kind} group names {len(pin.arguments)} pins, expected one")
        name = pin.arguments[0]
        if name in view["pins"]:
            raise Unreadable(f"{path}:{pin.line}: pin {name} given twice")
        if pin.kind == "pin":
            check_attributes(pin, tuple(PIN_NUMBERS) + PIN_WORDS, path, name)
        view["pins"][name] = " ".join(f"{word}={pin.simple[word]}" for word in PIN_WORDS if word in pin.simple)
        for attribute, unit in PIN_NUMBERS.items():
            if attribute in pin.simple:
                value = numbers(pin.simple[attribute], path, pin.line)
                if len(value) != 1:
                    raise Unreadable(f"{path}:{pin.line}: {attribute} of {name} is not one number")
                view["attributes"][(name, attribute)] = value[0] * scales[unit]
        if pin.kind == "bus":
            continue

        direction = pin.simple.get("direction", "")
        for timing in pin.groups:
            if timing.kind != "timing":
                raise Unreadable(f"{path}:{timing.line}: {timing.kind} on {name} is not compared")
            check_attributes(timing, TIMING_WORDS, path, f"on {name}")
            related = timing.simple.get("related_pin", "")
            timing_type = timing.simple.get("timing_type", "combinational")
            sense = timing.simple.get("timing_sense", "")
            if not timing.groups:
                raise Unreadable(f"{path}:{timing.line}: {timing_type} arc on {name} has no table")
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise Unreadable(f"{path}:{table.line}: {table.kind} on {name} is not compared")
                key = (name, related, timing_type, sense, table.kind)
                if key in view["arcs"]:
                    raise Unreadable(f"{path}:{table.line}: two {timing_type} {table.kind} tables on {name}")
                view["arcs"][key] = dict(read_table(table, name, library_templates, scales, path),
                                         group=arc_group(direction, timing_type))
    return view


# tables

def centre(count):
    return (count - 1) // 2


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    upper = next((i for i, point in enumerate(points) if point >= at), len(points) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (at - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def value_at(table, position):
    axes, rows = table["axes"], table["rows"]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], position[0])
    column = [interpolate(axes[1][1], row, position[1]) for row in rows]
    return interpolate(axes[0][1], column, position[0])


def grid(table):
    axes = [index for variable, index in table["axes"]]
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(point,) for point in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def compare_tables(reference, new):
    if [variable for variable, index in reference["axes"]] != [variable for variable, index in new["axes"]]:
        return None
    points = grid(reference)
    differences = [value_at(new, point) - value_at(reference, point) for point in points]
    middle = tuple(index[centre(len(index))] for variable, index in reference["axes"])
    return {
        "index": "same" if reference["axes"] == new["axes"] else "new",
        "centre": "/".join(f"{point:g}" for point in middle),
        "reference": value_at(reference, middle),
        "new": value_at(new, middle),
        "increase": max(differences),
        "decrease": min(differences),
    }


# report

def arc_name(key):
    pin, related, timing_type, sense, table = key
    source = f" from {related}" if related else ""
    return f"{pin} {table} ({timing_type}{source})"


def extremes(changes, unit):
    up = max(changes, key=lambda change: change[0])
    down = min(changes, key=lambda change: change[1])
    text = f", largest increase {up[0]:+.3f} {unit} {up[2]}" if up[0] > 0 else ", no increase"
    text += f", largest decrease {down[1]:+.3f} {unit} {down[2]}" if down[1] < 0 else ", no decrease"
    return text


def compare_corner(corner, reference, new, rows):
    problems = []
    lines = []
    for side, one, other in (("reference", reference, new), ("new", new, reference)):
        for pin in sorted(set(one["pins"]) - set(other["pins"])):
            problems.append(f"{corner}: pin {pin} only in the {side} view")
    for pin in sorted(set(reference["pins"]) & set(new["pins"])):
        if reference["pins"][pin] != new["pins"][pin]:
            problems.append(f"{corner}: pin {pin} is {reference['pins'][pin]} in the reference, "
                            f"{new['pins'][pin]} in the new view")
    if reference["cell"] != new["cell"]:
        problems.append(f"{corner}: cell {reference['cell']} in the reference, {new['cell']} in the new view")

    only_reference = sorted(set(reference["arcs"]) - set(new["arcs"]))
    only_new = sorted(set(new["arcs"]) - set(reference["arcs"]))
    for side, keys, view in (("reference", only_reference, reference), ("new", only_new, new)):
        for key in keys:
            problems.append(f"{corner}: {arc_name(key)} only in the {side} view")
            table = view["arcs"][key]
            rows.append([corner, table["group"], *key, f"{side} only", "", "", "", "", "", "", "", "ps"])

    results = {group: [] for group in GROUPS}
    reindexed = 0
    for key in sorted(set(reference["arcs"]) & set(new["arcs"])):
        group = reference["arcs"][key]["group"]
        if new["arcs"][key]["group"] != group:
            problems.append(f"{corner}: {arc_name(key)} is {group} in the reference, "
                            f"{new['arcs'][key]['group']} in the new view")
        result = compare_tables(reference["arcs"][key], new["arcs"][key])
        if result is None:
            problems.append(f"{corner}: {arc_name(key)} has other table axes in the new view")
            rows.append([corner, group, *key, "both", "axes differ", "", "", "", "", "", "", "ps"])
            continue
        reindexed += result["index"] == "new"
        results[group].append((key, result))
        rows.append([corner, group, *key, "both", result["index"], result["centre"],
                     f"{result['reference']:.5f}", f"{result['new']:.5f}",
                     f"{result['new'] - result['reference']:+.5f}",
                     f"{result['increase']:+.5f}", f"{result['decrease']:+.5f}", "ps"])

    compared = sum(len(found) for found in results.values())
    lines.append(f"{corner}: {compared} arcs in both views, {len(only_reference)} only in the reference, "
                 f"{len(only_new)} only in the new, {reindexed} on a new table index")
    for group in GROUPS:
        found = results[group]
        if not found:
            lines.append(f"  {group:<16} no arcs")
            continue
        moved = sum(max(result["increase"], -result["decrease"]) > MOVED_PS for key, result in found)
        changes = [(result["increase"], result["decrease"], arc_name(key)) for key, result in found]
        lines.append(f"  {group:<16} {len(found)} arcs, {moved} moved by more than {MOVED_PS:g} ps"
                     + extremes(changes, "ps"))

    for kind, unit, names in (("pin capacitance", "fF", ("capacitance", "rise_capacitance", "fall_capacitance")),
                              ("max capacitance", "fF", ("max_capacitance",)),
                              ("max transition", "ps", ("max_transition",))):
        keys = sorted(key for key in set(reference["attributes"]) | set(new["attributes"]) if key[1] in names)
        if not keys:
            lines.append(f"  {kind:<16} none given")
            continue
        changes = []
        for pin, attribute in keys:
            old_value = reference["attributes"].get((pin, attribute))
            new_value = new["attributes"].get((pin, attribute))
            if old_value is None or new_value is None:
                side = "reference" if new_value is None else "new"
                problems.append(f"{corner}: {attribute} of {pin} only in the {side} view")
                rows.append([corner, kind, pin, "", "", "", attribute, f"{side} only", "", "",
                             "" if old_value is None else f"{old_value:.5f}",
                             "" if new_value is None else f"{new_value:.5f}", "", "", "", unit])
                continue
            difference = new_value - old_value
            changes.append((difference, difference, f"{pin} {attribute}"))
            rows.append([corner, kind, pin, "", "", "", attribute, "both", "", "", f"{old_value:.5f}",
                         f"{new_value:.5f}", f"{difference:+.5f}", f"{max(difference, 0):+.5f}",
                         f"{min(difference, 0):+.5f}", unit])
        changed = [change for change in changes if change[0] != 0]
        text = f"  {kind:<16} {len(changes)} values, {len(changed)} changed"
        lines.append(text + extremes(changed, unit) if changed else text)

    if reference["area"] != new["area"]:
        lines.append(f"  area             {reference['area']} in the reference, {new['area']} in the new view")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(
        description="Compare the boundary arcs and pin capacitances of two sets of the block's Liberty views, "
                    "corner by corner. Each table is compared at its centre point (index (n - 1) // 2 on each "
                    "axis of the reference table) and at every point of the reference table, the new table being "
                    "interpolated when its index differs. An arc moves when some point differs by more than "
                    f"{MOVED_PS:g} ps.",
        epilog="exit status: 0 when both sets hold the same pins, arcs and pin attributes, 1 when one is "
               "missing, extra or of another kind, 2 when a file cannot be read or holds something not compared")
    parser.add_argument("reference", help="folder with carrier_recovery_{ss,tt,ff}.lib")
    parser.add_argument("new", help="folder with carrier_recovery_{ss,tt,ff}.lib")
    parser.add_argument("--csv", help="write every compared arc and pin attribute to this file")
    arguments = parser.parse_args()

    rows = []
    problems = []
    unreadable = []
    for corner in CORNERS:
        views = []
        for folder in (arguments.reference, arguments.new):
            path = os.path.join(folder, f"carrier_recovery_{corner}.lib")
            try:
                views.append(read_view(path))
            except (OSError, UnicodeDecodeError, Unreadable) as error:
                unreadable.append(str(error))
            except (IndexError, KeyError, ValueError) as error:
                unreadable.append(f"{path}: {error!r}")
        if len(views) != 2:
            print(f"{corner}: not compared")
            continue
        lines, found = compare_corner(corner, views[0], views[1], rows)
        print("\n".join(lines))
        problems.extend(found)

    for problem in problems:
        print(f"MISMATCH {problem}")
    for error in unreadable:
        print(f"UNREADABLE {error}")

    if arguments.csv:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
            with open(arguments.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["corner", "group", "pin", "related_pin", "timing_type", "timing_sense", "table",
                                 "present", "index", "centre_point", "reference", "new", "difference",
                                 "largest_increase", "largest_decrease", "unit"])
                writer.writerows(rows)
        except OSError as error:
            print(f"ERROR table not written: {error}")
            return 2

    if unreadable:
        return 2
    return 1 if problems else 0


# a crash must end with status 2, never 1, which stands for a missing or extra arc
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR {error!r}")
        sys.exit(2)
