Rysy-RMSC window register file
==============================

The window register file ``u_wrf`` (module ``rmsc_wrf``) holds the pixels
that the classifier and both tap lanes read their windows from. It is a
standard-cell array of 5 rows by 20 pixel columns of 10 bits, and it stays a
kept instance through synthesis and layout, so that its cells and read paths
can be reported apart. These notes are for the integrator and the design's
owners. Every figure in them comes from the signed-off layout of run
|wrf_run| and is listed under Figures below.

Storage and writes
------------------

The array is organised as 10 slots of one column pair (5 rows x 2 columns x
10 bits), 1,000 flops in all. Each cycle with ``wr_en`` writes one column
pair into the slot that the 4-bit write pointer names, and the pointer then
counts on modulo 10. Every slot has its own clock gate, enabled by ``wr_en``
and the decoded pointer, so a write clocks the 100 flops of one slot only. A
slot is overwritten by the tenth write after its own.

Besides the slots, the file holds the write pointer, the valid chain of a
release, a six-stage delay line for the slot numbers of each release and the
select registers of the read ports.

Read ports
----------

Every read port is 10 bits wide and reads one pixel of the window of the
current output pair:

===========  =====  ==============  ===============  ================  ===========================
Port group   Ports  Window columns  Select register  Selects loaded    Registered at the consumer
===========  =====  ==============  ===============  ================  ===========================
classifier   30     0 to 5          ``cls_sel``      end of cycle 0    ``u_cls``, end of cycle 1
lane 0 taps  25     0 to 4          ``tap_sel[0]``   end of cycle 6    ``u_lane0``, end of cycle 7
lane 1 taps  25     1 to 5          ``tap_sel[1]``   end of cycle 6    ``u_lane1``, end of cycle 7
===========  =====  ==============  ===============  ================  ===========================

Cycles are those of the datapath notes (section Window register file), with
the release in cycle 0. The tap ports feed the 50 multiplier inputs of the
two lanes, and the classifier reads the full 5 x 6 window. The port count
under Figures takes the same ports again from the routed netlist, by the mux
outputs that reach a consumer register.

Decode and mux
--------------

A read port has no address decoder of its own. For each release the file
picks three slots, for the left, centre and right column pair of the
window, from the write pointer and the release kind. The slot numbers are
then held as one-hot selects of 10 bits, three for the classifier and three
for each lane. The classifier's selects are loaded in the cycle of the
release. The lanes' selects are decoded from binary slot numbers that pass
through the delay line, and each lane has its own copy so that a select bit
drives at most 100 mux inputs (two columns of five 10-bit pixels).

Each read bit is a 10:1 AND-OR mux: the OR over the ten slots of the select
bit and the slot's pixel bit. Every slot pixel drives eight ports, three for
the classifier and five for the taps. The mux outputs leave ``u_wrf``
unregistered, so a read takes one cycle of ``clk`` (|wrf_period|) from the
clock edge that loads a select to the consumer's register, which for the
taps is the register in front of the multipliers.

The scan flops of the kit have an inverted output only, and synthesis builds
most read bits as a product of sums over these outputs. Every slot gives one
OR term of its select and its pixel. Three OR-AND gates of three slots each
(``OA332`` or ``OA222``) take nine of the slots, and an ``OA211``, which
also takes the tenth, and a ``NAND2`` combine them. A read bit costs
|wrf_cells_per_bit| cells under ``u_wrf/`` on average. Repair buffers the
select nets, and these buffers keep the names that repair gave them, so they
are counted apart from the cells under ``u_wrf/`` (Figures, Area).

Cells and area
--------------

All cells whose instance name lies under ``u_wrf/`` in the final database
are counted, without fill and tap cells. We split them three ways:

- flops: every register of the file, slots, selects, pointer, delay line and
  valid chain;
- read muxes: the cells in the fan-in of the read ports, from the port
  drivers back to the slot and select registers;
- the rest: the clock gates, the pointer and release decode and the select
  decode.

The clock trees of the gated clocks are not counted.

Read timing
-----------

A read path starts at a slot or select register of the file and ends at the
data pin of a classifier or lane register. The scan chain also runs from the
file into these registers, but the scan inputs are left out. For every
endpoint bit the report takes the worst path from any register of the file,
and it also gives the worst path from the selects and from the slots apart.
Setup is timed at SS and hold at FF, each with the sign-off parasitics of
that corner, the functional constraints and propagated clocks.

The two kinds of path differ in length. A select bit reaches its mux inputs
through a tree or chain of repair buffers, while a slot pixel drives only
eight mux inputs, so the select paths are the long ones for setup and the
slot paths the short ones for hold. In run |wrf_run| the worst read
path at SS has |wrf_setup_worst| of setup slack, from |wrf_setup_start|
(|wrf_setup_kind|) to |wrf_setup_end|, and the stage table under Figures
shows where the cycle goes. At FF the worst hold slack of a read path is
|wrf_hold_worst|, from |wrf_hold_start| (|wrf_hold_kind|) to
|wrf_hold_end|.

The SRAM macros are timed at SS and FF on the slow and fast views derived
from the kit's typical one (specification, section Memory timing at the
corners), with the constraints' 10% derate on top. A figure that rests on
such a view is an estimate, and the report marks it so when a pin of a macro
lies on the data or launch clock path of a read path. In run
|wrf_run| |wrf_sram|. The read paths run from flops to flops of the standard
cell array.

Regenerating the figures
------------------------

After a sign-off run, the figures are written again with::

    make wrf-report RUN_NAME=NAME

The target reads ``final/rmsc.odb`` under ``RMSC_BUILD`` and ``SS.spef`` and
``FF.spef`` under ``SIGNOFF_PARASITICS``, which default to the flow's build
folder and the parasitics of ``make signoff``. It never rebuilds the
layout. The figures and the log go to ``WRF_REPORT_DIR`` (the checks folder
by default), and the include below is written last, with the run's name.
The target fails when an input is missing, when no cell under ``u_wrf/`` or
no read path is found, when a driver on a read path has no parasitics, or
when a register other than a slot or select feeds a read mux. A read path
that misses is a figure of the report, not a failure of it. The
register-file check of ``make layout-checks``, which ``make signoff`` runs,
fails on it instead.

Figures
-------

.. include:: register_file_figures.rst
