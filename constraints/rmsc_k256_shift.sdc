# UNITS ARE PS AND FF
# The derivative rmsc_k256, mode shift: rmsc's clocks, derates and port budgets;
# the memories' derate on this level's masters (specification, section on
# the kernel store in one 256x256 memory a lane).

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# Both clocks shift at 10 ns with aligned rising edges. The scan enable is left free, so
# shift paths, capture paths and the clock gates' test enables are all timed here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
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

# The memories are timed on views derived from a typical one (make memory-views),
# so they carry twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port groups and budgets
source [file join [file dirname [info script]] rmsc_shift_budgets.sdc]
