#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import read_netlist, write_models

TOP = "rmsc"
BENCH_TOP = "rmsc_tb"
STARTS = ("random:1", "random:2", "random:3", "ones")
SIM_TIMEOUT_S = 600
START = re.compile(r"^(random:\d+|ones)$")


def macro_names(models):
    names = set()
    for model in models:
        names |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    return names


def verdict(log):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return "fail", failure
    # The simulator may print its own lines after the bench's verdict
    bench_lines = [line for line in lines if line.startswith(("BENCH", "FIGURE"))]
    if bench_lines and bench_lines[-1] == "BENCH PASS":
        return "pass", "BENCH PASS"
    return "fail", lines[-1] if lines else "empty log"


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Runs one bench case on a gate netlist from several start states.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("plusargs", nargs="*", default=["+case=held", "+seed=13"],
                        help="plusargs of the run (default: +case=held +seed=13)")
    parser.add_argument("--root", type=Path, default=root,
                        help="folder that holds tests/cases and tb/, where the bench runs")
    parser.add_argument("--work", type=Path, default=root / "build" / "netlist-case")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"),
                        help="command that runs a file list, a top, the netlist's top and a start "
                             "(default: $NETLIST_SIM)")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR")
                                     or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    parser.add_argument("--starts", default=",".join(STARTS),
                        help="start states, random:SEED or ones, with commas between them")
    args = parser.parse_args()

    if not args.simulator:
        print("netlist_case: no simulator given (--simulator or NETLIST_SIM)")
        return 1
    if not args.netlist.is_file():
        print(f"netlist_case: {args.netlist} is missing")
        return 1
    starts = [start for start in args.starts.split(",") if start]
    bad = [start for start in starts if not START.match(start)]
    if not starts or bad:
        print(f"netlist_case: cannot read the starts {args.starts}")
        return 1
    if not any(start.startswith("random:") for start in starts) or "ones" not in starts:
        print("netlist_case: the starts must hold a random start and ones")
        return 1
    case = next((word.split("=", 1)[1] for word in args.plusargs if word.startswith("+case=")), None)
    if case is None:
        print("netlist_case: the plusargs name no +case=NAME")
        return 1
    case_dir = args.root / "tests" / "cases" / case
    bench = args.root / "tb" / f"{BENCH_TOP}.sv"
    for needed in (case_dir / "stim.txt", case_dir / "expect.txt", bench):
        if not needed.is_file():
            print(f"netlist_case: {needed} is missing")
            return 1

    # MODELS AND FILE LIST
    # The memories run on their own models. Every other master must be a kit cell,
    # which write_models turns into a model or refuses.
    macro_models = sorted((args.root / "sim").glob("*.sv"))
    macros = macro_names(macro_models)
    ports, masters = read_netlist(args.netlist, TOP)
    for port in ("scan_en", "scan_in"):
        if port not in ports:
            print(f"netlist_case: {args.netlist} has no port {port}")
            return 1
    cells = {master: count for master, count in masters.items() if master not in macros}
    used = sorted(set(masters) - set(cells))
    if not used:
        print(f"netlist_case: {args.netlist} instantiates none of the memories in {args.root / 'sim'}")
        return 1

    args.work.mkdir(parents=True, exist_ok=True)
    models = args.work / "cells.v"
    kit_files, _ = write_models(cells, args.platform, [], models)
    sources = kit_files + [models] + macro_models + [args.netlist, bench]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    print(f"netlist {args.netlist}: {sum(masters.values())} cells, memories {', '.join(used)}")
    print(f"run {' '.join(args.plusargs)} from {args.root}")

    # RUNS
    command = args.simulator.split()
    if Path(command[0]).is_file():
        command[0] = str(Path(command[0]).resolve())
    results = []
    for start in starts:
        log = args.work / f"{Path(case).name}.{start.replace(':', '')}.log"
        began = time.monotonic()
        try:
            with open(log, "w") as channel:
                status = subprocess.run(command + [str(file_list.resolve()), BENCH_TOP, TOP, start] + args.plusargs,
                                        cwd=args.root, stdout=channel, stderr=subprocess.STDOUT,
                                        timeout=SIM_TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write_text(f"{error}\n")
            status = None
        result, text = verdict(log)
        if status != 0 and result == "pass":
            result, text = "fail", f"the simulator exited {status}"
        results.append((start, result, time.monotonic() - began, text, log))

    print(f"{'start':>10}  {'result':6}  {'time':>6}  detail")
    for start, result, seconds, text, _ in results:
        print(f"{start:>10}  {result:6}  {seconds:5.1f}s  {text}")
    failed = [start for start, result, _, _, _ in results if result != "pass"]
    if failed:
        print(f"NETLIST CASE FAIL: {len(failed)} of {len(results)} starts fail ({', '.join(failed)}), "
              f"logs in {args.work}")
        return 1
    print(f"NETLIST CASE PASS: {Path(case).name} from {len(results)} starts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
