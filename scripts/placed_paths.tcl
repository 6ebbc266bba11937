source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# A placed database, timed at SS on placement estimates. The report gives the
# worst setup slack of the lanes' front stage and of the kernel reads into
# the coefficient registers, then runs the global route alone for its
# overflow. Nothing is written back to the database.
foreach name {CHECK_DB CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "placed_paths: $name is not set"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  error "placed_paths: $::env(CHECK_DB) is missing"
}
set work [file dirname $::env(CHECK_REPORT)]
file mkdir $work
set_thread_count $flow_threads

flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
flow_read_sdc $sdc_file
flow_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report [open $::env(CHECK_REPORT) w]
puts $report "database [file normalize $::env(CHECK_DB)]"
puts $report "corner ss constraints [file tail $sdc_file] parasitics placement"

# PATH GROUPS
# Each group is timed as the worst path between its start and end pins, with
# the endpoint count and those that miss.
proc group_line {report name from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "placed_paths: group $name has no start or end pins"
  }
  set path_ends [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack \
                   -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    error "placed_paths: group $name has no timed path"
  }
  set worst [lindex $path_ends 0]
  set failing 0
  foreach path_end $path_ends {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  puts $report [format "%-14s %6d endpoints  worst %8.2f ps  failing %d  %s -> %s" $name [llength $path_ends] \
    [get_property $worst slack] $failing [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

proc register_pins {pattern pin} {
  return [get_pins -quiet -hierarchical "${pattern}/$pin"]
}

set lane_launch [concat [register_pins {*u_lane*/tap_q*} CLK] [register_pins {*u_lane*/coef_q*} CLK]]
set lane_capture [register_pins {*u_lane*/middle_q*} D]
set macro_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend macro_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set coefficient_capture [register_pins {*u_lane*/coef_q*} D]

puts $report ""
puts $report "worst setup by group"
puts $report [format "%-14s %s" all "worst [format %.2f [sta::worst_slack -max]] ps"]
group_line $report "front stage" $lane_launch $lane_capture
group_line $report "memory out" $macro_outputs $coefficient_capture

# GLOBAL ROUTE
# The level's layer adjustments, as at the route stage, with no clock tree yet.
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set congestion $work/placed_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set over 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set over [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts $report ""
puts $report "global route: $over gcell edges over capacity"
close $report
puts "placed_paths: wrote $::env(CHECK_REPORT)"
