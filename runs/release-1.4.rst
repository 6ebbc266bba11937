release-1.4: three levels from clean checkouts
==============================================

Release 1.4 ships ``rmsc`` and ``rmsc_1200`` as released in 1.3 and the
one-lane derivative ``rmsc_l1``. Each level was built and signed off on a
clean clone of commit ``2ce6e73``, with an empty build folder, an empty home
and only ``PATH`` set, the locked limits beside the clone, and the three
side by side on the machine's 15 cores::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1

==========================  ========================  ========================  ========================
Item                        ``rmsc``                  ``rmsc_1200``             ``rmsc_l1``
==========================  ========================  ========================  ========================
verdict                     SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
record                      17 of 17                  17 of 17                  17 of 17
own checks                  all passed                all passed                all passed
time                        46 min                    44 min                    39 min
==========================  ========================  ========================  ========================

Each ended with::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_l1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grades against release 1.3
------------------------------

``make signoff`` of a grade ends with ``make release-digest-check``, which
compares seven files of the build with the digests of run ``release-1.3``
in ``signoff/release-1.3``. All seven are equal in both grades, so the
grades of release 1.4 are release 1.3's::

    synth/rmsc.v: equal to release 1.3 (0143848d3209a225)
    place/rmsc.def: equal to release 1.3 (f8e9bb9c41f89770)
    route/rmsc.odb: equal to release 1.3 (699fbeb16a08b465)
    route/rmsc.def: equal to release 1.3 (1ab4c7400fd673c1)
    final/rmsc.odb: equal to release 1.3 (e58c4e56c9c95e54)
    final/rmsc.def: equal to release 1.3 (c3d064014bb46178)
    final/rmsc.v: equal to release 1.3 (9a117f41c0e35174)

and for ``rmsc_1200`` ``adc4df98488b658c``, ``4710fef9cbc2edd2``,
``19ca313df8de7542``, ``8704298e810272ca``, ``7d9b9040b05e6579``,
``5ab83ff9f3f23837`` and ``b52dbc3b2900e694``, each equal. The supply
shapes and abstracts match release 1.2's digests (37 of 37 and 7 of 7) as
in release 1.3.

The derivative rebuilt
----------------------

The clean build of ``rmsc_l1`` gave the same files as the build of run
``signoff-l1-1`` at the pinned four threads:

===========================  ====================
File                         sha256
===========================  ====================
``synth/rmsc.v``             ``bf1cad7b90514def``
``place/rmsc.def``           ``7bf61e4f4e65a562``
``route/rmsc.odb``           ``d4ef39b3d7c59e46``
``route/rmsc.def``           ``aae535217e21ee84``
``final/rmsc.odb``           ``401f28a5e2362405``
``final/rmsc.def``           ``1db250e9162b9fb0``
``final/rmsc.v``             ``7a90dc3af7fe6f1e``
===========================  ====================

Its own checks all passed, among them the macro via count (654 and 763 vias
on the kernel macros' ``VDD``, 132 on each line buffer's), the level check
(six macros, no ``g_lane1``), the scan shift through its 16 chains, the held
run on the RTL and both netlists and the macro clock edge bench with ten
pins on the RTL and the final netlist.

The commit tagged ``v1.4`` comes after ``2ce6e73`` and differs from it in
the documents and the run records only (``git diff --stat 2ce6e73 v1.4``
lists ``README.md``, ``doc/`` and ``runs/`` alone).
