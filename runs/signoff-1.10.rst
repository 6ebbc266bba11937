Sign-off runs of release 1.10: stream errors before a core reset
================================================================

Cause
-----

``u_seq`` flips ``sof_error`` or ``eol_error`` at the ``clk`` edge after it
checks a beat, and returned both toggles to 0 at the first edge of a core
reset. Let E be the first ``clk`` edge that samples ``rst_n`` low. A beat
taken at E-1 is checked in the next cycle, so its toggle flips at E, and
the reset took the flip back at E+1. ``u_regs`` compares each toggle with
its ``aclk`` sample at the ``aclk`` edges. Where E is an ``aclk`` edge, that
edge sampled the toggle before the flip and the next one, E+2, after the
return, so the toggle changed twice between two samples and the error was
lost: STATUS read 0x0000_0001 and ``irq`` stayed low. Where E falls between
``aclk`` edges, the edge at E+1 saw the flip before the core-in-reset level
rose. Release 1.8's RTL loses the same errors. The kernel done toggle of
``u_regs`` was returned at E+1 in the same way; a KDATA access cut by the
reset may end either way by the interface, so nothing was lost there, but
the toggle broke the first crossing rule.

Fix
---

- The error toggles and the done toggle keep their values at the first
  edge of a core reset (E+1) and return to 0 at E+2 to R; a one-cycle reset
  leaves them as they are. A flip at E therefore stays until E+2 and is
  sampled at E+1 or E+2, and no toggle changes in two cycles in a row,
  resets included.
- ``u_regs`` masks the error events with ``toggle_reset``, ``rst`` two
  ``clk`` cycles later (E+2 to R+2). It rises at the edge at which the
  senders return, so the flip at E is seen before it, covers the ``aclk``
  edges that can see the return, and falls at R+2, where the first error
  after the release flips, since a beat is first taken at R+1. The done
  toggle's return falls inside the core-in-reset level (E+1 to R+2), when
  no access waits and none starts.
- The toggles take a known value only from a reset of at least two
  cycles: in four-state simulation the second reset edge resolves them. A
  copy of the four-state check with a one-cycle power-up core reset read
  STATUS bit 8 unknown on the mended RTL, and every output known on
  release 1.9's (on both, ``a_lane_depth`` and ``a_copy`` fired once at the
  edge after the reset, on values from before it). The interface therefore
  asks
  for at least two ``clk`` cycles of ``rst_n`` after power-up; the
  committed check holds both resets for at least eight and passes.
- Assertions ``a_sof_spacing``, ``a_eol_spacing`` (``u_seq``) and
  ``a_done_spacing`` (``u_regs``) check that a toggle that changed at one
  edge does not change at the next, through resets. The first two fired in
  the errors case on release 1.9's RTL with the assertions added, and
  ``a_done_spacing`` in the kernel case on a copy whose done toggle flips
  again in the cycle after each done.

Designs that were weighed and left: returning the toggles at a fixed second
edge even after a one-cycle reset resolves a one-cycle power-up reset, but a
new error one cycle after the release then needs the spacing flag set at the
return, and an error deferred so would be lost if a second reset came two
cycles after the first; a mask per toggle sent with the return cannot
resolve unknown state at any reset length.

Cases
-----

The errors case (both lane sets) ends with twelve errors, each on the beat
taken at E-1 with ``irq_en`` set and STATUS cleared: a beat without SOF
between frames (SOF error), one with SOF and EOL between frames (EOL
error), and an SOF after the first row of a 16 x 8 frame and a pause of 30
cycles (SOF error), each with E on an ``aclk`` edge and between two and a
reset of one and three cycles. STATUS is read 40 cycles after the reset.
On release 1.9's RTL (``4e3ea22``):

==========================================  ==============  ========  ==============  =======
Error, E on an ``aclk`` edge                reset, cycles   expected  before the fix  after
==========================================  ==============  ========  ==============  =======
between frames, no SOF                      1 and 3         0x101     0x001           0x101
between frames, SOF and EOL                 1 and 3         0x201     0x001           0x201
after a row, SOF                            1 and 3         0x101     0x001           0x101
==========================================  ==============  ========  ==============  =======

