Rysy-RMSC datapath
==================

The datapath holds the window of every output pair, classifies both of its
pixels and applies the selected kernels. It is made of the window register
file (``u_wrf``), the classifier (``u_cls``) and, for each lane, a kernel store
and a tap lane (``u_ks0``, ``u_ks1``, ``u_lane0``, ``u_lane1``). The units run on
``clk`` and never stall. Only valid bits and the slot pointer have a reset.
The data registers are clock-gated by the valid of their stage, except the five
release bits at the classifier input.

Cycle numbers are those of the specification (section Pipeline), with the
release in cycle 0. A register "at the end of cycle k" is loaded by the edge
that closes cycle k, and its value is seen in cycle k+1.

=====  ===============================================================
Cycle  Datapath event
=====  ===============================================================
0      pair written, slot triple chosen, classifier selects registered
1      classifier window read from the slots, registered in ``u_cls``
2      absolute differences
3      gradients and texture sum
4      order tests and threshold tests
5      angle, strength, class registered (``out_valid`` in cycle 6)
6      both kernel stores sample the class
7      coefficients and taps registered at the lane inputs
8      partial products and seven adder levels
9      five adder levels, down to two rows
10     final add, rounding and clamp
11     lane ``out_valid`` (LANE_DEPTH = 4)
=====  ===============================================================

Window register file
--------------------

Storage
~~~~~~~

The file holds 10 slots of one column pair (1,000 flops). A 4-bit pointer
counts the next slot to be written, modulo 10, from 0 after reset. Each slot
has its own clock gate, enabled by ``wr_en`` and the decoded pointer.

For every release we take the three slots of the window, left, centre and right
pair, as the interface fixes them. Let ``N`` be the pointer (the slot that
``wr_en`` writes in this cycle).

==========  =========  ==============  ==============
Kind        ``wr_en``  Slots           Edge rule
==========  =========  ==============  ==============
0 normal    1          N-2, N-1, N     none
0 normal    0          N-3, N-2, N-1   none
1 left      1          N, N-1, N       (-2,-1) reads (2,3)
1 left      0          N-1, N-2, N-1   (-2,-1) reads (2,3)
2 right     either     N-2, N-1, N-2   (W,W+1) reads (W-4,W-3)
==========  =========  ==============  ==============

The slots ``N`` to ``N-3`` and their one-hot codes are decoded from the pointer
register alone. The late inputs ``wr_en`` and ``rel_kind`` then only pick one
of four decoded values for each pair, which keeps the cycle-0 path short.

Read ports
~~~~~~~~~~

Every read port is a 10-bit AND-OR mux over the 10 slots, driven by a one-hot
select register. The outputs are not registered in ``u_wrf``. ``u_cls``
registers the classifier window at the end of cycle 1 and the lanes register
the taps at the end of cycle 7.

===========  =====  ==============================  ================  ===========
Port group   Ports  Window columns                  Select register   Loaded
===========  =====  ==============================  ================  ===========
classifier   30     0 to 5 (``x-2`` to ``x+3``)     3 x 10 one-hot    end of 0
lane 0 taps  25     0 to 4                          3 x 10 one-hot    end of 6
lane 1 taps  25     1 to 5                          3 x 10 one-hot    end of 6
===========  =====  ==============================  ================  ===========

Each lane has its own copy of the tap selects, so a select flop drives at most
100 mux inputs (two columns of five 10-bit pixels). Each slot pixel drives 8
mux inputs, three for the classifier and five for the taps.

The slot triple is delayed from cycle 0 to cycle 6 as three binary slot numbers
in six gated 12-bit registers. At the end of cycle 6 it is decoded into the tap
selects, which are therefore in flops at the start of cycle 7. Because 10 is
even, the left and right pair of a window always have the same slot parity and
the centre pair the other one, so synthesis may merge a few of these bits.

The file has 1,172 flops with ``LANES = 2`` and 18 clock gates. It stays a
kept instance, so that its area and its read paths can be reported apart.

Classifier
----------

Both pixels of a pair have ``c mod 2`` equal to 0 and 1, so the quad of each
lies in window columns 2 and 3 of the pair window (``x`` and ``x+1``). The
quad terms ``qh``, ``qv``, ``qd``, ``qa`` and the texture sum are computed once
for the pair. Only the far-pair terms differ, left from columns 0 and 4 and
right from columns 1 and 5.

=====  ===================================================  =====
Cycle  Registered at the end of the cycle                   Flops
=====  ===================================================  =====
0      row, column bit 1 and tag of the release             5
1      rows 0 and 4, columns 0, 1, 4, 5 of rows 1 to 3,     284
       quad chosen by the row parity, phase row bit
