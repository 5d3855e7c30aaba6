#!/usr/bin/env python3
# Deliberate test bug: one input of a spare gate that the ECO used goes back to its module's tie-low
# net, as if the patch had been wired wrongly.
import re
import sys

path = sys.argv[1]
text = open(path).read()
nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END NETS", text, re.M | re.S)
pin = None
for entry in re.finditer(r"-\s+(eco_\S+)\s+(.*?);", nets.group(1), re.S):
    found = re.search(r"\(\s*(spare_(\d+)_(?:or2x2|nor2x1))\s+([AB])\s*\)", entry.group(2).split("+ ROUTED")[0])
    if found:
        pin = found
        break
if pin is None:
    sys.exit(f"no spare gate input on an ECO net in {path}")
connection = pin.group(0)
start = nets.start(1) + entry.start(2)
body = text[start:nets.start(1) + entry.end(2)].replace(connection, "", 1)
text = text[:start] + body + text[nets.start(1) + entry.end(2):]
tie = re.search(r"(-\s+spare_" + pin.group(2) + r"_low\s)", text)
text = text[:tie.end(1)] + connection + " " + text[tie.end(1):]
open(path, "w").write(text)
print(f"{pin.group(1)}/{pin.group(3)} moved from {entry.group(1)} to spare_{pin.group(2)}_low in {path}")
