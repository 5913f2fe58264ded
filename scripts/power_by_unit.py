#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

SRAM_KINDS = {"fakeram7_128x64": "coefficients", "fakeram_256x64": "offsets and gains", "fakeram_256x128": "seeds"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HANDOFF_MARGIN_PS = 40.0
SLACK_BANDS = ((500.0, float("inf")), (200.0, 500.0), (100.0, 200.0), (HANDOFF_MARGIN_PS, 100.0))


# UNITS
# Named cells belong to the module instance at the top, or under u_datapath to the one below it.
# Cells at the top level with a known prefix form their own classes, and the rest (logic that
# synthesis or repair named by number) are shared out by what they drive.
def unit_of(name):
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:2]) if parts[0] == "u_datapath" else parts[0]
    if name.startswith("spare_g"):
        return "spare cells"
    if name.startswith("port_buffer_"):
        return "port buffers"
    if re.match(r"(clkbuf_|sram_clock_buffer_|clk_\w+_balance_buffer_)", name):
        return "clock tree"
    return None


def read_layout(def_path, lef_paths):
    masters, _ = read_lef(lef_paths)
    text = Path(def_path).read_text()
    cells = {unescape(words[1]): words[2] for words in section(text, "COMPONENTS", 3, def_path)}
    output_ports = {unescape(words[1]) for words in section(text, "PINS", 2, def_path)
                    if words[words.index("DIRECTION") + 1] == "OUTPUT"}
    drivers = {}
    port_nets = {}
    sinks = defaultdict(list)
    for words in section(text, "NETS", 2, def_path):
        net = unescape(words[1])
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            inst, pin = unescape(words[index + 1]), unescape(words[index + 2])
            index += 4
            if inst == "PIN":
                port_nets[pin] = net
                if pin in output_ports:
                    sinks[net].append(("PIN", pin))
                continue
            direction = masters.get(cells[inst], {}).get("pins", {}).get(pin)
            if direction is None:
                raise CheckError(f"no direction for {cells[inst]} pin {pin}")
            if direction == "OUTPUT":
                drivers[(inst, pin)] = net
            else:
                sinks[net].append((inst, pin))
    outputs = defaultdict(list)
    for (inst, pin), net in drivers.items():
        outputs[inst].append(net)
    return cells, outputs, sinks, port_nets


