release-1.2: both bases and both changes from clean checkouts
=============================================================

Release 1.2 is commit ``528c9d2``, tagged ``v1.2``. We cloned it twice into
empty folders, each with an empty build folder and an empty home folder,
and ran in each the whole sign-off of one grade's base and then of its
change, with the release bars::

    make signoff RELEASE=1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    make signoff LEVEL=rmsc_1200 RELEASE=1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    make signoff LEVEL=rmsc_eco RELEASE=1
    PASS  frozen       7 of 7 items passed, 345 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    make signoff LEVEL=rmsc_1200_eco RELEASE=1
    PASS  frozen       7 of 7 items passed, 386 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each base run rebuilt its level from synthesis to GDS and the hand-off
views, ran the sign-off command with the release bars and the record check
against ``runs/signoff.csv``, and then every own check, which all passed:
the clock figures at SS and FF, the register file check, the Vt mix, the
utilization, the six view checks, the four-state reset check, the
floorplan check (30 of 30), the scan shift through all 16 chains, and the
die, rows, pins, macro places and supply shapes against release 1.1 (37 of
37) and the abstract against release 1.1's (7 of 7). Each change run then
rebuilt nothing of its base, ran the metal stage, its views and the
sign-off with the frozen check and the change's goals, and every own check,
the supply shapes against the base and the held run on the patched RTL and
the final netlist among them.

Rebuilt byte for byte
---------------------

The routed and final databases and DEFs of both bases are the same files,
byte for byte, as those of runs ``signoff-5`` and ``signoff-1200-4``, and
the final DEFs of both changes as those of runs ``eco-2`` and
``eco-1200-2``; the GDS files differ in their header's date only. The
synthesized netlists of both bases are byte for byte release 1.1's. Every
figure of the record check equals the recorded one.

At the release bars the held run, an extra bench, does not count, so
coverage and mutants bind on the twelve runs alone: 99.3% of lines and
98.7% of branches, and 28 of 30 mutants (93.3%) and 19 of 20 in control,
all above their bars. The scan shift passed through all 16 chains of both
final netlists (5,309 flops, chain 15 with 337), and the held run passed on
the patched RTL and on both final netlists from three drawn starts and
from all ones.

Each clone took 69 minutes, the two side by side, base and change one
after the other. CI (``.ci/run``) ran on a third clean clone of the same
commit beside them at a lower priority and passed its 17 steps in 64
minutes.
