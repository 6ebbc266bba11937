Rysy-RMSC interface
===================

This document specifies what is seen at the ports and registers of ``rmsc``.
The function behind them is in the specification (*Rysy-RMSC specification*).

Ports
-----

Every output comes from a flop. Every input goes straight to a flop, except the
ready of a channel on which the block sends (``out_ready``, ``s_axi_bready``,
``s_axi_rready``), which drives the output register's load enable directly.

==================  =====  =====  ======  ====================================================
Port                Dir    Width  Clock   Description
==================  =====  =====  ======  ====================================================
``clk``             in     1              core clock, 1.0 GHz
``rst_n``           in     1      clk     core reset, synchronous, active low
``in_valid``        in     1      clk     input beat valid
``in_ready``        out    1      clk     input beat taken when both are high
``in_data``         in     20     clk     left pixel in 9:0, right pixel in 19:10
``in_sof``          in     1      clk     first beat of a frame
``in_eol``          in     1      clk     last beat of a row
``out_valid``       out    1      clk     output beat valid
``out_ready``       in     1      clk     output beat taken when both are high
``out_data``        out    20     clk     left pixel in 9:0, right pixel in 19:10
``out_sof``         out    1      clk     first beat of an output frame
``out_eol``         out    1      clk     last beat of an output row
``aclk``            in     1              AXI clock, 500 MHz, edges aligned with ``clk``
``aresetn``         in     1      aclk    register block reset, synchronous, active low
``s_axi_awaddr``    in     12     aclk    write address, bits 1:0 ignored
``s_axi_awvalid``   in     1      aclk
``s_axi_awready``   out    1      aclk
``s_axi_wdata``     in     32     aclk
``s_axi_wstrb``     in     4      aclk    byte strobes
``s_axi_wvalid``    in     1      aclk
``s_axi_wready``    out    1      aclk
``s_axi_bresp``     out    2      aclk    0 OKAY, 2 SLVERR
``s_axi_bvalid``    out    1      aclk
``s_axi_bready``    in     1      aclk
``s_axi_araddr``    in     12     aclk    read address, bits 1:0 ignored
``s_axi_arvalid``   in     1      aclk
``s_axi_arready``   out    1      aclk
``s_axi_rdata``     out    32     aclk
``s_axi_rresp``     out    2      aclk    0 OKAY, 2 SLVERR
``s_axi_rvalid``    out    1      aclk
``s_axi_rready``    in     1      aclk
``irq``             out    1      aclk    level, high while an enabled error or event is set
``scan_en``         in     1      clk     scan shift enable, 0 in functional mode
``scan_in``         in     16     clk     scan chain inputs
``scan_out``        out    16     clk     scan chain outputs
==================  =====  =====  ======  ====================================================

Pixel streams
-------------

Both streams transfer a beat at a rising ``clk`` edge at which valid and ready
are both high. The input may offer beats with gaps, and the receiver may hold
``out_ready`` low for any time. ``in_ready`` can be low in any cycle, and the
block makes no promise on when it rises, apart from the reset rules below and
the hold rule that follows. With
``out_ready`` held high and beats offered without gaps, the steady phase of a
frame moves one beat per cycle on both streams. Once ``out_valid`` is high it
stays high, with the beat unchanged, until the beat is taken. It never waits
for ``out_ready`` to rise.

``in_ready`` falls in the cycle after a frame's last beat is taken and stays
low until the frame has left the line buffers. If ``hold`` is set by then, it
stays low until ``hold`` is cleared, so no beat of the next frame, its SOF
included, is taken while the block is held. A CTRL write that sets ``hold``
and whose B response is given before a frame's last beat is taken therefore
stops the stream at that frame's end.

The one-lane derivative ``rmsc_l1`` has the same ports and protocol at half the
rate. Its lane computes the two pixels of a beat one after the other, so over
the steady phase of a frame it moves one beat every two cycles on both
streams (1,000 output pixels per 1,000 cycles at full width, the bench's
``px_per_kcycle``). The rate is an average, not a spacing. At a frame start
the input takes several beats in consecutive cycles while its buffer fills,
and after ``out_ready`` returns from back pressure the output FIFO drains at
one beat a cycle until it is empty. A receiver must therefore accept beats
back to back, as it must for the two-lane block, and a source must not count
on ``in_ready`` falling every second cycle.

