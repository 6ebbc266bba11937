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
flow_padding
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
  flow_extract $stage_dir/$tag.spef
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

# Wires of the nets whose pins changed are removed and the incremental route
# that the caller opened is closed, then the router finishes them.
proc eco_reroute {before} {
  global stage_dir
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
  return [llength $touched]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set touched_total 0

# MACRO BRANCHES
# The tree stage taps each macro's branch from placement estimates, which
# missed the routed arrival by up to 20 ps. Here each macro clock pin is
# measured on the extracted wires, and one that does not lead the flops by
# 50 ps within the tolerance gets the size of its trim buffer whose timing on
# those wires comes closest. The trim buffer stands between the pin's clock
# gate and the pin, and the swap touches its two short nets only, so no
# other pin and no flop moves. The gate's delay follows the trim buffer's
# input load and is part of what is measured. The touched nets are routed
# and extracted again, and the next round measures the result.
set macro_lead 50.0
set macro_lead_tolerance 3.0
set macro_rounds 3
set trim_ladder {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}

proc pin_arrival {name} {
  return [flow_clock_arrival $name]
}

proc trim_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc branch_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [pin_arrival $sink]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set trims {}
foreach inst [$block getInsts] {
  if {[string match clock_macro_trim_* [$inst getName]]} {
    lappend trims [$inst getName]
  }
}
set trims [lsort -dictionary $trims]
if {[llength $trims] != $macro_clock_pin_count} {
  error "expected $macro_clock_pin_count macro clock trim buffers, found [llength $trims]"
}

# AXI CLOCK BALANCE
# The tree stage balances aclk to clk with buffers at the aclk port, on
# placement estimates; the routed clk tree came out 12 to 15 ps slower
# than estimated, and the ECO then padded the aclk to clk paths for hold.
# The first two balance buffers are sized again in the same rounds, on the
# extracted wires at FF, where the hold of the paths between the clocks is
# judged. The first drives the second alone, and its slowest sizes are the
# delay cells. The gap is checked at SS too, where the clock check holds it
# to 15 ps as at FF: the aclk tree's few large stages and the clk tree's
# many small ones scale apart, so that a gap of +2.9 ps at FF has come with
# 14.4 to 17.0 ps at SS. A size is then taken only if it leaves the SS gap
# within balance_ss_limit, the check's 15 ps less the FF tolerance.
set balance_tolerance 3.0
set balance_ss_limit 12.0
set balance_ladder {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L}
set balance_buffer ""
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clock_balance_* [[$iterm getInst] getName]]} {
    set balance_buffer [[$iterm getInst] getName]
  }
}
set balance_second ""
if {$balance_buffer ne ""} {
  foreach iterm [[[[$block findInst $balance_buffer] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_balance_* [[$iterm getInst] getName]]} {
      set balance_second [[$iterm getInst] getName]
    }
  }
}
set balance_corner ff

