"""Copy of a routed netlist for the equivalence check.

--remove-port makes a port of the top module an internal wire, and --connect
gives an instance's pin the net that the RTL gives it.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
parser.add_argument("--connect", action="append", nargs=3, default=[], metavar=("INSTANCE", "PIN", "NET"))
args = parser.parse_args()
text = open(args.source).read()

for port in args.remove_port:
    header = re.search(r"module\s+\S+?\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"netlist_copy: {port} is not a port of the top module")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port}")

for instance, pin, net in args.connect:
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if start is None:
        sys.exit(f"netlist_copy: no instance {instance}")
    end = text.index(");", start.end())
    body = text[start.end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\((\{[^}]*\}|[^()]*)\)")
    body, count = connection.subn(f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"netlist_copy: {instance} has no pin {pin}")
    text = text[:start.end()] + body + text[end:]

open(args.target, "w").write(text)
