source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# One corner a session, as sign-off times them.
foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_PLACED_DEF CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_clocks: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "check_clocks: CHECK_CORNER must be ss or ff"
}
foreach file_name [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_PLACED_DEF)] {
  if {![file exists $file_name]} {
    error "check_clocks: $file_name is missing"
  }
}

# LIMITS
set flop_skew_limit 40.0                     ;# ps, latest minus earliest flop, each clock
set clock_difference_limit 15.0              ;# ps, mean aclk flop minus mean clk flop
set port_register_limit 30.0                 ;# ps, register on a port path from its clock's mean
set added_cell_budget 6000                   ;# clock tree, hold and repair cells after placement
array set macro_lead_window {ss {40.0 60.0} ff {15.0 50.0}}   ;# ps, flop mean minus macro
if {[info exists ::env(CHECK_LEAD_WINDOW)] && $::env(CHECK_LEAD_WINDOW) ne ""} {
  set macro_lead_window($corner) $::env(CHECK_LEAD_WINDOW)
}

set flow_corners [list $corner]
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
read_spef $::env(CHECK_SPEF)

set faults {}
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner"

# ARRIVALS
# Mean of the early and the late arrival of the rising edge at each clock pin.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# A spare flop waits with its clock pin on a tie cell until a change in metal
# uses it, and is counted apart.
proc tied_spare_clock {pin_name} {
  if {![regexp {^(spare_\d+_\d+)/CLK$} $pin_name -> inst_name]} {
    return 0
  }
  set net [[[ord::get_db_block] findInst $inst_name] findITerm CLK]
  set net [$net getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set tied_spares 0

set flop_arrivals(clk) {}
set flop_arrivals(aclk) {}
set macro_arrivals {}
set register_clock [dict create]
foreach pin [get_pins -hierarchical *] {
  set inst [get_cells -of_objects $pin]
  set master [get_name [get_property $inst liberty_cell]]
  set macro_clock [expr {[regexp {^fake} $master] && [get_name $pin] in {clk rclk wclk}}]
  if {!$macro_clock && ![get_property $pin is_register_clock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [tied_spare_clock [get_full_name $pin]]} {
    incr tied_spares
    continue
  }
  if {[llength $clocks] != 1} {
    lappend faults "[get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_name $clocks]
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    lappend faults "[get_full_name $pin] has no clock arrival"
    continue
  }
  dict set register_clock [get_full_name $inst] [list $clock $arrival]
  if {$macro_clock} {
    lappend macro_arrivals [list [get_full_name $pin] $clock $arrival]
  } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
    lappend flop_arrivals($clock) $arrival
  }
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# TREES
foreach clock {clk aclk} {
  set values [lsort -real $flop_arrivals($clock)]
  if {[llength $values] == 0} {
    lappend faults "no flop is clocked by $clock"
    continue
  }
  set flop_mean($clock) [mean $values]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  puts $report [format "clock %-4s flops %5d insertion %6.1f earliest %6.1f latest %6.1f skew %5.1f" \
    $clock [llength $values] $flop_mean($clock) [lindex $values 0] [lindex $values end] $skew]
  if {$skew > $flop_skew_limit} {
    lappend faults [format "skew of %s is %.1f ps, over %.1f" $clock $skew $flop_skew_limit]
  }
}
if {[info exists flop_mean(clk)] && [info exists flop_mean(aclk)]} {
  set difference [expr {$flop_mean(aclk) - $flop_mean(clk)}]
  puts $report [format "aclk_minus_clk %.1f" $difference]
  if {abs($difference) > $clock_difference_limit} {
    lappend faults [format "aclk and clk insertions differ by %.1f ps, over %.1f" $difference $clock_difference_limit]
  }
}

# MACROS
# Each macro clock pin is clocked through its own clock gate, and its lead
# is taken at the pin, behind the gate and the trim buffer. The gate's
# enable check (setup at SS, hold at FF) and the slew at the pin are
# reported beside it.
lassign $macro_lead_window($corner) lead_low lead_high
if {[llength $macro_arrivals] != $macro_clock_pin_count} {
  lappend faults "expected $macro_clock_pin_count macro clock pins, found [llength $macro_arrivals]"
}
set gate_check [expr {$corner eq "ss" ? "max" : "min"}]
set gates {}
set lead_entries {}
foreach entry $macro_arrivals {
  lassign $entry pin clock arrival
  if {![info exists flop_mean($clock)]} {
    continue
  }
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "check_clocks: no pin $pin in $::env(CHECK_DB)"
  }
  set gate [flow_macro_gate $iterm]
  set gate_slack ""
  if {$gate eq ""} {
    lappend faults "$pin is not clocked through a clock gate"
    set gate -
  } elseif {$gate in $gates} {
    lappend faults "$pin shares clock gate $gate with another macro clock pin"
  } else {
    lappend gates $gate
    set gate_slack [flow_gate_slack $gate $gate_check]
  }
  set slew [get_property [get_pins $pin] slew_max_rise]
  set lead [expr {$flop_mean($clock) - $arrival}]
  puts $report [format "macro %-40s %-4s arrival %6.1f lead %5.1f slew %5.1f gate %-46s %s %s" \
    $pin $clock $arrival $lead $slew $gate [expr {$corner eq "ss" ? "setup" : "hold"}] \
    [expr {$gate_slack eq "" ? "-" : [format %.1f $gate_slack]}]]
  if {$lead < $lead_low || $lead > $lead_high} {
    lappend faults [format "%s leads the flops by %.1f ps, outside %.0f to %.0f" $pin $lead $lead_low $lead_high]
  }
  if {$gate_slack ne ""} {
    lappend lead_entries [list $pin $lead $gate_slack]
  }
}

# LEAD WINDOW
# The lead that each macro clock pin could take before one of three groups
# runs out of slack: the paths into the macro and its clock gate's enable
# (a larger lead takes their time at SS) and the paths out of it (a smaller
# lead takes theirs). At FF the paths out of the macro and the gate's enable
# bound it for hold the other way round. Hold into the macro at FF is
# reported but bounds nothing, because it is repaired by buffers, which a
# smaller lead would add to. The window of the design must lie inside.
proc macro_pin_groups {pin_name} {
  set cut [string last / $pin_name]
  set inst [string range $pin_name 0 [expr {$cut - 1}]]
  set clock_pin [string range $pin_name [expr {$cut + 1}] end]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet $inst/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk rclk wclk}} {
      continue
    }
    set direction [get_property $pin direction]
    # The line buffers' write pins belong to wclk, the rest to rclk
    set write_pin [regexp {^(waddr|wdata|wen)_in} $name]
    if {$clock_pin eq "clk" || ($clock_pin eq "wclk") == $write_pin} {
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output" && $clock_pin ne "wclk"} {
        lappend outputs $pin
      }
    }
  }
  return [list $inputs $outputs]
}

