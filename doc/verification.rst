Rysy-RMSC verification
======================

The RTL of ``rmsc`` is checked against a bit-exact reference model written in
Python from the specification (*Rysy-RMSC specification*) and the interface
document (*Rysy-RMSC interface*). A generator runs the model on synthetic
frames and writes each test case as a stimulus script, beat files and the
expected output stream. The top-level testbench replays a case against the RTL
and compares every output beat.

Reference model
---------------

``model/rmsc_model.py`` is a transaction-level model of the whole block. It
needs Python 3.11 and nothing else. We keep it in plain integers, so the
arithmetic is exact and easy to compare with the RTL.

- The pixel function follows the sections Edge rule, Classifier and Tap lanes
  of the specification term by term (``mirror``, ``window``, ``terms``,
  ``gradients``, ``angle_bin``, ``strength_bin``, ``texture_bin``, ``phase``,
  ``classify``, ``lane_output``). Lane 0 serves even output columns and lane 1
  odd ones.
- The kernel store holds the two 128-bit macro words of every class and lane
  in the layout of the section Kernel store. A word that has never been
  written is marked undefined, and a frame that reads one stops the
  generator. Every run must therefore load the classes its frames use.
- The register block has the reset values, field masks, byte strobes, W1C
  bits, SLVERR for unmapped addresses and the KCLASS and KDATA pointer rules of
  the interface document, section Registers.
- GEOM, HEIGHT, THRESH0 and THRESH1 hold two sets. A write changes the
  written set, which reads return. A CTRL write with ``commit`` set and byte 0
  strobed copies the written set into the committed set, before any frame
  that the same write releases from hold is taken. ``aresetn`` returns both
  sets to the reset values.
- The stream side takes beats in order, samples the committed set at each SOF
  beat, checks SOF and EOL, and appends the released output beats of each
  frame to the expected stream. It numbers the beats as they are offered and
  records the beat that completes each frame.

The model has no clock. It does not time ``STATUS.idle``, ``held`` or
``core_reset``, and the generator only polls these bits, with two exceptions
in which ``idle`` and ``held`` are known to be 0 and a kernel access is
refused:

- The generator holds ``out_ready`` low with a beat waiting at the output and
  marks the model busy.
- A frame has taken its SOF and every beat queued so far, but not its last
  beat. The interface document keeps ``idle`` at 0 from the SOF until the last
  output beat, even where the pipeline has drained.

The generator also orders its commands so that the model's order of events is
the only possible one on the RTL (see Ordering rules).

Frames that end early
~~~~~~~~~~~~~~~~~~~~~

A frame that ends on a stream error produces the pairs that its accepted
writes released. We count the column-pair writes that belong to output rows.
The fill rows 0 to 2 write none. Input row 3 writes output row 0, the stall
phase writes all of output row 1, and input row ``j >= 4`` writes output row
``j - 2``. With ``p`` beats accepted in input row ``j``, the number of writes
is

- ``0`` for ``j < 3``,
- ``p`` for ``j = 3``,
- ``(j - 2) * W/2 + p`` for ``j >= 4``.

Each write releases the pair before it in raster order over all column pairs
of the stripe, overlap pairs included, and the first write releases nothing.
A frame that ends early therefore releases the first ``writes - 1`` pairs in
raster order, and only the output pairs among them reach the stream. A
complete frame adds the release without a write, so every pair comes out. The
model asserts that every pixel a released window reads was accepted, which
cross-checks the rule against the window sizes.

The errors case exercises the rule at these points (``W = 32``, ``H = 8``
unless noted):

====================================================  ============  =============
Error                                                 Output beats  Rows with EOL
====================================================  ============  =============
SOF at input row 6, pair 5                            68            4
early EOL at input row 5, pair 3                      50            3
missing EOL on the last beat of row 3                 14            0
EOL on pair 0 of input row 7 (W 24, left interior)    49            4
SOF at input row 1, pair 2                            0             0
SOF at input row 5, pair 0                            47            2
SOF at input row 3, pair 4                            3             0
missing EOL on the last beat of the frame             94            5
====================================================  ============  =============

The frame with the interior left side is 12 rows high. Its output row 4 lacks
its last pair and its ``out_eol``, because the write that releases them is the
first beat of input row 7.

``aclk`` samples the error toggles at every second ``clk`` edge, so the case
ends with error pairs taken on consecutive ``clk`` edges: SOF and EOL twice,
SOF twice, and an early EOL followed by SOF and EOL inside a frame, and SOF
and EOL twice and three SOFs between frames. Each runs with its first error
between ``aclk`` edges and on one, with STATUS polled and ``irq`` checked.
Inside a frame the pair follows two rows and a pause of 30 cycles that
empties the input buffer, so that both lane sets take it on consecutive
edges.

The case then takes one stream error on the ``clk`` edge just before the
edge E that first samples ``rst_n`` low: a beat without SOF between frames
(SOF error), a beat with SOF and EOL between frames (EOL error) and an SOF
after the first row of a 16 x 8 frame and a pause of 30 cycles (SOF error).
Each runs with E on an ``aclk`` edge and between two, and with a reset of
one and of three cycles. Forty cycles after the reset STATUS must read
0x0000_0101 or 0x0000_0201 and ``irq`` must be high. An ``expect_in`` before
the reset shows that the beat was taken.

The bench does not report the edge that takes a beat, so ``make
crossing-cases`` stands in for that check. It takes the crossing's mends
back from copies of the RTL (``tests/hold_reference/crossing_reset.patch``
alone, then with ``crossing.patch``), and the errors case must fail inside
the errors before a reset and inside the pairs, and the held case inside
its one-cycle resets, at both lane counts (CI at ``rmsc``, ``rmsc_l1`` and
``rmsc_k256``). On the RTL without the held first edge, the six errors whose
reset edge falls on an ``aclk`` edge fail (STATUS 0x0000_0001, ``irq``
low), and the six between ``aclk`` edges pass.

Other decisions
~~~~~~~~~~~~~~~

- Any write of KCLASS clears ``word``, whatever its strobes. The cases write
  KCLASS with all strobes set.
