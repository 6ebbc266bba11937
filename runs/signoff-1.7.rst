Sign-off runs of release 1.7: every level laid out again on the corrected estimates
===================================================================================

Release 1.7 (specification, section Wire estimates and the clock trees;
review findings W1 to W5). The RTL, the bench, the limits and every level's
synthesized netlist, die, core, rows, pins, macro places and supply grid
are release 1.6's; every layout changes on purpose. The study behind the
changes is run ``wires-1.7``.

Runs
----

=================  ========  =========================================================================
Run                Commit    What
=================  ========  =========================================================================
signoff-10a,       c7d597e   First layouts of rmsc and rmsc_1200 on the estimates that foretell the
signoff-1200-9a              extraction, the tree built on them with at most seven sinks a leaf:
                             SIGNOFF PASS but record (wire length, power, setup against release 1.6's
                             record). The own checks after them were spoiled: a tree-stage change
                             committed during the run rebuilt the layouts under them, so their
                             figures and a ``make hold-correlation`` read on them were dropped.
signoff-10b,       cddfdf4   The tree built on the figures, the root stage, rmsc_1200's M5 at 15%:
signoff-1200-9b              SIGNOFF PASS but record (setup +43.8 / +38.0 ps, hold at FF +3.8 / +4.6
                             ps). ``make hold-correlation`` on these layouts set the ECO margins
                             (``wires-1.7/*-hold-correlation-round1.rpt``); own checks stopped.
signoff-10,        123bc00   The layouts of release 1.7, ``make signoff LEVEL=... RECORD=1``, two side
signoff-1200-9,              by side: SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF at all
signoff-l1-4,                four levels, the record written, every own check passing but the digest
signoff-k256-3               check, whose files these runs renew; each synthesized netlist equal to
                             release 1.6's (committed digests).
=================  ========  =========================================================================

Each level's floorplan database written as DEF (die, core, rows, pins,
macro places and supply grid) is byte for byte release 1.6's: compared
with release 1.6's build trees, rebuilt from the committed digests, for
``rmsc`` before its first new layout and for the other three after their
record runs.

The layouts of ``123bc00`` were first built in separate build trees
(``make finish BUILD=...``) from ``cddfdf4`` on and were byte for byte the
same in the record runs' trees (rmsc's final database 49281870 in both
before the margins changed).

Hold by design (W4)
-------------------

``make hold-correlation`` on round ``10b`` / ``1200-9b`` (flow minus sign-off
hold at FF, the most over endpoints under 20 ps at sign-off): between
registers 3.15 ps (scan hops of rmsc_1200; rmsc 2.83), on crossings 4.30
(rmsc_1200), at macro inputs 2.43 (rmsc), from input ports 5.32 (rmsc). The
ECO margins became those rounded up to 0.1 ps plus a guard of 1.0 ps:
4.2 / 5.3 / 3.5 / 6.4 ps (were 3.5 / 5.5 / 5.0 / 14.0), commit ``123bc00``.
On the record layouts (``wires-1.7/<level>-hold-correlation.rpt``):

=========  ==========  ==========  ==========  ==========  ==========  =================================================
Level      Registers   Crossings   Macro       Ports       Sign-off    Worst hold path at FF (sign-off)
           gap, ps     gap         inputs      gap         hold FF
=========  ==========  ==========  ==========  ==========  ==========  =================================================
rmsc       2.83        3.82        2.43        5.09        +3.8        scan hop u_lane0/tap_q[34] to
                                                                       u_wrf/g_slot[9].pair[14]/SI
rmsc_1200  3.15        4.30        1.00        4.71        +4.6        scan hop u_lane0/tap_q[34] to u_lane0/tap_q[49]/SI
rmsc_l1    2.17        2.03        2.95        2.34        +4.6        scan hop u_regs/eol_seen to u_regs/cfg_width[5]/SI
rmsc_k256  2.80        2.38        2.16        3.80        +4.8        crossing u_regs/g_staging[1].held_word[15] to
                                                                       g_lane1.u_ks1/stage_data[47]/D
=========  ==========  ==========  ==========  ==========  ==========  =================================================

Every level keeps at least +1.0 ps of hold at FF at sign-off (+3.8 to +4.8
ps). rmsc_l1's macro inputs read 2.95 ps better in the flow, over the
grades' 2.43 ps on which the margin rests, so its guard there is 0.55 ps;
its worst macro-input path keeps +9.2 ps at sign-off (memory paths, below).
No endpoint under the limit at sign-off is listed above the flow's own
limit at any level.

Against release 1.6
-------------------

Figures of the record runs (sign-off's slack and power; the own clock
check; ``make timing-classes``, ``make memory-paths`` and ``make
power-windows`` on the same layouts); release 1.6's in brackets (runs
``signoff-9``, ``signoff-1200-8``, ``signoff-l1-3``, ``signoff-k256-2``).

======================================  ======================  ======================  ======================  ======================
Figure (ps unless named)                rmsc                    rmsc_1200               rmsc_l1                 rmsc_k256
======================================  ======================  ======================  ======================  ======================
setup at SS                             +43.8 (+47.4)           +38.0 (+54.8)           +60.4 (+47.1)           +31.2 (+38.5)
hold at SS                              +18.9 (+20.1)           +15.5 (+18.7)           +20.9 (+20.5)           +16.5 (+15.9)
hold at FF                              +3.8 (+1.5)             +4.6 (+3.9)             +4.6 (+5.1)             +4.8 (+2.5)
shift, setup at SS                      +4,794.8 (+4,801.9)     +4,767.8 (+4,828.2)     +4,739.2 (+4,760.5)     +4,838.9 (+4,803.7)
memory, into, setup SS                  184.7 (219.0)           93.6 (137.5)            224.7 (266.4)           156.5 (254.7)
memory, out of, setup SS                369.6 (441.7)           214.5 (219.7)           426.0 (420.2)           419.1 (379.8)
memory, into, hold FF                   5.1 (8.0)               7.6 (6.3)               9.2 (8.1)               7.4 (11.2)
memory, out of, hold FF                 70.5 (68.4)             70.0 (67.6)             68.3 (78.5)             74.6 (64.9)
macro lead at SS                        47.1 to 50.9            45.9 to 50.7            46.8 to 52.4            46.7 to 51.6
                                        (44.4 to 51.7)          (42.0 to 49.7)          (45.3 to 51.7)          (45.7 to 52.7)
lead window at SS                       -318.7 to 233.1         -166.7 to 139.8         -378.2 to 254.7         -370.5 to 179.3
                                        (-389.9 to 254.9)       (-170.4 to 166.8)       (-372.3 to 301.7)       (-327.0 to 290.1)
lead window at FF                       -131.4 to 105.7         -129.5 to 106.6         -110.3 to 102.9         -119.7 to 107.3
tightest gate enable, setup SS          190.9 (205.8)           93.6 (122.0)            205.5 (253.9)           128.9 (242.4)
aclk minus clk, SS / FF                 4.2 / 0.9               3.4 / -1.2              3.1 / -0.6              2.5 / -1.1
hold buffers (scan / cross / mem /      94: 21 / 0 / 5 / 68     81: 33 / 0 / 0 / 48     116: 33 / 57 / 0 / 26   155: 47 / 94 / 0 / 14
other)                                  (301: 53/143/0/105)     (196: 28/53/0/115)      (105: 36/11/0/58)       (90: 37/0/0/53)
release 1.4's hold buffers              143: 20 / 10 / 0 / 113  225: 34 / 83 / 0 / 108  227: 98 / 25 / 0 / 104  (none)
SLVT share                              4.6% (3.1%)             19.2% (23.9%)           2.9% (2.2%)             5.0% (4.2%)
IR drop VDD / VSS                       0.97 / 1.04%            0.75 / 1.11%            0.47 / 0.35%            0.95 / 0.84%
                                        (0.98 / 1.48%)          (0.72 / 1.10%)          (0.54 / 0.36%)          (0.95 / 0.84%)
power, streaming / kernel load /        47.72 / 15.17 /         58.31 / 18.14 /         27.72 / 10.94 /         42.58 / 14.89 /
whole / idle, mW at TT                  22.40 / 14.96           27.05 / 17.88           16.74 / 10.82           21.05 / 14.75
                                        (48.69/15.42/22.80/     (59.51/18.29/27.43/     (27.84/11.01/16.82/     (42.11/15.03/21.06/
                                        15.21)                  18.03)                  10.89)                  14.89)
energy per output pixel, streaming      23.9 pJ (24.3)          24.3 pJ (24.8)          27.7 pJ (27.8)          21.3 pJ (21.1)
utilization final / with spares and     58.14 / 60.71%          58.06 / 60.97%          58.22 / 61.08%          57.95 / 61.15%
decap                                   (58.37 / 60.96%)        (58.45 / 61.28%)        (58.32 / 61.18%)        (57.92 / 61.16%)
======================================  ======================  ======================  ======================  ======================

The design's lead window (40 to 60 ps at SS, 15 to 50 ps at FF) lies inside
the derived window at every level; the clock check holds ``aclk`` within
15 ps of ``clk`` at SS and FF (at most 4.2 ps now; rmsc_k256 stood at 11.0
ps at SS in release 1.6). The SRAM clock pins' worst slew at SS: 65.0 ps
(rmsc), 62.1 (rmsc_1200), 75.4 (rmsc_l1), 63.6 (rmsc_k256) against the
Liberty's 227 ps.

Setup losses over 5 ps, explained. Setup as the flow read it at each stage
(placement, tree, global route, after the route stage's repair, ECO
stage's extraction) against release 1.6's:

- rmsc_1200, -16.8 ps: release 1.6's global-route estimate read setup at
  +0.78 ps where the extraction then gave +42.9; the route stage's setup
  repair, aimed at 0 ps, worked on that pessimism (+29.3 ps after it). On
  the corrected estimate the global routes read +14.1 ps against +18.9
  extracted, nothing missed, and the route stage repaired nothing; the
  margin is what placement and the tree left. Its SLVT share fell from
  23.9% to 19.2% with it.
- rmsc_k256, -7.3 ps: its route stage repaired setup only where it missed
  in both releases, so the loss is upstream. Placement read +38.5 ps
  against +46.9 (release 1.6), the tree stage +20.5 against +27.5; the
  worst path now runs in the classifier (``u_cls/quad[2][0]`` to
  ``u_cls/quad_cd[1]``). The timing-driven placement now sees the clock
  and signal wires as the extraction does, and placed the classifier
  differently; not traced further.
- rmsc -3.6 ps and rmsc_l1 +13.3 ps are within or above the 5 ps.

Hold buffers. rmsc's crossings went from 143 to 0 (release 1.4: 10), and
rmsc_1200's from 53 to 0: the route stage no longer reads false misses on
them (on the record layouts the global-route estimate reads the
aclk-to-clk crossings 0.7 ps (rmsc) and 0.1 ps (rmsc_1200) off the
extraction at FF on the mean, against 11.2 and 8.7 ps on release 1.6's
figures) and repaired none. Classes that rose
more than 10% over release 1.6, traced:

- rmsc_k256's crossings, 0 to 94 (88 into ``u_ks0/stage_data``, 7 into
  ``g_lane1.u_ks1/stage_data``), and rmsc_l1's, 11 to 57 (30 into
  ``u_seq/sample_thresh``, 20 into ``u_ks0/stage_data``): at least 83 and
  52 of them from the tree stage's hold repair at 5.5 ps on placement
  estimates, which inserted 144 of rmsc_k256's 155 hold buffers (route
  stage 3, ECO stage 8) and 111 of rmsc_l1's 116 (2 and 3). The kernel
  stores' stage registers sit under their clock gate at the end of the clk
  tree, so their capture clock is later than clk's mean. Up to release 1.6
  the aclk allowance of 7 ps also took up the macro branches' 6 ps and so
  left aclk about 3 ps behind clk at FF; the fitted 0.8 ps, with the
  balance after the branches, puts aclk's mean on clk's (rmsc_k256: 0.7 ps
  from the aim), and the estimate reads rmsc_k256's clk 2.2 ps late at FF
  (run ``wires-1.7``, held-out), both against these crossings. The
  buffers are needed on the layout that stands: rmsc_k256's worst hold
  path at FF is one of these crossings (+4.8 ps). An aim for aclk by the
  capture leaves of the crossings, not by clk's mean, is open.
- rmsc_k256's scan hops, 37 to 47, rmsc_1200's, 28 to 33, and rmsc's
  macro inputs, 0 to 5: every hop with a buffer has its capture clock
  within 5 ps of its launch (``make timing-classes``); they come from the
  tree stage's 5.5 ps on placement estimates, which now read these short
  paths without the old pessimism. Not traced further.

Wire study on the record layouts (W1)
-------------------------------------

``make wire-study WIRE_BAR=1`` on each record layout
(``wires-1.7/<level>-release-1.7.rpt``; each pair on its route database,
rmsc ``e1eabb1c``, rmsc_1200 ``d7c5e031``, rmsc_l1 ``83559d90``, rmsc_k256
``28879025``, the digests' files): clk sinks at SS, placement / global
route, mean / worst: rmsc 0.6 / 4.5 and 0.2 / -4.3; rmsc_1200 1.6 / 5.6
and -0.4 / -3.0; rmsc_l1 -1.5 / -3.9 and -2.7 / -4.9; rmsc_k256 0.3 / 3.1
and -0.2 / -2.8 ps. Means within 3 ps at every tree level but rmsc_l1's
sinks at levels 4 and 6 on global routes at SS (-3.6, -3.5 ps); crossings'
means within 2 ps but rmsc's clk to aclk on placement (3.4 ps SS, 2.9 FF)
and rmsc_l1's on global routes at SS (2.3, -2.2). Worst values miss at
every level (14, 11, 12 and 6 misses); they stay open (run ``wires-1.7``).

Digests
-------

``signoff/digests/<level>.sha256`` from these runs (first eight hex digits
of synthesized netlist, placed DEF, routed ODB and DEF, final ODB, DEF and
netlist):

- rmsc (signoff-10): 7bce3f16 (release 1.6's), b639b40b, e1eabb1c, then the
  rest in the file.
- rmsc_1200 (signoff-1200-9), rmsc_l1 (signoff-l1-4), rmsc_k256
  (signoff-k256-3): the files name their runs; each synthesized netlist's
  digest is release 1.6's.
