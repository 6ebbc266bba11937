#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "model"))

from power_windows import UNITS, level_settings, unit_of  # noqa: E402

BENCH_TOP = "rmsc_tb"
TOP = "rmsc"
SIM_TIMEOUT_S = 1200
REGISTER_MASTERS = ("DFF", "SDF", "DLL", "DHL", "ASYNC_DFF")
BUFFER_MASTERS = ("BUF", "INV", "HB", "CKINV")
# The kernel hold of release 1.8, a lane
HELD_FLOPS = 200
HELD_MUXES = 200
TAG_FLOPS = 18
HELD_GATES = 3                             # held register and the two tag slots
HELD_FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
# The layouts hold few or no AO22 cells, so the mux figures are taken from AO221x1,
# the nearest cell that every level has (one more input, so slightly high).
HELD_MUX_MASTER = "AO221x1_ASAP7_75t_R"
MUX_PROXY = "AO221x1_"
GATE_MASTER = "ICGx1_ASAP7_75t_R"
# A flow step or clock gate under this at either grade is left out
MIN_GAIN_MW = 0.3
TOP_GROUPS = 3


class StudyError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise StudyError(f"{what} {path} is missing")
    return Path(path)


# VALUE TRACE

def split_name(name):
    """Splits a flat name at '/' and at dots outside brackets."""
    parts, depth, word = [], 0, ""
    for char in name.replace("/", "."):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(word)
            word = ""
        else:
            word += char
    parts.append(word)
    return parts


class Trace:
    """Value changes of a value trace: every change from KEEP_PS on, and the value before it.
    The kernel stores' signals keep every change of the run."""

    def __init__(self, path, keep_ps):
        self.vars = {}                     # (scope tuple, name) -> (code, width, lsb)
        self.changes = defaultdict(list)   # code -> [(time, value)]
        self.before = {}                   # code -> value just before keep_ps
        scope = []
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    lsb = 0
                    if len(words) > 6 and words[5].startswith("["):
                        match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                        lsb = int(match.group(2) if match.group(2) is not None else match.group(1))
                    self.vars[(tuple(scope), name)] = (code, width, lsb)
                elif words[0] == "$enddefinitions":
                    break
            self.widths = {code: width for code, width, _ in self.vars.values()}
            whole = {code for (scope, name), (code, _, _) in self.vars.items()
                     if any(part.startswith("u_ks") for part in scope) and not name.startswith("mem[")}
            time = 0
            changes, before = self.changes, self.before
            for line in channel:
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                    continue
                if head == "b":
                    value, code = line[1:].split()
                elif head in "01xz":
                    value, code = head, line[1:].strip()
                else:
                    continue
                if time < keep_ps and code not in whole:
                    before[code] = value
                else:
                    changes[code].append((time, value))
        self.end_ps = time

    def find(self, path):
        return self.vars.get((tuple(path[:-1]), path[-1]))

    def bit_of(self, flat_name):
        """Code and bit position (from the right) of one register bit named as in the netlist."""
        parts = split_name(flat_name)
        scope = [BENCH_TOP, "dut"] + parts[:-1]
        leaf = parts[-1]
        found = self.find(scope + [leaf])
        if found and found[1] == 1:
            return found[0], 0
        match = re.match(r"^(.*)\[(\d+)\]$", leaf)
        if match:
            found = self.find(scope + [match.group(1)])
            if found:
                code, width, lsb = found
                position = int(match.group(2)) - lsb
                if 0 <= position < width:
                    return code, position
        return None

    def rising(self, code, from_ps, to_ps):
        return [time for time, value in self.changes.get(code, []) if value == "1" and from_ps <= time < to_ps]

    def value_before(self, code, time):
        """Value of a code just before TIME (a change at TIME is not yet seen)."""
        series = self.changes.get(code, [])
        index = bisect.bisect_left(series, (time, "")) - 1
        value = series[index][1] if index >= 0 else self.before.get(code, "x")
        return value


def bit(value, position, width):
    if len(value) < width:
        pad = value[0] if value[0] in "xz" else "0"
        value = pad * (width - len(value)) + value
    return value[width - 1 - position]


# NETLIST

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")


def read_cells(netlist):
    cells = []
    text = netlist.read_text()
    for match in CELL.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(match.group(3))}
        cells.append((name, master, pins))
    if not cells:
        raise StudyError(f"{netlist}: no cell read")
    return cells


def clock_groups(cells):
    """The clock gate (or the clock root net) behind every register's clock pin."""
    drivers = {}
    for name, master, pins in cells:
        if master.startswith("ICG") and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name, pins.get("CLK"))
        elif master.startswith(BUFFER_MASTERS) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", name, pins["A"])
    groups = {}
    for name, master, pins in cells:
        if not master.startswith(REGISTER_MASTERS) or "CLK" not in pins:
            continue
        net, seen = pins["CLK"], 0
        while net in drivers and drivers[net][0] == "buffer" and seen < 64:
            net, seen = drivers[net][2], seen + 1
        if net in drivers:
            groups[name] = ("gate", drivers[net][1], net)
        else:
            groups[name] = ("root", net, net)
    return groups, drivers


