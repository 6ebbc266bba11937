# DESIGN
if {![info exists ::env(RMSC_BUILD)]} {
  set build_dir build/rmsc_k256
  set netlist $build_dir/synth/rmsc.v
}
set sdc_file constraints/rmsc_k256_func.sdc
set sdc_by_mode {func constraints/rmsc_k256_func.sdc shift constraints/rmsc_k256_shift.sdc}

# FLOORPLAN
# The outline came from this level's own netlist by the rule of rmsc's, and
# is held at release 1.7's die, which is rmsc's.
# Each lane's kernel store is one 256x256 macro, standing where the lane's
# pair stood in rmsc, pins facing the lane.
set die_frozen {183.6 114.75}                ;# die width and height, um
set kernel_macros 1
set kernel_read_edge south                   ;# south: R0 and MY; north: MX and R180

# PINS
# The grades' edges and order on this die
set pin_list {}
set pin_order [file join $flow_dir rmsc pins-1.2.txt]

# CLOCK TREE
# Four line buffers with two clock pins each and one kernel macro a lane
set macro_clock_pin_count 10

# GLOBAL ROUTE
# Laid out again with the mended clk-to-aclk crossing (run signoff-k256-4a),
# global routing left one horizontal edge in lane 1 (94.0, 18.2 um) one M2
# and one M4 track over, with free tracks, under an M5 strap pair whose vias
# take M2 and M4 tracks. With both layers at 15% the same edge kept one M2
# track over (M2 at 14% use), so M2 keeps 10% and M4 15%.
set global_route_adjustments {M2 0.10 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25}

# ROUTE STAGE
# Release 1.6 left hold to the ECO stage here (route_hold_margin -15), since
# the global-route estimates then read the clk tree up to 22 ps late at FF
# and padded false crossings. The estimates now foretell the extraction
# (run wires-1.7), and the route stage repairs hold as at the other levels.

