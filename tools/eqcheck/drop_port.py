"""Take an output port off the top module of a Verilog netlist, keeping its net as a wire."""
import re
import sys

port, path = sys.argv[1], sys.argv[2]
text = open(path).read()

# Drop the port from the module header
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{path}: no port {port} in the module header")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

# Turn the output declaration into a wire, once
declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*$", re.M)
if not declaration.search(text):
    sys.exit(f"{path}: no output declaration of {port}")
wire = re.compile(r"^\s*wire\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*$", re.M)
if wire.search(text):
    text = declaration.sub("", text, count=1)
else:
    text = declaration.sub(lambda match: f"  wire {match.group(1) or ''}{port};", text, count=1)

open(path, "w").write(text)
print(f"Dropped output {port} from {path}")
