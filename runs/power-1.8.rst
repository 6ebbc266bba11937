Run power-1.8: what release 1.8's candidates recover of release 1.7's streaming power
=====================================================================================

Release 1.8 aims at a streaming power at least 4% below release 1.7's at
both grades: 47.72 to 45.81 mW in ``rmsc`` and 58.31 to 55.98 mW in
``rmsc_1200`` (runs ``signoff-10`` and ``signoff-1200-9``), so 1.91 and
2.33 mW must be recovered. We measured three candidates on release 1.7's
layouts, each net of the cells it adds, before any RTL change:

- (a) the kernel hold: kernel reads whose class a lane already holds, so
  that the read clocks no macro;
- (b) clock gates on register groups that are clocked in a cycle where
  every bit holds its value;
- (c) power recovery of data cells with spare setup in the ECO stage.

No figure below uses the kernel hold's RTL (commit ``9d36b4b``). Every run
reads release 1.7's RTL and layouts.

What was run
------------

The layouts are the ``final/`` folders of a clean checkout of release 1.7
(commit ``f67ff66``), each ``final/rmsc.odb`` and ``final/rmsc.v`` equal to
the digests of runs ``signoff-10``, ``signoff-1200-9``, ``signoff-l1-4``
and ``signoff-k256-3``. Power is read on the TT parasitics of each level's
sign-off extraction of them. For each level::

    POWER_RUNS=2 SIM_THREADS=2 make power-windows LEVEL=<level> \
      POWER_LAYOUT=<release 1.7 build>/<level> \
      POWER_SPEF=<release 1.7 build>/signoff/<level>/parasitics/TT.spef \
      POWER_DIR=build/power/<level> POWER_SOURCES=<checkout of f67ff66>
    make power-study LEVEL=<level> (the same POWER_ variables)

and then ``make power-gains`` for the table of all four. ``POWER_SOURCES``
names the checkout whose RTL the trace runs, because this branch's RTL
holds the kernel hold. Each level's study and the table of gains are
committed beside this record (``power-1.8/<level>-study.md`` and
``power-1.8/gains.md``, output of ``scripts/power_study.py``, as written).

The streaming window
--------------------

``make power-windows`` gives release 1.7's figures at every level (the
whole windows table stays in each run's ``power_windows.md``):

====================================  =======  =========  =======  =========
Item, mW                              rmsc     rmsc_1200  rmsc_l1  rmsc_k256
====================================  =======  =========  =======  =========
total                                 47.72    58.31      27.72    42.58
macros, fixed                         12.800   15.360     8.800    12.800
kernel stores' clock pins             10.760   12.902     5.380    5.380
register clock pins                   3.298    4.140      1.859    3.355
clock tree and gates                  2.756    3.389      1.771    2.740
setup buffers                         2.371    3.545      1.314    2.916
leakage                               1.059    1.107      0.807    0.818
edges a kernel macro                  3069     3069       6138     3069
idle window total                     14.96    17.88      10.82    14.75
====================================  =======  =========  =======  =========

A kernel macro takes 2.690 pJ a clock edge at every level, the kernel
stores' clock-pin power over their edges in the window.

(a) The kernel hold
-------------------

The model's hold (commit ``ed1cb7e``, ``KernelHold``) keeps the latest
class of each column phase a lane and counts a read of a kept class as a
hit. The study runs the workload on the RTL with a value trace and takes
every kernel macro edge that is neither a write nor an AXI access as a
read. Each lane's reads in the trace equal the model's, class for class
(4,608 a lane at two lanes, 9,216 at ``rmsc_l1``, where the one lane reads
a pair's two classes on consecutive edges), and the study stops if they
differ. A read is in the window when its macro edge is.

=====================  ======  ==============  ==============
Level                  lanes   hits, frame     hits, window
=====================  ======  ==============  ==============
rmsc, rmsc_1200,       2       1950 of 9216    752 of 6138
rmsc_k256                      (21.2%)         (12.3%)
rmsc_l1                1       2110 of 9216    889 of 6138
                               (22.9%)         (14.5%)
=====================  ======  ==============  ==============

The frame's figure overstates the window's. Hits sit in the first two and
the last two output rows (37% to 41% of their reads), where the edge rule
mirrors rows, and the streaming window holds none of them. Rows 2 to 9 hit
10% to 17%.

By image style (the workload frame's bands; the workload has no ramp
band), two lanes and one:

=======  =============  =============  =============  =============
Style    frame, two     window, two    frame, one     window, one
=======  =============  =============  =============  =============
texture  21.2%          10.9%          20.3%          10.4%
lines    20.2%          11.9%          23.9%          16.2%
flat     19.9%          11.3%          25.8%          17.3%
noise    22.7%          13.5%          22.0%          13.2%
=======  =============  =============  =============  =============

A hit saves the edges of the lane's macros (two a lane, one at
``rmsc_k256``) at 2.690 pJ. The added cells are a 200-bit held register a
lane behind a gate that opens when a miss of the other column phase
replaces the kernel on the macro outputs, 200 selects a lane, the tags and
three clock gates a lane. Their power is estimated from the window's own
activity on the release 1.7 netlist:

