source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
foreach name {POWER_DB POWER_SPEF POWER_WORK POWER_WINDOWS POWER_MIN_SHARE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_windows: $name is not set"
  }
}
set work $::env(POWER_WORK)
set flow_corners tt
flow_read_libraries $macro_masters
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_spef $::env(POWER_SPEF)
flow_read_sdc $sdc_file

# The clocks are taken out after the constraints are read. Power analysis gives
# every pin of a clock network the full clock rate, whatever activity is set,
# so a gated or stopped clock would be counted as running.
delete_clock [all_clocks]

# NETS AND PINS
set nets {}
set net_pins {}
set pin_total 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  lappend nets [string map {\\ {}} [get_full_name $net]]
  lappend net_pins $pins
  incr pin_total [llength $pins]
}
set register_clock_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} $master]} {
    lappend register_clock_pins {*}[get_pins -quiet -of_objects $inst -filter "name == CLK"]
  }
}
if {[llength $register_clock_pins] == 0} {
  error "power_windows: no register clock pin found"
}
set register_clock_nets {}
foreach pin $register_clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set register_clock_nets [string map {\\ {}} [get_full_name $net]] 1
  }
}

proc write_instances {file_name} {
  set channel [open $file_name w]
  puts $channel "instance\tmaster\tinternal_w\tswitching_w\tleakage_w"
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage
    set master [get_property $inst ref_name]
    puts $channel [format "%s\t%s\t%.6e\t%.6e\t%.6e" [get_full_name $inst] $master $internal $switching $leakage]
  }
  close $channel
}

# WINDOWS
# Each window file gives a net's toggles and its time high, both per ps of the window.
for {set window 0} {$window < $::env(POWER_WINDOWS)} {incr window} {
  set activity [dict create]
  set channel [open [file join $work window$window.act]]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "power_windows: cannot read '$line' in window$window.act"
    }
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $channel

  set covered 0
  foreach name $nets pins $net_pins {
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pins -density $density -duty [expr {min(1.0, $duty)}]
      incr covered [llength $pins]
    } else {
      set_power_activity -pins $pins -density 0 -duty 0
    }
  }
  puts "activity on $covered of $pin_total pins"
  if {$covered < $::env(POWER_MIN_SHARE) * $pin_total} {
    error "power_windows: window $window has activity on $covered of $pin_total pins"
  }
  write_instances [file join $work window$window.power.tsv]

  # Register clock pins: only the nets on register clock pins toggle
  foreach name $nets pins $net_pins {
    if {[dict exists $activity $name] && ![dict exists $register_clock_nets $name]} {
      set_power_activity -pins $pins -density 0 -duty [expr {min(1.0, [lindex [dict get $activity $name] 1])}]
    }
  }
  write_instances [file join $work window$window.clock.tsv]
}
puts "power_windows: [expr {$window}] windows reported"
