#!/usr/bin/env python3
import argparse
import csv
import sys

# The specification's limits for clk_ch
INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
MEAN_TOLERANCE_PS = 15.0
GROUPS = ("ch_core", "ch_io", "ch_sram")
SRAM_COUNT = 9
PORT_GROUPS = ("ch_io", "svc_io", "ring_io")
PORT_TOLERANCE_PS = 15.0


def read_schedule(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    schedule = {}
    for row in rows:
        entry = {
            "offset_ps": float(row["offset_ps"]),
            "skew_target_ps": float(row["skew_target_ps"]),
        }
        if row.get("mean_max_ps"):
            entry["mean_max_ps"] = float(row["mean_max_ps"])
        schedule[row["group"]] = entry
    missing = [group for group in GROUPS if group not in schedule]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return schedule


def read_arrivals(path):
    arrivals = {group: [] for group in GROUPS}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != ["group", "pin", "early_ps", "late_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        end = None
        for number, row in enumerate(reader, start=2):
            if end is not None:
                raise ValueError(f"{path}:{number}: line after the end line")
            if len(row) == 2 and row[0] == "end":
                end = int(row[1])
                continue
            if len(row) != 4 or row[0] not in arrivals:
                raise ValueError(f"{path}:{number}: unreadable line {row}")
            early, late = float(row[2]), float(row[3])
            arrivals[row[0]].append((row[1], early, late))
    count = sum(len(pins) for pins in arrivals.values())
    if end != count:
        raise ValueError(f"{path}: {count} pins read, but the end line says {end}")
    empty = [group for group in GROUPS if not arrivals[group]]
    if empty:
        raise ValueError(f"{path}: no pins in {', '.join(empty)}")
    if len(arrivals["ch_sram"]) != SRAM_COUNT:
        raise ValueError(f"{path}: {len(arrivals['ch_sram'])} SRAM clock pins, not {SRAM_COUNT}")
    return arrivals


def read_port_arrivals(path):
    means = {}
    pins = {group: [] for group in PORT_GROUPS}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        if next(reader, None) != ["group", "pin", "early_ps", "late_ps"]:
            raise ValueError(f"{path}: unexpected header")
        end = None
        for number, row in enumerate(reader, start=2):
            if len(row) == 2 and row[0] == "end":
                end = int(row[1])
                continue
            if end is not None or len(row) != 4 or row[0] not in pins:
                raise ValueError(f"{path}:{number}: unreadable line {row}")
            pins[row[0]].append((float(row[2]) + float(row[3])) / 2)
    if end != sum(len(values) for values in pins.values()):
        raise ValueError(f"{path}: the end line does not match the pins read")
    for group, values in pins.items():
        if not values:
            raise ValueError(f"{path}: no port registers in {group}")
        means[group] = (len(values), sum(values) / len(values))
    return means


def read_port_reference(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    reference = {row["group"]: row for row in rows}
    missing = [group for group in PORT_GROUPS if group not in reference]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return reference


def judge_ports(corner, means, reference):
    failures = []
    for group in PORT_GROUPS:
        count, mean = means[group]
        before = float(reference[group][f"{corner}_mean_ps"])
        print(f"PORTS {corner} {group:8} registers {count:4} mean {mean:6.1f} release 1.3 {before:6.1f} "
              f"difference {mean - before:+5.1f}")
        if int(reference[group]["registers"]) != count:
            failures.append(f"{corner} {group}: {count} port registers, release 1.3 has {reference[group]['registers']}")
        if abs(mean - before) > PORT_TOLERANCE_PS:
            failures.append(f"{corner} {group}: mean arrival {mean:.1f} ps, {mean - before:+.1f} ps from release 1.3's "
                            f"{before:.1f}, over {PORT_TOLERANCE_PS:.0f}")
    return failures


def judge_corner(corner, arrivals, schedule, judge_schedule, reached):
    failures = []
    middle = {group: [(early + late) / 2 for _, early, late in pins] for group, pins in arrivals.items()}
    means = {group: sum(values) / len(values) for group, values in middle.items()}
    reference = means["ch_core"]

    for group in GROUPS:
        pins = arrivals[group]
        latest_pin, _, latest = max(pins, key=lambda pin: pin[2])
        spread = max(middle[group]) - min(middle[group])
        offset = means[group] - reference
        target = schedule[group]
        print(f"CLOCK {corner} {group:8} pins {len(pins):5} mean {means[group]:6.1f} offset {offset:6.1f} "
              f"(schedule {target['offset_ps']:5.0f}) skew {spread:5.1f} (target {target['skew_target_ps']:.0f}) "
              f"insertion {latest:6.1f} at {latest_pin}")
        reached.setdefault(group, {"pins": len(pins)})
        reached[group].update({f"{corner}_mean_ps": means[group], f"{corner}_offset_ps": offset,
                               f"{corner}_skew_ps": spread, f"{corner}_latest_ps": latest})

        if latest > INSERTION_MAX_PS:
            failures.append(f"{corner} {group}: insertion {latest:.1f} ps at {latest_pin}, over {INSERTION_MAX_PS:.0f}")
        if spread > SKEW_MAX_PS:
            failures.append(f"{corner} {group}: skew {spread:.1f} ps, over {SKEW_MAX_PS:.0f}")
        if not judge_schedule:
            continue
        if spread > target["skew_target_ps"]:
            failures.append(f"{corner} {group}: skew {spread:.1f} ps, over the target of {target['skew_target_ps']:.0f}")
        if abs(offset - target["offset_ps"]) > MEAN_TOLERANCE_PS:
            failures.append(f"{corner} {group}: mean offset {offset:.1f} ps, schedule {target['offset_ps']:.0f} "
                            f"within {MEAN_TOLERANCE_PS:.0f}")
        if "mean_max_ps" in target and means[group] > target["mean_max_ps"]:
            failures.append(f"{corner} {group}: mean {means[group]:.1f} ps, over {target['mean_max_ps']:.0f}")
    return failures


def write_reached(path, schedule, reached):
    columns = ["group", "pins", "scheduled_offset_ps"]
    for corner in ("ss", "ff"):
        columns += [f"{corner}_mean_ps", f"{corner}_offset_ps", f"{corner}_skew_ps", f"{corner}_latest_ps"]
    with open(path, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(columns)
        for group in GROUPS:
            row = dict(reached[group], group=group, scheduled_offset_ps=schedule[group]["offset_ps"])
            writer.writerow([row[column] if isinstance(row[column], (str, int)) else f"{row[column]:.1f}"
                             for column in columns])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--slow", required=True, help="arrivals at SS, where the schedule is judged")
    parser.add_argument("--fast", required=True, help="arrivals at FF, where the limits alone are judged")
    parser.add_argument("--csv", help="latency reached per group, written only when every check passes")
    parser.add_argument("--ports", nargs=2, metavar=("SLOW", "FAST"),
                        help="port register arrivals at SS and FF, judged against --port-reference")
    parser.add_argument("--port-reference", help="mean port register arrivals of release 1.3")
    parser.add_argument("--write-port-reference", help="write the means of --ports as a reference file instead")
    args = parser.parse_args()

    if args.write_port_reference:
        try:
            slow, fast = (read_port_arrivals(path) for path in args.ports)
        except (OSError, ValueError, TypeError) as error:
            print(f"FAIL: {error}")
            return 1
        with open(args.write_port_reference, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["group", "registers", "ss_mean_ps", "ff_mean_ps"])
            for group in PORT_GROUPS:
                writer.writerow([group, slow[group][0], f"{slow[group][1]:.1f}", f"{fast[group][1]:.1f}"])
        return 0

    try:
        schedule = read_schedule(args.schedule)
        corners = [("ss", read_arrivals(args.slow), True), ("ff", read_arrivals(args.fast), False)]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    reached = {}
    for corner, arrivals, judge_schedule in corners:
        failures += judge_corner(corner, arrivals, schedule, judge_schedule, reached)
    if args.ports:
        try:
            reference = read_port_reference(args.port_reference)
            port_means = [read_port_arrivals(path) for path in args.ports]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL: {error}")
            return 1
        for corner, means in zip(("ss", "ff"), port_means):
            failures += judge_ports(corner, means, reference)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    if args.csv:
        write_reached(args.csv, schedule, reached)
    print("PASS: clk_ch insertion, skew and schedule" + (", port register arrivals" if args.ports else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
