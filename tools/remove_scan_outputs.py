import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module oeiras_svd\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

# The RTL ties scan_out low and the chains drive it, so the equivalence checker compares the
# netlist without the port, which becomes a plain wire of the top.
text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("remove_scan_outputs: no output scan_out of 16 bits")
sys.stdout.write(text)