set branch_report [open $stage_dir/macro_branch.rpt w]
for {set round 0} {$round <= $macro_rounds} {incr round} {
  set flop_mean [dict create]
  foreach clock_name {clk aclk} {
    dict set flop_mean $clock_name [flow_flop_mean_arrival $clock_name]
  }
  set off {}
  set balance_clk [flow_flop_mean_arrival clk $balance_corner]
  set balance_clk_ss [flow_flop_mean_arrival clk ss]
  set gap [expr {[flow_flop_mean_arrival aclk $balance_corner] - $balance_clk}]
  set gap_ss [expr {[flow_flop_mean_arrival aclk ss] - $balance_clk_ss}]
  if {$balance_buffer ne ""} {
    puts $branch_report [format "round %d %-20s %-20s aclk_minus_clk %5.1f ps ss %5.1f ps" $round $balance_buffer \
      [[[$block findInst $balance_buffer] getMaster] getName] $gap $gap_ss]
    if {abs($gap) > $balance_tolerance || abs($gap_ss) > $balance_ss_limit} {
      lappend off $balance_buffer
    }
  }
  foreach name $trims {
    set inst [$block findInst $name]
    set sinks [trim_sinks $inst]
    set clock_name [get_name [get_property [get_pins [lindex $sinks 0]] clocks]]
    set lead [expr {[dict get $flop_mean $clock_name] - [branch_arrival $sinks]}]
    puts $branch_report [format "round %d %-20s %-20s lead %5.1f ps" $round $name \
      [[$inst getMaster] getName] $lead]
    if {abs($lead - $macro_lead) > $macro_lead_tolerance} {
      lappend off $name
    }
  }
  if {[llength $off] == 0 || $round == $macro_rounds} {
    break
  }

  global_route -start_incremental
  set before [net_signatures]
  set swapped 0
  if {$balance_buffer in $off} {
    set balance_cells [list $balance_buffer]
    if {$balance_second ne ""} {
      lappend balance_cells $balance_second $balance_buffer
    }
    set old_masters [lmap name [lsort -unique $balance_cells] {[[$block findInst $name] getMaster] getName}]
    foreach name $balance_cells {
      set inst [$block findInst $name]
      set best {}
      foreach master $balance_ladder {
        $inst swapMaster [$db findMaster $master]
        set trial [expr {[flow_flop_mean_arrival aclk $balance_corner] - $balance_clk}]
        set trial_ss [expr {[flow_flop_mean_arrival aclk ss] - $balance_clk_ss}]
        # A size that leaves SS over its limit ranks behind every one within it
        set cost [expr {abs($trial_ss) > $balance_ss_limit ? 1000.0 + abs($trial_ss) : abs($trial)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $master $trial $trial_ss]
        }
      }
      lassign $best cost master trial trial_ss
      $inst swapMaster [$db findMaster $master]
      puts $branch_report [format "  %-20s -> %-20s predicted aclk_minus_clk %5.1f ps ss %5.1f ps" \
        $name $master $trial $trial_ss]
    }
    set new_masters [lmap name [lsort -unique $balance_cells] {[[$block findInst $name] getMaster] getName}]
    if {$new_masters ne $old_masters} {
      incr swapped
    }
    set off [lsearch -all -inline -not -exact $off $balance_buffer]
  }
  foreach name $off {
    set inst [$block findInst $name]
    set sinks [trim_sinks $inst]
    set clock_name [get_name [get_property [get_pins [lindex $sinks 0]] clocks]]
    set target [expr {[dict get $flop_mean $clock_name] - $macro_lead}]
    set old_master [[$inst getMaster] getName]
    set best {}
    $inst setDoNotTouch 0
    foreach master $trim_ladder {
      $inst swapMaster [$db findMaster $master]
      set arrival [branch_arrival $sinks]
      if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $master $arrival]
      }
    }
    lassign $best error master arrival
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch 1
    if {$master ne $old_master} {
      incr swapped
    }
    puts $branch_report [format "  %-20s -> %-20s predicted lead %5.1f ps" $name $master \
      [expr {$target + $macro_lead - $arrival}]]
  }
  detailed_placement
  incr touched_total [eco_reroute $before]
  eco_read_parasitics round$round
  if {$swapped == 0} {
    break
  }
}
close $branch_report

# HOLD MARGINS BY CLASS
# Paths between registers take the general margin from the repair itself.
# Paths between clk and aclk take the rest of theirs as hold uncertainty
# between the two clocks, macro inputs as hold uncertainty on the macro clock
# pins, which replaces the clocks' own, and input ports as a lower minimum
# input delay. All are set in this session only.
# A level's constraints may source those of another level beside them.
proc constraints_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
    append text "\n" [constraints_text [file join [file dirname $path] $name]]
  }
  return $text
}
set constraints_text [constraints_text $sdc_file]
if {![regexp {set_clock_uncertainty -hold (\S+) \[all_clocks\]} $constraints_text -> clock_hold_uncertainty]} {
  error "no hold uncertainty for all clocks in $sdc_file"
}
set crossing_uncertainty [expr {$clock_hold_uncertainty + $eco_crossing_hold_margin - $eco_hold_margin}]
set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks aclk] -to [get_clocks clk]

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $eco_macro_hold_margin - $eco_hold_margin}] \
  [get_pins $macro_clock_pins]

