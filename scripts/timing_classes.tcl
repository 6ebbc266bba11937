source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# A routed database, one mode's constraints and one corner's parasitics. The
# report lists the worst paths of the corner and sorts the hold buffers by
# what they protect. CHECK_SPEF=placement times a database that is not yet
# routed on placement estimates, with the tree stage's clock wires.
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_classes: $name is not set"
  }
}
set estimated [expr {$::env(CHECK_SPEF) eq "placement"}]
set inputs [list $::env(CHECK_DB) $::env(CHECK_SDC)]
if {!$estimated} {
  lappend inputs $::env(CHECK_SPEF)
}
foreach file_name $inputs {
  if {![file exists $file_name]} {
    error "timing_classes: $file_name is missing"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "timing_classes: CHECK_CORNER must be ss or ff"
}
set path_count 20
if {[info exists ::env(CHECK_PATHS)]} {
  set path_count $::env(CHECK_PATHS)
}

set flow_corners [list $corner]
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_read_sdc $::env(CHECK_SDC)
flow_set_rc
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
}

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner constraints [file tail $::env(CHECK_SDC)] parasitics [file tail $::env(CHECK_SPEF)]"

# CLASSES
# An endpoint is a scan hop (SI pin), a macro input, a crossing between clk
# and aclk, or other.
proc pin_clock {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc inst_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      return [pin_clock "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc end_class {start_inst end_iterm} {
  set end_inst [$end_iterm getInst]
  set pin [[$end_iterm getMTerm] getName]
  if {[[$end_inst getMaster] isBlock]} {
    return "macro input"
  }
  if {$pin eq "SI"} {
    return "scan hop"
  }
  if {$start_inst ne "NULL"} {
    if {[[$start_inst getMaster] isBlock]} {
      return "macro output"
    }
    set start_clock [inst_clock $start_inst]
    set end_clock [inst_clock $end_inst]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
      return "clk-aclk"
    }
  }
  return "other"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Sinks past a chain of buffers
proc buffered_sinks {net} {
  set sinks {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Driver ahead of a chain of buffers
proc buffered_driver {net} {
  for {set step 0} {$step < 200} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return "NULL"
}

# WORST HOLD PATHS
# The worst path to each endpoint, worst endpoints first.
proc path_rows {delay count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set largest {0 ""}
    set previous ""
    foreach point $points {
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {$step > [lindex $largest 0]} {
          set largest [list $step [get_full_name [get_property $point pin]]]
        }
      }
      set previous $arrival
    }
    lappend rows [list $slack $start $end $largest]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

proc iterm_of {pin_name} {
  set block [ord::get_db_block]
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return "NULL"
  }
  set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

set delay [expr {$corner eq "ff" ? "min" : "max"}]
set title [expr {$corner eq "ff" ? "hold" : "setup"}]
puts $report ""
puts $report "worst $title paths, one per endpoint"
puts $report [format "%8s  %-14s %-48s %-48s %s" slack_ps class start end largest_step]
foreach row [path_rows $delay $path_count] {
  lassign $row slack start end largest
  set end_iterm [iterm_of $end]
  set start_iterm [iterm_of $start]
  set class "port"
  if {$end_iterm ne "NULL"} {
    set start_inst [expr {$start_iterm eq "NULL" ? "NULL" : [$start_iterm getInst]}]
    set class [end_class $start_inst $end_iterm]
  }
  puts $report [format "%8.1f  %-14s %-48s %-48s %.1f ps at %s" $slack $class $start $end {*}$largest]
}

# HOLD BUFFERS BY CLASS
# A hold buffer is counted once, under the class of the first sink past its
# chain; a chain that reaches several classes is counted as mixed.
set counts [dict create]
set sink_groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
    continue
  }
  incr total
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    dict incr counts "unconnected"
    continue
  }
  set driver [buffered_driver [$input getNet]]
  set classes {}
  foreach sink [buffered_sinks [$output getNet]] {
    set class [end_class $driver $sink]
    if {$class ni $classes} {
      lappend classes $class
    }
  }
  if {[llength $classes] == 0} {
    dict incr counts "no sink"
  } elseif {[llength $classes] == 1} {
    dict incr counts [lindex $classes 0]
    foreach sink [buffered_sinks [$output getNet]] {
      regsub -all {\\?\[\d+\\?\]|\$_\w+$} [[$sink getInst] getName] {} register
      dict incr sink_groups [list [lindex $classes 0] $register]
    }
  } else {
    dict incr counts "mixed"
  }
}
puts $report ""
puts $report "hold buffers $total"
foreach class [lsort [dict keys $counts]] {
  puts $report [format "  %-14s %5d" $class [dict get $counts $class]]
}

# The registers behind the buffers of each class (bit indices dropped), the
# six with the most sinks
puts $report ""
puts $report "sinks of the hold buffers by class and register (the six most)"
set groups {}
dict for {key count} $sink_groups {
  lappend groups [list {*}$key $count]
}
foreach class [lsort -unique [lmap group $groups {lindex $group 0}]] {
  set rows [lsort -integer -decreasing -index 2 [lsort -index 1 [lsearch -all -inline -exact -index 0 $groups $class]]]
  foreach row [lrange $rows 0 5] {
    puts $report [format "  %-14s %5d  %s" $class [lindex $row 2] [lindex $row 1]]
  }
}

# SCAN HOPS
# Clock skew of each hop (capture minus launch arrival at the clock pins),
# for hops with and without hold buffers.
proc clock_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  return [get_property $pin arrival_max_rise]
}
set histogram [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set driver [buffered_driver [$si getNet]]
  if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
    continue
  }
  set buffered 0
  set net [$si getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {(^|/)hold\d+$} [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  set skew [expr {[clock_arrival $inst] - [clock_arrival $driver]}]
  set bin [expr {int(floor($skew / 5.0)) * 5}]
  dict incr histogram "$bin $buffered"
}
puts $report ""
puts $report "scan hops by clock skew (capture minus launch, 5 ps bins): without / with a hold buffer on SI"
foreach bin [lsort -integer -unique [lmap key [dict keys $histogram] {lindex $key 0}]] {
  set plain [expr {[dict exists $histogram "$bin 0"] ? [dict get $histogram "$bin 0"] : 0}]
  set padded [expr {[dict exists $histogram "$bin 1"] ? [dict get $histogram "$bin 1"] : 0}]
  puts $report [format "  %4d ps %6d %6d" $bin $plain $padded]
}
# PATHS BETWEEN THE CLOCKS
# Worst path of each direction, and how many endpoints of it fail.
puts $report ""
puts $report "paths between the clocks ($title)"
foreach {from to} {clk aclk aclk clk} {
  set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    puts $report [format "  %-4s to %-4s  no path" $from $to]
    continue
  }
  set worst [lindex $path_ends 0]
  set failing 0
  foreach path_end $path_ends {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  puts $report [format "  %-4s to %-4s  %6d endpoints  worst %8.1f ps  failing %d  %s -> %s" $from $to \
    [llength $path_ends] [get_property $worst slack] $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

close $report
puts "timing_classes: wrote $::env(CHECK_REPORT)"
