release-1.10: four levels from clean checkouts
==============================================

Release 1.10 ships every level with the error toggles held at the first
edge of a core reset, each laid out again on its frozen die. Each level was
built and signed off on a clean clone with an empty build folder, an empty
home and only ``PATH`` (with the platform's and kit's roots) set, the locked
limits beside the clone::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1
    make signoff LEVEL=rmsc_k256 RELEASE=1

``rmsc`` and ``rmsc_l1`` were built from commit ``4ed4e20``, which holds
their new digests and records (runs ``signoff-12`` and ``signoff-l1-7``),
and started at 05:39; ``rmsc_1200`` and ``rmsc_k256`` from ``8f6a9fc``,
which adds theirs (runs ``signoff-1200-11`` and ``signoff-k256-5``) and
nothing else, at 06:13, once the first two had ended: four sign-offs side
by side had run out of memory earlier in the day. Later commits change
documents and records only.

Result
------

==================  =======================  =======================  =======================  =======================
Item                ``rmsc``                 ``rmsc_1200``            ``rmsc_l1``              ``rmsc_k256``
==================  =======================  =======================  =======================  =======================
commit              4ed4e20                  8f6a9fc                  4ed4e20                  8f6a9fc
verdict             SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed
record              17 of 17                 17 of 17                 17 of 17                 17 of 17
own checks          all passed               all passed               all passed               all passed
committed digests   7 of 7 equal             7 of 7 equal             7 of 7 equal             7 of 7 equal
time                31 min                   36 min                   33 min                   38 min
==================  =======================  =======================  =======================  =======================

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
threads from the committed sources::

    synth/rmsc.v: equal to run signoff-12 (2a7f763ec321e0e6)
    place/rmsc.def: equal to run signoff-12 (63f984e142fd3521)
    route/rmsc.odb: equal to run signoff-12 (b6ab4e0c251fa112)
    route/rmsc.def: equal to run signoff-12 (8ce62778d7967bc9)
    final/rmsc.odb: equal to run signoff-12 (a63ae79562c67bb4)
    final/rmsc.def: equal to run signoff-12 (6eedb814f3529aa7)
    final/rmsc.v: equal to run signoff-12 (5d2ad19904eb0a6e)
    synth/rmsc.v: equal to run signoff-1200-11 (9a8886b369ef9dc4)
    place/rmsc.def: equal to run signoff-1200-11 (87261d17e5b8fc42)
    route/rmsc.odb: equal to run signoff-1200-11 (d4022bc2bdf21dca)
    route/rmsc.def: equal to run signoff-1200-11 (beef3ed12de3f831)
    final/rmsc.odb: equal to run signoff-1200-11 (caed8a95f60d87c7)
    final/rmsc.def: equal to run signoff-1200-11 (20ff2ceccc7556c8)
    final/rmsc.v: equal to run signoff-1200-11 (2a4dff5cf9de7b85)
    synth/rmsc.v: equal to run signoff-l1-7 (1029d1b0c86e34ca)
    place/rmsc.def: equal to run signoff-l1-7 (466ff7b9274158e3)
    route/rmsc.odb: equal to run signoff-l1-7 (595a38967cfedda6)
    route/rmsc.def: equal to run signoff-l1-7 (aa8a9430e6165986)
    final/rmsc.odb: equal to run signoff-l1-7 (668f3c83dfd07db7)
    final/rmsc.def: equal to run signoff-l1-7 (2de687b933eae0b5)
    final/rmsc.v: equal to run signoff-l1-7 (19b491b2818ee620)
    synth/rmsc.v: equal to run signoff-k256-5 (e595fb389c96a85d)
    place/rmsc.def: equal to run signoff-k256-5 (fbaf1ad3326ec72c)
    route/rmsc.odb: equal to run signoff-k256-5 (ecfc27cd8270bacf)
    route/rmsc.def: equal to run signoff-k256-5 (27f8d0c27c1a4f21)
    final/rmsc.odb: equal to run signoff-k256-5 (a319ca39714df074)
    final/rmsc.def: equal to run signoff-k256-5 (1347ea089dbbfdc5)
    final/rmsc.v: equal to run signoff-k256-5 (150e2f178a3c21a8)

At the grades, ``supply-check`` and ``release-match-check`` passed among
the own checks: their supply shapes and abstracts equal release 1.2's.
