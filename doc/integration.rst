Rysy-RMSC integration notes
===========================

These notes are for the team that places ``rmsc`` in the ISP. The block is a
flat hard macro of 183.60 x 114.75 um (1.6:1, long side east-west) on ASAP7,
with signals on M2 to M7 and its supply pins on M8 and M9. Release 1.10,
the present one, mends the crossing of the stream errors into the register
block at a core reset and lays every level out again on unchanged
abstracts; its section below gives what changes for the chip. Release 1.9
mended the same crossing for error pairs and ``held``. Release 1.8
renewed ``rmsc_l1`` with a kernel hold, which makes its streaming power
depend on the image. Release 1.7 laid every level out again on unchanged
abstracts. Release 1.6 added the
derivative ``rmsc_k256`` for a chip whose memory set has a 256x256
single-port memory: the two-lane block with each lane's kernel store in
one such macro, on ``rmsc``'s outline; its section below says what differs
for the chip. Release 1.5 timed the SRAM macros at SS and
FF on views derived from the kit's typical one, re-closed all three levels
on them and handed the views off with each level; its section says how the
chip loads them. Release 1.4 added the one-lane derivative ``rmsc_l1`` on a smaller die. Release 1.3 was a full-layer revision of both grades with the
held interrupt in the RTL and gated SRAM clocks, and its section gives what
changed for the chip and the figures of its runs. Elsewhere every figure is from run ``signoff-4`` of release
1.0 unless another run is named; the interface, pins, outline and budgets
are the same in every release.

Views
-----

``make views`` builds every hand-off view from a clean checkout, through
synthesis and the whole layout flow. The views of release 1.0 come from run
``release-1.0``, which rebuilt the layout of run ``signoff-4`` exactly:

===================================  ==============================================
File                                 Contents
===================================  ==============================================
``build/rmsc/final/rmsc.gds``        layout, with the SRAM macros as empty cells
``build/rmsc/views/rmsc.lef``        abstract: outline, pins, obstructions, supply
                                     pins
