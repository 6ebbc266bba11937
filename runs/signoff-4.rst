signoff-4: the 1.6:1 die signed off
===================================

We ran ``make signoff RECORD=1`` from a clean clone of commit ``ba4ad2b``,
with an empty build folder. It rebuilt the layout from synthesis on the die
of the locked outline (run ``place-4``) with the macro branch trim and the
8 ps tree hold margin (run ``cts-2``), and wrote ``runs/signoff.csv`` anew.
The sign-off command passed in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check that followed passed: the clock figures at SS and FF, the
register file check, the Vt mix, the utilization, the five view checks, the
four-state reset check (which failed as it should without reset), the
floorplan check (30 of 30) and the scan shift through all 16 chains of the
final netlist. A trial run before the record (run ``cts-2``, commit
``1c0fe11``, before the aclk balance of ``552ad62``) had given the same
setup slack and failed only the record, whose figures had changed, and the
register file check, which then stopped at a scan chain that ends on a flop
of the file (fixed in ``552ad62``).

Figures
-------

==========================================  ==============================  ==============================
Figure                                      ``signoff-3``                   ``signoff-4``
==========================================  ==============================  ==============================
die, width x height                         182.304 x 115.56 um (1.578:1)   183.60 x 114.75 um (1.600:1)
setup slack, SS (``func``)                  +45.2 ps                        +66.3 ps
hold slack, FF (``func`` and ``shift``)     +4.8 ps                         +6.9 ps
setup slack, SS (``shift``, 10 ns)          +4,834.9 ps                     +4,840.5 ps
clock skew and latency (SS), slew (TT)      40.0 / 225.7 / 25.6 ps          19.2 / 207.1 / 25.7 ps
port skew                                   27.9 ps                         10.1 ps
macro lead at SS                            35.2 to 49.9 ps                 44.1 to 53.2 ps
macro lead at FF                            18.0 to 30.1 ps                 27.5 to 33.8 ps
aclk minus clk insertion, SS / FF           -4.2 / -2.6 ps                  -5.0 / -8.0 ps
hold buffers                                2,335                           1,660
static IR drop                              2.54%                           2.47% (17.3 mV)
power on the workload run                   52.0 mW                         51.7 mW (macros 46.2 mW)
wire length                                 332,753 um                      288,467 um
router and DRC violations                   0 and 0                         0 and 0 (31,851 stock markers)
placed cells                                31,897                          30,794
utilization, start / final                  56.11% / 59.38%                 56.11% / 58.73%
SLVT share                                  12.0%                           3.4%
coverage, lines / branches                  100% / 99.7%                    100% / 99.7%
mutants caught, all / control               29 of 30 / 19 of 20             29 of 30 / 19 of 20
register file, cells / area / read slack    5,714 / 1,023.9 um2 / +149.9    5,676 / 1,019.0 um2 / +215.9
==========================================  ==============================  ==============================

The macro leads are the clock check's, on sign-off's parasitics (mean of
early and late arrival). Kernel macro ``g_lane1.u_ks1/u_sram_b`` leads by
44.1 ps at SS, where the flow's extraction read 45.5 ps after the trim; the
flow and sign-off now agree to within 2 ps on every macro.

Hold
----

The 20 worst hold paths at FF, one per endpoint, in each mode, from
``make timing-classes`` on sign-off's parasitics. Both modes give the same
list: hold does not depend on the period, and the scan flops' SI checks in
the cell library do not depend on ``scan_en``, so ``func`` times the hops
for hold although it holds ``scan_en`` at 0::

    slack  class     start                          end
      2.5  scan hop  scan_in[14]                    u_out/g_entry[10].held_entry[1]/SI
      4.0  other     in_data[15]                    u_seq/entry[1][15]/D
      4.4  other     in_data[15]                    u_seq/entry[2][15]/D
      4.8  other     in_data[5]                     u_seq/entry[2][5]/D
      4.9  scan hop  scan_in[3]                     u_wrf/g_slot[3].pair[82]/SI
      5.6  scan hop  scan_in[12]                    g_lane1.u_lane1/coef_q[112]/SI
      6.9  scan hop  lane_tag[1]/QN                 u_out/g_entry[14].held_entry[7]/SI
      7.2  scan hop  u_out/g_entry[16].held_entry[17]/QN  u_out/g_entry[1].held_entry[10]/SI
      7.2  scan hop  scan_in[10]                    g_lane1.u_ks1/acc_rdata[10]/SI
      7.4 to 7.9    eleven more scan hops, eight of them inside the output FIFO

