Run wires-1.7: the flow's wire estimates against its extraction
===============================================================

Release 1.7, study before any setting changed (specification, "Release 1.7";
review findings W1 to W5). Commit 550a622 added the study (``make
wire-study``); the figures it names below were taken on release 1.6's four
layouts, rebuilt byte for byte from the committed digests, before any
layout of release 1.7 was made.

What was run
------------

``make wire-study LEVEL=<level> WIRE_ESTIMATES=platform`` (the estimates as
the flow made them up to release 1.6) and ``make wire-study LEVEL=<level>
WIRE_BAR=1`` (the estimates as the flow makes them from commit 7e7b64c on),
for rmsc, rmsc_1200, rmsc_l1 and rmsc_k256. Each level's reports are
committed beside this record as ``wires-1.7/<level>-platform.rpt`` and
``wires-1.7/<level>-rules.rpt`` (output of ``scripts/wire_study.py``, as
written; full tables by tree level, crossings, wires by class and layer,
slack by class, and the misses of the bars).

Pairs (W3). Every pair reads one database, the route stage's
``route/rmsc.odb``: the placement estimate (``tree``: as the tree stage times
the clock; the tree there is the tree stage's, legalized), the global-route
estimate (``route``: the route stage's own global routes, which that database
keeps as guides), and the ECO stage's first extraction of it
(``eco/before.spef``, before the ECO stage resizes any balance buffer or trim
buffer). Sign-off's timing of the final layout (``final/rmsc.odb`` on the
sign-off run's parasitics, one corner a session) stands beside the pairs and
is never paired with an estimate.

=========  ===========================  ===========================
Level      Database of every pair       Final layout beside them
=========  ===========================  ===========================
rmsc       route/rmsc.odb 16b5d32f      final/rmsc.odb 72171e5a
rmsc_1200  route/rmsc.odb 1185736c      final/rmsc.odb 7c9a0a04
rmsc_l1    route/rmsc.odb b580ab3e      final/rmsc.odb e7b153e6
rmsc_k256  route/rmsc.odb 8bcdfd9f      final/rmsc.odb 42f27ee6
=========  ===========================  ===========================

(first eight hex digits of the sha256 of each file; those of rmsc_k256, for
instance, are the digests of run signoff-k256-2.)

The table by level
------------------

Estimate minus extraction at the register and macro clock pins (sinks) and
on the crossings between ``clk`` and ``aclk`` (launch clock arrival minus
capture clock arrival), mean / worst, ps. ``platform``: the platform's
per-layer figures, as up to release 1.6; ``rules``: the estimates that
foretell the extraction (the fix below). By tree level, for every cell input
and sink of both trees, in the committed reports.

====== ====== ==== ============= ============= ============= =============
Level  Figs   Cor  clk sinks     aclk sinks    aclk to clk   clk to aclk
                   tree / route  tree / route  tree / route  tree / route
====== ====== ==== ============= ============= ============= =============
rmsc   plat.  SS   5.8 / 17.4    2.8 / 5.4     -2.8 / -13.4  2.5 / 11.7
rmsc   plat.  FF   4.1 / 12.9    1.8 / 3.3     -1.7 / -11.2  1.3 / 9.4
rmsc   rules  SS   0.5 / -1.0    0.7 / -0.3    1.7 / 1.0     -1.4 / -0.8
rmsc   rules  FF   -0.0 / -0.4   0.5 / -0.0    2.0 / 0.8     -2.0 / -0.7
1200   plat.  SS   1.0 / 19.3    3.8 / 9.3     1.4 / -11.2   -1.0 / 12.3
1200   plat.  FF   1.4 / 14.3    2.5 / 6.1     0.2 / -8.7    -0.2 / 10.2
1200   rules  SS   -0.6 / -2.7   1.2 / -0.2    1.3 / 2.3     -1.7 / -2.0
1200   rules  FF   -0.0 / -2.0   1.1 / 0.1     0.6 / 1.8     -1.1 / -1.7
l1     plat.  SS   8.4 / 14.9    0.4 / 4.0     -9.3 / -11.2  11.7 / 13.3
l1     plat.  FF   5.2 / 10.1    0.3 / 2.3     -5.9 / -9.0   7.1 / 9.9
l1     rules  SS   1.9 / 0.0     -0.3 / -0.3   -2.5 / 0.4    3.8 / 0.8
l1     rules  FF   0.8 / 0.1     0.0 / -0.0    -1.3 / 0.3    1.9 / 0.4
k256   plat.  SS   10.1 / 27.4   5.0 / 7.5     -5.0 / -21.0  2.4 / 21.6
k256   plat.  FF   7.3 / 20.7    3.3 / 5.3     -3.7 / -16.9  2.5 / 17.9
k256   rules  SS   2.9 / -0.7    -0.3 / -2.1   -3.1 / -1.5   1.8 / 0.1
k256   rules  FF   2.2 / -0.4    0.1 / -0.9    -1.9 / -0.4   1.2 / -0.4
====== ====== ==== ============= ============= ============= =============

Means only; the worst of each row is in the reports. On the platform's
figures the worst clk sink read 12.9 / 25.9 ps late (rmsc), 8.5 / 28.6
(rmsc_1200), 15.3 / 21.0 (rmsc_l1) and 20.0 / 34.5 (rmsc_k256) at SS,
placement / global route.

By tree level (rmsc, platform figures, SS, from ``rmsc-platform.rpt``), the
error of the global-route estimate grows along the trunk: 6.0 ps at the root
buffer's input (the net from the ``clk`` port), 11.4 at level 1, 13.0, 13.6,
14.7, 16.6 at level 5, and 17.4 ps at the sinks on average; that of the
placement estimate 2.6 ps at the root and 4.5 to 6.1 ps from level 1 on.
``aclk`` reads 5.4 ps late at its sinks on global routes, so the crossings
from the register block's staging words into the kernel stores' stage
registers read 11.2 ps (mean) to 17.4 ps (worst) less hold at FF than on
extracted wires: the class that took 143 hold buffers in rmsc release 1.5.

Sign-off of the final layout against the extraction of the route database
(column ``final`` of the reports): clk +0.1 to +3.3 ps (rmsc), aclk -4 to
-8 ps from the balance buffers on, since the ECO stage resized them between
the two (W3: that step is not in any pair).

Worst slack by class (ps; setup at SS, hold at FF; rmsc, platform figures;
tree / route / extraction / sign-off of the final layout): setup 12.10 /
10.01 / 23.90 / 47.31; scan hops 5.59 / 1.63 / 3.49 / 1.47; crossings 6.02 /
0.68 / 5.27 / 1.46; memory pins 8.71 / 10.00 / 7.26 / 8.02; other 8.47 /
1.22 / 3.98 / 2.56. The other levels' are in their reports.

Wires by class and layer
------------------------

Routed length by layer from the route database's DEF, and the sums of R and C
over each class's nets in each source (rmsc, from ``rmsc-platform.rpt``):

===========  ======  ============================================  ==================  ==================
Class        Nets    Routed length, um                             R tree/route/ext,   C tree/route/ext,
                                                                   kohm                pF
===========  ======  ============================================  ==================  ==================
clock trunk  294     M4 1208, M5 1663, M6 2308, M7 1977, M2-3 210   207 / 228 / 204     1.09 / 1.33 / 1.08
clock leaf   804     M2 2169, M3 3865, M4 2356, M5 254, M6-7 44     359 / 581 / 499     1.49 / 1.60 / 1.45
signal       32,990  M2 to M7, 279,064 in all                      10496/11527/10757   48.4 / 51.8 / 50.7
===========  ======  ============================================  ==================  ==================

Per-layer figures of the extraction, fitted on each net's routed lengths (R
less its cuts at the cut resistances; rmsc, ohm/um and fF/um), against the
platform's:

