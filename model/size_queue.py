import argparse
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chan_model as model

LANE_COUNTS = tuple(range(2, 8))
PROCESSES = 3
SWEEP_LEAD = model.SWEEP_LEAD
QUEUE_DEPTH = model.QUEUE_DEPTH
SWEEP_MARGIN = model.SWEEP_MARGIN
# Windows 1 to 512 of a run take every rotation once, each after the one before it, as in the RTL
ROTATION_WINDOWS = 514
SHORT_WINDOWS = 5
WORST_WINDOW = 2


def id_mask(ids):
    mask = np.zeros(model.BURSTS, dtype=bool)
    mask[list(ids)] = True
    return mask


def open_tracker(mask):
    tracker = model.Tracker()
    for burst_id in np.nonzero(mask)[0]:
        tracker.report(model.OP_OPEN, int(burst_id), int(burst_id))
    return tracker


def rated(lanes):
    return 128 * lanes


# PLACEMENTS
# A placement is given by open bits (memory, position) of the sweep's copies; position k holds address 317 k mod 512,
# and the rotation moves the window's first position by 21 a window, so a run over every rotation takes each
# placement at every first position.
def bit_ids(bits):
    return sorted((model.position_address(position) << 1) | memory for memory, position in bits)


def group_spread(count, groups=range(model.GROUPS), closed=(model.GROUP_BITS - 1,)):
    """count positions over the groups, one group after the other at each bit, lowest bits first, none at the
    closed bits of a group."""
    bits = [bit for bit in range(model.GROUP_BITS) if bit not in closed]
    positions = [model.GROUP_BITS * group + bit for bit in bits for group in groups]
    if count > len(positions):
        raise ValueError(f"{count} positions do not fit {len(groups)} groups")
    return sorted(positions[:count])