``build/rmsc/views/rmsc_ss.lib``     timing model at SS (0.63 V, 100 C)
``build/rmsc/views/rmsc_ff.lib``     timing model at FF (0.77 V, 0 C)
``build/rmsc/views/rmsc.v``          final netlist, fill cells removed
``build/rmsc/views/rmsc.spef``       parasitics of the final layout
``build/rmsc/views/rmsc_func.sdc``   constraints of the functional mode
``build/rmsc/views/rmsc_shift.sdc``  constraints of the scan shift mode
``build/rmsc/views/*_slow.lib``      derived SS views of the level's SRAM macros (1.5)
``build/rmsc/views/*_fast.lib``      derived FF views of the level's SRAM macros (1.5)
===================================  ==============================================

Each timing model is written in a session of its own with only its corner
loaded, on the final database with its extracted parasitics, from the
functional constraints without ``set_driving_cell``. The setup and hold
values of a model already hold the block's 5% derates. Its clock-to-output
arcs are nominal and take the chip's cell derate, which with the same 5%
gives the block's own figures. The models describe the functional mode,
where ``scan_en`` is held low, so ``scan_en`` has no arcs. Shift timing at
the chip needs the netlist, the parasitics and ``rmsc_shift.sdc``.

The two SDC files are written from the repository's constraints after they
have been read on the final layout. Port lists are expanded and every port
budget names its reference register by ``-reference_pin``, a register clock
pin near the mean clock arrival at both corners. The files hold plain SDC
commands and need no other file. Drivers and loads are those of the block's
sign-off.

The SRAM macros of the kit have no layout, so the chip's GDS merge must
supply them. Their timing at SS and FF comes from views derived from the
kit's typical one, so every path through them is an estimate (section
Release 1.5).

View checks
~~~~~~~~~~~

``make views-check`` holds the views to the layout that they come from. It
runs within ``make signoff``, after the sign-off command, which reads none
of the views, and not in CI. Each check was seen to fail on a broken view.

=======================  ====================================================
Target                   What must hold
=======================  ====================================================
``view-lef-check``       The abstract's SIZE is the final DEF's DIEAREA. Every
                         port of the netlist is a pin with its direction, and
                         every pin shape touches the edge that the pin table
                         gives, on M4 (west, east) or M5 (north, south).
                         ``VDD`` and ``VSS`` lie on M8 and M9 only.
``view-liberty-check``   At SS and FF, the port timing of each model in a top
                         of its own is within 5 ps of the block's, port by
                         port and edge by edge.
``view-netlist-check``   The hand-off netlist is proved equal to the final
                         netlist, registers paired one to one, with
                         ``scan_en`` free and the macros compared at their
                         pins.
``view-spef-check``      Every net of the hand-off netlist has a ``*D_NET``
                         whose pins are those of the netlist, and every
                         ``*D_NET`` is a net of it.
``view-sdc-check``       Each mode's SDC holds only SDC commands and object
                         queries, and gives the same slack at every port and
                         the same worst slacks at SS and FF as the
                         repository's constraints.
``view-memory-check``    The worst kernel read into ``coef_q`` on the
                         hand-off set with the derived memory views is
                         within 5 ps of sign-off's slack at SS (setup) and
                         FF (hold), and is not with the kit's typical view
                         (release 1.5).
=======================  ====================================================

The Liberty check times the block on the final database with the final
parasitics and the functional constraints without drivers. The top wires
each model pin straight to a port of its name and reads the same
constraints. At an input it compares the latest arrival that still meets
setup (slack plus arrival) and the earliest that still meets hold (arrival
less slack), so that the reference register of the budgets drops out. At an
output it compares the latest and earliest arrival, which are the
clock-to-output times with the SDC's load. The unused address bits 1:0 and
``scan_en`` are untimed in both. In run ``signoff-4`` every port
agreed within 0.5 ps at both corners.

The SPEF check leaves out nets on which a single cell output drives no load
and that have no wire in the final DEF, since the extractor writes no
``*D_NET`` for them. In run ``signoff-4`` these are 130 nets: 112
unused read-data bits of the kernel-store macros, 16 of the line-buffer
macros and two unused carry outputs of full adders. The constant ties are
tie cells on routed nets, so they are annotated like any other net.

Clocks
------

- ``clk`` (1.0 GHz) and ``aclk`` (500 MHz) must come from one source with
  aligned rising edges. Paths between them are timed as 1.0 ns paths, so the
  chip must not add skew between the two roots.
- Inside the block the ``aclk`` tree is balanced to the ``clk`` tree. The
  mean insertion at the flops is 207.1 ps for ``clk`` and 202.1 ps for
  ``aclk`` at SS, and 125.5 and 117.4 ps at FF. The chip's clock tree should
  treat both as one sink group with about 205 ps of latency at SS.
- The skew over the ``clk`` flops is 19.2 ps at SS, the clock slew at most
  25.7 ps at TT, and the port registers lie within 10.1 ps of the mean
  arrival that the port budgets count from.
- The eight SRAM macros are clocked 44.1 to 53.2 ps ahead of the flops at SS
  and 27.5 to 33.8 ps at FF, which the block needs for hold into them.

Resets
------

- ``rst_n`` (on ``clk``) and ``aresetn`` (on ``aclk``) are synchronous and
  active low. Each must meet the port budget of its clock (0.4 ns and
  1.0 ns). Either can be asserted alone, and no port takes a transfer while
  the logic behind it is in reset; the interface document gives the exact
  edges. After power-up, ``rst_n`` must stay low for at least two ``clk``
  cycles.

Pins and budgets
----------------

=======================================  ======  ==========================================
Ports                                    Edge    Budget
=======================================  ======  ==========================================
``in_*``                                 west    0.4 ns in and out of ``clk``
``out_*``                                east    0.45 ns in and out of ``clk``, 10 fF load
``s_axi_*``, ``irq``, ``aresetn``        north   1.0 ns in and out of ``aclk``
``aclk``                                 north   clock
``clk``                                  south   clock
``rst_n``, ``scan_*``                    south   0.4 ns on ``clk``
=======================================  ======  ==========================================

The west pins lie below the line-buffer column, the east pins above kernel
pair 1 on the east edge, the AXI pins on the eastern half of the north
edge, and ``clk`` mid-way along the south edge. ``out_ready``,
``s_axi_bready`` and ``s_axi_rready`` reach the output registers' load
enables directly, so a receiver's ready has the whole budget of its port,
not a registered copy.

Scan
----

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]`` of 331 or 332
flops each, 5,304 flops in all. Chains 0 to 13 run on ``clk``, chain 15 on
``aclk``, and chain 14 passes from ``clk`` to ``aclk`` through one lockup
latch (a DLLx1 on ``clk``). The chains invert, since the kit's scan flop has
an inverted output only; ``make scan-check`` shifts a pattern through every
chain of the final netlist. In shift mode both clocks run at 10 ns with
``scan_en`` high. A scan test changes every flop, the register block's
configuration included, and can overwrite the kernel store, so software
must load the kernels and the configuration again after it.

Power and IR drop
-----------------

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``, and the
chip's grid should land on the M9 straps. On the workload run the block
draws 51.7 mW at TT, of which 46.2 mW is the SRAM macros' share: 12.8 mW
of the specification's per-macro figures and 33.4 mW of the kit's Liberty
energy, which the kit's models put on the macro clock pins, clocked then in
every cycle. Releases 1.1 and 1.2 gave all 46.2 mW as the specification's
figure, which was wrong; section Release 1.3 gives power by window. The static drop from the M9 pins to the cells is 2.47% on
``VDD`` (17.3 mV) and 2.19% on ``VSS``, worst under line buffer 0. The drop
in the chip's grid above the block adds to this, so the chip has 0.53% of
the 3% budget left for it.

SRAM layouts
------------

The kit's ``fakeram_256x128`` (kernel store, 4) and ``fakeregfile_128x64``
(line buffers, 4) have LEF and typical Liberty only and no layout. They are
empty cells in the block's GDS, so the chip's GDS merge must supply their
layouts. Every timing figure through them rests on the derived slow and fast
views of release 1.5 with a 10% derate, and is an estimate.

Known limits
------------

- SRAM timing at SS and FF rests on views derived from the kit's typical
  one (hold at FF kept typical by assumption), and the SRAM power is the kit
  models' clock-pin energy plus the specification's figure per macro, so
  timing through the SRAMs, power and IR drop are estimates.
- ASAP7 has no antenna rules and no LVS deck; sign-off traced the GDS's
  metal and vias to the cells' pins, and its DRC deck ran on 46 of the die's
  228 windows.
- The timing models cover the ``func`` mode only.
- Hold at FF has 6.9 ps to spare inside the block; a chip-level run with
  the block's netlist and SPEF sees the same paths.
- ``out_data`` and ``s_axi_rdata`` are unknown after reset until their
  first beat.

Release 1.10: stream errors before a core reset
-----------------------------------------------

Release 1.10 renews all four levels. Each level's die, core, rows, pins,
macro places and supply grid are release 1.9's, so no abstract changes
(the grades' abstracts still match release 1.2's), and every hand-off view
is renewed from runs ``signoff-12``, ``signoff-1200-11``, ``signoff-l1-7``
and ``signoff-k256-5``. The ports, their cycles and the register map are
unchanged. At the registers and resets:

- A stream error of a beat taken at the ``clk`` edge before a core reset
  now sets its STATUS bit, and ``irq`` where enabled, wherever the reset's
  first edge falls against ``aclk``; before, where that edge was an
  ``aclk`` edge, the bit stayed clear.
- The first core reset after power-up must hold ``rst_n`` low for at least
  two ``clk`` cycles (section Resets).

Firmware written to the interface needs no change.

=======================================  =============  =============  =============  =============
At SS unless named, release 1.9 / 1.10   rmsc           rmsc_1200      rmsc_l1        rmsc_k256
=======================================  =============  =============  =============  =============
setup, ps                                +50.0 / +49.1  +39.3 / +37.6  +52.2 / +55.4  +52.6 / +60.6
hold at FF, ps                           +2.6 / +3.4    +3.5 / +4.3    +3.1 / +4.3    +4.1 / +3.5
SRAM clock pins' lead, 1.10, ps          45.7 to 51.2   42.3 to 49.3   47.7 to 55.1   47.3 to 52.5
``aclk`` against ``clk``, SS / FF, 1.10  5.6 / -1.5     8.8 / 0.5      5.5 / 0.9      2.8 / 0.1
streaming power at TT, mW                48.69 / 48.33  57.66 / 58.96  27.26 / 27.53  42.36 / 42.63
idle power at TT, mW                     15.12 / 15.21  17.91 / 18.10  10.67 / 10.88  14.81 / 14.88
hold buffers                             108 / 99       87 / 139       75 / 42        252 / 158
=======================================  =============  =============  =============  =============

Release 1.9: the clk-to-aclk crossing mended
--------------------------------------------

Release 1.9 renews all four levels. Each level's die, core, rows, pins,
macro places and supply grid are release 1.8's, so no abstract changes
(the grades' abstracts still match release 1.2's), and every hand-off view
is renewed from runs ``signoff-11``, ``signoff-1200-10``, ``signoff-l1-6``
and ``signoff-k256-4``. The ports, their cycles and the register map are
unchanged. At the registers:

- Two stream errors of one kind taken on consecutive ``clk`` edges now set
  their STATUS bit, and ``irq`` where enabled, at both ``aclk``
  alignments; before, a pair whose first error came between ``aclk``
  edges left the bit clear. A bit can be set one ``clk`` cycle later than
  before, still within four ``aclk`` cycles of the beat.
- ``STATUS.held`` reads 0 while ``STATUS.core_reset`` reads 1, and a
  one-cycle core reset while ``hold`` stays set sets ``held_event`` again.

Firmware written to the interface needs no change.

======================================  =============  =============  =============  =============
At SS unless named, release 1.8 / 1.9   rmsc           rmsc_1200      rmsc_l1        rmsc_k256
======================================  =============  =============  =============  =============
setup, ps                               +43.8 / +50.0  +38.0 / +39.3  +72.7 / +52.2  +31.2 / +52.6
hold at FF, ps                          +3.8 / +2.6    +4.6 / +3.5    +4.0 / +3.1    +4.8 / +4.1
SRAM clock pins' lead, 1.8, ps          47.1 to 50.9   45.9 to 50.7   47.0 to 51.6   46.7 to 51.6
SRAM clock pins' lead, 1.9, ps          46.4 to 51.8   45.1 to 53.0   47.2 to 52.7   47.2 to 51.4
``aclk`` against ``clk``, SS / FF, 1.8  4.2 / 0.9      3.4 / -1.2     -3.8 / -2.6    2.5 / -1.1
``aclk`` against ``clk``, SS / FF, 1.9  7.2 / -1.2     4.3 / -0.6     2.9 / 0.7      7.9 / -0.5
streaming power at TT, mW               47.72 / 48.69  58.31 / 57.66  27.51 / 27.26  42.58 / 42.36
idle power at TT, mW                    14.96 / 15.12  17.88 / 17.91  10.85 / 10.67  14.75 / 14.81
hold buffers                            94 / 108       81 / 87        82 / 75        155 / 252
======================================  =============  =============  =============  =============

Release 1.8: the kernel hold in ``rmsc_l1``
-------------------------------------------

Release 1.8 renews ``rmsc_l1`` alone. Its die, core, rows, pins, macro
places and supply grid are release 1.7's, so its abstract does not
change, and its hand-off views (GDS, LEF, Liberty at SS and FF, netlist,
SPEF, SDC by mode) are renewed from run ``signoff-l1-5``. The views of
``rmsc``, ``rmsc_1200`` and ``rmsc_k256`` are release 1.7's, byte for
byte in what they are built from (committed digests, run
``release-1.8``).

=========================================  ======================  ======================
``rmsc_l1``, at SS unless named            release 1.7             release 1.8
=========================================  ======================  ======================
setup                                      +60.4 ps                +72.7 ps
hold at SS / FF                            +20.9 / +4.6            +23.3 / +4.0
mean flop insertion, clk / aclk            215.0 / 218.1           215.9 / 212.1
SRAM clock pins' lead                      46.8 to 52.4            47.0 to 51.6
streaming / idle power at TT, mW           27.72 / 10.82           27.51 / 10.85
memory view check, SS / FF, ps             +3.3 / -1.5             -1.3 / -0.2
=========================================  ======================  ======================

The kernel store of ``rmsc_l1`` now keeps the latest kernel of each column
phase, and a read of a kept class clocks neither kernel macro. The ports,
their cycles and the register map are unchanged. The block's streaming
power therefore depends on the image: each 10% of kernel reads that hit
saves about 0.54 mW, and the workload frame's streaming window hits 14.5%
(10.4% on texture, 16.2% on lines, 17.3% on flat areas, 13.2% on noise;
specification, section Release 1.8: streaming power). Smooth gradients
were not measured and may hit far more often. A power budget for the chip
should take the no-hit figure, about 28.3 mW, as its bound. At FF the
memory view check now times the read into the held register, because the
held register sets every coefficient register's worst hold path at
sign-off. ``aclk`` lies 3.8 ps before ``clk`` at SS.

Release 1.7: every level laid out again
---------------------------------------

Release 1.7 renews the layouts of all four levels; their abstracts do not
change. The die, core, rows, pins (places and layers), macro places and
supply grid of each level are release 1.6's, and the grades' supply shapes
and abstracts still equal release 1.2's (the supply and abstract checks of
runs ``signoff-10`` and ``signoff-1200-9``). The netlists inside are new,
so the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by
mode) are renewed from runs ``signoff-10``, ``signoff-1200-9``,
``signoff-l1-4`` and ``signoff-k256-3``.

=========================================  ==============  ==============  ==============  ==============
Figure, at SS unless named                 ``rmsc``        ``rmsc_1200``   ``rmsc_l1``     ``rmsc_k256``
=========================================  ==============  ==============  ==============  ==============
setup                                      +43.8 ps        +38.0 ps        +60.4 ps        +31.2 ps
hold at SS / FF                            +18.9 / +3.8    +15.5 / +4.6    +20.9 / +4.6    +16.5 / +4.8
mean flop insertion, clk / aclk            229.8 / 234.0   245.5 / 248.9   215.0 / 218.1   229.5 / 232.0
SRAM clock pins' lead                      47.1 to 50.9    45.9 to 50.7    46.8 to 52.4    46.7 to 51.6
streaming power at TT, mW                  47.72           58.31           27.72           42.58
memory view check, SS / FF, ps             +1.6 / -1.4     -0.7 / -0.1     +3.3 / -1.5     +0.1 / -0.1
=========================================  ==============  ==============  ==============  ==============

The memory view check times the kernel read into ``coef_q`` on the
hand-off set (the block's Liberty, netlist and SPEF with the derived SRAM
views) against sign-off, within 5 ps at SS and FF at every level, and
fails with the kit's typical SRAM view by 134 to 139 ps at SS and 59 to 61
ps at FF. The mean ``clk`` insertion at SS is 8.6 ps (``rmsc``), 14.5 ps
(``rmsc_1200``), 9.3 ps (``rmsc_l1``) and 5.0 ps (``rmsc_k256``) later than
release 1.6's (221.2, 231.0, 205.7 and 224.5 ps), and ``aclk`` now lies
within 4.2 ps of ``clk`` at SS (up to 11.0 ps before); a chip tree that
treats each clock's pins as one sink group takes the new figures. Hold at
FF inside the block keeps +3.8 to +4.8 ps.

Release 1.6: the derivative ``rmsc_k256``
-----------------------------------------

Release 1.6 adds a fourth hard macro: ``rmsc_k256``, the two-lane block at
1.0 GHz with each lane's kernel store in one ``fakeram7_256x256`` (256
words of 256 bits, 33.25 x 84 um) in place of two ``fakeram_256x128``.
``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` are release 1.5's, rebuilt byte for
byte from the release 1.6 sources (run ``release-1.6``), so nothing changes
for a chip that uses them. The figures below are from run
``signoff-k256-2``.

What differs from ``rmsc``
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Six SRAM macros: two ``fakeram7_256x256`` (``u_ks0/u_sram.u_mem`` and
  ``g_lane1.u_ks1/u_sram.u_mem``) and the four line buffers
  (``fakeregfile_128x64``), 6,709.6 um2. The chip's GDS merge fills six
  black boxes, and its memory set must provide ``fakeram7_256x256``. Each
  clock pin has its own clock gate; ten pins in all.
- A kernel word is written with its 56 spare bits at zero and read as bits
  199 to 0. The ports, their names and widths, the budgets, the register
  map, the resets, the cycle behaviour, the rate (2.0 Gpixel/s) and the
  bit-exact output are ``rmsc``'s.
- The die is ``rmsc``'s, 183.600 x 114.750 um (the outline rule lands on
  it), and so are the pins' edges and order, but not their places: the
  floorplan spreads each edge's pins over its free span, so they stand 7.2
  um from ``rmsc``'s on average and up to 20.2 um (``clk`` and the middle
  scan ports on the south edge). The block is therefore no drop-in for
  ``rmsc``'s abstract; the abstract gives the places.
  The supply grid is ``rmsc``'s. The views carry the cell name
  ``rmsc_k256``, and ``make views LEVEL=rmsc_k256`` writes them under the
  grades' file names, with the derived views of ``fakeram7_256x256`` and
  ``fakeregfile_128x64``.

=========================================  =====================  =====================
Figure                                     ``rmsc_k256``          ``rmsc`` (1.5)
=========================================  =====================  =====================
setup at SS                                +38.5 ps               +47.4 ps
hold at SS / FF                            +15.9 / +2.5 ps        +20.1 / +1.5 ps
kernel read into ``coef_q``, SS            +587.6 ps              +582.3 ps
SRAM clock pins' lead at SS                45.7 to 52.7 ps        44.4 to 51.7 ps
SRAM clock pins' lead at FF                29.8 to 38.9 ps        28.1 to 38.0 ps
mean flop insertion, clk / aclk, SS        224.5 / 235.6 ps       221.2 / 226.1 ps
streaming power at TT                      42.11 mW               48.69 mW
idle power at TT                           14.89 mW               15.21 mW
static drop, VDD / VSS                     0.95 / 0.84%           0.98 / 1.48%
=========================================  =====================  =====================

The streaming power is 6.6 mW lower mostly because the kit's model gives a
wide macro the same energy a clock edge as a narrow one, and each lane now
clocks one macro where it clocked two. A real 256-bit access costs more than
a 128-bit one, so that saving is the model's, and the IR analysis keeps the
specification's 4.0 mW a wide macro, the two narrow ones' figure, until the
memory's own figure is known. The chip's tree can treat both clocks as one
sink group with about 230 ps of latency at SS.

Memory views
~~~~~~~~~~~~

The derived views of ``fakeram7_256x256`` come from the kit's typical view
by release 1.5's script and ratios, and its arcs equal the narrow macro's
(339.5 ps clock to output at SS, 151.0 ps at FF). The hand-off SDC puts
the 10% derate on ``*/fakeram7_256x256`` and ``*/fakeregfile_128x64``. The
view check times the kernel read into ``coef_q`` on the hand-off set
within 1.6 ps of sign-off at SS and 0.2 ps at FF.

