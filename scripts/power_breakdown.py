#!/usr/bin/env python3
"""Power breakdown of the engine's bench runs by group and by unit.

  power_breakdown.py runs FOLDER POWER_FOLDER PERIOD_NS RUN...
  power_breakdown.py signoff TABLE ENGINE_CSV OUTPUT

The first reads the files that scripts/power_breakdown.tcl wrote for each
run in FOLDER, with the power ratios' figures and logs of the same run in
POWER_FOLDER, and writes RUN.csv, RUN_units.csv and summary.txt there. The
second splits a tile table of the sign-off power check into the same groups
and units, taking each cell's group and unit from the engine run's
u_tile_0.
"""

import collections
import csv
import os
import re
import sys

TOLERANCE = 0.001
MIN_ANNOTATED = 0.95
TILES = [f"u_tile_{index}" for index in range(8)]

# Cells that the layout adds, by name prefix.
REPAIR_PREFIXES = [
    ("rebuffer", r"rebuffer\d+"),
    ("hold", r"hold\d+"),
    ("input", r"input\d+"),
    ("output", r"output\d+"),
    ("max_length", r"max_length\d+"),
    ("load_slew", r"load_slew\d+"),
    ("split", r"split\d+"),
    ("remap", r"remap\d+"),
    ("eco_slew", r"eco_slew_\w+"),
    ("route_slew", r"route_slew_\w+"),
    ("scan_enable_buffer", r"scan_enable_buffer_\d+"),
    ("tile_scan_enable", r"tile_scan_enable_\d+"),
    ("scan_out_buffer", r"scan_out_buffer_\d+"),
]

GROUPS = [
    "clock tree buffers and inverters",
    "clock gates",
    "register clock pins",
    "registers, data and outputs",
    "combinational logic",
    "repair and hold buffers",
    "spare cells",
]

# Units of the registers, by name within their level; the first match counts.
TILE_REGISTERS = [
    (r"g_lane\[(\d)\]\.u_lane\.(tx_gain|operand)_", "lane {0} operands"),
    (r"g_lane\[(\d)\]\.u_lane\.product_rows_", "lane {0} rows"),
    (r"g_lane\[(\d)\]\.u_lane\.lane_product_", "lane {0} product"),
    (r"g_lane\[(\d)\]\.u_lane\.accumulat", "lane {0} accumulator"),
    (r"g_lane\[\d\]\.u_lane\.gate_enable", "control"),
    (r"(phasor|rx_gain|rx_rows|rx_product)_", "receive multiply"),
    (r"(tap_fields|tap_valid)", "tap word and output"),
    (r"(stage_|input_gate_enable|output_gate_enable)", "control"),
]
TOP_REGISTERS = [
    (r"u_ray_path\.u_phasor\.", "phasor stages"),
    (r"u_ray_path\.u_scale\.", "scale"),
    (r"u_ray_path\.u_trunk\.", "trunk and repeaters"),
    (r"u_ray_path\.(u_ray_fetch|u_gain_fetch|u_sequencer)\.", "ray and gain fetch"),
    (r"u_(return_chain|tap_writer|tap_port)\.", "tap return"),
    (r"u_cfg_(parser|registers)\.", "configuration"),
    (r"(u_pass_control|u_ray_path\.u_ray_flags|u_ray_path\.u_cluster_rule|u_ray_path\.pipe_enable|u_reset_tree|tile_clock\[)", "control"),
]
TOP_PORTS = [(r"cfg_", "configuration"), (r"tap_", "tap return"), (r"scan_", "scan")]
TILE_PORTS = [(r"tap_", "tap word and output"), (r"scan_", "scan")]
TILE_INPUTS = [(r"ray_", "trunk and repeaters"), (r"(lane_en|rst)", "control"), (r"scan_", "scan"), (r"clk", "clock")]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def match_unit(rules, name, what):
    for pattern, unit in rules:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups())
    fail(f"{what} {name} matches no unit")


