release-1.1: both grades signed off from clean checkouts
========================================================

Release 1.1 is commit ``51ed853``, tagged ``v1.1``. We cloned it twice into
empty folders, each with an empty build folder and an empty home folder,
and ran the whole sign-off of one level with the release bars in each::

    make signoff RELEASE=1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    make signoff LEVEL=rmsc_1200 RELEASE=1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each run rebuilt its level from synthesis to GDS and the hand-off views, ran
the sign-off command with the release bars and the record check against
``runs/signoff.csv``, and then every own check, which all passed on both
levels: the clock figures at SS and FF, the register file check, the Vt
mix, the utilization, the five view checks (LEF 14 of 14, Liberty against
the block at SS and FF, the hand-off netlist proved equal to the final one,
every net in the SPEF, both SDC files plain and equal in slack), the
four-state reset check, the floorplan check (30 of 30) and the scan shift
through all 16 chains. Each run took 30 minutes on this machine, the two
side by side.

rmsc as released
----------------

``rmsc`` is unchanged from release 1.0. Its final DEF and netlist are the
same files, byte for byte, as those of our rebuild of ``signoff-4``, and
every figure of the record check equals ``signoff-4``'s (setup +66.3 ps at
SS, hold +6.9 ps at FF, IR drop 2.47%, 51.7 mW, 25,039 synthesized and
30,794 placed cells). For review finding S3 we synthesized the release 1.0
commit ``d0e2579`` apart and ran the equivalence check of its netlist
against the one of this run (``tools/equiv_netlists.sh``)::

    Verdict: EQUIVALENT (exit 0): ... register by register, assuming boxes,
    compared at their pins alone: 8

The two netlists are also identical byte for byte.

rmsc_1200
---------

The grade reproduced run ``signoff-1200-3`` exactly: the same final DEF,
setup +36.5 ps at SS, hold +9.6 ps at FF, IR drop 1.14%, 62.0 mW, 25,257
synthesized and 31,168 placed cells, aclk 1.2 ps ahead of clk at SS, and
the register file's worst read path at +97.8 ps.

CI
--

``.ci/run`` on a clean clone of ``e4994e4`` (the last commit before
``51ed853`` that changes a built file), with only ``PATH`` set and an empty
home folder, passed 15 of 15 steps in 13 minutes, among them the grade's
synthesis, placement, early sign-off, equivalence, floorplan check and scan
shift. The commits after it change documents only.

Not run
-------

``make mutant-proof`` was not part of this run; its two proofs have given
no answer (``doc/verification.rst``).