======  ====================  ==================  ==================  ==================
Layer   Platform R / C        Extraction, signal  Extraction, trunk   Extraction, leaf
======  ====================  ==================  ==================  ==================
M2      46.2 / 0.185          29.2 / 0.263        29.0 / 0.194        29.4 / 0.211
M3      36.3 / 0.154          31.1 / 0.173        31.1 / 0.112        31.2 / 0.147
M4      20.3 / 0.189          17.9 / 0.192        17.9 / 0.151        17.7 / 0.165
M5      19.3 / 0.172          18.9 / 0.181        18.9 / 0.163        20.3 / 0.176
M6      11.9 / 0.176          11.8 / 0.161        11.8 / 0.148        (35 um)
M7      12.5 / 0.147          12.5 / 0.158        12.5 / 0.136        (9 um)
======  ====================  ==================  ==================  ==================

The other three levels give the same resistances to 0.1 ohm/um; the
capacitances of the trunks lie 0.13 to 0.17 fF/um on M4 to M7 at every level.

Probes
------

Each probe is the committed study script with one set of figures changed
after the library's (``STUDY_TRIAL``, the make variable ``WIRE_TRIAL``), on
rmsc's release 1.6 layout with the platform's figures; clk sinks at SS,
estimate minus extraction, mean / worst, placement / global route:

