#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import CheckError
from view_files import read_commands

KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
        "set_load", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
        "set_input_delay", "set_output_delay"}
INNER = re.compile(r"\[get_(cells|pins|lib_cells|nets) ")
PORT_DELAY = re.compile(r"^(set_(input|output)_delay) (\S+) (.*) -(min|max) -add_delay "
                        r"-reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])$")


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != "pin\tearly_ps\tlate_ps":
        raise CheckError(f"{path}: no header")
    if not lines[-1].startswith("end\t") or int(lines[-1].split("\t")[1]) != len(lines) - 2:
        raise CheckError(f"{path}: cut short")
    for line in lines[1:-1]:
        pin, early, late = line.split("\t")
        arrivals[pin] = (float(early), float(late))
    return arrivals


# PORT DELAYS FROM THE REFERENCE ARRIVALS
# The top has no reference register, so its arrival is added to the delay. At an input the
# late arrival launches for setup and the early one for hold. At an output the early arrival
# captures for setup and the late one for hold.
def rewrite(command, arrivals):
    match = PORT_DELAY.match(command)
    if not match:
        raise CheckError(f"unparsed port delay: {command[:120]}")
    kind, side, value, clock, bound, pin, ports = match.groups()
    if pin not in arrivals:
        raise CheckError(f"no arrival for the reference pin {pin}")
    early, late = arrivals[pin]
    delay = float(value)
    if side == "input":
        delay += late if bound == "max" else early
    else:
        delay -= early if bound == "max" else late
    return f"{kind} {delay:.4f} {clock} -{bound} -add_delay {ports}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True, help="the written functional constraints")
    parser.add_argument("--arrivals", required=True, help="reference arrivals from flat timing at the same corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        kept = []
        dropped = 0
        for command in read_commands(args.constraints):
            name = command.split()[0]
            if name == "current_design":
                continue
            if name not in KEPT:
                raise CheckError(f"no rule for {command[:120]}")
            if "-reference_pin" in command:
                command = rewrite(command, arrivals)
            elif INNER.search(command):
                # Exceptions and derates on the block's own cells are inside the view.
                if name not in ("set_max_delay", "set_false_path", "set_timing_derate"):
                    raise CheckError(f"names the block's inside: {command[:120]}")
                dropped += 1
                continue
            kept.append(command)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    with open(args.out, "w") as sdc:
        sdc.write("\n".join(kept) + "\n")
    print(f"{args.out}: {len(kept)} commands, {dropped} on the block's cells left out, "
          f"{len(arrivals)} reference arrivals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
