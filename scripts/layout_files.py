import glob
import os
import re


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def kit_lefs(paths=None):
    found = paths or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    if not found:
        raise CheckError("no LEF found")
    return found


# LEF
# Each macro's size, class, subclass and pin directions, and each site's size
def read_lef(paths):
    masters = {}
    sites = {}
    name = site = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"size": None, "class": None, "subclass": "", "pins": {}}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                    masters[name]["subclass"] = words[2] if len(words) > 3 else ""
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = site = pin = None
    return masters, sites


# DEF SECTIONS
# The statements of one section, each split into words. Every statement must start with a
# dash and hold at least the given number of words, and their count must be the one that
# the section announces.
def section(text, name, min_words=2, path="the DEF"):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    statements = [s.split() for s in match.group(2).split(";") if s.strip()]
    for words in statements:
        if words[0] != "-" or len(words) < min_words:
            raise CheckError(f"unparsed {name} statement: {' '.join(words)[:80]}")
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{name} announces {match.group(1)} and holds {len(statements)}")
    return statements