``irq`` stayed low after each miss, and the six errors with E between
``aclk`` edges passed before and after. Each miss was seen on its own by
relaxing the earlier ones in a copy of the stim file, and the beat's and
E's edges on a copy of the testbench that prints them; neither copy is
committed. ``make crossing-cases`` repeats the check in CI: on the RTL
without ``tests/hold_reference/crossing_reset.patch`` the errors case fails
at stim line 2252, inside its section from line 1714, at both lane counts
and at ``rmsc_k256``; with ``crossing.patch`` taken back too it fails at
line 1559 in the pairs, and the held case at line 262, as in release 1.9.
hold-compare applies both patches to release 1.7's RTL in turn, and the
comparison of the files with the repository's now comes after the last one.

Runs
----

Each run built from a clean clone of its commit with only ``PATH``, ``HOME``,
``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set, four threads a tool:

================  =======  ==========================================================================
Run               Commit   What
================  =======  ==========================================================================
signoff-12a       89d3283  ``rmsc`` laid out from the new netlist: global routing left one horizontal
                           gcell edge (92.3 to 92.9, 35.9 to 36.5 um) one M2 track over its adjusted
                           capacity, with free tracks, and the route stage stopped. Fifty full
                           congestion rounds in place of the router's early end left it as it was.
signoff-k256-5a   89d3283  ``rmsc_k256``: the same at one edge (99.2 to 99.8, 43.9 to 44.5 um), under
                           an M5 strap pair.
signoff-1200-11a  89d3283  ``rmsc_1200`` laid out; sign-off's slack check alone: setup +7.3 ps at SS
                           (``rst_n`` into the input buffer's entry clock gate), hold +4.7 ps.
signoff-l1-7a     89d3283  ``rmsc_l1`` laid out; slack alone: setup +41.8 ps, hold +5.9 ps.
signoff-12        3f70c7c  ``rmsc`` with a free site beside every full adder: SIGNOFF PASS, 28 passed,
                           the record renewed, every own check passing but the digest check, whose
                           files this run renews.
signoff-l1-7      3f70c7c  ``rmsc_l1``: the same.
signoff-1200-11   3f70c7c  ``rmsc_1200``: the same.
signoff-k256-5    3f70c7c  ``rmsc_k256``: the same.
================  =======  ==========================================================================

Both overflowing edges lie in lane 0's adder tree, where six to eight FAx1
cells, whose pins are M2 shapes, abut within about 1.5 um. A trial with one
free site on each side of every FAx1 (4,464 of them in ``rmsc``) routed both
levels with no edge over, and the slack check read the same layouts as the
record runs. The padding is set in every stage that places, since it is not
kept in the database, and applies to all four levels: ``rmsc_1200`` and
``rmsc_l1``, which had routed without it, read +37.6 and +55.4 ps with it.

The first sign-off of all four at ``3f70c7c`` stopped at 04:35 with the
shell that held it. Run again four side by side, ``rmsc_1200``'s and
``rmsc_k256``'s sign-offs were killed by the kernel for lack of memory at
about 05:00 (``rmsc`` and ``rmsc_l1`` passed), and were run again two side by
side; the figures are from those runs.

Results
-------

Sign-off's figures of the four runs and the project's reports on their
layouts (``make power-windows``, ``timing-classes``, ``memory-paths``,
``clock-check``, ``vt-check``, ``utilization-check``), against release
1.9's (runs ``signoff-11``, ``signoff-1200-10``, ``signoff-l1-6``,
``signoff-k256-4``):

