#!/usr/bin/env python3
"""Port traces of release 3.0 against the working tree: file lists of both benches for both source trees, the runs,
and the comparison line for line."""

import argparse
import hashlib
import json
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

TREES = {"release30": "release 3.0", "current": "working tree"}
CLOCKS = ("core_clk", "fab_clk")
GRADE_TOP = "pusch_drm_grade_tb"
CHUNK = 1 << 22


def grade_entry(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for entry in data.get("extra_bench", []):
        if entry.get("top") == GRADE_TOP:
            return entry
    sys.exit(f"{config}: no extra bench with top {GRADE_TOP}")


def bench_of(tree, bench, config):
    design = json.loads((tree / "design.json").read_text())
    if bench == "workload":
        entry = design["bench"]
        return entry["top"], entry["files"], entry.get("inc", []), []
    entry = grade_entry(config)
    return entry["top"], entry["files"], entry.get("inc", []), entry.get("defines", [])


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def bench_files(tree, files, inc):
    """Every file of a bench that is not RTL, by its path in the tree: the listed files and the include folders'."""
    names = set(files)
    for folder in inc:
        names.update(str(path.relative_to(tree)) for path in (tree / folder).iterdir()
                     if path.suffix in (".sv", ".svh", ".vh", ".v"))
    return {name: tree / name for name in sorted(names)}


def write_lists(args):
    trees = {"release30": args.reference.resolve(), "current": Path.cwd()}
    probe = args.probe.resolve()
    failed = False
    for bench in ("workload", "grade"):
        seen = {}
        for name, tree in trees.items():
            top, files, inc, defines = bench_of(tree, bench, args.config)
            design = json.loads((tree / "design.json").read_text())
            rtl = [str(tree / path) for path in design["files"]]
            missing = [path for path in rtl + [str(tree / path) for path in files] if not Path(path).is_file()]
            if missing:
                print(f"trace lists: {TREES[name]}: missing {', '.join(missing)}")
                failed = True
                continue
            if bench == "workload":
                sources = "".join(f"{path} {digest(tree / path)}\n" for path in design["files"])
                print(f"trace lists: {TREES[name]}, {len(rtl)} RTL files, sha256 "
                      f"{hashlib.sha256(sources.encode()).hexdigest()[:16]}")
            folder = args.out / f"{name}_{bench}"
            folder.mkdir(parents=True, exist_ok=True)
            lines = rtl + [f"+define+{define}" for define in defines] + [str(Path(args.cells).resolve())]
            lines += [str(tree / path) for path in files] + [f"+incdir+{tree / path}" for path in inc] + [str(probe)]
            (folder / "files.f").write_text("\n".join(lines) + "\n")
            (folder / "top").write_text(top + "\n")
            seen[name] = (top, defines, {path: digest(full) for path, full in bench_files(tree, files, inc).items()})

        # Both builds of a bench differ in the RTL alone
        if len(seen) == 2:
            reference, current = seen["release30"], seen["current"]
            if reference[:2] != current[:2]:
                print(f"trace lists: {bench}: top or defines differ ({reference[:2]} against {current[:2]})")
                failed = True
            for path in sorted(set(reference[2]) | set(current[2])):
                if reference[2].get(path) != current[2].get(path):
                    print(f"trace lists: {bench}: {path} differs between release 3.0 and the working tree, "
                          "so the two builds would differ in more than the RTL")
                    failed = True
    return 1 if failed else 0


def jobs_of(args):
    """Each run as (bench, plusargs, period), the same for both trees."""
    jobs = [("workload", "+test=workload", period) for period in args.periods]
    jobs += [("grade", plusargs, period) for period in args.periods for plusargs in grade_entry(args.config)["plusargs"]]
    return jobs


def run_name(bench, plusargs, period):
    return f"{bench}:{plusargs.replace('+', '').replace(' ', ',')}@{period}"


def simulate(builds, runs, tree, bench, plusargs, period, timeout):
    name = run_name(bench, plusargs, period)
    prefix = runs / tree / name.replace(":", "_")
    prefix.parent.mkdir(parents=True, exist_ok=True)
    for suffix in CLOCKS + ("status",):
        Path(f"{prefix}.{suffix}").unlink(missing_ok=True)
    program = builds / f"{tree}_{bench}" / "obj_dir" / "Vtb"
    start = time.monotonic()
    with open(f"{prefix}.log", "w") as log:
        try:
            status = subprocess.run([str(program), *plusargs.split(), f"+period_ns={period}",
                                     f"+port_trace={prefix}"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {timeout} s"
    Path(f"{prefix}.status").write_text(f"{status}\n")
    return time.monotonic() - start


def bench_verdict(prefix):
    """None when the run ended with its bench's pass line, else what went wrong."""
    log = Path(f"{prefix}.log")
    status_file = Path(f"{prefix}.status")
    if not log.is_file() or not status_file.is_file():
        return "no log or exit status"
    status = status_file.read_text().strip()
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != "0":
        return f"exit {status}" + (f", {verdicts[-1]}" if verdicts else "")
    if not verdicts:
        return "no BENCH line"
    if verdicts[-1] != "BENCH PASS":
        return verdicts[-1]
    return None


def read_trace(path):
    """Header and line count of a trace, or what is wrong with it."""
    if not path.is_file():
        return None, "missing"
    size = path.stat().st_size
    if size == 0:
        return None, "empty"
    with open(path, "rb") as handle:
        header = [handle.readline().decode(errors="replace").split() for _ in range(2)]
        if len(header[0]) != 2 or header[0][0] != "clock" or not header[1] or header[1][0] != "ports":
            return None, "no header"
        handle.seek(max(0, size - 4096))
        tail = handle.read()
    if not tail.endswith(b"\n"):
        return None, "truncated (last line cut)"
    last = tail.rstrip(b"\n").rsplit(b"\n", 1)[-1].decode(errors="replace").split()
    if len(last) != 2 or last[0] != "end" or not last[1].isdigit():
        return None, "truncated (no end line)"
    with open(path, "rb") as handle:
        newlines = sum(block.count(b"\n") for block in iter(lambda: handle.read(CHUNK), b""))
    cycles = newlines - 3
    if cycles != int(last[1]):
        return None, f"truncated ({cycles} lines against {last[1]} edges in its end line)"
    return (header[0][1], header[1][1:]), cycles


def same_bytes(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        while True:
            left = one.read(CHUNK)
            right = other.read(CHUNK)
            if left != right:
                return False
            if not left:
                return True


def compare_clock(reference, current, name, clock):
    """Lines compared and what is wrong with one clock's pair of traces."""
    where = f"{name} {clock}"
    reference_header, reference_lines = read_trace(reference)
    current_header, current_lines = read_trace(current)
    problems = []
    if reference_header is None:
        problems.append(f"{where}: release 3.0's trace is {reference_lines} ({reference})")
    if current_header is None:
        problems.append(f"{where}: the working tree's trace is {current_lines} ({current})")
    if problems:
        return 0, problems
    if reference_header != current_header:
        return 0, [f"{where}: the traces list different ports"]
    compared = min(reference_lines, current_lines)
    if same_bytes(reference, current):
        return compared, []

    # Line by line only when the files differ
    ports = reference_header[1]
    differing = 0
    with open(reference, "rb") as one, open(current, "rb") as other:
        for _ in range(2):
            one.readline()
            other.readline()
        for left, right in zip(one, other):
            if left == right:
                continue
            left_fields = left.decode(errors="replace").split()
            right_fields = right.decode(errors="replace").split()
            if left_fields[:1] == ["end"] or right_fields[:1] == ["end"]:
                break
            differing += 1
            if differing > 1:
                continue
            if right_fields[:2] != left_fields[:2]:
                problems.append(f"{where}: first difference at cycle {left_fields[0]} at {left_fields[1]} ps in "
                                f"release 3.0, against cycle {right_fields[0]} at {right_fields[1]} ps")
                continue
            changed = [(port, one_value, other_value) for port, one_value, other_value
                       in zip(ports, left_fields[2:], right_fields[2:]) if one_value != other_value]
            if not changed:
                problems.append(f"{where}: first difference at cycle {left_fields[0]}, {left_fields[1]} ps, in the "
                                "line's layout")
                continue
            port, one_value, other_value = changed[0]
            message = (f"{where}: first difference at cycle {left_fields[0]}, {left_fields[1]} ps, {port}: "
                       f"release 3.0 {one_value}, working tree {other_value}")
            if len(changed) > 1:
                message += f" (also {', '.join(port for port, _, _ in changed[1:])})"
            problems.append(message)
    if differing:
        problems.append(f"{where}: {differing} of {compared} lines differ")
    if reference_lines != current_lines:
        problems.append(f"{where}: traces of unequal length, {reference_lines} edges in release 3.0 and "
                        f"{current_lines} in the working tree")
    if not problems:
        problems.append(f"{where}: the files differ outside their edge lines")
    return compared, problems


def compare_run(runs, bench, plusargs, period, keep):
    name = run_name(bench, plusargs, period)
    stem = name.replace(":", "_")
    problems = []
    for tree, label in TREES.items():
        verdict = bench_verdict(runs / tree / stem)
        if verdict:
            problems.append(f"{name}: {label} did not end with BENCH PASS ({verdict}, see {runs / tree / stem}.log)")
    compared = {}
    for clock in CLOCKS:
        lines, messages = compare_clock(runs / "release30" / f"{stem}.{clock}",
                                           runs / "current" / f"{stem}.{clock}", name, clock)
        compared[clock] = lines
        problems += messages
    if not problems and not keep:
        for tree in TREES:
            for clock in CLOCKS:
                (runs / tree / f"{stem}.{clock}").unlink()
    return name, compared, problems


def run_and_compare(args):
    jobs = jobs_of(args)
    for tree in TREES:
        for bench in ("workload", "grade"):
            program = args.builds / f"{tree}_{bench}" / "obj_dir" / "Vtb"
            if not program.is_file():
                print(f"trace compare: no program {program}")
                return 1
    start = time.monotonic()
    if not args.compare_only:
        work = [(tree, job) for job in jobs for tree in TREES]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            seconds = list(pool.map(lambda item: simulate(args.builds, args.runs, item[0], *item[1], args.timeout),
                                    work))
        print(f"trace compare: {len(work)} runs in {time.monotonic() - start:.0f} s, the longest "
              f"{max(seconds):.0f} s")

    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(compare_run, args.runs, *job, args.keep) for job in jobs]
        results = [future.result() for future in futures]
    failed = 0
    total = 0
    for name, compared, problems in results:
        total += sum(compared.values())
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict}  {name:40s} " + "  ".join(f"{clock} {compared[clock]} lines" for clock in CLOCKS))
        for problem in problems:
            print(f"      {problem}")
        failed += bool(problems)
    print(f"trace compare: {len(results) - failed} of {len(results)} runs equal to release 3.0, {total} lines "
          f"compared")
    if failed:
        print("TRACE COMPARE FAIL")
        return 1
    print("TRACE COMPARE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists", help="file lists of both benches for both trees")
    lists.add_argument("--reference", type=Path, required=True, help="release 3.0's sources")
    lists.add_argument("--config", required=True)
    lists.add_argument("--cells", required=True, help="the kit's models of the sequential cells")
    lists.add_argument("--probe", type=Path, required=True)
    lists.add_argument("--out", type=Path, required=True)
    runs = commands.add_parser("run", help="run both trees and compare their traces")
    runs.add_argument("--builds", type=Path, required=True)
    runs.add_argument("--runs", type=Path, required=True)
    runs.add_argument("--config", required=True)
    runs.add_argument("--periods", nargs="+", required=True)
    runs.add_argument("--jobs", type=int, default=4)
    runs.add_argument("--timeout", type=int, default=900)
    runs.add_argument("--keep", action="store_true", help="keep the traces of equal runs")
    runs.add_argument("--compare-only", action="store_true", help="compare the traces and logs already there")
    args = parser.parse_args()
    if args.command == "lists":
        return write_lists(args)
    return run_and_compare(args)


if __name__ == "__main__":
    sys.exit(main())
