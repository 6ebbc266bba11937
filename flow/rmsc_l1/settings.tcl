# DESIGN
if {![info exists ::env(RMSC_BUILD)]} {
  set build_dir build/rmsc_l1
  set netlist $build_dir/synth/rmsc.v
}
set sdc_file constraints/rmsc_l1_func.sdc
set sdc_by_mode {func constraints/rmsc_l1_func.sdc shift constraints/rmsc_l1_shift.sdc}

# FLOORPLAN
# The outline came from this level's own netlist by the rule of rmsc's, and
# is held at release 1.7's die.
# The one kernel pair stands flush with the east edge facing west, with the
# output stage beside it. West of the lanes, as lane 0's pair stands in
# rmsc (kernel_side west), it left 40 ps less setup slack at placement,
# 30% more wire and an 80% longer kernel bus.
set die_frozen {150.768 94.23}               ;# die width and height, um
set kernel_pairs 1
set kernel_side east                         ;# west or east

# At the first placement the register block drifted south-west to the
# input stage, away from its AXI pins, so it is fenced under them.
set north_fence {u_regs 10.8}

# GLOBAL ROUTE
# Laid out again with the mended clk-to-aclk crossing (run signoff-l1-6a),
# the global route left one M2 and one M4 edge in lane 0's adders (80.4,
# 25.1 and 26.2 um) one track over, with free tracks, at M2 14% and M4 30%
# use. Both horizontal layers kept 15%, and one M4 edge at the south end of
# the adders (75.2, 8.0 um) still ended one track over with free tracks, at
# a capacity of 13 tracks where the others have 17 or 18: the vias of this
# level's doubled M5 straps take M4 tracks over the lane. M4 keeps 10%.
set global_route_adjustments {M2 0.15 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}

# PINS
# The grades' edges and order on this die
set pin_list {}
set pin_order [file join $flow_dir rmsc pins-1.2.txt]

# POWER GRID
# Each M8 strap pair needs 4.8 um, so at rmsc's 21.6 um pitch this 89.91 um
# core takes four pairs and leaves 21 um of rows under the north edge on
# the M7 straps alone. At half the pitch, as in rmsc_1200, eight pairs
# stand between 4.86 um from the south edge and 4.65 um from the north
# edge. M8 carries no signals.
set supply_strap_pitch 10.8
set supply_strap_offset 4.86

# The drop peaked in the densely packed lane, on the rails between the core
# M5 straps, so these are twice as dense here.
set supply_m5_pitch 2.7

# SPARES
# About 2% of this level's placed cells
set spare_gates 420

# CLOCK TREE
# Four line buffers with two clock pins each and one kernel pair
set macro_clock_pin_count 10

# SCAN REORDER
# The output stage's entry gates hang on clk branches that part at the root
# on this die. Ordered by arrival alone, the chains crossed between them at
# nearly every change of leaf, and the derate on the unshared clock path
# took 15 to 23 ps of hold from each such hop (57 of the 74 padded hops of
# release 1.4 at the tree stage). On the estimates that foretell the
# extraction, the leaves under one entry gate arrive within 1.6 ps of each
# other at SS, and the estimate moves one against another by 0.7 ps at most
# (run wires-1.7, on release 1.6's layout): at most 1.9 ps under any one
# gate, so a 2 ps tolerance still lets the reorder finish one branch before
# it crosses to the next.
set scan_reorder_tolerance 2.0

# REGISTER FILE
# One lane reads the file, and the release's cycle-8 flag steers the read
# of the right pixel beside the slot selects (its name with or without
# escaped brackets).
set wrf_consumers {classifier u_cls/* lane0 u_lane0/*}
set wrf_select_registers {*_sel* {valid\[8\]*} {valid\\\[8\\\]*}}
