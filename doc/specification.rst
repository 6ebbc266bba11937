Rysy-RMSC specification
=======================

Rysy-RMSC converts a Quad-Bayer raw stripe into a standard Bayer mosaic with
learned 5x5 kernels. Each output pixel is classified from the gradients of its
neighbourhood, and the class selects 25 signed coefficients that are applied to
the 5x5 window around the pixel. The block is the level ``rmsc``, hardened flat
on ASAP7 and closed at 1.0 GHz at the SS corner. With two tap lanes it produces
two output pixels per cycle, or 2.0 Gpixel/s inside a row.

The ports, registers and reset behaviour are specified in the interface
document (*Rysy-RMSC interface*). This document specifies the function, the
pipeline, the clocks and the floorplan, and derives the main sizes.

Function
--------

Images and stripes
~~~~~~~~~~~~~~~~~~

A frame arrives as one or more vertical stripes. Each stripe is sent as a
separate frame on the pixel input, starting with ``in_sof``. A stripe is ``W``
pixels wide and ``H`` rows high:

- ``W`` is a multiple of 4 from 16 to 768.
- ``H`` is a multiple of 4 from 8 to 16380.

Each beat carries two horizontally adjacent pixels of one row, the left one
(even column) in bits 9:0. A row is ``W/2`` beats, and ``in_eol`` marks its last
beat. Columns and rows are counted from 0 at the stripe's first input column and
first row. Because a stripe starts on a frame column that is a multiple of 4,
the position of a pixel in the 4x4 Quad-Bayer tile is ``(row mod 4, column mod
4)`` in stripe coordinates. The tile is::

    R R G G
    R R G G
    G G B B
    G G B B

The stripe's geometry register holds two flags, ``left_edge`` and
``right_edge``, set where that side of the stripe is a frame edge. An interior
side carries four extra columns of the neighbouring stripe. They are read as
window context and are not output. The output row therefore has

    Wo = W - 4 * (1 - left_edge) - 4 * (1 - right_edge)

pixels, which are input columns ``4 * (1 - left_edge)`` to
``W - 1 - 4 * (1 - right_edge)``. Every input row gives one output row, so the
output frame is ``Wo`` by ``H``. A frame cut into stripes in this way gives
the same pixels as the same frame sent as one stripe, as long as the whole
frame fits in 768 columns.

Edge rule
~~~~~~~~~

The window of the output pixel at row ``r`` and column ``c`` covers rows
``r-2`` to ``r+2`` and columns ``c-2`` to ``c+2``. Where it reaches beyond a
frame edge, a position is mirrored by four so that the colour of the tile is
kept. For a dimension of ``N`` positions (``W`` or ``H``):

- position ``-k`` reads position ``4-k`` (``-1`` reads 3, ``-2`` reads 2),
- position ``N-1+k`` reads position ``N-5+k`` (``N`` reads ``N-4``, ``N+1``
  reads ``N-3``).

Rows always take the rule at both ends. Columns take it only at a side whose
edge flag is set. At an interior side the four overlap columns cover the
window, so no position beyond the stripe is read there.

We write ``w[i][j]`` (``i``, ``j`` from 0 to 4) for the window pixel at row
``r-2+i`` and column ``c-2+j`` after the edge rule, so ``w[2][2]`` is the
pixel itself.

Classifier
~~~~~~~~~~

The classifier computes, for each output pixel, same-colour gradients in four
directions. Pixels four apart have the same colour, and so have the four
pixels of a quad. The quad that holds the pixel is taken at window position
``qi = 2 - (r mod 2)`` and ``qj = 2 - (c mod 2)``, with

    a = w[qi][qj], b = w[qi][qj+1], c = w[qi+1][qj], d = w[qi+1][qj+1]

The terms are:

=========  ==========================================
Term       Definition
=========  ==========================================
``dh``     sum over ``i`` of ``|w[i][0] - w[i][4]|``
``dv``     sum over ``j`` of ``|w[0][j] - w[4][j]|``
``dd``     ``|w[0][0] - w[4][4]|``
``da``     ``|w[0][4] - w[4][0]|``
``qh``     ``|a - b| + |c - d|``
``qv``     ``|a - c| + |b - d|``
``qd``     ``|a - d|``
``qa``     ``|b - c|``
=========  ==========================================

The four directional gradients and the texture sum are:

- ``g0 = dh + qh`` (horizontal)
- ``g1 = 4*dd + 3*qd`` (diagonal, top left to bottom right)
- ``g2 = dv + qv`` (vertical)
- ``g3 = 4*da + 3*qa`` (diagonal, top right to bottom left)
- ``tx = qh + qv``

Each gradient is at most ``7 * 1023 = 7161`` (13 bits), and ``tx`` at most
4092. The weights 4 and 3 bring a diagonal, which has one far pair and one quad
pair, to the scale of the seven pairs of ``g0`` and ``g2``.

The directions form a ring ``g0, g1, g2, g3``, in which each diagonal lies
between the horizontal and the vertical. The angle bin is found as follows.

1. ``m`` is the index of the smallest gradient, the lowest index on a tie.
2. Of its two neighbours in the ring, ``hi = (m+1) mod 4`` and
   ``lo = (m+3) mod 4``, ``n`` is ``hi`` if ``g[hi] <= g[lo]``, else ``lo``.
3. ``o = (m+2) mod 4`` is the opposite direction.
4. If ``2*g[n] < g[m] + g[o]``, the edge lies between ``m`` and ``n``, and the
   angle is ``2m+1`` when ``n = hi`` or ``(2m+7) mod 8`` when ``n = lo``.
   Otherwise the angle is ``2m``.

The angle bin is 3 bits. A flat window has four equal gradients and gets
angle 0.

The strength bin counts how many of the thresholds ``T0``, ``T1`` and ``T2``
the largest gradient reaches:

    s = max(g0, g1, g2, g3)
    strength = (s >= T0) + (s >= T1) + (s >= T2)

The texture bin is ``tx >= T3``. The four thresholds are 13-bit register
fields, and nothing requires ``T0 <= T1 <= T2``.

The phase is a 2-bit function of the pixel's place in the Quad-Bayer tile:

    phase = { r[1] ^ r[0], c[1] ^ c[0] }

Over the tile the phase is::

    0 1 1 0
    2 3 3 2
    2 3 3 2
    0 1 1 0

so the four pixels of a quad have four different phases, mirrored between
neighbouring quads.

The class index is ``{phase[1:0], texture, strength[1:0], angle[2:0]}``, which
addresses 256 classes.

Tap lanes
~~~~~~~~~

Each class holds 25 coefficients ``k[t]``, signed 8-bit with 6 fraction bits,
for taps ``t = 5*i + j``. A lane computes

    sum = sum over t of w[i][j] * k[t]
    y = clamp((sum + 32) >>> 6, 0, 1023)

Pixels are unsigned 10-bit values. Each product fits in 18 bits with sign, and
the sum of 25 products is exact in 23 bits (``25 * 1023 * 128 < 2^22``). The
shift is arithmetic, so the rounding is to the nearest value with halves
rounded up.

Lane 0 computes the left pixel of each output pair (even output column) and
lane 1 the right pixel. With ``LANES = 1`` lane 0 computes both pixels of a
pair, the left one first, and over a frame's steady phase the block takes
and gives one beat every two cycles. That is an average: the input buffer
takes beats in consecutive cycles at a frame start, and the output FIFO
drains at one beat a cycle after back pressure (the interface document's
section on pixel streams).

Kernel store
~~~~~~~~~~~~

Each lane has its own copy of the 256 classes, in two single-port
``fakeram_256x128`` macros addressed by the class index. Macro ``a`` holds taps
0 to 12 and macro ``b`` taps 13 to 24:

========  ===============================  ===========
Macro     Bits                             Contents
========  ===============================  ===========
``a``     ``8t+7 : 8t``, t = 0 to 12       ``k[t]``
``a``     127 : 104                        zero
``b``     ``8(t-13)+7 : 8(t-13)``, t = 13  ``k[t]``
          to 24
``b``     127 : 96                         zero
========  ===============================  ===========

The copies are always written together. Software reaches them through the
register block, one 32-bit word at a time, as the interface document
describes. The contents survive both resets and are undefined after power-up.

Architecture
------------

Units
~~~~~

=============  =====================  =================================================
Instance       Module                 Contents
=============  =====================  =================================================
``u_seq``      ``rmsc_seq``           input skid buffer, row and column counters, SOF
                                      and EOL checks, frame phase, hold, output credits
``u_lb``       ``rmsc_lb``            four ``fakeregfile_128x64`` line buffers, pack and
                                      unpack registers, row source select
``u_wrf``      ``rmsc_wrf``           window register file, 10 column-pair slots, all
                                      read ports
``u_cls``      ``rmsc_cls``           gradients, bins and class index of both pixels
``u_ks0/1``    ``rmsc_ks``            kernel store of one lane, two ``fakeram_256x128``
``u_lane0/1``  ``rmsc_lane``          25 multipliers, exact sum, rounding and clamp
``u_out``      ``rmsc_out``           output FIFO, credit return, east output register
``u_regs``     ``rmsc_regs``          AXI4-Lite slave on ``aclk``, registers, kernel
                                      access
=============  =====================  =================================================

Data flow
~~~~~~~~~

From input row 3 on, every accepted beat, and every column pair that the line
buffers supply in a phase without input, is written into the window register
file as one column pair: two pixel columns of five rows. The beats of rows 0
to 2 only fill the line buffers. Each write releases one output pair, the
pair whose window it completes. The window of output pair ``(x, x+1)`` covers
columns ``x-2`` to ``x+3``, three column pairs, and is complete when pair
``(x+2, x+3)`` is written. The release of a row's last pair comes with the
first write of the next row, since its right-hand columns are mirrored from
pairs already held. The first write of a frame's first output row releases
nothing, and after the frame's last write ``u_seq`` issues one release with no
write, for the last pair of row ``H-1``. Pairs in the overlap columns of an
interior side are written but not released.

Line buffers
~~~~~~~~~~~~

Line buffer ``r mod 4`` holds row ``r``. A 64-bit word holds six pixels (three
column pairs, bits 59:0, left pixel lowest), so 128 words hold a 768-pixel row.
The incoming row replaces the row four above it at the same word address. Each
word is read before the incoming row's word for that address is written, so the
old row is always read first. The five window rows of a column pair are taken
from the four buffers and the stream, with the edge rule applied to the row
numbers.

Window register file
~~~~~~~~~~~~~~~~~~~~

The register file is the only window storage. It holds 10 slots of one column
pair (5 rows x 2 columns x 10 bits), 1,000 flops in all, written round robin
with one clock gate per slot. A slot is overwritten by the tenth write after
its own.

Each read port has a registered slot address, a 10:1 column mux and a
registered output at its consumer, so a read takes one cycle from address to
multiplier input. There are 50 tap ports, one for each multiplier, and 30
classifier ports for the 5x6 window of a pair. The horizontal edge rule is a
remap of the read slot: at a left frame edge the pair ``(-2, -1)`` is the pair
``(2, 3)``, and at a right frame edge the pair ``(W, W+1)`` is the pair
``(W-4, W-3)``.

Pipeline
~~~~~~~~

Cycles count from the write of the pair that completes the window of output
pair ``(x, x+1)``.

=====  ========================================================
Cycle  Event
=====  ========================================================
0      pair ``(x+2, x+3)`` written, or the next row's first pair
1      classifier window registered at the classifier's ports
2-5    classifier stages, class registered at the end of cycle 5
6      kernel macros sample the class address
7      coefficients and tap pixels registered at the multipliers
8-10   lane stages: products, adder tree, rounding and clamp
11     output pair written into the FIFO
=====  ========================================================

