source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# One session reads one SDC on the final layout at both corners and writes
# the slack of every port and the worst slack of each corner. Given a table
# of the repository's constraints (CHECK_AGAINST), it compares; given
# CHECK_STANDALONE, the file must hold plain SDC commands only.
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_sdc: $name is not set"
  }
}
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC} {
  if {![file exists $::env($name)]} {
    error "check_sdc: $::env($name) is missing"
  }
}
set against ""
if {[info exists ::env(CHECK_AGAINST)] && $::env(CHECK_AGAINST) ne ""} {
  set against $::env(CHECK_AGAINST)
  if {![file exists $against]} {
    error "check_sdc: $against is missing"
  }
}
set standalone [expr {[info exists ::env(CHECK_STANDALONE)] && $::env(CHECK_STANDALONE) eq "1"}]

# LIMITS
set tolerance 0.01                           ;# ps, written with four decimals

# STANDALONE
# Every command, and every command in brackets, must be an SDC command, and
# no variable, path or file command may remain outside braces.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay
  set_output_delay set_load set_driving_cell set_input_transition set_case_analysis
  set_timing_derate set_false_path set_multicycle_path set_max_delay set_min_delay
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
if {$standalone} {
  set channel [open $::env(CHECK_SDC)]
  set text [read $channel]
  close $channel
  set faults {}
  set commands 0
  set number 0
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set outside [regsub -all {\{[^{}]*\}} $line "{}"]
    set command [lindex [split $line] 0]
    if {$command ni $sdc_commands} {
      lappend faults "line $number: $command is no SDC command"
    }
    foreach {- query} [regexp -all -inline {\[\s*([^\s\]]+)} $outside] {
      if {$query ni $query_commands} {
        lappend faults "line $number: \[$query is no object query"
      }
    }
    if {[regexp {[$;]|::|\m(source|glob|exec|file|open)\M|/opt/|\$env} $outside]} {
      lappend faults "line $number: $line"
    }
    incr commands
  }
  if {$commands == 0} {
    lappend faults "no command in $::env(CHECK_SDC)"
  }
  if {[llength $faults] > 0} {
    error "check_sdc: $::env(CHECK_SDC) does not stand alone:\n[join [lrange $faults 0 9] "\n"]"
  }
  puts "check_sdc: $::env(CHECK_SDC) holds $commands plain SDC commands"
}

# TIMING
set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_set_rc
read_spef $::env(CHECK_SPEF)
flow_read_sdc $::env(CHECK_SDC)

set table {}
foreach corner $flow_corners {
  dict set table worst_setup_$corner [format %.3f [sta::worst_slack -max -corner $corner]]
  dict set table worst_hold_$corner [format %.3f [sta::worst_slack -min -corner $corner]]
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  dict set table period_$clock [format %.3f [get_property [get_clocks $clock] period]]
}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e12} {
        set slack [format %.3f $slack]
      } else {
        set slack none
      }
      dict set table "[get_full_name $port] slack_${side}_$edge" $slack
    }
  }
}
set channel [open $::env(CHECK_TABLE) w]
dict for {key value} $table {
  puts $channel "$key\t$value"
}
close $channel

# COMPARISON
if {$against ne ""} {
  set reference {}
  set channel [open $against]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "check_sdc: unreadable line in $against: $line"
    }
    dict set reference {*}$fields
  }
  close $channel
  set faults {}
  set compared 0
  dict for {key value} $reference {
    if {![dict exists $table $key]} {
      lappend faults "$key is missing"
      continue
    }
    set found [dict get $table $key]
    if {$value eq "none" || $found eq "none"} {
      if {$value ne $found} {
        lappend faults "$key: $value, hand-off $found"
      }
      continue
    }
    incr compared
    if {abs($found - $value) > $tolerance} {
      lappend faults "$key: $value, hand-off $found"
    }
  }
  foreach key [dict keys $table] {
    if {![dict exists $reference $key]} {
      lappend faults "$key is new"
    }
  }
  if {$compared == 0} {
    error "check_sdc: nothing was compared against $against"
  }
  if {[llength $faults] > 0} {
    error "check_sdc: $::env(CHECK_SDC) times differently from the repository's constraints,\
      [llength $faults] faults:\n[join [lrange $faults 0 9] "\n"]"
  }
  puts "check_sdc: $::env(CHECK_SDC) gives the same $compared slacks and periods"
}
