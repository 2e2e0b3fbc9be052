import argparse
import importlib.util
import itertools
import os
import re
import shlex
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as ns  # noqa: E402

parser = argparse.ArgumentParser(description="Splices a synthesized module into a routed netlist at old nets that a roles file finds.")
parser.add_argument("old", help="netlist of the routed database")
parser.add_argument("module", help="SystemVerilog of the module to splice")
parser.add_argument("roles", help="Python file with find(context), which names the old nets of each port")
parser.add_argument("liberty", nargs="+", help="cell and macro Liberty files; the first is the synthesis library")
parser.add_argument("--top", required=True, help="the module's name")
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--unit", required=True, help="module instance whose place the new cells take, as u_dispatch")
parser.add_argument("--work", required=True, help="folder for the module's synthesis")
parser.add_argument("--synthesize", required=True, help="command that maps the module: TOP LIBERTY SDC NETLIST LOG FILES follow")
parser.add_argument("--budget-ns", type=float, default=3.0,
                    help="delay from any input to any output that the module's synthesis aims at (a virtual clock)")
parser.add_argument("--late-gate-ns", type=float, default=0.5,
                    help="time left from the roles file's late inputs to the outputs")
parser.add_argument("--netlist-out", required=True, help="the spliced netlist")
parser.add_argument("--changes", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--roots", required=True, help="the replaced old nets and the spliced cells, for scripts/eco_merge_changes.py")
args = parser.parse_args()

# ROLES
spec = importlib.util.spec_from_file_location("roles", args.roles)
roles = importlib.util.module_from_spec(spec)
spec.loader.exec_module(roles)

# A roles file may shape the leaf values with leaves(ns, leaf_value), which returns the function that gives them, so
# that conditions that uniform vectors rarely meet (two ids equal) are met often enough to tell nets apart
if hasattr(roles, "leaves"):
    ns.leaf_value = roles.leaves(ns, ns.leaf_value)

ns.read_liberty(args.liberty)
ports, instances, drivers, loads = ns.parse(args.old)
ns.find_gate_copies(instances)
values = ns.simulate(ports, instances, drivers)


class Context:
    """What the roles file reads: the old netlist, its values, and helpers to find nets."""
    ns = ns

    def __init__(self):
        self.ports, self.instances, self.drivers, self.loads, self.values = ports, instances, drivers, loads, values

    def register_net(self, name, pin="Q"):
        hits = [net for net, (inst, out_pin) in drivers.items()
                if out_pin == pin and ns.register_key(inst) == name and ns.cells[instances[inst][0]]["sequential"]]
        if len(hits) != 1:
            sys.exit(f"register {name}: {len(hits)} nets at pin {pin}")
        return hits[0]

    def register_inst(self, name):
        hits = [inst for inst, (master, _) in instances.items() if ns.register_key(inst) == name and ns.cells[master]["sequential"]]
        if len(hits) != 1:
            sys.exit(f"register {name}: {len(hits)} cells")
        return hits[0]

    def leaf(self, name):
        return ns.leaf_value("register " + name)

    def matches(self, target, mask):
        """Every net that carries target (or its complement) on the vectors of mask. Returns {net: inverted}."""
        exact = ns.signature(target & mask)
        inverse = ns.signature(~target & mask)
        matches = {}
        for net, value in values.items():
            found = ns.signature(value & mask)
            if found == exact:
                matches[net] = False
            elif found == inverse:
                matches[net] = True
        return matches

    def cone(self, net):
        """The gates in the fan-in of net, back to registers, ports and macros."""
        cells = set()
        stack = [net]
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver[0] in cells:
                continue
            master, connections = instances[driver[0]]
            if ns.cells[master]["sequential"]:
                continue
            cells.add(driver[0])
            stack.extend(n for pin, n in connections.items() if ns.direction_of(master, pin) == "input")
        return cells

    def roots(self, target, mask):
        """The first nets that carry target (or its complement) on the vectors of mask: each one's driver reads no net
        of the same function. Returns {net: inverted} and the number of nets of that function."""
        matches = self.matches(target, mask)
        roots = {}
        for net in matches:
            driver = drivers.get(net)
            if driver is not None:
                master, connections = instances[driver[0]]
                inputs = [n for pin, n in connections.items() if ns.direction_of(master, pin) == "input"]
                if any(n in matches for n in inputs):
                    continue
            roots[net] = matches[net]
        return roots, len(matches)

    def root(self, target, mask, what):
        """The one first net that carries target (or its complement) on the vectors of mask. Returns (net, inverted)."""
        roots, count = self.roots(target, mask)
        if len(roots) != 1:
            sys.exit(f"{what}: {len(roots)} first nets of its function ({', '.join(sorted(roots)[:6])}); "
                     f"{count} nets in all")
        net = next(iter(roots))
        return net, roots[net]

    def split(self, target, mask, what):
        """A function that no net carries, formed inside one gate: two or more of the gate's input nets OR (or AND)
        to target or its complement on the vectors of mask, and the gate reads those pins only through that OR (or
        AND), on every input pattern. Returns (instance, pins, and_form, inverted)."""
        candidates = self.splits(target, mask)
        if len(candidates) != 1:
            sys.exit(f"{what}: no net carries it, and {len(candidates)} gates form it from two or more input nets "
                     f"({', '.join(sorted(c[0] for c in candidates)[:6])})")
        return candidates[0]

    def splits(self, target, mask):
        """Every gate that forms target as split() finds it, sorted by instance name."""
        covers = {}
        target_set = target & mask
        other_set = ~target & mask
        for net, value in values.items():
            for literal, negated in ((value & mask, False), (~value & mask, True)):
                if not literal.any():
                    continue
                if not (literal & other_set).any():
                    covers.setdefault(net, []).append((negated, False))
                elif not (literal & target_set).any():
                    covers.setdefault(net, []).append((negated, True))
        candidates = []
        seen = set()
        for net in covers:
            for inst, _ in loads.get(net, []):
                if inst in seen:
                    continue
                seen.add(inst)
                master, connections = instances[inst]
                if ns.cells[master]["sequential"]:
                    continue
                input_pins = [p for p in connections if ns.direction_of(master, p) == "input"]
                # A cover class: the literal's polarity and the half (target or complement) that it lies in
                for negated in (False, True):
                    for inverted in (False, True):
                        pins = sorted(p for p in input_pins if (negated, inverted) in covers.get(connections[p], []))
                        # The largest subset that forms it; OR of negated literals is the AND of the nets
                        found = None
                        for size in range(len(pins), 1, -1):
                            for subset in itertools.combinations(pins, size):
                                union = ns.ZEROS.copy()
                                for pin in subset:
                                    union |= ~values[connections[pin]] if negated else values[connections[pin]]
                                union &= mask
                                if ns.signature(union) == ns.signature(other_set if inverted else target_set) \
                                        and only_through(master, subset, negated):
                                    found = list(subset)
                                    break
                            if found:
                                break
                        if found:
                            candidates.append((inst, found, negated, inverted != negated))
        return sorted(candidates)


def only_through(master, subset, and_form):
    """Whether each output of the cell reads the pins of subset only through their OR (their AND if and_form), by
    the cell's function on every input pattern."""
    input_pins = [p for p, (direction, _) in ns.cells[master]["pins"].items() if direction == "input"]
    if len(input_pins) > 6:
        return False
    patterns = 1 << len(input_pins)
    valid = numpy.uint64((1 << patterns) - 1) if patterns < 64 else numpy.uint64(2 ** 64 - 1)
    words = {}
    for index, pin in enumerate(input_pins):
        word = 0
        for pattern in range(patterns):
            if (pattern >> index) & 1:
                word |= 1 << pattern
        words[pin] = numpy.array([word], dtype=numpy.uint64)
    combined = numpy.array([valid if and_form else 0], dtype=numpy.uint64)
    for pin in subset:
        combined = combined & words[pin] if and_form else combined | words[pin]
    joined = dict(words)
    for pin in subset:
        joined[pin] = combined
    for function in ns.cells[master]["outputs"].values():
        if function is None:
            return False
        if (function(words)[0] ^ function(joined)[0]) & valid:
            return False
    return True


context = Context()
found = roles.find(context)
# found: params {name: value}; inputs {port: net}; replace {port: net}; pins {port: [(inst, pin)]}
inputs, replace, pins = found["inputs"], found["replace"], found["pins"]

# SYNTHESIS OF THE MODULE
os.makedirs(args.work, exist_ok=True)
wrapper = os.path.join(args.work, f"{args.top}_wrap.sv")
parameter_text = ", ".join(f".{name}({value})" for name, value in found["params"].items())
module_text = open(args.module).read()
port_names = re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", module_text, re.M)
with open(wrapper, "w") as out:
    out.write(f"// Generated by scripts/eco_splice.py: {args.top} with the polarities of the old nets\n")
    out.write(f"module {args.top}_wrap (\n")
    decls = re.findall(r"^\s*((?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*\w+)", module_text, re.M)
    out.write(",\n".join("  " + d for d in decls) + "\n);\n")
    out.write(f"  {args.top} #({parameter_text}) u_fill (" + ", ".join(f".{p}({p})" for p in port_names) + ");\n")
    out.write("endmodule\n")
netlist = os.path.join(args.work, f"{args.top}.v")
# The module sits between old logic on both sides: its synthesis aims at a short delay from every input to every
# output, not at the least area
constraints = os.path.join(args.work, f"{args.top}.sdc")
with open(constraints, "w") as out:
    out.write("# Generated by scripts/eco_splice.py: a virtual clock whose period is the module's delay budget\n")
    out.write(f"create_clock -name budget -period {args.budget_ns}\n")
    out.write("set_input_delay 0 -clock budget [all_inputs]\n")
    # Inputs that the roles file names late come from deep old logic (the queue's fields): they get one gate's time
    for base in found.get("late", []):
        out.write(f"set_input_delay {args.budget_ns - args.late_gate_ns} -clock budget [get_ports {{{base}*}}]\n")
    out.write("set_output_delay 0 -clock budget [all_outputs]\n")
log = os.path.join(args.work, "synth.log")
command = shlex.split(args.synthesize) + [f"{args.top}_wrap", args.liberty[0], constraints, netlist, log, args.module, wrapper]
if subprocess.run(command).returncode != 0:
    sys.exit(f"synthesis of {args.module} failed; see {log}")
delta_ports, delta_instances, delta_drivers, delta_loads = ns.parse(netlist)

# PORT BITS TO OLD NETS
# An output that the roles file names unused has no old net to drive in this netlist, and its cone is not spliced.
# An input that it names unused has no old net to read, and no cell of the module may read it.
unused = set(found.get("unused", []))
for port in list(inputs) + list(replace) + list(pins) + list(unused):
    if port not in delta_ports:
        sys.exit(f"the roles file names {port}, which is no port bit of {args.top}")
for port, kind in delta_ports.items():
    if kind == "input" and port not in inputs and port not in unused:
        sys.exit(f"input {port} of {args.top} has no old net")
    if kind == "input" and port in unused and port in inputs:
        sys.exit(f"input {port} of {args.top} is named unused and has an old net")
    if kind == "output" and port not in replace and port not in pins and port not in unused:
        sys.exit(f"output {port} of {args.top} takes no loads")
    if port in unused and (port in replace or port in pins):
        sys.exit(f"output {port} of {args.top} is named unused and takes loads")

# Cells in the cones of the outputs
needed = set()
stack = [port for port, kind in delta_ports.items() if kind == "output" and port not in unused]
while stack:
    net = stack.pop()
    driver = delta_drivers.get(net)
    if driver is None or driver[0] in needed:
        continue
    needed.add(driver[0])
    master, connections = delta_instances[driver[0]]
    stack.extend(n for pin, n in connections.items() if ns.direction_of(master, pin) == "input")

cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(needed))}

