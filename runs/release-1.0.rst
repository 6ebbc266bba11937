release-1.0: the release commit signed off from a clean checkout
================================================================

Release 1.0 is commit ``d0e2579``, tagged ``v1.0``. We cloned it into an
empty folder with an empty build folder and ran ``make signoff``, which
rebuilt everything from synthesis to GDS and the hand-off views, ran the
sign-off command with the record check against ``runs/signoff.csv`` (from
run ``signoff-4``), and then every own check. We then ran
``signoff run signoff/rmsc.toml --release`` on the same build::

    make signoff
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rmsc.toml --release
    PASS  mutants      2 of 2 items passed, 867 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed ``make signoff`` all passed: the clock figures
at SS and FF, the register file check, the Vt mix, the utilization, the
five view checks (LEF 14 of 14, Liberty within 0.5 ps at SS and FF, the
hand-off netlist proved equal to the final one, every net in the SPEF, both
SDC files plain and equal in slack), the four-state reset check, the
floorplan check (30 of 30) and the scan shift through all 16 chains.

Comparison with signoff-4
-------------------------

The commits between ``ba4ad2b`` and ``d0e2579`` change documents, run
records and the tool notes only, and the rebuild gave the same layout:

=====================================  ==============  ==============
Figure                                 ``signoff-4``   ``release-1.0``
=====================================  ==============  ==============
setup slack, SS                        +66.3 ps        +66.3 ps
hold slack, FF                         +6.9 ps         +6.9 ps
macro lead at SS                       44.1 to 53.2    44.1 to 53.2
cell area                              4,819.4 um2     4,819.4 um2
wire length                            288,467 um      288,467 um
power on the workload run              51.7 mW         51.7 mW
static IR drop                         2.47%           2.47%
=====================================  ==============  ==============

Not checked
-----------

As in ``signoff-4``: SRAM timing and power rest on typical-only views and
the specification's figures, ASAP7 has no antenna rules and no LVS deck,
the macros are black boxes in the GDS, and the DRC deck ran on 46 of the
die's 228 windows. The timing models cover the ``func`` mode only. Two
mutants survive that change nothing at the ports.
