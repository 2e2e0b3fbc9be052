import collections
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_count.py START_CELLS END_CELLS LIMIT")


def read(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}: unparsed line '{line.rstrip()}'")
            name, master, x, y, orient = fields
            cells[name] = (master, int(x), int(y), orient)
    return cells


start = read(sys.argv[1])
end = read(sys.argv[2])
limit = int(sys.argv[3])
added = sorted(set(end) - set(start))
removed = sorted(set(start) - set(end))
kept = sorted(set(start) & set(end))
resized = [name for name in kept if start[name][0] != end[name][0]]
moved = [name for name in kept if start[name][1:] != end[name][1:]]


def masters(names, cells):
    counts = collections.Counter(cells[name][0] for name in names)
    return ", ".join(f"{count} {master.removeprefix('sky130_fd_sc_hd__')}" for master, count in sorted(counts.items()))


print(f"{'cells':10s} {'count':>6s}  masters")
print(f"{'added':10s} {len(added):6d}  {masters(added, end)}")
print(f"{'removed':10s} {len(removed):6d}  {masters(removed, start)}")
print(f"{'resized':10s} {len(resized):6d}  {masters(resized, end)}")
print(f"{'moved':10s} {len(moved):6d}  {masters(moved, end)}")
print()
for title, names in (("moved", moved), ("resized", resized)):
    for name in names:
        print(f"{title} {name} {start[name][0]} ({start[name][1] / 1000:.3f}, {start[name][2] / 1000:.3f}) to {end[name][0]} ({end[name][1] / 1000:.3f}, {end[name][2] / 1000:.3f})")
# A resized cell stays in place, so it counts as neither added nor moved; a cell both resized and moved counts once
changed = len(added) + len(set(moved))
verdict = "within" if changed <= limit else "over"
print(f"\ncells added or moved: {changed}, {verdict} the limit of {limit}")
sys.exit(0 if changed <= limit else 1)