At cycle 7 the oldest column of the window is at most nine writes old, one
write short of being overwritten. The pipeline runs on valid bits and never
stalls. ``u_seq`` releases a pair only when it holds a credit for a free FIFO
entry, and a column pair is written only when its release can be issued, so
back pressure stops the writes and no slot is overwritten early.

Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_seq`` starts with one credit per FIFO entry. A credit is spent when
``u_seq`` decides the release, in cycle -1, and returned when the pair leaves
the FIFO for the output register. The lane output is valid 4 cycles after its
input (cycle 11), the pair is written into the FIFO at the end of cycle 11 and
can leave it at the end of cycle 12, the credit return to ``u_seq`` is
registered once, and ``u_seq`` uses the credit count in the cycle after that,
cycle 14. The loop is therefore 15 cycles, and the FIFO has

    max(16, 15 + 2) = 17

entries, which lets the block run at full rate with ``out_ready`` high.

Frame phases
~~~~~~~~~~~~

Output row 0 needs input row 3, and the last two output rows need no new
input. A frame runs in five phases:

=======  ========================  ============================
Phase    Input                     Output
=======  ========================  ============================
fill     rows 0 to 2               none
first    row 3                     row 0
stall    none (``in_ready`` low)   row 1, from the buffers
steady   rows 4 to ``H-1``         rows 2 to ``H-3``
flush    none (``in_ready`` low)   rows ``H-2`` and ``H-1``
=======  ========================  ============================

Inside the steady phase a beat is taken and an output pair released in every
cycle, with no bubble between rows. The next frame's SOF is taken after the
flush phase. With ``out_ready`` held high and frames offered back to back,
the SOF beats of consecutive frames are taken ``(H+3)*W/2 + 3`` cycles
apart, ``(H+3)*W/2 + 2`` with an interior right side, which is 99.9% of the
peak rate at ``H = 3000``. With one lane (``rmsc_l1``) they are taken
``(H+3)*W + 3`` cycles apart, ``(H+3)*W + 1`` with an interior right side
(run ``probe-1.9``).

Stream errors
~~~~~~~~~~~~~

``u_seq`` counts beats against the geometry of the frame:

- A beat with ``in_sof`` and without ``in_eol`` starts a new frame. If a
  frame was in progress, the SOF error is set and the old frame ends where it
  stands.
- A beat with both ``in_sof`` and ``in_eol`` is dropped and sets the EOL
  error, and the SOF error if a frame was in progress, which ends there.
- A beat without ``in_sof`` when a frame is expected sets the SOF error and is
  dropped.
- ``in_eol`` on any beat but the last of a row, or missing on the last beat of
  a row, sets the EOL error. The beat is dropped and the frame ends there.

After an error the block takes and drops beats until the next beat with
``in_sof``, and those dropped beats set no further error. A frame that ends
early produces the pairs that its accepted writes released and nothing more.
An error sets a sticky status bit, which raises ``irq`` where enabled. The
stream never stops on an error.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Software writes the geometry and the thresholds into a written set in the
register block, in any order and at any time. A commit (``CTRL.commit``)
copies the whole written set in one ``aclk`` edge into the committed set, which
is the only set that the core reads. Inside the core the values pass through
three more copies, each loaded when the previous frame no longer needs the one
before:

- ``u_seq`` samples the committed set in the cycle after a frame's SOF beat is
  taken into its input buffer. The stream checks count that frame's beats
  against this sample from its first beat on.
- The frame copy loads from the sample when the sequencer takes the SOF beat
  out of the input buffer. It gives the sequencer its row length and edge
  flags, again from the frame's first beat on.
- The working thresholds load from the frame copy at the frame's first
  release, when the previous frame has left the classifier.

A frame therefore runs with one committed set, whatever is written or
committed during it, and an SOF that falls between two writes of an update
gets the previous commit in full. The first frame after ``aresetn`` runs with
the reset values unless a commit came first.

Hold and idle
~~~~~~~~~~~~~

The control bit ``hold`` makes ``u_seq`` finish the frame in progress and then
keep ``in_ready`` low instead of taking the next SOF. ``in_ready`` falls anyway
after a frame's last beat and stays low through the flush, so the next SOF
cannot slip into the input buffer before ``hold`` is seen. The status bit
``idle`` is set while no frame is in progress and the pipeline, the FIFO and
the output register are empty. A frame is in progress from the cycle in which
its SOF beat is taken until its last output beat has left, through the fill
phase and any pause of the input, when the pipeline itself may be empty. The status bit ``held`` is set while ``hold`` has taken
effect and ``idle`` is set; it stays set until ``hold`` is cleared. After a
stream error the block is between frames, so ``hold`` also stops it from
taking and dropping beats. Kernel
store accesses are carried out only while ``held`` is set.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the core clock at 1.0 GHz. ``aclk`` is the AXI clock at 500 MHz,
from the same source, with its rising edges aligned to every second rising
edge of ``clk``. Only ``u_regs`` runs on ``aclk``. Paths between the clocks
are ordinary timed paths of 1.0 ns, with no synchronizers, and the ``aclk``
tree is balanced to the ``clk`` tree. Events between the clocks follow three
rules:

- A one-cycle ``clk`` event that ``aclk`` must see is held for two ``clk``
  cycles or sent as a toggle. ``aclk`` samples at every second ``clk`` edge,
  so a toggle changes at most once in any two ``clk`` cycles (events that
  come faster wait and merge, where the receiver keeps a sticky bit), and a
  level whose every change ``aclk`` must see holds each value for at least
  two ``clk`` cycles.
- A toggle receiver follows its sender's current value in every cycle, and
  is never reset to a constant. A reset of the receiver's side alone therefore
  creates no event. A reset of the sender's side returns the sender to 0,
  which after an odd number of events is a change. The sender keeps its
  value at the first edge of the reset and returns to 0 from the second, so
  a flip made at the last edge before the reset stays for two ``clk`` cycles
  and is sampled, and the return keeps the first rule's spacing. A one-cycle
  reset leaves the sender as it is. The receivers raise no event while a
  return can reach them: the level that marks this is the reset two ``clk``
  cycles later, which rises at the edge at which the senders return and
  falls two ``clk`` cycles after their release. A sender takes a known value
  only from a reset of at least two ``clk`` cycles, so the first core reset
  after power-up must last that long.
- An ``aclk`` event is taken in the core once, qualified by a ``clk``-domain
  phase flag that marks the ``clk`` edge aligned with an ``aclk`` edge.

Resets
~~~~~~

Both resets are synchronous, active low, and act on their own domain alone.
ASAP7 has no scan flop with an asynchronous reset.

- ``rst_n`` resets the core. The frame in progress is dropped, and the
  pipeline and the FIFO are emptied. The register block keeps its values, and
  a kernel access that is waiting for the core ends with SLVERR.
- ``aresetn`` resets the register block, whose registers return to their reset
  values. The core finishes the frame in progress with its own copies.
- The kernel store keeps its contents through both resets.

A synchronous reset must reach flops behind a clock gate, so the clock-gate
wrapper ORs its enable with its domain's reset. The macro clock gates have a
wrapper of their own without that term (section Macro clock gates), since the
macros have no reset.

Modes
~~~~~

=========  ==============================================================
Mode       Description
=========  ==============================================================
``func``   normal operation, ``scan_en`` held at 0, ``clk`` 1.0 ns,
           ``aclk`` 2.0 ns
``shift``  scan shift and capture, both clocks at 10 ns, ``scan_en`` free
=========  ==============================================================

Full scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), balanced
to within 10%. Each chain stays on one clock or has a lockup latch where it
changes clock. ``SDFHx*`` has only QN, so the chains invert. The scan ports
stand in the RTL with ``scan_out`` tied low, and scan is inserted after
synthesis. Clock gates are ``ICGx*`` cells behind the wrapper, with ``SE`` on
``scan_en``.

The macro clocks are shut while ``scan_en`` is high, so a shift never
clocks a macro. In a capture cycle the macros' own enables decide, and they
come from flops that the shift has loaded, so a scan test can still read or
write the kernel store and the line buffers. The kernels must be loaded
again after a scan test.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The die is a rectangle of 1.6:1 with its long side east-west, as the
integrator sees it in the abstract, and the core sits 2.16 um inside it on
every side. The core is sized for 56% starting utilization, which counts the
synthesized cells with every flop as its scan version, plus the eight macros,
over the core area. With a die aspect ``a`` and a margin ``m``, the core
height ``h`` solves ``a (h + 2m) h - 2m h = A`` for the core area ``A``, and
the core width is ``a (h + 2m) - 2m``. From the netlist of the RTL freeze at
``2f3d1d4``:

==============================================  ======================
Figure                                          Value
==============================================  ======================
cell area, flops counted as ``SDFH``            4,366.9 um2
macro area (4 x 1,404.5 + 4 x 280.9)            6,741.5 um2
core area, ``(4,366.9 + 6,741.5) / 0.56``       19,836 um2
core height, from the quadratic above           110.54 um, 409 rows
core height on the row grid                     110.43 um
core width, ``1.6 x (110.43 + 4.32) - 4.32``    179.28 um (3,320 sites)
die, width x height                             183.60 x 114.75 um
die area                                        21,068 um2
die aspect                                      1.6000
starting utilization                            56.11%
==============================================  ======================

The height is rounded to the 0.27 um row, and the width follows from the die
aspect on the 0.054 um site. The margin keeps the core edge on the row, site
and M4 pin grids. The core itself is 1.62:1.

Macro placement
~~~~~~~~~~~~~~~

The macros follow the data flow from west to east. Each kernel pair stands
flush with the south edge. Pair 0 is west of the lanes with both macros
mirrored so that their pins, on the macro's west edge when unmirrored, face
east towards lane 0. Pair 1 stands flush with the east edge with its pins
facing west towards lane 1. The nearer macro of a pair faces the lanes, and
the farther one keeps a 5.4 um channel for its pins. The far macro's data
crosses the near one on M6, the horizontal layer above the macro blockage (M5
and M7 run vertically). The lanes, the register file and the classifier sit
between the pairs and in the band above them. The output stage is small (the
17-entry FIFO and the output register) and sits above pair 1 with the east
ports.

The four line buffers need a band of 33.6 um plus halos above the 84 um
kernel macros, which a core under 120 um cannot give. The floorplan script
chooses by the core height: in a core of 120 um or more they stand in the
band above pair 0, and below that as two stacked pairs in a column west of
pair 0, each pair facing an 18.36 um channel for the pack logic. The 110.43
um core takes the column (review finding R9), and the input logic has the
rows under it.

Every macro has a 2 um halo, and rows shorter than 14 um beside a macro are
cut, because they would get no tap.

The standard cells need about 40% of the free rows, so the placement leaves
space where little logic connects. The largest such space is the corner
under the line-buffer column. It is kept free on purpose. Its only
neighbours are the west input ports and the line buffers' pins, which face
their pack channels above it, and the input stage (skid buffer and stream
tracker) is a few hundred cells. On the first outline, pair 1 also stood a
column's width in from the east edge, like pair 0, and the strip east of it
held only the output stage at under 20% density while the band above the
kernel macros ran at 60 to 80% (run ``signoff-3``). With pair 1 on the east
edge that strip is gone, and the space between the pairs, where the lanes
meet the register file's read ports and the two 200-bit kernel buses, grows
by the strip's width. At placement this cut the gcells over capacity at
global route from 57 to 2, and the wire on M5 to M7 from 146,600 to
121,100 um (runs ``place-4a`` and ``place-4b``).

Pins
~~~~

===========================================  ======
Ports                                        Edge
===========================================  ======
``in_*``                                     west
``out_*``                                    east
``s_axi_*``, ``aclk``, ``aresetn``, ``irq``  north
``clk``, ``rst_n``, ``scan_*``               south
===========================================  ======

The clock enters mid-way along the south edge between the kernel pairs, and
the south pins keep clear of the kernel macros that stand on that edge.

