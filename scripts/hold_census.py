#!/usr/bin/env python3
"""Hold delay cell census of one level."""

import argparse
import json
import math
import re
import statistics
import sys
import textwrap
from pathlib import Path

TOP_LEVEL = "lazulite_tte"
GENERATE = re.compile(r"^g_\w+\[\d+\]$")
CLUSTER = re.compile(r"^u_cluster(\d+)$")
CELL_FIELDS = ["name", "master", "area", "loads", "delay", "end"]
END_FIELDS = ["name", "kind", "instance", "master", "pin", "slack", "pre", "paths", "hold_cells",
              "hold_delay", "capture", "edge", "start", "start_kind", "start_instance", "start_master", "start_pin"]
CLASS_ORDER = ["scan input", "SRAM pins", "cluster to band", "band to cluster", "band0 to top region",
               "stream inputs", "register-port inputs"]


class CensusError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CensusError(f"{what}: '{text}' is not a number") from None


def read_dump(path):
    """Read the session's dump of cells and end points."""
    dump = {"cells": [], "spares": [], "ends": {}, "nominal": {}, "matched": set(), "done": False}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("level", "database", "parasitics", "corner", "hold_margin") and len(fields) == 2:
                dump[kind] = fields[1]
            elif kind == "spare" and len(fields) == 4:
                dump["spares"].append({"name": fields[1], "master": fields[2], "area": number(fields[3], "spare area")})
            elif kind == "cell" and len(fields) == 1 + len(CELL_FIELDS):
                cell = dict(zip(CELL_FIELDS, fields[1:]))
                cell["area"] = number(cell["area"], f"area of {cell['name']}")
                cell["loads"] = int(number(cell["loads"], f"loads of {cell['name']}"))
                cell["delay"] = number(cell["delay"], f"delay of {cell['name']}") if cell["delay"] else None
                dump["cells"].append(cell)
            elif kind == "end" and len(fields) == 1 + len(END_FIELDS):
                end = dict(zip(END_FIELDS, fields[1:]))
                if end["slack"]:
                    for key in ("slack", "pre", "hold_delay", "capture"):
                        end[key] = number(end[key], f"{key} of {end['name']}")
                    for key in ("paths", "hold_cells"):
                        end[key] = int(number(end[key], f"{key} of {end['name']}"))
                else:
                    end["slack"] = None
                dump["ends"][end["name"]] = end
            elif kind in ("nominal", "matched") and len(fields) == 4:
                dump["nominal"][fields[1]] = {"slack": number(fields[2], f"nominal slack of {fields[1]}"),
                                              "capture": number(fields[3], f"nominal capture of {fields[1]}")}
                if kind == "matched":
                    dump["matched"].add(fields[1])
            elif kind == "done" and len(fields) == 1:
                dump["done"] = True
            else:
                raise CensusError(f"{path}, line {line_number} is not understood: {line.strip()[:80]}")
    for key in ("level", "database", "corner", "hold_margin"):
        if key not in dump:
            raise CensusError(f"{path} names no {key}")
    if not dump["done"]:
        raise CensusError(f"{path} ends early, the session stopped before its last line")
    dump["hold_margin"] = number(dump["hold_margin"], "hold margin")
    return dump


def read_paths(paths):
    """Read path reports in JSON, one or more documents a file, by end point."""
    found = {}
    decoder = json.JSONDecoder()
    for path in paths:
        text = Path(path).read_text()
        position = 0
        documents = 0
        while True:
            while position < len(text) and text[position].isspace():
                position += 1
            if position == len(text):
                break
            try:
                document, position = decoder.raw_decode(text, position)
            except json.JSONDecodeError as error:
                raise CensusError(f"{path} is not understood: {error}") from None
            documents += 1
            if "checks" not in document:
                raise CensusError(f"{path} holds a report without checks")
            for check in document["checks"]:
                try:
                    end = check["endpoint"]
                    slack = float(check["slack"])
                except (KeyError, TypeError, ValueError):
                    raise CensusError(f"{path} holds a path without end point or slack") from None
                if end not in found or slack < float(found[end]["slack"]):
                    found[end] = check
        if not documents:
            raise CensusError(f"{path} holds no report")
    return found


