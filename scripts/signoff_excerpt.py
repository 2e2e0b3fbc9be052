import argparse
import json
import math
import os
import re
import sys

MODES = ("func", "shift")
SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
PATH_COUNT = 5

FIGURE_KEYS = [
    "synth_cells", "registers", "die_width_um", "die_height_um", "cell_area_um2", "utilisation_pct",
    "setup_slack_func_ss_100C_1v60_ns", "hold_slack_func_ff_n40C_1v95_ns", "setup_slack_shift_ss_100C_1v60_ns",
    "hold_slack_shift_ff_n40C_1v95_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
    "router_violations", "drc_violations", "wire_length_um", "power_mw", "macro_power_mw", "clock_power_mw",
    "ir_drop_pct", "ir_drop_mv", "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
]
FROZEN_CELL_KEYS = ["cells_added", "cells_removed", "cells_resized", "cells_moved"]

# sta.tsv slack lines: slack, max|min, check, is_port, slack in ns, endpoint pin, startpoint pin
CHECKS = {
    "max": ("setup", "output setup", "recovery"),
    "min": ("hold", "output hold", "removal"),
}

BUFFERS = ("buf", "clkbuf", "bufbuf")
DELAYS = ("dlygate", "dlymetal", "clkdlybuf")
INVERTERS = ("inv", "clkinv", "clkinvlp", "bufinv")


class ExcerptError(Exception):
    pass


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise ExcerptError(f"{where}: no '{key}'")
    return mapping[key]


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise ExcerptError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ExcerptError(f"{path}:{error.lineno}: not JSON: {error.msg}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise ExcerptError(f"{path}: {error.strerror}")


# STA.TSV

def read_endpoints(path, side):
    rows = []
    worst = None
    ended = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ExcerptError(f"{path}:{number}: line after the end line")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]] \
                        or fields[3] not in ("0", "1") or not fields[5] or not fields[6]:
                    raise ExcerptError(f"{path}:{number}: slack line does not parse: {line.rstrip()}")
                if fields[1] == side:
                    rows.append({"slack": parse_ns(fields[4], path, number), "check": fields[2],
                                 "endpoint": fields[5], "startpoint": fields[6]})
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in CHECKS:
                    raise ExcerptError(f"{path}:{number}: worst line does not parse: {line.rstrip()}")
                if fields[1] == side:
                    if worst is not None:
                        raise ExcerptError(f"{path}:{number}: a second worst {side} line")
                    worst = parse_ns(fields[2], path, number)
            elif not re.fullmatch(r"[a-z_]+", fields[0]):
                raise ExcerptError(f"{path}:{number}: line does not parse: {line.rstrip()[:120]}")
    if not ended:
        raise ExcerptError(f"{path}: no end line, the file is cut short")
    if not rows:
        raise ExcerptError(f"{path}: no slack {side} lines")
    if worst is None:
        raise ExcerptError(f"{path}: no worst {side} line")
    rows.sort(key=lambda row: (row["slack"], row["endpoint"]))
    if abs(rows[0]["slack"] - worst) > 1e-6:
        raise ExcerptError(f"{path}: worst {side} {worst} differs from its lowest slack line {rows[0]['slack']}")
    return rows, worst


