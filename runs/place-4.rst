place-4: the 1.6:1 die and the place of kernel pair 1
=====================================================

The outline joined the locked limits with its aspect set on the die: 1.59
to 1.61, and at most 21,150 um2. The old die of 182.304 x 115.56 um is
1.578:1, because the 1.6:1 rule was applied to the core and the 2.16 um
margin then flattened the die. The floorplan now solves the 56% rule for a
1.6:1 die (specification, Outline): die 183.60 x 114.75 um (21,068 um2),
core 179.28 x 110.43 um, 56.11% starting utilization of the netlist of
``2f3d1d4``.

The placement of ``signoff-3`` had two near-empty corners, under the line
buffers and east of kernel pair 1, while the band above the kernel macros
ran at 60 to 80% density. The east strip held only the output stage, since
pair 1 was placed a column's width in from the east edge, as a mirror of
pair 0 and the line-buffer column. We placed the new outline twice with the
flow of that time (tree margin 20 ps, ECO on its own extraction) and took
both through routing:

- ``place-4a``: the arrangement of ``signoff-3`` on the new die;
- ``place-4b``: pair 1 flush with the east edge, the east pins above it.

================================================  ============  ============
Figure (commit ``93f9170`` with the new die)      ``place-4a``  ``place-4b``
================================================  ============  ============
setup slack at global route, before repair        +5.4 ps       +36.3 ps
gcells over capacity after global route           57            2
overflow of the first routes (tracks)             26,337        6,120
wire on M2 to M7                                  327,400 um    288,200 um
wire on M5 to M7                                  146,600 um    121,100 um
design area at placement                          11,466 um2    11,411 um2
setup / hold on the flow's extraction             +45.5 / +7.8  +45.8 / -3.7
================================================  ============  ============

The lanes meet the register file's read ports and both 200-bit kernel
buses between the pairs, and ``place-4b`` gives that span the width of the
east strip. The density picture of ``place-4b`` shows the band above the
kernel macros at 40 to 60%, and the only large empty area is the corner under
the line-buffer column, next to the input ports (specification, Macro
placement).

The hold miss of ``place-4b`` came from the ECO stage of that time: it
resized two macro branch buffers and then decided on repair from the slack
measured before the resize. The ECO stage was rewritten (run ``cts-2``) and
now decides on repair after its clock changes.

We kept ``place-4b``. The commit message of ``4482ea4`` gives 45 gcells
for ``place-4a``; the congestion report lists 57, as above.
