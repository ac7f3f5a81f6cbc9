#!/usr/bin/env python3
"""Splice the wiring of routed nets from one DEF into another."""

import argparse
import re
import sys


# Return the text before, the entries and the text after a DEF's NETS section
def net_entries(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", match.group(2)):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        raise ValueError(f"{path} counts {match.group(1)} nets and holds {len(order)}")
    return text[:match.start(2)], entries, order, text[match.end(2):]


# Split an entry into its connections and its wiring
def parts(entry):
    at = entry.find("\n      + ROUTED")
    head = entry if at < 0 else entry[:at] + " ;\n"
    wiring = "" if at < 0 else entry[at:]
    return re.sub(r"\s+", " ", head).strip(), wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF without the nets' wiring")
    parser.add_argument("--from", dest="source", required=True, help="DEF with the nets routed")
    parser.add_argument("--nets", required=True, help="names of the nets, one a line")
    parser.add_argument("--released", help="nets among them whose old wiring is replaced")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        into_text = open(args.into).read()
        source_text = open(args.source).read()
        names = [line.strip() for line in open(args.nets) if line.strip()]
        released = [line.strip() for line in open(args.released) if line.strip()] if args.released else []
        head, entries, order, tail = net_entries(into_text, args.into)
        _, routed, _, _ = net_entries(source_text, args.source)
    except (OSError, ValueError) as error:
        print(f"FAIL def splice: {error}")
        return 1
    print(f"def splice: {len(names)} nets and {len(released)} released nets from {args.source} into {args.into}")

    # Take each net's wiring where its connections agree
    faults = 0
    wire_points = 0
    for name in names + released:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in entries else name
        if key not in entries or key not in routed:
            print(f"def splice: {name} is missing from {'the routed DEF' if key in entries else args.into}")
            faults += 1
            continue
        into_head, into_wiring = parts(entries[key])
        source_head, source_wiring = parts(routed[key])
        if into_head != source_head:
            print(f"def splice: {name} connects differently in the two files")
            faults += 1
            continue
        if into_wiring and name not in released:
            print(f"def splice: {name} is wired already in {args.into}")
            faults += 1
            continue
        if name in released:
            entries[key] = entries[key][:entries[key].find("\n      + ROUTED")] + " ;\n"
        if not source_wiring:
            print(f"def splice: {name} has no wiring in {args.source}")
        entries[key] = entries[key].rstrip().removesuffix(";").rstrip() + source_wiring
        wire_points += source_wiring.count("(")
    if faults:
        print(f"FAIL def splice: {faults} nets could not be spliced")
        return 1

    with open(args.out, "w") as stream:
        stream.write(head + "".join(entries[name] for name in order) + tail)
    print(f"def splice: {len(names) + len(released)} nets spliced, {wire_points} wire points, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
