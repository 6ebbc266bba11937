source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/cts
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
# From here on both corners are loaded, so that repair sees setup at SS and
# hold at FF in one session.
set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $build_dir/place/$design.odb
flow_read_sdc $sdc_file
flow_set_rc
flow_dont_use
flow_padding
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CLOCK GATES
# Every macro clock pin is alone on the output of its own clock gate, whose
# clock input is on a clock port's net. The gates come off that net before
# the tree is built, so that the tree builder takes neither them nor the
# macros as sinks, and are hung on a branch of their own afterwards, about
# 50 ps ahead of the flops, where the macros' 50 ps hold is paid by the
# clock rather than by buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set gated_net [$iterm getNet]
    set gate ""
    if {$gated_net ne "NULL" && [llength [$gated_net getITerms]] == 2} {
      foreach driver [$gated_net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "macro clock pin $pin_name is not alone on a clock gate's output"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] == 0} {
      error "clock gate [$gate getName] of $pin_name is not on a clock port"
    }
    lappend macro_pins [list $inst $iterm $gate [[lindex [$clock_net getBTerms] 0] getName]]
  }
}
if {[llength $macro_pins] != $macro_clock_pin_count} {
  error "expected $macro_clock_pin_count macro clock pins, found [llength $macro_pins]"
}
foreach entry $macro_pins {
  [[lindex $entry 2] findITerm CLK] disconnect
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
# The tree builder builds on the platform's figures, as up to release 1.6,
# and the tree is timed on the estimates that foretell the extraction from
# here on. Built on those estimates, its trees came out 18 to 46 ps faster
# at the flops (rmsc 549 buffers against 974, with leaves of 11.6 sinks),
# ahead of what the macro branches reach from the root: leads of 30 to 33 ps
# (rmsc), 20 to 26 ps (rmsc_l1) and -27 to -5 ps (rmsc_k256) at the ECO
# stage against the clock check's 40 to 60 (run wires-1.7).
flow_estimate_from_figures
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L -max_skew $clock_max_skew
report_cts -out_file $stage_dir/cts.rpt
flow_estimate_on_rules

# ROOT STAGE
# One more buffer under the clk tree's root, for the flops' branches only:
# the macro branches tap the root's own net ahead of it. On the estimates
# that foretell the extraction the line buffers' branches, the farthest
# from the root, arrived 8 to 16 ps after their aim even from the root's
# net (rmsc, rmsc_l1 and rmsc_k256 at this stage), so that their leads would
# have come out under the clock check's 40 ps; the old estimates read the
# flops late enough to hide that. The stage puts the flops about 20 ps later
# and the branches ahead of their aim, where the ECO stage's trim buffers
# slow them (run wires-1.7).
set root_driver ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_driver [$iterm getInst]
  }
}
if {$root_driver eq "" || ![regexp {^(BUF)} [[$root_driver getMaster] getName]]} {
  error "the clk port does not drive one root buffer"
}
set root_box [$root_driver getBBox]
insert_buffer -net [get_nets [[[$root_driver findITerm Y] getNet] getName]] -buffer_cell $clock_root_buffer \
  -buffer_name clock_root_stage -net_name clock_root_stage_net \
  -location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]
estimate_parasitics -placement
estimate_parasitics -placement

# ARRIVALS
proc pin_arrival {name} {
  return [flow_clock_arrival $name]
}

# MACRO BRANCHES
# Each macro hangs on a branch buffer whose input is tapped from the ungated
# tree of the same clock. The buffer drives the macro's clock gates, one for
# each clock pin, and each gate drives its pin through a trim buffer beside
# it. A line buffer's read and write gates share the branch buffer, so they
# take one tap and add no load to the tree; their trim buffers set the two
# pins apart. The ICGx1 cannot drive the 25 fF macro pin within the clock
# slew limit itself, which is why the trim buffer stays after the gate.
#
# The tap is the tree net whose arrival puts the macro's pins closest to the
# target, and a few rounds learn the delay of the branch, gate included. The
# trim buffer has a size ladder in the ECO stage, so that the ECO stage can
# move each pin either way on the extracted wires by a swap that touches the
# two short nets around the trim buffer only. The tap wire is long and is
# never touched again. Routed branches came out up to 10 ps earlier than the
# placement estimate and seldom later, so the trim starts near the fast end
# of its ladder, from where it can slow the branch by about 30 ps.
set macro_lead 50.0
set macro_buffer_master BUFx12f_ASAP7_75t_L

