source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# WIRE ESTIMATES AGAINST EXTRACTION
# One database timed on one kind of parasitics, the tables written for
# scripts/wire_study.py to pair:
#   tree       placement estimates, as the tree stage times the clock
#   route      the route stage's global routes, kept in the same database
#              as guides, estimated
#   extracted  the flow's extraction (STUDY_SPEF: the ECO stage's first
#              extraction of this database, before.spef)
#   signoff    one corner alone (STUDY_CORNER) on sign-off's parasitics
#              (STUDY_SPEF), as sign-off times the final layout
# The tree, route and extracted sessions load both corners, as the stages
# do. Tables (STUDY_OUT is their prefix):
#   .pins.tsv   every pin of the clk and aclk trees: clock, tree level,
#               kind (cell input or sink), its net and a cell's output net,
#               arrival at SS and FF
#   .pairs.tsv  register-to-register crossings between clk and aclk (launch
#               clock pin, capture clock pin, hold slack at FF)
#   .slack.tsv  worst setup at SS, and worst hold at FF by class
#   .spef       the session's parasitics (estimated ones written out)
foreach name {STUDY_DB STUDY_SDC STUDY_SOURCE STUDY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "wire_study: $name is not set"
  }
}
set source_kind $::env(STUDY_SOURCE)
if {$source_kind ni {tree route extracted signoff}} {
  error "wire_study: STUDY_SOURCE must be tree, route, extracted or signoff"
}
if {$source_kind in {extracted signoff}} {
  if {![info exists ::env(STUDY_SPEF)] || ![file exists $::env(STUDY_SPEF)]} {
    error "wire_study: the $source_kind session needs STUDY_SPEF"
  }
}
if {$source_kind eq "signoff"} {
  if {![info exists ::env(STUDY_CORNER)] || $::env(STUDY_CORNER) ni {ss ff}} {
    error "wire_study: the signoff session needs STUDY_CORNER ss or ff"
  }
  set flow_corners [list $::env(STUDY_CORNER)]
} else {
  set flow_corners {ss ff}
}
if {![file exists $::env(STUDY_DB)]} {
  error "wire_study: $::env(STUDY_DB) is missing"
}
set out $::env(STUDY_OUT)
file mkdir [file dirname $out]

# STUDY_ESTIMATES=platform times the estimates on the platform's per-layer
# figures alone, as the flow did up to release 1.6.
set estimates rules
if {[info exists ::env(STUDY_ESTIMATES)] && $::env(STUDY_ESTIMATES) ne ""} {
  set estimates $::env(STUDY_ESTIMATES)
}
if {$estimates ni {rules platform}} {
  error "wire_study: STUDY_ESTIMATES must be rules or platform"
}
if {$estimates eq "platform"} {
  proc flow_estimate_from_rules {rules} {}
}

flow_read_libraries $macro_masters
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
flow_read_sdc $::env(STUDY_SDC)
flow_set_rc
# STUDY_TRIAL: Tcl run after the wire figures are applied, for a trial of
# other figures (the probes of run wires-1.7)
if {[info exists ::env(STUDY_TRIAL)] && $::env(STUDY_TRIAL) ne ""} {
  puts "wire_study: trial [string trim $::env(STUDY_TRIAL)]"
  uplevel #0 $::env(STUDY_TRIAL)
}
switch $source_kind {
  tree {
    estimate_parasitics -placement -spef_file $out.spef
  }
  route {
    # The route stage's own global routes, kept in its database as guides
    write_guides $out.guides
    estimate_parasitics -global_routing -spef_file $out.spef
  }
  extracted {
    foreach corner $flow_corners {
      read_spef -corner $corner $::env(STUDY_SPEF)
    }
  }
  signoff {
    read_spef $::env(STUDY_SPEF)
  }
}

set block [ord::get_db_block]

# CLOCK TREE PINS
# From each clock port's net down: every input of a buffer, inverter or
# clock gate is a cell input at the depth of its net (the port's net is
# level 0); every register or macro clock pin is a sink.
proc tree_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return ""
}

