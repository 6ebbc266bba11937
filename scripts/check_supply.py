#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BUCKETS = 16                         # hash buckets per net and layer in a digest
BANDS = 8                            # position bands per axis in a digest
EXAMPLES = 3
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"(?:\\.|[^\s();\\])+|[();]")


class Unreadable(Exception):
    pass


def short_hash(text, length=16):
    return hashlib.sha256(text.encode()).hexdigest()[:length]


def shape_hash(shape):
    return int.from_bytes(hashlib.blake2b(shape.encode(), digest_size=8).digest(), "big")


# LEF
# Layer types tell a via's cut layer, fixed vias may come from the
# technology LEF, and masters of class BLOCK are the macros.
class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.classes = {}
        self.sites = {}

    def read(self, path):
        state = None
        name = None
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ;").split()
            if not words or words[0].startswith("#"):
                continue
            if state is None:
                if words[0] == "LAYER" and len(words) == 2:
                    state, name = "layer", words[1]
                    self.order.append(name)
                elif words[0] == "VIA" and len(words) >= 2:
                    state, name = "via", words[1]
                    via = {"layers": [], "text": []}
                elif words[0] == "MACRO" and len(words) >= 2:
                    state, name = "macro", words[1]
                    self.classes.setdefault(name, None)
                elif words[0] == "SITE" and len(words) >= 2:
                    state, name = "site", words[1]
                elif words[0] in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                    state, name = "skip", words[1]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    state, name = "skip", words[0]
                continue
            if words[:2] == ["END", name]:
                if state == "via":
                    self.vias[name] = via
                state = None
            elif state == "layer" and words[0] == "TYPE" and name not in self.layers:
                self.layers[name] = words[1]
            elif state == "via":
                if words[0] == "LAYER":
                    via["layers"].append(words[1])
                via["text"].append(" ".join(words))
            elif state == "site" and words[0] == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
            elif state == "macro" and words[0] == "CLASS" and self.classes[name] is None:
                self.classes[name] = words[1]

    def cut_layers(self, layers, via):
        unknown = [layer for layer in layers if layer not in self.layers]
        if unknown:
            raise Unreadable(f"via {via}: layer {unknown[0]} is in no LEF given (the technology LEF is needed)")
        cuts = sorted({layer for layer in layers if self.layers[layer] == "CUT"}, key=self.order.index)
        if not cuts:
            raise Unreadable(f"via {via} has no cut layer")
        return cuts

    def routing_layers(self, layers):
        return sorted({layer for layer in layers if self.layers.get(layer) == "ROUTING"}, key=self.order.index)


# DEF
def tokens(line):
    return TOKEN.findall(line)


