#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import defaultdict
from pathlib import Path

# Pin statements that carry no shape or identity of the pin
PIN_EXTRAS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
              "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
              "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "TAPERRULE",
              "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY", "SHAPE"}


class Unreadable(Exception):
    pass


def short_hash(text):
    return hashlib.sha256(text.encode()).hexdigest()[:12]


# LEF
# Coordinates are kept in database units, so that 183.6 and 183.600 agree.
def database_units(words, units):
    return [str(round(float(word) * units)) for word in words]


def read_lef(path, wanted):
    units = 1000
    macros = {}
    macro = None
    pin = None
    port = False
    layer = None
    properties = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = [word for word in line.replace(";", " ;").split() if word != ";"]
        if not words or words[0].startswith("#"):
            continue
        if properties or words == ["PROPERTYDEFINITIONS"]:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(float(words[2]))
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "-", "size": "-", "origin": "0 0", "foreign": "-",
                         "symmetry": "-", "pins": {}}
                macros[words[1]] = macro
            continue
        name = macro["name"]
        if pin is None:
            if words == ["END", name]:
                macro = None
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = " ".join(database_units([words[1], words[3]], units))
            elif words[0] == "ORIGIN":
                macro["origin"] = " ".join(database_units(words[1:3], units))
            elif words[0] == "FOREIGN":
                # The cell name is read against the macro's own, which may differ by release.
                foreign = "self" if words[1] == name else words[1]
                offset = database_units(words[2:4], units) if len(words) >= 4 else ["0", "0"]
                orient = words[4] if len(words) >= 5 else "N"
                macro["foreign"] = f"{foreign} {offset[0]} {offset[1]} {orient}"
            elif words[0] == "SYMMETRY":
                macro["symmetry"] = " ".join(sorted(words[1:]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "-", "use": "SIGNAL", "shapes": defaultdict(list)}
                macro["pins"][words[1]] = pin
                port = False
            elif words[0] == "OBS":
                pin = "OBS"
            continue
        if pin == "OBS":
            if words == ["END"]:
                pin = None
            continue
        if words == ["END", pin["name"]]:
            pin = None
        elif port:
            if words == ["END"]:
                port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
                values = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
                if words[0] == "RECT":
                    box = [float(value) for value in values[-4:]]
                    values = [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]
                if words[0] == "VIA":
                    pin["shapes"][values[-1]].append(f"via {' '.join(database_units(values[:2], units))}")
                elif layer is None:
                    raise Unreadable(f"line {number}: {words[0]} in pin {pin['name']} before any LAYER")
                else:
                    numbers = database_units(values, units) if words[0] == "RECT" else values
                    pin["shapes"][layer].append(f"{words[0].lower()} {' '.join(numbers)}")
            elif words[0] not in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
                raise Unreadable(f"line {number}: unread '{words[0]}' in a port of pin {pin['name']}")
        elif words[0] == "PORT":
            port = True
            layer = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] not in PIN_EXTRAS:
            raise Unreadable(f"line {number}: unread '{words[0]}' in pin {pin['name']}")
    if macro is not None:
        raise Unreadable(f"macro {macro['name']} is not closed")
    if wanted:
        if wanted not in macros:
            raise Unreadable(f"no macro {wanted}; the LEF has {' '.join(sorted(macros)) or 'none'}")
        return macros[wanted]
    if len(macros) != 1:
        raise Unreadable(f"{len(macros)} macros in the LEF; name one with --macro")
    return next(iter(macros.values()))


# DIGEST
OUTLINE = ("class", "size", "origin", "foreign", "symmetry")


def summarise(macro):
    pins = {}
    for name, pin in macro["pins"].items():
        layers = {}
        for layer, shapes in pin["shapes"].items():
            rects = [shape.split()[1:] for shape in shapes if shape.startswith("rect ")]
            box = "-"
            if rects:
                box = " ".join(str(f(int(r[i]) for r in rects)) for i, f in ((0, min), (1, min), (2, max), (3, max)))
            layers[layer] = {"count": len(shapes), "box": box, "hash": short_hash("\n".join(sorted(shapes)))}
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "layers": layers}
    return {"name": macro["name"], **{key: macro[key] for key in OUTLINE}, "pins": pins}


