base-1.2: the bases of release 1.2, with spares, decap and hold by class
========================================================================

Release 1.1 had no spare cell and no decap, and two hold costs that rested
on the flow rather than the design: the grade's ECO stage repaired hold to
8 ps everywhere, and in ``rmsc`` ``aclk`` led ``clk`` by 5.0 ps at SS (8.0
ps at FF) with 274 hold buffers between the clocks. These runs build the
new bases of both grades from release 1.1's synthesized netlists, which
came out byte for byte the same, on release 1.1's outline.

Hold at its cause (runs hold-1.2 and hold-correlation)
------------------------------------------------------

We timed hold at FF on the released layouts twice, once as the ECO stage
does (both corners, the flow's own extraction) and once as sign-off does
(FF alone, sign-off's parasitics), and compared every endpoint under 20 ps
(``make hold-correlation``). The flow read hold better than sign-off by,
at most::

    class       count    mean     p95     max      (rmsc, release 1.1)
    crossing      123    0.64    1.70    2.58
    macro          66    1.76    3.20    3.88
    other         113    0.80    2.07    3.32
    port          115    6.56   12.04   13.17  in_data[19] -> u_seq/entry[1][19]/D
    scan         2359    0.47    1.24    2.93

The reference register of the port budgets explained little of the port
class: with sign-off's parasitics in the flow's session, taking sign-off's
FF register in place of the register nearest the mean at both corners
moved the gap from 2.05 to 1.99 ps on average. The rest came from the
flow's extraction of the port nets and from the router's timing of the
port drivers, which a single-corner session of the router reads 2 to 5 ps
apart from sign-off's timer with the same parasitics. The flow now takes
sign-off's FF register for the port budgets, and the ECO stage repairs
hold to 3.5 ps between registers, 5 ps at macro inputs and 14 ps from input
ports, in place of the grade's 8 ps everywhere. The tree stage balances
``aclk`` to ``clk`` at FF with an allowance of 7 ps, and the ECO stage
sizes the first two balance buffers on the extracted wires.

Trial layouts of both grades without spares (run ``hold-1.2``) passed
sign-off's timing: hold +8.4 ps (``rmsc``) and +8.5 ps (grade) at FF,
``aclk`` within 0.4 ps of ``clk`` after the ECO stage, and 627 ECO cells
in the grade against 1,200 in release 1.1.

Global routing
--------------

Release 1.1's first global route ended 4 (``rmsc``) and 15 (grade) gcell
edges over capacity, and the trial layouts of run ``hold-1.2`` 3 and 17,
each by one track, all horizontal and all with free tracks. Over the line-buffer macros, which block M1 to M4, M6 carries the
horizontal wires alone, and a quarter in reserve left six of eight M6
tracks where an M6 strap crosses. A region adjustment over the line
buffers made it worse (124 tracks over on 55 gcell edges of ``rmsc``, the gcells along the
macros' west edge dropping to one track), so we took per-layer reserves: a
quarter on M3, M5 and M7, a fifth on M2 and M4 and a tenth on M6. Both
trial layouts then routed globally with no edge over, and the route stage
now stops on any.

Spares and decap
----------------

The place stage puts 706 (``rmsc``) and 684 (grade) spare gates with 127
and 123 tie cells in 56 and 54 clusters, 255 gates within 22 um of
``u_regs``. The route stage puts 4,059 and 4,217 decap cells (439.7 and
473.2 um2) into the hottest quarter of the power map's tiles, almost all in
the lanes. The specification's section on release 1.2 derives the mix,
pitch and fill.

Runs signoff-5 and signoff-1200-4
---------------------------------

``make signoff RECORD=1`` for each grade at commit ``5b425b0`` (the
clock check's spare fix, ``be3471f``, was in the work tree) gave SIGNOFF
PASS in ``func`` and ``shift`` at SS, TT and FF, 28 passed, and renewed
the record. Every own check passed: clocks at SS and FF, register file, Vt
mix, utilization, the five view checks, four-state reset, floorplan (30 of
30), scan shift through all 16 chains, the supply shapes, die, rows, pins
and macro places against release 1.1's digest (37 of 37), and the abstract
against release 1.1's (7 of 7). Global and incremental routes wrote no
congestion report, so no edge was over.

==========================================  =====================  =====================  =====================  =====================
Figure                                      ``rmsc`` 1.1           ``rmsc`` 1.2           ``rmsc_1200`` 1.1      ``rmsc_1200`` 1.2
==========================================  =====================  =====================  =====================  =====================
run                                         ``signoff-4``          ``signoff-5``          ``signoff-1200-3``     ``signoff-1200-4``
setup slack, SS (``func``)                  +66.3 ps               +42.0 ps               +36.5 ps               +39.4 ps
hold slack, FF (``func`` and ``shift``)     +6.9 ps                +7.6 ps                +9.6 ps                +8.5 ps
aclk minus clk insertion, SS / FF           -5.0 / -8.0 ps         +2.7 / -1.2 ps         -1.2 / -2.5 ps         +1.2 / -1.3 ps
hold buffers, all                           1,660                  2,011                  1,987                  1,334
  scan hops                                 1,005                  1,300                  1,104                  740
  between the clocks                        274                    363                    396                    134
  macro inputs                              134                    172                    193                    209
  other, several classes, no sink           247                    176                    294                    251
paths between the clocks, worst hold        +15.8 / +15.2 ps       +24.2 / +16.1 ps       +25.1 / +20.3 ps       +23.2 / +15.1 ps
macro lead at SS                            44.1 to 53.2 ps        45.8 to 54.0 ps        40.6 to 52.1 ps        45.9 to 54.3 ps
static IR drop, VDD / VSS                   2.47% / 2.19%          2.47% / 2.20%          1.14% / 1.13%          1.14% / 1.16%
power on the workload run (TT)              51.7 mW                51.9 mW                62.0 mW                61.8 mW
SLVT share                                  3.4%                   3.2%                   16.1%                  18.2%
cell area, final                            4,819.4 um2            4,930.4 um2            4,878.8 um2            4,888.5 um2
utilization, final (with spares, decap)     58.73%                 58.86% (61.51%)        58.74%                 58.38% (61.17%)
spare gates / decap cells                   none                   706 / 4,059            none                   684 / 4,217
global route, edges over                    4                      0                      15                     0
==========================================  =====================  =====================  =====================  =====================

``rmsc`` has 351 more hold buffers than in release 1.1, 295 of them on
scan hops: release 1.1 repaired nothing on the extracted wires there, and
its +6.9 ps rested on the tree stage's 8 ps on placement estimates. The
grade has 653 fewer. The setup of ``rmsc`` fell by 24.3 ps, to the
classifier's gradient paths (``u_cls/gradient``), which the spare clusters
and the changed hold repair moved; it is still +42.0 ps. On the new bases
the report gives the crossings up to 4.4 ps (``rmsc``) and 5.4 ps (grade)
between the flow and sign-off, above their 3.5 ps margin; their sign-off
hold is +15.1 ps or more, so no margin was changed, and a later base should
give the crossings 5.5 ps.

Rebuilding the grade's base from its floorplan on, after a change of the
stage hashes alone, gave the same routed and final databases and DEFs byte
for byte.