# BUFx3 and BUFx4 slow a branch that the root's net makes early by up to
# 15 ps, and kept the slew at the gates' clock pins under 40 ps at SS.
set macro_buffer_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_trim_master BUFx8_ASAP7_75t_L

# The trim can slow a branch by about 30 ps but speed it up by a few only,
# so the tree aims early by what the estimate can read a pin late
# (macro_lead_allowance) and leaves the rest to the ECO stage.
set tree_lead [expr {$macro_lead + $macro_lead_allowance}]

# Pins by macro
set by_macro [dict create]
foreach entry $macro_pins {
  dict lappend by_macro [[lindex $entry 0] getName] $entry
}

proc branch_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc branch_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The branch buffer stands half way between the tap's driver and the macro,
# where it splits the long tap wire in two. The line buffers in the north
# west are the farthest macros from the root, and with the buffer beside
# the macro their branches came out 8 ps late even from the root's net.
proc place_branch_buffer {buffer net pin_x pin_y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 + $pin_x) / 2}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 + $pin_y) / 2}]
      $buffer setLocation $x $y
      return
    }
  }
  error "tap net [$net getName] has no driver"
}

# Branch buffer, then a gate and a trim buffer for each pin
set branches {}
set number 0
set trim_number 0
set macro_gates {}
foreach name [lsort [dict keys $by_macro]] {
  set entries [dict get $by_macro $name]
  set port [lindex $entries 0 3]
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [pin_centre [lindex $entry 1]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $entries]}]
  set pin_y [expr {$sum_y / [llength $entries]}]

  set buffer_name clock_macro_$number
  set buffer [branch_cell $buffer_name $macro_buffer_master $pin_x $pin_y]
  set branch [branch_net ${buffer_name}_net]
  [$buffer findITerm Y] connect $branch
  set sink_pins {}
  set trim_names {}
  foreach entry $entries {
    lassign $entry inst iterm gate
    lassign [pin_centre $iterm] x y
    $gate setLocation $x $y
    [$gate findITerm CLK] connect $branch
    set gated_net [$iterm getNet]
    $gated_net setSigType CLOCK
    $iterm disconnect
    set trim_name clock_macro_trim_$trim_number
    set trim [branch_cell $trim_name $macro_trim_master $x $y]
    [$trim findITerm A] connect $gated_net
    set pin_net [branch_net ${trim_name}_pin]
    [$trim findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $gate setDoNotTouch 1
    $trim setDoNotTouch 1
    lappend macro_gates [$gate getName]
    lappend sink_pins "$name/[[$iterm getMTerm] getName]"
    lappend trim_names $trim_name
    incr trim_number
  }
  lappend branches [list $name $port $buffer $pin_x $pin_y $sink_pins $trim_names]
  incr number
}

