#!/usr/bin/env python3
import math
import pathlib
import sys

POINTS = 1024
SCALE = 16384


def cosine(k):
    return round(SCALE * math.cos(2 * math.pi * k / POINTS))


def folded(size, i):
    # Twiddle W_size^i rebuilt from the quarter-wave table as chan_fft_twiddle does it.
    k = i * (POINTS // size)
    low = k % 256
    if k < 256:
        return cosine(low), -cosine(256 - low)
    return -cosine(256 - low), -cosine(low)


def check():
    for size in [1024, 512, 256, 128, 64, 32, 16, 8, 4, 2]:
        for i in range(size // 2):
            exact = (round(SCALE * math.cos(2 * math.pi * i / size)),
                     round(-SCALE * math.sin(2 * math.pi * i / size)))
            if folded(size, i) != exact:
                sys.exit(f"fold differs at W_{size}^{i}: {folded(size, i)} {exact}")


def main():
    check()
    lines = [
        "// Quarter-wave cosine table round(16384 cos(2 pi k / 1024)), written by rtl/chan_fft_cos_table.py.",
        "module chan_fft_cos_table (",
        "  input  logic [8:0]  index,   // 0 to 256",
        "  output logic [14:0] value",
        ");",
        "",
        "  always_comb begin",
        "    value = 15'd0;",
        "    case (index)",
    ]
    for k in range(257):
        lines.append(f"      9'd{k}: value = 15'd{cosine(k)};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    target = pathlib.Path(__file__).with_suffix(".sv")
    target.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
