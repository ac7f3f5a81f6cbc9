#!/usr/bin/env python3
"""Scan chain description of a netlist."""

import argparse
import sys
import time
from pathlib import Path

from scan_netlist import SCAN_IN, Crossing, Tracer, chain_clock, read_netlist, write_description

failures = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    failures.append(message)


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a level from its netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block as NAME=NETLIST")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    level = arguments.level
    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    print(f"scan_chains: {level}, netlist {arguments.netlist}", flush=True)

    # Read the level and its blocks
    start = time.time()
    netlists = [(level, arguments.netlist)]
    try:
        modules = read_netlist(arguments.netlist)
        if level not in modules:
            raise ValueError(f"{arguments.netlist} has no module {level}")
        for block in arguments.block:
            name, _, netlist = block.partition("=")
            block_modules = read_netlist(netlist)
            if name not in block_modules:
                raise ValueError(f"{netlist} has no module {name}")
            modules[name] = block_modules[name]
            netlists.append((name, netlist))
    except (OSError, ValueError) as error:
        fail(f"{level} inputs: {error}")
        return 1
    print(f"scan_chains: netlists read in {time.time() - start:.1f} s", flush=True)

    top = modules[level]
    scan_inputs = [port for port in top.inputs.values() if port.startswith(SCAN_IN + "[")]
    if not scan_inputs:
        fail(f"{level} has no {SCAN_IN} port")
        return 1

    # Trace each chain from its scan input
    tracer = Tracer(modules)
    chains = []
    for scan_in in sorted(scan_inputs, key=lambda port: int(port[len(SCAN_IN) + 1:-1])):
        chain = tracer.trace(top, scan_in)
        if chain.stop:
            fail(f"{level} chain from {scan_in} stops at {chain.stop}")
            continue
        chain.clock = chain_clock(chain)
        if chain.clock.startswith("?"):
            fail(f"{level} chain from {scan_in} clock: {chain.clock[1:]}")
            continue
        if not chain.cells:
            fail(f"{level} chain from {scan_in} holds no scan cell")
            continue
        blocks = sum(isinstance(entry, Crossing) and entry.kind == "enter" for entry in chain.entries)
        print(f"scan_chains: {level} chain {chain.number} {scan_in} to {chain.scan_out} on {chain.clock}: "
              f"{len(chain.cells)} cells, {blocks} block crossings, "
              f"{'inverting' if chain.inverted else 'not inverting'}", flush=True)
        chains.append(chain)

    # Check that every scan cell sits on a chain
    placed = {cell.path for chain in chains for cell in chain.cells}
    loose = [path for path in tracer.scan_cells(top) if path not in placed]
    if loose and not failures:
        fail(f"{level} has {len(loose)} scan cells on no chain, first {loose[0]}")

    if failures:
        print(f"scan_chains: {level} FAIL, {len(failures)} failures, no description written", flush=True)
        return 1
    write_description(out, level, netlists, chains)
    print(f"scan_chains: {level} wrote {out}, {len(chains)} chains in {time.time() - start:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