def write_digest(summary, path, source):
    lines = [f"# Made by scripts/check_lef_release.py --write-digest from {source}",
             f"macro {summary['name']}"]
    lines += [f"{key} {summary[key]}" for key in OUTLINE]
    for name in sorted(summary["pins"]):
        pin = summary["pins"][name]
        lines.append(f"pin {name} direction {pin['direction']} use {pin['use']}")
        for layer in sorted(pin["layers"]):
            shapes = pin["layers"][layer]
            lines.append(f"shapes {name} {layer} {shapes['count']} box {shapes['box']} hash {shapes['hash']}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_digest(path):
    summary = {"pins": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "macro":
                summary["name"] = words[1]
            elif words[0] in OUTLINE:
                summary[words[0]] = " ".join(words[1:])
            elif words[0] == "pin":
                summary["pins"][words[1]] = {"direction": words[3], "use": words[5], "layers": {}}
            elif words[0] == "shapes":
                box_end = words.index("hash")
                summary["pins"][words[1]]["layers"][words[2]] = {
                    "count": int(words[3]), "box": " ".join(words[5:box_end]), "hash": words[box_end + 1]}
            else:
                raise Unreadable(f"unknown entry {words[0]}")
        except (Unreadable, KeyError, IndexError, ValueError) as error:
            raise Unreadable(f"{path} line {number}: {error}")
    missing = [key for key in ("name",) + OUTLINE if key not in summary]
    if missing or not summary["pins"]:
        raise Unreadable(f"{path} has no {(missing or ['pin'])[0]} line")
    return summary


# COMPARISON
def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def compare(here, reference):
    passed = failed = 0

    def check(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    for key in OUTLINE:
        same = here[key] == reference[key]
        check(key, same, here[key] if same else f"{here[key]} here, {reference[key]} in the digest")

    pins_here, pins_reference = here["pins"], reference["pins"]
    missing = sorted(set(pins_reference) - set(pins_here))
    extra = sorted(set(pins_here) - set(pins_reference))
    check("pin names", not missing and not extra,
          f"{len(pins_here)} pins" if not missing and not extra
          else f"missing {' '.join(missing[:8]) or 'none'}; extra {' '.join(extra[:8]) or 'none'}")

    changed = []
    for name in sorted(set(pins_here) & set(pins_reference)):
        mine, theirs = pins_here[name], pins_reference[name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                changed.append(f"{name} {key} {mine[key]} here, {theirs[key]} in the digest")
        for layer in sorted(set(mine["layers"]) | set(theirs["layers"])):
            a, b = mine["layers"].get(layer), theirs["layers"].get(layer)
            if a is None:
                changed.append(f"{name} has shapes on {layer} only in the digest")
            elif b is None:
                changed.append(f"{name} has shapes on {layer} only here")
            elif a != b:
                changed.append(f"{name} {layer}: {counted(a['count'], 'shape')} in ( {a['box']} ) here, "
                               f"{b['count']} in ( {b['box']} ) in the digest")
    check("pin directions, uses and shapes", not changed,
          f"{len(pins_here)} pins the same" if not changed
          else f"{counted(len(changed), 'difference')}: " + "; ".join(changed[:6]))
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Holds an abstract's outline and pins to a released one.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", help="the macro to read, where the LEF holds several")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--digest", help="the released abstract's digest")
    target.add_argument("--write-digest", metavar="FILE")
    parser.add_argument("--source", help="how the digest's first line names the LEF (default: its path)")
    args = parser.parse_args()

    try:
        here = summarise(read_lef(args.lef, args.macro))
        if args.write_digest:
            sha = hashlib.sha256(Path(args.lef).read_bytes()).hexdigest()[:16]
            write_digest(here, args.write_digest, f"{args.source or args.lef} (sha256 {sha})")
            print(f"check_lef_release: wrote {args.write_digest}: macro {here['name']}, {len(here['pins'])} pins")
            return 0
        reference = read_digest(args.digest)
    except (Unreadable, OSError) as error:
        print(f"FAIL check_lef_release cannot run: {error}")
        return 2

    print(f"check_lef_release: macro {here['name']} in {args.lef}, {reference['name']} in {args.digest}")
    passed, failed = compare(here, reference)
    print(f"check_lef_release: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