- A KDATA write that meets ``rst_n`` while it waits for the core leaves its
  class undefined in the model, because the class may hold its old or its new
  coefficients. The resets case rewrites that class in full before it is read
  or used.
- A KDATA read while a class is half staged returns the stored word, not the
  staging register.
- The core reports each stream error by toggling a level, which a core reset
  of two cycles or more returns to 0. The model counts the errors since the
  last core reset, so that the resets case can check that a reset after an
  odd count invents no error.
- A core reset inside a frame ends that frame in the model as a stream error
  would, without an error bit: the bench takes any part of the beats that it
  released before the resync marker.
- Hold stops ``in_ready`` at the first frame boundary after it is set. The
  cases never offer beats without SOF while the block is held.
- A frame waiting behind hold offers its SOF before the CTRL write that
  commits and clears ``hold``. The window rule of the interface document,
  section THRESH0 and THRESH1, would then allow either set, but the kernel
  loading procedure in section KCLASS and KDATA promises the new one. The
  model follows the promise, and the kernel case checks it.
- ``out_valid`` rises once a beat is ready, whatever ``out_ready`` does, as
  the AXI4-Stream rules require of a sender. The interface document does not
  state it, and the fifo case checks it with ``expect_valid``.

Test vectors
------------

``python3 model/gen_cases.py`` writes one folder per case under
``tests/cases`` (``--out DIR`` writes elsewhere). The images, kernels and
stimulus come from fixed seeds, so a second run gives identical files. The
testbench runs from the project root with ``+case=<name>`` and ``+seed=<n>``
for its random back pressure.

A case folder contains:

- ``stim.txt``, the commands of the run, one per line, executed in order by
  the control thread of the testbench,
- ``fNN.beats``, the input beats queued by the ``beats`` commands, one beat a
  line as ``DDDDD S E`` (``in_data`` in five hex digits, ``in_sof``,
  ``in_eol``), with a fourth field ``1`` on the beat that completes a frame,
- ``expect.txt``, the expected output beats of the whole run in the
  three-field format, with ``frame K`` before the first beat of each output
  frame and one ``resync`` line for each ``rst_core`` command.

``#`` starts a comment, and every file begins with a comment line that names
the generator. Numbers are hex without prefix, except those marked decimal.

===================  ===============================================================
Command              Action
===================  ===============================================================
``inrate P``         chance in percent (decimal) that the input driver offers its
                     next beat in a cycle
``outrate P``        chance (decimal) that ``out_ready`` is high in a cycle
``brate P``          same for ``s_axi_bready``
``rrate P``          same for ``s_axi_rready``
``beats FILE``       queue the beats of ``FILE`` and continue at once
``wait_in N``        wait until N (decimal) input beats have been taken since the
                     start
``wait_out N``       wait until N (decimal) output beats have been received
``cycles N``         wait N (decimal) ``clk`` cycles
``write A D S R Q``  AXI write of D to A with strobes S, fail unless the response
                     is R in the bits of the optional mask Q (default 3, and 1
                     accepts OKAY and SLVERR alike)
``read A D M R Q``   AXI read of A, fail unless ``rdata & M`` is D and the
                     response is R in the bits of the optional mask Q
``post A D S R Q``   as ``write``, but continue at once and check the response
                     later
``fetch A D M R Q``  as ``read``, but continue at once and check the response
                     later
``sync``             wait for the responses of all posted and fetched requests
``taken``            wait until the block has taken every posted and fetched
                     request
``together``         offer the next write and the next read in the same ``aclk``
                     cycle with no delay, so that both are taken at one edge
``poll A M V N``     read A until ``rdata & M`` is V, at most N (decimal) reads
``rst_core N``       hold ``rst_n`` low for N (decimal) ``clk`` cycles, drop the
                     queued beats and skip the expected stream to the next
                     ``resync``
``rst_axi N``        hold ``aresetn`` low for N (decimal) ``aclk`` cycles
``figure N1 N2``     print ``FIGURE px_per_kcycle`` for output beats N1 to N2 at
                     the end
``irq V``            check ``irq`` now
``expect_ready``     fail unless ``in_ready`` is high in this cycle (written right
                     after a core reset while ``hold`` is clear)
``expect_in N``      fail unless exactly N (decimal) input beats have been taken
                     since the start
``expect_valid``     fail unless ``out_valid`` is high in this cycle
``align``            wait for the falling ``clk`` edge at which ``aclk`` is high, so
                     that the next rising ``clk`` edge falls between ``aclk`` edges
``skew D``           time the next write, a commit, against the next queued beat,
                     an SOF: the SOF is taken D (decimal, -2 to 16) ``clk`` edges
                     after the edge that gives the commit's B response
``end``              wait for all expected beats, then 200 cycles, then pass
===================  ===============================================================

Before each ``resync`` the model writes the full output of the frame that the
reset cuts, as if it had not been cut. The testbench checks the beats received
before the reset against it and discards the rest.

One-lane set
~~~~~~~~~~~~

The one-lane derivative ``rmsc_l1`` runs the same cases from
``tests/cases/l1``, which ``python3 model/gen_cases.py --lanes 1`` writes and
``make cases`` renews together with the two-lane set. The images, kernels,
register accesses and expected outputs are the same. Only the waits that
cover stream work change, because over the steady phase one lane takes and
gives a beat every second cycle:

- ``cycles`` waits that let the stream fill the FIFO, stall the input or
  drain the pipeline are doubled.
- The fifo case stops the output with the head in entry 0 of the one-lane
  FIFO, which has 18 entries since the right pixel of a pair comes one cycle
  after the left one. One beat has left the FIFO beyond those received when
  ``out_ready`` falls at half rate, and two at full rate.
- The fifo case stops the output after all but one beat of a frame, not all
  but two, to leave the last beat alone in the output register. ``out_ready``
  falls one cycle after the wait, and at full rate the beat taken in that
  cycle is followed at once by the last one. At half rate the output
  register is empty in every second cycle, so with the two-lane wait the
  last beat stays in the FIFO and ``idle`` reads 0 whatever the output
  register holds. The one-lane set then left ``out_pending`` stuck at 0 in
  ``idle`` as a survivor of the mutants check, which the two-lane set
  catches. With the later wait the one-lane fifo run reads ``idle`` as 1
  under that fault and fails at that read.