def read_port_latency(path):
    """Read the cluster's clock latency behind each port.

    A line gives the port and its latency in ps, or the port, the mean,
    least and greatest latency and the number of registers, of which the
    mean is taken.
    """
    latency = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (2, 5):
                raise CensusError(f"{path}, line {line_number} is not understood: {line.strip()[:80]}")
            for field in fields[1:]:
                number(field, f"{path}, line {line_number}")
            latency[fields[0]] = number(fields[1], f"{path}, line {line_number}")
    if not latency:
        raise CensusError(f"{path} lists no port")
    return latency


def figures(check, what, capture):
    """Split a path report into clock latencies, margins and data delay, in ps.

    The capture latency comes from the session's path end, because a report
    of an output delay carries no capture clock path.
    """
    name = check.get("endpoint")
    try:
        launch_path = check.get("source_clock_path") or []
        capture_path = check.get("target_clock_path") or []
        launch = launch_path[-1]["arrival"] * 1e12 if launch_path else 0.0
        if capture_path and abs(capture_path[-1]["arrival"] * 1e12 - capture) > 0.1:
            raise CensusError(f"the {what} path report to {name} gives a capture latency of"
                              f" {capture_path[-1]['arrival'] * 1e12:.2f} ps, the session {capture:.3f} ps")
        arrival = check["data_arrival_time"] * 1e12
        required = check["required_time"] * 1e12
        crpr = check["crpr"] * 1e12
        hold = -check["margin"] * 1e12
        return {
            "launch": launch, "capture": capture, "data": arrival - launch,
            "crpr": -crpr, "hold": hold, "uncertainty": required - capture - crpr - hold,
            "slack": check["slack"] * 1e12, "start": check["startpoint"],
            "pins": [point["pin"] for point in check.get("source_path", [])],
            "ideal": not launch_path,
        }
    except (KeyError, TypeError, IndexError):
        raise CensusError(f"the {what} path to {name} lacks a field") from None


def cluster_port(instance, master):
    return bool(CLUSTER.match(instance)) and master == "tte_cluster"


def unit_of(instance):
    """Name the unit of a register from its flat name."""
    hierarchy = [part for part in instance.split(".")[:-1] if not GENERATE.match(part)]
    for part in hierarchy:
        if part.startswith("u_"):
            return re.sub(r"\d+$", "", part)
    return "top" if not hierarchy else re.sub(r"(\[\d+\])+$|\d+$", "", hierarchy[0])


def classify(end, level):
    """Name the class of an end point from its worst hold path."""
    kind, pin, instance = end["kind"], end["pin"], end["instance"]
    start, start_kind, start_instance = end["start"], end["start_kind"], end["start_instance"]
    if kind == "register" and pin == "SI":
        return "scan input"
    if kind == "sram":
        return "SRAM pins"
    if level == TOP_LEVEL:
        start_cluster = CLUSTER.match(start_instance) if cluster_port(start_instance, end["start_master"]) else None
        if start_cluster and instance.startswith(f"u_band{start_cluster.group(1)}."):
            return "cluster to band"
        if cluster_port(instance, end["master"]):
            return "band to cluster"
        if start_instance.startswith("u_band0.") and instance.startswith(("u_result_path.", "u_dispatcher.")):
            return "band0 to top region"
        if start_kind == "input_port" and start.startswith("s_axis_"):
            return "stream inputs"
        if start_kind == "input_port" and start.startswith("reg_"):
            return "register-port inputs"
    if kind == "register":
        return f"flop D, {unit_of(instance)}"
    return "other"


def end_kind(end):
    if end["kind"].endswith("_port"):
        return end["kind"].replace("_", " ")
    return f"{end['kind'].replace('_', ' ')} {end['master']}/{end['pin']}"


