source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]

set def_file $::env(LAYOUT_DEF)
set image $::env(LAYOUT_IMAGE)
set table $::env(LAYOUT_TABLE)

flow_read_lefs {fakeram_256x128 fakeregfile_128x64}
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
# Gcell usage over the span between the facing edges of the two pairs, up
# to the top of the kernel macros, and over the band above them. With one
# pair the span runs from the pair, or from the line-buffer column when the
# pair faces west, to the far edge of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_east {}
set pair_west {}
set buffers_east {}
set kernel_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeregfile_128x64"} {
    lappend buffers_east [expr {double([$box xMax]) / $dbu}]
  }
  if {$master ne "fakeram_256x128"} {
    continue
  }
  set kernel_top [expr {max($kernel_top, double([$box yMax]) / $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    lappend pair_east [expr {double([$box xMax]) / $dbu}]
  } else {
    lappend pair_west [expr {double([$box xMin]) / $dbu}]
  }
}
set core [$block getCoreArea]
if {[llength $pair_east] + [llength $pair_west] == 2 && [llength $buffers_east] > 0} {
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
