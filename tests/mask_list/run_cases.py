#!/usr/bin/env python3
"""Mask list case runner."""

import argparse
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "mask_list.py"
TIMEOUT_S = 300


def read_expectation(folder):
    expectation = {"top": None, "status": None, "options": "", "texts": []}
    for line in (folder / "expect").read_text().splitlines():
        field, _, value = line.partition(" ")
        if field == "text":
            expectation["texts"].append(value)
        elif field in expectation:
            expectation[field] = value
        else:
            raise ValueError(f"unknown field '{field}'")
    if not expectation["top"] or expectation["status"] not in ("pass", "fail") or not expectation["texts"]:
        raise ValueError("names no top, status or expected text")
    return expectation


def run_case(python, folder):
    expectation = read_expectation(folder)
    out = folder / "out.masks"
    command = [python, str(SCRIPT), "--base", str(folder / "base.gds"), "--eco", str(folder / "eco.gds"),
               "--top", expectation["top"], "--out", str(out), *expectation["options"].split()]
    run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    (folder / "log").write_text(run.stdout + run.stderr)
    fail_lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL mask list: ")]

    if expectation["status"] == "pass":
        if run.returncode != 0:
            return f"failed with status {run.returncode}, see {folder / 'log'}"
        if fail_lines:
            return f"passed but printed '{fail_lines[0]}'"
        if not out.exists():
            return f"passed but wrote no {out}"
        searched = run.stdout + out.read_text()
    else:
        if run.returncode == 0:
            return "passed, but it must fail"
        if not fail_lines:
            return f"failed without a FAIL line, see {folder / 'log'}"
        searched = "\n".join(fail_lines)
    missing = [text for text in expectation["texts"] if text not in searched]
    if missing:
        return f"printed no '{missing[0]}', see {folder / 'log'}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the mask list on each generated case.")
    parser.add_argument("--cases", required=True, help="folder written by make_cases.py")
    parser.add_argument("--python", required=True, help="Python that has the klayout module")
    arguments = parser.parse_args()

    cases = Path(arguments.cases)
    try:
        names = (cases / "cases").read_text().split()
    except OSError as error:
        print(f"FAIL mask list cases: {error}")
        return 1
    if not names:
        print(f"FAIL mask list cases: {cases / 'cases'} lists no case")
        return 1

    passed = failed = 0
    for name in names:
        try:
            problem = run_case(arguments.python, cases / name)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            problem = str(error)
        if problem:
            failed += 1
            print(f"FAIL mask list case {name}: {problem}", flush=True)
        else:
            passed += 1
            expectation = read_expectation(cases / name)
            print(f"mask list case {name}: {expectation['status']} as expected", flush=True)
    print(f"mask list cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
