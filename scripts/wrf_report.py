#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import sys

GROUPS = [("classifier", "Classifier"), ("lane0", "Lane 0 taps"), ("lane1", "Lane 1 taps")]
PORT_BITS = 10
ESTIMATE = " (estimate)"


def fail(message):
    print(f"wrf_report: {message}", file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title):
    return f"{title}\n{'~' * len(title)}"


def slack(value):
    return f"{value:+,.1f} ps"


def count(value):
    return f"{value:,}"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def load(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("database", "spef", "period", "cells", "clock_gates", "registers", "mux_types",
                "ports", "setup", "hold"):
        if key not in figures:
            fail(f"{path} has no {key}")
    for corner in ("setup", "hold"):
        for group, _ in GROUPS:
            slacks = figures[corner]["groups"].get(group, {}).get("slacks", [])
            if not slacks:
                fail(f"{path} has no {corner} slack for {group}")
    if figures["cells"]["flop"][0] + figures["cells"]["mux"][0] == 0:
        fail(f"{path} counts no cell of the register file")
    return figures


# ESTIMATES
# A read path that passes a memory rests on its typical-only timing view.
def marked(corner, group):
    return ESTIMATE if corner["groups"][group]["macro_paths"] > 0 else ""


def inputs_part(figures):
    rows = [("database", f"``{figures['database']}``", digest(figures["database"])[:12])]
    for corner in ("ss", "ff"):
        path = figures["spef"][corner]
        rows.append((f"parasitics, {corner.upper()}", f"``{path}``", digest(path)[:12]))
    text = [table(("Input", "File", "SHA-256"), rows)]
    if rows[1][2] == rows[2][2]:
        text.append("The SS and FF parasitics are the same extraction (one RC corner), so the "
                    "FF figures differ from the SS ones by the cell libraries alone.")
    return "\n\n".join(text)


def ports_part(figures):
    rows = []
    total_bits = total_ends = 0
    for group, title in GROUPS:
        entry = figures["ports"][group]
        bits = entry["port_bits"]
        if bits == 0:
            fail(f"no read port bit drives {group}")
        ports = f"{bits // PORT_BITS}" if bits % PORT_BITS == 0 else f"{bits / PORT_BITS:.1f}"
        registers = ", ".join(f"``{name}``" for name in entry["registers"])
        rows.append((title, ports, count(bits), count(entry["shared_bits"]), count(entry["endpoints"]),
                     registers))
        total_bits += bits
        total_ends += entry["endpoints"]
    rows.append(("All", f"{total_bits / PORT_BITS:g}", count(total_bits), "", count(total_ends), ""))
    return table(("Port group", "Ports", "Read bits", "Shared bits", "Endpoints", "Registered in"), rows)


def area_part(figures):
    cells = figures["cells"]
    rows = [
        ("Flops", count(cells["flop"][0]), f"{cells['flop'][1]:,.1f}"),
        ("Read muxes", count(cells["mux"][0]), f"{cells['mux'][1]:,.1f}"),
        (f"Rest, with {figures['clock_gates']} clock gates", count(cells["rest"][0]),
         f"{cells['rest'][1]:,.1f}"),
    ]
    total_cells = sum(cells[kind][0] for kind in ("flop", "mux", "rest"))
    total_area = sum(cells[kind][1] for kind in ("flop", "mux", "rest"))
    rows.append(("All under ``u_wrf/``", count(total_cells), f"{total_area:,.1f}"))
    rows.append(("Repair cells on read paths, named outside ``u_wrf/``", count(cells["outside"][0]),
                 f"{cells['outside'][1]:,.1f}"))
    return table(("Cells", "Count", "Area (um2)"), rows)


def types_part(figures):
    merged = {}
    for master, number, area in figures["mux_types"]:
        base, _, flavour = master.rpartition("_ASAP7_75t_")
        if not base:
            base, flavour = master, ""
        entry = merged.setdefault(base, {"count": 0, "area": 0.0, "flavours": {}})
        entry["count"] += number
        entry["area"] += number * area
        entry["flavours"][flavour] = entry["flavours"].get(flavour, 0) + number
    if not merged:
        fail("no read mux cell under u_wrf/")
    rows = []
    for base, entry in sorted(merged.items(), key=lambda item: (-item[1]["count"], item[0])):
        flavours = ", ".join(f"{flavour}VT {number}" if flavour else str(number)
                             for flavour, number in sorted(entry["flavours"].items(),
                                                           key=lambda item: -item[1]))
        rows.append((base, count(entry["count"]), f"{entry['area']:,.1f}", flavours))
    return table(("Cell", "Count", "Area (um2)", "By threshold"), rows)


def spread_part(corner):
    rows = []
    for group, title in GROUPS:
        entry = corner["groups"][group]
        values = [float(value) for value in entry["slacks"]]
        mark = marked(corner, group)
        by_start = entry["worst_by_start"]
        starts = []
        for start in ("select", "slot"):
            value = by_start.get(start)
            starts.append("none" if value is None else slack(value) + mark)
        rows.append((title, count(len(values)), *starts,
                     slack(percentile(values, 0.1)) + mark, slack(percentile(values, 0.5)) + mark,
                     slack(max(values)) + mark))
    return table(("Port group", "Paths", "Worst from selects", "Worst from slots",
                  "10th percentile", "Median", "Best"), rows)


def histogram_part(corner):
    values = {group: [float(value) for value in corner["groups"][group]["slacks"]] for group, _ in GROUPS}
    every = [value for group in values.values() for value in group]
    low, high = min(every), max(every)
    width = next((step for step in (5, 10, 20, 25, 50, 100, 200) if (high - low) / step <= 12), 500)
    start = math.floor(low / width) * width
    rows = []
    edge = start
    while edge <= high:
        cells = [f"{edge:+,.0f} to {edge + width:+,.0f} ps"]
        for group, _ in GROUPS:
            cells.append(count(sum(1 for value in values[group] if edge <= value < edge + width)))
        rows.append(cells)
        edge += width
    return table(("Slack", *(title for _, title in GROUPS)), rows)


def path_part(corner, label):
    worst = corner["worst"]
    mark = ESTIMATE if worst["macros"] else ""
    stages = worst["stages"]
    if not stages:
        fail(f"the worst {label} path has no stages")
    start_inst = stages[0][0].rsplit("/", 1)[0]
    rows = [(f"``{start_inst}/CLK``", "clock", "", f"{worst['launch']:,.1f}")]
    previous = worst["launch"]
    for index, (pin, cell, arrival) in enumerate(stages):
        inst = pin.rsplit("/", 1)[0]
        following = stages[index + 1][0].rsplit("/", 1)[0] if index + 1 < len(stages) else None
        if following == inst:
            continue
        rows.append((f"``{pin}``", cell, f"{arrival - previous:,.1f}", f"{arrival:,.1f}"))
        previous = arrival
    text = [table(("Pin", "Cell", "Delay (ps)", "Arrival (ps)"), rows)]
    text.append(f"Data required at {worst['required']:,.1f} ps, slack {slack(worst['slack'])}{mark}. "
                f"Each delay runs from the row above and includes the wire into the cell.")
    return "\n\n".join(text)


def substitutions(figures, run):
    definitions = {"wrf_run": f"``{run}``"}
    for corner, key in (("setup", "wrf_setup"), ("hold", "wrf_hold")):
        data = figures[corner]
        worst = data["worst"]
        definitions[f"{key}_worst"] = slack(worst["slack"]) + (ESTIMATE if worst["macros"] else "")
        definitions[f"{key}_start"] = f"``{worst['start']}``"
        definitions[f"{key}_end"] = f"``{worst['end']}``"
        kinds = {"slot": "a slot register", "select": "a select register"}
        if worst.get("start_kind") not in kinds:
            fail(f"the worst {corner} path starts at neither a slot nor a select register")
        definitions[f"{key}_kind"] = kinds[worst["start_kind"]]
    macro_paths = sum(figures[corner]["groups"][group]["macro_paths"]
                      for corner in ("setup", "hold") for group, _ in GROUPS)
    if macro_paths:
        definitions["wrf_sram"] = (f"{macro_paths} read paths pass an SRAM macro, so their figures "
                                   f"are marked as estimates")
    else:
        definitions["wrf_sram"] = "no read path passes an SRAM macro, so no figure here is an estimate"
    bits = sum(figures["ports"][group]["port_bits"] for group, _ in GROUPS)
    definitions["wrf_ports"] = f"{bits / PORT_BITS:g}"
    definitions["wrf_cells_per_bit"] = f"{figures['cells']['mux'][0] / bits:.1f}"
    definitions["wrf_period"] = f"{figures['period']:,.0f} ps"
    return "\n".join(f".. |{name}| replace:: {value}" for name, value in sorted(definitions.items()))


def render(figures, run):
    setup, hold = figures["setup"], figures["hold"]
    parts = [
        f".. Generated by make wrf-report (scripts/check_wrf.tcl and scripts/wrf_report.py)\n"
        f"   for run {run}. Do not edit: run the target again on the run's layout.",
        substitutions(figures, run),
        f"Figures of run ``{run}``, generated by ``make wrf-report`` from its final database and "
        f"sign-off parasitics.",
        inputs_part(figures),
        section("Port count"),
        ports_part(figures),
        section("Area"),
        area_part(figures),
        "Read mux cells under ``u_wrf/`` by type:",
        types_part(figures),
        section("Setup at SS"),
        spread_part(setup),
        "Number of read paths by setup slack:",
        histogram_part(setup),
        f"Worst read path at SS, from ``{setup['worst']['start']}`` to ``{setup['worst']['end']}``:",
        path_part(setup, "setup"),
        section("Hold at FF"),
        spread_part(hold),
        "Number of read paths by hold slack:",
        histogram_part(hold),
        f"Worst read path at FF for hold, from ``{hold['worst']['start']}`` to ``{hold['worst']['end']}``:",
        path_part(hold, "hold"),
    ]
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the register-file figures as an rst include.")
    parser.add_argument("--figures", required=True, help="figures of check_wrf.tcl (JSON)")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--out", required=True, help="rst file to write")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2, help="tap lanes of the level")
    arguments = parser.parse_args()
    # With one lane there is no lane 1 to read for
    if arguments.lanes == 1:
        GROUPS.remove(("lane1", "Lane 1 taps"))
    if not arguments.run.strip():
        fail("the run has no name")
    figures = load(arguments.figures)
    text = render(figures, arguments.run)
    temporary = arguments.out + ".new"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.out)
    print(f"wrf_report: {arguments.out} written for run {arguments.run}")


if __name__ == "__main__":
    main()
