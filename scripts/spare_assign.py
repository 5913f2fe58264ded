#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from eco_cones import Netlist, read_functions
from layout_files import CheckError, kit_lefs, read_lef
from spare_cells import SPARE, read_layout

KINDS = {"NAND2x1": "nand2", "NOR2x1": "nor2", "INVx1": "inv", "BUFx2": "buf", "XOR2x1": "xor2",
         "AO22x1": "ao22", "AOI21x1": "aoi21", "OAI21x1": "oai21", "DFFHQNx1": "flop"}
FLOP_PINS = {"D": "D", "QN": "QN"}
REACH_UM = 40.0
LONGEST_NET_UM = 120.0
NEAR_CRITICAL_PS = 150.0
LVT_PENALTY_UM = 20.0
PASSES = 40


def kind_of(master):
    base = master.split("_ASAP7")[0]
    if base not in KINDS:
        raise CheckError(f"{master} is not a spare type")
    return KINDS[base]


def main():
    parser = argparse.ArgumentParser(description="assign the mapped new logic of an ECO to free spare cells")
    parser.add_argument("--plan", required=True, help="JSON plan of scripts/eco_cones.py")
    parser.add_argument("--cone", required=True, help="folder of scripts/spare_cone.py with the mapped netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the ECO starts from")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--slack", help="slack of each new cell from a timing pass, TSV")
    parser.add_argument("--prefix", required=True, help="prefix of new net names")
    parser.add_argument("--out", required=True, help="assignment for the layout stage, as Tcl lists")
    parser.add_argument("--report", required=True, help="map of each new cell to its spare, TSV")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    cone = json.loads((Path(args.cone) / "cone.json").read_text())
    _, outputs_of = read_functions(args.liberty)
    mapped = Netlist(Path(args.cone) / "mapped.v", outputs_of)
    masters, _ = read_lef(kit_lefs(args.lef))
    components, _, nets, pin_net, _ = read_layout(args.def_path)

    # FREE SPARES
    # A spare is free while every input is on its group's tie net.
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        group, kind, flavour = match.group(1), match.group(3), match.group(4).upper()
        tie = f"spare_{group}_tie_lo"
        inputs = [pin for pin, direction in masters[master]["pins"].items()
                  if direction == "INPUT" and pin not in ("CLK", "SE", "SI", "VDD", "VSS")]
        if all(pin_net.get((name, pin)) == tie for pin in inputs):
            width, height = masters[master]["size"]
            spares[name] = {"kind": kind, "flavour": flavour, "group": group, "x": x + width / 2, "y": y + height / 2}

    def position(inst):
        master, x, y = components[inst]
        width, height = masters[master]["size"]
        return (x + width / 2, y + height / 2)

    # OBJECTS AND NETS
    # The new registers and the mapped gates are placed on spares; every other end of their
    # nets is a fixed cell or port of the start layout.
    registers = {entry["name"]: entry for entry in plan["registers"]}
    objects = {}
    for name, entry in registers.items():
        objects[name] = {"kind": kind_of(entry["master"]), "pins": {}}
    for name, cell in mapped.cells.items():
        objects[name] = {"kind": kind_of(cell["master"]), "pins": dict(cell["pins"]), "master": cell["master"]}

    ends = defaultdict(list)        # net -> [("object", name, pin) or ("fixed", x, y)]
    sources = {}                    # net of the plan -> its source outside the mapping

    def fixed_end(source):
        if source[0] == "pin" and source[1] in registers:
            return ("object", source[1], source[2])
        if source[0] == "pin":
            if source[1] not in components:
                raise CheckError(f"{source[1]} is not in the start layout")
            return ("fixed", *position(source[1]))
        if source[0] == "port":
            return None
        raise CheckError(f"unexpected source {source}")

    for name, cell in mapped.cells.items():
        for pin, net in cell["pins"].items():
            net = mapped.resolve(net)
            ends[net].append(("object", name, pin))
    for port, source in cone["inputs"].items():
        end = fixed_end(source)
        if end:
            ends[port].append(end)
        sources[port] = source
    for connection in plan["connections"]:
        source = connection["source"]
        if source[0] == "net":
            port = next(name for name, value in cone["outputs"].items() if value == source)
        else:
            port = "direct_" + re.sub(r"\W", "_", json.dumps(source))
            end = fixed_end(source)
            if end:
                ends[port].append(end)
            sources[port] = source
        if connection["cell"] in registers:
            ends[port].append(("object", connection["cell"], "D"))
            objects[connection["cell"]]["pins"]["D"] = port
        else:
            ends[port].append(("fixed", *position(connection["cell"])))
    for name in registers:
        if "D" not in objects[name]["pins"]:
            raise CheckError(f"register {name} has no D connection in the plan")

    # REACH
    # Spares within 40 um of the box of the change's fixed cells are in reach.
    fixed = [(end[1], end[2]) for net_ends in ends.values() for end in net_ends if end[0] == "fixed"]
    if not fixed:
        raise CheckError("the change touches no cell of the start layout")
    box = (min(x for x, _ in fixed) - REACH_UM, min(y for _, y in fixed) - REACH_UM,
           max(x for x, _ in fixed) + REACH_UM, max(y for _, y in fixed) + REACH_UM)
    reach = {name: spare for name, spare in spares.items()
             if box[0] <= spare["x"] <= box[2] and box[1] <= spare["y"] <= box[3]}

    # NEAR-CRITICAL CELLS
    # Cells whose paths had less than 150 ps of setup slack in the timing pass take LVT spares.
    critical = set()
    if args.slack:
        for line in Path(args.slack).read_text().splitlines()[1:]:
            name, slack = line.split("\t")[:2]
            if name not in objects:
                raise CheckError(f"the slack file names {name}, which the change lacks")
            if float(slack) * 1000 < NEAR_CRITICAL_PS:
                critical.add(name)

    need = defaultdict(int)
    need_lvt = defaultdict(int)
    for name, entry in objects.items():
        need[entry["kind"]] += 1
        if name in critical:
            need_lvt[entry["kind"]] += 1
    have = defaultdict(int)
    have_lvt = defaultdict(int)
    for spare in reach.values():
        have[spare["kind"]] += 1
        have_lvt[spare["kind"]] += spare["flavour"] == "L"
    short = [f"{need[kind]} {kind} (in reach: {have[kind]})" for kind in sorted(need) if need[kind] > have[kind]]
    short += [f"{need_lvt[kind]} LVT {kind} (in reach: {have_lvt[kind]})" for kind in sorted(need_lvt)
              if need_lvt[kind] > have_lvt[kind]]
    if short:
        raise CheckError(f"the change needs {', '.join(short)} within {REACH_UM:.0f} um of the box "
                         f"{box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um around its cells")

    # ASSIGNMENT
    # Each object starts at the mean of its nets' fixed ends. Objects with most fixed ends are
    # assigned first, to the free spare of their kind that adds least half-perimeter wire; then
    # moves and swaps within a kind are taken while they shorten the wire.
    nets_of = defaultdict(set)
    for net, net_ends in ends.items():
        for end in net_ends:
            if end[0] == "object":
                nets_of[end[1]].add(net)
    where = {}

    def point(end):
        if end[0] == "fixed":
            return (end[1], end[2])
        spare = where.get(end[1])
        return (reach[spare]["x"], reach[spare]["y"]) if spare else None

    def wire(net):
        points = [p for p in (point(end) for end in ends[net]) if p]
        if len(points) < 2:
            return 0.0
        return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)

    # An LVT spare is kept for a later timing fix, so a cell that is not near-critical pays
    # 20 um of wire for one.
    def penalty(name, spare):
        flavour = reach[spare]["flavour"]
        if name in critical:
            return 0.0 if flavour == "L" else math.inf
        return LVT_PENALTY_UM if flavour == "L" else 0.0

    def cost(name):
        return sum(wire(net) for net in nets_of[name]) + penalty(name, where[name])

    def fixed_count(name):
        return sum(1 for net in nets_of[name] for end in ends[net] if end[0] == "fixed")

    used = set()
    for name in sorted(objects, key=lambda item: (-fixed_count(item), item)):
        best = None
        for spare, entry in sorted(reach.items()):
            if spare in used or entry["kind"] != objects[name]["kind"]:
                continue
            where[name] = spare
            candidate = (cost(name), spare)
            if best is None or candidate < best:
                best = candidate
        if best is None or math.isinf(best[0]):
            raise CheckError(f"no free {objects[name]['kind']} spare in reach for {name}")
        where[name] = best[1]
        used.add(best[1])

    for _ in range(PASSES):
        improved = False
        holder = {spare: name for name, spare in where.items()}
        for name in sorted(objects):
            for spare, entry in sorted(reach.items()):
                if entry["kind"] != objects[name]["kind"] or spare == where[name]:
                    continue
                other = holder.get(spare)
                affected = {name} | ({other} if other else set())
                nets = set().union(*(nets_of[item] for item in affected))
                before = sum(wire(net) for net in nets) + sum(penalty(item, where[item]) for item in affected)
                mine = where[name]
                where[name] = spare
                if other:
                    where[other] = mine
                after = sum(wire(net) for net in nets) + sum(penalty(item, where[item]) for item in affected)
                if after < before - 1e-6:
                    holder[spare] = name
                    if other:
                        holder[mine] = other
                    else:
                        del holder[mine]
                    improved = True
                else:
                    where[name] = mine
                    if other:
                        where[other] = spare
        if not improved:
            break

    longest = max(ends, key=wire)
    if wire(longest) > LONGEST_NET_UM:
        raise CheckError(f"net {longest} would span {wire(longest):.1f} um, over {LONGEST_NET_UM:.0f} um")

    # NET NAMES
    # A net that feeds a new register takes the register's name with _next, the rest the
    # mapping's names, all under the ECO's prefix.
    def register_base(name):
        return re.sub(r"\$.*$", "", name)

    names = {}
    for net in ends:
        if net in sources:
            continue
        feeds = sorted(end[1] for end in ends[net] if end[0] == "object" and end[1] in registers and end[2] == "D")
        base = f"{register_base(feeds[0])}_next" if feeds else re.sub(r"^n_", "", net)
        names[net] = args.prefix + re.sub(r"[^\w.\[\]]", "_", base.replace(args.prefix, ""))

    def tcl_source(net):
        if net in sources:
            source = sources[net]
            if source[0] == "pin" and source[1] in registers:
                return f"{{pin {where[source[1]]} QN}}"
            return "{" + " ".join(source) + "}"
        return f"{{net {{{names[net]}}}}}"

    # PLAN
    with open(args.out, "w") as out:
        out.write("# Written by scripts/spare_assign.py from the mapped ECO logic and the start layout\n")
        out.write("set spare_cells {\n")
        for name in sorted(objects, key=lambda item: where[item]):
            pins = []
            for pin, net in sorted(objects[name]["pins"].items()):
                pins.append(f"{pin} {tcl_source(mapped.resolve(net) if name in mapped.cells else net)}")
            out.write(f"    {{{where[name]} {{{name}}} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
        out.write("set spare_splices {\n")
        for connection in plan["connections"]:
            if connection["cell"] in registers:
                continue
            source = connection["source"]
            port = next(name for name, value in cone["outputs"].items() if value == source) if source[0] == "net" \
                else "direct_" + re.sub(r"\W", "_", json.dumps(source))
            out.write(f"    {{{{{connection['cell']}}} {connection['pin']} {tcl_source(port)}}}\n")
        out.write("}\n")

    # REPORT
    with open(args.report, "w") as report:
        report.write("new_cell\tmaster\tspare\tspare_flavour\tx_um\ty_um\tcritical\twire_um\n")
        for name in sorted(objects, key=lambda item: where[item]):
            spare = reach[where[name]]
            master = objects[name].get("master", registers.get(name, {}).get("master", ""))
            report.write(f"{name}\t{master}\t{where[name]}\t{spare['flavour']}VT\t{spare['x']:.2f}\t{spare['y']:.2f}\t"
                         f"{'yes' if name in critical else 'no'}\t{sum(wire(net) for net in nets_of[name]):.1f}\n")
    total = sum(wire(net) for net in ends)
    print(f"new cells {len(objects)} on spares of {len({reach[spare]['group'] for spare in where.values()})} groups; "
          f"{len(reach)} free spares in reach")
    for kind in sorted(need):
        print(f"  {kind:6} {need[kind]:3} of {have[kind]:3} in reach")
    print(f"near-critical cells on LVT spares: {len(critical)}")
    longest_name = names.get(longest) or " ".join(sources.get(longest, [longest]))
    print(f"half-perimeter wire of the change {total:.1f} um, longest net {longest_name} {wire(longest):.1f} um")
    for name in sorted(objects, key=lambda item: where[item]):
        spare = reach[where[name]]
        print(f"  {name:60} -> {where[name]:22} {spare['flavour']}VT  ({spare['x']:7.2f} {spare['y']:7.2f})  "
              f"wire {sum(wire(net) for net in nets_of[name]):6.1f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ECO STOP: {error}")
        sys.exit(1)