def level_of(name):
    head = name.split("/", 1)[0]
    return head if head in TILES and "/" in name else "top"


def local(name):
    return name.split("/", 1)[1] if level_of(name) != "top" else name


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure '{text}' in {where}")


def check_window(power_folder, run):
    windows = []
    for kind in ("rtl", "gates"):
        lines = read_lines(os.path.join(power_folder, f"{run}_{kind}.log"))
        if any(re.match(r"(ERROR|BENCH FAIL)", line) for line in lines):
            fail(f"{run} {kind} bench reports errors")
        windows.append([line for line in lines if re.match(r"FIGURE power_(from|to)_ns ", line)])
    if len(windows[0]) != 2 or windows[0] != windows[1]:
        fail(f"{run} power window missing or different on the netlists")
    return " to ".join(line.split()[2] for line in windows[0])


def read_report(path):
    lines = read_lines(path)
    groups = {}
    for line in lines:
        found = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            groups[found.group(1)] = [number(value, path) for value in found.groups()[1:]]
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            fail(f"power group {group} not in {path}")
    return groups, [line for line in lines if line.strip()]


def read_run(folder, power_folder, period_ns, run):
    prefix = os.path.join(folder, run)
    session = dict(line.split(" ", 1) for line in read_lines(prefix + ".session.txt"))
    outputs = int(session["outputs"])
    annotated = int(session["annotated"])
    if outputs == 0 or annotated < MIN_ANNOTATED * outputs:
        fail(f"{run} activity on {annotated} of {outputs} cell outputs, under {MIN_ANNOTATED:.0%}")
    window = check_window(power_folder, run)
    ratio_line = read_lines(os.path.join(power_folder, run + ".power"))[0].split()
    if len(ratio_line) != 4 or ratio_line[0] != run:
        fail(f"{run} power ratios' result unparsed")
    ratio_cells_w = number(ratio_line[1], run + ".power") / 1000.0
    report, report_lines = read_report(prefix + ".report.txt")

    cells = {}
    lines = read_lines(prefix + ".instances.tsv")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"unparsed instance line in {prefix}.instances.tsv: {line}")
        name, cell, kind = fields[:3]
        internal, switching, leakage, total = (number(value, prefix + ".instances.tsv") for value in fields[3:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"instance {name} does not add up")
        if kind == "none":
            if total != 0:
                fail(f"instance {name} without a Liberty cell has power")
            continue
        cells[name] = {"cell": cell, "kind": kind, "internal": internal, "switching": switching,
                       "leakage": leakage, "clock_pin": 0.0, "outputs": []}
    if not cells:
        fail(f"no instances in {prefix}.instances.tsv")
    for line in read_lines(prefix + ".clock_pins.tsv")[1:]:
        name, clock_pin, _ = line.split("\t")
        if name not in cells or cells[name]["kind"] != "register":
            fail(f"clock pin figure for {name}, which is no register")
        cells[name]["clock_pin"] = min(number(clock_pin, prefix + ".clock_pins.tsv"), cells[name]["internal"])

    # Connectivity: the driver of each cell input, and each cell's inputs.
    driver = {}
    inputs = collections.defaultdict(list)
    port_drivers = []
    for line in read_lines(prefix + ".pins.tsv")[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"unparsed pin line in {prefix}.pins.tsv: {line}")
        pin, density, duty, origin, pin_cap, wire_cap, loads = fields
        owner = pin.rsplit("/", 1)[0]
        capacitance = number(pin_cap, pin) + number(wire_cap, pin)
        if owner in cells:
            cells[owner]["outputs"].append((number(density, pin), capacitance))
        for load in loads.split():
            if load.startswith("port:"):
                port_drivers.append((load[5:], owner))
                continue
            driver[load] = owner
            inputs[load.rsplit("/", 1)[0]].append(load)
    boundary = []
    for line in read_lines(prefix + ".boundary.tsv")[1:]:
        port, _, pins = line.partition("\t")
        boundary.append((port, pins.split()))

    return {"run": run, "window": window, "cells": cells, "driver": driver, "inputs": inputs,
            "port_drivers": port_drivers, "boundary": boundary, "report": report,
            "report_lines": report_lines, "ratio_cells_w": ratio_cells_w, "period_ns": period_ns,
            "session": session}


def clock_network(data):
    """Cells behind every register, clock gate and memory clock pin, through
    buffers, inverters and clock gates."""
    cells, driver, inputs = data["cells"], data["driver"], data["inputs"]
    network = set()
    stack = [pin for name, cell in cells.items() if cell["kind"] in ("register", "clock_gate", "macro")
             for pin in inputs[name] if pin.rsplit("/", 1)[1] in ("CLK", "clk")]
    while stack:
        source = driver.get(stack.pop())
        if source is None or source in network or cells.get(source, {}).get("kind") not in ("buffer", "inverter", "clock_gate"):
            continue
        network.add(source)
        stack.extend(pin for pin in inputs[source] if cells[source]["kind"] != "clock_gate" or pin.endswith("/CLK"))
    return network


def assign_units(data, network):
    """Each register's unit by name; each other cell shares the units whose
    register, port or memory inputs its backward cone reaches."""
    cells, driver, inputs = data["cells"], data["driver"], data["inputs"]
    units = collections.defaultdict(set)
    endpoints = collections.defaultdict(list)
    for name, cell in cells.items():
        level = level_of(name)
        if name in network:
            units[name].add("clock")
            continue
        if cell["kind"] == "register":
            unit = match_unit(TILE_REGISTERS if level != "top" else TOP_REGISTERS, local(name), "register")
            units[name].add(unit)
            for pin in inputs[name]:
                port = pin.rsplit("/", 1)[1]
                if port != "CLK":
                    endpoints["scan" if port == "SE" else unit].append(pin)
        elif cell["kind"] == "clock_gate":
            units[name].add("clock")
            for pin in inputs[name]:
                port = pin.rsplit("/", 1)[1]
                if port in ("ENA", "SE"):
                    endpoints["scan" if port == "SE" else "control"].append(pin)
        elif cell["kind"] == "macro":
            tap_buffer = re.match(r"u_tap_\d", name)
            for pin in inputs[name]:
                port = pin.rsplit("/", 1)[1]
                if port != "clk":
                    unit = "tap return" if tap_buffer else "configuration" if re.match(r"(wd_in|we_in)", port) else "ray and gain fetch"
                    endpoints[unit].append(pin)
    seeds = collections.defaultdict(list)
    for port, owner in data["port_drivers"]:
        if owner in cells:
            if level_of(owner) == "top":
                seeds[match_unit(TOP_PORTS, port, "port")].append(owner)
    tile_outputs = collections.defaultdict(set)
    for load, owner in driver.items():
        if owner in cells and level_of(owner) != "top" and level_of(load) == "top":
            tile_outputs[owner].add(load)
    top_boundary = {}
    for port, pins in data["boundary"]:
        unit = match_unit(TILE_INPUTS, port.split("/", 1)[1], "tile port")
        for pin in pins:
            top_boundary[pin] = unit
            source = driver.get(pin)
            if source in cells and level_of(source) == "top" and unit != "clock":
                seeds[unit].append(source)
    # Tile output drivers: the cone of the tap word and scan ports.
    for owner in tile_outputs:
        if owner not in network:
            unit = "scan" if re.match(r"scan_out", local(owner)) else "tap word and output"
            seeds[unit].append(owner)
    for unit, pins in endpoints.items():
        for pin in pins:
            source = driver.get(pin)
            if source is not None and level_of(source) == level_of(pin):
                seeds[unit].append(source)
    for unit, sources in seeds.items():
        seen = set()
        stack = list(sources)
        while stack:
            name = stack.pop()
            if name in seen or name not in cells or name in network:
                continue
            seen.add(name)
            if cells[name]["kind"] not in ("logic", "buffer", "inverter"):
                continue
            units[name].add(unit)
            for pin in inputs[name]:
                source = driver.get(pin)
                if source is not None and level_of(source) == level_of(name):
                    stack.append(source)
    for name, cell in cells.items():
        if not units[name]:
            units[name].add("spare cells" if re.match(r"spare_g", local(name)) else "no load")
    return units


def group_of(name, cell, network):
    short = local(name)
    if cell["kind"] == "macro":
        return "memories", None
    if name in network:
        return ("clock gates" if cell["kind"] == "clock_gate" else "clock tree buffers and inverters"), None
    if cell["kind"] == "register":
        return "registers, data and outputs", None
    for prefix, pattern in REPAIR_PREFIXES:
        if re.fullmatch(pattern, short):
            return "repair and hold buffers", prefix
    if short.startswith("spare_g"):
        return "spare cells", None
    return "combinational logic", None


def add(table, key, figures):
    row = table.setdefault(key, [0.0] * len(figures))
    for index, value in enumerate(figures):
        row[index] += value


def analyse(data):
    cells = data["cells"]
    network = clock_network(data)
    units = assign_units(data, network)
    period_s = data["period_ns"] * 1e-9
    rows = []
    groups = {}
    unit_table = {}
    for name, cell in cells.items():
        level = level_of(name)
        group, prefix = group_of(name, cell, network)
        figures = [cell["internal"], cell["switching"], cell["leakage"]]
        scope = "top" if level == "top" else "tile"
        if group == "registers, data and outputs":
            add(groups, (scope, level, "register clock pins", None), [cell["clock_pin"], 0.0, 0.0])
            figures[0] -= cell["clock_pin"]
        add(groups, (scope, level, group, prefix), figures)
        density = sum(value for value, _ in cell["outputs"])
        capacitance = sum(value for _, value in cell["outputs"])
        weighted = sum(value * cap for value, cap in cell["outputs"])
        share = 1.0 / len(units[name])
        if group != "memories":
            for unit in units[name]:
                add(unit_table, (level, unit), [share * cell["internal"], share * cell["switching"], share * cell["leakage"],
                                                share * weighted, share * capacitance, share * len(cell["outputs"]),
                                                share * density * period_s, share])
        rows.append([name, level, cell["cell"], cell["kind"], group, prefix or "", ";".join(sorted(units[name])),
                     cell["internal"], cell["switching"], cell["leakage"], cell["clock_pin"],
                     density * period_s, capacitance, weighted])
    return {"rows": rows, "groups": groups, "units": unit_table, "network": network}


def mw(value):
    return f"{1000.0 * value:.3f}"


def totals(groups, keep):
    table = {}
    for (scope, level, group, prefix), figures in groups.items():
        if keep(scope, level):
            add(table, group, figures)
    return table


def group_lines(title, table):
    lines = [title, f"  {'group':36s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)"]
    sums = [0.0, 0.0, 0.0]
    for group in GROUPS + ["memories"]:
        if group in table:
            figures = table[group]
            if group != "memories":
                sums = [a + b for a, b in zip(sums, figures)]
            lines.append(f"  {group:36s} {mw(figures[0]):>9s} {mw(figures[1]):>9s} {mw(figures[2]):>9s} {mw(sum(figures)):>9s}")
    lines.append(f"  {'standard cells':36s} {mw(sums[0]):>9s} {mw(sums[1]):>9s} {mw(sums[2]):>9s} {mw(sum(sums)):>9s}")
    return lines, sum(sums)


def unit_lines(title, table, count=1):
    lines = [title, f"  {'unit':24s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'C x rate':>12s} {'toggles/cyc':>11s} {'C (pF)':>8s}"]
    for unit in sorted(table, key=lambda key: -sum(table[key][:3])):
        internal, switching, leakage, weighted, capacitance, outputs, toggles, _ = table[unit]
        mean = toggles / outputs if outputs else 0.0
        lines.append(f"  {unit:24s} {mw(internal / count):>9s} {mw(switching / count):>9s} {mw(leakage / count):>9s} "
                     f"{mw((internal + switching + leakage) / count):>9s} {weighted / count * 1e6:>12.1f} {mean:>11.4f} "
                     f"{capacitance / count * 1e12:>8.3f}")
    lines.append("  (C x rate: sum over output nets of capacitance times toggle rate, fF per ns;"
                 " toggles/cyc: mean toggles per clock cycle of an output, a free clock 2; C: pin and wire)")
    return lines


def summarise(data, result):
    run = data["run"]
    groups = result["groups"]
    report = data["report"]
    lines = [f"RUN {run}: window {data['window']} ns, {data['session']['annotated']} of {data['session']['outputs']} cell outputs annotated",
             "report_power:"] + ["  " + line for line in data["report_lines"]]
    engine, engine_cells = group_lines("engine by group", totals(groups, lambda scope, level: True))
    tile, tile_cells = group_lines("tile u_tile_0 by group", totals(groups, lambda scope, level: level == "u_tile_0"))
    tiles, tiles_cells = group_lines("eight tiles by group", totals(groups, lambda scope, level: scope == "tile"))
    top, top_cells = group_lines("top's own cells by group", totals(groups, lambda scope, level: scope == "top"))
    repair = {}
    for (scope, level, group, prefix), figures in groups.items():
        if prefix:
            add(repair, (scope, prefix), figures)
    lines += engine + tile + tiles + top + ["repair and hold buffers by prefix (tile: eight tiles)"]
    for (scope, prefix), figures in sorted(repair.items()):
        lines.append(f"  {scope:4s} {prefix:20s} {mw(sum(figures)):>9s} mW")
    units = result["units"]
    tile_units = {unit: figures for (level, unit), figures in units.items() if level == "u_tile_0"}
    all_tiles = {}
    for (level, unit), figures in units.items():
        if level != "top":
            add(all_tiles, unit, figures)
    top_units = {unit: figures for (level, unit), figures in units.items() if level == "top"}
    lines += unit_lines("tile u_tile_0 by unit", tile_units)
    lines += unit_lines("eight tiles by unit, mean of a tile", all_tiles, 8)
    lines += unit_lines("top's own cells by unit", top_units)
    for scope, keep in (("tile u_tile_0", lambda row: row[1] == "u_tile_0"), ("top", lambda row: row[1] == "top")):
        lines.append(f"largest cells, {scope}: total mW, group, units, toggles per cycle and capacitance (fF) of the outputs")
        chosen = sorted((row for row in result["rows"] if keep(row) and row[4] != "memories"), key=lambda row: -(row[7] + row[8] + row[9]))[:20]
        for row in chosen:
            lines.append(f"  {row[0]:60s} {row[2]:22s} {mw(row[7] + row[8] + row[9]):>7s} {row[4]:32s} {row[6]:24s} {row[11]:.4f} {row[12] * 1e15:.2f}")

    # CHECKS
    all_cells = engine_cells + sum(totals(groups, lambda scope, level: True).get("memories", [0.0]))
    total = report["Total"][3]
    status = True
    checks = []
    difference = abs(all_cells - total) / total
    checks.append((difference <= TOLERANCE, f"groups add up to {mw(all_cells)} mW against report_power's total {mw(total)} mW ({difference:.4%})"))
    cells_w = report["Total"][3] - report["Macro"][3] - report["Pad"][3]
    difference = abs(engine_cells - data["ratio_cells_w"]) / data["ratio_cells_w"]
    checks.append((difference <= TOLERANCE, f"standard cells {mw(engine_cells)} mW against the power ratios' {mw(data['ratio_cells_w'])} mW ({difference:.4%})"))
    difference = abs(tiles_cells + top_cells - engine_cells) / engine_cells
    checks.append((difference <= 1e-9, f"eight tiles {mw(tiles_cells)} mW and the top's own cells {mw(top_cells)} mW make the engine's {mw(engine_cells)} mW"))
    for good, text in checks:
        lines.append(f"check {run}: {text} {'PASS' if good else 'FAIL'}")
        status = status and good
    headline = (f"power breakdown {run}: standard cells {mw(engine_cells)} mW (report {mw(cells_w)} mW), tile u_tile_0 {mw(tile_cells)} mW, "
                f"eight tiles {mw(tiles_cells)} mW, top's own cells {mw(top_cells)} mW")
    lines.append(headline)
    return lines, status, headline


def write_csvs(folder, data, result):
    with open(os.path.join(folder, data["run"] + ".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "level", "cell", "kind", "group", "repair_prefix", "units", "internal_w", "switching_w",
                         "leakage_w", "clock_pin_internal_w", "toggles_per_cycle", "output_cap_f", "cap_x_density_f_per_s"])
        for row in sorted(result["rows"]):
            writer.writerow(row[:7] + [f"{value:.6g}" for value in row[7:]])
    with open(os.path.join(folder, data["run"] + "_units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "unit", "internal_w", "switching_w", "leakage_w", "cap_x_density_f_per_s", "output_cap_f",
                         "outputs", "toggles_per_cycle_sum", "cells"])
        for (level, unit), figures in sorted(result["units"].items()):
            writer.writerow([level, unit] + [f"{value:.6g}" for value in figures])


def runs(folder, power_folder, period_ns, names):
    summary = []
    status = True
    for run in names:
        data = read_run(folder, power_folder, float(period_ns), run)
        result = analyse(data)
        write_csvs(folder, data, result)
        lines, good, headline = summarise(data, result)
        summary += lines + [""]
        status = status and good
        for line in lines:
            if line.startswith("check") or line.startswith("power breakdown"):
                print(line)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary))
    return status


