release-1.8: four levels from clean checkouts
=============================================

Release 1.8 ships ``rmsc_l1`` with the kernel hold, and ``rmsc``,
``rmsc_1200`` and ``rmsc_k256`` as laid out in release 1.7. Each level was
built and signed off on a clean clone with an empty build folder, an empty
home and only ``PATH`` (with the platform's and kit's roots) set, the
locked limits beside the clone, two levels side by side::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1
    make signoff LEVEL=rmsc_k256 RELEASE=1

All four were built from commit ``55f127e``, which holds ``rmsc_l1``'s new
digests and record (run ``signoff-l1-5``). ``rmsc_l1`` and ``rmsc_k256``
started at 15:58, ``rmsc`` and ``rmsc_1200`` at 16:18. Later commits change
documents and records only.

Result
------

==========================  ========================  ========================  ========================  ========================
Item                        ``rmsc``                  ``rmsc_1200``             ``rmsc_l1``               ``rmsc_k256``
==========================  ========================  ========================  ========================  ========================
commit                      55f127e                   55f127e                   55f127e                   55f127e
verdict                     SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
record                      17 of 17                  17 of 17                  17 of 17                  17 of 17
own checks                  all passed                all passed                all passed                all passed
committed digests           7 of 7 equal              7 of 7 equal              7 of 7 equal              7 of 7 equal
time                        23 min                    23 min                    19 min                    18 min
==========================  ========================  ========================  ========================  ========================

Each ended with::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_l1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_k256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the committed digests
-----------------------------

Every file of every level equals the run that its digests name, so make
rebuilt each level's synthesized netlist, placed DEF, routed and final
database and DEF and final netlist byte for byte at the pinned four
threads from the committed sources. The two-lane levels equal release
1.7's runs; ``rmsc_l1`` equals run ``signoff-l1-5``::

    synth/rmsc.v: equal to run signoff-10 (7bce3f16c421e6b5)
    place/rmsc.def: equal to run signoff-10 (b639b40b6eb9b671)
    route/rmsc.odb: equal to run signoff-10 (e1eabb1c9074721c)
    route/rmsc.def: equal to run signoff-10 (e1ee3ed9fb444033)
    final/rmsc.odb: equal to run signoff-10 (907094f4af86f0a9)
    final/rmsc.def: equal to run signoff-10 (0005df6a40d1b70f)
    final/rmsc.v: equal to run signoff-10 (d50701d720c091b5)
    synth/rmsc.v: equal to run signoff-1200-9 (fd23db619529409f)
    place/rmsc.def: equal to run signoff-1200-9 (2ef87f31ced69490)
    route/rmsc.odb: equal to run signoff-1200-9 (d7c5e031c7b396e4)
    route/rmsc.def: equal to run signoff-1200-9 (43a904bdd2cdcdbf)
    final/rmsc.odb: equal to run signoff-1200-9 (f1358582bedecf36)
    final/rmsc.def: equal to run signoff-1200-9 (c59c2f9931ad4b90)
    final/rmsc.v: equal to run signoff-1200-9 (27fbf51b1b1ba4ba)
    synth/rmsc.v: equal to run signoff-l1-5 (c6e3e1c376d066d4)
    place/rmsc.def: equal to run signoff-l1-5 (c6e152c9b9f1fa62)
    route/rmsc.odb: equal to run signoff-l1-5 (631731a9cb554a61)
    route/rmsc.def: equal to run signoff-l1-5 (c3390942c7677f9a)
    final/rmsc.odb: equal to run signoff-l1-5 (050fe0c5bbc13bf4)
    final/rmsc.def: equal to run signoff-l1-5 (790e73671fe4ac6f)
    final/rmsc.v: equal to run signoff-l1-5 (8414a9c022ca92f5)
    synth/rmsc.v: equal to run signoff-k256-3 (85929f7137fc756c)
    place/rmsc.def: equal to run signoff-k256-3 (4390171c1bee3507)
    route/rmsc.odb: equal to run signoff-k256-3 (288790259371c724)
    route/rmsc.def: equal to run signoff-k256-3 (d20bc33fd91a6ac4)
    final/rmsc.odb: equal to run signoff-k256-3 (11a2f3c82ec193fa)
    final/rmsc.def: equal to run signoff-k256-3 (c1b7ea057a100f2f)
    final/rmsc.v: equal to run signoff-k256-3 (80c4ad49f7362581)

The grades' supply shapes and abstracts were checked against release
1.2's (``check_supply``: 37 passed; ``check_lef_release``: 7 passed, each
grade), each hand-off netlist against its final netlist, the memory view
check passed at SS and FF at every level and failed as it should with the
kit's typical view, and ``rmsc_l1`` ran the hold bench on its RTL and final
netlist among its own checks.

A dry run of ``rmsc`` and ``rmsc_1200`` on commit ``f7070ca``, before the
hold was made at ``rmsc_l1``, also gave SIGNOFF PASS with every own check
and equal digests (27 and 28 minutes).

CI (ci-1.8)
-----------

``.ci/run`` on a clean clone of ``a795b93`` with ``PATH`` only and an empty
home: 58 passed, 0 failed in 15.6 minutes (16:18:40 to 16:34:22), beside
the release sign-offs of ``rmsc`` and ``rmsc_1200``, every level's
synthesized netlist and placed DEF equal to its committed digests. The
nine steps added since release 1.7 are the starting utilization at each
level, its check on a shrunk die, and at ``rmsc_l1`` the hold cases, the
hold bench, the comparison with release 1.7's RTL and the hold's mutants.
Again on a clean clone of ``b6ed23b``, after the release runs and alone on
the machine: 58 passed, 0 failed in 8.0 minutes. Later commits change
documents and records only.
