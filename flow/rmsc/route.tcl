source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] decap.tcl]

set stage_dir $build_dir/route
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
flow_dont_use
flow_padding
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_incremental.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
flow_check_overflow $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/global_route_wns.rpt
report_worst_slack -min >> $stage_dir/global_route_wns.rpt

# REPAIR ON GLOBAL ROUTES
# The tree stage left hold cts_hold_margin (5.5 ps) in hand, so hold is repaired here only
# where the routes made it miss; the ECO stage mends what the extracted
# wires show. The nets that the repairs change are
# routed again when the incremental route closes.
global_route -start_incremental
repair_design
if {$route_hold_margin eq ""} {
  repair_timing -setup -setup_margin 0
  if {[sta::worst_slack -min] < 0} {
    flow_repair_hold 0
  }
} else {
  # A level that gives route_hold_margin leaves hold to the ECO stage
  # unless it misses by more than that here. Setup is then repaired only
  # where it misses, since the setup repair also mends hold at 0 ps.
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {[sta::worst_slack -min] < $route_hold_margin} {
    flow_repair_hold $route_hold_margin
  }
}
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
flow_check_overflow $stage_dir/congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/repaired_wns.rpt
report_worst_slack -min >> $stage_dir/repaired_wns.rpt

# DECAP
# Placed on the repaired, globally routed design, so that the power map sees
# the final cells and the detailed router routes around the decap.
decap_insert $stage_dir/decap.rpt
check_placement -verbose -report_file_name $stage_dir/check_placement_decap.rpt

# ANTENNAS
# The technology LEF of ASAP7 carries no antenna rules, so this repair is
# expected to add nothing.
repair_antennas
check_antennas -report_file $stage_dir/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# CHECKS AND REPORTS
global_connect
flow_check_supplies $stage_dir/supply_check.rpt
flow_check_timing_setup $stage_dir/check_setup.rpt
report_design_area > $stage_dir/area.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
