"""Scan chains of a structural netlist and their description."""

import hashlib
import re
from dataclasses import dataclass, field
from pathlib import Path

DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"(\w+)\s+(@\d+|\w+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET = re.compile(r"(@\d+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$")
CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-FxXzZ]+$")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_CELL = "SDFH"
SCAN_PIN = "SI"
SCAN_OUTPUT = "QN"
CLOCK_PIN = "CLK"

# Output pins of the kit's cells, by name
CELL_OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.alias = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def port_bits(self, port):
        if port not in self.widths:
            return [port]
        msb, lsb = self.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, expression, names):
        """Return the bit nets of a pin expression, most significant first."""
        if not expression:
            return []
        if expression.startswith("{") and expression.endswith("}"):
            return [bit for part in expression[1:-1].split(",") for bit in self.bits(part.strip(), names)]
        if CONSTANT.match(expression):
            return ["'" + expression]
        match = NET.match(expression)
        if not match:
            raise ValueError(f"pin expression '{expression}'")
        base = names[int(match.group(1)[1:])] if match.group(1).startswith("@") else match.group(1)
        if match.group(2):
            return [base + match.group(2).replace(" ", "")]
        return self.port_bits(base)


def read_netlist(path):
    """Read the modules of a structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)

    # Hide escaped names, which may hold any character
    names = []

    def hide(match):
        names.append(match.group(0)[1:])
        return f" @{len(names) - 1} "

    text = re.sub(r"\\\S+", hide, text)

    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise ValueError(f"statement outside a module: {statement[:60]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, listing = declaration.groups()
            for net in listing.split(","):
                net = net.strip()
                net = names[int(net[1:])] if net.startswith("@") else net
                if msb is not None:
                    module.widths[net] = (int(msb), int(lsb))
                if kind in ("input", "output"):
                    module.directions[net] = kind
            continue
        if statement.startswith("assign"):
            left, right = (side.strip() for side in statement[len("assign"):].split("="))
            for target, source in zip(module.bits(left, names), module.bits(right, names)):
                if target != source and not source.startswith("'"):
                    module.alias[module.canonical(source)] = module.canonical(target)
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            raise ValueError(f"unparsed statement in {module.name}: {statement[:80]}")
        cell, name, body = instance.groups()
        name = names[int(name[1:])] if name.startswith("@") else name
        if PIN.sub("", body).replace(",", "").strip():
            raise ValueError(f"unparsed connection of {name} in {module.name}: {body[:80]}")
        pins = {pin: module.bits(expression, names) for pin, expression in PIN.findall(body)}
        module.instances.append((cell, name, pins))

    # Index ports, loads and drivers of each net
    for module in modules.values():
        for port, direction in module.directions.items():
            side = module.inputs if direction == "input" else module.outputs
            for bit in module.port_bits(port):
                side[module.canonical(bit)] = bit
        for index, (cell, name, pins) in enumerate(module.instances):
            block = modules.get(cell)
            for pin, nets in pins.items():
                width = len(nets)
                driving = block.directions.get(pin) == "output" if block else pin in CELL_OUTPUTS
                for position, net in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = module.canonical(net)
                    module.loads.setdefault(net, []).append((index, key))
                    if driving:
                        module.drivers.setdefault(net, []).append((index, key))
    return modules


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def pin_net(module, index, pin):
    """Return the net on a pin or on one bit of a bus pin."""
    name, _, bit = pin.rstrip("]").partition("[")
    nets = module.instances[index][2].get(name, [])
    position = len(nets) - 1 - int(bit) if bit else 0
    if not nets or not 0 <= position < len(nets) or (not bit and len(nets) != 1):
        return None
    return module.canonical(nets[position])


@dataclass
class Cell:
    path: str
    cell_type: str
    inverted: int
    clock: str
    scan_pin: str = SCAN_PIN
    output_pin: str = SCAN_OUTPUT


@dataclass
class Crossing:
    kind: str
    instance: str
    pin: str
    inverted: int


@dataclass
class Chain:
    scan_in: str
    scan_out: str = ""
    clock: str = ""
    inverted: int = 0
    entries: list = field(default_factory=list)
    stop: str = ""

    @property
    def number(self):
        return int(self.scan_in[len(SCAN_IN) + 1:-1])

    @property
    def cells(self):
        return [entry for entry in self.entries if isinstance(entry, Cell)]


class Tracer:
    """Trace scan chains and clocks through a level and the blocks it holds."""

    def __init__(self, modules):
        self.modules = modules
        self.block_chains = {}
        self.clocks = {}

    def clock_port(self, module, net):
        """Follow a clock net back through buffers, inverters and clock gates to an input port.

        A net that leads elsewhere gives the reason instead, after a '?'.
        """
        start = net
        path = []
        while True:
            key = (module.name, net)
            if key in self.clocks:
                port = self.clocks[key]
                break
            if net in module.inputs:
                port = module.inputs[net]
                break
            drivers = module.drivers.get(net, [])
            if len(drivers) != 1:
                port = f"?{len(drivers)} drivers on net {net}"
                break
            index, pin = drivers[0]
            cell, name, _ = module.instances[index]
            if re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "Y":
                source = "A"
            elif cell.startswith("ICG") and pin == "GCLK":
                source = "CLK"
            else:
                port = f"?{cell} {name} pin {pin} drives net {net}"
                break
            path.append(key)
            net = pin_net(module, index, source)
            if net is None:
                port = f"?{cell} {name} has no pin {source}"
                break
        for key in path + [(module.name, start)]:
            self.clocks[key] = port
        return port

    def trace(self, module, start):
        """Return the chain from an input port to a scan output port."""
        chain = Chain(start)
        outputs = {net: port for net, port in module.outputs.items() if port.startswith(SCAN_OUT + "[")}
        net = module.canonical(start)
        inverted = 0
        seen = set()
        while True:
            # Find the next scan element behind buffers and inverters
            ends, queue, visited = [], [(net, inverted)], set()
            while queue:
                current, parity = queue.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                if current in outputs:
                    ends.append(("port", outputs[current], parity))
                for index, pin in module.loads.get(current, []):
                    cell = module.instances[index][0]
                    if pin == SCAN_PIN and cell.startswith(SCAN_CELL):
                        ends.append(("cell", index, parity))
                    elif pin == "A" and re.match(r"(BUF|HB)", cell):
                        queue.append((pin_net(module, index, "Y"), parity))
                    elif pin == "A" and cell.startswith(("INV", "CKINV")):
                        queue.append((pin_net(module, index, "Y"), parity ^ 1))
                    elif cell in self.modules and pin.startswith(SCAN_IN + "["):
                        ends.append(("block", (index, pin), parity))
            if len(ends) != 1:
                found = " and ".join(self.describe(module, end) for end in ends) or "no scan element"
                chain.stop = f"net {net}, which reaches {found}"
                return chain

            kind, element, inverted = ends[0]
            if kind == "port":
                chain.scan_out = element
                chain.inverted = inverted
                return chain
            if element in seen:
                chain.stop = f"a loop at net {net}"
                return chain
            seen.add(element)
            if kind == "cell":
                cell, name, _ = module.instances[element]
                inverted ^= 1
                clock = self.clock_port(module, pin_net(module, element, CLOCK_PIN))
                chain.entries.append(Cell(name, cell, inverted, clock))
                net = pin_net(module, element, SCAN_OUTPUT)
                where = f"{name} pin {SCAN_OUTPUT}"
            else:
                index, pin = element
                cell, name, _ = module.instances[index]
                inner = self.block_chain(cell, pin)
                if inner.stop:
                    chain.stop = f"block {name}, whose chain from {pin} stops at {inner.stop}"
                    return chain
                chain.entries.append(Crossing("enter", name, pin, inverted))
                for entry in inner.entries:
                    if isinstance(entry, Cell):
                        clock = entry.clock
                        if not clock.startswith("?"):
                            clock = self.clock_port(module, pin_net(module, index, clock))
                        chain.entries.append(Cell(f"{name}/{entry.path}", entry.cell_type,
                                                  entry.inverted ^ inverted, clock))
                    else:
                        chain.entries.append(Crossing(entry.kind, f"{name}/{entry.instance}", entry.pin,
                                                      entry.inverted ^ inverted))
                inverted ^= inner.inverted
                chain.entries.append(Crossing("leave", name, inner.scan_out, inverted))
                net = pin_net(module, index, inner.scan_out)
                where = f"{name} pin {inner.scan_out}"
            if net is None:
                chain.stop = f"{where}, which is not connected"
                return chain

    def block_chain(self, cell, pin):
        if (cell, pin) not in self.block_chains:
            self.block_chains[cell, pin] = self.trace(self.modules[cell], pin)
        return self.block_chains[cell, pin]

    def describe(self, module, end):
        kind, element, _ = end
        if kind == "port":
            return f"port {element}"
        if kind == "cell":
            return f"scan cell {module.instances[element][1]}"
        return f"block {module.instances[element[0]][1]} pin {element[1]}"

    def scan_cells(self, module, prefix=""):
        """Return the paths of every scan cell in a level and its blocks."""
        paths = []
        for cell, name, _ in module.instances:
            if cell.startswith(SCAN_CELL):
                paths.append(prefix + name)
            elif cell in self.modules:
                paths.extend(self.scan_cells(self.modules[cell], f"{prefix}{name}/"))
        return paths


def chain_clock(chain):
    """Return the one clock of a chain's cells, or an error that starts with '?'."""
    clocks = sorted({cell.clock for cell in chain.cells})
    broken = [clock for clock in clocks if clock.startswith("?")]
    if broken:
        return broken[0]
    if len(clocks) != 1:
        return f"?cells on {' and '.join(clocks) or 'no clock'}"
    return clocks[0]


