"""Compares setup paths at ss, term by term, between two readings of the flow's timer and sign-off's timing folder.

Writes the tables of runs/flow_timing.rst (generated; this script is their generator), with a header that names
the layout and the sign-off run.
Usage: flow_timing_compare.py --layout TEXT --signoff-run TEXT [--before-note TEXT]
           BEFORE.rpt MIDDLE.rpt AFTER.rpt SIGNOFF_TIMING_DIR > TABLE
       flow_timing_compare.py --layout TEXT --signoff-run TEXT [--before-note TEXT]
           --rewrite-header TABLE --reason TEXT
BEFORE.rpt, MIDDLE.rpt (one change of the two) and AFTER.rpt are written by scripts/flow_timing_paths.tcl (report_checks -format full_clock_expanded
-fields {slew cap fanout}), one path an endpoint, the same endpoints in the same order. SIGNOFF_TIMING_DIR is
sign-off's timing/func/ss_100C_1v60 folder: sta.tsv gives its slack at every endpoint, and setup.rpt its paths (five
a path group), whose terms are compared where setup.rpt holds the path.
A line that does not parse, a path without its slack, or an endpoint missing from sta.tsv ends the script with an
error.
--rewrite-header writes the header of TABLE again and keeps the table below it byte for byte, for a table whose
inputs are gone; the new header says so, with REASON. TABLE must hold one complete table of this script.
"""
import argparse
import os
import re
import sys
import textwrap

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
TITLE = "Slack at ss_100C_1v60, in ns, at the flow's worst setup endpoints before the change"
LAST_LINE = re.compile(r"^\d+ of \d+ endpoints have their path in sign-off's setup\.rpt$")
NOTES = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library recovery time",
         "max_delay", "input external delay", "output external delay", "clock source latency")


class CompareError(Exception):
    pass


def split_row(line, where):
    """Numbers at the start of a row, then the edge mark and the description."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words and words[0] in ("^", "v"):
        words.pop(0)
    if not numbers:
        raise CompareError(f"{where}: line does not parse: {line}")
    return numbers, " ".join(words)


def read_paths(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            current = {"startpoint": line.split()[1], "port": "input port" in line, "section": "header",
                       "arrival": [], "required": [], "line": number}
            paths.append(current)
            continue
        if current is None or stripped == "" or stripped.startswith("[WARNING") or stripped.startswith("[INFO"):
            if current is not None and current["section"] == "arrival_done" and stripped == "":
                current["section"] = "required"
            continue
        section = current["section"]
        if section == "header":
            if line.startswith("Endpoint: "):
                current["endpoint"] = line.split()[1]
            elif line.startswith("Path Group: "):
                current["group"] = line[len("Path Group: "):].strip()
            elif set(stripped) == {"-"}:
                current["section"] = "arrival"
            continue
        if section in ("arrival", "required"):
            numbers, text = split_row(line, where)
            if text == "data arrival time":
                current["section"] = "arrival_done"
            elif text == "data required time":
                current["section"] = "summary"
            else:
                current[section].append((numbers, text))
            continue
        if section == "summary":
            if stripped.endswith("(MET)") or stripped.endswith("(VIOLATED)"):
                current["slack"] = float(stripped.split()[0])
                current["section"] = "done"
            elif not (set(stripped) == {"-"} or stripped.endswith("data required time")
                      or stripped.endswith("data arrival time")):
                raise CompareError(f"{where}: line does not parse: {line}")
            continue
        if section == "done":
            raise CompareError(f"{where}: line after the slack of the path of line {current['line']}: {line}")
    for found in paths:
        if found.get("section") != "done":
            raise CompareError(f"{path}: the path of line {found['line']} has no slack line")
    if not paths:
        raise CompareError(f"{path}: no paths")
    return [terms(found, path) for found in paths]


def worst_per_endpoint(paths):
    """report_checks -to gives the worst path of each path group; the endpoint's worst of these counts."""
    worst = {}
    order = []
    for path in paths:
        key = path["endpoint"]
        if key not in worst:
            order.append(key)
            worst[key] = path
        elif path["slack"] < worst[key]["slack"]:
            worst[key] = path
    return [worst[key] for key in order]


def note(rows, name):
    values = [numbers[-2] for numbers, text in rows if text == name]
    return sum(values) if values else 0.0