===============================================  ===============  ===============
Trial                                            Placement        Global route
===============================================  ===============  ===============
none                                             5.8 / 12.9       17.4 / 25.9
clock wire 10 times (set_wire_rc -clock,         5.8 / 12.9       17.4 / 25.9
193 ohm/um)
signal wire 10 times (set_wire_rc -signal)       6.9 / 18.0       17.4 / 25.9
M6 and M7 capacitance to 0.08 fF/um              -16.4 / -24.5    3.5 / 12.9
M2 and M3 resistance halved                      5.8 / 12.9       16.9 / 22.6
cuts at no resistance                            -0.2 / 7.3       10.5 / 18.3
every layer at the clock nets' extraction fit    2.5 / 7.8        12.0 / 18.5
same on rmsc_1200                                -2.5 / -7.0      11.8 / 16.6
===============================================  ===============  ===============

Causes
------

1. The tree stage's M5 clock wire changed nothing. The tree stage set
   ``set_wire_rc -clock -layer M5`` after the platform's figures, and the
   timing classes script did the same. The router's placement estimates
   price clock trunks by the per-layer figures of the layers that they are
   to be routed on and clock leaves by the signal wire, and ignore the clock
   wire (the router says so when it estimates, and the probe shows it: ten
   times the clock wire moved no arrival by 0.1 ps; the study run without
   the tree stage's line gave byte-identical tables). The trunks that the
   detailed router lays on M6 and M7 are priced by those layers' figures
   (the M6 and M7 probe moved the placement estimate by 22 ps at the sinks).
2. The global router gives clock trunks lower layers than the detailed
   router. The router's wire-length report for ``clknet_0_aclk`` gives
   104.3 um on its global route (M4 13.1, M5 88.4, M7 2.9 um) and 101.1 um
   routed (M5 3.7, M6 11.6, M7 85.0 um); for ``clknet_0_clk`` the global
   route spreads over M4 to M7 with stacks at every pin, where the routed
   net runs 106 um on M6 and 93 um on M7. On M4 and M5 the figures give a
   trunk 50% more ohms a micron than on M6 and M7.
3. The per-layer figures miss the extraction. The platform's R of M2, M3 and
   M4 lie 58%, 17% and 13% over the extraction rules' (46.2, 36.3 and 20.3
   against 29.3, 31.1 and 17.9 ohm/um), which puts the leaves' summed R on
   global routes 16% over the extraction's (581 against 499 kohm in rmsc).
   The trunks run on double spacing (the tree's non-default rule), which the
   extraction sees as 0.13 to 0.17 fF/um on M4 to M7 against the figures'
   0.15 to 0.19; the trunks' summed C on global routes is 23% over the
   extraction's (1.33 against 1.08 pF).
4. The cuts are counted in both estimates, at the same resistances as the
   extraction's; the cut probe moves both estimates by 6 to 8 ps, so no via
   figure corrects one estimate without the other.

These act on both estimates at once (W1): the per-layer figures price the
trunks in both, so a figure that mends the global-route estimate moves the
placement estimate further (the M6 and M7 probe: +13.9 ps better on global
routes, 22 ps worse on placement). The best single set, every layer at the
extraction's fit for clock nets, left the global-route estimate 12.0 ps late
(rmsc) and 11.8 ps late (rmsc_1200) at SS.

The fix (commit 7e7b64c)
------------------------

The router can estimate wires from the extraction's own rules file and the
cuts' resistances (one of the router's hooks, ``flow_estimate_from_rules``,
documented in tools/README.rst). The flow library's RC procedure,
``flow_set_rc``, applies after the technology is read: the platform's
figures, the supply layers' resistances (M8 8.4, M9 8.9 ohm/um), the cut
resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm), then
the hook with the rules file. These figures are Tcl data in
``flow/lib/setup.tcl`` (``flow_extraction_rules``, ``flow_cut_resistances``,
``flow_layer_figures``), the same that ``flow_extract`` gives the
extraction, and so inputs of every stage; the tree stage's and the timing
classes script's M5 lines and every script's own M8 and M9 lines are gone.
No figure is fitted: the estimate reads the extraction's rules.

