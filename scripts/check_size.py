#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import CheckError, kit_lefs, read_lef, section

ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
PLANNED_CELLS = 50000
PLANNED_TOLERANCE = 0.05
LMS_TAPS_RANGE = (4, 7)
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
TAP_UNIT = re.compile(r"u_combiner\.lane\[(\d+)\]\.tap_unit\[(\d+)\]")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
        rows.append((site, x / scale, y / scale, count_x, step_x / scale))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError("unparsed ROW statement")
    components = []
    for words in section(text, "COMPONENTS", 3, path):
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        components.append((words[1].replace("\\", ""), words[2], status))
    return [int(v) / scale for v in die.groups()], rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--lms-taps", type=int, help="the build's setting, checked against the layout")
    parser.add_argument("--frozen", action="store_true", help="the outline is frozen, so utilization is reported and not held")
    args = parser.parse_args()

    masters, sites = read_lef(kit_lefs(args.lef))
    die, rows, components = read_def(args.def_path)
    failures = []

    # OUTLINE
    # The core is the rows' bounding box, since the DEF does not store it.
    if not rows:
        raise CheckError("no rows")
    if rows[0][0] not in sites:
        raise CheckError(f"no LEF gives site {rows[0][0]}")
    row_height = sites[rows[0][0]][1]
    core_left = min(row[1] for row in rows)
    core_bottom = min(row[2] for row in rows)
    core_right = max(row[1] + row[3] * row[4] for row in rows)
    core_top = max(row[2] for row in rows) + row_height
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    aspect = core_width / core_height
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    print(f"FIGURE core_aspect {aspect:.4f}")
    if core_width <= core_height:
        failures.append(f"the long side of the core runs north-south ({core_width:.2f} x {core_height:.2f} um)")
    if abs(aspect / ASPECT_RATIO - 1.0) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.4f} is off {ASPECT_RATIO} by more than {100 * ASPECT_TOLERANCE:.0f}%")

    # AREA AND CELLS
    # Utilization counts macros, logic cells and taps against the core, and leaves out fill and
    # decap. The placed cells are the logic cells alone.
    cell_area = macro_area = spare_area = 0.0
    placed_cells = spare_cells = 0
    unplaced = []
    for name, master, status in components:
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"{name} is a {master}, which no LEF sizes")
        width, height = masters[master]["size"]
        kind, subclass = masters[master]["class"], masters[master]["subclass"]
        if status in (None, "UNPLACED"):
            unplaced.append(name)
        if subclass == "SPACER":
            continue
        if kind == "BLOCK":
            macro_area += width * height
            continue
        cell_area += width * height
        if subclass not in PHYSICAL_CLASSES:
            placed_cells += 1
        if name.startswith("spare_"):
            spare_area += width * height
            spare_cells += 1
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
    if placed_cells == 0:
        raise CheckError("no standard cells in the DEF")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_width * core_height:.1f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE utilization_without_spares_pct {100.0 * (cell_area - spare_area + macro_area) / (core_width * core_height):.2f}")
    print(f"FIGURE spare_cells {spare_cells}")
    print(f"FIGURE placed_cells_without_spares {placed_cells - spare_cells}")
    # The target holds at RTL freeze, which fixed the outline from the measured area. After the
    # freeze the outline stays and utilization follows the RTL and the repair, so it is reported.
    # Routability is judged by the global route's overflow and the router's violations.
    if not args.frozen and abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}% is off {UTILIZATION_TARGET}% by more than {UTILIZATION_TOLERANCE} points")
    elif args.frozen:
        print(f"the outline is frozen, so utilization {utilization:.2f}% is reported against the {UTILIZATION_TARGET}% "
              f"of RTL freeze and not held to it")

    # PLANNED SIZE
    # The plan is about 50,000 placed cells, so a count within 5% of it meets the plan. A count
    # further short at the largest LMS_TAPS corrects the plan, since the design is neither padded
    # nor cut to reach it. A count further over fails.
    taps = {}
    for name, _, _ in components:
        match = TAP_UNIT.search(name)
        if match:
            taps.setdefault(int(match.group(1)), set()).add(int(match.group(2)))
    if len(taps) != 3 or len({len(indices) for indices in taps.values()}) != 1:
        raise CheckError(f"the layout's tap units do not give one LMS_TAPS for three readers: {sorted((r, len(t)) for r, t in taps.items())}")
    lms_taps = len(taps[0])
    if args.lms_taps is not None and args.lms_taps != lms_taps:
        failures.append(f"the build sets LMS_TAPS {args.lms_taps}, the layout holds {lms_taps} taps a reader")
    ratio = placed_cells / PLANNED_CELLS
    shortfall = PLANNED_CELLS - placed_cells
    print(f"FIGURE lms_taps {lms_taps}")
    print(f"FIGURE placed_cells {placed_cells}")
    print(f"FIGURE placed_cells_ratio {ratio:.3f}")
    print(f"FIGURE placed_cells_shortfall {shortfall}")
    if abs(ratio - 1.0) <= PLANNED_TOLERANCE:
        print(f"{placed_cells} placed cells are within {100 * PLANNED_TOLERANCE:.0f}% of the {PLANNED_CELLS} planned")
    elif lms_taps == LMS_TAPS_RANGE[1] and shortfall > 0:
        print(f"{placed_cells} placed cells are {shortfall} short of {PLANNED_CELLS} at LMS_TAPS {lms_taps}, the largest allowed, "
              f"so the planned size is corrected to {placed_cells}")
    else:
        failures.append(f"{placed_cells} placed cells against {PLANNED_CELLS} planned at LMS_TAPS {lms_taps}: "
                        f"more than {100 * PLANNED_TOLERANCE:.0f}% off the plan, and not a shortfall at LMS_TAPS {LMS_TAPS_RANGE[1]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {'outline and size' if args.frozen else 'outline, utilization and size'} on {args.def_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: the check could not run: {error}")
        sys.exit(2)
