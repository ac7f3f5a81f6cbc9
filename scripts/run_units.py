#!/usr/bin/env python3
"""Unit bench runs in the simulator."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Build and run every unit bench in the simulator.")
    parser.add_argument("--sim", required=True, help="simulator command, as make gives it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--benches", default="tests/unit", help="folder of the unit benches, one module a file")
    parser.add_argument("--rtl", nargs="*", help="RTL files in compile order (default: the files of design.json)")
    parser.add_argument("--out", default="build/units")
    parser.add_argument("--only", help="run only the benches whose name holds this text")
    parser.add_argument("--timeout", type=float, default=300, help="seconds before a run counts as hung")
    arguments = parser.parse_args()

    rtl = arguments.rtl if arguments.rtl else json.loads(Path(arguments.design).read_text())["files"]
    benches = sorted(Path(arguments.benches).glob("*_tb.sv"))
    if arguments.only:
        benches = [bench for bench in benches if arguments.only in bench.stem]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"units: {len(benches)} benches in {arguments.benches}", flush=True)

    passed, failed = 0, 0
    for bench in benches:
        name = bench.stem
        expected = name.removesuffix("_tb") + ": PASS"

        # Write the file list, every RTL file with the bench last
        listing = out / f"{name}.f"
        listing.write_text("\n".join([*rtl, *arguments.models, str(bench)]) + "\n")
        command = [*shlex.split(arguments.sim), "-f", str(listing), "--top", name]
        print(f"units: running {name}", flush=True)
        start = time.time()
        log = out / f"{name}.log"
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
            stdout, stderr, status = result.stdout, result.stderr, result.returncode
        except subprocess.TimeoutExpired as expired:
            stdout = expired.stdout or ""
            if isinstance(stdout, bytes):
                stdout = stdout.decode(errors="replace")
            stderr = f"timed out after {arguments.timeout:.0f} s\n"
            status = None
        log.write_text(stdout + stderr)

        # Judge by the exit code and the last printed line, which must be the bench's own PASS
        lines = [line.strip() for line in stdout.splitlines() if line.strip()]
        last = lines[-1] if lines else ""
        errors = [line.strip() for line in (stdout + stderr).splitlines()
                  if line.startswith(("ERROR", "FATAL", "%Error")) or ": FAIL" in line]
        good = status == 0 and last.startswith(expected) and not errors
        print(f"{'PASS' if good else 'FAIL'}  {name}  {time.time() - start:.1f} s", flush=True)
        if not good:
            reason = "timed out" if status is None else f"exit {status}"
            shown = errors[:5] or [last or "(no output)"]
            print(f"      {reason}; log in {log}", flush=True)
            for line in shown:
                print(f"      {line}", flush=True)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
