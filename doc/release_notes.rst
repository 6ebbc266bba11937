Rysy-RMSC release notes
=======================

Release 1.10
------------

Release 1.10 mends the ``clk``-to-``aclk`` crossing of the stream errors at
a core reset, at every level, and lays every level out again. The bench,
the limits and each level's die, core, rows, pins, macro places and supply
grid are release 1.9's. It is the commit tagged ``v1.10``, signed off at all
four levels in run ``release-1.10`` from clean checkouts.

Contents
~~~~~~~~

- A stream error of the beat taken at the ``clk`` edge before a core reset
  now sets its STATUS bit, and ``irq`` where enabled, at both ``aclk``
  alignments; before, where the reset's first edge fell on an ``aclk``
  edge, the reset took the error toggle's flip back before ``aclk``
  sampled it and the bit stayed clear. The error toggles and the kernel
  done toggle keep their values at the first edge of a core reset and
  return to 0 from the second; a one-cycle reset leaves them as they are.
  The error events are masked by the reset two cycles later. Assertions
  check that no toggle changes in two cycles in a row, resets included.
- After power-up, ``rst_n`` must be held low for at least two ``clk``
  cycles, since the toggles take a known value only from such a reset.
- The errors case ends with twelve errors on the beat before a core reset
  (three kinds, both alignments, resets of one and three cycles) at both
  lane counts, and ``make crossing-cases`` shows in CI that the six on an
  ``aclk`` edge fail on the RTL without the mend. The reference model ends
  a frame that a core reset cuts as an error would.
- The layout keeps a free site on each side of every full adder, whose M2
  pins had crowded single gcell edges in the lanes' adder trees one M2
  track over their share in global routing.
- The specification's crossing rules, the control notes' crossing table,
  the interface's core reset and the integration notes' resets state the
  mechanism. The specification's hold-rate table of release 1.8 and the
  integration notes' release 1.8 title render again.
- New committed digests of every level (runs ``signoff-12``, ``signoff-1200-11``, ``signoff-l1-7``,
  ``signoff-k256-5``).

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table. Setup at SS / hold at FF: ``rmsc`` +49.1 / +3.4
ps, ``rmsc_1200`` +37.6 / +4.3, ``rmsc_l1`` +55.4 / +4.3, ``rmsc_k256``
+60.6 / +3.5. Streaming power 48.33, 58.96, 27.53 and 42.63 mW (release
1.9: 48.69, 57.66, 27.26, 42.36).

Known limits
~~~~~~~~~~~~

- The grades' streaming power is 48.33 and 58.96 mW, so release 1.8's aim
  stays missed; ``rmsc_1200``'s is 1.30 mW above release 1.9's, mostly in
  the new layout's clock tree and setup buffers.
- A one-cycle first core reset after power-up leaves the error and done
  toggles unknown in four-state simulation.
- The locked testbench does not report the edge that takes a beat, so the
  alignment of the errors before a reset is checked only through ``make
  crossing-cases`` on the RTL without the mend.
- The changes of the hold buffers (``rmsc_1200`` 139, ``rmsc_k256`` 74 on
  crossings) were not traced.

Release 1.9
-----------

Release 1.9 mends the ``clk``-to-``aclk`` crossing of the stream errors and
of ``held`` at every level, and lays every level out again. The bench, the
limits and each level's die, core, rows, pins, macro places and supply grid
are release 1.8's. It is the commit tagged ``v1.9``, signed off at all four
levels in run ``release-1.9`` from clean checkouts.

Contents
~~~~~~~~

- Each SOF and EOL error toggle flips at most every second ``clk`` cycle,
  so two errors of one kind on consecutive ``clk`` edges set their STATUS
  bit and ``irq`` at every ``aclk`` alignment; before, a pair whose first
  error came between ``aclk`` edges left the bit clear.
- ``STATUS.held`` is sampled with the core-in-reset level, so it reads 0
  for as long as ``STATUS.core_reset`` reads 1, and a one-cycle core reset
  while ``hold`` stays set sets ``held_event`` again at every alignment.
