# SCAN REORDER
# Only the order inside each run of flops between fixed elements (a scan
# port, a lockup latch, a scan output buffer) changes here. A hop that stays
# on one clock leaf shares its whole clock path, and one that captures on an
# earlier leaf than it launches gains hold from the skew.
set block [ord::get_db_block]
set reorder_hop_buffers {}

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc reorder_is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Scan sink of a net: the SI of a flop, the D of a lockup latch or the input
# of a scan output buffer. Repair may have moved the sink behind buffers or
# a pair of inverters, of which an inverter from synthesis can be the first.
proc reorder_scan_sink {net} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
          ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
        if {$inverted} {
          error "scan path from net [$net getName] reaches [$inst getName] inverted"
        }
        lappend found $iterm
      } elseif {[reorder_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend ::reorder_hop_buffers [$inst getName]
        lappend todo [[$inst findITerm Y] getNet] \
          [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path at net [$net getName] reaches [llength $found] scan sinks"
  }
  return [lindex $found 0]
}

# CHAINS AS STITCHED
# Each chain is a list of segments; a segment holds the net that feeds its
# first flop, its flops, and the input pin of the fixed element after it.
proc reorder_trace {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or open"
  }
  set segments {}
  set sink [reorder_scan_sink [$port getNet]]
  set source [$sink getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set inst [$sink getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      lappend segments [list $source $flops $sink]
      return $segments
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend segments [list $source $flops $sink]
      set flops {}
      set sink [reorder_scan_sink [[$inst findITerm Q] getNet]]
      set source [$sink getNet]
      continue
    }
    lappend flops $inst
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      error "scan flop [$inst getName] has an open QN"
    }
    set sink [reorder_scan_sink [$output getNet]]
  }
  error "chain $chain does not reach a scan output"
}

# Chain, clocks and length of each scan output, traced anew
proc reorder_summary {chain} {
  set flops 0
  set clocks {}
  foreach segment [reorder_trace $chain] {
    foreach inst [lindex $segment 1] {
      set clock [get_name [get_property [get_pins "[$inst getName]/CLK"] clocks]]
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
      incr flops
    }
    set end [[lindex $segment 2] getInst]
  }
  return [list $flops $clocks [string map {scan_out_buffer_ {}} [$end getName]]]
}

# Clock leaf of a flop: the driver of its clock net
proc reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "clock net of [$inst getName] has no driver"
}

proc reorder_hop_length {segments} {
  set length 0
  foreach segment $segments {
    lassign $segment source flops sink
    set previous ""
    foreach inst [concat $flops [list [$sink getInst]]] {
      set here [reorder_center $inst]
      if {$previous ne ""} {
        incr length [reorder_distance $previous $here]
      }
      set previous $here
    }
  }
  return $length
}

# Hold slack of the scan inputs below the given limits, in ps
proc reorder_hold_counts {flops limits} {
  set counts [lrepeat [llength $limits] 0]
  foreach inst $flops {
    set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
    for {set index 0} {$index < [llength $limits]} {incr index} {
      if {$slack < [lindex $limits $index]} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
  }
  return $counts
}

# ARRIVALS BY LEAF
# A leaf's arrival is the mean at FF of its scan flops' clock pins, where
# the hold of the hops is judged.
set chains {}
set all_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segments [reorder_trace $chain]
  lappend chains $segments
  foreach segment $segments {
    lappend all_flops {*}[lindex $segment 1]
  }
}
set reorder_corner ff
set leaf_of [dict create]
set leaf_sum [dict create]
set leaf_count [dict create]
foreach inst $all_flops {
  set leaf [reorder_leaf $inst]
  dict set leaf_of [$inst getName] $leaf
  dict incr leaf_count $leaf
  if {![dict exists $leaf_sum $leaf]} {
    dict set leaf_sum $leaf 0.0
  }
  dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + \
    [flow_clock_arrival "[$inst getName]/CLK" $reorder_corner]}]
}
set leaf_arrival [dict create]
dict for {leaf count} $leaf_count {
  dict set leaf_arrival $leaf [expr {[dict get $leaf_sum $leaf] / $count}]
}

