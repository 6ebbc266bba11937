Rysy-RMSC control
=================

The control path takes the pixel stream in, checks it, keeps the four line
buffers and decides, cycle by cycle, which column pair is written into the
window register file and which output pair is released. It also holds the
output FIFO with its credits and the register block. The units are ``u_seq``
(``rmsc_seq``), ``u_lb`` (``rmsc_lb``), ``u_out`` (``rmsc_out``) and
``u_regs`` (``rmsc_regs``). The top ``rmsc`` connects them to the datapath and
makes the internal resets.

Cycle numbers are those of the specification (section Pipeline), with the
write and release in cycle 0. ``u_seq`` decides each step one cycle earlier,
in cycle -1, and registers the release, so every signal that reaches
``u_wrf`` and ``u_cls`` in cycle 0 comes from a flop or from the line-buffer
unpack registers.

Input and stream checks
-----------------------

The west ports feed a skid buffer of three entries. ``in_data``, ``in_sof``
and ``in_eol`` go straight into the entries, which use load enables and no
clock gate because they are port registers. ``in_ready`` is a flop.

Every accepted beat is checked in the cycle after it was taken, whether or not
the sequencer can use it yet, so an error bit is set a few cycles after the
beat even when the output is blocked. The check keeps its own state (idle,
dropping, in a frame, frame complete), its own row and pair counters against
the frame's geometry, and writes three flags into the entry: the beat is a
step of the frame, it starts a frame, it is the frame's last beat. The
sequencer takes a beat only once it is checked, one cycle after the check at
the earliest, so the decision starts from registers. With one beat being
checked and one leaving in every cycle, a third entry keeps the full rate
under a registered ``in_ready``. Errors leave ``u_seq`` as toggles (one for
SOF, one for EOL).

===============================  =====================================  ================
Beat                             Result                                 Error
===============================  =====================================  ================
SOF, no EOL                      starts a frame, ends the one in        SOF if a frame
                                 progress                               was in progress
SOF with EOL                     dropped, any frame ends                EOL, and SOF if
                                                                        in a frame
no SOF, idle                     dropped, check drops until next SOF    SOF
no SOF, dropping                 dropped                                none
no SOF, EOL where expected       step of the frame                      none
no SOF, EOL where not expected   dropped, frame ends                    EOL
===============================  =====================================  ================

``in_ready`` for the next cycle is low when the buffer would hold three beats
after this edge, or when the beat accepted at this edge is the frame's last
one (the check knows the position of the next beat one cycle ahead). It then
stays low through the flush and the tail, until the sequencer has issued the
frame's last release. Between frames, and while dropping, ``in_ready`` is high
unless ``hold`` is set. The next SOF is therefore never taken while a frame is
flushing, and never once ``hold`` has taken effect.

Widths below 16 and heights below 8 are raised into the range when the
geometry is sampled, by setting bit 2 of ``W/4`` or bit 1 of ``H/4``. The
pixels of such frames are undefined, but the stream cannot stall on them.

Sequencer
---------

Phases
~~~~~~

=========  =====================================  ==============================
Phase      Step                                   Leaves at the end of
=========  =====================================  ==============================
idle       SOF beat from the buffer               the SOF beat (to fill)
fill       beat into the line buffer only         input row 2 (to first)
first      beat, window pair written              input row 3 (to stall)
stall      window pair from the buffers           one row (to steady)
steady     beat, window pair written              the frame's last beat (flush)
flush      window pair from the buffers           two rows (tail or idle)
tail       release without a write                the release (idle)
=========  =====================================  ==============================

The tail exists only with ``right_edge`` set, since with an interior right side
the last output pair of row ``H-1`` was already released inside the row. A
beat that is dropped while a frame is in progress, or a new SOF, ends the frame
where it stands, with no flush and no tail.

A step needs a beat in fill, first and steady, and nothing in stall and flush.
A step that releases a pair also needs a credit. With ``LANES = 1`` no step is
taken in the cycle after a step, so releases and window writes are at least
two cycles apart.

Releases
~~~~~~~~

