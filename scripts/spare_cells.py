#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

SPARE = re.compile(r"^spare_(g\d+)_(tie|([a-z0-9]+)_([rl])\d+)$")
GROUP_KINDS = {"tie": 1, "flop": 4, "nand2": 3, "nor2": 3, "inv": 3, "buf": 2, "xor2": 2, "ao22": 2, "aoi21": 1, "oai21": 1}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
UNIT = re.compile(r"^(u_datapath\.u_[a-z_]+\d*|u_[a-z_]+\d*)\.")
REACH_UM = 30.0
NEAR_REACH_UM = 40.0
SAMPLE_UM = 5.4
SIGNAL_LAYERS = {f"M{index}" for index in range(2, 8)}


def read_layout(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError("the DEF gives no units")
    scale = float(units.group(1))
    components = {}
    for words in section(text, "COMPONENTS", 3):
        if "(" not in words:
            raise CheckError(f"{words[1]} is not placed")
        at = words.index("(")
        components[unescape(words[1])] = (words[2], int(words[at + 1]) / scale, int(words[at + 2]) / scale)
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError("unparsed ROW statement")
    nets = {}
    pin_net = {}
    for words in section(text, "NETS", 2):
        name = unescape(words[1])
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        layers = {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")}
        nets[name] = (connections, layers)
        for connection in connections:
            pin_net[connection] = name
    supplies = []
    for words in section(text, "SPECIALNETS", 2):
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            supplies.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
    return components, rows, nets, pin_net, supplies


# The port behind a net, through the buffers and inverters of a tree
def trace_to_port(net, nets, pin_net, components, masters, through=("BUF", "INV")):
    seen = set()
    while net and net not in seen:
        seen.add(net)
        connections, _ = nets[net]
        port = next((pin for inst, pin in connections if inst == "PIN"), None)
        if port:
            return port
        driver = next(((inst, pin) for inst, pin in connections if inst != "PIN"
                       and masters[components[inst][0]]["pins"].get(pin) == "OUTPUT"), None)
        if driver is None or not components[driver[0]][0].startswith(through):
            return None
        inputs = [pin for pin, direction in masters[components[driver[0]][0]]["pins"].items() if direction == "INPUT"]
        net = next((pin_net.get((driver[0], pin)) for pin in inputs if pin in ("A", "CLK")), None)
    return None


def main():
    parser = argparse.ArgumentParser(description="spare cells of the final layout: list, ties and reach")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--report", help="listing of every spare cell, written as TSV")
    parser.add_argument("--near", help="registers whose name matches this pattern: the spares within reach of any of them")
    parser.add_argument("--map", help="an ECO's map from its new cells to spares (scripts/spare_assign.py), for the used spares' roles")
    parser.add_argument("--unit", default="u_results.", help="unit whose registers are measured against the free groups")
    args = parser.parse_args()

    masters, _ = read_lef(kit_lefs(args.lef))
    components, rows, nets, pin_net, supplies = read_layout(args.def_path)
    for name, (master, _, _) in components.items():
        if master not in masters:
            raise CheckError(f"{name} is a {master}, which no LEF gives")
    failures = []

    # SPARES AND GROUPS
    spares = {}
    groups = defaultdict(lambda: defaultdict(int))
    for name, (master, x, y) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name} does not follow the spare naming")
            continue
        group, kind = match.group(1), match.group(3) or "tie"
        flavour = FLAVOURS[master.rsplit("_", 1)[1]]
        width, height = masters[master]["size"]
        spares[name] = (group, kind, master, flavour, x + width / 2, y + height / 2, width * height)
        groups[group][kind] += 1
    if not spares:
        raise CheckError("the layout holds no spare cell")
    for group, kinds in sorted(groups.items()):
        if dict(kinds) != GROUP_KINDS:
            failures.append(f"group {group} holds {dict(kinds)}, not the mix {GROUP_KINDS}")

    # USED SPARES
    # A spare is used once any input other than CLK, SE and SI has left its group's tie net. A
    # used spare takes no tie at all, and its output drives a net with loads.
    roles = {}
    if args.map:
        with open(args.map) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                roles[fields["spare"]] = fields["new_cell"]
    used = {}
    for name, (group, kind, master, _, _, _, _) in spares.items():
        if kind == "tie":
            continue
        tie_net = f"spare_{group}_tie_lo"
        inputs = [pin for pin, direction in masters[master]["pins"].items()
                  if direction == "INPUT" and pin not in ("CLK", "SE", "SI", "VDD", "VSS")]
        if any(pin_net.get((name, pin)) != tie_net for pin in inputs):
            output = "QN" if kind == "flop" else next(pin for pin, direction in masters[master]["pins"].items()
                                                        if direction == "OUTPUT")
            used[name] = (inputs, output)
    for name in roles:
        if name not in used:
            failures.append(f"the map puts {roles[name]} on {name}, which is still tied")

    # TIES AND CONNECTIONS
    # Gate inputs and flop D go to the group's tie net, routed on the signal layers; gate outputs
    # are open. A flop's SE comes from scan_en and its clock from clk_ch through the tree's
    # buffers alone, and SI and QN are in a chain.
    for inst, pin in supplies:
        if inst in spares and pin not in ("VDD", "VSS"):
            failures.append(f"{inst}/{pin} is tied to a supply net")
    for name, (group, kind, master, _, _, _, _) in sorted(spares.items()):
        tie_net = f"spare_{group}_tie_lo"
        if name in used:
            inputs, output = used[name]
            for pin in inputs:
                if pin_net.get((name, pin)) in (None, tie_net):
                    failures.append(f"{name}/{pin} of a used spare is on {pin_net.get((name, pin))}")
            net = pin_net.get((name, output))
            if net is None or len(nets[net][0]) < 2:
                failures.append(f"{name}/{output} of a used spare drives nothing")
            if kind == "flop":
                for pin, port in (("SE", "scan_en"), ("CLK", "clk_ch")):
                    net = pin_net.get((name, pin))
                    if net is None or trace_to_port(net, nets, pin_net, components, masters) != port:
                        failures.append(f"{name}/{pin} is not behind {port}")
                if pin_net.get((name, "SI")) in (None, tie_net):
                    failures.append(f"{name}/SI is in no chain")
            continue
        for pin, direction in masters[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            if kind == "tie":
                if net != tie_net:
                    failures.append(f"{name}/{pin} drives {net}, not {tie_net}")
            elif kind == "flop" and pin == "SE":
                if net is None or trace_to_port(net, nets, pin_net, components, masters) != "scan_en":
                    failures.append(f"{name}/SE is on {net}, not behind scan_en")
            elif kind == "flop" and pin == "CLK":
                if net is None or trace_to_port(net, nets, pin_net, components, masters) != "clk_ch":
                    failures.append(f"{name}/CLK is on {net}, not on a clk_ch leaf behind tree buffers")
            elif kind == "flop" and pin in ("SI", "QN"):
                if net is None or net == tie_net:
                    failures.append(f"{name}/{pin} is in no chain")
            elif direction == "INPUT":
                if net != tie_net:
                    failures.append(f"{name}/{pin} is on {net}, not on {tie_net}")
            elif net is not None:
                failures.append(f"{name}/{pin} drives {net}; spare outputs stay open")
    for group in groups:
        tie_net = f"spare_{group}_tie_lo"
        if tie_net not in nets:
            failures.append(f"{tie_net} is missing")
        elif len(nets[tie_net][0]) > 1 and not nets[tie_net][1] & SIGNAL_LAYERS:
            failures.append(f"{tie_net} has no routed wire on M2 to M7")

    # NEAREST UNIT
    # The unit of the nearest register with a unit's name, looked up in 10 um bins.
    bins = defaultdict(list)
    for name, (master, x, y) in components.items():
        match = UNIT.match(name)
        if match and not name.startswith("spare_") and re.match(r"^(SDF|DFF)", master):
            bins[(int(x // 10), int(y // 10))].append((x, y, match.group(1)))

    def nearest_unit(x, y):
        best = (math.inf, "none")
        for reach in range(0, 30):
            for bx in range(int(x // 10) - reach, int(x // 10) + reach + 1):
                for by in range(int(y // 10) - reach, int(y // 10) + reach + 1):
                    if max(abs(bx - int(x // 10)), abs(by - int(y // 10))) != reach:
                        continue
                    for rx, ry, unit in bins.get((bx, by), ()):
                        best = min(best, (math.hypot(rx - x, ry - y), unit))
            if best[0] < reach * 10:
                break
        return best[1]

    listing = []
    for name, (group, kind, master, flavour, x, y, _) in sorted(spares.items()):
        listing.append((name, group, kind, master, flavour, x, y, nearest_unit(x, y)))
    if args.report:
        with open(args.report, "w") as report:
            report.write("name\tgroup\tkind\tmaster\tflavour\tx_um\ty_um\tnearest_unit\n")
            for name, group, kind, master, flavour, x, y, unit in listing:
                report.write(f"{name}\t{group}\t{kind}\t{master}\t{flavour}\t{x:.3f}\t{y:.3f}\t{unit}\n")

    # USED AND LEFT
    if used:
        print("used spares")
        for name in sorted(used):
            group, kind, master, flavour, x, y, _ = spares[name]
            output = used[name][1]
            role = roles.get(name, "")
            print(f"  {name:22} {master:24} ({x:7.2f} {y:7.2f})  {role}  drives {pin_net.get((name, output))}")
    used_by_kind = defaultdict(int)
    left_by_kind = defaultdict(int)
    for name, (group, kind, master, flavour, _, _, _) in spares.items():
        if kind == "tie":
            continue
        (used_by_kind if name in used else left_by_kind)[f"{kind} {flavour}"] += 1
    print("spares used and left by kind")
    for kind in sorted(set(used_by_kind) | set(left_by_kind)):
        print(f"  {kind:12} used {used_by_kind[kind]:4}  left {left_by_kind[kind]:4}")
    print(f"FIGURE spares_used {len(used)}")
    print(f"FIGURE spares_left {sum(left_by_kind.values())}")

    # FREE GROUPS
    # A group is whole while none of its cells is used. From every sampled point of the rows,
    # and from every register of the given unit, the distance to the nearest whole group.
    whole = sorted({spares[name][0] for name in spares} - {spares[name][0] for name in used})
    whole_at = [next((spares[name][4], spares[name][5]) for name in spares if spares[name][0] == group
                     and spares[name][1] == "flop") for group in whole]
    print(f"FIGURE spare_whole_groups {len(whole)}")

    def nearest_whole(x, y):
        return min(math.hypot(gx - x, gy - y) for gx, gy in whole_at)

    farthest = (0.0, None)
    for row_x0, row_y, row_x1 in rows:
        x = row_x0 + SAMPLE_UM / 2
        while x < row_x1:
            farthest = max(farthest, (nearest_whole(x, row_y), (round(x, 1), round(row_y, 1))))
            x += SAMPLE_UM
    print(f"FIGURE spare_whole_group_farthest_um {farthest[0]:.1f} at {farthest[1]}")
    unit_registers = [(x, y) for name, (master, x, y) in components.items()
                      if name.startswith(args.unit) and re.match(r"^(SDF|DFF)", master)]
    if not unit_registers:
        raise CheckError(f"no register of {args.unit}")
    distances = [nearest_whole(x, y) for x, y in unit_registers]
    print(f"FIGURE spare_whole_group_from_{args.unit.strip('.')}_nearest_um {min(distances):.1f}")
    print(f"FIGURE spare_whole_group_from_{args.unit.strip('.')}_farthest_um {max(distances):.1f}")

    # REACH
    # At points every 5.4 um along the rows, the free spare flops and gates within 30 um.
    flops = [(x, y) for name, _, kind, _, _, x, y, _ in listing if kind == "flop" and name not in used]
    gates = [(x, y) for name, _, kind, _, _, x, y, _ in listing if kind not in ("flop", "tie") and name not in used]
    least = {"flops": (math.inf, None), "gates": (math.inf, None)}
    samples = 0
    for row_x0, row_y, row_x1 in rows[::20]:
        x = row_x0 + SAMPLE_UM / 2
        while x < row_x1:
            samples += 1
            for label, cells in (("flops", flops), ("gates", gates)):
                count = sum(1 for cx, cy in cells if math.hypot(cx - x, cy - row_y) <= REACH_UM)
                least[label] = min(least[label], (count, (round(x, 1), round(row_y, 1))))
            x += SAMPLE_UM
    if samples == 0:
        raise CheckError("no row to sample")

    # NEAR GIVEN REGISTERS
    # The free spares within 30 and 40 um of any register of a change, the pool that a
    # metal-only ECO of that change could draw on.
    if args.near:
        pattern = re.compile(args.near)
        targets = [(x, y) for name, (master, x, y) in components.items()
                   if pattern.search(name) and re.match(r"^(SDF|DFF)", master)]
        if not targets:
            raise CheckError(f"no register matches {args.near}")
        for reach in (REACH_UM, NEAR_REACH_UM):
            for label, kinds in (("flops", ("flop",)), ("gates", tuple(kind for kind in GROUP_KINDS if kind not in ("flop", "tie")))):
                pool = {name for name, _, kind, _, _, x, y, _ in listing if kind in kinds and name not in used
                        and any(math.hypot(x - tx, y - ty) <= reach for tx, ty in targets)}
                print(f"FIGURE spare_{label}_within_{reach:.0f}um_of_near {len(pool)}")
        print(f"{len(targets)} registers match {args.near}")

    by_unit = defaultdict(int)
    by_master = defaultdict(int)
    for _, _, kind, master, _, _, _, unit in listing:
        by_unit[unit] += 1
        by_master[master] += 1
    print("spare cells by master")
    for master, count in sorted(by_master.items()):
        print(f"  {master:24} {count:5}")
    print("spare cells by nearest unit")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"  {unit:28} {count:5}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_free_flops {len(flops)}")
    print(f"FIGURE spare_free_gates {len(gates)}")
    print(f"FIGURE spare_area_um2 {sum(entry[6] for entry in spares.values()):.1f}")
    print(f"FIGURE spare_fewest_flops_within_30um {least['flops'][0]} at {least['flops'][1]}")
    print(f"FIGURE spare_fewest_gates_within_30um {least['gates'][0]} at {least['gates'][1]}")
    print(f"reach sampled at {samples} points on every 20th row")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {len(spares)} spare cells in {len(groups)} groups, tied and clocked as planned, on {args.def_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
