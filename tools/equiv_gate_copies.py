"""Read each clock gate copy of a netlist as its gate, for the equivalence check.

The layout copies a clock gate over groups of its registers (flow/gate_clones.tcl): a copy is named GATE_cN and has
a clock gate cell of the gate's kind. The checker finds no partner for a copy's registers in the reference, so the
proof ends without an answer. This script takes each copy out and joins its output net to the gate's. It does so
only where the copy's CLK, GATE and SCE nets reach the same nets as the gate's through buffers and inverters of the
same parity; otherwise it stops, and the proof is not run.

Usage: equiv_gate_copies.py NETLIST OUT
"""

import re
import sys

GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlybuf4s\d\d|dlygate4sd\d)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def source(net, drivers):
    """The net that a net's repeaters start from, and the count of inversions on the way."""
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = drivers[net]
        if not REPEATER.match(master) or "A" not in pins:
            break
        inversions += 1 if re.search(r"inv", master) else 0
        net = pins["A"]
    return net, inversions % 2


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (match, master, pins)
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)

    renamed = {}
    spans = []
    for name, (match, master, pins) in instances.items():
        base = re.match(r"^(.*)_c\d+$", name)
        if not GATE_CELL.match(master) or not base or base.group(1) not in instances:
            continue
        gate_match, gate_master, gate_pins = instances[base.group(1)]
        if not GATE_CELL.match(gate_master) or re.sub(r"_\d+$", "", gate_master) != re.sub(r"_\d+$", "", master):
            sys.exit(f"{name}: a {master}, not of the kind of {base.group(1)} ({gate_master})")
        for pin in ("CLK", "GATE", "SCE"):
            if source(pins[pin], drivers) != source(gate_pins[pin], drivers):
                sys.exit(f"{name}: its {pin} ({pins[pin]}) does not reach the net of {base.group(1)}'s {pin} "
                         f"({gate_pins[pin]}) through repeaters")
        renamed[pins["GCLK"]] = gate_pins["GCLK"]
        spans.append((match.start(), match.end()))

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    lines = []
    for line in text.split("\n"):
        declared = re.match(r"^\s*wire\s+(\\\S+|\w+)\s*;\s*$", line)
        if declared and declared.group(1) in renamed:
            continue
        lines.append(line)
    text = "\n".join(lines)

    def rename(match):
        token = match.group(0)
        if token not in renamed:
            return token
        # an escaped name ends at white space, which the new name must keep
        return renamed[token] + (" " if renamed[token].startswith("\\") else "")

    text = re.sub(r"\\\S+|\b\w+\b", rename, text)
    open(out, "w").write(text)
    print(f"clock gate copies read as their gates: {len(renamed)}")


main()
