# ============================================================================
# scan_netlist.py : gate netlist and LEF readers for the scan checks
# ============================================================================

import os
import re
import subprocess
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},.;:=#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings of the layout flow
# ----------------------------------------------------------------------------

def flow_settings(settings_file, level=None):
    """LEF files, and the scan chains of a level if one is named."""
    chains_of_level = f"$scan_chains({level})" if level else "{}"
    script = (
        f"source {{{settings_file}}}\n"
        "puts [list $tech_lef]\n"
        "puts $cell_lefs\n"
        "puts $macro_lefs\n"
        f"puts {chains_of_level}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"settings: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if len(lines) != 4:
        raise NetlistError(f"settings: expected 4 lines from Tcl, got {len(lines)}")
    lefs = lines[0].split() + lines[1].split() + lines[2].split()
    chains = []
    for match in re.finditer(r"\{(\d+)\s+(\d+)\s+(\w+)\}", lines[3]):
        chains.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    if level and not chains:
        raise NetlistError(f"settings: no scan chains for {level}")
    return lefs, chains


def spare_prefix(settings_file):
    """Name prefix of the layout's spare cells, which stay off the chains."""
    script = f"source {{{settings_file}}}\nputs $spare_prefix\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    prefix = result.stdout.strip()
    if result.returncode != 0 or not prefix:
        raise NetlistError(f"settings: no spare prefix {result.stderr.strip()}")
    return prefix


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin name -> direction
        self.supplies = set()

    @property
    def signal_pins(self):
        return {pin: direction for pin, direction in self.pins.items()
                if pin not in self.supplies}


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"LEF {path} does not exist")
        macro = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "inout"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro.supplies.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ("punct", ";"):
            yield current
            current = []
        elif token == ("name", "endmodule"):
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError("netlist ends inside a statement")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}          # pin bit name -> net


class Netlist:
    """One flat module: ports, nets, instances and aliases from assigns."""

    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} does not exist")
        self.path = path
        self.top = top
        self.ports = {}         # port name -> (direction, msb, lsb or None)
        self.widths = {}        # bus name -> (msb, lsb)
        self.instances = {}
        self.parent = {}
        with open(path) as handle:
            self._parse(tokenize(handle.read()))
        if not self.ports and not self.instances:
            raise NetlistError(f"module {top} not found in {path}")

    # Union of nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Port names win, so that a port keeps its own name.
        if second.split("[")[0] in self.ports:
            first, second = second, first
        self.parent[second] = first

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _parse(self, tokens):
        inside = False
        for statement in statements(tokens):
            head = statement[0][1] if statement else ""
            if head == "module":
                inside = len(statement) > 1 and statement[1][1] == self.top
            elif head == "endmodule":
                if inside:
                    return
            elif not inside:
                continue
            elif head in DECLARATIONS:
                self._declaration(statement)
            elif head == "assign":
                self._assign(statement)
            elif statement:
                self._instance(statement)

    def _declaration(self, statement):
        kind = statement[0][1]
        position = 1
        msb = lsb = None
        if position < len(statement) and statement[position] == ("punct", "["):
            msb = int(statement[position + 1][1])
            lsb = int(statement[position + 3][1])
            position += 5
        for token in statement[position:]:
            if token[0] == "name":
                if msb is not None:
                    self.widths[token[1]] = (msb, lsb)
                if kind in DIRECTIONS:
                    self.ports[token[1]] = (kind, msb, lsb)

    def _expression(self, tokens, position):
        """Bits of one expression, most significant first, and the next position."""
        kind, value = tokens[position]
        if (kind, value) == ("punct", "{"):
            bits = []
            position += 1
            while True:
                part, position = self._expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ("punct", ","):
                    position += 1
                elif tokens[position] == ("punct", "}"):
                    return bits, position + 1
                else:
                    raise NetlistError(f"bad concatenation near {tokens[position][1]}")
        if kind == "const":
            return self._constant(value), position + 1
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        position += 1
        if position < len(tokens) and tokens[position] == ("punct", "["):
            high = int(tokens[position + 1][1])
            if tokens[position + 2] == ("punct", ":"):
                low = int(tokens[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)], position + 5
            return [f"{value}[{high}]"], position + 3
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)], position
        return [value], position

    @staticmethod
    def _constant(text):
        text = text.replace(" ", "").replace("_", "")
        size, rest = text.split("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:]
        if base != "b":
            if any(character in "xXzZ?" for character in digits):
                raise NetlistError(f"constant {text} with unknown digits")
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        width = int(size) if size else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]

    def _assign(self, statement):
        left, position = self._expression(statement, 1)
        if statement[position] != ("punct", "="):
            raise NetlistError("assign without =")
        right, _ = self._expression(statement, position + 1)
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.join(target, source)

    def _instance(self, statement):
        position = 1
        if statement[position] == ("punct", "#"):
            depth = 0
            while True:
                position += 1
                if statement[position] == ("punct", "("):
                    depth += 1
                elif statement[position] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        master = statement[0][1]
        name = statement[position][1]
        instance = Instance(name, master)
        position += 1
        if statement[position] != ("punct", "("):
            raise NetlistError(f"instance {name}: expected (")
        position += 1
        while statement[position] != ("punct", ")"):
            if statement[position] == ("punct", ","):
                position += 1
                continue
            if statement[position] != ("punct", "."):
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = statement[position + 1][1]
            position += 3
            if statement[position] == ("punct", ")"):
                instance.pins[pin] = []
                position += 1
                continue
            bits, position = self._expression(statement, position)
            if statement[position] != ("punct", ")"):
                raise NetlistError(f"instance {name}: pin {pin} is not closed")
            position += 1
            instance.pins[pin] = bits
        self.instances[name] = instance

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def connect(self, macros, block_ports):
        """Splits bus pins into bits and builds drivers and loads of each net."""
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.net_of = {}
        for instance in self.instances.values():
            if instance.master in block_ports:
                directions = block_ports[instance.master]
            elif instance.master in macros:
                directions = macros[instance.master].signal_pins
            else:
                raise NetlistError(f"{instance.name}: no LEF or partition for {instance.master}")
            for pin, bits in instance.pins.items():
                if len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin if pin in directions else f"{pin}[0]"]
                for pin_bit, bit in zip(names, bits):
                    if pin_bit not in directions:
                        raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin_bit}")
                    net = self.find(bit)
                    self.net_of[(instance.name, pin_bit)] = net
                    if directions[pin_bit] == "output":
                        self.drivers[net].append((instance.name, pin_bit))
                    else:
                        self.loads[net].append((instance.name, pin_bit))
        self.port_of_net = defaultdict(list)
        for name in self.ports:
            for bit in self.port_bits(name):
                self.port_of_net[self.find(bit)].append(bit)
