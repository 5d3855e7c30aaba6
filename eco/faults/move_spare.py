#!/usr/bin/env python3
# Deliberate test bug: one spare cell of the layout after the ECO moves by one site, which a metal-only
# change may not do.
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"(-\s+(spare_\d+_or2x2)\s+\S+\s+\+\s+(?:FIRM|FIXED)\s+\(\s*)(\d+)(\s+\d+\s*\))", text)
if not match:
    sys.exit(f"no placed spare OR2 in {path}")
text = text[:match.start(3)] + str(int(match.group(3)) + 54) + text[match.end(3):]
open(path, "w").write(text)
print(f"moved {match.group(2)} by one site in {path}")
