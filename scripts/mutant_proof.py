# Runs inside Yosys (yosys -y), on MUTANT_WORK/pair.il, with the cut macros in MUTANT_BOXES

import fnmatch
import os
import sys

from pyosys import libyosys as ys

ID = ys.IdString
work = os.environ["MUTANT_WORK"]
boxed = [name for name in os.environ.get("MUTANT_BOXES", "").split(",") if name]
log = open(os.path.join(work, "transform.txt"), "w")


def note(text):
    log.write(text + "\n")
    log.flush()


def fail(text):
    note("ERROR " + text)
    sys.exit("mutant_proof.py: " + text)


design = ys.Design()
ys.run_pass(f"read_rtlil {work}/pair.il", design)
module = design.module(ID("\\mutant_miter"))
if module is None:
    fail("no module mutant_miter")

# NET ALIASES
# Flattening leaves the ports of former submodules as connections between wires.
parent = {}


def key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def root(item):
    while parent.get(item, item) != item:
        parent[item] = parent.get(parent[item], parent[item])
        item = parent[item]
    return item


for left, right in module.connections_:
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        ka, kb = root(key(a)), root(key(b))
        if ka != kb:
            # a constant always stands for its class
            if kb[0] == "const":
                parent[ka] = kb
            else:
                parent[kb] = ka


def net(signal):
    bits = signal.to_sigbit_vector()
    if len(bits) != 1:
        fail("a clock of more than one bit")
    return root(key(bits[0]))


def wire(name):
    found = module.wire(ID(name))
    if found is None:
        fail("no wire " + name)
    return found


def bit_of(name):
    return net(ys.SigSpec(wire(name)))


clk = bit_of("\\clk")
aclk = bit_of("\\aclk")
aclk_enable = ys.SigSpec(wire("\\aclk_phase"))
one = ys.SigSpec(ys.State.S1, 1)

# CLOCK GATES
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        gates[net(cell.getPort(ID("\\GCLK")))] = cell
note(f"clock gates: {len(gates)}")

enables = {}
serial = [0]


def fresh(prefix, width=1):
    serial[0] += 1
    return module.addWire(ID(f"\\{prefix}_{serial[0]}"), width)


def enable_of(clock):
    """Enable that stands for an edge of this clock, as a signal of the clk cycle."""
    if clock == clk:
        return one
    if clock == aclk:
        return aclk_enable
    if clock in enables:
        return enables[clock]
    if clock not in gates:
        fail("a flop has a clock that is neither clk, aclk nor a clock gate")
    gate = gates[clock]
    upper = enable_of(net(gate.getPort(ID("\\CLK"))))
    # The gate's latch is open while its clock is low, so it passes the enable of the cycle
    opened = ys.SigSpec(fresh("gate_open"))
    module.addOr(ID(f"$gate_open_{serial[0]}"), gate.getPort(ID("\\ENA")), gate.getPort(ID("\\SE")), opened)
    if upper is one:
        enables[clock] = opened
    else:
        both = ys.SigSpec(fresh("gate_enable"))
        module.addAnd(ID(f"$gate_enable_{serial[0]}"), opened, upper, both)
        enables[clock] = both
    return enables[clock]