- held register clock pins: one edge on each of its 200 flops a load (4,807
  loads in ``rmsc``'s window), at the coefficient register's clock-pin
  energy an edge (1.174 fJ, its clock pins' power over its gates' edges);
- held register data: its bit toggles from the model's kernels (474,548),
  at the coefficient register's internal energy a data toggle without its
  output switching (1.594 fJ) plus the output switching of a layout flop
  with one load and its scan hop (0.618 fJ);
- selects: their output toggles, which are the coefficient changes
  (606,223), at AO221x1's internal energy an output toggle plus one load
  (1.036 fJ), because the layouts hold few AO22 cells (the five AO22x1 of
  ``rmsc`` draw 0.348 fJ of internal energy a toggle against AO221x1's
  0.417 fJ, so the selects stand about 0.014 mW high);
- tags: 18 flops a lane clocked in every cycle at the coefficient flop's
  clock-pin energy (the 14 tag bits are gated, so this is high);
- clock gates: three ICGx1 a lane clocked in every cycle, at the most that
  a layout ICGx1 draws an edge (1.003 fJ);
- leakage: by master, from the layout's cells (0.2 uW in all).

=========================  =======  =========  =======  =========
mW                         rmsc     rmsc_1200  rmsc_l1  rmsc_k256
=========================  =======  =========  =======  =========
saved, macro edges         1.318    1.581      0.779    0.659
held register clock        0.368    0.494      0.111    0.373
held register data         0.342    0.451      0.101    0.348
selects                    0.205    0.245      0.101    0.219
tags and clock gates       0.048    0.064      0.024    0.049
leakage                    0.000    0.000      0.001    0.000
**net gain**               0.355    0.327      0.442    -0.330
net, held data toggles at  0.215    0.272      0.446    -0.342
the register's whole
figure
=========================  =======  =========  =======  =========

The held register is loaded on 89% of the misses, because a lane's column
phase alternates from one pair to the next, so it toggles almost as often
as the coefficient register. At ``rmsc_k256`` a hit saves one macro edge
instead of two while the added cells cost the same, so the hold loses
power there.

(b) Register groups clocked with no change
------------------------------------------

From the same RTL trace, every register of the netlist is mapped to its
RTL bit and grouped by the clock gate behind its clock pin, or by clock
and bus where it runs on the free clock. A group's idle cycles are the
window's clock edges at which no bit changes. The saving of a gate is the
group's clock-pin power times its idle share, less an ICGx1 clocked in
every cycle (1.00 uW at ``rmsc``, 1.21 uW at ``rmsc_1200``). 5,309 of
5,360 registers were found in the trace; the rest are scan lockups and
spare flops (0.001 mW of clock pins). Each gate's edges in the trace equal
those of the netlist's activity.

No group comes near 0.3 mW at either grade. The largest:

=======  ==========================  =====  ==========  ==================
Unit     Group                       Flops  Idle share  Gate net, mW
                                                        (at ``rmsc_1200``)
=======  ==========================  =====  ==========  ==================
u_seq    ``credits``                 17     100%        0.020 (0.024)
u_regs   ``s_axi_rdata`` (aclk)      32     100%        0.019 (0.023)
u_regs   ``w_data`` (aclk)           32     100%        0.019 (0.022)
u_seq    ``track_row``               14     99.8%       0.016 (0.019)
=======  ==========================  =====  ==========  ==================

The gated groups change in almost every cycle that their gate opens (the
lanes' output registers hold in 94 and 61 of 3,069). All idle clocked
cycles of all groups come to 0.221 mW at ``rmsc`` and 0.265 mW at
``rmsc_1200``, the most that any finer gating could recover before its
gates.

(c) Power recovery in the ECO stage
-----------------------------------

Commit ``4eda4b7`` measured it on the same layouts (the router's power
recovery on the extracted wires, every class but the data cells held). At
its margin of 30.1 ps, which ``make setup-correlation`` allows, no cell
changed on ``rmsc`` or ``rmsc_1200`` (0.00 mW). At 20 ps, below that
margin, 1,216 data cells of ``rmsc`` changed for 0.047 mW less in the
streaming window. It was not run on ``rmsc_l1`` or ``rmsc_k256``.

Net gains against the aim
-------------------------

==========================  =======  =========  =======  =========
mW                          rmsc     rmsc_1200  rmsc_l1  rmsc_k256
==========================  =======  =========  =======  =========
release 1.7, streaming      47.72    58.31      27.72    42.58
gain the aim needs          1.909    2.332      none     none
(a) kernel hold             0.355    0.327      0.442    -0.330
(b) every gate that gains   0.130    0.155      0.135    0.134
(b) best single gate        0.020    0.024      0.019    0.020
(c) ECO recovery, 30.1 ps   0.000    0.000      not run  not run
sum of (a), (b), (c)        0.485    0.482      0.576    -0.196
short of the aim            1.423    1.850      none     none
==========================  =======  =========  =======  =========

- The three candidates together recover at most a quarter of the aim at
  ``rmsc`` and a fifth at ``rmsc_1200``.
- Only (a) clears 0.3 mW at both grades, by 0.055 and 0.027 mW, and it
  falls below at both when the held register's data toggles cost what the
  coefficient register's do.
- No gate of (b) and no change of (c) reaches 0.3 mW.

Checks of the study
-------------------

``make power-study-patches`` applies each patch in ``tests/power_study``
to a copy of the model and the scripts and runs the study on a finished
power run. With the two lanes' hits swapped in the model, the study
stopped as it should ("lane 0: the trace reads 4608 kernels and the model
4608; they first differ at read 0"). It also stops when the trace's clock
edges in the window differ from the power run's cycles, when the macros
of a lane differ in edges, and on a missing report or an unread line.

Not measured:

- the wires, placement and any setup buffers of the added cells, the hit
  compare (two 7-bit compares a lane) and the load that the held register
  and the selects add to the macro outputs;
- the macro output switching that a hit saves (the outputs hold), which
  stays in the macros' Liberty row;
- any workload other than the one frame of the bench's workload case.
