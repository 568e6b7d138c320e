#!/usr/bin/env python3
"""Capacitance and leakage that the decap cells add to a final layout.

Usage: decap_added.py TABLE.csv LEVEL=DEF [LEVEL=DEF ...]

Counts the decap instances of each DEF by master and multiplies them by the
measured capacitance and leakage of that master (the table that
``make decap-cells`` writes, scripts/decap_cells.sh). Prints one line per
level at TT 0.70 V 25 C and at SS 0.63 V 100 C, the sign-off power corner.
Fails on a DEF without COMPONENTS, a decap master without a row in the
table, or a level with no decap cell.
"""

import csv
import re
import sys

CORNERS = ("TT_0p70V_25C", "SS_0p63V_100C")
SITE_AREA_UM2 = 0.054 * 0.27


def fail(message):
    print(f"decap added: {message} FAIL")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in csv.DictReader(lines):
        try:
            rows[(row["cell"], row["corner"])] = (float(row["cap_ff"]), float(row["leak_nw"]))
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row {row}")
    if not rows:
        fail(f"{path} holds no row")
    return rows


def decap_counts(path):
    counts = {}
    widths = {}
    inside = False
    found = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = found = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+\S+\s+(DECAPx(\d+)_ASAP7_75t_\S+)", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not found:
        fail(f"{path} has no COMPONENTS section")
    return counts


def main():
    if len(sys.argv) < 3:
        fail("usage: decap_added.py TABLE.csv LEVEL=DEF ...")
    table = read_table(sys.argv[1])
    # Widths in sites, from the kit's cell names: x1 4, x2 6, x4 10, x6 14, x10 22.
    sites = {"1": 4, "2": 6, "4": 10, "6": 14, "10": 22}
    for argument in sys.argv[2:]:
        level, _, path = argument.partition("=")
        if not path:
            fail(f"argument {argument} is not LEVEL=DEF")
        counts = decap_counts(path)
        if not counts:
            fail(f"{level}: {path} holds no decap cell")
        cells = sum(counts.values())
        area = sum(count * sites[re.match(r"DECAPx(\d+)", master).group(1)] for master, count in counts.items()) * SITE_AREA_UM2
        parts = [f"{level}: {cells} decap cells, {area:.1f} um2"]
        for corner in CORNERS:
            cap = 0.0
            leak = 0.0
            for master, count in counts.items():
                if (master, corner) not in table:
                    fail(f"{level}: no row for {master} at {corner} in {sys.argv[1]}")
                cell_cap, cell_leak = table[(master, corner)]
                cap += count * cell_cap
                leak += count * cell_leak
            parts.append(f"{corner} {cap / 1000.0:.2f} pF, leakage {leak / 1000.0:.4f} uW")
        print("decap added: " + "; ".join(parts))


if __name__ == "__main__":
    main()
