#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# GROUPS
# Each level's groups in the order printed: a name, the instance names of
# its flops, clock gates and macros, and the output ports it drives. A
# pattern is matched against the whole name and only * is a wildcard. A
# register takes the first group that matches it.
GROUPS = {
    'rse_tile': [
        ('input registers', ['phasor_*', 'rx_gain_*'], []),
        ('receive multiply', ['rx_rows_*', 'rx_product_*'], []),
        ('four lane multipliers', [
            'g_lane[*].u_lane.tx_gain_*',
            'g_lane[*].u_lane.operand_*',
            'g_lane[*].u_lane.product_rows_*',
            'g_lane[*].u_lane.lane_product_*'], []),
        ('eight accumulators', ['g_lane[*].u_lane.accumulator_*'], []),
        ('rounding and tap word', ['tap_fields*'], ['tap_word*']),
        ('control and clock gates', [
            'stage_*', 'tap_valid*', 'input_gate_enable*', 'output_gate_enable*',
            'u_input_gate.*', 'u_output_gate.*',
            'g_lane[*].u_lane.accumulate_*',
            'g_lane[*].u_lane.gate_enable*',
            'g_lane[*].u_lane.u_lane_gate.*'], ['tap_valid']),
        ('scan outputs', [], ['scan_out*']),
    ],
    'bowhead_rse': [
        ('configuration parser', ['u_cfg_parser.*'], []),
        ('configuration registers', ['u_cfg_registers.*'], ['cfg_status*']),
        ('pass control', ['u_pass_control.*'], ['cfg_tready']),
        ('ray fetch', ['u_ray_path.u_ray_fetch.*'], []),
        ('gain fetch', ['u_ray_path.u_gain_fetch.*'], []),
        ('ray sequencer', ['u_ray_path.u_sequencer.*'], []),
        ('ray flags and cluster rule', [
            'u_ray_path.u_ray_flags.*',
            'u_ray_path.u_cluster_rule.*'], []),
        ('phasor CORDIC', ['u_ray_path.u_phasor.*'], []),
        ('amplitude scaling', ['u_ray_path.u_scale.*'], []),
        ('ray path clock gate', ['u_ray_path.pipe_enable*', 'u_ray_path.u_pipe_gate.*'], []),
        ('trunk', ['u_ray_path.u_trunk.*'], []),
        ('tiles', ['u_tile_*'], []),
        ('tile clock gates', ['tile_clock[*].u_clock.*'], []),
        ('return chains', ['u_return_chain.*'], []),
        ('tap writer', ['u_tap_writer.*'], []),
        ('tap port', ['u_tap_port.*'], [
            'tap_rd_data*', 'tap_rd_valid', 'tap_swap', 'tap_bank', 'tap_clusters*']),
        ('memories', [
            'u_ray_even.u_mem', 'u_ray_odd.u_mem', 'u_rx_gain_hi.u_mem',
            'u_rx_gain_lo.u_mem', 'u_tx_gain.u_mem', 'u_tap_0.u_mem',
            'u_tap_1.u_mem'], []),
        ('reset tree', ['u_reset_tree.*'], []),
        ('scan outputs', [], ['scan_out*']),
    ],
}

# Kinds of standard cell by master name. Any other cell with a clock pin
# is an error, so that a latch or a new register type is never counted
# as logic.
REGISTER_KINDS = [('flop', ['DFF*', 'SDF*']), ('clock gate', ['ICG*'])]


class BreakdownError(Exception):
    pass


def pattern_regex(patterns):
    parts = ['.*'.join(re.escape(piece) for piece in pattern.split('*')) for pattern in patterns]
    return re.compile('(?:' + '|'.join(parts) + r')\Z')


