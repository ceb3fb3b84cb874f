"""Reads the components and the routed nets of a DEF: each cell's master and place, and each net's pins and the
layers of its wires and vias. Used by the metal-only ECO's reports and by the spare check."""
import collections
import re

_COMPONENT = re.compile(r'^\s*- (\S+) (\S+)(.*?);', re.S)
_PLACED = re.compile(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)')
_PIN = re.compile(r'\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)')
_LAYER = re.compile(r'(?:ROUTED|NEW) (\S+)')
_VIA = re.compile(r'\) (\S+)(?: \S+)?\s*(?=$|\n|;)', re.M)


def unescape(name):
    return name.replace('\\', '')


def _section(text, keyword):
    start = text.find('\n' + keyword + ' ')
    if start < 0:
        raise ValueError(f'no {keyword} section')
    end = text.find('\nEND ' + keyword, start)
    if end < 0:
        raise ValueError(f'no end of the {keyword} section')
    return text[text.index('\n', start + 1) + 1:end]


class Def:
    """cells: name -> (master, x, y, orient) in database units; nets: name -> Net"""

    def __init__(self, path, nets=True):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
        if not units:
            raise ValueError(f'{path}: no UNITS line')
        self.units = int(units.group(1))
        self.via_layers = {}
        vias = text.find('\nVIAS ')
        if vias >= 0:
            for entry in _section(text, 'VIAS').split(';'):
                match = re.search(r'- (\S+)', entry)
                layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', entry)
                if match and layers:
                    self.via_layers[match.group(1)] = layers.group(2)
        self.cells = {}
        for entry in _section(text, 'COMPONENTS').split(';'):
            entry = entry.strip()
            if not entry.startswith('- '):
                continue
            fields = entry.split()
            name, master = unescape(fields[1]), fields[2]
            placed = _PLACED.search(entry)
            if placed:
                self.cells[name] = (master, int(placed.group(1)), int(placed.group(2)), placed.group(3))
            else:
                self.cells[name] = (master, None, None, None)
        self.nets = {}
        self.text_of = {}
        if nets:
            body = _section(text, 'NETS')
            for entry in re.split(r'\n\s*- ', '\n' + body)[1:]:
                entry = entry.rstrip().rstrip(';')
                name = unescape(entry.split(None, 1)[0])
                self.text_of[name] = entry
                self.nets[name] = Net(name, entry, self.via_layers)


class Net:
    def __init__(self, name, entry, via_layers):
        self.name = name
        head, _, routing = entry.partition('+ ROUTED')
        self.pins = [(unescape(inst), pin) for inst, pin in _PIN.findall(head)]
        self.routed = bool(routing)
        self.wire_layers = collections.Counter()
        self.cut_layers = collections.Counter()
        self.shapes = []
        if routing:
            for segment in re.split(r'\bNEW\b', 'ROUTED' + routing):
                segment = segment.strip()
                if not segment:
                    continue
                segment = re.sub(r'^ROUTED\s+', '', segment)
                tokens = segment.split()
                layer = tokens[0]
                self.wire_layers[layer] += 1
                self.shapes.append(segment)
                last = tokens[-1]
                if last.endswith(';'):
                    last = last[:-1]
                if not last.endswith(')') and last != layer:
                    via = last
                    # VIA12 and the like are the kit's own vias; generated ones are in VIAS
                    cut = via_layers.get(via)
                    if cut is None:
                        match = re.match(r'VIA(\d)(\d)', via)
                        cut = f'V{match.group(1)}' if match else via
                    self.cut_layers[cut] += 1

    def layers(self):
        """every wire and cut layer that the net's routing uses"""
        return sorted(set(self.wire_layers) | set(self.cut_layers), key=layer_order)


def layer_order(name):
    match = re.match(r'([MV])(\d+)', name)
    if not match:
        return (99, name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == 'V' else 0), name)
