source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# The hand-off netlist, parasitics and functional constraints at one corner,
# with the memory views that MEMORY_VIEWS names (the views folder, or
# "typical" for the kit's typical view), and sign-off's endpoint table of
# the same corner.
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_CELL CHECK_CORNER CHECK_SIGNOFF CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_memory_view: $name is not set"
  }
}
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_SIGNOFF} {
  if {![file exists $::env($name)]} {
    error "check_memory_view: $::env($name) is missing"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "check_memory_view: CHECK_CORNER must be ss or ff"
}
set cell $::env(CHECK_CELL)
array set corner_check {ss {max setup} ff {min hold}}
lassign $corner_check($corner) delay check

# LIMITS
# The hand-off parasitics are the flow's own extraction, and sign-off
# extracts its own. Over every kernel read path to coef_q of release 1.4's
# rmsc and rmsc_l1 the two slacks differed by -1.7 to +2.8 ps. A memory view
# 10% off its clock-to-output time moves the slack by about 37 ps at SS and
# 14 ps at FF, and the kit's typical view by about 136 and 60 ps.
set tolerance 5.0                            ;# ps

# TIMING
set flow_corners [list $corner]
flow_read_libraries $macro_masters
flow_read_lefs $macro_masters
read_verilog $::env(CHECK_NETLIST)
link_design $cell
read_spef $::env(CHECK_SPEF)
flow_read_sdc $::env(CHECK_SDC)

# KERNEL READ PATH
# The worst path from a kernel macro's read data to a coefficient register
set kernels [lmap inst [get_cells -quiet * -filter "ref_name == $ram_master"] {get_full_name $inst}]
if {[llength $kernels] == 0} {
  error "check_memory_view: no $ram_master in $::env(CHECK_NETLIST)"
}
set outputs {}
foreach kernel $kernels {
  lappend outputs {*}[get_pins $kernel/rd_out*]
}
set output_names [lmap pin $outputs {get_full_name $pin}]

# SIGN-OFF
# One row per endpoint: slack, max or min, check, 0, slack in ns, endpoint,
# startpoint
set signoff_rows [dict create]
set signoff_worst ""
set channel [open $::env(CHECK_SIGNOFF)]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lrange $fields 0 2] ne [list slack $delay $check] || [llength $fields] != 7} {
    continue
  }
  lassign $fields - - - - value end start
  set value [expr {$value * 1000.0}]
  dict set signoff_rows $end [list $value $start]
  if {[regexp {(^|/)coef_q\[} $end] && [file dirname $start] in $kernels &&
      ($signoff_worst eq "" || $value < [lindex $signoff_worst 0])} {
    set signoff_worst [list $value $end]
  }
}
close $channel

# The worst kernel read to a coefficient register whose sign-off row is a
# kernel read too. With the kernel hold a register's worst path at FF can
# start at the held register instead, and that row says nothing of the
# memory view; where every coefficient register's row does, the worst other
# register behind the read pins (the read-back word) stands in.
set worst ""
set fallback ""
set others 0
foreach path_end [find_timing_paths -path_delay $delay -through $outputs -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $signoff_rows $end]} {
    continue
  }
  set from_kernel [expr {[file dirname [lindex [dict get $signoff_rows $end] 1]] in $kernels}]
  if {![regexp {(^|/)coef_q\[} $end]} {
    if {$from_kernel && $fallback eq ""} {
      set fallback $path_end
    }
    continue
  }
  if {!$from_kernel} {
    incr others
    continue
  }
  set worst $path_end
  break
}
if {$worst eq "" && $others > 0} {
  set worst $fallback
}
if {$worst eq ""} {
  error "check_memory_view: no $check path from a kernel macro to a register at $corner whose sign-off row is a kernel read"
}
set endpoint [get_full_name [get_property $worst endpoint]]
set slack [get_property $worst slack]
lassign [dict get $signoff_rows $endpoint] signoff_slack signoff_start

# The memory's clock-to-output arc on that path: the read data's arrival less
# the clock pin's, derate included
set arc ""
foreach point [get_property $worst points] {
  set pin_name [get_full_name [get_property $point pin]]
  if {$pin_name in $output_names} {
    set kernel [file dirname $pin_name]
    set clock_arrival [get_property [get_pins $kernel/clk] arrival_${delay}_rise]
    set arc [expr {[get_property $point arrival] - $clock_arrival}]
    break
  }
}
if {$arc eq ""} {
  error "check_memory_view: the path to $endpoint passes no kernel read pin"
}
set difference [expr {$slack - $signoff_slack}]

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner $check, netlist $::env(CHECK_NETLIST), constraints [file tail $::env(CHECK_SDC)]"
foreach master $macro_masters {
  puts $report "library of $master: [flow_macro_lib $master $corner]"
}
puts $report [format "arc %s/clk to %s: %.1f ps as timed" $kernel $pin_name $arc]
puts $report [format "hand-off %8.1f ps  %s from %s" $slack $endpoint $pin_name]
puts $report [format "sign-off %8.1f ps  %s from %s" $signoff_slack $endpoint $signoff_start]
if {$signoff_worst ne ""} {
  puts $report [format "sign-off's worst kernel read to coef_q: %.1f ps at %s" {*}$signoff_worst]
}
if {$others > 0} {
  puts $report "passed over $others coefficient registers whose sign-off row starts at the held register"
  puts $report "the register behind the read pins is $endpoint"
}
puts $report [format "difference %+.1f ps, tolerance %.1f ps" $difference $tolerance]
close $report

if {abs($difference) > $tolerance} {
  error [format "check_memory_view: %s slack at %s to %s is %.1f ps on the hand-off set, %.1f ps at sign-off\
    (%+.1f ps, tolerance %.1f ps)" $check $corner $endpoint $slack $signoff_slack $difference $tolerance]
}
puts [format "check_memory_view: %s at %s agrees with sign-off within %.1f ps (%+.1f ps)" \
        $check $corner $tolerance $difference]
