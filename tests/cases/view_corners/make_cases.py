#!/usr/bin/env python3
"""Writes damaged copies of a level's fast timing view for
tests/cases/view_corners/run.sh: make_cases.py FF.lib OUT. Each case is a
whole FF view of its own in OUT:
  fast_is_slow.lib   the slow view in the fast view's place (given as SS.lib
                     beside FF.lib), as a view written with both corners
                     loaded would read
  one_arc_slow.lib   the first clock-to-output table of the fast view made
                     1.5 times slower, all else the fast view's
  arc_renamed.lib    the first clock-to-output arc of the fast view given
                     another timing type, so that its arc is missing
  truncated.lib      the fast view cut in half"""
import os
import re
import shutil
import sys

fast_path, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
slow_path = fast_path.replace("_FF.lib", "_SS.lib")
if slow_path == fast_path or not os.path.exists(slow_path):
    sys.exit(f"make_cases: no slow view beside {fast_path}")
with open(fast_path) as handle:
    fast = handle.read()

shutil.copyfile(slow_path, os.path.join(out, "fast_is_slow.lib"))

arc = re.search(r"timing_type\s*:\s*rising_edge\s*;", fast)
if not arc:
    sys.exit("make_cases: no clock-to-output arc in the fast view")
table = re.compile(r"(cell_rise\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)", re.S).search(fast, arc.end())
if not table:
    sys.exit("make_cases: no cell_rise table after the first clock-to-output arc")
slower = re.sub(r"\d*\.?\d+", lambda number: f"{float(number.group(0)) * 1.5:g}", table.group(2))
with open(os.path.join(out, "one_arc_slow.lib"), "w") as handle:
    handle.write(fast[:table.start(2)] + slower + fast[table.end(2):])

with open(os.path.join(out, "arc_renamed.lib"), "w") as handle:
    handle.write(fast[:arc.start()] + "timing_type : falling_edge ;" + fast[arc.end():])

with open(os.path.join(out, "truncated.lib"), "w") as handle:
    handle.write(fast[:len(fast) // 2])
