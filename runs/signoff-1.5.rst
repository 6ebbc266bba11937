signoff-1.5: the three levels re-closed on the derived memory views
====================================================================

Release 1.5 lays out ``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` again from
their release 1.4 sources with the memories' derived slow and fast views in
every timing run (specification, section Memory timing at the corners).
Synthesis reads the slow views too, and its netlists changed with them in
all three levels (25,052 to 25,037 cells in ``rmsc``, 25,223 to 24,876 in
``rmsc_1200``, 19,151 to 19,155 in ``rmsc_l1``), so every layout changed on
purpose. The RTL, the bench, the limits, the outlines, the pins and the
supply grids are release 1.4's.

Runs
----

=====================  =========  ==========================================================
Run                    Commit     Result
=====================  =========  ==========================================================
``signoff-8``          0177fff    ``rmsc``: SIGNOFF PASS; own checks ran on a later Makefile
``signoff-1200-7a``    0177fff    ``rmsc_1200`` stopped at global route: three vertical gcell
                                  edges in lane 0's adders one track over after the repair,
                                  with free tracks; M5 keeps 20% instead of 25% in the grade
``signoff-1200-7``     3a5dad0    ``rmsc_1200``: SIGNOFF PASS, every own check but the digests
``signoff-l1-2a``      0177fff    ``rmsc_l1``: stopped after the tree stage for the scan fix
``signoff-l1-2``       fd8f1a9    ``rmsc_l1``: every check but the record (cell area and wire
                                  length changed), every own check but the digests
``signoff-9``          fd8f1a9    ``rmsc``, ``make signoff RECORD=1``: SIGNOFF PASS
``signoff-1200-8``     fd8f1a9    ``rmsc_1200``, the same: SIGNOFF PASS
``signoff-l1-3``       fd8f1a9    ``rmsc_l1``, the same: SIGNOFF PASS
=====================  =========  ==========================================================

The three record runs passed in ``func`` and ``shift`` at SS, TT and FF (28
passed, the record written), and every own check passed except the digest
check, which compared the new files with release 1.3's (grades) and 1.4's
(``rmsc_l1``) digests and failed on all seven files of each level, as it had
to. The digests were then renewed from these builds (``make digests``,
commit ``f92571e``). ``rmsc_1200``'s own checks rebuilt its layout from the
floorplan on the later flow scripts, and the final database came out byte
for byte that of run ``signoff-1200-7`` (``7c9a0a04``), which shows that the
scan and balance changes leave the grades as they were.

Results against release 1.4
---------------------------

Sign-off figures, with release 1.4's in brackets (runs ``signoff-7``,
``signoff-1200-6`` and ``signoff-l1-1``, rebuilt by ``release-1.4``):

========================  ========================  ========================  ========================
Figure                    ``rmsc``                  ``rmsc_1200``             ``rmsc_l1``
========================  ========================  ========================  ========================
setup at SS, ps           +47.4 (+52.3)             +54.8 (+39.1)             +47.1 (+44.9)
hold at SS, ps            +20.1                     +18.7                     +20.5 (+22.5)
hold at FF, ps            +1.5 (+3.2)               +3.9 (+4.5)               +5.1 (+2.5)
shift setup at SS, ps     +4,801.9 (+4,812.8)       +4,828.2 (+4,792.2)       +4,760.5 (+4,696.1)
static drop VDD / VSS     0.98 / 1.48% (0.98 VDD)   0.72 / 1.10% (1.17 VDD)   0.54 / 0.36% (0.36 VDD)
SLVT share of cells       3.1% (4.7%)               23.9% (21.6%)             2.2% (2.2%)
utilization start, %      56.11 (56.11)             55.89 (55.99)             55.95 (55.94)
utilization final, %      58.37 (58.49)             58.45 (58.22)             58.32 (60.08)
with spares and decap, %  60.96 (61.11)             61.28 (60.85)             61.18 (62.74)
========================  ========================  ========================  ========================

The worst setup and hold paths are not memory paths in any level. The drop
of 1.48% on ``rmsc``'s ``VSS`` is at a clock buffer, within the 3% budget.

Memory paths
~~~~~~~~~~~~

``make memory-paths`` on each record run's parasitics (derived views, worst
slack in ps), with the same paths of the released 1.4 layouts on the derived
views in brackets (run ``memory-gap``, where the 10% model's figures stand
too). The kernel read arc is 373.5 ps at SS and 166.1 ps (late) at FF in
every level.

=============  =======  ====================  ====================  ====================
``rmsc``       path     setup SS              hold SS               hold FF
=============  =======  ====================  ====================  ====================
kernel store   into     332.0 (379.2)         33.0 (32.5)           8.0 (10.9)
kernel store   out of   582.3 (588.4)         214.8 (213.0)         68.4 (70.1)
readback       out of   441.7 (384.8)         256.9 (268.5)         93.2 (108.2)
line buffer    into     219.0 (221.3)         42.9 (54.7)           10.8 (13.0)
line buffer    out of   529.1 (505.3)         237.8 (245.4)         84.1 (90.7)
=============  =======  ====================  ====================  ====================

=============  =======  ====================  ====================  ====================
``rmsc_1200``  path     setup SS              hold SS               hold FF
=============  =======  ====================  ====================  ====================
kernel store   into     211.0 (133.6)         29.1 (35.3)           6.3 (11.9)
kernel store   out of   420.4 (426.8)         214.7 (210.3)         67.6 (68.9)
readback       out of   219.7 (223.0)         261.3 (266.3)         98.3 (99.3)
line buffer    into     137.5 (140.0)         63.5 (74.5)           19.0 (26.6)
line buffer    out of   328.6 (361.9)         233.9 (242.0)         81.9 (81.9)
=============  =======  ====================  ====================  ====================

=============  =======  ====================  ====================  ====================
``rmsc_l1``    path     setup SS              hold SS               hold FF
=============  =======  ====================  ====================  ====================
kernel store   into     432.5 (421.2)         35.8 (32.2)           8.1 (8.1)
kernel store   out of   583.9 (582.1)         221.1 (222.8)         78.5 (80.5)
readback       out of   420.2 (359.7)         277.0 (290.8)         110.6 (116.4)
line buffer    into     266.4 (199.7)         41.0 (51.1)           14.3 (15.9)
line buffer    out of   556.0 (542.4)         236.5 (239.2)         81.7 (86.3)
=============  =======  ====================  ====================  ====================

No memory path missed at any stage, so none needed a fix at its cause. Hold
into the memories at FF is repaired at the macro margin of 5 ps and reads
6.3 to 19.0 ps at sign-off.

Macro clock lead window
~~~~~~~~~~~~~~~~~~~~~~~

The clock check derives, for each macro clock pin, the lead at which the
paths into the macro, out of it or its gate's enable would run out of slack
(specification, section Memory timing at the corners), and holds the
design's window of 40 to 60 ps at SS and 15 to 50 ps at FF inside the
intersection over all pins:

==========================  ======================  ======================  ======================
Clock check                 ``rmsc``                ``rmsc_1200``           ``rmsc_l1``
==========================  ======================  ======================  ======================
leads at SS / FF, ps        44.4-51.7 / 28.1-38.0   42.0-49.7 / 24.7-36.6   45.3-51.7 / 27.4-35.6
derived window at SS, ps    -389.9 to 254.9         -170.4 to 166.8         -372.3 to 301.7
derived window at FF, ps    -108.5 to 99.6          -128.4 to 104.2         -107.5 to 108.6
enable setup at SS, ps:
kernel-store gates          378.3-421.8             197.4-297.7             430.2-430.7
line-buffer read gates      205.8-210.8             122.0-126.6             253.9-258.6
line-buffer write gates     484.3-494.1             252.5-264.5             493.1-507.6
macro clock-pin slew, SS    37.5 ps                 63.4 ps                 52.4 ps
==========================  ======================  ======================  ======================

The window's upper bound at SS is set by the line-buffer read gates'
enables in every level, and the lower bound by the paths out of the kernel
store; at FF the paths out of the memories bound it above and the gates'
enable hold below. The tightest enable, the grade's line-buffer read gate,
keeps 122.0 ps at SS (75.8 ps in release 1.3's trial), so no enable needed
a register one cycle earlier. With a design window of 40 to 300 ps the
check failed at SS on ``rmsc_l1``'s released layout, as it should.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make timing-classes`` on each record run (final layout, sign-off's FF
parasitics); the classes are those of release 1.3, and buffers at memory
inputs and outputs are counted apart:

==========================  ===================  ===================  ===================
Class                       ``rmsc``             ``rmsc_1200``        ``rmsc_l1``
==========================  ===================  ===================  ===================
scan hop                    53 (20)              28 (34)              36 (98)
clk-aclk crossings          143 (10)             53 (83)              11 (25)
memory inputs and outputs   0 (0)                0 (0)                0 (0)
other                       105 (113)            115 (108)            58 (104)
all                         301 (143)            196 (225)            105 (227)
==========================  ===================  ===================  ===================

``rmsc_l1``'s scan hops. In release 1.4 every padded hop (83 hops, 98
buffers) changed clock leaf, and for 75 of them the launch and capture
clock paths parted at the root of the ``clk`` tree; hops inside a leaf took
none (0 of 3,210). The nominal skew of those hops was -3.1 to +3.8 ps, but
the 5% derate on about 100 ps of unshared clock path cost them 12.9 to
25.2 ps of hold, and the timing classes' skew histogram, which compares
late against late arrivals, did not show it. The reorder orders leaves by
mean arrival, and the 18 output-stage entry gates' leaves arrive within
0.1 ps of each other under two branches that part at the root, so the
chains crossed between them at almost every change of leaf (57 of the hops
ran from ``u_out`` to ``u_out``). In ``rmsc`` the entry gates hang on one
leaf, and its flops came out of the tree stage in RVT (clock to output
45.9 ps against 33.0 ps in LVT) from a sizing pass that its reorder set
off, which is why it took 20. The fix is in the reorder: with a tolerance
(2 ps for ``rmsc_l1``, 0 for the grades, whose order stays as it was), the
next leaf is the one whose clock path parts latest from the last one's,
then the nearest. On release 1.4's placement it took the scan-hop buffers
from 98 to 37 (tree stage 83 to 25, root-parting hops 361 to 72, scan wire
32,428 to 17,592 um); in run ``signoff-l1-3`` the tree stage reports 47
root-parting hops against 642 before the reorder, and 36 scan-hop buffers
remain.

The derivative's ``aclk`` balance on the derived views first left ``aclk``
6.8 ps early at FF on placement estimates, a little under half a balance
stage, and its crossings took about 120 buffers at the tree stage. The
balance now tries one more stage where more than 2 ps is left and keeps it
if it comes closer (``rmsc_l1``: -2.0 ps with four stages); the grades, at
-0.1 and 1.6 ps, are untouched.

``rmsc``'s crossings. The 143 buffers sit on paths from the register
block's staging words (``aclk``) into the kernel stores' ``stage_data``
registers (``clk``). In the new tree those registers are clocked 8.8 ps
later at FF than in release 1.4 (mean early arrival 128.8 against
120.0 ps), while the staging words launch as before (122.5 ps), so the
crossing margin of 5.5 ps is met by buffers. We have not moved that leaf;
the buffers cost 0.01 mW.

Power by window
~~~~~~~~~~~~~~~

``make power-windows`` at TT on each record run, release 1.4's in brackets:

======================  =====================  =====================  =====================
Window, mW              ``rmsc``               ``rmsc_1200``          ``rmsc_l1``
======================  =====================  =====================  =====================
streaming (sign-off)    48.69 (47.82)          59.51 (58.75)          27.84 (27.88)
kernel load             15.42 (15.10)          18.29 (18.22)          11.01 (10.90)
whole run               22.80 (22.36)          27.43 (27.21)          16.82 (16.76)
idle                    15.21 (14.89)          18.03 (17.97)          10.89 (10.78)
clock tree, streaming   3.01 (2.67)            3.61 (3.44)            1.89 (1.75)
======================  =====================  =====================  =====================

No macro clock pin takes an edge at idle in any level. Most of ``rmsc``'s
0.87 mW comes from the clock tree and the setup buffers.

Not checked or open
-------------------

- ``rmsc``'s hold at FF is 1.5 ps (a crossing into ``stage_data``), the
  thinnest of the three levels.
- The crossings' 143 buffers in ``rmsc`` come from a leaf placement that we
  traced but did not change.
- The memory views are estimates: the slow view scales by the middle of the
  flops' table, and hold at FF is the typical one by assumption.
