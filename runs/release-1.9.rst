release-1.9: four levels from clean checkouts
=============================================

Release 1.9 ships every level with the ``clk``-to-``aclk`` crossing of the
stream errors and of ``held`` mended, each laid out again on its frozen die.
Each level was built and signed off on a clean clone with an empty build
folder, an empty home and only ``PATH`` (with the platform's and kit's
roots) set, the locked limits beside the clone::

    make signoff RELEASE=1
    make signoff LEVEL=rmsc_1200 RELEASE=1
    make signoff LEVEL=rmsc_l1 RELEASE=1
    make signoff LEVEL=rmsc_k256 RELEASE=1

``rmsc`` and ``rmsc_l1`` were built from commit ``bea23b0``, which holds
their new digests and records (runs ``signoff-11`` and ``signoff-l1-6``),
and started at 01:11; ``rmsc_1200`` and ``rmsc_k256`` from ``a2ce616``,
which adds theirs (runs ``signoff-1200-10`` and ``signoff-k256-4``) and
nothing else, at 01:30. The four overlapped, so each took about 50
minutes. Later commits change documents and records only.

Result
------

==================  =======================  =======================  =======================  =======================
Item                ``rmsc``                 ``rmsc_1200``            ``rmsc_l1``              ``rmsc_k256``
==================  =======================  =======================  =======================  =======================
commit              bea23b0                  a2ce616                  bea23b0                  a2ce616
verdict             SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed
record              17 of 17                 17 of 17                 17 of 17                 17 of 17
own checks          all passed               all passed               all passed               all passed
committed digests   7 of 7 equal             7 of 7 equal             7 of 7 equal             7 of 7 equal
time                50 min                   53 min                   51 min                   51 min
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

    synth/rmsc.v: equal to run signoff-11 (c37fdf91a52385cf)
    place/rmsc.def: equal to run signoff-11 (5ac0198e20a0ec4e)
    route/rmsc.odb: equal to run signoff-11 (387a021229342c7f)
    route/rmsc.def: equal to run signoff-11 (5ae9e371c7f7927e)
    final/rmsc.odb: equal to run signoff-11 (265fcdc3a2e259e4)
    final/rmsc.def: equal to run signoff-11 (8329fb6044f81fef)
    final/rmsc.v: equal to run signoff-11 (fa99c2138529a5f8)
    synth/rmsc.v: equal to run signoff-1200-10 (5ab01a434bde0888)
    place/rmsc.def: equal to run signoff-1200-10 (0948a7b59c1609f7)
    route/rmsc.odb: equal to run signoff-1200-10 (6d7a6f83578f8909)
    route/rmsc.def: equal to run signoff-1200-10 (7d0a846bb5c52201)
    final/rmsc.odb: equal to run signoff-1200-10 (b8a86b0fd23d4f40)
    final/rmsc.def: equal to run signoff-1200-10 (2d6e1e2d04cac639)
    final/rmsc.v: equal to run signoff-1200-10 (f33e2da671a54c43)
    synth/rmsc.v: equal to run signoff-l1-6 (d7105ed64ad56784)
    place/rmsc.def: equal to run signoff-l1-6 (9c46eaabbf8c66ae)
    route/rmsc.odb: equal to run signoff-l1-6 (3c41015513f848e7)
    route/rmsc.def: equal to run signoff-l1-6 (fb70b9cc732e8ce8)
    final/rmsc.odb: equal to run signoff-l1-6 (01ce93b9687b003b)
    final/rmsc.def: equal to run signoff-l1-6 (810e6c2afd99a13d)
    final/rmsc.v: equal to run signoff-l1-6 (41381a228ef18471)
    synth/rmsc.v: equal to run signoff-k256-4 (9509aded53bb8ecf)
    place/rmsc.def: equal to run signoff-k256-4 (0a28f2612002d582)
    route/rmsc.odb: equal to run signoff-k256-4 (a38913c189e37386)
    route/rmsc.def: equal to run signoff-k256-4 (3dc61fdb83ae4476)
    final/rmsc.odb: equal to run signoff-k256-4 (f468e809d4c53645)
    final/rmsc.def: equal to run signoff-k256-4 (0a1f547ed7e5629f)
    final/rmsc.v: equal to run signoff-k256-4 (071a6572e6089336)

CI
--

Run ``ci-1.9``: ``.ci/run`` on a clean clone of ``7e5dc17`` with only
``PATH`` set and an empty home gave ``61 passed, 0 failed`` in 19 minutes,
beside the last two release sign-offs. Its three new steps are the
crossing cases at ``rmsc``, ``rmsc_l1`` and ``rmsc_k256``, and every
level's synthesized netlist and placed DEF equal the committed digests.
