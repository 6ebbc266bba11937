# UNITS ARE PS AND FF
# Speed grade rmsc_1200: the functional mode at 1.2 GHz. Only the periods differ from
# rmsc's functional constraints; the port budgets are the same absolute times.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# aclk runs at half the core rate from the same source. Its period is written as exactly
# twice clk's, so that every second clk edge falls on an aclk edge and the paths between
# the clocks are timed over one clk period.
set clk_period 833.334
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period [expr {2 * $clk_period}] [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories are timed on slow and fast views derived from the kit's typical one,
# which remain estimates, so they carry twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode holds the scan enable low, so the flops' scan inputs and the clock
# gates' test enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rmsc_ports.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# pixel input
set_input_delay {*}$core_clock -max 400 $pixel_in_inputs
set_input_delay {*}$core_clock -min 0 $pixel_in_inputs
set_output_delay {*}$core_clock -max 400 $pixel_in_outputs
set_output_delay {*}$core_clock -min 0 $pixel_in_outputs

# pixel output
set_input_delay {*}$core_clock -max 450 $pixel_out_inputs
set_input_delay {*}$core_clock -min 0 $pixel_out_inputs
set_output_delay {*}$core_clock -max 450 $pixel_out_outputs
set_output_delay {*}$core_clock -min 0 $pixel_out_outputs

# AXI4-Lite and irq
set_input_delay {*}$axi_clock -max 1000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# core reset and scan
set_input_delay {*}$core_clock -max 400 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 400 $control_outputs
set_output_delay {*}$core_clock -min 0 $control_outputs
