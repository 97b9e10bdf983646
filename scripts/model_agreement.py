#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIMIT_PS = 5.0
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
HERE = os.path.dirname(os.path.abspath(__file__))


class Unreadable(Exception):
    pass


# liberty groups and attributes

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"unparsed Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            found.append(("string", match.group(1)))
        elif match.group(2):
            found.append((match.group(2), match.group(2)))
        elif match.group(3):
            found.append(("word", match.group(3)))
    return found


def parse_group_body(items, index):
    children = []
    attributes = {}
    while True:
        if index >= len(items):
            raise Unreadable("Liberty group not closed")
        kind, value = items[index]
        if kind == "}":
            return children, attributes, index + 1
        if kind not in ("word", "string"):
            raise Unreadable(f"unexpected {value!r} in Liberty")
        name = value
        index += 1
        kind, value = items[index]
        if kind == ":":
            words = []
            index += 1
            while items[index][0] != ";":
                words.append(items[index][1])
                index += 1
            attributes[name] = " ".join(words)
            index += 1
        elif kind == "(":
            arguments = []
            index += 1
            while items[index][0] != ")":
                if items[index][0] != ",":
                    arguments.append(items[index][1])
                index += 1
            index += 1
            if index < len(items) and items[index][0] == "{":
                sub_children, sub_attributes, index = parse_group_body(items, index + 1)
                children.append({"type": name, "args": arguments, "children": sub_children,
                                 "attributes": sub_attributes})
            else:
                attributes.setdefault(name, []).append(arguments)
                if index < len(items) and items[index][0] == ";":
                    index += 1
        else:
            raise Unreadable(f"unexpected {value!r} after {name} in Liberty")


