# HOLD REPAIR
# laypnr's repair_timing -hold also pads ends that already meet the margin,
# to keep slack in hand: at one route stage a single end 0.08 ps short of a
# 0 ps margin took 726 hold buffers and left every end above 7.9 ps.
# -hold_missed_only limits the repair to the ends under the margin, which is
# what the flow's margins are derived for.
proc flow_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