Pair ``p`` of a row is written by step ``p``, which releases output pair
``q = p-1`` of the same output row. Step 0 releases the last pair of the
previous output row, and the tail that of row ``H-1``.

=================================  ========================  ============
Step                               Release                   Kind, tags
=================================  ========================  ============
``p = 0`` in first                 none
``p = 0`` later, right edge        row ``r-1``, last pair    kind 2, EOL
``p = 0`` later, interior right    none
``p = 1`` or ``2``, interior left  none (overlap)
``p = 1``, left edge               ``q = 0``                 kind 1
``p = W/2-1``, interior right      none (overlap)
``p = W/2-2``, interior right      ``q = W/2-3``             kind 0, EOL
other                              ``q = p-1``               kind 0
tail                               row ``H-1``, last pair    kind 2, EOL
=================================  ========================  ============

The first release of a frame carries SOF. ``rel_row`` is the output row of the
released pair and ``rel_col1`` is bit 1 of its left column, that is bit 0 of
``q``.

Line buffers
------------

Row sources
~~~~~~~~~~~

Line buffer ``r mod 4`` holds row ``r``. With the output row ``r`` of a step
and ``base = (r + 2) mod 4``, window rows 0 to 3 read buffers ``base`` to
``base + 3`` (modulo 4). Window row 4 reads the stream in steady and buffer
``base`` otherwise, and window row 1 reads the stream in first. This covers the
vertical edge rule at both ends, because ``H`` is a multiple of 4.

=============  =====================  ==========================
Output row     Input rows             Sources, window rows 0..4
=============  =====================  ==========================
0 (first)      2, 3, 0, 1, 2          b2, stream, b0, b1, b2
1 (stall)      3, 0, 1, 2, 3          b3, b0, b1, b2, b3
``k-2``        ``k-4`` to ``k``       b(k), b(k+1), b(k+2),
(steady)                              b(k+3), stream
``H-2``        ``H-4`` to ``H-1``,    b0, b1, b2, b3, b0
               ``H-4``
``H-1``        ``H-3`` to ``H-1``,    b1, b2, b3, b0, b1
               ``H-4``, ``H-3``
=============  =====================  ==========================

In steady, buffer ``k mod 4`` still holds row ``k-4`` ahead of the write of
row ``k``, and that old row is window row 0.

Read ahead, pack and unpack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word holds pairs ``3a`` to ``3a+2``. Each buffer has a 60-bit unpack register
that holds the rest of the current word, with the pair of the next step in bits
19:0, and moves on by one pair at every window step. When step ``n`` is the
last pair of its word or of its row, ``u_seq`` reads the next word (or word 0)
of all four buffers in its decision cycle. The data come out in cycle 0 of step
``n`` and load the unpack registers at the end of that cycle, just as step
``n`` has taken its own pair from them. The pair of the next step is then ready
whenever that step is decided, and the window rows need only the 4:1 buffer
select, whose one-hot code each row keeps in its own register.

The beat of a step is registered in cycle -1. Two gated pack registers hold
pairs 0 and 1 of the word being built. At the third pair, or at the last pair
of a row, the word is written in cycle 0 from the pack registers and the beat
register. Bits 63:60 are zero, and the pairs of a partial last word that the
row does not reach are left as they are, because they are never read.

=======================  =========================================
Cycle of step ``n``      Line-buffer event
=======================  =========================================
-1                       step decided, beat registered, next words
                         read if ``n`` ends its word or row
0                        pair taken from unpack registers and beat,
                         window pair written, unpack registers
                         loaded, word written if ``n`` completes it
=======================  =========================================

The old word ``a`` of a buffer is read in the decision cycle of step ``3a-1``
(for ``a = 0`` the last step of the row before), and the new word ``a`` is
written in cycle 0 of step ``3a+2``, at least three cycles later. A read in the
cycle of a write goes to word ``a+1``, or to word 0 of the next row, never to
the word being written, since a row has at least 8 pairs. The buffers are read
only from the last step of input row 2 on, and only at word ends.

Output FIFO and credits
-----------------------