Known limits of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The wide macro's power is the kit model's (the same clock-edge energy as
  the narrow one) and its IR figure an estimate.
- Lane 1's coefficient registers stand 11 to 38 um from its read pins, not
  in front of them (the specification's floorplan trials).
- As in the other levels: derived SRAM views are estimates, timing models
  for ``func`` only, no antenna rules or LVS deck, black-box SRAMs in the
  GDS.

Release 1.5: memory timing at the corners
-----------------------------------------

Up to release 1.4 every level timed the SRAM macros from the kit's single
typical view at every corner, with a 10% derate on them in the constraints.
Release 1.5 gives each macro a slow and a fast timing view derived from the
typical one by the kit's own corner ratios (the specification's section
Memory timing at the corners), and re-closes ``rmsc``, ``rmsc_1200`` and
``rmsc_l1`` on them. The RTL, the interface, the outlines, the pins and the
supply grids are release 1.4's; the layouts inside are new.

=====================  ==========  ====================  ====================
SRAM clock to output   typical     slow view, at SS      fast view, at FF
=====================  ==========  ====================  ====================
view                   218 ps      339.5 ps              151.0 ps
with the 10% derate    196-240 ps  373.4 ps (late)       135.9 ps (early)
setup, hold            50, 50 ps   96.5, 77.9 ps         50, 50 ps
=====================  ==========  ====================  ====================

Memory views in the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the derived views beside the block's other views:

========================================================  ============================
File                                                      Contents
========================================================  ============================
``build/LEVEL/views/fakeram_256x128_slow.lib``            kernel-store macro at SS
``build/LEVEL/views/fakeram_256x128_fast.lib``            kernel-store macro at FF
``build/LEVEL/views/fakeregfile_128x64_slow.lib``         line-buffer macro at SS
``build/LEVEL/views/fakeregfile_128x64_fast.lib``         line-buffer macro at FF
========================================================  ============================

Each library keeps the macro's cell name and pins and is named after its
view (``fakeram_256x128_slow`` and so on). Flat timing of the block at the
chip must load them by corner: the shift mode, which the block's timing
models do not describe, and any timing on the hand-off netlist and SPEF. The
hand-off SDC keeps the 10% derate on both macros
(``get_lib_cells {*/fakeram_256x128}``), so it applies with whichever view
is loaded, and it names no library of the block's session, so each corner's
files read alone. With the kit's typical view in their place the chip would
time a kernel read into ``coef_q`` at 240 ps at SS where sign-off used
373 ps, and at 196 ps on hold at FF where sign-off used 136 ps.

The block's own timing models (``rmsc_ss.lib``, ``rmsc_ff.lib``) do not
change with the memory views: every port starts or ends at a register, so
no arc of the model passes through a macro.

