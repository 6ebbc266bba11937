place-k256: the read edge of the wide kernel macros
===================================================

The first synthesis of ``rmsc_k256`` (commit ``29ecfd0``, 24,731 cells with
the six macros, 5,309 flops, 4,356.8 um2 of cells with the flops counted as
scan flops) placed three ways on the outline of the 56% rule (die 183.600 x
114.750 um, 55.90% at the start). Only ``kernel_read_edge`` in the
derivative's settings differs between the trials; each was placed by ``make
place LEVEL=rmsc_k256`` with that setting in a checkout of its own, at
commit ``c1a107c`` (the trial (c) setting came in that commit; (a) and (b)
gave the same placed files at ``29ecfd0``).

- (a) ``south``: lane 0's macro MY, lane 1's R0, read bits low.
- (b) ``north``: lane 0's macro R180, lane 1's MX, read bits high, each
  moved up 24 nm onto the M4 tracks by the floorplan.
- (c) ``{south north}``: lane 0's MY, lane 1's MX.

Figures
-------

Placement's own reports (``place/wns.rpt``, ``place/hold.rpt``, the global
route in ``place/place.log``), ``scripts/congestion_map.tcl`` and
``scripts/bus_lengths.tcl`` on each placed database, and ``make
memory-paths MEMORY_PATHS_SPEF=placement`` (slow memory view, ideal
clocks; the arc is timed at 373.5 ps in every trial):

==============================================  ==============  ==============  ==============
Figure at placement                             (a) south       (b) north       (c) mixed
==============================================  ==============  ==============  ==============
setup WNS / TNS at SS                           +46.93 / 0      +42.85 / 0      +45.65 / 0
hold WNS                                        +1.29 ps        +2.76 ps        +1.43 ps
kernel read into ``coef_q``, worst, SS          +544.2 ps       +553.2 ps       +555.7 ps
kernel address into the macro, worst, SS        +581.5 ps       +525.8 ps       +467.8 ps
global-route wire                               324,752 um      330,482 um      333,221 um
tightest gcell area                             97%             97%             104% (0.1% of
                                                                                the die over)
``ks0_read``: mean / p90 / max                  61.1 / 78.4 /   70.2 / 77.8 /   59.9 / 77.8 /
                                                88.9%           91.4%           86.5%
``ks1_read``: mean / p90 / max                  48.7 / 58.3 /   67.6 / 80.6 /   67.0 / 81.1 /
                                                100.0%          97.2%           97.2%
between the macros: mean / p90                  63.5 / 82.9%    60.5 / 80.6%    63.0 / 83.3%
above the macros: mean / p90                    57.2 / 72.2%    68.2 / 83.3%    61.4 / 80.6%
kernel bus to ``u_lane0``, mean a bit           12.2 um         26.1 um         12.2 um
kernel bus to ``u_lane1``, mean a bit           34.9 um         20.1 um         15.8 um
==============================================  ==============  ==============  ==============

``ks0_read`` and ``ks1_read`` are the regions 10.8 um deep in front of each
macro's read pins that drive a load (28.7 um of the edge). On ``rmsc``'s
placement the same script gives 26.9 and 38.3 um for the two kernel buses.

Where the coefficient registers stand (``u_lane0/coef_q`` and
``g_lane1.u_lane1/coef_q``, 200 flops each, x and y ranges of their
origins): in (a) lane 0's at x 72.6 to 94.1, y 3.0 to 35.4 um, in front of
its read pins (edge at x 70.5, read bits at y 2.2 to 30.9 um); lane 1's at
x 109.8 to 137.4, y 20.0 to 55.1 um, 11 to 38 um west of its pins (edge at
x 148.2) and above their span. In (b) lane 0's at y 38.3 to 71.0 and lane
1's at y 61.8 to 100.2 um. In (c) lane 0's as in (a) and lane 1's at x
114.2 to 144.7, y 62.6 to 87.2 um, in front of its read bits (y 57.5 to
86.1 um).

Trial (c) to the route stage
----------------------------

``make finish`` on trial (c) stopped in the route stage, where the global
router left one gcell edge one track over its adjusted capacity, with free
tracks, and the stage's own check refused it::

    Error: route.tcl, 25 global routing left 1 gcell edges over capacity, see build/rmsc_k256/route/congestion.rpt

The edge is on M5 at (118.6, 74.1) um, the area that placement already
read at 104%: lane 1's coefficient registers, drawn up to the read bits,
crowd the lane's multipliers into its upper half.

Choice
------

(a). The read path keeps over 540 ps in every trial and decides nothing.
(a) has the least crowded read edges, the most slack and the least wire,
and no gcell area over capacity; (b) puts the read bits where the lanes'
upper halves and the band above the macros already crowd; (c) gives the
shortest buses but the one area over capacity, which the route stage then
stopped on. Lane 1's coefficient registers in (a) do not face the read
pins; its read path keeps 544 ps.

K2: pins on the M4 tracks
-------------------------

Trial (b) again with ``macro_pins_on_tracks 0``, the plain rounding of the
macros' y onto the M4 pitch that the floorplan used before this release,
then ``make floorplan-check LEVEL=rmsc_k256``::

    FAIL macro signal pins on the M4 tracks: 840 of 1886 shapes on the tracks from 0.012 um every
      0.048 um; g_lane1.u_ks1/u_sram.u_mem/addr_in[0] (FS) centre at y 6.7080 um; ...
    check_floorplan: 30 passed, 1 failed

The 840 on the tracks are the line buffers'; all 1,046 signal pins of the
two kernel macros are half a track off. With the default, the floorplan
moves each mirrored macro up 24 nm (its log: ``macro u_ks0/u_sram.u_mem in
R180 moved up 24 dbu onto the M4 tracks``) and the check passes with 1,886
of 1,886 on the tracks; on the chosen floorplan (a) the macros need no move
and the check passes the same, as it does on ``rmsc`` (1,908),
``rmsc_1200`` (1,908) and ``rmsc_l1`` (1,374). The router's route and ECO
logs of run ``signoff-k256-2`` hold no pin-access warning or error.