The sign-off command reports +6.9 ps as the worst hold at FF, at the hop
``u_out/g_entry[16].held_entry[17]`` to ``u_out/g_entry[1].held_entry[10]``.
The six input-port paths above it in this list (2.5 to 5.6 ps) come from
the project's own session, which takes the port budgets from a reference
register that it picks itself; sign-off picks its own and times all of
them at 6.9 ps or more. Neither reading misses.

Hold buffers by the class of the first sink past each buffer chain:

==================  ===========  ===========
Class               signoff-3    signoff-4
==================  ===========  ===========
scan hops           1,572        1,005
clk to aclk paths   195          274
macro inputs        105          134
other               53           186
several classes     410          61
all                 2,335        1,660
==================  ===========  ===========

The scan hops lost most, because the tree stage no longer pads them to a
20 ps margin (run ``cts-2``). The clk to aclk class is the largest one left
with a known cause: the aclk tree still leads the clk tree by 5.0 ps at SS
after the ECO stage's balance, where BUFx2 is the slowest balance size that
does not overshoot. The macro-input and other classes grew by 29 and 133
buffers while the chains that reach several classes fell from 410 to 61;
we found no single cause for those two.

Setup
-----

The 10 worst setup paths at SS (``func``), one per endpoint, with the stage
that takes the largest share of the path::

    slack  start                           end                               largest stage
     66.2  u_cls/quad_ac[0]                u_cls/gradient[0][2][11]/D        131.7 ps at u_cls/_4233_ (SN)
     67.5  u_cls/quad_ac[0]                u_cls/gradient[1][2][11]/D        131.7 ps at u_cls/_4233_ (SN)
     82.0  u_cls/quad_ac[0]                u_cls/gradient[1][2][12]/D        111.0 ps at u_cls/_5081_ (SN)
     86.6  g_lane1.u_lane1/tap_q[235]      g_lane1.u_lane1/middle_q[25]/D     96.8 ps at g_lane1.u_lane1/_09117_ (SN)
     86.7  u_cls/gradient[1][3][1]         u_cls/between[1][2]/D              96.9 ps at u_cls/_5846_ (SN)
     86.8  g_lane1.u_lane1/tap_q[235]      g_lane1.u_lane1/middle_q[45]/D     97.0 ps at g_lane1.u_lane1/_09753_ (SN)
     86.8  u_cls/gradient[1][3][1]         u_cls/between[1][0]/D              96.9 ps at u_cls/_5846_ (SN)
     87.0  u_cls/quad_ac[0]                u_cls/gradient[0][2][12]/D        111.0 ps at u_cls/_5081_ (SN)
     87.1  g_lane1.u_lane1/tap_q[35]       g_lane1.u_lane1/middle_q[34]/D     101.0 ps at g_lane1.u_lane1/_09395_ (SN)
     87.5  u_cls/quad_ac[0]                u_cls/gradient[0][2][9]/D         111.0 ps at u_cls/_5081_ (SN)

Every one of them is a carry chain: the classifier's gradient subtractors
and the lanes' adder tree stages, where the largest stage is a full adder's
sum input (``SN``) driving a long carry. They start and end in the same unit,
so none of them crosses the floorplan.

Congestion between the kernel pairs
-----------------------------------

``make congestion-map`` routes the final netlist globally once more and
reads the gcell usage between the facing edges of the two kernel pairs
(``doc/img/rmsc_congestion.png``)::

    region                        signoff-3 layout          signoff-4 layout
    between the pairs, mean/p90   73.1% / 88.9%             67.3% / 85.7%
    band above them, mean/p90     82.0% / 91.7%             63.2% / 85.7%
    gcells over 100%              0                         0

The span between the pairs grew from 30 to 66 um when pair 1 moved to the
east edge, and the band above them, where the register file, the classifier
and the lanes' first stages meet, lost the most.

Not checked
-----------

The SRAM timing views are typical only, so every path that touches a macro
is an estimate, and the macros' power is the specification's figure. ASAP7
has no antenna rules and no LVS deck, the macros are black boxes in the GDS,
and the DRC deck ran on 46 of the die's 228 windows. Two mutants survive
that change nothing at the ports (verification notes).
