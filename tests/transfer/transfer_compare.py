#!/usr/bin/env python3
"""Decoder output transfers of the working tree against release 3.1's sources: each run of the testbenches on the
working tree is replayed into release 3.1 with the same accepted pushes and beats, and the words are compared."""

import argparse
import hashlib
import json
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.block import PUSH, Block  # noqa: E402
from model.drm import LANES, signed_byte  # noqa: E402

GRADE_TOP = "pusch_drm_grade_tb"
REPLAY_TOP = "transfer_replay_tb"
LABELS = {"reference": "release 3.1", "current": "working tree"}


# File lists

def grade_entry(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for entry in data.get("extra_bench", []):
        if entry.get("top") == GRADE_TOP:
            return entry
    sys.exit(f"{config}: no extra bench with top {GRADE_TOP}")


def write_list(folder, top, lines):
    missing = [line for line in lines if not line.startswith("+") and not Path(line).is_file()]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    (folder / "top").write_text(top + "\n")
    return missing


def write_lists(args):
    current = args.sources.resolve()
    reference = args.reference.resolve()
    cells = str(Path(args.cells).resolve())
    probe = str(args.probe.resolve())
    failed = False

    design = json.loads((current / "design.json").read_text())
    rtl = [str(current / path) for path in design["files"]]
    bench = design["bench"]
    lines = rtl + [cells] + [str(current / path) for path in bench["files"]]
    lines += [f"+incdir+{current / path}" for path in bench.get("inc", [])] + [probe]
    missing = write_list(args.out / "current_workload", bench["top"], lines)

    entry = grade_entry(current / args.config)
    lines = rtl + [f"+define+{define}" for define in entry.get("defines", [])] + [cells]
    lines += [str(current / path) for path in entry["files"]]
    lines += [f"+incdir+{current / path}" for path in entry.get("inc", [])] + [probe]
    missing += write_list(args.out / "current_grade", entry["top"], lines)

    # Release 3.1's RTL with its own macro models
    design = json.loads((reference / "design.json").read_text())
    models = [str(reference / path) for path in design["bench"]["files"] if "/models/" in path]
    lines = [str(reference / path) for path in design["files"]] + [cells] + models
    lines += [str(args.replay.resolve()), probe]
    missing += write_list(args.out / "reference_replay", REPLAY_TOP, lines)

    sources = "".join(f"{path} {hashlib.sha256((reference / path).read_bytes()).hexdigest()}\n"
                      for path in design["files"])
    print(f"transfer lists: release 3.1, {len(design['files'])} RTL files, sha256 "
          f"{hashlib.sha256(sources.encode()).hexdigest()[:16]}, models {', '.join(Path(m).name for m in models)}")
    for path in missing:
        print(f"transfer lists: missing {path}")
        failed = True
    return 1 if failed else 0


# Transfer logs

@dataclass
class Segment:
    pushes: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    words: list = field(default_factory=list)
    order: list = field(default_factory=list)
    dropped: int = 0
    reset: bool = False

    def empty(self):
        return not (self.pushes or self.beats or self.words or self.dropped)


class LogError(Exception):
    pass


def read_log(path):
    """Segments of a transfer log, split at each core reset's edge R. Pushes answered OKAY between R and the end of
    the sweep are dropped with the queue, as the specification's section Core reset alone gives."""
    if not path.is_file():
        raise LogError("missing")
    staging = Block()
    segments = [Segment()]
    dropping = False
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "B":
                    beat = (int(fields[2]), int(fields[3]), int(fields[4], 16))
                    segments[-1].beats.append(beat)
                    segments[-1].order.append(beat)
                elif kind == "O":
                    segments[-1].words.append((int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5], 16)))
                elif kind == "W":
                    offset = int(fields[2], 16) & 0xFC
                    if int(fields[5]) != 0:
                        continue
                    if offset in staging.staged:
                        staging.write(offset, int(fields[4], 16))
                    elif offset == PUSH:
                        if dropping:
                            segments[-1].dropped += 1
                        else:
                            desc = staging.staged_descriptor()
                            segments[-1].pushes.append(desc)
                            segments[-1].order.append(desc)
                elif kind == "R":
                    segments[-1].reset = True
                    segments.append(Segment())
                    dropping = True
                elif kind == "S":
                    dropping = False
                elif kind == "F":
                    staging.fabric_reset()
                elif kind == "E":
                    pass
                elif kind == "end":
                    complete = True
                    break
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise LogError(f"line {number} not understood: {line.strip()[:80]}")
    if not complete:
        raise LogError("cut short (no end line)")

    # The power-up reset opens the first segment
    if segments[0].empty() and len(segments) > 1:
        segments.pop(0)
    return segments


