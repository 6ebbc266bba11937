#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist_case import macro_names
from scan_shift import read_netlist, write_models

TOP = "rmsc"
BENCH_TOP = "rmsc_tb"
SIM_TIMEOUT_S = 1200
POWER_TIMEOUT_S = 1800
MIN_PIN_SHARE = 0.95
MIN_IDLE_CYCLES = 100
MIN_STREAM_CYCLES = 1000
# Netlist runs side by side (POWER_RUNS, 2 unless set)
PARALLEL_RUNS = int(os.environ.get("POWER_RUNS", "2"))

# Units of the breakdown, by instance name prefix
UNITS = [("u_seq", "u_seq/"), ("u_lb", "u_lb/"), ("u_ks0", "u_ks0/"), ("u_ks1", "g_lane1.u_ks1/"),
         ("u_lane0", "u_lane0/"), ("u_lane1", "g_lane1.u_lane1/"), ("u_cls", "u_cls/"),
         ("u_wrf", "u_wrf/"), ("u_out", "u_out/"), ("u_regs", "u_regs/")]
CLOCK_NAMES = ("clkbuf_", "clkload", "clkinv", "clock_")
REGISTER_MASTERS = ("DFF", "SDF", "DLL", "DHL", "ASYNC_DFF")
HOLD_PREFIX = "hold"
REPAIR_PREFIX = "rebuffer"
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
TRACE_SIGNALS = ("clk", "aclk", "rst_n", "in_valid", "in_ready", "out_valid", "out_ready",
                 "s_axi_awvalid", "s_axi_awready", "s_axi_wvalid", "s_axi_wready", "s_axi_bvalid",
                 "s_axi_bready", "s_axi_arvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_rready")
MACRO_ENABLES = ("ce_in", "we_in", "ren_in", "wen_in")


class PowerError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise PowerError(f"{what} {path} is missing")
    return Path(path)


# SETTINGS OF THE LEVEL

def flow_setting(root, grade, name):
    """A value of the layout flow's settings, where the grade's own file overrides rmsc's."""
    value = None
    for path in (root / "flow" / "rmsc" / "setup.tcl", root / "flow" / grade / "settings.tcl"):
        if path.is_file():
            for match in re.finditer(rf"^\s*set\s+{name}\s+(\S+)", path.read_text(), re.M):
                value = match.group(1)
    if value is None:
        raise PowerError(f"the flow settings of {grade} give no {name}")
    return value


def level_settings(root, level):
    config = need(root / "signoff" / f"{level}.toml", "configuration")
    settings = tomllib.loads(config.read_text())
    limits = need(root / settings["include"], "limits file")
    macro_mw = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise PowerError(f"{limits} has no [power] macro_mw")
    grade = level.removesuffix("_eco")
    # The configuration names the design file, or else the grade's own is taken
    level_design = "design.json" if grade == "rmsc" else f"designs/{grade}.json"
    design_name = settings.get("design", level_design)
    if design_name.startswith("$"):
        design_name = settings.get("vars", {}).get(design_name[1:], level_design)
    design = need(root / design_name, "design file")
    design_text = json.loads(design.read_text())
    memories = design_text.get("macros", [])
    if not memories or not all(memory.get("model") for memory in memories):
        raise PowerError(f"{design} names no memories, or a memory without its model")
    clocks = design_text["clocks"]
    defines = dict(word.split("=", 1) if "=" in word else (word, "") for word in design_text.get("defines", []))
    workload = settings.get("power", {}).get("workload")
    if not workload:
        raise PowerError(f"{config} names no [power] workload")
    plusargs = ["+" + word for word in re.split(r"[,\s]+", workload.replace("+", "")) if word]
    # A run is named by its case's last folder (case=l1/workload runs as case=workload),
    # so the bench entry of that name gives the plusargs.
    for entry in design_text.get("bench", {}).get("plusargs", []):
        words = entry.split()
        named = [re.sub(r"^\+case=.*/", "+case=", word) for word in words]
        if sorted(named) == sorted(plusargs):
            plusargs = words
            break
    need(root / "constraints" / f"{grade}_func.sdc", "constraints")
    return {
        "design": design,
        "files": design_text["files"],
        "models": [need(root / model, "memory model") for memory in memories for model in memory["model"]],
        "macro_clock_pins": int(flow_setting(root, grade, "macro_clock_pin_count")),
        "defines": defines,
        "lanes": int(defines.get("RMSC_LANES", 2)),
        "period_ns": clocks[0]["period_ns"],
        "plusargs": plusargs,
        "macro_mw": macro_mw,
        "grade": grade,
    }


