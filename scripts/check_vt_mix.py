#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 32.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
# Taps, fill and decap cells are physical only, so they are not counted as cells.
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


class CheckError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = (words[1], words[2] if len(words) > 3 else "")
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return classes


def read_components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed component statement: {statement.strip()[:80]}")
        components.append((words[1], words[2]))
    if len(components) != int(match.group(1)):
        raise CheckError(f"COMPONENTS announces {match.group(1)} and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    lef_paths = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    if not lef_paths:
        raise CheckError("no LEF found")
    classes = read_lef_classes(lef_paths)
    components = read_components(args.def_path)

    # COUNT
    cells = Counter()
    skipped = Counter()
    for name, master in components:
        if master not in classes:
            raise CheckError(f"{name} is a {master}, which no LEF holds")
        kind, subclass = classes[master]
        if kind == "BLOCK":
            skipped["macros"] += 1
            continue
        if subclass in PHYSICAL_CLASSES:
            skipped[subclass.lower()] += 1
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            raise CheckError(f"{name} is a {master}, whose threshold voltage the name does not give")
        cells[VT_NAMES[vt.group(1)]] += 1

    total = sum(cells.values())
    if total == 0:
        raise CheckError("no standard cells in the DEF")
    slvt_pct = 100.0 * cells["SLVT"] / total

    # REPORT
    print(f"{total} cells counted in {args.def_path}, left out: " +
          (", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "nothing"))
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        if cells[vt]:
            print(f"{vt:5} {cells[vt]:7} {100.0 * cells[vt] / total:6.2f}%")
    print(f"FIGURE slvt_cells {cells['SLVT']}")
    print(f"FIGURE slvt_cell_pct {slvt_pct:.2f}")
    if slvt_pct > SLVT_LIMIT:
        print(f"FAIL: SLVT is {slvt_pct:.2f}% of cells, over {SLVT_LIMIT}%")
        return 1
    print(f"PASS: SLVT is {slvt_pct:.2f}% of cells, at most {SLVT_LIMIT}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: the check could not run: {error}")
        sys.exit(2)
