# CLOCK ARRIVALS
# The arrival of a clock's rising edge at a pin is the mean of its early and
# late arrival in one corner, as the clock check takes it. With both corners
# loaded, the plain pin properties mix them (the early arrival would be the
# fast corner's), so the arrivals are read from the corner's own report.
proc flow_clock_arrival_range {pin_name {corner ss}} {
  with_output_to_variable text {report_arrival -scene $corner [get_pins $pin_name]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name in corner $corner"
  }
  return [list $early $late]
}

proc flow_clock_arrival {pin_name {corner ss}} {
  lassign [flow_clock_arrival_range $pin_name $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the register clock pins of one clock. Pins that no clock
# reaches (spare flops, tied low) are passed by.
proc flow_flop_mean_arrival {clock_name {corner ss}} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name $clocks] ne $clock_name} {
      continue
    }
    set sum [expr {$sum + [flow_clock_arrival [get_full_name $pin] $corner]}]
    incr count
  }
  if {$count == 0} {
    error "no register is clocked by $clock_name"
  }
  return [expr {$sum / $count}]
}

# TREE TAPS
# Nets of the ungated tree of a clock port, in phase with the port, that
# drive tree buffers only. A macro branch hung on one of them moves no
# flop's clock. Each tap is {net driver_pin x y} with the driver's centre
# in database units.
proc flow_drives_buffers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc flow_tree_taps {port_name} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port_name] getNet]
  set taps {}
  set todo [list $start 0]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master] || [string match clock_macro_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set parity [expr {[string match *INV* $master] ? !$inverted : $inverted}]
      lappend todo [$output getNet] $parity
      if {!$parity && [flow_drives_buffers_only [$output getNet]]} {
        set box [$inst getBBox]
        lappend taps [list [$output getNet] "[$inst getName]/Y" \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $taps
}

# MACRO CLOCK GATES
# The clock gate ahead of a macro clock pin, found by walking back from the
# pin through its buffers. Returns the gate's name, or "" where no gate
# stands within a few cells of the pin.
proc flow_macro_gate {iterm} {
  for {set step 0} {$step < 4} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Setup of a gate's enable in one corner and its hold in another, as the
# worst path to the enable pin.
proc flow_gate_slack {gate min_max {corner ""}} {
  set corner_option {}
  if {$corner ne ""} {
    set corner_option [list -corner $corner]
  }
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $min_max {*}$corner_option]
  if {[llength $paths] == 0} {
    error "the enable of clock gate $gate is not timed"
  }
  return [get_property [lindex $paths 0] slack]
}
