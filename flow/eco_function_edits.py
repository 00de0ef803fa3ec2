"""Netlist edits of the functional ECO on the routed layout (flow/eco_function.tcl)

Usage: eco_function_edits.py LAYOUT BASE_SYNTH NEW_SYNTH EDITS

LAYOUT is the routed layout's netlist, BASE_SYNTH the synthesized netlist of the RTL it
was built from, and NEW_SYNTH that of the RTL now. The RTL change takes replay_start out
of the clear of some registers (the compare lanes and the ports' response capture),
adds a term to the merge's lost count and clears the register that holds the last
div_overflow level for the STATUS edge at replay_start. The last two are mended by hand
below.

A register changes when its D pin depends on replay_start in BASE_SYNTH and not in
NEW_SYNTH. Registers are matched by name, and Yosys's unnamed registers by their clock
and the named registers that their D pin reads. Every net of the layout that is a
function of replay_start, the core reset and scan_mode alone (a control net) is found
with its truth table. The changed registers are walked back from their D pins to the gate
pins where a control net enters, and each such pin gets the same function with
replay_start held low. The script stops on a gate whose output also reaches a register
that keeps replay_start, on a function that is neither the reset nor its inverse, and
on a register other than the div_overflow level's that would gain replay_start.
"""
import collections
import glob
import gzip
import os
import re
import sys

sys.setrecursionlimit(100000)

layout_file, base_file, new_file, edits_file = sys.argv[1:5]

