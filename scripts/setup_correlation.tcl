source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# A routed database and one mode's constraints, timed at SS for setup as the
# flow's ECO stage does: both corners loaded, on the flow's own extraction.
# The table lists every endpoint under the slack limit with its class.
foreach name {CHECK_DB CHECK_SDC CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup_correlation: $name is not set"
  }
}
set slack_limit 200.0
set_thread_count $flow_threads

set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_read_sdc $::env(CHECK_SDC)
flow_set_rc
file mkdir [file dirname $::env(CHECK_TABLE)]
flow_extract [file rootname $::env(CHECK_TABLE)].spef

# CLASSES
# Input: the path starts at an input port. Output: it ends at an output
# port. Macro: it starts or ends at a macro pin. Crossing between clk and
# aclk, or other.
proc pin_inst {pin} {
  set name [get_full_name $pin]
  return [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port]} {
    return input
  }
  if {[get_property $end is_port]} {
    return output
  }
  foreach pin [list $start $end] {
    set inst [pin_inst $pin]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return macro
    }
  }
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  if {$start_clock ne $end_clock} {
    return crossing
  }
  return other
}

set options [list -path_delay max -corner ss -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_limit]
set table [open $::env(CHECK_TABLE) w]
puts $table "endpoint\tclass\tslack_ps\tstart"
set rows 0
foreach path_end [find_timing_paths {*}$options] {
  puts $table [format "%s\t%s\t%.2f\t%s" [get_full_name [get_property $path_end endpoint]] \
    [path_class $path_end] [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  incr rows
}
close $table
if {$rows == 0} {
  error "setup_correlation: no endpoint under $slack_limit ps, so nothing was compared"
}
puts [format "setup_correlation: %d endpoints in %s, worst %.2f ps" $rows $::env(CHECK_TABLE) [sta::worst_slack -max]]