``make view-memory-check`` (one of the view checks, now seven) times the
worst kernel read path into ``coef_q`` on the hand-off set alone (netlist,
SPEF, functional SDC and the memory views of the views folder) at SS for
setup and at FF for hold, and compares it with sign-off's slack at the same
endpoint, within 5 ps. It must fail with the kit's typical view loaded in
place of the derived ones, and does, by about 135 ps at SS and 60 ps at FF.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Runs ``signoff-9``, ``signoff-1200-8`` and ``signoff-l1-3`` (release 1.4's
figures in brackets):

==================================  =====================  =====================  =====================
Figure                              ``rmsc``               ``rmsc_1200``          ``rmsc_l1``
==================================  =====================  =====================  =====================
setup at SS                         +47.4 ps (+52.3)       +54.8 ps (+39.1)       +47.1 ps (+44.9)
hold at FF                          +1.5 ps (+3.2)         +3.9 ps (+4.5)         +5.1 ps (+2.5)
kernel read into ``coef_q``, SS     +582.3 ps              +420.4 ps              +583.9 ps
SRAM clock pins' lead at SS         44.4 to 51.7 ps        42.0 to 49.7 ps        45.3 to 51.7 ps
SRAM clock pins' lead at FF         28.1 to 38.0 ps        24.7 to 36.6 ps        27.4 to 35.6 ps
streaming power at TT               48.69 mW (47.82)       59.51 mW (58.75)       27.84 mW (27.88)
idle power at TT                    15.21 mW (14.89)       18.03 mW (17.97)       10.89 mW (10.78)
static drop, VDD / VSS              0.98 / 1.48%           0.72 / 1.10%           0.54 / 0.36%
==================================  =====================  =====================  =====================

The mean flop insertion at SS is 221.2, 231.0 and 205.7 ps for ``clk`` and
226.1, 241.1 and 213.5 ps for ``aclk`` (``rmsc``, ``rmsc_1200``,
``rmsc_l1``), so the chip's tree can still treat both clocks of a level as
one sink group. ``runs/signoff-1.5.rst`` gives the rest, and the hold
buffers by class.

Release 1.4: the one-lane derivative ``rmsc_l1``
------------------------------------------------

Release 1.4 adds a third hard macro for a chip that needs half the pixel
rate: ``rmsc_l1``, the same RTL with one tap lane, at 1.0 GHz on a die of
its own. The grades ``rmsc`` and ``rmsc_1200`` are those of release 1.3,
rebuilt byte for byte from the release 1.4 sources (run ``release-1.4``), so
nothing changes for a chip that uses them. The figures below are from run
``signoff-l1-1``.

