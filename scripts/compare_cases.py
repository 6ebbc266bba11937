#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Commands whose last number is a time, a count of beats or a poll limit. Only
# these may change with the lane count, and only in that number.
TIMING = {"cycles", "wait_in", "wait_out", "expect_in", "poll", "figure"}


def runs_in(folder):
    return sorted(path.name for path in folder.iterdir() if (path / "stim.txt").is_file())


def read_table(path, names, problems):
    table = {}
    if not path.is_file():
        problems.append(f"no table of differences at {path}")
        return table
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 3 or not words[1].isdigit():
            problems.append(f"{path} line {number}: expected 'run line cause', got '{text}'")
            continue
        run, line, cause = words[0], int(words[1]), words[2]
        if run not in names:
            problems.append(f"{path} line {number}: no run {run}")
        elif (run, line) in table:
            problems.append(f"{path} line {number}: {run} line {line} listed twice")
        else:
            table[run, line] = cause
    return table


def timing_change(old, new):
    # Same command and the same fields but the last number
    old_words, new_words = old.split(), new.split()
    if not old_words or not new_words or old_words[0] != new_words[0]:
        return False
    if old_words[0] not in TIMING or len(old_words) != len(new_words):
        return False
    return old_words[:-1] == new_words[:-1] and new_words[-1].isdigit()


def compare_run(run, two_lanes, one_lane, table, problems):
    differences = []
    old_folder, new_folder = two_lanes / run, one_lane / run
    old_files = sorted(path.name for path in old_folder.iterdir() if path.is_file())
    new_files = sorted(path.name for path in new_folder.iterdir() if path.is_file())
    if old_files != new_files:
        problems.append(f"{run}: files differ, {' '.join(sorted(set(old_files) ^ set(new_files)))}")
        return differences

    # Pixel streams, flags and frame marks must match exactly
    for name in old_files:
        if name == "stim.txt":
            continue
        old = (old_folder / name).read_text().splitlines()
        new = (new_folder / name).read_text().splitlines()
        if old != new:
            first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            problems.append(f"{run}/{name} line {first + 1}: pixel data differ "
                            f"('{old[first] if first < len(old) else 'end'}' against "
                            f"'{new[first] if first < len(new) else 'end'}'), which no timing explains")

    old = (old_folder / "stim.txt").read_text().splitlines()
    new = (new_folder / "stim.txt").read_text().splitlines()
    if len(old) != len(new):
        problems.append(f"{run}/stim.txt: {len(old)} lines against {len(new)}")
        return differences
    for number, (old_line, new_line) in enumerate(zip(old, new), 1):
        listed = (run, number) in table
        if old_line == new_line:
            if listed:
                problems.append(f"{run}/stim.txt line {number}: listed, but the sets agree ('{old_line}')")
            continue
        if not timing_change(old_line, new_line):
            problems.append(f"{run}/stim.txt line {number}: '{old_line}' against '{new_line}' "
                            f"is no change of timing")
        elif not listed:
            problems.append(f"{run}/stim.txt line {number}: '{old_line}' against '{new_line}' "
                            f"is not listed")
        else:
            differences.append(f"  line {number}: {old_line} -> {new_line.split()[-1]}, "
                               f"{table[run, number]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="compare the one-lane case set with the two-lane set")
    parser.add_argument("two_lanes", type=Path)
    parser.add_argument("one_lane", type=Path)
    parser.add_argument("--table", type=Path)
    args = parser.parse_args()
    table_path = args.table or args.one_lane / "differences.txt"

    problems = []
    names = runs_in(args.two_lanes)
    one_lane_names = runs_in(args.one_lane)
    if not names:
        problems.append(f"no runs in {args.two_lanes}")
    for run in sorted(set(names) ^ set(one_lane_names)):
        problems.append(f"{run}: in one set only")
    table = read_table(table_path, names, problems)

    differing = 0
    for run in sorted(set(names) & set(one_lane_names)):
        differences = compare_run(run, args.two_lanes, args.one_lane, table, problems)
        if differences:
            differing += 1
            print(f"{run}: {len(differences)} lines of stim.txt differ, all listed")
            print("\n".join(differences))
    print(f"{len(names)} runs compared, {differing} differ in listed timing lines only")

    for problem in problems:
        print(f"cases-compare FAIL {problem}")
    if problems:
        sys.exit(1)
    print("cases-compare PASS")


if __name__ == "__main__":
    main()
