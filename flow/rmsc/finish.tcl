source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc

# FILL
# Fillers carry only the rails, so they go in after routing. Each gap takes
# the flavour of its neighbours, so fillers of all three are offered. Taps
# stay where the floorplan put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps_before
  }
}
set filler_masters {}
foreach vt $vt_flavours {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

# Every site of every row must be covered by a cell, a tap or a filler.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set covered 0
set fillers 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set covered [expr {$covered + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] in $filler_masters} {
    incr fillers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set open_area [expr {($row_area - $covered) / $dbu / $dbu}]
set report [open $stage_dir/fill.rpt w]
puts $report "fillers $fillers"
puts $report "taps $taps"
puts $report [format "row_area_um2 %.3f" [expr {$row_area / $dbu / $dbu}]]
puts $report [format "open_um2 %.3f" $open_area]
close $report
if {abs($open_area) > 0.01} {
  error "rows are not filled: [format %.3f $open_area] um2 open, see $stage_dir/fill.rpt"
}
if {$taps != $taps_before} {
  error "fill changed the taps: $taps_before before, $taps after"
}

# CHECKS
flow_check_macros $stage_dir/macro_check.rpt
flow_check_supplies $stage_dir/supply_check.rpt
flow_check_timing_setup $stage_dir/check_setup.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $filler_masters $stage_dir/$design.v

# TIMING ON EXTRACTED WIRES
flow_extract $stage_dir/$design.spef

set report [open $stage_dir/summary.rpt w]
puts $report [format "setup %.2f" [sta::worst_slack -max]]
puts $report [format "hold %.2f" [sta::worst_slack -min]]
puts $report [format "setup_tns %.2f" [sta::total_negative_slack -max]]
puts $report [format "hold_tns %.2f" [sta::total_negative_slack -min]]
close $report
foreach corner $flow_corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $stage_dir/hold_$corner.rpt
}
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 1 > $stage_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt
