#!/usr/bin/env python3
# ============================================================================
# used_spare.py  1.2 layout with one spare flop used but not stitched
# ============================================================================
# The D pin of spare_c00_flop_1 leaves its tie net for a signal net, as a
# fix would connect it, while SI and SE stay tied and the flop stays off the
# chains. The floorplan check must then fail on that flop.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
nets = text[start:end]

pin = "( spare_c00_flop_1 D )"
if nets.count(pin) != 1:
    sys.exit(f"used_spare: {pin} found {nets.count(pin)} times")
nets = nets.replace(pin, "", 1)

# The first two-pin signal net that no spare uses takes the D pin.
for match in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \)){2}) \+ USE SIGNAL", nets, re.M):
    if not match.group(1).startswith("spare_"):
        nets = nets[:match.end(2)] + " " + pin + nets[match.end(2):]
        print(f"used_spare: D of spare_c00_flop_1 moved to net {match.group(1)}")
        break
else:
    sys.exit("used_spare: no two-pin signal net found")

open(target, "w").write(text[:start] + nets + text[end:])
