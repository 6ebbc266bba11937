# UNITS ARE PS AND FF

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 [get_ports aclk]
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

# Port groups and budgets
source [file join [file dirname [info script]] rmsc_func_budgets.sdc]
