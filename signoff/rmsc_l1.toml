include = "signoff/rmsc_l1.limits.toml"
design = "$design"

# clk and aclk come from one source with aligned rising edges, and every path between
# them is timed as a 1.0 ns path
related_clocks = [["clk", "aclk"]]

# The layout folder can be named on the command line (-D layout=...), so that
# a second layout is judged by the same configuration.
[vars]
layout = "build/rmsc_l1"
design = "designs/rmsc_l1.json"

[files]
synth = "$layout/synth/rmsc.v"
def = "$layout/final/rmsc.def"
gds = "$layout/final/rmsc.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/rmsc_l1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_l1_shift.sdc"]

# MACROS
# The slow and fast views are derived from the kit's typical view by make
# memory-views, outside the layout folder, so that any layout reads the same.

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/memory/fakeram_256x128_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/memory/fakeram_256x128_fast.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/memory/fakeregfile_128x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/memory/fakeregfile_128x64_fast.lib" }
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

# The power figure is taken over the steady streaming phase of the workload's
# full-width frame (the longest stretch in which an input and an output beat
# are taken in every second cycle), the block's operating power; the run
# spends most of its cycles on kernel loads with the stream idle. make
# power-windows gives the other windows.
[power]
mode = "func"
workload = "case=workload,seed=1"
from_ns = 18807.25
to_ns = 24945.25

# HELD-LINE EVENT RUN
# The bench takes twelve runs at most, so the held-line event run (EVENTS at
# 0x02C, made part of the design in release 1.3) runs here as an extra bench.

[[extra_bench]]
top = "rmsc_tb"
files = ["tb/rmsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=l1/held +seed=13"]

# KERNEL HOLD RUNS
# The hold bench counts the kernel macros' clock edges and checks, by a shadow bound
# into each kernel store, the kernel that every read hands its lane. Only the coverage
# and mutant checks run it, since the bench check takes the design's own bench alone.

[[extra_bench]]
top = "rmsc_hold_tb"
files = ["tests/hold/rmsc_hold_tb.sv"]
timescale = "1ns/1ps"
defines = ["RMSC_KERNEL_MEMORY=fakeram_256x128"]
plusargs = ["+case=l1/repeat +seed=1", "+case=l1/rewrite +seed=2", "+case=l1/resets +seed=3",
            "+case=l1/stalls +seed=4", "+case=l1/stripes +seed=5", "+case=l1/shift +seed=6"]