# A cell that serves the outputs of one group alone (the roles file's groups, by output bus) belongs to a module
# instance of that group under the unit, so the layout places it at its own old nets and not at the middle of the
# module; the cells shared by several groups stay in the unit.
groups = found.get("groups", {})
serves = {}
for port, kind in delta_ports.items():
    if kind != "output" or port in unused:
        continue
    bus = re.sub(r"\[\d+\]$", "", port)
    stack = [port]
    seen = set()
    while stack:
        net = stack.pop()
        driver = delta_drivers.get(net)
        if driver is None or driver[0] in seen:
            continue
        seen.add(driver[0])
        serves.setdefault(driver[0], set()).add(groups.get(bus))
        master, connections = delta_instances[driver[0]]
        stack.extend(n for pin, n in connections.items() if ns.direction_of(master, pin) == "input")
for bus, group in groups.items():
    if not any(re.sub(r"\[\d+\]$", "", port) == bus for port, kind in delta_ports.items() if kind == "output"):
        sys.exit(f"the roles file groups {bus}, which is no output of {args.top}")
cell_units = {}
for name in needed:
    owners = serves[name]
    group = next(iter(owners)) if len(owners) == 1 else None
    cell_units[name] = f"{args.unit}.{group}" if group else args.unit
net_names = {}
replaced_roots = set(replace.values())


