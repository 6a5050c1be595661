#!/usr/bin/env python3
"""Derives, and does not measure, the bank load of a lap and the rate bound that it leaves under repetition.

For every 256-QAM codeblock under repetition in the workload's alignment set, the repeat run's vectors and any list
given, each stream's walk over a lap of Ncb' positions closes a bank word at every word boundary, at the wrap and at
the filler skip, unless the skip lands in the same bank word (release 3.1's map closes at every skip). Every closed
word is a read-add-write that holds its bank for two cycles, and all Qm streams make the same closes, so a bank needs
2 Qm cycles for each of its closes in the lap, against Ncb'/2 cycles for the lap. The
bound is 2 Qm x min(1, lap cycles / busiest bank's cycles) LLRs a cycle. The same count over the whole codeblock,
with the streams' partial first and last words, is given beside it, and release 3.1's map (16 lanes, four banks)
for comparison. Arbitration, the gather depth and the bunching of closes in time are left out, so the measured
rate can only be lower. With --measured, the lowest rate of each case in a workload run's log is shown beside it.
Fails when a bound lies below --min or a case cannot be read.

Usage: bank_load.py [--runs SVH] [--repeat HEX] [--list FILE...] [--measured LOG] [--min 6] [--worst N] [--detail]
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.drm import BANK_LANES, BANKS, Descriptor, k0_index, refusal  # noqa: E402

RELEASE31_MAP = (16, 4)
HEADER_BITS = 94


def walk(desc):
    """Decoder index of every non-filler index of the buffer, in walk order."""
    modulus = desc.ncb - desc.filler_len
    return [2 * desc.zc + (n if n < desc.filler_start else n + desc.filler_len) for n in range(modulus)]


def closes_after(desc, n, lanes, joins):
    """True when the step from non-filler index n to the next one closes the stream's word by a wrap or a skip. With
    joins, a skip whose next position lies in the same bank word keeps the word open."""
    modulus = desc.ncb - desc.filler_len
    wrap = n == modulus - 1
    skip = desc.filler_len > 0 and 0 < desc.filler_start < modulus and n == desc.filler_start - 1
    if skip and joins:
        index = walk(desc)
        skip = index[n + 1] // lanes != index[n] // lanes
    return wrap or skip


def lap_closes(desc, lanes, banks, joins):
    """Words that one stream closes in a lap: (word, bank, first lane, last lane) in walk order from index 0."""
    index = walk(desc)
    modulus = len(index)
    runs = []
    first = index[0]
    for n in range(modulus):
        q = index[n]
        following = index[(n + 1) % modulus]
        if closes_after(desc, n, lanes, joins) or following // lanes != q // lanes:
            runs.append((q // lanes, (q // lanes) % banks, first % lanes, q % lanes))
            first = following
    return runs


def codeblock_closes(desc, lanes, banks, joins):
    """Closes of every bank over the whole codeblock, all streams, partial first and last words included. A stream's
    first step never joins."""
    index = walk(desc)
    modulus = len(index)
    length = desc.e // desc.qm
    count = [0] * banks
    n0 = k0_index(desc)
    for stream in range(desc.qm):
        n = (n0 + stream * length) % modulus
        for step in range(length):
            q = index[n]
            following = index[(n + 1) % modulus]
            jump = closes_after(desc, n, lanes, joins and step > 0)
            if step == length - 1 or jump or following // lanes != q // lanes:
                count[(q // lanes) % banks] += 1
            n = (n + 1) % modulus
    return count


def load(desc, lanes=BANK_LANES, banks=BANKS, joins=True):
    modulus = desc.ncb - desc.filler_len
    full_rate = 2 * desc.qm
    runs = lap_closes(desc, lanes, banks, joins)
    per_bank = [sum(1 for run in runs if run[1] == bank) for bank in range(banks)]
    bank_cycles = [2 * desc.qm * count for count in per_bank]
    lap_cycles = modulus / 2
    busiest = max(bank_cycles)
    whole = [2 * count for count in codeblock_closes(desc, lanes, banks, joins)]
    codeblock_cycles = -(-(desc.e // desc.qm) // 2)
    return {
        "runs": runs,
        "per_bank": per_bank,
        "bank_cycles": bank_cycles,
        "lap_cycles": lap_cycles,
        "share": busiest / lap_cycles,
        "bound": full_rate * min(1.0, lap_cycles / busiest),
        "codeblock_bank_cycles": whole,
        "codeblock_cycles": codeblock_cycles,
        "codeblock_bound": full_rate * min(1.0, codeblock_cycles / max(whole)),
    }


# Case sources

def workload_cases(path):
    """Fixed cases of the workload run's repetition part, from make_desc(tag, Qm, E, k0, Ncb, fs, fl, Zc) calls."""
    text = Path(path).read_text()
    start = text.find("// Repetition:")
    end = text.find("FIGURE llr_rate_rep_worst", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no repetition part in the workload run")
    cases = []
    for match in re.finditer(r"make_desc\(([^;]*)\)\);", text[start:end]):
        fields = [field.strip() for field in match[1].split(",")]
        if len(fields) != 8 or not all(re.fullmatch(r"[\d\s*+()-]+", field) for field in fields):
            sys.exit(f"{path}: unparsed descriptor make_desc({match[1]})")
        _, qm, e, k0, ncb, fs, fl, zc = (eval(field) for field in fields)
        cases.append(("workload", Descriptor(0, e, qm, k0, ncb, fs, fl, zc)))
    if not cases:
        sys.exit(f"{path}: no make_desc in the workload run's repetition part")
    return cases


def vector_cases(path):
    """Descriptors of a vector file of tests/cases (header, beats, low and high bound words, a zero line at the end)."""
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("//")]
    cases = []
    at = 0
    while at < len(lines) and int(lines[at], 16) != 0:
        header = int(lines[at], 16)
        beats = (header >> 96) & 0xFFFF
        words = (header >> 112) & 0xFFFF
        cases.append((Path(path).stem, Descriptor.unpack(header & ((1 << HEADER_BITS) - 1))))
        at += 1 + beats + 2 * words
    if at >= len(lines) or not cases:
        sys.exit(f"{path}: vectors not read to their end line")
    return cases