# VALUE TRACE AND WINDOWS

def read_trace(vcd):
    """Samples the bench's ports and the memories' enables just before every clk and aclk edge."""
    codes = {}
    enable_codes = set()
    scope = []
    with open(vcd) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                if scope == [BENCH_TOP] and name in TRACE_SIGNALS:
                    codes[name] = code
                elif name in MACRO_ENABLES:
                    enable_codes.add(code)
            elif words[0] == "$enddefinitions":
                break
        missing = [name for name in TRACE_SIGNALS if name not in codes]
        if missing or not enable_codes:
            raise PowerError(f"{vcd}: no trace of {', '.join(missing) or 'the memory enables'}")
        by_code = {}
        for name, code in codes.items():
            by_code.setdefault(code, []).append(name)
        state = {name: "x" for name in codes}
        enables = {code: "x" for code in enable_codes}
        cycles = []
        time = 0
        pending = {}

        def settle():
            nonlocal pending
            rising = {name for name, value in pending.items()
                      if name in ("clk", "aclk") and value == "1" and state[name] != "1"}
            if "clk" in rising:
                cycles.append({"time": time, "aclk": "aclk" in rising,
                               "access": any(value == "1" for value in enables.values()),
                               **{name: state[name] == "1" for name in TRACE_SIGNALS}})
            for name, value in pending.items():
                if name.startswith("#"):
                    enables[name[1:]] = value
                else:
                    state[name] = value
            pending = {}

        for line in channel:
            if line[0] == "#":
                settle()
                time = int(line[1:])
            elif line[0] in "01xz" and len(line.strip()) > 1:
                value, code = line[0], line[1:].strip()
                for name in by_code.get(code, ()):
                    pending[name] = value
                if code in enables:
                    pending["#" + code] = value
        settle()
    if len(cycles) < 2:
        raise PowerError(f"{vcd}: fewer than two clk edges")
    return cycles, time


def longest(flags):
    best, start = (0, 0, -1), None
    for index, flag in enumerate(list(flags) + [False]):
        if flag and start is None:
            start = index
        elif not flag and start is not None:
            best = max(best, (index - start, start, index - 1))
            start = None
    return best[1], best[2]


