#!/usr/bin/env python3
import argparse
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

VERDICT = {"bench": "BENCH FAIL:", "compare": "HOLD COMPARE FAIL:"}
PASSED = {"bench": "BENCH PASS:", "compare": "HOLD COMPARE PASS:"}


def run_comparison(command, test, source, work, seeds):
    """Runs the bench alone or the comparison on a mutated copy; returns (caught, detail)."""
    arguments = command + ["--present-root", str(source), "--work", str(work), "--first-failure"]
    arguments += ["--alone", "--seeds", "1"] if test == "bench" else ["--seeds", str(seeds)]
    work.mkdir(parents=True, exist_ok=True)
    log = work / "test.log"
    with open(log, "w") as channel:
        status = subprocess.run(arguments, stdout=channel, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if status == 0 and last.startswith(PASSED[test]):
        return False, "missed"
    if status == 1 and last.startswith(VERDICT[test]):
        rows = [line.split(None, 4) for line in lines]
        first = next((words for words in rows if len(words) == 5 and words[1] in ("fail", "hang")), None)
        return True, f"{first[0]}: {first[4]}" if first else last
    raise RuntimeError(f"gave no verdict (exit {status}): {last}, see {log}")


def run_command(command, source, work):
    """Runs another test's shell command on a mutated copy: exit 0 passes, 1 fails."""
    work.mkdir(parents=True, exist_ok=True)
    log = work / "test.log"
    with open(log, "w") as channel:
        status = subprocess.run(command.replace("{root}", str(source)), shell=True, executable="/bin/bash",
                                stdout=channel, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if status == 0:
        return False, "missed"
    if status == 1:
        return True, lines[-1] if lines else "exit 1"
    raise RuntimeError(f"exit {status}: {lines[-1] if lines else 'no output'}, see {log}")


def listed_survivors(path, level):
    """Returns each listed mutant of the level with the tests that miss it and why."""
    entries = tomllib.loads(path.read_text()).get("survivor", [])
    survivors = {}
    for entry in entries:
        for key in ("mutant", "levels", "missed_by", "reason"):
            if key not in entry:
                raise RuntimeError(f"{path}: a survivor has no {key}")
        if level in entry["levels"]:
            survivors[entry["mutant"]] = (set(entry["missed_by"]), entry["reason"])
    return survivors


def main():
    parser = argparse.ArgumentParser(description="Runs each mutant of the kernel hold against the locked bench "
                                                 "and the comparison with the release.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the RTL to mutate")
    parser.add_argument("--survivors", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--compare", required=True,
                        help="command of scripts/hold_compare.py with the level's options")
    parser.add_argument("--tests", default="bench,compare", help="of bench and compare, with commas between them")
    parser.add_argument("--seeds", type=int, default=2, help="seeds of each case in the comparison")
    parser.add_argument("--test", action="append", default=[], metavar="NAME=COMMAND",
                        help="another test, a shell command run on the copy ({root}), exit 0 pass and 1 fail")
    parser.add_argument("patches", nargs="+", type=Path)
    args = parser.parse_args()
    command = shlex.split(args.compare)
    tests = [test for test in args.tests.split(",") if test]
    if not set(tests) <= set(VERDICT) or not (tests or args.test):
        print(f"hold_mutants: --tests '{args.tests}': the tests are bench and compare, or others by --test")
        return 1
    others = {}
    for entry in args.test:
        name, _, line = entry.partition("=")
        if not name or not line or name in VERDICT or name in others:
            print(f"hold_mutants: --test {entry} gives no new NAME=COMMAND")
            return 1
        others[name] = line
    tests += list(others)

    try:
        survivors = listed_survivors(args.survivors, args.level)
    except (OSError, tomllib.TOMLDecodeError, RuntimeError) as error:
        print(f"hold_mutants: {error}")
        return 1
    names = [patch.stem for patch in args.patches]
    unknown = sorted(set(survivors) - set(names))
    if unknown:
        print(f"hold_mutants: listed survivors with no patch: {', '.join(unknown)}")
        return 1

    # MUTANTS
    rows = []
    began = time.monotonic()
    for patch in args.patches:
        work = args.work / patch.stem
        shutil.rmtree(work, ignore_errors=True)
        source = work / "src"
        (source / "rtl").parent.mkdir(parents=True)
        shutil.copytree(args.rtl, source / "rtl")
        with open(patch) as channel:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", str(source)], stdin=channel,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            print(f"hold_mutants: {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
            return 1
        results = {}
        started = time.monotonic()
        for test in tests:
            try:
                if test in others:
                    results[test] = run_command(others[test], source.resolve(), work / test)
                else:
                    results[test] = run_comparison(command, test, source.resolve(), work / test, args.seeds)
            except RuntimeError as error:
                print(f"hold_mutants: {patch.stem}: {test} {error}")
                return 1
        rows.append((patch.stem, results))
        caught = [test for test in tests if results[test][0]]
        print(f"{patch.stem}: {'caught by ' + ' and '.join(caught) if caught else 'survives'}, "
              f"{time.monotonic() - started:.0f} s", flush=True)

    # SCORES
    width = max(len(name) for name, _ in rows)
    print()
    print(f"{'mutant':{width}}  " + "".join(f"{test:8} " for test in tests) + " first failure")
    for name, results in rows:
        marks = "".join(f"{'caught' if results[test][0] else 'missed':8} " for test in tests)
        detail = next((results[test][1] for test in tests if results[test][0]),
                      survivors[name][1] if name in survivors else "no test fails")
        print(f"{name:{width}}  {marks} {detail}")
    for test in tests:
        count = sum(1 for _, results in rows if results[test][0])
        print(f"{test} catches {count} of {len(rows)}")

    # A listed mutant must survive exactly where every test of the run is one that misses it
    survived = {name for name, results in rows if not any(results[test][0] for test in tests)}
    expected = {name for name, (missed_by, _) in survivors.items() if set(tests) <= missed_by}
    unlisted = sorted(survived - expected)
    now_caught = sorted(expected - survived)
    wall = time.monotonic() - began
    if unlisted or now_caught:
        if unlisted:
            print(f"HOLD MUTANTS FAIL: survivors not listed in {args.survivors} as missed by "
                  f"{', '.join(tests)}: {', '.join(unlisted)}")
        if now_caught:
            print(f"HOLD MUTANTS FAIL: listed survivors now caught: {', '.join(now_caught)}")
        return 1
    print(f"HOLD MUTANTS PASS: {len(rows) - len(survived)} of {len(rows)} caught at {args.level} "
          f"by {', '.join(tests)}, {len(survived)} listed survivors, {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
