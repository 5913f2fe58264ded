#!/usr/bin/env python3
import json
from pathlib import Path

# PARITY OF STAGED WORDS 0 AND 1
# A change that the spares cannot take: the parity of 47 staged bits of word 0 into bit 60 and
# that of 47 bits of word 1 into bit 61, each a chain of XOR2 gates, 94 in all, beside the
# result unit. Bits 32 to 47 of word 0 are filled later in the result unit and have no staging
# register.
REGISTER = "u_results.g_staging[0].words[{}]$_DFF_P_"
CHAINS = {
    60: list(range(0, 32)) + list(range(48, 60)) + [61, 62, 63],
    61: list(range(64, 111)),
}

folder = Path(__file__).resolve().parent / "parity_words"
cone = folder / "cone"
cone.mkdir(parents=True, exist_ok=True)

plan = {"registers": [], "logic": [], "connections": []}
inputs = {}
outputs = {}
cells = []
for target, bits in CHAINS.items():
    ports = []
    for bit in bits:
        name = f"in_{bit}"
        inputs[name] = ["pin", REGISTER.format(bit), "QN"]
        ports.append(name)
    output = f"parity_{target}"
    outputs[output] = ["net", f"eco_parity_{target}"]
    plan["connections"].append({"cell": REGISTER.format(target), "pin": "D", "source": outputs[output]})
    previous = ports[0]
    for index, port in enumerate(ports[1:] + [ports[0]]):
        result = output if index == len(ports) - 1 else f"chain_{target}_{index}"
        cells.append(f"  XOR2x1_ASAP7_75t_R xor_{target}_{index} (.A({previous}), .B({port}), .Y({result}));")
        previous = result

(folder / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
(cone / "cone.json").write_text(json.dumps({"inputs": inputs, "outputs": outputs}, indent=1) + "\n")
wires = sorted({line.split(".Y(")[1].split(")")[0] for line in cells} - set(outputs))
lines = [f"module eco_cone ({', '.join(list(inputs) + list(outputs))});"]
lines += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
lines += [f"  wire {name};" for name in wires] + cells + ["endmodule"]
(cone / "mapped.v").write_text("// Written by tests/cases/spare_eco/make_case.py\n" + "\n".join(lines) + "\n")
