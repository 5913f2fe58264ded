#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

SPARE_TYPES = ["NAND2x1", "NOR2x1", "INVx1", "BUFx2", "XOR2x1", "AO22x1", "AOI21x1", "OAI21x1"]


# LIBERTY
# Output functions of the cone's cells and the names of every cell of the mapping's libraries
def read_liberty(paths):
    functions = {}
    cells = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.add(cell)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions, cells


def verilog_expression(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: inputs[match.group(1)], text)


def main():
    parser = argparse.ArgumentParser(description="the new logic of an ECO plan as a module for mapping onto spare cells")
    parser.add_argument("--plan", required=True, help="JSON plan of scripts/eco_cones.py")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the plan's cells")
    parser.add_argument("--map-liberty", required=True, nargs="+", help="Liberty files that the mapping reads")
    parser.add_argument("--flavour", default="R", help="flavour that the mapping uses; the assignment chooses the spare's")
    parser.add_argument("--out", required=True, help="folder for cone.v, cone.json and barred_cells.txt")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    functions, _ = read_liberty(args.liberty)
    _, map_cells = read_liberty(args.map_liberty)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # PORTS
    # Every source outside the new logic is an input, and every new net that a connection
    # takes is an output. Ports get plain names, and cone.json keeps what each stands for.
    inputs = {}
    outputs = {}

    def signal(source):
        if source[0] == "net":
            return "n_" + re.sub(r"\W", "_", source[1])
        key = json.dumps(source)
        if key not in inputs:
            inputs[key] = f"in_{len(inputs)}"
        return inputs[key]

    body = []
    for cell in plan["logic"]:
        pins = cell["pins"]
        for pin, source in sorted(pins.items()):
            function = functions.get((cell["master"], pin))
            if function is None:
                continue
            names = {name: signal(pins[name]) for name in re.findall(r"\b([A-Za-z_]\w*)\b", function)}
            if any(name not in pins for name in names):
                sys.exit(f"FAIL: {cell['name']} {cell['master']}: an input of {pin} is unconnected")
            body.append(f"  assign {signal(source)} = {verilog_expression(function, names)};")
    for connection in plan["connections"]:
        source = connection["source"]
        if source[0] != "net":
            continue
        name = signal(source)
        if name not in outputs.values():
            outputs[json.dumps(source)] = name
    outputs_by_net = {source: name for source, name in outputs.items()}
    wires = sorted({line.split()[1] for line in body} - set(outputs.values()))

    with open(out / "cone.v", "w") as handle:
        handle.write("// Written by scripts/spare_cone.py from the ECO plan.\n")
        handle.write(f"module eco_cone ({', '.join(list(inputs.values()) + list(outputs.values()))});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name in outputs.values():
            handle.write(f"  output {name};\n")
        for name in wires:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\nendmodule\n")

    (out / "cone.json").write_text(json.dumps({
        "inputs": {name: json.loads(source) for source, name in inputs.items()},
        "outputs": {name: json.loads(source) for source, name in outputs_by_net.items()},
    }, indent=1) + "\n")

    # CELL CHOICE
    # Every cell of the mapping's libraries but the spare types is barred.
    allowed = {f"{kind}_ASAP7_75t_{args.flavour}" for kind in SPARE_TYPES}
    missing = allowed - map_cells
    if missing:
        sys.exit(f"FAIL: the mapping's libraries lack {sorted(missing)}")
    with open(out / "barred_cells.txt", "w") as handle:
        for cell in sorted(map_cells - allowed):
            handle.write(f"{cell}\n")
    print(f"cone: {len(inputs)} inputs, {len(outputs)} outputs, {len(body)} functions; "
          f"mapping onto {', '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