# cell functions
functions = {}
library_glob = os.environ['FLOW_HOME'] + '/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*'
for path in sorted(glob.glob(library_glob)):
    opener = gzip.open if path.endswith('.gz') else open
    text = opener(path, 'rt').read()
    for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find('\n  cell (', cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        pins = {}
        for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin_match.end():pin_match.end() + 4000]
            segment = segment.split('timing')[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
            pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
        functions[cell_match.group(1)[:-2]] = pins
if not functions:
    sys.exit('eco edits: no library read from ' + library_glob)


def family(master):
    for suffix in ('_SL', '_L', '_R'):
        if master.endswith(suffix):
            return master[:-len(suffix)]
    return master


def python_expression(function):
    function = function.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    function = function.replace('+', ' or ').replace('|', ' or ').replace('^', ' != ')
    return function


def database_name(name):
    # the database keeps a name without Verilog's escape and with its brackets escaped
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('[', '\\[').replace(']', '\\]')


# netlists
physical = ('FILLER', 'TAPCELL', 'DECAP')


def outputs(master):
    pins = functions.get(family(master))
    if pins is None:
        return None
    return [pin for pin, (direction, _) in pins.items() if direction == 'output' and pin not in ('VDD', 'VSS')]


def sequential(master):
    return family(master).startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'ASYNC')) or 'fakeram' in master


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
            self.cells[name] = (master, pins)
        if not self.cells:
            sys.exit('eco edits: no cell read from ' + path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master.startswith(physical):
                continue
            output_pins = outputs(master)
            if output_pins is None and 'fakeram' not in master:
                sys.exit('eco edits: no function for %s (%s)' % (master, name))
            for pin, net in pins.items():
                if not net:
                    continue
                if output_pins is not None and pin in output_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.replay_net = self.flop_output('\\u_regs.replay_start$_SDFF_PN0_')
        self.depends = {self.replay_net}
        work = [self.replay_net]
        while work:
            net = work.pop()
            for name, _ in self.loads.get(net, []):
                if not self.combinational(name):
                    continue
                for output_net in self.output_nets(name):
                    if output_net not in self.depends:
                        self.depends.add(output_net)
                        work.append(output_net)

    def combinational(self, name):
        master = self.cells[name][0]
        return not sequential(master) and not master.startswith(physical)

    def inputs(self, name):
        master, pins = self.cells[name]
        output_pins = outputs(master)
        return [(pin, net) for pin, net in pins.items() if pin not in output_pins]

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [pins[pin] for pin in outputs(master) if pin in pins]

    def flop_output(self, name):
        if name not in self.cells:
            sys.exit('eco edits: no cell ' + name)
        pins = self.cells[name][1]
        return pins.get('QN') or pins.get('Q')

    def registers(self):
        return [name for name, (master, pins) in self.cells.items() if sequential(master) and 'D' in pins]

    def key(self, name):
        # the clock and the named registers but replay_start that the D pin reads
        master, pins = self.cells[name]
        stack, seen, read = [pins['D']], set(), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                read.add('input ' + net)
                continue
            cell = self.driver[net][0]
            if self.combinational(cell):
                stack.extend(input_net for _, input_net in self.inputs(cell))
            elif not re.match(r'_\d+_$', cell) and net != self.replay_net:
                read.add(cell.split('$')[0])
        return (pins.get('CLK'), frozenset(read))


layout = Netlist(layout_file)
base = Netlist(base_file)
new = Netlist(new_file)
cells, driver, loads = layout.cells, layout.driver, layout.loads
combinational, inputs, output_nets = layout.combinational, layout.inputs, layout.output_nets
replay_net, depends = layout.replay_net, layout.depends

# registers to change
new_by_key = collections.defaultdict(list)
for name in new.registers():
    if re.match(r'_\d+_$', name):
        new_by_key[new.key(name)].append(name)
# Yosys's suffix of a register's name gives its reset kind, which the change may alter
new_named = {name.split('$')[0]: name for name in new.registers() if not re.match(r'_\d+_$', name)}
seen_flop = '\\u_regs.div_overflow_seen$_SDFF_PN0_'
gains = []
changed = set()
for name in base.registers():
    old_replay = base.cells[name][1]['D'] in base.depends
    if re.match(r'_\d+_$', name):
        matches = new_by_key.get(base.key(name), [])
        if not matches:
            sys.exit('eco edits: unnamed register %s has no match in the new netlist' % name)
        new_replay = {new.cells[match][1]['D'] in new.depends for match in matches}
        if len(new_replay) != 1:
            sys.exit('eco edits: the matches of unnamed register %s disagree on replay_start' % name)
        new_replay = new_replay.pop()
    elif name.split('$')[0] in new_named:
        new_replay = new.cells[new_named[name.split('$')[0]]][1]['D'] in new.depends
    else:
        sys.exit('eco edits: register %s is not in the new netlist' % name)
    if new_replay and not old_replay:
        if name != seen_flop:
            sys.exit('eco edits: register %s gains replay_start' % name)
        gains.append(name)
    if old_replay and not new_replay:
        if name not in cells or cells[name][1]['D'] not in depends:
            sys.exit('eco edits: register %s is not a register on replay_start in the layout' % name)
        changed.add(name)
if not changed:
    sys.exit('eco edits: no register loses replay_start')
if gains != [seen_flop]:
    sys.exit('eco edits: %s does not gain replay_start' % seen_flop)
if cells.get(seen_flop, (None, {}))[1].get('D') in depends:
    sys.exit('eco edits: %s already reads replay_start in the layout' % seen_flop)

# sources: replay_start's flop gives its inverse on QN, the core reset synchroniser's
# last flop gives the reset itself on QN, and scan_mode holds the reset off
reset_net = layout.flop_output('\\u_core_reset_sync.sync_second$_DFF_P_')
mode_net = 'scan_mode'
tie_value = {}
for name, (master, pins) in cells.items():
    if master.startswith('TIEHI'):
        tie_value.update({net: 1 for net in pins.values()})
    elif master.startswith('TIELO'):
        tie_value.update({net: 0 for net in pins.values()})

# nets of replay_start, the reset and scan_mode alone
alone = {replay_net, reset_net, mode_net} | set(tie_value)
work = [replay_net, reset_net, mode_net]
while work:
    net = work.pop()
    for name, _ in loads.get(net, []):
        if not combinational(name) or not all(other in alone for _, other in inputs(name)):
            continue
        for output_net in output_nets(name):
            if output_net not in alone:
                alone.add(output_net)
                work.append(output_net)


def evaluate(net, values, memo):
    if net in values:
        return values[net]
    if net in tie_value:
        return tie_value[net]
    if net in memo:
        return memo[net]
    if net not in driver:
        sys.exit('eco edits: net %s has no driver' % net)
    name, pin = driver[net]
    master = cells[name][0]
    if not combinational(name):
        sys.exit('eco edits: net %s comes from a register (%s)' % (net, name))
    function = functions[family(master)][pin][1]
    arguments = {input_pin: evaluate(input_net, values, memo) for input_pin, input_net in inputs(name)}
    memo[net] = int(eval(python_expression(function), {}, arguments))
    return memo[net]


def truth_table(net, sources):
    table = []
    for index in range(1 << len(sources)):
        values = {source: (index >> bit) & 1 for bit, source in enumerate(reversed(sources))}
        table.append(evaluate(net, values, {}))
    return tuple(table)


control = alone & depends
table = {net: truth_table(net, [replay_net, reset_net, mode_net]) for net in control}
# the function with replay_start low (its QN high), over (reset QN, scan_mode)
with_replay_low = {net: bits[4:] for net, bits in table.items()}
reset_tables = {(1, 1, 0, 1): 'reset_n', (0, 0, 1, 0): 'reset'}
sources = collections.defaultdict(list)
for net in alone - depends - set(tie_value):
    bits = truth_table(net, [reset_net, mode_net])
    if bits in reset_tables:
        sources[reset_tables[bits]].append(net)


def entry_pins(flops):
    pins = collections.defaultdict(set)
    for flop in flops:
        stack = [cells[flop][1]['D']]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in control:
                sys.exit('eco edits: the D pin of %s is a control net' % flop)
            if net not in driver or not combinational(driver[net][0]):
                continue
            name = driver[net][0]
            for pin, input_net in inputs(name):
                if input_net in control:
                    pins[(name, pin)].add(flop)
                elif input_net in depends:
                    stack.append(input_net)
    return pins


def endpoints(name):
    ends = set()
    stack = list(output_nets(name))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            if combinational(load):
                stack.extend(output_nets(load))
            else:
                ends.add((load, pin))
    return ends


pins = entry_pins(changed)
for (name, pin) in pins:
    for load, load_pin in endpoints(name):
        if load not in changed or load_pin != 'D':
            sys.exit('eco edits: %s/%s also reaches %s/%s, which keeps replay_start' % (name, pin, load, load_pin))

edits = []
for (name, pin), flops in sorted(pins.items()):
    bits = with_replay_low[cells[name][1][pin]]
    if bits not in reset_tables:
        sys.exit('eco edits: %s/%s gets %s with replay_start low, neither the reset nor its inverse'
                 % (name, pin, bits))
    edits.append('pin %s %s %s' % (database_name(name), pin, reset_tables[bits]))

# lost count
# lose = accept & full & !pop, found by its truth table over the merge's registers
merge_registers = {
    'valid_port0': '\\u_port0.u_lane.mis_valid$', 'valid_port1': '\\u_port1.u_lane.mis_valid$',
    'valid_port2': '\\u_port2.u_lane.mis_valid$', 'valid_port3': '\\u_port3.u_lane.mis_valid$',
    'valid_fetch': '\\u_log_fetch.err_valid$', 'last_grant0': '\\u_compare.last_grant[0]$',
    'last_grant1': '\\u_compare.last_grant[1]$', 'last_grant2': '\\u_compare.last_grant[2]$',
    'refill_pending': '\\u_compare.refill_pending$', 'full': '\\u_compare.div_count[8]$',
    'pop_request': '\\u_compare.pop_request$', 'head_valid': '\\u_compare.div_head_valid$',
    'running': '\\u_clock_control.enable_sb$',
}
register_nets = {}
for key, prefix in merge_registers.items():
    found = [name for name in layout.registers() if name.startswith(prefix)]
    if len(found) != 1:
        sys.exit('eco edits: %d registers named %s*' % (len(found), prefix))
    register_nets[key] = layout.flop_output(found[0])
lost_flops = [name for name in ('\\u_compare.div_lost[0]$_SDFFE_PP0P_',
                                           '\\u_compare.div_overflow$_SDFFE_PP0P_')]
cone = set()
stack = [cells[flop][1]['D'] for flop in lost_flops]
while stack:
    net = stack.pop()
    if net in cone or net not in driver or not combinational(driver[net][0]):
        continue
    cone.add(net)
    stack.extend(input_net for _, input_net in inputs(driver[net][0]))
order = list(merge_registers)


def reference(values):
    # the registers give QN, the inverse of each bit
    bit = {key: 1 - values[register_nets[key]] for key in order}
    grant_index = bit['last_grant0'] | bit['last_grant1'] << 1 | bit['last_grant2'] << 2
    valid = [bit['valid_port0'], bit['valid_port1'], bit['valid_port2'], bit['valid_port3'], bit['valid_fetch']]
    after = [source > grant_index if grant_index < 4 else False for source in range(5)]
    upper = [valid[source] and after[source] for source in range(5)]
    candidates = upper if any(upper) else valid
    accept = any(candidates) and not bit['refill_pending'] and bit['running']
    pop = bit['pop_request'] and bit['head_valid']
    return {'not_full': 1 - bit['full'], 'not_accept': int(not accept), 'pop': int(pop)}


found_nets = {}
supported = set()
for net in cone:
    stack, seen, ok = [net], set(), True
    while stack and ok:
        current = stack.pop()
        if current in seen or current in register_nets.values():
            continue
        seen.add(current)
        if current not in driver or not combinational(driver[current][0]):
            ok = False
            break
        stack.extend(input_net for _, input_net in inputs(driver[current][0]))
    if ok:
        supported.add(net)
candidates = sorted(supported | {register_nets['full']})
matches = {net: {'not_full', 'not_accept', 'pop'} for net in candidates}
for index in range(1 << len(order)):
    values = {register_nets[key]: (index >> bit) & 1 for bit, key in enumerate(order)}
    expected = reference(values)
    memo = {}
    for net in candidates:
        if matches[net]:
            value = evaluate(net, values, memo)
            matches[net] = {key for key in matches[net] if expected[key] == value}
for net in candidates:
    for key in matches[net]:
        found_nets.setdefault(key, net)
for key in ('not_full', 'not_accept', 'pop'):
    if key not in found_nets:
        sys.exit('eco edits: no net of the merge gives %s' % key)

with open(edits_file, 'w') as out:
    out.write('# generated by flow/eco_function_edits.py from %s\n' % os.path.basename(layout_file))
    for kind in ('reset_n', 'reset'):
        for net in sorted(sources[kind]):
            out.write('source %s %s\n' % (kind, database_name(net)))
    for line in edits:
        out.write(line + '\n')
    replay_table = table[replay_net]
    for net in sorted(net for net in control if table[net] == replay_table):
        out.write('source replay_n %s\n' % database_name(net))
    for key in ('not_full', 'not_accept', 'pop'):
        out.write('net %s %s\n' % (key, database_name(found_nets[key])))
    for flop in lost_flops:
        out.write('lost %s\n' % database_name(flop))
    out.write('seen %s\n' % database_name(seen_flop))

unnamed = sorted(name for name in changed if re.match(r'_\d+_$', name))
named = collections.Counter(re.sub(r'\[\d+\]', '', name.split('$')[0]).split('.', 1)[1] for name in changed
                            if name not in unnamed)
print('eco edits: %d registers lose replay_start from their clear, %d of them unnamed: %s'
      % (len(changed), len(unnamed), ' '.join(unnamed)))
print('eco edits: named, over the four ports: %s' % ', '.join('%s %d' % item for item in sorted(named.items())))
print('eco edits: %d gate pins move to the reset, %d to its inverse'
      % (sum(line.endswith(' reset_n') for line in edits), sum(line.endswith(' reset') for line in edits)))
print('eco edits: reset nets %d, inverse reset nets %d' % (len(sources['reset_n']), len(sources['reset'])))
print('eco edits: lost count from %s' % ' '.join('%s=%s' % (key, found_nets[key]) for key in ('not_full', 'not_accept', 'pop')))
