kernel-hold-1: the kernel hold against release 1.7, its mutants and sign-off's scores
=====================================================================================

The kernel hold (RTL of ``9d36b4b``) was run cycle for cycle against release
1.7's RTL (``f67ff66``), its own mutants were run against the tests that should
catch them, and sign-off's coverage and mutants checks were run on it at
``rmsc`` and ``rmsc_l1``. ``rmsc_1200`` has ``rmsc``'s RTL and no defines, so
its cycles are ``rmsc``'s and it was not run.

The hold was then left out of release 1.8 (run ``hold-1.8``), and the RTL
went back to release 1.7's. That run's patch applied to the RTL gives
``9d36b4b``'s kernel store byte for byte, so ``make hold-compare`` and ``make
hold-mutants`` now apply it to a copy (``make hold-candidate``). The figures
below were taken on ``9d36b4b``'s RTL unless a later commit is named.

Comparison with release 1.7
---------------------------

The first side-by-side run (``4702f5d``, every port in every cycle, cases as
written) failed at ``rmsc`` in both seeds of the resets case::

    resets.seed10     fail  COMPARE FAIL out_data differs in cycle 22474 after reset (high phase, 22484.999 ns): present 4cd31, release f67ff66 4ed31

The difference stands six cycles after a core reset (22478 ns), with
``out_valid`` low. The output register then takes a stale FIFO entry, and
the entry written around the reset differs. With the payloads compared only
while their valid is high, both seeds pass (47,470 cycles). No beat differs.

The second seed of each case now draws ``out_ready`` at 50%. Lowering every
``outrate 100`` line failed the bench itself at ``rmsc_l1``
(``l1.fifo.seed111.out50  BENCH FAIL out_valid is low at stim line 1155``),
because the fifo case checks output timing after its own stalls. Only the
stretch of each case ahead of its first other rate is lowered now (13 stim
lines in 13 cases). ``make hold-compare LEVEL=...`` at ``032dbe9``:

=============  ====  ===========  ==========  ================  ===========================
Level          Runs  Cycles       Comparison  Target (patches)  Each patch fails at
=============  ====  ===========  ==========  ================  ===========================
``rmsc``       26    523,198      85 s        1 min 32 s        cycle 2521, ``out_data``
``rmsc_l1``    26    586,128      98 s        1 min 45 s        cycle 2549, ``out_data``
``rmsc_k256``  26    523,198      89 s        1 min 38 s        cycle 2521, ``out_data``
=============  ====  ===========  ==========  ================  ===========================

Two seeds are kept, since the three CI steps run beside one another in about
a minute and a half each. On the candidate after the merge of main
(``ccf87d7`` and the target's change) the target passed again in 1 min 42 s
(``rmsc``), 1 min 34 s (``rmsc_l1``) and 1 min 30 s (``rmsc_k256``), with the
same cycles and failures.

Mutants of the kernel hold
--------------------------

``make hold-mutants`` with both tests and two seeds (``90108b4``) took
9 min 58 s at ``rmsc`` and 5 min 41 s at ``rmsc_l1``. The bench alone and the
comparison agreed on every mutant. The CI form (comparison alone, each case's
own seed) gave the same verdicts in 3 min 17 s at ``rmsc``, 2 min 52 s at
``rmsc_l1`` and 3 min 34 s at ``rmsc_k256``, and on the candidate after the
merge 3 min 27 s at ``rmsc`` and 3 min 33 s at ``rmsc_l1``. The hold bench is not on main.
On a merge with its branch (``b132899``) its six cases were run on every
mutant as a third test, in the CI form:

============================  ==========  ===========  ==============
Mutant                        ``rmsc``    ``rmsc_l1``  with hold bench
============================  ==========  ===========  ==============
``tag_bit_dropped``           caught      caught       caught
``kept_through_access``       survives    caught       caught
``kept_through_read_access``  survives    survives     caught
``kept_through_reset``        survives    survives     caught
``kept_wrong_slot``           survives    caught       caught
``tag_wrong_slot``            caught      caught       caught
``take_held_unregistered``    caught      caught       caught
``take_held_slot_inverted``   caught      caught       caught
``outputs_slot_on_hit``       caught      caught       caught
``held_gate_inverted``        caught      caught       caught
``ce_ignores_hit``            survives    caught       caught
``phase_bit_inverted``        survives    survives     caught
caught                        6 of 12     9 of 12      12 of 12
============================  ==========  ===========  ==============

``rmsc_k256`` gave ``rmsc``'s column. With the hold bench the run passed in
3 min 45 s at ``rmsc`` and 3 min 3 s at ``rmsc_l1``. The hold bench caught
``ce_ignores_hit`` by its edge count (``2072 clock edges, the model expects
900`` in case repeat) and the others by its shadow of the kernel store,
for example::

    case rewrite: kernel store rmsc_hold_tb.dut.g_lane1.u_ks1.u_hold_shadow: hit on class 64 with tag 00, the slot's kernel is of class 64 (stale)

Every survivor of the locked bench and the comparison is listed in
``tests/hold_mutants/survivors.toml``. ``phase_bit_inverted`` changes no
output, and the hold bench's shadow catches it because it checks the slot of
each class.

Sign-off's coverage and mutants
-------------------------------

One level at a time, four cores, at ``032dbe9``::

    signoff run signoff/LEVEL.toml -j 4 --only coverage,mutants --out build/so-cm-LEVEL

=====================  ==================  ==================  ========================
Item                   ``rmsc``            ``rmsc_l1``         release 1.7 (both)
=====================  ==================  ==================  ========================
lines                  100% (827 of 827)   100% (848 of 848)   100%
branches               99.7% (305 of 306)  99.7% (316 of 317)  99.7%
mutants, all           27 of 30            27 of 30            29 of 30
mutants, control       19 of 20            19 of 20            19 of 20
time                   179 s               144 s
=====================  ==================  ==================  ========================

The missed branch is the lane's (``rtl/rmsc_lane.sv:250``, else), as in
release 1.7. Both draws put two mutants into the kernel store
(``macro_coef[178]`` stuck at 0 at the held select, ``rst`` stuck at 1 at
``outputs_slot``), and both were caught.

The two new survivors lie outside the hold: ``u_lb.step_valid`` stuck at 1 in
a line-buffer clock gate enable, and a constant inverted in the reset of
``u_seq.track_col_penult``. They were not tried for equivalence, which the
report gives as::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

    Not mapping memory \u_ks0.kept_tag in module \proof (write clock 1 is incompatible with other clocks).

``kept_tag`` is an unpacked array, which synthesis reads as a memory whose two
words are written on two gated clocks. In a copy of the sources with
``logic [1:0][6:0] kept_tag`` and nothing else changed, the mutants check at
``rmsc`` (304 s) proved both equivalent and caught 29 of 30 and 19 of 20,
with release 1.7's two survivors (``u_regs.phase`` stuck at 1,
``u_seq.start_now`` stuck at 0). The RTL was not changed here.

Not checked
-----------

- ``rmsc_1200`` was not run (its RTL is ``rmsc``'s).
- The mutants were not run with the hold bench at ``rmsc_k256``, nor at
  any level with two seeds.
- The cause of the stale entry's value after the core reset was not traced
  further than the reset's cycle.
- CI as a whole was not run. By the step times above, ``rmsc``'s steps grow
  by about 5 minutes (comparison and mutants).
