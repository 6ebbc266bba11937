release-1.5: three levels from clean checkouts
==============================================

Release 1.5 ships ``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` laid out again on
the derived memory views. Each level was built and signed off on a clean
clone of commit ``f92571e``, which holds the digests and the sign-off record
of runs ``signoff-9``, ``signoff-1200-8`` and ``signoff-l1-3``, with an empty
build folder, an empty home and only ``PATH`` set, the locked limits beside
the clone, and the three side by side on the machine's 15 cores::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1

==========================  ========================  ========================  ========================
Item                        ``rmsc``                  ``rmsc_1200``             ``rmsc_l1``
==========================  ========================  ========================  ========================
verdict                     SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
record                      17 of 17                  17 of 17                  17 of 17
own checks                  all passed                all passed                all passed
committed digests           7 of 7 equal              7 of 7 equal              7 of 7 equal
time                        45 min                    47 min                    42 min
==========================  ========================  ========================  ========================

Each ended with::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_l1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the committed digests
-----------------------------

``make signoff`` ends with ``make digest-check``, which compares seven files
of the build with ``signoff/digests/LEVEL.sha256``. Every file of every
level is equal to the run that the digests name, so make rebuilt each
level's synthesized netlist, placed DEF, routed and final database and DEF
and final netlist byte for byte at the pinned four threads::

    synth/rmsc.v: equal to run signoff-9 (7bce3f16c421e6b5)
    place/rmsc.def: equal to run signoff-9 (e69cb8c4aded6b18)
    route/rmsc.odb: equal to run signoff-9 (16b5d32f3a1f15ec)
    route/rmsc.def: equal to run signoff-9 (36d0d6d75f1d0b79)
    final/rmsc.odb: equal to run signoff-9 (72171e5ae67d6784)
    final/rmsc.def: equal to run signoff-9 (8c3163c56f18e1f5)
    final/rmsc.v: equal to run signoff-9 (ee619346a5a2b821)

and for ``rmsc_1200`` (run ``signoff-1200-8``) ``fd23db619529409f``,
``61ad514d99a12f98``, ``1185736c230d00be``, ``53359cfb765d5831``,
``7c9a0a04f570f646``, ``af031b266454430b`` and ``1a194e186bc6d96e``, and for
``rmsc_l1`` (run ``signoff-l1-3``) ``6bace0372b1012fb``,
``ec9e5f5637fd0c57``, ``b580ab3e002488c0``, ``727fadbd5b477210``,
``e7b153e60764926b``, ``51f3270c4106a060`` and ``526acc3053e5ac3e``, each
equal.

The grades' supply shapes and abstracts still match release 1.2's digests
(37 of 37 and 7 of 7): the outlines, pins and grids are unchanged, so those
references were not renewed. The seven view checks passed in each level,
the new memory view check among them, which also failed as it should with
the kit's typical memory view.

Not run here: the power windows, timing classes and memory paths, which are
reports on the same files and were taken from the signed-off runs
(``runs/signoff-1.5.rst``).
