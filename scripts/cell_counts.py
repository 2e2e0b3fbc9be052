import collections
import re
import sys

UNITS = ["u_fft", "u_framer", "u_banks", "u_xbar", "g_lane", "u_tracker", "u_dispatch", "u_out", "u_regs", "u_cfg", "u_ft"]

netlist, liberty = sys.argv[1:3]
area = {}
with open(liberty) as handle:
    text = handle.read()
for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
    found = re.compile(r"\barea\s*:\s*([\d.]+)").search(text, match.end())
    if found:
        area[match.group(1)] = float(found.group(1))

counts = collections.Counter()
areas = collections.Counter()
with open(netlist) as handle:
    text = handle.read()
for master, instance in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", text, re.M):
    first = re.split(r"[./]", instance)[0]
    unit = "g_lane" if first.startswith("g_lane") else first
    if unit not in UNITS:
        unit = "other"
    counts[unit] += 1
    areas[unit] += area.get(master, 0.0)

print(f"{'unit':<12} {'cells':>8} {'area_um2':>12}")
for unit in UNITS + ["other"]:
    print(f"{unit:<12} {counts[unit]:>8} {areas[unit]:>12.1f}")
print(f"{'total':<12} {sum(counts.values()):>8} {sum(areas.values()):>12.1f}")
