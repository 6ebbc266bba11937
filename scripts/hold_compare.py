#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from compare_rtl import CompareError, generate

BENCH_TOP = "rmsc_tb"
SIM_TIMEOUT_S = 600
SEED_STEP = 100
SUMMARY = re.compile(r"^COMPARE cycles (\d+) ports (\d+) differences (\d+)$")
OUT_RATE = re.compile(r"^(\s*outrate\s+)100(\s*(#.*)?)$")


def verdict(log, status, compared):
    """Returns (result, cycles compared, detail) of one run's log and exit status."""
    if status is None:
        return "hang", 0, log.read_text(errors="replace").strip().splitlines()[-1]
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    for prefix in ("COMPARE FAIL", "BENCH FAIL"):
        failure = next((line for line in lines if line.startswith(prefix)), None)
        if failure:
            return "fail", 0, failure
    bench_lines = [line for line in lines if line.startswith(("BENCH", "FIGURE"))]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "fail", 0, lines[-1] if lines else "empty log"
    if status != 0:
        return "fail", 0, f"the simulator exited {status}"
    if not compared:
        return "pass", 0, "BENCH PASS"
    summary = [SUMMARY.match(line) for line in lines if line.startswith("COMPARE cycles")]
    if len(summary) != 1 or summary[0] is None:
        return "fail", 0, "no comparison summary in the log"
    cycles, _, differences = (int(value) for value in summary[0].groups())
    if cycles == 0 or differences:
        return "fail", cycles, f"{cycles} cycles compared, {differences} differences"
    return "pass", cycles, f"{cycles} cycles compared"


