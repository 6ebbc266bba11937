# HOLD REPAIR
# laypnr's repair_timing -hold also pads ends that already meet the margin,
# to keep slack in hand: at one route stage a single end 0.08 ps short of a
# 0 ps margin took 726 hold buffers and left every end above 7.9 ps.
# -hold_missed_only limits the repair to the ends under the margin, which is
# what the flow's margins are derived for.
proc flow_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# WIRE ESTIMATES
# laypnr's estimates go by the per-layer figures (set_wire_rc, set_layer_rc)
# until set_extraction_rules_file names a rules file; they then foretell the
# extraction from those rules and the cuts' resistances in the technology.
# A later set_wire_rc or set_layer_rc turns them back to plain figures (no
# -flow here), which flow_estimate_from_figures in flow/lib/setup.tcl uses.
# set_estimate_model openroad is another thing: it also prices clock nets by
# set_wire_rc -clock, the platform's 51 ohm/um, and read the clk flops' mean
# 72 ps later than the figures did on rmsc. Without the rules, its placement estimates price
# clock trunks by the per-layer figures of the layers that they are to be
# routed on, and clock leaves by the signal wire; set_wire_rc -clock changes
# nothing (its message EST-0326).
proc flow_estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}
