#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 4.0
ASPECT_RATIO = 1.5
EDGE_KEEP_OUT = 14.0
CHANNEL_WIDTH = 15.0
CHAIN_COUNT = 16
SCAN_ENABLE_FANOUT = 128
CHAIN_GROUPS = {**{chain: "ch_core" for chain in range(13)}, 13: "ch_io", 14: "clk_svc", 15: "clk_ring"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
PIN_SIDES = [
    (r"afe_", "west"),
    (r"(clk_ch|clk_ring|rst_ch_n|rst_ring_n|fmt_|ring_)", "north"),
    (r"(clk_svc|rst_svc_n|svc_)", "east"),
    (r"scan_", "south"),
]
ZONE_ORDER = ["g_bank[0].u_og_ram", "g_bank[1].u_og_ram", "g_bank[0].u_seed_ram_lo", "g_bank[0].u_seed_ram_hi",
              "g_bank[1].u_seed_ram_lo", "g_bank[1].u_seed_ram_hi"]
# DEF names the macros' mirror about the y axis FN: the pins, on the west edge in N, face east.
ZONE_ORIENTATIONS = ["FN", "N", "FN", "N", "FN", "N"]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": {}, "pins": {}, "nets": {}}

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    for words in section(text, "COMPONENTS", path=path):
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}

    for words in section(text, "PINS", path=path):
        name = unescape(words[1])
        pin = {"net": None, "layer": None, "place": None, "use": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][name] = pin

    for words in section(text, "NETS", path=path):
        name = unescape(words[1])
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        routed = [words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW")]
        design["nets"][name] = {"terms": terms, "layers": routed}

    supply_layers = set()
    for words in section(text, "SPECIALNETS", path=path):
        supply_layers.update(words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW"))
    design["supply_layers"] = supply_layers
    return design


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.net_loads = defaultdict(list)
        for net, data in design["nets"].items():
            for inst, pin in data["terms"]:
                self.pin_net[(inst, pin)] = net
                if inst != "PIN" and self.direction(inst, pin) == "INPUT":
                    self.net_loads[net].append((inst, pin))
        self.port_net = {pin: data["net"] for pin, data in design["pins"].items()}
        self.port_pins = defaultdict(list)
        for pin, data in design["pins"].items():
            self.port_pins[data["net"]].append(pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        if master is None:
            raise CheckError(f"no LEF for {self.master(inst)}")
        return master["pins"].get(pin)

    def is_register(self, inst):
        return re.match(r"(DFF|SDF|DHL|DLL)", self.master(inst)) is not None

    def is_macro(self, inst):
        return self.masters[self.master(inst)]["class"] == "BLOCK"

    def clock_sinks(self, port):
        sinks, seen = set(), set()
        queue = deque([self.port_net.get(port)])
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.net_loads[net]:
                master = self.master(inst)
                if master.startswith("ICG"):
                    queue.append(self.pin_net.get((inst, "GCLK")))
                elif re.match(r"(BUF|INV|CKINV)", master):
                    queue.append(self.pin_net.get((inst, "Y")))
                else:
                    sinks.add(inst)
        return sinks

    def scan_step(self, net):
        flops, ends, seen = [], [], set()
        queue = deque([net])
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            ends += [pin for pin in self.port_pins.get(net, []) if pin.startswith("scan_out")]
            for inst, pin in self.net_loads[net]:
                if pin == "SI":
                    flops.append(inst)
                elif re.match(r"(BUF|INV|HB)", self.master(inst)):
                    queue.append(self.pin_net.get((inst, "Y")))
        return flops, ends

    def capture_registers(self, ports):
        registers, seen = set(), set()
        queue = deque(self.port_net.get(port) for port in ports)
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.net_loads[net]:
                if self.is_register(inst):
                    registers.add(inst)
                elif not self.is_macro(inst):
                    for out_pin, direction in self.masters[self.master(inst)]["pins"].items():
                        if direction == "OUTPUT":
                            queue.append(self.pin_net.get((inst, out_pin)))
        return registers


def box(design, masters, inst):
    x, y, orientation, _ = design["components"][inst]["place"]
    width, height = masters[design["components"][inst]["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    failures = []
    checks = []

    def check(name, problems):
        checks.append(name)
        for problem in problems:
            failures.append(f"{name}: {problem}")

    masters, _ = read_lef(kit_lefs(args.lef))
    design = read_def(args.def_path)
    netlist = Netlist(design, masters)
    components = design["components"]

    unplaced = [name for name, data in components.items() if data["place"] is None]
    check("placed", [f"{len(unplaced)} instances unplaced, first {unplaced[0]}"] if unplaced else [])

    # OUTLINE AND UTILIZATION
    if not design["rows"]:
        raise CheckError("no rows")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    problems = []
    if abs(core_width / core_height - ASPECT_RATIO) > 0.02:
        problems.append(f"core {core_width:.2f} x {core_height:.2f} um is not 1.5:1 east-west")
    area = sum(masters[data["master"]]["size"][0] * masters[data["master"]]["size"][1]
               for data in components.values() if masters[data["master"]]["class"] in ("CORE", "BLOCK"))
    utilization = 100.0 * area / (core_width * core_height)
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {utilization:.1f}% is off {UTILIZATION_TARGET}% by more than {UTILIZATION_TOLERANCE} points")
    check("outline", problems)

    # MACROS, KEEP-OUTS AND ORIENTATION
    macros = {name: box(design, masters, name) for name in components if netlist.is_macro(name)}
    problems = []
    if len(macros) != 9:
        problems.append(f"{len(macros)} macros, not 9")
    for name, (x0, y0, x1, y1) in macros.items():
        for gap, edge in ((x0 - core[0], "west"), (y0 - core[1], "south"), (core[2] - x1, "east"), (core[3] - y1, "north")):
            if gap < -0.001 or 0.001 < gap < EDGE_KEEP_OUT:
                problems.append(f"{name} stands {gap:.2f} um from the {edge} core edge")
        for other, (u0, v0, u1, v1) in macros.items():
            if other <= name or min(y1, v1) - max(y0, v0) <= 0:
                continue
            gap = max(u0 - x1, x0 - u1)
            if gap < -0.001 or 0.001 < gap < CHANNEL_WIDTH:
                problems.append(f"{name} and {other} leave a channel of {gap:.2f} um")
    check("keep-outs", problems)

    problems = []
    coef = sorted(name for name in macros if re.search(r"u_interp\d\.u_coef_ram\.u_macro$", name))
    if len(coef) != 3:
        problems.append(f"{len(coef)} coefficient SRAMs found")
    for name in coef:
        if components[name]["place"][2] != "FN" or abs(macros[name][0] - core[0]) > 0.001:
            problems.append(f"{name} is not flush west with its pins facing east")
    zone = []
    for suffix in ZONE_ORDER:
        found = [name for name in macros if name.endswith(f"u_zone_tables.{suffix}.u_macro")]
        if len(found) != 1:
            problems.append(f"zone SRAM {suffix} found {len(found)} times")
        else:
            zone.append(found[0])
    if len(zone) == len(ZONE_ORDER):
        if [macros[name][0] for name in zone] != sorted(macros[name][0] for name in zone):
            problems.append("zone SRAMs are not in order west to east")
        for name, orientation in zip(zone, ZONE_ORIENTATIONS):
            if components[name]["place"][2] != orientation:
                problems.append(f"{name} is {components[name]['place'][2]}, not {orientation}")
            if abs(macros[name][1] - core[1]) > 0.001:
                problems.append(f"{name} is not flush with the south edge")
        for left, right in zip(zone[0::2], zone[1::2]):
            if macros[right][0] - macros[left][2] < CHANNEL_WIDTH:
                problems.append(f"{left} and {right} share a channel under {CHANNEL_WIDTH} um")
    check("macro orientation", problems)

    # PIN SIDES
    die = design["die"]
    problems = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            problems.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = [want for pattern, want in PIN_SIDES if re.match(pattern, name)]
        if not expected:
            problems.append(f"{name} has no planned side")
        elif side != expected[0]:
            problems.append(f"{name} is on the {side} edge, not {expected[0]}")
        if name.startswith("afe_") and any(box_[1] < y < box_[3] for box_ in (macros[c] for c in coef)):
            problems.append(f"{name} lies beside a coefficient SRAM, not between them")
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append(f"{name} is on {pin['layer']}")
    sinks = netlist.clock_sinks("clk_ch")
    if not sinks:
        problems.append("clk_ch reaches no sink")
    else:
        centroid = sum(box(design, masters, s)[0] + box(design, masters, s)[2] for s in sinks) / (2 * len(sinks))
        if abs(design["pins"]["clk_ch"]["place"][0] - centroid) > 5.0:
            problems.append(f"clk_ch pin at x {design['pins']['clk_ch']['place'][0]:.1f}, sinks' centroid {centroid:.1f}")
    check("pin sides", problems)

    # SCAN CHAINS
    groups = {}
    io = netlist.capture_registers([p for p in design["pins"] if re.match(r"(afe_|fmt_)", p)])
    for inst in sinks:
        groups[inst] = "ch_sram" if netlist.is_macro(inst) else ("ch_io" if inst in io else "ch_core")
    for port in ("clk_svc", "clk_ring"):
        for inst in netlist.clock_sinks(port):
            groups[inst] = port
    problems = []
    scan_flops = {name for name, data in components.items() if data["master"].startswith("SDF")}
    visited = set()
    for chain in range(CHAIN_COUNT):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        members = []
        while net is not None:
            next_flops, ends = netlist.scan_step(net)
            if ends:
                if ends != [f"scan_out[{chain}]"] or next_flops:
                    problems.append(f"chain {chain} ends at {ends}")
                break
            if len(next_flops) != 1 or next_flops[0] in visited:
                problems.append(f"chain {chain} breaks after {len(members)} flops")
                break
            members.append(next_flops[0])
            visited.add(next_flops[0])
            net = netlist.pin_net.get((next_flops[0], "QN"))
        else:
            problems.append(f"chain {chain} is open after {len(members)} flops")
        chain_groups = {groups.get(inst, "none") for inst in members}
        if chain_groups != {CHAIN_GROUPS[chain]}:
            problems.append(f"chain {chain} covers {sorted(chain_groups)}, planned {CHAIN_GROUPS[chain]}")
        if members and re.search(r"\.meta(\\?\[|\$|$)", members[-1]):
            problems.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
    if visited != scan_flops:
        problems.append(f"{len(scan_flops - visited)} scan flops in no chain")
    tree = [net for net in netlist.net_loads if any(pin == "SE" for _, pin in netlist.net_loads[net])]
    widest = max((sum(pin == "SE" for _, pin in netlist.net_loads[net]) for net in tree), default=0)
    if widest > SCAN_ENABLE_FANOUT:
        problems.append(f"a net drives {widest} scan enables, so scan_en has no buffer tree")
    with open(args.chains) as listing:
        if len(listing.read().split("\n")) - 1 != CHAIN_COUNT:
            problems.append("the stitch step's list does not hold 16 chains")
    check("scan chains", problems)

    # ROUTING LAYERS
    problems = []
    settings = open(args.settings).read()
    layers = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)", settings)
    if not layers:
        problems.append("settings give no signal and clock layers")
    else:
        low, high, clock_low, clock_high = layers.groups()
        if (low, high) != ("M2", "M7"):
            problems.append(f"signals on {low}-{high}, not M2-M7")
        if clock_low not in SIGNAL_LAYERS or clock_high not in SIGNAL_LAYERS:
            problems.append(f"clocks on {clock_low}-{clock_high}")
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if layer not in SIGNAL_LAYERS + ["M1"]]
        if above:
            problems.append(f"net {name} routed on {above[0]}")
    if not SUPPLY_LAYERS <= design["supply_layers"]:
        problems.append(f"supply mesh lacks {sorted(SUPPLY_LAYERS - design['supply_layers'])}")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply_pins != {"M9"}:
        problems.append(f"supply pins on {sorted(supply_pins)}, not M9")
    check("routing layers", problems)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(checks)} checks on {args.def_path}, utilization {utilization:.1f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(2)