def read_point(words, at, previous):
    if words[at] != "(":
        raise Unreadable(f"expected a point at '{' '.join(words[at:at + 4])}'")
    end = words.index(")", at)
    values = words[at + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"bad point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else "-"
    return (x, y, extension), end + 1


def box_text(x0, y0, x1, y1):
    return f"{min(x0, x1)} {min(y0, y1)} {max(x0, x1)} {max(y0, y1)}"


class Layout:
    """The parts of a DEF that a release or a metal-only change must keep."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.pins = {}
        self.macros = {}
        self.unknown_masters = set()
        self.supplies = {}
        self.read()

    def read(self):
        section = None
        statement = []
        with open(self.path) as channel:
            for number, line in enumerate(channel, 1):
                head = line.lstrip()[:16]
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] in ("NETS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS",
                                      "PROPERTYDEFINITIONS", "SLOTS", "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                        section = "skip " + words[0]
                    elif words[0] == "UNITS":
                        self.units = int(float(words[3]))
                    elif words[0] == "DIEAREA":
                        words = tokens(line)
                        self.die = " ".join(w for w in words[1:] if w not in ("(", ")", ";"))
                    elif words[0] == "ROW":
                        self.rows.append(" ".join(w for w in tokens(line)[1:] if w != ";"))
                    continue
                if section.startswith("skip"):
                    if head.startswith("END ") and line.split()[:2] == ["END", section[5:]]:
                        section = None
                    continue
                if head.startswith("END ") and line.split()[:2] == ["END", section]:
                    if statement:
                        raise Unreadable(f"line {number}: statement not closed before END {section}")
                    section = None
                    continue
                statement += tokens(line)
                if statement and statement[-1] == ";":
                    try:
                        self.statement(section, statement)
                    except (Unreadable, ValueError, IndexError) as error:
                        raise Unreadable(f"{section} statement ending on line {number}: {error}")
                    statement = []
        if self.units is None or self.die is None:
            raise Unreadable("no UNITS or DIEAREA")
        if not self.supplies:
            raise Unreadable("no SPECIALNETS")

    def statement(self, section, words):
        if words[0] != "-":
            raise Unreadable(f"statement does not begin with '-': {' '.join(words[:6])}")
        if section == "VIAS":
            self.read_via(words)
        elif section == "COMPONENTS":
            self.read_component(words)
        elif section == "PINS":
            self.read_pin(words)
        else:
            self.read_special_net(words)

    # VIAS
    def read_via(self, words):
        name = words[1]
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        for at, word in enumerate(words):
            if word in ("RECT", "POLYGON") and words[at - 1] == "+":
                layers.append(words[at + 1])
        self.vias[name] = {"layers": layers, "text": " ".join(words[2:-1])}

    def via_shape(self, name):
        if name in self.vias:
            via = self.vias[name]
        elif name in self.library.vias:
            via = self.library.vias[name]
            via = {"layers": via["layers"], "text": " / ".join(via["text"])}
        else:
            raise Unreadable(f"via {name} is defined neither in the DEF nor in a LEF given")
        if "cuts" not in via:
            via["cuts"] = self.library.cut_layers(via["layers"], name)
            via["metals"] = self.library.routing_layers(via["layers"])
            via["hash"] = short_hash(via["text"], 8)
        return via

    # COMPONENTS
    def read_component(self, words):
        name, master = words[1], words[2]
        kind = self.library.classes.get(master)
        if master not in self.library.classes:
            self.unknown_masters.add(master)
        if kind != "BLOCK":
            return
        placement = "UNPLACED"
        for status in ("FIXED", "PLACED", "COVER"):
            if status in words:
                at = words.index(status)
                point, after = read_point(words, at + 1, (0, 0))
                placement = f"{status} {point[0]} {point[1]} {words[after]}"
        self.macros[name] = f"{master} {placement}"

    # PINS
    def read_pin(self, words):
        name = words[1]
        fields = {"net": "-", "direction": "-", "use": "-", "special": "no"}
        ports = []
        port = None
        at = 2
        while at < len(words) - 1:
            if words[at] != "+":
                raise Unreadable(f"pin {name}: unread '{words[at]}'")
            key = words[at + 1]
            at += 2
            if key in ("NET", "DIRECTION", "USE"):
                fields[key.lower()] = words[at]
                at += 1
            elif key == "SPECIAL":
                fields["special"] = "yes"
            elif key == "PORT" or port is None and key in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
                port = {"shapes": [], "placement": "UNPLACED"}
                ports.append(port)
                if key != "PORT":
                    at -= 2
            elif key == "LAYER":
                layer = words[at]
                at += 1
                options = []
                while words[at] != "(":
                    options.append(words[at])
                    at += 1
                first, at = read_point(words, at, (0, 0))
                second, at = read_point(words, at, first)
                box = box_text(first[0], first[1], second[0], second[1])
                port["shapes"].append((layer, f"rect {' '.join(options)} {box}"))
            elif key == "POLYGON":
                layer = words[at]
                at += 1
                points = []
                previous = (0, 0)
                while words[at] != "(":
                    at += 1
                while at < len(words) and words[at] == "(":
                    previous, at = read_point(words, at, previous)
                    points.append(f"{previous[0]} {previous[1]}")
                port["shapes"].append((layer, "polygon " + " ".join(points)))
            elif key == "VIA":
                via = words[at]
                point, at = read_point(words, at + 1, (0, 0))
                for cut in self.via_shape(via)["cuts"]:
                    port["shapes"].append((cut, f"via {via} {point[0]} {point[1]}"))
            elif key in ("FIXED", "PLACED", "COVER"):
                point, at = read_point(words, at, (0, 0))
                port["placement"] = f"{key} {point[0]} {point[1]} {words[at]}"
                at += 1
            else:
                while at < len(words) - 1 and words[at] != "+":
                    at += 1
        layers = sorted({layer for port in ports for layer, _ in port["shapes"]})
        shapes = sorted(f"{index} {layer} {shape}" for index, port in enumerate(ports)
                        for layer, shape in port["shapes"])
        self.pins[name] = {
            **fields,
            "placement": ";".join(port["placement"].replace(" ", ",") for port in ports) or "none",
            "layers": ",".join(layers) or "none",
            "shapes": str(len(shapes)),
            "hash": short_hash("\n".join(shapes), 12),
        }

    # SPECIALNETS
    # Each wire segment, via, rectangle and polygon becomes one line of text
    # that does not depend on the order of the DEF, and is filed under its
    # layer (a via under its cut layer).
    def read_special_net(self, words):
        name = words[1]
        net = self.supplies.setdefault(name, {"use": "-", "shapes": defaultdict(list)})
        shapes = net["shapes"]
        at = 2
        while words[at] == "(":
            at = words.index(")", at) + 1
        pending = {"shape": "-", "mask": "-"}
        while at < len(words) - 1:
            if words[at] != "+":
                raise Unreadable(f"net {name}: unread '{words[at]}'")
            key = words[at + 1]
            at += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    at += 1
                if words[at] not in ("+", ";"):
                    at = self.read_wiring(words, at, shapes)
            elif key in ("SHAPE", "MASK"):
                pending[key.lower()] = words[at]
                at += 1
            elif key == "RECT":
                layer = words[at]
                at += 1
                if words[at] == "+" and words[at + 1] == "MASK":
                    pending["mask"] = words[at + 2]
                    at += 3
                first, at = read_point(words, at, (0, 0))
                second, at = read_point(words, at, first)
                shapes[layer].append(f"rect {layer} {pending['shape']} {pending['mask']} "
                                     f"{box_text(first[0], first[1], second[0], second[1])}")
                pending = {"shape": "-", "mask": "-"}
            elif key == "POLYGON":
                layer = words[at]
                at += 1
                if words[at] == "+" and words[at + 1] == "MASK":
                    pending["mask"] = words[at + 2]
                    at += 3
                points = []
                previous = (0, 0)
                while at < len(words) and words[at] == "(":
                    previous, at = read_point(words, at, previous)
                    points.append((previous[0], previous[1]))
                start = points.index(min(points))
                points = points[start:] + points[:start]
                shapes[layer].append(f"polygon {layer} {pending['shape']} {pending['mask']} "
                                     + " ".join(f"{x},{y}" for x, y in points))
                pending = {"shape": "-", "mask": "-"}
            elif key == "VIA":
                via = words[at]
                at += 1
                orient = "N"
                if words[at] in ORIENTS:
                    orient = words[at]
                    at += 1
                previous = (0, 0)
                while at < len(words) and words[at] == "(":
                    previous, at = read_point(words, at, previous)
                    self.add_via(shapes, via, orient, previous, "", pending)
                pending = {"shape": "-", "mask": "-"}
            elif key == "USE":
                net["use"] = words[at]
                at += 1
            else:
                while at < len(words) - 1 and words[at] != "+":
                    at += 1

    def add_via(self, shapes, name, orient, point, array, pending):
        via = self.via_shape(name)
        for cut in via["cuts"]:
            shapes[cut].append(f"via {cut} {name}:{via['hash']} {orient} {pending['shape']} {pending['mask']} "
                               f"{point[0]} {point[1]}{array}")
        return via

    def read_wiring(self, words, at, shapes):
        while True:
            layer = words[at]
            width = words[at + 1]
            at += 2
            style = {"shape": "-", "style": "-"}
            while words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE"):
                style[words[at + 1].lower()] = words[at + 2]
                at += 3
            mask = "-"
            previous = None
            drawn = 0
            while at < len(words) and words[at] not in ("+", ";", "NEW"):
                if words[at] == "(":
                    point, at = read_point(words, at, previous or (0, 0))
                    if previous is not None:
                        ends = sorted([previous, point])
                        shapes[layer].append(f"wire {layer} {width} {style['shape']} {style['style']} {mask} "
                                             + " ".join(f"{x},{y},{e}" for x, y, e in ends))
                        drawn += 1
                    previous = point
                    mask = "-"
                elif words[at] == "MASK":
                    mask = words[at + 1]
                    at += 2
                else:
                    name = words[at]
                    at += 1
                    orient = "N"
                    if at < len(words) and words[at] in ORIENTS:
                        orient = words[at]
                        at += 1
                    array = ""
                    if at < len(words) and words[at] == "DO":
                        array = f" do {words[at + 1]} {words[at + 3]} step {words[at + 5]} {words[at + 6]}"
                        at += 7
                    if previous is None:
                        raise Unreadable(f"via {name} before any point")
                    via = self.add_via(shapes, name, orient, previous, array, {"shape": style["shape"], "mask": mask})
                    drawn += 1
                    mask = "-"
                    metals = via["metals"]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if layer == metals[0] else metals[0]
            if previous is None:
                raise Unreadable(f"wiring on {layer} without a point")

            # A single point with a width is a square of wire.
            if not drawn:
                x, y, e = previous
                shapes[layer].append(f"wire {layer} {width} {style['shape']} {style['style']} {mask} "
                                     f"{x},{y},{e} {x},{y},{e}")
            if at < len(words) and words[at] == "NEW":
                at += 1
                continue
            return at

    # The core is the box of every row's sites.
    def core(self):
        boxes = []
        for row in self.rows:
            words = row.split()
            if words[1] not in self.library.sites:
                raise Unreadable(f"row {words[0]}: site {words[1]} is in no LEF given")
            width, height = (round(size * self.units) for size in self.library.sites[words[1]])
            x, y = int(words[2]), int(words[3])
            count_x, count_y = (int(words[6]), int(words[8])) if len(words) > 8 else (1, 1)
            step_x, step_y = (int(words[10]), int(words[11])) if len(words) > 11 else (0, 0)
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not boxes:
            return "none"
        return " ".join(str(value) for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                 max(b[2] for b in boxes), max(b[3] for b in boxes)))


# DIGEST
# The same summary is made from a DEF or read from a digest file, so that
# both kinds of reference are judged by one comparison.
def centre(shape):
    words = shape.split()
    if words[0] == "wire":
        (x0, y0), (x1, y1) = [tuple(int(v) for v in end.split(",")[:2]) for end in words[-2:]]
        return (x0 + x1) / 2, (y0 + y1) / 2
    if words[0] == "via":
        position = words[6:8]
        return int(position[0]), int(position[1])
    if words[0] == "rect":
        x0, y0, x1, y1 = (int(v) for v in words[-4:])
        return (x0 + x1) / 2, (y0 + y1) / 2
    points = [tuple(int(v) for v in point.split(",")) for point in words[4:]]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def die_box(die):
    values = [int(v) for v in die.split()]
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def band(value, low, high):
    if high <= low:
        return 0
    return min(BANDS - 1, max(0, int((value - low) * BANDS / (high - low))))


def layer_digest(shapes, die):
    x0, y0, x1, y1 = die_box(die)
    buckets = [[0, 0] for _ in range(BUCKETS)]
    x_bands = [[0, 0] for _ in range(BANDS)]
    y_bands = [[0, 0] for _ in range(BANDS)]
    for shape in shapes:
        value = shape_hash(shape)
        low = value & 0xFFFFFFFF
        cx, cy = centre(shape)
        for cell in (buckets[(value >> 32) % BUCKETS], x_bands[band(cx, x0, x1)], y_bands[band(cy, y0, y1)]):
            cell[0] += 1
            cell[1] = (cell[1] + low) & 0xFFFFFFFF
    return {
        "count": len(shapes),
        "hash": short_hash("\n".join(sorted(shapes))),
        "buckets": buckets,
        "x_bands": x_bands,
        "y_bands": y_bands,
    }


def cells_text(cells):
    return ",".join(f"{count}:{total:08x}" for count, total in cells)


def cells_read(text, size):
    cells = []
    for cell in text.split(","):
        count, total = cell.split(":")
        cells.append([int(count), int(total, 16)])
    if len(cells) != size:
        raise Unreadable(f"{len(cells)} cells where {size} are expected")
    return cells


def summarise(layout):
    summary = {
        "units": str(layout.units),
        "die": layout.die,
        "rows": {"count": str(len(layout.rows)), "core": layout.core(),
                 "hash": short_hash("\n".join(sorted(layout.rows)))},
        "pins": layout.pins,
        "macros": layout.macros,
        "supplies": {},
    }
    for name, net in layout.supplies.items():
        summary["supplies"][name] = {
            "use": net["use"],
            "layers": {layer: layer_digest(shapes, layout.die) for layer, shapes in net["shapes"].items() if shapes},
        }
    return summary


PIN_FIELDS = ("net", "direction", "use", "special", "placement", "layers", "shapes", "hash")


def write_digest(summary, path, source):
    lines = [f"# Made by scripts/check_supply.py --write-digest from {source}",
             f"units {summary['units']}",
             f"die {summary['die']}",
             f"rows {summary['rows']['count']} core {summary['rows']['core']} hash {summary['rows']['hash']}"]
    for name in sorted(summary["pins"]):
        pin = summary["pins"][name]
        lines.append(f"pin {name} " + " ".join(f"{field} {pin[field]}" for field in PIN_FIELDS))
    for name in sorted(summary["macros"]):
        lines.append(f"macro {name} {summary['macros'][name]}")
    for name in sorted(summary["supplies"]):
        net = summary["supplies"][name]
        lines.append(f"supply {name} use {net['use']}")
        for layer in sorted(net["layers"]):
            digest = net["layers"][layer]
            lines.append(f"shapes {name} {layer} {digest['count']} hash {digest['hash']}"
                         f" buckets {cells_text(digest['buckets'])}"
                         f" x {cells_text(digest['x_bands'])} y {cells_text(digest['y_bands'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_digest(path):
    summary = {"pins": {}, "macros": {}, "supplies": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "units":
                summary["units"] = words[1]
            elif words[0] == "die":
                summary["die"] = " ".join(words[1:])
            elif words[0] == "rows":
                summary["rows"] = {"count": words[1], "core": " ".join(words[3:7]), "hash": words[8]}
            elif words[0] == "pin":
                values = dict(zip(words[2::2], words[3::2]))
                if set(values) != set(PIN_FIELDS):
                    raise Unreadable("pin fields")
                summary["pins"][words[1]] = values
            elif words[0] == "macro":
                summary["macros"][words[1]] = " ".join(words[2:])
            elif words[0] == "supply":
                summary["supplies"][words[1]] = {"use": words[3], "layers": {}}
            elif words[0] == "shapes":
                fields = dict(zip(words[4::2], words[5::2]))
                summary["supplies"][words[1]]["layers"][words[2]] = {
                    "count": int(words[3]),
                    "hash": fields["hash"],
                    "buckets": cells_read(fields["buckets"], BUCKETS),
                    "x_bands": cells_read(fields["x"], BANDS),
                    "y_bands": cells_read(fields["y"], BANDS),
                }
            else:
                raise Unreadable(f"unknown entry {words[0]}")
        except (Unreadable, KeyError, IndexError, ValueError) as error:
            raise Unreadable(f"{path} line {number}: {error}")
    for key in ("units", "die", "rows"):
        if key not in summary:
            raise Unreadable(f"{path} has no {key} line")
    if not summary["supplies"]:
        raise Unreadable(f"{path} has no supply nets")
    return summary


# COMPARISON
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


def listed(names, limit=8):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def microns(value, units):
    return f"{value / units:.3f}"


def compare_outline(checker, here, reference):
    checker.check("die area", here["die"] == reference["die"],
                  f"( {here['die']} )" if here["die"] == reference["die"]
                  else f"( {here['die']} ) here, ( {reference['die']} ) in the reference")
    rows_here, rows_reference = here["rows"], reference["rows"]
    same = rows_here == rows_reference
    detail = f"{rows_here['count']} rows, core ( {rows_here['core']} )"
    if not same:
        detail += f" here; {rows_reference['count']} rows, core ( {rows_reference['core']} ) in the reference"
        if rows_here["count"] == rows_reference["count"] and rows_here["core"] == rows_reference["core"]:
            detail += "; the rows' sites, orientations or names differ"
    checker.check("core rows", same, detail)


def placement_text(placement):
    ports = []
    for port in placement.split(";"):
        words = port.split(",")
        ports.append(f"{words[0]} ( {words[1]} {words[2]} ) {words[3]}" if len(words) == 4 else port)
    return "; ".join(ports)


def compare_pins(checker, here, reference):
    missing = set(reference) - set(here)
    extra = set(here) - set(reference)
    changed = []
    for name in sorted(set(here) & set(reference)):
        differs = [field for field in PIN_FIELDS if here[name][field] != reference[name][field]]
        if not differs:
            continue
        parts = []
        for field in differs:
            if field == "hash":
                if "shapes" not in differs and "layers" not in differs:
                    parts.append("shapes differ")
            elif field == "placement":
                parts.append(f"placed {placement_text(here[name][field])} here, "
                             f"{placement_text(reference[name][field])} in the reference")
            else:
                parts.append(f"{field} {here[name][field]} here, {reference[name][field]} in the reference")
        changed.append(f"{name} " + ", ".join(parts))
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing: {listed(missing)}")
    if extra:
        problems.append(f"{len(extra)} extra: {listed(extra)}")
    problems += changed[:EXAMPLES * 2]
    if len(changed) > EXAMPLES * 2:
        problems.append(f"and {len(changed) - EXAMPLES * 2} more changed")
    checker.check("pins", not (missing or extra or changed),
                  f"{len(here)} the same" if not problems else f"{len(changed)} of {len(reference)} changed; "
                  + "; ".join(problems))


def compare_macros(checker, here, reference):
    missing = set(reference) - set(here)
    extra = set(here) - set(reference)
    changed = [f"{name} {here[name]} here, {reference[name]} in the reference"
               for name in sorted(set(here) & set(reference)) if here[name] != reference[name]]
    problems = ([f"{len(missing)} missing: {listed(missing)}"] if missing else []) \
        + ([f"{len(extra)} extra: {listed(extra)}"] if extra else []) + changed[:EXAMPLES * 2]
    masters = Counter(value.split()[0] for value in here.values())
    checker.check("macro placements", not problems,
                  "; ".join(problems) if problems
                  else f"{len(here)} the same ({', '.join(f'{n} {m}' for m, n in sorted(masters.items()))})")


def band_ranges(cells_here, cells_reference, low, high, units):
    spans = []
    step = (high - low) / BANDS
    for index, (a, b) in enumerate(zip(cells_here, cells_reference)):
        if a != b:
            spans.append(f"{microns(low + index * step, units)}-{microns(low + (index + 1) * step, units)}")
    return " ".join(spans) or "?"


def describe(shape, units):
    words = shape.split()
    scale = float(units)
    if words[0] == "wire":
        ends = []
        for end in words[-2:]:
            x, y, _ = end.split(",")
            ends.append(f"( {int(x) / scale:g} {int(y) / scale:g} )")
        return f"{words[1]} wire {words[3]} width {int(words[2]) / scale:g} {ends[0]} {ends[1]}"
    if words[0] == "via":
        return f"via {words[2].split(':')[0]} at ( {int(words[6]) / scale:g} {int(words[7]) / scale:g} )"
    return shape


def compare_layer_exact(checker, title, shapes_here, shapes_reference, units):
    here, reference = Counter(shapes_here), Counter(shapes_reference)
    only_here = list((here - reference).elements())
    only_reference = list((reference - here).elements())
    if not only_here and not only_reference:
        checker.check(title, True, f"{len(shapes_here)} shapes")
        return
    differing = len(only_here) + len(only_reference)
    detail = (f"{counted(differing, 'shape')} {'differs' if differing == 1 else 'differ'} "
              f"({len(only_reference)} only in the reference, {len(only_here)} only here) "
              f"of {len(shapes_reference)} in the reference")
    if only_reference:
        detail += "; reference: " + ", ".join(describe(s, units) for s in sorted(only_reference)[:EXAMPLES])
    if only_here:
        detail += "; here: " + ", ".join(describe(s, units) for s in sorted(only_here)[:EXAMPLES])
    checker.check(title, False, detail)


def compare_layer_digest(checker, title, shapes_here, digest_here, digest_reference, die, units):
    if digest_here["hash"] == digest_reference["hash"] and digest_here["count"] == digest_reference["count"]:
        checker.check(title, True, f"{digest_here['count']} shapes")
        return

    # The buckets give lower bounds: a shape moved within its own bucket
    # counts as one missing and one extra, and several as that alone.
    missing = extra = 0
    found = []
    by_bucket = defaultdict(list)
    for shape in shapes_here:
        value = shape_hash(shape)
        by_bucket[(value >> 32) % BUCKETS].append((value & 0xFFFFFFFF, shape))
    for index, (mine, theirs) in enumerate(zip(digest_here["buckets"], digest_reference["buckets"])):
        if mine == theirs:
            continue
        difference = mine[0] - theirs[0]
        if difference > 0:
            extra += difference
        elif difference < 0:
            missing -= difference
        else:
            missing += 1
            extra += 1

        # One extra shape alone in its bucket shows itself by the sums.
        if difference == 1:
            target = (mine[1] - theirs[1]) & 0xFFFFFFFF
            found += [shape for low, shape in by_bucket[index] if low == target][:1]
    if missing == 0 and extra == 0:
        missing = extra = 1
    x0, y0, x1, y1 = die_box(die)
    detail = (f"at least {counted(missing, 'shape')} missing and {extra} extra; "
              f"{digest_here['count']} here, {digest_reference['count']} in the digest; centres in "
              f"x {band_ranges(digest_here['x_bands'], digest_reference['x_bands'], x0, x1, units)} um, "
              f"y {band_ranges(digest_here['y_bands'], digest_reference['y_bands'], y0, y1, units)} um")
    if found:
        detail += "; extra: " + ", ".join(describe(s, units) for s in found[:EXAMPLES])
    checker.check(title, False, detail)


def compare_supplies(checker, layout, here, reference, reference_layout):
    units = int(here["units"])
    for name in sorted(set(here["supplies"]) | set(reference["supplies"])):
        if name not in here["supplies"]:
            checker.check(f"supply {name}", False, "no such special net here")
            continue
        if name not in reference["supplies"]:
            checker.check(f"supply {name}", False, "a special net that the reference lacks")
            continue
        net_here, net_reference = here["supplies"][name], reference["supplies"][name]
        if net_here["use"] != net_reference["use"]:
            checker.check(f"supply {name} use", False,
                          f"{net_here['use']} here, {net_reference['use']} in the reference")
        empty = layer_digest([], here["die"])
        for layer in sorted(set(net_here["layers"]) | set(net_reference["layers"]), key=layer_key):
            title = f"supply {name} {layer}"
            shapes_here = layout.supplies[name]["shapes"].get(layer, [])
            if reference_layout is not None:
                compare_layer_exact(checker, title, shapes_here,
                                    reference_layout.supplies[name]["shapes"].get(layer, []), units)
            else:
                compare_layer_digest(checker, title, shapes_here, net_here["layers"].get(layer, empty),
                                     net_reference["layers"].get(layer, empty), here["die"], units)


def layer_key(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1)) if match else (99, layer)


def compare(layout, here, reference, reference_layout):
    checker = Checker()
    same_units = here["units"] == reference["units"]
    checker.check("units", same_units, f"{here['units']} per um" if same_units
                  else f"{here['units']} per um here, {reference['units']} in the reference")
    if not same_units:
        return checker
    compare_outline(checker, here, reference)
    compare_pins(checker, here["pins"], reference["pins"])
    compare_macros(checker, here["macros"], reference["macros"])
    compare_supplies(checker, layout, here, reference, reference_layout)
    return checker


def read_layout(path, library):
    layout = Layout(path, library)
    if layout.unknown_masters:
        raise Unreadable(f"{path}: masters in no LEF given, so a macro could be missed: "
                         f"{listed(layout.unknown_masters)}")
    return layout


def main():
    parser = argparse.ArgumentParser(
        description="Compares a DEF's supply shapes, outline, pins and macro places with a reference.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="the technology LEF and every cell and macro LEF that the DEF uses")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--reference-def")
    reference.add_argument("--reference-digest")
    reference.add_argument("--write-digest", metavar="FILE")
    parser.add_argument("--source", help="how the digest's first line names the DEF (default: its path)")
    args = parser.parse_args()

    try:
        library = Library()
        for path in args.lef:
            library.read(path)
        layout = read_layout(args.def_file, library)
        here = summarise(layout)
        if args.write_digest:
            source = args.source or args.def_file
            sha = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:16]
            write_digest(here, args.write_digest, f"{source} (sha256 {sha})")
            shapes = sum(d["count"] for net in here["supplies"].values() for d in net["layers"].values())
            print(f"check_supply: wrote {args.write_digest}: {len(here['pins'])} pins, {len(here['macros'])} macros, "
                  f"{len(here['supplies'])} supply nets with {shapes} shapes")
            return 0
        if args.reference_def:
            reference_layout = read_layout(args.reference_def, library)
            reference_summary = summarise(reference_layout)
        else:
            reference_layout = None
            reference_summary = read_digest(args.reference_digest)
    except (Unreadable, OSError) as error:
        print(f"FAIL check_supply cannot run: {error}")
        return 2

    print(f"check_supply: {args.def_file} against {args.reference_def or args.reference_digest}")
    checker = compare(layout, here, reference_summary, reference_layout)
    print(f"check_supply: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