Power grid
~~~~~~~~~~

The grid runs from M1 and M2 rails on every row through M5, M6 and M7 straps
to M8 and M9 straps, which carry the supply in from above and are the block's
supply pins. Signals route on M1 to M7. The macros' M4 supply bars are joined
by the M5 straps that cross them. The via arrays above M6 are set to the
cut pitches that the kit's rules need (78 nm for V6 and V7, 114 nm for V8).
Static IR drop is at most 3% per rail, with 2.0 mW per ``fakeram_256x128``
and 1.2 mW per ``fakeregfile_128x64`` added to the cell power.

Clock trees
~~~~~~~~~~~

``clk`` and ``aclk`` get trees balanced to each other, so that the 1.0 ns
paths between them need no hold padding. The eight macros are clocked about
50 ps earlier than the mean of the flops, which helps hold into their inputs
and gives the macro read paths more time, while their address and write
paths have more than 0.13 ns to spare at SS on the derived views. Every
macro input needs 50 ps of hold at TT and FF, and 77.9 ps at SS.

Each of the 12 macro clock pins has a clock gate of its own (section Macro
clock gates). The gates come off the tree before it is built. Each macro then
hangs on a branch: a branch buffer that is tapped from a net of the ungated
tree that drives buffers only, so that no flop's clock moves, then the gate
of each of its clock pins, placed at the pin, and a trim buffer after each
gate that drives the pin. A gate cannot drive the 25 fF pin within the clock
slew limit itself. A line buffer's read and write gates share the branch
buffer, so the tree keeps eight taps. The branch buffer stands half way
along the tap wire. The tree stage picks the tap and the branch buffer's
size (BUFx3 to BUFx16f) on placement estimates, aiming for a lead of 55 ps
at the pins (53.4 ps from release 1.7, section Wire estimates and the clock
trees), with the gate's delay in the branch and the flops' mean taken
again before each branch is tuned, since a branch on the root's net slows
the tree below it. The routed arrival differs from that estimate by up to
20 ps, so the ECO stage measures every macro pin on the extracted wires and
gives each trim buffer the size (BUFx3 to BUFx16f) whose timing comes
closest to a lead of 50 ps. The swap touches only the two short nets of the
trim, so no other branch and no flop moves. The lead is the mean flop
arrival less the pin's arrival, each the mean of the early and late arrival
at SS. It must lie between 40 and 60 ps at SS.

The ``aclk`` tree is balanced to the ``clk`` tree by buffers at the ``aclk``
port, which the tree stage adds on placement estimates. The routed ``clk``
tree came out about 14 ps slower than its estimate, so the ECO stage sizes
the first of these buffers again on the extracted wires. Release 1.7 traced
that difference to the estimates themselves and corrected them (section Wire
estimates and the clock trees).

Timing margins
~~~~~~~~~~~~~~

A ``clk`` path has 1,000 ps less 30 ps of setup uncertainty, with cells and
wires 5% slower than nominal (10% for the macros, whose timing views are
derived estimates, section Memory timing at the corners). The macro read
data comes 339.5 ps after the clock at SS (373.4 ps with the derate), which
leaves about 580 ps to register the coefficients at the lanes. Port budgets are the
specification's: 400 ps on the west ports, 450 ps on the east ports with a
10 fF load, and 1.0 ns on the AXI ports on the 2.0 ns ``aclk``. The east
output budget leaves about 520 ps for the path from ``out_ready`` through the
output register's load enable.

Speed grade ``rmsc_1200``
-------------------------

The level ``rmsc_1200`` is the same RTL laid out for the ISP's top bin:
``clk`` at 1.2 GHz and ``aclk`` at 600 MHz from the same source. The
testbench, its runs and the bench cases are the ones of ``rmsc``, and the
RTL is built with no parameter or define of its own. ``make LEVEL=rmsc_1200``
builds and signs off the grade, with its layout in ``build/rmsc_1200``, and
every target without ``LEVEL`` still builds ``rmsc``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The constraints of the grade are laid out like ``rmsc``'s. ``clk`` has a
period of 833.334 ps and ``aclk``'s period is written as exactly twice that,
1,666.668 ps, so that every second ``clk`` edge falls on an ``aclk`` edge.
With periods that are not an exact ratio, the timer would time one direction
of the paths between the clocks against the 0.01 ps or so between two
nearly aligned edges (review finding S1). A ``clk`` path has 833.3 ps less
30 ps of setup uncertainty, and the paths between the clocks are timed over
one ``clk`` period, as in ``rmsc``. The port budgets are ``rmsc``'s in
absolute time (0.4 ns west, 0.45 ns east, 1.0 ns AXI, 0.4 ns reset and
scan), because the wires and the neighbours' stages behind them do not
shrink with the clock. Scan shift is unchanged at 10 ns.

Outline
~~~~~~~

The outline comes from the grade's own netlist by the rule of the Outline
section, and the arrangement of the macros, pins and the line-buffer column
is ``rmsc``'s. The congestion map of the grade's layout is that of
``rmsc`` (67.0% mean and 86.1% at the 90th percentile between the kernel
pairs, none over capacity, run ``signoff-1200-3``), so nothing called for
another arrangement.

==============================================  ======================
Figure                                          Value
==============================================  ======================
cell area, flops counted as ``SDFH``            4,395.8 um2
macro area                                      6,741.5 um2
core area, ``(4,395.8 + 6,741.5) / 0.56``       19,888 um2
core height on the row grid                     110.70 um, 410 rows
core width, ``1.6 x (110.70 + 4.32) - 4.32``    179.712 um (3,328 sites)
die, width x height                             184.032 x 115.02 um
die area                                        21,167 um2
die aspect                                      1.6000
starting utilization                            55.98%
==============================================  ======================

The die is 0.47% larger than ``rmsc``'s, because the netlist synthesized at
833 ps has 29 um2 more cell area.

Power grid
~~~~~~~~~~

Switching power rises with the clock, and the macros' figures for the IR
analysis are 2.4 and 1.44 mW. On ``rmsc``'s grid the grade dropped 2.95%
(run ``signoff-1200-1``), with the worst point at the centre of line buffer
0, where the analysis feeds a macro's current into its M4 supply bar. Two
places carried the drop. The line-buffer macros are 8.36 um wide, so their
bars meet a core M5 strap only every 5.4 um, and the current runs up to
2.7 um along a 96 nm bar. The rows above the last M8 strap, 17 um below
the top edge, hold the line-buffer column's pack logic and are fed along
the M7 straps. The grade's grid therefore differs from ``rmsc``'s in two
ways:

- The line-buffer macros get M5 straps of their own at a 1.08 um pitch
  across their bars, joined to the M6 straps above.
- The M8 straps have half the pitch (10.8 um). M8 carries no signals, so
  the denser straps take no routing.

Trials on the first grade layout with the same power gave 2.32% for M5
straps over every macro alone and 1.14% for both changes, and straps over
the kernel macros gained nothing more (run ``pdn-1200``). The signed-off
grade drops 1.14% on ``VDD`` and 1.13% on ``VSS`` (run
``signoff-1200-3``), which leaves the chip's grid 1.86% of the 3% budget.

Clock trees
~~~~~~~~~~~

The trees are built as in ``rmsc``, with the macro branches and their trim,
and the macros lead the flops by 40 to 60 ps at SS (40.6 to 52.1 ps in run
``signoff-1200-3``). On the first grade
layout the routed ``clk`` tree was 7 ps slower than its estimate, and the
ECO stage's smallest step of the balance buffer was larger than the gap, so
``aclk`` led ``clk`` by 15.7 ps. The tree stage of the grade now balances
``aclk`` to arrive 10 ps after ``clk`` on placement estimates, and the ECO
stage sizes the balance buffer on the extracted wires from there, which
left the trees 1.2 ps apart at SS.

Closure
~~~~~~~

The released layout, timed with the grade's constraints, failed 172
endpoints by up to 100.4 ps at SS (run ``start-1200``). Every failing path
was a carry chain inside one unit, the classifier's gradient subtractors
and the lanes' adder trees, with a full adder's sum output as the largest
stage. Synthesis maps to the grade's own constraints, which puts the long
chains' full adders into SLVT, and the layout's repair sizes and swaps the
cells around them. The kit has a single full adder size, and barring the
full adders gave 10% more area for no gain, so the grade keeps them. The
grade's ECO stage repairs hold on the extracted wires to 8 ps, because the
flow, with both corners loaded, reads an input port's hold up to 4.8 ps
better than sign-off, which takes the port budgets from another reference
register. The signed-off grade has +36.5 ps of setup at SS and +9.6 ps of
hold at FF with 16.1% SLVT cells (run ``signoff-1200-3``).

Release 1.2: spare cells, decap and a change in metal
------------------------------------------------------

Release 1.2 makes the base layers of both grades ready for a fix in metal,
freezes them, and then carries one functional change in metal alone on each
grade, the held interrupt of the interface document (section EVENTS). The
bases keep the levels ``rmsc`` and ``rmsc_1200``; the changes are the levels
``rmsc_eco`` and ``rmsc_1200_eco``, under the same locked limits.

Base
~~~~

The base of each grade is release 1.1's RTL and synthesized netlist, which
is byte for byte release 1.1's, on release 1.1's die, core, rows, pins,
macro places and supply grid. Spares, decap, the hold repair by class and
the global-route reserves are the only new steps, and the 56% starting
utilization counts the function's cells alone.

Spare cells stand in clusters on a grid over the rows, placed after the
first global placement and after the scan chains are stitched, so that no
spare flop joins a chain. They are fixed and marked dont_touch, so that no
later repair moves, sizes or removes them. Every input, the flop clock
included, is on a ``TIELOx1`` of its own cluster (two a cluster, 16 loads at
most), and every output is open. All spares are LVT, since their Vt cannot
change later. A change in the register block sits on its ``aclk`` paths,
which have hundreds of picoseconds to spare in both grades, so SLVT would
add leakage for nothing there, and LVT is the flavour of most of the
design's cells.

