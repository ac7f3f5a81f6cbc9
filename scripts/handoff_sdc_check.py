#!/usr/bin/env python3
"""Load check of the hand-off constraints."""

import argparse
import gzip
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MESSAGE = re.compile(r"^(Error|Warning)\b")
PLACE = re.compile(r"(\S+) line (\d+), ")
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+")
UNRESOLVED = (
    (re.compile(r"^\s*(source|include)\b"), "sources another file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the port-budget helper"),
    (re.compile(r"/opt/signoff"), "names the sign-off helper"),
    (re.compile(r"::env\(|clock_tree_built|\bif\s*\{"), "still depends on a flow setting"),
)
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK_GATE_VIEW = re.compile(r"asap7sc7p5t_SEQ_\w+\.lib(\.gz)?$")
HELD_OPEN = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
SETTING = re.compile(r"^set\s+(VT_LIST|MACRO_NAMES|BLOCK_NAMES)\s+\{([^}]*)\}", re.M)

DRIVER = """\
proc mark {text} { puts "handoff check: $text" }

mark "section liberty"
foreach file {@LIBRARIES@} { read_liberty $file }

mark "section netlist"
read_verilog {@NETLIST@}
link_design @TOP@

mark "section parasitics"
read_spef {@SPEF@}

# Find a command cut short before the timer reads the file, which would name
# only its last line
mark "section constraints"
set stream [open {@SDC@}]
set text [read $stream]
close $stream
set command ""
set number 0
foreach line [split $text "\\n"] {
  incr number
  if {$command eq ""} {
    set start $number
  }
  append command $line "\\n"
  if {[info complete $command]} {
    set command ""
  }
}
if {[regexp {^\\s*(\\S+)} $command -> first]} {
  puts "Error: @SDC@ line $start, $first is not complete at the end of the file"
  exit 1
}
read_sdc {@SDC@}

# Show what each reference pin of the port budgets sees of its clock
mark "section timing"
foreach clock [all_clocks] {
  puts "handoff check: clock [get_name $clock] period [get_property $clock period]"
}
foreach {clock name} {@REFERENCES@} {
  set pin [get_pins $name]
  set seen [join [lmap found [get_property $pin clocks] {get_name $found}] ,]
  puts "handoff check: reference $clock register [get_property $pin is_register_clock] clocks {$seen} pin $name"
  report_arrival $pin
}
report_units
report_checks -path_delay min_max -format end
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
mark "end"
"""


def read_settings(path):
    """Return the inputs that a level's setup names."""
    found = {name: value.split() for name, value in SETTING.findall(Path(path).read_text())}
    missing = [name for name in ("VT_LIST", "MACRO_NAMES", "BLOCK_NAMES") if name not in found]
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)}")
    return found


def commands(path):
    """Yield each command of a constraints file with the line that it starts on."""
    start, parts = None, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if start is None:
            start = number
        parts.append(line.rstrip("\\").strip())
        if line.endswith("\\"):
            continue
        text = " ".join(parts).strip()
        if text and not text.startswith("#"):
            yield start, text
        start, parts = None, []
    if parts:
        yield start, " ".join(parts).strip()


def check_text(path):
    """Check that the file is resolved: faults, counts and the port budgets' reference pins."""
    faults = []
    counts = {"delays": 0, "drivers": 0, "clocks": 0}
    references = set()
    for number, text in commands(path):
        where = f"{Path(path).name} line {number}"
        for pattern, what in UNRESOLVED:
            if pattern.search(text):
                faults.append(f"{where}: {what}")
        delay = PORT_DELAY.match(text)
        if delay:
            counts["delays"] += 1
            reference = REFERENCE.search(text)
            if reference:
                references.add(reference.groups())
            try:
                float(delay.group(2))
            except ValueError:
                faults.append(f"{where}: port delay '{delay.group(2)}' is not a number")
            if " -reference_pin " not in f" {text} ":
                faults.append(f"{where}: port delay without a reference pin, so not from the built tree")
        counts["drivers"] += text.startswith("set_driving_cell ")
        counts["clocks"] += text.startswith("create_clock ")
    for name, what in (("delays", "port delay"), ("drivers", "port driver"), ("clocks", "clock")):
        if not counts[name]:
            faults.append(f"{Path(path).name}: no {what}")
    return faults, counts, sorted(references)


