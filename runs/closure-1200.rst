Closure of speed grade rmsc_1200
================================

These runs took the 1.2 GHz grade from the released layout to its first
clean sign-off. The signed-off run is ``signoff-1200-3``
(``runs/signoff-1200-3.rst``).

start-1200: the released layout at 1.2 GHz
------------------------------------------

We timed the routed layout of ``rmsc`` (the rebuilt layout of run
``release-1.0``) with the grade's constraints: ``signoff run
signoff/rmsc_1200.toml --only slack -D layout=build/rmsc``. At SS in
``func``, 172 of 11,424 endpoints missed, by 5.205 ns in all::

    fail setup/func/SS: -0.10037 ns (at least 0), u_cls/quad_ac[0]$_DFF_P_/QN
         to u_cls/gradient[0][2][11]$_DFF_P_/D; 172 of 11424 endpoints miss

Hold, the shift mode and the FF and TT corners passed. By the unit of the
endpoint, the setup paths at SS were:

====================================  ==========================  =======================
Class                                 start-1200                  signoff-1200-3
====================================  ==========================  =======================
``u_cls``, gradient subtractors       -100.4 ps, 33 endpoints     +41.0 ps
``g_lane1.u_lane1``, adder tree       -80.1 ps, 63 endpoints      +56.8 ps
``u_lane0``, adder tree               -72.9 ps, 74 endpoints      +36.5 ps
``u_seq`` entries from ``rst_n``      -1.8 ps, 2 endpoints        +83.0 ps
``u_regs`` (AXI, both clocks)         +39.8 ps                    +173.7 ps
kernel stores ``u_ks0``, ``u_ks1``    +34.1 ps                    +178.6 ps
line buffers ``u_lb``                 +77.6 ps                    +177.0 ps
output stage ``u_out``                +33.9 ps                    +60.6 ps
register file ``u_wrf``               +135.8 ps                   +96.6 ps
output ports                          +164.7 ps                   +155.2 ps
====================================  ==========================  =======================

Every failing path was a carry chain inside one unit, with a full adder's
sum output (``SN``) as its largest stage (131.7 ps at ``u_cls/_4233_`` on
the worst one). No path to or from a macro and no clock gate failed. The
paths between the clocks, from ``make timing-classes`` on the same layout
with the grade's constraints, had +125.9 ps (``clk`` to ``aclk``) and
+80.8 ps (``aclk`` to ``clk``) at SS, timed over one ``clk`` period.

synth-1200: synthesis at 833 ps
-------------------------------

Synthesis reads the grade's functional constraints, so it maps for 833 ps
with its 10% late derate. Against ``rmsc``'s netlist:

==========================  ==================  ==================
Figure                      ``rmsc``            ``rmsc_1200``
==========================  ==================  ==================
cells (flops)               25,039 (5,304)      25,257 (5,304)
cell and macro area         10,584.8 um2        10,613.6 um2
SLVT cells                  197                 787
full adder cells            4,464, 9 SLVT       4,540, 319 SLVT
estimate of the layout      met 1,000 ps        met 833 ps, 4 ps to spare
==========================  ==================  ==================

The chains keep their full adder cells, and synthesis moves the cells on
the long chains to SLVT and resizes their neighbours. As a trial we barred
the full adder cells (``FAx1``), so that the adders were built from gates:
34,633 cells and 11,659.8 um2 (10% more), and an estimate of 1 ps to spare,
no better. The kit has one full adder size, so the cell choice cannot do
more here, and the grade keeps the full adders.

signoff-1200-1: first layout of the grade
-----------------------------------------

The flow of ``rmsc`` on the grade's netlist and outline, before the
grade had settings of its own (working tree on commit ``e6f4c92``), with
the whole sign-off. Setup at SS was +31.8 ps, hold at FF +3.0 ps, and every
check passed but the record, which had no row for the grade yet. Two
figures were off:

- The IR drop was 2.95% (20.6 mV) at 61.9 mW, worst at the centre of line
  buffer 0.
- The clock check failed: ``aclk`` led ``clk`` by 15.7 ps at SS (at most
  15). The tree stage left ``aclk`` 8.7 ps early on its estimate, and the
  routed ``clk`` tree came out about 7 ps slower than estimated. The ECO
  stage's balance sizes step from BUFx2 (-15.3 ps) straight to the delay
  cells, which overshoot, so it kept BUFx2.

pdn-1200: grid trials
---------------------

On the layout of ``signoff-1200-1`` we rebuilt the grid alone and ran the
sign-off command's own drop analysis (its script, its resistances and
cell powers, and the new M9 pins as sources):

======================================================  ==========
Grid                                                    VDD drop
======================================================  ==========
``rmsc``'s grid                                         2.95%
M5 at 2.7 um over every macro                           2.72%
M5 at 1.08 um over every macro                          2.32%
M5 at 1.08 um over every macro, M8 at 10.8 um           1.25%
M5 at 1.08 um over every macro, M9 at 10.8 um           1.82%
M5 at 1.08 um over every macro, M8 and M9 at 10.8 um    1.10%
M5 at 1.08 um over the line buffers, M8 at 10.8 um      1.14%
======================================================  ==========

The analysis feeds a macro's current into its supply bar at the macro's
centre. Over a line buffer, which is 8.36 um wide, the nearest core M5 strap
can be 2.7 um away along a 96 nm M4 bar, and finer M5 straps over the bars
take most of that drop. The next worst point was the top rows beside the
line-buffer column, 17 um above the last M8 strap, which the halved M8
pitch covers. Denser M9 straps would only have added sources. The grade
takes the last row: M5 straps at 1.08 um over the line buffers and M8 at
10.8 um.

signoff-1200-2: grid and tree balance
-------------------------------------

The grade's grid and a tree stage that balances ``aclk`` to arrive 10 ps
after ``clk`` on its estimate, from synthesis. The tree stage then left
``aclk`` 9.3 ps late, the routed trees came out 4.2 ps apart, and the ECO
stage brought that to -0.2 ps. The sign-off run failed setup nowhere, but
hold at FF by 1.2 ps on one path::

    fail hold/func/FF: -0.001181 ns (at least 0), scan_in[5] to
         u_ks0/acc_rdata[8]$_DFF_P_/SI; 1 of 11424 endpoints miss

The flow read +3.6 ps on the same path. The port budgets count from a
reference register near the mean clock arrival, and the flow, with both
corners loaded, picks another register than sign-off, which loads one
corner at a time. We stopped the run after the slack check. The grade's ECO
stage now repairs hold on extracted wires to 8 ps, which adds about 1,100
hold buffers (``runs/signoff-1200-3.rst``).