- A normal cluster holds one ``SDFHx1`` (the design's scan flop), two
  ``INVx1``, two ``NAND2x1``, two ``NOR2x1`` and one each of ``AOI21x1``,
  ``OAI21x1``, ``XOR2x1`` and ``BUFx2``.
- The grid pitch is the one of 14.04 to 27.0 um, in steps of 0.54 um, whose
  spare gates come closest to 620, about 2% of the placed cells. Tiles in
  which ``u_regs``, ``u_seq`` and ``u_out`` hold at least 30% of the cells
  get clusters at half the pitch.
- Clusters within 22 um of the centroid of ``u_regs`` take a near mix of one
  ``SDFHx1``, three ``INVx1``, three ``NAND2x1``, five ``NOR2x1``, two
  ``BUFx2`` and one of each other type. The change needs 5 flops, 18
  inverters, 21 NAND2, 31 NOR2, 1 AOI21, 3 OAI21 and 10 buffers, and the
  place stage stops unless the near clusters hold at least twice each.

=========================  ==================  ===================
Spares                     ``rmsc``            ``rmsc_1200``
=========================  ==================  ===================
clusters, pitch            56, 18.90 um        54, 19.44 um
spare gates, area          706, 84.4 um2       684, 81.7 um2
tie cells                  127                 123
near ``u_regs``            255 gates           255 gates
control tiles, other       253, 198            231, 198
=========================  ==================  ===================

Decap fills free sites where the switching current is densest. After the
repairs on global routes, the route stage sums the power of the placed cells
(SS, default activities, propagated clocks) over tiles of 10.8 um, and puts
decap into the hottest quarter of the tiles, in at most half of each free
gap, before detailed routing, so that no wire meets it and every gap keeps
room for the ECO stage's hold buffers. The hottest tiles lie in the lanes.
The clock buffers spread their power over every tile and lead none, and the
register file's cells sit inside lane tiles.

==========================  ======================  ======================
Decap by region             ``rmsc``                ``rmsc_1200``
==========================  ======================  ======================
lanes                       2,783 cells, 308.6 um2  3,051 cells, 349.0 um2
register file               73 cells, 7.0 um2       0
clock tree                  0                       0
other                       1,203 cells, 124.1 um2  1,166 cells, 124.2 um2
total                       4,059 cells, 439.7 um2  4,217 cells, 473.2 um2
==========================  ======================  ======================

============================  =============  ===============
Utilization                   ``rmsc``       ``rmsc_1200``
============================  =============  ===============
at the floorplan              56.11%         55.98%
final, function only          58.86%         58.38%
final with spares and decap   61.51%         61.17%
============================  =============  ===============

Hold is repaired where the flow and sign-off differ. In release 1.1 a
session with both corners loaded took the port budgets from the register
nearest the mean arrival at both corners, and sign-off, one corner at a
time, from the one nearest at FF. The flow now takes sign-off's register.
With that, ``make hold-correlation`` on the released layouts still read the
flow's hold better than sign-off's by up to 3.3 ps between registers, 4.7
ps at macro inputs and 13.2 ps from input ports (its own extraction of the
port nets, and its timing of the port drivers). The ECO stage therefore
repairs hold to 3.5 ps between registers, 5 ps at macro inputs (as hold
uncertainty on the macro clock pins) and 14 ps from input ports (as a lower
minimum input delay), in its own session only, in place of the grade's 8 ps
everywhere. The tree and ECO stages balance ``aclk`` to ``clk`` at FF, where
the crossings' hold is judged, with an allowance of 7 ps for the routed
tree's extra delay, and the ECO stage sizes the first two balance buffers.
Release 1.7 derives the margins and the allowance again (section Wire
estimates and the clock trees).

The global router keeps a quarter of the vertical layers' tracks in
reserve, a fifth of M2 and M4 and a tenth of M6. Release 1.1 ended one track
over on a few gcell edges, every one horizontal and with free tracks: in the
lanes, and over the line-buffer macros, which block M1 to M4, so that M6
carries the horizontal wires there alone, and a quarter left six of its
eight tracks where an M6 strap crosses. The route stage now stops on any
edge over capacity, and both bases route globally with none.

Change in metal
~~~~~~~~~~~~~~~

The change's RTL and bench patches stand in ``eco/``. The gates of the
change are written once, as a list of spare-cell functions
(``eco/held_event.tcl``), and the metal stage
(``flow/rmsc/metal_eco.tcl``) maps them to spares on the rebuilt routed base
of each grade. Each function takes the free spare of its type nearest the
pins it connects to, the new flops join the clock leaf of a neighbouring
register, and five D pins (``irq``, ``s_axi_rdata[0]`` and ``[8]``,
``s_axi_rresp[1]`` and ``s_axi_bresp[1]``) move to new nets that OR or mask
their old input. The paths from the address ports pass a spare buffer each,
which gives them the ports' hold margin. The new flops join the ``aclk``
scan chain ahead of ``u_regs/irq``, each hop through a spare buffer, so
chain 15 grows from 332 to 337 flops. Tie cells whose spares are all taken
lose their nets. The touched nets are routed again, and the stage stops if
any instance of the base, spares, ties, taps, decap and fill included, has
another master, place or orientation.

The change's sign-off holds it to the base: ``[frozen]`` compares the base
layers, the pins, the outline and the shapes of V7, M8, V8 and M9, which
carry no signal, and goals bar any added, removed, resized or moved cell.
Signals route on M2 to M7, which the supply grid shares, so
``make supply-check`` compares every supply net's shapes with the base's
(design review, E3).

Release 1.3: the held event in the RTL, power and area recovered
----------------------------------------------------------------

Release 1.3 is a full-layer revision of both grades on release 1.2's die,
core, pins, macro places and supply grid, so that it drops into the chip's
floorplan unchanged. The held event of release 1.2 moves into the RTL, the
macro clocks are gated by their accesses, and the hold repair is rebuilt at
its causes. The levels stay ``rmsc`` and ``rmsc_1200``; the change levels of
release 1.2 and their patches have left the repository (release 1.2 is built
from its commit).

The held event in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register ``EVENTS`` at 0x02C, its bits and its behaviour are those of
release 1.2 (interface document, section EVENTS). The RTL, the model's change
and the held run are the ones that release 1.2 applied as patches, and the
held run stays an extra bench of each level, since the bench takes twelve
runs. Before any power change the RTL was proved equal to release 1.2's
shipped final netlists of both grades (run ``equiv-1.2``).

Power by window
~~~~~~~~~~~~~~~

Sign-off's power figure of releases 1.0 to 1.2 is the whole workload run,
three quarters of which are kernel loads over AXI with the stream idle. It
holds the specification's per-macro figures (12.8 mW in ``rmsc``, 15.36 mW in
``rmsc_1200``) and the kit's SRAM energy, which the kit's Liberty puts on the
macro clock pins with no condition on the enable: 1.345 pJ on each edge, so
2.69 pJ a cycle for each of the 12 pins, and every pin was clocked in every
cycle. ``make power-windows`` therefore reports power at TT in four windows
of the workload run: the steady streaming phase of the full-width frame, the
kernel-load phase, the whole run and the idle tail, each broken into the
macros' fixed figures, their Liberty energy, the clock tree and gates,
registers, logic by unit, setup and hold buffers and leakage (run
``power-1.2`` gives release 1.2's figures). From this release on sign-off's
``power_mw`` is the streaming window, the block's operating power: cycles
16,888 to 19,956 of the run, where an input and an output beat are taken in
every cycle.

In that window release 1.2 drew 65.95 mW in ``rmsc``, of which 32.6 mW was
the macros' clock-pin energy. Yet a line buffer is read once every three
cycles while the stream runs (a word holds three column pairs), only one of
the four is written, once every three cycles, and the kernel store is read
once a cycle. The line buffers' eight clock pins alone account for 21.5 mW
of edges, of which about 4.5 mW are accesses.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin gets a clock gate that opens only in a cycle that reads
or writes the macro (``rmsc_macro_clkgate``): the read and write clocks of a
line buffer follow ``ren`` and ``wen`` apart, and a kernel-store macro
follows its ``ce``. The macros' own enable pins stay as they were, so a gate
only removes edges in which the macro would have done nothing, and the read
data stays on the macro's outputs between its edges, as it did with the
enable low. The wrapper has no reset term, the macros having no reset, and
its enable is qualified with ``scan_en`` low while the gate's test input is
tied low. A macro therefore sees no edge in shift, in either reset or at idle
(``make macro-edges``, review finding P2), and the kernels are kept through
both resets as before.

The gate stands in the macro's clock branch (section Clock trees), so its
clock arrives ahead of the flops' mean by the macro's lead plus the trim
buffer and the gate itself, and its enable has that much less than a cycle,
less the gate's own setup of about 67 ps at SS. The enables come from flops
through a few gates: in the trial layouts the tightest, the grade's line
buffer reads, kept 75.8 ps of setup at SS, so no enable is taken from an
earlier register (run ``gates-1.3``, review finding P1).

Hold repair
~~~~~~~~~~~

Two causes kept release 1.2's hold buffers high. The router's hold repair
pads every end up to a slack that it keeps in hand, not only the ends under
the margin: at one route stage a single end 0.08 ps short took 726 buffers.
Every hold repair of the flow now goes through one procedure, which the
router's hook limits to the ends under the margin. And the chains, stitched
by placement alone, hopped between clock leaves in either direction. They
are still stitched at placement (membership, ends, lockups and balance,
which CI checks), and the tree stage now reorders each chain's runs between
clock tree synthesis and its hold repair: by leaf, latest first, and by
placement inside a leaf, so that every hop stays in one leaf or goes to an
earlier one. The final scan shift reads the tree stage's chain report (run
``hold-1.3``, review finding P3).

The margins are then the ones that each stage needs. The tree stage keeps
5.5 ps on placement estimates. The route stage repairs only ends below
zero on the global routes. The ECO stage repairs on extracted wires to
3.5 ps between registers, 5.5 ps between ``clk`` and ``aclk`` (release 1.2's
comparison read the crossings up to 5.4 ps better in the flow than in
sign-off; set as hold uncertainty between the two clocks), 5 ps at macro
inputs and 14 ps from input ports (release 1.7: 4.2, 5.3, 3.5 and 6.4 ps,
section Wire estimates and the clock trees).

The cells
~~~~~~~~~

The breakdown of release 1.2 (run ``power-1.2``) showed where the cells
draw power for nothing. While the stream runs, almost every register
that is clocked takes new data, and the logic by unit toggles with its
data. Among the flops clocked in every cycle, the sequencer's three 22-bit
input entries were the largest group whose data changed one cycle in
three while streaming and never during kernel loads or at idle; each now
has a clock gate opened by its own load (``u_seq`` 0.103 to 0.060 mW
while streaming in ``rmsc``). The rest are small counters and selects of
the sequencer and the output stage (about 210 flops, 0.3 mW at idle),
whose enables come from the stream ports with little time to spare, and
they were left as they are. With the macros gated, the clock tree itself
is the largest cell figure at idle (0.6 mW in ``rmsc``).

Results
~~~~~~~

Runs ``signoff-7`` and ``signoff-1200-6`` (release 1.2's figures in
parentheses, from runs ``power-1.2`` and ``hold-1.3``):

============================================  =====================================  =====================================
Target of release 1.3                         rmsc                                   rmsc_1200
============================================  =====================================  =====================================
streaming power, at least 20% below 1.2       47.82 mW, -27.5% (65.95)               58.75 mW, -25.2% (78.55)
macro clock edges at idle                     none (14.89 mW)                        none (17.97 mW)
hold buffers on scan hops, at most a quarter  20 (1,300)                             34 (740)
other classes, at most release 1.2's          macro inputs 0 (172), other 113 (176)  macro inputs 0 (209), other 108 (251)
crossings with the 5.5 ps margin              10 (363)                               83 (134)
setup at SS, hold at FF                       +52.3 ps, +3.2 ps                      +39.1 ps, +4.5 ps
IR drop, at most 3%                           0.98%                                  1.17%
============================================  =====================================  =====================================

Die, core, rows, pins, macro places and supply grid are release 1.2's:
``make release-match-check`` holds the final DEFs and abstracts of both
grades to release 1.2's digests, and the floorplan places every signal pin
from the release's list (``flow/GRADE/pins-1.2.txt``, written by
``scripts/release_pins.py`` from release 1.2's final DEFs), since the pin
placer follows the netlist and moved 131 of 194 pins in a first layout of
the grade (run ``signoff-1200-5``). Spares and decap follow release 1.2's
rules on the new netlists. The grade's global router keeps 15% of M4 in
reserve instead of 20%: the reordered chains double the scan wire, and its
first layout ended one M4 track over on one gcell edge in lane 1 with free
tracks (run ``signoff-1200-5a``).


One-lane derivative ``rmsc_l1``
-------------------------------

The level ``rmsc_l1`` is the engine for a chip that needs half the rate: one
lane, one output pixel per cycle, 1.0 Gpixel/s at 1.0 GHz. It is the same
RTL with ``LANES = 1``, which the define ``RMSC_LANES=1`` of its design file
sets, and it has the clocks, modes, port budgets, supply layers and IR limit
of ``rmsc``. ``u_ks1``, ``u_lane1`` and their two ``fakeram_256x128`` go, so
six macros remain: the four line buffers and lane 0's kernel pair. Lane 0
computes both pixels of a pair, the left one first, and reads the kernel
store in every cycle while the stream runs. The ports, the register map,
the reset behaviour and the bit-exact output are those of ``rmsc``. The
layout is in ``build/rmsc_l1``, its settings in ``flow/rmsc_l1``, and its
views carry the cell name ``rmsc_l1``.

