source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# A routed database, the functional constraints and one corner's parasitics.
# MEMORY_VIEWS picks the memories' model (the derived views, or "typical"
# for the kit's typical view at every corner). CHECK_SPEF=placement times a
# placed database on placement estimates with ideal clocks, for floorplan
# trials.
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "memory_paths: $name is not set"
  }
}
set estimated [expr {$::env(CHECK_SPEF) eq "placement"}]
set inputs [list $::env(CHECK_DB) $::env(CHECK_SDC)]
if {!$estimated} {
  lappend inputs $::env(CHECK_SPEF)
}
foreach file_name $inputs {
  if {![file exists $file_name]} {
    error "memory_paths: $file_name is missing"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "memory_paths: CHECK_CORNER must be ss or ff"
}

set flow_corners [list $corner]
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built [expr {!$estimated}]
flow_read_sdc $::env(CHECK_SDC)
flow_set_rc
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
}

set report [open $::env(CHECK_REPORT) w]
set model [expr {$memory_views eq "typical" ? "typical view at every corner" : "derived views from $memory_views"}]
puts $report "corner $corner constraints [file tail $::env(CHECK_SDC)] memories: $model[expr {$estimated ? ", placement estimates, ideal clocks" : ""}]"
foreach master $macro_masters {
  puts $report "library of $master: [flow_macro_lib $master $corner]"
}

# MEMORY CLASSES
# Kernel store (the kernel macros), line buffer (the register-file macros);
# a path out of a kernel macro into the register block is the readback.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $ram_master} {
    lappend memories [list [$inst getName] "kernel store" rd_out]
  } elseif {$master eq $regfile_master} {
    lappend memories [list [$inst getName] "line buffer" rdata_out]
  }
}
if {[llength $memories] == 0} {
  error "memory_paths: no memory in $::env(CHECK_DB)"
}

proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

proc path_row {path_end} {
  list [expr {[get_property $path_end slack] * 1.0}] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

# Worst path by class, direction and check: into each memory, and out of it
# to each kind of endpoint
array set worst {}
proc keep {key row} {
  global worst
  if {![info exists worst($key)] || [lindex $row 0] < [lindex $worst($key) 0]} {
    set worst($key) $row
  }
}

set arc_shown 0
foreach memory $memories {
  lassign $memory inst class output
  set inputs [get_pins -quiet $inst/* -filter "direction == input"]
  set data_inputs {}
  foreach pin $inputs {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend data_inputs $pin
    }
  }
  set outputs [get_pins -quiet $inst/$output*]
  if {[llength $data_inputs] == 0 || [llength $outputs] == 0} {
    error "memory_paths: $inst has no data pins"
  }
  foreach {check delay} {setup max hold min} {
    set path_end [worst_path $delay -to $data_inputs]
    if {$path_end ne ""} {
      keep [list $class into $check] [path_row $path_end]
    }
    foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 2000 \
                        -endpoint_path_count 1 -through $outputs] {
      set row [path_row $path_end]
      set out_class [expr {$class eq "kernel store" && [string match *acc_rdata* [lindex $row 2]] ? "readback" : $class}]
      keep [list $out_class "out of" $check] $row
    }
  }

  # The memory's own clock-to-output arc on one kernel read path, as timed:
  # the read data's arrival less the clock pin's
  if {!$arc_shown && $class eq "kernel store"} {
    set path_end [worst_path max -through $outputs]
    set point [lindex [get_property $path_end points] 0]
    set pin_name [get_full_name [get_property $point pin]]
    set clock_arrival [expr {$estimated ? 0.0 : [get_property [get_pins $inst/clk] arrival_max_rise]}]
    if {$pin_name in [lmap pin $outputs {get_full_name $pin}]} {
      puts $report [format "arc %s/clk to %s: %.1f ps as timed, late derate included (clock pin at %.1f ps)" \
                      $inst $pin_name [expr {[get_property $point arrival] - $clock_arrival}] $clock_arrival]
      set arc_shown 1
    }
  }
}
if {!$arc_shown} {
  error "memory_paths: no kernel-store read arc found on a timed path"
}

puts $report ""
puts $report [format "%-13s %-7s %-6s %9s  %-56s %s" class path check slack_ps start end]
foreach class {"kernel store" "readback" "line buffer"} {
  foreach direction {into "out of"} {
    foreach check {setup hold} {
      set key [list $class $direction $check]
      if {![info exists worst($key)]} {
        if {$class ne "readback" || $direction eq "out of"} {
          error "memory_paths: no $check path $direction $class"
        }
        continue
      }
      lassign $worst($key) slack start end
      puts $report [format "%-13s %-7s %-6s %9.1f  %-56s %s" $class $direction $check $slack $start $end]
    }
  }
}
close $report
