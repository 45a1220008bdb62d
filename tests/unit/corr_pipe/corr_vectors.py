#!/usr/bin/env python3
"""Frames and expected window records for the corr_pipe unit testbench.

Expected values follow the Huambo-ULC specification, section Correlation.
"""

import argparse
import cmath
import math
import pathlib
import random
import sys

ROOT_LENGTH = 139
SIZE = 256
HEAD_BINS = 11
WINDOWS = 8
MASK31 = (1 << 31) - 1


def round_half_up(value):
    return math.floor(value + 0.5)


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def conjugate_root(root, n):
    q = (root * (n * (n + 1) // 2)) % ROOT_LENGTH
    angle = 2 * math.pi * q / ROOT_LENGTH
    return round_half_up(2047 * math.cos(angle)), round_half_up(2047 * math.sin(angle))


def twiddle(m):
    angle = 2 * math.pi * m / SIZE
    return round_half_up(16384 * math.cos(angle)), round_half_up(16384 * math.sin(angle))


def products(bins, root):
    result = []
    for n, (bi, bq) in enumerate(bins):
        c, s = conjugate_root(root, n)
        result.append(((bi * c - bq * s) >> 11, (bi * s + bq * c) >> 11))
    return result


def frame_input(prods):
    natural = [(0, 0)] * SIZE
    for n, value in enumerate(prods):
        natural[(n - 11) % SIZE] = value
    return natural


def ifft(natural):
    x = [natural[bitrev8(i)] for i in range(SIZE)]
    for stage in range(1, 9):
        delay = 1 << (stage - 1)
        shift = 1 if stage <= 5 else 0
        for base in range(0, SIZE, 2 * delay):
            for j in range(delay):
                ai, aq = x[base + j]
                bi, bq = x[base + j + delay]
                wi, wq = twiddle(j * 128 // delay)
                ti = (bi * wi - bq * wq) >> 14
                tq = (bi * wq + bq * wi) >> 14
                x[base + j] = (wrap((ai + ti) >> shift, 16), wrap((aq + tq) >> shift, 16))
                x[base + j + delay] = (wrap((ai - ti) >> shift, 16), wrap((aq - tq) >> shift, 16))
    return x


def float_error(natural, y):
    worst = 0.0
    for t in range(SIZE):
        exact = sum(complex(*natural[k]) * cmath.exp(2j * math.pi * k * t / SIZE)
                    for k in range(SIZE) if natural[k] != (0, 0)) / 32
        worst = max(worst, abs(exact - complex(*y[t])))
    return worst


def peaks(y, win_len, thr):
    length = win_len + 1
    records = []
    for w in range(WINDOWS):
        best = None
        for offset in range(length):
            yi, yq = y[w * length + offset]
            power = (yi * yi + yq * yq) & MASK31
            if best is None or power > best[0]:
                best = (power, offset, yi, yq)
        power, offset, yi, yq = best
        records.append({"detect": int(power >= max(thr, 1)), "offset": offset,
                        "power": power, "re": yi, "im": yq})
    return records


def random_bins(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ROOT_LENGTH)]


def aligned_bins(root, peak):
    # bins whose products add in phase at output peak
    bins = []
    for n in range(ROOT_LENGTH):
        c, s = conjugate_root(root, n)
        k = (n - 11) % SIZE
        angle = -2 * math.pi * k * peak / SIZE - math.atan2(s, c)
        bins.append((max(-2048, min(2047, round_half_up(2047 * math.cos(angle)))),
                     max(-2048, min(2047, round_half_up(2047 * math.sin(angle))))))
    return bins


def make_frames(rng, count):
    frames = []
    slot = 0
    for index in range(count):
        root = rng.randint(1, 138)
        win_len = rng.choice([0, 31, rng.randint(0, 31), rng.randint(0, 31)])
        if index == 0:
            bins = [(0, 0)] * ROOT_LENGTH
            bins[20] = (1500, -700)
        elif index == 1:
            bins = [(0, 0)] * ROOT_LENGTH
            bins[5] = (-2048, 2047)
        elif index == 2:
            bins = [(-2048, -2048)] * ROOT_LENGTH
        elif index == 3:
            bins = aligned_bins(root, rng.randint(0, SIZE - 1))
        elif index == 4:
            # every power is zero, so each peak is the first sample of its window
            bins = [(0, 0)] * ROOT_LENGTH
            win_len = 31
        elif index == 5:
            # small bins give many equal powers
            bins = [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(ROOT_LENGTH)]
            win_len = rng.randint(8, 31)
        else:
            bins = random_bins(rng)
        gap = rng.choice([0, 0, 0, 0, 1, 2, 3, rng.randint(4, 40), rng.randint(100, 700)])
        if index == 0:
            gap = 0
        slot = rng.choice([s for s in range(3) if s != slot])
        frames.append({"root": root, "win_len": win_len, "bins": bins, "gap": gap,
                       "slot": slot, "ctx": rng.randint(0, 255)})
    return frames


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("--frames", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = make_frames(rng, args.frames)
    lines = [f"{len(frames):018x}"]
    worst_error = 0.0
    detections = 0
    for frame in frames:
        natural = frame_input(products(frame["bins"], frame["root"]))
        y = ifft(natural)
        worst_error = max(worst_error, float_error(natural, y))
        trial = peaks(y, frame["win_len"], MASK31)
        powers = sorted(record["power"] for record in trial)
        thr = rng.choice([0, MASK31, powers[0], powers[3], powers[7],
                          max(powers[4] - 1, 0), rng.randint(0, MASK31)])
        records = peaks(y, frame["win_len"], thr)
        detections += sum(record["detect"] for record in records)
        # line layout as corr_pipe_tb.sv reads it
        header = (frame["gap"] << 54) | (frame["slot"] << 52) | (frame["ctx"] << 44) \
            | (thr << 13) | (frame["win_len"] << 8) | frame["root"]
        lines.append(f"{header:018x}")
        for bi, bq in frame["bins"]:
            lines.append(f"{((bi & 0xfff) << 12) | (bq & 0xfff):018x}")
        for record in records:
            word = (record["detect"] << 68) | (record["offset"] << 63) | (record["power"] << 32) \
                | ((record["re"] & 0xffff) << 16) | (record["im"] & 0xffff)
            lines.append(f"{word:018x}")

    lines.append(f"{(0xE0F << 60) | len(frames):018x}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"frames {len(frames)}, records {len(frames) * WINDOWS}, detected {detections}")
    print(f"largest distance from a floating-point IDFT: {worst_error:.2f}")
    # floor rounding adds up to about 1.4 per halving stage and doubles with
    # each of the last three, so no output lies further than 64 from the IDFT
    if worst_error > 64:
        print("FAIL: the fixed-point IFFT departs from the IDFT", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
