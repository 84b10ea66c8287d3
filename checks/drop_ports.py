#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_ports.py : netlist copy with output ports made internal
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Module of the level
start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.module), text, re.M)
if not start:
    sys.exit(f"drop_ports: no module {arguments.module} in {arguments.netlist}")
end = text.index("endmodule", start.end())
header_end = text.index(");", start.end())
header = text[start.end():header_end]
body = text[header_end:end]

for port in arguments.port:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {arguments.module} has no port {port}")
    names.remove(port)
    header = ",\n    ".join(names)

    # The declaration stays, as a wire
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2", body)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {port}")

open(arguments.output, "w").write(text[:start.end()] + header + body + text[end:])