set ports_by_clock [dict create]
foreach port [all_inputs -no_clocks] {
  set path_ends [find_timing_paths -path_delay min -from $port -group_path_count 1]
  if {[llength $path_ends] == 0} {
    continue
  }
  dict lappend ports_by_clock [get_name [get_property [lindex $path_ends 0] startpoint_clock]] $port
}
dict for {clock_name ports} $ports_by_clock {
  set_input_delay -add_delay -min [expr {$eco_hold_margin - $eco_port_hold_margin}] \
    {*}[flow_port_reference $clock_name] $ports
}

# POWER RECOVERY
# Data cells on paths with setup slack to spare are downsized or moved to a
# higher Vt on the extracted wires, before the hold repair, down to
# eco_power_setup_margin at SS. Every instance is classed once, by name and
# master, before the step. All but the data cells are held by set_dont_touch
# for the step, and the change report counts each class, so that a change
# outside the data cells stops the stage. The delay cells stay barred, so
# that no data cell turns into one and the hold repair finds its own.
proc eco_cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set leaf [lindex [split $name /] end]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] getType] ne "CORE"} {
    return physical
  }
  if {[regexp {^spare_} $name]} {
    return spare
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} $master]} {
    return register
  }
  if {[regexp {^ICG} $master]} {
    return clock_gate
  }
  if {[regexp {^clock_macro_trim_} $name]} {
    return trim_buffer
  }
  if {[regexp {^clock_balance_} $name]} {
    return balance_buffer
  }
  if {[regexp {^(clkbuf_|clkload|clkinv|clock_)} $leaf]} {
    return clock_tree
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  if {[regexp {^scan_} $leaf]} {
    return scan
  }
  if {[regexp {^hold\d+$} $leaf] || [regexp {^HB} $master]} {
    return hold_buffer
  }
  if {[regexp {^(load_slew|wire|split|max_cap|max_length|fanout)\d+$} $leaf]} {
    return electrical_buffer
  }
  if {[regexp {^(input|output)\d+$} $leaf]} {
    return port_buffer
  }
  if {[regexp {^TIE} $master]} {
    return tie
  }
  return data
}

# Master name without its Vt suffix, and the suffix
proc eco_master_parts {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return [list $master ""]
  }
  return [list $base $vt]
}

set recovery_classes {data macro physical spare register clock_gate trim_buffer balance_buffer clock_tree scan
  hold_buffer electrical_buffer port_buffer tie}
