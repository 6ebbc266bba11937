#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|\S")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")


def bare(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
# A flat gate netlist: port and wire declarations, cell instances with named
# pins, and nothing else. Any other statement stops the check.
class Netlist:
    def __init__(self, path, design, pin_widths):
        self.ports = {}
        self.vectors = {}
        self.nets = set()
        self.pins = defaultdict(set)            # net -> {(instance, pin)}
        self.constants = []
        self.instances = {}
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S))
        self.tokens = tokens
        self.at = 0
        self.pin_widths = pin_widths
        self.parse(design)

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def parse(self, design):
        while self.peek() is not None and not (self.peek() == "module" and self.tokens[self.at + 1] == design):
            self.at += 1
        if self.peek() is None:
            raise ValueError(f"no module {design}")
        self.take("module")
        self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word in ("assign", "reg", "tri", "supply0", "supply1", "defparam") or not TOKEN.fullmatch(word) \
                    or self.peek() in (None, "=", ";"):
                raise ValueError(f"statement '{word}' is not read")
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        names = [bare(self.take())]
        while self.peek() == ",":
            self.take(",")
            names.append(bare(self.take()))
        self.take(";")
        for name in names:
            members = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if bits is not None:
                self.vectors[name] = members
            self.nets.update(members)
            if kind != "wire":
                for member in members:
                    self.ports[member] = kind

    def signal(self):
        token = self.take()
        if CONSTANT.match(token):
            return [("constant", token)]
        name = bare(token)
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        return list(self.vectors.get(name, [name]))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            items = self.signal()
            while self.peek() == ",":
                self.take(",")
                items += self.signal()
            self.take("}")
            return items
        if self.peek() == ")":
            return []
        return self.signal()

    def instance(self, cell):
        name = bare(self.take())
        self.instances[name] = cell
        self.take("(")
        while self.peek() == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            items = self.expression()
            self.take(")")
            if len(items) > 1 or (items and self.pin_widths.get((cell, pin))):
                width = self.pin_widths.get((cell, pin))
                if width != len(items):
                    raise ValueError(f"{name}.{pin} joins {len(items)} bits to a pin of {width}")
                members = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
            else:
                members = [pin]
            for member, item in zip(members, items):
                if isinstance(item, tuple):
                    self.constants.append(f"{name}/{member} = {item[1]}")
                elif item not in self.nets:
                    raise ValueError(f"{name}.{pin} names {item}, which is not declared")
                else:
                    self.pins[item].add((name, member))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")


# LEF
# Pin directions and bus widths of the cells and macros.
def read_lefs(paths):
    directions = {}
    widths = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
                directions[(macro, pin)] = "INPUT"
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match:
                    key = (macro, match.group(1))
                    widths[key] = max(widths.get(key, 0), int(match.group(2)) + 1)
            elif macro and pin and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, widths


# SPEF
def read_spef(path):
    name_map = {}
    nets = {}
    divider = "/"
    delimiter = ":"
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = name_map.get(words[1], words[1]).replace("\\", "")
                if name in nets:
                    raise ValueError(f"two *D_NET for {name}")
                net = nets[name] = set()
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*INDUC")):
                section = "values"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                name_map[words[0]] = words[1]
            elif section == "conn" and line.startswith(("*I", "*P")):
                words = line.split()
                if words[0] == "*P":
                    net.add(("port", name_map.get(words[1], words[1]).replace("\\", "")))
                else:
                    instance, _, pin = words[1].rpartition(delimiter)
                    net.add((name_map.get(instance, instance).replace("\\", ""), pin.replace("\\", "")))
    if divider != "/":
        raise ValueError(f"divider {divider} is not read")
    return nets


# DEF
# Nets of the final layout that carry wires.
def read_wired(path):
    wired = set()
    text = Path(path).read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"no NETS in {path}")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement):
            wired.add(words[1].replace("\\", ""))
    return wired


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off parasitics to every net of the hand-off netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--design", default="rmsc")
    args = parser.parse_args()

    directions, widths = read_lefs(args.lef)
    try:
        netlist = Netlist(args.netlist, args.design, widths)
        spef = read_spef(args.spef)
        wired = read_wired(args.def_file)
    except (ValueError, IndexError) as error:
        print(f"FAIL inputs read: {error}")
        return 1

    # Each net's pins in the netlist, ports included.
    members = {net: set(netlist.pins[net]) | ({("port", net)} if net in netlist.ports else set())
               for net in netlist.nets}
    unknown = sorted({cell for cell in netlist.instances.values()} - {macro for macro, _ in directions})

    # A net with one cell output on it and no load, port or wire is left
    # dangling by the layout; the extractor writes no *D_NET for it.
    excluded = {}
    missing = []
    for net in sorted(netlist.nets - set(spef)):
        pins = members[net]
        if len(pins) == 1:
            instance, pin = next(iter(pins))
            cell = netlist.instances.get(instance)
            if instance != "port" and directions.get((cell, pin)) == "OUTPUT" and net not in wired:
                excluded[net] = f"only {cell} {instance}/{pin} drives it, no load and no wire"
                continue
        missing.append(net)
    extra = sorted(set(spef) - netlist.nets)
    mismatched = []
    for net, pins in spef.items():
        if net in members and pins != members[net]:
            lacking = sorted(members[net] - pins)
            added = sorted(pins - members[net])
            mismatched.append(f"{net}: SPEF lacks {lacking[:3]}, adds {added[:3]}")

    with open(args.report, "w") as report:
        report.write(f"nets {len(netlist.nets)}, *D_NET {len(spef)}, excluded {len(excluded)}, "
                     f"constant connections {len(netlist.constants)}\n")
        for net, reason in excluded.items():
            report.write(f"EXCLUDED {net}: {reason}\n")
        for constant in netlist.constants:
            report.write(f"CONSTANT {constant}: a literal value, no net\n")
        for net in missing:
            report.write(f"MISSING {net}: pins {sorted(members[net])}\n")
        for net in extra:
            report.write(f"EXTRA {net}\n")
        for line in mismatched:
            report.write(f"PINS {line}\n")

    failed = 0
    for name, ok, detail in [
        ("cells and macros of the netlist in the LEFs", not unknown, " ".join(unknown[:5])),
        ("every net of the netlist has a *D_NET", not missing,
         f"{len(netlist.nets)} nets, {len(excluded)} dangling outputs excluded"
         + (f"; {len(missing)} missing: {' '.join(missing[:5])}" if missing else "")),
        ("every *D_NET is a net of the netlist", not extra, " ".join(extra[:5])),
        ("the pins of every *D_NET as in the netlist", not mismatched, "; ".join(mismatched[:3])),
    ]:
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        failed += not ok
    print(f"check_spef: {4 - failed} passed, {failed} failed, see {args.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