def check_session(output, status, sdc_name):
    """Judge the timer's output: faults and the figures that it printed."""
    faults = []
    figures = {"clocks": [], "slack": {}, "unit": ""}
    section = None
    reached = []
    references = []
    for line in output.splitlines():
        reference = re.match(r"^handoff check: reference (\S+) register (\d) clocks \{(\S*)\} pin (.+)$", line)
        if reference:
            clock, register, seen, pin = reference.groups()
            references.append({"clock": clock, "register": register == "1", "clocks": seen.split(","),
                               "pin": pin, "rising": False})
            continue
        marker = re.match(r"^handoff check: (section (\w+)|end|clock (\S+) period (\S+))$", line)
        if marker:
            references.append(None)
            if marker.group(2):
                section = marker.group(2)
                reached.append(section)
            elif marker.group(1) == "end":
                reached.append("end")
            else:
                figures["clocks"].append(marker.group(3))
            continue
        if references and references[-1]:
            arrival = re.match(rf"^\({re.escape(references[-1]['clock'])} \^\) r -?[\d.]+:-?[\d.]+ ", line)
            if arrival:
                references[-1]["rising"] = True
                continue
        slack = re.match(r"^worst slack (max|min) (\S+)$", line)
        if slack:
            figures["slack"][slack.group(1)] = slack.group(2)
            continue
        unit = re.match(r"^\s*time 1(\w+)$", line)
        if unit:
            figures["unit"] = unit.group(1)
            continue
        message = MESSAGE.match(line)
        if not message:
            continue
        place = PLACE.search(line)
        where = f"{Path(place.group(1)).name} line {place.group(2)}: " if place else ""
        text = PLACE.sub("", line, count=1) if place else line
        if message.group(1) == "Error":
            faults.append(f"{section or 'start'}: {where}{text}")
        elif section == "liberty":
            continue
        elif section == "netlist":
            box = BLACK_BOX.search(line)
            if not (box and PHYSICAL.fullmatch(box.group(1))):
                faults.append(f"netlist: {where}{text}")
        else:
            faults.append(f"{section or 'start'}: {where}{text}")
    ending = f"exit {status}" if isinstance(status, int) else status
    if "end" not in reached:
        last = reached[-1] if reached else "start"
        faults.append(f"the session stopped in its {last} section, with {ending}")
    elif status != 0:
        faults.append(f"the session ended with {ending}")
    if "end" in reached:
        if not figures["clocks"]:
            faults.append(f"{sdc_name} defines no clock in the session")
        for found in filter(None, references):
            pin, clock = found["pin"], found["clock"]
            if not found["register"]:
                faults.append(f"reference pin {pin} is no register clock pin")
            elif clock not in found["clocks"]:
                faults.append(f"reference pin {pin} is not on the network of clock {clock}")
            elif not found["rising"]:
                faults.append(f"reference pin {pin} sees no rising edge of {clock}, "
                              "so the port delays that count from it are untimed")
        figures["references"] = len(list(filter(None, references)))
        for side, name in (("max", "setup"), ("min", "hold")):
            value = figures["slack"].get(side)
            try:
                timed = abs(float(value)) < 1e20
            except (TypeError, ValueError):
                timed = False
            if not timed:
                faults.append(f"no {name} path timed ({value})")
    return faults, figures


def mend_clock_gates(libraries, folder):
    """Return the libraries with the kit's clock-gate views replaced by mended copies, and the arcs mended."""
    mended, count = [], 0
    for path in libraries:
        if not CLOCK_GATE_VIEW.search(path.name):
            mended.append(path)
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text, found = HELD_OPEN.subn(r"\1", stream.read())
        if not found:
            mended.append(path)
            continue
        copy = folder / path.name.removesuffix(".gz")
        copy.write_text(text)
        mended.append(copy)
        count += found
    return mended, count


