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
    __slots__ = ("burst_id", "base", "parity", "block", "window")

    def __init__(self, burst_id, base, window):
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
class DispatchResult:
    def __init__(self, windows):
        self.starts = np.zeros(windows, dtype=np.int64)
        self.full_drops = np.zeros(windows, dtype=np.int64)
        self.late_drops = np.zeros(windows, dtype=np.int64)
        self.max_occupancy = 0
        self.start_log = []


class Dispatch:
    """Sweep, job queue, next-job registers and lanes, one clock at a time.

    State is registered: decisions in clock c use the state after edge c.
    A job of window m is live while fewer than 1,018 positions of spectrum m+1 are emitted.
    In clock c, in this order:
    - dead jobs leave the queue head and the next-job registers;
    - a lane starts if it is free, its next-job register holds a job of the open window, and that job is live;
    - the queue head moves to the lowest lane whose register was empty (or dead) at the start of the clock;
    - the job from the tracker's E3 in clock c enters the queue if the queue held fewer than Q jobs at the start of the clock.
    A job reaches E3 job_delay clocks after its sweep step's position is emitted.
    """

    def __init__(self, lanes, lead, depth, job_delay=4, tracker=None, log_starts=False):
        self.lanes = lanes
        self.lead = lead
        self.depth = depth
        self.job_delay = job_delay
        self.tracker = tracker if tracker is not None else Tracker()
        self.log_starts = log_starts

    def run(self, position_clock, windows, rotation_start=0):
        """Serve windows 1..windows-1 (window 0 is discarded) with the given position clocks.

        No report arrives during the run, so only entries open at its start are visited.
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