# FLOPS
flop_types = {"$dff", "$dffe"}
converted = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind in ("$dlatch", "$adff", "$sdff", "$aldff", "$dffsr", "$adffe", "$sdffe", "$sdffce",
                "$dffsre", "$aldffe", "$mem_v2", "$memrd_v2", "$memwr_v2", "$ff"):
        fail(f"cell type {kind} is not handled ({cell.name.str()})")
    if kind not in flop_types:
        continue
    if cell.parameters[ID("\\CLK_POLARITY")].as_bool() is not True:
        fail("negative edge flop " + cell.name.str())
    clock = net(cell.getPort(ID("\\CLK")))
    enable = enable_of(clock)
    if kind == "$dffe":
        own = cell.getPort(ID("\\EN"))
        if not cell.parameters[ID("\\EN_POLARITY")].as_bool():
            inverted = ys.SigSpec(fresh("enable_low"))
            module.addNot(ID(f"$enable_low_{serial[0]}"), own, inverted)
            own = inverted
        if enable is not one:
            merged = ys.SigSpec(fresh("enable_both"))
            module.addAnd(ID(f"$enable_both_{serial[0]}"), own, enable, merged)
            own = merged
        cell.setPort(ID("\\EN"), own)
        cell.setParam(ID("\\EN_POLARITY"), ys.Const(1, 1))
    elif enable is not one:
        cell.type = ID("$dffe")
        cell.setPort(ID("\\EN"), enable)
        cell.setParam(ID("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ID("\\CLK"), ys.SigSpec(wire("\\clk")))
    converted += 1
note(f"flops moved to clk: {converted}")

for gate in gates.values():
    module.remove(gate)

# MACROS CUT AT THEIR PINS
# Both copies read the same free data, so every pin that decides what a macro holds or
# returns must agree. That check joins the port comparison. The rules go by memory
# family: every kernel-store master is a single-port memory with the same pins.
families = [
    ("fakeregfile*", {
        "output": "\\rdata_out",
        "always": ["\\ren_in", "\\wen_in", "\\wmask_in"],
        "when": {"\\ren_in": ["\\raddr_in"], "\\wen_in": ["\\waddr_in", "\\wdata_in"]},
    }),
    ("fakeram*", {
        "output": "\\rd_out",
        "always": ["\\ce_in"],
        "when": {"\\ce_in": ["\\we_in", "\\addr_in"], "\\we_in": ["\\wd_in"]},
    }),
]


def rule_of(kind):
    for family, rule in families:
        if fnmatch.fnmatchcase(kind[1:], family):
            return rule
    return None


bad_terms = [ys.SigSpec(wire("\\differ"))]
cut = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    rule = rule_of(kind)
    if rule is None or kind[1:] not in boxed:
        if rule is not None:
            fail(f"macro {cell.name.str()} has no model and is not cut")
        continue
    name = cell.name.str()
    if "u_orig." not in name:
        continue
    partner = module.cell(ID(name.replace("u_orig.", "u_mut.", 1)))
    if partner is None or partner.type != cell.type:
        fail("no partner for macro " + name)
    data = fresh("macro_data", cell.getPort(ID(rule["output"])).size())
    module.connect(cell.getPort(ID(rule["output"])), ys.SigSpec(data))
    module.connect(partner.getPort(ID(rule["output"])), ys.SigSpec(data))
    data.port_input = True

    def differs(pin):
        out = ys.SigSpec(fresh("macro_pin_differs"))
        module.addNe(ID(f"$macro_pin_{serial[0]}"), cell.getPort(ID(pin)), partner.getPort(ID(pin)), out)
        return out

    for pin in rule["always"]:
        bad_terms.append(differs(pin))
    for guard, pins in rule["when"].items():
        for pin in pins:
            guarded = ys.SigSpec(fresh("macro_pin_guarded"))
            module.addAnd(ID(f"$macro_guard_{serial[0]}"), cell.getPort(ID(guard)), differs(pin), guarded)
            bad_terms.append(guarded)
    module.remove(cell)
    module.remove(partner)
    cut += 1
note(f"macro pairs cut: {cut}")
for cell in module.cells_.values():
    if rule_of(cell.type.str()) is not None:
        fail("macro left behind: " + cell.name.str())

# SHARED START STATE
# At the first cycle every flop of the mutant shows its partner's free start value.
first = wire("\\first_cycle")

orig_bits = {}
for cell in list(module.cells_.values()):
    if cell.type.str() not in flop_types:
        continue
    for bit in cell.getPort(ID("\\Q")).to_sigbit_vector():
        if bit.wire is not None and bit.wire.name.str().find("u_orig.") >= 0:
            orig_bits[(bit.wire.name.str(), bit.offset)] = bit

paired = 0
unpaired = []
for cell in list(module.cells_.values()):
    if cell.type.str() not in flop_types:
        continue
    q = cell.getPort(ID("\\Q"))
    bits = q.to_sigbit_vector()
    names = [bit.wire.name.str() if bit.wire is not None else "" for bit in bits]
    if not any("u_mut." in name for name in names):
        continue
    partner = ys.SigSpec()
    whole = True
    for bit, name in zip(bits, names):
        key = (name.replace("u_mut.", "u_orig.", 1), bit.offset)
        if "u_mut." not in name or key not in orig_bits:
            whole = False
            break
        partner.append(orig_bits[key])
    if not whole:
        unpaired.append(cell.name.str())
        continue
    raw = fresh("mutant_q", q.size())
    cell.setPort(ID("\\Q"), ys.SigSpec(raw))
    module.addMux(ID(f"$shared_start_{serial[0]}"), ys.SigSpec(raw), partner, ys.SigSpec(first), q)
    # A flop that holds in the first cycle must hold the shared value, not its own
    if cell.type.str() == "$dffe":
        loaded = ys.SigSpec(fresh("mutant_d", q.size()))
        module.addMux(ID(f"$shared_hold_{serial[0]}"), q, cell.getPort(ID("\\D")), cell.getPort(ID("\\EN")), loaded)
        cell.setPort(ID("\\D"), loaded)
        cell.unsetPort(ID("\\EN"))
        cell.unsetParam(ID("\\EN_POLARITY"))
        cell.type = ID("$dff")
    paired += 1
note(f"mutant flops with a shared start: {paired}")
note(f"mutant flops without a partner: {len(unpaired)}")
for name in unpaired[:20]:
    note("  " + name)

# PROPERTY
bad = module.addWire(ID("\\bad"), 1)
total = ys.SigSpec()
for term in bad_terms:
    total.append(term)
module.addReduceOr(ID("$bad"), total, ys.SigSpec(bad))
wire("\\differ").port_output = False
bad.port_output = True
module.fixup_ports()

ys.run_pass(f"write_rtlil {work}/miter.il", design)
note("done")
