import re

from layout_files import CheckError


# SDC COMMANDS
# One string per command, with its continued lines joined
def read_commands(path):
    commands = []
    current = ""
    with open(path) as sdc:
        for line in sdc:
            current += line
            if line.rstrip().endswith("\\"):
                continue
            if current.strip() and not current.lstrip().startswith("#"):
                commands.append(" ".join(current.replace("\\\n", " ").split()))
            current = ""
    if current.strip():
        raise CheckError(f"{path} ends inside a continued command")
    return commands


def port_names(text):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", text)


# CHECKS THAT THE CONSTRAINTS REMOVE
# A port under case analysis has no check at all, and a port under a hold false path has
# no hold check. The result maps each such port to the checks it lacks and their value.
def exempt_checks(commands):
    exempt = {}
    for command in commands:
        words = command.split()
        if words[0] == "set_case_analysis":
            for port in port_names(command):
                exempt[port] = {"setup": f"constant_{words[1]}", "hold": f"constant_{words[1]}"}
        elif words[0] == "set_false_path" and "-hold" in words and "get_cells" not in command \
                and "get_pins" not in command and "-to" not in words:
            for port in port_names(command):
                exempt.setdefault(port, {})["hold"] = "none"
    return exempt


# PORT TABLES
# Rows of port, direction, check and value, closed by a line with the row count
def read_port_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "check", "value"]:
        raise CheckError(f"{path}: no header")
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if end is not None:
            raise CheckError(f"{path}:{number}: line after the end line")
        if fields[0] == "end" and len(fields) == 2:
            end = int(fields[1])
            continue
        if len(fields) != 4 or fields[2] not in ("setup", "hold", "clock"):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        port, direction, check, value = fields
        if (port, check) in rows:
            raise CheckError(f"{path}:{number}: {port} {check} given twice")
        rows[(port, check)] = (direction, value)
    if end is None:
        raise CheckError(f"{path}: no end line, the session stopped early")
    if end != len(rows):
        raise CheckError(f"{path}: {len(rows)} rows read, but the end line says {end}")
    return rows


def slack(value):
    try:
        return float(value)
    except ValueError:
        return None