if {$eco_power_recovery > 0} {
  set cell_class [dict create]
  set cell_master [dict create]
  set protected {}
  foreach inst [$block getInsts] {
    set class [eco_cell_class $inst]
    dict set cell_class [$inst getName] $class
    dict set cell_master [$inst getName] [[$inst getMaster] getName]
    if {$class ne "data" && ![$inst isDoNotTouch]} {
      lappend protected [$inst getName]
    }
  }
  set recovery_setup_before [sta::worst_slack -max]

  global_route -start_incremental
  set before [net_signatures]
  set_dont_touch [get_cells $protected]
  set_dont_use {HB*xp67_ASAP7*}
  # No pin swaps, clones or rebuilt cones. Buffering stays allowed, because
  # with -skip_buffering the recovery changed no cell even at a 0 ps margin,
  # and the change report below refuses any cell that it adds or removes.
  set recovery_options [list -recover_power $eco_power_recovery -setup_margin $eco_power_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_remap]
  if {!$eco_power_vt_swap} {
    lappend recovery_options -skip_vt_swap
  }
  if {!$eco_power_size_down} {
    lappend recovery_options -skip_size_down
  }
  repair_timing {*}$recovery_options
  unset_dont_use {HB*xp67_ASAP7*}
  unset_dont_touch [get_cells $protected]
  detailed_placement
  global_connect
  incr touched_total [eco_reroute $before]
  eco_read_parasitics recovered

  # Changes by class of the instance before the step
  set counts [dict create]
  foreach class $recovery_classes {
    dict set counts $class {cells 0 resized 0 vt_swapped 0 added 0 removed 0}
  }
  set after_names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after_names $name 1
    if {![dict exists $cell_class $name]} {
      set row [dict get $counts data]
      dict incr row added
      dict set counts data $row
      continue
    }
    set class [dict get $cell_class $name]
    set row [dict get $counts $class]
    dict incr row cells
    lassign [eco_master_parts [dict get $cell_master $name]] old_base old_vt
    lassign [eco_master_parts [[$inst getMaster] getName]] new_base new_vt
    if {$old_base ne $new_base} {
      dict incr row resized
    }
    if {$old_vt ne $new_vt} {
      dict incr row vt_swapped
    }
    dict set counts $class $row
  }
  dict for {name class} $cell_class {
    if {![dict exists $after_names $name]} {
      set row [dict get $counts $class]
      dict incr row removed
      dict set counts $class $row
    }
  }

  set report [open $stage_dir/power_changes.rpt w]
  puts $report [format "setup_margin %.1f recover_power %s vt_swap %d size_down %d" $eco_power_setup_margin \
    $eco_power_recovery $eco_power_vt_swap $eco_power_size_down]
  puts $report [format "setup_before %.2f setup_after %.2f" $recovery_setup_before [sta::worst_slack -max]]
  puts $report [format "%-18s %7s %7s %10s %6s %7s" class cells resized vt_swapped added removed]
  set faults {}
  foreach class $recovery_classes {
    set row [dict get $counts $class]
    puts $report [format "%-18s %7d %7d %10d %6d %7d" $class [dict get $row cells] [dict get $row resized] \
      [dict get $row vt_swapped] [dict get $row added] [dict get $row removed]]
    set changed [expr {[dict get $row resized] + [dict get $row vt_swapped] + [dict get $row added] + \
      [dict get $row removed]}]
    if {$class ne "data" && $changed > 0} {
      lappend faults "$class: $changed changes"
    }
  }
  if {[dict get $counts data added] + [dict get $counts data removed] > 0} {
    lappend faults "data: cells added or removed"
  }
  close $report
  if {[llength $faults] > 0} {
    error "power recovery changed protected cells, see $stage_dir/power_changes.rpt:\n[join $faults "\n"]"
  }

  # ELECTRICAL CHECK
  # Slew, capacitance and fanout on the wires extracted after the step
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/power_limits.rpt
  set violators [dict create slew [sta::max_slew_violation_count] capacitance \
    [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  set channel [open $stage_dir/power_limits.rpt a]
  dict for {kind count} $violators {
    puts $channel "$kind violators $count"
  }
  close $channel
  if {[tcl::mathop::+ {*}[dict values $violators]] > 0} {
    error "power recovery left limit violators ($violators), see $stage_dir/power_limits.rpt"
  }
}

# REPAIR
# Only ends that miss on extracted wires are repaired; an ECO that finds
# nothing leaves the routed database as it is.
set eco_setup_margin 0
if {[sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin} {
  global_route -start_incremental
  set before [net_signatures]
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    flow_repair_hold $eco_hold_margin
  }
  detailed_placement
  global_connect
  incr touched_total [eco_reroute $before]
  eco_read_parasitics repaired
}
set report [open $stage_dir/changes.rpt w]
puts $report "cells [expr {[llength [$block getInsts]] - $cells_before}]"
puts $report "touched_nets $touched_total"
close $report
eco_timing_report $stage_dir/after.rpt

# CHECKS AND REPORTS
global_connect
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
flow_check_supplies $stage_dir/supply_check.rpt
flow_check_timing_setup $stage_dir/check_setup.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
