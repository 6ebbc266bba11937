set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach helper [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $helper
}

# DESIGN
set design rmsc
set build_dir build/rmsc
if {[info exists ::env(RMSC_BUILD)]} {
  set build_dir $::env(RMSC_BUILD)
}
set netlist $build_dir/synth/rmsc.v
if {[info exists ::env(RMSC_NETLIST)]} {
  set netlist $::env(RMSC_NETLIST)
}
set sdc_file constraints/rmsc_func.sdc
set sdc_by_mode {func constraints/rmsc_func.sdc shift constraints/rmsc_shift.sdc}

# The memories of the level's design file (FLOW_MEMORIES)
set ram_master [flow_memory_of fakeram*]     ;# kernel store, pins on the west edge
set regfile_master [flow_memory_of fakeregfile*] ;# line buffers, pins on the west edge
set macro_masters [list $ram_master $regfile_master]
set macro_clock_pin_count 12                 ;# two a line buffer, one a kernel macro
set wrf_select_registers {*_sel*}            ;# register-file registers that steer its reads
set wrf_consumers {classifier u_cls/* lane0 u_lane0/* lane1 *u_lane1/*}

# FLOORPLAN
set core_utilization 0.56                    ;# cells with scan flops, plus macros
set die_aspect 1.6                           ;# die width over height, long side east-west
set core_margin 2.16                         ;# core to die, on the row, site and M4 grids

# The outline was fixed at RTL freeze from the 56% rule on the netlist of that
# commit. The floorplan keeps it and reports the utilization that a later
# netlist gives on it.
set die_frozen {183.6 114.75}                ;# die width and height, um
set macro_halo 2.0                           ;# rows kept clear around each macro
set row_min_width 14.0                       ;# shorter rows get no tap, so they are cut
set kernel_pin_channel 5.4                   ;# pins of the farther kernel macro
set pack_channel 18.36                       ;# pack logic between a line-buffer pair
set band_min_height 120.0                    ;# kernel macros, line buffers and halos
set west_share 0.08                          ;# input logic west of kernel pair 0
set west_min_width 16.2
set kernel_pairs 2                           ;# one per lane
set kernel_macros 2                          ;# kernel macros a lane
set kernel_read_edge south                   ;# with one macro a lane: read bits south (R0, MY) or north
set macro_pins_on_tracks 1                   ;# 0 keeps the plain rounding, for the floorplan check's trial
set kernel_cap_min_height 10.8               ;# rows above a kernel pair, lower strips are cut

# Scan twins of the mapped flops, by drive strength
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_list [file join $flow_dir rmsc pins-1.2.txt]    ;# release 1.2's pins, or "" to derive them
set pin_order {}                             ;# a list whose edges and order a new die keeps
set north_fence {}                           ;# unit and depth in um, held under the north pins
set pins_west {in_valid in_ready in_data[*] in_sof in_eol}
set pins_east {out_valid out_ready out_data[*] out_sof out_eol}
set pins_north {aclk aresetn s_axi_* irq}
set pins_south {rst_n scan_en}             ;# clk and the scan ports are placed one by one

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set supply_pin_layers {M8 M9}
set supply_strap_pitch 21.6                  ;# M8, um
set supply_strap_offset 5.4
set supply_m5_pitch 5.4                      ;# core M5 straps, um
set line_buffer_strap_pitch {}               ;# M5 over the line-buffer macros, none beyond the core's

# CLOCK TREES
# The aclk tree is balanced to the clk tree at FF on placement estimates, with
# aclk later by clock_balance_allowance, and the macro branches aim early by
# macro_lead_allowance: both are fitted to the wire study's pairs in the
# flow library (clock_settings.tcl, make clock-settings).
set clock_balance_tolerance 2.0              ;# ps left after the chain before one more stage is tried

# ROUTE STAGE
set route_hold_margin {}                     ;# ps; empty: the repair's own default of 0

# ECO
# Hold under these margins on the flow's extracted wires is repaired, in ps:
# the most that the flow read hold better than sign-off at FF on a class
# (make hold-correlation on rmsc's and rmsc_1200's layouts of release 1.7,
# run signoff-1.7: between registers 3.15 ps, on crossings 4.30, at macro
# inputs 2.43, from input ports 5.32), rounded up to 0.1 ps, plus a guard
# of 1.0 ps, so that sign-off keeps at least 1.0 ps of hold at FF.
set eco_hold_margin 4.2
set eco_crossing_hold_margin 5.3
set eco_macro_hold_margin 3.5
set eco_port_hold_margin 6.4

# Power recovery downsizes data cells, or moves them to a higher Vt, on the
# extracted wires ahead of the hold repair, down to eco_power_setup_margin
# at SS. The margin is sign-off's bar of 20 ps, plus the most that the flow
# read setup better than sign-off on an endpoint it reads under 200 ps (make
# setup-correlation on rmsc's and rmsc_1200's layouts of release 1.7, run
# signoff-1.7: 8.03 ps from the input ports of rmsc_1200, while rmsc read
# every such endpoint at least 4.5 ps worse than sign-off), rounded up to
# 0.1 ps, plus a guard of 2.0 ps for paths that the recovery slows.
# At this margin the router's recovery changed no cell on either grade, and
# both layouts stayed byte for byte those of release 1.7. At 20 ps, below
# what the correlation allows, it changed 1,216 data cells of rmsc (311 down,
# 77 up, 828 to another Vt) for 0.05 mW in the streaming window, on the
# flow's final parasitics. Both fall short of the 0.3 mW asked of a step, so
# the step is left out.
set eco_power_recovery 0                     ;# percent of the paths with slack, 0 leaves the step out
set eco_power_size_down 1
set eco_power_vt_swap 1
set eco_power_setup_margin 30.1

# TAPS
set tap_distance 25.0
set tap_master TAPCELL_ASAP7_75t_R

# SCAN
set scan_chains 16
set scan_enable scan_en
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_enable_buffer_master BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set scan_reorder_tolerance 0.0               ;# ps, how much later a reordered hop may capture

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

# The full adders carry their pins on M2, and where the lanes' adder trees pack
# them side by side a single gcell edge can end one M2 track over its share. A
# free site on each side of every full adder spreads those clusters.
set adder_padding_masters {FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_SL}
set adder_padding_sites 1

# SPARES
# Clusters on a grid over the rows, at half the pitch where the control units
# hold at least the given share of a tile's cells. The pitch is the one of the
# range that comes closest to the number of spare gates (about 2% of the
# placed cells at sign-off). Clusters whose centre lies within the distance
# of the register block's centroid take the near mix, which must add up to
# at least the near minimum.
set spare_gates 620
set spare_pitch_range {14.04 27.0 0.54}      ;# um, lowest, highest, step
set spare_control_units {u_regs u_seq u_out}
set spare_dense_share 0.3
set spare_near_unit u_regs
set spare_near_distance 22.0                 ;# um
set spare_reach 2.7                          ;# rows searched above and below a grid point, um
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_mix {
  SDFHx1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
}
set spare_near_mix {
  SDFHx1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 5
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2
}
# Twice the cells of each type that the change of release 1.2 takes
set spare_near_minimum {
  SDFHx1_ASAP7_75t_L 10 INVx1_ASAP7_75t_L 36 NAND2x1_ASAP7_75t_L 42 NOR2x1_ASAP7_75t_L 62
  AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 6 XOR2x1_ASAP7_75t_L 0 BUFx2_ASAP7_75t_L 20
}

# DECAP
# The hottest share of the power map's tiles gets decap in at most half of
# each free gap, before detailed routing.
set decap_tile 10.8                          ;# um, 200 sites by 40 rows
set decap_tile_share 0.25
set decap_fill_share 0.5
set decap_corner ss
set decap_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L}

# GLOBAL ROUTE
# The router's capacity estimate is kept a quarter below the tracks on the
# vertical layers, as the platform does. Release 1.1 ended one track over on
# a few gcell edges, all horizontal and all with free tracks: in the lanes,
# and over the line-buffer macros, which block M1 to M4, so that M6 alone
# carries the horizontal wires there and a quarter left six of its eight
# tracks where an M6 strap crosses. The horizontal layers keep a fifth, and
# M6 a tenth.
set global_route_adjustments {M2 0.20 M3 0.25 M4 0.20 M5 0.25 M6 0.10 M7 0.25}

# SPEED GRADE
# A grade other than rmsc (FLOW_LEVEL) reads its own settings over these.
set level rmsc
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
  set level $::env(FLOW_LEVEL)
}
if {$level ne $design} {
  set level_settings [file join $flow_dir $level settings.tcl]
  if {![file exists $level_settings]} {
    error "no flow settings for level $level ($level_settings)"
  }
  source $level_settings
}
