# SETTINGS
set units {rmsc_seq rmsc_lb rmsc_wrf rmsc_cls rmsc_ks rmsc_lane rmsc_out rmsc_regs}
set settings [dict create top rmsc out build/rmsc/synth sdc constraints/rmsc_func.sdc \
                          keep $units resets {rst_n aresetn} effort high goal balanced tries 1 seed 0 figures {} threads 4 dont_use {} \
                          defines {} memory_views build/memory memories {}]
set rtl_files {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
    dict set settings $name $value
  } else {
    lappend rtl_files $word
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# LIBRARIES
# LVT and SLVT logic at SS. The RVT sequential view is read only for the clock gate that the
# RTL instantiates. The memories' slow views (make memory-views) come last because the first
# file sets the time unit (ps) and theirs is in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# memories=NAME,... from the level's design file
set memories [split [dict get $settings memories] ,]
if {[llength $memories] == 0} {
  error "memories is not set: make passes the memories of the level's design file"
}
foreach memory $memories {
  read_liberty [dict get $settings memory_views]/${memory}_slow.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# CELL CHOICE
# Registers map to DFFHQNx1-x3 only, the flops that the layout swaps for SDFH scan flops.
# The kit's flow bars the *xp* and *x1p* sizes as well, and we keep that.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R
if {[dict get $settings dont_use] ne ""} {
  set_dont_use [split [dict get $settings dont_use] ,]
}

# DESIGN
# defines=NAME=VALUE,... from the level's design file (the lane count of the derivative)
set define_options {}
foreach define [split [dict get $settings defines] ,] {
  if {$define ne ""} { lappend define_options -define $define }
}
read_rtl -top $top {*}$define_options {*}$rtl_files

# Each unit keeps a hard module border (u_wrf must keep its own for the layout). The
# netlist then proves equal to the RTL in seconds, where a build optimised across the
# borders was left open by the equivalence check, and cells can be counted by unit.
if {[dict get $settings keep] ne ""} {
  set_keep_hierarchy {*}[dict get $settings keep]
}
if {[dict get $settings resets] ne ""} {
  set_reset_inputs [dict get $settings resets]
}

# Registers stay one to one with the RTL and hold its polarity, so that the sign-off
# comparison with the RTL and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# figures=NAME,VALUE,... replace single figures of the layout estimate
if {[dict get $settings figures] ne ""} {
  set_layout_estimate -figures [split [dict get $settings figures] ,]
}

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Late paths carry a derate of 10%, twice the layout's, to leave the layout room for
# wires and repair.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# A gate whose enable turns out constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -effort [dict get $settings effort] -goal [dict get $settings goal] -tries [dict get $settings tries] \
  -seed [dict get $settings seed] -stages $out/stages

# Reports are timed with the constraints' own derates
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

write_netlist $out/$top.v
write_netlist -flat -paths $out/${top}_flat.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt

# UNIT REPORT
# Cells of the flat netlist are counted by the top-level instance that their name starts with.
set area_of {}
set report [open $out/cells_flat.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> count area cell]} {
    dict set area_of $cell [expr {$area / $count}]
  }
}
close $report

set netlist [open $out/$top.v]
set text [read $netlist]
close $netlist
set instances {}
if {[regexp "\nmodule $top\\(.*?\nendmodule" $text top_module]} {
  foreach {-> type name} [regexp -all -inline -line {^\s*(\S+)\s+\\?(\S+)\s+\($} $top_module] {
    if {![dict exists $area_of $type]} {
      lappend instances $name
    }
  }
}

set counts {}
set netlist [open $out/${top}_flat.v]
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s*(\S+)\s+\\?(\S+)\s+\($} $line -> cell name] || ![dict exists $area_of $cell]} {
    continue
  }
  set unit $top
  foreach candidate $instances {
    if {[string first $candidate. $name] == 0} {
      set unit $candidate
    }
  }
  if {![dict exists $counts $unit]} {
    dict set counts $unit {0 0 0.0}
  }
  lassign [dict get $counts $unit] cells flops area
  incr cells
  if {[string match DFF* $cell]} {
    incr flops
  }
  dict set counts $unit [list $cells $flops [expr {$area + [dict get $area_of $cell]}]]
}
close $netlist

set table [open $out/units.tsv w]
puts $table "unit\tcells\tflops\tarea_um2"
foreach unit [lsort [dict keys $counts]] {
  lassign [dict get $counts $unit] cells flops area
  puts $table [format "%s\t%d\t%d\t%.1f" $unit $cells $flops $area]
}
close $table
