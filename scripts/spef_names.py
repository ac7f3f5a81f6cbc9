#!/usr/bin/env python3
"""Resolve instance and net names in a sed script for a SPEF file."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--script", required=True, help="sed script with @inst:NAME@ and @net:INST/PIN@")
    args = parser.parse_args()

    script = open(args.script).read()
    wanted = set(re.findall(r"@(inst|net):([^@]+)@", script))
    if not wanted:
        sys.stdout.write(script)
        return

    # Read the name map, then the net of each wanted pin
    number_of = {}
    pins = {}
    with open(args.spef) as spef:
        in_map = False
        net = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*NAME_MAP"):
                    fields = line.split()
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        number_of[fields[1].replace("\\", "")] = fields[0][1:]
                        continue
                    in_map = False
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1][1:]
            elif net and line.startswith("*I "):
                pins[line.split()[1][1:]] = net
            elif line.startswith("*END"):
                net = None

    # Substitute, as escaped numbers for sed patterns
    def resolve(kind, name):
        if kind == "inst":
            if name not in number_of:
                sys.exit(f"spef names: no instance {name} in {args.spef}")
            return "\\*" + number_of[name]
        instance, _, pin = name.rpartition("/")
        if instance not in number_of:
            sys.exit(f"spef names: no instance {instance} in {args.spef}")
        key = f"{number_of[instance]}:{pin}"
        if key not in pins:
            sys.exit(f"spef names: no net reaches {name} in {args.spef}")
        return "\\*" + pins[key]

    for kind, name in sorted(wanted):
        value = resolve(kind, name)
        script = script.replace(f"@{kind}:{name}@", value)
        print(f"spef names: {kind} {name} is {value}", file=sys.stderr)
    sys.stdout.write(script)


if __name__ == "__main__":
    main()
