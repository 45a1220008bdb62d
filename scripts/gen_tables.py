#!/usr/bin/env python3
"""Write rtl/ulc_tables_pkg.sv, the ROM and twiddle constants of the correlator."""

import argparse
import math
import pathlib
import sys

ROOT_LENGTH = 139
ROOT_SCALE = 2047
ROOT_HALF = ROOT_LENGTH // 2
FFT_SIZE = 256
TWIDDLE_SCALE = 16384
TWIDDLE_COUNT = FFT_SIZE // 2
OCTANT = FFT_SIZE // 8

OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ulc_tables_pkg.sv"


def round_half_up(value):
    # refuse a value near a half, whose rounding would hang on the last bit of the sine
    nearest = math.floor(value + 0.5)
    if abs(abs(value - math.floor(value)) - 0.5) < 1e-6:
        raise ValueError(f"{value!r} lies too close to a rounding boundary")
    return nearest


def triangle_table():
    return [(n * (n + 1) // 2) % ROOT_LENGTH for n in range(ROOT_LENGTH)]


def root_tables():
    cosine = []
    sine = []
    for q in range(ROOT_LENGTH):
        angle = 2.0 * math.pi * q / ROOT_LENGTH
        cosine.append(round_half_up(ROOT_SCALE * math.cos(angle)))
        sine.append(round_half_up(ROOT_SCALE * math.sin(angle)))
    # the root generator reads only the first half of each table
    for q in range(1, ROOT_LENGTH):
        if cosine[ROOT_LENGTH - q] != cosine[q] or sine[ROOT_LENGTH - q] != -sine[q]:
            raise ValueError(f"root tables are not symmetric at {q}")
    return cosine, sine


def twiddle_tables():
    cosine = []
    sine = []
    for m in range(TWIDDLE_COUNT):
        angle = 2.0 * math.pi * m / FFT_SIZE
        cosine.append(round_half_up(TWIDDLE_SCALE * math.cos(angle)))
        sine.append(round_half_up(TWIDDLE_SCALE * math.sin(angle)))
    # the three-product twiddles read the first octant only
    for m in range(TWIDDLE_COUNT):
        mirror = FFT_SIZE // 4 - m
        if 0 <= mirror and (cosine[mirror] != sine[m] or sine[mirror] != cosine[m]):
            raise ValueError(f"twiddles are not symmetric about 64 at {m}")
        if 0 < m and (cosine[TWIDDLE_COUNT - m] != -cosine[m] or sine[TWIDDLE_COUNT - m] != sine[m]):
            raise ValueError(f"twiddles are not symmetric about 128 at {m}")
    return cosine, sine


def signed_width(bound):
    width = 1
    while (1 << (width - 1)) - 1 < math.floor(bound):
        width += 1
    return width


def magnitude_bounds():
    """Bound the magnitude of every IFFT value over all 12-bit bins and roots.

    Each floor adds less than 1 to a part, so less than sqrt(2) to a
    magnitude, and a halving floor of an integer less than sqrt(2)/2. Inputs
    that are always zero stay zero, which keeps the bounds of the early stages
    well below 16 bits.
    """
    root_magnitude = max(math.hypot(c, s) for c, s in zip(*root_tables()))
    twiddle_magnitude = [math.hypot(c, s) for c, s in zip(*twiddle_tables())]
    bin_magnitude = math.hypot(2048, 2048)
    product = bin_magnitude * root_magnitude / 2048 + math.sqrt(2)

    bound = []
    for position in range(FFT_SIZE):
        n = (int(f"{position:08b}"[::-1], 2) + 11) % FFT_SIZE
        bound.append(product if n < ROOT_LENGTH else 0.0)
    outputs = [max(bound)]
    twiddled = [0.0]

    for stage in range(1, 9):
        delay = 1 << (stage - 1)
        halve = stage <= 5
        result = [0.0] * FFT_SIZE
        widest_twiddled = 0.0
        for base in range(0, FFT_SIZE, 2 * delay):
            for j in range(delay):
                m = j * (TWIDDLE_COUNT // delay)
                lower = bound[base + j + delay]
                if m in (0, TWIDDLE_COUNT // 2):
                    twiddle = lower
                else:
                    twiddle = lower * twiddle_magnitude[m] / TWIDDLE_SCALE + math.sqrt(2)
                widest_twiddled = max(widest_twiddled, twiddle)
                value = bound[base + j] + twiddle
                if halve:
                    value = value / 2 + math.sqrt(2) / 2
                result[base + j] = value
                result[base + j + delay] = value
        bound = result
        outputs.append(max(bound))
        twiddled.append(widest_twiddled)
    return outputs, twiddled


def literal(value, width):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'sd{value}"


def case_function(name, result, index_width, values, value_width, signed):
    lines = [f"  function automatic logic {result} {name}(input logic [{index_width - 1}:0] index);"]
    lines.append("    case (index)")
    for index, value in enumerate(values):
        text = literal(value, value_width) if signed else f"{value_width}'d{value}"
        lines.append(f"      {index_width}'d{index}: return {text};")
    if len(values) < (1 << index_width):
        lines.append("      default: return '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines


def package_text():
    triangle = triangle_table()
    root_cosine, root_sine = root_tables()
    twiddle_cosine, twiddle_sine = twiddle_tables()
    outputs, twiddled = magnitude_bounds()
    power_width = math.floor(outputs[-1] ** 2).bit_length()

    lines = ["// generated by scripts/gen_tables.py, do not edit", ""]
    lines.append("package ulc_tables_pkg;")
    lines.append("")
    lines.append("  // n(n+1)/2 mod 139")
    lines += case_function("zc_triangle", "[7:0]", 8, triangle, 8, False)
    lines.append("")
    lines.append("  // round(2047 cos(2 pi q / 139)) and round(2047 sin(2 pi q / 139)) for q up to")
    lines.append(f"  // {ROOT_HALF}, as C[139 - q] = C[q] and S[139 - q] = -S[q]")
    lines += case_function("zc_cos_half", "signed [11:0]", 7, root_cosine[:ROOT_HALF + 1], 12, True)
    lines.append("")
    lines += case_function("zc_sin_half", "signed [11:0]", 7, root_sine[:ROOT_HALF + 1], 12, True)
    lines.append("")
    lines.append("  // round(16384 cos(2 pi m / 256)) and round(16384 sin(2 pi m / 256))")
    lines += case_function("twiddle_cos", "signed [15:0]", 7, twiddle_cosine, 16, True)
    lines.append("")
    lines += case_function("twiddle_sin", "signed [15:0]", 7, twiddle_sine, 16, True)
    lines.append("")
    lines.append(f"  // the same for m up to {OCTANT}, with their sum and difference")
    octant_cosine = twiddle_cosine[:OCTANT + 1]
    octant_sine = twiddle_sine[:OCTANT + 1]
    octant_sum = [c + s for c, s in zip(octant_cosine, octant_sine)]
    octant_difference = [c - s for c, s in zip(octant_cosine, octant_sine)]
    lines += case_function("octant_cos", "[14:0]", 6, octant_cosine, 15, False)
    lines.append("")
    lines += case_function("octant_sin", "[14:0]", 6, octant_sine, 15, False)
    lines.append("")
    lines += case_function("octant_sum", "[14:0]", 6, octant_sum, 15, False)
    lines.append("")
    lines += case_function("octant_difference", "[14:0]", 6, octant_difference, 15, False)
    lines.append("")
    lines.append("  // bits of a part of the IFFT input (stage 0), of a stage output and of a")
    lines.append("  // twiddled lower input, from magnitude bounds over all bins")
    lines.append("  function automatic int fft_width(input int stage);")
    lines.append("    case (stage)")
    for stage, bound in enumerate(outputs):
        lines.append(f"      {stage}: return {signed_width(bound)};")
    lines.append("      default: return 16;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int fft_twiddled_width(input int stage);")
    lines.append("    case (stage)")
    for stage, bound in enumerate(twiddled):
        if stage > 0:
            lines.append(f"      {stage}: return {signed_width(bound)};")
    lines.append("      default: return 18;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append(f"  // outputs stay below {math.ceil(outputs[-1])} in magnitude, so a power takes {power_width} bits")
    lines.append(f"  localparam int FFT_POWER_WIDTH = {power_width};")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="fail if the file differs from what would be written")
    args = parser.parse_args()

    text = package_text()
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"{args.output} is out of date; run {pathlib.Path(__file__).name}", file=sys.stderr)
            return 1
        return 0
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
