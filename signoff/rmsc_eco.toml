include = "signoff/rmsc.limits.toml"
design = "designs/rmsc_eco.json"

# clk and aclk come from one source with aligned rising edges, and every path between
# them is timed as a 1.0 ns path
related_clocks = [["clk", "aclk"]]

# The change is made in metal on the base layout of the grade. Either folder
# can be named on the command line (-D layout=... or -D base=...).
[vars]
layout = "build/rmsc_eco"
base = "build/rmsc"

[files]
synth = "$layout/synth/rmsc.v"
def = "$layout/final/rmsc.def"
gds = "$layout/final/rmsc.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/rmsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement; the RTL holds the scan ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register block decodes 32-bit words, so address bits 1:0 are ignored, as the interface states"

# POWER

[power]
mode = "func"
workload = "case=workload,seed=1"

# HELD-LINE CASE
# The bench takes twelve runs at most, so the case that the change adds runs
# here. The bench reads tests/cases/NAME, so the patched copy is named from
# there.

[[extra_bench]]
top = "rmsc_tb"
files = ["tb/rmsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=../../build/eco/src/tests/cases/held +seed=13"]

# METAL-ONLY CHANGE
# Signals route on M2 to M7, so a rerouted net may cross any layer up to M7.
# Only V7 and the M8 and M9 straps with their vias are frozen here. The supply
# shapes on the lower layers are held to the base by the flow's supply check
# (design review, finding E3).

[frozen]
start = "$base/final/rmsc.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change connects spare cells and reroutes the touched nets on M2 to M7, in metal alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 1
