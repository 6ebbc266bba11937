hold-1.8: the kernel hold laid out, and why it is not made
==========================================================

The kernel hold keeps, in each lane's kernel store, the latest class of
each column phase with its kernel: one kernel on the macro outputs and one
in a held register of 200 bits, with a select ahead of the lane's
coefficient register. A read of a kept class clocks no macro. We laid the
RTL change (``hold-1.8/kernel_hold.patch``, applied to release 1.7's
kernel store) out in full on ``rmsc``, ``rmsc_1200`` and ``rmsc_l1`` with
``make gds``, extracted each layout with the sign-off command's
``--only parasitics``, and ran ``make power-windows`` on the TT parasitics,
as release 1.7's figures were made (run ``power-1.8``). The generated
window tables stand beside this record (``hold-1.8/<level>-power.md``).

Only ``rmsc``'s layout stands on its frozen die. The checkout that laid
out the other two did not yet hold the derivatives' outlines, so the flow
grew ``rmsc_1200``'s die to 185.76 x 116.10 um (1.9% over its frozen
21,167 um2) and ``rmsc_l1``'s to 152.064 x 95.04 um (1.7% over). Their
figures are estimates for a die that the hold may not have.

Streaming window
----------------

====================================  ==============  ==============  ==============
mW, release 1.7 to the hold           rmsc            rmsc_1200 (*)   rmsc_l1 (*)
====================================  ==============  ==============  ==============
total                                 47.72 to 48.02  58.31 to 57.90  27.72 to 27.23
kernel stores' clock pins             -1.307          -1.568          -0.773
registers                             +0.543          +0.691          +0.196
of which register clock pins          +0.457          +0.433          +0.123
setup buffers                         +0.659          +0.137          +0.022
clock tree and gates                  +0.079          -0.071          -0.070
idle window total                     14.96 to 15.10  17.88 to 17.96  10.82 to 10.74
edges a kernel macro, window          3069 to 2699    3069 to 2699    6138 to 5249
                                      and 2687        and 2687
====================================  ==============  ==============  ==============

(*) on a grown die, see above.

The macro edges agree with the model. Lane 0 saves 370 edges and lane 1
382, the 752 hits that the model counts over the window's 6,138 reads, and
``rmsc_l1``'s one lane saves the model's 889. The saving is what the study
foretold (1.318, 1.581 and 0.779 mW against 1.307, 1.568 and 0.773
measured).

The cost is larger. On ``rmsc``'s frozen die the setup buffers rose by
0.66 mW. The lane's coefficient register now takes its input from the
select, which sits with the held register beside the kernel macros, and
the placement pulls the register away from the partial products. The
lane's front stage, which had +43.4 ps at placement, came to -13.3 ps (run
``synth-1.8``, ``make placed-paths``), and the repair bought it back with
buffers. The held register is loaded on 89% of the misses, so its clock
pins and data draw about 0.5 mW at 1.0 GHz. Idle power rose by 0.14 mW in
``rmsc``, from the three added clock gates a lane, whose clock pins are
never shut.

Starting utilization
--------------------

The hold adds 226 to 242 um2 of scan-counted cells at the two-lane levels
and 121 um2 at ``rmsc_l1`` (run ``synth-1.8``). On the frozen dies
``rmsc`` starts at 57.25%, ``rmsc_1200`` at 57.08% and ``rmsc_k256`` at
57.12%, against the band's 57.00%. Synthesis's best setting recovers 7.1,
11.0 and 13.9 um2 of the 49.5, 16 and 24 um2 needed, because the paths
have setup to spare and synthesis has already spent little area on them.
``rmsc_l1`` starts at 56.87%, in its band.

Decision
--------

The hold is not made at any level. At the grades it fits no band on the
frozen dies, and on ``rmsc``'s frozen die the full layout streams 0.30 mW
higher than release 1.7 and idles 0.14 mW higher. ``rmsc_k256``'s study
figure is a loss of 0.33 mW, since a hit there saves one macro edge
instead of two. ``rmsc_l1`` alone fits its band and gains about 0.49 mW on
a die 1.7% larger. We do not fork the kernel store between levels for
1.8% of the one-lane derivative's power, which lies outside the release's
aim. The RTL returns to release 1.7's (commit ``27b916a``), and the patch
stays with this record so that the figures can be made again.

The hold's own tests (six cases a level with the macro edges that the
model expects, five damaged copies of the hold that they must fail) were
written and passed on the hold's RTL at all four levels. With the hold not
made they expect edges that release 1.7's RTL does not save, so they are
not part of the release.

What was not run
----------------

- No sign-off run of any hold layout, and no layout of the hold on
  ``rmsc_k256``.
- ``rmsc_1200``'s and ``rmsc_l1``'s hold layouts on their frozen dies.
- A placement that keeps the coefficient registers by the partial
  products (a region for the held register by the macros), which might
  win back the setup buffers but not the area.