def reference(net):
    """A net of the module as a reference of the change list, and as a name in the spliced netlist."""
    if net in inputs:
        old = inputs[net]
        if old in replaced_roots:
            return ["net", old], old
        driver = drivers.get(old)
        if driver is None:
            return ["port", old], old
        return ["old", driver[0], driver[1], old], old
    if net in unused and delta_ports.get(net) == "input":
        sys.exit(f"{args.top}: input {net}, named unused, reaches a cell")
    if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
        sys.exit(f"{args.top}: a constant net reaches a cell; tie cells are not spliced")
    if net not in net_names:
        net_names[net] = f"{args.prefix}_net_{len(net_names)}"
    return ["new", net_names[net]], net_names[net]


new_cells = []
for name in sorted(needed):
    master, connections = delta_instances[name]
    cell_pins = []
    for pin, net in sorted(connections.items()):
        ref, spliced_name = reference(net)
        cell_pins.append((pin, ref, spliced_name))
    new_cells.append((cell_names[name], master, cell_pins, cell_units[name]))

# The old pins that move: every load of a replaced net, and the named pins
moves = []
spliced_cells = {c for c, _, _, _ in new_cells}
for port, old_net in replace.items():
    _, new_name = reference(port)
    for inst, pin in loads.get(old_net, []):
        moves.append((inst, pin, new_name))
