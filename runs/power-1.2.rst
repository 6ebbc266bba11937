power-1.2: release 1.2's power by window, the reference of release 1.3
======================================================================

Sign-off's power figure of release 1.2 (51.9 mW in ``rmsc``, 61.8 mW in
``rmsc_1200``) is the whole workload run at TT. The run spends 14,949 of
its 20,941 cycles on kernel loads over AXI with the stream idle, and every
macro clock pin takes an edge in every ``clk`` cycle, so the figure says
little of the block's operating power. We measured release 1.2's shipped
layouts (levels ``rmsc_eco`` and ``rmsc_1200_eco`` from a clean checkout of
commit ``528c9d2``, run ``release-1.2``) by window with ``make
power-windows`` (commit ``e92b4d2``), with the TT parasitics of the
release's own sign-off runs.

How the windows are taken
-------------------------

The script runs the workload once on the RTL with a value trace and finds
the windows from the ports and the macro enables, each edge a quarter
period before a ``clk`` edge. The final netlist then runs the same workload
from a fixed drawn start, and each window's activity is the difference of
two runs counted from its edges. Power comes from the router's analysis at
TT with the clocks removed after the constraints are read, so that a gated
clock counts only the edges that the activity shows.

- streaming: the longest stretch in which an input beat and an output beat
  are both taken in every cycle (the steady phase of the full-width frame,
  without fill and drain);
- kernel load: from the first AXI write to the last write response before
  the first input beat;
- whole: the whole run, as sign-off's figure;
- idle: the longest stretch after reset with no valid on any channel and no
  macro enable, the run's 200-cycle tail.

The whole-run totals are 51.92 mW (sign-off 51.91) and 61.87 mW (sign-off
61.86). With the streaming window set in a copy of each configuration,
sign-off's own power check gave 65.951 and 78.555 mW, as the script.

``rmsc``
--------

=======================================  ======================  ===================  ==================  ======================
Item                                     streaming               kernel load          whole               idle
=======================================  ======================  ===================  ==================  ======================
window, ns                               16887.250 to 19956.250  13.250 to 14962.250  0.000 to 20941.000  20741.250 to 20941.000
cycles                                   16888 to 19956 (3069)   14 to 14962 (14949)  1 to 20941 (20941)  20742 to 20941 (200)
total, mW                                65.95                   47.87                51.92               47.83
macros, fixed                            12.800                  12.800               12.800              12.800
macros, Liberty                          32.628                  32.286               32.361              32.320
clock tree and gates                     3.124                   1.152                1.594               1.145
registers                                6.455                   0.466                1.854               0.435
of which register clock pins             3.386                   0.440                1.113               0.433
u_seq                                    0.103                   0.000                0.024               0.000
u_lb                                     0.590                   0.000                0.134               0.000
u_ks0                                    0.020                   0.006                0.009               0.000
u_ks1                                    0.022                   0.004                0.008               0.000
u_lane0                                  1.913                   0.000                0.424               0.000
u_lane1                                  1.900                   0.000                0.420               0.000
u_cls                                    0.941                   0.000                0.198               0.000
u_wrf                                    1.183                   0.000                0.255               0.000
u_out                                    0.051                   0.000                0.011               0.000
u_regs                                   0.002                   0.018                0.013               0.002
other                                    0.072                   0.036                0.043               0.032
setup buffers                            2.994                   0.004                0.664               0.000
hold buffers                             0.079                   0.009                0.024               0.007
leakage                                  1.075                   1.092                1.085               1.094
edges u_ks0/u_sram_a.u_mem/clk           3069                    14949                20941               200
edges u_lb/g_buffer[0].u_mem.u_mem/rclk  3069                    14949                20941               200
edges u_lb/g_buffer[0].u_mem.u_mem/wclk  3069                    14949                20941               200
=======================================  ======================  ===================  ==================  ======================

``rmsc_1200``
-------------

=======================================  ======================  ===================  ==================  ======================
Item                                     streaming               kernel load          whole               idle
=======================================  ======================  ===================  ==================  ======================
window, ns                               14083.967 to 16643.513  11.051 to 12478.517  0.000 to 17464.794  17298.203 to 17464.794
cycles                                   16888 to 19956 (3069)   14 to 14962 (14949)  1 to 20941 (20941)  20742 to 20941 (200)
total, mW                                78.55                   57.06                61.87               57.02
macros, fixed                            15.360                  15.360               15.360              15.360
macros, Liberty                          39.103                  38.712               38.798              38.754
clock tree and gates                     3.248                   1.206                1.664               1.198
registers                                7.636                   0.544                2.192               0.507
of which register clock pins             4.163                   0.513                1.348               0.504
u_seq                                    0.115                   0.001                0.027               0.001
u_lb                                     0.649                   0.000                0.148               0.000
u_ks0                                    0.020                   0.007                0.009               0.000
u_ks1                                    0.029                   0.005                0.010               0.000
u_lane0                                  2.444                   0.000                0.540               0.000
u_lane1                                  2.400                   0.000                0.529               0.000
u_cls                                    1.179                   0.000                0.246               0.000
u_wrf                                    1.389                   0.000                0.303               0.000
u_out                                    0.052                   0.000                0.011               0.000
u_regs                                   0.002                   0.022                0.016               0.002
other                                    0.089                   0.038                0.049               0.034
setup buffers                            3.648                   0.005                0.808               0.000
hold buffers                             0.086                   0.010                0.027               0.008
leakage                                  1.105                   1.152                1.133               1.153
edges u_ks0/u_sram_a.u_mem/clk           3069                    14949                20941               200
edges u_lb/g_buffer[0].u_mem.u_mem/rclk  3069                    14949                20941               200
edges u_lb/g_buffer[0].u_mem.u_mem/wclk  3069                    14949                20941               200
=======================================  ======================  ===================  ==================  ======================

Every one of the 12 macro clock pins takes 3,069 edges in the streaming
window, as many as the window has cycles, and the macros' Liberty energy
is 2.69 pJ a cycle for each pin (the kit's 1.345 pJ on each edge of the
clock). The specification's macro figures (``macro_mw``) are added to
every window whatever the access, as sign-off does.

Checks of the script
--------------------

It stopped, as it should, on a missing parasitics file ("POWER WINDOWS
FAIL: parasitics ... is missing"), on a window file with every other net
removed ("window 0 has activity on 65237 of 130242 pins") and on a report
row that holds a word where a number must stand ("cannot read ...").

Not measured: glitch power (the runs have no delays, as sign-off's), and
an idle stretch longer than 200 cycles, which no run of the bench holds.
