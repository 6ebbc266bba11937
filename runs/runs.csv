run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,notes
place-1,2026-12-19,39e209a+work,place,8.5,0.0,16.7,0,n/a,11416.7,58.2,first placement of the full RTL; column arrangement; ideal clocks
synth-1,2026-12-19,525b48a+work,synth,4.0,n/a,n/a,n/a,n/a,10555.4,n/a,24655 cells and 5230 flops; hard unit borders; high effort; slack by the synthesis estimate; proved equal to the RTL
place-2,2026-12-20,406eca4,place,4.9,0.0,2.4,1,n/a,11451.9,58.0,CI from a clean checkout: synthesis at high effort with hard unit borders; 31626 cells; SLVT 5.3%; 16 chains of 326-327; ideal clocks
scan-1,2026-12-20,76633de,scan,n/a,n/a,n/a,n/a,n/a,n/a,n/a,scan shift through 16 chains of the placed netlist: 5230 flops; lengths as the chain report; fails on swapped; cut; tied chains
cts-1,2026-12-20,525b48a+work,cts,29.9,0.0,20.0,n/a,n/a,11808.0,59.6,placement wires; HB delay cells freed for hold repair (4548 to 3712 hold buffers at a 20 ps margin); aclk balanced by three root buffers; macros on an own branch 50 ps early
route-1,2026-12-20,525b48a+work,route,47.3,0.0,13.2,0,0,11858.0,59.9,sign-off timing (setup SS; hold FF); 845 hold buffers padded at global route; 36 edges over the reduced capacity
route-2,2026-12-20,406eca4+work,route,53.9,0.0,7.1,0,0,11829.0,59.7,sign-off timing; hold repaired at global route only where it misses; aclk within 0.2 ps of clk
route-3,2026-12-20,76633de+work,route,35.9,0.0,7.5,0,0,11811.0,59.7,sign-off timing; macro branch buffers sized; macros lead by 43.5 to 53.4 ps at SS; 3812 hold buffers; final DEF and GDS in build/rmsc/final
signoff-1,2026-12-20,7ddb504,signoff,35.9,0.0,7.5,0,0,11811.0,59.7,SIGNOFF PASS in func and shift at SS TT FF; own checks pass; IR 2.54%; 52 mW
eqinv-1,2026-12-20,b965c7c,synth,n/a,n/a,n/a,n/a,n/a,n/a,n/a,cross-border builds of the frozen RTL prove equal in 12-15 s; the earlier difference at out_sof came from a stale netlist of an older rmsc_out
release-1,2026-12-20,7586754,signoff,35.9,0.0,7.5,0,0,11811.0,59.7,signoff --release: SIGNOFF PASS with the record check against runs/signoff.csv; same figures as signoff-1
synth-2,2026-12-20,2f3d1d4,synth,3.0,n/a,n/a,n/a,n/a,10584.8,n/a,commit bit in u_regs: 25047 cells by synthesis (25039 by the sign-off count) and 5304 flops; slack by the synthesis estimate
place-3,2026-12-20,2f3d1d4,place,14.3,0.0,12.7,1,n/a,11466.0,58.0,frozen outline; starting utilization 56.11%; ideal clocks; 16 chains of 331-332
signoff-2,2026-12-20,7a9b0ab,signoff,57.3,0.0,4.8,0,0,11726.9,59.2,SIGNOFF PASS; own clock check failed: u_ks1/u_sram_b leads the flops by 23.0 ps at SS against 35-65
signoff-3,2026-12-20,633745f,signoff,45.2,0.0,4.8,0,0,11756.6,59.4,SIGNOFF PASS in func and shift at SS TT FF; own checks pass; ECO resized two macro branch buffers; macro lead 35.2-49.9 ps at SS
release-2,2026-12-20,fe972f2,signoff,45.2,0.0,4.8,0,0,11756.6,59.4,signoff --release on the signoff-3 layout: SIGNOFF PASS with the record check against runs/signoff.csv
place-4a,2026-12-20,93f9170+work,route,45.5,0.0,7.8,57,n/a,11738.0,59.3,1.6:1 die 183.6 x 114.75 um; arrangement of signoff-3; global route 57 gcells over capacity; 146600 um on M5-M7; flow extraction
place-4b,2026-12-20,93f9170+work,route,45.8,0.0,-3.7,2,n/a,11726.0,59.2,pair 1 flush with the east edge and east pins above it; 2 gcells over capacity; 121100 um on M5-M7; hold miss from the ECO deciding before its resize; kept
cts-2,2026-12-20,1c0fe11+work,signoff,66.3,0.0,7.2,0,0,11627.0,58.7,trial sign-off: branch trim on extracted wires and tree hold margin 8 ps; macro lead 44.1-53.2 ps SS; 1689 hold buffers; failed only the record and the register file check
cts-2-olddie,2026-12-20,552ad62+work,eco,52.9,0.0,6.0,0,n/a,11780.0,59.5,same flow on the old die 182.304 x 115.56 and old arrangement; sign-off parasitics: macro lead 45.4-52.9 ps SS and 25.4-36.5 ps FF
signoff-4,2026-12-20,ba4ad2b,signoff,66.3,0.0,6.9,0,0,11627.0,58.7,clean checkout; SIGNOFF PASS in func and shift at SS TT FF; own checks pass; macro lead 44.1-53.2 ps SS; 1660 hold buffers; IR 2.47%; 51.7 mW
release-1.0,2026-12-20,d0e2579,signoff,66.3,0.0,6.9,0,0,11627.0,58.7,clean checkout of the release commit: make signoff with the record check and signoff --release both SIGNOFF PASS; every own check passes; same figures as signoff-4
start-1200,2026-12-20,e6f4c92+work,signoff,-100.4,-5205.0,6.9,0,n/a,11627.0,58.7,released rmsc layout timed with the 1.2 GHz grade's constraints (slack check only): 172 endpoints miss at SS in u_cls lanes and u_seq inputs; clk to aclk +125.9 and aclk to clk +80.8 ps
synth-1200,2026-12-20,e6f4c92+work,synth,4.0,n/a,n/a,n/a,n/a,10613.6,n/a,synthesis at 833 ps: 25257 cells and 5304 flops; 319 of 4540 full adders SLVT; trial with full adders barred gave 34633 cells and 11659.8 um2 for 1 ps and was dropped
signoff-1200-1,2026-12-20,e6f4c92+work,signoff,31.8,0.0,3.0,0,0,11615.0,58.4,first grade layout with rmsc's flow settings: failed only the record (no row) and the own clock check (aclk 15.7 ps ahead of clk); IR 2.95% at line buffer 0; 61.9 mW
pdn-1200,2026-12-20,e6f4c92+work,ir,n/a,n/a,n/a,n/a,n/a,n/a,n/a,grid trials on the signoff-1200-1 layout with sign-off's drop analysis: 2.95% stock; 2.32% with M5 at 1.08 um over the macros; 1.14% with M5 over the line buffers and M8 at 10.8 um (taken)
signoff-1200-2,2026-12-20,e6f4c92+work,signoff,n/a,0.0,-1.2,0,n/a,n/a,n/a,grade grid and aclk balance allowance: setup met; hold missed by 1.2 ps at FF on scan_in[5] to u_ks0/acc_rdata[8]/SI where the flow read +3.6 ps; stopped after the slack check
signoff-1200-3,2026-12-20,5254870,signoff,36.5,0.0,9.6,0,0,11686.5,58.7,SIGNOFF PASS rmsc_1200 in func and shift at SS TT FF with the record written; own checks pass; die 184.032 x 115.02; IR 1.14%; 62.0 mW; SLVT 16.1%; macro lead 40.6-52.1 ps SS; 1987 hold buffers
release-1.1,2026-12-20,51ed853,signoff,36.5,0.0,9.6,0,0,11686.5,58.7,clean checkouts of the release commit (tag v1.1): make signoff RELEASE=1 for rmsc (record 17 of 17; figures and DEF as signoff-4) and for rmsc_1200 (record 17 of 17; as signoff-1200-3) both SIGNOFF PASS; every own check passes; rmsc netlist equal to release 1.0's
hold-1.2,2026-12-20,be3471f+work,signoff,60.6,0.0,8.4,3,0,n/a,n/a,trial layouts without spares with hold by class and aclk balanced at FF; timing group only; rmsc_1200 +23.4 ps setup +8.5 ps hold with 627 ECO cells (release 1.1: 1200); aclk within 0.4 ps of clk; hold-correlation on release 1.1 gave the class margins
signoff-5,2026-12-20,5b425b0+work,signoff,42.0,0.0,7.6,0,0,11671.9,58.9,release 1.2 base of rmsc: SIGNOFF PASS func and shift at SS TT FF with the record written; own checks pass; 706 spare gates; 4059 decap; 2011 hold buffers; aclk 1.2 ps ahead at FF; IR 2.47%; 51.9 mW; no global route overflow
signoff-1200-4,2026-12-20,5b425b0+work,signoff,39.4,0.0,8.5,0,0,11630.0,58.4,release 1.2 base of rmsc_1200: SIGNOFF PASS func and shift at SS TT FF with the record written; own checks pass; 684 spare gates; 4217 decap; 1334 hold buffers (1.1: 1987); IR 1.16%; 61.8 mW; SLVT 18.2%; no global route overflow
eco-1,2026-12-20,3fd447f+work,signoff,42.0,0.0,7.6,0,0,11671.9,58.9,rmsc_eco first change: SIGNOFF FAIL on the goal of no removed cell (7 tie cells left on no net); the first RTL patch had failed equivalence on 29 registers in eco-1200-1
eco-1200-1,2026-12-20,5b425b0+work,signoff,39.4,0.0,8.5,0,n/a,n/a,n/a,rmsc_1200_eco first change: equiv failed on 29 registers (RTL patch overrode the released responses where the gates OR into them); stopped
eco-2,2026-12-20,b5aecb0,signoff,42.0,0.0,7.6,0,0,11671.9,58.9,rmsc_eco: SIGNOFF PASS func and shift at SS TT FF with the record written; frozen 7 of 7; 0 cells added removed resized moved; 167 nets rerouted; 89 spares used; new paths +284 ps setup SS +15.4 ps hold FF at least; held run passes on RTL and final netlist
eco-1200-2,2026-12-20,b5aecb0,signoff,39.4,0.0,8.5,0,0,11630.0,58.4,rmsc_1200_eco: SIGNOFF PASS func and shift at SS TT FF with the record written; frozen 7 of 7; 0 cells added removed resized moved; 163 nets rerouted; views named rmsc_1200; new paths +96 ps setup SS +19.0 ps hold FF at least
release-1.2,2026-12-20,528c9d2,signoff,39.4,0.0,7.6,0,0,n/a,n/a,clean checkouts of the release commit (tag v1.2): make signoff RELEASE=1 for rmsc and rmsc_1200 and then for rmsc_eco and rmsc_1200_eco all SIGNOFF PASS with record 17 of 17; frozen 7 of 7 and goals 10 of 10 on the changes; every own check passes; routed and final databases and DEFs of the bases and final DEFs of the changes byte for byte those of signoff-5 signoff-1200-4 eco-2 eco-1200-2
equiv-1.2,2026-12-20,d2c3015,equiv,n/a,n/a,n/a,n/a,n/a,n/a,n/a,RTL with the held event (d05dba3) against release 1.2's shipped rmsc_eco and rmsc_1200_eco: sign-off rtl (RTL vs release synthesized netlist) and equiv (that vs release final netlist) pass in both grades with scan_en 0; 40 to 42 of 17200 points on random runs; own direct eqcheck inconclusive (exit 2)
power-1.2,2026-12-20,e92b4d2,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release 1.2 shipped layouts by window at TT: rmsc streaming 65.95 kernel load 47.87 whole 51.92 idle 47.83 mW; rmsc_1200 78.55 57.06 61.87 57.02 mW; 12 macro clock pins take an edge every cycle
gates-1.3,2026-12-20,c6fb34f,final,53.3,0.0,8.4,0,n/a,n/a,n/a,trial layouts of both grades with the 12 macro clock gates before the RTL merge (P1): macro leads 46.6-51.7 ps at SS; gate enables >=75.8 ps setup SS >=138 ps hold FF; sign-off slack clocks electrical pass (rmsc_1200 +38.8/+7.8 ps)
reorder-1,2026-12-20,b8a968b,final,50.8,0.0,9.3,0,n/a,n/a,n/a,scan reorder by clock leaf in the tree stage without macro gates; hold buffers after ECO rmsc 2632->1137 (scan hop 1522->237) rmsc_1200 2797->1215 (scan hop 1700->369); flow's own timing
hold-1200,2026-12-20,875452a,final,75.1,0.0,3.7,0,n/a,n/a,n/a,rmsc_1200 with the reorder and hold repair limited to ends under the margin: 345 hold buffers (scan hop 201 clk-aclk 11 macro 49 other 84); sign-off slack only
signoff-1200-5a,2026-12-20,dea4107,route,n/a,n/a,n/a,1,n/a,n/a,n/a,rmsc_1200 with macro gates reorder and hold repair at missed ends: global route stopped with one M4 edge one track over in lane 1 (free tracks); grade M4 reserve set to 15%
signoff-6,2026-12-20,dea4107+work,signoff,40.8,0.0,3.8,0,0,4846.8,n/a,rmsc first 1.3 layout: SIGNOFF PASS func and shift at SS TT FF; streaming power 49.07 mW; IR 1.05%; 169 hold buffers (scan hop 27); own checks failed: release match (pins placed anew: 131 of 194 moved) and the macro edge bench on the final netlist (bench counted AXI handshakes made by shifted flops)
signoff-1200-5,2026-12-20,8d02687,signoff,33.2,0.0,4.1,0,0,4853.3,n/a,rmsc_1200 first 1.3 layout: SIGNOFF PASS func and shift at SS TT FF; streaming power 58.66 mW; IR 1.08%; 251 hold buffers (scan hop 23); own checks failed as signoff-6
signoff-7,2026-12-20,c7383e8,signoff,52.3,0.0,3.2,0,0,4853.7,58.5,rmsc release 1.3: SIGNOFF PASS func and shift at SS TT FF with the record written; every own check passes (release match to 1.2 37 of 37 and 7 of 7; held run on RTL synthesized and final netlists; macro edges on RTL and final netlist); streaming power 47.82 mW (1.2: 65.95); IR 0.98%; 143 hold buffers; SLVT 4.7%; macro leads 41.4-52.7 ps SS
signoff-1200-6,2026-12-20,c7383e8,signoff,39.1,0.0,4.5,0,0,4852.0,58.2,rmsc_1200 release 1.3: SIGNOFF PASS func and shift at SS TT FF with the record written; every own check passes; streaming power 58.75 mW (1.2: 78.55); IR 1.17%; 225 hold buffers; SLVT 21.6%; macro leads 47.6-53.5 ps SS
release-1.3,2026-12-20,1c34574,signoff,39.1,0.0,3.2,0,0,n/a,n/a,clean checkouts: make signoff RELEASE=1 for rmsc and rmsc_1200 both SIGNOFF PASS with record 17 of 17 and every own check; synthesized netlists routed and final databases DEFs and netlists byte for byte those of signoff-7 and signoff-1200-6
l1-two-lane,2026-12-20,23d16d1+work,signoff,52.3,0.0,3.2,0,0,4853.7,n/a,rmsc_l1 configuration on the two-lane build (design.json and rmsc's 1.3 layout): SIGNOFF FAIL as intended on goals bench_px_per_kcycle 2000 (max 1005) and macro_area_um2 6741.5 (max 3933) and die_area_um2 21068 (max 14800); 27 checks passed
signoff-l1-0a,2026-12-20,ff4b89e,eco,n/a,n/a,n/a,0,n/a,n/a,n/a,rmsc_l1 first layout: stopped in the ECO stage (hold uncertainty read from the text of an SDC that sources rmsc's); the stage now follows the source line
signoff-l1-0b,2026-12-20,aeff18a,signoff,n/a,n/a,n/a,0,n/a,n/a,n/a,rmsc_l1: stopped in sign-off after power and ir could not run (workload named case=l1/workload; runs are named by the case's last folder)
signoff-l1-1,2026-12-20,b967eaf,signoff,44.9,0.0,2.5,0,0,4001.6,60.1,rmsc_l1 first sign-off: SIGNOFF PASS func and shift at SS TT FF with the record written; own checks: utilization and register-file checks failed on their one-lane reading and were corrected (layout byte for byte the same); streaming power 27.88 mW; IR 0.36%; 227 hold buffers (scan hop 98); SLVT 2.2%; macro leads 43.4-49.8 ps SS
release-1.4,2026-12-20,2ce6e73,signoff,44.9,0.0,2.5,0,0,n/a,n/a,clean checkouts: make signoff RELEASE=1 for rmsc rmsc_1200 and rmsc_l1 all SIGNOFF PASS with record 17 of 17 and every own check; grades' seven files equal to release-1.3's digests; rmsc_l1's seven files byte for byte those of signoff-l1-1; WNS and hold columns are rmsc_l1's
memory-gap,2026-12-21,0177fff,timing,52.25,0.0,3.21,n/a,n/a,n/a,n/a,release 1.4's three layouts timed by sign-off's timing group on the derived memory views: all pass (rmsc_1200 +39.10/+4.54; rmsc_l1 +44.93/+2.53); memory paths by class in runs/memory-gap.rst; kernel read arc 373.5 ps SS against 239.8 on the 10% model; WNS and hold columns are rmsc's
signoff-8,2026-12-21,0177fff,signoff,47.4,0.0,1.5,0,0,4825.5,58.4,rmsc on the derived memory views: SIGNOFF PASS; own checks ran on a later Makefile; superseded by signoff-9 (same layout flow for rmsc)
signoff-1200-7a,2026-12-21,0177fff,route,n/a,n/a,n/a,3,n/a,n/a,n/a,rmsc_1200 on the derived memory views: stopped at the incremental global route after repair with three vertical gcell edges in lane 0's adders one track over (free tracks); M5 keeps 20% in the grade
signoff-1200-7,2026-12-21,3a5dad0,signoff,54.8,0.0,3.9,0,0,4897.4,58.5,rmsc_1200 with M5 reserve 0.20: SIGNOFF PASS; every own check but the digests; own checks rebuilt the layout on the later scripts byte for byte (final odb 7c9a0a04)
signoff-l1-2a,2026-12-21,0177fff,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,rmsc_l1 on the derived memory views: stopped after the tree stage to take the scan reorder fix (aclk balance left 6.8 ps)
signoff-l1-2,2026-12-21,fd8f1a9,signoff,47.1,0.0,5.1,0,0,3758.2,58.3,rmsc_l1 with the parting-aware scan reorder and the extra aclk balance stage: every check but the record (cell area and wire length changed); every own check but the digests; 105 hold buffers (scan hop 36)
signoff-9,2026-12-21,fd8f1a9,signoff,47.4,0.0,1.5,0,0,4825.5,58.4,rmsc make signoff RECORD=1 on the derived memory views: SIGNOFF PASS; record renewed; own checks pass but digests (renewed from this run); power 48.69 mW; IR 0.98/1.48%; 301 hold buffers (crossings 143); SLVT 3.1%
signoff-1200-8,2026-12-21,fd8f1a9,signoff,54.8,0.0,3.9,0,0,4897.4,58.5,rmsc_1200 make signoff RECORD=1: SIGNOFF PASS; record renewed; own checks pass but digests (renewed from this run); power 59.51 mW; IR 0.72/1.10%; 196 hold buffers; SLVT 23.9%; tightest gate enable 122.0 ps SS
signoff-l1-3,2026-12-21,fd8f1a9,signoff,47.1,0.0,5.1,0,0,3758.2,58.3,rmsc_l1 make signoff RECORD=1: SIGNOFF PASS; record renewed; own checks pass but digests (renewed from this run); power 27.84 mW; IR 0.54/0.36%; 105 hold buffers (scan hop 36 against 98); SLVT 2.2%
release-1.5,2026-12-21,f92571e,signoff,47.4,0.0,1.5,0,0,n/a,n/a,clean checkouts: make signoff RELEASE=1 for rmsc rmsc_1200 and rmsc_l1 all SIGNOFF PASS with record 17 of 17 and every own check; every level's seven files equal to the committed digests of signoff-9 signoff-1200-8 and signoff-l1-3; 45/47/42 min side by side; WNS and hold columns are rmsc's
ci-1.5,2026-12-21,044c9d3,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run on a clean clone with PATH only and an empty home: 36 passed 0 failed in 12.5 min; memory views derived once then the three levels side by side; every level's synthesized netlist and placed DEF equal to the committed digests
place-k256,2026-12-21,c1a107c,place,46.9,0.0,1.3,0,n/a,11454,58,rmsc_k256 floorplan trials of the read edge: (a) south +46.9 ps 324752 um wire; (b) north +42.9 ps 330482 um; (c) mixed +45.7 ps 333221 um with 104% tightest area and one M5 edge over at the route stage; chose (a); WNS and hold columns are (a)'s; R180/MX at the plain rounding fails the floorplan check with 1046 pins off M4
signoff-k256-1,2026-12-21,c1a107c,signoff,37.8,0.0,3.3,0,0,4802,58.4,rmsc_k256 make signoff RECORD=1: SIGNOFF PASS and every own check; first digests; power 42.11 mW; IR 0.95/0.84%; 303 hold buffers (crossings 207 into the kernel stores' stage registers traced to the route stage's global-route clock estimate)
signoff-k256-2,2026-12-21,26c1c74,signoff,38.5,0.0,2.5,0,0,4786.8,58.4,rmsc_k256 with route_hold_margin -15: SIGNOFF PASS; own checks pass but digests (renewed from this run); 90 hold buffers (scan hop 37 crossings 0 memory 0 other 53); SLVT 4.2%; power 42.11 mW; lead 45.7-52.7 ps SS
release-1.6,2026-12-21,62f19aa,signoff,47.4,0.0,1.5,0,0,n/a,n/a,clean checkouts: make signoff RELEASE=1 for rmsc rmsc_1200 rmsc_l1 and rmsc_k256 all SIGNOFF PASS with record 17 of 17 and every own check; every level's seven files equal to its committed digests; rmsc and rmsc_k256 run again after the out-of-memory killer stopped their sign-off with four levels and two reports side by side; 34/42/35/36 min; WNS and hold columns are rmsc's
ci-1.6,2026-12-21,16d81e2,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run on a clean clone with PATH only and an empty home: 49 passed 0 failed in 13.9 min; memory views derived once then the four levels side by side; every level's synthesized netlist and placed DEF equal to the committed digests
wires-1.7,2026-12-21,550a622,study,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make wire-study on release 1.6's four layouts: on the platform's figures the global-route estimate read clk 13 to 27 ps late at the sinks at SS (mean) and the placement estimate 1 to 10 ps; on the rules (7e7b64c) means within 3 ps at nearly every tree level; worst sinks up to 6.2 ps; probes and causes in runs/wires-1.7.rst
signoff-10a,2026-12-21,c7d597e,signoff,n/a,0.0,n/a,0,0,n/a,n/a,rmsc first layout on the rules with a seven-sink cap: SIGNOFF PASS but record; own checks spoiled by a rebuild during the run; figures dropped
signoff-1200-9a,2026-12-21,c7d597e,signoff,n/a,0.0,n/a,0,0,n/a,n/a,rmsc_1200 as signoff-10a
signoff-10b,2026-12-21,cddfdf4,signoff,43.8,0.0,3.8,0,0,4783.2,n/a,rmsc tree on the figures with the root stage: SIGNOFF PASS but record; hold-correlation gap set the ECO margins; own checks stopped
signoff-1200-9b,2026-12-21,cddfdf4,signoff,38.0,0.0,4.6,0,0,4820.9,n/a,rmsc_1200 as signoff-10b (M5 at 15%)
signoff-10,2026-12-21,123bc00,signoff,43.8,0.0,3.8,0,0,4780.9,58.1,rmsc release 1.7 layout make signoff RECORD=1: SIGNOFF PASS; own checks pass but digests (renewed from this run); 94 hold buffers (scan 21 crossings 0 memory 5 other 68); SLVT 4.6%; 47.72 mW; IR 0.97/1.04%; lead 47.1-50.9 ps SS
signoff-1200-9,2026-12-21,123bc00,signoff,38.0,0.0,4.6,0,0,4819.6,58.1,rmsc_1200 as signoff-10: 81 hold buffers (33 0 0 48); SLVT 19.2%; 58.31 mW; IR 0.75/1.11%; lead 45.9-50.7 ps
signoff-l1-4,2026-12-21,123bc00,signoff,60.4,0.0,4.6,0,0,n/a,58.2,rmsc_l1 as signoff-10: 116 hold buffers (33 57 0 26); SLVT 2.9%; 27.72 mW; IR 0.47/0.35%; lead 46.8-52.4 ps
signoff-k256-3,2026-12-21,123bc00,signoff,31.2,0.0,4.8,0,0,4794.3,58.0,rmsc_k256 as signoff-10 without route_hold_margin: 155 hold buffers (47 94 0 14); SLVT 5.0%; 42.58 mW; IR 0.95/0.84%; lead 46.7-51.6 ps
release-1.7,2026-12-21,6b8962c+41b1c43,signoff,43.8,0.0,3.8,0,0,n/a,n/a,clean checkouts two side by side: make signoff RELEASE=1 for rmsc and rmsc_1200 (6b8962c) and rmsc_l1 and rmsc_k256 (41b1c43) all SIGNOFF PASS with record 17 of 17 and every own check; every level's seven files equal to its committed digests; 38/39/30/36 min; WNS and hold columns are rmsc's
ci-1.7,2026-12-21,f46ee5b,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run on a clean clone with PATH only and an empty home: 49 passed 0 failed in 14.6 min beside two release sign-offs; every level's synthesized netlist and placed DEF equal to the committed digests
synth-1.8,2026-12-21,9d36b4b+work,place,-13.31,n/a,n/a,0,n/a,4593.0,57.25,kernel hold on the frozen dies: start 57.25/57.08/56.87/57.12% (rmsc/1200/l1/k256); best synthesis setting (effort max and pin price 0) recovers 7.1/11.0/23.0/13.9 um2 and was not adopted; placed front stage -13.31 ps (1.7 +43.42) and memory out +457.14 ps (1.7 +547.39) on rmsc
power-1.8,2026-12-21,f67ff66,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release 1.7 layouts at TT on sign-off parasitics (47.72/58.31/27.72/42.58 mW streaming); net gains rmsc/rmsc_1200: kernel hold 0.355/0.327; gates 0.130/0.155 (best 0.020/0.024); ECO recovery 0.00; sum 0.485/0.482 of 1.909/2.332 mW needed; kernel hold -0.330 at rmsc_k256
hold-1.8,2026-12-21,9d36b4b+803826d,layout,50.46,0.0,4.34,0,n/a,4593.0,57.25,kernel hold laid out in full: rmsc 47.72 to 48.02 mW streaming on its frozen die (setup buffers +0.66 from the front stage at placement -13.3 ps); rmsc_l1 27.72 to 27.24 on its frozen die (start 56.87%); rmsc_1200 58.31 to 57.90 on a die 1.9% grown; macro edges equal to the model (752 and 889 hits); made at rmsc_l1 alone; WNS and hold columns are the flow's on rmsc
kernel-hold-1,2026-12-21,fdad936,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,kernel hold at rmsc_l1 alone (RMSC_KERNEL_HOLD): hold bench 6 cases pass and 5 patches fail; hold-compare 26 runs 586128 cycles equal to release 1.7 with out_ready at 50% on the second seed; hold mutants 12 of 12 (bench 9 compare 9 hold cases 12); sign-off coverage 100%/99.7% and mutants 30 of 30 and 19 of 20 against release 1.7's 29 of 30 and 19 of 20; synthesized netlist 18 hold runs pass
signoff-l1-5,2026-12-21,3ead93b,signoff,72.7,0.0,4.0,0,0,3896.9,56.87,rmsc_l1 with the kernel hold: SIGNOFF PASS func and shift at SS/TT/FF with the record; own checks pass after the memory view check's fix (3b53b23); streaming 27.51 mW against 27.72; idle 10.85 against 10.82; hold buffers 82 (116); new digests
release-1.8,2026-12-21,55f127e,signoff,43.8,0.0,3.8,0,0,n/a,n/a,clean checkouts two side by side: make signoff RELEASE=1 for rmsc_l1 and rmsc_k256 then rmsc and rmsc_1200 all SIGNOFF PASS with record 17 of 17 and every own check; every level's seven files equal to its committed digests (rmsc_l1 to signoff-l1-5 and the others to release 1.7's runs); 23/23/19/18 min; WNS and hold columns are rmsc's
ci-1.8,2026-12-21,a795b93,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run on a clean clone with PATH only and an empty home: 58 passed 0 failed in 15.6 min beside two release sign-offs; every level's synthesized netlist and placed DEF equal to the committed digests
probe-1.9,2026-12-22,523cf85,function,n/a,n/a,n/a,n/a,n/a,n/a,n/a,interface statements measured on the RTL with a private copy of the bench: SOF spacing (H+3)*W/2+3 (+2 with an interior right side) and (H+3)*W+3 (+1) with one lane; the AXI reset's values reach a frame whose SOF is taken from E+2 on; idle reads 1 in a core reset and 0 for two clk cycles after a dropped beat
signoff-11,2026-12-22,a2d1208,signoff,50.0,0.0,2.6,0,0,4809.4,56.08,rmsc with the clk-to-aclk crossing mended: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 48.69 mW (47.72); hold buffers 108 (57 on crossings); after signoff-11a failed the lock check on an edited testbench
signoff-l1-6,2026-12-22,a2d1208,signoff,52.2,0.0,3.1,0,0,3897.0,56.87,rmsc_l1 with the crossing mended: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 27.26 mW (27.51); idle 10.67 (10.85); after signoff-l1-6a and 6b stopped on one or two gcell edges one track over (M2 0.15 M4 0.10 now)
signoff-1200-10,2026-12-22,36db742,signoff,39.3,0.0,3.5,0,0,4794.0,55.97,rmsc_1200 with the crossing mended: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 57.66 mW (58.31)
signoff-k256-4,2026-12-22,36db742,signoff,52.6,0.0,4.1,0,0,4811.0,55.95,rmsc_k256 with the crossing mended: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 42.36 mW (42.58); 202 hold buffers at lane 1's kernel macro inputs; after signoff-k256-4a and 4b stopped on one gcell edge over (M2 0.10 M4 0.15 now)
release-1.9,2026-12-22,bea23b0+a2ce616,signoff,50.0,0.0,2.6,0,0,n/a,n/a,clean checkouts four side by side: make signoff RELEASE=1 for rmsc and rmsc_l1 (bea23b0) then rmsc_1200 and rmsc_k256 (a2ce616) all SIGNOFF PASS with record 17 of 17 and every own check; every level's seven files equal to its committed digests of runs signoff-11 / signoff-1200-10 / signoff-l1-6 / signoff-k256-4; 50/53/51/51 min; WNS and hold columns are rmsc's
ci-1.9,2026-12-22,7e5dc17,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run on a clean clone with PATH only and an empty home: 61 passed 0 failed in 19 min beside two release sign-offs; crossing-cases at rmsc and rmsc_l1 and rmsc_k256; every level's synthesized netlist and placed DEF equal to the committed digests
signoff-12a,2026-12-22,89d3283,route,n/a,n/a,n/a,1,n/a,n/a,56.08,rmsc with the error toggles held at the first edge of a core reset: global routing left one horizontal edge in lane 0's adder tree one M2 track over with free tracks; fifty full congestion rounds left it too
signoff-k256-5a,2026-12-22,89d3283,route,n/a,n/a,n/a,1,n/a,n/a,55.93,rmsc_k256: the same at one edge in lane 0's adders under an M5 strap pair
signoff-1200-11a,2026-12-22,89d3283,slack,7.3,0.0,4.7,0,n/a,n/a,n/a,rmsc_1200 laid out without the adder padding; sign-off's slack check alone; worst path rst_n into the input buffer's entry clock gate
signoff-l1-7a,2026-12-22,89d3283,slack,41.8,0.0,5.9,0,n/a,n/a,n/a,rmsc_l1 laid out without the adder padding; sign-off's slack check alone
signoff-12,2026-12-22,3f70c7c,signoff,49.1,0.0,3.4,0,0,4816.4,56.08,rmsc with a free site beside every full adder: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 48.33 mW (48.69); hold buffers 99 (9 on crossings)
signoff-l1-7,2026-12-22,3f70c7c,signoff,55.4,0.0,4.3,0,0,3896.1,56.87,rmsc_l1: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 27.53 mW (27.26); hold buffers 42
signoff-1200-11,2026-12-22,3f70c7c,signoff,37.6,0.0,4.3,0,0,4857.1,55.90,rmsc_1200: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 58.96 mW (57.66); hold buffers 139; first attempt killed for lack of memory with four sign-offs side by side
signoff-k256-5,2026-12-22,3f70c7c,signoff,60.6,0.0,3.5,0,0,4831.6,55.93,rmsc_k256: SIGNOFF PASS 28 passed with the record; own checks pass but the digest check (renewed); streaming 42.63 mW (42.36); hold buffers 158 (74 on crossings) and none at the kernel macro inputs; first attempt killed for lack of memory
release-1.10,2026-12-22,4ed4e20+8f6a9fc,signoff,49.1,0.0,3.4,0,0,n/a,n/a,clean checkouts two side by side: make signoff RELEASE=1 for rmsc and rmsc_l1 (4ed4e20) then rmsc_1200 and rmsc_k256 (8f6a9fc) all SIGNOFF PASS 29 passed with record 17 of 17 and every own check; every level's seven files equal to its committed digests of runs signoff-12 / signoff-1200-11 / signoff-l1-7 / signoff-k256-5; 31/36/33/38 min; WNS and hold columns are rmsc's
ci-1.10,2026-12-22,8f6a9fc,ci,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run on a clean clone with PATH only and an empty home: 61 passed 0 failed in 14 min; crossing-cases at rmsc and rmsc_l1 and rmsc_k256 with both patches; hold-compare at rmsc_l1; every level's synthesized netlist and placed DEF equal to the committed digests
