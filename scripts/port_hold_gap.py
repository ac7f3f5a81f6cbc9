#!/usr/bin/env python3
"""Compare the hold slack at every input port, flow against sign-off."""

import argparse
import sys
from collections import namedtuple

Gap = namedtuple("Gap", "port clock flow signoff gap flow_pin signoff_pin")


class Unparsed(Exception):
    pass


def read_flow(path):
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                port, clock, slack, pin = fields
                ports.setdefault(port, []).append((clock, float(slack), pin))
            except ValueError:
                raise Unparsed(f"cannot parse {path}:{number}: {line.strip()}")
    repeated = [port for port, rows in ports.items() if len(rows) > 1]
    if repeated:
        raise Unparsed(f"{path}: more than one row for {', '.join(repeated[:5])}")
    if not ports:
        raise Unparsed(f"{path}: no input rows")
    return {port: rows[0] for port, rows in ports.items()}


# Read the sign-off table
# Only the rows that the comparison uses are parsed, and each must parse.
# Times are in ns there and in ps here.
def read_signoff(path):
    inputs, clock_ports, slacks, budgets, references, sinks = set(), set(), {}, {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "port":
                    if fields[2] == "input":
                        inputs.add(fields[1])
                elif kind == "clock":
                    clock_ports.update(fields[4].split())
                elif kind == "slack":
                    slack = float(fields[4]) * 1000
                    if fields[1:3] == ["min", "hold"]:
                        start = fields[6]
                        slacks[start] = min(slack, slacks.get(start, slack))
                elif kind == "sdc" and fields[1] == "set_input_delay":
                    words = " ".join(fields[3:]).split()
                    if "-max" in words:
                        continue
                    clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                    pin = "-"
                    if "-reference_pin" in words:
                        pin = words[words.index("-reference_pin") + 1].removeprefix("pins:")
                    ports = [word.removeprefix("ports:") for word in words if word.startswith("ports:")]
                    if not ports:
                        raise ValueError("no port")
                    for port in ports:
                        budgets[port, clock] = pin
                elif kind == "reference":
                    clock, pin, arrival = fields[1:]
                    references[clock] = (pin, float(arrival) * 1000)
                elif kind == "sink":
                    clock, pin, arrival = fields[1:]
                    sinks[clock, pin] = float(arrival) * 1000
            except (ValueError, IndexError):
                raise Unparsed(f"cannot parse {path}:{number}: {line.strip()[:160]}")
    for name, rows in (("port", inputs), ("slack min hold", slacks), ("set_input_delay", budgets)):
        if not rows:
            raise Unparsed(f"{path}: no {name} rows")
    starts = {start: slack for start, slack in slacks.items() if start in inputs - clock_ports}
    return starts, budgets, references, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="table of scripts/port_hold_gap.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off timing table, sta.tsv")
    parser.add_argument("--bound", type=float, required=True, help="largest gap allowed, ps")
    parser.add_argument("--out", help="table of every input")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        signoff, budgets, references, sinks = read_signoff(args.signoff)
    except (OSError, Unparsed) as error:
        print(f"port hold gap: FAIL, {error}")
        return 1
    print(f"port hold gap: {len(flow)} inputs with a hold check in the flow, {len(signoff)} in sign-off")

    # Match the inputs
    one_side = sorted(set(flow) ^ set(signoff))
    if one_side:
        named = ", ".join(f"{port} ({'flow' if port in flow else 'sign-off'})" for port in one_side[:8])
        print(f"port hold gap: FAIL, inputs with a hold check on one side only ({len(one_side)}): {named}")
        return 1

    # Work out each gap
    rows = []
    for port in sorted(flow):
        clock, slack, pin = flow[port]
        rows.append(Gap(port, clock, slack, signoff[port], slack - signoff[port], pin, budgets.get((port, clock), "-")))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("# Input hold slack in ps, flow against sign-off, written by scripts/port_hold_gap.py\n")
            stream.write("# port\tclock\tflow\tsignoff\tgap\tflow_reference\tsignoff_reference\tagree\n")
            for row in rows:
                agree = "yes" if row.flow_pin == row.signoff_pin else "no"
                stream.write(f"{row.port}\t{row.clock}\t{row.flow:.3f}\t{row.signoff:.3f}\t{row.gap:+.3f}\t"
                             f"{row.flow_pin}\t{row.signoff_pin}\t{agree}\n")

    # Summarize each clock
    for clock in sorted({row.clock for row in rows}):
        ports = sorted((row for row in rows if row.clock == clock), key=lambda row: row.gap)
        low, high = ports[0], ports[-1]
        print(f"port hold gap: {clock} {len(ports)} inputs, gap {low.gap:+.3f} ps at {low.port} to {high.gap:+.3f} ps at {high.port}")
        for side, field in (("flow", "flow_pin"), ("sign-off", "signoff_pin")):
            pins = [getattr(row, field) for row in ports]
            for pin in sorted(set(pins)):
                arrival = sinks.get((clock, pin))
                timed = "not in sign-off's sink table" if arrival is None else f"{arrival:.3f} ps in sign-off's sink table"
                print(f"port hold gap: {clock} {side} reference {pin} at {pins.count(pin)} inputs, {timed}")
        if clock in references and {row.signoff_pin for row in ports} != {references[clock][0]}:
            print(f"port hold gap: {clock} sign-off's reference row names {references[clock][0]}, not the pin of its budgets")
        differ = sum(1 for row in ports if row.flow_pin != row.signoff_pin)
        agreement = f"differ at {differ} of {len(ports)} inputs" if differ else "agree at every input"
        print(f"port hold gap: {clock} reference pins {agreement}")

    # Hold the gap to the repair margin
    over = [row for row in rows if row.gap > args.bound]
    if over:
        worst = max(over, key=lambda row: row.gap)
        print(f"port hold gap: FAIL, {len(over)} of {len(rows)} inputs over the bound of {args.bound:g} ps, worst {worst.port} "
              f"at {worst.gap:+.3f} ps (flow {worst.flow:.3f}, sign-off {worst.signoff:.3f})")
        return 1
    print(f"port hold gap: PASS, every gap within {args.bound:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
