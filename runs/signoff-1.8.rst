Sign-off runs of release 1.8: rmsc_l1 with the kernel hold
==========================================================

Release 1.8 (specification, section Release 1.8: streaming power; review
findings H1 to H5). ``rmsc_l1`` builds the kernel store with
``RMSC_KERNEL_HOLD`` and is laid out again on its frozen die. ``rmsc``,
``rmsc_1200`` and ``rmsc_k256`` build release 1.7's netlists byte for
byte, and their layouts are release 1.7's byte for byte (every committed
digest, run ``release-1.8``), so their figures below are release 1.7's.

Runs
----

=================  ========  =========================================================================
Run                Commit    What
=================  ========  =========================================================================
signoff-l1-5a      99ee5de   First sign-off of the hold's layout, ``make signoff LEVEL=rmsc_l1``
                             without the record: SIGNOFF FAIL on the record alone (cell area,
                             synthesized cells, endpoints and wire length against release 1.7's
                             rows), the digest check failing as expected, and the memory view check
                             failing at FF: every coefficient register's worst hold row at sign-off
                             now starts at the held register, which says nothing of the memory view.
signoff-l1-5       3ead93b   ``make signoff LEVEL=rmsc_l1 RECORD=1``: SIGNOFF PASS in ``func`` and
                             ``shift`` at SS, TT and FF, the record written, every own check passing
                             but the memory view check (fixed in ``3b53b23``, then passing on the same
                             layout) and the digest check, whose files this run renews.
=================  ========  =========================================================================

The memory view check now compares the kernel read with sign-off at a
register whose sign-off row is a kernel read. At FF on ``rmsc_l1`` that is
the read into the held register (hand-off 66.9 ps, sign-off 67.1 ps at
``u_ks0/held_coef[40]``); the kit's typical view still fails at both
corners (+134.4 and +60.4 ps).

``rmsc_l1`` against release 1.7
-------------------------------

Sign-off's figures of run ``signoff-l1-5`` and the project's reports on its
layout (``make power-windows``, ``timing-classes``, ``memory-paths``,
``clock-check``, ``vt-check``, ``utilization-start``), against run
``signoff-l1-4``:

======================================  ======================  ======================
Figure                                  1.7 (``signoff-l1-4``)  1.8 (``signoff-l1-5``)
======================================  ======================  ======================
streaming window, mW                    27.72                   27.51
kernel load / whole run / idle, mW      10.94 / 16.74 / 10.82   10.97 / 16.52 / 10.85
energy per output pixel, streaming      27.7 pJ                 27.5 pJ
kernel macro edges in the window        6,138 a macro           5,249 a macro
setup at SS                             +60.4 ps                +72.7 ps
hold at SS / FF                         +20.9 / +4.6 ps         +23.3 / +4.0 ps
shift, setup at SS                      +4,739.2 ps             +4,761.0 ps
memory paths, into / out of, setup SS   224.7 / 426.0 ps        154.5 / 421.4 ps
memory paths, into / out of, hold FF    9.2 / 68.3 ps           15.2 / 67.1 ps
SRAM clock lead at SS                   46.8 to 52.4 ps         47.0 to 51.6 ps
lead window at SS; tightest enable      -378.2 to 254.7; 205.5  -370.2 to 136.6; 86.6
aclk against clk, SS / FF               3.1 / -0.6 ps           -3.8 / -2.6 ps
hold buffers: scan hop, crossings,      116: 33, 57, 0, 26      82: 23, 6, 0, 53
SRAM pins, other
SLVT share                              2.9%                    3.2%
IR drop, VDD / VSS                      0.47% / 0.35%           0.36% / 0.35%
cells, synthesized / placed             19,155 / 23,263         20,071 / 23,699
starting utilization                    55.95%                  56.87%
======================================  ======================  ======================

The macro edges are the model's reads less its hits: 6,138 reads in the
window, 889 hits. The held kernel saves 0.773 mW of the kernel stores'
clock pins. Against that the registers rose by 0.20 mW (the held register
and tags), the kernel store's logic by 0.10 mW (the selects), the setup
buffers by 0.17 mW and the clock tree and gates by 0.07 mW, so the window
fell by 0.21 mW. A trial layout of the same logic with the tags as two
words gave 27.24 mW (run ``hold-1.8``): its clock tree came out 0.14 mW
lower and its setup buffers 0.13 mW lower. The hold's gain at
``rmsc_l1`` therefore lies within the spread of its layouts, 0.2 to 0.5 mW.

With no hit the window would draw about 0.78 mW more (1,778 more macro
edges at 2.69 pJ), 28.29 mW, and with every read a hit about 4.61 mW less,
22.90 mW. Both figures move the macro edges alone and keep the held
register's activity of this run.

Idle power is 0.03 mW over release 1.7's. Of that, the hold's flops on the
free-running clock and its leakage account for about 0.01 mW, and the hold
buffers 0.005 mW. The 0.020 mW that the table puts under ``u_wrf`` at idle
is one root-stage clock buffer of the new tree
(``u_wrf/clock_root_stage2864``, BUFx16f), which the report files under
the unit by its name, so the clock tree draws about 0.017 mW more at idle
than release 1.7's. No macro clock edge falls in the idle window.

The kernel macros' gate enables lost slack, 205.5 to 86.6 ps at SS,
because the chip enable now waits for the tag compare. The lead window's
upper end falls with it, from 254.7 to 136.6 ps, still far outside the
design's 40 to 60 ps.

Hold at FF and setup at SS
--------------------------

``make hold-correlation`` on the layout (flow minus sign-off hold at FF,
the most over endpoints under 20 ps at sign-off): crossings 4.31 ps, macro
inputs 1.81, other registers 2.04, ports 2.62, scan hops 2.01, all under
the ECO margins' 5.3 / 3.5 / 4.2 / 6.4 ps. Sign-off's worst hold at FF is
+4.0 ps on the crossing ``u_regs/g_staging[4].held_word[19]`` to
``u_ks0/stage_data[147]``. ``make setup-correlation``: the flow reads the
21 endpoints under 100 ps at least 7.7 ps worse than sign-off, so the
margin that the power recovery would need is 20 + 0 + 2.0 = 22.0 ps. The
recovery stays off (``eco_power_recovery`` 0), as at the grades, where it
gained nothing at its margin (run ``power-1.8``).

What was not run
----------------

- A sign-off of the two-lane levels outside the release runs: their
  layouts are release 1.7's byte for byte, and run ``release-1.8`` signs
  them off again from clean checkouts.
- ``make power-windows`` on the two-lane levels' layouts again: run
  ``power-1.8`` measured release 1.7's layouts, which these are.
