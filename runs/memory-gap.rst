memory-gap: release 1.4's layouts timed on the derived memory views
====================================================================

Before any layout changed, we timed the three levels as released in 1.4 with
the memories' derived slow and fast views in place of the kit's typical view
(specification, section Memory timing at the corners). The layouts are those
of run ``release-1.4`` (clean checkouts of ``2ce6e73``), whose seven files
equal the committed digests. Sign-off's timing group ran on each, with its
own output folder, at commit ``0177fff``:

::

    signoff run signoff/LEVEL.toml --only timing -D layout=build/release-1.4/LEVEL \
      --out build/signoff/gap-LEVEL

Sign-off's session scripts show which memory views each corner read, so a
view that never loaded cannot pass unseen::

    timing/func/SS/sta.tcl  .../build/memory/fakeram_256x128_slow.lib  .../build/memory/fakeregfile_128x64_slow.lib
    timing/func/FF/sta.tcl  .../build/memory/fakeram_256x128_fast.lib  .../build/memory/fakeregfile_128x64_fast.lib
    timing/func/TT/sta.tcl  .../NLDM/fakeram_256x128.lib               .../NLDM/fakeregfile_128x64.lib

Result
------

The timing group passes on all three levels (8 of 8 checks), and the worst
slacks are those of release 1.4, since no worst path touches a memory:

=============  ==============  ============  ================================
level          setup SS (ps)   hold (ps)     release 1.4 (10% model)
=============  ==============  ============  ================================
``rmsc``       +52.25          +3.21         +52.3 / +3.2
``rmsc_1200``  +39.10          +4.54         +39.1 / +4.5
``rmsc_l1``    +44.93          +2.53         +44.9 / +2.5
=============  ==============  ============  ================================

The memory paths were then sorted by class with ``make memory-paths``, which
times the functional mode on sign-off's parasitics of each gap run, once with
the derived views and once with the kit's typical view at every corner (the
model of releases 1.0 to 1.4), the constraints' 10% on the memories in both::

    make memory-paths LEVEL=LEVEL MEMORY_PATHS_DB=build/release-1.4/LEVEL/final/rmsc.odb \
      SIGNOFF_PARASITICS=build/signoff/gap-LEVEL/parasitics MEMORY_PATHS_DIR=build/gap/LEVEL

One kernel read arc as timed (clock pin to ``rd_out``, late derate in) shows
the view that each run read. It is 373.5 ps at SS on the derived view
against 239.8 ps on the 10% model, and 166.1 ps at FF against 239.8 ps (the
early derate makes the FF arc 135.9 ps on hold paths, against 196.2 ps).

Worst slack in ps on the derived views, the 10% model in brackets. "Into" is
address, enables and write data; "out of" ends in the lanes' ``coef_q``
(kernel store), ``acc_rdata`` (readback) or the line buffers' ``unpack``
registers ahead of the window register file.

``rmsc``:

=============  =======  ===============  ===============  ===============  ===============
class          path     setup SS         hold SS          setup FF         hold FF
=============  =======  ===============  ===============  ===============  ===============
kernel store   into     379.2 (425.7)    32.5 (60.4)      675.4 (675.4)    10.9 (10.9)
kernel store   out of   588.4 (724.0)    213.0 (102.6)    802.4 (728.3)    70.1 (130.6)
readback       out of   384.8 (520.0)    268.5 (157.7)    706.7 (632.0)    108.2 (169.1)
line buffer    into     221.3 (267.8)    54.7 (82.6)      580.2 (580.2)    13.0 (13.0)
line buffer    out of   505.3 (640.4)    245.4 (134.2)    766.5 (692.2)    90.7 (151.9)
=============  =======  ===============  ===============  ===============  ===============

``rmsc_1200``:

=============  =======  ===============  ===============  ===============  ===============
class          path     setup SS         hold SS          setup FF         hold FF
=============  =======  ===============  ===============  ===============  ===============
kernel store   into     133.6 (180.1)    35.3 (63.2)      473.5 (473.5)    11.9 (11.9)
kernel store   out of   426.8 (561.4)    210.3 (100.3)    638.0 (563.9)    68.9 (129.2)
readback       out of   223.0 (358.4)    266.3 (155.3)    550.3 (475.5)    99.3 (160.7)
line buffer    into     140.0 (186.5)    74.5 (102.4)     448.0 (448.0)    26.6 (26.6)
line buffer    out of   361.9 (497.3)    242.0 (130.8)    615.0 (540.4)    81.9 (143.1)
=============  =======  ===============  ===============  ===============  ===============

``rmsc_l1``:

=============  =======  ===============  ===============  ===============  ===============
class          path     setup SS         hold SS          setup FF         hold FF
=============  =======  ===============  ===============  ===============  ===============
kernel store   into     421.2 (467.7)    32.2 (60.1)      687.7 (687.7)    8.1 (8.1)
kernel store   out of   582.1 (717.5)    222.8 (113.0)    793.8 (719.6)    80.5 (141.1)
readback       out of   359.7 (495.0)    290.8 (180.1)    699.0 (624.6)    116.4 (177.3)
line buffer    into     199.7 (246.2)    51.1 (79.0)      558.6 (558.6)    15.9 (15.9)
line buffer    out of   542.4 (677.5)    239.2 (128.2)    782.7 (708.4)    86.3 (147.4)
=============  =======  ===============  ===============  ===============  ===============

What the gap is
---------------

- Reads lose 135 ps at SS, the slower clock to output, and still keep at
  least 223 ps (the grade's readback into ``acc_rdata``). Hold out of the
  memories at FF loses about 61 ps and keeps at least 68.9 ps.
- Paths into the memories lose about 47 ps at SS, the setup time growing
  from 50 to 96.5 ps. The grade's kernel address and write data keep
  133.6 ps, the least of any memory path. Hold into the memories at SS
  loses about 28 ps (hold time 77.9 ps) and keeps at least 32.2 ps.
- Hold into the memories at FF does not move, because the fast view keeps
  the typical hold time (an assumption, see the specification). It is the
  thinnest memory figure, 8.1 to 26.6 ps, as repaired in 1.4 at the macro
  margin of 5 ps.
- No memory path of a released layout fails on the derived views, and
  nothing needed fixing at a cause. The re-closure of release 1.5 was laid
  out again with the views in, as planned, and is recorded in its own runs.

Not checked here: the shift mode (its memory paths are the functional ones
with ``scan_en`` held, and sign-off timed it in the same runs), and the
macro clock gates' enables, which the clock check reports with the lead
window on the re-closed layouts.
