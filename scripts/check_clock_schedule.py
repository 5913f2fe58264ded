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
    args = parser.parse_args()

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
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    if args.csv:
        write_reached(args.csv, schedule, reached)
    print("PASS: clk_ch insertion, skew and schedule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
