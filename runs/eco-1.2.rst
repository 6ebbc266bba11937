eco-1.2: the held interrupt in metal on both grades
===================================================

The change of release 1.2 (interface document, section EVENTS) was made
twice, once on each grade's signed-off base (runs ``signoff-5`` and
``signoff-1200-4``), by the metal stage ``flow/rmsc/metal_eco.tcl`` from
the gate list ``eco/held_event.tcl``. The RTL, model and bench changes are
the patches in ``eco/``.

Runs eco-1 and eco-1200-1
-------------------------

The first sign-off of each change failed the equivalence check on 29
registers::

    FAIL  equiv        5 of 6 items passed, 892 s
            fail registers: 29 of 5310 registers' next states differ from the
            synthesised netlist: u_regs.s_axi_bresp[1], u_regs.s_axi_rdata[0],
            u_regs.s_axi_rdata[10], ...

The first RTL patch returned EVENTS by taking over the released read and
write responses, which forces every read data bit to 0 and the response to
OKAY when the address is 0x02C. The spare gates instead clear the error bit
and OR the two fields into the released read path, which already returns 0
with SLVERR there. The two agree in every state that the design reaches
(an EVENTS address never maps a released register), but the check compares
each register's next state over all register values. We wrote the RTL
patch the way the gates work, which changes no behaviour (the held run and
the twelve runs pass unchanged), and the check then proved both changes.
We stopped the grade's run there. ``rmsc``'s run went on and also failed
a goal of the change::

    FAIL  goals        9 of 10 items passed, 0 s
            fail cells_removed: 7 (at most 0)

The stage had deleted the nets of 7 tie cells whose spares were all taken,
and the frozen check counts a cell on no net as removed. Those tie cells
now keep their nets with no load.

Runs eco-2 and eco-1200-2
-------------------------

``make signoff LEVEL=rmsc_eco RECORD=1`` and ``LEVEL=rmsc_1200_eco
RECORD=1`` at commit ``b5aecb0`` rebuilt nothing of the bases and ran the
metal stage, the views and the whole sign-off. Both passed in ``func`` and
``shift`` at SS, TT and FF, with the record renewed::

    PASS  frozen       7 of 7 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 1358 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both: clocks at SS and FF, register file, Vt
mix, utilization, the six view checks (the grade's views now carry the
cell name ``rmsc_1200``), four-state reset on the patched RTL, floorplan
(30 of 30), scan shift through all 16 chains (5,309 flops), the supply
shapes against the base (37 of 37), the abstract and DEF against release
1.1, and the held run on the patched RTL and, from three drawn starts and
from all ones, on the final netlist.

