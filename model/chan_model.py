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


class IdleLaneError(AssertionError):
    """A clock outside the flush with a free lane and a waiting job (a valid queue head of the open window, or a
    stuck job while the queue holds no job of the open window) that gives no fill."""


class DispatchResult:
    def __init__(self, windows):
        self.starts = np.zeros(windows, dtype=np.int64)
        self.full_drops = np.zeros(windows, dtype=np.int64)
        self.late_drops = np.zeros(windows, dtype=np.int64)
        self.max_occupancy = 0
        self.start_log = []
        # Output side, filled only when Dispatch models it
        self.beats = np.zeros(windows, dtype=np.int64)
        self.moves = 0
        self.peak_owed = 0
        self.idle_drops = []
        self.idle_clocks = []
        self.closed = 0
        self.held_moves = 0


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
    """Sweep, job queue, next-job registers and lanes, one clock at a time.

    State is registered: decisions in clock c use the state after edge c.
    A job reaches E3 job_delay clocks after its sweep step's position is emitted.
    A job of window m is live while fewer than 1,018 positions of spectrum m+1 are emitted; the clock that emits
    the 1,018th is its dead clock.

    With out_ready None (the sizing model of model/size_queue.py), in clock c, in this order:
    - dead jobs leave the queue head and the next-job registers;
    - a lane starts if its last start is 8 clocks or more back, its next-job register holds a job of the open
      window, and that job is live;
    - the queue head moves to the lowest lane whose register was empty (or dead) at the start of the clock;
    - the job from the tracker's E3 in clock c enters the queue if the queue held fewer than Q jobs at the start
      of the clock.
    This model has no preload registers and no output side: a job of the next window moves from the queue to an
    empty next-job register once no job of the open window is ahead of it, and no lane is ever full, so both
    rules act the same.

    With out_ready given (one level per clock; clocks past its end are high), run models ``chan_dispatch`` with
    its preload registers and flush, the lanes' result entries and ``chan_out`` (LaneOutput). In clock c:
    - The next-job registers hold jobs of the current window, which changes after its flush clock (the clock
      after its dead clock).
    - In the flush clock every job of the current window still waiting, in the queue or in a register, is
      dropped (late drop); the preload registers move to the next-job registers of the same lanes, whatever the
      lanes' results, and are emptied; no lane starts and no job moves into a register.
    - In any other clock a lane starts if its register holds a job, its reads have ended (8 clocks since its
      last start), it is not full (5 results owed) and the window is open and live; then one job moves into a
      register by the rule below.
    - The E3 job of clock c goes to the lowest empty preload register if it belongs to the next window, c is not
      a flush clock and a preload register is empty; else it enters the queue if the queue held fewer than Q
      jobs at the start of the clock; else it is refused (full drop).
    - The output side takes the clock's starts and the out_ready level.
    Rules (rule), used with out_ready given:
    - 'eco', the base and the ECO revision: the queue head, if it belongs to the current window, moves to the
      lowest lane whose register is empty, full or not.
    - 'eco3', the third revision (eco/eco3/1_dispatch.patch; Specification, Work-conserving dispatch): a lane is
      free when its register is empty and it is not full, and a job in the register of a full lane is stuck.
      While the queue holds a job of the current window (``current_count`` != 0) and some register is empty,
      the queue head moves to the lowest free lane, or with no free lane to the lowest empty one, where it is
      stuck (a load). While the queue holds no job of the current window (``current_count`` = 0; jobs of the
      next window may wait behind), the job of the lowest stuck lane moves to the lowest free lane and its old
      register empties (a move). A load and a move never fall in one clock.
    The queue pops as in the ECO revision: a load pops the head, and a cancelled head of the current window
    (close reports, below) pops in a clock of its own, with no load and no move. With no lane full, as with
    out_ready high, both rules make the same moves.
    model/test_chan_model.py runs this against ``chan_dispatch``, ``chan_lane`` and ``chan_out`` of both
    revisions (bench model/rtl_check/tb_dispatch.sv, with the RTL's assertions on) and requires the same start
    clock, lane and id for every job, without close reports and with them (random ones, and ones aimed at
    clocks with a cancelled head, a stuck job and a free lane). That comparison runs at a full feed only.
    With gaps in the feed the model takes the flush clock as the dead clock + 1 and the open window as the
    clocks from position 0 of spectrum m+1 to the dead clock, as ``chan_dispatch`` derives them from
    ``spec_valid`` and ``spec_pos``, but no gap feed is run against the RTL.

    Close reports (closes, with out_ready given): {clock: id}, a close of that id at ``chan_dispatch``'s update
    port in that clock (``upd_valid`` = 1, ``upd_open`` = 0). At the edge that ends the clock the job of that id
    leaves every next-job and preload register, unless its lane starts it in that clock; a job that a load or a
    move writes in that clock leaves the register it is written to; a queued job of that id stays in the queue,
    cancelled, and counts in the occupancy and in ``current_count`` until it reaches the head. A cancelled head
    of the current window pops in a clock with no load and no move; so 'eco3' moves no stuck job while the
    queue holds a cancelled job of the current window (result.held_moves counts the clocks with a cancelled
    head, a stuck job and a free lane). Jobs of that id whose E3 falls after the close are not yielded, as the
    tracker's closed entry yields none; a job of that id at E3 in the clock of the close is refused (ValueError),
    as ``chan_dispatch`` asserts. Closed jobs are counted in result.closed and not as drops.

    Not modelled: updates and opens during a run, ``ctrl_enable`` low, ``dsp_overrun``, the reads, the crossbar
    and the result values. The feed enters only through the clocks of the stream positions.

    Idle-lane check (out_ready given), the property that ``chan_dispatch`` of the third revision asserts. In
    every clock but the flush, when a lane is free at the start of the clock and a job waits for it, either a
    queue head of the current window or a stuck job while the queue holds no job of the current window, some
    register that was empty at the start of the clock holds a job after the clock (a fill). The check reads the
    registers before and after the clock, not the rule's branch. Each clock that breaks it is listed in
    result.idle_clocks as (clock, free lanes, 'head' or 'stuck'); check_idle True raises IdleLaneError at the
    first one, and check_idle None (the default) does so for the 'eco3' rule only. The 'eco' rule breaks it in
    clocks with a stuck job, a free lane and no job of the current window in the queue.

    Idle-lane drops (listed, not asserted). A lane is idle in a clock of an open window when it is free and its
    reads have ended. A job dropped at its window's flush is listed in result.idle_drops as (window, id, lane,
    first clock, last clock) when a run of 2 or more consecutive idle clocks of one lane lies within its wait,
    from the clock after its E3 to the last start clock.
    """

    def __init__(self, lanes, lead, depth, job_delay=4, tracker=None, log_starts=False, rule=RULE_ECO,
                 out_ready=None, check_idle=None, closes=None):
        if rule not in RULES:
            raise ValueError(f"rule {rule!r} is not one of {RULES}")
        self.lanes = lanes
        self.lead = lead
        self.depth = depth
        self.job_delay = job_delay
        self.tracker = tracker if tracker is not None else Tracker()
        self.log_starts = log_starts
        self.rule = rule
        self.out_ready = None if out_ready is None else np.asarray(out_ready, dtype=bool)
        self.check_idle = (rule == RULE_ECO3) if check_idle is None else bool(check_idle)
        self.closes = dict(closes) if closes else {}
        # Called as observer(clock, current, queue, next_job, full, free_clock) at the start of each clock but the
        # flush, with the registered state (free_clock: the first clock in which each lane's reads have ended).
        self.observer = None
        if self.closes and self.out_ready is None:
            raise ValueError("closes need out_ready")
        self.output = None

    def run(self, position_clock, windows, rotation_start=0):
        """Serve windows 1..windows-1 (window 0 is discarded) with the given position clocks.

        No report arrives during the run, so only entries open at its start are visited.
        The run ends at the dead clock of window windows-1, so that window's late drops are not counted.
        """
        needed = (windows + 1) * FFT_SIZE
        if len(position_clock) < needed:
            raise ValueError("position_clock too short")
        open_clock = [int(position_clock[(m + 1) * FFT_SIZE]) for m in range(windows)]
        dead_clock = [int(position_clock[(m + 1) * FFT_SIZE + LAST_START_COUNT]) for m in range(windows)]
        result = DispatchResult(windows)

        arrivals = {}
        first_step = FFT_SIZE - self.lead
        for position in range(first_step, windows * FFT_SIZE - self.lead + FFT_SIZE):
            count = position + self.lead
            window = count // FFT_SIZE - 1
            step = count % FFT_SIZE
            if window >= windows:
                break
            burst_id = sweep_id(step, sweep_rotation(rotation_start + window))
            if self.tracker.entries[burst_id] >> 31:
                arrivals[int(position_clock[position]) + self.job_delay] = (burst_id, window)

        if self.out_ready is not None:
            if self.closes:
                arrivals = self._closed_arrivals(arrivals)
            return self._run_output(arrivals, open_clock, dead_clock, windows, result)

        queue = deque()
        next_job = [None] * self.lanes
        free_clock = [0] * self.lanes
        arrival_clocks = sorted(arrivals)
        arrival_index = 0
        end_clock = dead_clock[-1]
        clock = arrival_clocks[0] if arrival_clocks else end_clock
        while clock < end_clock:
            occupancy = len(queue)

            while queue and clock >= dead_clock[queue[0].window]:
                result.late_drops[queue.popleft().window] += 1
            empty = []
            for lane in range(self.lanes):
                job = next_job[lane]
                if job is not None and clock >= dead_clock[job.window]:
                    result.late_drops[job.window] += 1
                    next_job[lane] = job = None
                if job is None:
                    empty.append(lane)

            for lane in range(self.lanes):
                job = next_job[lane]
                if job is None or free_clock[lane] > clock or clock < open_clock[job.window]:
                    continue
                result.starts[job.window] += 1
                if self.log_starts:
                    result.start_log.append((clock, lane, job))
                next_job[lane] = None
                free_clock[lane] = clock + LANE_CLOCKS

            if queue and empty:
                next_job[empty[0]] = queue.popleft()

            if arrival_index < len(arrival_clocks) and arrival_clocks[arrival_index] == clock:
                burst_id, window = arrivals[clock]
                arrival_index += 1
                job = self.tracker.visit(burst_id, window)
                if job is not None and window >= 1:
                    result.max_occupancy = max(result.max_occupancy, occupancy)
                    if occupancy < self.depth:
                        queue.append(job)
                    else:
                        result.full_drops[window] += 1

            clock += 1
            idle = not queue and all(job is None for job in next_job)
            if idle and arrival_index < len(arrival_clocks):
                clock = max(clock, arrival_clocks[arrival_index])
            elif idle:
                clock = end_clock
        return result

    def _closed_arrivals(self, arrivals):
        """The arrivals less the jobs whose E3 falls after a close of their id."""
        closed_at = {}
        for clock, burst_id in sorted(self.closes.items()):
            closed_at.setdefault(burst_id, clock)
        kept = {}
        for clock, (burst_id, window) in arrivals.items():
            if self.closes.get(clock) == burst_id:
                raise ValueError(f"clock {clock}: a job and a close of id {burst_id} in one clock")
            if burst_id in closed_at and clock > closed_at[burst_id]:
                continue
            kept[clock] = (burst_id, window)
        return kept

    def _may_move(self, current_waiting, head_valid):
        """'eco3': a move only while the queue holds no job of the current window (current_count = 0)."""
        return not current_waiting

    def _ready(self, clock):
        return clock >= len(self.out_ready) or bool(self.out_ready[clock])

    def _run_output(self, arrivals, open_clock, dead_clock, windows, result):
        """The clock loop with preload registers, flush and output side (out_ready given)."""
        output = LaneOutput(self.lanes)
        self.output = output
        eco3 = self.rule == RULE_ECO3
        idle_runs = IdleRuns(self.lanes)

        queue = deque()
        preload = [None] * self.lanes
        next_job = [None] * self.lanes
        free_clock = [0] * self.lanes
        current = 0
        arrival_clocks = sorted(arrivals)
        arrival_index = 0
        end_clock = dead_clock[-1]
        clock = arrival_clocks[0] if arrival_clocks else end_clock
        while clock < end_clock:
            occupancy = len(queue)
            full = [output.full(lane) for lane in range(self.lanes)]
            idle_runs.update(clock, next_job, full, free_clock, open_clock, dead_clock)

            while current < windows and clock > dead_clock[current] + 1:
                current += 1
            flush = current < windows and clock == dead_clock[current] + 1

            started = []
            if flush:
                dropped = [job for job in next_job if job is not None]
                dropped += [job for job in queue if job.window <= current and not job.closed]
                queue = deque(job for job in queue if job.window > current)
                next_job = preload
                preload = [None] * self.lanes
                for job in dropped:
                    result.late_drops[job.window] += 1
                self._check_drops(dropped, idle_runs, dead_clock, result)
            else:
                empty = [lane for lane in range(self.lanes) if next_job[lane] is None]
                free = [lane for lane in empty if not full[lane]]
                stuck = [lane for lane in range(self.lanes) if full[lane] and next_job[lane] is not None]
                if self.observer is not None:
                    self.observer(clock, current, tuple(queue), tuple(next_job), tuple(full), tuple(free_clock))
                for lane in range(self.lanes):
                    job = next_job[lane]
                    if (job is None or free_clock[lane] > clock or full[lane]
                            or not open_clock[job.window] <= clock < dead_clock[job.window]):
                        continue
                    result.starts[job.window] += 1
                    if self.log_starts:
                        result.start_log.append((clock, lane, job))
                    next_job[lane] = None
                    free_clock[lane] = clock + LANE_CLOCKS
                    started.append((lane, job))

                # The queue holds the current window's jobs ahead of the next window's, so current_count != 0
                # exactly when its head belongs to the current window; a cancelled head counts until it pops.
                current_waiting = bool(queue) and queue[0].window <= current
                head_valid = current_waiting and not queue[0].closed
                if current_waiting and not head_valid:
                    queue.popleft()
                    if stuck and free:
                        result.held_moves += 1
                elif head_valid and empty:
                    next_job[(free or empty)[0] if eco3 else empty[0]] = queue.popleft()
                if eco3 and self._may_move(current_waiting, head_valid) and stuck and free:
                    next_job[free[0]] = next_job[stuck[0]]
                    next_job[stuck[0]] = None
                    result.moves += 1

                waiting = "head" if head_valid else ("stuck" if stuck and not current_waiting else None)
                if free and waiting and all(next_job[lane] is None for lane in empty):
                    result.idle_clocks.append((clock, tuple(free), waiting))
                    if self.check_idle:
                        raise IdleLaneError(f"clock {clock}: lanes {free} free, a {waiting} job waits, and no "
                                            f"register fills ({self.rule} rule)")

            if arrival_index < len(arrival_clocks) and arrival_clocks[arrival_index] == clock:
                burst_id, window = arrivals[clock]
                arrival_index += 1
                job = self.tracker.visit(burst_id, window)
                if job is not None and window >= 1:
                    job.arrival = clock
                    result.max_occupancy = max(result.max_occupancy, occupancy)
                    if window > current and not flush and None in preload:
                        preload[preload.index(None)] = job
                    elif occupancy < self.depth:
                        queue.append(job)
                    else:
                        result.full_drops[window] += 1

            closed_id = self.closes.get(clock)
            if closed_id is not None:
                self._close(closed_id, queue, next_job, preload, result)

            left = output.step(clock, started, self._ready(clock))
            if left is not None:
                result.beats[left.window] += 1

            clock += 1
            idle = (not queue and all(job is None for job in next_job) and all(job is None for job in preload)
                    and not output.busy())
            if idle and arrival_index < len(arrival_clocks):
                clock = max(clock, arrival_clocks[arrival_index])
            elif idle:
                clock = end_clock
        result.peak_owed = output.peak_owed
        return result

    @staticmethod
    def _close(burst_id, queue, next_job, preload, result):
        """A close report at the edge that ends the clock: registers empty, queued jobs are cancelled."""
        for registers in (next_job, preload):
            for lane, job in enumerate(registers):
                if job is not None and job.burst_id == burst_id:
                    registers[lane] = None
                    result.closed += 1
        for job in queue:
            if job.burst_id == burst_id and not job.closed:
                job.closed = True
                result.closed += 1

    def _check_drops(self, dropped, idle_runs, dead_clock, result):
        """List each dropped job whose wait holds 2 or more idle clocks of one lane (not asserted)."""
        for job in dropped:
            first = job.arrival + 1
            last = dead_clock[job.window] - 1
            for lane, since, until, window in idle_runs.runs:
                if window == job.window and min(until, last) - max(since, first) >= 1:
                    result.idle_drops.append((job.window, job.burst_id, lane, since, until))
                    break


