source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# A routed database and one mode's constraints, timed at FF for hold in one
# of two ways: as the flow's ECO stage does (both corners loaded, the flow's
# own extraction), or as sign-off does (FF alone, sign-off's parasitics). The
# table lists every endpoint under the slack limit with its class.
foreach name {CHECK_DB CHECK_SDC CHECK_SESSION CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_correlation: $name is not set"
  }
}
set session $::env(CHECK_SESSION)
if {$session ni {flow signoff}} {
  error "hold_correlation: CHECK_SESSION must be flow or signoff"
}
if {$session eq "signoff" && (![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)])} {
  error "hold_correlation: the sign-off session needs CHECK_SPEF"
}
set slack_limit 40.0

if {$session eq "flow"} {
  set flow_corners {ss ff}
} else {
  set flow_corners {ff}
}
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_read_sdc $::env(CHECK_SDC)
flow_set_rc
if {$session eq "flow"} {
  file mkdir [file dirname $::env(CHECK_TABLE)]
  flow_extract [file rootname $::env(CHECK_TABLE)].spef
} else {
  read_spef $::env(CHECK_SPEF)
}

# CLASSES
# Port: the path starts at an input port. Scan hop: it ends on a scan input.
# Macro input, crossing between clk and aclk, or other.
proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port]} {
    return port
  }
  set end_name [get_full_name $end]
  set end_inst [[ord::get_db_block] findInst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]]
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    return macro
  }
  if {[string range $end_name [expr {[string last / $end_name] + 1}] end] eq "SI"} {
    return scan
  }
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  if {$start_clock ne $end_clock} {
    return crossing
  }
  return other
}

set scene [expr {$session eq "flow" ? "ff" : ""}]
set options [list -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_limit]
if {$scene ne ""} {
  lappend options -corner $scene
}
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
  error "hold_correlation: no endpoint under $slack_limit ps, so nothing was compared"
}
puts "hold_correlation: $rows endpoints in $::env(CHECK_TABLE)"
