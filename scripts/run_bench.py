#!/usr/bin/env python3
"""Testbench runs in the simulator."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run of design.json in the simulator.")
    parser.add_argument("--sim", required=True, help="simulator command, as make gives it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--out", default="build/bench_runs")
    parser.add_argument("--only", help="run only the runs whose name holds this text")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the file list
    files = [*design["files"], *arguments.models, *bench["files"]]
    listing = out / "files.f"
    listing.write_text("\n".join(files) + "\n")
    period = design["clocks"][0]["period_ns"]

    passed, failed = 0, 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        if arguments.only and arguments.only not in name:
            continue
        command = [*shlex.split(arguments.sim), "-f", str(listing), "--top", bench["top"],
                   *plusargs.split(), f"+period_ns={period}"]
        start = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        log = out / f"{name}.log"
        log.write_text(result.stdout + result.stderr)

        # Judge by the last line and the exit code
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        last = lines[-1].strip() if lines else ""
        good = result.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
        figures = [line for line in lines if line.startswith("FIGURE ")]
        print(f"{'PASS' if good else 'FAIL'}  {name}  {time.time() - start:.1f} s  {' '.join(figures)}")
        if not good:
            print(f"      last line: {last or '(none)'}; log in {log}")
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
