"""Word-parallel logic simulation of a flat gate-level netlist of the kit's cells.

Registers, macro outputs and input ports are the sources. Each net gets a signature: an integer
whose bits are the net's values over a set of random vectors, so that two nets with equal
signatures compute the same function of the sources with high likelihood.
"""
import random
import re

# LIBERTY
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')


def read_liberty(path):
    """Output functions and input pins of every cell: {cell: {'outputs': {pin: function}, 'inputs': [...]}}."""
    cells = {}
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = CELL_RE.match(line)
            if match:
                cell = {'outputs': {}, 'inputs': [], 'sequential': False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r'^\s*(ff|latch|statetable)\s*\(', line):
                cell['sequential'] = True
            match = PIN_RE.match(line)
            if match:
                pin = match.group(1)
                continue
            match = DIRECTION_RE.match(line)
            if match and pin:
                if match.group(1) == 'input':
                    cell['inputs'].append(pin)
                elif match.group(1) == 'output':
                    cell['outputs'].setdefault(pin, None)
                continue
            match = FUNCTION_RE.match(line)
            if match and pin:
                cell['outputs'][pin] = match.group(1)
    return cells


def compile_function(text):
    """Liberty boolean syntax to a Python expression over the pin names and the mask M."""
    text = text.replace('+', '|').replace('*', '&')
    # Postfix complement
    while "'" in text:
        text = re.sub(r"(\w+|\([^()]*\))'", r'(~\1)', text, count=1)
    text = text.replace('!', '~')
    # Juxtaposition is AND
    text = re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', text)
    text = re.sub(r'\b1\b', 'M', text)
    text = re.sub(r'\b0\b', '0', text)
    return compile(f'({text}) & M', text, 'eval')


# NETLIST
INSTANCE_RE = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
CONNECTION_RE = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.\'$]+)?\s*\)')


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Instances of the top module: [(cell, name, {pin: net})], and the top's assign statements."""
    with open(path) as stream:
        text = stream.read()
    instances = []
    assigns = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith('assign'):
            match = re.match(r'assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$', statement, re.S)
            if match:
                assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r'(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$', statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in CONNECTION_RE.findall(match.group(3)):
            if net:
                pins[pin] = clean(net)
        instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, assigns


class Netlist:
    """A netlist with its sources, registers and a topological order of its gates."""

    def __init__(self, path, library):
        self.instances, assigns = read_netlist(path)
        self.library = library
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.registers = {}
        self.gates = []
        self.sources = []
        self.loads = {}
        for cell, name, pins in self.instances:
            view = library.get(cell)
            for pin, net in pins.items():
                if view and pin in view['inputs']:
                    self.loads.setdefault(net, []).append((name, pin))
            if view is None:
                # A macro: every output pin is a source of its own
                for pin, net in pins.items():
                    if re.match(r'(dout|Q)', pin):
                        self.sources.append((f'{name}/{pin}', net, False))
                continue
            if view['sequential']:
                if 'CLK' not in pins and 'GATE' in pins:
                    continue
                if 'GCLK' in pins:
                    continue
                self.registers[register_name(name)] = (name, cell, pins)
                if 'Q' in pins:
                    self.sources.append((register_name(name), pins['Q'], False))
                if 'Q_N' in pins:
                    self.sources.append((register_name(name), pins['Q_N'], True))
                continue
            outputs = [pin for pin, function in view['outputs'].items() if function is not None and pin in pins]
            if not outputs:
                continue
            self.gates.append((name, cell, pins, outputs))
            for pin in outputs:
                self.driver[pins[pin]] = name
        self.order = self._order()
        self.gates_by_name = {gate[0]: gate for gate in self.gates}

    def _order(self):
        by_name = {gate[0]: gate for gate in self.gates}
        state = {}
        order = []
        for gate in self.gates:
            if gate[0] in state:
                continue
            stack = [(gate[0], False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(by_name[name])
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                _, cell, pins, outputs = by_name[name]
                for pin in self.library[cell]['inputs']:
                    net = self.resolve(pins.get(pin, ''))
                    driver = self.driver.get(net)
                    if driver and not state.get(driver):
                        stack.append((driver, False))
        return order

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net

    def simulate(self, values, width, ports=(), gates=None):
        """Signatures of every net, from {source name: signature}; a source not given is random.
        With gates, only those gates are evaluated."""
        mask = (1 << width) - 1
        nets = {'1\'b0': 0, '1\'b1': mask, '0': 0, '1': mask}
        for key, value in values.items():
            if key.startswith('net:'):
                nets[key[4:]] = value
        for name, net, inverted in self.sources:
            value = values.get(name)
            if value is None:
                value = random.getrandbits(width)
                values[name] = value
            nets[net] = (~value & mask) if inverted else value
        for port in ports:
            value = values.get(port)
            if value is None:
                value = random.getrandbits(width)
                values[port] = value
            nets[port] = value
        for name, cell, pins, outputs in self.order:
            if gates is not None and name not in gates:
                continue
            view = self.library[cell]
            scope = {'M': mask}
            for pin in view['inputs']:
                net = self.resolve(pins.get(pin, ''))
                if net not in nets:
                    value = values.get('net:' + net)
                    if value is None:
                        value = random.getrandbits(width)
                        values['net:' + net] = value
                    nets[net] = value
                scope[pin] = nets[net]
            for pin in outputs:
                nets[pins[pin]] = eval(function_code(cell, pin, view), {}, scope)
        for left, right in self.alias.items():
            if right in nets:
                nets[left] = nets[right]
        return nets


_CODE = {}


def function_code(cell, pin, view):
    key = (cell, pin)
    if key not in _CODE:
        _CODE[key] = compile_function(view['outputs'][pin])
    return _CODE[key]


def register_name(instance):
    """A register's RTL name from its instance, without the synthesis suffix."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


def cone(netlist, nets):
    """Gates in the fan-in of the given nets, up to sources."""
    driver = {}
    for gate in netlist.gates:
        for pin in gate[3]:
            driver[gate[2][pin]] = gate
    found = set()
    stack = [netlist.resolve(net) for net in nets]
    while stack:
        net = stack.pop()
        gate = driver.get(net)
        if gate is None or gate[0] in found:
            continue
        found.add(gate[0])
        for pin in netlist.library[gate[1]]['inputs']:
            if pin in gate[2]:
                stack.append(netlist.resolve(gate[2][pin]))
    return found
