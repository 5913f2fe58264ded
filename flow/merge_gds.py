import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND LEF FILES
    # The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere
    # loses its vias with only a warning, so every LEF is given here by its full path.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128")]
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # DESIGN
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # CELL LAYOUTS
    # Each standard cell's abstract from the LEF is replaced by its drawn layout.
    drawn = set()
    for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library = db.Layout()
        library.read(gds)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)
            drawn.add(source.name)
        print(f"merged {gds}")

    # CELLS WITHOUT A LAYOUT
    # The kit ships no GDS for the fakeram macros, so they keep their LEF abstract and are
    # black boxes to the layout checks. Any other LEF macro without a layout is an error.
    # Vias are drawn by the DEF reader itself.
    macros = set()
    for lef in lef_files[1:]:
        with open(lef) as file:
            macros.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    missing = sorted(name for name in used - drawn if not name.startswith("fakeram"))
    abstract = sorted(name for name in used - drawn if name.startswith("fakeram"))
    print(f"cells drawn: {len(used & drawn)}, kept as abstracts: {' '.join(abstract)}")
    if missing:
        print(f"ERROR: no layout for {' '.join(missing)}")
        return 1

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
