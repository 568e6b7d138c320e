#!/usr/bin/env python3
"""Writes the table of a block's output drivers from a routed netlist.

For each output port: the cell of the port's buffer, of the inverter that
feeds it and of the register behind that, as the netlist has them. The
layout then gives the same cells to the same places (flow/rse_tile/place.tcl),
so that a new layout drives the top as the netlist's did.

usage: port_drivers.py NETLIST PORT_REGEX > TABLE
       port_drivers.py --check TABLE NETLIST PORT_REGEX
The second form fails unless the netlist's chains are the table's.
Only ports whose names match PORT_REGEX are listed. It fails on a listed
port whose driver chain is not buffer, inverter, register, and when no port
matches.
"""
import hashlib
import re
import sys

def chains(path, pattern):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f"port drivers: no module in {path} FAIL")
    body = module.group(3)
    outputs = []
    for match in re.finditer(r'^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;', body, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.append(f'{name}[{bit}]')
        else:
            outputs.append(name)
    drivers = {}
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'wire', 'assign'):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins))
        cells[name] = (cell, connections)
        for pin in ('Y', 'QN', 'Q'):
            if pin in connections and connections[pin]:
                drivers[connections[pin]] = name
    outputs = [port for port in outputs if re.fullmatch(pattern, port)]
    if not outputs:
        sys.exit(f"port drivers: no output of {path} matches {pattern} FAIL")
    return outputs, drivers, cells

def table(path, pattern):
    outputs, drivers, cells = chains(path, pattern)
    rows = []
    for port in outputs:
        chain = []
        net = port
        for role in ('buffer', 'inverter', 'register'):
            name = drivers.get(net)
            if name is None:
                sys.exit(f"port drivers: {port} has no {role} FAIL")
            cell, connections = cells[name]
            expected = {'buffer': r'^BUF', 'inverter': r'^INV', 'register': r'^SDF|^DFF'}[role]
            if not re.match(expected, cell):
                sys.exit(f"port drivers: {port}: {role} is {cell} FAIL")
            chain.append(cell)
            net = connections.get('A') if role != 'register' else None
        rows.append([port] + chain)
    return rows

def main(path, pattern):
    rows = table(path, pattern)
    digest = hashlib.sha256(open(path, 'rb').read()).hexdigest()
    print(f"# written by scripts/port_drivers.py from a netlist of sha256 {digest[:16]}, ports {pattern}")
    print("# port\tbuffer\tinverter\tregister")
    for row in rows:
        print('\t'.join(row))

def check(table_path, path, pattern):
    expected = {}
    for line in open(table_path):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 4:
            sys.exit(f"port drivers: unread table line {line.strip()} FAIL")
        expected[fields[0]] = fields[1:]
    if not expected:
        sys.exit(f"port drivers: {table_path} lists no port FAIL")
    found = dict((row[0], row[1:]) for row in table(path, pattern))
    differ = [port for port in sorted(set(expected) | set(found)) if expected.get(port) != found.get(port)]
    for port in differ[:10]:
        print(f"port drivers: {port}: table {expected.get(port)}, netlist {found.get(port)}")
    if differ:
        sys.exit(f"port drivers: {len(differ)} of {len(expected)} ports differ from {table_path} FAIL")
    print(f"port drivers: {len(expected)} ports, buffer, inverter and register as {table_path} lists them PASS")

if __name__ == '__main__':
    if len(sys.argv) == 5 and sys.argv[1] == '--check':
        check(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3:
        main(sys.argv[1], sys.argv[2])
    else:
        sys.exit(__doc__)
