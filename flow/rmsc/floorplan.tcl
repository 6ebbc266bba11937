source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set stage_dir $build_dir/floorplan
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
flow_read_lefs $macro_masters
flow_read_libraries $macro_masters
read_verilog $netlist
link_design $design
flow_read_sdc $sdc_file
flow_set_rc
flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Each flop is counted as its scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> flop suffix]} {
    set twin [$db findMaster [dict get $scan_flop_map $flop]$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The die is 1.6:1 and the core sits a fixed margin inside it, so the core
# height solves a * (h + 2m) * h - 2m * h = area for the die aspect a.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margin2 [expr {2 * $core_margin}]
set linear [expr {($die_aspect - 1) * $margin2}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round(($die_aspect * ($core_height + $margin2) - $margin2) / $site_width) * $site_width}]
puts [format "outline by the 56%% rule: core %.3f x %.3f um" $core_width $core_height]
if {[info exists die_frozen]} {
  lassign $die_frozen die_width die_height
  set core_width [expr {$die_width - $margin2}]
  set core_height [expr {$die_height - $margin2}]
  puts [format "outline fixed at RTL freeze: die %.3f x %.3f um, utilization %.4f" \
    $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + $margin2}]
set die_height [expr {$core_height + $margin2}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACROS
# Found by master and instance path; the first name of each kernel pair goes
# next to its lane.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set kernel0 [macros_of $ram_master {(^|[./])u_ks0[./]}]
set kernel1 [macros_of $ram_master {(^|[./])u_ks1[./]}]
set line_buffers [macros_of $regfile_master {(^|[./])u_lb[./]}]
set pair_counts [dict create 1 {0 2 1 0} 2 {0 2 1 2}]
if {![dict exists $pair_counts $kernel_pairs]} {
  error "kernel_pairs must be 1 or 2, not $kernel_pairs"
}
if {$kernel_macros ni {1 2}} {
  error "kernel_macros must be 1 or 2, not $kernel_macros"
}
if {$kernel_macros == 1 && $kernel_pairs != 2} {
  error "one kernel macro a lane is laid out for two lanes only"
}
foreach {group count} [list kernel0 [expr {[dict get $pair_counts $kernel_pairs 0] * $kernel_macros / 2}] \
                            kernel1 [expr {[dict get $pair_counts $kernel_pairs 1] * $kernel_macros / 2}] \
                            line_buffers 4] {
  if {[llength [set $group]] != $count} {
    error "expected $count macros for $group, found: [set $group]"
  }
}

set ram [$db findMaster $ram_master]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set regfile [$db findMaster $regfile_master]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set pair_width [expr {2 * $regfile_width + $pack_channel}]

# The band above the kernel macros holds the line buffers only on a tall
# enough core; otherwise they stand as two stacked pairs in a column west of
# kernel pair 0, and the input logic sits under that column. Each pair faces
# its pack channel: the west buffer is mirrored, the east one is not.
set top_row [expr {$core_height - $regfile_height}]
set facing [expr {$regfile_width + $pack_channel}]
if {$core_height >= $band_min_height} {
  set arrangement band
  set west_width [expr {max($west_min_width, \
    round($west_share * $core_width / $site_width) * $site_width)}]
  set buffer_places [list 0 $top_row MY  $facing $top_row R0 \
                          $pair_width $top_row MY  [expr {$pair_width + $facing}] $top_row R0]
  set buffer_right [expr {2 * $pair_width}]
  set buffer_bottom $top_row
} else {
  set arrangement column
  set west_width $pair_width
  set second_row [expr {$top_row - $regfile_height}]
  set buffer_places [list 0 $top_row MY  $facing $top_row R0 \
                          0 $second_row MY  $facing $second_row R0]
  set buffer_right $pair_width
  set buffer_bottom $second_row
}

# Kernel pair 0 faces east (mirrored), pair 1 faces west; each pair sits on
# the south edge with the pin channel of its farther macro between the two.
# Pair 1 stands flush with the east edge. The output stage is small and
# sits above it with the east pins, so the lanes and the window register
# file get the whole span between the pairs.
set kernel0_far $west_width
set kernel0_near [expr {$west_width + $ram_width + $kernel_pin_channel}]
set kernel1_near [expr {$core_width - 2 * $ram_width - $kernel_pin_channel}]
set kernel1_far [expr {$core_width - $ram_width}]

# One macro a lane stands where the lane's pair stood, against the line
# buffers' column and flush with the east edge, pins facing the lane. With
# the read bits on the north half (kernel_read_edge north) each is mirrored
# top to bottom as well: lane 0 in R180, lane 1 in MX.
# kernel_read_edge gives one edge for both lanes or one for each.
array set kernel_orient {south,0 MY south,1 R0 north,0 R180 north,1 MX}
set read_edges [lrange [concat $kernel_read_edge $kernel_read_edge] 0 1]
foreach lane {0 1} edge $read_edges {
  if {$kernel_macros == 1 && ![info exists kernel_orient($edge,$lane)]} {
    error "kernel_read_edge must be south or north, not $edge"
  }
}
if {$kernel_macros == 1} {
  set macro_places [list \
    [lindex $kernel0 0] $kernel0_far 0 $kernel_orient([lindex $read_edges 0],0) \
    [lindex $kernel1 0] $kernel1_far 0 $kernel_orient([lindex $read_edges 1],1)]
  set kernel_spans [list $kernel0_far [expr {$kernel0_far + $ram_width}] \
                         $kernel1_far [expr {$kernel1_far + $ram_width}]]
} elseif {$kernel_pairs == 2} {
  set macro_places [list \
    [lindex $kernel0 0] $kernel0_near 0 MY \
    [lindex $kernel0 1] $kernel0_far 0 MY \
    [lindex $kernel1 0] $kernel1_near 0 R0 \
    [lindex $kernel1 1] $kernel1_far 0 R0]
  set kernel_spans [list $kernel0_far [expr {$kernel0_near + $ram_width}] \
                         $kernel1_near [expr {$kernel1_far + $ram_width}]]
} elseif {$kernel_side eq "west"} {
  set macro_places [list \
    [lindex $kernel0 0] $kernel0_near 0 MY \
    [lindex $kernel0 1] $kernel0_far 0 MY]
  set kernel_spans [list $kernel0_far [expr {$kernel0_near + $ram_width}]]
} elseif {$kernel_side eq "east"} {
  set macro_places [list \
    [lindex $kernel0 0] $kernel1_near 0 R0 \
    [lindex $kernel0 1] $kernel1_far 0 R0]
  set kernel_spans [list $kernel1_near [expr {$kernel1_far + $ram_width}]]
} else {
  error "kernel_side must be west or east, not $kernel_side"
}
foreach name $line_buffers {x y orient} $buffer_places {
  lappend macro_places $name $x $y $orient
}

# The macro pins are M4 bars at the track pitch, so each macro's y is rounded
# down onto the M4 grid; a macro on the north edge then stays inside the core.
# A macro mirrored top to bottom has its pins' centres half a pitch off that
# grid, so it moves up until its first signal pin's centre is on an M4 track
# (none moves in R0 or MY).
set pin_pitch [[[$db getTech] findLayer $pin_layer_horizontal] getPitch]
lassign [[$block findTrackGrid [[$db getTech] findLayer $pin_layer_horizontal]] getGridPatternY 0] \
  track_origin track_count track_step
proc macro_pin_centre_y {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  error "macro [$inst getName] has no signal pin"
}
foreach {name x y orient} $macro_places {
  set x_dbu [expr {round(($core_margin + $x) * $dbu)}]
  set y_dbu [expr {int(floor(($core_margin + $y) * $dbu / $pin_pitch + 1e-6)) * $pin_pitch}]
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
  set off [expr {([macro_pin_centre_y [$block findInst $name]] - $track_origin) % $track_step}]
  if {$off != 0 && $macro_pins_on_tracks} {
    set y_dbu [expr {$y_dbu + $track_step - $off}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -orientation $orient -exact \
      -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
    puts "macro $name in $orient moved up [expr {$track_step - $off}] dbu onto the $pin_layer_horizontal tracks"
  }
}

set report [open $stage_dir/macros.rpt w]
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f [expr {$die_width / $die_height}]]"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "cell_area [format %.1f $cell_area] um2 (flops counted as scan: $flop_count)"
puts $report "macro_area [format %.1f $macro_area] um2"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "arrangement $arrangement (line buffers in the band from a core height of $band_min_height um)"
foreach {name x y orient} $macro_places {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

proc cut_rows_in {west south east north} {
  global row_min_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {west south east north} {
    set $name [expr {round([set $name] * $dbu)}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $north || [$box yMax] <= $south || [$box xMin] >= $east || [$box xMax] <= $west} {
      continue
    }
    lassign [$row getOrigin] x y
    set step [$row getSpacing]
    set pieces [list [$row getName]_w $x [expr {($west - $x) / $step}]]
    set skip [expr {($east - $x + $step - 1) / $step}]
    lappend pieces [$row getName]_e [expr {$x + $skip * $step}] [expr {[$row getSiteCount] - $skip}]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {name origin sites} $pieces {
      if {$sites * $step >= $row_min_width * $dbu} {
        odb::dbRow_create $block $name $site $origin $y $orient HORIZONTAL $sites $step
      }
    }
  }
}

# A strip lower than kernel_cap_min_height between a kernel pair's halo and
# the north edge of the core has its rows cut as well. It would hold a few
# rows under the north pins, cut off from the logic by the pair.
set cap_bottom [expr {$ram_height + $macro_halo}]
if {$core_height - $cap_bottom < $kernel_cap_min_height} {
  foreach {from to} $kernel_spans {
    cut_rows_in [expr {$core_margin + $from - $macro_halo}] [expr {$core_margin + $cap_bottom}] \
      [expr {$core_margin + $to + $macro_halo}] [expr {$core_margin + $core_height}]
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A revision that drops into a released floorplan takes every signal pin
# from the release's list; the placement below derived them first. A level
# with a die of its own can take a grade's list as pin_order instead, which
# keeps each pin's edge and its order along the edge (see below).
proc read_pin_list {path} {
  set entries {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 7} {
      error "cannot read pin list line '$line' in $path"
    }
    lappend entries $line
  }
  close $channel
  return $entries
}

# Stretches of lo to hi that no span of the exclusions covers
proc free_stretches {lo hi exclusions} {
  set stretches {}
  foreach {from to} [lsort -real -stride 2 -index 0 $exclusions] {
    if {$from > $lo} {
      lappend stretches $lo [expr {min($from, $hi)}]
    }
    set lo [expr {max($lo, $to)}]
  }
  if {$hi > $lo} {
    lappend stretches $lo $hi
  }
  return $stretches
}

if {$pin_list ne ""} {
  set pin_source $pin_list
  set pin_places [read_pin_list $pin_list]
} elseif {$pin_order ne ""} {
  set pin_source $pin_order
  set pin_places {}

  # Free edge on this die: the west pins under the line-buffer column, the
  # east pins above the kernel macros, and the north and south pins clear
  # of the kernel pairs and their halos.
  set kernel_keepout {}
  foreach {from to} $kernel_spans {
    lappend kernel_keepout [expr {$core_margin + $from - $macro_halo}] [expr {$core_margin + $to + $macro_halo}]
  }
  set edge_stretches [dict create \
    W [list [expr {$core_margin + 4}] [expr {$core_margin + $buffer_bottom - 2 * $macro_halo}]] \
    E [list [expr {$core_margin + $ram_height + 2 * $macro_halo}] [expr {$die_height - 2}]] \
    N [free_stretches [expr {$core_margin + $buffer_right + 4}] [expr {$die_width - 4}] $kernel_keepout] \
    S [free_stretches [expr {$core_margin + 2}] [expr {$die_width - $core_margin - 2}] $kernel_keepout]]

  # A pin on a vertical layer lies on the north or south edge, and one on
  # the horizontal layer on the west or east edge; its centre is half its
  # depth in from the edge.
  set by_edge [dict create W {} E {} N {} S {}]
  foreach entry [read_pin_list $pin_order] {
    lassign $entry name layer status x y width height
    if {$layer eq $pin_layer_vertical} {
      set edge [expr {$y <= $height ? "S" : "N"}]
      dict lappend by_edge $edge [list $x $name $layer $status $width $height]
    } else {
      set edge [expr {$x <= $width ? "W" : "E"}]
      dict lappend by_edge $edge [list $y $name $layer $status $width $height]
    }
  }

  # The listed spacing is kept where the free edge is long enough and
  # shrunk where it is not, and the set is centred on the free edge. Each
  # pin then goes onto the nearest free track of its layer, at least two
  # tracks from the one before it.
  set tech [$db getTech]
  dict for {edge pins} $by_edge {
    if {[llength $pins] == 0} {
      continue
    }
    set pins [lsort -real -index 0 $pins]
    set first [lindex $pins 0 0]
    set extent [expr {[lindex $pins end 0] - $first}]
    set stretches [dict get $edge_stretches $edge]
    set free 0.0
    foreach {from to} $stretches {
      set free [expr {$free + $to - $from}]
    }
    set scale [expr {$extent > $free ? $free / $extent : 1.0}]
    set start [expr {($free - $extent * $scale) / 2}]
    set previous -1e9
    foreach pin $pins {
      lassign $pin along name layer status width height
      set along [expr {$start + ($along - $first) * $scale}]
      foreach {from to} $stretches {
        set position [expr {$from + $along}]
        if {$along <= $to - $from} {
          break
        }
        set along [expr {$along - ($to - $from)}]
      }
      set tech_layer [$tech findLayer $layer]
      set grid [$block findTrackGrid $tech_layer]
      set direction [expr {$edge in {N S} ? "X" : "Y"}]
      lassign [$grid getGridPattern$direction 0] origin count step
      set origin [expr {double($origin) / $dbu}]
      set step [expr {double($step) / $dbu}]
      set track [expr {max(round(($position - $origin) / $step), round(($previous - $origin) / $step) + 2)}]
      set position [expr {$origin + $track * $step}]
      set previous $position
      switch $edge {
        W {set x [expr {$width / 2}]; set y $position}
        E {set x [expr {$die_width - $width / 2}]; set y $position}
        S {set x $position; set y [expr {$height / 2}]}
        N {set x $position; set y [expr {$die_height - $height / 2}]}
      }
      lappend pin_places [list $name $layer $status [format %.4f $x] [format %.4f $y] $width $height]
    }
  }
}

if {[info exists pin_places]} {
  set listed {}
  foreach entry $pin_places {
    lassign $entry name layer status x y width height
    set status_flag [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      {*}$status_flag
    lappend listed $name
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
      error "port [$bterm getName] is not in $pin_source"
    }
  }
} else {
  proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    return $names
  }

  set west_top [expr {$core_margin + $buffer_bottom - 2 * $macro_halo}]
  set_io_pin_constraint -pin_names [ports_matching $pins_west] \
    -region left:[expr {$core_margin + 4}]-$west_top
  set_io_pin_constraint -pin_names [ports_matching $pins_east] \
    -region right:[expr {$core_margin + $ram_height + 2 * $macro_halo}]-[expr {$die_height - 2}]
  set_io_pin_constraint -pin_names [ports_matching $pins_north] \
    -region top:[expr {max($die_width / 2, $core_margin + $buffer_right + 4)}]-[expr {$die_width - 4}]
  set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:*

  # The clock enters mid-way along the south edge, between the kernel pairs.
  set clock_x [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names clk -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]

  # South pins stay clear of the kernel macros, which stand on that edge.
  set exclude {}
  set free_stretches [list [expr {$core_margin + 2}]]
  foreach {from to} $kernel_spans {
    set from [expr {$core_margin + $from - $macro_halo}]
    set to [expr {$core_margin + $to + $macro_halo}]
    lappend exclude -exclude bottom:$from-$to
    lappend free_stretches $from $to
  }
  lappend free_stretches [expr {$die_width - $core_margin - 2}]

  # Scan ports go in index order along the free stretches, scan_in[i] beside
  # scan_out[i], so that the chain stitched in the i-th column of flops from
  # the west starts and ends near them.
  set free_length 0
  foreach {from to} $free_stretches {
    set free_length [expr {$free_length + $to - $from}]
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set along [expr {($chain + 0.5) * $free_length / $scan_chains}]
    foreach {from to} $free_stretches {
      if {$along <= $to - $from} {
        set x [expr {$from + $along}]
        break
      }
      set along [expr {$along - ($to - $from)}]
    }
    place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_vertical -location [list [expr {$x - 0.5}] 0] \
      -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_vertical -location [list [expr {$x + 0.5}] 0] \
      -force_to_die_boundary
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclude
}

# NORTH UNIT
# A unit named in north_fence is held to the rows under the north pins, over
# their span and the given depth.
if {[llength $north_fence] == 2} {
  lassign $north_fence unit depth
  set die_top [[$block getDieArea] yMax]
  set pin_xs {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == $die_top} {
        lappend pin_xs [$box xMin]
      }
    }
  }
  set fence [odb::dbRegion_create $block ${unit}_fence]
  odb::dbBox_create $fence [expr {[tcl::mathfunc::min {*}$pin_xs] - round($macro_halo * $dbu)}] \
    [expr {round(($core_margin + $core_height - $depth) * $dbu)}] \
    [expr {[tcl::mathfunc::max {*}$pin_xs] + round($macro_halo * $dbu)}] \
    [expr {round(($core_margin + $core_height) * $dbu)}]
  set group [odb::dbGroup_create $fence $unit]
  foreach inst [$block getInsts] {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} {
      $group addInst $inst
    }
  }
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# CONSTRAINT CHECK
# The constraints are checked ahead of the swap, whose SI pins stay open until
# the chains are stitched in placement.
flow_check_timing_setup $stage_dir/check_setup.rpt

# SCAN FLOPS
scan_swap_flops $scan_flop_map $scan_enable $stage_dir/scan_swap.rpt

# CHECKS AND RESULTS
flow_check_macros $stage_dir/macro_check.rpt
flow_check_supplies $stage_dir/supply_check.rpt 1
report_design_area

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