def expected_words(segments):
    """The model's words of each segment as (first, last, tag, low, high), fed in the order of the log."""
    model = Block()
    result = []
    for segment in segments:
        start = len(model.outputs)
        for item in segment.order:
            if isinstance(item, tuple):
                model.beat(item[2], bool(item[0]), item[1])
                continue
            reason = model.push(item)
            if reason is not None:
                raise LogError(f"the model refuses a push that the block took ({reason}): {item}")
        words = []
        for output in model.outputs[start:]:
            count = len(output.words)
            for index, (low, high) in enumerate(output.words):
                words.append((int(index == 0), int(index == count - 1), output.tag, low, high))
        result.append(words)
        if segment.reset:
            model.core_reset()
    return result


def write_stimulus(path, segments, expected):
    with open(path, "w") as handle:
        for segment, words in zip(segments, expected):
            for d in segment.pushes:
                handle.write(f"P {d.tag} {d.qm} {d.e} {d.k0} {d.ncb} {d.filler_start} {d.filler_len} {d.zc}\n")
            for first, tag, data in segment.beats:
                handle.write(f"B {first} {tag} {data:032x}\n")
            handle.write(f"{'R' if segment.reset else 'X'} {len(words)}\n")


# Comparison

def lanes_of(value):
    return [signed_byte(value >> (8 * lane)) for lane in range(LANES)]


def judge(word, bound):
    """Lanes outside the bound, and the lanes that the bound leaves to the order of the adds."""
    low = lanes_of(bound[3])
    high = lanes_of(bound[4])
    got = lanes_of(word[3])
    outside = [lane for lane in range(LANES) if not low[lane] <= got[lane] <= high[lane]]
    free = [lane for lane in range(LANES) if low[lane] != high[lane]]
    return outside, free


def where(segment, index, bound, count):
    return f"segment {segment}, word {index} of {count} (codeblock tag {bound[2]})"


def compare_segment(number, current, reference, bounds, prefix):
    """Problems of one segment and the count of lanes left to the order of the adds. The working tree's words must
    be release 3.1's, all of them or, before a core reset, the first of them."""
    problems = []
    free_lanes = 0

    # Release 3.1 against the model, which checks the replay
    if len(reference) != len(bounds):
        problems.append(f"segment {number}: release 3.1 sent {len(reference)} words under replay, the model "
                        f"{len(bounds)}")
    for index, (word, bound) in enumerate(zip(reference, bounds)):
        outside, _ = judge(word, bound)
        if word[:3] != bound[:3] or outside:
            problems.append(f"{where(number, index, bound, len(bounds))}: release 3.1 under replay disagrees with the "
                            f"model (first, last, tag {word[:3]} against {bound[:3]}, lanes {outside})")
            break

    # Working tree against release 3.1
    if prefix:
        if len(current) > len(reference):
            problems.append(f"segment {number}: the working tree sent {len(current)} words before the core reset, "
                            f"release 3.1 {len(reference)} for the same beats")
    elif len(current) != len(reference):
        problems.append(f"segment {number}: the working tree sent {len(current)} words, release 3.1 "
                        f"{len(reference)}")
    differing = 0
    for index, (word, other, bound) in enumerate(zip(current, reference, bounds)):
        outside, free = judge(word, bound)
        free_lanes += len(free)
        mine = lanes_of(word[3])
        theirs = lanes_of(other[3])
        lanes = [lane for lane in range(LANES) if lane not in free and mine[lane] != theirs[lane]]
        if word[:3] == other[:3] and not lanes and not outside:
            continue
        differing += 1
        if differing > 1:
            continue
        place = where(number, index, bound, len(bounds))
        if word[:3] != other[:3]:
            problems.append(f"{place}: first, last, tag {word[:3]} in the working tree, {other[:3]} in release 3.1")
        elif lanes:
            shown = ", ".join(f"{lane}: {theirs[lane]} against {mine[lane]}" for lane in lanes[:4])
            problems.append(f"{place}: lanes differ from release 3.1 (release 3.1 against working tree, {shown}"
                            f"{', ...' if len(lanes) > 4 else ''})")
        else:
            problems.append(f"{place}: lanes {outside} of the working tree outside the order bounds")
    if differing:
        problems.append(f"segment {number}: {differing} of {min(len(current), len(reference))} words differ")
    return problems, free_lanes


