# DESIGN
if {![info exists ::env(RMSC_BUILD)]} {
  set build_dir build/rmsc_1200
  set netlist $build_dir/synth/rmsc.v
}
set sdc_file constraints/rmsc_1200_func.sdc
set sdc_by_mode {func constraints/rmsc_1200_func.sdc shift constraints/rmsc_1200_shift.sdc}

# FLOORPLAN
# The outline came from this grade's own netlist by the same rule as rmsc's,
# and is held at release 1.7's die, as rmsc's is at its RTL freeze.
set die_frozen {184.032 115.02}              ;# die width and height, um

# POWER GRID
# The grade's drop peaked at the line-buffer macros and in the band of rows
# above the last M8 strap. M8 carries no signals, so its pitch is halved.
set supply_strap_pitch 10.8
set supply_strap_offset 2.7
set line_buffer_strap_pitch 1.08

# GLOBAL ROUTE
# The reordered scan chains double the scan wire, much of it across the
# lanes. The grade's lane 1 then ended one M4 track over on one gcell edge
# with free tracks (run signoff-1200-5a), so M4 keeps 15% here. Laid out
# again on the derived memory views, the incremental route after the repair
# left three vertical edges in lane 0's adders at the south edge one track
# over, with free tracks (run signoff-1200-7a). M5, the least used vertical
# layer (16%), keeps 20%. Laid out again on the estimates that foretell the
# extraction (release 1.7), one vertical edge in lane 1's adders
# (116.3, 33.6 um) ended one track over with free tracks, M5 at 16% again:
# M5 keeps 15%.
set global_route_adjustments {M2 0.20 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.25}

# PINS
set pin_list [file join $flow_dir rmsc_1200 pins-1.2.txt]
