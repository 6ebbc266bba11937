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
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire is 51 ohm/um; the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The macros come off the net before the tree is built and are hung on a
# branch of their own afterwards, about 50 ps ahead of the flops, where
# their 50 ps hold is paid by the clock rather than by buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port"
      }
      lappend macro_pins [list $inst $iterm [[lindex [$net getBTerms] 0] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $macro_pins] != 12} {
  error "expected 12 macro clock pins, found [llength $macro_pins]"
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L -max_skew $clock_max_skew
report_cts -out_file $stage_dir/cts.rpt
estimate_parasitics -placement

# ARRIVALS
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Mean late arrival at the flops of a clock, at the slow corner.
proc flop_mean_arrival {port_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[get_name [get_property $pin clocks]] ne $port_name} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# AXI CLOCK BALANCE
# The aclk tree is far smaller than the clk tree. Buffers at its root bring
# its flops to the same mean arrival, so the 1.0 ns crossings need no hold
# padding.
set balance_master BUFx4_ASAP7_75t_L
set aclk_port [$block findBTerm aclk]
set aclk_box [$aclk_port getBBox]
set balance_location [list [expr {double([$aclk_box xMin]) / $dbu}] [expr {double([$aclk_box yMin]) / $dbu - 3.0}]]
set stage_delay 15.0
for {set step 0} {$step < 16} {incr step} {
  set gap [expr {[flop_mean_arrival clk] - [flop_mean_arrival aclk]}]
  if {$gap < $stage_delay / 2} {
    break
  }
  set newest [insert_buffer -net [get_nets [[$aclk_port getNet] getName]] -buffer_cell $balance_master \
    -buffer_name clock_balance_$step -net_name clock_balance_net_$step -location $balance_location]
  estimate_parasitics -placement
  set stage_delay [expr {$gap - ([flop_mean_arrival clk] - [flop_mean_arrival aclk])}]
}

# The first buffer of the chain is then sized for the smallest gap left.
set db [ord::get_db]
if {$step > 0} {
  set first [$block findInst [get_full_name $newest]]
  set best [list [expr {abs($gap)}] [[$first getMaster] getName]]
  foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    $first swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set trial [expr {abs([flop_mean_arrival clk] - [flop_mean_arrival aclk])}]
    if {$trial < [lindex $best 0]} {
      set best [list $trial $master]
    }
  }
  $first swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
  set gap [expr {[flop_mean_arrival clk] - [flop_mean_arrival aclk]}]
}
set report [open $stage_dir/clock_balance.rpt w]
puts $report [format "aclk buffers %d clk_minus_aclk %.1f" $step $gap]
close $report

# MACRO BRANCH
# One buffer beside each macro drives its clock pins. Its input is tapped
# from the ungated tree of the same clock at the net whose arrival puts the
# macro closest to the target; a few rounds learn the delay of the branch.
set macro_lead 50.0
set macro_buffer_master BUFx6f_ASAP7_75t_L
set macro_buffer_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Taps are nets that drive tree buffers only, so that no flop's clock moves.
proc drives_buffers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc tree_taps {port_name} {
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
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set parity [expr {[string match *INV* $master] ? !$inverted : $inverted}]
      lappend todo [$output getNet] $parity
      if {!$parity && [drives_buffers_only [$output getNet]]} {
        set box [$inst getBBox]
        lappend taps [list [$output getNet] "[$inst getName]/Y" \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $taps
}

set targets [dict create]
foreach port {clk aclk} {
  dict set targets $port [expr {[flop_mean_arrival $port] - $macro_lead}]
}

# Pins by macro
set by_macro [dict create]
foreach entry $macro_pins {
  dict lappend by_macro [[lindex $entry 0] getName] $entry
}

set branch_report [open $stage_dir/macro_branch.rpt w]
set number 0
foreach name [lsort [dict keys $by_macro]] {
  set entries [dict get $by_macro $name]
  set port [lindex $entries 0 2]
  set target [dict get $targets $port]
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    set box [[lindex $entry 1] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$sum_x / [llength $entries]}]
  set pin_y [expr {$sum_y / [llength $entries]}]

  set buffer_name clock_macro_$number
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer_master] $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${buffer_name}_net]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  foreach entry $entries {
    [lindex $entry 1] connect $branch_net
  }
  set input [$buffer findITerm A]
  set sink_pin "$name/[[[lindex $entries 0 1] getMTerm] getName]"

  # Start from a branch delay of 25 ps plus 0.3 ps/um, then learn it.
  set taps [tree_taps $port]
  set branch_delay 25.0
  set best {}
  for {set round 0} {$round < 4} {incr round} {
    set choice {}
    foreach tap $taps {
      lassign $tap net driver x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set predicted [expr {[pin_arrival $driver] + $branch_delay + 0.3 * $distance}]
      set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost $net $driver $distance]
      }
    }
    lassign $choice cost net driver distance
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $sink_pin]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $driver $arrival]
    }
    set branch_delay [expr {$arrival - [pin_arrival $driver] - 0.3 * $distance}]
    if {$error < 5.0} {
      break
    }
  }
  lassign $best error net driver arrival
  $input disconnect
  $input connect $net

  # The buffer's size then trims the few picoseconds that the taps leave.
  # Sizes below BUFx6f are left out: the placement estimate undercounts the
  # routed wire to the macro pin, and a BUFx5 chosen here came out 17 ps
  # later than predicted after routing.
  set size [list $error $macro_buffer_master $arrival]
  foreach master $macro_buffer_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [pin_arrival $sink_pin]
    if {abs($trial - $target) < [lindex $size 0]} {
      set size [list [expr {abs($trial - $target)}] $master $trial]
    }
  }
  lassign $size error master arrival
  $buffer swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch $buffer_name
  puts $branch_report [format "%-40s %-4s tap %-32s %-20s arrival %6.1f target %6.1f" \
    $name $port $driver $master $arrival $target]
  incr number
}
close $branch_report
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
flow_read_sdc $sdc_file
estimate_parasitics -placement
report_checks -path_delay max -corner ss -format end -group_path_count 5 > $stage_dir/tree_setup.rpt
report_checks -path_delay min -corner ff -format end -group_path_count 5 > $stage_dir/tree_hold.rpt

# The platform bars the HB delay cells with the other small sizes. Freed for
# hold repair, they save about a fifth of the hold buffers, most of them on
# the scan paths from QN to SI.
unset_dont_use {HB*xp67_ASAP7*}
set cts_setup_margin 10
set cts_hold_margin 20
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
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
report_clock_latency > $stage_dir/clock_latency.rpt
report_design_area > $stage_dir/area.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