def bench_verdict(log, status, pass_word):
    """None when the run ended with its pass line, else what went wrong."""
    if not log.is_file():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith(pass_word.split()[0])]
    if status != 0:
        return f"exit {status}" + (f", {verdicts[-1]}" if verdicts else "")
    if not verdicts:
        return f"no {pass_word.split()[0]} line"
    if not verdicts[-1].startswith(pass_word):
        return verdicts[-1]
    return None


def simulate(program, arguments, log, timeout, folder=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run([str(program), *arguments], stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=folder).returncode
        except subprocess.TimeoutExpired:
            return f"time-out after {timeout} s"


def run_name(bench, plusargs, period):
    return f"{bench}:{plusargs.replace('+', '').replace(' ', ',')}@{period}"


def one_run(builds, runs, sources, bench, plusargs, period, timeout, keep):
    """Record a run of the working tree, replay it into release 3.1 and compare; returns the name, the counts and
    the problems."""
    name = run_name(bench, plusargs, period)
    stem = runs / name.replace(":", "_")
    current_log = Path(f"{stem}.current")
    reference_log = Path(f"{stem}.reference")
    stimulus = Path(f"{stem}.stimulus")
    for path in (current_log, reference_log, stimulus):
        path.unlink(missing_ok=True)
    problems = []
    counts = {"words": 0, "free": 0, "segments": 0, "cut": 0}

    status = simulate(builds / f"current_{bench}" / "obj_dir" / "Vtb",
                      [*plusargs.split(), f"+period_ns={period}", f"+transfer_log={current_log}"],
                      f"{stem}.current.log", timeout, sources)
    bench_failed = bench_verdict(Path(f"{stem}.current.log"), status, "BENCH PASS")
    if bench_failed:
        problems.append(f"the working tree's bench did not end with BENCH PASS ({bench_failed}, see "
                        f"{stem}.current.log)")
    try:
        current = read_log(current_log)
        bounds = expected_words(current)
    except LogError as error:
        problems.append(f"the working tree's transfer log: {error}")
        return name, counts, problems
    write_stimulus(stimulus, current, bounds)

    status = simulate(builds / "reference_replay" / "obj_dir" / "Vtb",
                      [f"+stimulus={stimulus}", f"+period_ns={period}", f"+transfer_log={reference_log}"],
                      f"{stem}.reference.log", timeout)
    replay_failed = bench_verdict(Path(f"{stem}.reference.log"), status, "REPLAY PASS")
    if replay_failed:
        problems.append(f"the replay into release 3.1 failed ({replay_failed}, see {stem}.reference.log)")
    try:
        reference = read_log(reference_log)
    except LogError as error:
        problems.append(f"release 3.1's transfer log: {error}")
        return name, counts, problems

    # The replay must have given release 3.1 what the working tree took
    if len(reference) != len(current):
        problems.append(f"{len(current)} segments recorded, {len(reference)} replayed")
    for number, (mine, theirs) in enumerate(zip(current, reference)):
        if mine.pushes != theirs.pushes or mine.beats != theirs.beats:
            problems.append(f"segment {number}: the replay's pushes or beats differ from the recorded ones "
                            f"({len(theirs.pushes)} of {len(mine.pushes)} pushes, {len(theirs.beats)} of "
                            f"{len(mine.beats)} beats)")

    # A bench that failed stopped in its last segment, which is then compared as far as it went
    for number, (mine, theirs, bound) in enumerate(zip(current, reference, bounds)):
        prefix = mine.reset or (bool(bench_failed) and number == len(current) - 1)
        messages, free = compare_segment(number, mine.words, theirs.words, bound, prefix)
        problems += messages
        counts["words"] += len(mine.words)
        counts["free"] += free
        if prefix:
            counts["cut"] += max(0, len(theirs.words) - len(mine.words))
    counts["segments"] = len(current)
    if not problems and not keep:
        for path in (current_log, reference_log, stimulus):
            path.unlink()
    return name, counts, problems


def run_and_compare(args):
    for build in ("current_workload", "current_grade", "reference_replay"):
        program = args.builds / build / "obj_dir" / "Vtb"
        if not program.is_file():
            print(f"transfer compare: no program {program}")
            return 1
    design = json.loads((args.sources / "design.json").read_text())
    jobs = [("workload", plusargs, period) for period in args.periods for plusargs in design["bench"]["plusargs"]]
    jobs += [("grade", plusargs, period) for period in args.periods
             for plusargs in grade_entry(args.sources / args.config)["plusargs"]]
    args.runs.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(one_run, args.builds.resolve(), args.runs.resolve(), args.sources.resolve(), *job,
                               args.timeout, args.keep)
                   for job in jobs]
        results = [future.result() for future in futures]
    failed = 0
    words = 0
    free = 0
    for name, counts, problems in results:
        words += counts["words"]
        free += counts["free"]
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict}  {name:40s} {counts['words']:7d} words in {counts['segments']:3d} segments, "
              f"{counts['cut']} unsent at a core reset or stop, {counts['free']} lanes left to the order of the adds")
        for problem in problems[:8]:
            print(f"      {problem}")
        failed += bool(problems)
    print(f"transfer compare: {len(results) - failed} of {len(results)} runs equal to release 3.1, {words} words "
          f"compared, {free} of {words * LANES} lanes left to the order of the adds, "
          f"{time.monotonic() - start:.0f} s")
    if failed:
        print("TRANSFER COMPARE FAIL")
        return 1
    print("TRANSFER COMPARE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists", help="file lists of the working tree's benches and of the replay")
    lists.add_argument("--sources", type=Path, required=True, help="the working tree")
    lists.add_argument("--reference", type=Path, required=True, help="release 3.1's sources")
    lists.add_argument("--config", required=True, help="configuration with the grade bench, in the working tree")
    lists.add_argument("--cells", required=True, help="the kit's models of the sequential cells")
    lists.add_argument("--probe", type=Path, required=True)
    lists.add_argument("--replay", type=Path, required=True)
    lists.add_argument("--out", type=Path, required=True)
    runs = commands.add_parser("run", help="record, replay and compare")
    runs.add_argument("--sources", type=Path, required=True)
    runs.add_argument("--config", required=True)
    runs.add_argument("--builds", type=Path, required=True)
    runs.add_argument("--runs", type=Path, required=True)
    runs.add_argument("--periods", nargs="+", required=True)
    runs.add_argument("--jobs", type=int, default=4)
    runs.add_argument("--timeout", type=int, default=900)
    runs.add_argument("--keep", action="store_true", help="keep the logs of equal runs")
    args = parser.parse_args()
    if args.command == "lists":
        return write_lists(args)
    return run_and_compare(args)


if __name__ == "__main__":
    sys.exit(main())
