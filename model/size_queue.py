import argparse
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chan_model as model

LANE_COUNTS = tuple(range(2, 8))
JOB_DELAYS = tuple(range(2, 9))
NOMINAL_DELAY = 4
WINDOWS = 10
ROTATION_STARTS = tuple(range(0, model.HALF_SIZE, 8))
GAP_ROTATION_STARTS = tuple(range(0, model.HALF_SIZE, 32))
GAP_SEEDS = (1, 2)
RANDOM_SEEDS = tuple(range(1, 17))
UNBOUNDED = 1 << 20
PROCESSES = 4

# Chosen sizing for the RTL (SWEEP_LEAD, QUEUE_DEPTH)
SWEEP_LEAD = 47
QUEUE_DEPTH = 52


def id_mask(ids):
    mask = np.zeros(model.BURSTS, dtype=bool)
    mask[list(ids)] = True
    return mask


def sizing_cases(random_seeds=RANDOM_SEEDS):
    """(name, open mask) of every full-feed case."""
    cases = [("contiguous 768", id_mask(range(768)))]
    for seed in random_seeds:
        rng = np.random.default_rng(seed)
        cases.append((f"random 768 seed {seed}", id_mask(rng.choice(model.BURSTS, 768, replace=False))))
    cases.append(("strided 768", (np.arange(model.BURSTS) & 7) < 6))
    cases.append(("all 1024", np.ones(model.BURSTS, dtype=bool)))
    for first in (0, 3, 509, 1016):
        cases.append((f"adjacent 8 from {first}", id_mask(range(first, first + 8))))
    for burst_id in (0, 1, 777, 1023):
        cases.append((f"lone {burst_id}", id_mask([burst_id])))
    return cases


def gap_cases():
    rng = np.random.default_rng(1)
    return [
        ("gaps, contiguous 768", id_mask(range(768))),
        ("gaps, random 768", id_mask(rng.choice(model.BURSTS, 768, replace=False))),
        ("gaps, strided 768", (np.arange(model.BURSTS) & 7) < 6),
    ]


def expected_starts(open_count, lanes):
    return min(open_count, 128 * lanes)


def _dispatch_chunk(arguments):
    return model.dispatch_counts(*arguments)


