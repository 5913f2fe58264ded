#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_files import CheckError
from view_files import exempt_checks, read_commands, read_port_table, slack

CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")

# The hold margin that the top keeps at the block's pins, as the block's own repair does.
# A view that reads more slack than flat timing by more than that hides a miss.
OPTIMISM_BOUND_PS = 5.0

CLASSES = [
    ("afe", r"afe_"),
    ("fmt", r"fmt_"),
    ("ring", r"ring_"),
    ("svc", r"svc_"),
    ("scan", r"scan_"),
    ("reset", r"rst_"),
]


def port_class(port, rows):
    if any(check == "clock" for (name, check) in rows if name == port):
        return "clock"
    for name, pattern in CLASSES:
        if re.match(pattern, port):
            return name
    return None


# ONE CORNER
# The two tables must hold the same ports, directions and checks. Each check gives a slack
# on both sides, except where the constraints remove it, and then both sides must say so.
def compare_corner(corner, flat, top, exempt, failures, differences, removed):
    for key in sorted(set(flat) | set(top)):
        port, check = key
        side = "flat timing" if key not in flat else "the view" if key not in top else None
        if side:
            failures.append(f"{corner}: {port} {check} is missing in {side}")
            continue
        (flat_direction, flat_value), (top_direction, top_value) = flat[key], top[key]
        if flat_direction != top_direction:
            failures.append(f"{corner}: {port} is {flat_direction} in flat timing and {top_direction} in the view")
            continue
        kind = port_class(port, flat)
        if kind is None:
            failures.append(f"{corner}: {port} belongs to no port class")
            continue
        if check == "clock":
            flat_clock, top_clock = flat_value.split(), top_value.split()
            if flat_clock[0] != top_clock[0] or float(flat_clock[1]) != float(top_clock[1]):
                failures.append(f"{corner}: clock {port} is {flat_value} in flat timing and {top_value} in the view")
            else:
                removed.setdefault((port, f"clock {flat_clock[0]}"), set()).add((corner, check))
            continue
        expected = exempt.get(port, {}).get(check)
        if expected:
            if flat_value != expected or top_value != expected:
                failures.append(f"{corner}: {port} {check} should be {expected} on both sides, "
                                f"flat {flat_value}, view {top_value}")
            else:
                removed.setdefault((port, expected), set()).add((corner, check))
            continue
        flat_slack, top_slack = slack(flat_value), slack(top_value)
        if flat_slack is None or top_slack is None:
            failures.append(f"{corner}: {port} {check} has no slack, flat {flat_value}, view {top_value}")
            continue
        difference = top_slack - flat_slack
        differences.setdefault((kind, flat_direction, corner, check), []).append((difference, port))
        if difference > OPTIMISM_BOUND_PS:
            failures.append(f"{corner}: {port} {check} view {top_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                            f"optimistic by {difference:.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True, help="the written functional constraints")
    parser.add_argument("--folder", required=True, help="folder of flat_CORNER.tsv and top_CORNER.tsv")
    args = parser.parse_args()

    failures = []
    differences = {}
    removed = {}
    tables = {}
    try:
        exempt = exempt_checks(read_commands(args.constraints))
        for corner in CORNERS:
            for side in ("flat", "top"):
                path = os.path.join(args.folder, f"{side}_{corner}.tsv")
                if not os.path.exists(path):
                    raise CheckError(f"{path} is missing, the {corner} session did not run")
                tables[side, corner] = read_port_table(path)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    for corner in CORNERS:
        compare_corner(corner, tables["flat", corner], tables["top", corner], exempt, failures, differences, removed)
    ports = {corner: {port for port, _ in tables["flat", corner]} for corner in CORNERS}
    if ports["ss"] != ports["ff"]:
        failures.append(f"the corners time different ports: {sorted(ports['ss'] ^ ports['ff'])[:5]}")

    # LARGEST DIFFERENCE PER CLASS
    print(f"{'class':6} {'side':7} {'ports':>5} {'corner':6} {'check':6} {'view less flat, ps':>20}  largest at")
    for kind, _ in CLASSES:
        for direction in ("input", "output"):
            for corner in CORNERS:
                for check in CHECKS:
                    entries = differences.get((kind, direction, corner, check))
                    if not entries:
                        continue
                    low, high = min(entries), max(entries)
                    largest = high if abs(high[0]) >= abs(low[0]) else low
                    print(f"{kind:6} {direction:7} {len(entries):5} {corner:6} {check:6} "
                          f"{low[0]:+9.2f} to {high[0]:+7.2f}  {largest[1]} ({largest[0]:+.2f})")
    for (port, value), seen in sorted(removed.items()):
        checks = sorted({check for _, check in seen})
        corners = " and ".join(sorted({corner.upper() for corner, _ in seen}, reverse=True))
        if checks == ["clock"]:
            print(f"{port}: {value} with the same period on both sides at {corners}")
        else:
            print(f"{port} {' and '.join(checks)}: {value} on both sides at {corners}, as the constraints remove the check")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    count = len(ports["ss"])
    print(f"PASS: {count} ports at SS and FF, no view optimistic by more than {OPTIMISM_BOUND_PS:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