- The errors case ends with ten error pairs and the held case with two
  one-cycle core resets while held, each at both ``aclk`` alignments, at
  both lane counts; ``make crossing-cases`` shows in CI that they fail on
  the RTL without the mend. Assertions check the toggles' spacing and that
  ``held`` and ``core_reset`` never read 1 together.
- The specification's crossing rules and the control notes' crossing table
  state the condition that each crossing relies on. The interface states the
  AXI reset's effect on the committed set, out-of-range geometry, the beat
  with both SOF and EOL, the order of a kernel-register write and a KDATA
  read, a KDATA access cut by an AXI reset, the W1C edge of STATUS and
  EVENTS and ``idle`` in a core reset and after a dropped beat; the
  specification the frame time at both lane counts (run ``probe-1.9``).
- ``rmsc_l1`` keeps 15% of M2 and 10% of M4 and ``rmsc_k256`` 10% of M2 and
  15% of M4 in global routing, where the new placements left an edge under
  an M5 strap pair one track over with free tracks.
- New committed digests of every level (runs ``signoff-11``,
  ``signoff-1200-10``, ``signoff-l1-6``, ``signoff-k256-4``).

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table. Setup at SS / hold at FF: ``rmsc`` +50.0 / +2.6
ps, ``rmsc_1200`` +39.3 / +3.5, ``rmsc_l1`` +52.2 / +3.1, ``rmsc_k256``
+52.6 / +4.1. Streaming power 48.69, 57.66, 27.26 and 42.36 mW (release
1.8: 47.72, 58.31, 27.51, 42.58).

Known limits
~~~~~~~~~~~~

- The grades' streaming power is 48.69 and 57.66 mW, so release 1.8's aim
  stays missed; ``rmsc``'s is 0.97 mW above release 1.8's, from the new
  layout's setup buffers and clock tree.
- New hold buffers that were not traced: 57 on ``rmsc``'s crossings, whose
  worst hold at FF is +2.6 ps, and 202 at the inputs of ``rmsc_k256``'s
  lane 1 kernel macro.
- The locked testbench does not report the edge that takes a beat, so the
  error pairs' alignment is checked only through ``make crossing-cases``
  on the RTL without the mend.
- Run ``probe-1.9``'s figures come from a copy of the testbench that is not
  committed.

Release 1.8
-----------

Release 1.8 studies the streaming power of every level and makes the one
change that pays: a kernel hold in ``rmsc_l1``. The bench, the limits and
each level's die, core, rows, pins, macro places and supply grid are
release 1.7's. ``rmsc``, ``rmsc_1200`` and ``rmsc_k256`` keep release
1.7's netlists and layouts byte for byte. It is the commit tagged
``v1.8``, signed off at all four levels in run ``release-1.8`` from clean
checkouts.

Contents
~~~~~~~~

- The study (run ``power-1.8``, ``make power-study`` and ``power-gains``):
  on release 1.7's layouts, the kernel hold would gain 0.355 and 0.327 mW
  net at the grades, clock gates on registers clocked while holding 0.130
  and 0.155 mW together, and power recovery in the ECO stage nothing at
  its margin. The aim of 4% at the grades (1.91 and 2.33 mW) is missed.
- The kernel hold (define ``RMSC_KERNEL_HOLD``, set by ``rmsc_l1``'s design
  file): each kernel store keeps the latest kernel of each column phase,
  and a read of a kept class takes it and clocks no macro. Laid out at the
  grades it fits no starting-utilization band on the frozen dies (run
  ``synth-1.8``) and streamed ``rmsc`` 0.30 mW higher (run ``hold-1.8``),
  so it is made at ``rmsc_l1`` alone (review findings H1 to H4).
- The hold's tests at ``rmsc_l1``: six hold cases with the macro edges
  that the model expects, in CI and as an extra bench in its sign-off
  configuration, a run side by side with release 1.7's RTL, twelve
  mutants (run ``kernel-hold-1``).
- The ECO stage's power recovery of data cells (``eco_power_recovery``,
  off) and ``make setup-correlation`` for its margin (H5).
- The derivatives' dies held by their settings at release 1.7's outlines;
  ``make utilization-start`` in CI at every level; ``make placed-paths``.
