#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
PATTERNS = 2048


# CELL FUNCTIONS
# The output functions of the kit's cells, from the slow corner's Liberty files, as Python
# expressions on bit-parallel integers.
def read_functions(lib_dir):
    functions = {}
    outputs = defaultdict(set)
    paths = sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not paths:
        sys.exit(f"FAIL: no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = python_expression(match.group(1))
    return functions, outputs


def python_expression(text):
    text = text.strip()
    if text == "0":
        return "0"
    if text == "1":
        return "MASK"
    text = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", text)
    text = re.sub(r"!\s*\(", "MASK ^ (", text)
    text = text.replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']", text)


# NETLIST
class Netlist:
    def __init__(self, path, outputs_of):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.outputs_of = outputs_of
        self.read(path)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell["master"], pin):
                    net = self.resolve(net)
                    if net in self.driver:
                        sys.exit(f"FAIL: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                statement = statement.replace("endmodule", "").strip()
                if not statement or statement.startswith(("module", "wire")):
                    continue
            match = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if match:
                kind, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match:
                self.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"FAIL: {path}: cannot read '{statement[:80]}'")
            master, name, body = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if expression.startswith("{"):
                    nets = [clean(part) for part in expression.strip("{} \n").split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                elif expression:
                    pins[pin] = clean(expression)
            self.cells[clean(name)] = {"master": master, "pins": pins}

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                sys.exit(f"FAIL: assignments loop at {net}")
        return net

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if master.startswith("fakeram"):
            return base == "rd_out"
        if master not in self.outputs_of:
            sys.exit(f"FAIL: {master} is in no Liberty file")
        return base in self.outputs_of[master]

    def boundary(self, name):
        return BOUNDARY.match(self.cells[name]["master"]) is not None


def clean(name):
    name = name.strip()
    if re.match(r"^\d+'[bh]", name):
        sys.exit(f"FAIL: constant {name} in a netlist")
    return name.lstrip("\\").strip()


# SIMULATION
# Random values on every register, SRAM and clock gate output and every input port, the same
# in both netlists, and the logic between them evaluated on all patterns at once.
class Simulation:
    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.seed_values = seed_values
        self.values = {}
        self.compiled = {}

    def start_value(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(PATTERNS)
        return self.seed_values[key]

    def net(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        mask = (1 << PATTERNS) - 1
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                if top not in self.netlist.inputs:
                    sys.exit(f"FAIL: {top} has no driver")
                self.values[top] = self.start_value(("port", top))
                stack.pop()
                continue
            name, pin = driver
            cell = self.netlist.cells[name]
            if self.netlist.boundary(name):
                self.values[top] = self.start_value(("pin", name, pin))
                stack.pop()
                continue
            inputs = {p: self.netlist.resolve(n) for p, n in cell["pins"].items()
                      if not self.netlist.is_output(cell["master"], p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell["master"], pin)
            if key not in self.functions:
                sys.exit(f"FAIL: no function for {key}")
            if key not in self.compiled:
                self.compiled[key] = compile(self.functions[key], str(key), "eval")
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = eval(self.compiled[key], {"MASK": mask}, {"v": values}) & mask
            stack.pop()
        return self.values[net]


def compared_points(netlist, scan_outputs):
    # Data inputs of registers, clock gates and SRAMs, and output ports; scan pins aside
    points = {}
    for name, cell in netlist.cells.items():
        if not netlist.boundary(name):
            continue
        for pin, net in cell["pins"].items():
            if netlist.is_output(cell["master"], pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        if not re.match(scan_outputs, port):
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database that the ECO starts from")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--prefix", required=True, help="prefix of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="plan for the layout ECO, as Tcl lists")
    parser.add_argument("--json", help="the same plan as JSON, for the spare-cell mapping")
    parser.add_argument("--spares", help="pattern of the start's spare cells, which the patched netlist lacks")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    functions, outputs_of = read_functions(args.liberty)
    start = Netlist(args.start, outputs_of)

    # Unused spare cells drive nothing that the patched netlist has, so they are left out.
    if args.spares:
        spares = [name for name in start.cells if re.match(args.spares, name)]
        for name in spares:
            del start.cells[name]
        # Their outputs feed only scan links, which take random values like inputs.
        start.inputs.update(net for net, driver in start.driver.items() if driver[0] not in start.cells)
        start.driver = {net: driver for net, driver in start.driver.items() if driver[0] in start.cells}
        print(f"start spare cells left out {len(spares)}")
    patched = Netlist(args.patched, outputs_of)
    seed_values = {}
    start_simulation = Simulation(start, functions, seed_values)
    patched_simulation = Simulation(patched, functions, seed_values)

    # CHANGED POINTS
    # Only new registers are handled; a register that the patch removes stops the plan.
    start_points = compared_points(start, r"^scan_out\[")
    patched_points = compared_points(patched, r"^scan_out\[")
    new_registers = sorted(name for name in patched.cells if patched.boundary(name) and name not in start.cells)
    removed = sorted(name for name in start.cells if start.boundary(name) and name not in patched.cells)
    if removed:
        sys.exit(f"FAIL: the patch removes {len(removed)} registers, clock gates or SRAMs, first {removed[0]}")
    for name in new_registers:
        if not REGISTER.match(patched.cells[name]["master"]):
            sys.exit(f"FAIL: new {patched.cells[name]['master']} {name}: only new registers are handled")
    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] in new_registers:
            changed.append(point)
        elif point not in start_points:
            sys.exit(f"FAIL: {point} is new on a kept cell")
        elif patched_simulation.net(net) != start_simulation.net(start_points[point]):
            changed.append(point)
    for name in new_registers:
        clock = patched.resolve(patched.cells[name]["pins"]["CLK"])
        driver = patched.driver.get(clock)
        if driver is not None and driver[0] not in start.cells:
            sys.exit(f"FAIL: the clock of {name} comes from a new cell")

    # LOGIC OF THE START THAT THE PATCH KEEPS
    # A net of the patched cones whose values equal those of a net of the start is taken from
    # that net's driver, so that only new logic is added. Constant nets are never shared.
    mask = (1 << PATTERNS) - 1
    kept_logic = {}
    for net, (name, pin) in sorted(start.driver.items()):
        if TIE.match(start.cells[name]["master"]) or start.cells[name]["master"].startswith("ICG"):
            continue
        value = start_simulation.net(net)
        if value not in (0, mask):
            kept_logic.setdefault(value, (name, pin))

    # CONES
    added = {}
    new_nets = {}
    sources = {}

    def source(net):
        net = patched.resolve(net)
        if net in sources:
            return sources[net]
        driver = patched.driver.get(net)
        if driver is None:
            sources[net] = ("port", net)
            return sources[net]
        name, pin = driver
        value = patched_simulation.net(net)
        if patched.boundary(name):
            sources[net] = ("pin", name, pin)
        elif value in kept_logic:
            sources[net] = ("pin",) + kept_logic[value]
        else:
            new_nets[net] = f"{args.prefix}{net}"
            sources[net] = ("net", new_nets[net])
            if name not in added:
                cell = patched.cells[name]
                added[name] = cell
                for input_pin, input_net in cell["pins"].items():
                    if not patched.is_output(cell["master"], input_pin):
                        source(input_net)
        return sources[net]

    sys.setrecursionlimit(100000)
    for point in changed:
        source(patched_points[point])

    # PLAN
    def tcl_list(entry):
        return "{" + " ".join(entry) + "}"

    with open(args.out, "w") as plan:
        plan.write("# Written by scripts/eco_cones.py from the start netlist and the patched one\n")
        plan.write("set eco_new_registers {\n")
        for name in new_registers:
            cell = patched.cells[name]
            clock = patched.resolve(cell["pins"]["CLK"])
            driver = patched.driver.get(clock)
            clock_source = ("port", clock) if driver is None else ("pin",) + driver
            plan.write(f"    {{{{{name}}} {cell['master']} {tcl_list(clock_source)}}}\n")
        plan.write("}\n")
        plan.write("set eco_new_logic {\n")
        for name in sorted(added):
            cell = added[name]
            pins = []
            for pin, net in sorted(cell["pins"].items()):
                net = patched.resolve(net)
                if not patched.is_output(cell["master"], pin):
                    pins.append(f"{pin} {tcl_list(sources[net])}")
                elif net in new_nets:
                    pins.append(f"{pin} {{net {new_nets[net]}}}")
            plan.write(f"    {{{{{args.prefix}{name}}} {cell['master']} {{{' '.join(pins)}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_connections {\n")
        for name, pin in changed:
            if name == "port":
                sys.exit(f"FAIL: output port {pin} changes")
            net = patched.resolve(patched_points[(name, pin)])
            plan.write(f"    {{{{{name}}} {pin} {tcl_list(sources[net])}}}\n")
        plan.write("}\n")

    if args.json:
        def register_entry(name):
            cell = patched.cells[name]
            clock = patched.resolve(cell["pins"]["CLK"])
            driver = patched.driver.get(clock)
            return {"name": name, "master": cell["master"],
                    "clock": ["port", clock] if driver is None else ["pin", *driver],
                    "outputs": {pin: new_nets.get(patched.resolve(net)) for pin, net in cell["pins"].items()
                                if patched.is_output(cell["master"], pin)}}

        def logic_entry(name):
            cell = added[name]
            pins = {}
            for pin, net in sorted(cell["pins"].items()):
                net = patched.resolve(net)
                if not patched.is_output(cell["master"], pin):
                    pins[pin] = list(sources[net])
                elif net in new_nets:
                    pins[pin] = ["net", new_nets[net]]
            return {"name": f"{args.prefix}{name}", "master": cell["master"], "pins": pins}

        plan = {
            "registers": [register_entry(name) for name in new_registers],
            "logic": [logic_entry(name) for name in sorted(added)],
            "connections": [{"cell": name, "pin": pin, "source": list(sources[patched.resolve(patched_points[(name, pin)])])}
                            for name, pin in changed],
        }
        Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    print(f"new registers {len(new_registers)}")
    print(f"changed inputs of kept cells {len([point for point in changed if point[0] not in new_registers])}")
    for point in changed:
        if point[0] not in new_registers:
            print(f"  {point[0]} {point[1]}")
    print(f"new logic cells {len(added)}")
    for name in sorted(added):
        print(f"  {name} {added[name]['master']}")
    print(f"start netlist cells {len(start.cells)}, patched netlist cells {len(patched.cells)}")


if __name__ == "__main__":
    main()