def find_windows(cycles, run_ps, figure, stride=1):
    period = cycles[1]["time"] - cycles[0]["time"]
    quarter = period // 4

    def edge(index):
        return cycles[index]["time"] - quarter

    def window(first, last):
        return {"first": first + 1, "last": last + 1, "cycles": last - first + 1,
                "from_ps": edge(first), "to_ps": edge(last + 1) if last + 1 < len(cycles) else run_ps}

    inputs = [index for index, cycle in enumerate(cycles) if cycle["rst_n"] and cycle["in_valid"] and cycle["in_ready"]]
    outputs = [index for index, cycle in enumerate(cycles) if cycle["out_valid"] and cycle["out_ready"]]
    if not inputs or not outputs or len(outputs) <= figure[1]:
        raise PowerError("the run streams no beat, or fewer than the bench's figure names")
    windows = {}

    # streaming: the longest stretch with an input and an output beat taken in every cycle,
    # or with one lane in every second cycle (stride 2): in that cycle or the one before
    taken_in, taken_out = set(inputs), set(outputs)
    recent = range(stride)
    both = [any(index - back in taken_in for back in recent) and any(index - back in taken_out for back in recent)
            for index in range(len(cycles))]
    first, last = longest(both)
    if last - first + 1 < MIN_STREAM_CYCLES:
        raise PowerError(f"no steady stream of {MIN_STREAM_CYCLES} cycles in the run")
    windows["streaming"] = window(first, last)
    first_beat, last_beat = figure
    pace = "every cycle" if stride == 1 else f"every {stride} cycles"
    windows["streaming"]["note"] = (f"input and output beat in {pace}; the frame's input runs in cycles "
                                    f"{inputs[0] + 1} to {inputs[-1] + 1} and its output in {outputs[0] + 1} to "
                                    f"{outputs[-1] + 1}; the bench's steady figure spans cycles "
                                    f"{outputs[first_beat] + 1} to {outputs[last_beat] + 1}")

    # kernel load: first write handshake to the last write response before the first input beat
    writes = [index for index, cycle in enumerate(cycles[:inputs[0]])
              if cycle["aclk"] and cycle["s_axi_awvalid"] and cycle["s_axi_awready"]]
    answers = [index for index, cycle in enumerate(cycles[:inputs[0]])
               if cycle["aclk"] and cycle["s_axi_bvalid"] and cycle["s_axi_bready"]]
    if not writes or not answers:
        raise PowerError("no AXI write before the stream")
    windows["kernel load"] = window(writes[0], answers[-1])
    windows["kernel load"]["note"] = f"{len(answers)} write responses before the first input beat"

    windows["whole"] = {"first": 1, "last": len(cycles), "cycles": len(cycles), "from_ps": 0, "to_ps": run_ps,
                        "note": "reset, loads, frame and tail"}

    # idle: the longest stretch out of reset with no valid on any channel and no memory enable
    quiet = [cycle["rst_n"] and not cycle["access"] and not any(
        cycle[name] for name in ("in_valid", "out_valid", "s_axi_awvalid", "s_axi_wvalid", "s_axi_bvalid",
                                 "s_axi_arvalid", "s_axi_rvalid")) for cycle in cycles]
    first, last = longest(quiet)
    if last - first + 1 < MIN_IDLE_CYCLES:
        raise PowerError(f"no idle stretch of {MIN_IDLE_CYCLES} cycles in the run (longest {last - first + 1})")
    windows["idle"] = window(first, last)
    windows["idle"]["note"] = "no valid on any channel, no memory enable"

    for name, span in windows.items():
        if not 0 <= span["from_ps"] < span["to_ps"] <= run_ps:
            raise PowerError(f"window {name} ({span['from_ps']} to {span['to_ps']} ps) lies outside the run")
    return windows, period


def read_figure(stim):
    for line in stim.read_text().splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == "figure":
            return int(words[1]), int(words[2])
    raise PowerError(f"{stim} has no figure line")


# ACTIVITY

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def read_saif(path):
    nets = {}
    duration = None
    depth = 0
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE"):
            depth += 1
        elif text.startswith("(") and depth == 2 and not text.startswith(("(NET", "(PORT")):
            match = SAIF_NET.match(text)
            if not match:
                raise PowerError(f"{path}: cannot read '{text}'")
            name = match.group(1).replace("\\", "")
            nets[name] = (int(match.group(3)), int(match.group(5)))
    if duration is None or not nets:
        raise PowerError(f"{path}: no duration or no nets")
    return duration, nets


def window_activity(whole_ps, from_run, to_run, span):
    """Subtracts the counts from the window's end from those from its start."""
    duration, start = from_run
    if duration != whole_ps - span["from_ps"]:
        raise PowerError(f"activity from {span['from_ps']} ps lasts {duration} ps, not {whole_ps - span['from_ps']}")
    if to_run is None:
        return {name: (high, toggles) for name, (high, toggles) in start.items()}
    end_duration, end = to_run
    if end_duration != whole_ps - span["to_ps"]:
        raise PowerError(f"activity from {span['to_ps']} ps lasts {end_duration} ps")
    if set(start) != set(end):
        raise PowerError("the activity runs name different nets")
    activity = {}
    for name, (high, toggles) in start.items():
        activity[name] = (high - end[name][0], toggles - end[name][1])
        if min(activity[name]) < 0:
            raise PowerError(f"net {name} has fewer counts from {span['from_ps']} ps than from {span['to_ps']} ps")
    return activity


def macro_clock_nets(netlist, macros):
    """Net on each clock pin of each memory instance, from the netlist text."""
    text = netlist.read_text()
    pins = {}
    for match in re.finditer(r"^\s*(" + "|".join(macros) + r")\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        instance = match.group(2).lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", match.group(3)):
            if pin in MACRO_CLOCK_PINS:
                pins[f"{instance}/{pin}"] = net.lstrip("\\")
    return pins


