#!/usr/bin/env python3
"""Holds the rates of the bench's sweep runs to a floor.

Each LIST is a descriptor list that a sweep run measured, with the run's log beside it as LIST.log. Every line of
the list must come back as its own SWEEP line, in order and with the same descriptor, and the log must end with
BENCH PASS. Fails when a rate lies below the floor or when a log can't be read that way.

Usage: check_rates.py --min RATE [--show all|below] LIST...
"""
import argparse
import re
import sys

LINE = re.compile(r"SWEEP (\d+) ([\d.]+) tag \d+ Qm (\d+) E (\d+) k0 (\d+) Ncb (\d+) filler (\d+)\+(\d+) Zc (\d+)$")
COUNT = re.compile(r"sweep: (\d+) descriptors measured$")


def codeblocks(count):
    return f"{count} codeblock" if count == 1 else f"{count} codeblocks"


def descriptors(path):
    found = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 7 or not all(field.isdigit() for field in fields):
            raise ValueError(f"{path}: line {number} is not a descriptor: {line.strip()!r}")
        found.append(tuple(int(field) for field in fields))
    return found


def measured(path, listed):
    """Rates of the listed descriptors in the log at path, and the problems met reading it."""
    problems = []
    rates = {}
    lines = [line.rstrip() for line in open(path, errors="replace")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"{path}: no BENCH PASS" + (f" ({verdicts[-1]})" if verdicts else ""))
    problems += [f"{path}: {line}" for line in lines if line.startswith("BENCH FAIL ")]
    counts = [int(match[1]) for match in map(COUNT.match, lines) if match]
    if counts != [len(listed)]:
        problems.append(f"{path}: {counts[0] if counts else 'no'} descriptors measured, the list holds {len(listed)}")

    for line in lines:
        if not line.startswith("SWEEP "):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"{path}: unparsed line {line!r}")
            continue
        number = int(match[1])
        desc = tuple(int(field) for field in match.groups()[2:])
        if not 1 <= number <= len(listed) or listed[number - 1] != desc:
            problems.append(f"{path}: SWEEP line {number} does not match the list: {line!r}")
        elif number in rates:
            problems.append(f"{path}: SWEEP line {number} twice")
        else:
            rates[number] = float(match[2])
    missing = [number for number in range(1, len(listed) + 1) if number not in rates]
    if missing:
        problems.append(f"{path}: {codeblocks(len(missing))} of the list without a SWEEP line, the first is line "
                        f"{missing[0]}: {' '.join(map(str, listed[missing[0] - 1]))}")
    return rates, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--min", type=float, required=True, help="lowest rate that passes, LLRs a cycle")
    parser.add_argument("--show", choices=("all", "below"), default="all", help="codeblocks to print")
    parser.add_argument("lists", nargs="+")
    args = parser.parse_args()

    problems = []
    results = []
    for path in args.lists:
        try:
            listed = descriptors(path)
            rates, found = measured(path + ".log", listed)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if not listed:
            problems.append(f"{path}: no descriptor")
        problems += found
        results += [(rates[number], desc) for number, desc in enumerate(listed, 1) if number in rates]

    below = [(rate, desc) for rate, desc in results if rate < args.min]
    print("rate    Qm  E       k0     Ncb    filler       Zc")
    for rate, desc in results if args.show == "all" else below:
        qm, e, k0, ncb, start, length, zc = desc
        mark = f"  below {args.min:.2f}" if rate < args.min else ""
        print(f"{rate:6.3f}  {qm:<2}  {e:<6}  {k0:<5}  {ncb:<5}  {f'{start}+{length}':<11}  {zc:<3}{mark}")
    if results:
        low = min(results)
        print(f"{codeblocks(len(results))}, {len(below)} below {args.min:.2f}, slowest {low[0]:.3f}")
    for problem in problems:
        print(f"FAIL {problem}")
    if below:
        print(f"FAIL {codeblocks(len(below))} below {args.min:.2f} LLRs a cycle")
    failed = bool(problems or below)
    print("RATES FAIL" if failed else "RATES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
