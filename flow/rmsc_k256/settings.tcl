# DESIGN
if {![info exists ::env(RMSC_BUILD)]} {
  set build_dir build/rmsc_k256
  set netlist $build_dir/synth/rmsc.v
}
set sdc_file constraints/rmsc_k256_func.sdc
set sdc_by_mode {func constraints/rmsc_k256_func.sdc shift constraints/rmsc_k256_shift.sdc}

# FLOORPLAN
# The outline follows from this level's own netlist by the rule of rmsc's.
# Each lane's kernel store is one 256x256 macro, standing where the lane's
# pair stood in rmsc, pins facing the lane.
unset die_frozen
set kernel_macros 1
set kernel_read_edge south                   ;# south: R0 and MY; north: MX and R180

# PINS
# The grades' edges and order on this die
set pin_list {}
set pin_order [file join $flow_dir rmsc pins-1.2.txt]

# CLOCK TREE
# Four line buffers with two clock pins each and one kernel macro a lane
set macro_clock_pin_count 10

# ROUTE STAGE
# The staging words of the register block (aclk) cross into the kernel
# stores' stage registers (clk), which sit under a clock gate at the end of
# the clk tree. At the route stage, both corners loaded and the clock nets
# timed on global-route estimates, the clk tree's latency at FF read up to
# 22 ps over its extracted value at those registers (9 ps on the small aclk
# tree), and 230 of these crossings read hold misses of up to 16 ps that the
# extracted wires do not show: run signoff-k256-1 padded them with 207 hold
# buffers. Hold is left to the ECO stage, on extracted wires with the
# crossings' own margin, unless it misses by more than 15 ps here.
set route_hold_margin -15.0

