kernel-hold-1: the kernel hold at rmsc_l1 against release 1.7, its mutants and sign-off's scores
================================================================================================

The kernel hold is made at ``rmsc_l1`` alone, behind ``RMSC_KERNEL_HOLD=1``
in its design file (``803826d``, runs ``hold-1.8`` and ``power-1.8``). The
other levels build release 1.7's kernel store, so the hold's tests were
moved to ``rmsc_l1`` and run there on the present RTL: the hold bench, the
side-by-side run against release 1.7's RTL (``f67ff66``), the hold's
mutants, and sign-off's coverage and mutants checks.

The tests were first written for an earlier kernel store in which every
level had the hold and the tags were two words (``kept_tag[2]``, commit
``9d36b4b``). Their patches were written again against the ifdef'd store
and the packed ``kept_tags[13:0]``, and each applies with no offset. The
hold bench's shadow reads the two tags as ``kept_tags[6:0]`` and
``kept_tags[13:7]``. The two-lane hold cases were removed.

Hold cases and bench
--------------------

``make hold-cases`` (2.3 s) writes the one-lane set again and finds it
equal to ``tests/hold/l1``, and finds the edited copy different::

    tests/hold/checks/edited_edges.patch: Files build/hold-cases/one/repeat/edges.txt and build/hold-cases/edited/tests/hold/l1/repeat/edges.txt differ

