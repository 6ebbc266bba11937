#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import read_netlist, write_models

TOP = "rmsc"
BENCH = ROOT / "tests" / "hold" / "rmsc_hold_tb.sv"
BENCH_TOP = "rmsc_hold_tb"
STARTS = "random:1,random:2,ones"
SIM_TIMEOUT_S = 900
START = re.compile(r"^(random:\d+|ones)$")
DEFINE = re.compile(r"^[A-Za-z_]\w*=\S+$")


def verdict(log, status):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return "fail", failure
    if "BENCH PASS" not in lines:
        return "fail", lines[-1] if lines else "empty log"
    if status != 0:
        return "fail", f"the simulator exited {status}"
    edges = [line for line in lines if line.startswith("HOLD EDGES")]
    return "pass", f"BENCH PASS, {len(edges)} kernel macros counted"


def main():
    parser = argparse.ArgumentParser(description="Runs the kernel hold cases on a gate netlist of rmsc.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cases", required=True, help="case names under tests/hold, with commas between them")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"),
                        help="command that runs a file list, a top, the netlist's top and a start "
                             "(default: $NETLIST_SIM)")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR")
                                     or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    parser.add_argument("--starts", default=STARTS, help="start states, random:SEED or ones, with commas between them")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="the level's design file, which names its memories and their models")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the level or of the bench, such as RMSC_LANES=1")
    parser.add_argument("--period-ns", default="1.0")
    args = parser.parse_args()

    if not args.simulator:
        print("netlist_hold: no simulator given (--simulator or NETLIST_SIM)")
        return 1
    for needed in (args.netlist, args.design, BENCH):
        if not needed.is_file():
            print(f"netlist_hold: {needed} is missing")
            return 1
    starts = [start for start in args.starts.split(",") if start]
    if not starts or not all(START.match(start) for start in starts):
        print(f"netlist_hold: cannot read the starts {args.starts}")
        return 1
    bad = [define for define in args.define if not DEFINE.match(define)]
    if bad:
        print(f"netlist_hold: cannot read the defines {' '.join(bad)}")
        return 1
    cases = [case for case in args.cases.split(",") if case]
    missing = [case for case in cases if not (ROOT / "tests" / "hold" / case / "edges.txt").is_file()]
    if not cases or missing:
        print(f"netlist_hold: no cases given, or cases without files: {' '.join(missing)}")
        return 1

    # MODELS AND FILE LIST
    design = json.loads(args.design.read_text())
    macros = {memory["name"] for memory in design.get("macros", [])}
    macro_models = [ROOT / model for memory in design.get("macros", []) for model in memory.get("model", [])]
    if not macros or not all(model.is_file() for model in macro_models):
        print(f"netlist_hold: {args.design} names no memories, or models that are missing")
        return 1
    _, masters = read_netlist(args.netlist, TOP)
    memories = {master: count for master, count in masters.items() if master in macros}
    if set(memories) != macros:
        print(f"netlist_hold: {args.netlist} instantiates the memories {', '.join(sorted(memories)) or 'none'}, "
              f"and {args.design} names {', '.join(sorted(macros))}")
        return 1
    cells = {master: count for master, count in masters.items() if master not in macros}

    args.work.mkdir(parents=True, exist_ok=True)
    models = args.work / "cells.v"
    kit_files, _ = write_models(cells, args.platform, [], models)
    # The netlist holds no rmsc_ks, so the bench binds no shadow into it
    defines = args.work / "defines.sv"
    defines.write_text("".join(f"`define {name} {value}\n" for name, value in
                               (define.split("=", 1) for define in args.define + ["RMSC_HOLD_NETLIST=1"])))
    sources = kit_files + [models] + macro_models + [args.netlist, defines, BENCH]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    print(f"netlist {args.netlist}: {sum(masters.values())} cells, "
          f"memories {', '.join(f'{name} x{count}' for name, count in sorted(memories.items()))}, "
          f"defines {' '.join(args.define) or 'none'}")

    # RUNS
    command = args.simulator.split()
    if Path(command[0]).is_file():
        command[0] = str(Path(command[0]).resolve())
    results = []
    for case in cases:
        for start in starts:
            log = args.work / f"{case.replace('/', '_')}.{start.replace(':', '')}.log"
            began = time.monotonic()
            try:
                with open(log, "w") as channel:
                    status = subprocess.run(command + [str(file_list.resolve()), BENCH_TOP, TOP, start,
                                                       f"+case={case}", "+seed=1", f"+period_ns={args.period_ns}"],
                                            cwd=ROOT, stdout=channel, stderr=subprocess.STDOUT,
                                            timeout=SIM_TIMEOUT_S).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                log.write_text(f"{error}\n")
                status = None
            result, text = verdict(log, status)
            results.append((case, start, result, time.monotonic() - began, text))
            print(f"{case:12} {start:>10}  {result:6}  {results[-1][3]:6.1f}s  {text}", flush=True)

    failed = [(case, start) for case, start, result, _, _ in results if result != "pass"]
    if failed:
        print(f"HOLD FAIL on {args.netlist}: {len(failed)} of {len(results)} runs fail, logs in {args.work}")
        return 1
    print(f"HOLD PASS on {args.netlist}: {len(cases)} cases from {len(starts)} starts each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
