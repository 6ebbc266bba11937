#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def read_table(path):
    rows = {}
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        for row in reader:
            rows[row["endpoint"]] = (row["class"], float(row["slack_ps"]), row["start"])
    if not rows:
        sys.exit(f"hold_correlation: {path} has no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description="hold slack of the flow's session against sign-off's, by class")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--below", type=float, default=20.0, help="compare endpoints under this sign-off slack, ps")
    args = parser.parse_args()

    flow = read_table(args.flow)
    signoff = read_table(args.signoff)
    by_class = {}
    missing = 0
    for endpoint, (klass, slack, start) in signoff.items():
        if slack >= args.below:
            continue
        if endpoint not in flow:
            missing += 1
            continue
        by_class.setdefault(klass, []).append((flow[endpoint][1] - slack, endpoint, start))
    print(f"flow minus sign-off hold slack at FF, endpoints under {args.below:.0f} ps at sign-off")
    print(f"{'class':10} {'count':>6} {'mean':>7} {'p95':>7} {'max':>7}  worst endpoint")
    for klass in sorted(by_class):
        values = sorted(by_class[klass])
        deltas = [value[0] for value in values]
        p95 = deltas[min(len(deltas) - 1, int(0.95 * len(deltas)))]
        worst = values[-1]
        print(f"{klass:10} {len(deltas):6d} {statistics.mean(deltas):7.2f} {p95:7.2f} {worst[0]:7.2f}  "
              f"{worst[2]} -> {worst[1]}")
    print(f"endpoints under the limit at sign-off that the flow lists above its own limit: {missing}")


if __name__ == "__main__":
    main()
