Sign-off runs of release 1.9: the clk-to-aclk crossing mended
==============================================================

Cause
-----

Two events that the interface promises were lost where the core sends them
to the register block, both because a ``clk`` event that changes twice
between two ``aclk`` edges is not seen by ``aclk``:

- ``u_seq`` flipped ``sof_error`` and ``eol_error`` once for every checked
  beat that broke a rule, so a flip could come in every ``clk`` cycle.
  ``u_regs`` compares each toggle with its ``aclk`` sample at the ``aclk``
  edges only, and two flips between two samples cancelled. Two errors of one
  kind on consecutive ``clk`` edges, the first between ``aclk`` edges, left
  the sticky bit clear and ``irq`` low.
- ``u_seq`` clears ``held`` only in the cycle in which it sees ``rst``, so
  with ``hold`` set and the core quiet a one-cycle core reset gave ``held`` a
  dip of one ``clk`` cycle. ``u_regs`` samples ``held`` at the ``aclk`` edges
  and sets ``held_event`` on a rise of the sample, so a dip between two
  ``aclk`` edges set no event. A STATUS read inside the reset could also show
  ``held`` and ``core_reset`` together.

Fix
---

- Each error toggle flips at most every second ``clk`` cycle. An error in
  the cycle after a flip waits one cycle, and errors that come while one
  waits merge with it, since the STATUS bits they set are sticky. An error
  bit is then set at most one ``clk`` cycle later than before, within the
  interface's four ``aclk`` cycles. Assertions ``a_sof_flip`` and
  ``a_eol_flip`` (``u_seq``) check the spacing.
- ``u_regs`` samples ``held && !core_reset``. The core-in-reset level lasts
  at least two ``clk`` cycles, so every core reset gives a dip that ``aclk``
  sees, and the sample never reads 1 together with ``core_reset``, which
  assertion ``a_held_reset`` checks.

The other ``clk``-to-``aclk`` crossings of the control notes' table meet the
first crossing rule as they stand: the kernel done toggle flips once for
each access, and the next access starts only after ``aclk`` has seen it; the
read data are loaded at done and read after the toggle; ``idle`` is a level
with no event; the core-in-reset level is two cycles long.

Cases
-----

The errors case (both lane sets) ends with ten error pairs on consecutive
``clk`` edges, five kinds at two ``aclk`` alignments, and the held case with
two one-cycle core resets while held. Run on the RTL before the mend
(``bfd5b43``) with a copy of the testbench that reports each miss and goes
on, the pairs whose first error comes between ``aclk`` edges all miss, on
both lane sets, and those on an ``aclk`` edge pass:

===============================================  ==========  ==============  =======
Pair, first error between ``aclk`` edges         expected    before the fix  after
===============================================  ==========  ==============  =======
in a frame: SOF and EOL, SOF and EOL             0x300       0x100           0x300
in a frame: SOF, SOF                             0x100       0               0x100
in a frame: early EOL, SOF and EOL               0x200       0               0x200
between frames: SOF and EOL twice                0x200       0               0x200
between frames: three SOFs                       0x100       0               0x100
one-cycle core reset while held, EVENTS          0x101       0x001           0x101
===============================================  ==========  ==============  =======

The error rows give STATUS under the mask 0x300, polled 4,000 times.
Before the fix ``irq`` stayed low after each of the six misses. ``make
crossing-cases`` repeats the check in CI on the RTL with the mend taken
back: the errors case fails at stim line 1559, inside its pairs from line
1547, and the held case at line 262, inside its resets from line 258, at
both lane counts. Each assertion fired on a copy that lacks its half of the
mend: ``a_sof_flip`` in the errors case with the spacing taken out, and
``a_held_reset`` in the held case with the plain ``held`` sample.

A first version of the cases added a stim command that checked the edges at
which the beats were taken. It changed the testbench, which is locked, and
sign-off failed its lock check (run ``signoff-11a``); the testbench is the
locked one again and ``make crossing-cases`` stands in for that check.