Waits for the register block, ``irq`` and the resets, and the limits of
``poll``, stay as they are. Every poll with a limit follows a wait for the
last output beat, a reset or a held state, so none of them covers stream work.
The generator lists every changed line of ``stim.txt`` with its cause in
``tests/cases/l1/differences.txt``.

``make cases-compare`` compares the two sets run by run with
``scripts/compare_cases.py`` and prints each run that differs, with the
cause of each changed line. It fails when

- a run or a file stands in one set only,
- an ``expect.txt`` or ``.beats`` file differs in any byte,
- a line of ``stim.txt`` differs in anything but the last number of a
  ``cycles``, ``wait_in``, ``wait_out``, ``expect_in``, ``poll`` or
  ``figure`` command,
- such a change is not listed, or a listed line does not differ.

The rule for pixel data is strict because the generator places every cut of a
stream (a reset, a stream error, hold behind a frame) by beat count and never
by time, so the lane count cannot move what comes out. A difference in the
pixel data therefore has no cause in timing. The target then applies each
patch in ``tests/cases_compare`` to a copy of the sets (a changed pixel, a
changed read value, an unlisted wait and a listed line that does not differ)
and fails unless the comparison fails on each.

On the derivative's RTL the twelve runs and the held run pass, and its
sign-off (run ``signoff-l1-1``) passes them on the synthesized and final
netlists too. Judged in the derivative's configuration, coverage is 100% of
lines and 99.7% of branches with the held run (99.3% and 98.7% by the
twelve runs alone; the missed branch is the default of a constant function
in ``rmsc_lane``), and the mutants check catches 29 of 30 mutants and 19 of
20 in control logic, the two survivors being those of the grades.

The wide kernel store
~~~~~~~~~~~~~~~~~~~~~

