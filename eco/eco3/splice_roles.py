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

    # Load, and the loads into each lane (load and the lowest empty lane), in either polarity of their old nets
    net, inverted = ctx.root(load, in_queue, "load")
    inputs["load_old"] = net
    params["LOAD_NEG"] = f"1'b{int(inverted)}"
    fill_neg = 0
    lower_empty = zeros.copy()
    for lane in range(LANES):
        fill = load & ~next_valid[lane] & ~lower_empty
        lower_empty |= ~next_valid[lane]
        net, inverted = ctx.root(fill, in_queue, f"load into lane {lane}")
        replace[f"fill[{lane}]"] = net
        fill_neg |= int(inverted) << lane
    params["FILL_NEG"] = f"6'd{fill_neg}"

    # The queue head. A field bit with a net of its own is read from its first net, whose loads move to the module.
    # A bit that no net carries is formed inside one gate from 2 to 4 of its input nets, which OR or AND to it (in
    # the ECO revision's netlist head_base[0], [2] and [9], each in an o21ai with the update select): the module
    # reads those nets and drives those pins. Every bit keeps the polarity of its old nets.
    def field(port, what, target, bits):
        negated = combined = used = 0
        for index, bit in enumerate(bits):
            roots, _ = ctx.roots(target(bit), in_queue)
            if len(roots) > 1:
                raise SystemExit(f"{what}[{bit}]: {len(roots)} first nets of its function "
                                 f"({', '.join(sorted(roots)[:6])})")
            if roots:
                net, inverted = next(iter(roots.items()))
                parts = [net]
                replace[f"fill_{port}" + (f"[{bit}]" if bits != [None] else "")] = net
            else:
                gate, gate_pins, and_form, inverted = ctx.split(target(bit), in_queue, f"{what}[{bit}]")
                parts = [ctx.instances[gate][1][pin] for pin in gate_pins]
                pins[f"fill_{port}" + (f"[{bit}]" if bits != [None] else "")] = [(gate, pin) for pin in gate_pins]
                combined |= int(and_form) << index
            if len(parts) > 4:
                raise SystemExit(f"{what}[{bit}]: formed from {len(parts)} nets; the module reads 4")
            for part in range(4):
                inputs[f"head_{port}[{4 * index + part}]"] = parts[min(part, len(parts) - 1)]
            used |= ((1 << len(parts)) - 1) << (4 * index)
            negated |= int(inverted) << index
        return negated, combined, used

    id_neg, id_and, id_parts = field("id", "head_id", lambda bit: head(f"u_dispatch.slot_id[{{}}][{bit}]"),
                                     list(range(10)))
    base_neg, base_and, base_parts = field("base", "head_base", lambda bit: head(f"u_dispatch.slot_base[{{}}][{bit}]"),
                                           list(range(10)))
    parity_neg, parity_and, parity_parts = field("parity", "head_parity",
                                                 lambda bit: head("u_dispatch.slot_parity[{}]"), [None])
    params["ID_NEG"] = f"10'd{id_neg}"
    params["BASE_NEG"] = f"10'd{base_neg}"
    params["PARITY_NEG"] = f"1'b{parity_neg}"
    params["ID_AND"] = f"10'd{id_and}"
    params["BASE_AND"] = f"10'd{base_and}"
    params["PARITY_AND"] = f"1'b{parity_and}"
    params["ID_PARTS"] = f"40'h{id_parts:010x}"
    params["BASE_PARTS"] = f"40'h{base_parts:010x}"
    params["PARITY_PARTS"] = f"4'h{parity_parts:x}"

    for lane in range(LANES):
        flop = ctx.register_inst(f"u_dispatch.next_valid[{lane}]")
        inputs[f"next_valid_d[{lane}]"] = ctx.instances[flop][1]["D"]
        pins[f"next_valid_d_new[{lane}]"] = [(flop, "D")]

    # The queue head, the old load and the old next_valid inputs come from deep logic; the others are registers
    late = ["head_id", "head_base", "head_parity", "load_old", "next_valid_d"]
    return {"inputs": inputs, "replace": replace, "pins": pins, "params": params, "late": late}
