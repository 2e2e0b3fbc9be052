"""Lane counts 2 to 7 at 128 x N_LANES open ids: jobs lost at L = 47, Q = 52 and D = 7, and the least L and Q.

losses runs the sizing cases of size_queue.py on dispatch_counts and on Dispatch (preload registers and flush,
out_ready high); least bisects L - D and Q by the sizing rule of Specification, Size and sizing.
"""
import argparse
import json
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chan_model as model  # noqa: E402
import size_queue as sq  # noqa: E402

LEAD = 47
DEPTH = 52
DELAY = 7
LANES = (2, 3, 4, 5, 6, 7)
WINDOWS = 10                       # dispatch_counts: windows 0..9, window 0 discarded, 9 counted
PRELOAD_WINDOWS = 11               # Dispatch with preload: run 11, count windows 1..9 (as size_queue.PressureRow)
RANDOM_SEEDS = tuple(range(1, 17))
GAP_SEEDS = (1, 2)
PROCESSES = 4


def cases(lanes):
    """(kind, name, mask) of the full-feed cases at the rated load 128 x lanes."""
    count = 128 * lanes
    out = [("contiguous", f"contiguous {count}", sq.id_mask(range(count)))]
    for seed in RANDOM_SEEDS:
        rng = np.random.default_rng(seed)
        out.append(("random", f"random {count} seed {seed}", sq.id_mask(rng.choice(model.BURSTS, count, replace=False))))
    out.append(("strided", f"strided {count} (id[2:0] < {lanes})", (np.arange(model.BURSTS) & 7) < lanes))
    out.append(("all 1024", "all 1024", np.ones(model.BURSTS, dtype=bool)))
    for first in (0, 3, 509, 1016):
        out.append(("adjacent 8", f"adjacent 8 from {first}", sq.id_mask(range(first, first + 8))))
    for burst_id in (0, 1, 777, 1023):
        out.append(("lone", f"lone {burst_id}", sq.id_mask([burst_id])))
    return out


def gap_cases(lanes):
    count = 128 * lanes
    rng = np.random.default_rng(1)
    return [
        ("gaps, contiguous", f"gaps, contiguous {count}", sq.id_mask(range(count))),
        ("gaps, random", f"gaps, random {count}", sq.id_mask(rng.choice(model.BURSTS, count, replace=False))),
        ("gaps, strided", f"gaps, strided {count}", (np.arange(model.BURSTS) & 7) < lanes),
    ]


def feed(kind, windows):
    if kind == "full":
        return model.full_feed_positions(windows + 1)
    return model.gap_feed_positions(windows + 1, np.random.default_rng(kind))


# SIZING MODEL (dispatch_counts)
def counts_losses(lanes, case_list, feed_kind, rotations, lead=LEAD, depth=DEPTH, delay=DELAY):
    """Per case: arrays (blocks,) of jobs lost and refused, counting only blocks 1..WINDOWS-1."""
    masks = np.array([mask for _, _, mask in case_list for _ in rotations])
    rotation = np.array([r for _ in case_list for r in rotations])
    starts, refused, _ = sq.dispatch_batch(masks, lanes, lead, depth, delay, rotation, feed(feed_kind, WINDOWS),
                                           PROCESSES)
    out = {}
    for index, (kind, name, mask) in enumerate(case_list):
        rows = slice(index * len(rotations), (index + 1) * len(rotations))
        target = min(int(mask.sum()), 128 * lanes)
        lost = (target - starts[rows, 1:]).ravel()
        out[name] = (kind, lost, refused[rows, 1:].ravel())
    return out


# RTL MODEL (Dispatch with preload registers and flush, out_ready high)
def _preload_run(arguments):
    lanes, mask, rotation, feed_kind, lead, depth, delay = arguments
    positions = feed(feed_kind, PRELOAD_WINDOWS + 1)
    dispatch = model.Dispatch(lanes, lead, depth, delay, sq.open_tracker(mask),
                              out_ready=np.ones(int(positions[-1]) + 4096, dtype=bool))
    result = dispatch.run(positions, PRELOAD_WINDOWS, rotation)
    counted = slice(1, PRELOAD_WINDOWS - 1)
    target = min(int(mask.sum()), 128 * lanes)
    not_started = int(mask.sum()) - result.starts[counted]
    if (not_started != result.full_drops[counted] + result.late_drops[counted]).any():
        raise AssertionError("jobs not started != refused + late")
    return (target - result.starts[counted]).tolist(), result.full_drops[counted].tolist(), \
        result.late_drops[counted].tolist()


def preload_losses(lanes, case_list, feed_kind, rotations, lead=LEAD, depth=DEPTH, delay=DELAY):
    jobs = [(lanes, mask, r, feed_kind, lead, depth, delay) for _, _, mask in case_list for r in rotations]
    with Pool(PROCESSES) as own:
        results = own.map(_preload_run, jobs, chunksize=8)
    out = {}
    for index, (kind, name, mask) in enumerate(case_list):
        part = results[index * len(rotations):(index + 1) * len(rotations)]
        lost = np.array([v for row in part for v in row[0]])
        refused = np.array([v for row in part for v in row[1]])
        late = np.array([v for row in part for v in row[2]])
        out[name] = (kind, lost, refused)
    return out


