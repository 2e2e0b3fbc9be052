import re

import numpy

LANES = 6
QUEUE_DEPTH = 24
COUNT_BITS = 5      # current_count holds 0 to 24
PTR_BITS = 5


def leaves(ns, leaf_value):
    """Leaf values in which the E3 report, in three blocks of 64 vectors in four, carries the id of a queue entry or
    a next-job register, so that its matches and closes, which decide A, the loads and the moved job, are met often.
    Uniform vectors meet a 10-bit compare about once in a thousand, and a net that differs from a role only there
    looks equal to it."""
    generator = numpy.random.default_rng(2024)
    target = generator.integers(0, QUEUE_DEPTH + LANES, size=ns.WORDS)
    forced = generator.integers(0, 4, size=ns.WORDS) > 0
    cache = {}

    def target_bit(bit):
        if bit not in cache:
            word = ns.ZEROS.copy()
            for index in range(QUEUE_DEPTH + LANES):
                name = (f"register u_dispatch.slot_id[{index}][{bit}]" if index < QUEUE_DEPTH
                        else f"register u_dispatch.next_id[{index - QUEUE_DEPTH}][{bit}]")
                chosen = target == index
                word[chosen] = leaf_value(name)[chosen]
            cache[bit] = word
        return cache[bit]

    def shaped(key):
        value = leaf_value(key)
        match = re.fullmatch(r"register u_tracker\.g_memory\[(\d)\]\.u_update\.(p0_addr|op3)\[(\d+)\]", key)
        if not match:
            return value
        memory, field, bit = int(match.group(1)), match.group(2), int(match.group(3))
        value = value.copy()
        if field == "p0_addr":
            value[forced] = target_bit(bit + 1)[forced]
        elif bit == 1:
            # The report of the memory that holds the id's parity, and none of the other
            low = target_bit(0)
            value[forced] = (low if memory == 1 else ~low)[forced]
        elif bit in (2, 3):
            value[forced] = 0
        return value
    return shaped


