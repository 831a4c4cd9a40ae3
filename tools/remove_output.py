#!/usr/bin/env python3
# ============================================================================
# remove_output.py  Netlist copy with one output port made a wire
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: remove_output.py NETLIST PORT COPY")
source, port, copy = sys.argv[1:]

with open(source) as netlist:
    text = netlist.read()

# Header
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declaration
declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
if count != 1:
    sys.exit(f"{source}: {count} declarations of output {port}")

with open(copy, "w") as netlist:
    netlist.write(text)