- The memory view check compares a kernel read whose sign-off row is a
  kernel read, since the held register now sets the coefficient
  registers' worst hold at FF in ``rmsc_l1``.
- New committed digests of ``rmsc_l1`` (run ``signoff-l1-5``).

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table. ``rmsc_l1``: setup at SS +72.7 ps, hold at FF
+4.0 ps, 82 hold buffers (116 in 1.7), streaming power 27.51 mW (27.72),
idle 10.85 mW (10.82), start 56.87% (55.95%). The other levels' figures
are release 1.7's.

Known limits
~~~~~~~~~~~~

- The grades' streaming power is release 1.7's, 47.72 and 58.31 mW, short
  of the aim by 1.91 and 2.33 mW.
- ``rmsc_l1``'s hold gains 0.21 mW on its signed-off layout (0.48 on a
  trial layout), and its idle power is 0.03 mW higher than release 1.7's.
- The tag compare leaves ``rmsc_l1``'s kernel clock gate enables 86.6 ps
  of setup at SS, against 205.5 ps.

Release 1.7
-----------

Release 1.7 lays all four levels out again on wire estimates that agree
with the flow's extraction, and sets hold at FF by design. The RTL, the
bench, the limits, the synthesized netlists and each level's die, core,
rows, pins, macro places and supply grid are release 1.6's; every layout
is new. It is the commit tagged ``v1.7``, signed off at all four levels in
run ``release-1.7`` from clean checkouts.

Contents
~~~~~~~~

- The study (run ``wires-1.7``, ``make wire-study``): on release 1.6's
  layouts the global-route estimate read the ``clk`` tree 13 to 27 ps late
  at its sinks at SS against the ECO stage's first extraction of the same
  database, and the placement estimate 1 to 10 ps late; causes named
  (clock trunks globally routed low that the detailed router lays on M6
  and M7 on double spacing, M2 to M4 resistances over the rules', the tree
  stage's M5 clock wire unused by the router's placement estimates).
- The estimates of every stage and report script foretell the extraction
  from its rules and cut resistances, as data of the flow library applied
  by its RC procedure; no script sets its own clock wire (review findings
  W1, W3, W5).
- Tree stage: the tree built on the platform's figures and timed on the
  rules; a root stage for the flops so that the macro branches reach their
  lead; the ``aclk`` balance after the macro branches with a fitted 0.8 ps
  allowance; the macro branches' aim 53.4 ps (fitted, ``make
  clock-settings``). ECO stage: the ``aclk`` balance also holds the gap at
  SS; hold margins 4.2 / 5.3 / 3.5 / 6.4 ps from the measured gap plus a
  1.0 ps guard (W2, W4). ``rmsc_k256`` drops ``route_hold_margin``;
  ``rmsc_1200`` keeps 15% of M5 in global routing.
- New committed digests of every level (runs ``signoff-10``,
  ``signoff-1200-9``, ``signoff-l1-4``, ``signoff-k256-3``).

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table. Setup at SS / hold at FF: ``rmsc`` +43.8 / +3.8
ps, ``rmsc_1200`` +38.0 / +4.6, ``rmsc_l1`` +60.4 / +4.6, ``rmsc_k256``
+31.2 / +4.8. Hold buffers 94, 81, 116 and 155 (release 1.6: 301, 196, 105,
90); ``rmsc``'s crossings from 143 to none. Streaming power 47.72, 58.31,
27.72 and 42.58 mW.

Known limits
~~~~~~~~~~~~

- Single sinks and crossings still lie up to 6.2 and 6.7 ps from the
  extraction on the estimates; the bars of 3 and 2 ps hold on the mean at
  nearly every tree level, not at every sink.
- ``rmsc_l1``'s and ``rmsc_k256``'s crossings took 57 and 94 hold buffers
  at the tree stage: its ``aclk`` aim follows ``clk``'s mean, not the late
  leaves of the crossings' capture registers.
- ``rmsc_1200``'s setup at SS fell to +38.0 ps (+54.8 ps), since its route
  stage no longer repairs against the old estimate's pessimism;
  ``rmsc_k256``'s to +31.2 ps (+38.5 ps), from a new placement, not traced
  further.
