source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# The change's final database, one corner's sign-off parasitics, and the
# endpoints that the metal stage listed. Setup is reported at SS, hold at FF.
foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_ENDS CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_paths: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set flow_corners [list $corner]
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_set_rc
read_spef $::env(CHECK_SPEF)
flow_read_sdc $sdc_file

set delay [expr {$corner eq "ss" ? "max" : "min"}]
set channel [open $::env(CHECK_ENDS)]
set ends {}
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lappend ends [lindex $line 0]
}
close $channel
if {[llength $ends] == 0} {
  error "eco_paths: no endpoints in $::env(CHECK_ENDS)"
}
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner [expr {$delay eq "max" ? "setup" : "hold"}] slack, ps"
foreach end $ends {
  set path_ends [find_timing_paths -path_delay $delay -to [get_pins $end]]
  if {[llength $path_ends] == 0} {
    error "eco_paths: no timed path ends at $end"
  }
  set path_end [lindex $path_ends 0]
  puts $report [format "%-44s %10.2f  from %s" $end [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]]]
}
close $report
