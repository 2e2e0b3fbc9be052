import re
import sys

# write_timing_model keeps the derates of the functional constraints in the setup, hold, pulse width and period
# checks, and leaves them out of two kinds of arc: clock-to-output (rising_edge, falling_edge) and clock tree latency
# (min_clock_tree_path, max_clock_tree_path). The tables of these arcs are replaced here, entry by entry.
# "points" lists the clock slews and output loads of the tables. flow/views_model.tcl then times the flat block at
# each point, with the derates and without them, and "apply" writes the arrival with the derates into each entry.
# An entry of the written model must lie within GUARD of the arrival without derates, which shows that each entry
# is mapped to the point that the model means (a clock slew at the clock pin, a load beside the pin's own).
# "apply" also gives each clock pin that flow/views_model.tcl names the max_transition that the top must keep at the
# model's corner, in place of the design limit that write_timing_model writes there.

CORRECTED = {"rising_edge": "^", "falling_edge": "v", "min_clock_tree_path": "min", "max_clock_tree_path": "max"}
KEPT = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
        "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
GUARD = 0.025


def numbers(text):
    return [float(value) for value in text.split(",")]


def parse(path):
    """Return the lines, for each table of a corrected arc its place, arc and values, and for each pin group of the
    cell its first line, its max_transition line (None where it has none) and its simple attributes."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    templates = {}
    pins = {}
    cell_pins = {}
    tables = []
    stack = []
    attributes = {}
    row = 0
    while row < len(lines):
        line = lines[row]
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$", line)
        if opened:
            stack.append((opened.group(1), opened.group(2)))
            attributes[len(stack)] = {}
            if [group for group, _ in stack] == ["library", "cell", "pin"]:
                cell_pins[opened.group(2)] = {"open": row, "max_transition": None}
            row += 1
            continue
        if re.match(r"\s*\}\s*$", line):
            group, name = stack.pop()
            found = attributes.pop(len(stack) + 1)
            if group == "lu_table_template":
                templates[name] = found
            if group == "pin":
                pins[name] = found
                if len(stack) == 2 and name in cell_pins:
                    cell_pins[name]["attributes"] = found
            row += 1
            continue
        simple = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;\s*$", line)
        if simple and stack:
            attributes[len(stack)][simple.group(1)] = simple.group(2)
            if simple.group(1) == "max_transition" and [group for group, _ in stack] == ["library", "cell", "pin"]:
                cell_pins[stack[-1][1]]["max_transition"] = row
            row += 1
            continue
        complex_ = re.match(r"\s*(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*$", line)
        if complex_ and stack:
            attributes[len(stack)][complex_.group(1)] = numbers(complex_.group(2))
            row += 1
            continue
        if re.match(r"\s*values\s*\(", line):
            first = row
            text = line
            while not text.rstrip().endswith(");"):
                row += 1
                text += lines[row]
            groups = [group for group, _ in stack]
            if len(stack) >= 3 and groups[-2] == "timing" and groups[-3] == "pin":
                if "index_1" in attributes[len(stack)]:
                    sys.exit(f"{path}:{first + 1}: a table with its own index is not handled")
                timing = attributes[len(stack) - 1]
                kind = timing.get("timing_type", "combinational")
                if kind not in CORRECTED and kind not in KEPT:
                    sys.exit(f"{path}:{first + 1}: arc type {kind} of pin {stack[-3][1]} is not handled")
                if kind in CORRECTED and stack[-1][0] in TABLES:
                    rows = [numbers(part) for part in re.findall(r"\"([^\"]*)\"", text)]
                    tables.append({"first": first, "last": row, "pin": stack[-3][1], "kind": kind,
                                   "clock": timing.get("related_pin", stack[-3][1]),
                                   "early": "sdf_cond" in timing, "table": stack[-1][0],
                                   "template": stack[-1][1], "rows": rows})
            row += 1
            continue
        row += 1
    for table in tables:
        template = templates[table["template"]]
        axes = {template.get("variable_1"): template.get("index_1"), template.get("variable_2"): template.get("index_2")}
        axes.pop(None, None)
        table["slews"] = axes.pop("input_net_transition", None)
        table["loads"] = axes.pop("total_output_net_capacitance", None)
        if table["slews"] is None or axes:
            sys.exit(f"template {table['template']} has the axes {sorted(template)}, not clock slew and output load")
        if table["kind"] in ("rising_edge", "falling_edge"):
            if table["loads"] is None:
                sys.exit(f"clock-to-output arc of {table['pin']} has no load axis")
            if template.get("variable_1") != "input_net_transition":
                sys.exit(f"template {table['template']} has the load as its first axis")
            capacitance = float(pins[table["pin"]]["rise_capacitance"])
            table["external"] = [max(0.0, load - capacitance) for load in table["loads"]]
        elif table["loads"] is not None:
            sys.exit(f"clock tree arc of {table['pin']} has a load axis")
    return lines, tables, cell_pins


def output_loads(tables):
    """The loads, outside the pin, at which each output is timed from each clock edge: all its tables' load axes."""
    loads = {}
    for table in tables:
        if table["kind"] in ("rising_edge", "falling_edge"):
            key = (table["pin"], table["clock"], CORRECTED[table["kind"]])
            loads.setdefault(key, set()).update(round(load, 7) for load in table["external"])
    return {key: sorted(values) for key, values in loads.items()}


