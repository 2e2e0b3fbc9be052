import json
import sys

# Writes a short excerpt of a sign-off run's report.json: the verdict, each check's status, the failing items,
# and the main figures.
report_file, run_name, commit = sys.argv[1:4]
with open(report_file) as handle:
    report = json.load(handle)

lines = [
    f"Excerpt of the sign-off report of {report['name']} ({run_name}, commit {commit}),",
    f"written by scripts/signoff_excerpt.py from report.json of signoff {report['version']}.",
    "",
    f"verdict: {report['verdict']}",
    "",
    "checks:",
]
for name, check in report["checks"].items():
    lines.append(f"  {check['status']:<6} {name}")
    for item in check.get("items", []):
        if item["status"] not in ("pass", "n/a"):
            lines.append(f"         {item['status']} {item['name']}: {item['text']}")
lines += ["", "figures:"]
keys = [
    "synth_cells", "registers", "die_width_um", "die_height_um", "cell_area_um2", "utilisation_pct",
    "setup_slack_func_ss_100C_1v60_ns", "hold_slack_func_ff_n40C_1v95_ns", "setup_slack_shift_ss_100C_1v60_ns",
    "hold_slack_shift_ff_n40C_1v95_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
    "router_violations", "drc_violations", "wire_length_um", "power_mw", "macro_power_mw", "clock_power_mw",
    "ir_drop_pct", "ir_drop_mv", "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
]
for key in keys:
    if key in report["figures"]:
        lines.append(f"  {key} = {report['figures'][key]:.6g}")
    else:
        lines.append(f"  {key}: not in this run")
print("\n".join(lines))