``out_ready`` drives the load enable of the output register and the read
pointer of the FIFO directly (``load = !out_valid | out_ready``). Both pointers
are one-hot with a lap bit, so ``out_ready`` only selects between a pointer and
its rotation, and the FIFO is empty when the pointers meet on the same lap.
Each FIFO entry (22 bits, pixels and tags) has its own clock gate. The output
register is a port register and is not gated, and its flags are cleared while
``out_valid`` is low so that no control output is unknown. With one lane
``u_out`` keeps the left pixel for a cycle and writes the pair with the right
one.

A pair that leaves the FIFO returns its credit through one register to
``u_seq``, which keeps its credits as a thermometer code (bit ``k`` set while
more than ``k`` credits are held). A release shifts it down and a return up, so
the decision only selects a neighbour bit. The loop, with the lane depth of 4
of ``rmsc_lane``:

=====  ===============================================
Cycle  Event
=====  ===============================================
-1     release decided, credit spent
0      pair written, release
11     lane output valid, written into the FIFO at the end
12     pair at the FIFO head, loaded into the output
       register at the end
13     credit return high, credit count updated at the end
14     credit usable by a decision
=====  ===============================================

The loop is 15 cycles, so full rate with ``out_ready`` high needs 15 credits,
and the FIFO has ``max(16, 15 + 2) = 17`` entries. With ``LANES = 1`` the pair
is complete one cycle later and the rate is halved, and the same formula gives
18 entries. The top computes the depth from ``LANE_DEPTH``, and an assertion
checks the lane depth.

Configuration copies
--------------------

Geometry and thresholds are written into the written set of ``u_regs``,
which reads return. A CTRL write with ``commit`` set loads all 74 bits of the
committed set through one gated clock at one ``aclk`` edge, and only the
committed set leaves ``u_regs``. An SOF that falls between two writes of an
update therefore samples the last commit whole. From there the values pass
three registers:

- The sample is loaded from the committed set in the cycle after an SOF beat
  was accepted, and serves the stream checks. A commit whose B response came
  after the acceptance edge cannot reach it, because a register and its B
  response change at the same ``aclk`` edge.
- The frame copy in ``u_seq`` is loaded from the sample in the cycle after the
  sequencer starts the frame, so a later SOF waiting in the skid buffer cannot
  change the frame under way.
- The working thresholds are loaded at the frame's first release and drive
  ``u_cls``.

Register block
--------------

AW and W are taken into their own registers, in either order. A request is
carried out when it is complete and its channel has no response waiting, one
request at a time. A write that is complete goes before a read, which gives the
KDATA order of the interface document, and nothing starts while a kernel
access waits for the core. A register update and its B response happen at the
same ``aclk`` edge. ``bvalid`` and ``rvalid`` stay until taken, and the
channels take the next request only after the response, so ``bready`` and
``rready`` held high give one response for each request.

A KDATA access is allowed while ``CTRL.hold``, the sampled ``STATUS.held`` and
no core reset are all seen in the ``aclk`` domain. Words 0 to 5 go into six
gated 32-bit staging registers. The word-6 write and every KDATA read start a
kernel access, which ends with the core's done event (OKAY) or with the core in
reset (SLVERR, ``word`` and ``class`` unchanged). A write of CTRL waits
behind a kernel access like any other request, so ``hold`` stays set, and the
core idle, until the access has ended.

Clock crossings
---------------

``aclk`` edges fall on every second ``clk`` edge, and all crossings are timed
1.0 ns paths without synchronizers.

======================  ============  =========================================
Signal                  Direction     Mechanism
======================  ============  =========================================
geometry, thresholds    aclk to clk   committed levels, sampled at an SOF
``hold``                aclk to clk   level
kernel request          aclk to clk   one ``aclk`` cycle, taken once with the
                                      phase flag
kernel class, word,     aclk to clk   levels, stable while the access waits
data, lane
kernel done             clk to aclk   toggle, once for each access; the next
                                      access starts after ``aclk`` has seen it;
                                      returned to 0 as the error toggles, inside
                                      the core-in-reset level
kernel read data        clk to aclk   register loaded at done, read after the
                                      toggle
