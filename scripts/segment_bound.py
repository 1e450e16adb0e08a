#!/usr/bin/env python3
# Largest coded segment
import argparse
import math
import time
from pathlib import Path

import numpy as np

PIXELS = 256
PIXEL_LIMIT = 1 << 16
UNARY_LIMIT = 15
ESCAPE_LENGTH = 31
STATISTIC_START = 16
STATISTIC_LIMIT = 1 << 18
PARAMETERS = 16
WORD_BITS = 128
FORMAT_WORDS = 62
TAG_FIRST = 0x2000
TAG_LAST = 0x3FFF
ROOT = Path(__file__).resolve().parent.parent


def rice_parameter(statistic):
    return min(UNARY_LIMIT, (statistic >> 3).bit_length())


def decay(statistic):
    return statistic - (statistic >> 2)


def code_length(mapped, parameter):
    quotient = mapped >> parameter
    return ESCAPE_LENGTH if quotient >= UNARY_LIMIT else quotient + 1 + parameter


def map_residual(value, prediction):
    residual = (value - prediction) & 0xFFFF
    return ((residual << 1) & 0xFFFF) ^ (0xFFFF if residual & 0x8000 else 0)


def unmap_residual(mapped, prediction):
    residual = (mapped >> 1) ^ (0xFFFF if mapped & 1 else 0)
    return (prediction + residual) & 0xFFFF


def require(condition, message):
    if not condition:
        raise SystemExit(f"error: {message}")