def dispatch_batch(masks, lanes, lead, depth, delay, rotation, position_clock, processes=PROCESSES):
    """dispatch_counts split over worker processes."""
    runs = len(masks)
    columns = [np.broadcast_to(np.asarray(value), (runs,)) for value in (lanes, lead, depth, delay, rotation)]
    chunks = max(1, min(processes, runs // 256))
    bounds = np.linspace(0, runs, chunks + 1).astype(int)
    jobs = []
    for low, high in zip(bounds[:-1], bounds[1:]):
        jobs.append((masks[low:high],) + tuple(column[low:high] for column in columns) + (position_clock, WINDOWS))
    if chunks == 1:
        parts = [_dispatch_chunk(jobs[0])]
    else:
        with Pool(chunks) as pool:
            parts = pool.map(_dispatch_chunk, jobs)
    return tuple(np.concatenate([part[index] for part in parts]) for index in range(3))


class Outcome:
    """Per (configuration, case): whether every counted window met its target, and the figures."""

    def __init__(self):
        self.passed = {}
        self.low = {}
        self.high = {}
        self.peak = {}
        self.refused = {}


def run_configurations(configurations, cases, rotations, position_clock, gaps=False, processes=PROCESSES):
    """configurations: list of (lanes, lead, depth, delay). Every case runs at every rotation start."""
    rows = []
    for configuration in configurations:
        for case_index in range(len(cases)):
            for rotation in rotations:
                rows.append((configuration, case_index, rotation))
    masks = np.array([cases[row[1]][1] for row in rows])
    lanes = np.array([row[0][0] for row in rows])
    lead = np.array([row[0][1] for row in rows])
    depth = np.array([row[0][2] for row in rows])
    delay = np.array([row[0][3] for row in rows])
    rotation = np.array([row[2] for row in rows])
    starts, refused, peak = dispatch_batch(masks, lanes, lead, depth, delay, rotation, position_clock, processes)

    outcome = Outcome()
    for index, (configuration, case_index, _) in enumerate(rows):
        key = (configuration, cases[case_index][0])
        open_count = int(cases[case_index][1].sum())
        target = expected_starts(open_count, configuration[0])
        counted = starts[index, 1:]
        if gaps and target < open_count:
            met = bool((counted >= target).all())
        else:
            met = bool((counted == target).all())
        outcome.passed[key] = outcome.passed.get(key, True) and met
        outcome.low[key] = min(outcome.low.get(key, 1 << 30), int(counted.min()))
        outcome.high[key] = max(outcome.high.get(key, 0), int(counted.max()))
        outcome.peak[key] = max(outcome.peak.get(key, 0), int(peak[index]))
        outcome.refused[key] = outcome.refused.get(key, 0) + int(refused[index, 1:].sum())
    return outcome


def all_passed(outcome, configuration, cases):
    return all(outcome.passed[(configuration, name)] for name, _ in cases)


def full_feed():
    return model.full_feed_positions(WINDOWS + 1)


def gap_feed(seed):
    return model.gap_feed_positions(WINDOWS + 1, np.random.default_rng(seed))


def smallest_leads(cases, processes=PROCESSES):
    """Smallest effective lead (job delay 0, unbounded queue) per lane count."""
    low = {lanes: 0 for lanes in LANE_COUNTS}
    high = {lanes: 256 for lanes in LANE_COUNTS}
    feed = full_feed()
    while any(high[lanes] - low[lanes] > 1 for lanes in LANE_COUNTS):
        probes = {lanes: (low[lanes] + high[lanes]) // 2 for lanes in LANE_COUNTS if high[lanes] - low[lanes] > 1}
        configurations = [(lanes, lead, UNBOUNDED, 0) for lanes, lead in probes.items()]
        outcome = run_configurations(configurations, cases, ROTATION_STARTS, feed, processes=processes)
        for configuration in configurations:
            lanes, lead = configuration[0], configuration[1]
            if all_passed(outcome, configuration, cases):
                high[lanes] = lead
            else:
                low[lanes] = lead
    return high


def smallest_depths(lead, cases, delays, processes=PROCESSES):
    """Smallest queue depth per lane count at this lead, over every job delay."""
    feed = full_feed()
    low = {lanes: 0 for lanes in LANE_COUNTS}
    high = {lanes: 1024 for lanes in LANE_COUNTS}
    while any(high[lanes] - low[lanes] > 1 for lanes in LANE_COUNTS):
        probes = {lanes: (low[lanes] + high[lanes]) // 2 for lanes in LANE_COUNTS if high[lanes] - low[lanes] > 1}
        configurations = [(lanes, lead, depth, delay) for lanes, depth in probes.items() for delay in delays]
        outcome = run_configurations(configurations, cases, ROTATION_STARTS, feed, processes=processes)
        for lanes, depth in probes.items():
            if all(all_passed(outcome, (lanes, lead, depth, delay), cases) for delay in delays):
                high[lanes] = depth
            else:
                low[lanes] = depth
    return high


def check_sizing(lead, depth, lane_counts=LANE_COUNTS, delays=(NOMINAL_DELAY,), random_seeds=RANDOM_SEEDS,
                 rotations=ROTATION_STARTS, gap_seeds=GAP_SEEDS, processes=PROCESSES):
    """Outcomes of every full-feed and gap case for the given sizing."""
    cases = sizing_cases(random_seeds)
    configurations = [(lanes, lead, depth, delay) for lanes in lane_counts for delay in delays]
    full = run_configurations(configurations, cases, rotations, full_feed(), processes=processes)
    gaps = [run_configurations(configurations, gap_cases(), GAP_ROTATION_STARTS, gap_feed(seed), gaps=True,
                               processes=processes) for seed in gap_seeds]
    return configurations, cases, full, gaps


def sizing_failures(lead, depth, gap_seeds=GAP_SEEDS, **options):
    configurations, cases, full, gaps = check_sizing(lead, depth, gap_seeds=gap_seeds, **options)
    failures = []
    for configuration in configurations:
        for name, _ in cases:
            if not full.passed[(configuration, name)]:
                failures.append((configuration, name))
        for seed, outcome in zip(gap_seeds, gaps):
            for name, _ in gap_cases():
                if not outcome.passed[(configuration, name)]:
                    failures.append((configuration, f"{name} seed {seed}"))
    return failures


def print_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(headers, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    print(rule)


# BACK-PRESSURE: the two dispatch rules with the output side modelled (chan_model.Dispatch, rule and out_ready)
PRESSURE_WINDOWS = 10
PRESSURE_LANES = 6
PRESSURE_DELAY = 7
LOW_LENGTHS = (32, 64, 128, 256, 512)
LOW_RISES = (0, 64)
BURST_PERIODS = (64, 256)
BURST_DUTIES = (25, 50, 75, 90)


def window_clocks(position_clock, windows):
    """Opening and dead clock of windows 0..windows-1 (the dead clock is the one after the last start clock)."""
    open_clock = [int(position_clock[(m + 1) * model.FFT_SIZE]) for m in range(windows)]
    dead_clock = [int(position_clock[(m + 1) * model.FFT_SIZE + model.LAST_START_COUNT]) for m in range(windows)]
    return open_clock, dead_clock


def low_before_close(length, rise, clocks, dead_clock):
    """out_ready low for length clocks in every window, rising rise clocks before the dead clock."""
    ready = np.ones(clocks, dtype=bool)
    for dead in dead_clock[1:]:
        ready[max(0, dead - rise - length):dead - rise] = False
    return ready


def bursts(period, duty, clocks):
    """out_ready high in the first duty % of every period clocks, counted from clock 0."""
    return (np.arange(clocks) % period) < period * duty // 100


def pressure_patterns(position_clock, windows=PRESSURE_WINDOWS):
    """(name, out_ready per clock) of every back-pressure pattern; the first is out_ready always high."""
    _, dead_clock = window_clocks(position_clock, windows + 1)
    clocks = dead_clock[-1] + 1
    patterns = [("always high", np.ones(clocks, dtype=bool))]
    for rise in LOW_RISES:
        for length in LOW_LENGTHS:
            where = "up to the close" if rise == 0 else f"rising {rise} clocks before the close"
            patterns.append((f"low {length} clocks {where}", low_before_close(length, rise, clocks, dead_clock)))
    for period in BURST_PERIODS:
        for duty in BURST_DUTIES:
            patterns.append((f"bursts: high {duty} % of {period} clocks", bursts(period, duty, clocks)))
    return patterns


def open_tracker(mask):
    tracker = model.Tracker()
    for burst_id in np.nonzero(mask)[0]:
        tracker.report(model.OP_OPEN, int(burst_id), int(burst_id))
    return tracker


def pressure_run(mask, rule, out_ready, position_clock, windows=PRESSURE_WINDOWS, lanes=PRESSURE_LANES,
                 delay=PRESSURE_DELAY, check_idle=None):
    """One run of Dispatch with the output side over windows 0..windows, so that windows 1..windows-1 close
    inside the run (Dispatch.run ends at the dead clock of its last window); the idle-lane check raises for
    'eco3' (check_idle None)."""
    dispatch = model.Dispatch(lanes, SWEEP_LEAD, QUEUE_DEPTH, delay, open_tracker(mask), rule=rule,
                              out_ready=out_ready, check_idle=check_idle)
    return dispatch.run(position_clock, windows + 1)


class PressureRow:
    """Jobs of windows 1..windows-1 that a rule drops under one pattern."""

    def __init__(self, result, windows=PRESSURE_WINDOWS):
        counted = slice(1, windows)
        self.late = int(result.late_drops[counted].sum())
        self.refused = int(result.full_drops[counted].sum())
        self.drops = self.late + self.refused
        self.starts = result.starts[counted].copy()
        self.beats = int(result.beats[counted].sum())
        self.idle_drops = len(result.idle_drops)
        self.idle_clocks = len(result.idle_clocks)
        self.moves = result.moves
        self.peak_owed = result.peak_owed


def pressure_table(mask, position_clock, patterns, windows=PRESSURE_WINDOWS):
    """{pattern name: {rule: PressureRow}} for both rules; the idle-lane check is off for 'eco' and on for 'eco3'."""
    table = {}
    for name, out_ready in patterns:
        table[name] = {rule: PressureRow(pressure_run(mask, rule, out_ready, position_clock, windows), windows)
                       for rule in model.RULES}
        for row in table[name].values():
            if row.drops != int(mask.sum()) * (windows - 1) - int(row.starts.sum()):
                raise AssertionError(f"{name}: late and refused jobs do not add up to the jobs not started")
    return table


def check_always_high(rows, open_count, lanes=PRESSURE_LANES):
    """With out_ready high both rules serve the same windows, 128 per lane and block at most, and drop none."""
    eco, eco3 = rows[model.RULE_ECO], rows[model.RULE_ECO3]
    assert eco.starts.tolist() == eco3.starts.tolist(), "the rules differ with out_ready high"
    assert eco.drops == eco3.drops and eco.moves == eco3.moves == 0
    assert eco.starts.tolist() == [min(open_count, 128 * lanes)] * len(eco.starts), eco.starts.tolist()
    assert max(eco.peak_owed, eco3.peak_owed) < model.RESULT_ENTRIES


def print_pressure(title, mask, position_clock, windows=PRESSURE_WINDOWS):
    patterns = pressure_patterns(position_clock, windows)
    table = pressure_table(mask, position_clock, patterns, windows)
    open_count = int(mask.sum())
    check_always_high(table["always high"], open_count)
    blocks = windows - 1
    rows = []
    for name, _ in patterns:
        eco, eco3 = table[name][model.RULE_ECO], table[name][model.RULE_ECO3]
        rows.append((name, eco.drops, eco.late, eco.refused, eco3.drops, eco3.late, eco3.refused,
                     f"{eco.starts.sum() / blocks:.1f}", f"{eco3.starts.sum() / blocks:.1f}", eco.idle_clocks,
                     eco.idle_drops, eco3.moves))
    print(f"{title}: {open_count} open ids, N_LANES = {PRESSURE_LANES}, L = {SWEEP_LEAD}, Q = {QUEUE_DEPTH}, "
          f"D = {PRESSURE_DELAY}, full feed, windows 1 to {windows - 1} ({blocks} blocks) counted.")
    print("drops = late (waiting at the window close) + refused (queue full); served = windows started per block.")
    print_table(("out_ready pattern", "eco drops", "eco late", "eco refused", "eco3 drops", "eco3 late",
                 "eco3 refused", "eco served", "eco3 served", "eco idle-lane clocks", "eco idle-lane drops",
                 "eco3 moves"), rows)
    return table


def backpressure_main(arguments):
    began = time.time()
    feed = model.full_feed_positions(PRESSURE_WINDOWS + 2)
    print("Patterns repeat in every block. Window m opens in clock 1,024 (m + 1) and its last start clock is "
          "1,016 clocks later (full feed).")
    print("'low N clocks up to the close': out_ready low in the N clocks before the window's dead clock "
          "(the clock after the last start clock).")
    print("'bursts': out_ready high in the first part of every period, periods counted from clock 0.")
    print("The eco3 runs assert the idle-lane check (chan_model.Dispatch): outside the flush a free lane and a valid "
          "queue head, or a free lane and a stuck job while the queue holds no job of the open window, give a fill "
          "in that clock. No eco3 run raised it if this table prints.")
    print("eco idle-lane clocks = clocks in which the eco rule breaks that check; eco idle-lane drops = dropped jobs "
          "whose wait holds 2 or more idle clocks of one lane (listed, not asserted).")
    print()
    print_pressure("contiguous 768", id_mask(range(768)), feed)
    print()
    rng = np.random.default_rng(1)
    print_pressure("random 512, seed 1", id_mask(rng.choice(model.BURSTS, 512, replace=False)), feed)
    print()
    print(f"out_ready high: both rules equal and {128 * PRESSURE_LANES} windows per block with "
          f"{PRESSURE_LANES} lanes (asserted)")
    status = 0
    path = arguments.patterns if arguments.patterns is not None else BENCH_PATTERNS
    if arguments.patterns is not None or path.exists():
        print()
        patterns = print_bench_predictions(path)
        if arguments.compare is not None:
            print()
            status = 1 if compare_bench_log(arguments.compare, patterns) else 0
    print(f"run time {time.time() - began:.0f} s")
    return status


# THE BENCH'S PATTERNS (tests/cases/dispatch/patterns.txt; its header gives the format and the alignment)
BENCH_PATTERNS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "dispatch" / "patterns.txt"
BENCH_LANES = 6
BENCH_DELAY = 7


class BenchPattern:
    """One line of the patterns file: NAME FIRST STEP COUNT WINDOWS, then 1 to 4 parts A B LOW PERIOD, then
    optionally expect=D1,...,Dn (the drops per window that the bench expects, n = WINDOWS)."""

    def __init__(self, line):
        words = [word for word in line.split() if "=" not in word]
        fields = dict(word.split("=", 1) for word in line.split() if "=" in word)
        if set(fields) - {"expect"}:
            raise ValueError(f"pattern line has unknown fields {sorted(set(fields) - {'expect'})}: {line!r}")
        if len(words) < 9 or (len(words) - 5) % 4 != 0 or len(words) > 21:
            raise ValueError(f"pattern line has {len(words)} words: {line!r}")
        self.name = words[0]
        self.first, self.step, self.count, self.windows = (int(word) for word in words[1:5])
        self.parts = [tuple(int(word) for word in words[index:index + 4]) for index in range(5, len(words), 4)]
        if not 1 <= self.count <= model.BURSTS or self.windows < 1:
            raise ValueError(f"pattern {self.name}: COUNT {self.count} or WINDOWS {self.windows} out of range")
        for low_first, low_last, low, period in self.parts:
            if not 0 <= low_first <= low_last <= model.FFT_SIZE - 1 or period < 0 or (period and not 0 < low):
                raise ValueError(f"pattern {self.name}: part {low_first} {low_last} {low} {period} out of range")
        self.expect = None
        if "expect" in fields:
            self.expect = [int(value) for value in fields["expect"].split(",")]
            if len(self.expect) != self.windows:
                raise ValueError(f"pattern {self.name}: expect= has {len(self.expect)} values "
                                 f"for {self.windows} windows")
        self.ids = [(self.first + k * self.step) % model.BURSTS for k in range(self.count)]
        if len(set(self.ids)) != self.count:
            raise ValueError(f"pattern {self.name}: ids repeat")

    def low(self, k):
        """Whether out_ready is low in clock k (0 to 1023) of a window 1 to WINDOWS."""
        return any(low_first <= k <= low_last and (period == 0 or (k - low_first) % period < low)
                   for low_first, low_last, low, period in self.parts)

    def tracker(self):
        tracker = model.Tracker()
        for k, burst_id in enumerate(self.ids):
            tracker.report(model.OP_OPEN, burst_id, (37 * k + 11) % model.FFT_SIZE)
        return tracker

    def out_ready(self, open_clock, clocks):
        """out_ready per model clock: clock k of window m is open_clock[m] + k (O(m) + k in the bench)."""
        ready = np.ones(clocks, dtype=bool)
        window_low = np.array([self.low(k) for k in range(model.FFT_SIZE)])
        for window in range(1, self.windows + 1):
            begin = open_clock[window]
            span = min(model.FFT_SIZE, clocks - begin)
            if span > 0:
                ready[begin:begin + span] &= ~window_low[:span]
        return ready


def read_bench_patterns(path=BENCH_PATTERNS):
    patterns = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            patterns.append(BenchPattern(line))
    if not patterns:
        raise ValueError(f"{path} holds no pattern")
    return patterns


def predict_bench_pattern(pattern, rule, check_idle=None):
    """Model run of one bench pattern: full feed, N_LANES = 6, L = 47, Q = 52, D = 7, windows 1 to WINDOWS."""
    windows = pattern.windows + 2
    feed = model.full_feed_positions(windows + 1)
    open_clock, dead_clock = window_clocks(feed, windows)
    out_ready = pattern.out_ready(open_clock, dead_clock[-1] + 1)
    dispatch = model.Dispatch(BENCH_LANES, SWEEP_LEAD, QUEUE_DEPTH, BENCH_DELAY, pattern.tracker(), rule=rule,
                              out_ready=out_ready, check_idle=check_idle)
    result = dispatch.run(feed, windows)
    dropped = [pattern.count - int(result.starts[m]) for m in range(1, pattern.windows + 1)]
    return dropped, result


def bench_revision_rule(text):
    """Dispatch rule of a revision as the bench prints it: the third revision is 'eco3', the base and ECO 'eco'."""
    value = text.strip().lower()
    if value in ("3", "03", "0x03", "eco3"):
        return model.RULE_ECO3
    if value in ("1", "01", "0x01", "2", "02", "0x02", "eco", "base"):
        return model.RULE_ECO
    raise ValueError(f"revision {text!r} is not known")


def compare_bench_log(path, patterns):
    """Compare the DISPATCH lines of a bench log with the model; returns the number of lines that differ."""
    by_name = {pattern.name: pattern for pattern in patterns}
    rows = []
    differ = 0
    for line in Path(path).read_text().splitlines():
        if not line.startswith("DISPATCH "):
            continue
        fields = dict(word.split("=", 1) for word in line.split()[1:] if "=" in word)
        pattern = by_name[fields["pattern"]]
        rule = bench_revision_rule(fields["revision"])
        bench = [int(value) for value in fields["dropped_window"].split(",")]
        predicted, _ = predict_bench_pattern(pattern, rule)
        same = bench == predicted
        differ += not same
        rows.append((pattern.name, rule, ",".join(map(str, bench)), ",".join(map(str, predicted)),
                     "same" if same else "DIFFERENT"))
    if not rows:
        raise ValueError(f"{path} holds no DISPATCH line")
    print_table(("pattern", "rule", "bench dropped per window", "model dropped per window", "agreement"), rows)
    return differ


def print_bench_predictions(path=BENCH_PATTERNS):
    patterns = read_bench_patterns(path)
    print(f"Predicted drops of the bench's patterns ({path}): dropped = COUNT less the windows started, per window "
          f"1 to WINDOWS; N_LANES = {BENCH_LANES}, L = {SWEEP_LEAD}, Q = {QUEUE_DEPTH}, D = {BENCH_DELAY}.")
    print("late = waiting at the close (RTL: dropped at the flush), refused = queue full; idle-lane = clocks that "
          "break the idle-lane check / dropped jobs whose wait holds 2 or more idle clocks of one lane.")
    rows = []
    for pattern in patterns:
        row = [pattern.name, pattern.count, pattern.windows,
               "-" if pattern.expect is None else ",".join(map(str, pattern.expect))]
        for rule in model.RULES:
            dropped, result = predict_bench_pattern(pattern, rule)
            late = int(result.late_drops[1:pattern.windows + 1].sum())
            refused = int(result.full_drops[1:pattern.windows + 1].sum())
            if late + refused != sum(dropped):
                raise AssertionError(f"{pattern.name}: drops {late} + {refused} are not COUNT less the starts")
            row += [",".join(map(str, dropped)), f"{late}/{refused}",
                    f"{len(result.idle_clocks)}/{len(result.idle_drops)}"]
            if rule == model.RULE_ECO3:
                row.append(result.moves)
        rows.append(tuple(row))
    print_table(("pattern", "ids", "windows", "file expect=", "eco dropped", "eco late/refused", "eco idle-lane",
                 "eco3 dropped", "eco3 late/refused", "eco3 idle-lane", "eco3 moves"), rows)
    return patterns


# WORST PLACEMENTS: the sweep as built, with the preload registers (chan_model.Dispatch with out_ready high)
WORST_LANES = 6
WORST_DELAY = 7
WORST_WINDOW = 2
WORST_WINDOWS = 4
WORST_SEED = 21
# The sizing that serves every placement that --worst runs
MEND_LEAD = 272
MEND_DEPTH = 385
# The dense runs of tests/top/dense: count ids, first step in window 1
DENSE_RUNS = ((307, 717), (768, 466))
DENSE_WINDOWS = 12


def step_ids(first, count, window):
    """Ids of the sweep steps first to first + count - 1 (modulo 1,024) in window; a step falls by 42 a window."""
    rotation = model.sweep_rotation(window)
    return [model.sweep_id((first + k) % model.FFT_SIZE, rotation) for k in range(count)]


def placement_run(ids, lead, depth, windows=WORST_WINDOWS, observer=None):
    """One Dispatch run with preload registers and flush, out_ready high, N_LANES = 6, D = 7."""
    feed = model.full_feed_positions(windows + 2)
    dispatch = model.Dispatch(WORST_LANES, lead, depth, WORST_DELAY, open_tracker(id_mask(ids)),
                              out_ready=np.ones(len(feed), dtype=bool))
    dispatch.observer = observer
    return dispatch.run(feed, windows)


def lead_bound(count, delay=WORST_DELAY):
    """Least lead for count ids at the end of the order when every lane starts on the window's first clock:
    L - D >= 2 floor((count - 1) / 6) + 9."""
    return delay + 2 * ((count - 1) // 6) + 9


def depth_bound(lead, delay=WORST_DELAY, count=768):
    """Least queue depth for count ids at the start of the order. The last job reaches the queue in clock
    T = count - 1 - (L - D) of the window; by then 6 ceil(T / 8) jobs have started and min((T - 1) mod 8, 6)
    next-job registers are loaded again, and the other jobs wait in the queue."""
    last = count - 1 - (lead - delay)
    return count - WORST_LANES * -(-last // model.LANE_CLOCKS) - min((last - 1) % model.LANE_CLOCKS, WORST_LANES)


def _served(arguments):
    steps, lead, depth = arguments
    ids = [model.sweep_id(step % model.FFT_SIZE, model.sweep_rotation(WORST_WINDOW)) for step in steps]
    result = placement_run(ids, lead, depth)
    return int(result.starts[WORST_WINDOW]), int(result.max_occupancy)


def _map(function, jobs, processes):
    if processes <= 1:
        return [function(job) for job in jobs]
    with Pool(processes) as pool:
        return pool.map(function, jobs, chunksize=16)


def end_block_leads(counts, leads, ends, processes=PROCESSES):
    """{(count, first): least lead} for count ids on consecutive steps that end at each step of ends in window 2.
    The least lead is the first of leads from which every larger one in leads serves all count ids."""
    keys = [(count, end - count + 1, lead) for count in counts for end in ends for lead in leads]
    jobs = [(list(range(first, first + count)), lead, UNBOUNDED) for count, first, lead in keys]
    served = _map(_served, jobs, processes)
    passed = {}
    for (count, first, lead), (starts, _) in zip(keys, served):
        passed.setdefault((count, first), {})[lead] = starts == count
    least = {}
    for key, by_lead in passed.items():
        good = [lead for lead in leads if all(by_lead[other] for other in leads if other >= lead)]
        least[key] = good[0] if good else None
    return least


def random_placements(rng, count, lead, delay=WORST_DELAY):
    """Placements near the worst for the lead: a block that ends at or near step 1023 and up to 12 single ids
    before it (half of them near the step that reaches dispatch on the window's first clock), sometimes with
    holes in the block."""
    placements = []
    for _ in range(count):
        total = int(rng.integers(730, 769))
        singles = int(rng.integers(0, 13))
        end_gap = int(rng.integers(0, 4)) if rng.random() < 0.3 else 0
        holes = int(rng.integers(0, 6)) if rng.random() < 0.4 else 0
        block_first = model.FFT_SIZE - end_gap - (total - singles) - holes
        block = np.arange(block_first, model.FFT_SIZE - end_gap)
        if holes:
            block = np.sort(rng.choice(block, total - singles, replace=False))
        early = rng.choice(np.arange(0, block_first), singles, replace=False) if singles else np.array([], int)
        if singles and rng.random() < 0.5:
            low = max(0, lead - delay - 12)
            high = min(block_first, lead - delay + 40)
            if high - low >= singles:
                early = rng.choice(np.arange(low, high), singles, replace=False)
        placements.append(sorted(int(step) for step in np.concatenate([early, block])))
    return placements


def random_queue_placements(rng, count):
    """Placements near the worst for the queue: a block that starts at or near step 0, sometimes with holes, and up
    to 12 single ids after it."""
    placements = []
    for _ in range(count):
        total = int(rng.integers(730, 769))
        singles = int(rng.integers(0, 13))
        start = int(rng.integers(0, 4)) if rng.random() < 0.3 else 0
        holes = int(rng.integers(0, 6)) if rng.random() < 0.4 else 0
        block = np.arange(start, start + total - singles + holes)
        if holes:
            block = np.sort(rng.choice(block, total - singles, replace=False))
        rest = np.arange(block[-1] + 1, model.FFT_SIZE)
        late = rng.choice(rest, singles, replace=False) if singles else np.array([], int)
        placements.append(sorted(int(step) for step in np.concatenate([block, late])))
    return placements


def random_search(lead, depth, count, seed=WORST_SEED, processes=PROCESSES, queue=False):
    """(placements run, placements with a job not started in window 2, largest queue occupancy met)."""
    rng = np.random.default_rng(seed)
    placements = random_queue_placements(rng, count) if queue else random_placements(rng, count, lead)
    served = _map(_served, [(steps, lead, depth) for steps in placements], processes)
    short = [steps for steps, (starts, _) in zip(placements, served) if starts < len(steps)]
    return len(placements), short, max(peak for _, peak in served)


def _two_windows(arguments):
    first, count, lead = arguments
    best = [0, None]

    def watch(clock, current, queue, next_job, full, free_clock):
        later = sum(1 for job in queue if job.window > current)
        if later and len(queue) > later and len(queue) > best[0]:
            best[0] = len(queue)
            best[1] = (clock, len(queue) - later, later)

    result = placement_run(step_ids(first, count, WORST_WINDOW + 1), lead, UNBOUNDED, WORST_WINDOWS + 1, watch)
    return first, count, best[0], best[1], int(result.max_occupancy)


def two_window_peaks(lead, counts=(700, 740, 768), processes=PROCESSES):
    """For fixed sets of consecutive steps under the rotation, the largest queue that holds jobs of two windows,
    as (first step in window 3, count, occupancy, (clock, jobs of the open window, jobs of the next), peak)."""
    jobs = [(first, count, lead) for count in counts for first in range(0, model.FFT_SIZE, 16)]
    return sorted(_map(_two_windows, jobs, processes), key=lambda row: -row[2])


def dense_starts(lead, depth, count, first, windows=DENSE_WINDOWS):
    """Starts of windows 1 to windows - 1 for a dense run of tests/top/dense (ids of steps first.. in window 1)."""
    result = placement_run(step_ids(first, count, 1), lead, depth, windows + 1)
    counted = slice(1, windows)
    return result.starts[counted].tolist(), result.full_drops[counted].tolist(), result.late_drops[counted].tolist()


def random_set_shortfalls(lead, depth, sets=400, windows=12, seed=12345):
    """dispatch_counts (no preload registers) on random sets of 768: windows with fewer than 768 starts."""
    rng = np.random.default_rng(seed)
    masks = np.zeros((sets, model.BURSTS), dtype=bool)
    for index in range(sets):
        masks[index, rng.choice(model.BURSTS, 768, replace=False)] = True
    rotations = rng.integers(0, model.HALF_SIZE, sets)
    starts, refused, _ = model.dispatch_counts(masks, WORST_LANES, lead, depth, WORST_DELAY, rotations,
                                               model.full_feed_positions(windows + 1), windows)
    counted = starts[:, 1:]
    return int((counted < 768).sum()), counted.size, int(counted.min()), int(refused[:, 1:].sum())


def worst_main(arguments):
    began = time.time()
    processes = arguments.processes
    print(f"N_LANES = {WORST_LANES}, D = {WORST_DELAY}, full feed, out_ready high; chan_model.Dispatch with the "
          f"preload registers and flush unless stated. Placements are steps of window {WORST_WINDOW}.")
    print()
    leads = tuple(range(262, 276))
    least = end_block_leads(range(750, 769), leads, range(1015, 1024), processes)
    worst = max(value for value in least.values() if value is not None)
    rows = [(count, first, first + count - 1, lead_bound(count), least[(count, first)])
            for (count, first) in sorted(least) if first + count - 1 == 1023 and count % 6 in (0, 1)]
    print("Consecutive ids at the end of the order: least L (every larger L up to 275 serves them)")
    print_table(("ids", "first step", "last step", "L, lanes in step", "L, model"), rows)
    print(f"largest least L over {len(least)} blocks of 750 to 768 ids ending at steps 1015 to 1023: {worst}, at "
          + ", ".join(f"{count} ids from step {first}" for (count, first), value in sorted(least.items())
                      if value == worst))
    print()
    rows = []
    for lead in (47, 263, 265, 270, MEND_LEAD, 280):
        result = placement_run(step_ids(0, 768, WORST_WINDOW), lead, UNBOUNDED)
        rows.append((lead, lead - WORST_DELAY, int(result.max_occupancy), depth_bound(lead),
                     int(result.starts[WORST_WINDOW])))
    print("768 ids at steps 0 to 767: largest queue occupancy that a job meets; Q must exceed it")
    print_table(("L", "L - D", "occupancy, model", "Q from the formula", "starts"), rows)
    print()
    run, short, peak = random_search(MEND_LEAD, UNBOUNDED, arguments.worst_count, processes=processes)
    print(f"random placements near the worst at L = {MEND_LEAD}: {run} run, {len(short)} with a job not started, "
          f"largest occupancy {peak} (seed {WORST_SEED})")
    run, queue_short, queue_peak = random_search(MEND_LEAD, UNBOUNDED, arguments.worst_count // 2,
                                                 processes=processes, queue=True)
    print(f"random placements near the worst for the queue at L = {MEND_LEAD}: {run} run, {len(queue_short)} with a "
          f"job not started, largest occupancy {queue_peak} (seed {WORST_SEED})")
    print()
    peaks = two_window_peaks(MEND_LEAD, processes=processes)
    first, count, occupancy, where, single = peaks[0]
    print(f"fixed sets under the rotation at L = {MEND_LEAD}, {len(peaks)} placements: the largest queue that holds "
          f"jobs of two windows is {occupancy} ({where[1]} of the open window and {where[2]} of the next, in clock "
          f"{where[0] - (WORST_WINDOW + 1) * model.FFT_SIZE} of window {WORST_WINDOW}), for {count} "
          f"ids from step {first} in window {WORST_WINDOW + 1}; that run's largest occupancy is {single}")
    print()
    rows = []
    for lead, depth in ((SWEEP_LEAD, QUEUE_DEPTH), (MEND_LEAD, MEND_DEPTH)):
        for count, first in DENSE_RUNS:
            starts, refused, late = dense_starts(lead, depth, count, first)
            rows.append((lead, depth, count, first, ",".join(map(str, starts)), sum(refused), sum(late)))
    print("The dense runs of tests/top/dense, windows 1 to 11")
    print_table(("L", "Q", "ids", "first step", "starts per window", "refused", "late"), rows)
    print()
    rows = []
    for lead, depth in ((SWEEP_LEAD, QUEUE_DEPTH), (MEND_LEAD, MEND_DEPTH)):
        short_windows, windows, lowest, refused = random_set_shortfalls(lead, depth)
        rows.append((lead, depth, f"{short_windows} of {windows}", lowest, refused))
    print("400 random sets of 768 (default_rng(12345)), dispatch_counts, 12 windows")
    print_table(("L", "Q", "windows short", "fewest starts", "refused"), rows)
    print()
    failures = sizing_failures(MEND_LEAD, MEND_DEPTH, lane_counts=(WORST_LANES,), delays=(WORST_DELAY,),
                               processes=processes)
    print(f"the cases of the sizing run, full feed and gap feeds, at L = {MEND_LEAD}, Q = {MEND_DEPTH}, "
          f"N_LANES = {WORST_LANES}, D = {WORST_DELAY}: {len(failures)} failures {failures}")
    print(f"run time {time.time() - began:.0f} s")
    start_peak = int(placement_run(step_ids(0, 768, WORST_WINDOW), MEND_LEAD, UNBOUNDED).max_occupancy)
    served = worst <= MEND_LEAD and not short + queue_short + failures
    return 0 if served and max(peak, queue_peak, start_peak, occupancy) < MEND_DEPTH else 1


def main():
    parser = argparse.ArgumentParser(description="Size the sweep lead and the job queue.")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--backpressure", action="store_true",
                        help="count the jobs that the 'eco' and 'eco3' dispatch rules drop under out_ready patterns")
    parser.add_argument("--patterns", type=Path, default=None,
                        help="with --backpressure: the bench's patterns file "
                             "(default tests/cases/dispatch/patterns.txt)")
    parser.add_argument("--worst", action="store_true",
                        help="the worst placements of up to 768 open ids in the sweep order, and the sizing that "
                             "serves them")
    parser.add_argument("--worst-count", type=int, default=4000, help="with --worst: random placements to run")
    parser.add_argument("--compare", type=Path, default=None,
                        help="with --backpressure: a bench log whose DISPATCH lines are compared with the model")
    arguments = parser.parse_args()
    if arguments.backpressure:
        return backpressure_main(arguments)
    if arguments.worst:
        return worst_main(arguments)
    began = time.time()
    cases = sizing_cases()

    effective = smallest_leads(cases, arguments.processes)
    lead = max(effective.values()) + max(JOB_DELAYS)
    depths = smallest_depths(lead, cases, JOB_DELAYS, arguments.processes)
    nominal = smallest_depths(lead, cases, (NOMINAL_DELAY,), arguments.processes)

    print(f"Lead L counts positions from the sweep's first step to the window's opening.")
    print(f"Job delay D counts clocks from a step's spec_valid to the clock in which its job enters the queue.")
    print(f"Rotations: all 512; random sets: {len(RANDOM_SEEDS)} seeds; gap feeds: seeds {GAP_SEEDS}.")
    print()
    rows = []
    for lanes in LANE_COUNTS:
        rows.append((lanes, 128 * lanes, effective[lanes], effective[lanes] + max(JOB_DELAYS), lead,
                     nominal[lanes], depths[lanes]))
    print_table(("N_LANES", "windows/block", "L - D min", "L min (D <= 8)", "L chosen",
                 f"Q min (D = {NOMINAL_DELAY})", "Q min (D = 2..8)"), rows)
    print()

    depth = max(depths.values())
    configurations, full_cases, full, gaps = check_sizing(lead, depth, delays=JOB_DELAYS,
                                                          processes=arguments.processes)
    short = check_sizing(lead, depth - 1, delays=JOB_DELAYS, processes=arguments.processes)
    rows = []
    for name, mask in full_cases:
        keys = [(configuration, name) for configuration in configurations if configuration[0] == 6]
        short_failed = sum(not short[2].passed[(configuration, name)] for configuration in short[0])
        rows.append((name, int(mask.sum()), min(full.low[key] for key in keys), max(full.high[key] for key in keys),
                     max(full.peak[key] for key in keys), sum(full.refused[key] for key in keys),
                     "pass" if all(full.passed[(configuration, name)] for configuration in configurations) else "FAIL",
                     short_failed))
    for seed, outcome, short_outcome in zip(GAP_SEEDS, gaps, short[3]):
        for name, mask in gap_cases():
            keys = [(configuration, name) for configuration in configurations if configuration[0] == 6]
            short_failed = sum(not short_outcome.passed[(configuration, name)] for configuration in short[0])
            rows.append((f"{name} seed {seed}", int(mask.sum()), min(outcome.low[key] for key in keys),
                         max(outcome.high[key] for key in keys), max(outcome.peak[key] for key in keys),
                         sum(outcome.refused[key] for key in keys),
                         "pass" if all(outcome.passed[(configuration, name)] for configuration in configurations)
                         else "FAIL", short_failed))
    print(f"Cases at L = {lead}, Q = {depth}; figures for N_LANES = 6 over D = 2..8; "
          f"'fail at Q-1' counts (N_LANES, D) pairs that fail with Q = {depth - 1}.")
    print_table(("case", "open", "windows min", "windows max", "queue peak", "refused", "N = 2..7, D = 2..8",
                 "fail at Q-1"), rows)
    print()
    print(f"chosen: SWEEP_LEAD = {lead}, QUEUE_DEPTH = {depth}")
    print(f"recorded in size_queue.py: SWEEP_LEAD = {SWEEP_LEAD}, QUEUE_DEPTH = {QUEUE_DEPTH}")
    print(f"run time {time.time() - began:.0f} s")
    return 0 if (lead, depth) == (SWEEP_LEAD, QUEUE_DEPTH) else 1


if __name__ == "__main__":
    sys.exit(main())
