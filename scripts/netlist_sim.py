import fnmatch
import hashlib
import re
import sys

import numpy

WORDS = 512
ONES = numpy.full(WORDS, numpy.uint64(2 ** 64 - 1), dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)

# CELL FUNCTIONS
# Liberty's function strings become numpy expressions over 64-bit words; sequential cells and macros are cone leaves.
cells = {}


def read_liberty(paths):
    for path in paths:
        read_liberty_file(path)
    for cell in cells.values():
        cell["outputs"] = {pin: compile_function(function) if function and not cell["sequential"] else None
                           for pin, (direction, function) in cell["pins"].items() if direction == "output"}


def read_liberty_file(path):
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


