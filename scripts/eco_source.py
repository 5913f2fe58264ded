#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "constraints", "design.json"]


def rebase(path, copy, final):
    # Paths inside the copy move with it; the rest stay with the project.
    if (copy / path).exists():
        return str(final / path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="folder of the ECO, such as eco/gap_count")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    eco = Path(args.eco)
    final = Path(args.out)
    copy = final.with_name(final.name + ".new")
    patches = sorted(eco.glob("*.patch"))
    if not patches:
        sys.exit(f"FAIL: {eco} holds no patch")

    # COPY
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            shutil.copy2(source, copy / name)

    # PATCHES
    # No fuzz, so that a patch written for other sources fails instead of landing elsewhere.
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(copy),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"FAIL: {patch} does not apply")
        leftovers = list(copy.rglob("*.rej")) + list(copy.rglob("*.orig"))
        if leftovers:
            sys.exit(f"FAIL: {patch} left {leftovers[0]}")

    # DESIGN FILE
    # The bench runs from the project's root, so the copy's cases are named by a plusarg.
    design_file = copy / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [rebase(name, copy, final) for name in design["files"]]
    design["inc"] = [rebase(name, copy, final) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [rebase(name, copy, final) for name in bench["files"]]
    bench["inc"] = [rebase(name, copy, final) for name in bench["inc"]]
    bench["data"] = [rebase(name, copy, final) for name in bench["data"]]
    case_dir = final / "tests" / "cases"
    bench["plusargs"] = [f"{entry} +case_dir={case_dir}" for entry in bench["plusargs"]]
    design["model"] = rebase(design["model"], copy, final)
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    # The finished copy takes the old one's place in one step.
    if final.exists():
        shutil.rmtree(final)
    copy.rename(final)

    print(f"patched copy in {final}: {', '.join(patch.name for patch in patches)}")


if __name__ == "__main__":
    main()