def pin_rows(rows):
    return [(numbers, text) for numbers, text in rows if re.search(r"\(\S+\)$", text) and not text.startswith("clock ")]


def terms(found, path):
    where = f"{path}:{found['line']}"
    arrival = found["arrival"]
    required = found["required"]
    pins = pin_rows(arrival)
    edge = [numbers[-1] for numbers, text in arrival if text.startswith("clock ") and text.endswith("edge)")]
    edge = edge[0] if edge else 0.0
    # launch: clock arrival at the startpoint's clock pin, or at the input delay's reference
    if found["port"]:
        external = [numbers for numbers, text in arrival if text == "input external delay"]
        if not external:
            raise CompareError(f"{where}: no input external delay")
        launch = external[0][-1] - external[0][-2] - edge
        starts = [index for index, (numbers, text) in enumerate(pins) if text.startswith(found["startpoint"] + " ")]
    else:
        starts = [index for index, (numbers, text) in enumerate(pins) if text.startswith(found["startpoint"] + "/")]
        if len(starts) < 2:
            raise CompareError(f"{where}: no clock pin and output pin of {found['startpoint']}")
        launch = pins[starts[0]][0][-1] - edge
        starts = starts[1:]
    if not starts:
        raise CompareError(f"{where}: no row of the startpoint {found['startpoint']}")
    start = starts[0]
    data = pins[start:]
    data_delay = data[-1][0][-1] - data[0][0][-1]
    # Cap column: present where a row has fanout and cap before slew, delay and time
    data_cap = sum(numbers[-4] for numbers, text in data[:-1] if len(numbers) >= 4)
    # capture: clock arrival at the endpoint's clock pin, less its edge
    required_pins = pin_rows(required)
    required_edge = [numbers[-1] for numbers, text in required if text.startswith("clock ") and text.endswith("edge)")]
    if required_pins:
        capture = required_pins[-1][0][-1] - (required_edge[0] if required_edge else 0.0)
    else:
        capture = None
    end_pin = re.sub(r"\s*\(\S+\)$", "", data[-1][1])
    return {"startpoint": found["startpoint"], "endpoint": end_pin, "slack": found["slack"],
            "launch": launch, "capture": capture, "crpr": note(required, "clock reconvergence pessimism"),
            "uncertainty": note(required, "clock uncertainty"),
            "check": note(required, "library setup time") + note(required, "library recovery time"),
            "data": data_delay, "cap": data_cap * (1000.0 if data_cap < 5 else 1.0), "cells": len(data) - 1}


def read_tsv(path):
    slacks = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                # One line a path group that ends at the pin; the worst counts
                value = float(fields[4])
                if fields[5] not in slacks or value < slacks[fields[5]][0]:
                    slacks[fields[5]] = (value, fields[6])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise CompareError(f"{path}: no end line, the file is cut short")
    return slacks


def fmt(value, digits=3, sign=True):
    if value is None:
        return "none"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def table_header(options, rewritten=False):
    before = "before = the layout tool's extraction, constraints read before the parasitics"
    if options.before_note:
        before += f" ({options.before_note})"
    text = (f"Generated by scripts/flow_timing_compare.py from scripts/flow_timing_paths.tcl's paths on {options.layout}"
            f" and sign-off's timing/func/ss_100C_1v60 folder of {options.signoff_run}."
            f" Columns: {before}; middle = OpenRCX extraction (flow/extract.tcl), constraints before the parasitics;"
            " after = OpenRCX extraction, parasitics read before and after the constraints (flow/extraction.tcl)."
            " The layout tool's timer times all three columns.")
    if rewritten:
        text += (" Only this header was written again (--rewrite-header), and the table below it is as generated"
                 f" before, because {options.reason}.")
    return "\n".join(textwrap.wrap(text, 118)) + "\n"


def rewrite_header(options):
    with open(options.rewrite_header) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line == TITLE]
    if len(starts) != 1:
        raise CompareError(f"{options.rewrite_header}: {len(starts)} lines hold the table's title, not 1")
    body = lines[starts[0]:]
    filled = [line for line in body if line.strip()]
    if not LAST_LINE.match(filled[-1]):
        raise CompareError(f"{options.rewrite_header}: the table ends with '{filled[-1]}', not with its count of paths")
    with open(options.rewrite_header, "w") as handle:
        handle.write(table_header(options, rewritten=True) + "\n" + "\n".join(body))