# One corner alone has no scene of its name: its arrival is read plainly.
proc scene_arrival {pin corner} {
  if {[llength $::flow_corners] == 1} {
    if {$corner ne [lindex $::flow_corners 0]} {
      return ""
    }
    with_output_to_variable text {report_arrival [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at $pin"
    }
    return [format %.2f [expr {($early + $late) / 2.0}]]
  }
  return [format %.2f [flow_clock_arrival $pin $corner]]
}

set channel [open $out.pins.tsv w]
puts $channel "pin\tclock\tlevel\tkind\tnet\tout\tss\tff"
foreach clock_name {clk aclk} {
  set todo [list [[$block findBTerm $clock_name] getNet] 0]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net level]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set output [tree_cell_output $inst]
      set out_net -
      if {$output ne "" && $output ne "NULL"} {
        # A clock gate's enable is no clock pin
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set kind cell
        if {[$output getNet] ne "NULL"} {
          lappend todo [$output getNet] [expr {$level + 1}]
          set out_net [[$output getNet] getName]
        }
      } elseif {[[$inst getMaster] isBlock] || [get_property [get_pins $pin] is_register_clock]} {
        set kind sink
      } else {
        continue
      }
      puts $channel [join [list $pin $clock_name $level $kind [$net getName] $out_net \
        [scene_arrival $pin ss] [scene_arrival $pin ff]] "\t"]
    }
  }
}
close $channel

# CROSSINGS
# Hold at FF (or the session's corner) on every register-to-register path
# between the clocks, by its launch and capture clock pins.
set pair_corner [expr {"ff" in $flow_corners ? "ff" : [lindex $flow_corners 0]}]
proc clock_pin_of {pin_name} {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  # A clock gate's enable is captured at its clock input
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} {
      return [get_full_name $pin]
    }
  }
  return ""
}
set channel [open $out.pairs.tsv w]
puts $channel "launch\tcapture\tfrom\tto\thold_$pair_corner"
foreach {from to} {aclk clk clk aclk} {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $pair_corner] : {}}]
  set path_ends [find_timing_paths -path_delay min {*}$corner_option -from [get_clocks $from] \
    -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000]
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port] || [get_property [get_property $path_end endpoint] is_port]} {
      continue
    }
    set launch [clock_pin_of [get_full_name $start]]
    set capture [clock_pin_of [get_full_name [get_property $path_end endpoint]]]
    if {$launch eq "" || $capture eq ""} {
      error "crossing from [get_full_name $start]: no clock pin at one of its registers"
    }
    puts $channel [join [list $launch $capture $from $to [format %.2f [get_property $path_end slack]]] "\t"]
  }
}
close $channel

# SLACK BY CLASS
# Setup at SS; hold at FF on scan hops (SI), memory pins (a macro's input),
# crossings (launch and capture clocks differ) and the rest (ports apart).
proc hold_class {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return port
  }
  set end [get_full_name [get_property $path_end endpoint]]
  set inst [[ord::get_db_block] findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return memory
  }
  if {[string match */SI $end]} {
    return scan_hop
  }
  set launch [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  if {$launch ne $capture} {
    return crossing
  }
  return other
}
set channel [open $out.slack.tsv w]
puts $channel "class\tcorner\tslack\tendpoint"
proc corner_option {corner} {
  return [expr {[llength $::flow_corners] > 1 ? [list -corner $corner] : {}}]
}
if {"ss" in $flow_corners} {
  # Setup is judged at SS; the worst over the session's corners is the SS one
  set worst [sta::worst_slack -max]
  set path_end [lindex [find_timing_paths -path_delay max {*}[corner_option ss] -group_path_count 1 \
    -endpoint_path_count 1 -slack_max [expr {$worst + 0.01}]] 0]
  puts $channel [join [list setup ss [format %.2f $worst] [get_full_name [get_property $path_end endpoint]]] "\t"]
}
if {"ff" in $flow_corners} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min {*}[corner_option ff] -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 30] {
    set class [hold_class $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  foreach class {scan_hop crossing memory other port} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack endpoint
      puts $channel [join [list hold_$class ff [format %.2f $slack] $endpoint] "\t"]
    } else {
      puts $channel [join [list hold_$class ff none -] "\t"]
    }
  }
}
close $channel
puts "wire_study: $source_kind tables written to $out.*"
