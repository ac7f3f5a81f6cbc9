#!/usr/bin/env python3
"""Scan shift check of a placed netlist."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_netlist import SCAN_IN, Cell, Tracer, chain_clock, file_digest, read_description, read_netlist

REPORT_LINE = re.compile(r"(scan_in\[\d+\]) (scan_out\[\d+\]) (\w+) flops (\d+) blocks (\d+)")
MARGIN = 32

failures = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    failures.append(message)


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


def own_counts(chain):
    """Return the scan cells of a chain outside its blocks, and the blocks it crosses."""
    depth, flops, blocks = 0, 0, 0
    for entry in chain.entries:
        if isinstance(entry, Cell):
            flops += depth == 0
        elif entry.kind == "enter":
            blocks += depth == 0
            depth += 1
        else:
            depth -= 1
    return flops, blocks


def crossings(chain):
    """Return each block crossing with the number of scan cells before it."""
    listing, cells = [], 0
    for entry in chain.entries:
        if isinstance(entry, Cell):
            cells += 1
        else:
            listing.append((cells, entry.kind, entry.instance, entry.pin, entry.inverted))
    return listing


def compare(name, traced, described):
    """Hold a chain traced in the netlist against its description."""
    if traced.scan_out != described.scan_out:
        fail(f"{name} ends at {traced.scan_out} in the netlist, at {described.scan_out} in the description")
    clock = chain_clock(traced)
    if clock != described.clock:
        fail(f"{name} clock: {clock.lstrip('?')} in the netlist, {described.clock} in the description")

    ours, theirs = traced.cells, described.cells
    if len(ours) != len(theirs):
        fail(f"{name} length: {len(ours)} scan cells in the netlist, {len(theirs)} in the description")
    moved = [position for position, (mine, other) in enumerate(zip(ours, theirs), 1) if mine.path != other.path]
    if moved:
        first = moved[0]
        fail(f"{name} order: {len(moved)} positions differ, first cell {first} is "
             f"{ours[first - 1].path} in the netlist, {theirs[first - 1].path} in the description")
    retyped = [position for position, (mine, other) in enumerate(zip(ours, theirs), 1)
               if mine.path == other.path and mine.cell_type != other.cell_type]
    if retyped:
        first = retyped[0]
        fail(f"{name} cell {first} is a {ours[first - 1].cell_type} in the netlist, "
             f"a {theirs[first - 1].cell_type} in the description")

    if traced.inverted != described.inverted:
        fail(f"{name} inversion: {'inverting' if traced.inverted else 'not inverting'} in the netlist, "
             f"{'inverting' if described.inverted else 'not inverting'} in the description")
    flipped = [position for position, (mine, other) in enumerate(zip(ours, theirs), 1)
               if mine.path == other.path and mine.inverted != other.inverted]
    if flipped:
        fail(f"{name} inversion: {len(flipped)} cells differ from the description, first cell {flipped[0]}")

    ours, theirs = crossings(traced), crossings(described)
    if ours != theirs:
        first = next((mine, other) for mine, other in zip(ours + [None], theirs + [None]) if mine != other)
        fail(f"{name} block crossings differ, {first[0]} in the netlist, {first[1]} in the description")


def make_pattern(chain, length):
    """Return a marker that names the chain, then 0011 repeated."""
    marker = "11111" + format(chain, "03b") + "0"
    body = "0011" * (length // 4 + 1)
    return [int(bit) for bit in (marker + body)[:length]]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain description of the level")
    parser.add_argument("--report", help="scan chain report of the stitch")
    parser.add_argument("--block", help="hardened block on the chains, as NAME=NETLIST[,REPORT]")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, as make gives it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    print(f"scan_shift: {level}, netlist {arguments.netlist}, chains {arguments.chains}", flush=True)

    # Read the description, the stitch reports and the netlists
    try:
        described_level, sources, described = read_description(arguments.chains)
        if described_level != level:
            raise ValueError(f"{arguments.chains} describes {described_level}, not {level}")
        chains = read_report(arguments.report) if arguments.report else {}
        start = time.time()
        modules = read_netlist(arguments.netlist)
        netlists = [arguments.netlist]
        block_chains = {}
        if arguments.block:
            block, files = arguments.block.split("=")
            block_netlist, _, block_report = files.partition(",")
            if block_report:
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

    # Note a description written from another netlist, which the trace then judges
    digests = {file_digest(netlist) for netlist in netlists}
    for module, netlist, digest in sources:
        state = "the same file" if digest in digests else "another file"
        print(f"scan_shift: description of {module} written from {netlist}, {state}", flush=True)

    # Trace each described chain and hold it against the description and the report
    top = modules[level]
    tracer = Tracer(modules)
    expected = {}
    traced_chains = {}
    for chain in described:
        name = f"{level} chain {chain.number}"
        traced = tracer.trace(top, chain.scan_in)
        traced_chains[chain.scan_in] = traced
        if traced.stop:
            fail(f"{name} trace from {chain.scan_in} stops at {traced.stop}")
        else:
            compare(name, traced, chain)
        flops, blocks = own_counts(traced)
        if chains:
            if chain.scan_in not in chains:
                fail(f"{name}: the stitch report has no chain from {chain.scan_in}")
            elif not traced.stop:
                scan_out, clock, reported_flops, reported_blocks = chains[chain.scan_in]
                if (scan_out, clock) != (chain.scan_out, chain.clock):
                    fail(f"{name} runs to {scan_out} on {clock} in the report, to {chain.scan_out} "
                         f"on {chain.clock} in the description")
                if (flops, blocks) != (reported_flops, reported_blocks):
                    fail(f"{name} trace: {flops} flops and {blocks} blocks, "
                         f"the report {reported_flops} and {reported_blocks}")
        expected[chain.number] = (len(chain.cells), chain.inverted)
        print(f"scan_shift: {name} {chain.scan_in} to {chain.scan_out} on {chain.clock}: "
              f"description {len(chain.cells)}, traced {len(traced.cells)} ({flops} own, {blocks} blocks), "
              f"{'inverting' if chain.inverted else 'not inverting'}", flush=True)
    ports = {port for port in top.inputs.values() if port.startswith(SCAN_IN + "[")}
    for scan_in in sorted(ports - set(traced_chains)):
        fail(f"{level} chain from {scan_in} is in the netlist, not in the description")
    for scan_in in sorted(set(chains) - set(traced_chains)):
        fail(f"{level} chain from {scan_in} is in the stitch report, not in the description")

    # Hold each block chain against the block's report
    for (cell, pin), traced in sorted(tracer.block_chains.items()):
        print(f"scan_shift: block {cell} {pin} to {traced.scan_out or 'nowhere'}: {len(traced.cells)} flops, "
              f"{'inverting' if traced.inverted else 'not inverting'}", flush=True)
        if not block_chains:
            continue
        if pin not in block_chains:
            fail(f"{level} block {cell}: no chain from {pin} in its report")
        elif not traced.stop and (traced.scan_out, len(traced.cells)) != (block_chains[pin][0], block_chains[pin][2]):
            fail(f"{level} block {cell} chain {pin} runs to {traced.scan_out} with {len(traced.cells)} flops, "
                 f"the report to {block_chains[pin][0]} with {block_chains[pin][2]}")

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