``rmsc_k256`` runs the two-lane set unchanged: its ports, register map,
cycle behaviour and output are ``rmsc``'s, and only the kernel store's
macros differ. Its configuration reads the design file with the define
``RMSC_KERNEL_WIDE`` and the model of ``fakeram7_256x256``, so the bench,
coverage and mutants run the wide branch of the kernel store and not the
pair's. In run ``signoff-k256-2`` the twelve runs and the held run passed
on the RTL and on the synthesized and final netlists (2,000 output pixels
per 1,000 cycles), coverage reached 100% of 808 lines and 99.7% of 297
branches (the one branch missed is the lane's, as in ``rmsc``), and the
mutants check caught 29 of 30 and 19 of 20 in control, with ``rmsc``'s two
survivors. The four-state reset check, the equivalence check of the RTL
with the placed netlist and the mutant proof (the inverted ``irq`` found,
the two survivors undecided as in ``rmsc``) take the define too.

Input ready and timed commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the output beats, the testbench checks ``in_ready`` in every cycle of
every run against the rule of the interface document, section Pixel streams.
Let edge L take a beat marked as the end of a frame, and let W be twice the
beats of that frame's first row.

- ``in_ready`` is low in the cycle after edge L.
- It stays low up to edge L + W. The two flush rows still read the line
  buffers, and they need at least one cycle per column pair.
- If ``hold`` is set at any time up to edge L + W, including before edge L,
  ``in_ready`` stays low for as long as ``hold`` stays set.

The testbench follows ``hold`` from the B response of every CTRL write with
byte 0 strobed. The register changes at the edge at which ``s_axi_bvalid``
rises, which the testbench sees one ``clk`` edge later. An AXI reset clears
it, and a core reset ends the check of the frame in progress. On the RTL,
``in_ready`` rises 2 or 3 cycles after edge L + W when the output runs at full
rate.

A ``skew`` command closes the input until the commit is under way. The
testbench offers the commit on both write channels at once with nothing else
outstanding, plans its B response for the ``aclk`` edge after the handshake,
and offers the SOF for the edge D ``clk`` edges after that. It fails if the B
response rises or the SOF is taken at any other edge, so a change of the write
latency shows as a failure and not as a commit on the wrong side of the SOF.
The generator gives the model the commit before the frame when D is 0 or
more, and after the frame's SOF otherwise.

Ordering rules
~~~~~~~~~~~~~~

The generator refuses a script in which the RTL could legally do something
other than the model:

- A commit is placed with ``wait_in`` halfway into the last queued frame,
  after its SOF was taken, and the next frame is queued only after the write
  response. The model has no clock, so this keeps every commit clear of the
  edge at which the interface document, section THRESH0 and THRESH1, decides
  between two frames.
  The same rule holds for setting ``hold`` and for ``rst_axi``. Writes of
  GEOM, HEIGHT and THRESH0/1 reach the core only through a commit, so they may
  fall anywhere. The timed commits of the shadow case are the exception to
  this rule. They are made with the input idle and every output taken, and
  the testbench times them (see Input ready and timed commits).
- Once ``STATUS.held`` was polled, no SOF is taken until ``hold`` is cleared.
  A commit, including one in the write that clears ``hold``, may then follow
  with the next frame already queued.
- ``hold`` may also be set with the next frame queued right behind the frame
  in progress, while that frame still has at least 64 ``clk`` cycles of beats
  to go (64 beats with two lanes, 32 with one). The write
  response then comes before its last beat is taken, so ``in_ready`` stays low
  at its end. The model is offered the next frame only after the write.
- STATUS error bits are read only after every queued beat was taken, and
  first with ``poll``, because a bit may lag its beat by four ``aclk``
  cycles. ``irq`` is checked 10 ``clk`` cycles after the bit settles.
- A reset that cuts a frame makes the input and output counts unknown, so no
  ``wait_in`` or ``wait_out`` follows it in the same run. In the resets case
  the cut comes last.
- A core reset is issued only when the frame it cuts was offered whole, so the
  expected stream before ``resync`` is complete.
- Where the interface document allows two responses, the check accepts both
  with a response mask of 1. This applies to a KDATA access cut by ``rst_n``
  after it was taken, and to a KDATA read taken at the same edge as the write
  that clears ``hold``. Both leave the kernel pointer unknown, so the generator
  writes KCLASS before the next kernel access.
- The read-only STATUS bits are read directly only in the two stretches
  named under Reference model, in which ``idle`` and ``held`` are 0.

Cases
-----

Images are built from bands of flat areas, ramps, step edges and thin lines
in twelve directions, quad textures, noise and patches clamped to 0 and 1023,
scaled by one gain per Bayer colour. Most kernels are smooth with a centre tap
that brings their sum to 64. About one class in eight has random coefficients,
coefficients of only -128 and 127, or all taps at one extreme.

The findings R1 to R16 of the design review (*Rysy-RMSC design review*) are
covered as follows. R8 (hold buffer budget) and R9 (line buffers against core
height) are checked by layout and floorplan runs and have no case here. The
``in_ready`` check of the testbench (R15) runs in every case, and the kernel
case sets ``hold`` before a frame's end with the next frame waiting.

=============  ================================================================  ===============
Case           Content                                                           Findings
=============  ================================================================  ===============
``workload``   one frame of W 768 by H 12, both streams at full rate, figure     R11
               over output rows 2 to 9
``stalls``     four small frames with random back pressure on both streams,      R1, R11
               B and R at 50%, then two frames with every ready held high
``single``     one frame, then silence until ``STATUS.idle``, then a frame       R2, R12
               paused in its fill rows and again in the steady phase after
               the output has drained, with ``hold`` set in each pause:
               ``idle`` and ``held`` read 0, a word-6 KDATA write and a read
               are refused with ``word`` unchanged, the rest of the frame
               uses the old kernels, and the staged word is stored once held
``geometry``   W 16 to 768, H 8 to 28, all four edge-flag combinations, frames   R4, R5, R16
               back to back with the geometry committed during the frame
               before, W 768 followed at once by W 16
``stripes``    frames of 80 and 96 columns sent whole, then as two and three     R5, R13, R16
               stripes with overlap columns, the generator asserting equal
               columns, then a frame of 1,272 columns as stripes of 768 and
               512 back to back, the GEOM write of the second stripe's
               update before the first stripe's SOF and the threshold writes
               and commit after it
``classes``    five frames that reach every angle, strength, texture and phase   none
               bin, unordered thresholds, flat areas under extreme kernels
``shadow``     five frames back to back, geometry and thresholds committed in    R4, R13
               the middle of the frame before, the generator asserting that
               each change moves classes, and all four registers rewritten
               without a commit and read back while the third frame waits
               to start, with that frame and a repeat of it run on the
               committed set, then five timed commits whose B edge falls 2
               and 1 ``clk`` edges before the edge that takes the next SOF,
               at it, and 1 and 2 after it, and a last frame on the last
               commit
``kernel``     load of the classes in use, ``hold`` set in mid-frame with the    R6, R13, R15
               next frame queued right behind and a KDATA write refused, the
               input count checked once held and again after a load of all
               256 classes, read-back of both lanes across the class wrap,
               KDATA write and read taken at one edge, new thresholds
               written while held, one CTRL write that commits them and
               clears ``hold`` at the edge of a KDATA read, the next frame
               on the new kernels and thresholds, refused accesses without
               hold
``errors``     missing SOF, SOF in mid-frame, early and missing EOL, sticky      R2, R4, R14
               bits, W1C with and without strobes and of one bit while both
               are set, ``irq`` with ``irq_en``, partial output of every cut
               frame, SOF of a stripe with other geometry taken while the cut
               frame waits behind a blocked output, ten error pairs on
               consecutive ``clk`` edges (inside a frame and between frames,
               each with its first error between ``aclk`` edges and on one),
               twelve errors on the beat before a core reset of one or three
               cycles, the reset edge on an ``aclk`` edge and between two
``resets``     one-cycle core reset between ``aclk`` edges with both error       R3, R7, R10,
               levels high, core and AXI reset after a sticky error, with        R14, R16
               ``irq_en`` set one SOF error and then one EOL error cleared
               before a core reset alone with ``sof_err``, ``eol_err`` and
               ``irq`` checked after it, core reset before and during a
               word-6 write and a KDATA read in the core, AXI reset in
               mid-frame, each reset alone with registers written, the
               first frame after an AXI reset at W 32, core reset in
               mid-frame with SOF in the first cycle after release and W 48
``fifo``       ``out_ready`` low until the FIFO is full and the input stalls,    R11
               from the start with ``out_valid`` checked, in the steady phase
               with the head in entry 0 and in the flush, sparse
               ``out_ready``, the last beat held in the output register with
               ``idle`` and ``held`` low under ``hold``
``axi``        reset values, unmapped addresses, address bits 1:0, strobes       R1
               on every register, unused and read-only bits, KDATA refused
               without hold, partial strobes on KDATA, overlapping requests
               and runs of requests offered early, with toggled readies, a
               commit without byte 0 of CTRL ignored by the last frame
=============  ================================================================  ===============

The generator stops with an error if a check fails:

- stripe outputs differ from the columns of the whole frame,
- a bin of angle, strength, texture or phase is missing from the classes
  case,
- a threshold change in the shadow case leaves the classes unchanged, or the
  uncommitted thresholds would leave them unchanged,
- the thresholds of the split update in the stripes case leave the 512
  stripe's classes unchanged,
- the second kernel set or the new thresholds leave the kernel case's frame
  unchanged,
- a frame of the shadow case's timed commits comes out the same with the set
  it must not take, or with the geometry of one set and the thresholds of the
  other,
- the kernel staged in the single case leaves the paused frame unchanged,
- no output is clamped at 0 or at 1023 over all cases,
- the estimated run time or the size of the cases exceeds its budget.

The held run
~~~~~~~~~~~~

The EVENTS register (interface document, section EVENTS) came in release
1.2 as a change in metal, with its RTL, model and case as patches. From
release 1.3 on they are part of the design: ``rtl/rmsc_regs.sv``, the model
and the thirteenth case, ``held``, which the model writes with the twelve
released cases unchanged byte for byte. The sign-off bench takes twelve
runs at most, so the held run (``+seed=13``) is an extra bench of each
level's sign-off configuration, which the coverage and mutant checks count.
``make held-case`` runs it on the RTL and, from three drawn starts and from
all ones, on the synthesized and the final netlist of the level. It takes
3,599 cycles.

- EVENTS: reset value, the enable written through byte 0 and read back, the
  W1C clear of ``held_event`` through byte 1 with bit 8, writes without the
  strobe or with bit 8 low that leave the bits alone, unused bits, OKAY
  responses, and address bits 1:0. Offsets 0x028, 0x030, 0x06C, 0x42C and
  0x82C answer SLVERR with data 0 and change nothing.
- Writes of 0xFFFF_FFFE to CTRL and 0xFFFF_FFFF to STATUS, as the ``axi``
  run makes, with the enable clear: EVENTS and ``irq`` stay unchanged (E1 of
  the design review).
- STATUS polled under the full mask through a hold and its release with the
  enable clear: exactly 0x0000_0003 while held and 0x0000_0001 after, and
  EVENTS then shows the event (E2).
- Rises of ``held``: hold set while idle, a frame that ends behind a blocked
  output (no event before the frame has left), a frame run between two
  holds, and a core reset with hold set, after which the event is set
  again. A fall never clears it, and a core reset with hold clear keeps
  EVENTS.
- An AXI reset clears both bits, and a one-edge AXI reset, after which
  ``held`` is still high, records no event.
- An error and the event together: ``irq`` stays high until both are
  cleared or disabled, in both orders.
- A clearing write on the edge that sets the event. After a four-cycle core
  reset the rise of ``held`` falls on a fixed cycle, and the run first checks
  that ``irq`` is 0 six cycles later and 1 one cycle after that. A clearing
  write posted right after a second reset then keeps the event, and one
  posted an ``aclk`` edge later clears it. The offsets were measured on the
  RTL, so a change of the reset latency fails the ``irq`` check.
- A one-cycle core reset with hold set, first sampled low on the ``clk``
  edge after an ``aclk`` edge and on an ``aclk`` edge: STATUS polled back to
  0x0000_0003, EVENTS read 0x0000_0101 and ``irq`` high, then cleared.

On the RTL of release 1.1 the run fails at its first EVENTS read, which
answers SLVERR. With the held run, coverage is 100% of lines and 99.7% of
branches (99.3% and 98.7% with the twelve runs alone, runs ``eco-2`` and
``eco-1200-2``). The mutants check caught 29 of 30 and 19 of
20 in control logic, with the two survivors of release 1.1 (see Limits).
The draw placed one mutant in the new logic, the held sample stuck at 0 in
the rise, and only the held run caught it. The bench cannot sample ``irq`` inside an AXI reset, so
``irq`` falling in the first ``aclk`` cycle after the reset edge is not
checked. A second draw (``--seed 2``) left that fault, ``arst_port`` stuck
at 0 in ``irq``'s reset, as a survivor. The netlist runs are two-state, as
the sign-off's gate simulation is, so the unknown-value checks of the
testbench do nothing there.

Macro clock edges
~~~~~~~~~~~~~~~~~

From release 1.3 on every macro clock pin has a clock gate that opens only
in a cycle that accesses the macro. The testbench sees only the ports, so an
own bench (``tests/macro_edges``, ``make macro-edges``) counts the rising
edges at the macro clock pins, by probes bound to the macro models, so
that the same bench runs on the RTL and on gate netlists. The block has 12
pins with two lanes and 10 with one (``rmsc_l1``), where the second lane's
kernel store is gone. ``rmsc_k256`` also has 10, since each lane's kernel
store is one macro (``RMSC_KERNEL_WIDE``). The probes go on the memory
masters that the level's design file names, which make passes to the bench
as defines. The bench takes the lane count from ``RMSC_LANES``, with the
RTL's default of 2, and stops if it finds another number of pins or misses
a kernel-store pin by its instance name.
Each phase must give the counts below, with every edge in a cycle whose
macro enable is 1:

=========================================  ==========================================
Phase                                      Edges at the macro clock pins
=========================================  ==========================================
both resets low from the start             none
idle after reset, 600 cycles               none
register traffic with a refused KDATA      none
``rst_n`` low alone, its release           none
``aresetn`` low alone, its release         none
both resets low after a normal start       none
shift (``scan_en`` high, ``scan_in``       none
random) in both resets, in ``rst_n``
alone, out of reset and in mid-frame
a kernel write, a kernel read              the addressed kernel-store macros, once
a 16 x 8 frame                             only the accessed pins, one edge for each
                                           enabled cycle
=========================================  ==========================================

With one lane the kernel store of lane 0 answers a read of either lane, and
in a frame it is read twice a pair (128 edges at each kernel-store pin for
the 16 x 8 frame, against 64 with two lanes).

A kernel read after the core reset returns the word written before it, so
the kernels are kept. ``make macro-edges`` also builds the RTL with each
patch of ``tests/macro_edges`` and must see the check fail: a gate left
open fails 436 items in ``rmsc``, 364 in ``rmsc_l1`` and 366 in
``rmsc_k256``, and a gate without its ``scan_en`` term fails in the
mid-frame shift. ``make macro-edges-final``
runs the same bench on the final netlist from three drawn starts and from
all ones, with its scan chains, within ``make signoff``. A netlist keeps no
lane count, so these runs are given the level's defines. CI runs the bench
on the RTL.

Two things are not checked. The first two edges after power-up reach the
macros before the registered reset clears the enables. And on the netlist
with scan chains, the first capture cycle after a shift clocks the
kernel-store macros whatever the resets, since the enables then come from
flops that the shift loaded; a capture is a functional cycle with scanned
state, so this is expected.

Kernel hold
~~~~~~~~~~~

From release 1.8 the kernel store of ``rmsc_l1`` keeps the latest class of
each column phase, one kernel on the macro outputs and one in a held
register, and a read of a kept class clocks no macro. The hold is made only
where the level's design file sets ``RMSC_KERNEL_HOLD=1``, which only
``rmsc_l1`` does. The other levels build release 1.7's kernel store, so the
hold's tests run at ``rmsc_l1`` alone, and their targets refuse any level
without the define.

A kept class's tag (a slice of ``kept_tags``, phase 1 high) and valid bit
are written on the edge that reads the macros, and its coefficients arrive
one edge later. Every kernel access and the core reset clear the valid bits,
and the AXI reset does not. A hit changes no output beat, so the top-level
testbench cannot tell a hit from a miss, and the hold has its own bench
(``tests/hold/rmsc_hold_tb.sv``).

Cases
^^^^^

``model/gen_hold_cases.py --lanes 1`` writes six cases in the testbench's
format into ``tests/hold/l1``. Next to the stimulus and expected output,
each case has ``edges.txt``, which gives the model's reads, hits and kernel
accesses, and the clock edges that each kernel macro must see (reads less
hits, plus accesses). The generator stops if a case lacks the pattern that
it was written for. ``make hold-cases`` writes the cases again and compares
them with the committed ones, and must find the difference in a copy with
one line of ``edges.txt`` changed (``tests/hold/checks/edited_edges.patch``).
The generator still writes a two-lane set with ``--lanes 2``, which is not
committed because no two-lane level has the hold.

With one lane a pair's two classes are read on consecutive edges (phases 0,
1, 1, 0 along a row), so the Y, X, Y pattern puts the second Y on the edge
after X.

