signoff-k256: the derivative with one 256x256 kernel macro a lane
==================================================================

The layout of ``rmsc_k256`` on floorplan (a) of run ``place-k256`` (read
bits south) from its first synthesis through the whole flow, twice: once
with the flow as the other levels run it, then with hold left to the ECO
stage.

signoff-k256-1
--------------

``make signoff LEVEL=rmsc_k256 RECORD=1`` at commit ``c1a107c``; the own
checks ran on the scripts of ``499b36f``, committed during the run, which
changed no input of a layout stage. SIGNOFF PASS in ``func`` and ``shift``
at SS, TT and FF, and every own check passed (the level had no digests
yet)::

    figures: bench_px_per_kcycle=2000 bench_cycles=20729 synth_cells=24725 die_area_um2=21068
      core_area_um2=19798 cell_area_um2=4802 wire_length_um=2.9044e+05 power_mw=42.115 period_ns=1
      setup_slack_ns=0.03782 hold_slack_ns=0.00326 timed_endpoints=28405 exceptions=1
      excepted_endpoints=0 die_aspect=1.6
    SIGNOFF PASS rmsc_k256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its digests were committed (``499b36f`` wrote them), and ``make
timing-classes`` counted the hold buffers: 303, of which 207 on crossings
between the clocks, 58 other and 38 on scan hops, none at the memory pins.
``rmsc``'s release 1.4 had 10 on crossings.

Tracing the crossings
~~~~~~~~~~~~~~~~~~~~~

The timing classes now list the registers behind each class's buffers:
the 207 crossing buffers drive 162 bits of ``g_lane1.u_ks1/stage_data`` and
121 of ``u_ks0/stage_data``, the kernel stores' stage registers, fed from
the register block's staging words ``u_regs/g_staging[n].held_word``
(``aclk``). Sign-off's path at FF into ``u_ks0/stage_data[5]``: launch
clock 129.9 ps (early, behind the staging word's clock gate), capture
clock 153.8 ps (late, behind the stage register's gate at the end of the
``clk`` tree), 31.2 ps of hold buffer in a 78 ps path, 39.1 ps of slack;
without the buffer about 8 ps. The route stage's log shows where the
buffers came from: its repair on global routes found 230 endpoints with
hold misses (the worst -16.0 ps, on a scan input in the output stage) and
inserted 167 hold buffers, after which the worst stood at -0.6 ps on
``u_ks0/stage_data[94]``. That repair ran inside the setup repair on
global routes, which also mends hold at 0 ps; the tree stage added 43 hold
buffers and the ECO stage 35 cells. The same path
timed as the route stage times it, on the tree stage's database with both
corners loaded and global-route parasitics, read the launch clock at
139.0 ps and the capture clock at 175.7 ps, a miss of 3.0 ps; with
placement estimates it met by 12.9 ps. Along the ``clk`` tree each level
read 8 to 9 ps slower than extracted (the root buffer 47.7 against 39.0
ps, the first leaf 44.1 against 36.5 ps), 22 ps in all at the stage
register, against 9 ps on the small ``aclk`` tree. ``make
hold-correlation`` on the final layout reads the crossings 2.4 ps (mean)
to 3.6 ps better in the flow's session on extracted wires than at
sign-off, inside the ECO stage's 5.5 ps margin for them.

Trials that did not serve, each run from the tree or route stage with one
setting in a checkout of its own:

- ``clock_balance_allowance`` 17 and 24 ps (``aclk`` later): the crossing
  buffers fell to 5 and 3, but ``aclk`` then stood 33.8 and 31.7 ps after
  ``clk`` at SS, over the clock check's 15 ps.
- the tree buffers under the stage registers' clock gates upsized to BUFx8
  and BUFx12f: 207 and 240 crossing buffers, the stage registers no
  earlier.
- the route stage's hold repair at -15 ps alone: unchanged, since the setup
  repair's own hold pass still ran at 0 ps.

The fix (commit ``26c1c74``): a level may give ``route_hold_margin``; the
route stage then repairs setup only where it misses and hold only where it
misses by more than that margin, and leaves the rest to the ECO stage's
extracted wires and class margins. ``rmsc_k256`` sets -15 ps. The trial of
it from the route stage gave 90 hold buffers, none on crossings, with the
crossings at +6.7 ps of hold at FF in the flow's extracted session. The
released levels keep the setting empty, and ``rmsc`` rebuilt byte for byte
on the changed scripts.

signoff-k256-2
--------------

``make signoff LEVEL=rmsc_k256 RECORD=1`` at commit ``26c1c74``. SIGNOFF
PASS in ``func`` and ``shift`` at SS, TT and FF; every own check passed but
the digest check, whose route and final files this run changes on purpose
(synthesized netlist and placed DEF equal); the digests were renewed from
this run in ``9908db8``::

    figures: bench_px_per_kcycle=2000 bench_cycles=20729 synth_cells=24725 die_area_um2=21068
      core_area_um2=19798 cell_area_um2=4786.8 wire_length_um=2.9012e+05 power_mw=42.108 period_ns=1
      setup_slack_ns=0.038523 hold_slack_ns=0.002493 timed_endpoints=28405 exceptions=1
      excepted_endpoints=0 die_aspect=1.6
    SIGNOFF PASS rmsc_k256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=========================================  ===================  ===================
Figure                                     ``signoff-k256-2``   ``signoff-k256-1``
=========================================  ===================  ===================
setup at SS                                +38.5 ps             +37.8 ps
hold at SS / FF                            +15.9 / +2.5 ps      +16.9 / +3.3 ps
worst hold at FF                           scan hop
                                           ``g_lane1.u_lane1/
                                           tap_q[57]`` to
                                           ``u_cls/vertical
                                           [3][6]``
scan shift at SS                           +4,803.7 ps          +4,802.8 ps
hold buffers: all                          90                   303
scan hop / crossings / memory / other      37 / 0 / 0 / 53      38 / 207 / 0 / 58
crossings at FF, worst (timing classes)    5.8 ps               9.2 ps
placed cells / SLVT share                  29,445 / 4.2%
wire                                       290,122 um           290,440 um
static drop, VDD / VSS                     0.95 / 0.84%         0.95 / 0.84%
streaming power                            42.11 mW             42.11 mW
=========================================  ===================  ===================

Memory paths on the derived views (``make memory-paths``), worst slack in
ps by class at SS (setup) and FF (hold), ``rmsc``'s release 1.5 in
brackets: into the memories, setup 254.7 (219.0) and hold 11.2 (8.0); out
of them, setup 379.8 (441.7) and hold 64.9 (68.4). The kernel read arc is
373.4 ps as timed at SS (the slow view's 339.5 ps with the late 10%) and
166.1 ps at FF. The lead window, the gate enables, the utilization, the
spares and decap and the power windows are in the specification's section
on the derivative; the macro clock edge bench passed on the RTL (366 and 8
failures with its two fault patches) and on the final netlist from three
starts; the held run passed on the RTL and the synthesized and final
netlists; the level check counted two ``fakeram7_256x256`` and four
``fakeregfile_128x64``; the floorplan check passed 31 of 31; the view
checks passed, the memory view check within 1.6 ps of sign-off at SS.

The derivative's configuration on ``rmsc``'s layout (``signoff run
signoff/rmsc_k256.toml -D layout=build/rmsc -D design=design.json --only
placement,goals``) stops at once: the configuration names only its own
memories, and ``fakeram_256x128`` is an unknown cell to it.