# WHERE CLOCK PATHS PART
# Two leaves that arrive together still cost a hop between them the derate
# on every clock cell and wire below the point where their paths part, as
# the pessimism removed covers the shared part only. Hops between leaves
# that part at the root lost 15 to 23 ps of hold at FF this way, which the
# mean arrivals do not show. Each leaf keeps its path from the root down,
# and each clock cell its late arrival at FF.
proc reorder_clock_path {leaf} {
  set inst [[ord::get_db_block] findInst $leaf]
  set path {}
  for {set depth 0} {$depth < 32 && $inst ne "NULL"} {incr depth} {
    set path [linsert $path 0 [$inst getName]]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set inst "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return $path
}

proc reorder_output_pin {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "$name/[[$iterm getMTerm] getName]"
    }
  }
  error "clock cell $name has no output"
}

set leaf_path [dict create]
set cell_late [dict create]
foreach leaf [dict keys $leaf_count] {
  set path [reorder_clock_path $leaf]
  dict set leaf_path $leaf $path
  foreach cell $path {
    if {![dict exists $cell_late $cell]} {
      dict set cell_late $cell [lindex [flow_clock_arrival_range [reorder_output_pin $cell] $reorder_corner] 1]
    }
  }
}

# Clock cells that two leaves share from the root down
proc reorder_shared {from to leaf_path} {
  set shared 0
  foreach cell [dict get $leaf_path $from] other [dict get $leaf_path $to] {
    if {$cell ne $other} {
      break
    }
    incr shared
  }
  return $shared
}

# Hops to another leaf whose clock path parts from the launching leaf's at
# the root, or shares no cell with it
proc reorder_root_hops {segments leaf_of leaf_path} {
  set count 0
  foreach segment $segments {
    set previous ""
    foreach inst [lindex $segment 1] {
      set leaf [dict get $leaf_of [$inst getName]]
      if {$previous ne "" && $leaf ne $previous && [reorder_shared $previous $leaf $leaf_path] <= 1} {
        incr count
      }
      set previous $leaf
    }
  }
  return $count
}

set hold_limits {0.0 4.0 8.0}
set hold_before [reorder_hold_counts $all_flops $hold_limits]
set length_before 0
set root_hops_before 0
foreach segments $chains {
  incr length_before [reorder_hop_length $segments]
  incr root_hops_before [reorder_root_hops $segments $leaf_of $leaf_path]
}

# NEW ORDER
# The next leaf is taken from those that arrive no more than the tolerance
# before the latest leaf left, so that no hop captures later than it
# launches by more than the tolerance. Of these it is the one whose clock
# path parts latest from the last leaf's, and then the nearest. With no
# tolerance the nearest is taken, of leaves that arrive together. Within a
# leaf the flops follow the nearest neighbour from the element before them.
set reorder_tolerance $scan_reorder_tolerance