=========  ======================================================  =====  ====  =====
Case       Content                                                 Reads  Hits  Edges
=========  ======================================================  =====  ====  =====
repeat     three frames with at least 20 patterns each of Y at     3840   1846  2146
           column 4k-2, X at 4k+1 and Y at 4k+2 in one row, long
           runs of one class under high thresholds, a noise frame
           and the first frame again
rewrite    a read-back of a kept class, new kernels for every      1920   1578  440
           kept class with a read-back, a write to a kept class
           of another frame, each between frames with the stream
           held
resets     a core reset (the next frame misses where it hit        1536   1257  353
           before), an AXI reset with the set written again (the
           next frame still hits) and both resets together
stalls     output back pressure, input gaps and both at once, on   1664   757   967
           frames with the Y, X, Y pattern and on long runs
stripes    a 96-column frame and five stripes of it, three with    2304   1669  681
           an interior edge
shift      a scan shift with the block idle, both resets, the      1024   778   330
           kernels loaded again and a frame, then a shorter shift
           after a sloped frame, the resets in the other order
=========  ======================================================  =====  ====  =====

Hold bench
^^^^^^^^^^

The bench replays a case at the ports, checks every output beat bit-exact
and counts the rising edges at each kernel macro's clock pin with a probe
bound to the level's kernel master (``RMSC_KERNEL_MEMORY``). Every count
must equal ``edges.txt``, no edge may come from or go to an unknown level,
and none may fall in a shift. On the RTL a shadow is also bound into the
kernel store. It follows which class's kernel is on the macro outputs and
which is in the held register, with the access epoch in which each was
read, and asserts:

