#!/usr/bin/env python3
import argparse
import csv
import math
import statistics
import sys


def read_table(path):
    rows = {}
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        for number, row in enumerate(reader, 2):
            try:
                rows[row["endpoint"]] = (row["class"], float(row["slack_ps"]), row["start"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"setup_correlation: {path}:{number}: unparsed row")
    if not rows:
        sys.exit(f"setup_correlation: {path} has no endpoints")
    return rows


def read_signoff(path):
    """Sign-off's own setup slack of each endpoint, ps, from its timing table at SS."""
    rows = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.rstrip("\n").split("\t")
            if words[:2] != ["slack", "max"] or words[2] not in ("setup", "output setup"):
                continue
            if len(words) != 7:
                sys.exit(f"setup_correlation: {path}:{number}: unparsed slack row")
            try:
                slack = float(words[4]) * 1000.0
            except ValueError:
                sys.exit(f"setup_correlation: {path}:{number}: unparsed slack {words[4]}")
            endpoint = words[5]
            if endpoint not in rows or slack < rows[endpoint]:
                rows[endpoint] = slack
    if not rows:
        sys.exit(f"setup_correlation: {path} has no setup slack rows")
    return rows


def summary(label, values):
    deltas = sorted(value[0] for value in values)
    p95 = deltas[min(len(deltas) - 1, int(0.95 * len(deltas)))]
    worst = max(values)
    return (f"{label:10} {len(deltas):6d} {statistics.mean(deltas):7.2f} {p95:7.2f} {worst[0]:7.2f}  "
            f"{worst[2]} -> {worst[1]} (flow {worst[3]:.2f}, sign-off {worst[4]:.2f})")


def main():
    parser = argparse.ArgumentParser(description="setup slack of the flow's session against sign-off's, by class")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's timing table of the func mode at SS")
    parser.add_argument("--near", type=float, default=100.0,
                        help="compare endpoints under this flow slack, ps: those that recovery brings near its margin")
    parser.add_argument("--bar", type=float, default=20.0, help="setup slack that sign-off must keep at SS, ps")
    parser.add_argument("--guard", type=float, default=2.0, help="ps added to the worst gap")
    args = parser.parse_args()

    flow = read_table(args.flow)
    signoff = read_signoff(args.signoff)
    by_class = {}
    missing = 0
    for endpoint, (klass, slack, start) in flow.items():
        if slack >= args.near:
            continue
        if endpoint not in signoff:
            missing += 1
            continue
        signoff_slack = signoff[endpoint]
        by_class.setdefault(klass, []).append((slack - signoff_slack, endpoint, start, slack, signoff_slack))
    if not by_class:
        sys.exit(f"setup_correlation: no endpoint under {args.near:.0f} ps in the flow's table")
    print(f"flow minus sign-off setup slack at SS, endpoints under {args.near:.0f} ps in the flow")
    print(f"{'class':10} {'count':>6} {'mean':>7} {'p95':>7} {'max':>7}  worst endpoint")
    for klass in sorted(by_class):
        print(summary(klass, by_class[klass]))
    every = [value for values in by_class.values() for value in values]
    print(summary("all", every))
    print(f"sign-off's worst {min(signoff.values()):.2f} ps over {len(signoff)} endpoints")
    if missing > 0:
        sys.exit(f"setup_correlation: sign-off's table lacks {missing} endpoints that the flow lists")
    worst = max(value[0] for value in every)
    margin = args.bar + math.ceil(max(worst, 0.0) * 10.0) / 10.0 + args.guard
    print(f"margin: bar {args.bar:.1f} + worst gap {max(worst, 0.0):.1f} (rounded up, none below 0) "
          f"+ guard {args.guard:.1f} = {margin:.1f} ps")


if __name__ == "__main__":
    main()
