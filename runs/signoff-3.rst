signoff-3: macro branches sized on routed wires, signed off
===========================================================

We ran ``make signoff RECORD=1`` at commit ``633745f``, which sizes the
macro clock branches again in the ECO stage (see ``signoff-2``). The tree
stage chose BUFx6f to BUFx12f branch buffers, and the ECO stage, on its own
extraction of the routed wires, changed two of them::

    clock_macro_1    BUFx8_ASAP7_75t_L    -> BUFx12f_ASAP7_75t_L  lead  35.5 ->  48.2 ps
    clock_macro_5    BUFx12f_ASAP7_75t_L  -> BUFx8_ASAP7_75t_L    lead  62.1 ->  44.9 ps

It then routed the seven touched nets again with no router violation.
Setup and hold on its extraction stayed at +30.4 and +4.2 ps.

The sign-off command passed in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  ir           2 of 2 items passed, 750 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check that followed passed: clock figures at SS and FF, the
register-file report, the Vt mix, the utilization, the four-state reset
check (which failed as it should without reset), the floorplan check (29 of
29) and the scan shift through all 16 chains of the final netlist.

Figures
-------

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
setup slack, SS (``func``)                  +45.2 ps
hold slack, FF (``func`` and ``shift``)     +4.8 ps
setup slack, SS (``shift``, 10 ns)          +4,834.9 ps
clock skew / latency / slew (TT)            40.0 ps / 225.7 ps / 25.6 ps
port skew                                   27.9 ps
static IR drop                              2.54% (17.8 mV)
power on the workload run                   52.0 mW (macros 46.2 mW)
router and DRC violations                   0 and 0 (33,404 stock markers)
synthesized cells                           25,039
placed cells                                31,897
utilization, start / final                  56.11% / 59.38%
SLVT share                                  12.0%
coverage, lines / branches                  100% / 99.7%
mutants caught, all / control               29 of 30 / 19 of 20
bench, steady phase                         2,000 px per 1,000 cycles
==========================================  ==================================

Own checks::

    clock clk  flops  4849 insertion  225.6 earliest  213.6 latest  253.5 skew  39.9   (SS)
    clock aclk flops   456 insertion  221.4 earliest  217.4 latest  225.1 skew   7.7   (SS)
    aclk_minus_clk -4.2                                                                (SS)
    macro leads over the mean flop arrival: 35.2 to 49.9 ps (SS), 18.0 to 30.1 ps (FF)
    port_registers 258 worst -11.2 at u_ks0/acc_rdata[0]$_DFF_P_                       (SS)
    hold_buffers 2335, cells_after_placement 3273 (budget 6000)
    u_wrf: cells 5714 flops 1172 area_um2 1023.9, worst read path +149.9 ps at SS
    SCAN CHECK PASS: 16 chains, 5304 flops

Against ``signoff-1`` (commit ``7ddb504``, before the commit bit):

==========================  ============  ============
Figure                      signoff-1     signoff-3
==========================  ============  ============
setup slack, SS             +35.9 ps      +45.2 ps
hold slack, FF              +7.5 ps       +4.8 ps
hold buffers                3,812         2,335
synthesized cells           24,647        25,039
SLVT share                  4.5%          12.0%
macro lead, SS              43.5-53.4 ps  35.2-49.9 ps
==========================  ============  ============

We then rebuilt the stages from the tree onwards on the same commit, after
trying other targets (below), and the ECO stage's report and timing came out
identical.

Tried and not kept
------------------

Two changes were built to the ECO stage and read there, without a sign-off
run. An ECO target of 55 ps with a tolerance of 4 ps left the kernel macro
``u_ks0/u_sram_a`` where it was, because its branch buffer was already the
strongest that helped. A tree-stage target of 57 ps, to make up for the
7.6 ps that the routed leads fell short of the target on average, put the
kernel macro ``g_lane1.u_ks1/u_sram_b`` at 30.8 ps before the ECO and 42.3 ps
after it on the ECO's measure, where the layout above has 48.2 ps. Both
were dropped. The branches of the kernel macros are tapped from tree
buffers (BUFx4 and BUFx6f) whose routed delay the placement estimate
misses by up to 20 ps. Sizing the branch buffer cannot reach past that, so
a lead near the low end of the window can come back with another netlist.

Release bars
------------

With ``runs/signoff.csv`` committed, ``signoff run signoff/rmsc.toml
--release`` on the same layout at commit ``fe972f2`` (run ``release-2``)
passed every check, the record too::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not checked
--------------------

- The macros' timing views are typical only, so every path into or out of
  a macro is an estimate, with 10% derate.
- The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal
  and vias to the cells' pins, and the macros are black boxes.
- The DRC deck ran on 46 of the die's 228 windows of 10 um, as the sign-off
  command draws them.
- The IR drop feeds each rail over its M9 pin shapes, with ideal supplies
  there.
- Power and IR drop take the macros' power from the specification's 2.0 and
  1.2 mW per macro, and the activity comes from a run without cell delays.
- Two mutants survive, the same two as in ``signoff-1``, neither visible at
  the ports.
- Hold at FF has 4.8 ps to spare. The thinnest paths end on scan inputs of
  flops, which ``func`` times with ``scan_en`` at 0.
- The macro ``u_ks0/u_sram_a`` leads the flops by 35.2 ps at SS, 0.2 ps
  inside the window of the clock check.
