gates-1.3: trial layouts with the macro clock gates (review finding P1)
=======================================================================

Release 1.3 gates each of the 12 macro clock pins by its access
(``rtl/rmsc_macro_clkgate.sv``, commit ``fe07de8``). An ``ICGx1`` cannot
drive a 25 fF macro clock pin within the clock slew limit, and the tree
stage of release 1.2 hung all pins of a macro on one branch. Before the RTL
change was merged we laid out both grades with the gates in a trial branch
(stage scripts of commit ``c6fb34f``, without the scan reorder and the hold
repair changes of the same release).

The tree stage
--------------

Before the tree is built the stage finds each macro pin's gate (the pin
must be alone on the output of a clock gate whose clock is on a clock
port) and takes the gate's clock off ``clk``. Each macro gets one branch
buffer on a tap of the ungated tree, placed half way along the tap wire,
which feeds the gates of its clock pins. Each gate stands at its pin and
drives a trim buffer, and the trim buffer drives the pin. A line buffer's
read and write clocks share the branch buffer and have a gate and a trim
each, so the tree keeps eight taps and eight long tap wires as before. The
target is taken again from the present tree before each branch is tuned,
in two passes, and the branch buffer sizes reach down to BUFx3. The ECO
stage sizes the 12 trims on the extracted wires.

The first round hung four line-buffer branches on the root's net with a
target taken once before any branch hung on the tree; their wires slowed
every flop below by 12 ps on the estimate, and the line buffers came out
72 to 77 ps ahead before the ECO stage, 54.8 to 59.7 ps after it with the
slowest trim. Taking the target per branch and the slower branch buffers
brought the ECO's first round to 51 to 59 ps, and the trims to the middle
of their ladder.

Results, final trial layouts
----------------------------

Leads and slews on sign-off's parasitics; gate slacks are the setup at SS
and hold at FF of each gate's enable. ``lb0`` to ``lb3`` are the line
buffers in the north-west column.

===================  ===========  ===========  =====================  ===========================
Pin                  Lead SS, ps  Lead FF, ps  Slew SS / TT, ps       Gate setup SS / hold FF, ps
===================  ===========  ===========  =====================  ===========================
rmsc: ks1 a, b       50.9, 46.6   34.2, 31.6   37.2-53.6 / 26.0-36.5  455.7 / 179.1
ks0 a, b             48.0, 48.0   32.6, 32.7   52.7-53.0 / 35.4-35.9  433.0 / 185.4
lb0 write, read      50.9, 50.9   32.9, 32.9   51.8-52.0 / 34.7-34.8  507.8, 229.7 / 145.0
lb1 write, read      49.6, 49.4   31.7, 31.5   51.8-51.9 / 34.7-34.8  495.1, 229.9 / 151.8
lb2 write, read      50.5, 50.9   30.3, 30.4   36.8-36.9 / 25.5-25.6  517.6, 224.8 / 138.1
lb3 write, read      47.5, 48.5   30.1, 30.7   52.2-52.8 / 35.0-35.6  499.7, 224.6 / 154.5
rmsc_1200: ks1 a, b  48.2, 49.8   35.9, 38.1   52.5-53.2 / 35.4-36.0  208.7 / 190.9
ks0 a, b             50.2, 51.3   37.8, 35.1   37.0-61.9 / 25.8-41.0  179.6 / 195.9
lb0 write, read      51.1, 51.2   31.6, 31.6   51.9-52.0 / 34.7-34.8  275.2, 77.4 / 150.6
lb1 write, read      48.3, 48.6   32.8, 32.8   51.8-52.2 / 34.6-35.1  272.6, 76.1 / 153.1
lb2 write, read      49.9, 49.1   33.4, 32.9   51.9-52.4 / 34.7-35.3  259.8, 75.8 / 157.7
lb3 write, read      51.7, 51.5   34.6, 34.5   36.2 / 24.9-25.0       250.0, 77.4 / 167.1
===================  ===========  ===========  =====================  ===========================

Every lead lies in the 40 to 60 ps window at SS (46.6 to 51.7 ps), and
sign-off's ``slack``, ``clocks`` and ``electrical`` checks passed on both
trials: setup +53.3 ps (``rmsc``) and +38.8 ps (``rmsc_1200``) at SS, hold
+8.4 and +7.8 ps at FF. The read gates of the grade's line buffers have the
least margin, 75.8 to 77.4 ps of setup at SS, because the gate's clock is
early by the lead and the branch and the gate has 67 ps of setup of its own;
their enable needs no earlier register.

The own clock check now follows each macro pin through its gate and trim.
It failed, as it should, with its window narrowed to 40 to 52 ps (8 pins
outside) and on a copy with one trim wired past its gate ("is not clocked
through a clock gate").

Open
----

- Sign-off judges clock slew at the 5,310 register clock pins, not at the
  macro pins or the gates; the macro pins' TT slews above (at most 41.0 ps,
  limit 60) come from a session of our own, and the ECO stage picks trim
  sizes without looking at slew.
- The tree stage takes about 3.3 minutes instead of 1, since the flops'
  mean arrival is taken again for every trial.
