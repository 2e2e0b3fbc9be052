import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chan_model  # noqa: E402

SPECTRA = 6            # spectra written; windows 0..SPECTRA-2 are read
WINDOWS = SPECTRA - 1
JOBS = 1024            # job slots per window, one per id
SETS = 4               # coefficient sets


def random_value(rng):
    roll = rng.random()
    if roll < 0.15:
        return rng.choice((-32768, 32767, -32767, 0))
    if roll < 0.25:
        return rng.randint(-64, 64)
    return rng.randint(-32768, 32767)


def make_sets(rng):
    sets = [[0x7FFF] * 8, [-32768] * 8]
    mixed = [0, -32768, 0x7FFF, 1, -1, 16384, -16384, 0]
    rng.shuffle(mixed)
    sets.append(mixed)
    sets.append([rng.randint(-32768, 32767) for _ in range(8)])
    return sets


def make_jobs(rng):
    """Each window lists every id once; some bases sit on the read-window edges."""
    ids = list(range(1024))
    rng.shuffle(ids)
    bases = [rng.randrange(1024) for _ in range(JOBS)]
    for index in range(0, JOBS, 64):
        bases[index] = 1023
        bases[index + 1] = 1017
        bases[index + 2] = rng.randrange(1016, 1024)
        bases[index + 3] = rng.randrange(0, 8)
    return list(zip(ids, bases))


def generate(folder, seed):
    rng = random.Random(seed)
    spectra = [np.array([[random_value(rng), random_value(rng)] for _ in range(1024)]) for _ in range(SPECTRA)]
    sets = make_sets(rng)
    windows = [make_jobs(rng) for _ in range(WINDOWS)]

    with open(os.path.join(folder, "spectra.hex"), "w") as out:
        for by_bin in spectra:
            for p in range(1024):
                re, im = by_bin[chan_model.position_bin(p)]
                out.write("%08x\n" % (((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)))
    with open(os.path.join(folder, "coefs.hex"), "w") as out:
        for coefs in sets:
            for c in coefs:
                out.write("%04x\n" % (c & 0xFFFF))
    with open(os.path.join(folder, "jobs.hex"), "w") as out:
        for jobs in windows:
            for job_id, base in jobs:
                out.write("%05x\n" % ((job_id << 10) | base))
    # Full-scale bins can carry k(t) past 16 bits; the lane keeps the low 16 bits, as the model does unchecked.
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        for m, jobs in enumerate(windows):
            bases = np.array([base for _, base in jobs])
            parity = np.full(len(jobs), m & 1)
            x_re, x_im = chan_model.gather_window(spectra[m][:, 0], spectra[m][:, 1], bases)
            kept = [chan_model.lane_window(x_re, x_im, np.array(coefs), bases, parity, check=False) for coefs in sets]
            for job in range(len(jobs)):
                for z_re, z_im in kept:
                    out.write(chan_model.window_hex(z_re[job], z_im[job]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    generate(args.folder, args.seed)


if __name__ == "__main__":
    main()
