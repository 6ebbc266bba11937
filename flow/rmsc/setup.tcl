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

set ram_master fakeram_256x128               ;# kernel store, pins on the west edge
set regfile_master fakeregfile_128x64        ;# line buffers, pins on the west edge
set macro_masters [list $ram_master $regfile_master]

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

# Scan twins of the mapped flops, by drive strength
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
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
set line_buffer_strap_pitch {}               ;# M5 over the line-buffer macros, none beyond the core's

# CLOCK TREES
# The aclk tree is balanced to the clk tree on placement estimates, with aclk
# later by this allowance for the routed clk tree's extra delay, in ps.
set clock_balance_allowance 0.0

# ECO
# Hold that the extracted wires show under this margin is repaired, in ps.
set eco_hold_margin 0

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

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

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