The define reaches every run that reads the RTL: synthesis, the equivalence
checks, the four-state reset check, the held run and the macro clock edge
bench, and the sign-off command reads it from the design file. A level
check counts the synthesized macros by master (six here, eight in the
grades) and finds no ``g_lane1`` in the derivative. The derivative's vector
set is written by the same generator from the same scenarios and seeds with
the lane count as its new input, and differs from the two-lane set only in
the nine waits that cover stream work (the verification document's section
on the one-lane set).

Synthesis
~~~~~~~~~

The first synthesis of the derivative (commit ``b66f36b``) against the
plan's estimate, which took release 1.3's netlist less lane 1 and
``u_ks1``'s logic:

=====================================  ==============  ==============
Figure                                 estimate        synthesized
=====================================  ==============  ==============
cells                                  about 19,500    19,157
flops                                  about 4,680     4,474
cell area, flops counted as ``SDFH``   about 3,500     3,433.3 um2
macro area                             3,932.5 um2     3,932.5 um2
=====================================  ==============  ==============

By unit (cells, flops, cell area with the synthesized flops): ``u_wrf``
5,533, 1,164, 943.1 um2; ``u_lane0`` 5,134, 635, 797.4 um2; ``u_cls`` 3,241,
732, 507.2 um2; ``u_regs`` 1,401, 497, 215.9 um2; ``u_lb`` 1,203, 338,
1,279.9 um2 with its macros; ``u_seq`` 1,118, 377, 172.8 um2; ``u_out`` 851,
469, 183.9 um2; ``u_ks0`` 640, 256, 2,855.6 um2 with its macros. The window
register file loses lane 1's read ports but keeps its slots. ``u_out`` has
35 more flops than with two lanes: a FIFO entry more (18, since the credit
loop is one cycle longer with one lane) and the register that holds a
pair's left pixel until the right one follows.

Outline
~~~~~~~

The outline follows the rule of the Outline section on this netlist:
1.6:1, long side east-west, the core 2.16 um inside the die, 56% starting
utilization.

==============================================  ======================
Figure                                          Value
==============================================  ======================
cell area, flops counted as ``SDFH``            3,433.3 um2
macro area, 2 x 1,404.5 + 4 x 280.9             3,932.5 um2
core area, ``(3,433.3 + 3,932.5) / 0.56``       13,153 um2
core height on the row grid                     89.91 um, 333 rows
core width, ``1.6 x (89.91 + 4.32) - 4.32``     146.448 um (2,712 sites)
die, width x height                             150.768 x 94.230 um
die area                                        14,207 um2 (limit 14,800)
die aspect                                      1.6000
starting utilization                            55.94%
==============================================  ======================

Floorplan
~~~~~~~~~

The kernel macros are 84 um tall in a core of 89.91 um, so a standing pair
leaves 4.3 um above it, too little for rows: the floorplan cuts rows over a
pair where the strip is under 10.8 um. The line buffers stand as two stacked
pairs in a column at the west edge with the input logic below, as in
``rmsc``'s column arrangement. Every macro stays upright (R0, MX, MY or R180):
their supply pins are M4 bars that only cross the vertical M5 straps, and
the floorplan check rejects a turned macro. The register block is fenced in
a band 10.8 um deep under the north pins, because at the first placement it
drifted south-west to the input stage, away from its AXI pins.

Two arrangements of the kernel pair were placed, with scan flops, clock
gates, OCV and uncertainty in the timing at SS:

- (a) west: the pair flush with the south edge between the line-buffer
  column and the register file, facing east into the lane as lane 0's pair
  does in ``rmsc``, with the line-buffer data crossing it on M6.
- (b) east: the pair flush with the east edge, its pins facing west into
  the lane, and the output stage and east pins above it.

==============================================  ================  ================
Figure at placement                             (a) west          (b) east
==============================================  ================  ================
setup WNS / TNS at SS                           +22.9 ps / 0      +63.1 ps / 0
global-route wire estimate                      309,172 um        234,968 um
routing demand                                  19.3%             14.0%
congestion over the lanes, mean / p90 / max     64.2 / 82.9 /     62.4 / 80.0 /
                                                97.1%             100.0%
congestion above kernel-macro height            48.8 / 80.6 /     41.5 / 56.8 /
                                                91.2%             79.4%
line-buffer logic to ``u_wrf``, mean a bit      44.3 um           36.9 um
tap bus ``u_wrf`` to ``u_lane0``, mean a bit    8.9 um            3.9 um
kernel bus to ``u_lane0``, mean a bit           50.4 um           28.0 um
gcells over capacity                            0                 0
==============================================  ================  ================

We chose (b). In (a) the lane drifts east towards the output pins and away
from its pair, so the kernel bus is long and the paths from the macros take
the slack. In (b) the lane sits between the window register file and the
pair, and the output stage has the east pins beside it. Bus lengths are
half-perimeter lengths of placed pins (``scripts/bus_lengths.tcl``). The
setting ``kernel_side west`` rebuilds (a).

Pins
~~~~

The pins keep the grades' edges and order: pixel input on the west edge,
output on the east edge, AXI and ``irq`` on the north edge, clocks, resets
and scan as in ``rmsc``. The floorplan takes the order of ``rmsc``'s pin
list and spaces the pins of each edge evenly over its free span on this
die, at least two tracks apart. North and south pins stay off the span
above the kernel pair and its halo.

Power grid
~~~~~~~~~~

On ``rmsc``'s grid, with 2.0 mW per ``fakeram_256x128`` and 1.2 mW per
``fakeregfile_128x64``, this die dropped 5.2% on ``VDD`` in the router's own
analysis at placement. Two things carried it. At ``rmsc``'s 21.6 um M8 pitch
only four strap pairs fit the 89.91 um core and left 21 um of rows under the
north edge on the M7 straps alone. The densest drop was on the rails between
core M5 straps in the lane, which packs tighter than in the grades. The
derivative's grid therefore has:

- M8 straps at 10.8 um (eight pairs, from 4.86 um above the core's south
  edge), as in ``rmsc_1200``. M8 carries no signals.
- Core M5 straps at 2.7 um, half ``rmsc``'s pitch.

The estimate fell to 4.7% with the M8 change and to 1.9% with both. Every
macro gets M4 to M5 vias (654 and 763 on the kernel macros' ``VDD``, 132 on
each line buffer's), which ``make macro-vias-check`` counts on the final
DEF of every level, and sign-off's ``macros`` and ``grid`` checks pass on the
placed trial.

Clock trees and closure
~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in the grades: a clock gate for each of the ten
macro clock pins between the macro's branch buffer and its trim, the scan
chains reordered by clock leaf in the tree stage before its hold repair,
``aclk`` balanced to ``clk``, and hold repaired at each class's margin. No
setting of the tree or the repair differs from ``rmsc``'s. The derivative
closed on its first layout (run ``signoff-l1-1``): +44.9 ps of setup at SS,
+22.5 ps of hold at SS and +2.5 ps at FF, no global-route overflow, 2.2% SLVT
cells, the macro pins 43.4 to 49.8 ps ahead of the flops at SS, and a static
drop of 0.36% at the streaming power of 27.88 mW.


Memory timing at the corners
----------------------------

The kit gives both memories one timing view, at the typical corner (0.7 V,
25 C): clock to output 218 ps and setup and hold 50 ps, flat over slew and
load, with an output transition that follows the load (9 ps at 5 fF, 227 ps
at 500 fF). Up to release 1.4 every corner read that view, and the
constraints' 10% cell derate on the memories stood for the corners. The
kit's own cells move much further, so release 1.5 derives a slow and a fast
view of each memory from the typical one by the kit's own corner ratios,
and every timing run of every level reads them.

Ratios
~~~~~~

``scripts/memory_views.py`` reads the kit's Liberty files as installed and
measures, at the middle of each table (40 ps input slew, 5.76 fF load, or
40 ps on both pins of a check), the delay at SS and at FF against TT of a
flop's clock to output (``DFFHQNx1``) and a buffer's input to output
(``BUFx2``), rise and fall apart. It does so for the kit's SRAM flavour,
whose devices are the nearest to a memory array, and for every Vt flavour
that the flow may place (R, L, SL). The largest SS ratio and the smallest
FF ratio are taken. The flops' setup times are measured in the same way, and
a ratio is formed only where the typical value is positive.

=======  ============================  ==============  ==============  =============
flavour  arc                           SS/TT rise      SS/TT fall      FF/TT (r, f)
=======  ============================  ==============  ==============  =============
SRAM     ``DFFHQNx1`` clock to output  1.519           **1.557**       0.695, **0.693**
SRAM     ``BUFx2``                     1.471           1.466           0.717, 0.723
R        ``DFFHQNx1`` clock to output  1.468           1.483           0.713, 0.714
R        ``BUFx2``                     1.444           1.381           0.722, 0.747
L        ``DFFHQNx1`` clock to output  1.423           1.431           0.738, 0.740
L        ``BUFx2``                     1.419           1.344           0.740, 0.770
SL       ``DFFHQNx1`` clock to output  1.387           1.389           0.767, 0.768
SL       ``BUFx2``                     1.390           1.316           0.762, 0.796
SL       ``DFFHQNx1`` setup            **1.930**       0.546           1.000, 0.854
L        ``DFFHQNx1`` setup            1.708           (0 at TT)       0.667, -
R        ``DFFHQNx1`` setup            1.572           (0 at TT)       0.615, -
SRAM     ``DFFHQNx1`` setup            1.508           (-5 ps at TT)   0.679, -
=======  ============================  ==============  ==============  =============

The SRAM flavour's flop falls slowest, so the slow view takes 1.557 and the
fast view 0.693. Over the whole table the same flop's ratio runs from 1.39
to 1.65 at SS, so the middle point is an estimate, and the 10% derate on top
(1.71 in all) covers the table's worst. The flops' setup grows by up to
1.930 at SS, faster than their delay, so the slow view's setup takes that
ratio. The flops' hold at FF moves by -4.2 to +2.2 ps against TT, about as
much in either direction, so the fast view keeps the typical hold and setup.
That is an assumption, not a measurement of a memory.

The views
~~~~~~~~~

The slow view multiplies the typical view's clock-to-output delays, output
transitions, minimum period and hold times by 1.557 and its setup times by
1.930; the fast view multiplies delays and output transitions by 0.693.
Power tables, capacitances and the 227 ps ``max_transition`` stay typical,
and each view takes the nominal voltage and temperature of the kit's
corner. The kit gives ``fakeram_256x128``, ``fakeregfile_128x64`` and, from
release 1.6, ``fakeram7_256x256`` the same typical arcs, so the three
memories' derived arcs are equal; with the constraints' derate where it
applies:

=====================  ==========  ================  ================
figure                 typical     slow view (SS)    fast view (FF)
=====================  ==========  ================  ================
clock to output        218 ps      339.5 ps          151.0 ps
with the 10% derate    196-240 ps  373.4 ps (late)   135.9 ps (early)
output transition      9-227 ps    14.0-353.5 ps     6.2-157.2 ps
setup                  50 ps       96.5 ps           50 ps
hold                   50 ps       77.9 ps           50 ps
minimum period         157 ps      244.5 ps          157 ps
=====================  ==========  ================  ================

The wide memory differs from the narrow one only in its names, its data
width (256 bits) and its area (2,751.9 um2 in the Liberty view, 33.25 x 84
um in the abstract), and the script derives its views unchanged. Each
view's power tables keep the kit's 1.345 pJ a clock edge for every memory.

``make memory-views`` writes both views of each memory into
``build/memory`` at build time from the kit's installed files, never into
the repository, and again only when the script or a kit file changes. The
script stops on a unit, template, library group, pin attribute, arc or
table that it does not know, and ``make memory-views-check`` shows it
refusing five damaged copies of the typical views (a time unit in ps, a
falling-edge arc, a transition table in a setup arc, a template with a load
axis on a check, and a pulse-width limit on the clock pin).

Synthesis, every stage of the flow, the project's timing reports (timing
classes, clock check, register file report, hold correlation, memory paths,
the block's timing models) and sign-off read the same files: sign-off
through the configuration's ``[[macro]]`` entries, which give a view by role
(slow, typical, fast) at a path outside the layout folder, so that a
released layout is judged by the same views with ``-D layout=``. Power and
IR stay at TT on the typical view. The 10% derate stays in both modes'
constraints, because the views remain estimates.


Macro clock lead
~~~~~~~~~~~~~~~~

The macro clock pins lead the flops (section Clock trees), which gives the
read paths time and takes it from the paths into the macros and from each
macro clock gate's enable, since the gate stands ahead of its trim buffer.
The lead is therefore bounded by three groups. For each macro clock pin the
clock check takes the worst slack of the paths into the macro, of the paths
out of it and of its gate's enable, and from them the lead at which the
first of the three would reach zero: at SS a larger lead costs the inputs
and the enable, a smaller one the outputs; at FF a larger lead costs hold
out of the macro and a smaller one the enable's hold. Hold into a macro at
FF bounds nothing, because it is repaired by buffers, counted as their own
class, which a smaller lead would add to. The intersection over all pins is
the derived window, and the design's window of 40 to 60 ps at SS (15 to
50 ps at FF) must lie inside it.

