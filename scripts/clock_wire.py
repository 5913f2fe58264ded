#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

LAYERS = [f"M{index}" for index in range(1, 10)]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


# CLASSES
# A leaf net reaches a register or SRAM clock pin. A trunk net feeds only buffers and clock
# gates, from the port down to the last buffer ahead of the leaves.
def net_class(connections, components, masters):
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = components[inst]
        if masters[master]["class"] == "BLOCK" or (SEQUENTIAL.match(master) and pin == "CLK"):
            return "leaf"
    return "trunk"


# WIRES
# Length of every routed segment by layer, in um. A point may repeat a coordinate with '*',
# and a RECT patch or a via adds no length.
def wire_lengths(words, units):
    lengths = defaultdict(float)
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            if layer not in LAYERS:
                raise CheckError(f"unparsed wire layer {layer}")
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        if word == "+" and layer and words[index + 1] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = None
        index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="clock wire length by tree level and layer")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    try:
        masters, _ = read_lef(kit_lefs(args.lef))
        text = open(args.def_file).read()
        units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units_match:
            raise CheckError("the DEF gives no units")
        units = int(units_match.group(1))
        components = {unescape(words[1]): words[2] for words in section(text, "COMPONENTS", 3)}
        for master in set(components.values()):
            if master not in masters:
                raise CheckError(f"{master} is in no LEF")

        totals = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
        counts = {"trunk": 0, "leaf": 0}
        with_rule = {"trunk": 0, "leaf": 0}
        for words in section(text, "NETS", 2):
            if "USE" not in words or words[words.index("USE") + 1] != "CLOCK":
                continue
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            kind = net_class(connections, components, masters)
            counts[kind] += 1
            if "NONDEFAULTRULE" in words:
                with_rule[kind] += 1
            lengths = wire_lengths(words, units)
            if not lengths:
                raise CheckError(f"clock net {words[1]} has no routed wire")
            for layer, length in lengths.items():
                totals[kind][layer] += length
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    if not counts["leaf"] or not counts["trunk"]:
        print("FAIL: no clock nets of one class")
        return 1

    used = [layer for layer in LAYERS if any(totals[kind][layer] for kind in totals)]
    print("class  nets  with_rule  " + "  ".join(f"{layer:>8}" for layer in used) + "     total  M5-M7")
    for kind in ("trunk", "leaf"):
        total = sum(totals[kind].values())
        upper = sum(totals[kind][layer] for layer in ("M5", "M6", "M7"))
        print(f"{kind:5} {counts[kind]:5} {with_rule[kind]:10}  "
              + "  ".join(f"{totals[kind][layer]:8.0f}" for layer in used)
              + f"  {total:8.0f}  {100 * upper / total:4.1f}%")
    for kind in ("trunk", "leaf"):
        total = sum(totals[kind].values())
        print(f"FIGURE clock_wire_{kind}_um {total:.0f}")
        print(f"FIGURE clock_wire_{kind}_upper_pct {100 * sum(totals[kind][l] for l in ('M5', 'M6', 'M7')) / total:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
