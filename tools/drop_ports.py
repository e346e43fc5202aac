#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : turn output ports of a netlist into wires
# ============================================================================
"""Usage: drop_ports.py NETLIST TOP OUT PORT..."""

import re
import sys

netlist, top, out, *ports = sys.argv[1:]
text = open(netlist).read()

header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if header is None:
    sys.exit(f"drop_ports: no module {top} in {netlist}")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")

kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Each dropped output stays as a wire, so its drivers remain in place
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: {port} is not declared as an output")

open(out, "w").write(text)