# LEF
# Pin directions and uses of every macro, and whether it is a block. Bus
# pins are kept under their base name with one direction per bit.
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise BreakdownError(f'cannot read LEF {path}: {error.strerror}')
        name = master = pin = None
        for line in lines:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                master = masters[name] = {'block': False, 'pins': {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                master['block'] = words[1] == 'BLOCK'
            elif words[0] == 'PIN':
                base = words[1].split('[')[0]
                pin = master['pins'].setdefault(base, {'direction': set(), 'clock': False, 'bits': 0})
                pin['bits'] += 1
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'].add(words[1])
            elif words[0] == 'USE' and pin is not None:
                pin['clock'] = pin['clock'] or words[1] == 'CLOCK'
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == name:
                    master = None
                pin = None
    return masters


# NETLIST
# A flat structural Verilog module: port and wire declarations, simple
# assigns and instances with named connections. Anything else stops the
# count rather than being skipped.
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DECLARATIONS = ('input', 'output', 'inout', 'wire')


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != 'space':
            tokens.append((match.lastgroup, match.group()))
    if position != len(text):
        line = text.count('\n', 0, position) + 1
        raise BreakdownError(f'{path}:{line}: cannot read the text at {text[position:position + 20]!r}')
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise BreakdownError(f'cannot read netlist {path}: {getattr(error, "strerror", None) or error}')
        self.tokens = tokenize(text, path)
        self.index = 0
        self.widths = {}
        self.ports = {}
        self.aliases = {}
        self.instances = []
        self.parse()

    def peek(self):
        if self.index >= len(self.tokens):
            raise BreakdownError(f'{self.path} ends before endmodule')
        return self.tokens[self.index][1]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise BreakdownError(f'{self.path}: expected {expected!r}, found {word!r} after {self.where()}')
        self.index += 1
        return word

    def where(self):
        if self.instances:
            return f'instance {self.instances[-1][1]}'
        return 'the module header'

    def kind(self):
        self.peek()
        return self.tokens[self.index][0]

    def identifier(self):
        kind, word = self.kind(), self.peek()
        if kind not in ('name', 'escaped'):
            raise BreakdownError(f'{self.path}: expected a name, found {word!r} after {self.where()}')
        self.index += 1
        return word.lstrip('\\')

    def parse(self):
        self.take('module')
        self.module = self.identifier()
        self.take('(')
        while self.take() != ')':
            pass
        self.take(';')
        while True:
            word = self.peek()
            if word == 'endmodule':
                self.take()
                break
            if word in DECLARATIONS:
                self.declaration()
            elif word == 'assign':
                self.assign()
            else:
                self.instance()
        if self.index != len(self.tokens):
            raise BreakdownError(f'{self.path}: text after endmodule; a single flat module is expected')

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def declaration(self):
        kind = self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            self.widths[name] = bits
            if kind != 'wire':
                self.ports[name] = kind
            separator = self.take()
            if separator == ';':
                break
            if separator != ',':
                raise BreakdownError(f'{self.path}: expected \',\' or \';\' in the declaration of {name}, found {separator!r}')

    def assign(self):
        self.take('assign')
        left = self.expression()
        self.take('=')
        right = self.expression()
        self.take(';')
        if len(left) != len(right):
            raise BreakdownError(f'{self.path}: assign of {len(right)} bits to {len(left)} bits')
        for target, source in zip(left, right):
            if target is None:
                raise BreakdownError(f'{self.path}: assign to a constant')
            self.aliases[target] = source

    def instance(self):
        master = self.identifier()
        if self.peek() == '#':
            raise BreakdownError(f'{self.path}: parameters on a {master} instance are not expected in a netlist')
        name = self.identifier()
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() != '.':
                raise BreakdownError(f'{self.path}: instance {name} has a connection by position')
            self.take('.')
            pin = self.identifier()
            self.take('(')
            pins[pin] = [] if self.peek() == ')' else self.expression()
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        self.instances.append((master, name, pins))

    # Bits most significant first, a constant bit as None.
    def expression(self):
        kind, word = self.kind(), self.peek()
        if word == '{':
            self.take('{')
            if self.kind() == 'number' and self.tokens[self.index + 1:self.index + 2] == [('symbol', '{')]:
                count = int(self.take())
                bits = self.expression() * count
                self.take('}')
                return bits
            bits = self.expression()
            while self.peek() == ',':
                self.take(',')
                bits += self.expression()
            self.take('}')
            return bits
        if kind == 'constant':
            self.take()
            size = word.split("'")[0]
            return [None] * (int(size) if size else 1)
        name = self.identifier()
        select = None
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
            self.take(']')
            select = (high, low)
        elif self.widths.get(name):
            select = self.widths[name]
        if select is None:
            return [name]
        high, low = select
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


# COUNT
def classify(netlist, masters, level):
    kinds = [(kind, pattern_regex(patterns)) for kind, patterns in REGISTER_KINDS]
    groups = GROUPS[level]
    group_regex = [(group, pattern_regex(patterns)) for group, patterns, _ in groups]
    port_regex = [(group, pattern_regex(ports)) for group, _, ports in groups if ports]

    def canonical(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    # Every pin of every cell must be found as an input or an output.
    cells = []
    driver = {}
    for master, name, pins in netlist.instances:
        view = masters.get(master)
        if view is None:
            raise BreakdownError(f'instance {name}: cell {master} is in no LEF read')
        inputs, outputs, clock = [], [], False
        for pin, bits in pins.items():
            lef_pin = view['pins'].get(pin)
            if lef_pin is None:
                raise BreakdownError(f'instance {name}: cell {master} has no pin {pin} in its LEF')
            if lef_pin['direction'] not in ({'INPUT'}, {'OUTPUT'}):
                raise BreakdownError(f'instance {name}: pin {pin} of {master} is neither an input nor an output')
            if len(bits) not in (0, lef_pin['bits']):
                raise BreakdownError(f'instance {name}: pin {pin} has {len(bits)} bits, its LEF {lef_pin["bits"]}')
            nets = [canonical(bit) for bit in bits if bit is not None]
            if 'OUTPUT' in lef_pin['direction']:
                outputs += nets
            elif lef_pin['clock']:
                clock = True
            else:
                inputs += nets
        if view['block']:
            kind = 'macro'
        else:
            kind = next((kind for kind, regex in kinds if regex.match(master)), 'logic')
            if kind == 'logic' and clock:
                raise BreakdownError(f'instance {name}: cell {master} has a clock pin but is not a known register kind')
        group = None
        if kind != 'logic':
            group = next((group for group, regex in group_regex if regex.match(name)), None)
            if group is None:
                raise BreakdownError(f'instance {name}: {kind} in no group of {level}')
        for net in outputs:
            if net in driver:
                raise BreakdownError(f'net {net} has two drivers, {cells[driver[net]][1]} and {name}')
            driver[net] = len(cells)
        cells.append((kind, name, inputs, group))

    # Output ports by group.
    starts = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == 'input':
            continue
        group = next((group for group, regex in port_regex if regex.match(port)), None)
        if group is None:
            raise BreakdownError(f'output port {port} in no group of {level}')
        width = netlist.widths[port]
        if width is None:
            starts[group].append(canonical(port))
        else:
            high, low = width
            starts[group] += [canonical(f'{port}[{bit}]') for bit in range(min(high, low), max(high, low) + 1)]
    for kind, name, inputs, group in cells:
        if group is not None:
            starts[group] += inputs

    # Each logic cell belongs to the groups whose register inputs or output
    # ports it feeds, found by tracing back to the previous registers.
    owners = collections.defaultdict(set)
    for group, nets in starts.items():
        stack = list(nets)
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cells[cell][0] != 'logic' or group in owners[cell]:
                continue
            owners[cell].add(group)
            stack += cells[cell][2]

    order = [group for group, _, _ in groups]
    rows = collections.OrderedDict((group, collections.Counter()) for group in order)
    for index, (kind, name, inputs, group) in enumerate(cells):
        if group is None:
            sharing = sorted(owners.get(index, ()), key=order.index)
            if not sharing:
                group = 'feeding no register or output port'
            elif len(sharing) == 1:
                group = sharing[0]
            else:
                group = 'shared: ' + ' + '.join(sharing)
        rows.setdefault(group, collections.Counter())[kind] += 1
    return rows


# REPORT
def report(level, netlist, rows):
    columns = ['flop', 'clock gate', 'macro', 'logic']
    named = [group for group, _, _ in GROUPS[level]]
    extra = sorted((group for group in rows if group not in named), key=lambda group: -sum(rows[group].values()))
    width = max(len(group) for group in rows) + 2
    lines = [f'{level} cells by function, {netlist.path}', '']
    lines.append(f'{"group":<{width}}{"flops":>8}{"gates":>8}{"macros":>8}{"logic":>8}{"cells":>8}')
    totals = collections.Counter()
    for group in named + extra:
        counts = rows[group]
        totals.update(counts)
        cells = counts['flop'] + counts['clock gate'] + counts['logic']
        lines.append(f'{group:<{width}}' + ''.join(f'{counts[column]:>8}' for column in columns) + f'{cells:>8}')
    cells = totals['flop'] + totals['clock gate'] + totals['logic']
    lines.append(f'{"total":<{width}}' + ''.join(f'{totals[column]:>8}' for column in columns) + f'{cells:>8}')
    counted = sum(totals.values())
    if counted != len(netlist.instances):
        raise BreakdownError(f'{counted} instances counted, {len(netlist.instances)} in the netlist')
    lines += ['', f'{len(netlist.instances)} instances in the netlist, {counted} counted: '
              f'{cells} standard cells and {totals["macro"]} macros']
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Count the cells of a synthesized level by function.')
    parser.add_argument('level', choices=sorted(GROUPS))
    parser.add_argument('netlist')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output')
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        if netlist.module != arguments.level:
            raise BreakdownError(f'{arguments.netlist} holds module {netlist.module}, not {arguments.level}')
        text = report(arguments.level, netlist, classify(netlist, read_lefs(arguments.lefs), arguments.level))
    except BreakdownError as error:
        print(f'cell breakdown: FAIL, {error}', file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, 'w') as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