# Chain description
# Blank lines and lines from '#' are skipped. The file holds:
#   design LEVEL
#   netlist MODULE FILE sha256 DIGEST           one a netlist read
#   chain SCAN_IN SCAN_OUT clock CLOCK length N inverted 0|1
#   cell POSITION PATH TYPE SCAN_PIN OUTPUT_PIN 0|1
#   enter|leave INSTANCE PIN 0|1                 chain passes a block pin
#   end SCAN_IN
# The last field of cell, enter and leave lines, and the chain's inverted
# field, are 1 where the value there is the complement of the bit shifted in.

def write_description(path, level, netlists, chains):
    lines = [
        f"# {level} scan chains",
        "# Generated by scripts/scan_chains.py from the netlists named below.",
        "# Cells are listed in shift order from the scan input. The last field of",
        "# cell, enter and leave lines is 1 where the value is the complement of",
        "# the bit shifted in. Enter and leave lines mark a block instance's pins.",
        f"design {level}",
    ]
    lines += [f"netlist {module} {Path(netlist).name} sha256 {file_digest(netlist)}" for module, netlist in netlists]
    for chain in chains:
        lines += ["", f"chain {chain.scan_in} {chain.scan_out} clock {chain.clock} "
                      f"length {len(chain.cells)} inverted {chain.inverted}"]
        position = 0
        for entry in chain.entries:
            if isinstance(entry, Cell):
                position += 1
                lines.append(f"cell {position} {entry.path} {entry.cell_type} {entry.scan_pin} "
                             f"{entry.output_pin} {entry.inverted}")
            else:
                lines.append(f"{entry.kind} {entry.instance} {entry.pin} {entry.inverted}")
        lines.append(f"end {chain.scan_in}")
    temporary = Path(f"{path}.partial")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def read_description(path):
    """Return the level, the netlists and the chains of a description."""
    level, netlists, chains = None, [], []
    chain, length = None, 0
    flag = {"0": 0, "1": 1}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        kind = words[0]
        if kind == "design" and len(words) == 2 and level is None:
            level = words[1]
        elif kind == "netlist" and len(words) == 5 and words[3] == "sha256" and chain is None:
            netlists.append((words[1], words[2], words[4]))
        elif (kind == "chain" and len(words) == 9 and words[3::2] == ["clock", "length", "inverted"]
              and words[6].isdigit() and words[8] in flag and chain is None):
            chain = Chain(words[1], words[2], words[4], flag[words[8]])
            length = int(words[6])
        elif kind == "cell" and len(words) == 7 and words[6] in flag and chain is not None:
            if words[1] != str(len(chain.cells) + 1):
                raise ValueError(f"{where}: position {words[1]}, expected {len(chain.cells) + 1}")
            chain.entries.append(Cell(words[2], words[3], flag[words[6]], chain.clock, words[4], words[5]))
        elif kind in ("enter", "leave") and len(words) == 4 and words[3] in flag and chain is not None:
            chain.entries.append(Crossing(kind, words[1], words[2], flag[words[3]]))
        elif kind == "end" and len(words) == 2 and chain is not None and words[1] == chain.scan_in:
            if len(chain.cells) != length:
                raise ValueError(f"{where}: chain from {chain.scan_in} lists {len(chain.cells)} cells, "
                                 f"its length is {length}")
            chains.append(chain)
            chain = None
        else:
            raise ValueError(f"{where}: unparsed line '{line.strip()[:80]}'")
    if chain is not None:
        raise ValueError(f"{path}: chain from {chain.scan_in} has no end line")
    if level is None or not netlists or not chains:
        raise ValueError(f"{path}: no design, netlist or chain line")
    return level, netlists, chains
