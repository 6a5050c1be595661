#!/usr/bin/env python3
"""Writes the testbench's reference vectors (modes.hex, repeat.hex) from the reference model.

bad/modes.hex is modes.hex with one bound word changed. The testbench must reject it: run it with
+test=modes +cases=tests/cases/bad and expect BENCH FAIL, since the scoreboard then disagrees with the vector.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.drm import Descriptor, beat_count, beats, expected_words, llrs_from_beats, refusal  # noqa: E402

HERE = Path(__file__).resolve().parent


def desc(qm, e, k0, ncb, zc, filler_start=0, filler_len=0):
    d = Descriptor(tag=0, e=e, qm=qm, k0=k0, ncb=ncb, filler_start=filler_start, filler_len=filler_len, zc=zc)
    reason = refusal(d)
    if reason is not None:
        raise ValueError(f"{d}: {reason}")
    return d


def bg1_k0(rv, ncb, zc):
    """k0 of redundancy version rv for base graph 1."""
    factor = (0, 17, 33, 56)[rv]
    return (factor * ncb // (66 * zc)) * zc


def random_llrs(generator, count, large_share=0.0):
    values = []
    for _ in range(count):
        if generator.random() < large_share:
            magnitude = generator.randint(64, 128)
            values.append(-magnitude if generator.random() < 0.5 else min(magnitude, 127))
        else:
            values.append(generator.randint(-128, 127))
    return values


def fill_unused(generator, d, beat_values):
    """Random bytes in the lanes that the block must ignore (bytes Qm..7, and symbol 1 past E/Qm)."""
    length = d.e // d.qm
    filled = []
    for index, value in enumerate(beat_values):
        for half in range(2):
            symbol = 2 * index + half
            for row in range(8):
                if row >= d.qm or symbol >= length:
                    value |= generator.randint(0, 255) << (64 * half + 8 * row)
        filled.append(value)
    return filled


def vector(generator, d, large_share=0.0, sent=None, llrs=None, exact=False):
    """Header, beats and bound words of one codeblock; sent below the beat count closes it short, and exact
    refuses a vector whose sums depend on the order of the adds."""
    if llrs is None:
        llrs = random_llrs(generator, d.e, large_share)
    beat_values = fill_unused(generator, d, beats(d, llrs))
    if sent is not None:
        beat_values = beat_values[:sent]
    words = expected_words(d, llrs_from_beats(d, beat_values))
    if exact and any(low != high for low, high in words):
        raise ValueError(f"{d}: a sum saturates")
    header = d.pack() | len(beat_values) << 96 | len(words) << 112
    lines = [header] + beat_values + [low for low, _ in words] + [high for _, high in words]
    return lines


def modes_cases(generator):
    cases = []

    # Every modulation with odd E/Qm
    for qm, length in ((2, 301), (4, 255), (6, 201), (8, 127)):
        cases.append(vector(generator, desc(qm, qm * length, 0, 1056, 16)))

    # k0 of each redundancy version, base graph 1, Zc = 16, 20 filler bits
    zc = 16
    ncb = 66 * zc
    filler_len = 20
    filler_start = 22 * zc - filler_len - 2 * zc
    for rv in range(4):
        cases.append(vector(generator, desc(4, 1000, bg1_k0(rv, ncb, zc), ncb, zc, filler_start, filler_len)))

    # k0 inside the filler, and filler reaching Ncb with k0 inside it (the streams start at position 0)
    cases.append(vector(generator, desc(6, 6 * 171, filler_start + 7, ncb, zc, filler_start, filler_len)))
    cases.append(vector(generator, desc(2, 2 * 200, 490, 500, 10, 480, 20)))

    # Wrap without repetition: k0 near the end, every stream crossing Ncb
    cases.append(vector(generator, desc(8, 8 * 61, 900, 1000, 7, 100, 12)))

    # Bank-aligned streams: E/Qm a multiple of 64, 2Zc a multiple of 64
    cases.append(vector(generator, desc(8, 8 * 128, 0, 1056, 32)))
    cases.append(vector(generator, desc(8, 8 * 64, 64, 1056, 32, 600, 64)))

    # Base graph 2 sizes, odd Zc, and the largest Zc with a small buffer
    cases.append(vector(generator, desc(6, 6 * 83, 13 * 11, 50 * 11, 11, 100, 30)))
    cases.append(vector(generator, desc(4, 4 * 25, 3, 128, 384)))

    # Closed short after 7 of its beats, then the smallest buffer
    d = desc(8, 8 * 40, 5, 400, 9)
    cases.append(vector(generator, d, sent=7))
    cases.append(vector(generator, desc(2, 128, 0, 128, 2)))

    # Filler reaching Ncb with stream 0 wrapping, then four positions past the filler that stream 1 skips into
    cases.append(vector(generator, desc(2, 2 * 200, 300, 500, 10, 480, 20)))
    cases.append(vector(generator, desc(4, 4 * 100, 300, 500, 10, 460, 36)))
    return cases


def repeat_cases(generator):
    cases = []

    # Hand case: +100, +100 and -100 on one position give 27 to 100
    d = desc(2, 384, 0, 128, 2)
    llrs = [0] * 384
    llrs[0], llrs[128], llrs[256] = 100, 100, -100
    cases.append(vector(generator, d, llrs=llrs))

    # Heavy repetition with saturating values
    cases.append(vector(generator, desc(2, 2 * 640, 0, 128, 2), large_share=0.8))
    cases.append(vector(generator, desc(8, 8 * 256, 0, 128, 2), large_share=0.5))
    cases.append(vector(generator, desc(4, 4 * 300, 105, 400, 5, 100, 10), large_share=0.7))

    # Slight repetition with odd E/Qm and a wrap
    cases.append(vector(generator, desc(6, 6 * 201, 333, 1100, 13, 500, 40), large_share=0.3))

    # All streams on one word, and on one bank in different words
    cases.append(vector(generator, desc(8, 8 * 256, 3, 256, 8), large_share=0.5))
    cases.append(vector(generator, desc(8, 8 * 320, 0, 1024, 16)))

    # Smallest buffer hit many times, with -128 among the values
    cases.append(vector(generator, desc(8, 8 * 800, 7, 128, 3), large_share=0.9))

    # Ncb' of 129 split by the filler into runs of 111 and 18 positions, the slowest accepted short buffer of the
    # repetition sweep, so the gather buffers fill up. With the streams 65 positions apart one stream can run out of
    # slots while the others still have room. With all streams on one word, the next codeblock binds while words of
    # the one before still wait there. Small values keep every sum exact.
    for length, k0 in ((2 * 129 + 65, 0), (2 * 129, 0), (2 * 129, 20)):
        d = desc(8, 8 * length, k0, 131, 31, 111, 2)
        cases.append(vector(generator, d, llrs=[generator.randint(-6, 6) for _ in range(d.e)], exact=True))
    return cases


def write(name, cases):
    path = HERE / name
    path.parent.mkdir(exist_ok=True)
    with path.open("w") as handle:
        handle.write("// Generated by tests/cases/gen_cases.py from the reference model (model.drm); do not edit\n")
        for lines in cases:
            for value in lines:
                handle.write(f"{value:032x}\n")
        handle.write(f"{0:032x}\n")
    count = sum(len(lines) for lines in cases)
    print(f"{path.relative_to(ROOT)}: {len(cases)} vectors, {count} lines")


def main():
    modes = modes_cases(random.Random(2024))
    write("modes.hex", modes)
    write("repeat.hex", repeat_cases(random.Random(7)))

    # Lowest bit of lane 3 of the low bound of word 5 of the third vector flipped
    header = modes[2][0]
    beat_lines = (header >> 96) & 0xFFFF
    modes[2][1 + beat_lines + 5] ^= 1 << 24
    write("bad/modes.hex", modes)


if __name__ == "__main__":
    main()
