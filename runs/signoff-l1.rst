signoff-l1: the one-lane derivative to sign-off
===============================================

The first layout of ``rmsc_l1`` (one lane, six macros, 1.0 GHz) from its
first synthesis through the whole flow, with the floorplan of the trials in
the specification's section on the derivative (kernel pair flush with the
east edge, facing west).

Runs
----

``signoff-l1-0a`` (``make signoff LEVEL=rmsc_l1 RECORD=1``, commit
``ff4b89e``) stopped in the ECO stage: it reads the hold uncertainty from the
text of the level's SDC, and the derivative's SDC sources ``rmsc``'s::

    Error: eco.tcl, 275 no hold uncertainty for all clocks in constraints/rmsc_l1_func.sdc

The stage now follows a ``source`` line to the file beside it (commit
``aeff18a``). ``signoff-l1-0b`` reached sign-off and was stopped after its
``power`` and ``ir`` checks could not run: a bench run is named by its
case's last folder, so the workload is ``case=workload,seed=1`` for the
derivative too, and the power windows map that name to the design file's
``+case=l1/workload`` entry.

``signoff-l1-1`` (commit ``b967eaf``, the record committed in
``5efec22``) gave SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF::

    figures: bench_px_per_kcycle=1000 bench_cycles=26490 synth_cells=19151 die_area_um2=14207
      core_area_um2=9491.8 cell_area_um2=4001.6 wire_length_um=2.0972e+05 power_mw=27.878
      period_ns=1 setup_slack_ns=0.044931 hold_slack_ns=0.002534 timed_endpoints=23826
    SIGNOFF PASS rmsc_l1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two own checks failed on it and were corrected without a change of the
layout (the final DEF of a rebuild is byte for byte the same, sha256
``1db250e9162b9fb0``):

- The utilization check took the core from the rows, which stop at the
  kernel pair on the east edge, and read 77.60% at the start. The core is
  now the die less its margin on every side: 55.94% at the start, 60.08%
  final.
- The register-file check found ``u_wrf/valid[8]`` among the registers that
  feed the read muxes: with one lane that flag steers the read of the right
  pixel. The level's settings now count it with the selects, and give the
  check lane 0 and the classifier as the only consumers.

Every other own check passed on the same layout: clock figures, Vt mix,
views, four-state reset check, level check, floorplan check (27 of 27),
scan shift through the 16 chains of the final netlist, the held run on the
RTL and the synthesized and final netlists, and the macro clock edge bench
on the RTL (364 and 7 failures with the two faulty gates) and on the final
netlist.

Figures
-------

=========================================  ===============================
Figure                                     ``signoff-l1-1``
=========================================  ===============================
setup at SS / hold at SS / hold at FF      +44.9 / +22.5 / +2.5 ps
scan shift at SS                           +4,696.1 ps
worst hold path at FF                      ``u_ks0/acc_rdata[0]`` to
                                           ``u_regs/kernel_word[0]``
clk insertion SS / FF, skew at SS          206.0 / 124.7 ps, 11.2 ps
aclk minus clk, SS / FF                    +5.4 / +0.2 ps
macro clock pins ahead of the flops, SS    43.4 to 49.8 ps (slew to 36.9)
macro clock pins ahead of the flops, FF    26.1 to 32.6 ps
hold buffers by class                      227: scan hop 98, clk-aclk 25,
                                           macro inputs 0, other 104
global route                               no gcell edge over capacity
cells (synthesized / final, sign-off)      19,151 / 26,670
SLVT share                                 2.2% (600 of 26,670)
utilization start / final / with spares    55.94% / 60.08% / 62.74%
spares                                     585 gates in 45 clusters, 255
                                           near ``u_regs``, 105 ties
decap                                      2,606 cells, 280.3 um2
static IR drop at 27.88 mW, VDD / VSS      0.36% / 0.35%
power, streaming window (TT)               27.88 mW
DRC, LVS                                   pass (stock rules aside)
=========================================  ===============================

The thinnest hold ends at FF are the kernel readback words from ``u_ks0``
into the register block, which the ECO stage repairs to its 3.5 ps margin
between registers on the flow's extraction; sign-off reads 2.5 ps. The scan
hops take more hold buffers than in ``rmsc`` (98 against 20, 83 of them on
hops whose capture clock arrives 5 ps or less before or after the launch);
we have not studied why.

Power by window
---------------

``make power-windows LEVEL=rmsc_l1`` on the final layout at TT (the
streaming window is a beat in every second cycle):

===================================  =========  ===========  =====  =====
mW at TT                             streaming  kernel load  whole  idle
===================================  =========  ===========  =====  =====
total                                27.88      10.90        16.76  10.78
macros, specification figures        8.80       8.80         8.80   8.80
macros, Liberty clock-pin energy     7.77       0.07         2.72   0.00
clock tree and gates                 1.75       0.75         1.10   0.74
registers                            3.49       0.40         1.50   0.37
logic by unit                        3.85       0.06         1.35   0.04
setup and hold buffers               1.41       0.01         0.49   0.01
leakage                              0.81       0.81         0.81   0.82
===================================  =========  ===========  =====  =====

No macro clock pin has an edge at idle. At streaming each kernel macro
takes an edge in every cycle (6,138 in 6,138 cycles), and each line buffer
1,023 read and 256 write edges.