2      26 absolute differences (6 vertical, 10 horizontal,  264
       4 diagonal, 6 quad)
3      ``g0`` to ``g3`` of both pixels (13 bits), ``tx``    120
4      per pixel 8 order tests ``g[i] <= g[j]``, 4 tests    35
       ``2*g[n] < g[n-1] + g[n+1]``, 3 threshold tests,
       and the texture test
5      ``out_class0``, ``out_class1``, ``out_tag``          18
=====  ===================================================  =====

The order tests cover the six pairs ``i < j`` and the pairs (2, 0) and (3, 1),
which the choice between ``hi`` and ``lo`` needs. The strength test
``max(g) >= T`` is built as "some ``g`` reaches ``T``", so no maximum is
formed. Cycle 5 only decodes the index ``m``, the neighbour ``n`` and the
angle from the registered test bits.

The thresholds ``t0`` to ``t3`` are read in cycle 4 of each release. They must
not change between cycle 4 of a frame's first release and cycle 4 of its last.
The fill phase of the next frame gives far more than these four cycles.

Kernel store
------------

Macro ``a`` holds taps 0 to 12 in bits 103:0, and macro ``b`` taps 13 to 24 in
bits 95:0, with the rest written as zero. Both macros of a lane share one
address, chip enable and write enable. The chip enable is high only in a
stream read or a kernel access.

A stream read presents ``rd_class`` to the macros in cycle 6. The coefficients
come from the macro outputs in cycle 7 as ``coef`` (tap ``t`` at
``[8t+7:8t]``), or from the held register where the level has the kernel
hold.

Kernel hold
~~~~~~~~~~~

Where the level's design file defines ``RMSC_KERNEL_HOLD`` (``rmsc_l1``),
the store keeps the latest class of each column phase (class bit 6). One
kernel is on the macro outputs, and the other in the held register. A read of a kept class is a hit:
the chip enable stays low, the macro clock gates stay shut, and the
coefficients come from wherever that class is kept.

==================  =====  ============================================================
Register            Flops  Loaded at the end of cycle 6
==================  =====  ============================================================
``kept``            2      read's phase set on a miss, both cleared by ``acc_req`` or
                           ``rst``
``kept_tags``       14     class bits 7 and 5:0 of a miss, in its phase's seven bits
                           (phase 1 high, one gate a phase)
``outputs_slot``    1      phase of a miss
``take_held``       1      hit whose phase is not ``outputs_slot``
``held_coef``       200    macro outputs, on a miss whose phase is not ``outputs_slot``
                           (one gate)
==================  =====  ============================================================

``coef`` is ``held_coef`` when ``take_held`` is set and the macro outputs
otherwise. The select stands ahead of the lane's coefficient register, on the
path out of the memories, so the lane's front stage is unchanged. The tags are
written on the edge that reads the macros, one edge ahead of the coefficients.
With one lane the next pair's left pixel is read on the next edge in the
same phase as the right pixel before it, and a tag written with the data would
let it hit on the class before.
The read-back word is taken from the macro outputs.

A kernel access takes a fixed four cycles. The staging register (write data,
class, word and direction, 212 flops behind one gate) is loaded at ``acc_req``,
so ``acc_we``, ``acc_class``, ``acc_word`` and ``acc_wdata`` need only be valid
in that cycle.

=====  ===========================================================
Cycle  Kernel access
=====  ===========================================================
A      ``acc_req``, staging register loaded at the end of the cycle
A+1    both macros enabled with the staged class, written if
       ``acc_we``
A+2    read word selected from the macro outputs into ``acc_rdata``
A+3    ``acc_done`` high for one cycle, ``acc_rdata`` valid
=====  ===========================================================

``acc_rdata`` holds word ``acc_word`` (coefficients ``4n`` to ``4n+3``, word
6 with tap 24 in bits 7:0 and zero above). After a write it carries no
meaning. A core reset in cycle A+1 or later still lets the macros complete
the write that they sampled, in every macro of every lane in the same cycle,
so a class holds either its old or its new kernel. The reset clears the
access sequence, and no ``acc_done`` follows.

Kernel accesses come only while the core is held and idle, so the store has no
arbitration. Assertions check that no stream read meets an access and that no
second ``acc_req`` comes before ``acc_done``. With the hold, every access
clears the lane's kept classes, since a write changes a kernel and a
read-back changes the macro outputs. A write reaches both lanes' stores and a read-back one. The AXI reset
never reaches the core and leaves them.

Tap lanes
---------