def parse_ns(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise ExcerptError(f"{path}:{number}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ExcerptError(f"{path}:{number}: '{text}' is not a finite number")
    return value


# REPORT_CHECKS -FORMAT FULL_CLOCK_EXPANDED

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)\s+\(([^()]+)\)$")
NOTE_ROW = re.compile(
    rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency"
    r"|clock network delay \((?:ideal|propagated)\)|clock uncertainty|clock reconvergence pessimism"
    r"|input external delay|output external delay|library (?:setup|hold|recovery|removal) time"
    r"|max_delay|min_delay)$")
TOTAL_ROW = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s+({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
DESCRIPTION = re.compile(r"^\s+\([^()]+\)$")
TOOL_MESSAGE = re.compile(r"^\[(?:WARNING|INFO) [A-Z]+-\d+\] ")
HEADER = "Fanout       Cap      Slew     Delay      Time   Description"


def read_paths(path, path_type):
    paths = []
    current = None
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        state = current["state"] if current else "between"
        if line.startswith("Startpoint: "):
            if state not in ("between", "done"):
                raise ExcerptError(f"{where}: a new path starts before the last one ends")
            words = line.split()
            current = {"startpoint": words[1], "start_port": "input port" in line, "state": "header",
                       "line": number, "arrival": [], "required": [], "header_lines": set()}
            paths.append(current)
        elif TOOL_MESSAGE.match(line) or (line.strip() == "" and state in ("between", "done", "header")):
            pass
        elif state == "header":
            if line.startswith("Endpoint: "):
                current["endpoint"] = line.split()[1]
                current["header_lines"].add("Endpoint")
            elif line.startswith("Path Group: "):
                current["group"] = line[len("Path Group: "):].strip()
                current["header_lines"].add("Path Group")
            elif line.startswith("Path Type: "):
                if line.split()[2] != path_type:
                    raise ExcerptError(f"{where}: path type {line.split()[2]}, {path_type} expected")
                current["header_lines"].add("Path Type")
            elif DESCRIPTION.match(line) or line == HEADER:
                pass
            elif set(line) == {"-"}:
                missing = {"Endpoint", "Path Group", "Path Type"} - current["header_lines"]
                if missing:
                    raise ExcerptError(f"{where}: path of line {current['line']} has no {', '.join(sorted(missing))}")
                current["state"] = "arrival"
            else:
                raise ExcerptError(f"{where}: line does not parse: {line}")
        elif state in ("arrival", "required"):
            pin = PIN_ROW.match(line)
            note = NOTE_ROW.match(line)
            total = TOTAL_ROW.match(line)
            if pin:
                current[state].append(("pin", float(pin.group(2)), pin.group(3), pin.group(4)))
            elif note:
                current[state].append(("note", float(note.group(2)), note.group(3), None))
            elif total and state == "arrival" and total.group(2) == "data arrival time":
                current["state"] = "between_sections"
            elif total and state == "required" and total.group(2) == "data required time":
                current["state"] = "summary"
            else:
                raise ExcerptError(f"{where}: line does not parse: {line}")
        elif state == "between_sections":
            if line.strip() != "":
                raise ExcerptError(f"{where}: line does not parse: {line}")
            current["state"] = "required"
        elif state == "summary":
            slack = SLACK_ROW.match(line)
            if slack:
                current["slack"] = float(slack.group(1))
                current["state"] = "done"
            elif not (set(line) == {"-"} or TOTAL_ROW.match(line)):
                raise ExcerptError(f"{where}: line does not parse: {line}")
        else:
            raise ExcerptError(f"{where}: line does not parse: {line}")
    if not paths:
        raise ExcerptError(f"{path}: no paths")
    if paths[-1]["state"] != "done":
        raise ExcerptError(f"{path}: the path of line {paths[-1]['line']} has no slack line, the file is cut short")
    return [describe(found, path) for found in paths]


def describe(found, path):
    where = f"{path}:{found['line']}"
    arrival = found["arrival"]
    pins = [row for row in arrival if row[0] == "pin"]
    if not pins:
        raise ExcerptError(f"{where}: the path has no pins")
    edge = edge_time(arrival, where)

    # launch
    if found["start_port"]:
        starts = [index for index, row in enumerate(arrival) if row[0] == "pin" and row[2] == found["startpoint"]
                  and row[3] == "in"]
        if not starts:
            raise ExcerptError(f"{where}: no row of input port {found['startpoint']}")
        start = starts[0]
        delay = [index for index, row in enumerate(arrival) if row[2] == "input external delay"]
        if not delay or delay[0] > start:
            raise ExcerptError(f"{where}: no input external delay before {found['startpoint']}")
        clock = [row for row in arrival[:delay[0]] if is_clock_row(row)]
        launch = clock[-1][1] - edge if clock else None
        start_pin = found["startpoint"]
    else:
        prefix = found["startpoint"] + "/"
        rows = [index for index, row in enumerate(arrival) if row[0] == "pin" and row[2].startswith(prefix)]
        if len(rows) < 2 or rows[1] != rows[0] + 1:
            raise ExcerptError(f"{where}: no clock pin and output pin of {found['startpoint']}")
        launch = arrival[rows[0]][1] - edge
        start = rows[1]
        start_pin = arrival[start][2]

    # data path
    end = max(index for index, row in enumerate(arrival) if row[0] == "pin")
    end_pin = arrival[end][2]
    if not (end_pin == found["endpoint"] or end_pin.startswith(found["endpoint"] + "/")):
        raise ExcerptError(f"{where}: the last row {end_pin} is not endpoint {found['endpoint']}")
    cells = [row[3] for row in arrival[start + 1:end] if row[0] == "pin"]
    if any(cell in ("in", "out") for cell in cells):
        raise ExcerptError(f"{where}: a port inside the data path")
    kinds = [cell_kind(cell) for cell in cells]

    # capture
    required = found["required"]
    clock = [row for row in required if is_clock_row(row)]
    if not clock:
        limits = [row for row in required if row[2] in ("max_delay", "min_delay")]
        if not limits:
            raise ExcerptError(f"{where}: no capture clock and no max_delay or min_delay")
        capture = None
    else:
        if end_pin != found["endpoint"]:
            clock_pins = [row for row in required if row[0] == "pin"]
            if not clock_pins or not clock_pins[-1][2].startswith(found["endpoint"] + "/"):
                raise ExcerptError(f"{where}: no clock pin of {found['endpoint']} in the required time")
        capture = clock[-1][1] - edge_time(required, where)

    return {"startpoint": start_pin, "endpoint": end_pin, "slack": found["slack"], "group": found["group"],
            "launch": launch, "capture": capture, "cells": len(cells), "buf": kinds.count("buf"),
            "dly": kinds.count("dly"), "inv": kinds.count("inv")}


def is_clock_row(row):
    if row[0] == "pin":
        return True
    return row[2].endswith(" edge)") or row[2] == "clock source latency" or row[2].startswith("clock network delay")


def edge_time(rows, where):
    edges = [row for row in rows if row[0] == "note" and row[2].endswith(" edge)")]
    if len(edges) > 1:
        raise ExcerptError(f"{where}: two clock edges in one section of the path")
    # Paths of the path delay group print no edge, and their times count from 0.
    return edges[0][1] if edges else 0.0


def cell_kind(cell):
    base = re.sub(r"_\d+$", "", re.sub(r"^sky130_fd_sc_hd__", "", cell))
    if base in BUFFERS:
        return "buf"
    if base.startswith(DELAYS):
        return "dly"
    if base in INVERTERS:
        return "inv"
    return "logic"


# WORST PATHS

def worst_paths(folder, report, mode, corner, side, report_name):
    figures = need(report, "figures", "report.json")
    base = f"timing/{mode}/{corner}"
    endpoints, worst = read_endpoints(os.path.join(folder, base, "sta.tsv"), side)
    figure = f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{corner}_ns"
    if abs(need(figures, figure, "report.json figures") - worst) > 1e-6:
        raise ExcerptError(f"{folder}/{base}/sta.tsv: worst {side} {worst} differs from report.json {figure} "
                           f"{figures[figure]}, so the timing folder is not this report's")
    paths = read_paths(os.path.join(folder, base, report_name), side)

    # report_checks prints the worst path of every path group, so the worst endpoint's path is always there.
    lowest = min(path["slack"] for path in paths)
    if abs(lowest - worst) >= 6e-5:
        raise ExcerptError(f"{folder}/{base}/{report_name}: worst slack {lowest} differs from sta.tsv worst {side} "
                           f"{worst}, so the file is cut short or not of this run")
    rows = []
    for endpoint in endpoints[:PATH_COUNT]:
        match = [path for path in paths if path["endpoint"] == endpoint["endpoint"]
                 and path["startpoint"] == endpoint["startpoint"] and abs(path["slack"] - endpoint["slack"]) < 6e-5]
        rows.append((endpoint, match[0] if match else None))
    found = sum(1 for row in rows if row[1])
    check = "setup" if side == "max" else "hold"
    lines = [f"  {mode}, {check} at {corner}: {len(rows)} endpoints from {base}/sta.tsv, "
             f"{found} of their paths in {base}/{report_name}"]
    lines.append(f"    {'slack ns':>10}  {'check':<12} {'group':<12} {'launch ns':>9} {'capture ns':>10} "
                 f"{'cells':>5} {'buf':>4} {'dly':>4} {'inv':>4}")
    for endpoint, path in rows:
        if path:
            launch = f"{path['launch']:.4f}" if path["launch"] is not None else "none"
            capture = f"{path['capture']:.4f}" if path["capture"] is not None else "none"
            lines.append(f"    {endpoint['slack']:>+10.6f}  {endpoint['check']:<12} {path['group']:<12} {launch:>9} "
                         f"{capture:>10} {path['cells']:>5} {path['buf']:>4} {path['dly']:>4} {path['inv']:>4}")
        else:
            lines.append(f"    {endpoint['slack']:>+10.6f}  {endpoint['check']:<12} path not in {report_name}")
        lines.append(f"      from {endpoint['startpoint']}")
        lines.append(f"      to   {endpoint['endpoint']}")
    return lines


# FROZEN FIGURES

def frozen_figures(report, where):
    frozen = need(need(report, "checks", where), "frozen", f"{where} checks")
    figures = need(frozen, "figures", f"{where} frozen check")
    values = {}
    for key, figure in figures.items():
        values[key] = need(figure, "value", f"{where} frozen figure {key}")
    for key in FROZEN_CELL_KEYS:
        need(values, key, f"{where} frozen figures")
    return frozen, values


def frozen_files(folder, report, where):
    path = os.path.join(folder, "frozen", "start.tcl")
    with open_text(path) as handle:
        match = re.search(r'^set ::so::file "[^"]*?(build/[^"]+)"$', handle.read(), re.M)
    if not match:
        raise ExcerptError(f"{path}: no ::so::file line")
    start = match.group(1)
    finals = [name for name in need(report, "inputs", where) if name.endswith(".def") and name != start]
    if len(finals) != 1:
        raise ExcerptError(f"{where}: {len(finals)} DEF inputs beside {start}, 1 expected")
    return start, finals[0]


def frozen_section(folder, report, steps, no_steps):
    frozen = need(need(report, "checks", "report.json"), "frozen", "report.json checks")
    if need(frozen, "status", "report.json frozen check") == "n/a":
        if steps or no_steps:
            raise ExcerptError("--step or --no-steps given, but this run's frozen check is n/a")
        return ["frozen figures: none, the frozen check is n/a in this run"]
    frozen, whole = frozen_figures(report, "report.json")
    if not steps and not no_steps:
        raise ExcerptError("the frozen check ran: give each ECO step's sign-off report with --step, or --no-steps")
    columns = []
    notes = []
    for label, path in steps:
        step = read_json(path)
        if need(step, "name", path) != report["name"]:
            raise ExcerptError(f"{path}: design {step['name']}, not {report['name']}")
        step_frozen, values = frozen_figures(step, path)
        if set(values) != set(whole):
            raise ExcerptError(f"{path}: frozen figures {sorted(values)} differ from {sorted(whole)}")
        start, final = frozen_files(os.path.dirname(path), step, path)
        failed = [f"{item['name']}: {item['text']}" for item in step_frozen.get("items", [])
                  if item["status"] not in ("pass", "n/a")]
        notes.append(f"  {label}: frozen check run alone, {start} to {final}: {step_frozen['status']}"
                     + (f" ({'; '.join(failed)})" if failed else ""))
        columns.append((label, values))
    start, final = frozen_files(folder, report, "report.json")
    notes.append(f"  revision: frozen check of this run, {start} to {final}: {frozen['status']}")
    if not steps:
        notes.append(f"  ECO steps: not in this run, {no_steps}")
    columns.append(("revision", whole))
    lines = ["frozen figures:"]
    lines.append(f"  {'figure':<16}" + "".join(f" {label:>10}" for label, _ in columns))
    for key in FROZEN_CELL_KEYS + sorted(set(whole) - set(FROZEN_CELL_KEYS)):
        lines.append(f"  {key:<16}" + "".join(f" {values[key]:>10}" for _, values in columns))
    lines += notes
    for item in frozen.get("items", []):
        lines.append(f"  {item['status']} {item['name']}: {item['text']}")
    for note in frozen.get("notes", []):
        lines.append(f"  note: {note}")
    return lines


# EXCERPT

def excerpt(arguments):
    report = read_json(arguments.report)
    folder = os.path.dirname(os.path.abspath(arguments.report))
    lines = [
        f"Excerpt of the sign-off report of {need(report, 'name', 'report.json')} "
        f"({arguments.run}, commit {arguments.commit}),",
        f"written by scripts/signoff_excerpt.py from report.json of signoff {need(report, 'version', 'report.json')}.",
        "",
        f"verdict: {need(report, 'verdict', 'report.json')}",
        "",
        "checks:",
    ]
    for name, check in need(report, "checks", "report.json").items():
        lines.append(f"  {need(check, 'status', f'check {name}'):<6} {name}")
        for item in check.get("items", []):
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"         {item['status']} {item['name']}: {item['text']}")
    lines += ["", "figures:"]
    figures = need(report, "figures", "report.json")
    for key in FIGURE_KEYS:
        if key in figures:
            lines.append(f"  {key} = {figures[key]:.6g}")
        else:
            lines.append(f"  {key}: not in this run")
    lines += [""] + frozen_section(folder, report, arguments.step, arguments.no_steps)
    lines += [
        "",
        "worst paths:",
        f"  Setup rows are the {PATH_COUNT} endpoint pins with the lowest slack of a max check (setup, output setup, "
        f"recovery) at {SETUP_CORNER}.",
        f"  Hold rows are the {PATH_COUNT} endpoint pins with the lowest slack of a min check (hold, output hold, "
        f"removal) at {HOLD_CORNER}.",
        "  Startpoint, endpoint, check and slack come from sta.tsv.",
        "  Group, launch, capture and cells come from the path of setup.rpt or hold.rpt with the same startpoint, "
        "endpoint and slack (report_checks, 5 paths per path group).",
        "  launch is the clock arrival at the startpoint's clock pin, less the launch edge.",
        "  For an input port it is the clock arrival that the input delay counts from, and none for a port "
        "without a clock.",
        "  capture is the clock arrival at the endpoint's clock pin, less the capture edge.",
        "  For an output port it is the clock arrival that the output delay counts from, and none where "
        "set_max_delay sets the required time.",
        "  Paths of the path delay group print no clock edge, and their times count from 0 ns.",
        "  cells counts the cells on the data path after the startpoint and before the endpoint.",
        "  Of these, buf counts buf, clkbuf and bufbuf cells, dly counts dlygate, dlymetal and clkdlybuf cells, "
        "and inv counts inv, clkinv, clkinvlp and bufinv cells.",
    ]
    for mode in MODES:
        lines += [""] + worst_paths(folder, report, mode, SETUP_CORNER, "max", "setup.rpt")
        lines += [""] + worst_paths(folder, report, mode, HOLD_CORNER, "min", "hold.rpt")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Print an excerpt of a sign-off run: report.json, and the worst paths of the timing "
                    "folder beside it.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("run", help="run name, for example 'run 20'")
    parser.add_argument("commit", help="commit of the run")
    parser.add_argument("--step", action="append", default=[], type=step_argument, metavar="LABEL=REPORT",
                        help="report.json of a frozen-check run of one ECO step, in step order")
    parser.add_argument("--no-steps", metavar="REASON", help="why no step runs are given for a frozen check")
    arguments = parser.parse_args()
    try:
        text = excerpt(arguments)
    except ExcerptError as error:
        sys.exit(f"signoff_excerpt.py: error: {error}")
    print(text)


def step_argument(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' is not LABEL=REPORT")
    return tuple(text.split("=", 1))


if __name__ == "__main__":
    main()
