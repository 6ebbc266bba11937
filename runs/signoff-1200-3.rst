signoff-1200-3: speed grade rmsc_1200 signed off
================================================

We built the grade's layout at commit ``5254870`` from the floorplan on,
with its grid, tree balance and ECO hold margin, and ran ``make signoff
LEVEL=rmsc_1200 RECORD=1``, which wrote the grade's rows of
``runs/signoff.csv``. The netlist was synthesized at the same content in
run ``signoff-1200-2``. The sign-off command passed in both
modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed, 325 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  clocks       16 of 16 items passed, 837 s
    PASS  ir           2 of 2 items passed, 857 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmsc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check that followed passed on the same layout: the clock figures
at SS and FF, the register file check, the Vt mix, the utilization, the
five view checks, the four-state reset check (which failed as it should
without reset), the floorplan check (30 of 30) and the scan shift through
all 16 chains of the final netlist.

Figures
-------

==========================================  ==============================  ==============================
Figure                                      ``rmsc``, ``signoff-4``         ``rmsc_1200``, ``signoff-1200-3``
==========================================  ==============================  ==============================
``clk`` / ``aclk`` period                   1,000 / 2,000 ps                833.334 / 1,666.668 ps
die, width x height                         183.60 x 114.75 um              184.032 x 115.02 um
die area, aspect                            21,068 um2, 1.600               21,167 um2, 1.600
core, width x height                        179.28 x 110.43 um              179.712 x 110.70 um
setup slack, SS (``func``)                  +66.3 ps                        +36.5 ps
hold slack, FF (``func`` and ``shift``)     +6.9 ps                         +9.6 ps
setup slack, SS (``shift``, 10 ns)          +4,840.5 ps                     +4,809.2 ps
clock skew and latency (SS), slew (TT)      19.2 / 207.1 / 25.7 ps          15.1 / 219.2 / 24.3 ps
port skew                                   10.1 ps                         9.1 ps
macro lead at SS                            44.1 to 53.2 ps                 40.6 to 52.1 ps
macro lead at FF                            27.5 to 33.8 ps                 27.6 to 34.0 ps
aclk minus clk insertion, SS / FF           -5.0 / -8.0 ps                  -1.2 / -2.5 ps
hold buffers                                1,660                           1,987
static IR drop, VDD / VSS                   2.47% / 2.19%                   1.14% / 1.13% (8.0 mV)
power on the workload run (TT)              51.7 mW (macros 46.2 mW)        62.0 mW (macros 55.2 mW)
wire length                                 288,467 um                      283,715 um
router and DRC violations                   0 and 0                         0 and 0 (39,552 stock markers)
synthesized cells                           25,039                          25,257
placed cells                                30,794                          31,168
cell area, final                            4,819.4 um2                     4,878.8 um2 (+1.2%)
utilization, start / final                  56.11% / 58.73%                 55.98% / 58.74%
SLVT share                                  3.4%                            16.1%
coverage, lines / branches                  100% / 99.7%                    100% / 99.7%
mutants caught, all / control               29 of 30 / 19 of 20             29 of 30 / 19 of 20
register file, cells / area / read slack    5,676 / 1,019.0 um2 / +215.9    5,544 / 1,014.9 um2 / +97.8
==========================================  ==============================  ==============================

The worst IR drop is at the centre of line buffer 1 (33.06, 96.19 um) on
VDD and of line buffer 3 on VSS. The macro leads, insertions and the
register file figures come from the project's checks on sign-off's
parasitics.

Paths between the clocks
------------------------

``aclk``'s period is exactly twice ``clk``'s, so every path between the
clocks is timed over one ``clk`` period of 833.334 ps (review finding S1).
From ``make timing-classes LEVEL=rmsc_1200`` on sign-off's parasitics:

===================  =========  =================  ================
Direction            Endpoints  Worst setup at SS  Worst hold at FF
===================  =========  =================  ================
``clk`` to ``aclk``  61         +171.6 ps          +25.1 ps
``aclk`` to ``clk``  540        +178.6 ps          +20.3 ps
===================  =========  =================  ================

On the released layout with the grade's constraints (run ``start-1200``)
the same paths had +125.9 and +80.8 ps of setup.

Setup
-----