- on every hit, the slot's tag equals the class last read into that slot's
  kernel, and that kernel was read since the last access, core reset or
  shift,
- on the edge after every read, the coefficients that the lane takes belong
  to the class that was read.

``make hold-bench LEVEL=rmsc_l1`` runs the six cases (16 s), then builds a
copy of the RTL with each patch of ``tests/hold`` and ``tests/hold/l1``,
and some case must fail with it:

======================  ================================  ======================================
Patch                   Fault                             First failure
======================  ================================  ======================================
``hits_as_misses``      a hit is never found              repeat: 3992 edges for 2146
``held_never_hits``     only the outputs' slot hits       repeat: 3055 edges for 2146
``access_keeps_valid``  an access leaves the valid bits   rewrite: 111 shadow errors, wrong beat
                                                          at frame 2 beat 0
``reset_keeps_valid``   the core reset leaves the valid   resets: 128 shadow errors, 349 edges
                        bits                              for 353
``late_tag``            tags written one edge after the   repeat: 2 shadow errors, wrong beat
                        read                              at frame 0 beat 3
======================  ================================  ======================================

The first two faults change no output beat and are caught only by the edge
counts, and the reset fault is seen only by the counts and the shadow.

``make hold-bench-netlist LEVEL=rmsc_l1`` runs the cases on the synthesized
netlist from two drawn starts and from all ones, with the level's defines,
and ``make hold-bench-final`` on the final netlist. A netlist holds no
``rmsc_ks``, so only the ports and the edge counts are checked there. Both
join the level's own checks in ``make signoff`` wherever the design file
sets ``RMSC_KERNEL_HOLD``. On ``rmsc_l1`` the 18 runs
pass on the synthesized netlist (2 min 43 s) and on the final netlist of its
layout (2 min 50 s).

Comparison with release 1.7
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hold must leave the ports as they were: the same beats in the same
cycles, with every stall of ``out_ready``. ``make hold-compare
LEVEL=rmsc_l1`` runs release 1.7's RTL (``f67ff66``) and the present RTL
side by side under the locked testbench, each with the level's defines and
its modules renamed in a generated copy, on the same inputs. Every case of
the one-lane set and the held run go twice, first as written and then with
the next seed (plus 100) and ``out_ready`` drawn high in 50% of cycles
wherever the case holds it at 100% ahead of its own stalls. A case's own
stalls stay as written, because the output timing that it checks after them
(``expect_valid`` in ``fifo``) counts on them. Every output port is compared
at the rising edge and just before the falling edge of every cycle after
reset, the stream and AXI payloads while their valid is high. The run fails
on the first difference, and on any bench failure of the present RTL.

Under ``out_valid`` low, ``out_data`` shows a stale FIFO entry, and in the
resets case one such entry, written around a core reset, differs from
release 1.7's. No beat differs. ``make hold-compare HOLD_COMPARE_BEATS=``
compares every port in every cycle.

The 26 runs compare 586,128 cycles (1 min 2 s). Each patch in
``tests/hold_compare`` must make the comparison fail, and both do at cycle
2549 (``out_data`` 71598 against 5ed98):

- ``take_held_late``, the held select a cycle late,
- ``held_every_read``, the held register loading on every read.

Mutants
^^^^^^^

