release-1.7: four levels from clean checkouts
=============================================

Release 1.7 ships ``rmsc``, ``rmsc_1200``, ``rmsc_l1`` and ``rmsc_k256``
laid out again on the corrected wire estimates. Each level was built and
signed off on a clean clone with an empty build folder, an empty home and
only ``PATH`` set, the locked limits beside the clone, two levels side by
side (at most two sign-offs at a time: four overran the machine's 47 GB in
run ``release-1.6``)::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1
    make signoff LEVEL=rmsc_k256 RELEASE=1

The runs started at 11:22 (``rmsc``, ``rmsc_1200``) and 11:58 (``rmsc_l1``,
``rmsc_k256``). ``rmsc`` and ``rmsc_1200`` were built from commit ``6b8962c``, as soon as it
held their digests and records (runs ``signoff-10``, ``signoff-1200-9``),
and ``rmsc_l1`` and ``rmsc_k256`` from ``41b1c43``, which adds theirs (runs
``signoff-l1-4``, ``signoff-k256-3``) and documents. Every layout stage's
input is the same in both commits and in ``123bc00``, whose sources made
the four record runs.

Result
------

==========================  ========================  ========================  ========================  ========================
Item                        ``rmsc``                  ``rmsc_1200``             ``rmsc_l1``               ``rmsc_k256``
==========================  ========================  ========================  ========================  ========================
commit                      6b8962c                   6b8962c                   41b1c43                   41b1c43
verdict                     SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
record                      17 of 17                  17 of 17                  17 of 17                  17 of 17
own checks                  all passed                all passed                all passed                all passed
committed digests           7 of 7 equal              7 of 7 equal              7 of 7 equal              7 of 7 equal
time                        38 min                    39 min                    30 min                    36 min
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
threads from the committed sources (W5)::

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
    synth/rmsc.v: equal to run signoff-l1-4 (6bace0372b1012fb)
    place/rmsc.def: equal to run signoff-l1-4 (1e9cb5bc21677cf1)
    route/rmsc.odb: equal to run signoff-l1-4 (83559d901610d0c9)
    route/rmsc.def: equal to run signoff-l1-4 (6c85d51ec0dc171b)
    final/rmsc.odb: equal to run signoff-l1-4 (2357a8219dbfc9b9)
    final/rmsc.def: equal to run signoff-l1-4 (8178311fe77d71e2)
    final/rmsc.v: equal to run signoff-l1-4 (68b331442f923460)
    synth/rmsc.v: equal to run signoff-k256-3 (85929f7137fc756c)
    place/rmsc.def: equal to run signoff-k256-3 (4390171c1bee3507)
    route/rmsc.odb: equal to run signoff-k256-3 (288790259371c724)
    route/rmsc.def: equal to run signoff-k256-3 (d20bc33fd91a6ac4)
    final/rmsc.odb: equal to run signoff-k256-3 (11a2f3c82ec193fa)
    final/rmsc.def: equal to run signoff-k256-3 (c1b7ea057a100f2f)
    final/rmsc.v: equal to run signoff-k256-3 (80c4ad49f7362581)

The grades' supply shapes and abstracts were checked against release
1.2's (``check_supply``: 37 passed; ``check_lef_release``: 7 passed, each
grade), and each hand-off netlist was proved equal to its final netlist.

CI (ci-1.7)
-----------

``.ci/run`` on a clean clone of ``f46ee5b`` with ``PATH`` only and an empty
home: 49 passed, 0 failed in 14.6 minutes (11:50:27 to 12:05:04), the
memory views derived once and the four levels side by side, every level's
synthesized netlist and placed DEF equal to its committed digests. It ran
beside the two release sign-offs of ``rmsc`` and ``rmsc_1200``. Again on a
clean clone of ``f49ee68``, after the release runs: 49 passed, 0 failed in
15.3 minutes (12:38:02 to 12:53:22). Later commits change ``runs/`` only.