def register_name(instance):
    return instance.split("$", 1)[0]


# POWER REPORTS OF THE WINDOW

def read_power(path):
    rows = {}
    for line in need(path, "power report").read_text().splitlines()[1:]:
        words = line.split("\t")
        if len(words) != 5:
            raise StudyError(f"{path}: cannot read '{line}'")
        rows[words[0].replace("\\", "")] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    if not rows:
        raise StudyError(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    for line in need(path, "activity file").read_text().splitlines():
        if line.startswith("#"):
            continue
        net, density, duty = line.split()
        activity[net] = float(density)
    return activity


# MODEL

def model_run(lanes):
    """The workload case as the generator builds it, with its bands' styles."""
    import gen_cases

    bands = []
    paint = gen_cases.paint_band

    def recording(rng, style, width, height):
        bands.append((style, width))
        return paint(rng, style, width, height)

    gen_cases.paint_band = recording
    gen_cases.Run.lanes = lanes
    try:
        run = gen_cases.case_workload()
    finally:
        gen_cases.paint_band = paint
        gen_cases.Run.lanes = 2
    regions, start = [], 0
    for style, width in bands:
        regions.append((start, start + width, style))
        start += width
    return run, regions


def read_columns(frame):
    """Row and column of every read of a frame, in the order the model makes them."""
    config = frame.config
    places = []
    for index in range(frame.released()):
        row, pair = divmod(index, frame.pairs_per_row)
        if config.is_output_pair(pair):
            places += [(row, 2 * pair), (row, 2 * pair + 1)]
    return places


def kernel_bits(store, lane, index):
    import rmsc_model

    a, b = rmsc_model.kernel_to_macros(store.kernel(lane, index))
    return a | b << 128


def hold_events(history):
    """Per read: hit, held-register load, and the phase on the macro outputs, as release 1.8 works."""
    events = []
    outputs = None                          # class on the macro outputs
    for index, hit in history:
        phase = index >> 6 & 1
        load = None
        if not hit:
            if outputs is not None and outputs >> 6 & 1 != phase:
                load = outputs
            outputs = index
        events.append({"class": index, "hit": bool(hit), "load": load, "read": not hit})
    return events


# CANDIDATE (A): KERNEL HOLD

def kernel_reads(trace, lanes, from_ps, to_ps):
    """Kernel macro read edges of each lane over the whole run, with the class read."""
    stores = sorted({scope for scope, name in trace.vars
                     if scope and scope[-1] == "u_mem" and len(scope) > 3 and
                     any(part.startswith("u_ks") for part in scope)})
    by_lane = defaultdict(list)
    for scope in stores:
        lane = 0 if any(part == "u_ks0" for part in scope) else 1
        by_lane[lane].append(scope)
    if len(by_lane) != lanes:
        raise StudyError(f"the trace holds kernel stores of {len(by_lane)} lanes, not {lanes}")
    reads = {}
    for lane, scopes in by_lane.items():
        scope = scopes[0]
        clock = trace.find(list(scope) + ["clk"])
        address = trace.find(list(scope) + ["addr_in"])
        write = trace.find(list(scope) + ["we_in"])
        store = trace.find(list(scope[:-2]) + ["access"])
        if not clock or not address or not write or not store:
            raise StudyError(f"no clk, addr_in, we_in or access in the trace of {'.'.join(scope)}")
        edges = {scope: trace.rising(trace.find(list(scope) + ["clk"])[0], 0, trace.end_ps + 1) for scope in scopes}
        counts = {len(times) for times in edges.values()}
        if len(counts) != 1:
            raise StudyError(f"the macros of lane {lane} differ in clock edges: {counts}")
        lane_reads = []
        for time in edges[scope]:
            if trace.value_before(write[0], time) == "1" or trace.value_before(store[0], time) == "1":
                continue
            lane_reads.append((time, int(trace.value_before(address[0], time), 2)))
        reads[lane] = {"reads": lane_reads, "macros": len(scopes),
                       "window_edges": sum(1 for time in edges[scope] if from_ps <= time < to_ps)}
    return reads


def hold_study(trace, settings, windows, power, level):
    lanes = settings["lanes"]
    stream = windows["streaming"]
    from_ps, to_ps = stream["from_ps"], stream["to_ps"]
    window_s = (to_ps - from_ps) * 1e-12
    run, regions = model_run(lanes)
    model = run.model
    frame_reads = model.stats["reads"]
    if not frame_reads:
        raise StudyError("the model made no kernel read")
    reads = kernel_reads(trace, lanes, from_ps, to_ps)

    # The frame's reads, with their place, one list a lane
    places = read_columns_of_model(model)
    if len(places) != len(frame_reads):
        raise StudyError(f"{len(places)} read places for {len(frame_reads)} model reads")
    lane_places = defaultdict(list)
    for (parity, index), place in zip(frame_reads, places):
        lane_places[parity if lanes == 2 else 0].append((index, place))

    # Each lane's reads in the RTL trace are the model's, one for one
    report = {"lanes": {}, "regions": regions}
    store_mw = sum(internal for master, internal, switching, leakage in power["streaming"].values()
                   if master.startswith("fakeram")) * 1e3
    store_edges = sum(count for pin, count in stream["edges"].items() if unit_of(pin) in ("u_ks0", "u_ks1"))
    edge_pj = store_mw * 1e-3 * window_s / store_edges * 1e12
    report["store_mw"], report["store_edges"], report["edge_pj"] = store_mw, store_edges, edge_pj
    for lane in range(lanes):
        rtl = [index for _, index in reads[lane]["reads"]]
        history = model.holds[lane].history
        modelled = [index for index, _ in history]
        if rtl != modelled:
            first = next((n for n, (a, b) in enumerate(zip(rtl, modelled)) if a != b), min(len(rtl), len(modelled)))
            raise StudyError(f"lane {lane}: the trace reads {len(rtl)} kernels and the model {len(modelled)}; "
                             f"they first differ at read {first}")
        events = hold_events(history)
        times = [time for time, _ in reads[lane]["reads"]]
        inside = [n for n, time in enumerate(times) if from_ps <= time < to_ps]
        if reads[lane]["window_edges"] != len(inside):
            raise StudyError(f"lane {lane}: {reads[lane]['window_edges']} macro edges in the window, "
                             f"{len(inside)} of them reads")
        # Held-register toggles and the coefficient changes seen by the muxes
        held_value, held_toggles, macro_toggles, last_read = 0, 0, 0, None
        coefficient_toggles, last_value = 0, None
        store = model.store
        mux_lane = lane if lanes == 2 else 0
        for n, event in enumerate(events):
            value = kernel_bits(store, mux_lane, event["class"])
            if last_value is not None and from_ps <= times[n] < to_ps:
                coefficient_toggles += bin(value ^ last_value).count("1")
            last_value = value
            if event["load"] is not None:
                new = kernel_bits(store, mux_lane, event["load"])
                if from_ps <= times[n] < to_ps:
                    held_toggles += bin(new ^ held_value).count("1")
                held_value = new
            if event["read"]:
                if last_read is not None and from_ps <= times[n] < to_ps:
                    macro_toggles += bin(value ^ last_read).count("1")
                last_read = value
        by_style = defaultdict(lambda: [0, 0, 0, 0])
        for n, event in enumerate(events):
            column = lane_places[lane][n][1][1]
            style = next(style for start, stop, style in regions if start <= column < stop)
            by_style[style][0] += 1
            by_style[style][1] += event["hit"]
            if from_ps <= times[n] < to_ps:
                by_style[style][2] += 1
                by_style[style][3] += event["hit"]
        report["lanes"][lane] = {
            "reads": len(events), "hits": sum(event["hit"] for event in events),
            "window_reads": len(inside), "window_hits": sum(events[n]["hit"] for n in inside),
            "window_loads": sum(events[n]["load"] is not None for n in inside),
            "held_toggles": held_toggles, "macro_toggles": macro_toggles,
            "coefficient_toggles": coefficient_toggles,
            "macros": reads[lane]["macros"], "by_style": dict(by_style)}
    report["model_hits"] = sum(hold.hits for hold in model.holds)
    report["model_reads"] = sum(hold.reads for hold in model.holds)
    return report


def read_columns_of_model(model):
    """Places of the frame's reads: the workload has one frame, complete, so every pair is released."""
    import rmsc_model

    config = model.config()
    frame = rmsc_model.Frame(0, config)
    frame.row = config.height
    return read_columns(frame)


# REGISTER ACTIVITY: CLOCK GATES AND CLOCKED IDLE CYCLES

def group_study(trace, cells, windows, power, activity, period_ps):
    stream = windows["streaming"]
    from_ps, to_ps = stream["from_ps"], stream["to_ps"]
    groups, drivers = clock_groups(cells)
    clock_power = power["clock"]
    members = defaultdict(list)
    unmatched = []
    for instance, (kind, source, net) in groups.items():
        located = trace.bit_of(register_name(instance))
        if located is None:
            unmatched.append(instance)
            continue
        if kind == "gate":
            key = source
        else:
            key = f"{net}: {register_name(instance).rsplit('[', 1)[0]}"
        members[key].append((instance, located, kind, source, net))

    root_clock = trace.find([BENCH_TOP, "clk"])
    root_aclk = trace.find([BENCH_TOP, "aclk"])
    results = []
    for key, flops in members.items():
        kind, source, net = flops[0][2], flops[0][3], flops[0][4]
        if kind == "gate":
            gate = trace.find([BENCH_TOP, "dut"] + split_name(source) + ["GCLK"])
            if gate is None:
                raise StudyError(f"no GCLK of {source} in the trace")
            clock = gate[0]
        else:
            clock = (root_aclk if "aclk" in net else root_clock)[0]
        edges = trace.rising(clock, from_ps, trace.end_ps + 1)
        window_edges = [time for time in edges if time < to_ps]
        if not window_edges:
            results.append({"group": key, "kind": kind, "flops": len(flops), "edges": 0, "idle": 0,
                            "clock_mw": sum(clock_power[f][1] for f, *_ in flops) * 1e3, "unit": None})
            continue
        changed = set()
        codes = defaultdict(list)
        for instance, (code, position), *_ in flops:
            codes[code].append(position)
        for code, positions in codes.items():
            width = trace.widths[code]
            last = trace.value_before(code, from_ps)
            for time, value in trace.changes.get(code, []):
                if time > edges[-1] + 4 * period_ps:
                    break
                if any(bit(value, p, width) != bit(last, p, width) for p in positions):
                    edge = bisect.bisect_right(edges, time) - 1
                    if 0 <= edge < len(window_edges):
                        changed.add(edge)
                last = value
        clock_mw = sum(clock_power[instance][1] for instance, *_ in flops) * 1e3
        unit = unit_of(flops[0][0]) or "other"
        # The netlist's own count of the gate's edges, against the trace's
        netlist_edges = None
        if kind == "gate":
            density = activity.get(net)
            if density is not None:
                netlist_edges = round(density * (to_ps - from_ps) / 2)
        results.append({"group": key, "kind": kind, "flops": len(flops), "edges": len(window_edges),
                        "idle": len(window_edges) - len(changed), "clock_mw": clock_mw, "unit": unit,
                        "netlist_edges": netlist_edges})
    return results, unmatched, len(groups)


# REPORT

def mw(value):
    return f"{value:.3f}"


# GAINS OF ALL LEVELS

AIM_SHARE = 0.04
GRADES = ("rmsc", "rmsc_1200")


def combine(paths, out):
    studies = {}
    for path in paths:
        study = json.loads(need(path, "study").read_text())
        studies[study["level"]] = study
    missing = [grade for grade in GRADES if grade not in studies]
    if missing:
        raise StudyError(f"no study of {', '.join(missing)}")
    levels = [level for level in ("rmsc", "rmsc_1200", "rmsc_l1", "rmsc_k256") if level in studies]

    def row(label, values):
        return f"| {label} | " + " | ".join(values) + " |"

    def gate_gain(study):
        return sum(group["gate_net_mw"] for group in study["groups"]
                   if group["kind"] == "root" and group["gate_net_mw"] is not None and group["gate_net_mw"] > 0)

    best_gate = {level: max([group["gate_net_mw"] for group in studies[level]["groups"]
                             if group["kind"] == "root" and group["gate_net_mw"] is not None] or [0.0])
                 for level in levels}
    total = {level: studies[level]["hold"]["net_mw"] + gate_gain(studies[level]) for level in levels}
    aim = {level: studies[level]["streaming_mw"] * AIM_SHARE for level in levels}
    lines = ["# Net gains of release 1.8 (generated by scripts/power_study.py)", "",
             "| mW, streaming window | " + " | ".join(levels) + " |", "|---|" + "---|" * len(levels),
             row("release 1.7", [f"{studies[level]['streaming_mw']:.2f}" for level in levels]),
             row("aim, 4% below", [f"{studies[level]['streaming_mw'] - aim[level]:.2f}" if level in GRADES
                                   else "none" for level in levels]),
             row("gain the aim needs", [f"{aim[level]:.3f}" if level in GRADES else "none" for level in levels]),
             row("(a) kernel hold, net", [f"{studies[level]['hold']['net_mw']:.3f}" for level in levels]),
             row("(a) with the coefficient register's toggle figure",
                 [f"{studies[level]['hold']['net_low_mw']:.3f}" for level in levels]),
             row("(b) best single free-clock gate, net", [f"{best_gate[level]:.3f}" for level in levels]),
             row("(b) every free-clock gate with a gain, net", [f"{gate_gain(studies[level]):.3f}" for level in levels]),
             row("(a) and (b)", [f"{total[level]:.3f}" for level in levels]),
             row("streaming with (a) and (b)", [f"{studies[level]['streaming_mw'] - total[level]:.2f}"
                                                for level in levels]),
             row("short of the aim", [f"{aim[level] - total[level]:.3f}" if level in GRADES else "none"
                                      for level in levels]),
             "",
             f"- (a) gains " + " and ".join(f"{studies[grade]['hold']['net_mw']:.3f} mW at {grade}"
                                            for grade in GRADES) + f", against the {MIN_GAIN_MW} mW asked of a step.",
             f"- (b): the best single gate gains " + " and ".join(f"{best_gate[grade]:.3f} mW at {grade}"
                                                                for grade in GRADES) + "."]

    lines += ["", "| kernel hold | " + " | ".join(levels) + " |", "|---|" + "---|" * len(levels)]
    for label, key in (("reads in window, all lanes", "window_reads"), ("hits in window", "window_hits"),
                       ("held loads in window", "window_loads"), ("reads in frame", "reads"), ("hits in frame", "hits")):
        lines.append(row(label, [str(sum(lane[key] for lane in studies[level]["hold"]["lanes"].values()))
                                 for level in levels]))
    lines.append(row("energy a kernel macro edge, pJ", [f"{studies[level]['hold']['edge_pj']:.3f}" for level in levels]))
    lines.append(row("saved, macro edges", [f"{studies[level]['hold']['saved_mw']:.3f}" for level in levels]))
    for name in studies[levels[0]]["hold"]["added_mw"]:
        lines.append(row(f"added, {name}", [f"{studies[level]['hold']['added_mw'][name]:.3f}" for level in levels]))

    # Top groups by their idle clocked cycles at rmsc, at every level
    lines += ["", "| unit | group | flops | " + " | ".join(f"idle, mW {level}" for level in levels) + " |",
              "|---|---|---|" + "---|" * len(levels)]
    by_name = {level: {group["group"]: group for group in studies[level]["groups"]} for level in levels}
    ranked = sorted(studies["rmsc"]["groups"], key=lambda group: -group["idle_mw"])
    per_unit = defaultdict(int)
    for group in ranked:
        unit = group["unit"] or "other"
        if group["idle"] == 0 or per_unit[unit] >= TOP_GROUPS:
            continue
        per_unit[unit] += 1
        values = [f"{by_name[level][group['group']]['idle_mw']:.3f}" if group["group"] in by_name[level] else "none"
                  for level in levels]
        lines.append(f"| {unit} | {group['group']} | {group['flops']} | " + " | ".join(values) + " |")
    lines += ["", row("idle clocked cycles, all groups", [f"{studies[level]['idle_mw']:.3f}" for level in levels])]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Release 1.8 power candidates on a power-by-window run.")
    parser.add_argument("--level")
    parser.add_argument("--layout", type=Path, help="folder with final/rmsc.v")
    parser.add_argument("--power", type=Path, help="work folder of the power-by-window run")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_ACTIVITY"))
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="checkout of the release that the layout was built from (default: this one)")
    parser.add_argument("--combine", type=Path, nargs="+", help="power_study.json of each level")
    parser.add_argument("--out", type=Path, help="table of net gains, with --combine")
    args = parser.parse_args()
    if args.combine:
        if not args.out:
            raise StudyError("--combine needs --out")
        return combine(args.combine, args.out)
    if not (args.level and args.layout and args.power and args.work):
        raise StudyError("--level, --layout, --power and --work are needed")
    if not args.simulator:
        raise StudyError("no simulator (NETLIST_ACTIVITY) given")

    settings = level_settings(args.sources.resolve(), args.level)
    windows = json.loads(need(args.power / "windows.json", "window list").read_text())
    names = list(windows)
    stream_index = names.index("streaming")
    stream = windows["streaming"]
    window_s = (stream["to_ps"] - stream["from_ps"]) * 1e-12
    period_ps = round(settings["period_ns"] * 1000)
    power = {"streaming": read_power(args.power / f"window{stream_index}.power.tsv"),
             "clock": read_power(args.power / f"window{stream_index}.clock.tsv")}
    activity = read_activity(args.power / f"window{stream_index}.act")
    total_line = re.search(r"^\| total, mW \|(.*)$", need(args.power / "power_windows.md", "power report").read_text(), re.M)
    if not total_line:
        raise StudyError(f"{args.power}/power_windows.md has no total row")
    streaming_mw = float(total_line.group(1).split("|")[stream_index].strip().strip("*"))
    netlist = need(args.layout / "final" / "rmsc.v", "netlist")
    cells = read_cells(netlist)

    # RTL value trace with its arrays, the same run as the window's
    args.work.mkdir(parents=True, exist_ok=True)
    vcd = args.work / "trace.vcd"
    plusargs = settings["plusargs"] + [f"+period_ns={settings['period_ns']}"]
    # The bench finds its case folder from the folder that the study is run from
    command = args.simulator.split() + [str(need(args.power / "rtl.f", "file list")), BENCH_TOP, TOP, "rtl",
                                        str(vcd), "0"] + plusargs
    with open(args.work / "trace.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S,
                                env=dict(os.environ, TRACE_ARRAYS="1")).returncode
    if status != 0 or "BENCH PASS" not in (args.work / "trace.log").read_text():
        raise StudyError(f"the RTL run failed, log {args.work}/trace.log")
    trace = Trace(vcd, stream["from_ps"] - 4 * period_ps)
    vcd.unlink()

    # Free-clock edges in the window, as the power run counts them
    cycles = len(trace.rising(trace.find([BENCH_TOP, "clk"])[0], stream["from_ps"], stream["to_ps"]))
    if cycles != stream["cycles"]:
        raise StudyError(f"the trace has {cycles} clk edges in the window, the power run {stream['cycles']}")

    # Per-flop energies of the lane's coefficient register
    coefficient = [name for name, row in power["clock"].items()
                   if re.match(r"^(g_lane1\.)?u_lane[01]/coef_q\[", name) and row[0].startswith("SDF")]
    if len(coefficient) != HELD_FLOPS * settings["lanes"]:
        raise StudyError(f"{len(coefficient)} coefficient flops, not {HELD_FLOPS * settings['lanes']}")
    groups, drivers = clock_groups(cells)
    coefficient_gates = {groups[name][1] for name in coefficient}
    gate_edges = {}
    for gate in coefficient_gates:
        code = trace.find([BENCH_TOP, "dut"] + split_name(gate) + ["GCLK"])
        gate_edges[gate] = len(trace.rising(code[0], stream["from_ps"], stream["to_ps"]))
    coefficient_clock_pj = sum(power["clock"][name][1] * window_s / gate_edges[groups[name][1]]
                               for name in coefficient) / len(coefficient) * 1e12
    toggles = 0
    for name in coefficient:
        code, position = trace.bit_of(register_name(name))
        width, last = trace.widths[code], trace.value_before(code, stream["from_ps"])
        for time, value in trace.changes.get(code, []):
            if time >= stream["to_ps"]:
                break
            if bit(value, position, width) != bit(last, position, width):
                toggles += 1
            last = value
    data_w = sum(power["streaming"][name][1] + power["streaming"][name][2] - power["clock"][name][1]
                 for name in coefficient)
    toggle_pj = data_w * window_s / toggles * 1e12
    # The held register drives only its muxes, so its data toggle also has a low bound
    # without the coefficient register's output switching.
    internal_w = sum(power["streaming"][name][1] - power["clock"][name][1] for name in coefficient)
    toggle_low_pj = internal_w * window_s / toggles * 1e12
    # Output switching of a flop that drives one pin besides the scan chain, from the
    # layout's own such flops; the held register is stitched into the chains too.
    pin_count = defaultdict(int)
    for name, master, pins in cells:
        for pin, net in pins.items():
            if pin != "SI":
                pin_count[net] += 1
    single_w, single_toggles = 0.0, 0.0
    for name, master, pins in cells:
        if master.startswith("SDFHx1") and name in power["streaming"]:
            net = pins.get("QN") or pins.get("Q")
            if net and pin_count[net] == 2 and activity.get(net):
                single_w += power["streaming"][name][2]
                single_toggles += activity[net] * (stream["to_ps"] - stream["from_ps"])
    if not single_toggles:
        raise StudyError("no switching flop with one load in the window")
    single_pj = single_w * window_s / single_toggles * 1e12
    held_toggle_pj = toggle_low_pj + single_pj
    # Mux energy a switching output: the cell's internal energy from the layout's own
    # cells, and the switching of one load, as the mux drives one coefficient flop
    mux_w, mux_toggles = 0.0, 0.0
    for name, master, pins in cells:
        if master.startswith(MUX_PROXY) and pins.get("Y") in activity:
            mux_w += power["streaming"][name][1]
            mux_toggles += activity[pins["Y"]] * (stream["to_ps"] - stream["from_ps"])
    if not mux_toggles:
        raise StudyError(f"no switching {MUX_PROXY} cell in the window to take the mux energy from")
    mux_pj = mux_w * window_s / mux_toggles * 1e12 + single_pj
    # Gate energy a clock edge and leakage by master, from the level's own cells
    gate_rows = [power["streaming"][name] for name, master, pins in cells
                 if master == GATE_MASTER and activity.get(pins.get("CLK"), 0) * period_ps > 1.5]
    if not gate_rows:
        raise StudyError(f"no {GATE_MASTER} clocked in every cycle")
    gate_pj = max(row[1] for row in gate_rows) * window_s / cycles * 1e12
    leakage = defaultdict(list)
    for name, row in power["streaming"].items():
        leakage[row[0]].append(row[3])

    def leak_mw(master):
        # Another drive or threshold of the same cell where the layout has none of this one
        values = leakage.get(master) or [value for name, row in leakage.items()
                                         if name.startswith(master.split("_", 1)[0] + "_") for value in row]
        if not values:
            raise StudyError(f"no {master} or its family in the layout to take its leakage from")
        return sum(values) / len(values) * 1e3

    def to_mw(picojoules):
        return picojoules * 1e-12 / window_s * 1e3

    hold = hold_study(trace, settings, windows, power, args.level)
    added = defaultdict(float)
    for lane, row in hold["lanes"].items():
        added["held register clock"] += to_mw(row["window_loads"] * HELD_FLOPS * coefficient_clock_pj)
        added["clock gates"] += to_mw(HELD_GATES * cycles * gate_pj)
        added["held register data"] += to_mw(row["held_toggles"] * held_toggle_pj)
        added["muxes"] += to_mw(row["coefficient_toggles"] * mux_pj)
        added["tag flops"] += to_mw(cycles * TAG_FLOPS * coefficient_clock_pj)
        added["leakage"] += (HELD_FLOPS + TAG_FLOPS) * leak_mw(HELD_FLOP_MASTER) \
            + HELD_MUXES * leak_mw(HELD_MUX_MASTER) + HELD_GATES * leak_mw(GATE_MASTER)
    saved = to_mw(sum(row["window_hits"] * row["macros"] for row in hold["lanes"].values()) * hold["edge_pj"])
    hold_net = saved - sum(added.values())
    # The bound: held data toggles at the coefficient register's whole figure
    data_high = sum(to_mw(row["held_toggles"] * toggle_pj) for row in hold["lanes"].values())
    hold_net_low = hold_net + added["held register data"] - data_high

    results, unmatched, flop_count = group_study(trace, cells, windows, power, activity, period_ps)
    results.sort(key=lambda row: -row["clock_mw"] * (row["idle"] / row["edges"] if row["edges"] else 1))

    # REPORT
    lines = [f"# Power candidates of release 1.8, {args.level} (generated by scripts/power_study.py)", "",
             f"Streaming window {stream['from_ps'] / 1000:.3f} to {stream['to_ps'] / 1000:.3f} ns "
             f"({cycles} clk edges) of the power-by-window run of the final netlist with sha256 "
             f"{hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]}.", "",
             "## Kernel hold", "",
             "| lane | reads, frame | hits, frame | reads in window | hits in window | held loads in window |",
             "|---|---|---|---|---|---|"]
    for lane, row in hold["lanes"].items():
        lines.append(f"| {lane} | {row['reads']} | {row['hits']} ({100 * row['hits'] / row['reads']:.1f}%) | "
                     f"{row['window_reads']} | {row['window_hits']} "
                     f"({100 * row['window_hits'] / row['window_reads']:.1f}%) | {row['window_loads']} |")
    lines += ["", "| style | columns | reads, frame | hits, frame | reads in window | hits in window |",
              "|---|---|---|---|---|---|"]
    styles = defaultdict(lambda: [0, 0, 0, 0])
    for row in hold["lanes"].values():
        for style, counts in row["by_style"].items():
            styles[style] = [a + b for a, b in zip(styles[style], counts)]
    for style in sorted(styles, key=lambda name: -styles[name][3] / max(1, styles[name][2])):
        columns = ", ".join(f"{start}-{stop - 1}" for start, stop, name in hold["regions"] if name == style)
        count, hits, window_count, window_hits = styles[style]
        lines.append(f"| {style} | {columns} | {count} | {hits} ({100 * hits / count:.1f}%) | {window_count} | "
                     f"{window_hits} ({100 * window_hits / max(1, window_count):.1f}%) |")
    lines += ["", "| figure | value |", "|---|---|",
              f"| kernel stores' clock pins, window | {hold['store_mw']:.3f} mW over {hold['store_edges']} edges |",
              f"| energy a kernel macro edge | {hold['edge_pj']:.3f} pJ |",
              f"| coefficient flop clock pin, an edge | {coefficient_clock_pj * 1e3:.3f} fJ |",
              f"| coefficient flop, a data toggle | {toggle_pj * 1e3:.3f} fJ ({toggles} toggles in window), "
              f"{toggle_low_pj * 1e3:.3f} fJ without its output switching |",
              f"| flop output with one load and its scan hop, a toggle | {single_pj * 1e3:.3f} fJ |",
              f"| held register, a data toggle | {held_toggle_pj * 1e3:.3f} fJ |",
              f"| toggles in window: held register, macro outputs, mux outputs | "
              f"{sum(row['held_toggles'] for row in hold['lanes'].values())}, "
              f"{sum(row['macro_toggles'] for row in hold['lanes'].values())}, "
              f"{sum(row['coefficient_toggles'] for row in hold['lanes'].values())} |",
              f"| mux ({MUX_PROXY.rstrip('_')} internal, one load), an output toggle | {mux_pj * 1e3:.3f} fJ |",
              f"| {GATE_MASTER} clocked, an edge | {gate_pj * 1e3:.3f} fJ |",
              f"| saved, macro edges of the hits | {saved:.3f} mW |"]
    for name, value in added.items():
        lines.append(f"| added, {name} | {value:.3f} mW |")
    lines.append(f"| **net gain, kernel hold** | **{hold_net:.3f} mW** |")
    lines.append(f"| net gain, held data toggles at the coefficient register's own figure | {hold_net_low:.3f} mW |")

    lines += ["", "## Clocked cycles with no change, by register group", "",
              f"{flop_count - len(unmatched)} of {flop_count} registers found in the trace.", "",
              "| unit | group | kind | flops | clocked | idle | clock pins, mW | idle, mW | gate net, mW |",
              "|---|---|---|---|---|---|---|---|---|"]
    per_unit = defaultdict(list)
    gate_mw = to_mw(cycles * gate_pj) + leak_mw(GATE_MASTER)
    for row in results:
        row["idle_mw"] = row["clock_mw"] * row["idle"] / row["edges"] if row["edges"] else 0.0
        row["gate_net_mw"] = row["idle_mw"] - gate_mw if row["kind"] == "root" else None
        per_unit[row["unit"] or "other"].append(row)
    table, unit_totals = [], {}
    for unit in [unit for unit, _ in UNITS] + ["other"]:
        rows = per_unit.get(unit, [])
        if not rows:
            continue
        unit_totals[unit] = (sum(row["clock_mw"] for row in rows), sum(row["idle_mw"] for row in rows))
        for row in [row for row in rows if row["idle"] > 0][:TOP_GROUPS]:
            net = row["gate_net_mw"]
            table.append(row)
            lines.append(f"| {unit} | {row['group']} | {'free clock' if row['kind'] == 'root' else 'gated'} | "
                         f"{row['flops']} | {row['edges']} | {row['idle']} | {mw(row['clock_mw'])} | "
                         f"{mw(row['idle_mw'])} | {mw(net) if net is not None else 'needs a finer enable'} |")
    lines += ["", "| unit | clock pins, mW | idle clocked cycles, mW |", "|---|---|---|"]
    for unit, (clock_mw, idle_mw) in unit_totals.items():
        lines.append(f"| {unit} | {mw(clock_mw)} | {mw(idle_mw)} |")
    total_idle = sum(row["clock_mw"] * row["idle"] / row["edges"] for row in results if row["edges"])
    total_free = sum(row["clock_mw"] * row["idle"] / row["edges"] - gate_mw
                     for row in results if row["edges"] and row["kind"] == "root"
                     and row["clock_mw"] * row["idle"] / row["edges"] > gate_mw)
    mismatched = [row for row in results if row.get("netlist_edges") is not None
                  and abs(row["netlist_edges"] - row["edges"]) > max(2, 0.01 * row["edges"])]
    lines += ["", f"- idle clocked cycles, all groups: {total_idle:.3f} mW",
              f"- free-clock groups worth a gate, net of the gates: {total_free:.3f} mW",
              f"- gate cost: {gate_mw * 1e3:.2f} uW a gate",
              f"- groups whose gate edges differ between trace and netlist activity: {len(mismatched)}"]
    for row in mismatched[:5]:
        lines.append(f"  - {row['group']}: trace {row['edges']}, netlist {row['netlist_edges']}")
    if unmatched:
        unmatched_mw = sum(power["clock"][name][1] for name in unmatched) * 1e3
        lines.append(f"- registers not found in the trace: {len(unmatched)} ({unmatched_mw:.3f} mW of clock pins), "
                     f"e.g. {', '.join(unmatched[:4])}")
    report = args.work / "power_study.md"
    report.write_text("\n".join(lines) + "\n")
    summary = {"level": args.level, "cycles": cycles, "streaming_mw": streaming_mw, "window_ns": (stream["to_ps"] - stream["from_ps"]) / 1000,
               "hold": {"saved_mw": saved, "added_mw": dict(added), "net_mw": hold_net, "net_low_mw": hold_net_low,
                        "lanes": hold["lanes"], "regions": hold["regions"],
                        "edge_pj": hold["edge_pj"], "store_mw": hold["store_mw"],
                        "model_hits": hold["model_hits"], "model_reads": hold["model_reads"]},
               "energies_fj": {"coefficient_clock": coefficient_clock_pj * 1e3, "coefficient_toggle": toggle_pj * 1e3,
                               "coefficient_toggle_internal": toggle_low_pj * 1e3,
                               "single_load_toggle": single_pj * 1e3, "held_toggle": held_toggle_pj * 1e3,
                               "mux_toggle": mux_pj * 1e3, "gate_edge": gate_pj * 1e3},
               "groups": results, "top": table, "idle_mw": total_idle, "free_gate_net_mw": total_free,
               "gate_mw": gate_mw, "unmatched": len(unmatched), "registers": flop_count,
               "unit_totals": unit_totals,
               "unmatched_mw": sum(power["clock"][name][1] for name in unmatched) * 1e3}
    (args.work / "power_study.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    print(f"POWER STUDY DONE: {report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except StudyError as error:
        print(f"POWER STUDY FAIL: {error}")
        sys.exit(1)
