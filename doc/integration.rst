Rysy-RMSC integration notes
===========================

These notes are for the team that places ``rmsc`` in the ISP. The block is a
flat hard macro of 182.304 x 115.56 um on ASAP7, with signals on M2 to M7 and
its supply pins on M8 and M9.

Views
-----

``make gds views`` builds every view from a clean checkout:

=================================  ==========================================
File                               Contents
=================================  ==========================================
``build/rmsc/final/rmsc.gds``      layout, with the SRAM macros as empty cells
``build/rmsc/views/rmsc.lef``      abstract: pins, obstructions, supply pins
``build/rmsc/views/rmsc_ss.lib``   timing model at SS (0.63 V, 100 C)
``build/rmsc/views/rmsc_ff.lib``   timing model at FF
``build/rmsc/views/rmsc.v``        final netlist, fill cells removed
``build/rmsc/views/rmsc.spef``     parasitics of the final layout
``build/rmsc/views/rmsc.sdc``      constraints of the functional mode
=================================  ==========================================

Each timing model is written in a session of its own, from constraints
without ``set_driving_cell``, so that no port driver's delay is counted into
its arcs and the fast model does not take slow clock-to-output times. The
SRAM macros of the kit have no layout, so the chip's GDS merge must supply
them, and the kit's typical-only SRAM timing makes every path through them an
estimate.

Clocks and resets
-----------------

- ``clk`` (1.0 GHz) and ``aclk`` (500 MHz) must come from one source with
  aligned rising edges. Paths between them are timed as 1.0 ns paths, so the
  chip must not add skew between the two roots. Inside the block the
  ``aclk`` tree is balanced to the ``clk`` tree (1.3 ps apart at SS), with
  about 244 ps of insertion at SS and 146 ps at FF.
- ``rst_n`` and ``aresetn`` are synchronous, active low, and must meet the
  port budgets of their clocks (0.4 ns and 1.0 ns). Either can be asserted
  alone. The interface document gives the exact edges.
- In scan mode both clocks run at 10 ns and ``scan_en`` selects shift. A scan
  test can overwrite the kernel store, so software must load the kernels
  again after it.

Pins and budgets
----------------

==================  ======  ======================================================
Ports               Edge    Budget
==================  ======  ======================================================
``in_*``            west    0.4 ns in and out of ``clk``
``out_*``           east    0.45 ns in and out of ``clk``, 10 fF load
``s_axi_*``, irq    north   1.0 ns in and out of ``aclk``
clocks, resets,     south   0.4 ns on ``clk`` for ``rst_n`` and ``scan_*``
``scan_*``
==================  ======  ======================================================

Budgets count from the mean clock arrival at the port registers, which lie
within 27.9 ps of it (run ``signoff-3``). ``out_ready``, ``s_axi_bready`` and ``s_axi_rready``
reach the output registers' load enables directly, so a receiver's ready has
the whole budget of its port, not a registered copy.

Power
-----

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. The chip's
grid should land on the M9 straps. With the block's own power on the
workload run (52.0 mW, of which 46.2 mW is the SRAMs' figure), the static
drop from the M9 pins to the cells is 2.54% (run ``signoff-3``), so the chip
grid above the block has about 0.46% of the 3% budget left.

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
