"""Readers for the hand-off views"""

import re

LIBERTY_TOKEN = re.compile(
    r'(?P<open>[A-Za-z_]\w*)\s*\((?P<open_args>[^(){};]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^;{}]*?)\)\s*;',
    re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Return the library group of a Liberty file as a tree of groups"""
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = Group('file', path)
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group('open'):
            group = Group(match.group('open'), match.group('open_args').strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group('close'):
            if len(stack) == 1:
                raise ValueError(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group('simple'):
            stack[-1].attributes[match.group('simple')] = match.group('value').strip().strip('"')
        else:
            stack[-1].attributes[match.group('complex')] = match.group('complex_args').strip()
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups left open')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def liberty_cell_pins(library, cell_name):
    """Return {bit: direction} and {supply: pg_type} of one cell"""
    cells = [cell for cell in library.children('cell') if cell.name == cell_name]
    if len(cells) != 1:
        raise ValueError(f'{len(cells)} cells named {cell_name} in library {library.name}')
    cell = cells[0]
    pins = {}
    for pin in cell.children('pin'):
        pins[pin.name] = pin.attributes.get('direction', 'none')
    for bus in cell.children('bus'):
        bus_direction = bus.attributes.get('direction', 'none')
        for pin in bus.children('pin'):
            pins[pin.name] = pin.attributes.get('direction', bus_direction)
    supplies = {pin.name: pin.attributes.get('pg_type', 'none') for pin in cell.children('pg_pin')}
    return pins, supplies


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = {}


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = 'SIGNAL'
        self.shapes = []


def read_lef(path):
    """Return {macro name: Macro} with pins, their shapes and the obstructions"""
    macros = {}
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(';', ' ; ').split()
            if not words or words[0] == '#':
                continue
            keyword = words[0]
            if keyword == 'MACRO':
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif keyword == 'SIZE':
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == 'PIN':
                pin = LefPin(words[1])
                macro.pins[pin.name] = pin
            elif keyword == 'OBS':
                in_obstruction = True
                pin = None
            elif keyword == 'DIRECTION' and pin is not None:
                pin.direction = words[1]
            elif keyword == 'USE' and pin is not None:
                pin.use = words[1]
            elif keyword == 'LAYER' and (pin is not None or in_obstruction):
                layer = words[1]
            elif keyword == 'RECT':
                box = tuple(float(word) for word in words[1:5])
                if in_obstruction:
                    macro.obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin.shapes.append((layer, box))
            elif keyword == 'END':
                if len(words) > 1 and pin is not None and words[1] == pin.name:
                    pin = None
                elif len(words) == 1 or words[1] == ';':
                    in_obstruction = False
                elif words[1] == macro.name:
                    macro = None
    return macros


PORT_DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*?);', re.M)


def verilog_module_ports(path, module):
    """Return the ports of a module as [(name, direction, msb, lsb)], msb None for a scalar"""
    with open(path) as file:
        text = file.read()
    start = re.search(r'^\s*module\s+\\?' + re.escape(module) + r'\b', text, re.M)
    if not start:
        raise ValueError(f'{path}: no module {module}')
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    ports = []
    for match in PORT_DECLARATION.finditer(body):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(','):
            name = name.strip()
            if name.startswith('\\'):
                name = name[1:]
            if name:
                ports.append((name, direction,
                              None if msb is None else int(msb),
                              None if lsb is None else int(lsb)))
    return ports


def port_bits(ports):
    """Expand ports to {bit name: direction}"""
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                bits[f'{name}[{index}]'] = direction
    return bits


def sdc_case_values(path):
    """Return {port: value} from the set_case_analysis lines of an SDC file"""
    values = {}
    pattern = re.compile(r'^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+?)\}?\]')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                values[match.group(2).strip()] = match.group(1)
    return values
