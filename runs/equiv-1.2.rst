equiv-1.2: the RTL with the held event against release 1.2's shipped netlists
==============================================================================

Release 1.3 makes the held-line event part of the RTL (commit ``d05dba3``):
the patches that release 1.2 applied to a copy of the sources are now in
``rtl/rmsc_regs.sv``, the model and the bench cases, with the comments of the
register block reworded and no logic changed. Before any power change we
proved this RTL equal to the final netlists that release 1.2 shipped, the
levels ``rmsc_eco`` and ``rmsc_1200_eco`` built from a clean checkout of
commit ``528c9d2`` (run ``release-1.2``; their final DEFs are byte for byte
those of runs ``eco-2`` and ``eco-1200-2``).

How it was run
--------------

``make release-equiv RELEASED_LAYOUT=...`` runs sign-off's ``rtl`` and
``equiv`` checks with the layout folder pointing at the released level's
files (synthesized netlist, final DEF and netlist). The ``rtl`` check
proves the present RTL equal to the release's synthesized netlist of the
patched RTL, and the ``equiv`` check proves that netlist equal to the
release's final netlist, so the RTL is equal to the shipped netlist. Both
compare with ``scan_en`` held at 0 and leave the scan outputs out.

=================  ===========================  ==========================
Item               ``rmsc`` (``rmsc_eco``)      ``rmsc_1200`` (``_eco``)
=================  ===========================  ==========================
final DEF sha256   ``b0c7df5350788307...``      ``a82a58c2ac0690dd...``
equiv              pass, 73 s                   pass, 93 s
 registers         5,310 of 5,310               5,310 of 5,310
 outputs, macros   66 of 66, 1,140 of 1,140     66 of 66, 1,140 of 1,140
rtl                pass, 329 s                  pass, 326 s
 registers         5,290 of 5,332 proved        5,292 of 5,332 proved
 random runs       64 of 20,000 cycles, no      the same
                   difference
=================  ===========================  ==========================

Sign-off notes that the ``rtl`` check is not a full proof: 42 (``rmsc``) and
40 (``rmsc_1200``) of 17,200 compare points, the widest bits of the
classifier's gradient sums (``u_cls.gradient[*][42..49]`` and the like),
rest on the 64 random runs rather than a proof. The same note stood on the
release's own sign-off.

What failed
-----------

A direct proof of the RTL against the ``rmsc_eco`` final netlist by our own
equivalence script (``tools/eqcheck.sh``, which CI runs on the placed
netlist) ended with no answer (exit 2, "no relation between the registers
was found"): it pairs registers by the hints of the same synthesis run, and
the spare cells and the release's register names left 19 registers of the
reference without a partner. We record it and rely on the two sign-off
checks above.