On the derived views the windows are wide (runs ``signoff-9``,
``signoff-1200-8``, ``signoff-l1-3``):

=================================  =================  =================  =================
At SS                              ``rmsc``           ``rmsc_1200``      ``rmsc_l1``
=================================  =================  =================  =================
derived window                     -389.9 to 254.9    -170.4 to 166.8    -372.3 to 301.7
kernel-store gate enables          378.3 to 421.8     197.4 to 297.7     430.2 to 430.7
line-buffer read gate enables      205.8 to 210.8     122.0 to 126.6     253.9 to 258.6
line-buffer write gate enables     484.3 to 494.1     252.5 to 264.5     493.1 to 507.6
=================================  =================  =================  =================

Figures are in ps; the enables' figures are their setup slack at SS. The
line-buffer read gates bound the window above and the kernel reads below,
and at FF the window is -108.5 to 99.6 ps, -128.4 to 104.2 ps and -107.5 to
108.6 ps. The design's windows lie inside with at least 106 ps to spare at
SS (``rmsc_1200``, 166.8 against 60 ps) and 49 ps at FF, so the lead stays
as it was, and no enable is taken from a register one cycle earlier.

Kernel store in one 256x256 memory a lane ``rmsc_k256``
-------------------------------------------------------

The level ``rmsc_k256`` is the two-lane engine at 1.0 GHz for a chip whose
memory set offers a single-port memory of 256 words of 256 bits,
``fakeram7_256x256`` (33.25 x 84 um, 2,793 um2), which holds a class's 200
coefficient bits in one word. Each lane's kernel store is one such macro in
place of two ``fakeram_256x128``, so six macros remain: two kernel stores
and the four line buffers, 6,709.6 um2 against 6,741.5. The ports, the
register map, the cycle behaviour and the bit-exact output are ``rmsc``'s,
and the locked bench runs the two-lane vector set unchanged. The layout is
in ``build/rmsc_k256``, its settings in ``flow/rmsc_k256``, and its views
carry the cell name ``rmsc_k256``.

The kernel store chooses by the define ``RMSC_KERNEL_WIDE``, which only the
derivative's design file sets: one wrapper ``rmsc_sram_256x256`` (instance
``u_sram``) with one macro clock gate, written with ``{56'd0, stage_data}``
and read as ``rdata[199:0]``. The address, the enables, the staging words,
the readback and the read phase are those of the pair, whose words it
concatenates. Without the define the preprocessed RTL is release 1.5's,
token for token, and the three released levels rebuild byte for byte.

The define reaches every run that reads the RTL: synthesis, the equivalence
checks, the four-state reset check, the held run, the macro clock edge
bench (ten macro clock pins: one a kernel store, two a line buffer),
coverage, mutants and the mutant proof, and the sign-off command reads it
from the design file. Every script, make rule and constraint that names a
memory takes the level's memories from its design file (section Scripts
that name a memory below).

Synthesis
~~~~~~~~~

The first synthesis of the derivative (commit ``29ecfd0``) against the
plan's estimate:

=====================================  ==============  ==============
Figure                                 estimate        synthesized
=====================================  ==============  ==============
cells, macros included                 about 25,000    24,731
flops                                  as ``rmsc``     5,309
cell area, flops counted as ``SDFH``   about 4,360     4,356.8 um2
macro area                             6,709.6 um2     6,709.6 um2
=====================================  ==============  ==============

``rmsc``'s netlist of the same sources has 25,045 cells. Each kernel store
has one macro and one macro clock gate fewer (617 cells against 619), and
the rest of the difference is the window register file (5,452 cells
against 5,741), which synthesis maps differently when its loads change; the
flops are the same 5,309.

Outline
~~~~~~~

The outline follows the rule of the Outline section on this netlist.

==============================================  ======================
Figure                                          Value
==============================================  ======================
cell area, flops counted as ``SDFH``            4,356.8 um2
macro area, 2 x 2,793.0 + 4 x 280.9             6,709.6 um2
core area, ``(4,356.8 + 6,709.6) / 0.56``       19,761 um2
core height on the row grid                     110.43 um, 409 rows
core width, ``1.6 x (110.43 + 4.32) - 4.32``    179.28 um (3,320 sites)
die, width x height                             183.600 x 114.750 um
die area                                        21,068 um2 (limit 21,250)
die aspect                                      1.6000
starting utilization                            55.90%
==============================================  ======================

The rule lands on ``rmsc``'s frozen die to the row and the site: the
derivative's netlist is 0.3% smaller in cells and its macros 0.5% smaller
in area, which the rounding onto the row grid takes up.

Floorplan
~~~~~~~~~

The line buffers stand as in ``rmsc``: two stacked pairs in a column at the
west edge with the input logic below. Each lane's kernel macro stands where
its pair stood, flush with the south edge: lane 0's against the line-buffer
column, its pins facing east into the lane, lane 1's flush with the east
edge, its pins facing west. The pair's 5.4 um pin channel and the kernel
bus that crossed the farther macro on M6 are gone, and lane 0 gains 5.6 um
of rows. Every pin of the wide macro is on M4 on one edge: its 200 live
read bits on a 0.144 um pitch over the lowest 28.7 um, the write bits above
them, address, enables and clock at the top.

The read bits can face the lane low (R0 and MY, read bits south) or high
(mirrored top to bottom: MX and R180, read bits north); the macro is never
turned by 90 degrees, since its supply bars are horizontal M4. Three
placements were made, with scan flops, clock gates, OCV and uncertainty in
the timing at SS on the slow memory view (``kernel_read_edge`` in the
derivative's settings):

- (a) both read edges south: lane 0's macro in MY, lane 1's in R0;
- (b) both north: lane 0's in R180, lane 1's in MX;
- (c) lane 0's south (MY) and lane 1's north (MX), where each lane's
  coefficient registers stood in (a) and (b).

==============================================  ==============  ==============  ==============
Figure at placement                             (a) south       (b) north       (c) mixed
==============================================  ==============  ==============  ==============
setup WNS / TNS at SS                           +46.9 ps / 0    +42.9 ps / 0    +45.7 ps / 0
hold WNS at FF (before the tree)                +1.3 ps         +2.8 ps         +1.4 ps
kernel read into ``coef_q``, worst, SS          +544.2 ps       +553.2 ps       +555.7 ps
global-route wire estimate                      324,752 um      330,482 um      333,221 um
tightest gcell area                             97%             97%             104%
congestion at lane 0's read edge, mean / p90    61.1 / 78.4%    70.2 / 77.8%    59.9 / 77.8%
congestion at lane 1's read edge, mean / p90    48.7 / 58.3%    67.6 / 80.6%    67.0 / 81.1%
congestion between the macros, mean / p90       63.5 / 82.9%    60.5 / 80.6%    63.0 / 83.3%
congestion above the macros, mean / p90         57.2 / 72.2%    68.2 / 83.3%    61.4 / 80.6%
kernel bus to lane 0, mean a bit                12.2 um         26.1 um         12.2 um
kernel bus to lane 1, mean a bit                34.9 um         20.1 um         15.8 um
==============================================  ==============  ==============  ==============

The read path runs 373.5 ps of the macro's arc (the slow view's 339.5 ps
with the late 10%) and keeps more than 540 ps in every trial, so it decides
nothing. In (a) both read edges are the least crowded and the rest of the
lane keeps the most slack and the least wire. In (b) the read bits land
where the lanes' upper halves already crowd, and the band above the macros
fills. The mixed trial (c) brings lane 1's coefficient registers to face
its read pins and gives the shortest buses, but piles lane 1's registers
into its upper half: global routing at the route stage then left one M5
gcell edge one track over at (118.6, 74.1) um, and the flow stops there.
We chose (a). Lane 0's coefficient registers face its read pins (x 72.6 to
94.1 um against the pin edge at 70.5 um, y 3.0 to 35.4 um over the read
bits' 2.2 to 30.9 um); lane 1's stand 11 to 38 um west of its read pins and
reach 24 um above them (y 20.0 to 55.1 um), where the lane's multipliers
pull them. Regions at the read edge are 10.8 um deep over the span of the
read pins that drive a load (``make congestion-map``); bus lengths are
half-perimeter lengths of placed pins (``scripts/bus_lengths.tcl``); the
read path is from ``make memory-paths MEMORY_PATHS_SPEF=placement``.

Placing a mirrored macro took one change: the floorplan rounds each
macro's y down onto the 0.048 um M4 pitch, and the tracks lie at 0.012 +
0.048k um. In R0 and MY the wide macro's pin centres (``rd_out[0]`` at
0.060 um) fall on them; in MX and R180 they are 83.940 um above the origin,
half a track off, and so are all 523 signal pins. The floorplan now moves a
macro up until its first signal pin's centre is on an M4 track (24 nm in
MX and R180, nothing in R0 and MY, so the released levels are unchanged),
and the floorplan check holds every macro signal pin's centre on an M4
track. On a trial in R180 and MX at the plain rounding
(``macro_pins_on_tracks 0``) the check fails (1,046 of 1,886 pin shapes off,
every signal pin of both kernel macros, are off
the tracks); on the chosen floorplan all 1,886 are on them, and on the
released levels' all 1,908 and 1,374.

Scripts that name a memory
~~~~~~~~~~~~~~~~~~~~~~~~~~

No script names a memory master. Make reads the level's memories from the
``macros`` list of its design file (``LEVEL_MEMORIES``) and passes them on:
to synthesis (Liberty and abstracts), to the flow (``FLOW_MEMORIES``, from
which every stage and the project's timing scripts take the kernel store's
and the line buffers' masters by family), to the equivalence runs (their
memory views), to the GDS merge (the memories' abstracts; the black-box
pattern covers the ``fakeram7`` family), to the mutant proof (design file,
defines and boxes), to the macro clock edge bench (the masters it probes),
and to the floorplan, level, utilization, macro-via and scan shift checks.
The memory views of every level's memories are derived together, and each
level's runs read only its own. The derivative's constraints put the
memories' derate on ``fakeram7_256x256`` and ``fakeregfile_128x64`` and
source the port groups and budgets that ``rmsc`` and ``rmsc_l1`` source,
and those files are inputs of every layout stage of the three levels. A
master that the design file does not name stops synthesis, the flow and the
checks. The list was found by searching the repository for the memory
families and the default design file.

