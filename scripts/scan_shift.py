#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

WINDOW = 64                          # compared cycles behind the longest expected chain
MARGIN = 64                          # extra cycles, so that a chain somewhat too long is still measured
PERIOD_NS = 10
STATE_DELAY_NS = 0.1
CLOCKS = ("clk", "aclk")
# The resets stay released. The clock-gate wrapper ORs the reset into the
# enable, so an asserted reset would open a gate whose scan enable is lost.
RESETS = ("rst_n", "aresetn")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
SIM_TIMEOUT_S = 1800

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
RESULT = re.compile(r"^SCAN chain (\d+) length (-?\d+) expected (-?\d+) inverted (\d) unknown (\d+) result (\w+)")


# NETLIST
def read_netlist(path, top):
    text = path.read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"scan_shift: no module {top} in {path}")

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master in instance.findall(text):
        if master not in KEYWORDS and master not in defined:
            masters[master] += 1
    return ports, masters


# A spare flop waits with its clock on a tie cell and belongs to no chain
# until a change in metal stitches it in.
def tied_spare_flops(text, flop_masters):
    tied = set(re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s*\(\s*\.[LH]\((\S+?)\)\s*\)\s*;", text, re.M))
    count = 0
    for master, clock in re.findall(r"^\s*(\w+)\s+spare_\d+_\d+\s*\(\s*\.CLK\((\S+?)\)", text, re.M):
        if master in flop_masters and clock in tied:
            count += 1
    return count


def read_chain_report(path):
    expected = {}
    line_format = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+flops\s+(\d+)")
    for line in path.read_text().splitlines():
        match = line_format.match(line)
        if match:
            if match.group(2) != match.group(3):
                raise SystemExit(f"scan_shift: {path} pairs scan_in[{match.group(2)}] with scan_out[{match.group(3)}]")
            expected[int(match.group(2))] = int(match.group(4))
    if not expected:
        raise SystemExit(f"scan_shift: no chain lines in {path}")
    return expected


# LIBERTY
def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as channel:
            return channel.read()
    return Path(path).read_text()


def group_end(text, start):
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1)
            while text[position - 1] == "\\":
                position = text.index('"', position + 1)
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return position - 1


ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)
GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
COMPLEX = re.compile(r"\s*(\w+)\s*\([^)]*\)\s*;")


def parse_group(body):
    attributes = {}
    groups = []
    position = 0
    while position < len(body):
        match = ATTRIBUTE.match(body, position)
        if match:
            attributes[match.group(1)] = match.group(2).strip('"')
            position = match.end()
            continue
        match = GROUP.match(body, position)
        if match:
            end = group_end(body, match.end())
            groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end]))
            position = end + 1
            continue
        match = COMPLEX.match(body, position)
        position = match.end() if match else position + 1
    return attributes, groups


def liberty_cells(path, names):
    text = read_text(path)
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
        if match:
            cells[name] = parse_group(text[match.end():group_end(text, match.end())])
    return cells


# Liberty precedence: inversion, then XOR, then AND (also by juxtaposition), then OR.
def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand_starts(token):
        return token is not None and (token in "(!01" or re.match(r"[A-Za-z_]", token))

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"~{parse_unary()}"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
            return f"({value})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if token and re.match(r"[A-Za-z_]\w*$", token):
            return token
        raise ValueError(text)

    result = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return result


# CELL MODELS
# The kit's sequential models switch in zero time, and the kit has none for
# the LVT and SLVT flops. A flop behind a deeper clock tree or a clock gate
# could then take its neighbour's new value in the same time step, so every
# state element is modelled from its Liberty function with a small
# clock-to-output delay. The kit's RVT models serve the combinational cells.
PRIMITIVES = """\
primitive scan_model_flop (q, clock, d);
  output q;
  reg q;
  input clock, d;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : -;
    (0x) 1 : 1 : -;
    (x1) 0 : 0 : -;
    (x1) 1 : 1 : -;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
     ?   * : ? : -;
  endtable
endprimitive

primitive scan_model_latch (q, enable, d);
  output q;
  reg q;
  input enable, d;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : -;
    x 1 : 1 : -;
  endtable
endprimitive
"""