An output frame starts with ``out_sof`` on its first beat. ``out_eol`` marks
the last beat of each output row. The output has ``Wo/2`` beats a row and
``H`` rows, in raster order. A frame that ends early on a stream error ends
without its remaining beats, and its last output row may lack ``out_eol``.

Registers
---------

The register block is an AXI4-Lite slave with 32-bit data and a 4 KB window.
Address bits 1:0 are ignored. An address that maps no register answers SLVERR,
and a read of it returns 0. A write honours ``s_axi_wstrb`` byte by byte,
except a write of ``KDATA``, which always takes the whole word. Bits that no
field holds read 0 and ignore writes.

========  ===========  ======  ============
Offset    Name         Access  Reset value
========  ===========  ======  ============
0x000     ``CTRL``     RW      0x0000_0000
0x004     ``STATUS``   RO/W1C  see below
0x008     ``GEOM``     RW      0x0003_0300
0x00C     ``HEIGHT``   RW      0x0000_0BB8
0x010     ``THRESH0``  RW      0x0100_0040
0x014     ``THRESH1``  RW      0x0080_0400
0x018     ``KCLASS``   RW      0x0000_0000
0x01C     ``KDATA``    RW      none
0x02C     ``EVENTS``   RW/W1C  0x0000_0000
========  ===========  ======  ============

``EVENTS`` exists in every design from release 1.3 on, and in release 1.2's
changed designs (levels ``rmsc_eco`` and ``rmsc_1200_eco``). In a design of
release 1.1, and in the bases of release 1.2, offset 0x02C maps no register.

CTRL
~~~~

=====  ==========  ======  =====  ==================================================
Bits   Field       Access  Reset  Description
=====  ==========  ======  =====  ==================================================
0      ``hold``    RW      0      finish the frame in progress, then take no SOF
1      ``irq_en``  RW      0      drive ``irq`` from the error bits
2      ``commit``  W       0      write 1 to pass the written geometry and
                                  thresholds to the core, reads 0
=====  ==========  ======  =====  ==================================================

STATUS
~~~~~~

=====  ==============  ======  =====  ================================================
Bits   Field           Access  Reset  Description
=====  ==============  ======  =====  ================================================
0      ``idle``        RO      1      no frame in progress, pipeline and FIFO empty
1      ``held``        RO      0      ``hold`` has taken effect and ``idle`` is set
2      ``core_reset``  RO      --     core in reset, and for two ``clk`` cycles after
8      ``sof_err``     W1C     0      a beat broke the SOF rule
9      ``eol_err``     W1C     0      a beat broke the EOL rule
=====  ==============  ======  =====  ================================================

The read-only bits follow the core within four ``aclk`` cycles. An error bit is
set within four ``aclk`` cycles of the beat that caused it, and a write of 1
clears it. A write clears the bit at the edge that raises its
``s_axi_bvalid``, and a bit that is set at that edge or later stays set. ``irq`` is ``irq_en & (sof_err | eol_err)``, registered,
and from release 1.2 on also ``held_irq_en & held_event`` (see EVENTS).

EVENTS
~~~~~~

=====  ===============  ======  =====  =============================================
Bits   Field            Access  Reset  Description
=====  ===============  ======  =====  =============================================
0      ``held_irq_en``  RW      0      drive ``irq`` from ``held_event``
8      ``held_event``   W1C     0      ``STATUS.held`` has risen since the bit was
                                       last cleared
=====  ===============  ======  =====  =============================================

``held_event`` is set in the ``aclk`` cycle after the one in which
``STATUS.held`` first reads 1, whether ``held_irq_en`` is set or not, and
``irq`` follows one cycle later if the enable is set. The registered
``irq`` is the OR of ``irq_en & (sof_err | eol_err)`` and
``held_irq_en & held_event``, so either source keeps it high while the
other is cleared. A write with ``s_axi_wstrb[1]`` and bit 8 set clears the
event at the edge that raises its ``s_axi_bvalid``, and an event that is set
at that edge or later stays set. A write with ``s_axi_wstrb[0]`` sets the enable to bit 0. Software that
enables the interrupt clears a stale event in the same write (0x0000_0101).

