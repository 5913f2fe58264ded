#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

HOLD_LIMIT = 8.0
# Hold budget in percent of standard-cell area, line by line
BUDGET = {"scan": 2.0, "sram": 1.0, "ports": 0.3, "functional": 2.0}
LINE_NAMES = {
    "scan": "scan shift (scan inputs of flops)",
    "sram": "SRAM inputs",
    "ports": "ports (from an input or to an output)",
    "functional": "functional paths (other register and gate inputs)",
}
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
HOLD_MASTER = re.compile(r"^(BUF|HB)")


class Design:
    def __init__(self, path, masters):
        text = open(path).read()
        self.masters = masters
        self.components = {}
        for words in section(text, "COMPONENTS", path=path):
            if len(words) < 3:
                raise CheckError(f"unparsed component {' '.join(words)}")
            self.components[unescape(words[1])] = words[2]
            if words[2] not in masters or masters[words[2]]["size"] is None:
                raise CheckError(f"{words[1]} is a {words[2]}, which no LEF holds")

        self.port_direction = {}
        for words in section(text, "PINS", path=path):
            if "DIRECTION" in words:
                self.port_direction[unescape(words[1])] = words[words.index("DIRECTION") + 1]

        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for words in section(text, "NETS", path=path):
            net = unescape(words[1])
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise CheckError(f"unparsed connection on net {net}")
                inst, pin = unescape(words[index + 1]), unescape(words[index + 2])
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    drives = self.port_direction.get(pin) == "INPUT"
                else:
                    drives = self.direction(inst, pin) in ("OUTPUT", "INOUT")
                if drives:
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
                index += 4

    def master(self, inst):
        return self.masters[self.components[inst]]

    def direction(self, inst, pin):
        direction = self.master(inst)["pins"].get(pin)
        if direction is None:
            raise CheckError(f"{inst} ({self.components[inst]}) has no pin {pin} in its LEF")
        return direction

    def area(self, inst):
        width, height = self.master(inst)["size"]
        return width * height

    def is_standard_cell(self, inst):
        master = self.master(inst)
        return master["class"] == "CORE" and master["subclass"] not in PHYSICAL_CLASSES

    def pins_of(self, inst, direction):
        return [pin for pin, pin_direction in self.master(inst)["pins"].items()
                if pin_direction == direction and (inst, pin) in self.pin_net]


# ENDPOINTS
# Each net maps to the kinds of endpoint that it reaches through gates: scan inputs, SRAM
# inputs, output ports and other register inputs.
class Endpoints:
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def direct(self, net):
        kinds, gates = set(), []
        for inst, pin in self.design.loads.get(net, []):
            if inst == "PIN":
                kinds.add("ports")
            elif self.design.master(inst)["class"] == "BLOCK":
                kinds.add("sram")
            elif SEQUENTIAL.match(self.design.components[inst]):
                kinds.add("scan" if pin == "SI" else "functional")
            else:
                gates.extend(self.design.pin_net[(inst, out)] for out in self.design.pins_of(inst, "OUTPUT"))
        return kinds, gates

    def reach(self, start):
        open_nets = set()
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            kinds, gates = self.direct(net)
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                stack.extend((gate, False) for gate in gates if gate not in self.memo and gate not in open_nets)
            else:
                for gate in gates:
                    kinds |= self.memo.get(gate, set())
                self.memo[net] = frozenset(kinds)
                open_nets.discard(net)
        return self.memo[start]


def source_is_port(design, inst, hold_buffers):
    seen = set()
    while inst not in seen:
        seen.add(inst)
        inputs = design.pins_of(inst, "INPUT")
        if len(inputs) != 1:
            return False
        drivers = design.drivers.get(design.pin_net[(inst, inputs[0])], [])
        if len(drivers) != 1:
            return False
        inst = drivers[0][0]
        if inst == "PIN":
            return True
        if inst not in hold_buffers and not re.match(r"^BUF", design.components[inst]):
            return False
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names that the hold repair gives its buffers")
    args = parser.parse_args()

    masters, _ = read_lef(kit_lefs(args.lef))
    design = Design(args.def_path, masters)

    # HOLD BUFFERS
    pattern = re.compile(rf"^{args.pattern}$")
    cell_area = sum(design.area(inst) for inst in design.components if design.is_standard_cell(inst))
    if cell_area == 0:
        raise CheckError("no standard cells in the DEF")
    hold_buffers = {inst for inst in design.components if pattern.match(inst)}
    for inst in hold_buffers:
        if not HOLD_MASTER.match(design.components[inst]):
            raise CheckError(f"{inst} matches the hold pattern but is a {design.components[inst]}")

    # ATTRIBUTION
    # A buffer on a path from an input port or to an output port counts to the ports. Any
    # other buffer counts to the endpoints that its output reaches, shared equally where it
    # reaches several kinds.
    endpoints = Endpoints(design)
    area = defaultdict(float)
    count = defaultdict(float)
    shared = 0
    for inst in sorted(hold_buffers):
        outputs = design.pins_of(inst, "OUTPUT")
        if len(outputs) != 1:
            raise CheckError(f"hold buffer {inst} has {len(outputs)} connected outputs")
        kinds = set(endpoints.reach(design.pin_net[(inst, outputs[0])]))
        if "ports" in kinds or source_is_port(design, inst, hold_buffers):
            kinds = {"ports"}
        if not kinds:
            kinds = {"unattributed"}
        if len(kinds) > 1:
            shared += 1
        for kind in kinds:
            area[kind] += design.area(inst) / len(kinds)
            count[kind] += 1.0 / len(kinds)

    # REPORT
    total_area = sum(area.values())
    total_pct = 100.0 * total_area / cell_area
    print(f"{len(hold_buffers)} hold buffers ({args.pattern}) in {args.def_path}, "
          f"{total_area:.2f} um2 of {cell_area:.2f} um2 standard-cell area (logic cells, without taps, fill and decap)")
    print(f"{'line':52} {'budget':>7} {'buffers':>8} {'um2':>9} {'share':>7}")
    for kind in list(BUDGET) + (["unattributed"] if "unattributed" in area else []):
        share = 100.0 * area[kind] / cell_area
        budget = f"{BUDGET[kind]:.1f}%" if kind in BUDGET else "-"
        over = "  over its budget" if kind in BUDGET and share > BUDGET[kind] else ""
        print(f"{LINE_NAMES.get(kind, kind):52} {budget:>7} {count[kind]:8.1f} {area[kind]:9.2f} {share:6.3f}%{over}")
    print(f"{'total':52} {sum(BUDGET.values()):6.1f}% {len(hold_buffers):8d} {total_area:9.2f} {total_pct:6.3f}%")
    if shared:
        print(f"{shared} buffers reach endpoints of several kinds and are shared between their lines")
    print("The netlist does not tell at which corner a buffer was needed, so the functional line holds every corner's.")
    print(f"FIGURE hold_buffers {len(hold_buffers)}")
    print(f"FIGURE hold_buffer_area_um2 {total_area:.2f}")
    print(f"FIGURE hold_buffer_pct {total_pct:.3f}")
    for kind in BUDGET:
        print(f"FIGURE hold_buffer_{kind}_pct {100.0 * area[kind] / cell_area:.3f}")
    if total_pct >= HOLD_LIMIT:
        print(f"FAIL: hold buffers take {total_pct:.3f}% of standard-cell area, not under {HOLD_LIMIT}%")
        return 1
    print(f"PASS: hold buffers take {total_pct:.3f}% of standard-cell area, under {HOLD_LIMIT}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(2)