A lane adds all 25 products as one heap of partial-product bits. For tap ``t``
the bits are ``p[t][i] & k[t][b]`` at weight ``2^(i+b)`` for the seven
positive coefficient bits, and the inverted row ``~(p[t][i] & k[t][7])`` at
weight ``2^(i+7)`` for the sign bit. Inverting the sign row leaves
``2^7 - 2^17`` per tap, so the sum is

    sum + 32 = heap + (32 + 25 * (2^7 - 2^17)) mod 2^23 = heap + 0x4E0CA0

The heap has 2,000 bits in 17 columns, at most 200 high. Each adder level puts
full adders on the column bits in groups of three and a half adder on a
remaining pair. Twelve levels bring every column to two bits. Everything is
computed modulo ``2^23``, which holds the exact sum.

=====  ==================================================  =====
Cycle  Registered at the end of the cycle                  Flops
=====  ==================================================  =====
7      taps, coefficients and tag                          452
8      heap after adder level 7 (135 bits), tag            137
9      heap after level 12 (two rows, 37 bits), tag        39
10     pixel and tag                                       12
=====  ==================================================  =====

In cycle 10 the two rows and the constant are added in 23 bits. The pixel is
0 when bit 22 is set, 1023 when any of bits 21:16 is set, and bits 15:6
otherwise. ``out_valid`` follows ``in_valid`` by exactly four cycles
(LANE_DEPTH = 4), so the pair reaches the FIFO in cycle 11 as the specification
plans. A lane has 644 flops and 4 clock gates.

One lane
--------

With ``LANES = 1`` only ``u_ks0`` and ``u_lane0`` exist, and releases and writes
come at most every second cycle (asserted in ``u_wrf`` and ``u_ks``).

- ``u_wrf`` drives the left pixel's taps (window columns 0 to 4) on ``tap0`` in
  cycle 7 and the right pixel's (columns 1 to 5) in cycle 8. The even tap
  columns keep their pair and change only the column within it. The odd ones
  move to the next pair, whose select is copied from the even select at the
  end of cycle 7. ``tap1`` is zero.
- ``u_ks`` takes the parameter ``LANES`` and the extra input ``rd_class1``, the
  right pixel's class in cycle 6 (``out_class1`` of ``u_cls``). It registers
  the class and reads it in cycle 7, so ``coef`` carries the right pixel's
  kernel in cycle 8. With ``LANES = 2`` the port is unused.
- ``u_lane0`` is unchanged. The top gives it ``in_valid`` in cycles 7 and 8,
  with the tag of the pair in both, and takes the left pixel in cycle 11 and
  the right one in cycle 12.

Decisions
---------

These points are not fixed by the specification or the interface:

- ``rel_kind = 3`` is never issued (asserted). The select logic treats it as
  kind 0.
- The classifier reads the thresholds in cycle 4, as described above.
- LANE_DEPTH is 4, to keep the FIFO write in cycle 11 of the specification's
  pipeline. The credit loop and the FIFO depth follow from it (specification,
  section Credit loop and FIFO depth).
- ``acc_done`` comes three cycles after ``acc_req`` for reads and writes alike,
  and all access inputs are captured at ``acc_req``.
- The kernel macros are the specification's ``fakeram_256x128``, instantiated
  through the ``rmsc_sram_256x128`` wrapper.

Trial synthesis
---------------

Each unit was synthesized alone for the SS corner (ASAP7 RVT, LVT and SLVT
cells at 0.63 V and 100 C), with 30 ps of setup uncertainty and a 5% late
derate, ideal clocks and plain flops. Unit inputs arrive at the clock edge
except on ``u_wrf``, whose inputs arrive after 300 ps and whose read outputs
must reach their consumer 200 ps before the edge.

==============  ======  =====  ==========  ===================================
Module          Cells   Flops  Area (um2)  Longest path at 1.0 ns
==============  ======  =====  ==========  ===================================
``rmsc_wrf``    6,214   1,165  802         tap select to a tap output
``rmsc_cls``    3,444   725    481         quad difference to a gradient
``rmsc_ks``     649     247    2,848       staged word to ``acc_rdata``
``rmsc_lane``   5,077   635    735         input register to adder level 7
==============  ======  =====  ==========  ===================================

The area of ``rmsc_ks`` includes its two macros (2,752 um2). Every unit also
closes at 0.8 ns under the same estimate of the wires, with less than 2% more
area, which leaves about 200 ps for placement, wiring and scan flops. With
the tool's wire estimate, slack at 1.0 ns is near zero by design, because the
synthesis trades spare time for area. Without wires, the worst slack at 1.0 ns
is 70 ps in ``u_cls``, 125 ps in a lane and 149 ps in ``u_wrf``.

The whole datapath with two lanes (``u_wrf`` kept) comes to 21,101 cells and
3,729 flops. Its read paths from the slot selects to the classifier and lane
input registers take 480 ps and 370 ps without wires.