def find(ctx):
    ns = ctx.ns
    R = ctx.leaf
    ones, zeros = ns.ONES, ns.ZEROS

    def equals(bits, value):
        acc = ones.copy()
        for bit, word in enumerate(bits):
            acc &= word if (value >> bit) & 1 else ~word
        return acc

    def either(select, low, high):
        return (~select & low) | (select & high)

    # The E3 report that dispatch compares with the queue entries and the next-job registers
    def report(memory, field):
        return R(f"u_tracker.g_memory[{memory}].u_update.{field}")

    reports = [report(memory, "op3[1]") | report(memory, "op3[2]") | report(memory, "op3[3]") for memory in range(2)]
    upd_valid = reports[0] | reports[1]
    upd_id = [reports[1]] + [either(reports[1], report(0, f"p0_addr[{bit}]"), report(1, f"p0_addr[{bit}]"))
                             for bit in range(9)]
    upd_open = either(reports[1], report(0, "p0_wdata[31]"), report(1, "p0_wdata[31]"))
    upd_center = [either(reports[1], report(0, f"p0_wdata[{bit}]"), report(1, f"p0_wdata[{bit}]")) for bit in range(10)]
    upd_base = upd_center[:2]
    borrow = ones.copy()
    for bit in range(2, 10):
        upd_base.append(upd_center[bit] ^ borrow)
        borrow = borrow & ~upd_center[bit]

    def compare(id_bits):
        acc = upd_valid.copy()
        for bit in range(10):
            acc &= ~(id_bits[bit] ^ upd_id[bit])
        return acc

    # The queue, as chan_dispatch searches it: first and second are the first two valid entries of the open window
    # in queue order from read_ptr, and A is first, or second where the E3 close cancels first. B is second.
    current_parity = R("u_dispatch.current_parity")
    flush = R("u_dispatch.flush")
    read_ptr = [R(f"u_dispatch.read_ptr[{bit}]") for bit in range(PTR_BITS)]
    current_count = [R(f"u_dispatch.current_count[{bit}]") for bit in range(COUNT_BITS)]
    slot_valid = [R(f"u_dispatch.slot_valid[{slot}]") for slot in range(QUEUE_DEPTH)]
    slot_parity = [R(f"u_dispatch.slot_parity[{slot}]") for slot in range(QUEUE_DEPTH)]
    slot_id = [[R(f"u_dispatch.slot_id[{slot}][{bit}]") for bit in range(10)] for slot in range(QUEUE_DEPTH)]
    slot_base = [[R(f"u_dispatch.slot_base[{slot}][{bit}]") for bit in range(10)] for slot in range(QUEUE_DEPTH)]
    slot_match = [slot_valid[slot] & compare(slot_id[slot]) for slot in range(QUEUE_DEPTH)]
    slot_open = [slot_valid[slot] & ~(slot_parity[slot] ^ current_parity) for slot in range(QUEUE_DEPTH)]
    from_read = []
    for slot in range(QUEUE_DEPTH):
        word = zeros.copy()
        for pointer in range(slot + 1):
            word |= equals(read_ptr, pointer)
        from_read.append(word)
    order = [slot_open[slot] & from_read[slot] for slot in range(QUEUE_DEPTH)] + \
            [slot_open[slot] & ~from_read[slot] for slot in range(QUEUE_DEPTH)]
    seen_one, seen_two = zeros.copy(), zeros.copy()
    pick_first, pick_second = [zeros.copy() for _ in range(QUEUE_DEPTH)], [zeros.copy() for _ in range(QUEUE_DEPTH)]
    for position, word in enumerate(order):
        pick_first[position % QUEUE_DEPTH] |= word & ~seen_one
        pick_second[position % QUEUE_DEPTH] |= word & seen_one & ~seen_two
        seen_two |= seen_one & word
        seen_one |= word
    first_found, second_found = seen_one, seen_two

    def entry(pick):
        ids = [zeros.copy() for _ in range(10)]
        bases = [zeros.copy() for _ in range(10)]
        update = zeros.copy()
        for slot in range(QUEUE_DEPTH):
            update |= pick[slot] & slot_match[slot]
            for bit in range(10):
                ids[bit] |= pick[slot] & slot_id[slot][bit]
                bases[bit] |= pick[slot] & slot_base[slot][bit]
        return ids, bases, update

    first_id, first_base, first_update = entry(pick_first)
    b_id, b_base, b_update = entry(pick_second)
    first_cancel = first_update & ~upd_open
    a_found = first_found & (~first_cancel | second_found)
    b_found = second_found
    a_id = [either(first_cancel, first_id[bit], b_id[bit]) for bit in range(10)]
    a_update = either(first_cancel, first_update, b_update)
    # A load writes the E3 update's base where the update matches the job
    a_base = [either(a_update & upd_open, either(first_cancel, first_base[bit], b_base[bit]), upd_base[bit])
              for bit in range(10)]
    b_loaded_base = [either(b_update & upd_open, b_base[bit], upd_base[bit]) for bit in range(10)]

    # Empty lanes and the loads of the ECO revision: A into the lowest empty lane, B into the second lowest
    next_valid = [R(f"u_dispatch.next_valid[{lane}]") for lane in range(LANES)]
    next_id = [[R(f"u_dispatch.next_id[{lane}][{bit}]") for bit in range(10)] for lane in range(LANES)]
    cancel = [next_valid[lane] & compare(next_id[lane]) & ~upd_open for lane in range(LANES)]
    empty = [~next_valid[lane] | cancel[lane] for lane in range(LANES)]
    next_cancel = zeros.copy()
    for word in cancel:
        next_cancel |= word
    lower_one, lower_two = zeros.copy(), zeros.copy()
    pick, pick_2nd = [], []
    for lane in range(LANES):
        pick.append(empty[lane] & ~lower_one)
        pick_2nd.append(empty[lane] & lower_one & ~lower_two)
        lower_two |= lower_one & empty[lane]
        lower_one |= empty[lane]
    not_zero = zeros.copy()
    for word in current_count:
        not_zero |= word
    load = not_zero & ~flush & a_found & lower_one
    load_2nd = load & next_cancel & b_found & lower_two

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

    # Nets that the module only reads. Synthesis and repair make copies; the module reads the copy with the most
    # loads in u_dispatch.
    def read_copy(target, what):
        roots, _ = ctx.roots(target, ones)
        if not roots:
            raise SystemExit(f"{what}: no net of its function")

        def dispatch_loads(net):
            return sum(inst.startswith("u_dispatch.") for inst, _ in ctx.loads.get(net, []))
        net = max(sorted(roots), key=dispatch_loads)
        return net, roots[net]

    def read(port, target, what):
        net, inverted = read_copy(target, what)
        inputs[port] = net
        return int(inverted)

    params["EMPTY_NEG"] = "6'd" + str(sum(read(f"lane_empty[{lane}]", empty[lane], f"lane_empty[{lane}]") << lane
                                         for lane in range(LANES)))
    params["LOAD_NEG"] = f"1'b{read('load_old', load, 'load')}"
    params["LOAD_2ND_NEG"] = f"1'b{read('load_2nd_old', load_2nd, 'load_2nd')}"
    params["UPD_OPEN_NEG"] = f"1'b{read('upd_open_old', upd_open, 'upd_open')}"
    params["UPD_BASE_NEG"] = "10'd" + str(sum(read(f"upd_base[{bit}]", upd_base[bit], f"upd_base[{bit}]") << bit
                                             for bit in range(10)))

    # The match of each lane's job with the report, which selects the moved job's update and cancel. A match that no
    # net carries is formed inside one gate from 2 to 4 of its input nets (lane 1's in the ECO revision's netlist):
    # the module reads those nets.
    match_neg = match_and = match_parts = 0
    for lane in range(LANES):
        target = next_valid[lane] & compare(next_id[lane])
        roots, _ = ctx.roots(target, ones)
        if roots:
            net, inverted = read_copy(target, f"next_match[{lane}]")
            parts, and_form = [net], False
        else:
            # Any gate that forms it gives the same parts' function; the module reads the first gate's
            candidates = ctx.splits(target, ones)
            if not candidates:
                raise SystemExit(f"next_match[{lane}]: no net carries it, and no gate forms it from its input nets")
            gate, gate_pins, and_form, inverted = candidates[0]
            parts = [ctx.instances[gate][1][pin] for pin in gate_pins]
        if len(parts) > 4:
            raise SystemExit(f"next_match[{lane}]: formed from {len(parts)} nets; the module reads 4")
        for part in range(4):
            inputs[f"next_match[{4 * lane + part}]"] = parts[min(part, len(parts) - 1)]
        match_parts |= ((1 << len(parts)) - 1) << (4 * lane)
        match_neg |= int(inverted) << lane
        match_and |= int(and_form) << lane
    params["MATCH_NEG"] = f"6'd{match_neg}"
    params["MATCH_AND"] = f"6'd{match_and}"
    params["MATCH_PARTS"] = f"24'h{match_parts:06x}"

    # Nets whose loads move to the module: the first net of each function, in either polarity. Timing repair can
    # rebuild a gate beside the one that synthesis made, so a function may have several first nets of one polarity:
    # the module reads the first, and the loads of the others move to it as well. A and B go into each lane; B
    # never goes into lane 0, so no net holds that load.
    # The module forms the next_valid flops' D anew and reads the old D only where no load reaches it. So the old
    # gates that feed those flops alone (valid_only) keep their old loads, and the late loads do not run through
    # the module, the old gates and the module again.
    unused = ["fill_2nd[0]"]
    valid_flops = {ctx.register_inst(f"u_dispatch.next_valid[{lane}]") for lane in range(LANES)}
    valid_only = set()
    candidates = set()
    for flop in valid_flops:
        candidates |= ctx.cone(ctx.instances[flop][1]["D"])
    changed = True
    while changed:
        changed = False
        for gate in sorted(candidates - valid_only):
            master, connections = ctx.instances[gate]
            outputs = [n for pin, n in connections.items() if ns.direction_of(master, pin) == "output"]
            if all(inst in valid_only or (inst in valid_flops and pin == "D")
                   for net in outputs for inst, pin in ctx.loads.get(net, [])):
                valid_only.add(gate)
                changed = True

    def replaced(port, target, what, keep=frozenset()):
        roots, count = ctx.roots(target, ones)
        if not roots:
            raise SystemExit(f"{what}: no net of its function")
        if len(set(roots.values())) != 1:
            raise SystemExit(f"{what}: {len(roots)} first nets of both polarities ({', '.join(sorted(roots)[:6])}); "
                             f"{count} nets in all")
        net, *others = sorted(roots)
        if any(inst in keep for inst, _ in ctx.loads.get(net, [])):
            pins[port] = [load for load in ctx.loads.get(net, []) if load[0] not in keep]
        else:
            replace[port] = net
        moved = [load for other in others for load in ctx.loads.get(other, []) if load[0] not in keep]
        if moved:
            pins[port] = pins.get(port, []) + moved
        if port not in replace and not pins.get(port):
            unused.append(port)
        return net, int(roots[net])

    fill_neg = fill_2nd_neg = 0
    for lane in range(LANES):
        _, inverted = replaced(f"fill[{lane}]", load & pick[lane], f"load of A into lane {lane}", valid_only)
        fill_neg |= inverted << lane
        if lane == 0:
            if (load_2nd & pick_2nd[lane]).any():
                raise SystemExit("load of B into lane 0: not constant")
            continue
        _, inverted = replaced(f"fill_2nd[{lane}]", load_2nd & pick_2nd[lane], f"load of B into lane {lane}",
                               valid_only)
        fill_2nd_neg |= inverted << lane
    params["FILL_NEG"] = f"6'd{fill_neg}"
    params["FILL_2ND_NEG"] = f"6'd{fill_2nd_neg}"

    # A's id and loaded base: the module reads each net and drives its loads in the same polarity. B's are read
    # for lane 0.
    id_neg = base_neg = second_id_neg = second_base_neg = 0
    for bit in range(10):
        net, inverted = replaced(f"fill_id[{bit}]", a_id[bit], f"A's id[{bit}]")
        inputs[f"queue_id[{bit}]"] = net
        id_neg |= inverted << bit
        net, inverted = replaced(f"fill_base[{bit}]", a_base[bit], f"A's loaded base[{bit}]")
        inputs[f"queue_base[{bit}]"] = net
        base_neg |= inverted << bit
        second_id_neg |= read(f"second_id[{bit}]", b_id[bit], f"B's id[{bit}]") << bit
        second_base_neg |= read(f"second_base[{bit}]", b_loaded_base[bit], f"B's loaded base[{bit}]") << bit
    params["ID_NEG"] = f"10'd{id_neg}"
    params["BASE_NEG"] = f"10'd{base_neg}"
    params["SECOND_ID_NEG"] = f"10'd{second_id_neg}"
    params["SECOND_BASE_NEG"] = f"10'd{second_base_neg}"

    for lane in range(LANES):
        flop = ctx.register_inst(f"u_dispatch.next_valid[{lane}]")
        inputs[f"next_valid_d_old[{lane}]"] = ctx.instances[flop][1]["D"]
        pins[f"next_valid_d[{lane}]"] = [(flop, "D")]

    # Flush or A's load into a lane: the enable of the lane's id, parity and block registers, and a select of their
    # data and of the base register's. Synthesis forms it from the lane picks and the load where no net of the load
    # itself feeds it (lane 1 in the ECO revision's netlist), so the module drives every first net of it. Lane 0's
    # also takes B's load, as lane 0's registers read it only as their enable. The next_valid flops' D is formed
    # anew (fill_splice.sv), so the old nets that only it reads need no part.
    enable_neg = 0
    for lane in range(LANES):
        target = flush | (load & pick[lane])
        if not ctx.roots(target, ones)[0]:
            if lane == 0:
                raise SystemExit("lane 0's enable: no net of its function")
            unused.append(f"lane_enable[{lane}]")
            continue
        net, inverted = replaced(f"lane_enable[{lane}]", target, f"lane {lane}'s enable", valid_only)
        enable_neg |= inverted << lane
        if lane == 0:
            enable_driver = ctx.drivers[net][0]
    params["ENABLE_NEG"] = f"6'd{enable_neg}"
    enable = flush | (load & pick[0])
    window_block = [[R(f"u_dispatch.window_block[{parity}][{bit}]") for bit in range(4)] for parity in range(2)]
    own_data = {"next_parity[0]": current_parity}
    for bit in range(4):
        own_data[f"next_block[0][{bit}]"] = either(current_parity, window_block[0][bit], window_block[1][bit])
    for bit in range(10):
        own_data[f"next_id[0][{bit}]"] = None
        own_data[f"next_base[0][{bit}]"] = None
    base_enable = enable | (next_valid[0] & compare(next_id[0]) & upd_open)
    for register, data in own_data.items():
        flop = ctx.register_inst(f"u_dispatch.{register}")
        connections = ctx.instances[flop][1]
        if "DE" not in connections:
            raise SystemExit(f"{register}: no enable flop")
        enable_net = connections["DE"]
        wanted = base_enable if register.startswith("next_base") else enable
        if ns.signature(ctx.values[enable_net]) != ns.signature(wanted):
            raise SystemExit(f"{register}: its enable is not flush or A's load{' or its update' * (wanted is base_enable)}")
        if register.startswith("next_base") and enable_driver not in ctx.cone(enable_net):
            raise SystemExit(f"{register}: its enable does not read lane 0's enable net")
        if data is None:
            kind = register.split("[")[0].replace("next_", "")
            bit = register.split("[")[2].rstrip("]")
            inputs[f"next_{kind}0_d_old[{bit}]"] = connections["D"]
            pins[f"next_{kind}0_d[{bit}]"] = [(flop, "D")]
        elif ns.signature(ctx.values[connections["D"]] & ~flush) != ns.signature(data & ~flush):
            raise SystemExit(f"{register}: its data outside the flush are not the open window's")

    # A's and B's fields, the loads and the old register inputs come from deep logic; the others are registers or
    # the E3 report's decode and compares
    late = ["queue_id", "queue_base", "second_id", "second_base", "load_old", "load_2nd_old", "next_valid_d_old",
            "next_id0_d_old", "next_base0_d_old"]
    # The id and base selects sit at their own next-job registers and A-field nets
    groups = {"fill_id": "fill_id", "fill_base": "fill_base"}
    return {"inputs": inputs, "replace": replace, "pins": pins, "params": params, "late": late, "groups": groups,
            "unused": unused}
