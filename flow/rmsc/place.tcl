source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set stage_dir $build_dir/place
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
flow_read_libraries $macro_masters
read_db $build_dir/floorplan/$design.odb
flow_read_sdc $sdc_file
flow_set_rc
flow_dont_use
flow_padding
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# SCAN CHAINS
scan_stitch $scan_chains $scan_lockup_master $scan_buffer_master $stage_dir/scan_chains.rpt
scan_enable_tree $scan_enable $scan_enable_buffer_master $scan_enable_fanout $stage_dir/scan_enable.rpt
buffer_ports

# SPARES
# The chains are stitched first, so that no spare flop joins them.
spare_insert $stage_dir/spares.rpt
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -skip_initial_place
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/global_place_wns.rpt

# REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
estimate_parasitics -placement

# CHECKS AND REPORTS
global_connect
flow_check_macros $stage_dir/macro_check.rpt
flow_check_supplies $stage_dir/supply_check.rpt
flow_check_timing_setup $stage_dir/check_setup.rpt

report_worst_slack -max > $stage_dir/wns.rpt
report_tns -max > $stage_dir/tns.rpt
report_worst_slack -min > $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 1 > $stage_dir/setup_paths.rpt
report_design_area > $stage_dir/area.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

# Cells and area by the first unit instance in each name;
# repair and scan cells without such a prefix count as top-level glue.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {(?:^|[./])(u_[A-Za-z0-9]+)[./]} [$inst getName] -> unit]} {
    set unit $design
  }
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] +
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $stage_dir/units.rpt w]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-10s %7d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $report

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# CONGESTION ESTIMATE
# Global routes are made for the congestion report only and are not saved.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
