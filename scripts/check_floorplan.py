#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01         # absolute, on the floorplan with scan flops
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005             # relative, on the die
KERNEL_PIN_CHANNEL = 5.0             # least channel for the farther kernel macro's pins
ROW_MIN_WIDTH = 14.0                 # shorter rows get no tap
BAND_MIN_HEIGHT = 120.0              # line buffers above the kernel macros from here
FLUSH_TOLERANCE = 0.05
SCAN_CHAINS = 16
SCAN_BALANCE = 0.10
SIGNAL_TOP = 7                       # signals on M1 to M7
SUPPLY_LAYERS = {"M8", "M9"}

PIN_SIDES = [
    ("in_*", "W"), ("out_*", "E"),
    ("s_axi_*", "N"), ("aclk", "N"), ("aresetn", "N"), ("irq", "N"),
    ("clk", "S"), ("rst_n", "S"), ("scan_*", "S"),
]

# The design file names one memory of each family, as the flow takes them.
ROLES = (("kernel store", "fakeram*"), ("line buffer", "fakeregfile*"))


# LEF
# Pin shapes are kept per pin as (layer, x0, y0, x1, y1) in um from the
# macro's origin; the obstructions are skipped.
def read_lef(path, masters):
    name = None
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and words[-1] != ";":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "class": "", "pins": {},
                             "uses": {}, "shapes": defaultdict(list)}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            masters[name]["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = "INPUT"
            masters[name]["uses"][pin] = "SIGNAL"
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = words[1]
        elif words[0] == "USE" and pin is not None:
            masters[name]["uses"][pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not in_obstruction:
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            masters[name]["shapes"][pin].append((layer, x0, y0, x1, y1))
        elif words[0] == "END" and len(words) == 1:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def read_platform(platform, memories):
    masters = {}
    lef_dir = Path(platform) / "lef"
    for vt in ("R", "L", "SL"):
        read_lef(lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef", masters)
    for memory in memories:
        read_lef(lef_dir / f"{memory}.lef", masters)
        if memory not in masters:
            raise SystemExit(f"check_floorplan: no macro {memory} in {lef_dir / f'{memory}.lef'}")
    return masters


# The level's memories by role, from its design file
def read_memories(path):
    masters = [macro["name"] for macro in json.loads(Path(path).read_text()).get("macros", [])]
    roles = {}
    for role, family in ROLES:
        found = fnmatch.filter(masters, family)
        if len(found) != 1:
            raise SystemExit(f"check_floorplan: {path} names {len(found)} memories of the family {family} "
                             f"({', '.join(masters) or 'none'}), the block has one")
        roles[role] = found[0]
    if len(masters) != len(roles):
        raise SystemExit(f"check_floorplan: {path} names memories of no known family: {', '.join(masters)}")
    return roles


# DEF
def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(v) / units for v in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(float(v) for v in (x, y)) + (int(n), int(m), float(sx), float(sy))
                      for x, y, _, n, m, sx, sy in rows]
    tracks = defaultdict(list)
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start), int(count), int(step)))
    design["tracks"] = tracks

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        placed = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5])
        components[name] = {"master": master, "place": placed}
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        name = unescape(words[1])
        pin = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else name,
               "use": "SIGNAL", "direction": "INPUT", "layers": [], "place": None}
        for i, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[i + 2]) / units, float(words[i + 3]) / units)
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    layers = defaultdict(set)
    for words in statements(text, "NETS"):
        name = unescape(words[1])
        members = []
        i = 2
        while i < len(words) and words[i] == "(":
            members.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        nets[name] = members
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                layers[name].add(words[j + 1])
    design["nets"] = nets
    design["net_layers"] = layers

    design["special_layers"] = set()
    for words in statements(text, "SPECIALNETS"):
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and j + 1 < len(words):
                design["special_layers"].add(words[j + 1])
    return design