proc reorder_nearest {here points} {
  set best 0
  set best_distance [reorder_distance $here [lindex $points 0 1]]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set distance [reorder_distance $here [lindex $points $index 1]]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc reorder_segment {source flops leaf_of leaf_arrival tolerance leaf_path cell_late} {
  set by_leaf [dict create]
  foreach inst $flops {
    dict lappend by_leaf [dict get $leaf_of [$inst getName]] [list $inst [reorder_center $inst]]
  }
  set leaves {}
  foreach leaf [dict keys $by_leaf] {
    lappend leaves [list $leaf [dict get $leaf_arrival $leaf]]
  }
  set leaves [lsort -real -decreasing -index 1 [lsort -index 0 $leaves]]

  set here ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set here [reorder_center [$iterm getInst]]
    }
  }
  foreach bterm [$source getBTerms] {
    set box [$bterm getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$here eq ""} {
    error "scan net [$source getName] has no driver"
  }

  set ordered {}
  set current ""
  while {[llength $leaves] > 0} {
    set floor [expr {[lindex $leaves 0 1] - $tolerance}]
    set choice 0
    set choice_key ""
    for {set index 0} {$index < [llength $leaves] && [lindex $leaves $index 1] >= $floor} {incr index} {
      set leaf [lindex $leaves $index 0]
      set distance [lindex [reorder_nearest $here [dict get $by_leaf $leaf]] 1]
      set parting -1.0e9
      if {$current ne "" && $tolerance > 0.0} {
        set shared [reorder_shared $current $leaf $leaf_path]
        if {$shared > 0} {
          set parting [dict get $cell_late [lindex [dict get $leaf_path $leaf] [expr {$shared - 1}]]]
        }
      }
      if {$choice_key eq "" || $parting > [lindex $choice_key 0] ||
          ($parting == [lindex $choice_key 0] && $distance < [lindex $choice_key 1])} {
        set choice $index
        set choice_key [list $parting $distance]
      }
    }
    set current [lindex $leaves $choice 0]
    set left [dict get $by_leaf $current]
    set leaves [lreplace $leaves $choice $choice]
    while {[llength $left] > 0} {
      set best [lindex [reorder_nearest $here $left] 0]
      lassign [lindex $left $best] inst here
      lappend ordered $inst
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Connects a pin to a net, lifting dont_touch on its instance meanwhile
proc reorder_connect {iterm net} {
  set inst [$iterm getInst]
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $protected
}

set reordered {}
foreach segments $chains {
  set new_segments {}
  foreach segment $segments {
    lassign $segment source flops sink
    set ordered [reorder_segment $source $flops $leaf_of $leaf_arrival $reorder_tolerance $leaf_path $cell_late]
    set net $source
    foreach inst $ordered {
      reorder_connect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
    }
    reorder_connect $sink $net
    lappend new_segments [list $source $ordered $sink]
  }
  lappend reordered $new_segments
}

# Buffers that repair put on the old hops and that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [lsort -unique $reorder_hop_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
estimate_parasitics -placement

# CHECK
# Every chain is traced again from its port: the same flops in each run,
# and no hop from an earlier leaf to a later one.
set hops 0
set same_leaf 0
set to_later_leaf 0
set length_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set traced [reorder_trace $chain]
  set planned [lindex $reordered $chain]
  if {[llength $traced] != [llength $planned]} {
    error "chain $chain has [llength $traced] runs after the reorder, [llength $planned] before"
  }
  foreach segment $traced old [lindex $chains $chain] {
    set names [lmap inst [lindex $segment 1] {$inst getName}]
    set old_names [lmap inst [lindex $old 1] {$inst getName}]
    if {[lsort $names] ne [lsort $old_names]} {
      error "chain $chain lost or gained flops in the reorder"
    }
    set previous ""
    foreach name $names {
      set leaf [dict get $leaf_of $name]
      if {$previous ne ""} {
        incr hops
        if {$leaf eq $previous} {
          incr same_leaf
        } elseif {[dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $previous] + $reorder_tolerance} {
          error "chain $chain hops from leaf $previous to the later leaf $leaf at $name"
        } elseif {[dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $previous]} {
          incr to_later_leaf
        }
      }
      set previous $leaf
    }
  }
  incr length_after [reorder_hop_length $traced]
}
set root_hops_after 0
foreach segments $reordered {
  incr root_hops_after [reorder_root_hops $segments $leaf_of $leaf_path]
}
set hold_after [reorder_hold_counts $all_flops $hold_limits]

# REPORTS
# The chain report keeps the place stage's format, and the order report
# lists every flop in its place.
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/scan_chains.rpt w]
puts $report "chains $scan_chains flops [llength $all_flops]"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [reorder_summary $chain] flops clocks end
  if {$end != $chain} {
    error "chain $chain ends at scan_out\[$end\]"
  }
  incr lockups [expr {[llength [lindex $reordered $chain]] - 1}]
  puts $report [format "chain %2d %-12s %-13s flops %5d clocks %s" $chain \
    "scan_in\[$chain\]" "scan_out\[$chain\]" $flops [join $clocks ,]]
}
puts $report "lockups $lockups"
close $report

set report [open $stage_dir/scan_order.rpt w]
puts $report [format "%5s %8s  %-48s %-32s %s" chain position flop leaf arrival_ff_ps]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach segment [lindex $reordered $chain] {
    foreach inst [lindex $segment 1] {
      set leaf [dict get $leaf_of [$inst getName]]
      puts $report [format "%5d %8d  %-48s %-32s %.1f" $chain $position [$inst getName] $leaf \
        [dict get $leaf_arrival $leaf]]
      incr position
    }
  }
}
close $report

set report [open $stage_dir/scan_reorder.rpt w]
puts $report "tolerance_ps $reorder_tolerance leaves [dict size $leaf_arrival] hops $hops same_leaf $same_leaf\
  to_earlier_leaf [expr {$hops - $same_leaf - $to_later_leaf}] to_later_leaf $to_later_leaf"
puts $report "hop_length_um before [format %.0f [expr {double($length_before) / $dbu}]]\
  after [format %.0f [expr {double($length_after) / $dbu}]]"
puts $report "scan_in_hold_below_ps $hold_limits before $hold_before after $hold_after"
puts $report "buffers_removed $removed"
puts $report "leaf_changes_parting_at_root before $root_hops_before after $root_hops_after"
close $report