# Each tap's long wire slows the tree net that it hangs on, and with it
# every flop below. Four branches on the root's net moved the flops' mean
# 13 ps later after the target was taken, so the target is taken again from
# the tree as it stands before each branch is tuned, and a second pass tunes
# every branch once more on the tree with all taps in place.
foreach pass {1 2} {
  foreach branch_entry $branches {
    lassign $branch_entry name port buffer pin_x pin_y sink_pins trim_names
    estimate_parasitics -placement
    set target [expr {[flow_flop_mean_arrival $port] - $tree_lead}]
    set input [$buffer findITerm A]

    # Start from a branch delay of 60 ps plus 0.15 ps/um, then learn it. A
    # late branch costs twice an early one, since the trim mends it less.
    set taps [flow_tree_taps $port]
    set branch_delay 60.0
    set best {}
    for {set round 0} {$round < 6} {incr round} {
      set choice {}
      foreach tap $taps {
        lassign $tap net driver x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set predicted [expr {[pin_arrival $driver] + $branch_delay + 0.15 * $distance}]
        set miss [expr {$predicted - $target}]
        set cost [expr {($miss > 0 ? 2.0 * $miss : -$miss) + 0.02 * $distance}]
        if {$choice eq "" || $cost < [lindex $choice 0]} {
          set choice [list $cost $net $driver $distance]
        }
      }
      lassign $choice cost net driver distance
      $input disconnect
      $input connect $net
      place_branch_buffer $buffer $net $pin_x $pin_y
      estimate_parasitics -placement
      set arrival [mean_arrival $sink_pins]
      set error [expr {$arrival > $target ? 2.0 * ($arrival - $target) : $target - $arrival}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $driver $arrival]
      }
      set branch_delay [expr {$arrival - [pin_arrival $driver] - 0.15 * $distance}]
      if {$error < 5.0} {
        break
      }
    }
    lassign $best error net driver arrival

    # The branch buffer's size then takes up what the taps leave, since the
    # nearest taps' arrivals lie 10 to 20 ps apart. A branch that is still
    # late also tries the best earlier tap with each size, because the gate's
    # delay left the line buffers in the north west late from the nearest
    # level of the tree and early from the root's net.
    set candidates [list [list $net $driver]]
    if {$arrival > $target} {
      set earlier {}
      foreach tap $taps {
        lassign $tap tap_net tap_driver x y
        if {[pin_arrival $tap_driver] > [pin_arrival $driver] - 5.0} {
          continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set predicted [expr {[pin_arrival $tap_driver] + $branch_delay + 0.15 * $distance}]
        if {$earlier eq "" || abs($predicted - $target) < [lindex $earlier 0]} {
          set earlier [list [expr {abs($predicted - $target)}] $tap_net $tap_driver]
        }
      }
      if {$earlier ne ""} {
        lappend candidates [lrange $earlier 1 2]
      }
    }
    set size [list $error $net $driver [[$buffer getMaster] getName] $arrival]
    foreach candidate $candidates {
      lassign $candidate tap_net tap_driver
      $input disconnect
      $input connect $tap_net
      place_branch_buffer $buffer $tap_net $pin_x $pin_y
      foreach master $macro_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [mean_arrival $sink_pins]
        set trial_error [expr {$trial > $target ? 2.0 * ($trial - $target) : $target - $trial}]
        if {$trial_error < [lindex $size 0]} {
          set size [list $trial_error $tap_net $tap_driver $master $trial]
        }
      }
    }
    lassign $size error net driver master arrival
    $input disconnect
    $input connect $net
    place_branch_buffer $buffer $net $pin_x $pin_y
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
}
foreach branch_entry $branches {
  [lindex $branch_entry 2] setDoNotTouch 1
}

set branch_report [open $stage_dir/macro_branch.rpt w]
estimate_parasitics -placement
foreach branch_entry $branches {
  lassign $branch_entry name port buffer pin_x pin_y sink_pins trim_names
  set target [expr {[flow_flop_mean_arrival $port] - $tree_lead}]
  set driver ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach sink $sink_pins trim_name $trim_names {
    puts $branch_report [format "%-40s %-4s tap %-32s %-16s %-20s trim %-20s arrival %6.1f target %6.1f" \
      $sink $port $driver [$buffer getName] [[$buffer getMaster] getName] $trim_name [pin_arrival $sink] $target]
  }
}
close $branch_report
estimate_parasitics -placement
detailed_placement

# AXI CLOCK BALANCE
# The aclk tree is far smaller than the clk tree. Buffers at its root bring
# its flops to the same mean arrival at FF, where the hold of the crossings is
# judged, so that they need no hold padding. The balance follows the macro
# branches, whose taps slow the clk tree (by about 6 ps at FF in release 1.6,
# where it came first and the allowance took that up as well).
set balance_master BUFx4_ASAP7_75t_L
set aclk_port [$block findBTerm aclk]
set aclk_box [$aclk_port getBBox]
set balance_location [list [expr {double([$aclk_box xMin]) / $dbu}] [expr {double([$aclk_box yMin]) / $dbu - 3.0}]]
set stage_delay 15.0
for {set step 0} {$step < 16} {incr step} {
  set gap [expr {[flow_flop_mean_arrival clk ff] - [flow_flop_mean_arrival aclk ff] + $clock_balance_allowance}]
  if {$gap < $stage_delay / 2} {
    break
  }
  set newest [insert_buffer -net [get_nets [[$aclk_port getNet] getName]] -buffer_cell $balance_master \
    -buffer_name clock_balance_$step -net_name clock_balance_net_$step -location $balance_location]
  estimate_parasitics -placement
  set stage_delay [expr {$gap - ([flow_flop_mean_arrival clk ff] - [flow_flop_mean_arrival aclk ff] + $clock_balance_allowance)}]
}

# The first buffer of the chain is then sized for the smallest gap left.
set db [ord::get_db]
if {$step > 0} {
  set first [$block findInst [get_full_name $newest]]
  set best [list [expr {abs($gap)}] [[$first getMaster] getName]]
  foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    $first swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set trial [expr {abs([flow_flop_mean_arrival clk ff] - [flow_flop_mean_arrival aclk ff] + $clock_balance_allowance)}]
    if {$trial < [lindex $best 0]} {
      set best [list $trial $master]
    }
  }
  $first swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
  set gap [expr {[flow_flop_mean_arrival clk ff] - [flow_flop_mean_arrival aclk ff] + $clock_balance_allowance}]
}