def run_one(command, file_list, top, plusargs, log, root, timeout=SIM_TIMEOUT_S):
    """Runs the simulator once; returns its exit status, or None after the time-out."""
    began = time.monotonic()
    try:
        with open(log, "w") as channel:
            status = subprocess.run(command + ["-f", str(file_list), "--top", top, "--seed", "1"] + plusargs,
                                    cwd=root, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as channel:
            channel.write(f"\nno end after {timeout} s\n")
        status = None
    except OSError as error:
        log.write_text(f"{error}\n")
        status = 127
    return status, time.monotonic() - began


def level_runs(root, design, extra, seeds):
    """The extra runs and the design file's bench runs, each with every seed."""
    bench = json.loads((root / design).read_text())["bench"]
    runs = []
    for plusargs in list(extra) + list(bench["plusargs"]):
        words = plusargs.split()
        case = next((word.split("=", 1)[1] for word in words if word.startswith("+case=")), None)
        seed = next((int(word.split("=", 1)[1]) for word in words if word.startswith("+seed=")), 1)
        if case is None:
            raise CompareError(f"the run '{plusargs}' names no +case=NAME")
        others = [word for word in words if not word.startswith(("+case=", "+seed="))]
        for index in range(seeds):
            runs.append((case, seed + index * SEED_STEP, others, index > 0))
    return runs


def case_folders(root, runs):
    """Every case folder beside the runs' cases, which must all be run."""
    folders = {str(Path(case).parent) for case, *_ in runs}
    if len(folders) != 1:
        raise CompareError(f"the runs' cases lie in more than one folder: {', '.join(sorted(folders))}")
    base = root / "tests" / "cases" / folders.pop()
    found = {str((path.parent.relative_to(root / "tests" / "cases")))
             for path in base.glob("*/stim.txt")}
    if not found:
        raise CompareError(f"{base} holds no cases")
    return found


def alone_files(root, design, present_root, out, models, cells, bench):
    """Writes the file list of the present RTL under the bench with no release beside it."""
    files = [present_root / path for path in json.loads((root / design).read_text())["files"]]
    files += [Path(path) for path in list(models) + list(cells)] + [bench]
    for needed in files:
        if not needed.is_file():
            raise CompareError(f"{needed} is missing")
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    return file_list


def stalled_cases(root, cases, rate, out):
    """Copies the cases with out_ready lowered to rate wherever a case holds it high
    (outrate 100) ahead of its first outrate line of another value. A case's own stalls,
    and the output timing that it checks after them, stay as written. Returns the folder
    to run the bench in and the number of lines changed."""
    changed = 0
    for case in sorted(cases):
        source = root / "tests" / "cases" / case
        target = out / "tests" / "cases" / case
        target.mkdir(parents=True, exist_ok=True)
        lowered = 0
        for path in source.iterdir():
            if not path.is_file():
                continue
            text = path.read_text()
            if path.name == "stim.txt":
                lines = []
                own_rate = False
                for line in text.splitlines(keepends=True):
                    words = line.split("#", 1)[0].split()
                    if words[:1] == ["outrate"] and words[1:] != ["100"]:
                        own_rate = True
                    match = OUT_RATE.match(line.rstrip("\n"))
                    if match and not own_rate:
                        line = f"{match.group(1)}{rate}{match.group(2)}\n"
                        lowered += 1
                    lines.append(line)
                text = "".join(lines)
            (target / path.name).write_text(text)
        if not lowered:
            raise CompareError(f"case {case} never holds out_ready high ahead of its own stalls")
        changed += lowered
    return out, changed


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Runs every bench case of a level on the released and the "
                                                 "present RTL side by side, comparing every output in every cycle.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--release", required=True, help="commit of the released RTL")
    parser.add_argument("--release-patch", action="append", default=[],
                        help="patch applied to the released RTL, whose files must then equal the repository's")
    parser.add_argument("--present-root", type=Path, default=root)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run beside the design file's")
    parser.add_argument("--seeds", type=int, default=2, help="seeds of each case (its own, then steps of 100)")
    parser.add_argument("--outrate", type=int, default=100,
                        help="percentage of cycles with out_ready high where a case holds it high ahead of its "
                             "own stalls, in the runs after each case's first seed (default 100: as written)")
    parser.add_argument("--only", default="", help="cases to run, with commas between them (default: all)")
    parser.add_argument("--beats", action="store_true",
                        help="compare the stream and AXI payloads only while their valid is high")
    parser.add_argument("--alone", action="store_true",
                        help="run the present RTL under the bench alone, with no release beside it")
    parser.add_argument("--first-failure", action="store_true", help="start no run after a failure")
    parser.add_argument("--simulator", default=os.environ.get("HOLD_COMPARE_SIM"),
                        help="simulator command with the level's defines (default: $HOLD_COMPARE_SIM)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    if not args.simulator:
        print("hold_compare: no simulator given (--simulator or HOLD_COMPARE_SIM)")
        return 1
    design = json.loads((root / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    try:
        runs = level_runs(root, args.design, args.run, args.seeds)
        cases = {case for case, *_ in runs}
        missing = case_folders(root, runs) - cases
        if missing:
            raise CompareError(f"cases never run: {', '.join(sorted(missing))}")
        if args.only:
            wanted = set(args.only.split(","))
            runs = [run for run in runs if Path(run[0]).name in wanted]
            if not runs:
                raise CompareError(f"no run of the cases {args.only}")
        if not 0 <= args.outrate <= 100:
            raise CompareError(f"--outrate {args.outrate} is not a percentage")
        stalled_root, stalled_lines = root, 0
        if args.outrate < 100 and args.seeds > 1:
            stalled_root, stalled_lines = stalled_cases(root, cases, args.outrate, args.work / "stalled")
        if args.alone:
            file_list = alone_files(root, args.design, args.present_root.resolve(), args.work / "src",
                                    args.model, args.cell, root / "tb" / f"{BENCH_TOP}.sv")
        else:
            file_list, ports = generate(root, args.design, args.release, args.present_root.resolve(),
                                        args.work / "src", args.model, args.cell, root / "tb" / f"{BENCH_TOP}.sv",
                                        args.beats, args.release_patch)
    except CompareError as error:
        print(f"hold_compare: {error}")
        return 1
    if args.alone:
        print(f"the RTL in {args.present_root} alone under the bench, {len(runs)} runs at {period} ns")
    else:
        mode = "payloads while valid" if args.beats else "every port in every cycle"
        print(f"release {args.release} against the RTL in {args.present_root}, {ports} output ports "
              f"({mode}), {len(runs)} runs at {period} ns")
    if stalled_lines:
        print(f"runs after each case's first seed draw out_ready at {args.outrate}% where the case holds "
              f"it high ahead of its own stalls ({stalled_lines} stim lines)")

    # RUNS
    command = args.simulator.split()
    logs = args.work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    stop = False

    def run(entry):
        nonlocal stop
        case, seed, others, late = entry
        stalled = late and stalled_lines > 0
        name = f"{case.replace('/', '.')}.seed{seed}{'.out' + str(args.outrate) if stalled else ''}"
        if stop:
            return name, "not run", 0, 0.0, ""
        log = logs / f"{name}.log"
        plusargs = [f"+case={case}", f"+seed={seed}"] + others + [f"+period_ns={period}"]
        status, seconds = run_one(command, file_list.resolve(), BENCH_TOP, plusargs, log,
                                  stalled_root if stalled else root)
        result, cycles, detail = verdict(log, status, compared=not args.alone)
        if result != "pass" and args.first_failure:
            stop = True
        return name, result, cycles, seconds, detail

    began = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run, runs))
    wall = time.monotonic() - began

    width = max(len(name) for name, *_ in results)
    print(f"{'run':{width}}  {'result':7}  {'cycles':>8}  {'time':>6}  detail")
    for name, result, cycles, seconds, detail in results:
        print(f"{name:{width}}  {result:7}  {cycles:8d}  {seconds:5.1f}s  {detail}")
    failed = [name for name, result, *_ in results if result not in ("pass", "not run")]
    total = sum(cycles for _, _, cycles, _, _ in results)
    ran = sum(1 for _, result, *_ in results if result != "not run")
    if failed:
        print(f"{'BENCH' if args.alone else 'HOLD COMPARE'} FAIL: {len(failed)} of {ran} runs fail "
              f"({', '.join(failed)}), logs in {logs}")
        return 1
    if args.alone:
        print(f"BENCH PASS: {ran} runs, {wall:.0f} s")
    else:
        print(f"HOLD COMPARE PASS: {ran} runs, {total} cycles compared at {ports} output ports "
              f"against release {args.release}, {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
