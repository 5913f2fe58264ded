#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import CheckError, section, unescape
from view_files import exempt_checks, read_commands, read_port_table, slack

# Supply straps and blockages as the integration notes give them, in nm
SUPPLY_LAYER = "M9"
STRAP_COUNT = 10
STRAP_WIDTH = 1600
STRAP_PITCH = 21600
VDD_EAST_OF_VSS = 4320
BLOCKED_LAYERS = [f"M{level}" for level in range(1, 9)]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
ROW_HEIGHT = 270

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


# FINAL DEF
# Each pin's direction, use and shapes in nm, placed and oriented
def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = 1000 / int(units.group(1))
    rows = [int(y) * scale for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    if not rows:
        raise CheckError(f"{path} has no rows")

    pins = {}
    for words in section(text, "PINS", path=path):
        name = unescape(words[1])
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                if word != "NET":
                    pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "PORT":
                ports.append({"rects": [], "place": None})
                index += 1
            elif word == "LAYER" and words[index + 2] == "(":
                if not ports:
                    ports.append({"rects": [], "place": None})
                coordinates = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                ports[-1]["rects"].append((words[index + 1], coordinates))
                index += 10
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                if words[index + 5] not in ORIENTATIONS:
                    raise CheckError(f"pin {name}: orientation {words[index + 5]} is not handled")
                ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            else:
                raise CheckError(f"pin {name}: unparsed word {word}")
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"pin {name} is not placed")
            x, y, orientation = port["place"]
            a, b, c, d = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["rects"]:
                xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
                ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
                pin["shapes"].add((layer, round(min(xs) * scale), round(min(ys) * scale),
                                   round(max(xs) * scale), round(max(ys) * scale)))
        pins[name] = pin
    width, height = (int(die.group(3)) - int(die.group(1))) * scale, (int(die.group(4)) - int(die.group(2))) * scale
    return {"pins": pins, "size": (round(width), round(height)), "rows": (min(rows), max(rows) + ROW_HEIGHT)}


