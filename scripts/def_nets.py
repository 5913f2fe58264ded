#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import CheckError, unescape


# DEF NETS
# The NETS section as statements in their order, each with its net name, its connection text
# and its wiring text, read from the raw file so that a statement can be copied unchanged.
def read_nets(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no NETS section")
    body = match.group(2)
    statements = re.findall(r"^    - .*?;\n(?=    - |\Z)", body, re.S | re.M)
    if "".join(statements) != body:
        raise CheckError(f"{path}: the NETS section holds text outside its statements")
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: NETS announces {match.group(1)} and holds {len(statements)}")
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        connections = statement[:wiring.start()] if wiring else statement.rstrip().rstrip(";")
        nets[unescape(name)] = {"text": statement, "connections": connections,
                                "wiring": statement[wiring.start():] if wiring else ""}
    return match, nets


def read_components(text, path):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed component {' '.join(words)[:80]}")
        placement = statement[statement.index("+"):] if "+" in statement else ""
        components[unescape(words[1])] = (words[2], " ".join(placement.split()))
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: COMPONENTS announces {match.group(1)} and holds {len(components)}")
    return components


def wire_layers(wiring):
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", wiring))
    layers |= set(re.findall(r"\b(VIA\d+\w*)\b", wiring))
    return layers


# ROUTES
# The router's wires of the changed nets, as segment lists for the final stage to write into the
# connected database. Each segment is one DEF path element: a via, a run along x or y, or a patch.
SEGMENT = re.compile(r"^(M\d+) \( (-?\d+) (-?\d+) \) (?:(VIA\w+)|\( (\*|-?\d+) (\*|-?\d+) \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))$")


def routes(args):
    _, connected = read_nets(Path(args.connected).read_text(), args.connected)
    _, routed = read_nets(Path(args.routed).read_text(), args.routed)
    touched = [line.strip() for line in Path(args.touched).read_text().splitlines() if line.strip()]
    with open(args.out, "w") as out:
        out.write("# Written by scripts/def_nets.py from the router's layout of the changed nets\n")
        out.write("set spare_routes {\n")
        for name in touched:
            if name not in routed or name not in connected:
                raise CheckError(f"{name} is missing from the router's or the connected layout")
            if routed[name]["connections"].split() != connected[name]["connections"].split():
                raise CheckError(f"the router's layout connects {name} otherwise")
            wiring = routed[name]["wiring"].rstrip().rstrip(";")
            segments = []
            for part in re.split(r"\s*(?:\+ ROUTED|\bNEW)\s+", wiring):
                part = " ".join(part.split())
                if not part:
                    continue
                match = SEGMENT.match(part)
                if not match:
                    raise CheckError(f"{name}: unparsed wire '{part}'")
                layer, x, y, via, x2, y2 = match.group(1, 2, 3, 4, 5, 6)
                if via:
                    segments.append(f"{{via {layer} {x} {y} {via}}}")
                elif x2 is not None:
                    segments.append(f"{{run {layer} {x} {y} {x if x2 == '*' else x2} {y if y2 == '*' else y2}}}")
                else:
                    segments.append(f"{{rect {layer} {x} {y} {' '.join(match.group(7, 8, 9, 10))}}}")
            pins = len(re.findall(r"\(", connected[name]["connections"]))
            if not segments and pins > 1:
                raise CheckError(f"the router left {name} without wire")
            out.write(f"    {{{{{name}}} {{{' '.join(segments)}}}}}\n")
        out.write("}\n")
    print(f"wires of {len(touched)} routed nets written to {args.out}")


# COMPARE
# Every cell of the start by master and placement, and every net by its wiring text.
def compare(args):
    start_text = Path(args.start).read_text()
    final_text = Path(args.final).read_text()
    start_cells = read_components(start_text, args.start)
    final_cells = read_components(final_text, args.final)
    _, start_nets = read_nets(start_text, args.start)
    _, final_nets = read_nets(final_text, args.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in start_cells if name in final_cells and start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in start_cells if name in final_cells and start_cells[name][1] != final_cells[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"ECO cell {label} {name}")
    rerouted = []
    layers = defaultdict(int)
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, {"wiring": ""})["wiring"]
        after = final_nets.get(name, {"wiring": ""})["wiring"]
        if before.split() != after.split():
            rerouted.append(name)
            changed = wire_layers(before) | wire_layers(after)
            for layer in changed:
                layers[layer] += 1
            print(f"ECO rerouted {name}: {{{' '.join(sorted(wire_layers(before)))}}} before, "
                  f"{{{' '.join(sorted(wire_layers(after)))}}} after")
    print(f"ECO nets rerouted by layer: {' '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_removed {len(removed)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_cells_moved {len(moved)}")
    print(f"FIGURE eco_nets_rerouted {len(rerouted)}")
    print(f"FIGURE eco_layers_changed {','.join(sorted(layers))}")
    if added or removed or resized or moved:
        print(f"FAIL: the base layers changed: {len(added)} added, {len(removed)} removed, "
              f"{len(resized)} resized, {len(moved)} moved")
        return 1
    print(f"PASS: no cell changed between {args.start} and {args.final}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="nets of a metal-only ECO in DEF: the routed wires, and the comparison with the start")
    commands = parser.add_subparsers(dest="command", required=True)
    routes_parser = commands.add_parser("routes")
    routes_parser.add_argument("--connected", required=True, help="the start with the change's connections")
    routes_parser.add_argument("--routed", required=True, help="the router's scratch layout of the changed nets")
    routes_parser.add_argument("--touched", required=True, help="names of the changed nets, one a line")
    routes_parser.add_argument("--out", required=True, help="Tcl list of each net's wire segments")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--final", required=True)
    args = parser.parse_args()
    if args.command == "routes":
        routes(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ECO STOP: {error}")
        sys.exit(1)
