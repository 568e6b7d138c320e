#!/usr/bin/env python3
"""Holds a level's Liberty timing views to their corners.

Each view must carry its own corner's delays: a view written with several
corners loaded can take the slow corner's clock-to-output into the fast
view, which hides hold misses at the level above. Every delay table
(cell_rise, cell_fall, rise_transition, fall_transition) of every arc must
therefore be present in all three views and be strictly slower from FF to
TT to SS at every point of the three tables' indices that lies inside all
of their ranges (each corner's view picks its own index points, so the
tables are read there by linear interpolation). Constraint arcs (setup, hold, recovery, removal,
pulse width) are left out, since their order between corners is not fixed,
and so are tables that are zero at every corner (an ideal clock's tree path
in the views of a placed stage), which the script counts and names.

Usage: view_corners.py LEVEL SS.lib TT.lib FF.lib
Exit 0 when every table is ordered, 1 when one is not or an arc is missing,
2 when a view can't be read or holds no delay table.
"""
import gzip
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TYPES = ("setup", "hold", "recovery", "removal", "min_pulse_width",
                    "minimum_period", "skew", "nochange", "non_seq")
VALUES = re.compile(r'values\s*\(((?:\s*"[^"]*"\s*,?)+)\)\s*;', re.S)
NUMBER = re.compile(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?')


def numbers(text):
    return [float(number) for number in NUMBER.findall(text)]


def index(text, which):
    """The numbers of index_1 or index_2 in a group's text, or None."""
    found = re.search(which + r'\s*\(\s*"([^"]*)"\s*\)\s*;', text)
    return numbers(found.group(1)) if found else None


class Table:
    """A delay table of one or two indices, read at any point by linear
    interpolation between its points and clamped at its ends."""

    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2 or [0.0]
        if len(values) != len(self.index_1) * len(self.index_2):
            raise ValueError(f"{len(values)} values for {len(self.index_1)} x {len(self.index_2)} points")
        self.rows = [values[row * len(self.index_2):(row + 1) * len(self.index_2)]
                     for row in range(len(self.index_1))]

    @staticmethod
    def between(points, x):
        if len(points) == 1 or x <= points[0]:
            return 0, 0, 0.0
        for place in range(1, len(points)):
            if x <= points[place]:
                return place - 1, place, (x - points[place - 1]) / (points[place] - points[place - 1])
        return len(points) - 1, len(points) - 1, 0.0

    def at(self, x_1, x_2):
        low_1, high_1, share_1 = self.between(self.index_1, x_1)
        low_2, high_2, share_2 = self.between(self.index_2, x_2)

        def row(place):
            return self.rows[place][low_2] + share_2 * (self.rows[place][high_2] - self.rows[place][low_2])
        return row(low_1) + share_1 * (row(high_1) - row(low_1))


def points(tables):
    """Every index point of the tables that lies inside all of their ranges."""
    grids = []
    for axis in ("index_1", "index_2"):
        axes = [getattr(table, axis) for table in tables]
        low = max(axis_points[0] for axis_points in axes)
        high = min(axis_points[-1] for axis_points in axes)
        grids.append(sorted({point for axis_points in axes for point in axis_points if low <= point <= high}))
    return [(x_1, x_2) for x_1 in grids[0] for x_2 in grids[1]]


def tables(path):
    """{(cell, pin, related pin, type, arc's place on the pin, sdf_cond,
    table): [values]} of a view's delay tables."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    for template in re.finditer(r'\blu_table_template\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, template.end())
        templates[template.group(1)] = (index(body, "index_1"), index(body, "index_2"))
    found = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, cell.end())
        for pin_name, pin_body in pins(body):
            for ordinal, timing in enumerate(re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_body)):
                timing_body = block(pin_body, timing.end())
                attributes = dict((key, value.strip().strip('"')) for key, value in
                                  re.findall(r'(\w+)\s*:\s*("[^"]*"|[^;{}]*);', strip_groups(timing_body)))
                kind = attributes.get("timing_type", "combinational")
                if any(kind.startswith(prefix) for prefix in CONSTRAINT_TYPES):
                    continue
                for table in re.finditer(r'\b(' + "|".join(DELAY_TABLES) + r')\s*\(([^)]*)\)\s*\{', timing_body):
                    table_body = block(timing_body, table.end())
                    values = VALUES.search(table_body)
                    if not values:
                        raise ValueError(f"{path}: {pin_name}: {table.group(1)} without values")
                    template = templates.get(table.group(2).strip().strip('"'), (None, None))
                    if table.group(2).strip().strip('"') == "scalar":
                        template = ([0.0], None)
                    index_1 = index(table_body, "index_1") or template[0]
                    index_2 = index(table_body, "index_2") or template[1]
                    if not index_1:
                        raise ValueError(f"{path}: {pin_name}: {table.group(1)} without index_1")
                    key = (cell.group(1), pin_name, attributes.get("related_pin", ""), kind,
                           f"arc {ordinal + 1}", attributes.get("sdf_cond", ""), table.group(1))
                    if key in found:
                        raise ValueError(f"{path}: two tables for {key}")
                    found[key] = Table(index_1, index_2, numbers(values.group(1)))
    return found


def block(text, start):
    """The text of the group whose opening brace ends just before start."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise ValueError("unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def strip_groups(text):
    """The text of a group without its sub-groups."""
    out = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


def pins(cell_body):
    """(name, text) of each pin of a cell, bus members included."""
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', cell_body):
        yield pin.group(1), block(cell_body, pin.end())


def main(argv):
    if len(argv) != 5:
        print("usage: view_corners.py LEVEL SS.lib TT.lib FF.lib", file=sys.stderr)
        return 2
    level = argv[1]
    paths = dict(zip(("SS", "TT", "FF"), argv[2:]))
    try:
        views = {corner: tables(path) for corner, path in paths.items()}
    except (OSError, ValueError, EOFError) as error:
        print(f"view corners {level}: can't read the views: {error} FAIL")
        return 2
    if not views["SS"]:
        print(f"view corners {level}: no delay table in {paths['SS']} FAIL")
        return 2
    faults = []
    keys = set(views["SS"]) | set(views["TT"]) | set(views["FF"])
    zero = []
    pairs = (("FF", "TT"), ("TT", "SS"))
    families = ("delay", "transition")
    smallest = {(pair, family): None for pair in pairs for family in families}
    for key in sorted(keys):
        missing = [corner for corner in views if key not in views[corner]]
        if missing:
            faults.append(f"{'/'.join(key[1:4])} {key[6]}: missing at {', '.join(missing)}")
            continue
        common = points([views[corner][key] for corner in views])
        if not common:
            faults.append(f"{'/'.join(key[1:4])} {key[6]}: no common point")
            continue
        if all(value == 0 for corner in views for row in views[corner][key].rows for value in row):
            # An ideal clock's tree path, as in the views of a placed stage:
            # no corner's delay is in it.
            zero.append(key)
            continue
        family = "delay" if key[6].startswith("cell_") else "transition"
        for faster, slower in pairs:
            for x_1, x_2 in common:
                fast_value = views[faster][key].at(x_1, x_2)
                slow_value = views[slower][key].at(x_1, x_2)
                margin = slow_value - fast_value
                least = smallest[((faster, slower), family)]
                if least is None or margin < least[0]:
                    smallest[((faster, slower), family)] = (margin, key)
                if margin <= 0:
                    faults.append(f"{key[1]} from {key[2]} ({key[3]}, {key[4]}) {key[6]} at ({x_1:g}, {x_2:g}):"
                                  f" {faster} {fast_value:.4g} not below {slower} {slow_value:.4g}")
                    break
    for ((faster, slower), family), least in smallest.items():
        if least is not None:
            margin, key = least
            print(f"view corners {level}: least {family} margin of {faster} below {slower}: {margin:.4g} "
                  f"({key[1]} from {key[2] or 'no pin'}, {key[3]}, {key[6]})")
    if zero:
        print(f"view corners {level}: {len(zero)} tables are zero at every corner and not judged"
              f" (first: {zero[0][1]} from {zero[0][2] or 'nothing'}, {zero[0][3]}, {zero[0][6]})")
    if len(zero) == len(keys):
        print(f"view corners {level}: no table with a delay FAIL")
        return 1
    if faults:
        print(f"view corners {level}: {len(faults)} of {len(keys)} delay tables out of corner order FAIL")
        for fault in faults[:5]:
            print("  " + fault)
        return 1
    print(f"view corners {level}: {len(keys) - len(zero)} delay tables, "
          "each slower from FF to TT to SS at every common point, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
