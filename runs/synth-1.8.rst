synth-1.8: area of the kernel hold against the frozen dies
==========================================================

The kernel hold of release 1.8 adds 218 flops and about 400 cells to each
kernel store (``u_ks0`` 2,851.8 to 2,952.3 um2 of Liberty area with its
macros). We synthesized every level on ``9d36b4b`` with ``make synth``,
laid out its floorplan on release 1.7's die (``make floorplan``, the
derivatives' dies now held as rmsc's is) and read the starting utilization
with ``make utilization-start``. The band is 56% plus at most one point,
with every flop counted as its scan twin. Release 1.7's figures come from
its own netlists (rmsc_k256 built from a checkout of ``v1.7``).

Start utilization
-----------------

=========  ================  ================  =========  ===========  ===========
Level      cells 1.7 (um2)   cells 1.8 (um2)   added      start 1.7    start 1.8
=========  ================  ================  =========  ===========  ===========
rmsc       4,366.7           4,593.0           +226.3     56.11%       57.25%
rmsc_1200  4,377.2           4,614.0           +236.8     55.89%       57.08%
rmsc_l1    3,434.7           3,555.9           +121.2     55.95%       56.87%
rmsc_k256  4,356.8           4,598.8           +242.0     55.90%       57.12%
=========  ================  ================  =========  ===========  ===========

To reach 57.00%, rmsc must lose 49.5 um2, rmsc_1200 16 um2 and rmsc_k256
24 um2. rmsc_l1 is in its band with 17 um2 to spare.

Area trial
----------

Synthesis trades the time that a path has to spare for area by itself,
and its note on the clock reads it as loose (some 274 ps to spare for a
build for speed on rmsc). We tried the settings that could give more,
each on the whole design. The cells are the scan-counted area that the
check reads.

=======================================================  =========  =========  =========
Setting                                                  rmsc       1200       k256
=======================================================  =========  =========  =========
as released (effort high, goal balanced, derate 10%)     4,593.0    4,614.0    4,598.8
derate 5% on the units off the lanes and kernel stores   4,595.7    4,618.1
the same with the classifier                             4,591.7
derate 0% on every unit                                  4,591.4
goal ``area``                                            4,605.9
best of four seeds                                       4,593.0
effort ``max``                                           4,586.8    4,614.0
pin price 0 in the layout estimate                       4,587.4
effort ``max`` and pin price 0                           4,585.9    4,603.0    4,584.9
trade-off 3 towards a least period of 1 ns               4,722.0
=======================================================  =========  =========  =========

Less derate on paths with spare setup recovered at most 1.6 um2, so the
kernel hold's area is not held up by timing. The best setting (effort
``max`` with pin price 0) recovered 7.1 um2 on rmsc (57.22%), 11.0 um2 on
rmsc_1200 (57.02%), 13.9 um2 on rmsc_k256 (57.05%) and 23.0 um2 on rmsc_l1
(3,532.9 um2, 56.70%). No setting brings rmsc, rmsc_1200 or rmsc_k256 into the
band, so none was adopted and ``make synth`` builds as before. The 218
flops a lane are kept one to one with the RTL and their output choice lies
on the kernel read path, so the room has to come from the RTL or from the
die.

Placed timing
-------------

The netlists as built were placed (``make place``) and timed with ``make
placed-paths`` at SS on placement estimates. The same report ran on copies
of release 1.7's placements.

=========================  ============  ============  ============  ============
Figure                     rmsc 1.7      rmsc 1.8      1200 1.7      1200 1.8
=========================  ============  ============  ============  ============
worst setup (ps)           +43.42        -13.31        +2.77         -1.40
front stage (ps)           +43.42        -13.31        +2.77         -1.40
front stage failing ends   0             5             0             1
memory out (ps)            +547.39       +457.14       +382.55       +291.10
global route overflow      0             0             0             0
=========================  ============  ============  ============  ============

The kernel reads lose about 90 ps to the output choice and the held register's
load, and keep ample room. The front stage worsens by 57 ps on rmsc
(``u_lane0/tap_q[2]`` to ``middle_q[18]``) with the lane's netlist
unchanged, so the denser placement at 57.25% is the likely cause; this
was not studied further.

Not checked
-----------

- No placement or route of the trial settings was made, so their timing
  cost is unknown.
- The clock-tree and route stages, sign-off and equivalence were not run
  on the 1.8 netlists.