def read_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    if len(items) < 4 or items[0][1] != "library":
        raise Unreadable(f"{path}: no library group")
    close = [i for i, item in enumerate(items) if item[0] == "{"][0]
    children, attributes, end = parse_group_body(items, close + 1)
    if end != len(items):
        raise Unreadable(f"{path}: text after the library group")
    return {"children": children, "attributes": attributes}


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_at(group, load):
    values = numbers(group["attributes"]["values"][0][0])
    if "index_1" not in group["attributes"]:
        if len(values) != 1:
            raise Unreadable("scalar table with several values")
        return values[0]
    axis = numbers(group["attributes"]["index_1"][0][0])
    if len(axis) != len(values) or len(axis) < 2:
        raise Unreadable("table axis and values differ in length")
    # linear between the two nearest points, extrapolated at the ends as STA does
    upper = next((i for i, point in enumerate(axis) if point >= load), len(axis) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (load - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def liberty_arcs(path, load):
    library = read_liberty(path)
    if library["attributes"].get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit is not 1ps")
    if library["attributes"].get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable(f"{path}: capacitance unit is not 1fF")
    cells = [group for group in library["children"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")

    pins = []
    for group in cells[0]["children"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(child for child in group["children"] if child["type"] == "pin")

    arcs = {}
    for pin in pins:
        name = pin["args"][0]
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        for timing in (child for child in pin["children"] if child["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", "")
            tables = {child["type"]: child for child in timing["children"]}
            if kind in ("setup_rising", "hold_rising") and related == "clk_core":
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(check, name, edge)] = table_at(tables[f"{edge}_constraint"], 0.0)
            elif kind == "rising_edge" and related == "clk_core":
                # the top adds the pin's own capacitance to the net, so the table is read at both
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[("output", name, edge)] = table_at(tables[f"cell_{edge}"], load + capacitance)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and name == "clk_core":
                side = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[(f"insertion_{side}", name, edge)] = table_at(tables[f"cell_{edge}"], 0.0)
            else:
                raise Unreadable(f"{path}: arc {kind} from {related or 'nothing'} on {name} is not compared")
    return arcs


# the block in OpenSTA, one session for the corner

def block_arcs(corner, odb, spef, sdc, load, threads, log):
    environment = dict(os.environ, MODEL_CORNER=corner.upper(), MODEL_PLATFORM=PLATFORM, MODEL_ODB=odb,
                       MODEL_SPEF=spef, MODEL_SDC=sdc, MODEL_LOAD_FF=str(load), MODEL_THREADS=str(threads))
    command = ["openroad", "-no_splash", "-exit", os.path.join(HERE, "model_agreement.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0:
        raise Unreadable(f"openroad stopped with status {status} at {corner}, see {log}")

    arcs = {}
    sinks = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "arc" and len(fields) == 5:
            arcs[(fields[1], fields[2], fields[3])] = float(fields[4])
        elif fields[0] == "sinks" and len(fields) == 5 and int(fields[2]) > 0:
            sinks[fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "feedthrough":
            raise Unreadable(f"input {fields[1]} reaches output {fields[2]} at {corner}, which is not compared")
        elif fields[0] in ("arc", "sinks"):
            raise Unreadable(f"unparsed line at {corner}: {line}")
    if not arcs or set(sinks) != {"max_rise", "min_rise", "max_fall", "min_fall"}:
        raise Unreadable(f"no arcs or clock sinks from openroad at {corner}, see {log}")

    # the model's tree paths run to the latest of the late arrivals and the earliest of the early ones
    for label, (latest, earliest) in sinks.items():
        side, edge = label.split("_")
        arcs[(f"insertion_{side}", "clk_core", edge)] = latest if side == "max" else earliest
    return arcs


def sdc_load(path):
    with open(path) as handle:
        loads = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", handle.read(), re.M)
    if len(loads) != 1:
        raise Unreadable(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def compare(corner, liberty, spef, arguments, load):
    log = os.path.join(arguments.logs, f"model_agreement_{corner.lower()}.log")
    model = liberty_arcs(liberty, load)
    block = block_arcs(corner, arguments.odb, spef, arguments.sdc, load, arguments.threads, log)
    # the early view's clock-to-output arcs stand against the block's earliest arrivals
    early = arguments.early.get(corner)
    if early:
        for (kind, name, edge), value in liberty_arcs(early, load).items():
            if kind == "output":
                model[("output_early", name, edge)] = value
    else:
        block = {key: value for key, value in block.items() if key[0] != "output_early"}
    problems = [f"{' '.join(key)} only in the Liberty" for key in sorted(set(model) - set(block))]
    problems += [f"{' '.join(key)} only in the block" for key in sorted(set(block) - set(model))]
    differences = sorted(((model[key] - block[key], key) for key in set(model) & set(block)),
                         key=lambda item: -abs(item[0]))
    return corner.upper(), model, block, differences, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "LIB", "SPEF"))
    parser.add_argument("--early", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"))
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    os.makedirs(arguments.logs, exist_ok=True)
    arguments.early = {corner: path for corner, path in arguments.early}
    unknown = set(arguments.early) - {corner[0] for corner in arguments.corner}
    if unknown:
        print(f"FAIL model agreement: early view for a corner not compared: {sorted(unknown)}")
        return 2
    for path in [arguments.odb, arguments.sdc] + [path for corner in arguments.corner for path in corner[1:]] \
            + list(arguments.early.values()):
        if not os.path.isfile(path):
            print(f"FAIL model agreement: {path} not found")
            return 2
    try:
        load = sdc_load(arguments.sdc)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda corner: compare(*corner, arguments, load), arguments.corner))
    except (Unreadable, subprocess.TimeoutExpired, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL model agreement: {error}")
        return 2

    failed = False
    print(f"boundary arcs of the Liberty against OpenSTA on the extracted block, outputs at {load:g} fF")
    print(f"{'corner':<7} {'arcs':>5} {'worst ps':>9}  worst arc")
    for corner, model, block, differences, problems in results:
        worst, key = differences[0] if differences else (0.0, ("none",))
        print(f"{corner:<7} {len(differences):>5} {worst:>+9.2f}  {' '.join(key)}")
        for problem in problems:
            print(f"  {problem}")
        failed |= bool(problems) or abs(worst) > LIMIT_PS
        for difference, key in differences:
            if abs(difference) > LIMIT_PS:
                print(f"  over {LIMIT_PS:g} ps: {' '.join(key)} Liberty {model[key]:.2f} block {block[key]:.2f}")
        span = [side.get((f"insertion_{end}", "clk_core", "rise")) for side in (block, model) for end in ("min", "max")]
        if None not in span:
            print(f"  clock tree paths of the rising edge {span[0]:.1f} to {span[1]:.1f} ps in the block, "
                  f"{span[2]:.1f} to {span[3]:.1f} ps in the Liberty")
    if failed:
        print(f"FAIL model agreement: an arc differs by more than {LIMIT_PS:g} ps or is missing on one side")
        return 1
    print(f"model agreement within {LIMIT_PS:g} ps at {', '.join(result[0] for result in results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
