#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FAILURE = re.compile(r"^BENCH FAIL .*stim line (\d+)")


def section_line(stim, heading):
    for number, line in enumerate(stim.read_text().splitlines(), 1):
        if line.startswith("#") and heading in line:
            return number
    return None


def main():
    parser = argparse.ArgumentParser(description="Judges a bench log of a case run on RTL that lacks a fix: "
                                                 "the run must fail at a stim line of the section that tests it.")
    parser.add_argument("--stim", type=Path, required=True)
    parser.add_argument("--section", required=True, help="text of the comment line that opens the section")
    parser.add_argument("--log", type=Path, required=True)
    args = parser.parse_args()

    first = section_line(args.stim, args.section)
    if first is None:
        print(f"crossing-cases FAIL: {args.stim} has no section '{args.section}'")
        return 1
    if not args.log.is_file():
        print(f"crossing-cases FAIL: no log {args.log}")
        return 1
    failures = [FAILURE.match(line) for line in args.log.read_text(errors="replace").splitlines()]
    failures = [match for match in failures if match]
    if not failures:
        print(f"crossing-cases FAIL: {args.log} shows no BENCH FAIL with a stim line")
        return 1
    line = int(failures[0].group(1))
    if line < first:
        print(f"crossing-cases FAIL: the run failed at stim line {line}, ahead of the section at line {first}")
        return 1
    print(f"{args.stim.parent.name}: failed at stim line {line}, in the section from line {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