def prefix_of(name):
    return re.match(r"[^\d]*", name).group(0).rstrip("_") or name


def fixed(value, digits=1):
    """Format a number, never as a negative zero."""
    return f"{round(value, digits) + 0.0:.{digits}f}"


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def table(header, rows, align):
    """Lay out a plain text table, with a rule under the header."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row_index, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
        if row_index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def census(arguments):
    dump = read_dump(Path(arguments.dump) / "census.tsv")
    level, margin = dump["level"], dump["hold_margin"]
    ends = dump["ends"]
    faults = []

    # Set aside the cells without a timed end point or hold path
    unclassified = []
    for cell in dump["cells"]:
        if not cell["end"]:
            faults.append(f"{cell['name']} drives no timed end point")
        elif cell["end"] not in ends:
            raise CensusError(f"{cell['name']} serves {cell['end']}, which the dump does not list")
        elif ends[cell["end"]]["slack"] is None:
            faults.append(f"{cell['name']} serves {cell['end']}, which has no hold path")
        else:
            continue
        unclassified.append(cell)
    dump["cells"] = [cell for cell in dump["cells"] if cell not in unclassified]
    if not dump["cells"]:
        raise CensusError(faults or ["no hold delay cell found"])

    # Paths with derates and without
    dump_dir = Path(arguments.dump)
    derated = read_paths([dump_dir / "derated.json"])
    nominal = read_paths([dump_dir / "nominal.json"])
    if dump["matched"]:
        matched = read_paths([dump_dir / "matched.json"])
        for name in dump["matched"]:
            if name not in matched:
                raise CensusError(f"no matched nominal path to {name} in matched.json")
            nominal[name] = matched[name]

    # Port latency of the cluster, at the top
    latency = None
    if level == TOP_LEVEL:
        if not arguments.port_latency:
            raise CensusError(f"{level} needs the cluster's port latency file")
        if not Path(arguments.port_latency).is_file():
            raise CensusError(f"no port latency file {arguments.port_latency}")
        latency = read_port_latency(arguments.port_latency)

    # Figures of each served end point
    served = {cell["end"] for cell in dump["cells"]}
    counts = {"moved": 0, "repinned": 0, "launch_cluster": 0, "capture_cluster": 0, "ideal": 0}
    for name in sorted(served):
        end = ends[name]
        if name not in derated or name not in nominal:
            raise CensusError(f"no {'derated' if name not in derated else 'nominal'} path report to {name}")
        if name not in dump["nominal"]:
            raise CensusError(f"the session gives no nominal path end to {name}")
        session = dump["nominal"][name]
        late = figures(derated[name], "derated", end["capture"])
        early = figures(nominal[name], "nominal", session["capture"])
        for side, slack in ((late, end["slack"]), (early, session["slack"])):
            if abs(side["slack"] - slack) > 0.1:
                raise CensusError(f"a path report to {name} gives a slack of {side['slack']:.2f} ps,"
                                  f" the session {slack:.3f} ps")
        if early["start"] != end["start"]:
            counts["moved"] += 1
        elif early["pins"] != late["pins"]:
            counts["repinned"] += 1
        counts["ideal"] += late["ideal"]

        # Move the cluster's own tree out of its arcs
        if latency is not None and cluster_port(end["start_instance"], end["start_master"]):
            port = end["start_pin"]
            if port not in latency:
                raise CensusError(f"no latency for the cluster port {port} in {arguments.port_latency}")
            for side in (late, early):
                side["launch"] += latency[port]
                side["data"] -= latency[port]
            counts["launch_cluster"] += 1
        if latency is not None and cluster_port(end["instance"], end["master"]):
            port = end["pin"]
            if port not in latency:
                raise CensusError(f"no latency for the cluster port {port} in {arguments.port_latency}")
            for side in (late, early):
                side["capture"] += latency[port]
                side["hold"] -= latency[port]
            counts["capture_cluster"] += 1

        # Split the clock from the variation
        # Early and late clock arrivals differ without derates too, by their
        # slews, and CRPR takes that back on the shared part of the two clock
        # paths. The nominal CRPR therefore comes off the clock difference and
        # only the rest of the derated CRPR off the OCV, so that a register
        # that captures its own output shows no clock difference.
        end["class"] = classify(end, level)
        end["clock"] = early["capture"] - early["launch"] - early["crpr"]
        end["ocv"] = ((late["capture"] - early["capture"]) + (early["launch"] - late["launch"])
                      + (early["data"] - late["data"]) - (late["crpr"] - early["crpr"]))
        end["uncertainty"] = late["uncertainty"]
        end["late"], end["early"] = late, early
        balance = early["data"] - end["clock"] - end["ocv"] - end["uncertainty"] - late["hold"] - end["slack"]
        if abs(balance) > 0.5:
            raise CensusError(f"the figures of {name} miss its slack by {balance:.2f} ps")

    # Group cells and end points by class
    cells = sorted(dump["cells"], key=lambda cell: cell["name"])
    level_delay = mean(cell["delay"] for cell in cells if cell["delay"] is not None)
    classes = {}
    for cell in cells:
        end = ends[cell["end"]]
        cell["class"] = end["class"]
        group = classes.setdefault(end["class"], {"cells": [], "ends": {}})
        group["cells"].append(cell)
        group["ends"][end["name"]] = end
    names = [name for name in CLASS_ORDER if name in classes]
    names += sorted(name for name in classes if name.startswith("flop D"))
    names += [name for name in classes if name == "other"]

    def summary(label, group_cells, group_ends, delay=None):
        ends_list = list(group_ends.values())
        delays = [cell["delay"] for cell in group_cells if cell["delay"] is not None]
        if delay is None:
            delay = mean(delays) if delays else level_delay
        clock, ocv, uncertainty = (mean(end[key] for end in ends_list) for key in ("clock", "ocv", "uncertainty"))
        total = abs(clock) + abs(ocv) + abs(uncertainty)
        now = sum(math.ceil(max(0.0, margin - end["pre"]) / delay) for end in ends_list)
        without = sum(math.ceil(max(0.0, margin - end["pre"] - max(0.0, end["clock"])) / delay) for end in ends_list)
        return {
            "label": label, "cells": len(group_cells), "area": sum(cell["area"] for cell in group_cells),
            "ends": len(ends_list), "pre_worst": min(end["pre"] for end in ends_list),
            "hold": mean(end["late"]["hold"] for end in ends_list),
            "pre_median": statistics.median(end["pre"] for end in ends_list),
            "final_median": statistics.median(end["slack"] for end in ends_list),
            "clock": clock, "ocv": ocv, "uncertainty": uncertainty,
            "shares": [100.0 * value / total if total else 0.0 for value in (clock, ocv, uncertainty)],
            "met": sum(1 for cell in group_cells if ends[cell["end"]]["pre"] >= margin),
            "delay": delay, "now": now, "without": without,
        }

    rows = [summary(name, classes[name]["cells"], classes[name]["ends"]) for name in names]
    totals = summary("total", cells, {name: ends[name] for name in served}, level_delay)
    totals["now"] = sum(row["now"] for row in rows)
    totals["without"] = sum(row["without"] for row in rows)

    # Write the report
    source = f"{dump['database']} at {dump['corner']}"
    lines = [f"# Hold delay cell census of {level}, written by scripts/hold_census.py from {source}", ""]
    if faults:
        lines.append("FAILED, these hold delay cells fit no class and are left out of every figure below:")
        lines += [f"  {fault}" for fault in faults]
        lines.append("")
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    by_master = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    lines += textwrap.wrap(f"{len(cells)} hold delay cells ({by_master}) serve {len(served)} end points."
                           f" {len(dump['spares'])} free spare hold cells (spare_g*, no load) are left out.", 100)
    lines.append(f"Hold margin {margin:g} ps, parasitics {dump.get('parasitics', 'unnamed')}.")
    lines.append("")
    lines.append("Cells and slack by class (ps, area in um2)")
    lines.append("")
    body = [[row["label"], row["cells"], f"{row['area']:.2f}", row["ends"], fixed(row["pre_worst"]),
             fixed(row["pre_median"]), fixed(row["final_median"]), row["met"], fixed(row["hold"])]
            for row in rows + [totals]]
    lines += table(["class", "cells", "area", "ends", "pre worst", "pre median", "final median", "met pre",
                    "lib hold"], body, "lrrrrrrrr")
    lines.append("")
    lines.append("Clock, variation and need by class (ps, means over end points)")
    lines.append("")
    body = [[row["label"], fixed(row["clock"]), fixed(row["ocv"]), fixed(row["uncertainty"]),
             *(f"{fixed(share, 0)}%" for share in row["shares"]), fixed(row["delay"]), row["now"], row["without"]]
            for row in rows + [totals]]
    lines += table(["class", "clock", "OCV", "uncert", "clock %", "OCV %", "uncert %", "ps/cell", "need now",
                    "need w/o clock"], body, "lrrrrrrrrr")

    # Break down by name prefix
    lines.append("")
    lines.append("Cells by name prefix")
    lines.append("")
    prefixes = {}
    for cell in cells:
        prefixes.setdefault(prefix_of(cell["name"]), []).append(cell)
    body = []
    for prefix, group in sorted(prefixes.items(), key=lambda item: (-len(item[1]), item[0])):
        served_classes = {}
        for cell in group:
            served_classes[cell["class"]] = served_classes.get(cell["class"], 0) + 1
        main = sorted(served_classes.items(), key=lambda item: (-item[1], item[0]))
        body.append([prefix + "*", len(group), f"{sum(cell['area'] for cell in group):.2f}",
                     len({cell['end'] for cell in group}),
                     f"{mean(cell['delay'] for cell in group if cell['delay'] is not None):.1f}",
                     ", ".join(f"{name} {count}" for name, count in main[:2]) + (", ..." if len(main) > 2 else "")])
    lines += table(["prefix", "cells", "area", "ends", "ps/cell", "classes served"], body, "lrrrrl")

    # List the other end points
    others = [end for end in ends.values() if end.get("class") == "other"]
    if others:
        lines.append("")
        lines.append("End points of class other, by kind")
        lines.append("")
        kinds = {}
        for end in others:
            kinds[end_kind(end)] = kinds.get(end_kind(end), 0) + 1
        lines += table(["kind", "ends"], [[kind, count] for kind, count in sorted(kinds.items())], "lr")

    # Say how the figures were made
    lines.append("")
    lines.append("Notes")
    lines.append("")
    notes = [
        "Each cell serves the end point of its fanout with the worst hold slack, and each end point is"
        " judged on its worst hold path at this corner, with derates (final) and without (nominal).",
        "The slack before repair is an estimate: over the ten worst hold paths to an end point, the"
        " least of the path slack less the delay of the hold cells on that path, each counted from its"
        " input to the next pin after its output. Repair also resized and moved other cells, which it"
        " does not undo.",
        "Clock is the nominal capture less the nominal launch latency, less the nominal CRPR credit."
        " OCV is the derated less the nominal capture latency, plus the nominal less the derated launch"
        " latency and data delay, less the part of the CRPR credit that the derates add. A positive"
        " value of either eats hold slack. The nominal CRPR is kept apart because early and late clock"
        " arrivals differ by their slews even without derates, and CRPR takes that back on the shared"
        " part of the clock paths. The shares divide each of the three means by the sum of their"
        " magnitudes. Lib hold is the library hold time, the view's hold check less the port latency"
        " at a cluster input, or the output delay term at an output port.",
        f"The need counts hold cells of the class's mean delay to bring each end point to the {margin:g} ps"
        " margin, now and with any positive clock difference taken away. Met pre counts the cells that"
        " serve an end point whose slack before repair already met the margin.",
    ]
    if dump["matched"]:
        notes.append(f"Without derates, the worst path to {len(dump['matched'] & served)} end points starts elsewhere"
                     " or ends on the other edge, so they are timed again from their derated start point to the"
                     " same edge.")
    if counts["moved"] or counts["repinned"]:
        notes.append(f"Without derates, {counts['moved']} end points have no path from their derated start"
                     f" point with the same end edge, and {counts['repinned']} take other pins to it, so"
                     " their OCV compares two paths.")
    if counts["ideal"]:
        notes.append(f"{counts['ideal']} worst paths have no launch clock path, which counts as 0 ps latency.")
    if latency is not None:
        notes.append(f"The cluster's view folds its own tree into its arcs. Of the worst paths, {counts['launch_cluster']}"
                     f" start at a cluster output and {counts['capture_cluster']} end at a cluster input. The"
                     " latency behind the port (from the port latency file) is added to the launch latency"
                     " and taken from the data delay, or added to the capture latency and taken from the"
                     " view's hold time, with the same value with and without derates.")
    for note in notes:
        lines += textwrap.wrap(note, 100)
        lines.append("")
    out = Path(arguments.report)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")

    # Write one line a cell
    rows_out = [f"# Hold delay cells of {level}, written by scripts/hold_census.py from {source}",
                "\t".join(["cell", "master", "area_um2", "delay_ps", "class", "end_point", "final_slack_ps",
                           "pre_repair_slack_ps", "clock_ps", "ocv_ps", "uncertainty_ps", "hold_time_ps",
                           "data_delay_ps", "nominal_crpr_ps", "start_point"])]
    for cell in cells:
        end = ends[cell["end"]]
        rows_out.append("\t".join([cell["name"], cell["master"], f"{cell['area']:.4f}",
                                   "" if cell["delay"] is None else f"{cell['delay']:.3f}", cell["class"],
                                   end["name"], f"{end['slack']:.3f}", f"{end['pre']:.3f}",
                                   *(fixed(value, 2) for value in (end["clock"], end["ocv"], end["uncertainty"],
                                                                  end["late"]["hold"], end["late"]["data"],
                                                                  end["early"]["crpr"])),
                                   end["start"]]))
    for cell in unclassified:
        rows_out.append("\t".join([cell["name"], cell["master"], f"{cell['area']:.4f}",
                                   "" if cell["delay"] is None else f"{cell['delay']:.3f}", "no class",
                                   cell["end"], *[""] * 9]))
    for spare in dump["spares"]:
        rows_out.append("\t".join([spare["name"], spare["master"], f"{spare['area']:.4f}", "", "free spare",
                                   *[""] * 10]))
    Path(arguments.table).write_text("\n".join(rows_out) + "\n")

    print(f"census: {level}, {len(cells)} hold cells on {len(served)} end points in {len(rows)} classes,"
          f" {len(unclassified)} in none, {len(dump['spares'])} free spares left out")
    for row in rows + [totals]:
        print(f"census:   {row['label']:<28} {row['cells']:5d} cells {row['ends']:5d} ends,"
              f" pre worst {row['pre_worst']:7.1f} ps, need now {row['now']}")
    print(f"census: report in {out}, cells in {arguments.table}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="folder of the session's census.tsv and path reports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="cells one a line, as TSV")
    parser.add_argument("--port-latency", help="the cluster's clock latency behind each port, for the top")
    arguments = parser.parse_args()

    # Leave no report of an earlier run behind a failure
    for path in (arguments.report, arguments.table):
        Path(path).unlink(missing_ok=True)
    try:
        faults = census(arguments)
    except (OSError, CensusError) as error:
        faults = error.args[0] if error.args and isinstance(error.args[0], list) else [str(error)]
    for fault in faults[:20]:
        print(f"FAIL hold_census: {fault}")
    if len(faults) > 20:
        print(f"FAIL hold_census: {len(faults) - 20} more faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