Firmware that loads kernels sets ``CTRL.hold`` and waits for ``irq`` in
place of polling ``STATUS.held``. Every rise of ``held`` sets the event: a
hold set again after a frame, and a core reset (``rst_n``) while ``hold``
stays set, after which ``held`` rises again. A fall of ``held`` never
clears it. CTRL and STATUS keep every bit of release 1.1, so software of
that release, which never writes EVENTS, sees the registers and ``irq`` as
before, and a poll of STATUS for exactly 0x0000_0003 still ends.

GEOM and HEIGHT
~~~~~~~~~~~~~~~

========  =====  ==============  =====  ===========================================
Register  Bits   Field           Reset  Description
========  =====  ==============  =====  ===========================================
GEOM      9:0    ``width``       768    input stripe width ``W``, bits 1:0 read 0
GEOM      16     ``left_edge``   1      the stripe's left side is a frame edge
GEOM      17     ``right_edge``  1      the stripe's right side is a frame edge
HEIGHT    13:0   ``height``      3000   stripe height ``H``, bits 1:0 read 0
========  =====  ==============  =====  ===========================================

A frame with ``W`` or ``H`` outside its range (16 to 768, 8 to 16380) keeps
only the handshake rules. Its output beats, error bits and end are undefined,
and it can stay in progress until the next SOF.

THRESH0 and THRESH1
~~~~~~~~~~~~~~~~~~~

========  =====  ======  =====  =========================================
Register  Bits   Field   Reset  Description
========  =====  ======  =====  =========================================
THRESH0   12:0   ``t0``  64     first strength threshold
THRESH0   28:16  ``t1``  256    second strength threshold
THRESH1   12:0   ``t2``  1024   third strength threshold
THRESH1   28:16  ``t3``  128    texture threshold
========  =====  ======  =====  =========================================

A write of GEOM, HEIGHT, THRESH0 or THRESH1 changes the written set, which
reads return and the core never sees. A write of CTRL with ``commit`` set
copies the whole written set at once into the committed set, and the core
samples the committed set when it takes a frame's SOF beat. A frame therefore
gets all of an update or none of it, in whatever order and at whatever spacing
the writes come, and wherever its SOF falls among them. The committed set
changes at the edge that gives the commit's B response. A commit applies to a
frame when that edge is at or before the ``clk`` edge that takes the frame's
SOF beat, and to the next frame otherwise. A commit made while ``hold`` keeps
a waiting SOF out therefore applies to the frame behind that SOF.

The same CTRL write sets ``hold`` and ``irq_en``, so one write can commit an
update and clear ``hold``. Both sets take the reset values at the first
``aclk`` edge after an AXI reset's edge E (section AXI reset), so frames that
follow a reset with no commit run with the reset values.

KCLASS and KDATA
~~~~~~~~~~~~~~~~

========  ======  =========  ======  =====  ======================================
Register  Bits    Field      Access  Reset  Description
========  ======  =========  ======  =====  ======================================
KCLASS    7:0     ``class``  RW      0      class of the next kernel access
KCLASS    8       ``lane``   RW      0      lane whose copy a read returns
KCLASS    18:16   ``word``   RO      0      word of the next kernel access, 0 to 6
KDATA     31:0    ``data``   RW      --     kernel word window
========  ======  =========  ======  =====  ======================================

A class's 25 coefficients are seven words. Word ``n`` holds coefficients
``4n`` to ``4n+3`` in bytes 0 to 3, the lowest tap in bits 7:0. Word 6 holds
coefficient 24 in byte 0; its bytes 1 to 3 are ignored on a write and read 0.

- A write of KCLASS sets ``class`` and ``lane`` as its strobes allow, and
  clears ``word`` whatever the strobes. It is accepted at any time.
- A write of KDATA stores the word in a staging register and advances
  ``word``. The write of word 6 stores the class's 25 coefficients in every
  lane's copy, and its B response is given once they are stored. ``word`` then
  returns to 0 and ``class`` advances by one, from 255 to 0.
- A read of KDATA returns word ``word`` of class ``class`` from the copy of
  lane ``lane`` (lane 1 reads lane 0 where ``LANES`` is 1), and advances
  ``word`` and ``class`` in the same way.

A KDATA access is carried out only while ``STATUS.held`` is set and the core
is out of reset. Otherwise it answers SLVERR and has no effect: a read returns
0, and ``word``, ``class``, the staging register and the kernel store are
unchanged. If ``rst_n`` is first sampled low between the handshake of a word-6
write or a KDATA read and its response, either outcome is allowed: the access
completed, and it answers OKAY with ``word`` and ``class`` advanced, or it was
cut, and it answers SLVERR with ``word``, ``class`` and the staging register
unchanged. A cut word-6 write leaves the class with either its old or its new
coefficients.