for port, pin_list in pins.items():
    _, new_name = reference(port)
    for inst, pin in pin_list:
        moves.append((inst, pin, new_name))
moved_pins = {(inst, pin) for inst, pin, _ in moves}
if len(moved_pins) != len(moves):
    sys.exit("a pin moves twice")

# Drivers of replaced nets that the module does not read lose every load
read_nets = set(inputs.values())
dead_roots = sorted(drivers[net][0] for net in replaced_roots if net not in read_nets and net in drivers)

# SPLICED NETLIST
new_connections = {name: dict(connections) for name, (master, connections) in instances.items()}
for inst, pin, new_name in moves:
    new_connections[inst][pin] = new_name

# Old gates in the fan-in of those drivers whose outputs then feed only cells that go, back to the first cell with
# another load: the layout script removes them with the drivers
spliced_loads = {}
for name, (master, _) in instances.items():
    for pin, net in new_connections[name].items():
        if ns.direction_of(master, pin) == "input":
            spliced_loads.setdefault(net, set()).add(name)
for name, master, cell_pins, _ in new_cells:
    for pin, _, spliced in cell_pins:
        if ns.direction_of(master, pin) == "input":
            spliced_loads.setdefault(spliced, set()).add(name)
dead_cells = set(dead_roots)
stack = [net for inst in dead_roots for pin, net in instances[inst][1].items()
         if ns.direction_of(instances[inst][0], pin) == "input"]
while stack:
    driver = drivers.get(stack.pop())
    if driver is None or driver[0] in dead_cells:
        continue
    master, connections = instances[driver[0]]
    if ns.cells[master]["sequential"] or any(function is None for function in ns.cells[master]["outputs"].values()):
        continue
    outputs = [net for pin, net in connections.items() if ns.direction_of(master, pin) == "output"]
    if any(net in ports or spliced_loads.get(net, set()) - dead_cells for net in outputs):
        continue
    dead_cells.add(driver[0])
    stack.extend(net for pin, net in connections.items() if ns.direction_of(master, pin) == "input")
dead_fanin = sorted(dead_cells - set(dead_roots))
for inst in dead_roots:
    for pin in list(new_connections[inst]):
        if ns.direction_of(instances[inst][0], pin) == "output":
            new_connections[inst][pin] = f"{args.prefix}_dead_{inst}_{pin}"


def escape(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name) or name in ports:
        return name
    return "\\" + name + " "