def main():
    parser = argparse.ArgumentParser(description="Compares the flow's setup paths at ss with sign-off's.")
    parser.add_argument("--layout", required=True, help="the layout that the paths were timed on, for the header")
    parser.add_argument("--signoff-run", required=True, help="the run of the sign-off timing folder, for the header")
    parser.add_argument("--before-note", help="where the before column's parasitics came from, for the header")
    parser.add_argument("--rewrite-header", metavar="TABLE", help="write the header of TABLE again, and nothing else")
    parser.add_argument("--reason", help="why the header alone is written again")
    parser.add_argument("inputs", nargs="*", metavar="BEFORE.rpt MIDDLE.rpt AFTER.rpt SIGNOFF_TIMING_DIR")
    options = parser.parse_args()
    if options.rewrite_header:
        if options.inputs or not options.reason:
            raise CompareError("--rewrite-header takes --reason and no inputs")
        rewrite_header(options)
        return
    if len(options.inputs) != 4:
        raise CompareError("four inputs: BEFORE.rpt MIDDLE.rpt AFTER.rpt SIGNOFF_TIMING_DIR")
    before_file, middle_file, after_file, signoff_dir = options.inputs
    before = worst_per_endpoint(read_paths(before_file))
    middle = worst_per_endpoint(read_paths(middle_file))
    after = worst_per_endpoint(read_paths(after_file))
    for other in (middle, after):
        if [path["endpoint"] for path in before] != [path["endpoint"] for path in other]:
            raise CompareError("the path files hold other endpoints or another order")
    tsv = read_tsv(os.path.join(signoff_dir, "sta.tsv"))
    signoff_paths = {(path["startpoint"], path["endpoint"]): path
                     for path in read_paths(os.path.join(signoff_dir, "setup.rpt"))}

    print(table_header(options))
    print(TITLE)
    print()
    rows = []
    for index, (old, half, new) in enumerate(zip(before, middle, after), 1):
        if old["endpoint"] not in tsv:
            raise CompareError(f"endpoint {old['endpoint']} is not in sign-off's sta.tsv")
        reference = tsv[old["endpoint"]][0]
        rows.append((index, old, half, new, reference))
    header = f"{'':>3} {'endpoint':<60} {'before':>7} {'middle':>7} {'after':>7} {'sign-off':>8} {'after-so':>8}"
    print(header)
    print("-" * len(header))
    worst = 0.0
    for index, old, half, new, reference in rows:
        gap = new["slack"] - reference
        worst = max(worst, abs(gap))
        print(f"{index:>3} {old['endpoint'][-60:]:<60} {fmt(old['slack']):>7} {fmt(half['slack']):>7} {fmt(new['slack']):>7} "
              f"{fmt(reference):>8} {fmt(gap):>8}")
    print()
    print(f"largest difference after the change: {worst * 1000:.1f} ps over {len(rows)} endpoints")
    print()
    print("Terms of the paths that sign-off's setup.rpt holds, in ns: flow before the change / sign-off")
    print("launch and capture are clock arrivals less the edge; data is the data path from the startpoint's")
    print("output; cap is the load summed over the data path's drivers, in fF.")
    print()
    header = (f"{'':>3} {'launch':>15} {'capture':>15} {'CRPR':>13} {'setup':>13} {'data':>15} {'cap fF':>13}"
              f" {'slack':>15}")
    print(header)
    print("-" * len(header))
    compared = 0
    for index, old, half, new, reference in rows:
        theirs = signoff_paths.get((old["startpoint"], old["endpoint"]))
        if theirs is None:
            continue
        compared += 1
        pair = lambda key, digits=3: f"{fmt(old[key], digits, False)}/{fmt(theirs[key], digits, False)}"
        print(f"{index:>3} {pair('launch'):>15} {pair('capture'):>15} {pair('crpr'):>13} {pair('check'):>13} "
              f"{pair('data'):>15} {pair('cap', 1):>13} {pair('slack'):>15}")
    print()
    print(f"{compared} of {len(rows)} endpoints have their path in sign-off's setup.rpt")


if __name__ == "__main__":
    try:
        main()
    except (CompareError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