What differs from ``rmsc``
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The rate. The lane computes the two pixels of a beat one after the
  other, so over a frame's steady phase the block takes and gives one beat
  every two cycles (1,000 output pixels per 1,000 cycles, 1.0 Gpixel/s).
  This is an average: the input takes several beats in consecutive cycles
  at a frame start, and the output FIFO (18 entries) drains at one beat a
  cycle after back pressure, so the receiver must take beats back to back,
  as with ``rmsc``.
- The ports, their names and widths, the budgets, the register map (EVENTS
  included), the resets and the bit-exact output are ``rmsc``'s. Software
  sees one kernel store: a readback of lane 1 (``KCLASS`` lane bit set)
  reads lane 0's store, as the interface document says.
- Six SRAM macros: the four line buffers (``fakeregfile_128x64``) and one
  kernel pair (``fakeram_256x128``), each clock pin with its own clock gate
  as in release 1.3. The chip's GDS merge fills six black boxes.
- The outline, the pin places and the supply grid are the derivative's
  own (below). The views carry the cell name ``rmsc_l1``, and ``make views
  LEVEL=rmsc_l1`` writes them under the same file names as the grades'.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 150.768 x 94.230 um (1.6:1, 14,207 um2), the core 2.16 um inside
it. The kernel pair stands on the east edge, the line buffers in a column on
the west edge. The pins keep the grades' edges and order:

=======================================  ======  ===============================
Ports                                    Edge    Place, from the die's corner
=======================================  ======  ===============================
``in_*``                                 west    y 12.4 to 14.6 um
``out_*``                                east    y 90.2 to 92.7 um, above the
                                                 kernel pair
``s_axi_*``, ``irq``, ``aresetn``        north   x 53.0 to 96.1 um
``aclk``                                 north   x 81.9 um
``clk``                                  south   x 70.7 um
``rst_n``, ``scan_en``                   south   x 107.8 and 76.4 um
``scan_in``, ``scan_out``                south   x 4.1 to 106.1 um
=======================================  ======  ===============================

The signal layers are M2 to M7, and the supply pins the M8 and M9 straps, as
in the grades. The M8 straps have a 10.8 um pitch here.

Clocks and scan
~~~~~~~~~~~~~~~

The mean flop insertion is 206.0 ps for ``clk`` and 211.4 ps for ``aclk``
at SS, and 124.7 and 124.9 ps at FF, so the chip's tree can treat both as
one sink group with about 208 ps of latency at SS. The skew over the
``clk`` flops is 11.2 ps at SS and the clock slew at most 26.9 ps at TT.
The ten SRAM clock pins lead the flops by 43.4 to 49.8 ps at SS and 26.1 to
32.6 ps at FF, and take no edge at idle, in reset or in shift. The 16 scan
chains hold 4,475 flops with the same ports and lockup as the grades.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power at TT from ``make power-windows LEVEL=rmsc_l1`` (run
``signoff-l1-1``), beside ``rmsc`` (run ``signoff-7``):

==========================================  ========  ========
Window, mW at TT                            rmsc_l1   rmsc
==========================================  ========  ========
streaming (operating power)                 27.88     47.82
kernel load                                 10.90     15.10
whole workload run                          16.76     22.36
idle, clocks running                        10.78     14.89
of streaming: SRAM specification figures    8.80      12.80
of streaming: SRAM Liberty energy           7.77      15.58
energy per output pixel, streaming          27.9 pJ   23.9 pJ
==========================================  ========  ========

At half the rate the fixed part weighs more: the six macros' figures, the
clock tree and the leakage do not halve with the pixel rate, so an output
pixel costs 17% more energy than in ``rmsc``. The static drop at the
streaming power is 0.36% on ``VDD`` and 0.35% on ``VSS`` from the M9 pins,
which leaves the chip's grid 2.64% of the 3% budget.

Known limits of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF has 2.5 ps to spare (the kernel readback words into the
  register block), against 3.2 ps in ``rmsc``.
- As in the grades: typical-only SRAM timing and power, timing models for
  ``func`` only, no antenna rules or LVS deck, black-box SRAMs in the GDS.

Release 1.3
-----------

Release 1.3 is a full-layer revision of both grades, ``rmsc`` at 1.0 GHz and
``rmsc_1200`` at 1.2 GHz, with the same interface, pins, outline and supply
pins as release 1.2, so the chip's floorplan and abstracts stay as they are.
``make release-match-check`` holds each grade's abstract (outline and pins)
and final DEF (die, rows, pins, macro places and every supply shape) to
release 1.2's, whose digests stand in ``signoff/release-1.2``. For the chip
three things change:

- The EVENTS register (0x02C) and the held interrupt are now in every
  netlist, as they were in release 1.2's changed designs. ``irq`` rises for
  the held event only once software sets ``EVENTS.held_irq_en``.
- Each of the 12 SRAM clock pins has its own clock gate, open only in a cycle
  that reads or writes the macro. A macro sees no clock edge at idle, in
  either reset or in shift; the macros' own enables are unchanged, and the
  kernels are kept through both resets as before.
- Sign-off's power figure is now the streaming window of the workload run,
  and power is reported by window below.

``make views`` and ``make views LEVEL=rmsc_1200`` write the views under the
file names of release 1.2, with the cell names ``rmsc`` and ``rmsc_1200``.
The six view checks run on both grades.

Power by window
~~~~~~~~~~~~~~~