def placements(lanes, count=None):
    """{name: ids} of the placements of count ids (default 128 x lanes) whose group changes cost the sweep the most
    clocks, and reference placements.

    A memory finds nothing in a clock in which its pointer's group holds no open bit at or after the pointer; the
    clock is lost when the other memory finds nothing as well (or has nothing left). So the kinds are: every group of
    a memory left by a search clock (a closed last bit), in one memory or in both at the same bits, the wrap from
    phase 0 to group 0 of phase 1 made to cost a second clock (group 0 empty), one id per group in a memory whose
    partner is swept early or is empty, and the ids of one memory only."""
    count = rated(lanes) if count is None else count
    half = count // 2
    full = model.GROUPS * (model.GROUP_BITS - 1)
    kinds = {"consecutive steps": bit_ids((step & 1, step >> 1) for step in range(count))}
    if count <= full:
        kinds["TRK0 only, each group's last bit closed"] = bit_ids((0, k) for k in group_spread(count))
    else:
        kinds["TRK0 less each group's last bit, the rest at TRK1's first bits"] = bit_ids(
            [(0, k) for k in group_spread(full)] + [(1, k) for k in range(count - full)])
    kinds["both memories, each group's last bit closed"] = bit_ids(
        [(0, k) for k in group_spread(half)] + [(1, k) for k in group_spread(count - half)])
    kinds["both memories, each group's last bit closed, group 0 empty"] = bit_ids(
        [(0, k) for k in group_spread(half, range(1, model.GROUPS))]
        + [(1, k) for k in group_spread(count - half, range(1, model.GROUPS))])
    singles = [(0, model.GROUP_BITS * group) for group in range(model.GROUPS)]
    rest = [(1, k) for k in range(min(model.HALF_SIZE, count - len(singles)))]
    rest += [(0, k) for k in group_spread(count - len(singles) - len(rest), closed=(0,))]
    kinds["one id per group of TRK0, TRK1 from its first bit"] = bit_ids(singles + rest)
    if count <= model.HALF_SIZE:
        kinds["TRK1 only, from its first bit"] = bit_ids((1, k) for k in range(count))
    # One id in each of the first (last) k groups of TRK0 and none in TRK1's, so that the first (last) jobs of the
    # window whose first position is bit 0 each cost a search clock; the rest from the other end of both memories
    sparse = min(model.GROUPS - 1, (model.BURSTS - count) // (2 * model.GROUP_BITS - 1))
    dense = [(memory, k) for k in range(model.HALF_SIZE - 1, sparse * model.GROUP_BITS - 1, -1) for memory in (0, 1)]
    head = [(0, model.GROUP_BITS * group) for group in range(sparse)]
    kinds["sparse head: one id in each of TRK0's first groups"] = bit_ids(head + dense[:count - sparse])
    dense = [(memory, k) for k in range((model.GROUPS - sparse) * model.GROUP_BITS) for memory in (0, 1)]
    tail = [(0, model.GROUP_BITS * (model.GROUPS - 1 - group) + model.GROUP_BITS - 1) for group in range(sparse)]
    kinds["sparse tail: one id in each of TRK0's last groups"] = bit_ids(tail + dense[:count - sparse])
    kinds["16 ids, one per group of TRK0"] = bit_ids(singles)
    rng = np.random.default_rng(lanes)
    kinds["random"] = sorted(int(burst_id) for burst_id in rng.choice(model.BURSTS, count, replace=False))
    for name, ids in kinds.items():
        if len(set(ids)) != (len(singles) if name.startswith("16 ids") else count):
            raise AssertionError(f"{name}: {len(set(ids))} ids, not {count}")
    return kinds


# RUNS
class Summary:
    """Figures of windows 1 to windows - 2 of one run (the last window's sweep may run past the end of the run)."""

    def __init__(self, result, position_clock, lanes, open_count, lead, windows):
        sweep = result.sweep
        counted = range(1, windows - 1)
        due = min(open_count, rated(lanes))
        self.windows = len(counted)
        self.missed = sum(due - int(result.starts[w]) for w in counted)
        self.refused = int(result.full_drops[1:windows - 1].sum())
        self.late = int(result.late_drops[1:windows - 1].sum())
        self.lost = int(result.lost[1:windows - 1].sum())
        self.overrun = len(result.overrun)
        self.late_windows = len([w for w in sweep.late_windows if w in counted])
        self.misses = max(sweep.misses.get(w, 0) for w in counted)
        first_step = model.FFT_SIZE - lead
        # Clocks from a sweep's end to the clock that sees the next window's first step
        self.end_margins = {w: int(position_clock[(w + 1) * model.FFT_SIZE + first_step]) + 1 - sweep.ends[w]
                            for w in counted if w in sweep.ends}
        self.end_margin = min(self.end_margins.values()) if self.end_margins else None
        # Clocks that the first N jobs of a window come later than one a clock from the sweep's start
        needed = min(lanes, due)
        self.start_delays = {w: sweep.first_jobs[w][needed - 1] - (sweep.begins[w] + 5 + needed)
                             for w in counted if len(sweep.first_jobs.get(w, ())) >= needed}
        self.start_delay = max(self.start_delays.values()) if self.start_delays else None
        self.peak = result.max_occupancy
        self.port_holds = sum(sweep.port_holds.get(w, 0) for w in counted)
        self.most_port_holds = max(sweep.port_holds.get(w, 0) for w in counted)
        self.report_wait = max(sweep.waits, default=0)
        # Reports accepted from the first step of window 1 to that of window windows - 1, a window
        span = [int(position_clock[w * model.FFT_SIZE + first_step]) for w in (1, windows - 1)]
        self.accepted = sum(span[0] <= clock < span[1] for clock in sweep.accepted) / self.windows

    def served(self):
        return self.missed == 0 and self.refused == 0 and self.late == 0 and self.lost == 0


def placement_run(ids, lanes, lead=SWEEP_LEAD, depth=QUEUE_DEPTH, margin=SWEEP_MARGIN, windows=SHORT_WINDOWS,
                  rotation_start=0, blocked=None, reports=None, dispatch=model.Dispatch):
    """One Dispatch run at a full feed, out_ready high; returns (Summary, DispatchResult)."""
    feed = model.full_feed_positions(windows + 1)
    run = dispatch(lanes, lead, depth, margin, open_tracker(id_mask(ids)), blocked=blocked, reports=reports)
    result = run.run(feed, windows, rotation_start)
    return Summary(result, feed, lanes, len(ids), lead, windows), result


def _summary(arguments):
    ids, lanes, lead, depth, margin, windows, rotation_start, blocked = arguments
    return placement_run(ids, lanes, lead, depth, margin, windows, rotation_start, blocked)[0]


def _map(function, jobs, processes=PROCESSES):
    if processes <= 1 or len(jobs) == 1:
        return [function(job) for job in jobs]
    with Pool(processes) as pool:
        return pool.map(function, jobs, chunksize=1)


def rotation_runs(lanes_list=LANE_COUNTS, lead=SWEEP_LEAD, depth=QUEUE_DEPTH, margin=SWEEP_MARGIN,
                  windows=ROTATION_WINDOWS, processes=PROCESSES, names=None):
    """{(lanes, name): Summary} of every placement at every rotation."""
    keys = [(lanes, name, ids) for lanes in lanes_list for name, ids in placements(lanes).items()
            if names is None or name in names]
    summaries = _map(_summary, [(ids, lanes, lead, depth, margin, windows, 0, None) for lanes, _, ids in keys],
                     processes)
    return {(lanes, name): summary for (lanes, name, _), summary in zip(keys, summaries)}


def worst_rotations(summary, count=3):
    """Rotations of the windows with the smallest end margins and the largest start delays."""
    by_end = sorted(summary.end_margins, key=lambda w: summary.end_margins[w])[:count]
    by_start = sorted(summary.start_delays, key=lambda w: -summary.start_delays[w])[:count]
    return sorted({w % model.HALF_SIZE for w in by_end + by_start})


def short_cases(lanes, runs):
    """(ids, rotation start) of short runs whose window 2 takes each placement's worst rotations."""
    cases = []
    for name, ids in placements(lanes).items():
        for rotation in worst_rotations(runs[(lanes, name)]):
            cases.append((ids, (rotation - WORST_WINDOW) % model.HALF_SIZE))
    return cases


def serves(lanes, cases, lead, depth, margin, processes=PROCESSES):
    summaries = _map(_summary, [(ids, lanes, lead, depth, margin, SHORT_WINDOWS, rotation, None)
                                for ids, rotation in cases], processes)
    return all(summary.served() for summary in summaries)


def least_depth(lanes, cases, lead=SWEEP_LEAD, margin=SWEEP_MARGIN, high=64, processes=PROCESSES):
    """Least Q that serves the cases (bisection; the runs below show that every larger Q up to high serves)."""
    low = 0
    if not serves(lanes, cases, lead, high, margin, processes):
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if serves(lanes, cases, lead, middle, margin, processes):
            high = middle
        else:
            low = middle
    return high


def serving_edges(lanes, cases, setting, low, nominal, high, processes=PROCESSES):
    """Least and largest value of one setting ('lead' or 'margin') that serve the cases, the others at the RTL's,
    by bisection on each side of the RTL's value (nominal, which serves); None for an edge beyond low or high."""
    def good(value):
        options = {"lead": SWEEP_LEAD, "depth": QUEUE_DEPTH, "margin": SWEEP_MARGIN, setting: value}
        return serves(lanes, cases, options["lead"], options["depth"], options["margin"], processes)
    if not good(nominal):
        return None, None
    least = None
    if not good(low):
        bad, ok = low, nominal
        while ok - bad > 1:
            middle = (bad + ok) // 2
            bad, ok = (bad, middle) if good(middle) else (middle, ok)
        least = ok
    largest = None
    if not good(high):
        ok, bad = nominal, high
        while bad - ok > 1:
            middle = (ok + bad) // 2
            ok, bad = (middle, bad) if good(middle) else (ok, middle)
        largest = ok
    return least if least is not None else f"{low} or less", largest if largest is not None else f"{high} or more"


def spans(values):
    """Runs of consecutive integers as (first, last)."""
    out = []
    for value in values:
        if out and value == out[-1][1] + 1:
            out[-1][1] = value
        else:
            out.append([value, value])
    return [tuple(span) for span in out]


# CLOSED FORMS
def loads_before(lanes, clock):
    """Jobs loaded into next-job registers in clocks 1 to clock - 1 of a window: round r >= 1 loads its N jobs
    in clocks 8 (r - 1) + 1 to 8 (r - 1) + N."""
    if clock <= 1:
        return 0
    return lanes * ((clock - 1) // model.LANE_CLOCKS) + min(lanes, (clock - 1) % model.LANE_CLOCKS)


def lead_bound(lanes, delay=0):
    """Least L: the sweep sees its first step one clock after the position, plans in the next clock and issues in
    the one after, so its k-th job (k = 0, 1, ...) reaches E3 in clock k + 7 - L of the window with no clock lost.
    A job at E3 in clock c is loaded in c + 1 and starts in c + 2, and the loads run one a clock from the flush
    (clock -6), so all N lanes start on clock 0 when job N - 1 reaches E3 by clock -2: L >= N + 8, plus the clocks
    lost (delay) before job N - 1."""
    return lanes + 8 + delay


def preload_lead(lanes, delay=0):
    """L at which all N first jobs reach E3 before the flush (clock -6) and wait in the preload registers."""
    return lanes + 13 + delay


def depth_bound(lanes, lead=SWEEP_LEAD, margin=SWEEP_MARGIN, delay=0):
    """Q that serves 128 x N ids: the sweep makes its last plan by clock 1023 - L - M of the window (the next
    window's first step is position 1024 - L), and it plans at most Q jobs ahead of the loads, so
    Q >= 127 N - loads_before(1023 - L - M - delay); the N jobs of round 0 come from the preload registers."""
    return 127 * lanes - loads_before(lanes, model.FFT_SIZE - 1 - lead - margin - delay)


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


def held_patterns(position_clock, windows=PRESSURE_WINDOWS):
    """(name, out_ready per clock) with out_ready low from the opening of window 1 through the end of window k, for
    k = 2 to 5: with few ids the lowest lanes fill first, and a job waits in the register of a full lane."""
    open_clock, dead_clock = window_clocks(position_clock, windows + 1)
    clocks = dead_clock[-1] + 1
    patterns = []
    for held in range(2, 6):
        ready = np.ones(clocks, dtype=bool)
        ready[open_clock[1]:open_clock[1 + held]] = False
        patterns.append((f"low through windows 1 to {held}", ready))
    return patterns


HELD_SETS = {"8 ids, every 128th": range(0, model.BURSTS, 128), "16 ids, every 64th": range(0, model.BURSTS, 64)}


def pressure_run(mask, rule, out_ready, position_clock, windows=PRESSURE_WINDOWS, lanes=PRESSURE_LANES,
                 check_idle=None):
    """One run of Dispatch with the output side over windows 0..windows, so that windows 1..windows-1 close
    inside the run (Dispatch.run ends at the dead clock of its last window); the idle-lane check raises for
    'eco3' (check_idle None)."""
    dispatch = model.Dispatch(lanes, SWEEP_LEAD, QUEUE_DEPTH, SWEEP_MARGIN, open_tracker(mask), rule=rule,
                              out_ready=out_ready, check_idle=check_idle)
    return dispatch.run(position_clock, windows + 1)


class PressureRow:
    """Jobs of windows 1..windows-1 that a rule drops under one pattern."""

    def __init__(self, result, windows=PRESSURE_WINDOWS):
        counted = slice(1, windows)
        self.late = int(result.late_drops[counted].sum())
        self.refused = int(result.full_drops[counted].sum())
        self.lost = int(result.lost[counted].sum())
        self.drops = self.late + self.refused + self.lost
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
                raise AssertionError(f"{name}: late, refused and lost jobs do not add up to the jobs not started")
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
          f"M = {SWEEP_MARGIN}, full feed, windows 1 to {windows - 1} ({blocks} blocks) counted.")
    print("drops = late (waiting at the window close) + refused (queue full) + lost at E3; served = windows started per "
          "block.")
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
    """Model run of one bench pattern: full feed, N_LANES = 6, the RTL's L, Q and M, windows 1 to WINDOWS."""
    windows = pattern.windows + 2
    feed = model.full_feed_positions(windows + 1)
    open_clock, dead_clock = window_clocks(feed, windows)
    out_ready = pattern.out_ready(open_clock, dead_clock[-1] + 1)
    dispatch = model.Dispatch(BENCH_LANES, SWEEP_LEAD, QUEUE_DEPTH, SWEEP_MARGIN, pattern.tracker(), rule=rule,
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
          f"1 to WINDOWS; N_LANES = {BENCH_LANES}, L = {SWEEP_LEAD}, Q = {QUEUE_DEPTH}, M = {SWEEP_MARGIN}.")
    print("late = waiting at the close (RTL: dropped at the flush), refused = queue full or lost at E3; idle-lane = "
          "clocks that break the idle-lane check / dropped jobs whose wait holds 2 or more idle clocks of one lane.")
    rows = []
    for pattern in patterns:
        row = [pattern.name, pattern.count, pattern.windows,
               "-" if pattern.expect is None else ",".join(map(str, pattern.expect))]
        for rule in model.RULES:
            dropped, result = predict_bench_pattern(pattern, rule)
            late = int(result.late_drops[1:pattern.windows + 1].sum())
            refused = int(result.full_drops[1:pattern.windows + 1].sum()) + int(result.lost[1:pattern.windows + 1].sum())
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




# REPORT COST
# A report that meets the sweep on its memory, or an indirect read, takes that memory's slot for one clock; the sweep
# loses the clock when the other memory has no plan. The slot runs take such a clock as both memories' slots taken,
# whatever rpt_ready is, as an indirect read takes its slot. The report runs offer no-change updates of TRK0's ids
# at the report port instead, which accepts them only while rpt_ready is high (the port hold).
STALL_KINDS = ("slots", "reports")


def stall_clocks(position_clock, windows, count, first=0, spacing=None):
    """count clocks in each window 1 to windows - 1 from clock first of the window (window m's clock 0 is the
    clock of position 0 of spectrum m + 1), spacing clocks apart (default: evenly over the block)."""
    spacing = spacing if spacing is not None else max(2, model.FFT_SIZE // max(count, 1))
    clocks = []
    for window in range(1, windows):
        opened = int(position_clock[(window + 1) * model.FFT_SIZE])
        clocks += [opened + first + spacing * k for k in range(count)]
    return [(clock, memory) for clock in clocks for memory in (0, 1)]


def trk0_reports(ids, position_clock, windows, count, first=0, spacing=None):
    """{offer clock: report} of count no-change updates (op 1, arg 0) a window of TRK0's open ids in turn (id 0 when
    none is open), each offered in the clock before the one that stall_clocks gives, so that a report accepted at
    once takes that clock's TRK0 slot when it meets the sweep."""
    even = [burst_id for burst_id in sorted(ids) if burst_id % 2 == 0] or [0]
    clocks = [clock for clock, memory in stall_clocks(position_clock, windows, count, first, spacing) if memory == 0]
    return {clock - 1: (model.OP_UPDATE, even[k % len(even)], 0) for k, clock in enumerate(clocks)}


def stall_run(ids, lanes, count, first=0, spacing=None, windows=SHORT_WINDOWS, rotation_start=0,
              margin=SWEEP_MARGIN, kind="slots", dispatch=model.Dispatch):
    """A run with count lost slots ('slots') or count TRK0 reports ('reports') in each window 1 to windows - 1."""
    if kind not in STALL_KINDS:
        raise ValueError(f"kind {kind!r} is not one of {STALL_KINDS}")
    feed = model.full_feed_positions(windows + 1)
    blocked = reports = None
    if kind == "slots":
        blocked = stall_clocks(feed, windows, count, first, spacing)
    else:
        reports = trk0_reports(ids, feed, windows, count, first, spacing)
    return placement_run(ids, lanes, margin=margin, windows=windows, rotation_start=rotation_start,
                         blocked=blocked, reports=reports, dispatch=dispatch)[0]


def _stall(arguments):
    summary = stall_run(*arguments)
    return summary.served(), summary.most_port_holds


# Clocks of the window (0 = its opening) at which a burst of lost clocks starts: around the sweep's start, over the
# block, and in the last clocks before the next window's first step
STALL_FIRSTS = tuple(range(-SWEEP_LEAD, 24, 4)) + tuple(range(64, 896, 128)) + tuple(range(896, 1000, 4))


def stall_cases(lanes, runs):
    """(ids, rotation start) of consecutive steps and of the placement with the least end margin, at its
    worst rotation."""
    names = list(placements(lanes))
    tightest = min(names, key=lambda name: runs[(lanes, name)].end_margin)
    cases = []
    for name in dict.fromkeys(["consecutive steps", tightest]):
        summary = runs[(lanes, name)]
        window = min(summary.end_margins, key=lambda w: summary.end_margins[w])
        cases.append((placements(lanes)[name], (window - WORST_WINDOW) % model.HALF_SIZE))
    return cases


# TRK0 reports at the highest rate, a window: one every other clock from the first step
TRK0_RATE = 511


def _trk0_rotation(arguments):
    lanes, ids, windows = arguments
    feed = model.full_feed_positions(windows + 1)
    reports = trk0_reports(ids, feed, windows, TRK0_RATE, -SWEEP_LEAD, 2)
    summary, result = placement_run(ids, lanes, windows=windows, reports=reports)
    due = min(len(ids), rated(lanes))
    return summary, {w: due - int(result.starts[w]) for w in range(1, windows - 1)}


def trk0_rotation_runs(lanes_list=LANE_COUNTS, windows=ROTATION_WINDOWS, processes=PROCESSES):
    """{(lanes, set name): (Summary, {window: jobs missed})} of each set of trk0_heavy_sets at every rotation, with
    TRK0 reports at the highest rate in every window."""
    keys = [(lanes, name, ids) for lanes in lanes_list for name, ids in trk0_heavy_sets(lanes).items()]
    runs = _map(_trk0_rotation, [(lanes, ids, windows) for lanes, _, ids in keys], processes)
    return {(lanes, name): run for (lanes, name, _), run in zip(keys, runs)}


def report_cases(lanes, runs, report_runs):
    """The stall cases, and each set of trk0_heavy_sets at the rotation of its window that misses the most jobs under
    TRK0 reports at the highest rate (that of its least end margin when none misses): TRK0's reports cost the sweep
    most where TRK0 holds most of the entries left."""
    cases = stall_cases(lanes, runs)
    for name, ids in trk0_heavy_sets(lanes).items():
        summary, missed = report_runs[(lanes, name)]
        if any(missed.values()):
            window = max(missed, key=lambda w: missed[w])
        else:
            window = min(summary.end_margins, key=lambda w: summary.end_margins[w])
        case = (ids, (window - WORST_WINDOW) % model.HALF_SIZE)
        if case not in cases:
            cases.append(case)
    return cases


def most_stalls(lanes, cases, spacing, firsts, high=1024, processes=PROCESSES, margin=SWEEP_MARGIN, kind="slots"):
    """Largest number of lost clocks ('slots') or TRK0 reports ('reports') per block, spacing clocks apart from each
    of firsts, that serves the cases; and the most clocks of a window in which a port hold holds, in the runs at that
    number."""
    def runs(count):
        jobs = [(ids, lanes, count, first, spacing, SHORT_WINDOWS, rotation, margin, kind) for ids, rotation in cases
                for first in firsts]
        return _map(_stall, jobs, processes)
    low = 0
    while high - low > 1:
        middle = (low + high) // 2
        if all(served for served, _ in runs(middle)):
            low = middle
        else:
            high = middle
    return low, max((holds for _, holds in runs(low)), default=0) if low else 0


def trk0_heavy_sets(lanes):
    """{name: ids} of 128 x N_LANES ids with most of them in TRK0: the placement with the most TRK0 ids, and random
    sets with all of them even or two thirds of them even, at most 512 even ids."""
    count = rated(lanes)
    kinds = placements(lanes)
    name = [name for name in kinds if name.startswith("TRK0")][0]
    sets = {name: kinds[name]}
    rng = np.random.default_rng(lanes)
    for even in sorted({min(model.HALF_SIZE, count), min(model.HALF_SIZE, (2 * count) // 3)}, reverse=True):
        if count - even > model.HALF_SIZE:
            continue
        ids = rng.choice(np.arange(0, model.BURSTS, 2), even, replace=False).tolist()
        ids += rng.choice(np.arange(1, model.BURSTS, 2), count - even, replace=False).tolist()
        sets[f"random, {even} even"] = sorted(int(burst_id) for burst_id in ids)
    return sets


# OVERLOAD
def overload_ids(lanes, count):
    rng = np.random.default_rng(lanes)
    return sorted(int(burst_id) for burst_id in rng.choice(model.BURSTS, count, replace=False))


def overload_run(lanes, count, windows=SHORT_WINDOWS + 2, margin=SWEEP_MARGIN):
    summary, result = placement_run(overload_ids(lanes, count), lanes, margin=margin, windows=windows)
    counted = slice(1, windows - 1)
    return (result.starts[counted].tolist(), int(result.lost[counted].sum()), int(result.full_drops[counted].sum()),
            int(result.late_drops[counted].sum()), len(result.overrun), summary.windows)


# MARGIN: with out_ready low the lanes stop and back-pressure holds the sweep; M makes it plan every clock in time
def late_windows(ids, lanes, margin, out_ready, windows=PRESSURE_WINDOWS + 1):
    feed = model.full_feed_positions(windows + 1)
    result = model.Dispatch(lanes, margin=margin, tracker=open_tracker(id_mask(ids)), out_ready=out_ready).run(
        feed, windows)
    return len([window for window in result.sweep.late_windows if 1 <= window < windows - 1])


def _late(arguments):
    return late_windows(*arguments)


def least_margin(lanes, names=("consecutive steps", "both memories, each group's last bit closed, group 0 empty"),
                 high=SWEEP_MARGIN, processes=PROCESSES):
    """Least M with which no window's sweep runs past the next window's first step under the out_ready patterns
    (pressure_patterns) for the named placements."""
    feed = model.full_feed_positions(PRESSURE_WINDOWS + 2)
    patterns = pressure_patterns(feed)
    kinds = placements(lanes)

    def good(margin):
        jobs = [(kinds[name], lanes, margin, ready) for name in names for _, ready in patterns]
        return not any(_map(_late, jobs, processes))
    if not good(high):
        return None
    low = -1
    while high - low > 1:
        middle = (low + high) // 2
        if good(middle):
            high = middle
        else:
            low = middle
    return high


def margin_bound(lost=0):
    """M that ends a sweep by the next window's first step once it plans every clock: the last issue follows the
    last plan by one clock and the searches can take two more clocks to finish (to group 0 of phase 1, then to the
    first position's group), so M >= 3, plus the clocks lost after that point."""
    return 3 + lost


MARGIN_PATTERNS = ("low 64 clocks up to the close", "bursts: high 50 % of 256 clocks")
MARGIN_FIRSTS = tuple(range(940, 1000, 4))


def _held_late(arguments):
    lanes, margin, count, first, name = arguments
    windows = PRESSURE_WINDOWS + 1
    feed = model.full_feed_positions(windows + 1)
    blocked = stall_clocks(feed, windows, count, first, 1)
    ready = dict(pressure_patterns(feed))[name]
    result = model.Dispatch(lanes, margin=margin, tracker=open_tracker(id_mask(placements(lanes)["consecutive steps"])),
                            out_ready=ready, blocked=blocked).run(feed, windows)
    return len([window for window in result.sweep.late_windows if 1 <= window < windows - 1])


def margin_main(arguments):
    """Late windows with count consecutive clocks lost from each clock of MARGIN_FIRSTS, under out_ready
    back-pressure, at M = 3 and at the RTL's M."""
    began = time.time()
    margins = (margin_bound(), SWEEP_MARGIN)
    counts = (2, 4, 6, 8, 10)
    keys = [(lanes, margin, count) for lanes in (6, 7) for margin in margins for count in counts]
    jobs = [key + (first, name) for key in keys for first in MARGIN_FIRSTS for name in MARGIN_PATTERNS]
    late = _map(_held_late, jobs, arguments.processes)
    totals = {}
    for job, value in zip(jobs, late):
        totals[job[:3]] = totals.get(job[:3], 0) + value
    runs = len(MARGIN_FIRSTS) * len(MARGIN_PATTERNS)
    print(f"Consecutive steps, 128 x N_LANES ids; out_ready patterns {', '.join(MARGIN_PATTERNS)}; the lost clocks "
          f"(both memories' slots taken) start at clock {MARGIN_FIRSTS[0]} to {MARGIN_FIRSTS[-1]} of each window, "
          f"step {MARGIN_FIRSTS[1] - MARGIN_FIRSTS[0]}; {runs} runs of windows 1 to {PRESSURE_WINDOWS - 1} for each "
          "entry, which counts the late windows.")
    rows = [(lanes, margin) + tuple(totals[(lanes, margin, count)] for count in counts)
            for lanes in (6, 7) for margin in margins]
    print_table(("N", "M") + tuple(f"{count} lost" for count in counts), rows)
    print(f"run time {time.time() - began:.0f} s")
    return 0 if all(totals[(lanes, SWEEP_MARGIN, count)] == 0 for lanes in (6, 7) for count in counts
                    if count <= SWEEP_MARGIN - margin_bound()) else 1


# DERIVATION
def sizing_failures(lanes_list=LANE_COUNTS, lead=SWEEP_LEAD, depth=QUEUE_DEPTH, margin=SWEEP_MARGIN,
                    windows=ROTATION_WINDOWS, processes=PROCESSES, names=None):
    """(lanes, placement, Summary) of each placement that loses a job at some rotation."""
    runs = rotation_runs(lanes_list, lead, depth, margin, windows, processes, names)
    return [(lanes, name, summary) for (lanes, name), summary in runs.items() if not summary.served()]


def worst_main(arguments):
    began = time.time()
    processes = arguments.processes
    windows = arguments.windows
    print(f"Sizing of the sweep (chan_model.Dispatch: Sweep, chan_dispatch, lanes, out_ready high), full feed, "
          f"L = {SWEEP_LEAD}, Q = {QUEUE_DEPTH}, M = {SWEEP_MARGIN} unless stated.")
    print(f"Every placement runs {windows} windows, so that windows 1 to {windows - 2} take rotations 1 to "
          f"{windows - 2} in order; figures count those windows.")
    print()
    runs = rotation_runs(LANE_COUNTS, windows=windows, processes=processes)
    rows = []
    for (lanes, name), summary in runs.items():
        rows.append((lanes, name, summary.windows, summary.missed, summary.lost + summary.refused + summary.late,
                     summary.late_windows, summary.misses, summary.start_delay, summary.end_margin, summary.peak))
    print("Placements of 128 x N_LANES ids at every rotation")
    print_table(("N", "placement", "windows", "jobs missed", "jobs lost", "late windows", "clocks lost a window, most",
                 "start delay, most", "end margin, least", "queue peak"), rows)
    print()

    report_runs = trk0_rotation_runs(LANE_COUNTS, windows, processes)
    table = []
    status = 0
    for lanes in LANE_COUNTS:
        cases = short_cases(lanes, runs)
        summaries = [runs[(lanes, name)] for name in placements(lanes)]
        full = [runs[(lanes, name)] for name, ids in placements(lanes).items() if len(ids) == rated(lanes)]
        delay = max(summary.start_delay for summary in full)
        end = min(summary.end_margin for summary in summaries)
        misses = max(summary.misses for summary in summaries)
        depth = least_depth(lanes, cases, processes=processes)
        bound = depth_bound(lanes)
        leads = serving_edges(lanes, cases, "lead", 0, SWEEP_LEAD, 128, processes)
        margins = serving_edges(lanes, cases, "margin", 0, SWEEP_MARGIN, 128, processes)
        margin = least_margin(lanes, processes=processes)
        tightest = stall_cases(lanes, runs)
        burst, _ = most_stalls(lanes, tightest, 2, STALL_FIRSTS, high=512, processes=processes)
        spread, _ = most_stalls(lanes, tightest, None, (0,), high=513, processes=processes)
        reported = report_cases(lanes, runs, report_runs)
        report_burst, burst_holds = most_stalls(lanes, reported, 2, STALL_FIRSTS, high=512, processes=processes,
                                                kind="reports")
        report_spread, spread_holds = most_stalls(lanes, reported, None, (0,), high=513, processes=processes,
                                                  kind="reports")
        served = all(summary.served() for summary in summaries)
        status |= not served or depth is None or depth > QUEUE_DEPTH or bound > QUEUE_DEPTH
        status |= lead_bound(lanes, lanes + 2) > SWEEP_LEAD or margin is None or margin > SWEEP_MARGIN
        table.append((lanes, rated(lanes), "yes" if served else "NO", misses, delay, lead_bound(lanes, delay),
                      leads[0], lead_bound(lanes, lanes + 2), leads[1], depth, bound, margin_bound(), margin,
                      margins[1], end, burst, spread, report_burst, report_spread, max(burst_holds, spread_holds)))
        print(f"N_LANES = {lanes} done at {time.time() - began:.0f} s", flush=True)
    print()
    print("Sizing per lane count, from the worst rotations of every placement, the other settings at the RTL's. "
          "L least: N + 8 + the start delay (formula) and the model's; L bound: N + 8 + N + 2, the most clocks that the "
          "first N jobs can lose. Q least: the model's at L = 24, M = 10; Q bound: 127 N - loads_before(1023 - L - M). "
          "M least: 3 (formula) and the model's with no late window under the out_ready patterns. End margin: "
          "clocks from a sweep's end to the next window's first step. Lost clocks a block: slots of both memories "
          "taken every other clock from the worst clock of the window (burst) or evenly over the block (spread), "
          "whatever rpt_ready is. TRK0 reports a block: no-change updates of TRK0's ids offered at the same clocks, "
          "which the port accepts only while rpt_ready is high, also for the sets with most ids in TRK0 at their "
          "worst rotations (table below); port hold: the most clocks of a window in which a port hold holds, at "
          "those numbers.")
    print_table(("N", "ids", "all served", "clocks lost a window", "start delay", "L least, formula",
                 "L least, model", "L bound", "L most, model", "Q least, model", "Q bound", "M least, formula",
                 "M least, model", "M most, model", "end margin", "lost clocks, burst", "lost clocks, spread",
                 "TRK0 reports, burst", "TRK0 reports, spread", "port hold, clocks a window"), table)
    print()

    rows = []
    for lanes in LANE_COUNTS:
        for name, ids in trk0_heavy_sets(lanes).items():
            summary, missed = report_runs[(lanes, name)]
            rows.append((lanes, name, len(ids), sum(burst_id % 2 == 0 for burst_id in ids), summary.windows,
                         sum(count > 0 for count in missed.values()), summary.missed, max(missed.values()),
                         summary.refused, summary.late, summary.lost, summary.late_windows,
                         summary.most_port_holds, f"{summary.accepted:.0f}"))
    print(f"TRK0 reports at the highest rate: {TRK0_RATE} no-change updates of TRK0's ids offered a window, every "
          f"other clock from clock -{SWEEP_LEAD} (the first step), full feed, out_ready high, windows 1 to "
          f"{windows - 2} (every rotation) counted. The offers that the port holds back wait, so rpt_valid stays high "
          "from the first hold on; accepted: reports accepted a window.")
    print_table(("N", "set", "ids", "TRK0 ids", "windows", "windows missing jobs", "jobs missed", "most in a window",
                 "refused", "late", "lost at E3", "late windows", "port hold, clocks a window", "accepted"), rows)
    print()

    rows = []
    for lanes in LANE_COUNTS:
        for count in (rated(lanes) + 1, rated(lanes) + 64, model.BURSTS):
            starts, lost, refused, late, overrun, counted = overload_run(lanes, count)
            rows.append((lanes, count, ",".join(map(str, sorted(set(starts)))), lost + refused + late,
                         count * counted - sum(starts), overrun))
    print("Overload: random sets over 128 x N_LANES ids; starts per block and jobs lost over the counted blocks")
    print_table(("N", "ids", "starts a block", "lost, refused and late", "ids not started", "dsp_overrun clocks"),
                rows)
    print(f"run time {time.time() - began:.0f} s")
    return status


def main():
    parser = argparse.ArgumentParser(description="Size the sweep lead, the queue and the sweep margin.")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--windows", type=int, default=ROTATION_WINDOWS,
                        help="windows of each placement's run (default: every rotation)")
    parser.add_argument("--worst", action="store_true",
                        help="the worst placements of the ids and the sizes that serve them (the default)")
    parser.add_argument("--margin", action="store_true",
                        help="late windows with clocks lost in the sweep's last clocks under out_ready back-pressure")
    parser.add_argument("--backpressure", action="store_true",
                        help="count the jobs that the 'eco' and 'eco3' dispatch rules drop under out_ready patterns")
    parser.add_argument("--patterns", type=Path, default=None,
                        help="with --backpressure: the bench's patterns file "
                             "(default tests/cases/dispatch/patterns.txt)")
    parser.add_argument("--compare", type=Path, default=None,
                        help="with --backpressure: a bench log whose DISPATCH lines are compared with the model")
    arguments = parser.parse_args()
    if arguments.backpressure:
        return backpressure_main(arguments)
    if arguments.margin:
        return margin_main(arguments)
    return worst_main(arguments)


if __name__ == "__main__":
    sys.exit(main())
