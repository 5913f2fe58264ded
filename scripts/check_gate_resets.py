#!/usr/bin/env python3
import argparse
import glob
import json
import pathlib
import re
import subprocess
import sys

GATE_CELL = "ICGx1_ASAP7_75t_SL"
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SYNC_RESET = {"$sdff", "$sdffe", "$sdffce"}
ASYNC_RESET = FLOPS - SYNC_RESET - {"$dff", "$dffe"}
SOLVER_SECONDS = 60


class CheckError(Exception):
    pass


def yosys(script, folder, name):
    (folder / f"{name}.ys").write_text(script)
    log = folder / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(folder / f"{name}.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "ERROR" in line] if log.exists() else []
        raise CheckError(f"Yosys failed in {log}: {errors[-1] if errors else result.stderr.strip()}")
    return log.read_text()


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for name, cell in self.cells.items():
            kind = cell["type"]
            if "latch" in kind or kind in ("$sr", "$ff", "$anyinit") or kind.startswith("$mem"):
                raise CheckError(f"{name} is a {kind}, whose clock the check can't classify")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"].get(pin) == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

        # Bit names, public ones first
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
                    self.names[bit] = name if width == 1 else f"{name}[{index}]"

        # Resets: the asynchronous-reset flops of the reset synchronizers and every plain flop
        # that copies one of them
        self.resets = set()
        queue = [bit for cell in self.cells.values() if cell["type"] in ASYNC_RESET for bit in cell["connections"]["Q"]]
        while queue:
            bit = queue.pop()
            self.resets.add(bit)
            for load, pin in self.loads.get(bit, []):
                if self.kind(load) == "$dff" and pin == "D":
                    connections = self.cells[load]["connections"]
                    queue.append(connections["Q"][connections["D"].index(bit)])

    def kind(self, name):
        return self.cells[name]["type"] if name in self.cells else name

    def is_macro(self, name):
        return name in self.cells and not self.kind(name).startswith("$") and self.kind(name) != GATE_CELL

    def gates_before(self, bit, load):
        chain = []
        while True:
            source, pin = self.drivers.get(bit, (None, None))
            if source == "port":
                return chain
            if self.kind(source) != GATE_CELL or pin != "GCLK":
                raise CheckError(f"the clock of {load} comes from {source} pin {pin}, neither a port nor a gate")
            chain.append(source)
            bit = self.cells[source]["connections"]["CLK"][0]

    def cone(self, bits):
        # Logic in front of the bits, up to flops, macros, gates and ports
        cells = set()
        queue = [bit for bit in bits if isinstance(bit, int)]
        while queue:
            source, _ = self.drivers.get(queue.pop(), (None, None))
            if source in cells or source not in self.cells or not self.kind(source).startswith("$") \
                    or self.kind(source) in FLOPS:
                continue
            cells.add(source)
            for pin, bits in self.cells[source]["connections"].items():
                if self.cells[source]["port_directions"][pin] == "input":
                    queue.extend(bit for bit in bits if isinstance(bit, int))
        return cells


def solve(folder, name, questions):
    # Each question ends in a proof or a counterexample, or the check stops
    lines = [f"read_json {folder}/proofs.json"]
    for number, (module, sets, proves) in enumerate(questions):
        lines.append(f"log QUESTION {number}")
        lines.append(" ".join([f"sat -timeout {SOLVER_SECONDS}"] + [f"-set {net} {value}" for net, value in sets]
                              + [f"-prove {net} {value}" for net, value in proves] + [module]))
    log = yosys("\n".join(lines) + "\n", folder, name)
    answers = []
    for text in re.split(r"^QUESTION \d+$", log, flags=re.M)[1:]:
        if "SAT proof finished - no model found: SUCCESS!" in text:
            answers.append(True)
        elif "SAT proof finished - model found: FAIL!" in text:
            answers.append(False)
    if len(answers) != len(questions):
        raise CheckError(f"{len(answers)} of {len(questions)} SAT calls decided, see {folder}/{name}.log")
    return answers


def main():
    parser = argparse.ArgumentParser(description="Fails where a clock gate can stay closed while a synchronous reset "
                                                 "of a register behind it is asserted.")
    parser.add_argument("--files", nargs="+", help="RTL sources, by default those of rtl/files.f")
    parser.add_argument("--models", nargs="+", default=sorted(glob.glob("rtl/models/*.sv")),
                        help="cell and macro models, read as black boxes")
    parser.add_argument("--top", default="oeiras_svd")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the top module")
    parser.add_argument("--out", default="build/checks/gate_resets")
    args = parser.parse_args()
    files = args.files or pathlib.Path("rtl/files.f").read_text().split()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # ELABORATION
    # Yosys turns every reset or clear to a constant into a flop's SRST port here.
    parameters = " ".join(f"-G {parameter}" for parameter in args.parameter)
    yosys(f"""read_slang {' '.join(args.models)}
blackbox =*
read_slang --ignore-assertions {parameters} --top {args.top} {' '.join(files)}
hierarchy -check -top {args.top}
proc
flatten
opt_clean
memory
opt_dff
opt_clean
write_json {folder}/design.json
""", folder, "elaborate")
    netlist = Netlist(json.loads((folder / "design.json").read_text())["modules"][args.top])
    cells = netlist.cells
    gates = sorted(name for name in cells if netlist.kind(name) == GATE_CELL)
    if not netlist.resets:
        raise CheckError("no reset synchronizer found")

    # GATE OUTPUTS
    for gate in gates:
        for load, pin in netlist.loads.get(cells[gate]["connections"]["GCLK"][0], []):
            kind = netlist.kind(load)
            if not ((kind in FLOPS or kind == GATE_CELL) and pin == "CLK") and not netlist.is_macro(load):
                raise CheckError(f"the output of {gate} reaches {load} ({kind}) pin {pin}, which is no clock pin")

    # REGISTERS AND MACROS BEHIND EACH GATE
    flops = {gate: [] for gate in gates}
    macros = {gate: set() for gate in gates}
    for name, cell in cells.items():
        if cell["type"] in FLOPS:
            for gate in netlist.gates_before(cell["connections"]["CLK"][0], name):
                flops[gate].append(name)
        elif netlist.is_macro(name):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and netlist.drivers.get(bits[0], ("", ""))[1] == "GCLK":
                    for gate in netlist.gates_before(bits[0], name):
                        macros[gate].add(name)

    # PROOF MODULES
    # One small module a gate, with the logic in front of its enable, its scan enable, the
    # reset conditions of its flops and the resets. Flop and macro outputs and ports are free
    # there. A reset that acts only with the flop's enable ($sdffce) needs both.
    conditions = {}
    modules = {}
    for number, gate in enumerate(gates):
        conditions[gate] = {}
        for flop in flops[gate]:
            cell = cells[flop]
            if cell["type"] in SYNC_RESET:
                condition = [(cell["connections"]["SRST"][0], int(cell["parameters"]["SRST_POLARITY"], 2))]
                if cell["type"] == "$sdffce":
                    condition.append((cell["connections"]["EN"][0], int(cell["parameters"]["EN_POLARITY"], 2)))
                conditions[gate].setdefault(tuple(condition), []).append(flop)
        nets = {"enable": cells[gate]["connections"]["ENA"], "scan_enable": cells[gate]["connections"]["SE"]}
        for index, condition in enumerate(conditions[gate]):
            for part, (bit, _) in enumerate(condition):
                nets[f"condition_{index}_{part}"] = [bit]
        for bit in netlist.resets:
            nets[f"reset_{bit}"] = [bit]
        modules[f"gate_{number}"] = {
            "attributes": {},
            "ports": {},
            "cells": {name: cells[name] for name in netlist.cone(bit for bits in nets.values() for bit in bits)},
            "netnames": {name: {"hide_name": 0, "bits": bits, "attributes": {}} for name, bits in nets.items()},
        }
    (folder / "proofs.json").write_text(json.dumps({"modules": modules}))

    # SYNCHRONOUS RESETS
    # A reset condition is a synchronous reset where some reset forces it. A clear from other
    # logic alone, such as a constant load that Yosys also extracts, is counted apart.
    questions = []
    for number, gate in enumerate(gates):
        for index, condition in enumerate(conditions[gate]):
            for reset in netlist.resets:
                proves = [(f"condition_{index}_{part}", value) for part, (_, value) in enumerate(condition)]
                questions.append(((gate, condition, reset), (f"gate_{number}", [(f"reset_{reset}", 1)], proves)))
    reset_flops = {gate: {} for gate in gates}
    for ((gate, condition, reset), _), forced in zip(questions, solve(folder, "resets", [q for _, q in questions])):
        if forced:
            reset_flops[gate].setdefault(reset, []).extend(conditions[gate][condition])

    # ENABLES UNDER RESET
    # Scan enable is held at 0, since functional mode must open the gate by its enable alone.
    questions = []
    for number, gate in enumerate(gates):
        for reset in reset_flops[gate]:
            sets = [(f"reset_{reset}", 1), ("scan_enable", 0)]
            questions.append(((gate, reset), (f"gate_{number}", sets, [("enable", 1)])))
    missed = {gate: [] for gate in gates}
    for ((gate, reset), _), holds in zip(questions, solve(folder, "enables", [q for _, q in questions])):
        if not holds:
            missed[gate].append(reset)

    # REPORT
    def width(flop_list):
        return sum(len(cells[flop]["connections"]["Q"]) for flop in flop_list)

    def registers(flop_list):
        groups = {}
        for flop in flop_list:
            for bit in cells[flop]["connections"]["Q"]:
                name = re.sub(r"\[\d+\]$", "", netlist.names.get(bit, flop))
                groups[name] = groups.get(name, 0) + 1
        return ", ".join(f"{name} ({count} bits)" if count > 1 else name for name, count in sorted(groups.items()))

    gated = set()
    gated_reset = set()
    for gate in gates:
        reset = {flop for flop_list in reset_flops[gate].values() for flop in flop_list}
        cleared = {flop for flop_list in conditions[gate].values() for flop in flop_list} - reset
        asynchronous = [flop for flop in flops[gate] if cells[flop]["type"] in ASYNC_RESET]
        gated.update(flops[gate])
        gated_reset.update(reset)
        notes = [f"{width(cleared)} cleared by other logic"] if cleared else []
        notes += [f"{len(macros[gate])} macro{'s' * (len(macros[gate]) > 1)}"] if macros[gate] else []
        notes += [f"{width(asynchronous)} with an asynchronous reset"] if asynchronous else []
        print(f"{'FAIL' if missed[gate] else 'PASS'} {gate}: {width(flops[gate])} registers, "
              f"{width(reset)} with a synchronous reset" + "".join(f", {note}" for note in notes))
        for bit in missed[gate]:
            scan = netlist.names.get(cells[gate]["connections"]["SE"][0], "SE")
            print(f"    enable can be low with {netlist.names[bit]} asserted and {scan} low: "
                  f"{registers(reset_flops[gate][bit])}")
        if asynchronous:
            print(f"    asynchronous reset: {registers(asynchronous)}")

    failed = sum(bool(missed[gate]) for gate in gates)
    if failed:
        print(f"FAIL: {failed} of {len(gates)} gates can stay closed while a reset of their registers is asserted")
        return 1
    print(f"PASS: {len(gates)} gates with {width(gated)} registers, of which {width(gated_reset)} have a synchronous "
          f"reset, and every gate opens under those resets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: check incomplete, {error}")
        sys.exit(1)