The bars (3 ps at the sinks by tree level, mean and worst; 2 ps on the
crossings), decided on rmsc and rmsc_1200 only and then read on rmsc_l1 and
rmsc_k256, on release 1.6's layouts:

- Means: within the bars at every tree level and on both crossing
  directions at FF on all four levels, and at SS on rmsc. At SS they miss on
  rmsc_1200's aclk-to-clk crossings on global routes (2.3 ps), on rmsc_l1's
  crossings on the placement estimate (-2.5 and 3.8 ps), and on rmsc_k256's
  sinks at tree level 6 (3.3 ps) and aclk-to-clk crossings (-3.1 ps) on the
  placement estimate.
- Worst: missed. The worst sink lies 3.2 to 6.2 ps from the extraction on
  the placement estimate (rmsc 4.4, rmsc_1200 3.2, rmsc_l1 4.7, rmsc_k256
  6.2 at SS) and up to 5.2 ps on global routes (rmsc_1200); the worst
  crossing up to 6.7 ps (rmsc_k256, placement, SS). These are single sinks
  whose routed leaf takes another way than the estimate's tree; they are
  scatter, not an offset that a figure could take out. The misses are listed
  at the end of each ``*-rules.rpt`` (``make wire-study WIRE_BAR=1`` fails on
  them) and stay open.

Settings derived again (W2)
---------------------------

``scripts/derive_clock_settings.py`` (``make clock-settings``) reads the
``rules`` pairs of rmsc and rmsc_1200 and writes
``flow/lib/clock_settings.tcl``; it prints what the same derivation gives on
rmsc_l1 and rmsc_k256, which it does not read:

=========  =====  ==============  ===============  ==========  ======================
Level      Role   clk error FF    aclk error FF    Allowance   Macro lead error SS
                  (registers)     (registers)                  (late .. early)
=========  =====  ==============  ===============  ==========  ======================
rmsc       fit    -0.01           0.49             0.50        +3.33 .. -1.34
rmsc_1200  fit    -0.00           1.08             1.09        +1.55 .. -1.88
rmsc_l1    read   0.80            0.01             -0.79       +1.12 .. -1.52
rmsc_k256  read   2.20            0.11             -2.09       +1.27 .. -1.00
=========  =====  ==============  ===============  ==========  ======================

- ``aclk`` allowance 7.0 -> 0.8 ps: the mean over the grades of the aclk
  estimate's error less the clk estimate's at FF. The 7 ps stood for two
  things: the old estimate's error (the same derivation on the platform
  figures gives -0.6 ps) and the macro branches, which the tree stage hung
  after the balance and which slowed the clk flops by about 6 ps (rmsc_k256:
  balance at -7.2 ps, final tree estimate -1.0 ps). The balance now follows
  the branches. On the other levels the derivation gives -0.8 and -2.1 ps,
  so their aclk can land 1.6 to 2.9 ps off; the ECO stage's balance takes
  that up.