A full load of 256 classes is 1,792 writes, starting with a write of 0 to
KCLASS. Software sets ``CTRL.hold``, waits for ``STATUS.held``, loads or
checks the kernels, writes the geometry and thresholds that go with them, and
clears ``hold`` with a CTRL write that also sets ``commit``. The first frame
taken after that runs with the new kernels and the new settings together.

``STATUS.idle``, and so ``held``, stays 0 from the cycle in which a frame's
SOF beat is taken until the frame's last output beat has left, even where the
input pauses or the frame is still filling its line buffers and the pipeline
is empty. A frame that a stream error ends counts as ended once the output
beats that it released have left. A kernel access in that time answers
SLVERR. A beat that is taken between frames and dropped clears ``idle`` for
two ``clk`` cycles.

AXI4-Lite behaviour
-------------------

- Write address and write data are taken independently, each into its own
  register, in either order or together. The write is carried out when both
  are held, and its response follows. Neither channel takes a second transfer
  until the response has been taken.
- A read address is taken when no read is outstanding, and the data follows.
- A read and a write may be outstanding together. Where they meet on one
  register, the read returns the value from before or after the write, except
  for KDATA. A write of KCLASS or KDATA whose address and data are both taken
  at or before the edge that takes a KDATA read's address is carried out
  before that read, and otherwise either order can occur. A KDATA access and a CTRL write that changes ``hold``,
  taken together, may see ``hold`` before or after the write.
- ``s_axi_bready`` and ``s_axi_rready`` may be held high. Each request gets
  exactly one response.

Resets
------

Core reset
~~~~~~~~~~

Let edge E be the first rising ``clk`` edge that samples ``rst_n`` low, and
edge R the first one that samples it high again.

- An input beat offered at E is not taken, even if ``in_ready`` was high.
- An output beat with ``out_valid`` and ``out_ready`` high at E is delivered,
  and it is the last beat of the dropped frame.
- From E until R, ``in_ready`` and ``out_valid`` are low.
- ``in_ready`` is high in the first cycle after R, unless ``hold`` is set. A
  beat with ``in_sof`` offered then is taken at the next edge and starts a
  frame.
- The frame in progress, the pipeline and the FIFO are dropped. The next
  output beat is the first beat of the next frame.
- ``STATUS.core_reset`` reads 1 from within four ``aclk`` cycles of E until
  two ``clk`` cycles after R, plus up to four ``aclk`` cycles. The register
  block, the error bits and the kernel store keep their values. So does
  EVENTS. A stream error of a beat taken before E sets its bit, and
  ``irq`` where enabled, as at any other time. ``STATUS.idle`` reads 1 and
  ``STATUS.held`` reads 0 while the core is in reset, and if ``CTRL.hold``
  is still set, ``held`` rises again after R and sets ``held_event`` again.
- After power-up, ``rst_n`` must be held low for at least two ``clk``
  cycles.

AXI reset
~~~~~~~~~

Let edge E be the first rising ``aclk`` edge that samples ``aresetn`` low,
and edge R the first one that samples it high again.

- A request offered at E is not taken, and a response not yet taken at E is
  dropped. A KDATA access whose response the reset drops may or may not have
  been carried out, so a class written by a cut word-6 write holds its old or
  its new coefficients.
- From E until R, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.
- In the first ``aclk`` cycle after R, ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are high, and a request offered then is taken at the next
  edge.
- Every register returns to its reset value, with ``word`` at 0. The error bits
  clear, and no event of the core is seen twice or invented by the reset.
- ``irq`` is low in the first ``aclk`` cycle after E at the latest, and stays
  low until an enabled error or event is set again.
- ``held_irq_en`` and ``held_event`` clear. A ``held`` that is still high at
  R is no rise and records no event; ``CTRL.hold`` is clear after the reset,
  so ``held`` falls soon after.
- The core finishes the frame in progress with its own copies of the
  geometry and thresholds. Both sets take the reset values at the first
  ``aclk`` edge after E. As for a commit, a frame gets them when that edge is
  at or before the ``clk`` edge that takes its SOF beat.
