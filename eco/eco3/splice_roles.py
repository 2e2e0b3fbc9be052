import numpy

LANES = 6
QUEUE_DEPTH = 24
COUNT_BITS = 5      # current_count holds 0 to 24
PTR_BITS = 5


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

    # The update report that dispatch compares with the queue head and the next-job registers
    def report(memory, field):
        return R(f"u_tracker.g_memory[{memory}].u_update.{field}")

    def either(select, low, high):
        return (~select & low) | (select & high)

    reports = [report(memory, "op3[1]") | report(memory, "op3[2]") | report(memory, "op3[3]") for memory in range(2)]
    upd_valid = reports[0] | reports[1]
    upd_id = [reports[1]] + [either(reports[1], report(0, f"p0_addr[{bit}]"), report(1, f"p0_addr[{bit}]"))
                             for bit in range(9)]
    head_id = [head(f"u_dispatch.slot_id[{{}}][{bit}]") for bit in range(10)]
    head_match = upd_valid.copy()
    for bit in range(10):
        head_match &= ~(head_id[bit] ^ upd_id[bit])

    # The report's valid, id and open reach dispatch on copies made by synthesis and repair; the module reads the
    # copy with the most loads in u_dispatch
    def read_copy(target, what):
        roots, _ = ctx.roots(target, ones)
        if not roots:
            raise SystemExit(f"{what}: no net of its function")

        def dispatch_loads(net):
            return sum(inst.startswith("u_dispatch.") for inst, _ in ctx.loads.get(net, []))
        net = max(sorted(roots), key=dispatch_loads)
        return net, roots[net]

    upd_open = either(reports[1], report(0, "p0_wdata[31]"), report(1, "p0_wdata[31]"))
    net, inverted = read_copy(upd_valid, "upd_valid")
    inputs["upd_valid_old"] = net
    params["UPD_VALID_NEG"] = f"1'b{int(inverted)}"
    net, inverted = read_copy(upd_open, "upd_open")
    inputs["upd_open_old"] = net
    params["UPD_OPEN_NEG"] = f"1'b{int(inverted)}"
    upd_neg = 0
    for bit in range(10):
        net, inverted = read_copy(upd_id[bit], f"upd_id[{bit}]")
        inputs[f"upd_id[{bit}]"] = net
        upd_neg |= int(inverted) << bit
    params["UPD_ID_NEG"] = f"10'd{upd_neg}"

    # The match of the filling job with the report. Where a net carries the head match, the module reads it and
    # drives its loads with the filling job's match, and the compare of the queue head with the report stays on the
    # old nets. Synthesis also forms the match with upd_open, or with its complement, from the compare's terms on its
    # own (in the ECO revision's netlist one such net of the match with upd_open selects some next_base registers):
    # each net of that kind that does not read the head match takes the module's match_open or match_close. Where
    # no net carries the head match (the match formed only with upd_open and with its complement, from terms that
    # they share), the module forms it from the queue head's id and the report (MATCH_FORM), and those two nets
    # take match_open and match_close.
    roots, _ = ctx.roots(head_match, in_queue)
    form = not roots
    params["MATCH_FORM"] = f"1'b{int(form)}"
    unused = []
    covered = set()
    match_driver = None
    if form:
        unused += ["head_match_old", "fill_match"]
        params["MATCH_NEG"] = "1'b0"
    else:
        net, inverted = ctx.root(head_match, in_queue, "head_match")
        inputs["head_match_old"] = net
        replace["fill_match"] = net
        params["MATCH_NEG"] = f"1'b{int(inverted)}"
        match_driver = ctx.drivers[net][0]
        covered = ctx.cone(net)
    for port, target in (("match_open", head_match & upd_open), ("match_close", head_match & ~upd_open)):
        roots, _ = ctx.roots(target, in_queue)
        own = sorted(root for root in roots if match_driver is None or match_driver not in ctx.cone(root))
        if len(own) > 1:
            raise SystemExit(f"head_match ({port}): {len(own)} nets form it from the compare's terms "
                             f"({', '.join(own[:6])})")
        params[f"{port.upper()}_NEG"] = f"1'b{int(roots[own[0]]) if own else 0}"
        if own:
            replace[port] = own[0]
            covered |= ctx.cone(own[0])
        else:
            unused.append(port)
    if form and "match_open" in unused and "match_close" in unused:
        raise SystemExit("head_match: 0 nets carry it, its match with upd_open or with ~upd_open")

    # The compare's own terms are the gates of those cones that the head id, the report's id and its valid do not
    # feed alone. A term read outside them would see the queue head where the RTL takes the moved job.
    shared = set()
    feeds = [(word, in_queue) for word in head_id] + [(word, ones) for word in upd_id + [upd_valid, upd_open]]
    for target, mask in feeds:
        for copy in ctx.matches(target, mask):
            shared |= ctx.cone(copy)
    replaced_nets = set(replace.values())
    for gate in sorted(covered - shared):
        master, connections = ctx.instances[gate]
        for pin, net in connections.items():
            if ns.direction_of(master, pin) != "output" or net in replaced_nets:
                continue
            for inst, _ in ctx.loads.get(net, []):
                if inst not in covered:
                    raise SystemExit(f"head_match: {inst} reads the compare's term {net} outside the replaced nets")

    # The queue head. A field bit with a net of its own is read from its first net. A bit that no net carries is
    # formed inside one gate from 2 to 4 of its input nets, which OR or AND to it (in the ECO revision's netlist
    # head_base[0], [2] and [9], each in an o21ai with the update select): the module reads those nets. The module
    # drives every load of the bit's nets, or the pins of that gate, in the polarity of the nets that it drives. The
    # head id's loads inside the head match's compare (keep) stay on the old nets.
    def field(port, what, target, bits, keep=frozenset()):
        negated = combined = used = out_negated = 0
        for index, bit in enumerate(bits):
            output = f"fill_{port}" + (f"[{bit}]" if bits != [None] else "")
            roots, _ = ctx.roots(target(bit), in_queue)
            # A bit whose loads partly stay (keep) may have several first nets: timing repair rebuilds a gate of the
            # bit beside the one that synthesis made (remap25867 beside u_dispatch._2827_ for head_id[6] on the base
            # of commit 2f9b407). The module reads the first of them, and the loads of all of them are sorted out
            # below as copies.
            if len(roots) > 1 and not keep:
                raise SystemExit(f"{what}[{bit}]: {len(roots)} first nets of its function "
                                 f"({', '.join(sorted(roots)[:6])})")
            if roots:
                net = sorted(roots)[0]
                inverted = roots[net]
                parts = [net]
                if not keep:
                    replace[output] = net
                    out_inverted = inverted
                else:
                    # The loads of the root and of its buffered or inverted copies, outside the compare
                    copies = ctx.matches(target(bit), in_queue)
                    moved, polarities, stack, seen = [], set(), sorted(roots), set()
                    while stack:
                        copy = stack.pop()
                        if copy in seen:
                            continue
                        seen.add(copy)
                        for inst, pin in ctx.loads.get(copy, []):
                            master, connections = ctx.instances[inst]
                            outs = [n for p, n in connections.items() if ns.direction_of(master, p) == "output"]
                            if outs and all(n in copies for n in outs) and not ns.cells[master]["sequential"]:
                                stack.extend(outs)
                            elif inst not in keep:
                                moved.append((inst, pin))
                                polarities.add(copies[copy])
                    if len(polarities) != 1:
                        raise SystemExit(f"{what}[{bit}]: {len(moved)} loads outside the compare, on nets of "
                                         f"{len(polarities)} polarities")
                    pins[output] = moved
                    out_inverted = polarities.pop()
            else:
                gate, gate_pins, and_form, inverted = ctx.split(target(bit), in_queue, f"{what}[{bit}]")
                if gate in keep:
                    raise SystemExit(f"{what}[{bit}]: formed inside the compare, in {gate}")
                parts = [ctx.instances[gate][1][pin] for pin in gate_pins]
                pins[output] = [(gate, pin) for pin in gate_pins]
                combined |= int(and_form) << index
                out_inverted = inverted
            if len(parts) > 4:
                raise SystemExit(f"{what}[{bit}]: formed from {len(parts)} nets; the module reads 4")
            for part in range(4):
                inputs[f"head_{port}[{4 * index + part}]"] = parts[min(part, len(parts) - 1)]
            used |= ((1 << len(parts)) - 1) << (4 * index)
            negated |= int(inverted) << index
            out_negated |= int(out_inverted) << index
        return negated, combined, used, out_negated

    id_neg, id_and, id_parts, id_out_neg = field("id", "head_id", lambda bit: head_id[bit], list(range(10)), covered)
    base_neg, base_and, base_parts, base_out_neg = field("base", "head_base",
                                                        lambda bit: head(f"u_dispatch.slot_base[{{}}][{bit}]"),
                                                        list(range(10)))
    parity_neg, parity_and, parity_parts, parity_out_neg = field("parity", "head_parity",
                                                                 lambda bit: head("u_dispatch.slot_parity[{}]"), [None])
    params["ID_NEG"] = f"10'd{id_neg}"
    params["BASE_NEG"] = f"10'd{base_neg}"
    params["PARITY_NEG"] = f"1'b{parity_neg}"
    params["ID_OUT_NEG"] = f"10'd{id_out_neg}"
    params["BASE_OUT_NEG"] = f"10'd{base_out_neg}"
    params["PARITY_OUT_NEG"] = f"1'b{parity_out_neg}"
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
    late = ["head_id", "head_base", "head_parity", "head_match_old", "load_old", "next_valid_d"]
    # The id and base selects sit at their own next-job registers and head nets, which stand about 290 um apart
    # along x in the ECO revision's layout, and the lane picks between them; the stuck job's match reads its id
    groups = {"fill_id": "fill_id", "fill_match": "fill_id", "match_open": "fill_id", "match_close": "fill_id",
              "fill_base": "fill_base"}
    return {"inputs": inputs, "replace": replace, "pins": pins, "params": params, "late": late, "groups": groups,
            "unused": unused}