def words(bits):
    return -(-bits // WORD_BITS)


def code_lengths(pixels):
    """Code length of each pixel, worked from the pixels as the encoder does."""
    older = newer = STATISTIC_START
    lengths = []
    for i, value in enumerate(pixels):
        prediction = 0 if i < 2 else pixels[i - 2]
        mapped = map_residual(value, prediction)
        lengths.append(code_length(mapped, rice_parameter(older)))
        older, newer = newer, (decay(newer) + mapped) & (STATISTIC_LIMIT - 1)
    return lengths


def segment_bits(pixels):
    return sum(code_lengths(pixels))


def pixels_from_mapped(mapped, first=None):
    """Pixels whose mapped residuals are the given ones, pixel 0 optionally fixed."""
    pixels = []
    for i, value in enumerate(mapped):
        prediction = 0 if i < 2 else pixels[i - 2]
        pixels.append(first if i == 0 and first is not None else unmap_residual(value, prediction))
    return pixels


def code_ranges(parameter):
    """Ranges of m that share one code length, as (first, last, length)."""
    width = 1 << parameter
    ranges = [(q * width, q * width + width - 1, q + 1 + parameter)
              for q in range(min(UNARY_LIMIT, PIXEL_LIMIT >> parameter))]
    if UNARY_LIMIT * width < PIXEL_LIMIT:
        ranges.append((UNARY_LIMIT * width, PIXEL_LIMIT - 1, ESCAPE_LENGTH))
    return ranges


def analytic_bound():
    print("analytic bound")

    # Show that the 18-bit statistic never wraps
    top = STATISTIC_LIMIT - 1
    require(decay(top) + PIXEL_LIMIT - 1 == top, "the statistic can wrap")
    print(f"  a <= {top} gives a - (a >> 2) + m <= {decay(top)} + {PIXEL_LIMIT - 1} = {top}, so the mask never acts")
    print("  a[i] >= 0.75 a[i-1] + m[i] and a[i] >= 1 for every i")

    # Bound the statistic two pixels back by the parameter
    require(all(a < 1 << (rice_parameter(a) + 3) for a in range(STATISTIC_LIMIT)), "a >= 2^(k+3) for some a")
    print("  k = min(15, bitlen(a >> 3)) gives a < 2^(k+3), so a[i-2] < 8 * 2^k[i]")
    escape_limit = max(k for k in range(PARAMETERS) if UNARY_LIMIT << k < PIXEL_LIMIT)
    print(f"  an escape needs m >= 15 * 2^k <= 65535, so k <= {escape_limit}")

    # Collect every code the parameter allows, with its length and least growth of a[i] / a[i-2]
    codes = []
    for k in range(PARAMETERS):
        for first, _, length in code_ranges(k):
            quotient = first >> k
            codes.append((length, math.log2(0.5625 + quotient / 8), k, quotient))
    print("  a code with quotient q (15 for an escape) needs m >= q * 2^k, so a[i] / a[i-2] >= 0.5625 + q / 8")

    # Weigh the bits against the growth of P = log2 a[i] + log2 a[i-1]
    span = 2 * math.log2(STATISTIC_LIMIT - 1) - 2 * math.log2(STATISTIC_START)
    print(f"  P rises by log2(a[i] / a[i-2]) at pixel i, from {2 * math.log2(STATISTIC_START):.0f} to at most {2 * math.log2(STATISTIC_LIMIT - 1):.3f}")
    print("  for any w >= 0, bits[i] - w * rise[i] <= C(w) = max over codes of (length - w * growth), so")
    print("  total bits <= n * C(w) + w * (largest rise of P in all)")
    best = None
    for step in range(0, 4001):
        weight = step / 200
        ceiling = max(length - weight * growth for length, growth, _, _ in codes)
        bound = PIXELS * ceiling + weight * span
        if best is None or bound < best[0]:
            best = (bound, weight, ceiling)
    bound, weight, ceiling = best
    binding = sorted({"escapes" if q == UNARY_LIMIT else f"k={k} q={q}" for length, growth, k, q in codes
                      if length - weight * growth > ceiling - 0.05})
    bits = math.floor(bound)
    print(f"  best w = {weight:.3f}: C = {ceiling:.3f} bits a pixel ({', '.join(binding)} bind)")
    print(f"  total bits <= 256 * {ceiling:.3f} + {weight:.3f} * {span:.3f} = {bound:.1f}, so at most {bits} bits, {words(bits)} words")
    return bits


def parameter_groups():
    statistic = np.arange(STATISTIC_LIMIT)
    shifted = statistic >> 3
    length = np.zeros_like(shifted)
    while shifted.any():
        length += shifted > 0
        shifted >>= 1
    parameter = np.minimum(length, UNARY_LIMIT)
    return [np.nonzero(parameter == k)[0] for k in range(PARAMETERS)]


def search():
    """Most bits for r pixels left, by state (a[i-1], k[i]), for r = 0 to 256."""
    print("exact search")
    print("  pixel i codes with k[i] = k(a[i-2]) and moves the state to (a[i-1] - (a[i-1] >> 2) + m[i], k(a[i-1]))")
    print("  so (a[i-1], k[i]) holds all that the rest of the segment depends on: 2^18 x 16 states, not 2^36")
    print("  a code length is constant over each quotient's range of m and over the escape range, so each step is a range maximum")
    groups = parameter_groups()
    decayed = np.arange(STATISTIC_LIMIT) - (np.arange(STATISTIC_LIMIT) >> 2)
    table = np.zeros((PIXELS + 1, PARAMETERS, STATISTIC_LIMIT), np.int16)
    start = time.time()
    for left in range(1, PIXELS + 1):
        following = table[left - 1]
        current = table[left]
        for next_parameter, group in enumerate(groups):
            # Build range maxima of the next step over widths 2^0 to 2^16
            levels = [following[next_parameter]]
            for level in range(16):
                width = 1 << level
                wider = levels[-1].copy()
                np.maximum(levels[-1][:-width], levels[-1][width:], out=wider[:-width])
                levels.append(wider)

            # Take the best code for each parameter of the current step
            base = decayed[group]
            for parameter in range(PARAMETERS):
                best = np.full(len(group), -1, np.int32)
                for first, last, length in code_ranges(parameter):
                    size = last - first + 1
                    level = size.bit_length() - 1
                    reach = levels[level][base + first]
                    if size != 1 << level:
                        reach = np.maximum(reach, levels[level][base + last - (1 << level) + 1])
                    np.maximum(best, reach.astype(np.int32) + length, out=best)
                current[parameter, group] = best
        if left % 32 == 0:
            print(f"  n = {left:3d}: at most {int(current[2, STATISTIC_START])} bits, {time.time() - start:.0f} s", flush=True)
    return table


def spot_check(table, samples=256):
    """Compare states at random with a direct maximum over every m."""
    generator = np.random.default_rng(1)
    mapped = np.arange(PIXEL_LIMIT)
    for left in (1, 2, 128, PIXELS):
        for _ in range(samples):
            statistic = int(generator.integers(STATISTIC_LIMIT))
            parameter = int(generator.integers(PARAMETERS))
            quotient = mapped >> parameter
            lengths = np.where(quotient < UNARY_LIMIT, quotient + 1 + parameter, ESCAPE_LENGTH)
            direct = lengths + table[left - 1, rice_parameter(statistic), decay(statistic) + mapped]
            require(int(direct.max()) == int(table[left, parameter, statistic]),
                    f"n = {left}, state ({statistic}, {parameter}): search {table[left, parameter, statistic]}, direct {direct.max()}")
    print(f"  {samples} random states at each of n = 1, 2, 128 and 256 match a direct maximum over all 65536 m")


def best_path(table, statistic, parameter, left):
    """Mapped residuals of a longest code from state (statistic, parameter), smallest m on ties."""
    mapped = []
    while left > 0:
        following = table[left - 1][rice_parameter(statistic)]
        base = decay(statistic)
        best = None
        for first, last, length in code_ranges(parameter):
            reach = following[base + first:base + last + 1]
            offset = int(np.argmax(reach))
            value = length + int(reach[offset])
            if best is None or value > best[0]:
                best = (value, first + offset)
        mapped.append(best[1])
        parameter = rice_parameter(statistic)
        statistic = base + best[1]
        left -= 1
    return mapped


def bits_after_tags(tags, mapped):
    """Coded bits of the residuals m[1..255] after each pixel 0, for many pixel 0 values at once."""
    older = np.full(len(tags), STATISTIC_START, np.int64)
    newer = np.full(len(tags), STATISTIC_START, np.int64)
    bits = np.zeros(len(tags), np.int64)
    for i in range(PIXELS):
        value = 2 * tags if i == 0 else np.full(len(tags), mapped[i])
        shifted = older >> 3
        parameter = np.zeros_like(shifted)
        while shifted.any():
            parameter += shifted > 0
            shifted >>= 1
        parameter = np.minimum(parameter, UNARY_LIMIT)
        quotient = value >> parameter
        bits += np.where(quotient < UNARY_LIMIT, quotient + 1 + parameter, ESCAPE_LENGTH)
        older, newer = newer, newer - (newer >> 2) + value
    return bits


def sv_list(values, per_line=8):
    lines = []
    for i in range(0, len(values), per_line):
        lines.append("    " + ", ".join(f"16'h{v:04X}" for v in values[i:i + per_line]))
    return ",\n".join(lines)


def write_include(path, free_pixels, free_bits, tagged_mapped, tagged_words):
    text = f"""// Generated by scripts/segment_bound.py, do not edit

// Largest segment with pixel 0 free, {free_bits} bits
localparam int WORST_SEGMENT_FREE_WORDS = {words(free_bits)};
localparam logic [15:0] WORST_SEGMENT_FREE [256] = '{{
{sv_list(free_pixels)}
}};

// Largest segment after a segment tag, {tagged_words} words for every tag value 16'h{TAG_FIRST:04X} to 16'h{TAG_LAST:04X}.
// The sequence is held as mapped residuals against the prediction, because pixel 0 moves the
// statistic, and worst_segment_pixels turns it into pixels after whatever tag pixel 0 holds.
localparam int WORST_SEGMENT_WORDS = {tagged_words};
localparam logic [15:0] WORST_SEGMENT_MAPPED [1:255] = '{{
{sv_list(tagged_mapped[1:])}
}};

function automatic logic [255:0][15:0] worst_segment_pixels(logic [15:0] first);
  logic [255:0][15:0] pixels;
  pixels[0] = first;
  for (int i = 1; i < 256; i++) begin
    logic [15:0] prediction;
    logic [15:0] mapped;
    prediction = (i < 2) ? 16'h0 : pixels[i - 2];
    mapped = WORST_SEGMENT_MAPPED[i];
    pixels[i] = prediction + ({{1'b0, mapped[15:1]}} ^ {{16{{mapped[0]}}}});
  end
  return pixels;
endfunction
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Largest coded segment of 256 pixels")
    parser.add_argument("--output", type=Path, default=ROOT / "tb" / "worst_segment.svh")
    parser.add_argument("--expected", type=Path, help="also write the sizes a simulator check compares against")
    options = parser.parse_args()
    start = time.time()

    # Bound the size from the statistic's update
    bound_bits = analytic_bound()
    reach_bits = FORMAT_WORDS * WORD_BITS - WORD_BITS + 1
    print(f"  {FORMAT_WORDS} words need at least {reach_bits} bits, so {FORMAT_WORDS} words cannot be reached")

    # Search every choice of m exactly
    table = search()
    spot_check(table)
    free_bits = int(table[PIXELS, 2, STATISTIC_START])
    print(f"  pixel 0 free: at most {free_bits} bits, {words(free_bits)} words (exact)")
    require(free_bits <= bound_bits, "the search exceeds the analytic bound")

    # Rebuild a longest segment and code it again from its pixels
    free_mapped = best_path(table, STATISTIC_START, 2, PIXELS)
    free_pixels = pixels_from_mapped(free_mapped)
    require(segment_bits(free_pixels) == free_bits, "the longest segment codes to another length from its pixels")
    escapes = code_lengths(free_pixels).count(ESCAPE_LENGTH)
    print(f"  a longest segment codes again to {segment_bits(free_pixels)} bits from its pixels, pixel 0 = 16'h{free_pixels[0]:04X}")

    # Take pixel 0 from the tag range, which escapes with m = 2 p[0] and leaves a[0] = 12 + 2 p[0]
    tags = np.arange(TAG_FIRST, TAG_LAST + 1)
    require(all(code_length(map_residual(int(t), 0), 2) == ESCAPE_LENGTH for t in tags), "a tag codes without an escape")
    tag_bits = ESCAPE_LENGTH + table[PIXELS - 1, 2, decay(STATISTIC_START) + 2 * tags].astype(np.int64)
    tag_words = -(-tag_bits // WORD_BITS)
    print(f"pixel 0 fixed to a tag 16'h{TAG_FIRST:04X} to 16'h{TAG_LAST:04X}")
    print(f"  at most {tag_bits.min()} to {tag_bits.max()} bits by tag value, {tag_words.min()} to {tag_words.max()} words (exact)")
    worst_tag = int(tags[np.argmin(tag_bits)])
    print(f"  worst tag 16'h{worst_tag:04X}: {tag_bits.min()} bits, {words(int(tag_bits.min()))} words")

    # Pick one residual sequence that serves every tag
    candidates = sorted({worst_tag, TAG_FIRST, TAG_LAST} | {int(t) for t in tags[::1024]})
    chosen = None
    for tag in candidates:
        mapped = [2 * tag] + best_path(table, decay(STATISTIC_START) + 2 * tag, 2, PIXELS - 1)
        bits = bits_after_tags(tags, mapped)
        if chosen is None or bits.min() > chosen[1].min():
            chosen = (mapped, bits, tag)
    tagged_mapped, tagged_bits, source = chosen
    short = int(np.count_nonzero(-(-tagged_bits // WORD_BITS) < tag_words))
    print(f"  residuals of the longest code after 16'h{source:04X} give {tagged_bits.min()} to {tagged_bits.max()} bits after every tag, "
          f"{short} tags below their own largest word count")

    # Code the sequence from its pixels after every tag
    pixel_bits = [segment_bits(pixels_from_mapped(tagged_mapped, int(t))) for t in tags]
    require(pixel_bits == [int(b) for b in tagged_bits], "the tagged segments code to other lengths from their pixels")
    tagged_words = words(min(pixel_bits))
    require(short == 0 and words(max(pixel_bits)) == tagged_words == int(tag_words.max()),
            "no single residual sequence reaches the largest size after every tag")
    print(f"  coded again from the pixels: {tagged_words} words after all {len(tags)} tags")

    # Write the bench include and the check's sizes
    write_include(options.output, free_pixels, free_bits, tagged_mapped, tagged_words)
    print(f"wrote {options.output}")
    if options.expected:
        lines = [f"free {free_bits} {words(free_bits)}"]
        lines += [f"tag {int(t):04x} {b} {words(b)}" for t, b in zip(tags, pixel_bits)]
        options.expected.write_text("\n".join(lines) + "\n")
        print(f"wrote {options.expected}")

    print(f"result: {free_bits} bits, {words(free_bits)} words with pixel 0 free ({escapes} escapes), "
          f"{tagged_words} words after a tag, {FORMAT_WORDS} words reachable: no, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