def dispatch_counts(open_masks, lanes, lead, depth, job_delay, rotation_start, position_clock, windows):
    """Window starts of many independent runs on one feed, with jobs counted by window only.

    The rules are those of Dispatch.run, and window 0 is discarded.
    open_masks is (runs, 1024); lanes, lead, depth, job_delay and rotation_start are per run.
    Returns starts and full_drops, (runs, windows), and per run the largest queue occupancy
    that an arriving job met.
    """
    position_clock = np.asarray(position_clock, dtype=np.int64)
    open_masks = np.asarray(open_masks, dtype=bool)
    runs = open_masks.shape[0]
    lanes = np.broadcast_to(np.asarray(lanes), (runs,))
    lead = np.broadcast_to(np.asarray(lead), (runs,))
    depth = np.broadcast_to(np.asarray(depth), (runs,))
    job_delay = np.broadcast_to(np.asarray(job_delay), (runs,))
    rotation_start = np.broadcast_to(np.asarray(rotation_start), (runs,))
    max_lanes = int(lanes.max())
    if len(position_clock) < (windows + 1) * FFT_SIZE:
        raise ValueError("position_clock too short")

    window_index = np.arange(windows)
    open_clock = position_clock[(window_index + 1) * FFT_SIZE]
    dead_clock = position_clock[(window_index + 1) * FFT_SIZE + LAST_START_COUNT]
    clocks = int(dead_clock[-1]) + 1
    position_at = np.full(clocks, -1, dtype=np.int64)
    usable = position_clock < clocks
    position_at[position_clock[usable]] = np.nonzero(usable)[0]
    lane_valid = np.arange(max_lanes)[None, :] < lanes[:, None]
    run_index = np.arange(runs)

    queue = np.zeros((runs, windows + 2), dtype=np.int64)
    occupancy = np.zeros(runs, dtype=np.int64)
    next_job = np.full((runs, max_lanes), windows, dtype=np.int64)
    free_clock = np.zeros((runs, max_lanes), dtype=np.int64)
    starts = np.zeros((runs, windows + 1), dtype=np.int64)
    full_drops = np.zeros((runs, windows + 1), dtype=np.int64)
    peak = np.zeros(runs, dtype=np.int64)
    live_from = 0
    opened = -1

    for clock in range(clocks):
        occupancy_start = occupancy.copy()

        while live_from < windows and clock >= dead_clock[live_from]:
            occupancy -= queue[:, live_from]
            queue[:, live_from] = 0
            live_from += 1
        while opened + 1 < windows and clock >= open_clock[opened + 1]:
            opened += 1
        next_job[next_job < live_from] = windows
        empty = (next_job == windows) & lane_valid

        start = (next_job <= opened) & (free_clock <= clock)
        if start.any():
            starts[:, opened] += start.sum(axis=1)
            next_job[start] = windows
            free_clock[start] = clock + LANE_CLOCKS

        move = empty.any(axis=1) & (occupancy > 0)
        if move.any():
            rows = run_index[move]
            lane = np.argmax(empty[move], axis=1)
            head = np.where(queue[rows, live_from] > 0, live_from, live_from + 1)
            next_job[rows, lane] = head
            queue[rows, head] -= 1
            occupancy[rows] -= 1

        source = clock - job_delay
        position = np.where(source >= 0, position_at[np.maximum(source, 0)], -1)
        count = position + lead
        window = count // FFT_SIZE - 1
        step = count % FFT_SIZE
        arrive = (position >= 0) & (window >= 1) & (window < windows)
        if arrive.any():
            rotation = (rotation_start + window) % HALF_SIZE
            half = (SWEEP_STRIDE * (step >> 1) + rotation) % HALF_SIZE
            burst_id = (half << 1) | (step & 1)
            arrive &= open_masks[run_index, burst_id]
            peak = np.where(arrive, np.maximum(peak, occupancy_start), peak)
            accept = arrive & (occupancy_start < depth)
            queue[run_index[accept], window[accept]] += 1
            occupancy[accept] += 1
            refuse = arrive & ~accept
            full_drops[run_index[refuse], window[refuse]] += 1
    return starts[:, :windows], full_drops[:, :windows], peak
