source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/eco
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
flow_dont_use
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# A sign-off run's own files are used where ECO_SPEF_DIR names its
# parasitics folder (SS.spef and FF.spef), otherwise the routed wires are
# extracted here with the platform's rules.
proc eco_read_parasitics {tag} {
  global flow_corners corner_tag platform_dir stage_dir
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" && $tag eq "before"} {
    foreach corner $flow_corners {
      read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $corner_tag($corner).spef]
    }
    return
  }
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $stage_dir/$tag.spef
  read_spef $stage_dir/$tag.spef
}

proc eco_timing_report {file_name} {
  global flow_corners
  set channel [open $file_name w]
  puts $channel [format "setup %.2f" [sta::worst_slack -max]]
  puts $channel [format "hold %.2f" [sta::worst_slack -min]]
  close $channel
  foreach corner $flow_corners {
    report_checks -path_delay max -corner $corner -format end -group_path_count 10 >> $file_name
    report_checks -path_delay min -corner $corner -format end -group_path_count 10 >> $file_name
  }
}

eco_read_parasitics before
eco_timing_report $stage_dir/before.rpt

# NET SIGNATURES
# Pins and places of every signal net, so that the nets that the repair
# touched can be found and their old wires removed.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
set cells_before [llength [[ord::get_db_block] getInsts]]

# MACRO BRANCH TRIM
# The tree stage sets each macro's branch from placement estimates, which
# missed the routed arrival of one branch by 17 ps. Each branch buffer whose
# macro does not lead the flops by 50 ps within the tolerance is sized again
# here on the extracted wires. A size swap leaves every other wire in place.
# With both corners loaded, the late arrival is the slow corner's.
set macro_lead 50.0
set macro_lead_tolerance 8.0
set branch_sizes {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc late_flop_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[get_name [get_property $pin clocks]] ne $clock_name} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc branch_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [get_property [get_pins $sink] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set flop_mean [dict create]
foreach clock_name {clk aclk} {
  dict set flop_mean $clock_name [late_flop_mean $clock_name]
}
set trim_report [open $stage_dir/macro_trim.rpt w]
set trimmed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clock_macro_* [$inst getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set clock_name [get_name [get_property [get_pins [lindex $sinks 0]] clocks]]
  set target [expr {[dict get $flop_mean $clock_name] - $macro_lead}]
  set old_master [[$inst getMaster] getName]
  set old_arrival [branch_arrival $sinks]
  set best [list [expr {abs($old_arrival - $target)}] $old_master $old_arrival]
  if {[lindex $best 0] > $macro_lead_tolerance} {
    # The tree stage marked the branch buffers dont_touch against the repairs.
    $inst setDoNotTouch 0
    foreach master $branch_sizes {
      $inst swapMaster [$db findMaster $master]
      set trial [branch_arrival $sinks]
      if {abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] $master $trial]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 1]]
    $inst setDoNotTouch 1
  }
  lassign $best error master arrival
  if {$master ne $old_master} {
    incr trimmed
  }
  puts $trim_report [format "%-16s %-20s -> %-20s lead %5.1f -> %5.1f ps" [$inst getName] \
    $old_master $master [expr {$target - $old_arrival + $macro_lead}] [expr {$target - $arrival + $macro_lead}]]
}
close $trim_report

# REPAIR
# Only ends that miss on extracted wires are repaired; an ECO that finds
# nothing leaves the routed database as it is.
set eco_setup_margin 0
set eco_hold_margin 0
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set touched {}
if {$trimmed > 0 || $setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  global_route -start_incremental
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_connect
  set after [net_signatures]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  set block [ord::get_db_block]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
  set report [open $stage_dir/changes.rpt w]
  puts $report "cells [expr {[llength [$block getInsts]] - $cells_before}]"
  puts $report "touched_nets [llength $touched]"
  close $report
  eco_read_parasitics after
  eco_timing_report $stage_dir/after.rpt
} else {
  set report [open $stage_dir/changes.rpt w]
  puts $report "cells 0"
  puts $report "touched_nets 0"
  close $report
}

# CHECKS AND REPORTS
global_connect
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
flow_check_supplies $stage_dir/supply_check.rpt
flow_check_timing_setup $stage_dir/check_setup.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