==========================  ===================  ===================  ===================  ===================
Figure, release 1.9 / 1.10  rmsc                 rmsc_1200            rmsc_l1              rmsc_k256
==========================  ===================  ===================  ===================  ===================
setup at SS, ps             +50.0 / +49.1        +39.3 / +37.6        +52.2 / +55.4        +52.6 / +60.6
hold at SS, ps              +17.6 / +17.8        +15.5 / +17.8        +21.4 / +18.1        +17.2 / +11.2
hold at FF, ps              +2.6 / +3.4          +3.5 / +4.3          +3.1 / +4.3          +4.1 / +3.5
shift setup at SS, ps       +4,807.1 / +4,828.0  +4,766.1 / +4,776.0  +4,743.1 / +4,743.6  +4,832.4 / +4,828.9
streaming power, mW         48.69 / 48.33        57.66 / 58.96        27.26 / 27.53        42.36 / 42.63
clock tree and gates, mW    2.919 / 3.061        3.030 / 3.665        1.705 / 1.904        2.843 / 2.806
setup buffers, mW           2.923 / 2.863        3.559 / 3.748        1.328 / 1.484        2.971 / 2.987
idle power, mW              15.12 / 15.21        17.91 / 18.10        10.67 / 10.88        14.81 / 14.88
hold buffers                108 / 99             87 / 139             75 / 42              252 / 158
of them on crossings        57 / 9               2 / 0                0 / 4                13 / 74
of them at SRAM inputs      0 / 0                0 / 0                0 / 0                202 / 0
synthesized cells           24,794 / 24,778      25,357 / 24,846      20,108 / 20,047      25,049 / 24,842
wire length, um             312,560 / 309,673    300,904 / 315,745    195,832 / 198,337    292,872 / 284,381
starting utilization        56.08 / 56.08%       55.97 / 55.90%       56.87 / 56.87%       55.95 / 55.93%
SLVT share                  3.3 / 3.9%           15.2 / 21.9%         2.5 / 3.3%           4.8 / 3.9%
IR drop VDD / VSS, 1.10     1.01 / 1.68%         0.62 / 1.07%         0.36 / 0.35%         0.95 / 0.84%
==========================  ===================  ===================  ===================  ===================

The mend adds one flop to ``u_seq`` and one to ``u_regs``; the synthesized
counts move by up to 511 cells because synthesis maps the changed netlist
afresh. Every change of power, wire and hold buffers above comes with the
new placements and the spaced full adders. ``rmsc_1200`` streams 1.30 mW
more than in release 1.9, 0.64 mW of it in the clock tree and 0.19 mW in
the setup buffers, on 4.9% more wire and with more SLVT cells (21.9%
against 15.2%); the rest was not traced. ``rmsc_k256``'s 202 hold buffers
at lane 1's kernel macro inputs are gone, and its crossings took 74. Every
level meets its limits; the worst paths at SS are in the classifier
(``rmsc``, ``rmsc_l1``, ``rmsc_k256``) and the ``rst_n`` input into the
input buffer's entry clock gates (``rmsc_1200``).

Not run or not met
------------------

- The digest check failed in each of the four runs, as it must on a new
  layout; these runs renew the committed digests, and run ``release-1.10``
  checks them.
- The alignment of the errors before a reset is not checked by the locked
  testbench, which reports no edge for a beat; ``make crossing-cases`` stands
  in on the RTL without the mend. The per-error misses and the edges above
  were seen on copies of the stim file and of the testbench that are not
  committed.
- A one-cycle first core reset after power-up leaves the toggles unknown in
  four-state simulation; the interface asks for two cycles, and the
  committed four-state check holds the resets for at least eight.
- ``make hold-correlation`` and ``setup-correlation`` were not run on these
  layouts, so the ECO margins rest on release 1.7's and 1.8's measured
  gaps.
- ``rmsc_1200``'s 1.30 mW more streaming power and the changes of the hold
  buffers were not traced. ``make timing-classes`` reads ``rmsc_1200``'s
  classifier path ``u_seq/thresh`` to ``u_cls/reached`` at 34.0 ps, below
  sign-off's worst of 37.6 ps; that gap was not traced.
- The per-level global-routing reserves that release 1.9 set for
  ``rmsc_l1`` and ``rmsc_k256`` on the same kind of edge were kept; whether
  the padding makes them unneeded was not tried.