def list_cases(path):
    """Sweep list lines "Qm E k0 Ncb filler_start filler_len Zc"."""
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or not all(field.isdigit() for field in fields):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        qm, e, k0, ncb, fs, fl, zc = (int(field) for field in fields)
        cases.append((Path(path).name, Descriptor(0, e, qm, k0, ncb, fs, fl, zc)))
    return cases


def measured_rates(path):
    """Lowest rate of each codeblock in the "rate LOW to HIGH over N measurements: ..." lines of a workload run."""
    line = re.compile(r"rate +([\d.]+) to +[\d.]+ over \d+ measurements: tag \d+ Qm (\d+) E (\d+) k0 (\d+) Ncb (\d+) "
                      r"filler (\d+)\+(\d+) Zc (\d+)$")
    rates = {}
    for text in Path(path).read_text().splitlines():
        match = line.match(text.strip())
        if match:
            qm, e, k0, ncb, fs, fl, zc = (int(x) for x in match.groups()[1:])
            desc = Descriptor(0, e, qm, k0, ncb, fs, fl, zc)
            rates[desc] = min(float(match[1]), rates.get(desc, 1000.0))
    if not rates:
        sys.exit(f"{path}: no rate lines")
    return rates


def shown_runs(runs):
    words = [f"w{word}b{bank}" + ("" if (low, high) == (0, BANK_LANES - 1) else f"[{low}:{high}]")
             for word, bank, low, high in runs]
    if len(words) > 12:
        words = words[:4] + [f"... {len(words) - 6} more ..."] + words[-2:]
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=str(ROOT / "tb/pusch_drm_tb_runs.svh"))
    parser.add_argument("--repeat", default=str(ROOT / "tests/cases/repeat.hex"))
    parser.add_argument("--list", nargs="*", default=[])
    parser.add_argument("--measured", help="log of a workload run")
    parser.add_argument("--min", type=float, default=6.0)
    parser.add_argument("--worst", type=int, default=0, help="rows of the table, 0 for every case")
    parser.add_argument("--detail", action="store_true", help="the words that a stream closes in a lap")
    args = parser.parse_args()

    cases = workload_cases(args.runs) + vector_cases(args.repeat)
    for path in args.list:
        cases += list_cases(path)

    rows = []
    problems = []
    seen = set()
    for source, desc in cases:
        reason = refusal(desc)
        if reason is not None:
            problems.append(f"{source}: {desc} refused by the push rules ({reason})")
            continue
        if desc.qm != 8 or desc.e <= desc.ncb - desc.filler_len or desc in seen:
            continue
        seen.add(desc)
        rows.append((load(desc), load(desc, *RELEASE31_MAP, joins=False), source, desc))
    if not rows:
        problems.append("no codeblock under repetition")

    measured = measured_rates(args.measured) if args.measured else {}
    rows.sort(key=lambda row: (row[0]["bound"], -row[0]["share"], row[0]["codeblock_bound"]))
    shown = rows[:args.worst] if args.worst else rows
    print("Bank load of a lap under repetition on the map of 32-LLR words in two banks (derived bound, not measured)")
    print(f"{'source':9} {'E':>6} {'k0':>5} {'Ncb':>5} {'filler':>9} {'Zc':>3} {'Ncb_':>5} {'offset':>6} {'laps':>5} | "
          f"{'closes':>7} {'bank cycles':>11} {'lap':>6} {'share':>6} {'bound':>6} {'cb bound':>8} | "
          f"{'3.1 busiest':>11} {'3.1 share':>9}" + (f" | {'measured':>8}" if measured else ""))
    for new, old, source, d in shown:
        modulus = d.ncb - d.filler_len
        length = d.e // d.qm
        rate = measured.get(d)
        print(f"{source:9} {d.e:>6} {d.k0:>5} {d.ncb:>5} {f'{d.filler_start}+{d.filler_len}':>9} {d.zc:>3} "
              f"{modulus:>5} {length % modulus:>6} {length / modulus:>5.1f} | "
              f"{'/'.join(map(str, new['per_bank'])):>7} {'/'.join(map(str, new['bank_cycles'])):>11} "
              f"{new['lap_cycles']:>6.1f} {new['share']:>6.3f} {new['bound']:>6.2f} {new['codeblock_bound']:>8.2f} | "
              f"{max(old['bank_cycles']):>11} {old['share']:>9.3f}"
              + (f" | {rate:>8.2f}" if rate is not None else (f" | {'-':>8}" if measured else "")))
        if args.detail:
            print(f"          a lap of each stream closes {shown_runs(new['runs'])}")

    for new, _, source, d in rows:
        if new["bound"] < args.min:
            problems.append(f"{source}: bound {new['bound']:.2f} below {args.min} at {d}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"bank load: {len(rows)} codeblocks under repetition, lowest bound {rows[0][0]['bound']:.2f}" if rows else
          "bank load: nothing derived")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