- The estimates use one of the router's own modes; another router keeps
  the platform's figures.
- As in release 1.6: the wide macro's power is the kit model's, derived
  SRAM views are estimates, timing models for ``func`` only, no antenna
  rules or LVS deck, black-box SRAMs in the GDS, DRC on a sample of
  windows, and two mutant survivors whose visibility at the ports is
  undecided.

Release 1.6
-----------

Release 1.6 adds the level ``rmsc_k256``: the two-lane engine at 1.0 GHz
with each lane's kernel store in one ``fakeram7_256x256`` in place of two
``fakeram_256x128``, signed off on its own outline (which the outline rule
lands on ``rmsc``'s die). ``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` are
release 1.5's, rebuilt byte for byte. It is the commit tagged ``v1.6``,
signed off at all four levels in run ``release-1.6`` from clean checkouts
of ``62f19aa``.

Contents
~~~~~~~~

- RTL: the define ``RMSC_KERNEL_WIDE``, set by the derivative's design file
  only, gives each lane one wide macro behind one macro clock gate, written
  with the 56 spare bits at zero and read as bits 199 to 0; without it the
  RTL is release 1.5's token for token. A simulation model of the wide
  memory; its derived slow and fast views.
- Scripts, make rules and constraints take the level's memories from its
  design file (review finding K1); the derivative's constraints source the
  port budgets shared with ``rmsc`` and ``rmsc_l1``.
- Floorplan: each lane's macro where its pair stood, read bits south
  (three trials at placement in the specification); a macro mirrored top
  to bottom is moved onto the M4 tracks, and the floorplan check holds
  every macro signal pin on a track (K2).
- Closure of ``rmsc_k256`` (runs ``signoff-k256-1``, ``signoff-k256-2``):
  hold is left to the ECO stage unless the route stage reads a miss over
  15 ps, which took the crossings into the kernel stores' stage registers
  from 207 hold buffers to none.
- Reports: power windows give the kernel stores' clock-pin energy apart;
  bus lengths give both lanes' kernel buses; memory paths time a placed
  database; timing classes name the registers behind each class's hold
  buffers.
- Committed digests of ``rmsc_k256``; the digest check compares a level
  once it has them. CI covers the four levels side by side.

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table. ``rmsc_k256``: setup at SS +38.5 ps, hold at SS
+15.9 ps and at FF +2.5 ps, 90 hold buffers, 4.2% SLVT, static drop 0.95%
(VDD) and 0.84% (VSS), streaming power 42.11 mW (``rmsc`` 48.69 mW) and
21.1 pJ an output pixel.

Known limits
~~~~~~~~~~~~

- The wide macro's power is the kit model's, with the same energy a clock
  edge as the narrow one; a real 256-bit access costs more, so the 6.6 mW
  saved while streaming is the model's. Its 4.0 mW for IR is an estimate.
- Lane 1's coefficient registers stand 11 to 38 um from its read pins; the
  trial that brought them in front of the pins overflowed at the route
  stage.
- The derivative's pins keep ``rmsc``'s edges and order on the same die
  but not its places (up to 20.2 um apart).
- As in release 1.5: derived SRAM views are estimates, timing models for
  ``func`` only, no antenna rules or LVS deck, black-box SRAMs in the GDS,
  DRC on a sample of windows, and two mutant survivors whose visibility at
  the ports is undecided.

Release 1.5
-----------

Release 1.5 times the SRAM macros at SS and FF on slow and fast views
derived from the kit's typical view by the kit's own corner ratios, and
re-closes ``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` on them. The RTL, the
interface, the outlines, the pins and the supply grids are release 1.4's;
the netlists and layouts are new. It is the commit tagged ``v1.5``, signed
off at all three levels in run ``release-1.5`` from clean checkouts of
``f92571e``.

Contents
~~~~~~~~

- The derived memory views (``make memory-views``): clock to output, output
  transitions, minimum period and hold times scaled by 1.557 at SS and setup
  by 1.930; clock to output and transitions by 0.693 at FF, with typical
  setup and hold. Synthesis, the flow, every own timing report and sign-off
  read them; the 10% derate stays in the constraints.
- Run ``memory-gap``: release 1.4's layouts pass on the derived views, with
  every memory path by class beside the typical view's.
- The three levels laid out again on the views and signed off (runs
  ``signoff-9``, ``signoff-1200-8``, ``signoff-l1-3``); the clock check now
  derives the SRAM clock lead window from the paths into and out of the
  macros and the clock gates' enables.
- ``rmsc_l1``'s scan hops: the reorder finishes a clock branch before it
  crosses to one whose path parts at the root (hold buffers on scan hops 98
  to 36), and its ``aclk`` balance takes one more stage where it came out
  6.8 ps short.
- Hand-off: both derived views of each SRAM in the views folder, a view
  check on a kernel read into ``coef_q`` against sign-off, and a hand-off SDC
  that reads at one corner with either view.
- Committed digests (``signoff/digests``) for all three levels, renewed by
  the landing that changes a layout, in place of run ``release-1.3``'s.
- The power windows leave out units that a level does not contain.

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table, where each figure names its run. Setup at SS is
+47.4, +54.8 and +47.1 ps and hold at FF +1.5, +3.9 and +5.1 ps (``rmsc``,
``rmsc_1200``, ``rmsc_l1``). The memory paths keep at least 137.5 ps of
setup at SS and 6.3 ps of hold at FF. Streaming power is 48.69, 59.51 and
27.84 mW (47.82, 58.75 and 27.88 in release 1.4).

Known limits
~~~~~~~~~~~~

- The derived views are estimates: the middle of the kit's tables, hold at
  FF kept typical by assumption, and typical SRAM power.
- Hold at FF has 1.5 ps to spare in ``rmsc``, on a crossing into a kernel
  store's stage register; that crossing class took 143 hold buffers.
- As in release 1.4: no antenna rules or LVS deck, black boxes for the SRAMs
  in the GDS, DRC on a sample of windows, timing models for ``func`` only,
  and two mutant survivors whose visibility at the ports is undecided.

Release 1.4
-----------

Release 1.4 adds the one-lane derivative ``rmsc_l1`` for a chip that needs
half the pixel rate (one lane, 1.0 Gpixel/s at 1.0 GHz, six SRAM macros on
a die of 150.768 x 94.230 um), and keeps both grades as released in 1.3. It
is the commit tagged ``v1.4``, signed off at all three levels in run
``release-1.4`` from clean checkouts of ``2ce6e73``.

Contents
~~~~~~~~

- The level ``rmsc_l1``: the same RTL with ``LANES = 1``, set by the define
  ``RMSC_LANES=1`` of its design file, which reaches synthesis, the
  equivalence checks, the four-state check, the held run and the macro
  clock edge bench. A level check counts six macros and no ``g_lane1``.
- The derivative's vector set (``tests/cases/l1``) from the same generator,
  scenarios and seeds with the lane count as its new input, and ``make
  cases-compare``, which lists each run whose expected outputs differ from
  the two-lane set with its cause.
- Its floorplan in ``flow/rmsc_l1``: the kernel pair flush with the east
  edge facing west, chosen over a west arrangement at placement; the
  grades' pin edges and order; a supply grid with M8 at 10.8 um and core M5
  at 2.7 um.
- Its hand-off views (cell ``rmsc_l1``), register file report, integration
  notes section and power by window.
- ``rmsc`` and ``rmsc_1200`` unchanged: their seven files equal release
  1.3's, which ``make signoff`` and CI now check against
  ``signoff/release-1.3``.
- CI runs the three levels side by side.

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table, where each figure names its run. ``rmsc_l1`` has
+44.9 ps of setup at SS and +2.5 ps of hold at FF, draws 27.88 mW while
streaming (27.9 pJ an output pixel, against 23.9 pJ in ``rmsc``) and drops
0.36% on its supply.

Known limits
~~~~~~~~~~~~

- The one-lane rate is an average over the steady phase: the input takes
  beats back to back at a frame start, and the output FIFO drains at one
  beat a cycle after back pressure.
- Hold at FF has 2.5 ps to spare in ``rmsc_l1``. Its scan hops took 98 hold
  buffers, against 20 in ``rmsc``, for a reason not yet studied.
- As in release 1.3: typical-only SRAM timing and power, no antenna rules
  or LVS deck, black boxes for the SRAMs in the GDS, DRC on a sample of
  windows, timing models for ``func`` only, and two mutant survivors whose
  visibility at the ports is undecided.

Release 1.3
-----------

Release 1.3 is a full-layer revision of both grades, ``rmsc`` (1.0 GHz) and
``rmsc_1200`` (1.2 GHz), on release 1.2's die, pins, macro places and supply
grid, so it drops into the chip's floorplan as release 1.2 did. It is the
commit tagged ``v1.3``, signed off for both levels in run ``release-1.3``
from clean checkouts.

Contents
~~~~~~~~

- The EVENTS register and the held interrupt of release 1.2, now in the RTL,
  the model and the bench cases (the held run is an extra bench of each
  level). The RTL was proved equal to release 1.2's shipped netlists before
  any other change (run ``equiv-1.2``).
- A clock gate for each of the 12 SRAM clock pins, open only in a cycle that
  reads or writes the macro; no SRAM clock edge at idle, in reset or in
  shift. The tree stage hangs each gate in its macro's branch, and the own
  clock check measures the 40 to 60 ps lead at the pins through the gates.
- A clock gate for each of the sequencer's input entries.
- Scan chains reordered by clock leaf in the tree stage, hold repaired only
  at the ends under each stage's margin, and the crossings held to 5.5 ps.
- Power by window (``make power-windows``), with sign-off's power figure on
  the streaming window from this release on.
- Signal pins placed from release 1.2's lists, and the release match checks
  against release 1.2's digests.
- The change levels ``rmsc_eco`` and ``rmsc_1200_eco`` and their patches
  have left the repository; the metal stage and the spares stay for a later
  fix in metal.

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table, where each figure names its run. Streaming power fell
from 65.95 to 47.82 mW in ``rmsc`` (27.5%) and from 78.55 to 58.75 mW in
``rmsc_1200`` (25.2%); hold buffers fell from 2,011 to 143 and from 1,334 to
225.

Known limits
~~~~~~~~~~~~

- The SRAM power is the kit models' clock-pin energy plus the
  specification's figure per macro, so on a real SRAM, whose energy follows
  its accesses, the saving is smaller.
- Hold at FF has 3.2 ps (``rmsc``) and 4.5 ps (``rmsc_1200``) to spare,
  against 7.6 and 8.5 ps in release 1.2, since ends that meet their margin
  are no longer padded.
- The first two edges after power-up can reach the SRAMs before the
  registered reset clears their enables, and a capture cycle after a scan
  shift can access them.
- As before: typical-only SRAM timing, no antenna rules or LVS deck, black
  boxes for the SRAMs in the GDS, DRC on a sample of windows, timing models
  for ``func`` only, and two mutant survivors whose visibility at the ports
  is undecided.

Release 1.2
-----------

Release 1.2 ships the held interrupt, made in metal alone, in both grades:
the designs ``rmsc_eco`` (1.0 GHz) and ``rmsc_1200_eco`` (1.2 GHz). Their
bases, ``rmsc`` and ``rmsc_1200``, are new layouts of release 1.1's netlists
with spare cells and decap, on release 1.1's outline, pins, macro places and
supply grid. It is the commit tagged ``v1.2``, signed off for all four
levels in run ``release-1.2`` from clean checkouts of that commit.

Contents
~~~~~~~~

- The EVENTS register at 0x02C with ``held_irq_en`` and ``held_event``, and
  ``irq`` as the OR of the enabled errors and the enabled event (interface
  document, section EVENTS). CTRL and STATUS are unchanged, so software of
  release 1.1 sees the registers and ``irq`` as before.
- The change as patches in ``eco/`` (RTL, model, and the thirteenth bench
  run ``held``), which make applies to a copy of the frozen sources, and as
  a metal stage that connects spare cells on each grade's rebuilt base, with
  a sign-off configuration per change (``signoff/rmsc_eco.toml``,
  ``signoff/rmsc_1200_eco.toml``) that freezes the base layers, pins,
  outline and the M8 and M9 wires, and the supply check of the project.
- Bases with about 700 spare cells and 4,000 decap cells each, hold
  repaired by path class, ``aclk`` balanced to ``clk`` at FF, and global
  routes with no edge over capacity.
- Views of the two changes under ``build/rmsc_eco`` and
  ``build/rmsc_1200_eco``, now with the GDS among them. The views carry the
  cell name of their grade, ``rmsc`` and ``rmsc_1200``, so one chip library
  can hold both. In release 1.1 both grades' views were called ``rmsc``.

Targets and results
~~~~~~~~~~~~~~~~~~~

See the README's table, where each figure names its run. The changes have
the timing, power and drop of their bases, to the tenth of a picosecond and
milliwatt: the new paths have at least 96 ps of setup at SS and 15 ps of
hold at FF.

Known limits
~~~~~~~~~~~~

- The bench takes twelve runs, so the held run is an extra bench of the
  change's sign-off, which counts it for coverage and mutants but not at
  the release bars; ``make held-case`` runs it on the patched RTL and the
  final netlists.
- ``rmsc``'s base has 351 more hold buffers than release 1.1 and 24 ps less
  setup slack (+42.0 ps); the crossings' gap between the flow and sign-off
  came out at up to 5.4 ps on the new bases, above their 3.5 ps margin,
  with +15.1 ps of sign-off hold.
- Everything listed for release 1.1 below still holds.

Release 1.1
-----------

Release 1.1 adds the 1.2 GHz speed grade ``rmsc_1200`` beside ``rmsc``,
which stays as released in 1.0. It is the commit tagged ``v1.1``, signed
off for both levels in run ``release-1.1`` (the sign-off command with the
release bars and every own check, from a clean checkout of that commit).

Contents
~~~~~~~~

- The level ``rmsc_1200``: the same RTL and testbench, constraints with
  ``clk`` at 833.334 ps and ``aclk`` at exactly twice that, and ``rmsc``'s
  port budgets in absolute time. ``make ... LEVEL=rmsc_1200`` builds and
  signs it off, and every target without ``LEVEL`` builds ``rmsc``.
- Its layout flow settings: the outline from its own netlist by the 56%
  rule, M5 straps at 1.08 um over the line-buffer macros and M8 straps at
  10.8 um, the aclk tree balanced with an allowance for the routed clk
  tree, and hold repaired to 8 ps in the ECO stage.
- Its hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
  both modes) under ``build/rmsc_1200``, held by the same view checks, its
  register file report and a section of the integration notes.
- A sequential equivalence run for the two surviving mutants
  (``make mutant-proof``), which has given no answer so far.

Targets and results of rmsc_1200
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from run ``signoff-1200-3``.

========================================  ==================================  ===================================
Target                                    Limit                               Result
========================================  ==================================  ===================================
core clock at SS, 5% OCV                  1.2 GHz                             +36.5 ps setup slack
hold at FF                                slack >= 0                          +9.6 ps in ``func`` and ``shift``
paths between the clocks at SS            one ``clk`` period                  +171.6 ps and +178.6 ps
scan shift at 100 MHz                     slack >= 0                          +4,809.2 ps
throughput                                2.4 Gpixel/s                        2,000 px per 1,000 cycles
die                                       1.59 to 1.61:1, 23,175 um2          184.032 x 115.02 um, 21,167 um2
starting utilization                      56%                                 55.98% (58.74% final)
cells                                     at most 50,000                      25,257 synthesized
SLVT share                                at most 28%                         16.1%
static IR drop                            at most 3% per rail                 1.14%
macro clock lead at SS                    40 to 60 ps                         40.6 to 52.1 ps
power on the workload run (TT)            none                                62.0 mW
register file read slack at SS            report                              +97.8 ps, 1,014.9 um2
coverage, lines and branches              90%                                 100% and 99.7%
mutants caught, all and control           85% and 70%                         29 of 30, 19 of 20
========================================  ==================================  ===================================

Changes for rmsc
~~~~~~~~~~~~~~~~

None in its function or layout. The flow reads per-level settings whose
defaults are ``rmsc``'s, and ``rmsc``'s final DEF and netlist rebuild byte
for byte as released; run ``release-1.1`` repeats its sign-off with the
record check.

Known limits of rmsc_1200
~~~~~~~~~~~~~~~~~~~~~~~~~

- Those of release 1.0 below, except the aclk lead, which is 1.2 ps here.
- The ECO stage's 8 ps hold margin added about 1,100 hold buffers where
  one input-port path needed repair.
- The abstract's macro is named ``rmsc`` in both grades.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``rmsc`` to the ISP integration. It is
the commit tagged ``v1.0``, signed off in run ``release-1.0`` (the sign-off
command and every own check from a clean checkout of that commit, and the
release bars with the record check).

Contents
~~~~~~~~

- The remosaic engine ``rmsc``: line buffers on four 128x64 SRAMs, the
  window register file, the classifier, two kernel stores of two 256x128
  SRAMs each, two tap lanes of 25 multiplies, the output FIFO and the
  AXI4-Lite register block. Two output pixels per cycle at 1.0 GHz.
- RTL frozen at ``2f3d1d4``, the testbench, the reference model and the
  bench cases, and the constraints of the ``func`` and ``shift`` modes.
- The layout flow from synthesis to GDS with its hand-off views: GDS, LEF,
  Liberty at SS and FF, the final netlist, SPEF and the SDC of each mode
  (integration notes, Views).
- The register file report and the integration notes.

Targets and results
~~~~~~~~~~~~~~~~~~~

All figures are from run ``signoff-4``, which run ``release-1.0`` repeats
from a clean checkout of the release commit.

========================================  ==================================  ===================================
Target                                    Limit                               Result
========================================  ==================================  ===================================
core clock at SS, 5% OCV                  1.0 GHz                             +66.3 ps setup slack
hold at FF                                slack >= 0                          +6.9 ps in ``func`` and ``shift``
scan shift at 100 MHz                     slack >= 0                          +4,840.5 ps
throughput                                2.0 Gpixel/s                        2,000 px per 1,000 cycles
die                                       1.59 to 1.61:1, 21,150 um2          183.60 x 114.75 um, 21,068 um2
starting utilization                      56%                                 56.11% (58.73% final)
cells                                     at most 50,000                      25,039 synthesized
SLVT share                                at most 28%                         3.4%
static IR drop                            at most 3% per rail                 2.47%
macro clock lead at SS                    40 to 60 ps                         44.1 to 53.2 ps
power on the workload run (TT)            none                                51.7 mW
register file read slack at SS            report                              +215.9 ps, 1,019.0 um2
coverage, lines and branches              90%                                 100% and 99.7%
mutants caught, all and control           85% and 70%                         29 of 30, 19 of 20
========================================  ==================================  ===================================

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Configuration commit bit: geometry and thresholds reach the core as one
  set at a CTRL write with ``commit`` (design review R13).
- The die is 1.6:1 on the locked outline, 183.60 x 114.75 um, and kernel
  pair 1 stands on the east edge (run ``place-4``).
- Each macro's clock branch ends in a trim buffer that the ECO stage sizes
  on extracted wires, and the aclk balance buffer is sized there too (run
  ``cts-2``).
- The tree stage repairs hold to an 8 ps margin instead of 20 ps; the final
  layout has 1,660 hold buffers where ``signoff-3`` had 2,335 (runs
  ``cts-2`` and ``signoff-4``).
- The hand-off views are written per corner and per mode, and own checks
  hold them to the layout.

Known limits
~~~~~~~~~~~~

- The SRAM macros have typical-only timing and no layout. Every path
  through them is an estimate, their power is the specification's figure,
  and the chip's GDS merge must supply their layouts.
- ASAP7 has no antenna rules and no LVS deck, and the DRC deck ran on 46 of
  the die's 228 windows.
- The timing models cover the ``func`` mode only.
- The aclk tree leads the clk tree by 5.0 ps at SS; 274 hold buffers sit on
  the paths between the two clocks.
- Two mutants survive. Neither changed a port in a lockstep run of the
  twelve bench runs, and the bench may not reach inside the design (see
  release 1.1 for the equivalence run).
- ``out_data`` and ``s_axi_rdata`` are unknown after reset until their
  first beat.
