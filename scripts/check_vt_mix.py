#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

from layout_files import CheckError, kit_lefs, read_lef, section

SLVT_LIMIT = 32.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
# Taps, fill and decap cells are physical only, so they are not counted as cells.
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


# LEAKAGE
# The mean over a cell's states of its leakage from VDD, in the TT views, as the power check
# reads the design at TT. The views give it in pW.
LEAKAGE_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def read_leakage(folder):
    leakage = {}
    files = [path for group in LEAKAGE_GROUPS for vt in ("RVT", "LVT", "SLVT")
             for path in Path(folder).glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")]
    if len(files) != len(LEAKAGE_GROUPS) * 3:
        raise CheckError(f"{len(files)} TT views in {folder}, not {len(LEAKAGE_GROUPS) * 3}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        if 'leakage_power_unit : "1pW"' not in text:
            raise CheckError(f"{path}: leakage is not in pW")
        for cell, body in re.findall(r"\n\s*cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
            values = [float(value) for value, pin in
                      re.findall(r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);.*?related_pg_pin : (\w+);", body, re.S)
                      if pin == "VDD"]
            if values:
                leakage[cell] = sum(values) / len(values)
    return leakage


def read_components(path):
    text = open(path).read()
    return [(words[1], words[2]) for words in section(text, "COMPONENTS", 3, path)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM views, for leakage at TT")
    args = parser.parse_args()

    leakage = read_leakage(args.liberty)

    masters, _ = read_lef(kit_lefs(args.lef))
    classes = {name: (master["class"], master["subclass"]) for name, master in masters.items() if master["class"]}
    components = read_components(args.def_path)

    # COUNT
    cells = Counter()
    leakage_pw = Counter()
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
        if master not in leakage:
            raise CheckError(f"{name} is a {master}, which no TT view holds")
        leakage_pw[VT_NAMES[vt.group(1)]] += leakage[master]

    total = sum(cells.values())
    if total == 0:
        raise CheckError("no standard cells in the DEF")
    slvt_pct = 100.0 * cells["SLVT"] / total

    # REPORT
    print(f"{total} cells counted in {args.def_path}, left out: " +
          (", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "nothing"))
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:5} {cells[vt]:7} {100.0 * cells[vt] / total:6.2f}%  leakage at TT {leakage_pw[vt] / 1e6:8.3f} uW")
    print(f"FIGURE lvt_cell_pct {100.0 * cells['LVT'] / total:.2f}")
    print(f"FIGURE slvt_cells {cells['SLVT']}")
    print(f"FIGURE slvt_cell_pct {slvt_pct:.2f}")
    print(f"FIGURE leakage_tt_uw {sum(leakage_pw.values()) / 1e6:.3f}")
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
