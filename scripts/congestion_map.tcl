source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]

set def_file $::env(LAYOUT_DEF)
set image $::env(LAYOUT_IMAGE)
set table $::env(LAYOUT_TABLE)

flow_read_lefs [flow_memories]
read_def $def_file

# GLOBAL ROUTE
# The routed design is routed globally once more with the flow's layers and
# capacity, which gives the demand of every gcell on the final netlist.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

# CONGESTION MAP
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 700 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Layers/*} false} -display_option {{Nets/*} false} \
  -display_option {{Instances/StdCells/*} false} -display_option {{Instances/Physical/*} false} \
  $image
gui::dump_heatmap Routing $table

# BETWEEN THE KERNEL PAIRS
# Gcell usage over the span between the facing edges of the two lanes'
# kernel macros, up to their top, and over the band above them. With one
# lane the span runs from its pair, or from the line-buffer column when the
# pair faces west, to the far edge of the core. A macro faces the side of
# its read pins, whatever its orientation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kernel_master [flow_memory_of fakeram*]
set buffer_master [flow_memory_of fakeregfile*]

# Outline of the read pins (rd_out) of a kernel macro that drive a load, in
# dbu. Synthesis leaves a net of its own on each unused read bit.
proc read_pin_box {inst} {
  set outline {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match {rd_out*} [[$iterm getMTerm] getName]] || $net eq "NULL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pin [$iterm getBBox]
    if {$outline eq {}} {
      set outline [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $outline west south east north
      set outline [list [expr {min($west, [$pin xMin])}] [expr {min($south, [$pin yMin])}] \
                        [expr {max($east, [$pin xMax])}] [expr {max($north, [$pin yMax])}]]
    }
  }
  if {$outline eq {}} {
    error "congestion_map: no read pin of [$inst getName] drives a load"
  }
  return $outline
}

set pair_east {}
set pair_west {}
set buffers_east {}
set kernel_top 0
set stores [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $buffer_master} {
    lappend buffers_east [expr {double([$box xMax]) / $dbu}]
  }
  if {$master ne $kernel_master} {
    continue
  }
  set kernel_top [expr {max($kernel_top, double([$box yMax]) / $dbu)}]
  lassign [read_pin_box $inst] pins_west pins_south pins_east pins_north
  set faces_east [expr {$pins_west + $pins_east > [$box xMin] + [$box xMax]}]
  if {$faces_east} {
    lappend pair_east [expr {double([$box xMax]) / $dbu}]
  } else {
    lappend pair_west [expr {double([$box xMin]) / $dbu}]
  }
  if {![regexp {(?:^|[./])u_(ks[0-9]+)[./]} [$inst getName] -> store]} {
    error "congestion_map: kernel macro [$inst getName] belongs to no kernel store"
  }
  dict lappend stores $store [list $inst $faces_east $pins_south $pins_north]
}
set core [$block getCoreArea]
if {([llength $pair_east] == 0 || [llength $pair_west] == 0) && [llength $buffers_east] > 0} {
  lappend pair_east {*}$buffers_east
  lappend pair_west [expr {double([$core xMax]) / $dbu}]
}
if {[llength $pair_east] == 0 || [llength $pair_west] == 0} {
  error "congestion_map: kernel pairs not found"
}
set span_west [tcl::mathfunc::max {*}$pair_east]
set span_east [tcl::mathfunc::min {*}$pair_west]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set regions [list between $span_west 0 $span_east $kernel_top above $span_west $kernel_top $span_east $die_top]

# READ EDGES
# Where a lane's kernel store is one macro, its read bits leave on a short
# stretch of the lane-facing edge. Each such edge gets a region over the
# span of its loaded read pins, this deep into the lane.
set read_edge_depth 10.8                     ;# um from the macro edge
foreach store [lsort [dict keys $stores]] {
  set macros [dict get $stores $store]
  if {[llength $macros] != 1} {
    continue
  }
  lassign [lindex $macros 0] inst faces_east pins_south pins_north
  set box [$inst getBBox]
  if {$faces_east} {
    set west [expr {double([$box xMax]) / $dbu}]
    set east [expr {$west + $read_edge_depth}]
  } else {
    set east [expr {double([$box xMin]) / $dbu}]
    set west [expr {$east - $read_edge_depth}]
  }
  lappend regions ${store}_read $west [expr {double($pins_south) / $dbu}] $east [expr {double($pins_north) / $dbu}]
}

set channel [open $table]
gets $channel
set values [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach {name west south east north} $regions {
    if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
      dict lappend values $name $value
    }
  }
}
close $channel
set summary [open [file rootname $table].rpt w]
foreach {name west south east north} $regions {
  if {![dict exists $values $name]} {
    error "congestion_map: no gcell in region $name"
  }
  set sorted [lsort -real [dict get $values $name]]
  set count [llength $sorted]
  set sum 0.0
  set over 0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
    if {$value > 100.0} {
      incr over
    }
  }
  puts $summary [format "%-8s x %.1f to %.1f y %.1f to %.1f um: gcells %d mean %.1f%% p90 %.1f%% max %.1f%% over_100 %d" \
    $name $west $east $south $north $count [expr {$sum / $count}] \
    [lindex $sorted [expr {int(0.9 * ($count - 1))}]] [lindex $sorted end] $over]
}
close $summary