def sequential_model(name, cell):
    attributes, groups = cell
    pins = {args: parse_group(body)[0] for kind, args, body in groups if kind == "pin"}
    outputs = [pin for pin, values in pins.items() if values.get("direction") == "output"]
    inputs = [pin for pin, values in pins.items() if values.get("direction") == "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]

    def pin_with(flag):
        found = [pin for pin, values in pins.items() if values.get(flag) == "true"]
        if len(found) != 1:
            raise SystemExit(f"scan_shift: {name} has no single {flag}")
        return found[0]

    for kind, args, body in groups:
        if kind in ("ff", "latch"):
            state, complement = [word.strip() for word in args.split(",")]
            values = parse_group(body)[0]
            if "clear" in values or "preset" in values:
                raise SystemExit(f"scan_shift: {name} has an asynchronous clear or preset, which is not modelled")
            if kind == "ff":
                primitive, control, data = "scan_model_flop", values["clocked_on"], values["next_state"]
            else:
                primitive, control, data = "scan_model_latch", values["enable"], values["data_in"]
        elif kind == "statetable":
            # A clock gate's state table is read from its gating kind. Its
            # latch is transparent while the clock is low.
            gating = attributes.get("clock_gating_integrated_cell", "")
            if gating not in ("latch_posedge", "latch_posedge_precontrol"):
                raise SystemExit(f"scan_shift: {name} has a state table of kind '{gating}', which is not modelled")
            state = [pin for pin, values in pins.items() if values.get("direction") == "internal"][0]
            complement = None
            primitive, control = "scan_model_latch", "!" + pin_with("clock_gate_clock_pin")
            data = pin_with("clock_gate_enable_pin")
            if gating.endswith("precontrol"):
                data += " + " + pin_with("clock_gate_test_pin")
        else:
            continue
        lines.append(f"  wire {state}, control_{state}, data_{state};")
        lines.append(f"  assign control_{state} = {verilog_expression(control)};")
        lines.append(f"  assign data_{state} = {verilog_expression(data)};")
        lines.append(f"  {primitive} #{STATE_DELAY_NS} state_{state} ({state}, control_{state}, data_{state});")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if not function:
            raise SystemExit(f"scan_shift: output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def kit_modules(paths):
    modules = {}
    header = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
    for path in paths:
        for name, _, body in header.findall(path.read_text()):
            directions = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                directions += [(direction, pin.strip()) for pin in names.split(",")]
            modules[name] = directions
    return modules


def wrapper_model(name, target, directions):
    pins = [pin for _, pin in directions]
    lines = [f"module {name} ({', '.join(pins)});" if pins else f"module {name};"]
    lines += [f"  {direction} {pin};" for direction, pin in directions]
    if pins:
        lines.append(f"  {target} u_cell ({', '.join(f'.{pin}({pin})' for pin in pins)});")
    lines.append("endmodule")
    return "\n".join(lines)


# The macros are empty shells whose outputs stay unknown. Shifting must not
# depend on them, and their models check the functional protocol, which the
# random state of a shift breaks.
def macro_stub(name, header):
    ports = re.findall(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header)
    if not ports:
        raise SystemExit(f"scan_shift: no ANSI port list in the model of {name}")
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
        if direction == "output":
            lines.append(f"  assign {port} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(masters, platform, macro_models, path):
    stdcell_dir = platform / "verilog" / "stdcell"
    kit_files = sorted(file for file in stdcell_dir.glob("asap7sc7p5t_*_RVT_*.v") if "_SEQ_" not in file.name)
    if not kit_files:
        raise SystemExit(f"scan_shift: no RVT cell models in {stdcell_dir}")
    kit = kit_modules(kit_files)

    stubs = {}
    for model in macro_models:
        for name, header in re.findall(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", model.read_text(), re.M | re.S):
            stubs[name] = macro_stub(name, header)

    by_flavour = {}
    stubs_used = []
    for master in masters:
        match = CELL_NAME.match(master)
        if match:
            by_flavour.setdefault(match.group(2), []).append(master)
        elif master in stubs:
            stubs_used.append(stubs[master])
        else:
            raise SystemExit(f"scan_shift: {master} is neither a kit cell nor a macro with a model")

    liberty_dir = platform / "lib" / "NLDM"
    models = [PRIMITIVES] + stubs_used
    flops = set()
    for flavour, names in sorted(by_flavour.items()):
        libraries = sorted(liberty_dir.glob(f"asap7sc7p5t_SEQ_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
        if not libraries:
            raise SystemExit(f"scan_shift: no {FLAVOURS[flavour]} sequential Liberty in {liberty_dir}")
        cells = liberty_cells(libraries[0], names)
        for name in sorted(names):
            base = CELL_NAME.match(name).group(1)
            kinds = {kind for kind, _, _ in cells[name][1]} if name in cells else set()
            if kinds & {"ff", "latch", "statetable"}:
                models.append(sequential_model(name, cells[name]))
                if "ff" in kinds:
                    flops.add(name)
            elif PHYSICAL.match(base):
                models.append(f"module {name};\nendmodule")
            elif f"{base}_ASAP7_75t_R" not in kit:
                raise SystemExit(f"scan_shift: {name} has no RVT model in {stdcell_dir}")
            elif flavour != "R":
                models.append(wrapper_model(name, f"{base}_ASAP7_75t_R", kit[f"{base}_ASAP7_75t_R"]))

    path.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")
    return kit_files, flops


# TESTBENCH
TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int WINDOW = {window};

  int expected [CHAINS] = '{{{expected}}};
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift at the same period, rising together
  always #{half_period} begin
    clk = ~clk;
    aclk = ~aclk;
  end

  {top} dut (
{connections}
  );

  // SHIFT
  // The pattern is sampled and changed at the falling edge, half a period
  // away from the capturing edge.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  longint unsigned state = 64'h{seed:016x};

  initial begin
    int failures;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      scan_in = state[CHAINS-1:0];
      sent[cycle] = scan_in;
    end

    // CHECK
    // The length is the one delay at which the output follows the input,
    // with or without inversion, over every cycle from the delay to the end.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      int unknown;
      bit stuck;
      string result;
      length = -1;
      inverted = 0;
      for (int delay = 0; delay <= CYCLES - WINDOW && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit agrees;
          agrees = 1'b1;
          for (int cycle = delay; cycle < CYCLES && agrees; cycle++) begin
            agrees = seen[cycle][chain] === (sent[cycle - delay][chain] ^ polarity[0]);
          end
          if (agrees) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      unknown = 0;
      stuck = 1'b1;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) unknown++;
        if (seen[cycle][chain] !== seen[CYCLES - 1][chain]) stuck = 1'b0;
      end
      if (length >= 0) begin
        result = (expected[chain] < 0 || length == expected[chain]) ? "pass" : "length";
      end else if (unknown > 0) begin
        result = "unknown";
      end else if (stuck) begin
        result = "stuck";
      end else begin
        result = "scrambled";
      end
      if (result != "pass") failures++;
      $display("SCAN chain %0d length %0d expected %0d inverted %0d unknown %0d result %s",
               chain, length, expected[chain], inverted, unknown, result);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
"""


def write_testbench(ports, top, chains, cycles, expected, seed, path):
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCKS or name in SCAN_PORTS:
            value = name
        elif name in RESETS:
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    path.write_text(TESTBENCH.format(
        chains=chains, cycles=cycles, window=WINDOW, top=top, seed=seed, half_period=PERIOD_NS // 2,
        expected=", ".join(str(expected.get(chain, -1)) for chain in range(chains)),
        connections=",\n".join(connections)))


# RUN
def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, help="chain report of the layout, for the expected lengths")
    parser.add_argument("--top", default="rmsc")
    parser.add_argument("--work", type=Path, default=root / "build" / "scan" / "run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM"),
                        help="command that runs a file list and a top (default: $SCAN_SIM)")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR")
                                     or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    parser.add_argument("--design", type=Path, help="the level's design file, whose memories' models give the stubs")
    parser.add_argument("--macro-model", type=Path, action="append",
                        help="model of a macro, for the ports of its stub (instead of the design file's)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.simulator:
        print("scan_shift: no simulator given (--simulator or SCAN_SIM)")
        return 1
    if not args.netlist.is_file():
        print(f"scan_shift: {args.netlist} is missing")
        return 1
    macro_models = args.macro_model
    if macro_models is None:
        if args.design is None:
            print("scan_shift: give the level's design file (--design) or the memories' models (--macro-model)")
            return 1
        if not args.design.is_file():
            print(f"scan_shift: {args.design} is missing")
            return 1
        design = json.loads(args.design.read_text())
        macro_models = [root / model for macro in design.get("macros", []) for model in macro["model"]]
        if not macro_models:
            print(f"scan_shift: {args.design} names no memory model")
            return 1
    started = time.monotonic()

    ports, masters = read_netlist(args.netlist, args.top)
    for name in CLOCKS + RESETS + SCAN_PORTS:
        if name not in ports:
            print(f"scan_shift: {args.netlist} has no port {name}")
            return 1
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        print("scan_shift: scan_in and scan_out differ in width")
        return 1

    expected = {}
    if args.chains:
        expected = read_chain_report(args.chains)
        if sorted(expected) != list(range(chains)):
            print(f"scan_shift: {args.chains} lists chains {sorted(expected)}, the netlist has {chains}")
            return 1

    args.work.mkdir(parents=True, exist_ok=True)
    models = args.work / "cells.v"
    kit_files, flop_masters = write_models(masters, args.platform, macro_models, models)
    flops = sum(count for master, count in masters.items() if master in flop_masters)
    spares = tied_spare_flops(args.netlist.read_text(), flop_masters)
    flops -= spares
    longest = max(expected.values()) if expected else flops
    cycles = longest + WINDOW + MARGIN
    seed = (args.seed * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) % (1 << 64) or 1
    testbench = args.work / "scan_shift_tb.sv"
    write_testbench(ports, args.top, chains, cycles, expected, seed, testbench)
    file_list = args.work / "files.f"
    sources = kit_files + [models, args.netlist, testbench]
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    print(f"spare flops with a tied clock, left out: {spares}")
    print(f"netlist {args.netlist}: {sum(masters.values())} cells, {flops} flops, {chains} chains, "
          f"{cycles} shift cycles")

    # SIMULATION
    log = args.work / "sim.log"
    command = args.simulator.split() + [str(file_list.resolve()), "scan_shift_tb"]
    if Path(command[0]).is_file():
        command[0] = str(Path(command[0]).resolve())
    simulated = time.monotonic()
    try:
        with open(log, "w") as channel:
            status = subprocess.run(command, cwd=args.work, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: the simulation did not finish: {error}")
        return 1
    finished = time.monotonic()

    # RESULTS
    results = {}
    verdict = None
    for line in log.read_text(errors="replace").splitlines():
        match = RESULT.search(line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        elif "SCAN SHIFT PASS" in line or "SCAN SHIFT FAIL" in line:
            verdict = "PASS" if "PASS" in line else "FAIL"
    if verdict is None or sorted(results) != list(range(chains)):
        print(f"scan_shift: the simulation gave no complete result (exit {status}), see {log}")
        for line in log.read_text(errors="replace").splitlines()[-15:]:
            print("  " + line)
        return 1

    print(f"{'chain':>5} {'length':>7} {'expected':>9} {'inverted':>9} {'unknown':>8}  result")
    failed = 0
    on_chains = 0
    for chain in range(chains):
        length, wanted, inverted, unknown, result = results[chain]
        length = int(length)
        inverted = "yes" if inverted == "1" else "no"
        if result != "pass":
            failed += 1
        elif (inverted == "yes") != (length % 2 == 1):
            result += " (inversion differs from the parity of the length)"
        if length >= 0:
            on_chains += length
        print(f"{chain:5d} {length:7d} {wanted if int(wanted) >= 0 else '-':>9} {inverted:>9} {unknown:>8}  {result}")
    print(f"flops on the chains {on_chains}, flops in the netlist {flops}")
    print(f"time: {simulated - started:.1f} s to prepare, {finished - simulated:.1f} s to simulate")

    problems = []
    if failed:
        problems.append(f"{failed} of {chains} chains fail")
    elif on_chains != flops:
        problems.append(f"{flops - on_chains} flops are on no chain")
    if verdict != "PASS" and not failed:
        problems.append("the testbench failed")
    if status != 0:
        problems.append(f"the simulator exited {status}, see {log}")
    if problems:
        print("SCAN CHECK FAIL: " + ", ".join(problems))
        return 1
    print(f"SCAN CHECK PASS: {chains} chains, {on_chains} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