# The chain stops within half a stage of the target, and sizing its first
# buffer moves it by a few ps only. Where more than the tolerance is left,
# one more stage, sized in the same way, is kept if it comes closer; the
# crossings pay for every ps left in hold buffers.
proc balance_size_first {inst masters} {
  global clock_balance_allowance
  set db [ord::get_db]
  set best {}
  foreach master $masters {
    $inst swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set trial [expr {[flow_flop_mean_arrival clk ff] - [flow_flop_mean_arrival aclk ff] + $clock_balance_allowance}]
    if {$best eq "" || abs($trial) < abs([lindex $best 0])} {
      set best [list $trial $master]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
  return [lindex $best 0]
}

set balance_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
if {$step > 0 && abs($gap) > $clock_balance_tolerance} {
  set extra [insert_buffer -net [get_nets [[$aclk_port getNet] getName]] -buffer_cell $balance_master \
    -buffer_name clock_balance_$step -net_name clock_balance_net_$step -location $balance_location]
  estimate_parasitics -placement
  set extra_inst [$block findInst [get_full_name $extra]]
  set extra_gap [balance_size_first $extra_inst $balance_masters]
  if {abs($extra_gap) < abs($gap)} {
    set gap $extra_gap
    incr step
  } else {
    # Back to the chain as it was: the extra buffer's loads return to the port's net
    set input_net [[$extra_inst findITerm A] getNet]
    set output_net [[$extra_inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $extra_inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $extra_inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    set gap [expr {[flow_flop_mean_arrival clk ff] - [flow_flop_mean_arrival aclk ff] + $clock_balance_allowance}]
  }
}
set report [open $stage_dir/clock_balance.rpt w]
puts $report [format "aclk buffers %d clk_minus_aclk %.1f" $step $gap]
close $report
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
flow_read_sdc $sdc_file
estimate_parasitics -placement
report_checks -path_delay max -corner ss -format end -group_path_count 5 > $stage_dir/tree_setup.rpt
report_checks -path_delay min -corner ff -format end -group_path_count 5 > $stage_dir/tree_hold.rpt
source [file join [file dirname [info script]] scan_reorder.tcl]

# The platform bars the HB delay cells with the other small sizes. Freed for
# hold repair, they save about a fifth of the hold buffers, most of them on
# the scan paths from QN to SI.
unset_dont_use {HB*xp67_ASAP7*}
set cts_setup_margin 10

# A scan hop from QN to the next SI has about 15 to 20 ps of hold slack at
# FF on its own. A 20 ps margin here put a buffer on half of them (2,525 of
# 3,176 hold buffers were on scan hops alone). The route and ECO stages
# repair only the ends under their own margins on routed and extracted
# wires, so this stage keeps 5.5 ps, the crossings' margin, where 8 ps
# (trial hold-1200) put buffers on 173 reordered hops that had 5 to 8 ps.
set cts_hold_margin 5.5
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before_hold [llength [$block getInsts]]
flow_repair_hold $cts_hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
estimate_parasitics -placement

# CHECKS AND REPORTS
global_connect
flow_check_macros $stage_dir/macro_check.rpt
flow_check_supplies $stage_dir/supply_check.rpt
flow_check_timing_setup $stage_dir/check_setup.rpt

set report [open $stage_dir/summary.rpt w]
puts $report "hold_buffers $hold_buffers"
close $report
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $stage_dir/hold_$corner.rpt
}
report_worst_slack -max > $stage_dir/wns.rpt
report_tns -max > $stage_dir/tns.rpt
report_worst_slack -min > $stage_dir/hold.rpt
report_tns -min >> $stage_dir/hold.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 1 > $stage_dir/setup_paths.rpt
report_clock_skew > $stage_dir/clock_skew.rpt
set report [open $stage_dir/gate_checks.rpt w]
foreach gate [lsort -dictionary $macro_gates] {
  puts $report [format "%-50s setup_ss %7.1f hold_ff %7.1f" $gate \
    [flow_gate_slack $gate max ss] [flow_gate_slack $gate min ff]]
}
close $report
report_clock_latency > $stage_dir/clock_latency.rpt
report_design_area > $stage_dir/area.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
