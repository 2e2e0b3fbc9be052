import math
from collections import deque

import numpy as np

# SIZES
FFT_SIZE = 1024
HALF_SIZE = 512
WINDOW_BINS = 8
LANE_CLOCKS = 8
LAST_START_COUNT = 1017
BANKS = 8
BURSTS = 1024
SWEEP_STRIDE = 317
WORD_MIN = -32768
WORD_MAX = 32767


class WordOverflow(AssertionError):
    pass


# WORD ARITHMETIC
def check16(values, where):
    values = np.asarray(values)
    if values.size and (values.min() < WORD_MIN or values.max() > WORD_MAX):
        raise WordOverflow(f"{where}: value {int(values.min())}..{int(values.max())} outside 16 bits")


def wrap16(values):
    return ((np.asarray(values, dtype=np.int64) + 32768) & 0xFFFF) - 32768


def sat16(values):
    return np.clip(np.asarray(values, dtype=np.int64), WORD_MIN, WORD_MAX)


def store16(values, where, check):
    if check:
        check16(values, where)
    return wrap16(values)


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def pack_word(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_word(words):
    words = np.asarray(words, dtype=np.int64)
    return wrap16(words >> 16), wrap16(words & 0xFFFF)


# TWIDDLES
def twiddle(size, index):
    angle = 2.0 * math.pi * index / size
    return round(16384 * math.cos(angle)), round(-16384 * math.sin(angle))


def twiddle_table(size):
    pairs = [twiddle(size, index) for index in range(size // 2)]
    wr = np.array([pair[0] for pair in pairs], dtype=np.int64)
    wi = np.array([pair[1] for pair in pairs], dtype=np.int64)
    return wr, wi


def cmul(dr, di, wr, wi):
    return (dr * wr - di * wi) >> 14, (dr * wi + di * wr) >> 14


# FORWARD TRANSFORM
def position_bin(position):
    return (reverse_bits((position >> 1) & 0x1FF, 9) << 1) | (position & 1)


POSITION_BIN = np.array([position_bin(p) for p in range(FFT_SIZE)], dtype=np.int64)
BIN_POSITION = np.argsort(POSITION_BIN)


def transform_stream(old_re, old_im, new_re, new_im, first_shift=2, stage_shift=1, check=True):
    """Stream positions 0..1023 of one spectrum; arrays (..., 512) in, (..., 1024) out."""
    old_re = np.asarray(old_re, dtype=np.int64)
    old_im = np.asarray(old_im, dtype=np.int64)
    new_re = np.asarray(new_re, dtype=np.int64)
    new_im = np.asarray(new_im, dtype=np.int64)
    for name, values in (("u", old_re), ("u", old_im), ("v", new_re), ("v", new_im)):
        check16(values, f"stage 1 input {name}")

    a_re = store16((old_re + new_re) >> first_shift, "stage 1 sum", check)
    a_im = store16((old_im + new_im) >> first_shift, "stage 1 sum", check)
    d_re = store16((old_re - new_re) >> first_shift, "stage 1 difference", check)
    d_im = store16((old_im - new_im) >> first_shift, "stage 1 difference", check)
    wr, wi = twiddle_table(FFT_SIZE)
    b_re, b_im = cmul(d_re, d_im, wr, wi)
    b_re = store16(b_re, "stage 1 product", check)
    b_im = store16(b_im, "stage 1 product", check)

    lead = a_re.shape[:-1]
    seq_re = np.stack([a_re, b_re], axis=-2)
    seq_im = np.stack([a_im, b_im], axis=-2)
    size = HALF_SIZE
    while size >= 2:
        half = size // 2
        shape = lead + (2, HALF_SIZE // size, 2, half)
        x_re = seq_re.reshape(shape)
        x_im = seq_im.reshape(shape)
        top_re = store16((x_re[..., 0, :] + x_re[..., 1, :]) >> stage_shift, f"stage S={size} sum", check)
        top_im = store16((x_im[..., 0, :] + x_im[..., 1, :]) >> stage_shift, f"stage S={size} sum", check)
        d_re = store16((x_re[..., 0, :] - x_re[..., 1, :]) >> stage_shift, f"stage S={size} difference", check)
        d_im = store16((x_im[..., 0, :] - x_im[..., 1, :]) >> stage_shift, f"stage S={size} difference", check)
        wr, wi = twiddle_table(size)
        bottom_re, bottom_im = cmul(d_re, d_im, wr, wi)
        bottom_re = store16(bottom_re, f"stage S={size} product", check)
        bottom_im = store16(bottom_im, f"stage S={size} product", check)
        seq_re = np.stack([top_re, bottom_re], axis=-2).reshape(lead + (2, HALF_SIZE))
        seq_im = np.stack([top_im, bottom_im], axis=-2).reshape(lead + (2, HALF_SIZE))
        size = half

    stream_re = np.swapaxes(seq_re, -1, -2).reshape(lead + (FFT_SIZE,))
    stream_im = np.swapaxes(seq_im, -1, -2).reshape(lead + (FFT_SIZE,))
    return stream_re, stream_im


def stream_to_bins(stream_re, stream_im):
    return stream_re[..., BIN_POSITION], stream_im[..., BIN_POSITION]


def transform_bins(old_re, old_im, new_re, new_im, **options):
    return stream_to_bins(*transform_stream(old_re, old_im, new_re, new_im, **options))


def spectra_from_samples(words, check=True):
    """Spectra 1..M from the feed words of blocks 0..M; row m-1 holds spectrum m in bin order."""
    re, im = unpack_word(words)
    blocks = len(re) // HALF_SIZE
    re = re[: blocks * HALF_SIZE].reshape(blocks, HALF_SIZE)
    im = im[: blocks * HALF_SIZE].reshape(blocks, HALF_SIZE)
    return transform_bins(re[:-1], im[:-1], re[1:], im[1:], check=check)


# SPECTRUM BANKS AND CROSSBAR
def bin_bank(bin_index):
    return bin_index & 7


def bin_address(spectrum, bin_index):
    return ((spectrum & 1) << 7) | ((bin_index >> 3) & 0x7F)


def position_bank(position):
    return (((position >> 8) & 1) << 2) | (((position >> 9) & 1) << 1) | (position & 1)


def bank_lane(bank, phase):
    return (bank - phase) % BANKS


def lane_bank(lane, phase):
    return (lane + phase) % BANKS


def bank_bin(base, bank):
    return (base + ((bank - base) % BANKS)) % FFT_SIZE


def lane_reads(lane, start_clock, base, spectrum):
    """(clock, bank, address, bin) of the 8 reads of a lane started in start_clock."""
    reads = []
    for clock in range(start_clock + 1, start_clock + 1 + LANE_CLOCKS):
        bank = lane_bank(lane, clock % BANKS)
        bin_index = bank_bin(base, bank)
        reads.append((clock, bank, bin_address(spectrum, bin_index), bin_index))
    return reads


# WINDOW LANES
def k_scale(value):
    return (value >> 1) + (value >> 3) + (value >> 4) + (value >> 6) + (value >> 8)


def rotate(dr, di, eighth, check, where):
    if eighth == 0:
        return dr, di
    if eighth == 2:
        return store16(-di, where, check), dr
    if eighth == 1:
        return store16(k_scale(dr - di), where, check), store16(k_scale(dr + di), where, check)
    if eighth == 3:
        return store16(k_scale(-dr - di), where, check), store16(k_scale(dr - di), where, check)
    raise ValueError(eighth)


def lane_weight(x_re, x_im, coef):
    coef = np.asarray(coef, dtype=np.int64)
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    return sat16((x_re * coef) >> 15), sat16((x_im * coef) >> 15)


def lane_inverse(y_re, y_im, stage_shift=1, check=True):
    """8-point inverse DIF of (..., 8) arrays; returns z_0..z_7 in natural order."""
    s_re = [np.asarray(y_re[..., i], dtype=np.int64) for i in range(WINDOW_BINS)]
    s_im = [np.asarray(y_im[..., i], dtype=np.int64) for i in range(WINDOW_BINS)]
    size = WINDOW_BINS
    while size >= 2:
        half = size // 2
        for group in range(0, WINDOW_BINS, size):
            for i in range(half):
                top = group + i
                bottom = top + half
                where = f"lane stage S={size}"
                sum_re = store16((s_re[top] + s_re[bottom]) >> stage_shift, where, check)
                sum_im = store16((s_im[top] + s_im[bottom]) >> stage_shift, where, check)
                d_re = store16((s_re[top] - s_re[bottom]) >> stage_shift, where, check)
                d_im = store16((s_im[top] - s_im[bottom]) >> stage_shift, where, check)
                s_re[top], s_im[top] = sum_re, sum_im
                s_re[bottom], s_im[bottom] = rotate(d_re, d_im, 8 * i // size, check, where)
        size = half
    order = [reverse_bits(n, 3) for n in range(WINDOW_BINS)]
    z_re = np.stack([s_re[order[n]] for n in range(WINDOW_BINS)], axis=-1)
    z_im = np.stack([s_im[order[n]] for n in range(WINDOW_BINS)], axis=-1)
    return z_re, z_im


def lane_window(x_re, x_im, coef, base, parity, check=True):
    """Kept samples z_4..z_7, (..., 4), for bins X_0..X_7 in (..., 8)."""
    y_re, y_im = lane_weight(x_re, x_im, coef)
    z_re, z_im = lane_inverse(y_re, y_im, check=check)
    return lane_negate(z_re[..., 4:], z_im[..., 4:], base, parity)


def lane_negate(z_re, z_im, base, parity):
    negate = ((np.asarray(base) & 1) == 1) & ((np.asarray(parity) & 1) == 1)
    negate = np.asarray(negate)[..., None]
    return np.where(negate, sat16(-z_re), z_re), np.where(negate, sat16(-z_im), z_im)


def gather_window(spec_re, spec_im, base):
    index = (np.asarray(base)[..., None] + np.arange(WINDOW_BINS)) % FFT_SIZE
    return np.asarray(spec_re)[index], np.asarray(spec_im)[index]


def spectrum_windows(spec_re, spec_im, coef, parity, check=True):
    """Kept samples of the windows of base 0..1023 read from one spectrum."""
    bases = np.arange(FFT_SIZE)
    x_re, x_im = gather_window(spec_re, spec_im, bases)
    return lane_window(x_re, x_im, coef, bases, np.full(FFT_SIZE, parity & 1), check=check)


def window_hex(z_re, z_im):
    """out_data[127:0] as 32 hex digits: z4 I, z4 Q, ..., z7 I, z7 Q."""
    return "".join(f"{int(re) & 0xFFFF:04x}{int(im) & 0xFFFF:04x}" for re, im in zip(z_re, z_im))


def out_word(burst_id, base, block, z_re, z_im):
    value = ((burst_id & 0x3FF) << 134) | ((base & 3) << 132) | ((block & 0xF) << 128)
    return value | int(window_hex(z_re, z_im), 16)


# BURST TRACKER
OP_OPEN = 0
OP_UPDATE = 1
OP_CLOSE = 2
OP_NONE = 3


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_entry(is_open, slew, offset, center):
    return ((is_open & 1) << 31) | ((slew & 0xFF) << 23) | ((offset & 0x1FFF) << 10) | (center & 0x3FF)


def unpack_entry(word):
    return (word >> 31) & 1, sign_extend(word >> 23, 8), sign_extend(word >> 10, 13), word & 0x3FF


def sat13(value):
    return max(-4096, min(4095, value))


# ECO revision: margin m (HYST[3:0]) moves the step threshold to T = 2048 + 128 m; m = 0 is the base
MARGIN_MAX = 15


def hyst_field(write_data):
    """Margin held after a write of HYST: the low 4 bits, no saturation."""
    return write_data & MARGIN_MAX


def step_threshold(margin):
    if not 0 <= margin <= MARGIN_MAX:
        raise ValueError(f"margin {margin} is outside 0 to {MARGIN_MAX}")
    return 2048 + 128 * margin


def step_rule_base(center, offset, addend):
    """The base revision's rule: sat13 of the sum, then the compare at +2048 and -2048."""
    total = sat13(offset + addend)
    if total >= 2048:
        return (center + 1) % FFT_SIZE, total - 4096
    if total < -2048:
        return (center - 1) % FFT_SIZE, total + 4096
    return center, total


def step_rule(center, offset, addend, margin=0):
    """The ECO revision's rule: the 14-bit sum, not clipped, against +T and -T."""
    threshold = step_threshold(margin)
    if not -4096 <= offset <= 4095:
        raise ValueError(f"offset {offset} is outside the 13-bit field")
    total = offset + addend
    if not -8192 <= total <= 8191:
        raise ValueError(f"sum {total} is outside 14 bits")
    if total >= threshold:
        return (center + 1) % FFT_SIZE, total - 4096
    if total < -threshold:
        return (center - 1) % FFT_SIZE, total + 4096
    return center, total


def margin_at_e3(e3_edge, write_edge, old_margin, new_margin):
    """Margin that an E3 loading its result at e3_edge applies, for a HYST write performed at write_edge."""
    return new_margin if e3_edge >= write_edge + 2 else old_margin


def report_e3_edge(accept_edge, waited):
    """A report accepted at edge a loads its E3 result at a+3, or a+4 when it waited for the sweep's slot."""
    return accept_edge + 3 + (1 if waited else 0)


def overrun_next(flag, condition, clear_write):
    """OVRN[0] after one edge: a set by the dispatch condition wins over a clear in the same edge."""
    return bool(condition) or (bool(flag) and not clear_write)


def base_bin(center):
    return (center - 4) % FFT_SIZE


def report_fields(data):
    return (data >> 26) & 3, (data >> 16) & 0x3FF, data & 0xFFFF


def report_data(op, burst_id, arg):
    return ((op & 3) << 26) | ((burst_id & 0x3FF) << 16) | (arg & 0xFFFF)


def apply_report(word, op, arg, margin=0):
    is_open, slew, offset, center = unpack_entry(word)
    if op == OP_OPEN:
        return pack_entry(1, 0, 0, arg & 0x3FF)
    if op == OP_UPDATE:
        center, offset = step_rule(center, offset, 16 * sign_extend(arg, 8), margin)
        return pack_entry(is_open, sign_extend(arg >> 8, 8), offset, center)
    if op == OP_CLOSE:
        return 0
    return word


def sweep_visit(word, margin=0):
    """Entry after the sweep's visit, and whether it yields a job."""
    is_open, slew, offset, center = unpack_entry(word)
    if not is_open:
        return word, False
    center, offset = step_rule(center, offset, slew, margin)
    return pack_entry(1, slew, offset, center), True


def sweep_rotation(window):
    return window % HALF_SIZE


def sweep_id(step, rotation):
    half = (SWEEP_STRIDE * (step >> 1) + rotation) % HALF_SIZE
    return (half << 1) | (step & 1)


def sweep_order(window):
    rotation = sweep_rotation(window)
    return [sweep_id(step, rotation) for step in range(FFT_SIZE)]


class Job:
    __slots__ = ("burst_id", "base", "parity", "block", "window", "arrival", "closed")

    def __init__(self, burst_id, base, window):
        self.arrival = None
        self.closed = False
        self.burst_id = burst_id
        self.base = base
        self.parity = window & 1
        self.block = window & 0xF
        self.window = window

    def copy(self):
        job = Job(self.burst_id, self.base, self.window)
        job.arrival = self.arrival
        job.closed = self.closed
        return job


class Tracker:
    def __init__(self, margin=0):
        self.entries = [0] * BURSTS
        self.margin = margin

    def report(self, op, burst_id, arg):
        self.entries[burst_id] = apply_report(self.entries[burst_id], op, arg, self.margin)

    def entry_memory(self, burst_id):
        return burst_id & 1, burst_id >> 1

    def visit(self, burst_id, window):
        word, has_job = sweep_visit(self.entries[burst_id], self.margin)
        self.entries[burst_id] = word
        if not has_job:
            return None
        return Job(burst_id, base_bin(word & 0x3FF), window)

    def sweep_window(self, window, discarded=False):
        jobs = []
        for burst_id in sweep_order(window):
            job = self.visit(burst_id, window)
            if job is not None and not discarded:
                jobs.append(job)
        return jobs


# FEED TIMING
def full_feed_positions(spectra):
    """Clock of every stream position at a full feed, spectrum 0 first."""
    return np.arange(spectra * FFT_SIZE, dtype=np.int64)


def gap_feed_positions(spectra, rng, long_gap=1024, long_gap_rate=1 / 300, short_gap_rate=0.25, short_gap_max=40):
    """Clocks of stream positions for a feed with random and long gaps; each sample gives two positions."""
    samples = spectra * HALF_SIZE
    spacing = np.full(samples, 2, dtype=np.int64)
    short = rng.random(samples) < short_gap_rate
    spacing[short] += rng.integers(1, short_gap_max, short.sum())
    long = rng.random(samples) < long_gap_rate
    spacing[long] += long_gap
    sample_clock = np.cumsum(spacing)
    positions = np.empty(spectra * FFT_SIZE, dtype=np.int64)
    positions[0::2] = sample_clock
    positions[1::2] = sample_clock + 1
    return positions - positions[0]


# DISPATCH, CLOCK LEVEL
RULE_ECO = "eco"
RULE_ECO3 = "eco3"
RULES = (RULE_ECO, RULE_ECO3)
RESULT_ENTRIES = 5
RESULT_CLOCKS = 25
OUT_DEPTH = 4

# Sizing parameters of the RTL (rtl/gibsons_chan.sv)
SWEEP_LEAD = 24
SWEEP_MARGIN = 10
QUEUE_DEPTH = 24

# Sweep search (rtl/chan_tracker.sv): bit k of a memory's open-bit copy holds address 317 k mod 512
SWEEP_INVERSE = 21                  # 317 x 21 = 1 (mod 512)
GROUP_BITS = 32
GROUPS = HALF_SIZE // GROUP_BITS
E3_CLOCKS = 4                       # issue (E0) to E3
FLUSH_POS = 1017                    # the flush is the clock after this position's
GROUP_MASK = (1 << GROUP_BITS) - 1
STALL = "stall"                     # a report of Sweep's stalls, which takes both memories' slots
READ_SPACING = 8                    # the model's least spacing of indirect reads, which it takes one at a time


def bit_position(address):
    """Position of a memory address in the open-bit copy."""
    return (SWEEP_INVERSE * address) % HALF_SIZE


def position_address(position):
    return (SWEEP_STRIDE * position) % HALF_SIZE


def start_position(rotation):
    """Bit position of step 0 of a window with rotation R."""
    return (SWEEP_INVERSE * rotation) % HALF_SIZE


def step_of_id(burst_id, rotation):
    """Sweep step of an id in a window with rotation R (inverse of sweep_id)."""
    pair = (bit_position(burst_id >> 1) - start_position(rotation)) % HALF_SIZE
    return 2 * pair + (burst_id & 1)


class IdleLaneError(AssertionError):
    """A clock outside the flush with a free lane and a waiting job (a valid queue head of the open window, or a
    stuck job while the queue holds no job of the open window) that gives no fill."""


class Sweep:
    """The sweep of ``chan_tracker``, one clock at a time: open-bit copies, search, plans, issue, back-pressure and
    the pipeline to E3 (rtl/chan_tracker.sv, rtl/chan_tracker_update.sv).

    clock() sees the registered state of the clock and leaves the state after the edge that ends it.
    Each memory keeps a copy of its 512 open bits; bit k holds address 317 k mod 512, so that the steps of a window
    with rotation R are the bits in order from position 21 R mod 512, wrapping (phase 0 up to bit 511, then phase 1
    from bit 0). In each clock a memory looks at the 32-bit group of its pointer: the first open bit at or after the
    pointer (and, in phase 1 in the first position's group, before the first position) is found; with none, the
    pointer moves to bit 0 of the next group that holds an open bit (in phase 0 with none, to bit 0 of group 0 of
    phase 1), and the memory finds nothing in that clock. A memory whose plan register is empty or issues in the
    clock takes the found position as its next plan; one plan is made per clock, the earlier step first. The earlier
    plan of the two issues (E0), a tie to TRK0; a spilled report or an indirect read on a memory takes its slot
    first, and the plan waits. A job reaches E3 4 clocks after its issue.

    Back-pressure: a plan is made only while queue_count plus every sweep operation in flight (plans and the 4
    stages to E3) plus the plan itself, less the free preload registers when the swept window is not the open one,
    is at most Q; or when the entries left plus M exceed the positions left before the next window's first step; or
    in window 0 and in a late window. With no job able to take the queue's room (window 0, a late window, or no room
    while the entries left need every clock) both memories plan and issue in one clock, and of two jobs at E3
    together TRK1's is lost. A window's sweep starts at its first step (position 1024 - L of the spectrum before the
    window opens, seen one clock after it is emitted) or when the previous window's sweep ends, if later; a sweep
    still running at the next window's first step is late from the next clock and yields no more jobs (each open
    entry swept then is lost).

    Entries left (``left``, ``entries_left``): each memory counts the open bits at or after its pointer in the
    window's order, and its entries left are that count plus its plan register; ``remaining`` is the sum over both
    memories. At a sweep's start the count takes the memory's open count after the clock's E3. A plan made lowers
    it by one. An open or close at E3 raises or lowers it only when its bit's key {position < first position,
    position} is at or after the pointer as the edge leaves it and the memory's search has not ended by that edge.
    A memory whose search has ended makes no plan, so a bit opened after the end waits for the next window.

    Report port: ``rpt_ready`` is a register, high in the run's first clock (the tracker's clear has ended). It is
    low in the clock after a report is accepted, in the clock after an indirect read's request (``read_go``), and in
    the clock after one in which a memory's port hold holds. A memory's port hold holds while the sweep may plan
    (``sweep_going``: the sweep is on and back-pressure allows a plan) and the memory has entries left, when its
    entries left plus M plus an eighth of the positions left (rounded down) reach the positions left, or when the
    queue is short (``queue_short``: the swept window yields jobs, is not late and is the open one, and
    ``queue_count`` is below 8). Reports (op, id, arg) are offered from a clock on, in order, and each is accepted in the first
    clock from then with ``rpt_ready`` high; ``accepted`` records the acceptance clocks and ``ready_low`` the clocks
    with ``rpt_ready`` low. An accepted report enters E0 in its clock, or in the next when the sweep issues on its
    memory in the clock of acceptance (a spill, which takes the next clock's slot); E3 applies it to the entry and
    gives the update to dispatch, and the open bit and the open count follow at the edge that ends E3. An indirect
    read takes its memory's slot in its clock, unless a report is accepted in the clock before it, when it takes
    the next clock's slot instead. ``stalls`` are offered clocks of reports that take both memories' slots in the
    clock after their acceptance (a report that meets the sweep on its memory while the other memory has no plan,
    the most that one report costs the sweep); they pass the report port like reports. ``blocked`` lists further
    slots taken whatever ``rpt_ready`` is, as (clock, memory) pairs.
    """

    def __init__(self, tracker, lead=SWEEP_LEAD, margin=SWEEP_MARGIN, depth=QUEUE_DEPTH, rotation_start=0,
                 reports=None, reads=None, blocked=None, stalls=None):
        self.tracker = tracker
        self.first_step = FFT_SIZE - lead
        self.margin = margin
        self.depth = depth
        self.rotation_start = rotation_start
        offered = [(clock, report) for clock, report in sorted((reports or {}).items())]
        offered += [(clock, STALL) for clock in sorted(stalls or ())]
        self.offered = deque(sorted(offered, key=lambda item: item[0]))
        self.reads = dict(reads) if reads else {}
        slots = sorted(self.reads)
        for early, late in zip(slots, slots[1:]):
            if late - early < READ_SPACING:
                raise ValueError(f"indirect reads in clocks {early} and {late}: the model takes reads at least "
                                 f"{READ_SPACING} clocks apart")
        self.read_waiting = deque((clock - 1, self.reads[clock]) for clock in slots)
        self.read_slots = {}            # clock: id of the indirect read that takes its memory's slot in it
        self.blocked = {}
        for clock, memory in (blocked or ()):
            self.blocked.setdefault(clock, set()).add(memory)
        self.bits = [0, 0]
        for burst_id, word in enumerate(tracker.entries):
            if word >> 31:
                self.bits[burst_id & 1] |= 1 << bit_position(burst_id >> 1)
        self.open_count = [sum(word >> 31 for word in tracker.entries[memory::2]) for memory in (0, 1)]
        self.group_open = [self._groups(bits) for bits in self.bits]

        self.spec = None                # (position, spectrum) at spec_valid1, None while it is low
        self.spectrum = -1
        self.window = 0
        self.window_jobs = False
        self.window_late = False
        self.sweep_on = False
        self.start_wait = False
        self.wait_window = 0
        self.wait_jobs = False
        self.last_pos = 0
        self.start = 0
        self.pointer = [0, 0]
        self.searched = [True, True]
        self.plan_valid = [False, False]
        self.plan_key = [0, 0]
        self.left = [0, 0]              # open bits at or after the pointer
        self.rpt_ready = True
        self.spill = [None, None]       # report that waits for its memory's next slot
        self.line = [None] * E3_CLOCKS  # sweep issues of each clock to E3: (keys, window, jobs, lost)
        self.reports_e3 = {}            # E3 clock: (memory, op, id, arg)
        # Record
        self.issues = {}                # clock: issues in it
        self.ends = {}                  # window: clock of its sweep's end
        self.begins = {}                # window: clock of its sweep's start
        self.late_windows = set()
        self.e3_window = None
        self.held = 0                   # clocks in which back-pressure refused a plan
        self.pressed = {}               # window: clocks in which the entries left may not wait for room
        self.misses = {}                # window: clocks in which a plan was wanted and allowed and none was found
        self.first_jobs = {}            # window: E3 clocks of its first 8 jobs
        self.accepted = {}              # acceptance clock: (op, id, arg) or STALL
        self.waits = []                 # clocks from offer to acceptance of each report and stall
        self.ready_low = []             # clocks with rpt_ready low
        self.port_holds = {}            # window: clocks in which a memory's port hold holds
        self.writes = {}                # (op, 'ahead', 'behind' or 'ended', memory): opens and closes at E3 in a sweep
        self.found_after_end = 0        # clocks in which a memory whose search has ended finds an open bit
        self.search_ends = {}           # (window, memory): clock whose edge ends the memory's search

    @staticmethod
    def _groups(bits):
        mask = 0
        for group in range(GROUPS):
            if (bits >> (GROUP_BITS * group)) & GROUP_MASK:
                mask |= 1 << group
        return mask

    def _write_bit(self, memory, address, value):
        position = bit_position(address)
        if value:
            self.bits[memory] |= 1 << position
        else:
            self.bits[memory] &= ~(1 << position)
        group = position // GROUP_BITS
        if (self.bits[memory] >> (GROUP_BITS * group)) & GROUP_MASK:
            self.group_open[memory] |= 1 << group
        else:
            self.group_open[memory] &= ~(1 << group)

    def _search(self, memory):
        """(found, found key, skip, skip pointer, finish) of the memory's pointer."""
        pointer = self.pointer[memory]
        phase = pointer >> 9
        group = (pointer >> 5) & (GROUPS - 1)
        first_bit = pointer & (GROUP_BITS - 1)
        start_group = self.start >> 5
        word = (self.bits[memory] >> (GROUP_BITS * group)) & GROUP_MASK
        mask = GROUP_MASK & ~((1 << first_bit) - 1)
        if phase and group == start_group:
            mask &= (1 << (self.start & (GROUP_BITS - 1))) - 1
        candidates = word & mask
        later = self.group_open[memory] & ~((2 << group) - 1)
        if phase:
            later &= (2 << start_group) - 1
        if candidates:
            found_bit = (candidates & -candidates).bit_length() - 1
            return True, (phase << 9) | (group << 5) | found_bit, False, 0, False
        if later:
            next_group = (later & -later).bit_length() - 1
            return False, 0, True, (phase << 9) | (next_group << 5), False
        return False, 0, not phase, 1 << 9, bool(phase)

    def _sweep_going(self, room, may_hold):
        """``sweep_going``: the sweep is on and back-pressure lets it plan (``plan_go`` after the tracker's clear)."""
        return self.sweep_on and (room or not may_hold or not self.window_jobs or self.window_late)

    def _queue_short(self, queue_count, next_window):
        """``queue_short``: the swept window yields jobs, is not late and is the open one, and fewer than 8 jobs are
        queued, less than one round of the lanes."""
        return self.window_jobs and not self.window_late and not next_window and queue_count < 8

    def _port_hold(self, entries_left, positions_left, sweep_going, queue_short):
        """A memory's port hold: the sweep may plan, the memory has entries left, and either its entries left, with M
        and one position in 8 (rounded down), reach the positions left or the queue is short."""
        return (sweep_going and entries_left != 0
                and (entries_left + self.margin + (positions_left >> 3) >= positions_left or queue_short))

    @staticmethod
    def _ahead(write_key, pointer_next):
        """Whether a bit of key {position < first position, position} lies at or after the pointer."""
        return write_key >= pointer_next

    def _search_ended(self, memory):
        """A memory whose search has ended makes no plan."""
        return self.searched[memory]

    def clock(self, clock, spec, queue_count, preload_room, open_parity):
        """One clock. spec is (position, spectrum) emitted in this clock or None; queue_count, preload_room and
        open_parity are chan_dispatch's registered outputs. Returns (job, lost, update, visits) of this clock's E3:
        the job handed to dispatch or None, the jobs lost (0 to 2), the report update (id, open, center) or None,
        and the ids swept at E3."""
        tracker = self.tracker

        # E3 of the sweep and of reports, from the pipeline registers
        job = None
        lost = 0
        visits = []
        stage = self.line[E3_CLOCKS - 1]
        if stage is not None:
            keys, window, jobs, late = stage
            self.e3_window = window
            found = [None, None]
            for memory, key in enumerate(keys):
                if key is None:
                    continue
                burst_id = (position_address(key & (HALF_SIZE - 1)) << 1) | memory
                visits.append(burst_id)
                found[memory] = tracker.visit(burst_id, window)
            opened = [item for item in found if item is not None]
            if opened and jobs:
                job = opened[0]
                lost = len(opened) - 1
                first = self.first_jobs.setdefault(window, [])
                if len(first) < 8:
                    first.append(clock)
            elif opened and late:
                lost = len(opened)
        update = None
        report = self.reports_e3.pop(clock, None)
        if report is not None:
            memory, op, burst_id, arg = report
            was_open = tracker.entries[burst_id] >> 31
            tracker.report(op, burst_id, arg)
            word = tracker.entries[burst_id]
            update = (burst_id, word >> 31, word & 0x3FF, was_open)

        # Window state
        spec1 = self.spec
        spectrum = self.spectrum
        first_pos = spec1 is not None and spec1[0] == 0
        first_step = spec1 is not None and spec1[0] == self.first_step
        sweep_end = self.sweep_on and all(self.searched) and not any(self.plan_valid)
        resume = self.start_wait and sweep_end
        sweep_begin = (first_step and (not self.sweep_on or sweep_end)) or resume
        if resume:
            begin_window, begin_jobs = self.wait_window, self.wait_jobs
        else:
            begin_window = spectrum
            begin_jobs = spec1 is not None and spec1[1] != 0
        begin_position = start_position((self.rotation_start + begin_window) % HALF_SIZE)

        # Report port: the report or stall at the head of the offers is accepted while rpt_ready is high, and a
        # waiting indirect read asks for its slot (read_go) in a clock without an acceptance
        ready = self.rpt_ready
        accepting = ready and bool(self.offered) and self.offered[0][0] <= clock
        accepted = None
        if accepting:
            offer, accepted = self.offered.popleft()
            self.accepted[clock] = accepted
            self.waits.append(clock - offer)
        if not ready:
            self.ready_low.append(clock)
        read_go = bool(self.read_waiting) and self.read_waiting[0][0] <= clock and not accepting
        read_id = self.read_slots.pop(clock, None)

        # Search, back-pressure, issue and plans
        searches = [self._search(0), self._search(1)] if self.sweep_on else [(False, 0, False, 0, False)] * 2
        taken = self.blocked.get(clock, ())
        read_memory = None if read_id is None else read_id & 1
        blocked = [self.spill[memory] is not None or read_memory == memory or memory in taken for memory in (0, 1)]
        in_flight = sum(self.plan_valid)
        for stage in self.line:
            if stage is not None:
                in_flight += sum(key is not None for key in stage[0])
        next_window = (self.window & 1) != open_parity
        if next_window:
            to_queue = 0 if in_flight < preload_room else in_flight + 1 - preload_room
        else:
            to_queue = in_flight + 1
        room = queue_count + to_queue <= self.depth
        entries_left = [self.left[memory] + self.plan_valid[memory] for memory in (0, 1)]
        remaining = sum(entries_left)
        positions_left = (self.first_step - 1 - self.last_pos) % FFT_SIZE
        may_hold = remaining + self.margin <= positions_left
        plan_go = self.sweep_on and (room or not may_hold or not self.window_jobs or self.window_late)
        sweep_going = self._sweep_going(room, may_hold)
        queue_short = self._queue_short(queue_count, next_window)
        port_hold = [self._port_hold(entries_left[memory], positions_left, sweep_going, queue_short)
                     for memory in (0, 1)]
        dual = not self.window_jobs or self.window_late or (not may_hold and not room)

        valid = self.plan_valid
        keys = self.plan_key
        issue0 = valid[0] and not blocked[0] and (dual or not valid[1] or blocked[1] or keys[0] <= keys[1])
        issue1 = valid[1] and not blocked[1] and (dual or not issue0)
        issue = [issue0, issue1]
        found = [searches[0][0], searches[1][0]]
        found_key = [searches[0][1], searches[1][1]]
        wanted = [(issue[m] or not valid[m]) and found[m] and not self._search_ended(m) for m in (0, 1)]
        self.found_after_end += sum(self.sweep_on and self.searched[m] and found[m] for m in (0, 1))
        refill0 = plan_go and wanted[0] and (dual or not wanted[1] or found_key[0] <= found_key[1])
        refill1 = plan_go and wanted[1] and (dual or not refill0)
        refill = [refill0, refill1]
        if self.sweep_on and not plan_go and (wanted[0] or wanted[1]):
            self.held += 1
        if (self.sweep_on and self.window_jobs and not self.window_late and plan_go and not (refill0 or refill1)
                and any((issue[m] or not valid[m]) and not found[m] and not self.searched[m] for m in (0, 1))):
            self.misses[self.window] = self.misses.get(self.window, 0) + 1
        if self.sweep_on and self.window_jobs and not self.window_late and not may_hold:
            self.pressed.setdefault(self.window, []).append(clock)

        # Reports accepted in this clock, and spills
        spill_next = [None, None]
        if accepted is STALL:
            self.blocked.setdefault(clock + 1, set()).update((0, 1))
        elif accepted is not None:
            op, burst_id, arg = accepted
            memory = burst_id & 1
            if op != OP_NONE:
                if issue[memory]:
                    spill_next[memory] = (op, burst_id, arg)
                else:
                    self.reports_e3[clock + E3_CLOCKS] = (memory, op, burst_id, arg)
        for memory in (0, 1):
            if self.spill[memory] is not None:
                op, burst_id, arg = self.spill[memory]
                self.reports_e3[clock + E3_CLOCKS] = (memory, op, burst_id, arg)

        # EDGE
        if read_go:
            self.read_slots[clock + 1] = self.read_waiting.popleft()[1]
        self.rpt_ready = not accepting and not read_go and not any(port_hold)
        if self.sweep_on and any(port_hold):
            self.port_holds[self.window] = self.port_holds.get(self.window, 0) + 1
        if issue0 or issue1:
            self.issues[clock] = issue0 + issue1
        if first_pos:
            self.spectrum += 1
        if spec1 is not None:
            self.last_pos = spec1[0]
        sweep_on = self.sweep_on
        if sweep_begin:
            self.window_jobs = begin_jobs
            self.sweep_on = True
            self.begins[begin_window] = clock
        elif sweep_end:
            self.sweep_on = False
        if sweep_end:
            self.ends[self.window] = clock
        if first_step and sweep_on and not sweep_end:
            self.start_wait = True
        elif sweep_end:
            self.start_wait = False
        if sweep_begin:
            self.window_late = False
        elif first_step and sweep_on:
            self.window_late = True
            self.late_windows.add(self.window)
        if first_step:
            self.wait_window = spectrum
            self.wait_jobs = spec1[1] != 0
        line_entry = None
        if issue0 or issue1:
            line_entry = ((keys[0] if issue0 else None, keys[1] if issue1 else None), self.window,
                          self.window_jobs and not self.window_late, self.window_jobs and self.window_late)
        self.line = [line_entry] + self.line[:-1]

        # An open or close at E3 and its memory's counts
        change = 0
        write_memory = None
        if update is not None:
            burst_id, is_open, _, was_open = update
            write_memory = burst_id & 1
            change = int(is_open and not was_open) - int(was_open and not is_open)
            write_position = bit_position(burst_id >> 1)
            write_key = (int(write_position < self.start) << 9) | write_position
        count_next = list(self.open_count)
        if change:
            count_next[write_memory] += change

        for memory in (0, 1):
            if sweep_begin:
                self.pointer[memory] = begin_position
                self.searched[memory] = False
                self.plan_valid[memory] = False
                self.left[memory] = count_next[memory]
                continue
            search = searches[memory]
            pointer_next = self.pointer[memory]
            if refill[memory]:
                pointer_next = (search[1] + 1) & 0x3FF
            elif sweep_on and not self.searched[memory] and search[2]:
                pointer_next = search[3]
            searched_next = self.searched[memory] or (sweep_on and search[4])
            if searched_next and not self.searched[memory]:
                self.search_ends[(self.window, memory)] = clock
            ahead = (change != 0 and write_memory == memory and sweep_on and not searched_next
                     and self._ahead(write_key, pointer_next))
            if change and write_memory == memory and sweep_on:
                side = "ahead" if ahead else ("ended" if searched_next else "behind")
                kind = (OP_OPEN if change > 0 else OP_CLOSE, side, memory)
                self.writes[kind] = self.writes.get(kind, 0) + 1
            self.left[memory] += -int(refill[memory]) + (change if ahead else 0)
            self.pointer[memory] = pointer_next
            self.searched[memory] = searched_next
            if refill[memory]:
                self.plan_valid[memory] = True
                self.plan_key[memory] = search[1]
            elif issue[memory]:
                self.plan_valid[memory] = False
        if sweep_begin:
            self.window = begin_window
            self.start = begin_position
        self.spill = spill_next
        if update is not None:
            self._write_bit(write_memory, burst_id >> 1, update[1])
        self.open_count = count_next
        self.spec = spec
        return job, lost, update, visits


class DispatchResult:
    def __init__(self, windows):
        self.starts = np.zeros(windows, dtype=np.int64)
        self.full_drops = np.zeros(windows, dtype=np.int64)
        self.late_drops = np.zeros(windows, dtype=np.int64)
        self.lost = np.zeros(windows, dtype=np.int64)
        self.max_occupancy = 0
        self.start_log = []
        self.beats = np.zeros(windows, dtype=np.int64)
        self.moves = 0
        self.peak_owed = 0
        self.idle_drops = []
        self.idle_clocks = []
        self.closed = 0
        self.jobs = np.zeros(windows, dtype=np.int64)       # E3 jobs handed to dispatch, by window
        self.cancelled = np.zeros(windows, dtype=np.int64)  # jobs cancelled by a close while they waited, by window
        self.held_moves = 0
        self.second_loads = 0   # clocks with load 1 (B)
        self.most_passed = 0    # most cancelled entries that the read pointer passes in one clock
        self.arrivals = []      # (clock, id, center, block, lost) of each clock with job_valid or job_lost
        self.updates = []       # (clock, id, open, center) of each report's E3
        self.overrun = []       # clocks in which dsp_overrun is high
        self.trace = []         # (clock, queue_count, preload_room, open_parity), with trace on
        self.sweep = None

    def trim(self, windows):
        for name in ("starts", "full_drops", "late_drops", "lost", "beats", "jobs", "cancelled"):
            setattr(self, name, getattr(self, name)[:windows])
        return self

    def missed(self, open_count, lanes, window):
        """Jobs of a window that were not started, below 128 x N_LANES."""
        return min(open_count, 128 * lanes) - int(self.starts[window])


class LaneOutput:
    """Result entries of the lanes and ``chan_out``, one clock at a time (rtl/chan_lane.sv, rtl/chan_out.sv).

    step(clock, ...) sees the registered state of the clock and leaves the state after the edge that ends it.
    - A lane owes the jobs that it started and ``chan_out`` has not taken (``owed``); it is full at 5 (ENTRIES).
    - A job started in clock t gives a valid result (``res_valid``) from clock t + 25 on; a lane presents its
      oldest result.
    - ``res_ready`` holds the lane granted in the previous clock; its result enters the FIFO at the edge that ends
      the clock. The FIFO pops at that edge when it holds a word and ``out_ready`` is high.
    - Results are granted in the order of their starts: the grant goes to the lowest lane with a valid result
      among the lanes of the oldest start clock that are not granted yet; the lane taken in the clock is passed
      over; no grant is given when the FIFO holds 4 words after the edge.
    model/test_chan_model.py compares lane_ready, res_valid, res_ready and out_valid with the RTL in every clock
    (bench model/rtl_check/tb_lane_output.sv).
    """

    def __init__(self, lanes, result_clocks=RESULT_CLOCKS):
        self.lanes = lanes
        self.result_clocks = result_clocks
        self.pending = [deque() for _ in range(lanes)]
        self.res_ready = -1
        self.order = deque()        # lanes not yet granted, one set per clock with a start, oldest first
        self.words = deque()
        self.peak_owed = 0

    def owed(self, lane):
        return len(self.pending[lane])

    def full(self, lane):
        return len(self.pending[lane]) >= RESULT_ENTRIES

    def busy(self):
        return self.res_ready >= 0 or bool(self.words) or any(self.pending)

    def res_valid(self, lane, clock):
        pending = self.pending[lane]
        return bool(pending) and pending[0][0] + self.result_clocks <= clock

    def step(self, clock, started, out_ready):
        """Advance one clock; started lists the (lane, job) pairs started in it. Returns the job whose beat left."""
        valid = [self.res_valid(lane, clock) for lane in range(self.lanes)]
        candidates = [lane for lane in range(self.lanes) if valid[lane] and lane != self.res_ready]
        push = self.res_ready >= 0
        if push and not valid[self.res_ready]:
            raise AssertionError(f"clock {clock}: lane {self.res_ready} granted without a valid result")
        left = None
        if self.words and out_ready:
            left = self.words.popleft()
        if push:
            self.words.append(self.pending[self.res_ready].popleft()[1])
        if len(self.words) > OUT_DEPTH:
            raise AssertionError(f"clock {clock}: FIFO holds {len(self.words)} words")
        while self.order and not self.order[0]:
            self.order.popleft()
        if len(self.words) < OUT_DEPTH:
            head = self.order[0] if self.order else set()
            pool = [lane for lane in candidates if lane in head]
            self.res_ready = pool[0] if pool else -1
            if pool:
                head.discard(pool[0])
        else:
            self.res_ready = -1
        if started:
            self.order.append({lane for lane, _ in started})
        for lane, job in started:
            if len(self.pending[lane]) >= RESULT_ENTRIES:
                raise AssertionError(f"clock {clock}: lane {lane} starts with 5 results owed")
            self.pending[lane].append((clock, job))
            self.peak_owed = max(self.peak_owed, len(self.pending[lane]))
        return left


class IdleRuns:
    """Runs of 2 or more consecutive idle clocks of each lane, within the open window, for the idle-lane check."""

    def __init__(self, lanes):
        self.window = 0
        self.since = [None] * lanes
        self.runs = []

    def update(self, clock, next_job, full, free_clock, open_clock, dead_clock):
        """Record the clock: a lane is idle when its register is empty, it is not full and its reads have ended."""
        windows = len(dead_clock)
        while self.window < windows and clock >= dead_clock[self.window]:
            self.window += 1
            self.runs = [run for run in self.runs if run[3] >= self.window - 1]
        window_open = self.window < windows and clock >= open_clock[self.window]
        for lane, job in enumerate(next_job):
            idle = window_open and job is None and not full[lane] and free_clock[lane] <= clock
            if self.since[lane] is not None:
                since, window = self.since[lane]
                if not idle or window != self.window:
                    last = min(clock - 1, dead_clock[window] - 1)
                    if last > since:
                        self.runs.append((lane, since, last, window))
                    self.since[lane] = None
            if idle and self.since[lane] is None:
                self.since[lane] = (clock, self.window)


class Dispatch:
    """``chan_tracker``'s sweep (Sweep) and ``chan_dispatch`` with its job queue, preload and next-job registers,
    the lanes' result entries and ``chan_out`` (LaneOutput), one clock at a time.

    State is registered: decisions in clock c use the state after edge c. The sweep reads ``queue_count``
    (the queue's jobs of both windows), ``preload_room`` and ``open_parity`` as they stand at the start of the clock,
    and its E3 job of clock c reaches dispatch in clock c. A job of window m is live while fewer than 1,018
    positions of spectrum m+1 are emitted; the clock that emits the 1,018th is its dead clock and the next clock
    is the window's flush. In clock c:
    - The next-job registers hold jobs of the current window, which changes after its flush clock.
    - In the flush clock every job of the current window still waiting, in the queue or in a register, is dropped
      (late drop); the preload registers move to the next-job registers of the same lanes, whatever the lanes'
      results, and are emptied; no lane starts and no job moves into a register.
    - In any other clock a lane starts if its register holds a job, its reads have ended (8 clocks since its last
      start), it is not full (5 results owed) and the window is open and live; then jobs move into registers by the
      rules below.
    - The E3 job of clock c goes to the lowest empty preload register if its window's parity is not the current
      one, c is not a flush clock and a preload register is empty; else it enters the queue if the queue held fewer
      than Q jobs at the start of the clock; else it is refused (full drop). It is loaded from clock c + 1 on.
    - The output side takes the clock's starts and the out_ready level.
    Loads, in every clock but the flush, all revisions (rtl/chan_dispatch.sv):
    - Valid and live entries. A queue entry is valid in clock c when no close before clock c cancelled it (the
      registered valid bit). It is live when it is valid, belongs to the current window and the close at E3 in
      clock c (an update with the entry closed, of its id) does not cancel it. A is the first live entry in queue
      order from the read pointer, B the second. One close cancels at most one job of the current window, so when
      it cancels the first valid entry, A is the second valid entry.
    - Empty lanes. In clock c a lane is empty when its next-job register is empty, or when the close at E3 in clock
      c cancels the job in it. A lane that starts in clock c with a job that the close of clock c cancels still
      starts it, and is empty in clock c through the cancel alone.
    - Loads. A goes to the first empty lane of the rule's order (load 0). In a clock whose E3 close cancels the job
      of a next-job register, B also goes to the second empty lane of the order (load 1), when both exist. A loaded
      job takes the base of an open or update at E3 of its id in the same clock.
    - Pointer and count. The search runs on the valid entries. In a clock with a load the read pointer moves past
      the entries taken and the cancelled entries in front of them. In a clock with no load it moves to the first
      valid entry of the current window, past the cancelled entries in front of it, also when the close of the
      clock cancels that entry (a later clock passes it); with no valid entry of the current window it moves past
      all of the current window's entries. The queue count drops by the number of entries passed, and a cancelled
      entry counts toward Q until the pointer passes it. A cancelled entry in front of A holds no load: a clock
      with A and an empty lane loads A.
    So between two rounds a lane's register is loaded in one of the 7 clocks after its start, at one a clock, and
    a close that empties a next-job register gives a second load in its clock.
    Rules (rule), the order of the empty lanes:
    - 'eco', the base and the ECO revision: the empty lanes by index, full or not.
    - 'eco3', the third revision (eco/eco3/1_dispatch.patch; Specification, Work-conserving dispatch): a lane is
      free when it is empty (as above, so also when the close of the clock cancels its job) and not full, and a job
      in the register of a full lane is stuck. The order is the free lanes by index, then the other empty lanes (the
      full ones) by index. While the queue holds no entry of the current window (``current_count`` = 0; jobs of the
      next window may wait behind), the job of the lowest stuck lane moves to the lowest free lane and its old
      register empties (a move, in load 0's place). A load and a move never fall in one clock. With no lane full,
      as with out_ready high, both rules make the same loads.

    Reports (reports, {offer clock: (op, id, arg)}) are offered to the tracker's report port from their clock on and
    accepted in the first clock with ``rpt_ready`` high (Sweep; result.sweep.accepted holds the acceptance clocks).
    They pass the tracker's pipeline and reach dispatch at their E3. At the edge that ends that clock a close takes
    the job of its id out of every next-job and preload register, unless its lane starts it in that clock, and out
    of a register that a move writes in the clock; a queued job of that id stays in the queue, cancelled, and
    counts in the occupancy and in ``current_count`` until the read pointer passes it. 'eco3' moves no stuck job
    while the queue holds a cancelled entry of the current window and no live one (result.held_moves counts the
    clocks with such entries, a stuck job and a free lane): in the clock whose close cancels the last live entry
    of the current window the pointer stops at that entry, and in the next clock it passes it, so each such close
    holds the moves for up to 2 clocks. An open or update replaces the base of each waiting job of its id. Closed
    jobs are counted in result.closed and in result.cancelled of their window, and not as drops;
    result.jobs counts the E3 jobs handed to dispatch of each window, result.second_loads the clocks with a load 1,
    and result.most_passed the most cancelled entries that the read pointer passes in one clock.

    Jobs lost at E3 (two jobs at E3 together, or a late window's) count in result.lost. result.overrun lists the
    clocks in which ``dsp_overrun`` is high (a refused job, a job lost at E3, or a flush with a job of the closing
    window waiting).

    Not modelled: ``ctrl_enable`` low, the reads, the crossbar and the result values. The feed enters only
    through the clocks of the stream positions. The window's rotation is R = (rotation_start + window) mod 512;
    the RTL's is the window number mod 512 (rotation_start 0).

    model/test_chan_model.py compares this model with the RTL: model/rtl_check/tb_sweep.sv (``chan_tracker``,
    ``chan_dispatch``, the lanes and ``chan_out``) lane start by lane start, E3 by E3, report update by update and
    report acceptance by acceptance, and clock by clock for ``rpt_ready``, ``queue_count``, ``preload_room``,
    ``open_parity`` and ``dsp_overrun``, with full and gap feeds, reports and indirect reads; and
    model/rtl_check/tb_dispatch.sv (``chan_dispatch`` of both revisions, given the model's E3 jobs and updates) in
    the same way.

    Idle-lane check, the property that ``chan_dispatch`` of the third revision asserts. In every clock but the
    flush, when a lane is free in the clock and a job waits for it, either a live entry (A) or a stuck job while the
    queue holds no entry of the current window, the register of a free lane takes a job in the clock (a fill). The
    check reads the registers before and after the clock, not the rule's branch. Each clock that breaks it is listed
    in result.idle_clocks as (clock, free lanes, 'head' or 'stuck'); check_idle True raises IdleLaneError at the
    first one, and check_idle None (the default) does so for the 'eco3' rule only. The 'eco' rule breaks it in
    clocks with a stuck job, a free lane and no entry of the current window in the queue, and in clocks whose loads
    go only to full lanes.

    Idle-lane drops (listed, not asserted). A lane is idle in a clock of an open window when it is free and its
    reads have ended. A job dropped at its window's flush is listed in result.idle_drops as (window, id, lane,
    first clock, last clock) when a run of 2 or more consecutive idle clocks of one lane lies within its wait,
    from the clock after its E3 to the last start clock.
    """

    sweep_class = Sweep

    def __init__(self, lanes, lead=SWEEP_LEAD, depth=QUEUE_DEPTH, margin=SWEEP_MARGIN, tracker=None,
                 log_starts=False, rule=RULE_ECO, out_ready=None, check_idle=None, reports=None, reads=None,
                 blocked=None, trace=False, stalls=None):
        if rule not in RULES:
            raise ValueError(f"rule {rule!r} is not one of {RULES}")
        self.lanes = lanes
        self.lead = lead
        self.depth = depth
        self.margin = margin
        self.tracker = tracker if tracker is not None else Tracker()
        self.log_starts = log_starts
        self.rule = rule
        self.out_ready = np.zeros(0, dtype=bool) if out_ready is None else np.asarray(out_ready, dtype=bool)
        self.check_idle = (rule == RULE_ECO3) if check_idle is None else bool(check_idle)
        self.reports = dict(reports) if reports else {}
        self.reads = dict(reads) if reads else {}
        self.blocked = list(blocked) if blocked else []
        self.stalls = list(stalls) if stalls else []
        self.trace = trace
        # Called as observer(clock, current, queue, next_job, full, free_clock) at the start of each clock but the
        # flush, with the registered state (free_clock: the first clock in which each lane's reads have ended).
        self.observer = None
        self.output = None
        self.sweep = None

    def _ready(self, clock):
        return clock >= len(self.out_ready) or bool(self.out_ready[clock])

    def _may_move(self, current_waiting, head_valid):
        """'eco3': a move only while the queue holds no entry of the current window (current_count = 0).
        current_waiting: the queue holds an entry of the current window; head_valid: one of them is live (A)."""
        return not current_waiting

    def run(self, position_clock, windows, rotation_start=0):
        """Serve windows 0..windows-1 with the given position clocks; window 0 reads the discarded spectrum 0.

        The run ends at the dead clock of window windows-1, so that window's late drops are not counted.
        """
        needed = (windows + 1) * FFT_SIZE
        if len(position_clock) < needed:
            raise ValueError("position_clock too short")
        position_clock = np.asarray(position_clock, dtype=np.int64)
        open_clock = [int(position_clock[(m + 1) * FFT_SIZE]) for m in range(windows)]
        dead_clock = [int(position_clock[(m + 1) * FFT_SIZE + LAST_START_COUNT]) for m in range(windows)]
        spec_at = {int(clock): (position % FFT_SIZE, position // FFT_SIZE)
                   for position, clock in enumerate(position_clock[:needed + FFT_SIZE].tolist())}
        flush_parity = {int(position_clock[spectrum * FFT_SIZE + FLUSH_POS]) + 1: spectrum & 1
                        for spectrum in range(windows + 1)}
        result = DispatchResult(windows + 2)
        sweep = self.sweep_class(self.tracker, self.lead, self.margin, self.depth, rotation_start, self.reports,
                                 self.reads, self.blocked, self.stalls)
        self.sweep = sweep
        result.sweep = sweep
        output = LaneOutput(self.lanes)
        self.output = output
        eco3 = self.rule == RULE_ECO3
        idle_runs = IdleRuns(self.lanes)

        queue = deque()
        preload = [None] * self.lanes
        next_job = [None] * self.lanes
        free_clock = [0] * self.lanes
        current = 0
        current_parity = 1
        end_clock = dead_clock[-1]
        first = [int(position_clock[0])] + [clock for clock in self.reports] + [clock - 1 for clock in self.reads]
        first += [clock for clock, _ in self.blocked] + self.stalls
        clock = min(first)
        while clock < end_clock:
            occupancy = len(queue)
            preload_room = sum(job is None for job in preload)
            if self.trace:
                result.trace.append((clock, occupancy, preload_room, current_parity))
            job, lost, update, _ = sweep.clock(clock, spec_at.get(clock), occupancy, preload_room, current_parity)

            full = [output.full(lane) for lane in range(self.lanes)]
            idle_runs.update(clock, next_job, full, free_clock, open_clock, dead_clock)
            while current < windows and clock > dead_clock[current] + 1:
                current += 1
            flush = current < windows and clock == dead_clock[current] + 1

            started = []
            overrun = False
            if flush:
                dropped = [job for job in next_job if job is not None]
                dropped += [job for job in queue if job.window <= current and not job.closed]
                queue = deque(job for job in queue if job.window > current)
                next_job = preload
                preload = [None] * self.lanes
                for dropped_job in dropped:
                    result.late_drops[dropped_job.window] += 1
                overrun = bool(dropped)
                self._check_drops(dropped, idle_runs, dead_clock, result)
            else:
                # Stuck: a register job of a full lane
                stuck = [lane for lane in range(self.lanes) if full[lane] and next_job[lane] is not None]
                if self.observer is not None:
                    self.observer(clock, current, tuple(queue), tuple(next_job), tuple(full), tuple(free_clock))
                held = list(next_job)
                for lane in range(self.lanes):
                    waiting = next_job[lane]
                    if (waiting is None or free_clock[lane] > clock or full[lane]
                            or not open_clock[waiting.window] <= clock < dead_clock[waiting.window]):
                        continue
                    result.starts[waiting.window] += 1
                    if self.log_starts:
                        result.start_log.append((clock, lane, waiting.copy()))
                    next_job[lane] = None
                    free_clock[lane] = clock + LANE_CLOCKS
                    started.append((lane, waiting))

                # The valid entries of the current window, as registered at the start of the clock: the read
                # pointer's search runs on them, before the close at this clock's E3 cancels a queued job
                valid = [index for index, queued in enumerate(queue) if queued.window <= current and not queued.closed]
                # The close at this clock's E3 cancels its queued jobs now, so that they are not live
                cancel_id = None if update is None or update[1] else update[0]
                if cancel_id is not None:
                    for queued in queue:
                        if queued.burst_id == cancel_id and not queued.closed:
                            self._cancel(queued, result)
                # Lanes whose register job the close cancels, also a lane that starts it in this clock
                cancelled = [lane for lane in range(self.lanes)
                             if held[lane] is not None and held[lane].burst_id == cancel_id]
                empty = sorted(set(lane for lane in range(self.lanes) if held[lane] is None) | set(cancelled))
                free = [lane for lane in empty if not full[lane]]
                if eco3:
                    order = free + [lane for lane in empty if lane not in free]
                else:
                    order = empty

                # The queue holds the current window's jobs ahead of the next window's, so current_count != 0
                # exactly when its first entry belongs to the current window; a cancelled entry counts until the
                # read pointer passes it. A and B are the first two live entries.
                current_waiting = bool(queue) and queue[0].window <= current
                live = []
                for index, queued in enumerate(queue):
                    if queued.window > current or len(live) == 2:
                        break
                    if not queued.closed:
                        live.append(index)
                load = bool(live) and bool(order)
                load_second = load and bool(cancelled) and len(live) == 2 and len(order) >= 2
                if load_second:
                    passed = live[1] + 1
                elif load:
                    passed = live[0] + 1
                elif valid:
                    # No load: to the first valid entry, also when this clock's close cancels it
                    passed = valid[0]
                else:
                    passed = sum(1 for queued in queue if queued.window <= current)
                taken = [queue[index] for index in live[:load + load_second]]
                result.second_loads += load_second
                result.most_passed = max(result.most_passed, passed - len(taken))
                for _ in range(passed):
                    queue.popleft()
                for lane, loaded in zip(order, taken):
                    if next_job[lane] is not None:
                        self._cancel(next_job[lane], result)
                    next_job[lane] = loaded
                if current_waiting and not live and stuck and free:
                    result.held_moves += 1
                if eco3 and self._may_move(current_waiting, bool(live)) and stuck and free:
                    next_job[free[0]] = next_job[stuck[0]]
                    next_job[stuck[0]] = None
                    result.moves += 1

                waiting = "head" if live else ("stuck" if stuck and not current_waiting else None)
                if free and waiting and all(next_job[lane] is None or next_job[lane] is held[lane] for lane in free):
                    result.idle_clocks.append((clock, tuple(free), waiting))
                    if self.check_idle:
                        raise IdleLaneError(f"clock {clock}: lanes {free} free, a {waiting} job waits, and no "
                                            f"register fills ({self.rule} rule)")

            if job is not None or lost:
                center = None if job is None else (job.base + 4) % FFT_SIZE
                block = None if job is None else job.block
                result.arrivals.append((clock, None if job is None else job.burst_id, center, block, lost))
            if lost:
                result.lost[sweep.e3_window] += lost
                overrun = True
            if job is not None:
                result.jobs[job.window] += 1
                job.arrival = clock
                result.max_occupancy = max(result.max_occupancy, occupancy)
                job_next = (job.window & 1) != current_parity
                if flush and not job_next:
                    raise AssertionError(f"clock {clock}: a job of the closing window {job.window} at the flush")
                if job_next and not flush and None in preload:
                    preload[preload.index(None)] = job
                elif occupancy < self.depth:
                    queue.append(job)
                else:
                    result.full_drops[job.window] += 1
                    overrun = True

            if update is not None:
                burst_id, is_open, center, _ = update
                result.updates.append((clock, burst_id, is_open, center))
                if is_open:
                    self._rebase(burst_id, base_bin(center), queue, next_job, preload)
                else:
                    self._close(burst_id, queue, next_job, preload, result)

            left = output.step(clock, started, self._ready(clock))
            if left is not None:
                result.beats[left.window] += 1
            if overrun:
                result.overrun.append(clock + 1)
            if clock in flush_parity:
                current_parity = flush_parity[clock]
            clock += 1
        result.peak_owed = output.peak_owed
        return result.trim(windows)

    @staticmethod
    def _cancel(job, result):
        """A waiting job that a close cancels: counted in result.closed and in result.cancelled of its window."""
        job.closed = True
        result.closed += 1
        result.cancelled[job.window] += 1

    @staticmethod
    def _close(burst_id, queue, next_job, preload, result):
        """A close report at the edge that ends the clock: registers empty, queued jobs are cancelled."""
        for registers in (next_job, preload):
            for lane, job in enumerate(registers):
                if job is not None and job.burst_id == burst_id:
                    registers[lane] = None
                    Dispatch._cancel(job, result)
        for job in queue:
            if job.burst_id == burst_id and not job.closed:
                Dispatch._cancel(job, result)

    @staticmethod
    def _rebase(burst_id, base, queue, next_job, preload):
        """An open or update report: each waiting job of its id takes the new base."""
        for job in list(next_job) + list(preload) + list(queue):
            if job is not None and job.burst_id == burst_id and not job.closed:
                job.base = base

    def _check_drops(self, dropped, idle_runs, dead_clock, result):
        """List each dropped job whose wait holds 2 or more idle clocks of one lane (not asserted)."""
        for job in dropped:
            first = job.arrival + 1
            last = dead_clock[job.window] - 1
            for lane, since, until, window in idle_runs.runs:
                if window == job.window and min(until, last) - max(since, first) >= 1:
                    result.idle_drops.append((job.window, job.burst_id, lane, since, until))
                    break
