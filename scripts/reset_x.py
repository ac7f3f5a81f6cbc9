#!/usr/bin/env python3
"""Four-state reset simulation."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"reset bench: checked (\d+) ck_core cycles, (\d+) unknown samples(.*)")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--name", required=True, help="name of this run, such as rtl or netlist")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL, memory models and the like")
    parser.add_argument("--netlists", nargs="*", default=[], help="gate-level netlists")
    parser.add_argument("--cells", help="folder of the kit's RVT cell models, for netlists")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, as make gives it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    run = f"{arguments.level} {arguments.name}"
    print(f"reset_x: {run}", flush=True)

    # Map the LVT and SLVT cells of the netlists onto the kit's RVT models
    files = []
    if arguments.netlists:
        cells = sorted(Path(arguments.cells or "").glob("asap7sc7p5t_*_RVT_*.v"))
        empty = Path(arguments.cells or "") / "empty.v"
        if not cells or not empty.is_file():
            print(f"FAIL {run}: no cell models in {arguments.cells}")
            return 1
        files += [*cells, empty]
        for netlist in arguments.netlists:
            copy = out / f"{Path(netlist).parent.name}.{Path(netlist).name}"
            try:
                text = Path(netlist).read_text()
            except OSError as error:
                print(f"FAIL {run}: {error}")
                return 1
            copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b", r"\1_ASAP7_75t_R", text))
            files.append(copy)
    files += [Path(source) for source in arguments.sources]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        print(f"FAIL {run}: missing {' '.join(missing)}")
        return 1
    listing = out / "files.f"
    listing.write_text("\n".join(str(name.resolve()) for name in [*files, Path(arguments.bench)]) + "\n")

    # Run the bench
    command = [*shlex.split(arguments.sim), "-f", str(listing), "--top", Path(arguments.bench).stem]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {run}: {error}")
        return 1
    log = out / "sim.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.startswith("reset bench:")]
    for line in lines:
        print(f"reset_x: {line[len('reset bench: '):]}", flush=True)

    # Judge by the exit code, the bench's failures and its summary
    summary = next((SUMMARY.fullmatch(line) for line in lines if SUMMARY.fullmatch(line)), None)
    failures = [line for line in lines if line.startswith("reset bench: FAIL ")]
    good = True
    if result.returncode != 0:
        print(f"FAIL {run}: simulation exit {result.returncode}, see {log}")
        good = False
    if summary is None:
        print(f"FAIL {run}: the bench printed no summary, see {log}")
        good = False
    elif int(summary.group(1)) == 0:
        print(f"FAIL {run}: no cycle was checked")
        good = False
    for line in failures:
        print(f"FAIL {run}: {line.split('FAIL ', 1)[1]}")
        good = False
    if summary and int(summary.group(2)) and not failures:
        print(f"FAIL {run}: {summary.group(2)} unknown samples")
        good = False

    print(f"reset_x: {run} {'PASS' if good else 'FAIL'} in {time.time() - start:.1f} s", flush=True)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