``make hold-mutants LEVEL=rmsc_l1`` puts each fault of
``tests/hold_mutants`` into a copy of the RTL and runs three tests on it:
the locked bench alone (the level's runs and the held run), the comparison
with release 1.7 and the six hold cases (the test named hold). The full
form gives the comparison two seeds.

============================  ============================================  ======  =======  ======
Mutant                        Fault                                         Bench   Compare  Hold
============================  ============================================  ======  =======  ======
``tag_bit_dropped``           the tag compare ignores class bit 7           caught  caught   caught
``kept_through_access``       a kernel access leaves the kept classes       caught  caught   caught
                              valid
``kept_through_read_access``  only kernel writes clear the kept classes     missed  missed   caught
``kept_through_reset``        a core reset leaves the kept classes valid    missed  missed   caught
``kept_wrong_slot``           a miss marks the other phase's slot as kept   caught  caught   caught
``tag_wrong_slot``            a miss writes its tag into the other          caught  caught   caught
                              phase's slot
``take_held_unregistered``    the held select acts in the read cycle        caught  caught   caught
``take_held_slot_inverted``   the held kernel is taken for the phase on     caught  caught   caught
                              the macro outputs
``outputs_slot_on_hit``       the phase of the macro outputs follows hits   caught  caught   caught
                              too
``held_gate_inverted``        the held register loads on a miss of the      caught  caught   caught
                              same phase
``ce_ignores_hit``            the macros are read on hits too               caught  caught   caught
``phase_bit_inverted``        the slots are named by the inverted phase     missed  missed   caught
                              bit
============================  ============================================  ======  =======  ======

The full form catches 12 of 12 (6 min 42 s), the bench and the comparison 9
each. The hold cases catch most mutants by the shadow, for example
``kept_through_reset`` in the resets case (``hit on class 0 with tag 00,
the slot's kernel is of class 0 (none)``), and ``ce_ignores_hit`` and
``take_held_unregistered`` by a wrong beat.

A mutant that the run's tests all miss must be listed in
``tests/hold_mutants/survivors.toml`` for the level, with the tests that
miss it and the reason. A survivor missing from the list fails the target,
and so does a listed one that is caught. ``phase_bit_inverted`` changes no
output, since a slot is filled by a miss before it can hit, so only the
hold bench's shadow, which checks the slot of each class, sees it. With the
hold cases no mutant survives at ``rmsc_l1``, and the listed survivors are
those of the locked bench and the comparison without them. The entries for
``rmsc`` and ``rmsc_k256`` were found on the earlier kernel store that every
level had, and stay as its record.

Sign-off's checks
^^^^^^^^^^^^^^^^^

``signoff/rmsc_l1.toml`` runs the six cases as an extra bench, which the
coverage and mutant checks count, and the bench check and a release do not.
No other level's configuration has them. At ``rmsc_l1``:

======================  =====================  =====================
Item                    release 1.7            1.8 with the hold
======================  =====================  =====================
lines                   100%                   100% (847 of 847)
branches                99.7%                  99.7% (316 of 317)
mutants, all            29 of 30               30 of 30
mutants, control        19 of 20               19 of 20
======================  =====================  =====================

The missed branch is the lane's (``rtl/rmsc_lane.sv:250``, else), as in
release 1.7. By the design's own bench alone, which is what binds at a
release, the figures are 99.3% of lines, 98.7% of branches and 93.3% and
95.0% of mutants, since only the hold cases reach some of the hold's
logic. The draw placed ``u_regs.phase`` stuck at 1, a survivor of release
1.7, and the hold bench caught it in the stalls case by the kernel macros'
clock edges. It also placed two mutants in ``rmsc_ks``
(``macro_coef[178]`` stuck at 0 at the held select, ``rst`` stuck at 1 at
``outputs_slot``), and the level's own runs caught both. Two mutants were
proved equivalent (``u_lb.step_valid`` stuck at 1 in a line-buffer clock
gate enable, a constant inverted in ``u_seq.track_col_penult``'s reset).

CI
^^

CI runs ``hold-cases``, ``hold-bench``, ``hold-compare`` and the CI form of
``hold-mutants`` (the comparison on each case's own seed, and the hold
cases) in ``rmsc_l1``'s stream only. The CI form runs the hold cases alone on
every mutant, since they catch all twelve, and the comparison of the
unmutated RTL stays in ``hold-compare``. Timed alone at four threads, the
steps take 2 s, 16 s, 1 min 2 s and 21 s, about 1 min 41 s added to
``rmsc_l1``'s stream. With the comparison in the mutants step as well, that
step alone took 3 min 1 s.

Not checked
^^^^^^^^^^^

- The edge counts come from the model's hold, which follows the same rule
  as the RTL, so a fault shared by both would pass.
- The shift case loads the kernels again after each shift, because a
  netlist may write a kernel in the first capture cycle. The hold after a
  shift is therefore only seen through the core reset and the reload, which
  both clear it.
- The two-lane hold is not tested, because no level builds it.

Level check
~~~~~~~~~~~

``make level-check`` counts the macros of the level's synthesized netlist
by master and compares them with the level's design file. The design file
names one memory of each family (``fakeram*`` for the kernel store,
``fakeregfile*`` for the line buffers) and gives the lane count. A lane's
kernel store is two macros, or one where the design file defines
``RMSC_KERNEL_WIDE``:

=============================  ======================  ========================
Level                          Kernel store            Line buffers
=============================  ======================  ========================
``rmsc``, ``rmsc_1200``        4 ``fakeram_256x128``   4 ``fakeregfile_128x64``
``rmsc_l1``                    2 ``fakeram_256x128``   4 ``fakeregfile_128x64``
``rmsc_k256``                  2 ``fakeram7_256x256``  4 ``fakeregfile_128x64``
=============================  ======================  ========================

Every macro must stand at its instance path: ``u_sram_a.u_mem`` and
``u_sram_b.u_mem`` of each lane's kernel store, or ``u_sram.u_mem`` in the
wide store (under ``u_ks0`` and ``g_lane1.u_ks1``), and
``u_lb.g_buffer[i].u_mem.u_mem``. A macro of a master that the design file
does not name fails the check. A one-lane netlist must hold no instance
under ``g_lane1``, and a two-lane netlist must hold some. ``LEVEL_NETLIST``
names another netlist. The two-lane netlist of ``rmsc`` fails when judged
as ``rmsc_l1`` or as ``rmsc_k256``.

Memory views
~~~~~~~~~~~~

The derived memory views are checked where they are made and where they
leave. ``make memory-views-check`` derives them and then runs the
derivation on five damaged copies of the kit's typical views, each of which
must be refused with its reason (``tests/memory_views``): a time unit in ps,
a falling-edge read arc, a transition table in a setup arc, a load axis on a
check template and a pulse-width limit on a clock pin. CI runs it first.
``make view-memory-check`` times the worst kernel read into ``coef_q`` on
the hand-off set against sign-off's slack at that endpoint, and must fail
with the kit's typical view in their place (specification, section Memory
timing at the corners).

Run size
--------

All runs together must simulate in well under 40 s on a design of about
50,000 cells, which we take as 400,000 ``clk`` cycles. The frames are small
except one frame of the full width in each of ``workload``, ``geometry``,
``stripes`` and ``resets``. Each run loads only the classes its frames use,
under one hold, and most of the run time is these AXI writes. The generator estimates each run at
10 ``clk`` cycles per AXI access at full rate and one cycle per beat, and
prints the estimate:

=============  ======  ========  =========  =======  ================  ====
Case           Frames  Beats in  Beats out  Classes  Estimated cycles  KB
=============  ======  ========  =========  =======  ================  ====
``workload``   1       4608      4608       186      19030             120
``stalls``     6       1120      1048       180      28977             53
``single``     2       480       480        157      12838             37
``geometry``   10      4408      4168       181      19176             114
``stripes``    14      7952      7680       206      25976             188
``classes``    5       3008      2968       218      19488             94
``shadow``     12      2576      2432       201      18396             84
``kernel``     3       1152      1152       138      29220             86
``errors``     20      2393      1686       197      18779             76
``resets``     8       4444      4336       199      22900             124
``fifo``       6       1600      1600       154      15794             58
``axi``        1       64        64         32       10193             10
total                  33805     32222               240767            1044
=============  ======  ========  =========  =======  ================  ====

The cases hold about 16,600 AXI writes in all. If the testbench needs more
than about 20 ``clk`` cycles for one write, the total passes the budget, and
the images should then be simplified to use fewer classes.

Running
-------

.. code-block:: sh

   python3 model/test_model.py
   python3 model/gen_cases.py

The unit tests check hand-computed classifier examples (a flat window, a
horizontal edge at even and odd rows, a diagonal), angle ties, unordered
thresholds, the edge rule at both ends, lane rounding and clamping at 0 and
1023, the kernel word and macro formats, register masks and strobes, W1C,
the KDATA pointer, stripes against the whole frame and the release rule. They
also run under pytest where it is installed.

Limits
------

- ``STATUS.core_reset`` is only seen returning to 0. The command set has no way
  to read it at a known point inside a reset.
- The rise of ``in_ready`` after a frame is bounded only from below, at
  edge L + W, because the interface document gives no time for it. A design
  that kept ``in_ready`` low for longer would pass.
- The timed commits are made with the input idle and every ready high. A
  commit timed against an SOF that waits at the input under back pressure is
  not tested.
- The mid-frame ``idle`` check is made at two pauses of one frame, in the
  fill rows and in the steady phase. A pause of the input cannot fall in the
  stall or flush phases, which need no input.
- The response of a KDATA access cut by ``rst_n`` after it was taken, and of a
  KDATA read that meets the write clearing ``hold``, is accepted either way.
  A design that answered OKAY in these cases would pass.
- The steady-phase stop of the fifo case counts the 17 FIFO entries of the
  specification to leave the head in entry 0. A change of depth moves it to
  another entry.
- The mutants check leaves two survivors. The testbench must not reach
  inside the design (the sign-off command's rule, which also lets it run on
  netlists), so it can see a fault only at the ports. By our reading of the
  RTL, neither fault changes a port:

  - ``u_regs.phase`` stuck at 1 takes a kernel request at both ``clk`` edges
    of its ``aclk`` cycle. The second access repeats the first at the same
    class, word and data, the two done toggles cancel before the register
    block samples them again, and the first toggle is seen at the same
    ``aclk`` edge as before, so the response and its data are unchanged.
    At ``rmsc_l1`` from release 1.8 the hold bench catches it by the
    kernel macros' clock edges that the second access adds, which no port
    shows. It stays a survivor at the other levels.
  - ``u_seq.start_now`` stuck at 0 in ``issue_window`` makes an SOF taken in
    the first or steady phase (an SOF error) also write a column pair into
    the window register file. Every release addresses its slots back from
    the write pointer, the next frame writes three rows before its first
    release, and the pair that the extra write replaces was last read at
    cycle 7 of a release seven writes back, before the SOF was taken, so no
    read uses the slot.

  A lockstep run of the RTL against a copy with each fault, over all twelve
  cases, showed no output port that differed in any cycle. A sequential
  equivalence run at the top ports from reset was tried for each fault and
  gave no answer, so whether some input sequence shows either fault at a
  port is open:

  - The equivalence check, on gate-level copies of the RTL and of the
    faulty RTL with the SRAMs as boxes, both resets low for four cycles,
    ``scan_en`` held at 0 and unpaired registers allowed, ended inconclusive
    after 496 s (``phase``) and 786 s (``start_now``), finding no relation
    between the registers of the two copies. It ended the same way with the
    registers that no reset sets chosen alike after reset (699 and 764 s).
  - ``make mutant-proof`` builds a miter of the two copies with open tools
    (one clock, ``aclk`` registers enabled every second cycle, both resets
    low for four cycles and free after that, registers without reset equal
    at the start, cut SRAMs with shared outputs and their inputs compared)
    and runs ABC's ``dprove`` on it. We stopped the runs after 23 minutes
    (``start_now``) and 17.5 minutes (``phase``, with the kernel SRAMs kept
    as models), both still in register correspondence. The same miter finds
    an inverted ``irq`` at cycle 7.
- The kernel case holds the input for about 1,900 AXI accesses with no beat
  moving, so the watchdog of the testbench must count AXI responses as
  progress.
- The ``stalls`` and ``axi`` cases keep two posted or fetched requests
  outstanding, which the testbench must queue in order.
