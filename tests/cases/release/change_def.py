#!/usr/bin/env python3
"""deliberate test bug: changes a released layout.

Moves the first placed filler cell of a final DEF one site (54 nm) to the
right, in place, as a rebuilt release that differs from the released one
would. The check of the rebuilt release against its recorded sum must then
fail.

Usage: change_def.py DEF
"""
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
match = re.search(r"(\n    - \S+ FILLER\S* (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(\d+) (\d+ \))", text)
if not match:
    print(f"change def: no filler cell in {path}")
    sys.exit(1)
moved = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}"
with open(path, "w") as handle:
    handle.write(text[:match.start()] + moved + text[match.end():])
print(f"change def: moved one filler cell of {path} by 54 nm")