proc worst_slack {min_max args} {
  set paths [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set window_low -1e9
set window_high 1e9
puts $report "lead window by macro clock pin (ps): into, out of, gate enable slack, then the lead range they allow"
foreach entry $lead_entries {
  lassign $entry pin lead gate_slack
  lassign [macro_pin_groups $pin] inputs outputs
  if {[llength $inputs] == 0} {
    lappend faults "$pin: no macro input found for the lead window"
    continue
  }
  set in_slack [worst_slack $gate_check -to $inputs]
  set out_slack [expr {[llength $outputs] > 0 ? [worst_slack $gate_check -through $outputs] : ""}]
  if {$in_slack eq "" || ([llength $outputs] > 0 && $out_slack eq "")} {
    lappend faults "$pin: a path group of the lead window is not timed"
    continue
  }
  if {$corner eq "ss"} {
    set high [expr {$lead + min($in_slack, $gate_slack)}]
    set low [expr {$out_slack eq "" ? -1e9 : $lead - $out_slack}]
  } else {
    set low [expr {$lead - $gate_slack}]
    set high [expr {$out_slack eq "" ? 1e9 : $lead + $out_slack}]
  }
  set window_low [expr {max($window_low, $low)}]
  set window_high [expr {min($window_high, $high)}]
  puts $report [format "lead %-40s lead %5.1f into %6.1f out %6s gate %6.1f allows %s to %s" $pin $lead $in_slack \
    [expr {$out_slack eq "" ? "-" : [format %.1f $out_slack]}] $gate_slack \
    [expr {$low < -1e8 ? "any" : [format %.1f $low]}] [expr {$high > 1e8 ? "any" : [format %.1f $high]}]]
}
puts $report [format "lead_window derived %s to %s, design %.0f to %.0f" \
  [expr {$window_low < -1e8 ? "any" : [format %.1f $window_low]}] \
  [expr {$window_high > 1e8 ? "any" : [format %.1f $window_high]}] $lead_low $lead_high]
if {$lead_low < $window_low || $lead_high > $window_high} {
  lappend faults [format "the design's lead window %.0f to %.0f ps is not inside the derived one %.1f to %.1f" \
    $lead_low $lead_high $window_low $window_high]
}

# PORT REGISTERS
# Registers that take a port's data or drive a port, against the mean of
# their clock's flops.
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set inst [get_full_name [get_cells -of_objects [$path pin]]]
  if {[dict exists $register_clock $inst]} {
    dict set port_registers $inst 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      break
    }
  }
}
set worst_port 0.0
set worst_register ""
foreach inst [dict keys $port_registers] {
  lassign [dict get $register_clock $inst] clock arrival
  set offset [expr {$arrival - $flop_mean($clock)}]
  if {abs($offset) > abs($worst_port)} {
    set worst_port $offset
    set worst_register $inst
  }
}
puts $report [format "port_registers %d worst %.1f at %s" [dict size $port_registers] $worst_port $worst_register]
if {[dict size $port_registers] == 0} {
  lappend faults "no register on a port path was found"
}
if {abs($worst_port) > $port_register_limit} {
  lappend faults [format "port register %s is %.1f ps from its clock's mean, over %.1f" \
    $worst_register $worst_port $port_register_limit]
}

# CELLS AFTER PLACEMENT
# Hold buffers keep the name that repair gives them, also inside a unit.
# Fillers are left out of the count.
set placed_cells ""
set channel [open $::env(CHECK_PLACED_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> placed_cells]} {
    break
  }
}
close $channel
if {$placed_cells eq ""} {
  error "check_clocks: no COMPONENTS in $::env(CHECK_PLACED_DEF)"
}
set cells 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
}
set added [expr {$cells - $placed_cells}]
puts $report "hold_buffers $hold_buffers"
puts $report "spare_flops_with_tied_clock $tied_spares"
puts $report "cells_after_placement $added (budget $added_cell_budget)"
if {$added > $added_cell_budget} {
  lappend faults "$added cells were added after placement, over the budget of $added_cell_budget"
}

puts $report "faults [llength $faults]"
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report
if {[llength $faults] > 0} {
  error "check_clocks at $corner: [llength $faults] faults, see $::env(CHECK_REPORT):\n[join [lrange $faults 0 9] "\n"]"
}
puts "check_clocks at $corner: passed, see $::env(CHECK_REPORT)"