def signoff(table, engine_csv, output):
    """Groups and units of the sign-off check's tile table, by the engine
    run's u_tile_0 cell of the same name. Its registers' clock pins are not
    apart in that table: the engine run's share of each register is given
    as an estimate."""
    engine = {}
    with open(engine_csv) as handle:
        for row in csv.DictReader(handle):
            if row["level"] == "u_tile_0":
                engine[local(row["instance"])] = row
    if not engine:
        fail(f"no u_tile_0 cells in {engine_csv}")
    groups = {}
    units = {}
    estimate = 0.0
    lines = read_lines(table)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table}: {line}")
        name, cell = fields[:2]
        figures = [number(value, table) for value in fields[2:5]]
        if name not in engine:
            if sum(figures) != 0:
                fail(f"{name} of the sign-off table is no cell of the engine's tile")
            continue
        row = engine[name]
        add(groups, row["group"], figures)
        if row["group"] == "registers, data and outputs":
            internal = float(row["internal_w"])
            if internal > 0:
                estimate += figures[0] * float(row["clock_pin_internal_w"]) / internal
        share = 1.0 / len(row["units"].split(";"))
        for unit in row["units"].split(";"):
            add(units, unit, [share * value for value in figures])
    text, cells = group_lines(f"sign-off's tile table {table} by group", groups)
    text.append(f"  of the registers' internal power, clock pins (estimate, by each register's share in the engine run): {mw(estimate)} mW")
    text.append("sign-off's tile table by unit (mW)")
    for unit in sorted(units, key=lambda key: -sum(units[key])):
        text.append(f"  {unit:24s} {mw(units[unit][0]):>9s} {mw(units[unit][1]):>9s} {mw(units[unit][2]):>9s} {mw(sum(units[unit])):>9s}")
    text.append(f"power breakdown sign-off tile: standard cells {mw(cells)} mW")
    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return True


def main(argv):
    try:
        if len(argv) >= 5 and argv[0] == "runs":
            good = runs(argv[1], argv[2], argv[3], argv[4:])
        elif len(argv) == 4 and argv[0] == "signoff":
            good = signoff(argv[1], argv[2], argv[3])
        else:
            print(__doc__)
            return 2
    except Failure as error:
        print(f"power breakdown: {error} FAIL")
        return 1
    if not good:
        print("power breakdown: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
