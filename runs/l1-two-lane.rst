l1-two-lane: the derivative's limits judge a two-lane build
===========================================================

The limits of ``rmsc_l1`` must tell one lane from two. We ran the whole
sign-off with the derivative's configuration on a build without the
``RMSC_LANES`` define: the design file ``design.json`` (two lanes and the
two-lane vector set) and the layout of ``rmsc`` as released in 1.3
(``build/rmsc``, whose seven files equal run ``release-1.3``'s).

::

    signoff run signoff/rmsc_l1.toml -D layout=build/rmsc -D design=design.json \
      --out build/signoff/l1-two-lane

Commit ``23d16d1`` plus the one-lane vector set (the configuration's design
file became a variable in that commit). The run took 21 minutes.

Result
------

::

    FAIL  goals        4 of 7 items passed, 0 s
            fail bench_px_per_kcycle/max: 2000 (at most 1005)
            fail macro_area_um2/max: 6741.5 (at most 3933)
            fail die_area_um2: 21068 (at most 14800)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rmsc_l1: run once with --record, and commit it
    SIGNOFF FAIL rmsc_l1 (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The two goals that the one-lane limits added fail as they should: the
throughput is two pixels a cycle against at most 1,005 per 1,000 cycles, and
the macro area is eight macros against exactly six. The die goal fails too.
Every other check passed, the size check among them (25,052 synthesized
cells against 1.5 times the ceiling of 38,000), which is why the limits
needed the two goals. The record check had no row for the level yet.