def points(path):
    _, tables, _ = parse(path)
    slews = {}
    for table in tables:
        slews.setdefault(table["clock"], set()).update(table["slews"])
    for clock in sorted(slews):
        print("clock", clock, " ".join(f"{slew:g}" for slew in sorted(slews[clock])))
    for (pin, clock, edge), loads in sorted(output_loads(tables).items()):
        print("output", pin, clock, edge, " ".join(f"{load:.7f}" for load in loads))


def read_measured(path):
    """Arrivals with ('derated' or 'plain') first in the key."""
    measured = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tree":
                _, run, clock, slew = fields[:4]
                measured[(run, "tree", clock, f"{float(slew):g}")] = [float(value) for value in fields[4:8]]
            elif fields[0] == "output":
                _, run, pin, clock, edge, slew, position = fields[:7]
                values = [None if value == "-" else float(value) for value in fields[7:11]]
                measured[(run, "output", pin, clock, edge, f"{float(slew):g}", int(position))] = values
            else:
                sys.exit(f"{path}: unknown line {line.strip()}")
    return measured


def figure(measured, run, table, slew, position):
    rise = TABLES[table["table"]] == "rise"
    if table["kind"] in ("rising_edge", "falling_edge"):
        key = (run, "output", table["pin"], table["clock"], CORRECTED[table["kind"]], f"{slew:g}", position)
        early_rise, early_fall, late_rise, late_fall = measured[key]
        if table["early"]:
            return early_rise if rise else early_fall
        return late_rise if rise else late_fall
    min_rise, min_fall, max_rise, max_fall = measured[(run, "tree", table["clock"], f"{slew:g}")]
    if table["kind"] == "min_clock_tree_path":
        return min_rise if rise else min_fall
    return max_rise if rise else max_fall