hold-compare at ``rmsc_l1`` compares release 1.7's RTL with the mend applied
(``tests/hold_reference/crossing.patch``, which must leave ``rmsc_seq`` and
``rmsc_regs`` equal to the repository's) against the present RTL.

Runs
----

Each run built from a clean clone of its commit with only ``PATH``, ``HOME``,
``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set, four threads a tool:

================  =======  ==========================================================================
Run               Commit   What
================  =======  ==========================================================================
signoff-11a       f5fffa6  ``rmsc`` laid out and signed off with the record: SIGNOFF FAIL on the lock
                           check alone (the testbench carried the first cases' stim command); every
                           other check passed.
signoff-l1-6a     f5fffa6  ``rmsc_l1``: global routing left two horizontal edges in lane 0's adders
                           (80.4, 25.1 and 26.2 um) one M2 and one M4 track over the adjusted
                           capacity, with free tracks, and the route stage stopped.
signoff-l1-6b     a7e3222  M2 and M4 at 15%: one M4 edge (75.2, 8.0 um) under an M5 strap pair,
                           capacity 13 tracks, one over with free tracks.
signoff-l1-6c     523cf85  M4 at 10%: no edge over; laid out, its sign-off stopped with the others
                           once the lock failure was seen.
signoff-1200-10a  a7e3222  ``rmsc_1200`` laid out; its sign-off stopped in the same way.
signoff-k256-4a   a2d1208  ``rmsc_k256``: one horizontal edge in lane 1 (94.0, 18.2 um) under an M5
                           strap pair one M2 and one M4 track over, with free tracks.
signoff-k256-4b   30a5e96  M2 and M4 at 15%: the same edge one M2 track over.
signoff-11        a2d1208  ``rmsc``, the layout of ``signoff-11a`` signed off again with the locked
                           testbench: SIGNOFF PASS, 28 passed, the record renewed, every own check
                           passing but the digest check, whose files this run renews.
signoff-l1-6      a2d1208  ``rmsc_l1``, the layout of ``signoff-l1-6c``: the same.
signoff-1200-10   36db742  ``rmsc_1200``, the layout of ``signoff-1200-10a``: the same.
signoff-k256-4    36db742  ``rmsc_k256`` with M2 at 10%: the same.
================  =======  ==========================================================================

Results
-------

Sign-off's figures of the four runs and the project's reports on their
layouts (``make power-windows``, ``timing-classes``, ``memory-paths``,
``clock-check``, ``vt-check``, ``utilization-check``, ``spare-check``),
against release 1.8's (release 1.7's layouts at the grades and
``rmsc_k256``, run ``signoff-l1-5`` at ``rmsc_l1``):

=========================  ===================  ===================  ===================  ===================
Figure, release 1.8 / 1.9  rmsc                 rmsc_1200            rmsc_l1              rmsc_k256
=========================  ===================  ===================  ===================  ===================
setup at SS, ps            +43.8 / +50.0        +38.0 / +39.3        +72.7 / +52.2        +31.2 / +52.6
hold at SS, ps             +18.9 / +17.6        +15.5 / +15.5        +23.3 / +21.4        +16.5 / +17.2
hold at FF, ps             +3.8 / +2.6          +4.6 / +3.5          +4.0 / +3.1          +4.8 / +4.1
shift setup at SS, ps      +4,794.8 / +4,807.1  +4,767.8 / +4,766.1  +4,761.0 / +4,743.1  +4,838.9 / +4,832.4
streaming power, mW        47.72 / 48.69        58.31 / 57.66        27.51 / 27.26        42.58 / 42.36
clock tree and gates, mW   2.756 / 2.919        3.389 / 3.030        1.836 / 1.705        2.740 / 2.843
setup buffers, mW          2.371 / 2.923        3.545 / 3.559        1.487 / 1.328        2.916 / 2.971
idle power, mW             14.96 / 15.12        17.88 / 17.91        10.85 / 10.67        14.75 / 14.81
hold buffers               94 / 108             81 / 87              82 / 75              155 / 252
of them on crossings       0 / 57               0 / 2                6 / 0                94 / 13
of them at SRAM inputs     5 / 0                0 / 0                0 / 0                0 / 202
synthesized cells          25,037 / 24,794      24,876 / 25,357      20,071 / 20,108      24,725 / 25,049
wire length, um            299,912 / 312,560    314,538 / 300,904    203,149 / 195,832    287,505 / 292,872
starting utilization       56.11 / 56.08%       55.89 / 55.97%       56.87 / 56.87%       55.90 / 55.95%
SLVT share                 4.6 / 3.3%           19.2 / 15.2%         3.2 / 2.5%           5.0 / 4.8%
IR drop VDD / VSS, 1.9     1.00 / 1.03%         0.72 / 0.97%         0.41 / 0.34%         0.95 / 0.84%
=========================  ===================  ===================  ===================  ===================

The mend adds four flops to ``u_seq`` and one gate to ``u_regs``; the
synthesized counts move by up to 481 cells because synthesis maps the
changed netlist afresh. Every change of power, wire and hold buffers above
comes with the new placements. In ``rmsc`` the setup buffers drew 0.55 mW
and the clock tree 0.16 mW more on 4.2% more wire; the four flops' clock
pins draw about 0.003 mW by the register clock pins' figure a flop
(3.340 mW over 5,364 flops). ``rmsc``'s worst hold path at FF is a
crossing from the register block's staging words into a kernel store's
stage register (+2.6 ps), and 57 hold buffers stand on such crossings.
``rmsc_k256``'s 202 hold buffers at the inputs of lane 1's wide kernel
macro are new; neither rise was traced.


Not run or not met
------------------

- The digest check failed in each of the four runs, as it must on a new
  layout; these runs renew the committed digests, and run ``release-1.9``
  checks them.
- The error pairs' alignment is not checked by the locked testbench, which
  reports no edge for a beat; ``make crossing-cases`` stands in on the RTL
  without the mend. The per-pair misses above were seen on a copy of the
  testbench that is not committed.
- ``make hold-correlation`` and ``setup-correlation`` were not run on these
  layouts, so the ECO margins rest on release 1.7's and 1.8's measured
  gaps.
- ``rmsc_1200``'s worst input path reads 32.9 ps in ``make timing-classes``
  and 43.7 ps at sign-off; the gap was not traced.
- ``rmsc``'s 0.97 mW more streaming power against release 1.8 was not
  worked down; release 1.8's aim at the grades stays missed.