def shares(cells, outputs, sinks, clock_group):
    known = {}
    for name in cells:
        unit = unit_of(name) or ("clock tree" if name in clock_group else None)
        if unit is not None:
            known[name] = {unit: 1.0}
    memo = {}

    # Each unnamed cell takes the mean of what its sinks take: a named sink gives its unit, an
    # output port the class "output ports", an unnamed sink its own share.
    def share_of(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            targets = [sink for net in outputs.get(name, []) for sink in sinks.get(net, [])]
            if not expanded:
                stack.append((name, True))
                for inst, _ in targets:
                    if inst != "PIN" and inst not in known and inst not in memo:
                        stack.append((inst, False))
                continue
            total = Counter()
            for inst, _ in targets:
                if inst == "PIN":
                    total["output ports"] += 1.0
                    continue
                part = known.get(inst) or memo.get(inst, {"loop": 1.0})
                for unit, weight in part.items():
                    total[unit] += weight
            count = sum(total.values())
            memo[name] = {unit: weight / count for unit, weight in total.items()} if count else {"no load": 1.0}
        return memo[start]

    result = {}
    for name in cells:
        result[name] = known.get(name) or share_of(name)
    return result


# SIGN-OFF POWER
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            raise CheckError(f"{path}: unexpected header")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = {"cell": cell, "internal": float(internal), "switching": float(switching),
                          "leakage": float(leakage), "total": float(total)}
    return rows


def read_groups(path):
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", Path(path).read_text(), re.M):
        groups[name] = group
    if not groups:
        raise CheckError(f"{path} holds no GROUP line")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


# Internal power from the timer's trace: each input pin's, and each instance's over all its pins.
# The trace prints three significant digits.
def read_trace(path):
    pins = defaultdict(float)
    internal = defaultdict(float)
    pin = None
    for line in open(path):
        if not line.startswith("power:"):
            continue
        words = line.split()
        if words[1] == "internal" and words[2] in ("input", "output"):
            pin = unescape(words[3])
            kind = words[2]
            continue
        if words[1] in ("internal", "switching", "leakage", "find"):
            pin = None
            continue
        if pin is None or words[1] == "when":
            continue
        words = words[:-2] if words[-2:] == ["no", "pg_pin"] else words[:-1]
        watts = float(words[-1])
        internal[pin.rsplit("/", 1)[0]] += watts
        if kind == "input":
            pins[pin] += watts
    if not pins:
        raise CheckError(f"{path} holds no input pin power")
    return pins, internal


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off output folder of one grade")
    parser.add_argument("--limits", required=True, help="the grade's limits, for the SRAMs' added power")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--trace", required=True, help="scripts/power_trace.tcl's trace")
    parser.add_argument("--slack", help="scripts/slack_by_vt.tcl's table, for the Vt candidates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.signoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    instances = read_instances(folder / "power/instances.tsv")
    groups = read_groups(folder / "power/clocks.log")
    activity = read_activity(folder / "activity/activity.tcl")
    pin_power, traced = read_trace(args.trace)
    figures = json.loads((folder / "report.json").read_text())["figures"]
    with open(args.limits, "rb") as limits:
        added = tomllib.load(limits).get("power", {}).get("macro_mw", {})

    # The trace must give the sign-off's internal power, since it shares its activity and views.
    signed = sum(row["internal"] for row in instances.values())
    if abs(sum(traced.values()) - signed) > 0.005 * signed:
        raise CheckError(f"the trace gives {mw(sum(traced.values()))} mW of internal power, the sign-off {mw(signed)} mW")
    print(f"TRACE internal {mw(sum(traced.values()))} mW, sign-off {mw(signed)} mW")

    cells, outputs, sinks, port_nets = read_layout(args.def_path, kit_lefs(args.lef))
    if set(cells) != set(instances):
        raise CheckError("the DEF and the sign-off's power table name different instances")
    clock_group = {name for name, group in groups.items() if group == "clock"}
    unit_shares = shares(cells, outputs, sinks, clock_group)

    # CLASSES OF THE SIGN-OFF
    # The sign-off's groups: clock (outputs that carry a clock), sequential, macro, and the rest
    # combinational. Each SRAM also carries its full-rate power from the limits.
    def group_of(name):
        if instances[name]["cell"] in SRAM_KINDS:
            return "macro"
        return groups.get(name, "combinational")

    totals = Counter()
    for name, row in instances.items():
        totals[group_of(name)] += row["total"]
    for name, row in instances.items():
        if row["cell"] in SRAM_KINDS:
            totals["macro"] += added[row["cell"]] / 1e3
    power = sum(totals.values())
    for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        if abs(totals[group] * 1e3 - figures[key]) > 0.01:
            raise CheckError(f"{group} {totals[group] * 1e3:.3f} mW against the sign-off's {figures[key]:.3f} mW")
    if abs(power * 1e3 - figures["power_mw"]) > 0.01:
        raise CheckError(f"total {power * 1e3:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW")
    print(f"TOTAL {mw(power)} mW (sign-off {figures['power_mw']:.3f}): clock {mw(totals['clock'])}, "
          f"sequential {mw(totals['sequential'])}, combinational {mw(totals['combinational'])}, macro {mw(totals['macro'])}")

    # CLOCK CYCLES OF THE WORKLOAD
    clock_density, _ = activity["clk_ch"]
    cycles = clock_density / 2 * figures["workload_ns"] * 1e-9
    print(f"WORKLOAD {figures['workload_ns']:.1f} ns, clk_ch {2e9 / clock_density:.4f} ns, {cycles:.0f} cycles")

    # SRAMS
    # The clock pin's share of each SRAM's internal power is what the other pins leave, since the
    # trace rounds the clock pin's large figure.
    sram_clock_pins = {}
    for name, row in instances.items():
        if row["cell"] in SRAM_KINDS:
            sram_clock_pins[name] = row["internal"] - sum(
                watts for pin, watts in pin_power.items() if pin.startswith(name + "/") and pin != f"{name}/clk")
    with open(out / "srams.tsv", "w") as table:
        table.write("instance\tcontents\tce_in_duty_pct\taccess_cycles\tclock_pin_mw\tother_pins_uw\t"
                    "switching_uw\tleakage_uw\tliberty_mw\tfull_rate_mw\ttotal_mw\n")
        for name in sorted(name for name, row in instances.items() if row["cell"] in SRAM_KINDS):
            row = instances[name]
            _, duty = activity[f"{name}.ce_in"]
            clock_pin = sram_clock_pins[name]
            other = row["internal"] - clock_pin
            extra = added[row["cell"]] / 1e3
            values = [name, SRAM_KINDS[row["cell"]], f"{100 * duty:.3f}", f"{duty * cycles:.0f}", mw(clock_pin),
                      f"{other * 1e6:.3f}", f"{row['switching'] * 1e6:.3f}", f"{row['leakage'] * 1e6:.1f}", mw(row["total"]),
                      mw(extra), mw(row["total"] + extra)]
            table.write("\t".join(values) + "\n")
            print("SRAM " + " ".join(values))

    # REGISTERS, CLOCK NETWORK AND LOGIC BY UNIT
    # Register power is split into the internal power of the clock pin and the rest. Clock pins
    # are CLK on the flops and the clock gates.
    parts = defaultdict(Counter)
    for name, row in instances.items():
        group = group_of(name)
        if group == "macro":
            continue
        for unit, weight in unit_shares[name].items():
            if group == "sequential":
                clock_pin = pin_power.get(f"{name}/CLK", 0.0)
                parts[unit]["register clock pins"] += weight * clock_pin
                parts[unit]["registers, other"] += weight * (row["total"] - clock_pin)
            elif group == "clock":
                kind = "clock gates" if row["cell"].startswith("ICG") else "clock buffers and inverters"
                parts[unit][kind] += weight * row["total"]
            else:
                parts[unit]["logic"] += weight * row["total"]
    columns = ["registers, other", "register clock pins", "clock gates", "clock buffers and inverters", "logic"]
    with open(out / "units.tsv", "w") as table:
        table.write("unit\t" + "\t".join(column.replace(", ", "_").replace(" ", "_") + "_mw" for column in columns) + "\ttotal_mw\n")
        for unit in sorted(parts, key=lambda unit: -sum(parts[unit].values())):
            values = [parts[unit][column] for column in columns]
            table.write("\t".join([unit] + [mw(value) for value in values] + [mw(sum(values))]) + "\n")
    column_totals = {column: sum(parts[unit][column] for unit in parts) for column in columns}
    print("CLASSES " + ", ".join(f"{column} {mw(value)}" for column, value in column_totals.items()))

    # CLOCK TREES
    # From each clock port through the cells of the sign-off's clock group (buffers, inverters
    # and gates) to the clock pins of the registers and SRAMs.
    for port in ("clk_ch", "clk_svc", "clk_ring"):
        tree = Counter()
        seen = set()
        front = [port_nets[port]]
        while front:
            net = front.pop()
            for inst, pin in sinks.get(net, []):
                if inst == "PIN" or (inst, pin) in seen:
                    continue
                seen.add((inst, pin))
                if inst in clock_group:
                    kind = "gates" if cells[inst].startswith("ICG") else "buffers"
                    tree[kind] += 1
                    tree[kind + " mw"] += instances[inst]["total"] * 1e3
                    front.extend(outputs.get(inst, []))
                elif inst in sram_clock_pins and pin == "clk":
                    tree["srams"] += 1
                    tree["srams mw"] += sram_clock_pins[inst] * 1e3
                elif pin == "CLK":
                    tree["registers"] += 1
                    tree["registers mw"] += pin_power.get(f"{inst}/CLK", 0.0) * 1e3
        print(f"CLOCK {port} " + " ".join(f"{kind} {tree[kind]} {tree[kind + ' mw']:.3f} mW"
                                          for kind in ("buffers", "gates", "registers", "srams")))

    # CLOCK GATES
    # The registers behind each gate, found through the clock buffers and inverters below it, and
    # the duty of its enable in the workload.
    with open(out / "clock_gates.tsv", "w") as table:
        table.write("gate\tunit\tregisters\tenable_duty_pct\tgate_uw\tregister_clock_pins_uw\n")
        for name in sorted(name for name, master in cells.items() if master.startswith("ICG")):
            registers = []
            front = list(outputs.get(name, []))
            while front:
                net = front.pop()
                for inst, pin in sinks.get(net, []):
                    if inst == "PIN":
                        continue
                    if groups.get(inst) == "clock":
                        front.extend(outputs.get(inst, []))
                    elif pin == "CLK":
                        registers.append(inst)
            _, duty = activity.get(f"{name}.ENA", (0.0, float("nan")))
            clock_pins = sum(pin_power.get(f"{register}/CLK", 0.0) for register in registers)
            unit = next(iter(unit_shares[name]))
            values = [name, unit, str(len(registers)), f"{100 * duty:.2f}", f"{instances[name]['total'] * 1e6:.2f}",
                      f"{clock_pins * 1e6:.1f}"]
            table.write("\t".join(values) + "\n")

    # LEAKAGE BY VT AND UNIT
    leakage = defaultdict(Counter)
    counts = Counter()
    for name, row in instances.items():
        match = VT_SUFFIX.search(row["cell"])
        if row["cell"] in SRAM_KINDS:
            vt = "SRAM"
        elif match and not PHYSICAL.match(row["cell"]):
            vt = VT_NAMES[match.group(1)]
        else:
            continue
        counts[vt] += 1
        for unit, weight in unit_shares[name].items():
            leakage[unit][vt] += weight * row["leakage"]
    with open(out / "leakage.tsv", "w") as table:
        table.write("unit\tRVT_uw\tLVT_uw\tSLVT_uw\tSRAM_uw\ttotal_uw\n")
        for unit in sorted(leakage, key=lambda unit: -sum(leakage[unit].values())):
            values = [leakage[unit][vt] for vt in ("RVT", "LVT", "SLVT", "SRAM")]
            table.write("\t".join([unit] + [f"{value * 1e6:.2f}" for value in values] + [f"{sum(values) * 1e6:.2f}"]) + "\n")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"LEAKAGE {vt} cells {counts[vt]} uw {sum(leakage[unit][vt] for unit in leakage) * 1e6:.2f}")

    # VT CANDIDATES
    # LVT and SLVT cells whose worst setup slack over all pins is above the hand-off margin. The
    # clock tree and its gates stay SLVT, and the spare cells keep their flavours, so neither counts.
    if args.slack:
        slacks = {}
        with open(args.slack) as table:
            table.readline()
            for line in table:
                words = line.rstrip("\n").split("\t")
                if words[0] == "end":
                    if int(words[1]) != len(slacks):
                        raise CheckError(f"{args.slack} ends at {len(slacks)} rows, not {words[1]}")
                    break
                slacks[words[0]] = float("inf") if words[2] == "INF" else float(words[2])
            else:
                raise CheckError(f"{args.slack} is cut short")
        found = defaultdict(Counter)
        with open(out / "vt_candidates.tsv", "w") as table:
            table.write("instance\tmaster\tvt\tslack_ps\tleakage_uw\n")
            for name, slack in slacks.items():
                row = instances[name]
                match = VT_SUFFIX.search(row["cell"])
                if not match or VT_NAMES[match.group(1)] == "RVT":
                    continue
                vt = VT_NAMES[match.group(1)]
                if group_of(name) == "clock" or name.startswith("spare_g"):
                    kind = "kept"
                elif slack == float("inf"):
                    kind = "untimed"
                elif slack > HANDOFF_MARGIN_PS:
                    kind = "above"
                else:
                    kind = "below"
                found[vt][f"{kind} cells"] += 1
                found[vt][f"{kind} uw"] += row["leakage"] * 1e6
                if kind in ("above", "untimed"):
                    band = next(band for band in SLACK_BANDS if slack > band[0])
                    found[vt][f"{band} cells"] += 1
                    found[vt][f"{band} uw"] += row["leakage"] * 1e6
                    table.write(f"{name}\t{row['cell']}\t{vt}\t{slack:.1f}\t{row['leakage'] * 1e6:.3f}\n")
        for vt in ("SLVT", "LVT"):
            print(f"CANDIDATES {vt} " + " ".join(
                f"{kind} {found[vt][kind + ' cells']} cells {found[vt][kind + ' uw']:.2f} uw"
                for kind in ("above", "untimed", "below", "kept")))
            for band in SLACK_BANDS:
                print(f"BAND {vt} {band[0]:g} to {band[1]:g} ps {found[vt][f'{band} cells']} cells "
                      f"{found[vt][f'{band} uw']:.2f} uw")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