def summarize(by_name):
    """Per kind: blocks, blocks with a loss, lost min/median/max (all blocks), lost min/median/max over blocks with a
    loss, refused total, lost total."""
    kinds = {}
    for name, (kind, lost, refused) in by_name.items():
        entry = kinds.setdefault(kind, {"lost": [], "refused": []})
        entry["lost"].append(lost)
        entry["refused"].append(refused)
    summary = {}
    for kind, entry in kinds.items():
        lost = np.concatenate(entry["lost"])
        refused = np.concatenate(entry["refused"])
        losing = lost[lost > 0]
        summary[kind] = {
            "blocks": int(lost.size),
            "blocks_with_loss": int((lost > 0).sum()),
            "share_with_loss": float((lost > 0).mean()),
            "lost_min": int(lost.min()), "lost_median": float(np.median(lost)), "lost_max": int(lost.max()),
            "lost_mean": float(lost.mean()),
            "losing_min": int(losing.min()) if losing.size else 0,
            "losing_median": float(np.median(losing)) if losing.size else 0,
            "losing_p90": float(np.percentile(losing, 90)) if losing.size else 0,
            "lost_total": int(lost.sum()), "refused_total": int(refused.sum()),
            "blocks_refusing": int((refused > 0).sum()),
            "negative": int((lost < 0).sum()),
        }
    return summary


# LEAST L AND Q BY THE SIZING RULE
def passes(lanes, lead, depth, delays, case_list, rotations, feed_kind="full"):
    for delay in delays:
        out = counts_losses(lanes, case_list, feed_kind, rotations, lead, depth, delay)
        if any((lost != 0).any() for _, lost, _ in out.values()):
            return False
    return True


def least_lead(lanes, case_list, rotations, high=1000):
    low = 0
    assert passes(lanes, high, sq.UNBOUNDED, (0,), case_list, rotations)
    while high - low > 1:
        middle = (low + high) // 2
        if passes(lanes, middle, sq.UNBOUNDED, (0,), case_list, rotations):
            high = middle
        else:
            low = middle
    return high


def least_depth(lanes, lead, case_list, rotations, delays, high=1024):
    low = 0
    assert passes(lanes, lead, high, delays, case_list, rotations)
    while high - low > 1:
        middle = (low + high) // 2
        if passes(lanes, lead, middle, delays, case_list, rotations):
            high = middle
        else:
            low = middle
    return high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=("losses", "least"))
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANES))
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    began = time.time()
    report = {}
    if arguments.part == "losses":
        for lanes in arguments.lanes:
            row = {}
            all_rot = tuple(range(model.HALF_SIZE))
            step8 = tuple(range(0, model.HALF_SIZE, 8))
            full = counts_losses(lanes, cases(lanes), "full", all_rot)
            gaps = {}
            for seed in GAP_SEEDS:
                for name, value in counts_losses(lanes, gap_cases(lanes), seed, step8).items():
                    old = gaps.get(name)
                    gaps[name] = value if old is None else (value[0], np.concatenate([old[1], value[1]]),
                                                             np.concatenate([old[2], value[2]]))
            row["counts_full"] = summarize(full)
            row["counts_gaps"] = summarize(gaps)
            pfull = preload_losses(lanes, cases(lanes), "full", step8)
            pgaps = {}
            for seed in GAP_SEEDS:
                for name, value in preload_losses(lanes, gap_cases(lanes), seed, step8).items():
                    old = pgaps.get(name)
                    pgaps[name] = value if old is None else (value[0], np.concatenate([old[1], value[1]]),
                                                              np.concatenate([old[2], value[2]]))
            row["preload_full"] = summarize(pfull)
            row["preload_gaps"] = summarize(pgaps)
            report[lanes] = row
            print(f"lanes {lanes} done at {time.time() - began:.0f} s", flush=True)
    elif arguments.part == "least":
        step8 = tuple(range(0, model.HALF_SIZE, 8))
        step32 = tuple(range(0, model.HALF_SIZE, 32))
        for lanes in arguments.lanes:
            case_list = cases(lanes)
            effective = least_lead(lanes, case_list, step8)
            # check the bisection: effective - 1 fails, effective .. effective + 16 pass
            above = [passes(lanes, lead, sq.UNBOUNDED, (0,), case_list, step8)
                     for lead in range(effective, effective + 17)]
            below = passes(lanes, effective - 1, sq.UNBOUNDED, (0,), case_list, step8)
            lead = effective + max(sq.JOB_DELAYS)
            depth = least_depth(lanes, lead, case_list, step8, sq.JOB_DELAYS)
            depth_nominal = least_depth(lanes, lead, case_list, step8, (DELAY,))
            short = passes(lanes, lead, depth - 1, sq.JOB_DELAYS, case_list, step8)
            gap_ok = all(passes(lanes, lead, depth, sq.JOB_DELAYS, gap_cases(lanes), step32, seed) for seed in GAP_SEEDS)
            report[lanes] = {"effective_lead": effective, "above_all_pass": all(above), "below_passes": below,
                             "lead": lead, "depth": depth, "depth_at_d7": depth_nominal,
                             "depth_minus_1_passes": short, "gaps_pass_at_lead_depth": gap_ok}
            print(lanes, report[lanes], f"{time.time() - began:.0f} s", flush=True)
    report["run_time_s"] = round(time.time() - began, 1)
    arguments.out.write_text(json.dumps(report, indent=1))
    print(json.dumps(report, indent=1))


if __name__ == "__main__":
    main()
