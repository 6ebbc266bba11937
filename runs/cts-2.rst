cts-2: macro branches trimmed on extracted wires, and the hold margin of the tree
=================================================================================

Two findings of ``signoff-3`` were worked at their cause: the eight macros
led the flops by only 35.2 to 49.9 ps at SS, and most hold buffers sat on
scan hops. All runs here use the new die and arrangement (run ``place-4``),
the netlist of ``2f3d1d4`` and the full flow to the final database.

Macro lead
----------

The tree stage hung each macro on a buffer beside it, tapped from a tree net
chosen on placement estimates, and the ECO stage could only resize that
buffer. Three causes of the spread were found:

- The flow's extraction gave the cut layers no resistance, because the
  technology LEF has none; sign-off's extraction gives them the platform's
  via resistances. On the ``signoff-3`` layout the ECO stage read a lead of
  44.8 ps where sign-off read 35.2 ps for ``u_ks0/u_sram_a``. The flow now
  sets the same via resistances before it extracts.
- The flow measured the late arrival, the clock check the mean of early and
  late. The late lead came out about 5 ps above the check's.
- The routed tap wire differs from the placement estimate by up to 20 ps,
  and only a new tap could move a macro by that much.

A first repair re-tapped each branch on the extracted wires and routed the
tap net again. It did not converge, because rerouting a tree net moved every
branch on it::

    round 1  leads 36.0 to 66.1 ps
    round 2  leads 37.8 to 62.3 ps
    round 3  leads 51.3 to 75.0 ps
    round 4  leads 34.5 to 61.1 ps

The branch now has two cells: a branch buffer half way along the tap wire,
with its tap and size chosen by the tree stage, and a trim buffer beside the
macro's pins. The ECO stage sizes only the trim buffer (BUFx3 to BUFx16f),
which touches the two short branch nets and nothing else, so its prediction
holds to within 0.5 ps and one round settles. The tree stage aims 5 ps
early, because the trim can slow a branch by about 30 ps but speed it up by
a few only. The clock check's window at SS is now 40 to 60 ps.

=====================================  ====================  ====================
Macro lead, sign-off parasitics        new die (``4482ea4``  old die, old
                                       arrangement)          arrangement
=====================================  ====================  ====================
SS, before the trim (flow extraction)  50.0 to 63.7 ps       47.1 to 70.4 ps
SS, after the trim                     44.1 to 53.2 ps       45.4 to 52.9 ps
FF, after the trim                     27.5 to 33.7 ps       25.4 to 36.5 ps
=====================================  ====================  ====================

The old die is the outline of ``signoff-3`` (182.304 x 115.56 um, pair 1 a
column in from the east edge), laid out with the same flow from a private
copy of the floorplan settings and judged with the sign-off command's
parasitics (``-D layout=...``). The new die's figures come from the trial
sign-off run of commit ``552ad62``'s parent; the signed-off figures are in
``signoff-4``.

Hold buffers by class
---------------------

A report of the hold buffers by the first sink past each buffer chain
(``make timing-classes``) showed that the scan hops, from QN to the next SI,
took most of them. A hop has 15 to 20 ps of hold slack at FF on its own,
whatever the clock skew between its two flops, and the tree stage repaired
hold to a 20 ps margin:

===========================  ========================  ========================
Tree stage hold margin       20 ps (``place-4b``)      8 ps (``signoff-4``)
===========================  ========================  ========================
hold buffers, all            3,176                     1,660
on scan hops alone           2,525                     1,005
on clk to aclk paths         78                        274
on macro inputs              65                        134
other                        64                        186
on chains of several kinds   444                       61
cells added by the ECO       0                         230
hold at FF, flow extraction  -3.7 ps                   +7.2 ps
===========================  ========================  ========================

Scan hops by their clock skew at FF, with and without a hold buffer on SI::

    skew (ps)   margin 20: plain / buffered    margin 8: plain / buffered
    -10 to -5         176 /   73                      83 /   49
     -5 to  0       1,195 / 1,184                  2,291 /  247
      0 to  5         986 / 1,311                  1,921 /  550
      5 to 10           7 /  248                       6 /  129

The clk to aclk class grew because the routed clk tree came out 14 ps
slower than the tree stage's estimate, so that aclk led clk by 12.5 ps at
sign-off. The ECO stage now sizes the aclk balance buffer on extracted wires
as well (commit ``552ad62``), which brought the gap to 7.5 ps on the flow's
extraction; BUFx2 is the slowest size that does not overshoot.

What was not tried
------------------

Reordering the chains after the tree, so that each hop stays on one clock
leaf, was not tried: the skew table shows that hops of every skew were
padded at the 20 ps margin, so the margin, not the skew, was the cause.