The path classes before and after are in ``runs/closure-1200.rst``. Every
class was closed by the implementation: synthesis at 833 ps rebuilt the
carry chains of the classifier and the lanes with SLVT full adders on their
long stages, and the layout's repair sized and swapped the cells around
them to SLVT where the chains still missed (16.1% of the cells, 28% is the
ceiling). The ``u_seq`` entries from ``rst_n`` met after placement repair
at the grade's period. The 10 worst setup paths at SS, from the project's
own session, which reads the classifier 5 to 9 ps worse than sign-off::

    slack  start                          end                            largest stage
     31.7  u_cls/quad[2][0]               u_cls/quad_cd[9]/D              51.1 ps at u_cls/_4365_ (CON)
     34.5  u_lane0/final_q[13]            u_lane0/out_pix[1]/D            65.8 ps at u_lane0/_11543_
     35.6  u_cls/gradient[0][3][1]        u_cls/between[0][3]/D           92.1 ps at u_cls/_6468_ (SN)
     36.4  u_lane0/tap_q[174]             u_lane0/middle_q[19]/D         106.2 ps at u_lane0/_08144_ (SN)
     38.5  u_cls/gradient[1][3][1]        u_cls/between[1][3]/D           76.8 ps at u_cls/_4094_
     41.0  u_cls/inner_right[1][1][0]     u_cls/across[1][2][9]/D         51.0 ps at u_cls/_4683_
     42.2  u_lane0/tap_q[201]             u_lane0/middle_q[18]/D          91.2 ps at u_lane0/_08694_ (SN)
     42.6  u_lane0/tap_q[68]              u_lane0/middle_q[60]/D          90.1 ps at u_lane0/_09564_ (SN)
     42.8  u_lane0/tap_q[208]             u_lane0/middle_q[56]/D         101.6 ps at u_lane0/_10166_ (SN)
     45.1  u_cls/vertical[1][0]           u_cls/gradient[0][2][12]/D      81.9 ps at u_cls/_5418_ (SN)

Hold
----

The 20 worst hold paths at FF, one per endpoint, are the same in both
modes, and all are scan hops::

    slack  start                              end
      9.6  g_lane1.u_lane1/tap_q[235]/QN      g_lane1.u_lane1/tap_q[36]/SI
      9.8  u_cls/quad_bd[0]/QN                u_cls/vertical[4][1]/SI
     10.2  g_lane1.u_lane1/tap_q[228]/QN      g_lane1.u_lane1/tap_q[208]/SI
     10.3  u_lane0/tap_q[211]/QN              u_lane0/tap_q[232]/SI
     10.4  g_lane1.u_lane1/tap_q[238]/QN      g_lane1.u_lane1/tap_q[25]/SI
     10.5  g_lane1.u_lane1/tap_q[24]/QN       g_lane1.u_lane1/tap_q[4]/SI
     10.7  g_lane1.u_lane1/tap_q[209]/QN      g_lane1.u_lane1/tap_q[7]/SI
     10.8  u_lane0/tap_q[10]/QN               u_lane0/tap_q[12]/SI
     11.3  u_cls/quad_cd[2]/QN                u_cls/diagonal[1][4]/SI
     11.3  u_cls/bottom[2][9]/QN              u_cls/top[2][6]/SI
     11.3  g_lane1.u_lane1/tap_q[17]/QN       g_lane1.u_lane1/tap_q[60]/SI
     11.6  u_regs/kernel_word[8]/QN           u_regs/kernel_word[10]/SI
     11.7  u_cls/quad_cd[1]/QN                u_cls/quad_ab[1]/SI
     11.9  g_lane1.u_ks1/stage_data[141]/QN   g_lane1.u_ks1/stage_data[181]/SI
     11.9  u_regs/s_axi_rdata[10]/QN          u_regs/s_axi_rdata[25]/SI
     11.9  g_lane1.u_lane1/middle_q[56]/QN    g_lane1.u_lane1/middle_q[57]/SI
     12.0  u_lane0/tap_q[234]/QN              u_lane0/tap_q[236]/SI
     12.0  g_lane1.u_ks1/stage_data[177]/QN   g_lane1.u_ks1/stage_data[163]/SI
     12.0  u_seq/sample_thresh[27]/QN         u_seq/sample_thresh[3]/SI
     12.0  u_ks0/stage_data[15]/QN            u_ks0/stage_data[13]/SI

The sign-off command reads +9.6 ps as the worst hold at FF. Hold buffers by
the class of the first sink past each buffer chain:

==================  ===========  ================
Class               signoff-4    signoff-1200-3
==================  ===========  ================
scan hops           1,005        1,104
clk to aclk paths   274          396
macro inputs        134          193
other               186          242
several classes     61           51
no sink             0            1
all                 1,660        1,987
==================  ===========  ================

The ECO stage's 8 ps hold margin added about 1,100 of these buffers, over
every class, where the miss that it answers (run ``signoff-1200-2``) was a
single input-port path. A margin on the port paths alone would have needed
far fewer. The clk to aclk class grew although the trees now differ by
1.2 ps, because the margin also reaches those paths.

Congestion
----------

``make congestion-map LEVEL=rmsc_1200`` (``doc/img/rmsc_1200_congestion.png``)::

    between  x 76.1 to 143.0 y 0.0 to 86.2 um: gcells 17818 mean 67.0% p90 86.1% max 100.0% over_100 0
    above    x 76.1 to 143.0 y 86.2 to 115.0 um: gcells 5900 mean 63.1% p90 85.3% max 100.0% over_100 0

This is the released layout's picture (67.3% and 85.7% between the pairs in
``signoff-4``), so the arrangement stays. Global routing reported 15
gcells over capacity by one track, all on horizontal layers in the halo
west of line buffer 1, where the grade's line-buffer grid joins M5 to M6;
detailed routing finished with no violation.

Not checked
-----------

As for ``rmsc``: SRAM timing and power are the kit's typical figures and
the specification's, so every macro path, the power and the IR drop are
estimates; ASAP7 has no antenna rules and no LVS deck, and the DRC deck ran
on a sample of windows. The timing models describe ``func`` only.