Power at TT from ``make power-windows`` on the final layouts (runs
``signoff-7`` and ``signoff-1200-6``) against release 1.2's shipped layouts
(run ``power-1.2``). The streaming window is cycles 16,888 to 19,956 of the
workload run, in which an input and an output beat are taken every cycle;
kernel load is the AXI load before the frame, whole is the run, and idle is
its last 200 cycles with no valid on any channel.

===========================================  =====  ===========  =========  ===========
Window, mW at TT                             rmsc   release 1.2  rmsc_1200  release 1.2
===========================================  =====  ===========  =========  ===========
streaming (operating power)                  47.82  65.95        58.75      78.55
kernel load                                  15.10  47.87        18.22      57.06
whole workload run                           22.36  51.92        27.21      61.87
idle, clocks running                         14.89  47.83        17.97      57.02
of streaming: SRAM specification figures     12.80  12.80        15.36      15.36
of streaming: SRAM Liberty clock-pin energy  15.58  32.63        18.74      39.10
of streaming: cells and leakage              19.44  20.52        24.65      24.09
===========================================  =====  ===========  =========  ===========

The SRAM figures are the kit models' clock-pin energy (1.345 pJ on each
edge of each clock pin, with no condition on the enable) plus the
specification's figure per macro (2.0 mW a kernel-store macro and 1.2 mW a
line buffer in ``rmsc``; 2.4 and 1.44 mW in ``rmsc_1200``), which the
analysis adds in every window whatever the access. Most of the saving of this
release is clock-pin energy of edges in which a macro did nothing. A real
SRAM draws its energy on an access, with little on an idle edge, so on the
chip's own memories the saving will be smaller than these figures.

The supply drop at the streaming power is 0.98% (``rmsc``) and
1.17% (``rmsc_1200``) on ``VDD`` from the M9 pins, with the grids of
release 1.2.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures are from runs ``signoff-7`` and ``signoff-1200-6``, and
``release-1.3`` rebuilt them from clean checkouts.

==============================================  ========================  ========================
Figure                                          rmsc                      rmsc_1200
==============================================  ========================  ========================
setup slack at SS, hold slack at FF             +52.3 ps, +3.2 ps         +39.1 ps, +4.5 ps
mean flop insertion, SS: clk / aclk             218.2 / 223.6 ps          221.0 / 226.2 ps
mean flop insertion, FF: clk / aclk             132.9 / 131.9 ps          133.0 / 132.1 ps
skew over the clk flops, SS                     14.5 ps                   10.5 ps
clock slew at the register pins at TT, at most  25.0 ps                   25.1 ps
SRAM clock pins ahead of the flops, SS / FF     41.4-52.7 / 23.7-37.0 ps  47.6-53.5 / 31.4-38.1 ps
power, streaming window (TT)                    47.8 mW                   58.7 mW
static drop from the M9 pins, VDD               0.98%                     1.17%
budget left for the chip's grid                 2.02%                     1.83%
==============================================  ========================  ========================

The chip's clock tree can treat ``clk`` and ``aclk`` as one sink group, as
before, with about 220 ps (``rmsc``) and 224 ps (``rmsc_1200``)
of latency at SS.

Scan
~~~~

The chains keep their ports, lengths and lockups. The tree stage now orders
the flops inside each chain by clock leaf, so the order differs from release
1.2's; ``make scan-check`` shifts through every chain of the final netlist
in its final order. The macros take no clock edge while ``scan_en`` is high,
so a shift no longer writes the kernel store or the line buffers. A capture
cycle can still access them, and software must load the kernels again after
a scan test.

Release 1.2
-----------

Release 1.2 hands off the changed designs, ``rmsc_eco`` at 1.0 GHz and
``rmsc_1200_eco`` at 1.2 GHz, which add the EVENTS register (0x02C) and the
held interrupt, made in metal on new bases of both grades. These levels are
built from the release's commit (``528c9d2``, tag ``v1.2``); they have left
the repository since. For the chip
nothing changes in the outline, the pins, their shapes and order, the macro
places or the supply pins: ``make release-match-check`` holds each level's
abstract and DEF to release 1.1's, and both changes keep every supply shape
of their base (``make supply-check``). ``irq`` can now also rise for the
held event, and only once software sets ``EVENTS.held_irq_en``.

``make views LEVEL=rmsc_eco`` and ``LEVEL=rmsc_1200_eco`` write the views of
the release, under the same file names as before, to ``build/LEVEL/views/``,
now with the GDS (``rmsc.gds``) among them. The views carry the cell name of
their grade, so that one chip library can hold both grades side by side:

===================  ===============  =======================================
Level                Cell name        Views
===================  ===============  =======================================
``rmsc_eco``         ``rmsc``         ``build/rmsc_eco/views/rmsc.*``
``rmsc_1200_eco``    ``rmsc_1200``    ``build/rmsc_1200_eco/views/rmsc.*``
===================  ===============  =======================================

The cell name is the abstract's macro and FOREIGN name, the timing models'
cell (libraries ``CELL_ss`` and ``CELL_ff``), the netlist's module, the
parasitics' design, the SDC's ``current_design`` and the GDS's top cell. In
release 1.1 both grades' views were called ``rmsc``. The six view checks,
the five of release 1.1 and one that holds the GDS view to the final
layout, run on both changes.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

The bases hold 706 (``rmsc``) and 684 (``rmsc_1200``) spare gates in 56 and
54 clusters on a grid over the rows, 255 of them within 22 um of the
register block, all LVT, with their inputs and flop clocks on tie cells and
their outputs open. The change took 89 of them in each grade; 617 and 595
are left for later fixes in metal, by type and region in the run record
``runs/eco-1.2.rst``. They belong to the block: a later fix is made in the
block's own metal and handed off as a new release. The bases also hold 4,059 and 4,217
decap cells (439.7 and 473.2 um2), almost all in the lanes. Utilization is
58.86% and 58.38% for the function's cells, and 61.51% and 61.17% with
spares and decap.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures are from runs ``eco-2`` (``rmsc_eco``) and ``eco-1200-2``
(``rmsc_1200_eco``), and ``release-1.2`` rebuilt them from clean checkouts.