Each changed check was seen to fail on the derivative: the level check on
``rmsc``'s netlist under the derivative's design file (no
``fakeram7_256x256``, four ``fakeram_256x128``), the floorplan check on the
trial at the plain rounding, the utilization and macro-via checks given
``rmsc``'s memory abstracts, the scan shift simulation given the default
design file, the edge bench with a wrong pin name and without its memory
defines, and the mutant proof with a memory that the design file does not
name. The three released levels rebuilt byte for byte on these scripts.

Power grid
~~~~~~~~~~

``rmsc``'s grid serves: 21.6 um M8 pitch, core M5 straps at 5.4 um, and
the macro grid's M4 to M5 vias where the straps cross each macro's M4
bars. A wide macro takes the same straps across its 33.25 um as the pair
did across its two macros, 654 to 770 vias a rail on each (88 on each line
buffer's, ``make macro-vias-check``). With 4.0 mW on each wide macro and
1.2 mW on each line buffer the static drop is 0.95% on ``VDD`` and 0.84%
on ``VSS`` at the streaming power (sign-off's ``ir`` check).

Clock trees and closure
~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in ``rmsc``: a clock gate for each of the ten macro
clock pins between the macro's branch buffer and its trim, the scan chains
reordered by clock leaf in the tree stage, ``aclk`` balanced to ``clk``. The
first layout signed off (run ``signoff-k256-1``) with 303 hold buffers, 207
of them on crossings from the register block's staging words (``aclk``)
into the kernel stores' stage registers (``clk``), which sit under their
clock gates at the end of the ``clk`` tree. At the route stage, with both
corners loaded and the clock nets timed on global-route estimates, the
``clk`` tree's latency at FF read up to 22 ps over its extracted value at
those registers, against 9 ps on the small ``aclk`` tree, so 230 crossings
read hold misses of up to 16 ps that the extracted wires do not show, and
the route stage's repair padded them. The derivative's settings therefore
leave hold to the ECO stage, on extracted wires with each class's margin,
unless the route stage reads a miss of more than 15 ps
(``route_hold_margin``); setup is then repaired there only where it misses.
Release 1.7 corrected the estimates for every level, and the derivative's
setting went (section Wire estimates and the clock trees).
The second layout (run ``signoff-k256-2``) has 90 hold buffers and none on
a crossing, and its crossings keep 5.8 ps of hold at FF on the flow's
extracted wires.

=========================================  ==================  ==================
Figure, at SS unless named                 ``signoff-k256-2``  ``signoff-k256-1``
=========================================  ==================  ==================
setup                                      +38.5 ps            +37.8 ps
hold at SS / at FF                         +15.9 / +2.5 ps     +16.9 / +3.3 ps
scan shift                                 +4,803.7 ps         +4,802.8 ps
hold buffers, all                          90                  303
of them on scan hops                       37                  38
of them on crossings                       0                   207
of them on memory pins                     0                   0
of them elsewhere                          53                  58
SLVT share of cells                        4.2%
macro clock pins' lead at SS               45.7 to 52.7 ps
macro clock pins' lead at FF               29.8 to 38.9 ps
derived lead window at SS                  -327.0 to 290.1 ps
derived lead window at FF                  -128.1 to 103.7 ps
tightest gate enable (line-buffer read)    242.4 ps
``aclk`` minus ``clk`` at SS / FF          11.0 / -0.1 ps
utilization, start / final                 55.90 / 57.92%
with spares and decap                      61.16%
=========================================  ==================  ==================

Against ``rmsc``'s release 1.4 (scan hop 20, crossings 10, memory pins 0,
other 113), the crossings are no longer above it; the 37 scan-hop buffers
stand on hops whose capture clock is within 5 ps of the launch (16 of them
in the window register file's pair slots), short hops rather than clock
branches that part. The kernel gates' enables keep 402.4 and 451.3 ps, the
line buffers' write gates 393.7 to 413.3 ps, and no enable needed an
earlier register. Spares are 799 gates in 65 clusters (238 near the
register block) and decap 4,663 cells (545.6 um2), by release 1.2's rules
(``make spare-check``).

Power
~~~~~

Power at TT by window (``make power-windows``, release 1.3's windows), on
the layouts of runs ``signoff-k256-2`` and ``signoff-9``:

==========================================  ============  ============
Window, mW at TT                            rmsc_k256     rmsc
==========================================  ============  ============
streaming (sign-off's power figure)         42.11         48.69
kernel load                                 15.03         15.42
whole workload run                          21.06         22.80
idle, clocks running                        14.89         15.21
of streaming: memory figures                12.80         12.80
of streaming: memory Liberty energy         10.14         15.58
of which the kernel stores' clock pins      5.38          10.76
of streaming: clock tree and gates          2.63          3.01
of streaming: leakage                       0.80          1.07
energy per output pixel, streaming          21.1 pJ       24.3 pJ
==========================================  ============  ============

Each kernel macro takes a clock edge in every streaming cycle, as each
macro of a pair did, and the kit's model gives the wide macro the same
1.345 pJ a clock edge as the narrow one, so the kernel stores' clock-pin
energy halves with half the macros, and with it most of the 6.6 mW. That
saving is the model's: a real 256-bit access reads and drives twice the
bits of a 128-bit one and costs more than it, so the figure is an estimate
until the memory's own figure is known, as the 4.0 mW a macro for IR is.
The memory figures are the specification's 4.0 mW a wide macro (2.0 a
narrow one in ``rmsc``) and 1.2 mW a line buffer. The macros take no clock
edge at idle.

Hand-off
~~~~~~~~

``make views LEVEL=rmsc_k256`` writes the derivative's views under the
grades' file names with the cell name ``rmsc_k256``, and the derived slow
and fast views of ``fakeram7_256x256`` and ``fakeregfile_128x64`` beside
them. The view check on the kernel read into ``coef_q`` finds the hand-off
set within 1.6 ps of sign-off at SS (589.1 against 587.6 ps) and 0.2 ps at
FF (64.7 against 64.9 ps), and fails with the kit's typical view, by 136.9
and 60.1 ps.


Wire estimates and the clock trees
----------------------------------

Release 1.7 lays every level out again on wire estimates that agree with
the flow's extraction; the RTL, the bench, the limits, the synthesized
netlists and each level's die, core, rows, pins, macro places and supply
grid are release 1.6's.

The estimates
~~~~~~~~~~~~~

The tree stage times the clock on placement estimates and the route stage
on the global routes; both read the platform's per-layer figures. Paired
with the ECO stage's first extraction of the same route database on
release 1.6's four layouts (run ``wires-1.7``), the global-route estimate
read the ``clk`` tree 13 to 27 ps late at its sinks at SS on the mean (up
to 34.5 ps at one sink) and ``aclk`` 4 to 9 ps late, so the crossings from
``aclk`` into ``clk`` read 9 to 21 ps less hold than they have; the
placement estimate read ``clk`` 1 to 10 ps late. The causes: the global
router gives clock trunks M3 to M5 where the detailed router lays them on
M6 and M7 on double spacing; the platform's resistances of M2 to M4 lie
13 to 58% over the extraction rules'; the trunks' double spacing gives
them 0.13 to 0.17 fF/um where the figures give 0.15 to 0.19; and the tree
stage's M5 clock wire changed nothing, since the router's placement
estimates price trunks by the per-layer figures and leaves by the signal
wire. The same per-layer figures price the trunks in both estimates, so
no set of them mends both (the best left the global-route estimate 12 ps
late).

The estimates now foretell the extraction from its own rules file and cut
resistances, which the router can do (one of its hooks). The flow library
applies, after the technology is read: the platform's figures, the supply
layers' resistances (M8 8.4, M9 8.9 ohm/um), the cut resistances (V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm, the platform's via figures,
which sign-off's extraction takes too) and then the rules. These are data
of the flow library, inputs of every stage and of every script that times
on estimates; no script sets its own. On release 1.6's layouts the means
came within 3 ps of the extraction at every tree level and within 2 ps on
the crossings at FF at all four levels, and at SS on ``rmsc``; at SS five
means missed by 0.3 to 1.8 ps (crossings of ``rmsc_1200``, ``rmsc_l1`` and
``rmsc_k256``, ``rmsc_k256``'s sinks at tree level 6). Single sinks still
lie up to 6.2 ps off and single crossings up to 6.7 ps, where a routed leaf
takes another way than the estimate's tree.

The clock trees
~~~~~~~~~~~~~~~

- The tree builder builds on the platform's figures, as before, and the
  tree is timed on the rules from there on. Built on the rules its trees
  came out 18 to 46 ps faster at the flops, ahead of what the macro
  branches reach from the root.
- One buffer stands under the ``clk`` root for the flops' branches, and the
  macro branches tap the root's own net ahead of it: built on the figures,
  the line buffers' branches came 8 to 16 ps after their aim even from the
  root, where the old estimates' late reading of the flops had hidden it.
  The flops come about 20 ps later and the branches ahead of their aim,
  and the ECO stage's trim buffers slow them to the lead.
- The ``aclk`` balance follows the macro branches, whose taps slow the
  flops, and aims ``aclk`` 0.8 ps behind ``clk`` at FF on the estimate (was
  7 ps, which also stood for the branches); the macro branches aim 3.4 ps
  early of the 50 ps lead (was 5 ps). Both come from the grades' pairs
  (``make clock-settings``, ``flow/lib/clock_settings.tcl``, generated).
- The ECO stage's ``aclk`` balance holds the gap at SS within 12 ps as well
  as at FF within 3 ps; the clock check holds both to 15 ps.
- ``rmsc_1200``'s global router keeps 15% of M5 (was 20%): one vertical edge
  in lane 1's adders ended one track over with free tracks.

Hold margins
~~~~~~~~~~~~

The ECO stage repairs hold on the extracted wires to the most that the
flow reads hold better than sign-off at FF on each class (``make
hold-correlation`` on the new layouts of ``rmsc`` and ``rmsc_1200``),
rounded up to 0.1 ps, plus a guard of 1.0 ps: 4.2 ps between registers,
5.3 ps on crossings, 3.5 ps at macro inputs and 6.4 ps from input ports
(were 3.5, 5.5, 5.0 and 14.0). Every level keeps +3.8 to +4.8 ps of hold at
FF at sign-off. ``rmsc_k256``'s ``route_hold_margin`` went: its route stage
repairs hold as the others' do.

Results
~~~~~~~

Runs ``signoff-10``, ``signoff-1200-9``, ``signoff-l1-4`` and
``signoff-k256-3`` (commit ``123bc00``); release 1.6's in brackets:

==========================================  ==================  ==================  ==================  ==================
Figure                                      ``rmsc``            ``rmsc_1200``       ``rmsc_l1``         ``rmsc_k256``
==========================================  ==================  ==================  ==================  ==================
setup at SS, ps                             +43.8 (+47.4)       +38.0 (+54.8)       +60.4 (+47.1)       +31.2 (+38.5)
hold at SS / FF, ps                         +18.9 / +3.8        +15.5 / +4.6        +20.9 / +4.6        +16.5 / +4.8
hold buffers (on crossings)                 94 (0), was 301     81 (0), was 196     116 (57), was 105   155 (94), was 90
                                            (143)               (53)                (11)                (0)
SLVT share                                  4.6% (3.1%)         19.2% (23.9%)       2.9% (2.2%)         5.0% (4.2%)
streaming power, mW                         47.72 (48.69)       58.31 (59.51)       27.72 (27.84)       42.58 (42.11)
macro lead at SS, ps                        47.1 to 50.9        45.9 to 50.7        46.8 to 52.4        46.7 to 51.6
==========================================  ==================  ==================  ==================  ==================

``rmsc_1200``'s setup came from its route stage's repair against the old
global-route estimate's pessimism (+0.78 ps read where the extraction gave
+42.9); the corrected estimate misses nothing there, and its SLVT share
fell with it. ``rmsc_l1``'s and ``rmsc_k256``'s crossing buffers come from
the tree stage's repair at 5.5 ps on placement estimates into the kernel
stores' stage registers and the sequencer's sampled thresholds, which the
old allowance of 7 ps had left about 3 ps of extra hold. The record of
release 1.7's sign-off runs gives every figure by level.


Release 1.8: streaming power
----------------------------

Release 1.7 streams at 47.72 mW in ``rmsc`` and 58.31 mW in ``rmsc_1200``
over the steady phase of the full-width frame at TT (runs ``signoff-10``
and ``signoff-1200-9``). Release 1.8 aimed at 4% less, 45.81 and 55.98 mW,
from three candidates. We measured each on release 1.7's layouts before
any RTL change (run ``power-1.8``) and laid the largest, the kernel hold,
out in full (run ``hold-1.8``). None reaches the aim at the grades, where
each falls under the rule that a step must gain 0.3 mW at both. The
kernel hold is made at ``rmsc_l1`` alone, where it gains 0.48 mW, and the
two-lane levels keep release 1.7's netlists and layouts.

=================================  ==============  ===============  ==============  ===================
Candidate                          ``rmsc``        ``rmsc_1200``    ``rmsc_l1``     Outcome
=================================  ==============  ===============  ==============  ===================
kernel hold, study                 +0.355 mW       +0.327 mW        +0.442 mW       see below
kernel hold, full layout           -0.30 mW        +0.41 mW (grown  +0.48 mW        made at ``rmsc_l1``
                                                   die)
clock gates on idle registers      +0.130 mW       +0.155 mW        +0.135 mW       left out
ECO power recovery at its margin   0.00 mW         0.00 mW          not run         left out
=================================  ==============  ===============  ==============  ===================

Kernel hold
~~~~~~~~~~~

A lane's column phase, bit 6 of the class, alternates from one pair to
the next in the two-lane design, because the phase of column ``c`` is
``(c >> 1 ^ c) & 1`` and the lanes take a pair's two pixels. A class never
repeats on a lane's next read there, but it does repeat two pairs back.
The one lane of ``rmsc_l1`` reads a pair's two classes on consecutive
edges, phases 0, 1, 1, 0 along a row. Where the level's design file
defines ``RMSC_KERNEL_HOLD`` (``rmsc_l1``), each kernel store keeps the
latest class of each phase with its kernel, one on the macro outputs and
one in a held register of 200 bits. A read of a kept class is a hit. It
takes the kept coefficients through a select ahead of the coefficient
register, and the macros' chip enable stays low, so they see no clock
edge in that cycle.

- The outputs, their cycles and the 10-cycle bound are unchanged, and
  the lane's front stage (the coefficient register into the partial
  products) is the same.
- A kept class's tag and valid bit are written on the edge that reads the
  macros, from the read address, and its coefficients arrive one edge
  later. A tag written with the coefficients would let the next read of
  ``rmsc_l1``, one edge later in the same phase, hit on the class before
  and take the new coefficients.
- Every kernel access (a write or a read-back word) forgets the kept
  classes, because a write changes a kernel and a read-back changes the
  macro outputs. The core reset forgets them too. The AXI reset never
  reaches the core and keeps them.
- The held register and the tags are scanned. After scan the block is
  reset before function, which forgets them.

The reference model counts the hits (``KernelHold``: two slots a lane,
cleared by every kernel access and by the core reset) at every level, and
the hit rate depends on the image. Over the workload frame, by the
frame's bands:

=======  ==============  ===============  =============  ==============
Style    frame, 2 lanes  window, 2 lanes  frame, 1 lane  window, 1 lane
=======  ==============  ===============  =============  ==============
texture  21.2%           10.9%            20.3%          10.4%
lines    20.2%           11.9%            23.9%          16.2%
flat     19.9%           11.3%            25.8%          17.3%
noise    22.7%           13.5%            22.0%          13.2%
all      21.2%           12.3%            22.9%          14.5%
=======  ==============  ===============  =============  ==============

The first two and the last two output rows hit 37% to 41% of their reads,
because the edge rule mirrors rows there, and the streaming window holds
none of them. The workload frame has no ramp band, so these figures say
nothing of smooth gradients, where classes could repeat far more often.
Each hit saves two macro edges of 2.69 pJ, so ``rmsc_l1``'s streaming
power falls by about 0.54 mW for every 10% of its reads that hit, before
the held register's own power.

At the two-lane levels the hold adds 218 flops and about 420 cells a lane,
226 to 242 um2 of scan-counted cells. On the frozen dies ``rmsc`` would
start at 57.25%, ``rmsc_1200`` at 57.08% and ``rmsc_k256`` at 57.12%,
outside the outline's band of 56% plus one point, and synthesis's own area
recovery gives back 7 to 14 um2 (run ``synth-1.8``). On ``rmsc``'s layout
the select pulls the coefficient registers toward the macros, the lanes'
front stage falls from +43.4 to -13.3 ps at placement, and the repair's
setup buffers cost 0.66 mW. The hold is therefore not made there.
``rmsc_l1``'s hold adds 121 um2 and starts at 56.87%.

Power recovery in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage can downsize and swap the threshold voltage of data cells
on the extracted wires before its hold repair (``eco_power_recovery``).
Hold, clock, macro gate, trim and balance buffers, scan and spare cells
and the electrical repair's buffers are kept out, every change is listed
by class, and the stage stops on a change outside the data cells. Its
setup margin is sign-off's bar of 20 ps plus the largest amount by which
the flow reads an endpoint better than sign-off (8.03 ps, ``rmsc_1200``'s
pixel inputs, ``make setup-correlation``) plus a guard of 2.0 ps, so
30.1 ps. At that margin no cell changes on ``rmsc`` or ``rmsc_1200``, and
at 20 ps 1,216 cells change for 0.047 mW, so the step is left out.

Clock gates
~~~~~~~~~~~

From the window's activity, no register group that is clocked while every
bit holds its value draws more than 0.024 mW at either grade (the
sequencer's credit counters), and gates on every such group would gain
0.13 to 0.16 mW net. None is added.

RTL freeze
----------

The RTL was first frozen at commit ``406eca4`` and signed off in run
``signoff-1``. A second reading of the plan then found that an SOF taken
between two register writes could give a frame half of an update (R13 in the
design review). The fix, the commit bit of the interface document, adds 74
flops to the register block. It was made in the RTL at commit ``2f3d1d4``
and the layout was rebuilt from synthesis on the outline of the first freeze,
because it corrects the function that the specification asks for. The RTL is
now frozen at ``2f3d1d4``. Later RTL changes need a reason from a report, a
review or a failing test, and a change asked for after sign-off is made as an
ECO.

=======================================  ======================  ======================
Figure at freeze                         ``406eca4``             ``2f3d1d4``
=======================================  ======================  ======================
synthesized cells                        24,647 (5,230 flops)    25,039 (5,304 flops)
starting utilization                     55.93%                  56.11%
core, width x height                     177.984 x 111.24 um     179.28 x 110.43 um
die, width x height                      182.304 x 115.56 um     183.60 x 114.75 um
core origin in the die                   (2.16, 2.16) um         unchanged
=======================================  ======================  ======================

The first outline came from the 56% rule with a core of 1.6:1 on the
netlist of the first freeze, and ``2f3d1d4`` was laid out on it at first
(runs ``signoff-2`` and ``signoff-3``). When the outline joined the locked
limits, the aspect of 1.6:1 was set on the die, which the integrator sees,
so the outline was derived again from the netlist of ``2f3d1d4`` (see
Outline). The floorplan script keeps the die fixed and reports the
utilization that a netlist gives on it. No result since ``signoff-4`` has
called for a further RTL change. The speed grade ``rmsc_1200`` needed none:
the timing of the released layout with the grade's constraints (run
``start-1200``) showed only carry chains inside units, which synthesis and
the layout closed (run ``signoff-1200-3``). The grade's synthesized netlist
comes from the same RTL, and ``rmsc``'s netlist is byte for byte the one of
release 1.0, which the equivalence check also proves (run ``release-1.1``).

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 stands at its commit, so release 1.3 changes the RTL again, each
change with its reason and bit-exact under the locked bench (the twelve
runs and the held run on the RTL, the synthesized and the final netlists of
both grades):

- The held event (EVENTS at 0x02C), the change that firmware asked for and
  release 1.2 made in metal, is now in ``rmsc_regs``; the RTL was proved
  equal to release 1.2's shipped netlists before any other change (run
  ``equiv-1.2``).
- A clock gate for each macro clock pin (``rmsc_macro_clkgate`` in the
  macro wrappers): release 1.2's power report put 32.6 of the 65.95 mW of
  the streaming window on macro clock edges, most of them in cycles that
  access no macro (run ``power-1.2``).
- A clock gate for each of the sequencer's three input entries: the same
  report showed their 66 flops clocked in every cycle, with new data one
  cycle in three while streaming and none at idle.

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The one-lane derivative ``rmsc_l1`` is the same RTL with ``LANES = 1``. The
top's default for ``LANES`` now comes from the define ``RMSC_LANES``, which
only the derivative's design file sets, and is 2 without it. The grades'
synthesized netlists are byte for byte those of release 1.3 (their digests
in ``signoff/release-1.3``). No other RTL line changed.

The locked bench found no fault of the one-lane RTL: the twelve runs and the
held run of the derivative's vector set pass on it, and so do the RTL's own
assertions on the release spacing, the read slots, the credits and the FIFO
in a build that evaluates them. The one fault that the first one-lane runs
showed was in the vectors: the ``fifo`` run's point that stops the output
with the FIFO's head in entry 0 assumed two beats in flight, which holds only
at the full rate, so with one lane the run passed without reaching that
state. The generator now places it by the lane count, and the state is held
for 566 cycles (the verification document's section on the one-lane set).

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

No RTL line changed. Synthesis reads the memories' slow views (section
Memory timing at the corners), so every level's synthesized netlist differs
from release 1.4's (``rmsc`` 25,037 cells against 25,052, ``rmsc_1200``
24,876 against 25,223, ``rmsc_l1`` 19,155 against 19,151), each proved
equal to the RTL by sign-off's ``rtl`` and ``equiv`` checks in its run.