# POWER

def category(name, master, macros):
    if master in macros:
        return "macros, Liberty"
    if master.startswith("ICG") or name.startswith(CLOCK_NAMES):
        return "clock tree and gates"
    if master.startswith(REGISTER_MASTERS):
        return "registers"
    if name.startswith(HOLD_PREFIX):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIX):
        return "setup buffers"
    return unit_of(name) or "other"


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


CLOCK_PINS = "of which register clock pins"
# The kit's memory models put their internal energy on the clock pin, so the
# kernel stores' internal power is their clock-pin energy (their outputs'
# switching stays in the row above).
KERNEL_STORES = "of which kernel stores' clock pins"
SUBROWS = (CLOCK_PINS, KERNEL_STORES)
ROWS = (["macros, fixed", "macros, Liberty", KERNEL_STORES, "clock tree and gates", "registers", CLOCK_PINS]
        + [unit for unit, _ in UNITS] + ["other", "setup buffers", "hold buffers", "leakage"])
NUMBER = r"(-?\d+\.\d+e[-+]\d+)"
INSTANCE_LINE = re.compile(r"^(\S+)\t(\S+)\t" + "\t".join([NUMBER] * 3) + "$")


def read_instances(path, macros):
    """Power by row, and the units that hold at least one instance."""
    rows = {row: 0.0 for row in ROWS}
    units = set()
    count = 0
    for line in path.read_text().splitlines()[1:]:
        match = INSTANCE_LINE.match(line)
        if not match:
            raise PowerError(f"{path}: cannot read '{line}'")
        name, master = match.group(1).replace("\\", ""), match.group(2)
        internal, switching, leakage = (float(value) for value in match.group(3, 4, 5))
        rows[category(name, master, macros)] += (internal + switching) * 1e3
        if master in macros and master.startswith("fakeram"):
            rows[KERNEL_STORES] += internal * 1e3
        rows["leakage"] += leakage * 1e3
        units.add(unit_of(name))
        count += 1
    if count == 0:
        raise PowerError(f"{path} lists no instance")
    return rows, units


def read_clock_pins(path):
    total = 0.0
    for line in path.read_text().splitlines()[1:]:
        match = INSTANCE_LINE.match(line)
        if not match:
            raise PowerError(f"{path}: cannot read '{line}'")
        if match.group(2).startswith(REGISTER_MASTERS):
            total += float(match.group(3)) * 1e3
    return total