==========================================  ======================  ======================
Figure                                      ``rmsc_eco``            ``rmsc_1200_eco``
==========================================  ======================  ======================
setup slack at SS, hold slack at FF         +42.0 ps, +7.6 ps       +39.4 ps, +8.5 ps
mean flop insertion, SS: clk / aclk         213.6 / 216.8 ps        220.0 / 221.7 ps
mean flop insertion, FF: clk / aclk         129.2 / 128.2 ps        132.4 / 131.4 ps
skew over the clk flops, SS                 22.0 ps                 23.0 ps
clock slew at TT, at most                   25.7 ps                 30.2 ps
port registers from the mean arrival        11.4 ps                 8.9 ps
SRAM macros ahead of the flops, SS / FF     45.8-54.0 / 27.6-33.1   46.0-54.3 / 28.5-35.0
power on the workload run (TT)              51.9 mW                 61.9 mW
static drop from the M9 pins, VDD / VSS     2.47% / 2.20%           1.14% / 1.16%
budget left for the chip's grid             0.53%                   1.84%
==========================================  ======================  ======================

The chip's clock tree can treat ``clk`` and ``aclk`` as one sink group, as
before, with about 215 ps (``rmsc_eco``) and 221 ps (``rmsc_1200_eco``) of
latency at SS.

Scan
~~~~

The five new flops sit in chain 15, on ``aclk``, which has 337 flops in
both changes; the other chains are as before. The chains still invert at
every flop.

Speed grade rmsc_1200
---------------------

The 1.2 GHz grade ``rmsc_1200`` is the same design and interface as
``rmsc``, laid out again for the ISP's top bin. Its figures are from run
``signoff-1200-3``, which run ``release-1.1`` rebuilt from a clean
checkout. ``make views LEVEL=rmsc_1200`` writes its views, under the same
file names, to ``build/rmsc_1200/final/`` and ``build/rmsc_1200/views/``,
and ``make signoff LEVEL=rmsc_1200`` holds them to the layout with the same
five view checks. In release 1.1 the views of both grades carry the cell
name ``rmsc``; from release 1.2 on the grade's views carry ``rmsc_1200``
(section Release 1.2).

Clocks and insertion
~~~~~~~~~~~~~~~~~~~~

- ``clk`` runs at 1.2 GHz (833.334 ps) and ``aclk`` at 600 MHz, from one
  source with aligned rising edges. The grade's SDC writes ``aclk``'s
  period as exactly twice ``clk``'s, and the chip's constraints must do the
  same, so that the paths between the clocks are timed over one ``clk``
  period.
- The mean insertion at the flops is 219.1 ps for ``clk`` and 217.9 ps for
  ``aclk`` at SS, and 131.7 and 129.2 ps at FF. The skew over the ``clk``
  flops is 15.1 ps at SS, the clock slew at most 24.3 ps at TT, and the port
  registers lie within 9.1 ps of the mean arrival.
- The SRAM macros are clocked 40.6 to 52.1 ps ahead of the flops at SS and
  27.6 to 34.0 ps at FF.

Budgets, pins and outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are ``rmsc``'s in absolute time: 0.4 ns on the west ports,
0.45 ns on the east ports with a 10 fF load, 1.0 ns on the AXI ports, 0.4 ns
on the reset and scan ports, so each is a larger share of the shorter
period. The pins stand on the same edges in the same order (table above).
The die is 184.032 x 115.02 um (1.6:1, 21,167 um2), 0.43 um wider and
0.27 um taller than ``rmsc``'s, with the core 2.16 um inside it.

Power and IR drop
~~~~~~~~~~~~~~~~~

On the workload run the grade draws 62.0 mW at TT, of which 55.2 mW is the
SRAM macros' share: 15.36 mW of the specification's figures and 39.8 mW of
the kit's Liberty clock-pin energy (releases 1.1 and 1.2 called all of it
the specification's figure). Its grid has M8 straps at half ``rmsc``'s pitch, so the
supply pins are 18 ``VDD`` and 20 ``VSS`` shapes on M8 and M9; the chip's
grid should land on the M9 straps as for ``rmsc``. The static drop from the
M9 pins is 1.14% on ``VDD`` (8.0 mV, worst at the centre of line buffer 1)
and 1.13% on ``VSS``, so the chip has 1.86% of the 3% budget for its own
grid above the block.

What differs from rmsc
~~~~~~~~~~~~~~~~~~~~~~

- Setup slack at SS is +36.5 ps and hold at FF +9.6 ps, against +66.3 and
  +6.9 ps for ``rmsc``.
- 16.1% of the cells are SLVT (3.4% in ``rmsc``), and the block has 31,168
  placed cells and 4,878.8 um2 of cell area, 1.2% more than ``rmsc``.
- The grid, the die and the hold buffers differ as above, and the clock
  insertion is about 12 ps longer at SS.
- Everything else in these notes, the scan chains, resets, SRAM layouts,
  known limits and software, holds for both grades.

Software
--------

A kernel load sets ``CTRL.hold``, waits for ``STATUS.held``, writes
``KCLASS`` and then seven ``KDATA`` words per class (1,792 writes for all 256
classes), and clears ``hold``. Geometry and thresholds can be written at any
time. They reach the core only with a CTRL write that sets ``commit``, and
then the next frame whose SOF comes after that write's response, all together.
Between stripes, software writes the next stripe's geometry and commits it
while the current stripe runs. Around a kernel load, the write that clears
``hold`` also commits, so the first frame after the load gets its new kernels
and settings together.
