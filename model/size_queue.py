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


def main():
    parser = argparse.ArgumentParser(description="Size the sweep lead and the job queue.")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    arguments = parser.parse_args()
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