def text_of(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def clock_pin_lines(lines, cell_pins, limit, clock_pins):
    """The max_transition line of each clock pin at the limit: {row: (text, old value)} for lines that are replaced,
    and {row: text} for lines inserted after a pin group's first line where the pin has no max_transition."""
    replaced = {}
    inserted = {}
    for pin in clock_pins:
        if pin not in cell_pins:
            sys.exit(f"the model has no pin group for the clock pin {pin}")
        found = cell_pins[pin]
        if found.get("attributes", {}).get("direction") != "input" or found["attributes"].get("clock") != "true":
            sys.exit(f"pin {pin} of the model is not a clock input")
        opening = lines[found["open"]]
        indent = opening[:len(opening) - len(opening.lstrip())] + "  "
        text = f"{indent}max_transition : {text_of(limit)};"
        if found["max_transition"] is None:
            inserted[found["open"]] = text
        else:
            row = found["max_transition"]
            replaced[row] = (text, re.match(r"\s*max_transition\s*:\s*([^;\s]*)", lines[row]).group(1))
    return replaced, inserted


def apply(raw_path, measured_path, model_path, report_path, limit, clock_pins):
    lines, tables, cell_pins = parse(raw_path)
    replaced, inserted = clock_pin_lines(lines, cell_pins, limit, clock_pins)
    measured = read_measured(measured_path)
    loads = output_loads(tables)
    summary = {}
    misfits = []
    for table in tables:
        if table["loads"]:
            axis = loads[(table["pin"], table["clock"], CORRECTED[table["kind"]])]
            positions = [axis.index(round(load, 7)) for load in table["external"]]
        else:
            positions = [None]
        rows = []
        for index, slew in enumerate(table["slews"]):
            row = []
            for column, position in enumerate(positions):
                old = table["rows"][index][column] if table["loads"] else table["rows"][0][index]
                derated = figure(measured, "derated", table, slew, position)
                plain = figure(measured, "plain", table, slew, position)
                if derated is None or plain is None:
                    sys.exit(f"no arrival at {table['pin']} from {table['clock']} at slew {slew:g}")
                if abs(old - plain) > GUARD:
                    misfits.append(f"{table['pin']} {table['kind']} {table['table']} slew {slew:g}: "
                                   f"model {old:.5f}, timer without derates {plain:.5f}")
                row.append(derated)
                group = "-" if table["loads"] is None else "early" if table["early"] else "late"
                key = (table["kind"], table["clock"], group)
                low, high, worst = summary.get(key, (1e9, -1e9, 0.0))
                summary[key] = (min(low, derated - old), max(high, derated - old), max(worst, abs(old - plain)))
            rows.append(row)
        if not table["loads"]:
            rows = [[value for row in rows for value in row]]
        prefix = lines[table["first"]][:lines[table["first"]].index("values")]
        body = ",\\\n ".join('"' + ",".join(text_of(value) for value in row) + '"' for row in rows)
        table["text"] = f"{prefix}values({body});"
    if misfits:
        sys.exit("the model's arcs differ from the timer without derates:\n" + "\n".join(misfits[:20]))

    output = []
    first = {table["first"]: table for table in tables}
    row = 0
    while row < len(lines):
        if row in first:
            output.append(first[row]["text"])
            row = first[row]["last"] + 1
            continue
        output.append(replaced[row][0] if row in replaced else lines[row])
        if row in inserted:
            output.append(inserted[row])
        if row == 0:
            output.append("/* Clock-to-output and clock tree tables hold the flat block's arrivals with the derates of "
                          "the functional constraints, written by scripts/views_model_derates.py. */")
            output.append(f"/* The clock pins {', '.join(clock_pins)} have the transition that the top must keep at "
                          f"this corner, {text_of(limit)} ns, as their max_transition (flow/views.mk, "
                          "VIEW_CLOCK_TRANSITION), written by scripts/views_model_derates.py. */")
        row += 1
    with open(model_path, "w") as handle:
        handle.write("\n".join(output))

    with open(report_path, "w") as handle:
        handle.write(f"Tables of {raw_path} replaced by the flat block's arrivals with the derates, in ns\n")
        handle.write("change: the arrival with the derates less the written entry, least and most\n")
        handle.write(f"written - plain: the largest difference between the written entry and the arrival without "
                     f"derates, at most {GUARD:.3f}\n")
        handle.write(f"{'arc':<22} {'clock':<9} {'group':<6} {'change from':>12} {'to':>8} {'written - plain':>16}\n")
        for (kind, clock, group), (low, high, worst) in sorted(summary.items()):
            handle.write(f"{kind:<22} {clock:<9} {group:<6} {low:>12.4f} {high:>8.4f} {worst:>16.4f}\n")
        handle.write(f"{len(tables)} tables replaced\n")
        handle.write("max_transition of the clock pins, in ns: the limit of the top at this corner\n")
        handle.write(f"{'pin':<12} {'written':>8} {'was':>8}\n")
        for pin in clock_pins:
            found = cell_pins[pin]
            old = "none" if found["max_transition"] is None else replaced[found["max_transition"]][1]
            handle.write(f"{pin:<12} {text_of(limit):>8} {old:>8}\n")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "points":
        points(sys.argv[2])
    elif len(sys.argv) >= 8 and sys.argv[1] == "apply":
        try:
            limit = float(sys.argv[6])
        except ValueError:
            sys.exit(f"clock pin limit {sys.argv[6]} is not a number")
        if limit <= 0:
            sys.exit(f"clock pin limit {sys.argv[6]} is not above 0")
        apply(*sys.argv[2:6], limit, sys.argv[7:])
    else:
        sys.exit("usage: views_model_derates.py points RAW_LIB | "
                 "apply RAW_LIB MEASURED MODEL_LIB REPORT CLOCK_LIMIT CLOCK_PIN...")


main()
