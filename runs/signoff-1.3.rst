signoff-7 and signoff-1200-6: release 1.3 of both grades
========================================================

Both grades were built from synthesis to GDS and the views at commit
``c7383e8`` with ``make signoff RECORD=1`` and ``make signoff
LEVEL=rmsc_1200 RECORD=1``, side by side. Both gave SIGNOFF PASS in
``func`` and ``shift`` at SS, TT and FF (28 passed), and every own check
passed: the clock check, register file, Vt mix, utilization, the six view
checks, the four-state reset check, the floorplan check, the scan shift
through 16 chains of 5,309 flops in the tree stage's order, the supply and
release match against release 1.2 (37 of 37 and 7 of 7), the held run on
the RTL, the synthesized and the final netlist, and the macro clock edge
bench on the RTL and the final netlist. The record rows of both levels in
``runs/signoff.csv`` were renewed.

The runs before them
--------------------

- ``signoff-1200-5a`` stopped at global routing with one M4 edge one track
  over in lane 1, where the reordered chains add wire; the grade's M4
  reserve went from 20% to 15%.
- ``signoff-6`` and ``signoff-1200-5`` passed sign-off, but two own checks
  failed. The pin placer had moved 131 of 194 pins from release 1.2's
  places, since it follows the netlist; the floorplan now places every
  signal pin from release 1.2's list. The macro clock edge bench counted
  AXI handshakes that shifted flops made on the final netlist and took a
  stale response for the next access; it now starts its counts again after
  the reset that follows the shifts.

Figures
-------

================================================  =======================================  =======================================
Figure                                            rmsc (signoff-7)                         rmsc_1200 (signoff-1200-6)
================================================  =======================================  =======================================
setup at SS, hold at FF                           +52.3 ps, +3.2 ps                        +39.1 ps, +4.5 ps
scan shift at 100 MHz, setup                      +4,812.8 ps                              +4,792.2 ps
power, streaming window (sign-off)                47.82 mW                                 58.75 mW
IR drop on VDD from the M9 pins                   0.98% (6.9 mV)                           1.17% (8.2 mV)
cells synthesized, placed                         25,052, 30,674                           25,223, 30,048
cell area                                         4,853.7 um2                              4,852.0 um2
utilization: start, final, with spares and decap  56.11%, 58.49%, 61.11%                   55.99%, 58.22%, 60.85%
spares                                            680 gates, 52 clusters, 306 near u_regs  646 gates, 50 clusters, 272 near u_regs
decap                                             3,650 cells, 437.9 um2                   4,054 cells, 445.3 um2
SLVT share                                        4.7%                                     21.6%
macro leads at SS, FF                             41.4-52.7, 23.7-37.0 ps                  47.6-53.5, 31.4-38.1 ps
gate enables: setup SS, hold FF, least            237.9, 140.3 ps                          131.2, 156.5 ps
aclk minus clk at SS, FF                          +5.4, -1.0 ps                            +5.2, -1.0 ps
coverage, mutants                                 100%, 99.7%; 29 of 30                    100%, 99.7%; 29 of 30
global route overflow, DRC                        none, 0                                  none, 0
================================================  =======================================  =======================================

Power by window
---------------

``make power-windows`` on the final layouts, with the TT parasitics of
these runs, against release 1.2's shipped layouts (run ``power-1.2``).
Streaming power fell by 27.5% in ``rmsc`` and 25.2% in ``rmsc_1200``.

===========  ========  ========  =============  =============
Window, mW   rmsc 1.3  rmsc 1.2  rmsc_1200 1.3  rmsc_1200 1.2
===========  ========  ========  =============  =============
streaming    47.82     65.95     58.75          78.55
kernel load  15.10     47.87     18.22          57.06
whole run    22.36     51.92     27.21          61.87
idle         14.89     47.83     17.97          57.02
===========  ========  ========  =============  =============

================================  ========  ========  =============  =============
Streaming window, mW              rmsc 1.3  rmsc 1.2  rmsc_1200 1.3  rmsc_1200 1.2
================================  ========  ========  =============  =============
macros, specification's figures   12.80     12.80     15.36          15.36
macros, Liberty clock-pin energy  15.58     32.63     18.74          39.10
clock tree and gates              2.67      3.12      3.44           3.25
registers                         6.55      6.46      8.18           7.64
logic by unit                     6.44      6.80      8.49           8.37
setup buffers                     2.72      2.99      3.41           3.65
hold buffers                      0.01      0.08      0.01           0.09
leakage                           1.06      1.08      1.11           1.11
total                             47.82     65.95     58.75          78.55
================================  ========  ========  =============  =============

==========================  ========================  ====================  ==========
Macro clock edges           streaming (3,069 cycles)  kernel load (14,949)  idle (200)
==========================  ========================  ====================  ==========
each kernel-store pin       3,069 (3,069)             186 (14,949)          0 (200)
each line-buffer read pin   1,023 (3,069)             0 (14,949)            0 (200)
each line-buffer write pin  255 or 256 (3,069)        0 (14,949)            0 (200)
==========================  ========================  ====================  ==========

Every macro clock edge falls in a cycle that accesses the macro: the kernel
store is read once a cycle while the stream runs and written once for each
kernel word, a line buffer is read once every three cycles and one of the
four is written once every three cycles. At idle no macro takes an edge.

Hold buffers by class
---------------------

``make timing-classes`` on the final layouts (FF, ``func``) and, with
``TIMING_STAGE=cts``, on the tree stage's database, against release 1.2's
layouts read by the same script. The crossings now take a 5.5 ps margin in
the ECO stage and are listed on their own line.

====================  =========  ==========  =====================  ==============  ===============  ==========================
Class                 rmsc tree  rmsc final  rmsc 1.2 tree / final  rmsc_1200 tree  rmsc_1200 final  rmsc_1200 1.2 tree / final
====================  =========  ==========  =====================  ==============  ===============  ==========================
scan hop              7          20          929 / 1,300            27              34               416 / 740
crossings (clk-aclk)  6          10          135 / 363              4               83               40 / 134
macro input           0          0           75 / 172               0               0                144 / 209
other                 64         113         24 / 176               50              108              80 / 251
several classes       0          0           3 / -                  0               0                16 / -
all                   77         143         1,166 / 2,011          81              225              696 / 1,334
====================  =========  ==========  =====================  ==============  ===============  ==========================

Open
----

- Hold at FF has 3.2 ps (``rmsc``) and 4.5 ps (``rmsc_1200``) to spare,
  where release 1.2 had 7.6 and 8.5 ps: the repair no longer pads ends that
  meet their margin.
- The macro pins' clock slew is judged at the register pins only by
  sign-off; the own clock check reports the macro pins' slew at SS, at most
  52.6 ps in ``rmsc`` and 62.7 ps in ``rmsc_1200``, against the 60 ps limit
  that sign-off applies at TT to register pins.
