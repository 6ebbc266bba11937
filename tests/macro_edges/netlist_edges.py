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
BENCH = ROOT / "tests" / "macro_edges" / "rmsc_macro_edges_tb.sv"
BENCH_TOP = "rmsc_macro_edges_tb"
STARTS = "random:1,random:2,ones"
SIM_TIMEOUT_S = 600
START = re.compile(r"^(random:\d+|ones)$")
DEFINE = re.compile(r"^[A-Za-z_]\w*=\S+$")


def verdict(log):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return "fail", f"{len(failures)} failures, first: {failures[0]}"
    if "BENCH PASS" in lines:
        return "pass", "BENCH PASS"
    tail = [line for line in lines if line]
    return "fail", tail[-1] if tail else "empty log"


def main():
    parser = argparse.ArgumentParser(description="Counts macro clock edges on a gate netlist of rmsc.")
    parser.add_argument("netlist", type=Path)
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
                        help="a define of the level, such as RMSC_LANES=1, given to the bench")
    args = parser.parse_args()

    if not args.simulator:
        print("netlist_edges: no simulator given (--simulator or NETLIST_SIM)")
        return 1
    for needed in (args.netlist, args.design):
        if not needed.is_file():
            print(f"netlist_edges: {needed} is missing")
            return 1
    starts = [start for start in args.starts.split(",") if start]
    if not starts or not all(START.match(start) for start in starts):
        print(f"netlist_edges: cannot read the starts {args.starts}")
        return 1
    bad = [define for define in args.define if not DEFINE.match(define)]
    if bad:
        print(f"netlist_edges: cannot read the defines {' '.join(bad)}")
        return 1

    # MODELS AND FILE LIST
    # The netlist must hold the memories of the level's design file and no other model of sim/
    design = json.loads(args.design.read_text())
    macros = {memory["name"] for memory in design.get("macros", [])}
    macro_models = [ROOT / model for memory in design.get("macros", []) for model in memory.get("model", [])]
    missing = [model for model in macro_models if not model.is_file()]
    if not macros or not macro_models or missing:
        print(f"netlist_edges: {args.design} names no memories, or models that are missing "
              f"({', '.join(str(model) for model in missing)})")
        return 1
    models_in_sim = set()
    for model in sorted((ROOT / "sim").glob("*.sv")):
        models_in_sim |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    _, masters = read_netlist(args.netlist, TOP)
    memories = {master: count for master, count in masters.items() if master in macros | models_in_sim}
    if set(memories) != macros:
        print(f"netlist_edges: {args.netlist} instantiates the memories {', '.join(sorted(memories)) or 'none'}, "
              f"and {args.design} names {', '.join(sorted(macros))}")
        return 1
    cells = {master: count for master, count in masters.items() if master not in macros}

    args.work.mkdir(parents=True, exist_ok=True)
    models = args.work / "cells.v"
    kit_files, _ = write_models(cells, args.platform, [], models)
    # The netlist has no lane count, so the level's defines go ahead of the bench in a file of their own
    defines = args.work / "defines.sv"
    defines.write_text("".join(f"`define {name} {value}\n"
                               for name, value in (define.split("=", 1) for define in args.define)))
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
    for start in starts:
        log = args.work / f"edges.{start.replace(':', '')}.log"
        began = time.monotonic()
        try:
            with open(log, "w") as channel:
                status = subprocess.run(command + [str(file_list.resolve()), BENCH_TOP, TOP, start],
                                        cwd=ROOT, stdout=channel, stderr=subprocess.STDOUT,
                                        timeout=SIM_TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write_text(f"{error}\n")
            status = None
        result, text = verdict(log)
        if status != 0 and result == "pass":
            result, text = "fail", f"the simulator exited {status}"
        results.append((start, result, time.monotonic() - began, text))

    print(f"{'start':>10}  {'result':6}  {'time':>6}  detail")
    for start, result, seconds, text in results:
        print(f"{start:>10}  {result:6}  {seconds:5.1f}s  {text}")
    failed = [start for start, result, _, _ in results if result != "pass"]
    if failed:
        print(f"MACRO EDGES FAIL on {args.netlist}: {len(failed)} of {len(results)} starts fail, logs in {args.work}")
        return 1
    print(f"MACRO EDGES PASS on {args.netlist} from {len(results)} starts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
