#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import chan_model  # noqa: E402

BLOCK = 512
POINTS = 1024
BLOCKS = 5
TAIL = 200


def wrap16(value):
    assert -0x8000 <= value < 0x8000, f"{value} overflows 16 bits"
    return value


def twiddle(size, i):
    return (round(16384 * math.cos(2 * math.pi * i / size)),
            round(-16384 * math.sin(2 * math.pi * i / size)))


def cmul(d, w):
    dr, di = d
    wr, wi = w
    return (wrap16((dr * wr - di * wi) >> 14), wrap16((dr * wi + di * wr) >> 14))


def spectrum(old, new):
    # Transform arithmetic of the specification, in stream position order.
    a = []
    b = []
    for n in range(BLOCK):
        ur, ui = old[n]
        vr, vi = new[n]
        a.append(((ur + vr) >> 2, (ui + vi) >> 2))
        b.append(cmul(((ur - vr) >> 2, (ui - vi) >> 2), twiddle(POINTS, n)))
    for s in (a, b):
        size = BLOCK
        while size >= 2:
            half = size // 2
            for g in range(0, BLOCK, size):
                for i in range(half):
                    xr, xi = s[g + i]
                    yr, yi = s[g + i + half]
                    s[g + i] = ((xr + yr) >> 1, (xi + yi) >> 1)
                    s[g + i + half] = cmul(((xr - yr) >> 1, (xi - yi) >> 1), twiddle(size, i))
            size //= 2
    stream = []
    for j in range(BLOCK):
        stream.append(a[j])
        stream.append(b[j])
    return stream


def rev9(value):
    return int(f"{value:09b}"[::-1], 2)


def bin_of(position):
    return (rev9(position >> 1) << 1) | (position & 1)


def dft_check(old, new, stream):
    # The fixed-point result must stay within a few LSBs of DFT / 2048.
    x = [complex(*s) for s in old + new]
    worst = 0.0
    for p in range(0, POINTS, 37):
        k = bin_of(p)
        exact = sum(x[t] * complex(math.cos(2 * math.pi * k * t / POINTS),
                                   -math.sin(2 * math.pi * k * t / POINTS)) for t in range(POINTS))
        worst = max(worst, abs(exact / 2048 - complex(*stream[p])))
    assert worst < 16, f"fixed-point transform off by {worst:.1f} LSB"


def model_check(old, new, stream):
    # The project model, written apart from this file, must give the same words.
    columns = [list(c) for c in zip(*(old + new))]
    model_re, model_im = chan_model.transform_stream(columns[0][:BLOCK], columns[1][:BLOCK],
                                                     columns[0][BLOCK:], columns[1][BLOCK:])
    for p in range(POINTS):
        assert (int(model_re[p]), int(model_im[p])) == stream[p], f"model differs at position {p}"


def full_scale(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def make_case(name, rng):
    samples = []
    valids = []
    if name == "random":
        samples = [full_scale(rng) for _ in range(BLOCK * BLOCKS)]
        valids = [1, 0] * len(samples)
    elif name == "tone":
        for t in range(BLOCK * BLOCKS):
            angle = 2 * math.pi * t / POINTS
            samples.append((round(32000 * math.cos(angle)), round(32000 * math.sin(angle))))
        valids = [1, 0] * len(samples)
    elif name == "corner":
        # Square waves at bin 1 with the extreme codes give the largest bin.
        for t in range(BLOCK * BLOCKS):
            angle = 2 * math.pi * (t + 0.5) / POINTS
            samples.append((32767 if math.cos(angle) > 0 else -32768,
                            32767 if math.sin(angle) > 0 else -32768))
        valids = [1, 0] * len(samples)
    elif name == "gaps":
        samples = [full_scale(rng) for _ in range(BLOCK * BLOCKS)]
        accepted = 0
        last = 0
        while accepted < len(samples):
            valid = 1 if rng.random() < 0.4 else 0
            valids.append(valid)
            if valid and not last:
                accepted += 1
                last = 1
            else:
                last = 0
    else:
        raise SystemExit(f"unknown case {name}")
    valids += [0] * TAIL

    # Clock-by-clock stimulus; a dropped valid carries noise that must not enter.
    stimulus = []
    drops = 0
    taken = 0
    last = 0
    for valid in valids:
        if valid and not last:
            word = samples[taken]
            taken += 1
            last = 1
        else:
            word = full_scale(rng) if valid else (0, 0)
            drops += valid
            last = 0
        stimulus.append((valid << 32) | ((word[0] & 0xFFFF) << 16) | (word[1] & 0xFFFF))

    blocks = [samples[k * BLOCK:(k + 1) * BLOCK] for k in range(BLOCKS)]
    spectra = [spectrum(blocks[m - 1], blocks[m]) for m in range(1, BLOCKS)]
    dft_check(blocks[0], blocks[1], spectra[0])
    for m in range(1, BLOCKS):
        model_check(blocks[m - 1], blocks[m], spectra[m - 1])
    if name == "tone":
        peak = max(range(POINTS), key=lambda p: abs(complex(*spectra[0][p])))
        assert bin_of(peak) == 1, "tone is not at bin 1"
    return stimulus, spectra, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("random", "tone", "corner", "gaps"):
        rng = random.Random(f"{name}-{args.seed}")
        stimulus, spectra, drops = make_case(name, rng)
        (out / f"{name}_stim.hex").write_text("".join(f"{w:09x}\n" for w in stimulus))
        words = [((r & 0xFFFF) << 16) | (i & 0xFFFF) for s in spectra for (r, i) in s]
        (out / f"{name}_expect.hex").write_text("".join(f"{w:08x}\n" for w in words))
        (out / f"{name}_meta.hex").write_text(f"{len(stimulus):08x}\n{len(spectra):08x}\n{drops:08x}\n")
        print(f"{name}: {len(stimulus)} clocks, {len(spectra)} spectra, {drops} drops")


if __name__ == "__main__":
    main()
