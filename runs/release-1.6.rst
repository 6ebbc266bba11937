release-1.6: four levels from clean checkouts
=============================================

Release 1.6 ships ``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` as released in
1.5, and ``rmsc_k256``. Each level was built and signed off on a clean
clone of commit ``62f19aa``, which holds the digests and the sign-off
records of runs ``signoff-9``, ``signoff-1200-8``, ``signoff-l1-3`` and
``signoff-k256-2``, with an empty build folder, an empty home and only
``PATH`` set, the locked limits beside the clone::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1
    make signoff LEVEL=rmsc_k256 RELEASE=1

First attempt
-------------

The four levels started side by side at 06:05 with two power-window
reports running beside them. ``rmsc_1200`` and ``rmsc_l1`` ended with
SIGNOFF PASS and every own check (42 and 35 minutes). In ``rmsc`` and
``rmsc_k256`` the machine's out-of-memory killer stopped the sign-off
command during its first groups (47 GB of memory, no swap)::

    /bin/bash: line 4: 18635 Killed                  signoff run signoff/rmsc.toml --release --out build/signoff/rmsc

and the own checks that read the sign-off run's files then failed
(``view-memory-check``: no setup row in ``timing/func/SS/sta.tsv``). Both
levels were run again from fresh clones of the same commit, two side by
side, at 06:52.

Result
------

==========================  ========================  ========================  ========================  ========================
Item                        ``rmsc``                  ``rmsc_1200``             ``rmsc_l1``               ``rmsc_k256``
==========================  ========================  ========================  ========================  ========================
verdict                     SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
record                      17 of 17                  17 of 17                  17 of 17                  17 of 17
own checks                  all passed                all passed                all passed                all passed
committed digests           7 of 7 equal              7 of 7 equal              7 of 7 equal              7 of 7 equal
time                        34 min (second run)       42 min                    35 min                    36 min (second run)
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
threads, the three released levels on the release 1.6 scripts (the level's
memories from its design file, the shared port budgets, the route stage's
setting, the floorplan's pin tracks)::

    synth/rmsc.v: equal to run signoff-9 (7bce3f16c421e6b5)
    place/rmsc.def: equal to run signoff-9 (e69cb8c4aded6b18)
    route/rmsc.odb: equal to run signoff-9 (16b5d32f3a1f15ec)
    route/rmsc.def: equal to run signoff-9 (36d0d6d75f1d0b79)
    final/rmsc.odb: equal to run signoff-9 (72171e5ae67d6784)
    final/rmsc.def: equal to run signoff-9 (8c3163c56f18e1f5)
    final/rmsc.v: equal to run signoff-9 (ee619346a5a2b821)

``rmsc_1200`` (run ``signoff-1200-8``): ``fd23db619529409f``,
``61ad514d99a12f98``, ``1185736c230d00be``, ``53359cfb765d5831``,
``7c9a0a04f570f646``, ``af031b266454430b``, ``1a194e186bc6d96e``.
``rmsc_l1`` (run ``signoff-l1-3``): ``6bace0372b1012fb``,
``ec9e5f5637fd0c57``, ``b580ab3e002488c0``, ``727fadbd5b477210``,
``e7b153e60764926b``, ``51f3270c4106a060``, ``526acc3053e5ac3e``.
``rmsc_k256`` (run ``signoff-k256-2``): ``85929f7137fc756c``,
``fbef2fdfebf1087b``, ``8bcdfd9fdc432f7e``, ``c93aaa50141efe73``,
``42f27ee619cba0bc``, ``2e9bf11b99c581ba``, ``1a4e76fea2cc3b22``. Each equal.

The grades' supply shapes and abstracts still match release 1.2's digests.
The seven view checks passed in each level; the memory view check failed
as it should with the kit's typical memory view, by +134.8 to +137.9 ps at
SS and +60.1 to +60.4 ps at FF.

Not run here: the power windows, timing classes, memory paths and
congestion map, which are reports on the same files and were taken from
the signed-off runs (``runs/signoff-1.5.rst``, ``runs/signoff-k256.rst``).
