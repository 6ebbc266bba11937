# TIMING CONSTRAINTS
# check_setup prints nothing on a clean design, so any line in its report
# (unconstrained endpoint, missing clock, loop, unclocked register) stops the flow.
proc flow_check_timing_setup {report_file} {
  check_setup -verbose > $report_file
  flow_drop_spare_clocks $report_file
  if {[file size $report_file] > 0} {
    set channel [open $report_file]
    set head [lrange [split [read $channel] "\n"] 0 9]
    close $channel
    error "constraint check failed, see $report_file:\n[join $head "\n"]"
  }
}

# A spare flop's clock pin is tied low on purpose, and check_setup lists it
# as unclocked. Such pins are taken out of that warning, and the warning goes
# when no other pin is left in it.
proc flow_spare_clock_pin {name} {
  set block [ord::get_db_block]
  if {![regexp {^(spare_[0-9]+_[0-9]+)/(\w+)$} $name -> inst_name pin]} {
    return 0
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match spare_tie_* [[$driver getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc flow_drop_spare_clocks {report_file} {
  set channel [open $report_file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set kept {}
  set dropped 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      lappend kept $line
      continue
    }
    set pins {}
    while {$i + 1 < [llength $lines] && [regexp {^\s+(\S+)$} [lindex $lines [expr {$i + 1}]] -> pin]} {
      incr i
      if {[flow_spare_clock_pin $pin]} {
        incr dropped
      } else {
        lappend pins $pin
      }
    }
    if {[llength $pins] > 0} {
      lappend kept "Warning: There are [llength $pins] unclocked register/latch pins."
      foreach pin $pins {
        lappend kept "  $pin"
      }
    }
  }
  set channel [open $report_file w]
  if {[llength $kept] > 0 && [join $kept ""] ne ""} {
    puts $channel [join $kept "\n"]
  }
  close $channel
  if {$dropped > 0} {
    puts "check_setup: $dropped spare flop clock pins tied low"
  }
}

# MACROS
# Every macro must be fixed inside the core, on the manufacturing grid, and
# clear of every other macro.
proc flow_check_macros {report_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  set channel [open $report_file w]
  puts $channel "macros [llength $macros]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    error "illegal macro placement, see $report_file:\n[join $faults "\n"]"
  }
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net, and each supply
# net must be one connected grid. The floorplan stage checks the grid before
# any cell is placed.
proc flow_check_supplies {report_file {floorplanning 0}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[$mterm getName] is on no net"
      } elseif {[$net getSigType] ne [$mterm getSigType]} {
        lappend faults "[$inst getName]/[$mterm getName] is on [$net getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [list -net [$net getName]]
    if {$floorplanning} {
      lappend options -floorplanning
    }
    set error_file [file rootname $report_file].[$net getName].rpt
    # A failed check raises an error in some releases and returns 0 in others
    set status [catch {check_power_grid {*}$options -error_file $error_file} result]
    if {$status || $result eq "0"} {
      lappend faults "grid of [$net getName] is not connected: $result"
    }
  }
  set channel [open $report_file w]
  puts $channel "supply faults [llength $faults]"
  foreach fault [lrange $faults 0 199] {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    error "unconnected supply, see $report_file:\n[join [lrange $faults 0 9] "\n"]"
  }
}

# GLOBAL ROUTING
# The router lists each gcell edge over its capacity in the congestion
# report, and writes no report when there is none; the caller deletes an
# old report first. Detailed routing starts only from a global route with
# no edge over.
proc flow_check_overflow {report_file} {
  if {![file exists $report_file]} {
    return
  }
  set channel [open $report_file]
  set over [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$over > 0} {
    error "global routing left $over gcell edges over capacity, see $report_file"
  }
}