# The core is the extent of the rows, whose height is their pitch, and of
# the macros, since a macro on the core edge may have no row beside it.
def core_box(design, masters):
    units = design["units"]
    heights = sorted({y for _, y, *rest in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x / units, y / units, (x + count_x * step_x) / units, y / units + row_height * count_y))
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and component["place"]:
            boxes.append(inst_box(component, masters))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def inst_box(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Every macro here has its pins on the west edge in R0 (DEF N).
def pin_edge(orient):
    return {"N": "W", "FS": "W", "S": "E", "FN": "E"}.get(orient, "?")


# R0, MX, MY and R180. The macros' supply pins are M4 bars, which only a
# macro that is not turned brings across the vertical M5 straps.
UPRIGHT = {"N", "FS", "FN", "S"}


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# CHECKS
def check_outline(checker, floorplan, masters):
    core = core_box(floorplan, masters)
    width, height = core[2] - core[0], core[3] - core[1]
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith("TAPCELL"):
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    checker.check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.4f} (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    x0, y0, x1, y1 = floorplan["die"]
    die_width, die_height = x1 - x0, y1 - y0
    checker.check("die aspect, long side east-west",
                  die_width > die_height and abs(die_width / die_height / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}; "
                  f"core {width:.3f} x {height:.3f} um")
    return core


# A level with one kernel pair stands it west of the lanes, facing east as
# lane 0's pair does in two, or flush with the east edge facing west. One
# kernel macro a lane (kernel_macros 1) stands where the lane's pair stood.
def kernel_layout(settings):
    pairs = int(settings.get("kernel_pairs", 2))
    if pairs == 2:
        return [(0, "E"), (1, "W")]
    return [(0, "E" if settings.get("kernel_side") == "west" else "W")]


def check_macros(checker, placed, masters, core, settings, memories):
    halo = float(settings.get("macro_halo", 2.0))
    macros = {name: c for name, c in placed["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    turned = [f"{n} {c['place'][2]}" for n, c in sorted(macros.items()) if c["place"][2] not in UPRIGHT]
    checker.check("macros upright (R0, MX, MY or R180)", not turned, "; ".join(turned[:5]))
    layout = kernel_layout(settings)
    per_lane = int(settings.get("kernel_macros", 2))
    if per_lane not in (1, 2) or (per_lane == 1 and len(layout) != 2):
        checker.check("kernel macros a lane", False, f"{per_lane} with {len(layout)} kernel groups")
        return
    group = "pair" if per_lane == 2 else "macro"
    kernel = {lane: sorted((n for n, c in macros.items() if c["master"] == memories["kernel store"] and
                            re.search(rf"(^|[./])u_ks{lane}[./]", n)),
                           key=lambda n: inst_box(macros[n], masters)[0]) for lane in (0, 1)}
    buffers = sorted(n for n, c in macros.items()
                     if c["master"] == memories["line buffer"] and re.search(r"(^|[./])u_lb[./]", n))
    expected = {lane: per_lane if lane < len(layout) else 0 for lane in (0, 1)}
    count = per_lane * len(layout) + 4
    found = all(len(kernel[lane]) == expected[lane] for lane in (0, 1)) and len(buffers) == 4 and \
        len(macros) == count
    checker.check(f"{count} macros found", found,
                  f"kernel {kernel[0]} {kernel[1]}, line buffers {len(buffers)}, macros {len(macros)}")
    if not found:
        return
    box = {n: inst_box(macros[n], masters) for n in macros}
    edge = {n: pin_edge(macros[n]["place"][2]) for n in macros}
    centre = (core[0] + core[2]) / 2

    # kernel pairs, or one macro a lane
    for lane, facing in layout:
        far, near = kernel[lane][0], kernel[lane][-1]
        if facing == "W":
            far, near = near, far
        checker.check(f"kernel {group} {lane} pins face {facing}",
                      edge[far] == facing and edge[near] == facing,
                      ", ".join(f"{n} {edge[n]}" for n in dict.fromkeys((far, near))))
        side = box[near][2] <= centre if facing == "E" else box[near][0] >= centre
        if len(layout) == 1:
            middle = (box[far][0] + box[far][2] + box[near][0] + box[near][2]) / 4
            side = middle <= centre if facing == "E" else middle >= centre
        checker.check(f"kernel {group} {lane} on its side of the lanes", side)
        flush = all(abs(box[n][1] - core[1]) <= FLUSH_TOLERANCE for n in (far, near))
        checker.check(f"kernel {group} {lane} flush with the south edge", flush)
        if per_lane == 2:
            channel = box[near][0] - box[far][2] if facing == "E" else box[far][0] - box[near][2]
            checker.check(f"kernel pair {lane} pin channel", channel >= KERNEL_PIN_CHANNEL,
                          f"{channel:.2f} um (at least {KERNEL_PIN_CHANNEL})")
        if facing == "W":
            checker.check(f"kernel {group} {lane} flush with the east edge",
                          abs(max(box[n][2] for n in kernel[lane]) - core[2]) <= FLUSH_TOLERANCE)
    if len(layout) == 2:
        checker.check(f"kernel {group} 0 west of {group} 1", box[kernel[0][-1]][2] < box[kernel[1][0]][0])
    kernel_macros = [n for lane, _ in layout for n in kernel[lane]]

    # line buffers
    height = core[3] - core[1]
    kernel_top = max(box[n][3] for n in kernel_macros)
    if height >= BAND_MIN_HEIGHT:
        ok = all(box[n][1] >= kernel_top for n in buffers) and \
            all(abs(box[n][3] - core[3]) <= FLUSH_TOLERANCE for n in buffers)
        checker.check("line buffers in the band above the kernel macros", ok, f"core height {height:.2f} um")
    else:
        west = min(box[n][0] for n in kernel_macros)
        ok = all(box[n][2] <= west + FLUSH_TOLERANCE for n in buffers) and \
            sum(abs(box[n][3] - core[3]) <= FLUSH_TOLERANCE for n in buffers) == 2
        ok = ok and abs(min(box[n][0] for n in buffers) - core[0]) <= FLUSH_TOLERANCE
        checker.check("line buffers in a column on the west edge, west of the kernel macros", ok,
                      f"core height {height:.2f} um")
    rows = defaultdict(list)
    for name in buffers:
        rows[round(box[name][1], 1)].append(name)
    pairs = []
    for names in rows.values():
        names.sort(key=lambda n: box[n][0])
        pairs += [names[i:i + 2] for i in range(0, len(names), 2)]
    for west_buffer, east_buffer in pairs:
        channel = box[east_buffer][0] - box[west_buffer][2]
        checker.check(f"line-buffer pair {west_buffer} faces a shared channel",
                      edge[west_buffer] == "E" and edge[east_buffer] == "W" and
                      channel >= ROW_MIN_WIDTH + 2 * halo,
                      f"pins {edge[west_buffer]} {edge[east_buffer]}, channel {channel:.2f} um")

    # keep-outs and narrow channels
    cells = [(n, inst_box(c, masters)) for n, c in placed["components"].items()
             if masters[c["master"]]["class"] != "BLOCK" and c["place"]]
    intruders = []
    for name, (x0, y0, x1, y1) in box.items():
        keep = (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)
        for cell, c in cells:
            if c[0] < keep[2] and keep[0] < c[2] and c[1] < keep[3] and keep[1] < c[3]:
                intruders.append(f"{cell} in the halo of {name}")
    checker.check("macro halos free of cells", not intruders, "; ".join(intruders[:5]))

    # A row between two macros, or a macro and the core edge, that is too short
    # for a tap must stay empty.
    gaps = []
    walls = list(box.items()) + [("core west", (core[0] - 1, core[1], core[0], core[3])),
                                 ("core east", (core[2], core[1], core[2] + 1, core[3]))]
    for first, a in walls:
        for second, b in walls:
            if first == second or b[0] < a[2] or min(a[3], b[3]) - max(a[1], b[1]) <= 0:
                continue
            gap = b[0] - a[2]
            halos = halo * sum(name in box for name in (first, second))
            if FLUSH_TOLERANCE < gap < ROW_MIN_WIDTH + halos:
                crowded = [cell for cell, c in cells
                           if c[0] < b[0] and a[2] < c[2] and c[1] < min(a[3], b[3]) and max(a[1], b[1]) < c[3]]
                if crowded:
                    gaps.append(f"{gap:.2f} um between {first} and {second} holds {crowded[0]}")
    checker.check("narrow channels hold no cells", not gaps, "; ".join(gaps[:5]))


# Every macro signal pin is a bar on the horizontal pin layer, and its
# centre must lie on one of that layer's tracks, or the router reaches it
# off grid. Shapes are compared in twice the DEF units, so that a centre
# half a unit off a track still shows.
def check_pin_tracks(checker, placed, masters, settings):
    layer = settings.get("pin_layer_horizontal", "")
    units = placed["units"]
    tracks = placed["tracks"].get((layer, "Y"), [])
    if not tracks:
        checker.check("macro signal pins on the tracks", False, f"no TRACKS Y statement for layer '{layer}'")
        return

    def on_track(twice_centre):
        for start, count, step in tracks:
            offset = twice_centre - 2 * start
            if offset % (2 * step) == 0 and 0 <= offset // (2 * step) < count:
                return True
        return False

    shapes = 0
    off = []
    faults = []
    for name, component in sorted(placed["components"].items()):
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        if component["place"] is None:
            faults.append(f"{name} not placed")
            continue
        _, y, orient = component["place"]
        if orient not in UPRIGHT:
            faults.append(f"{name} turned ({orient})")
            continue
        height = round(master["size"][1] * units)
        origin_y = round(master["origin"][1] * units)
        for pin, use in sorted(master["uses"].items()):
            if use in ("POWER", "GROUND"):
                continue
            bars = [shape for shape in master["shapes"][pin] if shape[0] == layer]
            if not bars:
                faults.append(f"{name}/{pin} has no shape on {layer}")
                continue
            for _, _, y0, _, y1 in bars:
                sum_y = round(y0 * units) + round(y1 * units) + 2 * origin_y
                if orient in ("S", "FS"):
                    sum_y = 2 * height - sum_y
                twice_centre = 2 * round(y * units) + sum_y
                shapes += 1
                if not on_track(twice_centre):
                    off.append(f"{name}/{pin} ({orient}) centre at y {twice_centre / 2 / units:.4f} um")
    start, _, step = tracks[0]
    checker.check(f"macro signal pins on the {layer} tracks", shapes > 0 and not off and not faults,
                  f"{shapes - len(off)} of {shapes} shapes on the tracks from {start / units:.3f} um "
                  f"every {step / units:.3f} um" + "".join(f"; {fault}" for fault in (faults + off)[:3]))


def check_pins(checker, placed, masters, settings, memories):
    x0, y0, x1, y1 = placed["die"]
    wrong = []
    missing = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            missing.append(name)
            continue
        x, y = pin["place"]
        side = min((x - x0, "W"), (x1 - x, "E"), (y - y0, "S"), (y1 - y, "N"))[1]
        expected = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None or side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
        if any((layer_number(layer) or 99) > SIGNAL_TOP for layer in pin["layers"]):
            wrong.append(f"{name} on {pin['layers']}")
    checker.check("signal pins placed", not missing, " ".join(missing[:5]))
    checker.check("pin sides per interface", not wrong, "; ".join(wrong[:5]))

    # The released grades keep their pins. A level with one kernel pair
    # keeps its north pins off the span above the pair and its halo.
    if len(kernel_layout(settings)) == 1:
        halo = float(settings.get("macro_halo", 2.0))
        boxes = [inst_box(c, masters) for n, c in placed["components"].items()
                 if c["master"] == memories["kernel store"] and c["place"] and re.search(r"(^|[./])u_ks0[./]", n)]
        above = []
        if boxes:
            west = min(b[0] for b in boxes) - halo
            east = max(b[2] for b in boxes) + halo
            above = [name for name, pin in placed["pins"].items()
                     if pin["place"] and y1 - pin["place"][1] < 1.0 and west <= pin["place"][0] <= east]
        checker.check("north pins clear of the kernel pair", bool(boxes) and not above, " ".join(above[:5]))
    supply = {layer for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")
              for layer in pin["layers"]}
    checker.check("supply pins on M8 and M9", supply == SUPPLY_LAYERS, f"{sorted(supply)}")


def check_layers(checker, placed, settings):
    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    ok = True
    for value in (signal, clock):
        match = re.fullmatch(r"M(\d+)-M(\d+)", value)
        ok = ok and bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) <= SIGNAL_TOP
    checker.check("routing layers of the settings", ok, f"signal {signal}, clock {clock}")
    supply = set(settings.get("supply_pin_layers", "").split())
    checker.check("supply pin layers of the settings", supply == SUPPLY_LAYERS, f"{sorted(supply)}")
    high = sorted({layer for layers in placed["net_layers"].values() for layer in layers
                   if (layer_number(layer) or 0) > SIGNAL_TOP})
    checker.check("no signal wire above M7", not high, " ".join(high))
    checker.check("grid reaches M8 and M9", SUPPLY_LAYERS <= placed["special_layers"],
                  f"{sorted(placed['special_layers'])}")


def check_scan(checker, placed, masters):
    components = placed["components"]
    loads = defaultdict(list)
    driver = {}
    for net, members in placed["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                if placed["pins"][pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[components[inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, members in placed["nets"].items():
        for member in members:
            net_of[member] = net

    def master_of(inst):
        return components[inst]["master"]

    def clock_root(inst):
        pin = (inst, "CLK")
        for _ in range(64):
            net = net_of.get(pin)
            if net is None or net not in driver:
                return None
            source, source_pin = driver[net]
            if source == "PIN":
                return source_pin
            master = masters[master_of(source)]
            inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
            pin = (source, "CLK") if "CLK" in inputs else (source, inputs[0])
        return None

    def is_repeater(master):
        pins = masters[master]["pins"]
        signal = {p: d for p, d in pins.items() if p not in ("VDD", "VSS")}
        return signal == {"A": "INPUT", "Y": "OUTPUT"}

    # Repair may put buffers or inverters between a flop and the next scan
    # input, and may share the functional inverters of QN.
    def next_sinks(net):
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                    continue
                master = master_of(inst)
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D":
                    found.append((inst, pin))
                elif pin == "A" and is_repeater(master):
                    out = net_of.get((inst, "Y"))
                    if out:
                        todo.append(out)
        return found

    # A spare flop waits with its clock on a tie cell and belongs to no chain
    # until a change in metal stitches it in.
    def tied_clock(inst):
        net = net_of.get((inst, "CLK"))
        for driver, pin in drivers.get(net, []):
            if master_of(driver).startswith("TIELO") or master_of(driver).startswith("TIEHI"):
                return True
        return False

    drivers = {}
    for (inst, pin), net in net_of.items():
        if inst in components and pin in ("L", "H"):
            drivers.setdefault(net, []).append((inst, pin))
    spare_flops = {n for n, c in components.items()
                   if c["master"].startswith("SDFH") and re.match(r"^spare_\d+_\d+$", n) and tied_clock(n)}
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")} - spare_flops
    print(f"spare flops with a tied clock, left out of the chains: {len(spare_flops)}")
    plain_flops = [n for n, c in components.items() if re.match(r"DFF", c["master"])]
    checker.check("every flop is a scan flop", not plain_flops, " ".join(plain_flops[:5]))

    lengths = []
    stitched = set()
    faults = []
    for chain in range(SCAN_CHAINS):
        start = placed["pins"].get(f"scan_in[{chain}]")
        if start is None:
            faults.append(f"scan_in[{chain}] missing")
            continue
        net = start["net"]
        flops = 0
        clock = None
        after_lockup = False
        for _ in range(len(scan_flops) + 8):
            sinks = next_sinks(net)
            if len(sinks) != 1:
                faults.append(f"chain {chain} forks or stops after {flops} flops ({len(sinks)} sinks)")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if pin == "D":
                after_lockup = True
                net = net_of.get((inst, "Q"))
                continue
            root = clock_root(inst)
            if clock is not None and root != clock and not after_lockup:
                faults.append(f"chain {chain} changes from {clock} to {root} without a lockup latch")
            clock = root
            after_lockup = False
            flops += 1
            stitched.add(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {inst}")
                break
        lengths.append(flops)
    checker.check("16 chains from scan_in[i] to scan_out[i]", not faults and len(lengths) == SCAN_CHAINS,
                  "; ".join(faults[:5]))
    checker.check("every scan flop on a chain", stitched == scan_flops,
                  f"{len(stitched)} of {len(scan_flops)}")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checker.check("chains balanced within 10%", spread <= SCAN_BALANCE,
                      f"{min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds the layout to the floorplan and scan targets.")
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files, later ones over earlier ones")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--design", required=True, help="the level's design file, for its memories")
    args = parser.parse_args()

    checker = Checker()
    memories = read_memories(args.design)
    masters = read_platform(args.platform, memories.values())
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    checker.check("settings hold the targets",
                  math.isclose(float(settings.get("core_utilization", 0)), UTILIZATION) and
                  math.isclose(float(settings.get("die_aspect", 0)), ASPECT) and
                  int(settings.get("scan_chains", 0)) == SCAN_CHAINS,
                  f"utilization {settings.get('core_utilization')}, die aspect {settings.get('die_aspect')}")
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    unknown = sorted({c["master"] for layout in (floorplan, placed) for c in layout["components"].values()}
                     - set(masters))
    checker.check("known masters", not unknown, " ".join(unknown[:5]))
    if unknown:
        print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
        return 1
    core = check_outline(checker, floorplan, masters)
    check_macros(checker, placed, masters, core, settings, memories)
    check_pin_tracks(checker, placed, masters, settings)
    check_pins(checker, placed, masters, settings, memories)
    check_layers(checker, placed, settings)
    check_scan(checker, placed, masters)
    print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
