import numpy

LANES = 6
QUEUE_DEPTH = 52
COUNT_BITS = 6      # current_count holds 0 to 52
PTR_BITS = 6


def find(ctx):
    ns = ctx.ns
    R = ctx.leaf
    ones, zeros = ns.ONES, ns.ZEROS

    def equals(bits, value):
        acc = ones.copy()
        for bit, word in enumerate(bits):
            acc &= word if (value >> bit) & 1 else ~word
        return acc

    # The queue head is defined only while read_ptr points at a slot, so its nets are compared on those vectors alone
    read_ptr = [R(f"u_dispatch.read_ptr[{bit}]") for bit in range(PTR_BITS)]
    at_slot = [equals(read_ptr, slot) for slot in range(QUEUE_DEPTH)]
    in_queue = zeros.copy()
    for word in at_slot:
        in_queue |= word

    def head(field):
        acc = zeros.copy()
        for slot in range(QUEUE_DEPTH):
            acc |= at_slot[slot] & R(field.format(slot))
        return acc

    current_count = [R(f"u_dispatch.current_count[{bit}]") for bit in range(COUNT_BITS)]
    not_zero = zeros.copy()
    for word in current_count:
        not_zero |= word
    flush = R("u_dispatch.flush")
    next_valid = [R(f"u_dispatch.next_valid[{lane}]") for lane in range(LANES)]
    any_empty = zeros.copy()
    for word in next_valid:
        any_empty |= ~word
    head_valid = head("u_dispatch.slot_valid[{}]")
    load = not_zero & ~flush & head_valid & any_empty

    inputs, replace, pins, params = {}, {}, {}, {}
    for lane in range(LANES):
        inputs[f"next_valid[{lane}]"] = ctx.register_net(f"u_dispatch.next_valid[{lane}]")
        for bit in range(3):
            inputs[f"owed[{3 * lane + bit}]"] = ctx.register_net(f"g_lane[{lane}].u_lane.owed[{bit}]")
        for bit in range(10):
            inputs[f"next_id[{10 * lane + bit}]"] = ctx.register_net(f"u_dispatch.next_id[{lane}][{bit}]")
            inputs[f"next_base[{10 * lane + bit}]"] = ctx.register_net(f"u_dispatch.next_base[{lane}][{bit}]")
    inputs["flush"] = ctx.register_net("u_dispatch.flush")
    for bit in range(COUNT_BITS):
        inputs[f"current_count[{bit}]"] = ctx.register_net(f"u_dispatch.current_count[{bit}]")
    inputs["current_parity"] = ctx.register_net("u_dispatch.current_parity")

    net, inverted = ctx.root(load, in_queue, "load")
    if not inverted:
        raise SystemExit("load: the netlist holds it true; the module reads it inverted")
    inputs["load_n"] = net

    # Loads into each lane: load and the lowest empty lane
    lower_empty = zeros.copy()
    for lane in range(LANES):
        fill = load & ~next_valid[lane] & ~lower_empty
        lower_empty |= ~next_valid[lane]
        net, inverted = ctx.root(fill, in_queue, f"load into lane {lane}")
        if not inverted:
            raise SystemExit(f"load into lane {lane}: the netlist holds it true; the module writes it inverted")
        replace[f"fill_n[{lane}]"] = net

    # The queue head: each field bit is read from its first net and that net's loads move to the module
    id_neg = 0
    base_neg = 0
    for bit in range(10):
        net, inverted = ctx.root(head(f"u_dispatch.slot_id[{{}}][{bit}]"), in_queue, f"head_id[{bit}]")
        inputs[f"head_id[{bit}]"] = net
        replace[f"fill_id[{bit}]"] = net
        id_neg |= int(inverted) << bit
    for bit in range(1, 10):
        net, inverted = ctx.root(head(f"u_dispatch.slot_base[{{}}][{bit}]"), in_queue, f"head_base[{bit}]")
        inputs[f"head_base[{bit}]"] = net
        replace[f"fill_base[{bit}]"] = net
        base_neg |= int(inverted) << bit
    net, parity_inverted = ctx.root(head("u_dispatch.slot_parity[{}]"), in_queue, "head_parity")
    inputs["head_parity"] = net
    replace["fill_parity"] = net

    # head_base[0] has no net of its own: three nets of an o31ai OR to it, and its fourth input selects it
    target = ns.signature(head("u_dispatch.slot_base[{}][0]") & in_queue)
    gates = []
    for name, (master, connections) in ctx.instances.items():
        if not master.startswith("sky130_fd_sc_hd__o31ai_") or not all(p in connections for p in ("A1", "A2", "A3", "B1", "Y")):
            continue
        parts = [connections[p] for p in ("A1", "A2", "A3")]
        if any(p not in ctx.values for p in parts):
            continue
        if ns.signature((ctx.values[parts[0]] | ctx.values[parts[1]] | ctx.values[parts[2]]) & in_queue) == target:
            gates.append(name)
    if len(gates) != 1:
        raise SystemExit(f"head_base[0]: {len(gates)} o31ai gates whose A inputs OR to it")
    connections = ctx.instances[gates[0]][1]
    for index, pin in enumerate(("A1", "A2", "A3")):
        inputs[f"head_base0_part[{index}]"] = connections[pin]
    inputs["base0_keep"] = connections["B1"]
    replace["base0_n"] = connections["Y"]

    for lane in range(LANES):
        flop = ctx.register_inst(f"u_dispatch.next_valid[{lane}]")
        inputs[f"next_valid_d[{lane}]"] = ctx.instances[flop][1]["D"]
        pins[f"next_valid_d_new[{lane}]"] = [(flop, "D")]

    params["ID_NEG"] = f"10'd{id_neg}"
    params["BASE_NEG"] = f"10'd{base_neg}"
    params["PARITY_NEG"] = f"1'b{int(parity_inverted)}"
    # The queue head, the old load and the old next_valid inputs come from deep logic; the others are registers
    late = ["head_id", "head_base", "head_base0_part", "base0_keep", "head_parity", "load_n", "next_valid_d"]
    return {"inputs": inputs, "replace": replace, "pins": pins, "params": params, "late": late}