- Macro branch aim 55 -> 53.4 ps (``macro_lead_allowance`` 3.4): the most
  that the estimate read a macro pin's lead over the extracted one at SS
  (3.33 ps, rmsc). The trim buffer can slow a pin by about 30 ps and hasten
  it by a few, so the aim stays early by that much.
- Trim buffer's starting size: stays BUFx8. With the aim above, the
  extracted leads land 0.1 to 5.3 ps over 50 ps on the grades' pairs, which
  the trim mends by slowing only; BUFx8 leaves two faster sizes for the
  rest.
- rmsc_l1's scan reorder tolerance: stays 2 ps. Under each of the output
  stage's entry gates the leaves' estimated arrivals span up to 1.6 ps at
  SS, and the estimate moves one leaf against another by up to 0.7 ps (the
  pins table of ``rmsc_l1-rules``' sessions): 1.9 ps at most under one gate.
- ECO stage: the ``aclk`` balance checks the gap at SS as well as at FF; a
  size is taken only if it leaves the SS gap within 12 ps (the clock
  check's 15 ps less the 3 ps FF tolerance).
- ``route_hold_margin`` leaves rmsc_k256 (its settings file).

The first layouts on the new estimates gave two more changes to the tree
stage (commit cddfdf4):

- The tree builder sizes and clusters its tree by the estimates it is
  given, and on the rules it built trees 18 to 46 ps faster at the flops
  than on the figures (rmsc: 549 buffers, leaves of 11.6 sinks, against
  about 960 on the figures), ahead of what the macro branches reach from
  the root: the ECO stage measured leads of 30 to 33 ps (rmsc), 20 to 26 ps
  (rmsc_l1) and -27 to -5 ps (rmsc_k256) against the clock check's 40 to
  60. A cap of seven sinks a leaf (commit c7d597e) mended rmsc (42.4 to
  52.9 ps) but not rmsc_l1 or rmsc_k256, and was dropped. The tree is now
  built on the platform's figures, as in every release before, and timed on
  the rules from there on (``flow_estimate_from_figures``, then
  ``flow_estimate_on_rules``).
- Built so, the line buffers' branches, the farthest from the root, still
  came 8 to 16 ps after their aim even from the root's net at the tree
  stage (rmsc 8.4 to 15.6, rmsc_l1 up to 11.0, rmsc_k256 up to 12.1 ps): the
  old estimates had read the flops about 6 ps late, which hid that. One
  more buffer under the root, for the flops' branches only, puts the flops
  about 20 ps later, and the branches tap the root's own net ahead of it.
  They then arrive 0 to 16 ps ahead of their aim and the ECO stage's trim
  buffers slow them: leads 47.9 to 52.0 ps (rmsc), 46.6 to 51.7
  (rmsc_1200), 48.0 to 52.8 (rmsc_l1), 47.6 to 52.5 (rmsc_k256) at the ECO
  stage's last round; ``aclk`` within 1.8 ps of ``clk`` at FF and 4.9 ps at
  SS at all four.
- rmsc_1200's global route then left one vertical edge in lane 1's adders
  (116.3, 33.6 um) one track over, with free tracks and M5 at 16%; its M5
  keeps 15% (was 20%).

W5: the figures and the fitted allowances are files of the flow library,
which every stage's input hash takes, with the router's hooks (added to the
tree, route, ECO and finish stages' inputs in commit 7e7b64c). Seen once in
a used build tree (rmsc_l1, a worktree of commit b41e24a): a second ``make
finish`` rebuilt nothing; with ``clock_balance_allowance`` changed from 0.8
to 1.8 in ``flow/lib/clock_settings.tcl`` it ran the floorplan, place,
clock, route, ECO and finish stages again (6 min 50 s; the floorplan and
place stages take the library too) and the tree stage balanced to the new
allowance (``clk_minus_aclk -3.5`` in ``cts/clock_balance.rpt``).

W5: the figures and the fitted allowances are files of the flow library,
which every stage's input hash takes, with the router's hooks (added to the
tree, route, ECO and finish stages' inputs in commit 7e7b64c).
