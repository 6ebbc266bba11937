signoff-2: the commit bit, first whole sign-off
===============================================

The register block gained the commit bit of the second review (R13), which
adds 74 flops. We synthesized the RTL of commit ``2f3d1d4`` (25,039 cells,
5,304 flops), rebuilt the layout on the frozen outline, and ran
``make signoff RECORD=1``. Placement had +14.3 ps of setup on ideal clocks,
and the whole flow from synthesis to the views took about 2.5 minutes on
four threads.

The sign-off command passed every check in both modes::

    PASS  slack        36 of 36 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 689 s
    PASS  ir           2 of 2 items passed, 776 s
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own clock check failed on one macro::

    macro g_lane1.u_ks1/u_sram_b.u_mem/clk                   clk  arrival  201.4 lead  23.0
    FAULT g_lane1.u_ks1/u_sram_b.u_mem/clk leads the flops by 23.0 ps, outside 35 to 65

The other checks that ran passed (register file, Vt mix 4.7% SLVT,
utilization 56.11% at the start and 59.23% at the end, four-state reset
check, floorplan check 29 of 29, scan shift through 16 chains of 331 and
332 flops).

Cause
-----

The tree stage hangs each macro on a branch buffer beside it and picks the
tap and the buffer size from placement estimates. For this macro it chose a
BUFx5, predicted at 193.6 ps against a target of 192.6 ps. On the
extracted wires the buffer took 55.6 ps from its input to the macro pin,
where the BUFx12f of the neighbouring macro took 34.8 ps on the same tap
arrival. The routed flops also came 17 ps earlier than estimated, so every
macro lost some lead, and this one lost 27 ps.

Fix
---

- The tree stage picks branch buffers from BUFx6f upwards only.
- The ECO stage measures each macro's lead on the extracted routed wires
  and resizes the branch buffer of any macro more than 8 ps from the 50 ps
  target, then routes the touched nets again.

On the next layout the tree stage chose a BUFx8 for this macro, which gave
30.9 ps with the sign-off parasitics, still short. The ECO stage then
resized two branch buffers, and the clock check passed (run
``signoff-3``).

Figures
-------

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
setup slack, SS (``func``)                  +57.3 ps
hold slack, FF                              +4.8 ps
static IR drop, power                       passed, 51.8 mW
synthesized cells                           25,039
clock insertion at SS, ``clk``              224.4 ps, skew 38.2 ps
macro lead at SS                            23.0 to 55.9 ps
hold buffers                                2,256
==========================================  ==================================

The thinnest hold paths at FF end on the scan inputs of flops, from
``scan_in`` ports or along a chain, which ``func`` times although
``scan_en`` is held at 0.