def run(command, log, cwd, timeout, env=None):
    try:
        with open(log, "w") as channel:
            status = subprocess.run(command, cwd=cwd, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PowerError(f"{command[0]}: {error} (log {log})")
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-10:]
        raise PowerError(f"{' '.join(command[:2])} exited {status}, log {log}:\n  " + "\n  ".join(tail))


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Power of a final layout by window of the workload run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", type=Path, required=True, help="folder with final/rmsc.v and final/rmsc.odb")
    parser.add_argument("--spef", type=Path, required=True, help="parasitics at TT")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_ACTIVITY"),
                        help="command that runs a file list to SAIF or a trace (default: $NETLIST_ACTIVITY)")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="command that runs a Tcl script (default: $PNR)")
    parser.add_argument("--start", default="random:1")
    parser.add_argument("--signoff-report", type=Path, help="report.json of a sign-off run of the same layout")
    parser.add_argument("--sources", type=Path, default=root,
                        help="checkout of the release that the layout was built from (default: this one)")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR")
                                     or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    args = parser.parse_args()

    if not args.simulator or not args.pnr:
        raise PowerError("no simulator (NETLIST_ACTIVITY) or router command (PNR) given")
    # The RTL and settings come from the release that the layout was built from
    sources = args.sources.resolve()
    settings = level_settings(sources, args.level)
    netlist = need(args.layout / "final" / "rmsc.v", "netlist")
    database = need(args.layout / "final" / "rmsc.odb", "database")
    spef = need(args.spef, "parasitics")
    case = next(word.split("=", 1)[1] for word in settings["plusargs"] if word.startswith("+case="))
    figure = read_figure(need(sources / "tests" / "cases" / case / "stim.txt", "case"))
    plusargs = settings["plusargs"] + [f"+period_ns={settings['period_ns']}"]
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    simulator = args.simulator.split()
    if Path(simulator[0]).is_file():
        simulator[0] = str(Path(simulator[0]).resolve())

    # FILE LISTS
    models = settings["models"]
    macros = macro_names(models)
    ports, masters = read_netlist(netlist, TOP)
    cells = {master: count for master, count in masters.items() if master not in macros}
    kit_files, _ = write_models(cells, args.platform, [], work / "cells.v")
    netlist_files = work / "netlist.f"
    netlist_files.write_text("".join(f"{Path(source).resolve()}\n" for source in
                                     kit_files + [work / "cells.v"] + models + [netlist, sources / "tb" / "rmsc_tb.sv"]))
    sequential = args.platform / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    # The level's defines stand in a file ahead of the RTL, as the design file gives them.
    defines_file = work / "defines.sv"
    defines_file.write_text("".join(f"`define {name} {value}\n" for name, value in settings["defines"].items()))
    rtl_files = work / "rtl.f"
    rtl_files.write_text("".join(f"{Path(source).resolve()}\n" for source in
                                 [defines_file] + [sources / name for name in settings["files"]] + models
                                 + [need(sequential, "cell models"), sources / "tb" / "rmsc_tb.sv"]))

    # WINDOWS FROM THE RTL RUN
    vcd = work / "trace.vcd"
    run(simulator + [str(rtl_files), BENCH_TOP, TOP, "rtl", str(vcd), "0"] + plusargs, work / "trace.log", root,
        SIM_TIMEOUT_S)
    cycles, run_ps = read_trace(vcd)
    windows, period_ps = find_windows(cycles, run_ps, figure, stride=3 - settings["lanes"])
    vcd.unlink()

    # NETLIST ACTIVITY RUNS
    # Each run counts from one window edge to the end of the run, so a window is
    # the difference of two runs.
    starts = sorted({span["from_ps"] for span in windows.values()}
                    | {span["to_ps"] for span in windows.values() if span["to_ps"] < run_ps})

    def activity_run(from_ps):
        saif = work / f"from_{from_ps}.saif"
        run(simulator + [str(netlist_files), BENCH_TOP, TOP, args.start, str(saif), str(from_ps)] + plusargs,
            work / f"from_{from_ps}.log", root, SIM_TIMEOUT_S)
        bench = [line for line in (work / f"from_{from_ps}.log").read_text().splitlines() if line.startswith("BENCH")]
        if not bench or bench[-1] != "BENCH PASS":
            raise PowerError(f"the netlist run from {from_ps} ps did not pass, log {work}/from_{from_ps}.log")
        return from_ps, read_saif(saif)

    with ThreadPoolExecutor(PARALLEL_RUNS) as pool:
        runs = dict(pool.map(activity_run, starts))
    whole_ps = runs[0][0]
    if whole_ps != run_ps:
        raise PowerError(f"the netlist run lasts {whole_ps} ps and the RTL run {run_ps} ps")

    clock_nets = macro_clock_nets(netlist, macros)
    # Two pins a line buffer and one a kernel macro, as the level's flow settings count
    # them. Each lane's kernel store, of one macro or two, gets rows of its own.
    expected_pins = settings["macro_clock_pins"]
    if len(clock_nets) != expected_pins:
        raise PowerError(f"found {len(clock_nets)} memory clock pins in {netlist}, not {expected_pins}")
    stores = {store: [pin for pin in clock_nets if unit_of(pin) == store]
              for store in ("u_ks0", "u_ks1")[:settings["lanes"]]}
    if not all(stores.values()) or len({len(pins) for pins in stores.values()}) != 1:
        raise PowerError(f"the lanes' kernel stores in {netlist} differ in clock pins, or have none: "
                         + ", ".join(f"{store} {len(pins)}" for store, pins in stores.items()))
    names = list(windows)
    for index, name in enumerate(names):
        span = windows[name]
        activity = window_activity(whole_ps, runs[span["from_ps"]],
                                   runs.get(span["to_ps"]) if span["to_ps"] < whole_ps else None, span)
        length = span["to_ps"] - span["from_ps"]
        with open(work / f"window{index}.act", "w") as channel:
            channel.write(f"# generated by scripts/power_windows.py: {name}, {span['from_ps']} to {span['to_ps']} ps\n")
            for net, (high, toggles) in sorted(activity.items()):
                channel.write(f"{net} {toggles / length:.9g} {high / length:.9g}\n")
        span["edges"] = {}
        for pin, net in sorted(clock_nets.items()):
            if net not in activity:
                raise PowerError(f"no activity on {net}, the net of {pin}")
            span["edges"][pin] = activity[net][1] // 2

    # POWER AT TT
    environment = dict(os.environ, POWER_DB=str(database.resolve()), POWER_SPEF=str(spef.resolve()),
                       FLOW_LEVEL=settings["grade"], POWER_WORK=str(work.resolve()),
                       POWER_WINDOWS=str(len(names)), POWER_MIN_SHARE=str(MIN_PIN_SHARE))
    run(args.pnr.split() + [str(root / "scripts" / "power_windows.tcl")], work / "power.log", root,
        POWER_TIMEOUT_S, environment)
    log = (work / "power.log").read_text()
    shares = re.findall(r"^activity on (\d+) of (\d+) pins$", log, re.M)
    if len(shares) != len(names):
        raise PowerError(f"{work}/power.log reports the pin share of {len(shares)} windows, not {len(names)}")
    for covered, total in shares:
        if int(covered) < MIN_PIN_SHARE * int(total):
            raise PowerError(f"activity on {covered} of {total} pins only")

    fixed = sum(mw * masters.get(master, 0) for master, mw in settings["macro_mw"].items())
    table = {}
    units = set()
    for index, name in enumerate(names):
        rows, window_units = read_instances(need(work / f"window{index}.power.tsv", "power report"), macros)
        units |= window_units
        rows["macros, fixed"] = fixed
        rows[CLOCK_PINS] = read_clock_pins(need(work / f"window{index}.clock.tsv", "power report"))
        table[name] = rows

    # REPORT
    lines = [f"# Power by window, {args.level} (generated by scripts/power_windows.py)", "",
             f"Layout {args.layout} of {sources}, parasitics {args.spef}, TT, mode func, run {' '.join(plusargs)} "
             f"on the final netlist from a {args.start} start; clk period {period_ps} ps in the run.", ""]
    header = ["", *names]
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    lines.append("| window, ns | " + " | ".join(f"{windows[name]['from_ps'] / 1000:.3f} to "
                                               f"{windows[name]['to_ps'] / 1000:.3f}" for name in names) + " |")
    lines.append("| cycles | " + " | ".join(f"{windows[name]['first']} to {windows[name]['last']} "
                                            f"({windows[name]['cycles']})" for name in names) + " |")
    totals = {name: sum(value for row, value in table[name].items() if row not in SUBROWS)
              for name in names}
    lines.append("| total, mW | " + " | ".join(f"**{totals[name]:.2f}**" for name in names) + " |")
    # A unit that the level does not contain (the second lane of rmsc_l1) gets no row
    absent = {unit for unit, _ in UNITS} - units
    for row in ROWS:
        if row in absent:
            continue
        lines.append(f"| {row} | " + " | ".join(f"{table[name][row]:.3f}" for name in names) + " |")
    for pin in sorted(clock_nets):
        lines.append(f"| edges {pin} | " + " | ".join(str(windows[name]["edges"][pin]) for name in names) + " |")
    lines.append("")
    for name in names:
        lines.append(f"- {name}: {windows[name]['note']}")
    if args.signoff_report:
        figures = json.loads(need(args.signoff_report, "sign-off report").read_text())["figures"]
        lines.append(f"- sign-off power_mw {figures['power_mw']:.2f} over {figures['workload_ns']:.0f} ns; "
                     f"whole window here {totals['whole']:.2f}")
    report = work / "power_windows.md"
    report.write_text("\n".join(lines) + "\n")
    (work / "windows.json").write_text(json.dumps(windows, indent=1) + "\n")
    print("\n".join(lines))
    print(f"POWER WINDOWS DONE: {report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PowerError as error:
        print(f"POWER WINDOWS FAIL: {error}")
        sys.exit(1)
