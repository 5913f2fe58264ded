#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import CheckError
from view_files import read_commands

HEADER = ["port", "clock_port", "clock_pin", "slew_ps", "early_rise_ps"]
GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = r"\b{}\s*:\s*\"?([^\";\s]+)\"?\s*;"
TABLE = re.compile(r"(rise|fall)_constraint$")
CHECK = re.compile(r"(setup|recovery)_rising$")
FROM_PORTS = re.compile(r"-from \[get_ports \{?([^\]}]+)\}?\]")


# CLOCK ARRIVALS
# For each port, clock port and slew of that clock port, the early arrival at the registers.
# Where a port reaches several registers of one clock, the latest of their arrivals is taken,
# which is exact for one register and pessimistic for more.
def read_arrivals(path):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: no header")
    if not lines[-1].startswith("end\t") or int(lines[-1].split("\t")[1]) != len(lines) - 2:
        raise CheckError(f"{path}: cut short")
    arrivals = {}
    slews = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        port, clock_port, clock_pin = fields[:3]
        try:
            slew, arrival = float(fields[3]), float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: a value is missing or not a number in {line!r}")
        slews.setdefault((port, clock_port, clock_pin), set()).add(slew)
        entry = arrivals.setdefault(port, {}).setdefault(clock_port, {})
        entry[slew] = max(entry.get(slew, arrival), arrival)
    if not arrivals:
        raise CheckError(f"{path}: no reset end point")
    if len({frozenset(values) for values in slews.values()}) != 1:
        raise CheckError(f"{path}: the clock pins were not measured at the same slews")
    return arrivals


# LIBERTY GROUPS
# Each group as its kind, argument, and the span of its body, found by counting braces outside
# strings and comments
def groups(text, start, end):
    found = []
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise CheckError(f"group {match.group(1)} at offset {match.start()} is not closed")
            if text.startswith("/*", index):
                index = text.index("*/", index) + 2
                continue
            character = text[index]
            if character == '"':
                index = text.index('"', index + 1)
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


# Ports under a bound that ignores clock latency, in any order of the options
def latency_free_ports(path):
    ports = set()
    for command in read_commands(path):
        words = command.split()
        match = FROM_PORTS.search(command)
        if words[0] == "set_max_delay" and "-ignore_clock_latency" in words and match:
            ports.update(match.group(1).split())
    return ports


def attribute(text, name):
    match = re.search(ATTRIBUTE.format(name), text)
    return match.group(1) if match else None


def numbers(text, name):
    match = re.search(rf"\b{name}\s*\(\s*\"([^\"]*)\"\s*\)", text)
    if not match:
        return None
    try:
        return [float(value) for value in match.group(1).split(",")]
    except ValueError:
        raise CheckError(f"unparsed {name}: {match.group(1)!r}")


def templates(text, library):
    found = {}
    for kind, name, start, end in groups(text, *library):
        if kind == "lu_table_template":
            body = text[start:end]
            variables = {int(axis): value for axis, value in re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)}
            found[name] = (variables, {axis: numbers(body, f"index_{axis}") for axis in variables})
    return found


def value_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# ONE CONSTRAINT TABLE
# The arrival at each of the table's clock slews is added along the axis of that slew.
def correct_table(text, start, end, template, table_templates, arrivals, where):
    body = text[start:end]
    if template not in table_templates:
        raise CheckError(f"{where}: unknown template {template}")
    variables, indices = table_templates[template]
    axes = [axis for axis, variable in variables.items() if variable == "related_pin_transition"]
    if len(axes) != 1 or sorted(variables) not in ([1], [1, 2]):
        raise CheckError(f"{where}: template {template} is not indexed once by the clock pin's slew")
    indices = {axis: numbers(body, f"index_{axis}") or indices[axis] for axis in variables}
    if any(index is None for index in indices.values()):
        raise CheckError(f"{where}: template {template} lacks an index")

    values = re.search(r"\bvalues\s*\(((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+)\)\s*;", body)
    if not values:
        raise CheckError(f"{where}: no values")
    try:
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    except ValueError:
        raise CheckError(f"{where}: unparsed values")
    shape = [len(indices[1]), len(indices[2])] if len(variables) == 2 else [1, len(indices[1])]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise CheckError(f"{where}: values are not {shape[0]} by {shape[1]}")

    added = []
    for slew in indices[axes[0]]:
        if slew not in arrivals:
            raise CheckError(f"{where}: no clock arrival measured at a slew of {slew} ps")
        added.append(arrivals[slew])
    for row_number, row in enumerate(rows):
        for column, _ in enumerate(row):
            row[column] += added[row_number if len(variables) == 2 and axes[0] == 1 else column]
    lines = ",\\\n ".join('"' + ",".join(value_text(value) for value in row) + '"' for row in rows)
    replacement = f"values({lines});"
    return (start + values.start(), start + values.end(), replacement), (min(added), max(added))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="timing view as the model writer wrote it")
    parser.add_argument("--arrivals", required=True, help="clock arrivals at the reset end points, same session")
    parser.add_argument("--constraints", required=True, help="constraints that the view was written from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        bounded = latency_free_ports(args.constraints)
        if bounded != set(arrivals):
            raise CheckError(f"ports bounded with clock latency ignored {sorted(bounded)}, "
                             f"measured {sorted(arrivals)}")
        with open(args.model) as source:
            text = source.read()
        libraries = [group for group in groups(text, 0, len(text)) if group[0] == "library"]
        if len(libraries) != 1:
            raise CheckError(f"{args.model}: {len(libraries)} library groups")
        library = libraries[0][2:]
        table_templates = templates(text, library)
        cells = [group for group in groups(text, *library) if group[0] == "cell"]
        if len(cells) != 1:
            raise CheckError(f"{args.model}: {len(cells)} cells")
        pins = {name: (start, end) for kind, name, start, end in groups(text, *cells[0][2:]) if kind == "pin"}

        edits = []
        report = []
        for port, by_clock in sorted(arrivals.items()):
            if port not in pins:
                raise CheckError(f"{args.model}: no pin {port}")
            corrected = set()
            for kind, _, start, end in groups(text, *pins[port]):
                if kind != "timing":
                    continue
                body = text[start:end]
                related = attribute(body, "related_pin")
                check = attribute(body, "timing_type")
                where = f"{port} {check} arc to {related}"
                if related not in by_clock:
                    raise CheckError(f"{where}: no clock arrival measured for {related}")
                if not CHECK.match(check or ""):
                    raise CheckError(f"{where}: only setup and recovery arcs on the rising edge are corrected")
                tables = groups(text, start, end)
                if not tables:
                    raise CheckError(f"{where}: no constraint table")
                for table, template, table_start, table_end in tables:
                    if not TABLE.match(table):
                        raise CheckError(f"{where}: unexpected group {table}")
                    edit, (low, high) = correct_table(text, table_start, table_end, template, table_templates,
                                                      by_clock[related], f"{where}, {table}")
                    edits.append(edit)
                    report.append(f"{port}: {check} {table} against {related}, "
                                  f"clock arrival {low:.2f} to {high:.2f} ps added")
                corrected.add(related)
            if corrected != set(by_clock):
                raise CheckError(f"{args.model}: no constraint arc on {port} against "
                                 f"{', '.join(sorted(set(by_clock) - corrected))}")
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as target:
        target.write(text)
    print("\n".join(report))
    print(f"{args.out}: {len(edits)} reset tables corrected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