==========================================  ==========================  ==========================
Figure                                      ``rmsc_eco``, ``eco-2``     ``rmsc_1200_eco``, ``eco-1200-2``
==========================================  ==========================  ==========================
setup slack, SS / hold slack, FF            +42.0 / +7.6 ps             +39.4 / +8.5 ps
cells added, removed, resized, moved        0, 0, 0, 0                  0, 0, 0, 0
nets rerouted (sign-off's count)            167                         163
frozen: base layers, pins, outline, V7-M9   7 of 7                      7 of 7
supply shapes against the base              37 of 37                    37 of 37
static IR drop, VDD / VSS                   2.47% / 2.20%               1.14% / 1.16%
power on the workload run (TT)              51.9 mW                     61.9 mW
synthesized cells of the patched RTL        24,863                      25,270
coverage with the held run, lines / branch  100% / 99.7%                100% / 99.7%
mutants, all / control (with the held run)  29 of 30 / 19 of 20         29 of 30 / 19 of 20
==========================================  ==========================  ==========================

The timing, drop and power are the base's: the new paths are far from the
worst ones. The stage counted 164 touched nets in ``rmsc_eco``, three fewer
than sign-off, which also counts the nets whose wires the router moved.

Mapping
-------

The change takes 89 spares in each grade: 5 flops, 18 inverters, 21 NAND2,
31 NOR2, 1 AOI21, 3 OAI21 and 10 buffers (4 on the address ports' paths,
one on the held sample, 5 in the new scan hops). Each function took the
free spare of its type nearest the pins it connects to, at 0.2 to 23 um
(``build/LEVEL/final/eco_map.rpt``). In ``rmsc_eco``:

====================  ======  ============  =====================  ========
Function              Type    Spare         Place, um              Distance
====================  ======  ============  =====================  ========
aw_events             SDFH    spare_46_0    116.046, 107.460       2.97
ar_events             SDFH    spare_45_0    106.110, 107.460       11.07
held_seen             SDFH    spare_42_0    96.120, 107.460        3.08
held_event            SDFH    spare_44_0    116.046, 98.280        11.34
held_irq_en           SDFH    spare_49_0    126.036, 107.460       12.15
====================  ======  ============  =====================  ========

The five flops join the ``aclk`` chain 15 ahead of ``u_regs/irq``, which
grows from 332 to 337 flops; the scan shift check passed on every chain of
the final netlist with those lengths.

Rerouted nets: 164 in ``rmsc_eco`` and 163 in ``rmsc_1200_eco``: the 89
new nets of the spares, the nets that gained a load (flop outputs, the
buffered address and valid ports, the old D nets of the five rewired
flops, four ``aclk`` leaf nets and a scan enable net) and the tie nets of
the taken spares. Of the tie cells, 7 and 9 are left with no load.

Spares left for later changes, by type and region of their cluster, in
``rmsc_eco`` (``rmsc_1200_eco`` has 595 left, 22 fewer, in the same
proportions):

======  =====  =======  ============  =====
Type    Total  Control  Near u_regs   Other
======  =====  =======  ============  =====
SDFH    51     22       11            18
INV     109    43       30            36
NAND2   106    43       27            36
NOR2    126    40       50            36
AOI21   55     23       14            18
OAI21   53     23       12            18
XOR2    56     23       15            18
BUF     61     21       22            18
======  =====  =======  ============  =====

New paths
---------

Setup at SS and hold at FF of every path into a flop that the change added
or rewired, on the sign-off parasitics (``make eco-paths``):

==================================  ===============  ===============  ===============  ===============
Endpoint                            ``rmsc_eco`` SS  ``rmsc_eco`` FF  ``1200_eco`` SS  ``1200_eco`` FF
==================================  ===============  ===============  ===============  ===============
aw_events D                         +650.3           +18.2            +360.3           +19.0
ar_events D                         +613.1           +15.4            +343.1           +20.6
held_seen D                         +1,815.0         +42.7            +1,462.4         +50.3
held_event D                        +584.9           +35.2            +352.3           +52.5
held_irq_en D                       +382.1           +71.9            +119.8           +73.3
s_axi_rresp[1] D                    +313.4           +70.4            +144.8           +23.8
s_axi_rdata[0] D                    +370.0           +51.2            +96.4            +40.6
s_axi_rdata[8] D                    +284.4           +47.8            +135.7           +37.6
s_axi_bresp[1] D                    +330.3           +77.0            +137.9           +66.5
irq D                               +495.4           +57.3            +253.7           +33.9
new scan hops, SI (worst)           +1,799.3         +20.8            +1,454.5         +23.8
==================================  ===============  ===============  ===============  ===============

The slacks are in ps. The paths from the address and valid ports pass a
spare buffer each; without them the first trial read 4.0 ps of hold at
``aw_events`` in the flow, below the 14 ps that port paths get.

Checks seen to fail
-------------------

Each check that this release adds was run once on a bad input:

- ``make supply-check``: a copy of the base with one ``VDD`` strap on M5
  moved by one track (2 shapes differ), one with a V7 via removed (1 shape
  differs) and one with a pin moved.
- ``make release-match-check``: an abstract with one pin moved by one
  track.
- ``make spare-check``: a DEF with one spare moved by a site and one
  resized, and one with a spare output on a net and an input untied.
- The route stage's overflow check: the congestion report of a trial with
  a region adjustment over the line buffers (64 gcell edges over).
- ``make view-gds-check``: the final GDS, whose top cell keeps the design's
  name, in place of the grade's view.
- ``make held-case``: the held run on the released RTL, which fails at its
  first EVENTS read.
