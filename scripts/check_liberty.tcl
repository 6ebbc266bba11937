source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# The block role times the routed layout at one corner and writes its port
# timing; the model role puts the timing model of that corner in a top of
# its own and compares. Both read one copy of the constraints without
# set_driving_cell, as the models are written.
foreach name {CHECK_ROLE CHECK_CORNER CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_liberty: $name is not set"
  }
}
set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
if {$role ni {block model}} {
  error "check_liberty: CHECK_ROLE must be block or model"
}
if {$corner ni {ss ff}} {
  error "check_liberty: CHECK_CORNER must be ss or ff"
}
set needed(block) {CHECK_DB CHECK_SPEF}
set needed(model) {CHECK_LIBERTY CHECK_NETLIST}
foreach name $needed($role) {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_liberty: $name is not set or names no file"
  }
}
file mkdir $work
set sdc_copy [file join $work constraints]
set block_table [file join $work block_$corner.tsv]

# LIMITS
set tolerance 5.0                            ;# ps, model against the block, each port and edge

# PORT TIMING
# Inputs: the latest arrival at the port that meets setup (slack plus
# arrival) and the earliest that meets hold (arrival less slack), so that
# the reference register of the port budgets drops out. Outputs: the
# arrival at the port, which is the clock-to-output time. Untimed is none.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e12}]
}

proc port_timing {} {
  set table {}
  foreach port [all_inputs -no_clocks] {
    set values {}
    foreach edge {rise fall} {
      set late_slack [get_property $port slack_max_$edge]
      set early_slack [get_property $port slack_min_$edge]
      set late_arrival [get_property $port arrival_max_$edge]
      set early_arrival [get_property $port arrival_min_$edge]
      if {[finite $late_slack] && [finite $late_arrival]} {
        lappend values setup_$edge [format %.3f [expr {$late_slack + $late_arrival}]]
      } elseif {[finite $late_slack]} {
        error "check_liberty: [get_full_name $port] has a setup slack but no arrival"
      } else {
        lappend values setup_$edge none
      }
      if {[finite $early_slack] && [finite $early_arrival]} {
        lappend values hold_$edge [format %.3f [expr {$early_arrival - $early_slack}]]
      } elseif {[finite $early_slack]} {
        error "check_liberty: [get_full_name $port] has a hold slack but no arrival"
      } else {
        lappend values hold_$edge none
      }
    }
    dict set table [get_full_name $port] [list input $values]
  }
  foreach port [all_outputs] {
    set values {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $port arrival_${side}_$edge]
        lappend values out_${side}_$edge [expr {[finite $arrival] ? [format %.3f $arrival] : "none"}]
      }
    }
    dict set table [get_full_name $port] [list output $values]
  }
  return $table
}

proc write_table {table file_name} {
  set channel [open $file_name w]
  dict for {port entry} $table {
    lassign $entry direction values
    foreach {metric value} $values {
      puts $channel "$port\t$direction\t$metric\t$value"
    }
  }
  close $channel
}

proc read_table {file_name} {
  set table {}
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      error "check_liberty: unreadable line in $file_name: $line"
    }
    lassign $fields port direction metric value
    dict set table $port direction $direction
    dict set table $port $metric $value
  }
  close $channel
  return $table
}