``make hold-bench LEVEL=rmsc_l1`` passes the six cases in 16 s, with the
reads, hits and edges of ``edges.txt`` (repeat 3840, 1846, 2146), and fails
with each patch::

    tests/hold/access_keeps_valid.patch: fails in case rewrite, 111 shadow errors (first: hit on class 0 with tag 00, the slot's kernel is of class 0 (stale)), ...
    tests/hold/held_never_hits.patch: fails in case repeat, 0 shadow errors (first: ), bench: BENCH FAIL ...u_hold_edges: 3055 clock edges, the model expects 2146
    tests/hold/hits_as_misses.patch: fails in case repeat, 0 shadow errors (first: ), bench: BENCH FAIL ...u_hold_edges: 3992 clock edges, the model expects 2146
    tests/hold/l1/late_tag.patch: fails in case repeat, 2 shadow errors (first: hit on class 72 with tag 08, the slot's kernel is of class 76 (current)), ...
    tests/hold/reset_keeps_valid.patch: fails in case resets, 128 shadow errors (first: hit on class 0 with tag 00, the slot's kernel is of class 0 (none)), ...

``make hold-bench-netlist LEVEL=rmsc_l1`` passes the 18 runs (six cases
from two drawn starts and from all ones) on the synthesized netlist, which
equals the one of the level's layout byte for byte, in 2 min 43 s::

    HOLD PASS on build/rmsc_l1/synth/rmsc_flat.v: 6 cases from 3 starts each

The final netlist of ``rmsc_l1``'s layout (28,124 cells, a copy) passes
the same 18 runs in 2 min 50 s. The run was ``make hold-bench-netlist`` with
``HOLD_NETLIST`` set to the copy, which is what ``make hold-bench-final``
runs on the level's own build::

    HOLD PASS on build/lead-final/rmsc.v: 6 cases from 3 starts each

Comparison with release 1.7
---------------------------

The first side-by-side run on the earlier store (every port in every cycle,
cases as written) failed in both seeds of the resets case::

    resets.seed10     fail  COMPARE FAIL out_data differs in cycle 22474 after reset (high phase, 22484.999 ns): present 4cd31, release f67ff66 4ed31

The difference stands six cycles after a core reset (22478 ns), with
``out_valid`` low, where the output register takes a stale FIFO entry. No
beat differs, so the payloads are compared only while their valid is high.
Lowering every ``outrate 100`` line for the second seed failed the bench
itself (``l1.fifo.seed111.out50  BENCH FAIL out_valid is low at stim line
1155``), because the fifo case checks output timing after its own stalls, so
only the stretch of each case ahead of its first other rate is lowered.

``make hold-compare LEVEL=rmsc_l1`` on the present RTL::

    HOLD COMPARE PASS: 26 runs, 586128 cycles compared at 15 output ports against release f67ff66, 58 s
    tests/hold_compare/held_every_read.patch: COMPARE FAIL out_data differs in cycle 2549 after reset (high phase, 2559.999 ns): present 71598, release f67ff66 5ed98
    tests/hold_compare/take_held_late.patch: COMPARE FAIL out_data differs in cycle 2549 after reset (high phase, 2559.999 ns): present 71598, release f67ff66 5ed98

The target took 1 min 2 s.

Mutants of the kernel hold
--------------------------

``make hold-mutants LEVEL=rmsc_l1`` with the locked bench, the comparison
on two seeds and the hold cases passed in 6 min 42 s::

    bench catches 9 of 12
    compare catches 9 of 12
    hold catches 12 of 12
    HOLD MUTANTS PASS: 12 of 12 caught at rmsc_l1 by bench, compare, hold, 0 listed survivors, 400 s

The bench and the comparison miss ``kept_through_read_access``,
``kept_through_reset`` and ``phase_bit_inverted``, as they did on the
earlier store at this level, and ``tests/hold_mutants/survivors.toml`` lists
the three for ``rmsc_l1`` as missed by those two. The hold cases catch all
three by the shadow::

    kept_through_reset        missed   missed   caught    case resets: ERROR: tests/hold/rmsc_hold_tb.sv:121: kernel store rmsc_hold_tb.dut.u_ks0.u_hold_shadow: hit on class 0 with tag 00, the slot's kernel is of class 0 (none)

The CI form first ran the comparison on each case's own seed with the hold
cases (12 of 12, the comparison 9, 3 min 1 s). Since the hold cases catch
every mutant alone, CI now runs them alone: 12 of 12 in 21 s.

Sign-off's coverage and mutants
-------------------------------

Four cores, after ``signoff run signoff/rmsc_l1.toml --only design,bench -j 4``
passed (design 14 of 14, bench 16 of 16, 36 s)::

    signoff run signoff/rmsc_l1.toml --only coverage,mutants -j 4 --out build/so-cm-l1

=====================  ==================  ==================  ========================
Item                   earlier store       present RTL         release 1.7
=====================  ==================  ==================  ========================
lines                  100% (848 of 848)   100% (847 of 847)   100%
branches               99.7% (316 of 317)  99.7% (316 of 317)  99.7%
mutants, all           27 of 30            30 of 30            29 of 30
mutants, control       19 of 20            19 of 20            19 of 20
time                   144 s               130 s, 266 s
=====================  ==================  ==================  ========================

The earlier store's column was taken at ``032dbe9``, without the hold
runs. The missed branch is the lane's (``rtl/rmsc_lane.sv:250``, else), as in
release 1.7. The control survivor is release 1.7's ``u_seq.start_now``
stuck at 0. ``u_regs.phase`` stuck at 1, release 1.7's other survivor, was
caught by the hold bench in the stalls case (``rmsc_hold_tb.case=stalls,
seed=4``). The earlier store's two new survivors came from ``kept_tag``,
which synthesis read as a memory written on two gated clocks, so the
prover skipped every survivor. With the tags packed, ``u_lb.step_valid``
stuck at 1 and the inverted constant in ``u_seq.track_col_penult``'s reset
are proved equivalent again. Two mutants fell in the kernel store
(``macro_coef[178]`` stuck at 0 at the held select, ``rst`` stuck at 1 at
``outputs_slot``), and the level's own runs caught both.

By the design's own bench alone, which binds at a release, the report
gives 99.3% of lines, 98.7% of branches, 93.3% and 95.0% of mutants.

Not checked
-----------

- The other levels have no hold and were not run.
- ``make ci`` as a whole was not run. Timed alone, the four hold
  steps that CI adds to ``rmsc_l1``'s stream take 2 s, 16 s, 1 min 2 s and
  21 s (about 1 min 41 s). Whether that stream sets CI's length was not
  measured.
