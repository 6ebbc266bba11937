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
foreach {group count} [list kernel0 2 kernel1 2 line_buffers 4] {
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
set macro_places [list \
  [lindex $kernel0 0] $kernel0_near 0 MY \
  [lindex $kernel0 1] $kernel0_far 0 MY \
  [lindex $kernel1 0] $kernel1_near 0 R0 \
  [lindex $kernel1 1] $kernel1_far 0 R0]
foreach name $line_buffers {x y orient} $buffer_places {
  lappend macro_places $name $x $y $orient
}

# The macro pins are M4 bars at the track pitch, so each macro's y is rounded
# down onto the M4 grid; a macro on the north edge then stays inside the core.
set pin_pitch [[[$db getTech] findLayer $pin_layer_horizontal] getPitch]
foreach {name x y orient} $macro_places {
  set x_dbu [expr {round(($core_margin + $x) * $dbu)}]
  set y_dbu [expr {int(floor(($core_margin + $y) * $dbu / $pin_pitch + 1e-6)) * $pin_pitch}]
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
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
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A revision that drops into a released floorplan takes every signal pin
# from the release's list; the placement below derived them first.
if {$pin_list ne ""} {
  set listed {}
  set channel [open $pin_list]
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 7} {
      error "cannot read pin list line '$line' in $pin_list"
    }
    lassign $line name layer status x y width height
    set status_flag [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      {*}$status_flag
    lappend listed $name
  }
  close $channel
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
      error "port [$bterm getName] is not in $pin_list"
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
  foreach {from to} [list $kernel0_far [expr {$kernel0_near + $ram_width}] \
                          $kernel1_near [expr {$kernel1_far + $ram_width}]] {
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