Changes in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The kernel store takes the define ``RMSC_KERNEL_WIDE`` (section Kernel
store in one 256x256 memory a lane), a new wrapper ``rmsc_sram_256x256``
holds the wide macro behind one macro clock gate, and the simulation model
of ``fakeram7_256x256`` stands beside the other two. Without the define the
preprocessed RTL is release 1.5's token for token, so the released levels'
synthesized netlists are byte for byte release 1.5's (committed digests).
The derivative's RTL is proved equal to its synthesized and placed
netlists by the equivalence check and sign-off's ``rtl`` and ``equiv``
checks (run ``signoff-k256-2``).

Changes in release 1.7
~~~~~~~~~~~~~~~~~~~~~~

No RTL line changed, and every level's synthesized netlist is release
1.6's byte for byte (committed digests). The flow library, the tree and
ECO stages and ``rmsc_1200``'s and ``rmsc_k256``'s settings changed
(section Wire estimates and the clock trees), so every layout is new.

Changes in release 1.8
~~~~~~~~~~~~~~~~~~~~~~

The kernel store takes the define ``RMSC_KERNEL_HOLD``, which only
``rmsc_l1``'s design file sets (section Release 1.8: streaming power).
Without it the synthesized netlists of ``rmsc``, ``rmsc_1200`` and
``rmsc_k256`` are release 1.7's byte for byte, and so are their layouts
(committed digests). The derivatives' dies are now held by their settings
at release 1.7's outlines, as ``rmsc``'s is, so that a larger netlist
raises the starting utilization instead of the die.