def pin_text(connections):
    # A bus pin (an SRAM's address or data) is written as one concatenation, most significant bit first
    buses = {}
    for pin, net in connections.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            buses[pin] = net
    parts = []
    for pin, net in buses.items():
        if isinstance(net, dict):
            parts.append(f".{pin}({{" + ", ".join(escape(net[bit]) for bit in sorted(net, reverse=True)) + "})")
        else:
            parts.append(f".{pin}({escape(net)})")
    return ", ".join(parts)


# Ports as the synthesized netlists declare them: a bus with its range, or a single bit
port_buses = {}
for port, kind in ports.items():
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
    port_buses.setdefault(base, (kind, []))[1].append(bit)
with open(args.netlist_out, "w") as out:
    out.write(f"// Generated by scripts/eco_splice.py from {args.old} and {args.module}\n")
    out.write("module spliced (" + ", ".join(sorted(port_buses)) + ");\n")
    for base, (kind, bits) in sorted(port_buses.items()):
        if bits == [None]:
            out.write(f"  {kind} {base};\n")
        else:
            out.write(f"  {kind} [{max(bits)}:{min(bits)}] {base};\n")
    for name, (master, _) in instances.items():
        out.write(f"  {master} {escape(name)} (" + pin_text(new_connections[name]) + ");\n")
    for name, master, cell_pins, _ in new_cells:
        out.write(f"  {master} {escape(name)} (" + ", ".join(f".{pin}({escape(spliced)})" for pin, _, spliced in cell_pins) + ");\n")
    out.write("endmodule\n")


# CHANGE LIST
def tcl(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl(word) for word in item) + "}"
    return "{" + str(item) + "}"


with open(args.changes, "w") as out:
    for name, master, cell_pins, unit in new_cells:
        out.write(" ".join(tcl(w) for w in ["cell", name, master, f"{unit}.{name}"]) + "\n")
        for pin, ref, _ in cell_pins:
            out.write(" ".join(tcl(w) for w in ["pin", name, pin, ref]) + "\n")
    for inst, pin, new_name in moves:
        out.write(" ".join(tcl(w) for w in ["rewire", inst, pin, ["new", new_name]]) + "\n")
    for inst in dead_roots + dead_fanin:
        out.write(" ".join(tcl(w) for w in ["old_cone", inst]) + "\n")

with open(args.roots, "w") as out:
    for net in sorted(replaced_roots):
        out.write(f"net {net}\n")
    for name, _, _, _ in new_cells:
        out.write(f"cell {name}\n")

with open(args.report, "w") as report:
    report.write(f"old netlist: {args.old}, {len(instances)} cells\n")
    report.write(f"spliced module: {args.module} ({args.top}), parameters {parameter_text}\n")
    report.write(f"functions compared on {ns.WORDS * 64} random vectors per leaf"
                 f"{', shaped by the roles file' if hasattr(roles, 'leaves') else ''}\n\n")
    report.write("old nets read by the module:\n")
    for port in sorted(inputs):
        report.write(f"  {port:24s} {inputs[port]}\n")
    report.write("old nets whose loads move to the module:\n")
    for port in sorted(replace):
        report.write(f"  {port:24s} {replace[port]} ({len(loads.get(replace[port], []))} loads)\n")
    report.write("old pins driven by the module:\n")
    for port in sorted(pins):
        report.write(f"  {port:24s} {' '.join(f'{i}/{p}' for i, p in pins[port])}\n")
    report.write("ports unused: " + (", ".join(sorted(unused)) or "none") + "\n")
    report.write(f"\nnew cells: {len(new_cells)}\n")
    by_master = {}
    by_unit = {}
    for _, master, _, unit in new_cells:
        by_master[master] = by_master.get(master, 0) + 1
        by_unit[unit] = by_unit.get(unit, 0) + 1
    for master, count in sorted(by_master.items()):
        report.write(f"  {count:4d} {master}\n")
    report.write("new cells by module instance:\n")
    for unit, count in sorted(by_unit.items()):
        report.write(f"  {count:4d} {unit}\n")
    report.write(f"old pins moved: {len(moves)}\n")
    report.write(f"old drivers left without loads: {len(dead_roots)}\n")
    report.write(f"old gates in their fan-in left without loads: {len(dead_fanin)}\n")
    for inst in dead_fanin:
        report.write(f"  {inst} ({instances[inst][0]})\n")
print(open(args.report).read(), end="")
