import argparse
import fnmatch
import hashlib
import re
import sys

import numpy

parser = argparse.ArgumentParser(description="Registers whose fan-in cone differs between two synthesized netlists, and the cells of the new cones.")
parser.add_argument("old", help="netlist of the routed database's synthesis")
parser.add_argument("new", help="netlist of the changed RTL")
parser.add_argument("liberty", nargs="+", help="cell and macro Liberty files")
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--changes", required=True, help="change list for the layout script")
parser.add_argument("--report", required=True)
parser.add_argument("--ignore-port", action="append", default=[], metavar="PATTERN",
                    help="output ports left out of the comparison (scan outputs, which the layout drives from its chains)")
parser.add_argument("--join", choices=["gates", "leaves"], default="gates",
                    help="which new nets may join old nets of the same function: any net, or only the outputs of registers, "
                         "ports and macros (random vectors can't tell apart two gates that differ on one rare input pattern)")
args = parser.parse_args()
# New names go into Verilog netlists unescaped
if not re.fullmatch(r"[A-Za-z_]\w*", args.prefix):
    sys.exit(f"--prefix {args.prefix} is no plain Verilog name")

WORDS = 512
ONES = numpy.full(WORDS, numpy.uint64(2 ** 64 - 1), dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)

# CELL FUNCTIONS
# Liberty's function strings become numpy expressions over 64-bit words; sequential cells and macros are cone leaves.
cells = {}
for path in args.liberty:
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|memory)\b", body))
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
        for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?direction\s*:\s*\"?(\w+).*?)\n\s*\}", body, re.S):
            pins[bus.group(1)] = (bus.group(3), None)
        cells[name] = {"sequential": sequential or name.startswith("sky130_sram"), "pins": pins}


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([\w\)])\s+(?=[\w\(~])", r"\1 & ", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return eval("lambda pins: " + expression)


for cell in cells.values():
    cell["outputs"] = {pin: compile_function(function) if function and not cell["sequential"] else None
                       for pin, (direction, function) in cell["pins"].items() if direction == "output"}


# NETLIST
def parse(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for master, name, pins in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").replace("\\[", "[").replace("\\]", "]")
        instances[name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not read")
    drivers = {}
    loads = {}
    for name, (master, connections) in instances.items():
        if master not in cells:
            sys.exit(f"{path}: {name} is a {master}, which no Liberty file holds")
        for pin, net in connections.items():
            if direction_of(master, pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return ports, instances, drivers, loads


def direction_of(master, pin):
    return cells[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin), ("input", None))[0]


GATE_COPIES = {}


def find_gate_copies(instances):
    # The layout copies a clock gate over groups of its registers (flow/gate_clones.tcl): a copy is named
    # GATE_cN and is a clock gate of the gate's kind, of any size; check_gate_copies proves that its inputs carry
    # the gate's functions
    def kind(master):
        return re.sub(r"_\d+$", "", master)
    for name, (master, connections) in instances.items():
        match = re.match(r"^(.*)_c\d+$", name)
        if match and re.match(r"^sky130_fd_sc_hd__s?dlclkp_\d+$", master) and match.group(1) in instances \
                and kind(instances[match.group(1)][0]) == kind(master):
            GATE_COPIES[name] = match.group(1)


def check_gate_copies(instances, values):
    for name, gate in GATE_COPIES.items():
        if name not in instances:
            continue
        for pin in ("CLK", "GATE", "SCE"):
            copy_net = instances[name][1].get(pin)
            gate_net = instances[gate][1].get(pin)
            copy_value = values[copy_net] if copy_net in values else leaf_constant(copy_net)
            gate_value = values[gate_net] if gate_net in values else leaf_constant(gate_net)
            if not numpy.array_equal(copy_value, gate_value):
                sys.exit(f"clock gate copy {name}: its {pin} differs from that of {gate}")


def register_key(name):
    # Registers keep their RTL name; the suffix names the flop kind that synthesis chose
    return re.sub(r"\$_\w+_$", "", GATE_COPIES.get(name, name))


def leaf_value(key):
    # Each leaf takes a one-probability per block of 64 vectors, from 1/32 to 31/32, so that rare decodes
    # (an address and a strobe together, say) still meet their inputs and differ from constants
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    words = generator.integers(0, 2 ** 63, size=(5, WORDS), dtype=numpy.uint64) * numpy.uint64(2) + \
        generator.integers(0, 2, size=(5, WORDS), dtype=numpy.uint64)
    modes = generator.integers(0, 5, size=WORDS)
    modes[:WORDS // 8] = 0
    low3 = words[0] & words[1] & words[2]
    high3 = words[0] | words[1] | words[2]
    low5 = low3 & words[3] & words[4]
    high5 = high3 | words[3] | words[4]
    return numpy.choose(modes, [words[0], low3, high3, low5, high5])


def leaf_constant(net):
    return ONES if net in ("1'b1", "1'h1") else ZEROS


def simulate(ports, instances, drivers):
    values = {}

    def leaf(net):
        if ports.get(net) == "input":
            return leaf_value("port " + net)
        driver = drivers.get(net)
        if driver is None:
            return leaf_constant(net)
        name, pin = driver
        master = instances[name][0]
        if master.startswith("sky130_sram"):
            return leaf_value(f"macro {name} {pin}")
        if pin == "Q_N":
            return ~leaf_value(f"register {register_key(name)}")
        return leaf_value(f"register {register_key(name)} {'' if pin == 'Q' else pin}".strip())

    for net in list(drivers) + list(ports):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or cells[instances[driver[0]][0]]["sequential"]:
                values[current] = leaf(current)
                stack.pop()
                continue
            name, pin = driver
            master, connections = instances[name]
            pending = [connections[input_pin] for input_pin, (direction, _) in cells[master]["pins"].items()
                       if direction == "input" and input_pin in connections and connections[input_pin] not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: values[connections[input_pin]] if input_pin in connections else ZEROS
                      for input_pin, (direction, _) in cells[master]["pins"].items() if direction == "input"}
            values[current] = cells[master]["outputs"][pin](inputs)
            stack.pop()
    return values


def signature(value):
    return hashlib.sha256(value.tobytes()).hexdigest()[:24]


old_ports, old_instances, old_drivers, old_loads = parse(args.old)
new_ports, new_instances, new_drivers, new_loads = parse(args.new)
find_gate_copies(old_instances)
find_gate_copies(new_instances)
if old_ports != new_ports:
    sys.exit("the two netlists have different ports")
old_values = simulate(old_ports, old_instances, old_drivers)
new_values = simulate(new_ports, new_instances, new_drivers)
check_gate_copies(old_instances, old_values)
check_gate_copies(new_instances, new_values)
old_signatures = {net: signature(value) for net, value in old_values.items()}
new_signatures = {net: signature(value) for net, value in new_values.items()}
constant_signatures = {signature(ZEROS), signature(ONES)}

# Each old function, with the net that carries it; a register, port or macro output is taken before a gate,
# and a gate before a buffer, so that a reference names the root of a buffer tree
old_by_signature = {}
for net, value in old_signatures.items():
    driver = old_drivers.get(net)
    if driver is None or cells[old_instances[driver[0]][0]]["sequential"]:
        rank = 0
    elif re.match(r"sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal)", old_instances[driver[0]][0]):
        rank = 2
    else:
        rank = 1
    if value not in old_by_signature or rank < old_by_signature[value][0]:
        old_by_signature[value] = (rank, net)

# Each old function's complement: a new net that an old net carries inverted is one new inverter on that net,
# rather than a copy of its cone
old_by_complement = {}
for net, value in old_values.items():
    complement = signature(~value)
    rank = old_by_signature[old_signatures[net]][0]
    if old_by_signature[old_signatures[net]][1] == net and (complement not in old_by_complement or rank < old_by_complement[complement][0]):
        old_by_complement[complement] = (rank, net)


# ENDPOINTS
# Register inputs, macro inputs and output ports; a register's enable flop is judged by its next state.
def endpoints(ports, instances, values):
    result = {}
    for name, (master, connections) in instances.items():
        cell = cells[master]
        if not cell["sequential"]:
            continue
        if name in GATE_COPIES:
            continue
        key = register_key(name) if not master.startswith("sky130_sram") else name
        pins = {}
        for pin, net in connections.items():
            # A scan flop is judged in functional mode: its scan data and enable are the layout's own
            if direction_of(master, pin) == "input" and pin not in ("SCD", "SCE") or master.startswith("sky130_fd_sc_hd__sdlclkp") and pin == "SCE":
                pins[pin] = signature(values[net]) if net in values else signature(leaf_constant(net))
        if "DE" in connections:
            own = values.get(connections.get("Q"), leaf_value(f"register {key}")) if "Q" in connections else leaf_value(f"register {key}")
            enable = values[connections["DE"]]
            pins = {pin: value for pin, value in pins.items() if pin not in ("D", "DE")}
            pins["next"] = signature((enable & values[connections["D"]]) | (~enable & own))
        elif "D" in connections:
            pins["next"] = pins.pop("D")
        result[key] = (name, master, pins)
    for port, kind in ports.items():
        if kind == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port):
            result["port " + port] = (port, "port", {"A": signature(values[port]) if port in values else signature(ZEROS)})
    return result


old_endpoints = endpoints(old_ports, old_instances, old_values)
new_endpoints = endpoints(new_ports, new_instances, new_values)
changed = sorted(key for key in new_endpoints if key in old_endpoints and new_endpoints[key][2] != old_endpoints[key][2])
added = sorted(key for key in new_endpoints if key not in old_endpoints)
removed = sorted(key for key in old_endpoints if key not in new_endpoints)

# NEW CONES
# A net whose function the old netlist carries joins that old net; others come from new cells, back to such nets.
new_cells = {}
net_names = {}
boundary = {}
inverters = {}


def net_reference(net):
    if net in net_names:
        return net_names[net]
    value = new_signatures.get(net)
    driver = new_drivers.get(net)
    is_tie = driver is not None and new_instances[driver[0]][0].startswith("sky130_fd_sc_hd__conb")
    new_is_leaf = driver is None or cells[new_instances[driver[0]][0]]["sequential"]
    joinable = args.join == "gates" or (new_is_leaf and old_by_signature.get(value, (1,))[0] == 0)
    if value in old_by_signature and value not in constant_signatures and joinable:
        old_net = old_by_signature[value][1]
        old_driver = old_drivers.get(old_net)
        if old_driver is None:
            reference = ["port", old_net]
        else:
            reference = ["old", old_driver[0], old_driver[1], old_net]
        boundary[net] = reference
        net_names[net] = reference
        return reference
    if args.join == "gates" and value in old_by_complement and value not in constant_signatures and driver is not None \
            and not cells[new_instances[driver[0]][0]]["sequential"]:
        old_net = old_by_complement[value][1]
        old_driver = old_drivers.get(old_net)
        source = ["port", old_net] if old_driver is None else ["old", old_driver[0], old_driver[1], old_net]
        reference = ["new", f"{args.prefix}_net_{len([r for r in net_names.values() if r[0] == 'new'])}"]
        net_names[net] = reference
        inverters[net] = (driver[0], source)
        return reference
    if value in constant_signatures and not is_tie and driver is not None:
        print(f"warning: {net} is constant in every vector but not driven by a tie; it gets its own cells", file=sys.stderr)
    if driver is None:
        if net in new_ports:
            reference = ["port", net]
            net_names[net] = reference
            return reference
        sys.exit(f"{net} has no driver in the new netlist")
    reference = ["new", f"{args.prefix}_net_{len([r for r in net_names.values() if r[0] == 'new'])}"]
    net_names[net] = reference
    name, pin = driver
    master = new_instances[name][0]
    if cells[master]["sequential"]:
        if register_key(name) not in added and register_key(name) not in changed:
            sys.exit(f"{net}: register {name} has a new function at its output but neither changed nor added")
        return reference
    if name not in new_cells:
        new_cells[name] = master
        # The other outputs of a new cell (an adder's sum and carry) are new nets too
        for output_pin, output_net in new_instances[name][1].items():
            if direction_of(master, output_pin) == "output" and output_net not in net_names:
                net_names[output_net] = ["new", f"{args.prefix}_net_{len([r for r in net_names.values() if r[0] == 'new'])}"]
        for input_pin, input_net in new_instances[name][1].items():
            if direction_of(master, input_pin) == "input":
                net_reference(input_net)
    return reference


sys.setrecursionlimit(100000)
register_changes = []
for key in changed + added:
    name, master, _ = new_endpoints[key]
    if master == "port":
        register_changes.append(("port", key, name, master))
        continue
    register_changes.append(("register" if key in changed else "added", key, name, master))
    for pin, net in new_instances[name][1].items():
        if direction_of(master, pin) == "input":
            net_reference(net)
        elif key in added or name != old_endpoints[key][0]:
            net_reference(net)

# OLD CONES
# Cells of the old cones of the changed endpoints; the layout script removes those that are left without loads.
old_cone = set()
stack = []
for key in changed + removed:
    name = old_endpoints[key][0]
    if old_endpoints[key][1] == "port":
        stack.append(name)
        continue
    if key in removed:
        old_cone.add(name)
    stack.extend(net for pin, net in old_instances[name][1].items()
                 if direction_of(old_instances[name][0], pin) == "input" and pin not in ("CLK", "GATE"))
while stack:
    net = stack.pop()
    driver = old_drivers.get(net)
    if driver is None or driver[0] in old_cone:
        continue
    master, connections = old_instances[driver[0]]
    if cells[master]["sequential"]:
        continue
    old_cone.add(driver[0])
    stack.extend(connections[pin] for pin, (direction, _) in cells[master]["pins"].items() if direction == "input" and pin in connections)


# CHANGE LIST
# One Tcl list per line; a net is {old INSTANCE PIN NET}, {port NAME} or {new NAME}.
def tcl(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl(word) for word in item) + "}"
    return "{" + str(item) + "}"


cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(new_cells))}
with open(args.changes, "w") as out:
    for name in sorted(new_cells):
        master, connections = new_instances[name]
        out.write(" ".join(tcl(word) for word in ["cell", cell_names[name], master, name]) + "\n")
        for pin, net in sorted(connections.items()):
            # An output whose function an old net already carries stays open; its loads take the old net
            if direction_of(master, pin) == "output" and net_names[net][0] != "new":
                continue
            out.write(" ".join(tcl(word) for word in ["pin", cell_names[name], pin, net_names[net]]) + "\n")
    for index, (net, (driver_name, source)) in enumerate(sorted(inverters.items())):
        # The driver's name places the inverter in the driver's module instance
        out.write(" ".join(tcl(word) for word in ["cell", f"{args.prefix}_inv_{index}", "sky130_fd_sc_hd__inv_1", driver_name]) + "\n")
        out.write(" ".join(tcl(word) for word in ["pin", f"{args.prefix}_inv_{index}", "A", source]) + "\n")
        out.write(" ".join(tcl(word) for word in ["pin", f"{args.prefix}_inv_{index}", "Y", net_names[net]]) + "\n")
    for kind, key, name, master in register_changes:
        if kind == "port":
            out.write(" ".join(tcl(word) for word in ["port", name, net_names[name]]) + "\n")
            continue
        old_name = old_endpoints[key][0] if key in old_endpoints else ""
        out.write(" ".join(tcl(word) for word in [kind, name, master, old_name]) + "\n")
        old_pins = old_endpoints[key][2] if key in old_endpoints else {}
        pins = new_endpoints[key][2]
        for pin, net in sorted(new_instances[name][1].items()):
            direction = direction_of(master, pin)
            judged = "next" if pin in ("D", "DE") else pin
            if kind == "added" or old_name != name or (direction == "input" and pins.get(judged) != old_pins.get(judged)):
                out.write(" ".join(tcl(word) for word in ["register_pin", name, pin, net_names[net]]) + "\n")
    for key in removed:
        out.write(" ".join(tcl(word) for word in ["removed", old_endpoints[key][0], old_endpoints[key][1]]) + "\n")
    for name in sorted(old_cone):
        out.write(" ".join(tcl(word) for word in ["old_cone", name]) + "\n")

with open(args.report, "w") as report:
    report.write(f"old netlist: {args.old}, {len(old_instances)} cells\n")
    report.write(f"new netlist: {args.new}, {len(new_instances)} cells\n")
    report.write(f"functions compared on {WORDS * 64} random vectors per leaf (register, port, macro output)\n")
    report.write(f"clock gate copies read as their gate: {len(GATE_COPIES)}\n\n")
    report.write(f"endpoints changed: {len(changed)}; added: {len(added)}; removed: {len(removed)}\n")
    for title, keys in (("changed", changed), ("added", added), ("removed", removed)):
        for key in keys:
            endpoint = new_endpoints.get(key) or old_endpoints[key]
            pins = endpoint[2]
            old_pins = old_endpoints[key][2] if key in old_endpoints else {}
            differing = sorted(pin for pin in set(pins) | set(old_pins) if pins.get(pin) != old_pins.get(pin))
            report.write(f"  {title:8s} {endpoint[0]} ({endpoint[1]}) {' '.join(differing)}\n")
    report.write(f"\nnew cells in the new cones: {len(new_cells)}\n")
    by_master = {}
    for master in new_cells.values():
        by_master[master] = by_master.get(master, 0) + 1
    for master, count in sorted(by_master.items()):
        report.write(f"  {count:4d} {master}\n")
    report.write(f"nets of the new cones joined to old nets: {len(boundary)}; taken from old nets by an inverter: {len(inverters)}\n")
    report.write(f"cells of the old cones (removed where left without loads): {len(old_cone)}\n")
print(open(args.report).read(), end="")