def run_session(command, script, timeout):
    """Run one timer session: its output and exit status."""
    try:
        run = subprocess.run([*command, str(script)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=timeout, check=False)
        return run.stdout, run.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        return output, f"a time-out after {timeout} s"
    except OSError as error:
        return "", f"no start ({error})"


def main():
    parser = argparse.ArgumentParser(description="Load each hand-off SDC of a level in a fresh timer session.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--setup", required=True, help="the level's setup.tcl, which names its cells and macros")
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--handoff", required=True, help="the hand-off folder that holds one folder a level")
    parser.add_argument("--sdc", required=True, nargs="+", metavar="MODE=FILE")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    arguments = parser.parse_args()
    level = arguments.level
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Find the views that an integrator loads
    try:
        settings = read_settings(arguments.setup)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_sdc {level}: {error}")
        return 1
    lib_dir = Path(arguments.kit) / "lib" / "NLDM"
    libraries, faults = [], []
    for vt in settings["VT_LIST"]:
        for group in GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_{arguments.corner}_nldm_*.lib*"))
            if len(found) != 1:
                faults.append(f"{len(found)} Liberty files of {group} {vt} at {arguments.corner}, not one")
            libraries += found
    libraries += [lib_dir / f"{macro}.lib" for macro in settings["MACRO_NAMES"]]
    handoff = Path(arguments.handoff)
    libraries += [handoff / block / f"{block}_{arguments.corner.lower()}.lib" for block in settings["BLOCK_NAMES"]]
    netlist = handoff / level / f"{level}.v"
    spef = handoff / level / f"{level}_{arguments.corner}.spef"
    for path in [*libraries, netlist, spef]:
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"missing or empty input {path}")
    if faults:
        for fault in faults:
            print(f"handoff sdc: fault, {level}, {fault}")
        print(f"FAIL handoff_sdc {level}: {faults[0]} ({len(faults)} faults)")
        return 1

    # Mend the kit's clock-gate views in run-time copies, as sign-off does
    # Their falling arc carries a condition under which OpenSTA passes no
    # rising edge through a gate held open, which leaves every register behind
    # it untimed, and with it any port budget that counts from such a register.
    copies = out / "liberty"
    copies.mkdir(exist_ok=True)
    libraries, mended = mend_clock_gates(libraries, copies)
    if mended:
        print(f"handoff sdc: {level}, {mended} clock-gate arcs of the kit's views mended in copies under {copies}")

    # Check each file's text for anything left unresolved
    status = 0
    checks = []
    for pair in arguments.sdc:
        mode, _, sdc = pair.partition("=")
        if not mode or not sdc:
            print(f"FAIL handoff_sdc {level}: unparsed constraints entry '{pair}'")
            status = 1
            continue
        label = f"{level} {mode}"
        sdc = Path(sdc).resolve()
        if not sdc.is_file() or sdc.stat().st_size == 0:
            print(f"FAIL handoff_sdc {label}: missing or empty {sdc}")
            status = 1
            continue
        faults, counts, references = check_text(sdc)
        print(f"handoff sdc: {label}, {sdc.name}, {counts['clocks']} clocks, {counts['delays']} port delays "
              f"against {len(references)} reference pins, {counts['drivers']} port drivers")
        script = out / f"{level}.{mode}.tcl"
        driver = DRIVER
        for key, value in (("LIBRARIES", " ".join(str(path.resolve()) for path in libraries)),
                           ("NETLIST", netlist.resolve()), ("TOP", level), ("SPEF", spef.resolve()), ("SDC", sdc),
                           ("REFERENCES", " ".join(f"{{{clock}}} {{{pin}}}" for clock, pin in references))):
            driver = driver.replace(f"@{key}@", str(value))
        script.write_text(driver)
        checks.append((label, sdc, script, out / f"{level}.{mode}.log", faults))

    # Load each file in a fresh session
    command = shlex.split(arguments.sta)
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = []
        for label, sdc, script, log, faults in checks:
            print(f"handoff sdc: {label}, loading in a fresh session at {arguments.corner}, log {log}", flush=True)
            runs.append(pool.submit(run_session, command, script, arguments.timeout))
        for (label, sdc, script, log, faults), run in zip(checks, runs):
            output, code = run.result()
            log.write_text(output)
            session_faults, figures = check_session(output, code, sdc.name)
            faults += session_faults
            if figures["slack"]:
                unit = figures["unit"] or "time units"
                print(f"handoff sdc: {label}, clocks {' '.join(figures['clocks']) or 'none'}, "
                      f"worst setup slack {figures['slack'].get('max', '-')} {unit}, "
                      f"worst hold slack {figures['slack'].get('min', '-')} {unit}")
            for fault in faults[:20]:
                print(f"handoff sdc: fault, {label}, {fault}")
            if len(faults) > 20:
                print(f"handoff sdc: fault, {label}, {len(faults) - 20} more")
            if faults:
                print(f"FAIL handoff_sdc {label}: {faults[0]} ({len(faults)} faults)", flush=True)
                status = 1
            else:
                print(f"PASS handoff_sdc {label}", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
