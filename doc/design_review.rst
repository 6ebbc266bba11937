Rysy-RMSC design review
=======================

The plan was reviewed by reading, against the requirements, before any design
work. The reviewers worked concrete cases through it in three directions:
ordinary streaming, limits with errors and mode changes, and the budgets. Each
finding was fixed in the plan, and each has a test or a run that covers it.
A second reading of the plan after sign-off gave R12 to R16, on mode changes
and resets between frames. Four of them the design already handled, and the
tests now show it. R13 needed a change of the register block. The plan of the
1.2 GHz speed grade ``rmsc_1200`` gave S1 to S3, the plan of release 1.2
(spare cells, decap and a change in metal alone) gave E1 to E3, and the
plan of release 1.3 (the held event in the RTL, gated macro clocks and the
hold repair) gave P1 to P4, the plan of release 1.4 (the one-lane
derivative ``rmsc_l1``) gave D1 to D5, the plan of release 1.5 (the
memories timed at the corners on derived views) gave M1 to M4, and the plan
of release 1.6 (the derivative ``rmsc_k256``, each lane's kernel store in
one 256x256 memory) gave K1 and K2, and the plan of release 1.7 (the
flow's wire estimates against extraction) gave W1 to W5, and the plan of
release 1.8 (streaming power) gave H1 to H5. The last column says where
each test or run stands.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 24 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - ``out_ready`` high with two pairs in the FIFO. With a registered
       ready the next output is chosen without knowing whether the first was
       taken, so a beat is sent twice or the rate halves. ``bready`` and
       ``rready`` held high give each response twice.
     - high
     - The ready of a sending channel drives the output register's load
       enable and the FIFO read pointer directly. Receiving channels keep a
       registered ready with a skid buffer.
     - Bench runs ``workload`` (``out_ready`` held high, figure
       ``bench_px_per_kcycle``), ``stalls`` (random back pressure on both
       streams and on B and R) and ``axi`` (``bready`` and ``rready`` held
       high and toggled, responses counted).
     - passing in the bench since the first run of the full RTL
   * - R2
     - W = 16, H = 8. 64 writes release 63 pairs, so the last ``out_eol`` of
       the frame never leaves and the core never goes idle.
     - high
     - After the frame's last write ``u_seq`` issues one release with no
       write. A frame takes ``H+3`` row times and three cycles
       (specification, section Frame phases).
     - Bench run ``single``: one frame followed by silence, every beat and
       the final ``out_eol`` checked, then ``STATUS.idle`` polled.
     - passing in the bench
   * - R3
     - A toggle receiver reset to 0 while its sender holds 1 makes a false
       error after ``aresetn`` alone. A two-cycle ``clk`` pulse cut short by
       ``rst_n`` falls between ``aclk`` edges and AXI hangs. A one-cycle
       ``aclk`` pulse is seen twice by ``clk``.
     - high
     - ``u_regs`` gets a registered core-in-reset level held two ``clk``
       cycles past release, and ends any pending kernel access with SLVERR.
       Toggle receivers reset to the sender's current value. ``aclk`` events
       are taken once in the core, qualified by a phase flag.
     - Bench run ``resets``: each reset alone during a kernel write and a
       kernel read, and after a sticky error, with an access in the first
       cycle after release.
     - passing in the bench
   * - R4
     - Thresholds written during frame N with frame N+1's SOF waiting. The
       shadow copy loads while the last pairs of frame N are still in the
       classifier, so they are binned against the new values.
     - medium
     - An accepted SOF loads a pending copy, and the working copy loads from
       it at the frame's first release.
     - Bench run ``shadow``: frames back to back with threshold and geometry
       writes during each frame, against the model.
     - passing in the bench
   * - R5
     - A 1,536-wide frame as two 768-wide stripes. Output column 767 needs
       frame columns 768 and 769, but the plan read 764 and 765.
     - medium
     - Left and right frame-edge flags in the geometry. An interior side
       carries four overlap columns, read as context and not output.
     - Bench run ``stripes``: a frame in stripes against the same frame
       whole. The vector generator also asserts the equality in the model.
     - passing in the bench
   * - R6
     - A full kernel load is about 7,200 ``clk`` cycles, but with stripes
       back to back the core is idle for one or two cycles, so the load is
       cut off and the next frame mixes old and new classes.
     - medium
     - A ``hold`` control bit and ``idle`` and ``held`` status bits. Kernel
       accesses are carried out only while ``held`` is set.
     - Bench run ``kernel``: a full load under ``hold`` with the stream
       offered throughout, and kernel accesses without it answering SLVERR.
     - passing in the bench
   * - R7
     - A threshold register behind a clock gate keeps its value through ten
       cycles of ``aresetn`` with no writes, because the gated clock never
       pulses.
     - medium
     - The clock-gate wrapper ORs its enable with its domain's reset.
     - Bench run ``resets``: registers written, each domain reset alone with
       no traffic, reset values read back, and no stale beat after
       ``rst_n``.
     - passing in the bench
   * - R8
     - About 750 live macro inputs need 50 ps of hold at every corner, plus
       hold on the shift paths, against 3,000 planned buffers.
     - medium
     - Budget 6,000 cells for the clock tree, hold and repair. Clock the
       macros from a branch about 50 ps early, and balance ``aclk`` to
       ``clk``.
     - Clock tree run: macro and flop arrivals at SS and FF, the ``aclk`` to
       ``clk`` insertion difference and the hold buffer count. Each macro's
       branch ends in a trim buffer that the ECO stage sizes on extracted
       wires. In ``signoff-4`` the macros lead the flops by 44.1 to 53.2 ps
       at SS (27.5 to 33.8 ps at FF), ``aclk`` is 5.0 ps ahead of ``clk``,
       and 1,660 hold buffers are within the 2,527 cells added after
       placement. On the old die the same flow gave 45.4 to 52.9 ps.
     - recorded in runs ``cts-1``, ``cts-2``, ``signoff-3`` and
       ``signoff-4``; ``make clock-check`` holds the leads to 40 to 60 ps at SS
   * - R9
     - An 84.0 um kernel macro plus a 33.6 um line buffer needs a core about
       120 um tall, which a small netlist does not give.
     - medium
     - The floorplan script chooses by core height: the band above the
       kernel macros, or two stacked pairs west of kernel pair 0.
     - First floorplan run records the core size and the arrangement; the
       floorplan check in CI holds it.
     - recorded in runs ``place-1`` and ``place-4``: column arrangement at core heights of 111.24 and 110.43 um
   * - R10
     - ``rst_n`` falls with ``in_valid`` and ``in_ready`` high. With
       registered ports the beat at the sampling edge is taken, so "low
       while asserted" cannot hold as written.
     - low
     - The interface document states the edges: a transfer at the edge that
       first samples the reset is discarded, and the ports are quiet from
       that edge until release.
     - Bench run ``resets`` with the bench's reset-edge checks on every
       port, active in every run.
     - passing in the bench
   * - R11
     - M5 and M7 run vertically, so the data that crosses a kernel macro
       must use M6. The credit loop was estimated at 13 to 15 cycles
       against 16 FIFO entries.
     - low
     - The floorplan routes the far macro's data over the near one on M6.
       The specification derives the credit loop and sizes the FIFO from it.
     - Bench run ``fifo``: back pressure that fills the FIFO exactly, with
       an RTL assertion that no pair is released without a free entry.
     - passing in the bench; the M6 crossing is seen in run ``route-3``
   * - R12
     - ``hold`` set while a frame is filling its line buffers, or while the
       input pauses in mid-frame. The pipeline and the FIFO drain, so an
       ``idle`` that only looks at them reads 1, and a kernel write is taken
       while the rest of the frame still has to use the old kernels.
     - high
     - ``idle`` also requires that no frame is in progress, from the cycle
       its SOF beat is taken until its last output beat has left. The RTL
       already defined it so. The interface document now states it.
     - Bench run ``single``: ``hold`` set in the fill rows and again in a
       steady-phase pause of 150 cycles with the output drained. ``idle`` and
       ``held`` read 0, a kernel write and read answer SLVERR, and the rest of
       the frame comes out with the old kernels.
     - passing in the bench; the design was not changed
   * - R13
     - Stripes back to back, with the next stripe's width and right-edge
       flag written in two AXI writes. An SOF taken between them gives the
       stripe the new width with the old flag, so its last columns are cut
       without the edge rule. Thresholds can be split in the same way.
     - high
     - A commit bit (``CTRL.commit``). Register writes go to a written set,
       a commit copies the whole set into the committed set in one ``aclk``
       edge, and the core samples only the committed set.
     - Bench runs ``stripes`` (a 768-wide and a 512-wide stripe with the
       next stripe's SOF taken between the writes of its update), ``shadow``
       (writes without a commit change nothing, and five commits whose B
       edge falls 2 and 1 ``clk`` edges before the edge that takes the next
       SOF, at it, and 1 and 2 after it, each frame compared with the set
       that the edge rule gives it), ``kernel`` (commit and clear ``hold`` in
       one write) and ``axi`` (a CTRL write without byte 0 commits nothing).
     - fixed in ``u_regs``; passing in the bench, and the old register block
       fails ``stripes`` and ``shadow``. The timed commits fail on copies of
       ``u_seq`` that sample the committed set one cycle early or one cycle
       late
   * - R14
     - One stream error toggles the error level to 1, software clears the
       sticky bit, and ``rst_n`` alone returns the sender to 0. A receiver
       that keeps 1 sees a change and raises a false error and ``irq``.
     - medium
     - The toggle receivers follow the sender and raise no event while a
       return can reach them: the error toggle mask rises at the edge at
       which the senders return to 0, the second edge of the reset, and falls
       two cycles after their release. The specification states the rule for
       the sender's reset.
     - Bench run ``resets``: with ``irq_en`` set, one SOF error, cleared,
       then ``rst_n`` alone, and the same for one EOL error. The error bits
       read 0 and ``irq`` stays low.
     - passing in the bench. The errors case also takes an error on the
       beat before a core reset of one and of three cycles at both
       ``aclk`` alignments, which ``make crossing-cases`` shows failing on
       the RTL without the held first edge
   * - R15
     - ``hold`` set during frame A with frame B queued. A registered
       ``in_ready`` still high after A's last beat lets B's SOF into the
       input buffer, where it takes the old settings although software
       loads new kernels and settings while held.
     - medium
     - ``in_ready`` falls in the cycle after a frame's last beat and stays
       low through the flush, and then while ``hold`` is set, so B's SOF is
       taken only after ``hold`` is cleared. The RTL already did this. The
       interface document now promises it, and software commits B's
       settings with the write that clears ``hold``.
     - Bench run ``kernel``: frame B queued behind A, ``hold`` set halfway
       through A. The input count shows that no beat of B is taken while
       held. New kernels and thresholds are loaded, committed with the write
       that clears ``hold``, and B comes out with both. In every run the
       testbench checks ``in_ready`` in each cycle: low in the cycle after a
       frame's last beat, through the W cycles of its flush rows, and then
       for as long as a ``hold`` set by then stays set.
     - passing in the bench; the design was not changed. The ``in_ready``
       check fails on copies of ``u_seq`` whose ``in_ready`` falls a cycle
       late, rises in the flush, or rises for one cycle after a held frame
   * - R16
     - A 768-wide stripe followed by a 512-wide one. A sequencer that counts
       the new stripe's first rows against a copy loaded at its first release
       expects the old row length, drops the stripe, and never loads the new
       width.
     - medium
     - The stream checks count against a sample of the committed set taken
       from the SOF beat. The sequencer's copy loads one cycle after it takes
       the SOF beat, and the one compare before that (column pair 1) cannot
       match any width, which an RTL assertion checks. Only the thresholds
       wait for the first release. The RTL already did this.
     - Bench runs ``stripes`` (768 then 512 wide), ``geometry`` (768 then
       16 wide) and ``resets`` (first frames after ``rst_n`` and after
       ``aresetn`` with widths other than the reset value). The assertion
       ``a_first_compare`` runs in every bench run.
     - passing in the bench; the design was not changed. The assertion fails
       in the ``geometry`` and ``axi`` runs on a copy of ``u_seq`` whose row
       count is 4 pairs short, so that the compare at column pair 1 matches
       at W = 16
   * - S1
     - ``clk`` and ``aclk`` periods of the grade that are not exactly 2:1,
       such as 0.833334 and 1.666667 ns. Every second ``clk`` edge then misses
       the ``aclk`` edge by a rounding step, and the timer times one
       direction of the paths between the clocks against about 0.01 ps.
     - high
     - The grade's constraints write ``aclk``'s period as twice ``clk``'s
       (833.334 and 1,666.668 ps), so the paths between the clocks are timed
       over one ``clk`` period, as in ``rmsc``.
     - Run ``signoff-1200-3``: the grade's sign-off in ``func`` and
       ``shift``, and ``make timing-classes LEVEL=rmsc_1200`` on its
       parasitics. The 61 ``clk`` to ``aclk`` endpoints have +171.6 ps of
       setup at SS and +25.1 ps of hold at FF, the 540 ``aclk`` to ``clk``
       endpoints +178.6 and +20.3 ps, all over 833.334 ps.
     - passing
   * - S2
     - The released grid at 1.2 GHz, where all switching power and the
       macros' figures (2.4 and 1.44 mW) rise about 1.2 times. The drop
       comes near the 3% limit and leaves the chip's grid almost nothing.
     - medium
     - The grade's grid adds M5 straps at 1.08 um over the line-buffer
       macros and halves the M8 pitch, where the drop peaked (specification,
       section Speed grade ``rmsc_1200``).
     - Runs ``signoff-1200-1`` (released grid: 2.95%, worst at the centre of
       line buffer 0), ``pdn-1200`` (grid trials) and ``signoff-1200-3``:
       1.14% on ``VDD`` (8.0 mV, worst at the centre of line buffer 1) and
       1.13% on ``VSS`` at 62.0 mW, so the chip's grid has 1.86% of the 3%.
     - passing
   * - S3
     - An RTL change made for the grade moves the released ``rmsc``.
     - high
     - The grade needed no RTL change. Any later one goes behind a parameter
       or define that the grade's design file sets, with a default that
       rebuilds release 1.0's netlist.
     - Run ``release-1.1``: ``rmsc``'s sign-off from a clean checkout with
       the record check (17 of 17), and the equivalence check of ``rmsc``'s
       synthesized netlist against the one built from the release 1.0
       commit.
     - passing; the two netlists are also identical byte for byte
   * - E1
     - An enable bit for the held interrupt in a free bit of CTRL or STATUS.
       The ``axi`` run writes 0xFFFF_FFFE to CTRL and expects 0x0000_0002
       back under a full mask, and writes 0xFFFF_FFFF to STATUS to clear
       the errors, so the run fails and software of release 1.1 would turn
       the interrupt on without asking for it.
     - high
     - The event and its enable live in a new register, EVENTS, at 0x02C,
       which no released run addresses (interface document, section
       EVENTS).
     - The twelve released runs on the patched RTL and on the change's final
       netlists (sign-off bench and gate simulation), and the ``held`` run's
       writes of ones to CTRL and STATUS with the enable clear
       (``make held-case``).
     - passing in runs ``eco-2`` and ``eco-1200-2``: the twelve runs on
       the patched RTL and on both changes' final netlists, and the held run
       on both, from three drawn starts and from all ones. The held run fails
       on the released RTL at its first EVENTS read
   * - E2
     - An event bit in STATUS. Firmware of release 1.1 sets ``hold`` and
       polls STATUS for exactly 0x0000_0003; with the event set on every
       rise of ``held`` in bit 10 it reads 0x0000_0403 and the poll never ends. The
       released runs mask every STATUS read, so none would see it.
     - high
     - The event lives in EVENTS, which released software never reads.
       The interface document states that the event is recorded whether
       the enable is set or not.
     - The ``held`` run polls STATUS under the full mask through a hold and
       its release with the enable clear, and reads EVENTS after.
     - passing in the held run of runs ``eco-2`` and ``eco-1200-2``, on the
       patched RTL and on both final netlists
   * - E3
     - A ``[frozen]`` table that lists the supply layers. Signals route on
       M2 to M7 and the grid has rails on M1 and M2 and straps on M5 to M9,
       so a table with M1, M2 or M5 to M7 fails on the first rerouted net,
       and one without them leaves the claim of an unchanged grid
       unchecked.
     - medium
     - The change's ``[frozen]`` table lists V7, M8, V8 and M9 only, which
       carry no signal. ``make supply-check`` compares every supply net's
       shapes (the DEF's special nets) of the change with its base.
     - The change's sign-off with the frozen check, and the supply check on
       both changes. The supply check fails on a copy of the base with one
       M5 strap of ``VDD`` moved by one track, and on one with a V7 via
       removed.
     - passing in runs ``eco-2`` and ``eco-1200-2``: the frozen check 7 of 7
       and the supply check 37 of 37 on both changes. The supply check failed
       on the changed copies (2 shapes differ for the moved strap, 1 for the
       removed via)
   * - P1
     - A macro clock gate beside its macro. The design's ``ICGx1`` gives
       about 203 ps of transition on a 25 fF macro clock pin at TT, far over
       the clock slew limit, and about 167 ps from clock to gated clock at
       SS, so it would need its clock about 220 ps ahead of the flops. The
       tree stage also hung all pins of a macro on one branch, which would
       join a line buffer's read and write clocks again.
     - high
     - One gate per clock pin, between the macro's branch buffer and a trim
       buffer that drives the pin. The tree stage takes the gates off the
       tree, places each at its pin, counts its delay in the branch and
       takes the flops' mean again before each branch (specification,
       section Clock trees).
     - Run ``gates-1.3``: trial layouts of both grades before the RTL change
       was merged, with each pin's lead at SS and FF and its slew. The own
       clock check follows every pin through its gate and fails a pin
       without one.
     - passing: trial leads 46.6 to 51.7 ps at SS; runs ``signoff-7`` and
       ``signoff-1200-6`` 41.4 to 52.7 and 47.6 to 53.5 ps, every gate's
       enable with at least 131 ps of setup at SS and 140 ps of hold at FF
   * - P2
     - Reset and test terms on the macro gates. The register gates' wrapper
       opens with the domain reset and has ``scan_en`` on its test input,
       so the macros would be clocked through every reset and at 100 MHz in
       shift. A gate that replaced a macro's own enable would fail the
       locked bench on the line buffers' read check and lose the kernels
       through a core reset.
     - high
     - The macros' enable pins stay as they were. The macro gates have their
       own wrapper, ``rmsc_macro_clkgate``, with no reset term, the enable
       qualified with ``scan_en`` low and the test input tied low.
     - The ``resets`` and ``kernel`` runs with the gates in. ``make
       macro-edges`` counts the edges at the 12 macro clock pins in each
       reset, in shift and at idle on the RTL and the final netlist, and
       must fail with a gate left open and with one without its
       ``scan_en`` term.
     - passing in runs ``signoff-7`` and ``signoff-1200-6``: no edge in any
       of these phases, one edge for each enabled cycle in a frame, kernels
       kept through a core reset; 436 and 10 failures with the two faulty
       gates. The first two edges after power-up are not checked
   * - P3
     - A scan reorder after the tree stage's hold repair. The stage repairs
       hold to its margin right after the tree is built, so a later reorder
       finds the old hops already buffered, and nothing removes those
       buffers. CI checks the chains on the placed netlist, which a later
       reorder would leave stale.
     - medium
     - The chains stay stitched at placement, where CI checks them. The tree
       stage reorders each chain between clock tree synthesis and its hold
       repair, by clock leaf and placement, and the final scan shift reads
       the tree stage's chain report. Every hold repair now treats only the
       ends under its margin.
     - Hold buffers by class after the tree stage and after the ECO stage,
       against release 1.2's (``make timing-classes`` with
       ``TIMING_STAGE=cts`` and without), and the scan shift through all 16
       chains of the final netlist.
     - passing: scan-hop buffers after the tree stage 7 and 27 (release 1.2:
       929 and 416), after the ECO stage 20 and 34 (1,300 and 740); scan
       shift through 16 chains of 5,309 flops in both grades (runs
       ``hold-1.3``, ``signoff-7``, ``signoff-1200-6``)
   * - P4
     - Hold buffers judged by their total. The grade had 1,334 in release
       1.2, 740 of them on scan hops and 594 in other classes, so halving
       the total from scan hops alone is out of reach, and the new crossing
       margin adds buffers; a total would not say which class missed.
     - medium
     - Targets by class: scan hops at most a quarter of release 1.2's, no
       other class above release 1.2's, and the crossings with their new
       5.5 ps margin on a line of their own.
     - ``make timing-classes`` in both grades, by class, in the run records.
     - passing: ``rmsc`` 143 hold buffers (scan hops 20, crossings 10, macro
       inputs 0, other 113; release 1.2: 1,300, 363, 172, 176),
       ``rmsc_1200`` 225 (34, 83, 0, 108; release 1.2: 740, 134, 209, 251)
   * - D1
     - The lane count reaches only the sign-off command. Sign-off applies
       the design file's defines, but synthesis, the equivalence check, the
       four-state check, the held run and the macro clock edge bench read
       the file list alone, so with ``LEVEL=rmsc_l1`` they would run two
       lanes and pass; with the define the edge bench would stop on ten
       macro clock pins against twelve.
     - high
     - make reads the defines once from the level's design file and passes
       them to every run that reads the RTL. A level check counts the
       synthesized macros by master and finds no ``g_lane1`` with one lane.
       The edge bench takes its pins and lane phases from the lane count.
     - ``make level-check``, ``xcheck``, ``held-case``, ``macro-edges``,
       ``macro-edges-final`` and ``equiv`` with ``LEVEL=rmsc_l1``; the level
       check and the edge bench given the other lane count's netlist.
     - passing in run ``signoff-l1-1`` and CI: six macros and no
       ``g_lane1``; four-state check; held run on the RTL, the synthesized
       and the final netlists; edge bench with ten pins on the RTL and the
       final netlist, 364 and 7 failures with the two faulty gates; placed
       netlist proved equal to the one-lane RTL. The level check fails on
       ``rmsc``'s netlist judged as ``rmsc_l1`` (four ``fakeram_256x128``,
       5,731 ``g_lane1`` instances)
   * - D2
     - The grades guarded at the netlist only. The floorplan script placed
       two kernel pairs, so the derivative changes shared layout scripts,
       while the plan compared only the grades' synthesized netlists.
     - high
     - The grades are built from the release 1.4 sources, and their
       synthesized netlist, placed DEF, routed database and DEF and final
       database, DEF and netlist must equal release 1.3's (digests in
       ``signoff/release-1.3``, ``make release-digest-check``, part of
       ``make signoff`` for a grade). The derivative's floorplan is in its
       own settings, and the shared floorplan script takes one pair only
       where the settings say so.
     - ``make signoff RELEASE=1`` for both grades on clean clones of the
       release commit; CI compares the synthesized netlists and placed
       DEFs.
     - passing in run ``release-1.4``: seven of seven files equal to
       release 1.3's in each grade; CI's two digests of each grade
   * - D3
     - The limits could not tell one lane from two: the size check allows
       1.5 times the cell ceiling, and the macro-area and throughput goals
       had minimums only, so a two-lane netlist passed under the
       derivative's limits.
     - medium
     - The locked goals hold the macro area to the six macros and the
       throughput to 995 to 1,005 pixels per 1,000 cycles.
     - A whole sign-off of the derivative's configuration on the two-lane
       build (``design.json`` and ``rmsc``'s release 1.3 layout).
     - passing: run ``l1-two-lane`` fails the throughput goal (2,000) and
       the macro-area goal (6,741.5 um2), and the die goal (21,068 um2)
   * - D4
     - A turned kernel macro cannot reach the grid: its supply pins are
       horizontal M4 bars, which only the vertical M5 straps cross.
     - medium
     - Macros stand in R0, MX, MY or R180 only; the second trial stands the
       pair at the east edge with its pins facing west.
     - The floorplan check on a placed DEF with one kernel macro turned;
       ``make macro-vias-check``, which counts the M4 to M5 vias of each
       macro by net on the final DEF and must fail on a copy without them;
       sign-off's ``macros``, ``grid`` and ``ir`` on the layout.
     - passing: the floorplan check fails on ``u_ks0/u_sram_a.u_mem``
       turned to E; 654 and 763 vias on the kernel macros' ``VDD``, 132 on
       each line buffer's, and 12 faults on the copy without vias;
       ``macros``, ``grid`` and ``ir`` pass on the placed trial (the first
       two) and in run ``signoff-l1-1`` (drop 0.36% on ``VDD``)
   * - D5
     - Three levels in CI would overrun its 20 to 30 minutes, run one
       after the other.
     - low
     - CI runs the three levels side by side, each in a make of its own,
       with the grades' synthesized netlists and placed DEFs compared with
       release 1.3's digests.
     - ``.ci/run`` on a clean clone with an empty home, timed.
     - passing: 34 steps passed, 0 failed, in 14 minutes on a clean
       clone of ``fadf5ca``
   * - M1
     - CI and the grades' digest check compare with run ``release-1.3``, so
       the first landing that changes a grade's netlist or placed DEF, and
       every re-closure's ``make signoff``, would fail; a reference taken
       from run ``release-1.5`` would compare that run with itself.
     - high
     - The digests are committed in ``signoff/digests``, one file a level,
       each naming the run that made it (``make digests``,
       ``make digest-check`` in ``make signoff`` and CI for every level). The
       landing that changes a layout renews them with a run record.
     - CI on the landing; run ``release-1.5`` against the committed digests.
     - passing: digests moved before any layout change (release 1.3's for
       the grades, 1.4's for ``rmsc_l1``), renewed from runs ``signoff-9``,
       ``signoff-1200-8`` and ``signoff-l1-3`` (``runs/signoff-1.5.rst``);
       run ``release-1.5``: seven of seven files
       equal in every level; CI on a clean clone of
       ``044c9d3``: 36 steps passed, 0 failed, in 12.5 minutes, the digests
       of every level among them
   * - M2
     - The hand-off carried no derived memory view, so a chip timing the
       block flat (shift mode, netlist and SPEF) would use the typical view
       with 10%: 196 ps of clock to output on hold at FF where sign-off used
       136 ps, 240 ps at SS where it used 373 ps.
     - high
     - ``make views`` writes both derived views of each memory into the
       views folder, the hand-off SDC reads at one corner with either view,
       and the integration notes say how to load them.
     - ``make view-memory-check``: the worst kernel read into ``coef_q`` on
       the hand-off set at SS and FF against sign-off's slack, within 5 ps,
       and the same with the kit's typical view, which must fail.
     - passing in runs ``signoff-9``, ``signoff-1200-8`` and
       ``signoff-l1-3``: the hand-off set agrees with sign-off
       within +2.3 ps at SS and -1.1 ps at FF in every level (arcs 373.4 to
       373.5 ps and 135.9 ps as timed); with the kit's typical view it is
       off by +134.8 to +137.9 ps at SS and +59.5 to +60.4 ps at FF and
       fails
   * - M3
     - The lead was to be derived without the macro clock gates, whose
       enable loses what the lead gains (75.8 ps of enable setup at SS in
       release 1.3's trial of ``rmsc_1200``).
     - medium
     - The clock check derives, for each macro clock pin, the lead at which
       the paths into the macro, out of it or its gate's enable would run
       out of slack, at SS for setup and at FF for hold, and the design's
       window must lie inside their intersection. No enable needed an
       earlier register.
     - The clock check at SS and FF on every level, with each gate's enable
       slack; seen to fail with a design window of 40 to 300 ps.
     - passing: the design's 40 to 60 ps lies inside the derived
       window at SS (``rmsc`` -389.9 to 254.9 ps, ``rmsc_1200`` -170.4 to
       166.8 ps, ``rmsc_l1`` -372.3 to 301.7 ps) and 15 to 50 ps inside it
       at FF; tightest enable at SS 205.8, 122.0 and 253.9 ps (line-buffer
       read gates), every gate's figure in ``runs/signoff-1.5.rst``; the
       check fails with a design window of 40 to 300 ps
   * - M4
     - The scaling was not bounded: the plan's 1.46 and 0.72 were not the
       extremes of its own rule, the SRAM flavour was left out, and the
       flops' setup grows faster than their delay.
     - medium
     - The ratios are measured over the SRAM flavour and R, L and SL, flop
       and buffer, rise and fall apart, largest at SS and smallest at FF;
       the slow view's setup takes the flops' setup ratio where larger;
       hold at FF stays typical, as an assumption; the 10% stays.
     - The specification's ratio table; run ``memory-gap`` showing a
       kernel read arc at its derived value; ``make memory-views-check``.
     - passing: 1.557 at SS and 0.693 at FF (SRAM flavour's flop, fall),
       setup 1.930 (SL flop); the arc is 373.5 ps at SS and 166.1 ps late
       at FF in run ``memory-gap`` against 239.8 ps on the 10% model; five
       damaged copies refused
   * - K1
     - The plan's list of scripts that name a memory missed the
       constraints' derate (on ``fakeram_256x128`` only: the flow stops on
       the derivative, or the wide macro loses its 10%), the equivalence
       runs' memory views, the scan shift simulation's macro models, the
       GDS merge's black-box pattern, and the congestion map, bus-length
       and picture scripts.
     - high
     - Every script, rule and constraint takes the level's memories from
       its design file (make's ``LEVEL_MEMORIES``, the flow's
       ``FLOW_MEMORIES``); none names a master. The derivative's
       constraints put the derate on its masters and source the port
       budgets shared with ``rmsc`` and ``rmsc_l1``, which are inputs of
       every layout stage. Found by searching for the memory families and
       the default design file.
     - CI on ``rmsc_k256`` through equivalence, scan shift, floorplan check
       and early sign-off; ``make gds`` and ``make congestion-map`` with
       ``LEVEL=rmsc_k256``; ``make memory-paths`` showing the wide read arc
       at its derived value with the derate; the three released levels
       equal to their committed digests; each changed check seen to fail
       on the derivative.
     - passing: CI on a clean clone of ``16d81e2`` (run ``ci-1.6``) ran
       ``rmsc_k256`` through bench, mutants, four-state check, held run,
       edge bench, synthesis, level check, placement, digests, early
       sign-off, equivalence, floorplan check and scan shift, 49 steps of
       four levels passed; ``make gds`` and ``make congestion-map`` with
       ``LEVEL=rmsc_k256`` in run ``signoff-k256-2`` (read edges 61.7% and
       48.3% mean, none over capacity); ``make memory-paths`` times the
       wide read arc at 373.4 ps at SS (the slow view's 339.5 ps with the
       late 10%); the three released levels equal to their committed
       digests in run ``release-1.6``; each changed check failed on the
       derivative (specification, section Scripts that name a memory)
   * - K2
     - A macro mirrored top to bottom puts all its signal pins half a track
       off M4 at the floorplan's rounding (``rd_out[0]`` 83.940 um above the
       origin in MX or R180, against tracks at 0.012 + 0.048k um), on the
       densest pin edge of the design.
     - medium
     - The floorplan moves a macro up until its first signal pin's centre
       is on an M4 track (24 nm in MX and R180, nothing in R0 and MY); the
       floorplan check holds every macro signal pin's centre on an M4
       track.
     - The floorplan check on a trial in R180 and MX at the plain rounding,
       and on the chosen floorplan; the router's pin access on the kernel
       macros.
     - passing: the trial at the plain rounding fails the check with all
       1,046 kernel-macro signal pins off the tracks (run ``place-k256``);
       the chosen floorplan (R0 and MY) passes with 1,886 of 1,886 on them,
       as do the released levels (1,908, 1,908 and 1,374); the router's
       logs of run ``signoff-k256-2`` hold no pin-access warning or error
   * - W1
     - One set of per-layer figures cannot correct both estimates: the tree
       stage's clock wire and the route stage's per-layer figures err in
       their own ways, and a fitted clock wire is overwritten by the tree
       stage's and the timing classes script's own M5 line.
     - high
     - Each estimate studied on its own; the figures live in the flow
       library, and no script sets its own.
     - The study's table on each level's pairs, both estimates by tree
       level at SS and FF (run ``wires-1.7``).
     - open on the worst: the study found the M5 clock wire unused by the
       router's placement estimates and no set of per-layer figures that
       served both (the best left the global-route estimate 12 ps late);
       the estimates now foretell the extraction from its rules. The means
       come within 3 ps at every tree level and within 2 ps on the
       crossings at FF on all four levels (release 1.6's layouts), at SS
       five means miss by 0.3 to 1.8 ps, and single sinks and crossings lie
       up to 6.2 and 6.7 ps off (``make wire-study WIRE_BAR=1`` fails on
       them); on release 1.7's layouts the same (runs ``wires-1.7``,
       ``signoff-1.7``)
   * - W2
     - The tree stage's settings (the ``aclk`` allowance of 7 ps, the macro
       branches' 55 ps aim, the trim buffer's starting size, ``rmsc_l1``'s
       reorder tolerance) stand in for today's error, and the ECO stage
       resizes the balance buffers on the FF gap alone.
     - medium
     - The settings derived again from the study in the landing that
       changes the figures; the ECO stage's balance checks the gap at SS
       too.
     - The derivation in the run record; the clock check on every new
       layout.
     - passing: allowance 0.8 ps and aim 53.4 ps fitted to the grades'
       pairs (``make clock-settings``), trim start and reorder tolerance
       kept with their derivations (run ``wires-1.7``); the balance follows
       the macro branches; the ECO stage holds the SS gap within 12 ps. The
       clock check passes on every new layout: leads 45.9 to 52.4 ps at SS,
       ``aclk`` within 4.2 ps of ``clk`` at SS and 1.2 ps at FF (runs
       ``signoff-10``, ``signoff-1200-9``, ``signoff-l1-4``,
       ``signoff-k256-3``)
   * - W3
     - A comparison against the final layout spans the ECO stage's balance
       change, so an exact estimate would fail or a fit would take the
       resize into the figures.
     - medium
     - Each estimate paired with the flow's extraction of the route
       database before the ECO stage changes it.
     - The study names, for every pair, the database that both sides read.
     - passing: every pair reads one route database, named with its
       digest, against the ECO stage's first extraction of it; the final
       layout stands beside them, never paired (run ``wires-1.7``)
   * - W4
     - The hold bars rested on figures that the change lowers: the ECO
       margins left 0.1 to 0.2 ps over the flow-to-sign-off gap, so hold at
       FF was above that floor by chance.
     - high
     - The ECO stage's class margins from the measured gap plus a stated
       guard; hold buffers judged by total and crossings, a class rising
       over 10% traced.
     - ``make hold-correlation`` on each new layout; sign-off's hold at FF
       at least +1.0 ps at every level.
     - passing: margins 4.2 / 5.3 / 3.5 / 6.4 ps (gap on the grades' new
       layouts plus 1.0 ps); hold at FF +3.8, +4.6, +4.6 and +4.8 ps at
       sign-off, each worst path named; ``rmsc_l1``'s macro inputs' gap
       (2.95 ps) leaves them 0.55 ps of guard; the rising classes are
       traced in run ``signoff-1.7`` (``rmsc_l1``'s and ``rmsc_k256``'s
       crossings open)
   * - W5
     - A table outside the flow library is in no stage's inputs, so a refit
       reruns nothing and a record run renews the digests from the old
       layout.
     - high
     - The figures as Tcl data in the flow library, applied by its RC
       procedure after the technology is read.
     - A changed figure reruns the stages in a used build tree; the release
       run's clean builds equal the committed digests.
     - passing: a changed allowance in ``flow/lib/clock_settings.tcl`` ran
       the floorplan, place, clock, route, ECO and finish stages again in a
       used build tree, and an unchanged one nothing (run ``wires-1.7``);
       the router's hooks joined the stages' inputs; run ``release-1.7``
       rebuilt every level equal to its committed digests
   * - H1
     - The one-lane level takes the wrong kernel: ``rmsc_l1`` reads the
       right pixel of a pair and the left pixel of the next in the same
       phase on consecutive edges, so with Y at column 4k-2, X at 4k+1 and
       Y at 4k+2 a tag written with the coefficients still says Y when the
       read of 4k+2 is decided, and it takes X's coefficients.
     - high
     - A kept class's tag and valid bit are written on the edge that reads
       the macros, from the read address.
     - The Y, X, Y pattern on ``rmsc_l1`` and the grades, an assertion
       that every hit takes the class last read into the held
       coefficients, the one-lane vector set on RTL and netlists.
     - passing at ``rmsc_l1``, the one level with the hold: the six hold
       cases with their macro edges on the RTL (shadow assertion bound into
       the store), the synthesized and the final netlist, and as an extra
       bench in its sign-off configuration; a copy with the tag written
       with the data fails (two assertion errors); the locked one-lane set
       on RTL and netlists in sign-off (run ``kernel-hold-1``, ``make
       hold-bench``, ``hold-bench-final``)
   * - H2
     - A select after the coefficient registers sits on the lanes' front
       stage, whose AO22 and 200-cell select fan-out would take it below
       the setup floor and spend SLVT and power in repair.
     - high
     - The lanes' front stage stays untouched; any select stands before
       the coefficient register, on the path out of the memories.
     - Front-stage and memory-out slack at SS on the new placements of
       ``rmsc`` and ``rmsc_1200``, the SLVT share and the lanes' power
       against release 1.7.
     - failing at the grades, where the hold is therefore not made: with
       the select ahead of the register the placement still pulls the
       coefficient registers toward the macros, front stage +43.4 to -13.3
       ps (``rmsc``) and +2.8 to -1.4 ps (``rmsc_1200``), memory out
       +547.4 to +457.1 and +382.6 to +291.1 ps (run ``synth-1.8``); on the
       full layout of ``rmsc`` SLVT 4.6 to 6.5%, lanes' power -0.03 mW,
       setup buffers +0.66 mW (run ``hold-1.8``); passing at ``rmsc_l1``,
       front stage +59.2 to +79.2 ps and memory out +556.8 to +472.4 ps at
       placement (``make placed-paths``), setup buffers +0.04 mW
   * - H3
     - The added cells break the starting-utilization check on the frozen
       die: ``rmsc`` starts at 56.11% with 176 um2 of room, and the hold
       adds about 211 um2.
     - high
     - Synthesis recovers area on paths with spare setup until every
       level's start falls in its band; a structure that fits no band is
       not made.
     - ``make floorplan`` and ``make utilization-start`` on each level's
       new netlist before layout, with the added and recovered area.
     - failing at the two-lane levels, where the hold is not made: starts
       of 57.25, 57.08 and 57.12% (``rmsc``, ``rmsc_1200``, ``rmsc_k256``)
       after 226, 237 and 242 um2 added, and the best setting recovers
       7.1, 11.0 and 13.9 um2 (run ``synth-1.8``); passing at ``rmsc_l1``,
       56.87% after 121 um2 added, with no recovery; the derivatives' dies
       are now held by their settings, and CI runs the start check at
       every level
   * - H4
     - The aim rested on steps without a figure: at 21.2% hits the held
       kernels save at most 2.28 mW at ``rmsc`` before their own power,
       and clock gating and flow recovery had no estimate.
     - medium
     - The study gives each step's net gain at both grades and the sum
       against the aim before any RTL lands; the 0.3 mW rule applies at
       each grade.
     - The study's table by step and grade, and each change's window
       figures.
     - done, aim missed: the window hits 12.3% of its reads, not 21.2%;
       net gains 0.355 / 0.327 mW (hold), 0.130 / 0.155 (every gate),
       0.00 (ECO recovery), 0.485 / 0.482 mW in all against 1.909 / 2.332
       (run ``power-1.8``); the hold measured on ``rmsc``'s full layout
       loses 0.30 mW (run ``hold-1.8``); the aim stays listed
   * - H5
     - Buffer removal in the ECO stage would take out hold and
       electrical-repair buffers, which sit on the paths with the most
       setup to spare.
     - high
     - Downsizing and Vt swap of data cells only, every other class under
       ``set_dont_touch``, an electrical check after it, the margin from
       the setup correlation plus a guard.
     - The ECO stage's change report by class, hold buffers by class
       against release 1.7, sign-off's electrical check, hold at FF at
       least +1.0 ps.
     - done and left out: at the 30.1 ps margin (20 ps bar, 8.03 ps worst
       flow-to-sign-off gap, 2.0 ps guard) no cell changes on ``rmsc`` or
       ``rmsc_1200``; at 20 ps 1,216 data cells and none of another class
       change for 0.047 mW (``eco/power_changes.rpt``); the step gains
       under 0.3 mW, so ``eco_power_recovery`` is 0 and the layouts, hold
       buffers and electrical figures are release 1.7's (run
       ``release-1.8``)
