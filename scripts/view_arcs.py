#!/usr/bin/env python3
"""Prints the clock-to-output arcs of a block's timing view.

For each output pin that matches one of the patterns (a * stands
for any text, brackets are literal), the largest delay of
its arcs from the clock (every timing group related to CLOCK, rise and
fall) at the first point of each table, its smallest input slew and load,
and at the load given, interpolated linearly between the table's points of
the smallest slew. A pin without such an arc, a table that cannot be read
or a pattern that matches no pin stops the script.

Usage: view_arcs.py LIBERTY LOAD_FF PATTERN [PATTERN ...]
"""
import re
import sys

CLOCK = "clk"


def matches(name, pattern):
    """A pattern's * stands for any text; brackets are literal."""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name) is not None


def fail(message):
    print(f"view arcs: {message} FAIL")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"\\]+", text) if value]


def groups(text, start=0):
    """The groups of a Liberty text as (kind, argument, body, attributes)
    trees, read by matching braces."""
    found = []
    position = start
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}')
    while True:
        match = pattern.search(text, position)
        if not match:
            return found, len(text)
        if match.group(0) == "}":
            return found, match.end()
        children, end = groups(text, match.end())
        inner = text[match.end():end]
        found.append((match.group(1), match.group(2).strip().strip('"'), inner, children))
        position = end


def index_values(body):
    return {key: numbers(value) for key, value in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}


def table_delay(body, template, load):
    variables, indices = template
    indices = {**indices, **index_values(body)}
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        return None
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    if not rows or not rows[0]:
        return None
    first = rows[0][0]
    load_axis = [key for key, name in variables.items() if "capacitance" in name]
    if len(load_axis) != 1 or load_axis[0] not in indices:
        return None
    axis = indices[load_axis[0]]
    line = rows[0] if load_axis[0] == "2" or len(variables) == 1 else [row[0] for row in rows]
    if len(line) != len(axis):
        return None
    if load <= axis[0]:
        return first, line[0]
    for number in range(1, len(axis)):
        if load <= axis[number] or number == len(axis) - 1:
            low, high = axis[number - 1], axis[number]
            share = (load - low) / (high - low)
            return first, line[number - 1] + share * (line[number] - line[number - 1])
    return None


def walk(tree, kind):
    for group in tree:
        if group[0] == kind:
            yield group
        yield from walk(group[3], kind)


def main(liberty, load, patterns):
    try:
        text = open(liberty).read()
    except OSError as error:
        fail(str(error))
    tree, _ = groups(text)
    table_templates = {}
    for _, name, body, _ in walk(tree, "lu_table_template"):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        table_templates[name] = (variables, index_values(body))
    matched = {pattern: 0 for pattern in patterns}
    for _, name, _, children in walk(tree, "pin"):
        hits = [pattern for pattern in patterns if matches(name, pattern)]
        if not hits:
            continue
        for pattern in hits:
            matched[pattern] += 1
        first_worst = None
        load_worst = None
        for _, _, body, tables in walk(children, "timing"):
            if not re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % CLOCK, body):
                continue
            for kind, template_name, table_body, _ in tables:
                if kind not in ("cell_rise", "cell_fall"):
                    continue
                template = table_templates.get(template_name)
                if template is None:
                    fail(f"{name}: no template {template_name}")
                delay = table_delay(table_body, template, load)
                if delay is None:
                    fail(f"{name}: a {kind} table that cannot be read")
                first_worst = delay[0] if first_worst is None else max(first_worst, delay[0])
                load_worst = delay[1] if load_worst is None else max(load_worst, delay[1])
        if first_worst is None:
            fail(f"{name}: no arc from {CLOCK}")
        print(f"{name}: {first_worst:.1f} ps at the first table point, {load_worst:.1f} ps at {load:g} fF")
    for pattern, count in matched.items():
        if not count:
            fail(f"no pin matches {pattern}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        fail("usage: view_arcs.py LIBERTY LOAD_FF PATTERN [PATTERN ...]")
    main(sys.argv[1], float(sys.argv[2]), sys.argv[3:])