SOF and EOL errors      clk to aclk   toggles, each changing at most every
                                      second ``clk`` cycle, resets included; an
                                      error in the cycle after a flip waits one
                                      cycle, and errors that come while one
                                      waits merge with it (the STATUS bits are
                                      sticky); kept at the first edge of a core
                                      reset and returned to 0 from the second
error toggle mask       clk to aclk   registered level, ``rst`` two cycles
                                      later, as long as the core reset
``idle``                clk to aclk   level, sampled every ``aclk`` edge
``held``                clk to aclk   level, sampled every ``aclk`` edge as
                                      ``held`` and not in reset, which is 0
                                      for at least two ``clk`` cycles in every
                                      core reset; otherwise ``held`` falls
                                      only when ``hold`` is cleared, so a rise
                                      lasts until ``aclk`` samples it unless
                                      ``hold`` is cleared at that edge
core in reset           clk to aclk   registered level, at least two ``clk``
                                      cycles long
======================  ============  =========================================

The phase flag is the XOR of an ``aclk`` toggle flop and its ``clk`` sample. It
is high in the ``clk`` cycle that starts at an ``aclk`` edge, and the core
takes the request at the edge that ends that cycle, once. The toggle receivers
in ``u_regs`` follow their senders at every ``aclk`` edge, which also resets
them to the sender's value. The core-in-reset level rises one cycle after the
first ``clk`` edge that samples ``rst_n`` low (edge E) and falls two cycles
after the release (edge R). While it is set, a waiting kernel access ends with
SLVERR and no new one starts.

The toggle senders keep their values at E+1 and return to 0 at E+2 to R, so a
reset of one cycle leaves them as they are. A flip made at E therefore stays
until E+2, and ``aclk`` samples it at E+1 or E+2 before the error toggle mask
(``rst`` two cycles later, E+2 to R+2) rises. The mask covers the ``aclk``
edges that can see a return, and the first error after a release flips at
R+2, which the first ``aclk`` edge after the mask sees. The done toggle's
return comes while the core-in-reset level is high, when no access waits and
none starts. Neither reset alone creates, repeats or loses an event. At
power-up the senders take a known value only from a reset of two cycles or
more.

Resets as implemented
---------------------

The top registers ``rst_n`` and ``aresetn`` once (``rst``, ``arst``) for the
logic of each domain. The port flops also see the raw inputs, which gives the
edges of the interface document (section Resets) exactly.

=================  ==========================================================
Edge               Effect
=================  ==========================================================
E (core)           no beat taken, ``in_ready``, ``out_valid``, ``out_sof`` and
                   ``out_eol`` cleared by the raw ``rst_n``. A beat on the
                   output at E leaves.
E+1 to R (core)    the rest of the core is reset by ``rst``, except the error
                   and done toggles, which keep their values at E+1 and return
                   to 0 from E+2
R (core)           ``in_ready`` loaded with ``!hold``, ``out_valid`` stays low
E (AXI)            no request taken, the readies, ``bvalid``, ``rvalid``, both
                   responses and ``irq`` cleared by the raw ``aresetn``
E+1 to R (AXI)     registers back to their reset values by ``arst``
R (AXI)            ``awready``, ``wready`` and ``arready`` loaded with 1
=================  ==========================================================

Clock gates take ``rst`` or ``arst`` on their reset input. No flop with a reset
value sits behind a gate, except those whose gate that reset opens.

Checks
------

The RTL asserts the hazards of the control path:

- no release is decided without a credit (``u_seq``),
- no FIFO write finds the FIFO full (``u_out``),
- the oldest pair of every window is still unwritten when the lanes read it,
  at most ten writes behind the write count (``u_seq``),
- kernel requests come only while the core is idle, and never in two cycles in
  a row (``u_regs``),
- the error toggles never flip in two cycles in a row (``u_seq``), and they
  and the done toggle never change in two cycles in a row, resets included
  (``u_seq``, ``u_regs``),
- the ``held`` sample and the core-in-reset sample never read 1 together
  (``u_regs``),
- the lane output follows its input by ``LANE_DEPTH`` cycles (``rmsc``).

With ``LANES = 2`` the second store and lane stand in the generate block
``g_lane1``, so their paths are ``g_lane1.u_ks1`` and ``g_lane1.u_lane1``.
