hold-1.3: scan reorder and hold repair at the ends that miss (review findings P3, P4)
=====================================================================================

Release 1.2 had 2,011 hold buffers in ``rmsc`` and 1,334 in ``rmsc_1200``,
of which 1,300 and 740 on scan hops (QN of one flop to SI of the next).
The trials below ran on the netlist of the RTL with the held event (commit
``d05dba3``), without the macro clock gates, so that their effect is seen
alone. Hold buffers are counted by class with ``make timing-classes``.

Scan reorder (run reorder-1)
----------------------------

The chains stay stitched at placement. Between the tree and its hold
repair the tree stage now reorders each chain's runs between fixed
elements (ports, lockups, the scan output buffer) by clock leaf, latest
leaf first, and by nearest neighbour inside a leaf, so that a hop stays in
its leaf or goes to an earlier one (``flow/rmsc/scan_reorder.tcl``). It
reconnects the SI pins, removes the buffers left on old hops (179 and 165),
checks membership, ends and hop order again, and writes the chain report
that the final scan shift reads. With the flow of release 1.2 otherwise
unchanged, hold buffers after the ECO stage:

=============  =====================  =====================
Class          ``rmsc``               ``rmsc_1200``
=============  =====================  =====================
scan hop       1,522 -> 237           1,700 -> 369
clk-aclk       405 -> 373             576 -> 523
macro input    230 -> 203             132 -> 111
other          352 -> 322             279 -> 212
several        122 -> 2               110 -> 0
all            2,632 -> 1,137         2,797 -> 1,215
=============  =====================  =====================

The scan wire grew from 18,800 to 40,100 um (estimate) and the routed wire
by 7 to 9%; global routing stayed without overflow. ``rmsc_1200`` still
missed the scan-hop target (185), and both grades' other classes stood
above release 1.2's counts.

The router's hold repair (run hold-1200)
----------------------------------------

The counts above are far from what the failing ends need. The route stage
of ``rmsc_1200`` found one end 0.08 ps short of its 0 ps margin and
inserted 726 hold buffers, leaving every end above 7.9 ps::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.082 |  -0.082 | u_ks0/stage_data\[93\]$_DFF_P_/D
        final |      10 |     726 |            0 |    +0.4% |   7.904 |   0.000 | g_lane1.u_lane1/tap_q\[72\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 726 hold buffers.

The router's hold repair keeps slack in hand at ends that already meet the
margin, and release 1.2's ECO stage did the same (47 failing ends, 632
buffers). Every hold repair of the flow now goes through
``flow_repair_hold``, and the router's hook limits it to the ends under the
margin. The same ``rmsc_1200`` flow with the reorder then gave:

=============  ===========  ===========  ============
Class          tree stage   final        release 1.2
=============  ===========  ===========  ============
scan hop       180          201          740
clk-aclk       5            11           134
macro input    48           49           209
other          40           84           251
all            273          345          1,334
=============  ===========  ===========  ============

Sign-off's timing of this trial (``--only slack``): setup +75.1 ps at SS,
hold +3.7 ps at FF, both modes passing. Scan hops kept 201 buffers, above
the target of 185: the tree stage's 8 ps margin put 180 of them on hops
with 5 to 8 ps of estimated slack, which a hop between two leaves has once
the derate of the unshared clock path is counted. The tree stage's margin
is now 5.5 ps, the crossings' margin.
