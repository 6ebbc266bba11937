source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]

set report_file $::env(CHECK_REPORT)

flow_read_lefs [flow_memories]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell that repair or the scan stitch added has no unit in its name. The
# buses are followed through such repeaters to the unit that reads them.
proc unit_of {inst} {
  if {[regexp {(?:^|[./])(u_[A-Za-z0-9]+)[./]} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [unit_of $inst] ne ""} {
    return 0
  }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc net_hpwl {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                 double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
}

# Wire of every output of the source cells that reaches the sink unit,
# through repeaters, as half-perimeter lengths on the placed pins.
proc bus_length {sources sink} {
  set bits 0
  set length 0.0
  foreach inst $sources {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      set wire 0.0
      set reached 0
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set wire [expr {$wire + [net_hpwl $net]}]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[unit_of $load_inst] eq $sink} {
            set reached 1
          } elseif {[is_repeater $load_inst]} {
            foreach out [$load_inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
              }
            }
          }
        }
      }
      if {$reached} {
        incr bits
        set length [expr {$length + $wire}]
      }
    }
  }
  return [list $bits $length]
}

# BUSES
# The line buffers' pack logic writes the window register file, which
# drives the taps of the lane; the read bits of the kernel macros, one or
# two a lane, drive its coefficient registers.
set kernel_master [flow_memory_of fakeram*]
set pack {}
set window {}
set kernel {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $kernel_master} {
    lappend kernel $inst
  } elseif {[$master isBlock]} {
    continue
  } elseif {[unit_of $inst] eq "u_lb"} {
    lappend pack $inst
  } elseif {[unit_of $inst] eq "u_wrf"} {
    lappend window $inst
  }
}

set buses [list window $pack u_wrf taps $window u_lane0 kernel $kernel u_lane0]
if {[llength [lsearch -all -inline -regexp [lmap inst $kernel {$inst getName}] {(^|[./])u_ks1[./]}]] > 0} {
  lappend buses kernel $kernel u_lane1
}
set report [open $report_file w]
foreach {name sources sink} $buses {
  lassign [bus_length $sources $sink] bits length
  if {$bits == 0} {
    error "bus_lengths: no $name bit reaches $sink"
  }
  puts $report [format "%-13s to %-8s bits %4d  wire %9.1f um  mean %6.1f um" $name $sink $bits $length \
    [expr {$length / $bits}]]
}
close $report