# ABSTRACT AT THE ORIGIN
# Pins, obstructions and timing view pins, as the router and timer read them
def read_abstract(path):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("kind\t"):
        raise CheckError(f"{path}: no header")
    if not lines[-1].startswith("end\t") or int(lines[-1].split("\t")[1]) != len(lines) - 2:
        raise CheckError(f"{path}: cut short")
    abstract = {"pins": {}, "obstructions": [], "liberty": {}, "size": None}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        kind, name, detail, layer = fields[:4]
        if kind == "size":
            abstract["size"] = tuple(int(value) for value in detail.split())
        elif kind == "pin":
            # The timer marks the clock pins of the timing view CLOCK, where the LEF and DEF
            # say SIGNAL.
            direction, use = detail.split()
            use = "SIGNAL" if use == "CLOCK" else use
            pin = abstract["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            pin["shapes"].add((layer, *(int(value) for value in fields[4:])))
        elif kind == "obstruction":
            abstract["obstructions"].append((layer, *(int(value) for value in fields[4:])))
        elif kind == "liberty":
            abstract["liberty"][name] = detail
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if abstract["size"] is None:
        raise CheckError(f"{path}: no size line")
    return abstract


def compare_pins(design, abstract):
    problems = []
    for name in sorted(set(design["pins"]) | set(abstract["pins"])):
        if name not in abstract["pins"]:
            problems.append(f"{name} is in the final DEF but not in the abstract")
            continue
        if name not in design["pins"]:
            problems.append(f"{name} is in the abstract but not in the final DEF")
            continue
        expected, found = design["pins"][name], abstract["pins"][name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                problems.append(f"{name}: {field} {found[field]} in the abstract, {expected[field]} in the DEF")
        for shape in sorted(expected["shapes"] - found["shapes"]):
            problems.append(f"{name}: DEF shape {shape} is not in the abstract")
        for shape in sorted(found["shapes"] - expected["shapes"]):
            problems.append(f"{name}: abstract shape {shape} is not in the DEF")
    return problems


def check_supply(abstract, rows):
    problems = []
    centres = {}
    for net in ("VDD", "VSS"):
        pin = abstract["pins"].get(net)
        if pin is None:
            problems.append(f"no {net} pin")
            continue
        shapes = sorted(pin["shapes"], key=lambda shape: shape[1])
        if len(shapes) != STRAP_COUNT:
            problems.append(f"{net} has {len(shapes)} straps, not {STRAP_COUNT}")
        for layer, x0, y0, x1, y1 in shapes:
            if layer != SUPPLY_LAYER:
                problems.append(f"{net} strap on {layer}, not {SUPPLY_LAYER}")
            if x1 - x0 != STRAP_WIDTH:
                problems.append(f"{net} strap at x {x0} nm is {x1 - x0} nm wide, not {STRAP_WIDTH}")
            if y0 > rows[0] or y1 < rows[1]:
                problems.append(f"{net} strap at x {x0} nm runs from y {y0} to {y1} nm, short of the rows")
        centres[net] = [(x0 + x1) // 2 for _, x0, _, x1, _ in shapes]
        pitches = {right - left for left, right in zip(centres[net], centres[net][1:])}
        if pitches - {STRAP_PITCH}:
            problems.append(f"{net} straps at pitches {sorted(pitches)} nm, not {STRAP_PITCH}")
    if len(centres) == 2 and [x - VDD_EAST_OF_VSS for x in centres["VDD"]] != centres["VSS"]:
        problems.append(f"VDD straps are not each {VDD_EAST_OF_VSS} nm east of a VSS strap")
    return problems


def check_blockages(abstract):
    problems = []
    width, height = abstract["size"]
    whole = (0, 0, width, height)
    blocked = {}
    for layer, *rect in abstract["obstructions"]:
        blocked.setdefault(layer, []).append(tuple(rect))
    for layer in BLOCKED_LAYERS:
        if blocked.get(layer) != [whole]:
            problems.append(f"{layer} is blocked by {blocked.get(layer)}, not the whole block {whole}")
    for layer in sorted(set(blocked) - set(BLOCKED_LAYERS)):
        problems.append(f"{layer} is blocked over the block, which the top may route on")
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} has a shape on {layer}, outside the signal layers")
            if x0 > 0 and y0 > 0 and x1 < width and y1 < height:
                problems.append(f"{name} does not reach the block's edge")
    return problems


def check_liberty(abstract):
    problems = []
    signals = {name: pin["direction"].lower() for name, pin in abstract["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(abstract["liberty"])):
        if signals.get(name) != abstract["liberty"].get(name):
            problems.append(f"{name} is {signals.get(name)} in the abstract and {abstract['liberty'].get(name)} "
                            f"in the timing view")
    return problems


# TOP WITH THE WRITTEN CONSTRAINTS
# Every port of the top reaches a constrained check, unless the constraints remove it.
def check_timing(ports, exempt):
    problems = []
    for (port, check), (direction, value) in sorted(ports.items()):
        if check == "clock":
            continue
        expected = exempt.get(port, {}).get(check)
        if expected:
            if value != expected:
                problems.append(f"{port} {check} is {value}, the constraints make it {expected}")
        elif slack(value) is None:
            problems.append(f"{port} {check} is {value}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="pins and obstructions of the placed abstract")
    parser.add_argument("--ports", required=True, help="port table of the top")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--constraints", required=True, help="the written functional constraints")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        abstract = read_abstract(args.abstract)
        ports = read_port_table(args.ports)
        exempt = exempt_checks(read_commands(args.constraints))
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    checks = [
        ("size", [] if abstract["size"] == design["size"] else
         [f"abstract {abstract['size']} nm, die {design['size']} nm"]),
        ("pins", compare_pins(design, abstract)),
        ("supply", check_supply(abstract, design["rows"])),
        ("blockages", check_blockages(abstract)),
        ("timing view", check_liberty(abstract)),
        ("constraints", check_timing(ports, exempt)),
    ]
    failed = False
    for name, problems in checks:
        for problem in problems[:20]:
            print(f"FAIL: {name}: {problem}")
        if len(problems) > 20:
            print(f"FAIL: {name}: {len(problems) - 20} more")
        failed = failed or bool(problems)
    if failed:
        return 1
    signals = sum(1 for pin in abstract["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    timed = len({port for port, check in ports if check != "clock"})
    print(f"PASS: {signals} signal pins, VDD and VSS as in the final DEF")
    print(f"PASS: {STRAP_COUNT} straps of each supply on {SUPPLY_LAYER} at a pitch of {STRAP_PITCH / 1000} um, "
          f"{' to '.join(BLOCKED_LAYERS[::len(BLOCKED_LAYERS) - 1])} blocked over the block and no other layer")
    print(f"PASS: {timed} ports of the top constrained, apart from the checks that the constraints remove "
          f"({', '.join(sorted(exempt))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
