#!/usr/bin/env python3
"""Scan shift check of a placed netlist."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPORT_LINE = re.compile(r"(scan_in\[\d+\]) (scan_out\[\d+\]) (\w+) flops (\d+) blocks (\d+)")
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"(\w+)\s+(@\d+|\w+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET = re.compile(r"(@\d+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$")
CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-FxXzZ]+$")
MARGIN = 32

failures = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    failures.append(message)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.alias = {}
        self.loads = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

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
        if base in self.widths:
            msb, lsb = self.widths[base]
            step = -1 if msb >= lsb else 1
            return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
        return [base]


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
            _, msb, lsb, listing = declaration.groups()
            for net in listing.split(","):
                net = net.strip()
                net = names[int(net[1:])] if net.startswith("@") else net
                if msb is not None:
                    module.widths[net] = (int(msb), int(lsb))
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

    # Index the loads of each net
    for module in modules.values():
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    module.loads.setdefault(module.canonical(net), []).append((index, key))
    return modules


def output_net(module, index, pin):
    """Return the net on an output pin or on one bit of an output bus."""
    name, _, bit = pin.rstrip("]").partition("[")
    nets = module.instances[index][2].get(name, [])
    position = len(nets) - 1 - int(bit) if bit else 0
    if not nets or not 0 <= position < len(nets) or (not bit and len(nets) != 1):
        return None
    return module.canonical(nets[position])


def trace(modules, module, start_port, end_ports, chain_of_block):
    """Follow a chain from an input port through buffers, inverters, flops and blocks."""
    outputs = {module.canonical(port): port for port in end_ports}
    net = module.canonical(start_port)
    flops, blocks, inversions = 0, [], 0
    seen = set()
    while True:
        # Find the next scan element behind buffers and inverters
        ends, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                ends.append(("port", outputs[current], inverted))
            for index, pin in module.loads.get(current, []):
                cell = module.instances[index][0]
                if pin == "SI" and cell.startswith("SDFH"):
                    ends.append(("flop", index, inverted))
                elif pin == "A" and re.match(r"(BUF|HB)", cell):
                    queue.append((output_net(module, index, "Y"), inverted))
                elif pin == "A" and cell.startswith("INV"):
                    queue.append((output_net(module, index, "Y"), inverted ^ 1))
                elif cell in modules and pin.startswith("scan_in["):
                    ends.append(("block", (index, pin), inverted))
        if len(ends) != 1:
            found = " and ".join(str(end[1]) for end in ends) or "no scan element"
            return flops, blocks, inversions, f"net {net}, which reaches {found}"

        kind, element, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            return flops, blocks, inversions, element
        if element in seen:
            return flops, blocks, inversions, f"a loop at net {net}"
        seen.add(element)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = output_net(module, element, "QN")
        else:
            index, pin = element
            cell = module.instances[index][0]
            length, block_inversions = chain_of_block(cell, pin)
            blocks.append((module.instances[index][1], pin, length))
            inversions += block_inversions
            net = output_net(module, index, pin.replace("scan_in", "scan_out"))
        if net is None:
            return flops, blocks, inversions, f"an element behind net {net} without its output pin"


def read_report(path):
    chains = {}
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        raise ValueError(f"{path} lists no chain")
    for line in lines:
        match = REPORT_LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        scan_in, scan_out, clock, flops, blocks = match.groups()
        chains[scan_in] = (scan_out, clock, int(flops), int(blocks))
    return chains


def make_pattern(chain, length):
    """Return a marker that names the chain, then 0011 repeated."""
    marker = "11111" + format(chain, "03b") + "0"
    body = "0011" * (length // 4 + 1)
    return [int(bit) for bit in (marker + body)[:length]]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan chain report of the stitch")
    parser.add_argument("--block", help="hardened block on the chains, as NAME=NETLIST,REPORT")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, as make gives it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    print(f"scan_shift: {level}, netlist {arguments.netlist}", flush=True)

    # Read the stitch reports and the netlists
    try:
        chains = read_report(arguments.report)
        start = time.time()
        modules = read_netlist(arguments.netlist)
        netlists = [arguments.netlist]
        block_chains = {}
        if arguments.block:
            block, files = arguments.block.split("=")
            block_netlist, block_report = files.split(",")
            block_chains = read_report(block_report)
            block_modules = read_netlist(block_netlist)
            if block not in block_modules:
                raise ValueError(f"{block_netlist} has no module {block}")
            modules[block] = block_modules[block]
            netlists.append(block_netlist)
        if level not in modules:
            raise ValueError(f"{arguments.netlist} has no module {level}")
        print(f"scan_shift: netlists read in {time.time() - start:.1f} s", flush=True)
    except (OSError, ValueError) as error:
        fail(f"{level} inputs: {error}")
        return 1

    # Trace each block chain once
    block_traces = {}

    def chain_of_block(cell, pin):
        if (cell, pin) not in block_traces:
            if pin not in block_chains:
                fail(f"{level} block {cell}: no chain from {pin} in its report")
                block_traces[cell, pin] = (0, 0)
                return block_traces[cell, pin]
            scan_out, _, reported, _ = block_chains[pin]
            flops, _, inversions, end = trace(modules, modules[cell], pin, [scan_out], chain_of_block)
            if end != scan_out:
                fail(f"{level} block {cell} trace from {pin} stops at {end} instead of {scan_out}")
            elif flops != reported:
                fail(f"{level} block {cell} chain {pin} has {flops} flops, the report {reported}")
            print(f"scan_shift: block {cell} {pin} to {scan_out}: {flops} flops, "
                  f"{inversions} inversions", flush=True)
            block_traces[cell, pin] = (flops, inversions)
        return block_traces[cell, pin]

    # Trace each chain and hold it against the report
    top = modules[level]
    expected = {}
    for scan_in, (scan_out, clock, reported_flops, reported_blocks) in sorted(chains.items()):
        chain = int(scan_in[8:-1])
        flops, blocks, inversions, end = trace(modules, top, scan_in, [scan_out], chain_of_block)
        block_flops = sum(length for _, _, length in blocks)
        traced = flops + block_flops
        if end != scan_out:
            fail(f"{level} chain {chain} trace from {scan_in} stops at {end} instead of {scan_out}")
        elif flops != reported_flops or len(blocks) != reported_blocks:
            fail(f"{level} chain {chain} trace: {flops} flops and {len(blocks)} blocks, "
                 f"the report {reported_flops} and {reported_blocks}")
        if reported_blocks and scan_in not in block_chains:
            fail(f"{level} chain {chain}: the block report has no chain from {scan_in}")
            return 1
        length = reported_flops + reported_blocks * (block_chains[scan_in][2] if reported_blocks else 0)
        inverting = (inversions if end == scan_out else length) % 2
        expected[chain] = (length, inverting)
        print(f"scan_shift: {level} chain {chain} {scan_in} to {scan_out} on {clock}: report {length} "
              f"({reported_flops} own, {reported_blocks} blocks), traced {traced}, "
              f"{'inverting' if inverting else 'not inverting'}", flush=True)

    # Write the patterns, one line a shift with the last chain first
    count = max(expected) + 1
    if sorted(expected) != list(range(count)):
        fail(f"{level} chains {sorted(expected)} are not numbered from 0")
        return 1
    patterns = {chain: make_pattern(chain, length + MARGIN) for chain, (length, _) in expected.items()}
    cycles = max(length + len(patterns[chain]) for chain, (length, _) in expected.items()) + 1
    rows = []
    for cycle in range(cycles):
        rows.append("".join(str(patterns[chain][cycle]) if cycle < len(patterns[chain]) else "0"
                            for chain in reversed(range(count))))
    (out / "pattern.txt").write_text("\n".join(rows) + "\n")

    # Map the LVT and SLVT cells onto the kit's RVT models by name
    copies = []
    for netlist in netlists:
        copy = out / f"{Path(netlist).parent.name}.{Path(netlist).name}"
        text = Path(netlist).read_text()
        copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b", r"\1_ASAP7_75t_R", text))
        copies.append(copy)
    cells = sorted(Path(arguments.cells).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(arguments.cells) / "empty.v"]
    missing = [str(cell) for cell in cells if not cell.is_file()]
    if len(cells) < 2 or missing:
        fail(f"{level} cell models missing in {arguments.cells}")
        return 1
    listing = out / "files.f"
    listing.write_text("\n".join(str(Path(name).resolve()) for name in
                                 [*cells, *arguments.models, *copies, arguments.bench]) + "\n")

    # Run the shift
    observed_file = out / "observed.txt"
    observed_file.unlink(missing_ok=True)
    command = [*shlex.split(arguments.sim), "-f", str(listing), "--top", Path(arguments.bench).stem,
               f"+pattern={out / 'pattern.txt'}", f"+observed={observed_file}"]
    print(f"scan_shift: {level} simulating {cycles} shifts", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{level} simulation: {error}")
        return 1
    elapsed = time.time() - start
    (out / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not observed_file.is_file():
        fail(f"{level} simulation exit {result.returncode}, see {out / 'sim.log'}")
        return 1
    print(f"scan_shift: {level} simulation done in {elapsed:.1f} s", flush=True)

    # Compare each chain's output with its input, delayed by the length
    observed = observed_file.read_text().split()
    if len(observed) != cycles + 1 or any(not re.fullmatch(f"[01xzXZ]{{{count}}}", row) for row in observed):
        fail(f"{level} simulation wrote {len(observed)} unreadable or missing rows, expected {cycles + 1}")
        return 1
    for chain, (length, inverting) in sorted(expected.items()):
        stream = [row[count - 1 - chain] for row in observed]
        first_known = next((cycle for cycle, bit in enumerate(stream) if bit in "01"), None)
        pattern = patterns[chain]
        wrong = [cycle for cycle in range(length, length + len(pattern))
                 if stream[cycle] != str(pattern[cycle - length] ^ inverting)]
        print(f"scan_shift: {level} chain {chain}: first known output after {first_known} shifts, "
              f"{len(pattern)} bits compared, {len(wrong)} wrong", flush=True)
        if first_known != length:
            fail(f"{level} chain {chain} shift: first known output after {first_known} shifts, not {length}")
        if wrong:
            cycle = wrong[0]
            fail(f"{level} chain {chain} shift: {len(wrong)} of {len(pattern)} bits wrong, first after "
                 f"{cycle} shifts ({stream[cycle]} for input bit {cycle - length})")

    if failures:
        print(f"scan_shift: {level} FAIL, {len(failures)} failures", flush=True)
        return 1
    print(f"scan_shift: {level} PASS, {count} chains", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