if {$role eq "block"} {
  # CONSTRAINTS WITHOUT DRIVERS
  file mkdir $sdc_copy
  foreach source_file [glob [file join [file dirname $sdc_file] *.sdc]] {
    set channel [open $source_file]
    set text [read $channel]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
    set channel [open [file join $sdc_copy [file tail $source_file]] w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
  }

  # BLOCK
  set flow_corners [list $corner]
  flow_read_libraries $macro_masters
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  flow_set_rc
  read_spef $::env(CHECK_SPEF)
  flow_read_sdc [file join $sdc_copy [file tail $sdc_file]]
  set table [port_timing]
  if {[dict size $table] == 0} {
    error "check_liberty: the block has no ports"
  }
  write_table $table $block_table
  puts "check_liberty at $corner: block timing of [dict size $table] ports in $block_table"

} else {
  if {![file exists $block_table]} {
    error "check_liberty: $block_table is missing, run the block role first"
  }

  # TOP
  # The top has the block's ports and holds one instance of the model, each
  # pin wired straight to the port of its name. The views carry the grade's
  # cell name.
  if {[info exists ::env(CHECK_CELL)] && $::env(CHECK_CELL) ne ""} {
    set design $::env(CHECK_CELL)
  }
  set channel [open $::env(CHECK_NETLIST)]
  set text [read $channel]
  close $channel
  if {![regexp -indices "module\\s+$design\\s*\\(" $text found]} {
    error "check_liberty: no module $design in $::env(CHECK_NETLIST)"
  }
  set ports {}
  set declarations {}
  foreach line [split [string range $text [lindex $found 1] end] "\n"] {
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    }
  }
  if {[llength $ports] == 0} {
    error "check_liberty: no ports declared in $::env(CHECK_NETLIST)"
  }
  set top_file [file join $work top_$corner.v]
  set channel [open $top_file w]
  puts $channel "module ${design}_top ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_$design ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
  puts $channel "endmodule"
  close $channel

  # MODEL
  read_liberty $::env(CHECK_LIBERTY)
  if {[llength [get_libs -quiet ${design}_$corner]] != 1} {
    error "check_liberty: $::env(CHECK_LIBERTY) holds no library ${design}_$corner"
  }
  foreach master $macro_masters {
    read_liberty [flow_macro_lib $master $corner]
  }
  read_verilog $top_file
  link_design ${design}_top
  set ::clock_tree_built 1
  flow_read_sdc [file join $sdc_copy [file tail $sdc_file]]
  set model [port_timing]
  write_table $model [file join $work model_$corner.tsv]
  set block [read_table $block_table]

  # COMPARISON
  # Worst difference by port group and kind of timing, and every port whose
  # timing the model lacks, adds or misses by more than the tolerance.
  proc port_group {port} {
    foreach {pattern group} {in_* pixel_in out_* pixel_out s_axi_* axi irq axi aresetn axi
                             rst_n control scan_* control} {
      if {[string match $pattern $port]} {
        return $group
      }
    }
    return other
  }
  set faults {}
  set untimed {}
  set worst {}
  set rows {}
  dict for {port entry} $model {
    if {![dict exists $block $port]} {
      lappend faults "$port is a pin of the model but no port of the block"
    }
  }
  dict for {port fields} $block {
    if {![dict exists $model $port]} {
      lappend faults "$port of the block is no pin of the model"
      continue
    }
    lassign [dict get $model $port] direction values
    if {$direction ne [dict get $fields direction]} {
      lappend faults "$port is an $direction of the model but an [dict get $fields direction] of the block"
      continue
    }
    set group [port_group $port]
    foreach {metric value} $values {
      set kind [regsub {_(rise|fall)$} $metric ""]
      set expected [dict get $fields $metric]
      if {$expected eq "none" && $value eq "none"} {
        dict lappend untimed $port $metric
        continue
      }
      if {$expected eq "none" || $value eq "none"} {
        lappend faults "$port $metric: block $expected, model $value"
        continue
      }
      set difference [expr {$value - $expected}]
      lappend rows [format "%s\t%s\t%.3f\t%.3f\t%.3f" $port $metric $expected $value $difference]
      if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s: block %.2f, model %.2f ps, %+.2f" $port $metric $expected $value $difference]
      }
      set key [list $group $kind]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $port]
      }
      dict incr counted $key
    }
  }

  set channel [open [file join $work compare_$corner.tsv] w]
  puts $channel "port\tmetric\tblock_ps\tmodel_ps\tdifference_ps"
  puts $channel [join $rows "\n"]
  close $channel

  set report_file [file join $work liberty_$corner.rpt]
  set report [open $report_file w]
  puts $report "corner $corner, model $::env(CHECK_LIBERTY), tolerance $tolerance ps"
  puts $report [format "%-10s %-8s %6s %9s  %s" group kind edges worst_ps port]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] difference port
    puts $report [format "%-10s %-8s %6d %+9.2f  %s" {*}$key [dict get $counted $key] $difference $port]
  }
  set untimed_ports {}
  dict for {port metrics} $untimed {
    if {[llength $metrics] == 4} {
      lappend untimed_ports $port
    } else {
      lappend untimed_ports "$port ([join $metrics {, }])"
    }
  }
  puts $report "untimed in block and model: [join [lsort -dictionary $untimed_ports] {, }]"
  puts $report "faults [llength $faults]"
  foreach fault $faults {
    puts $report "FAULT $fault"
  }
  close $report
  if {[llength $rows] == 0} {
    error "check_liberty at $corner: no port timing was compared"
  }
  if {[llength $faults] > 0} {
    error "check_liberty at $corner: [llength $faults] faults, see $report_file:\n[join [lrange $faults 0 9] "\n"]"
  }
  puts "check_liberty at $corner: passed, see $report_file"
}
