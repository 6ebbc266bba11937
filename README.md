# Rysy-RMSC

Rysy-RMSC is the learned-kernel Quad-Bayer remosaic engine of a camera ISP.
It turns Quad-Bayer raw stripes of up to 768 pixels into a standard Bayer
mosaic: each output pixel is classified from the gradients of its 5x5
neighbourhood into one of 256 classes, and the class selects 25 signed
coefficients that the tap lanes apply to the window. The block is hardened
flat on ASAP7 at four levels from the same RTL: `rmsc` at 1.0 GHz and
`rmsc_1200` at 1.2 GHz, with two tap lanes (two pixels per cycle) and eight
SRAM macros (four kernel-store, four line-buffer); the one-lane derivative
`rmsc_l1` at 1.0 GHz (one pixel per cycle) with six macros on a smaller
die, whose kernel store skips the macros on a read of a class that it
already holds; and the derivative `rmsc_k256` at 1.0 GHz with two lanes and each
lane's kernel store in one 256x256 SRAM (six macros). Each has an
AXI4-Lite register block on a clock of half the core rate, full scan and
clock gating.

**Status: release 1.10 signed off at all four levels.** Release 1.10
mends the crossing from `clk` to `aclk` of the stream errors at a core
reset, at every level: an error of the beat taken at the `clk` edge before
a core reset now sets its STATUS bit and `irq` at both `aclk` alignments,
where a reset whose first edge fell on an `aclk` edge took the error back
before `aclk` saw it (`runs/signoff-1.10.rst`). After power-up, `rst_n`
must now be held low for at least two `clk` cycles. Every level was laid
out again from its new netlist on its frozen die, with unchanged pins,
macro places and supply grid and a free site beside every full adder, and
signed off (runs `signoff-12`, `signoff-1200-11`, `signoff-l1-7`,
`signoff-k256-5`). All four levels gave SIGNOFF PASS in both modes
(`func` and `shift`) at SS, TT and FF with the release bars from clean
checkouts (run `release-1.10`), each equal to its committed digests, with
every own check. Release 1.8's aim of a streaming power 4% below release
1.7's at the grades stays missed. Open items are listed under Limits of
these results. Earlier releases are built from their commits (section
Earlier releases).

<img src="doc/img/rmsc_route.png" alt="Routed layout" width="480">

*Routed layout of `rmsc`, run `signoff-12`: kernel-store pairs on the south
edge, pair 1 on the east edge, line buffers in the west column, signals on
M2 to M7. The grade has the same arrangement (`doc/img/rmsc_1200_route.png`,
run `signoff-1200-11`); `rmsc_l1` has its one kernel pair on the east edge
(`doc/img/rmsc_l1_route.png`, run `signoff-l1-7`); `rmsc_k256` has one wide
macro where each pair stood (`doc/img/rmsc_k256_route.png`, run
`signoff-k256-5`).*

## Targets and results

Each figure names its run: `signoff-12` (`rmsc`), `signoff-1200-11`
(`rmsc_1200`), `signoff-l1-7` (`rmsc_l1`) and `signoff-k256-5`
(`rmsc_k256`), all at commit `3f70c7c`, with power by window from `make
power-windows`, hold buffers from `make timing-classes` and memory paths
from `make memory-paths` on the same layouts. Run `release-1.10` rebuilt
all four from clean checkouts equal to these. All four levels are
bit-exact with the same bench and the same reference model. Where a
derivative's limit differs, the limit column gives it.

| Target | Limit | `rmsc` | `rmsc_1200` | `rmsc_l1` | `rmsc_k256` |
|---|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz (`rmsc_1200` 1.2 GHz), setup slack >= 0 | +49.1 ps | +37.6 ps | +55.4 ps | +60.6 ps |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0; at FF at least +1.0 ps by the ECO margins | +17.8 ps at SS, +3.4 ps at FF | +17.8, +4.3 ps | +18.1, +4.3 ps | +11.2, +3.5 ps |
| Scan shift at 100 MHz | slack >= 0 | +4,828.0 ps | +4,776.0 ps | +4,743.6 ps | +4,828.9 ps |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns | met | met | met | met |
| Memory paths on the derived views | slack >= 0 at SS and FF | see below | see below | see below | see below |
| Throughput, steady phase | at least 1,995 px per 1,000 cycles; `rmsc_l1` 995 to 1,005; `rmsc_k256` 1,995 to 2,005 | 2,000 | 2,000 | 1,000 | 2,000 |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 runs and the held run on RTL, synthesized and final netlists | the same | the same, on the one-lane vector set, and the six kernel hold runs | the same, on the two-lane set |
| Coverage | 90% of lines and branches | 100% and 99.7% with the held run (99.3% and 98.7% without) | the same | 100% and 99.7% with the held and hold runs (99.3% and 98.8% without) | 100% and 99.7% (99.3% and 98.7% without) |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | the same | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Power, streaming window (sign-off's figure) | report; release 1.8's aim 4% below release 1.7 at the grades (45.81 and 55.98 mW) | 48.33 mW, aim missed | 58.96 mW, aim missed | 27.53 mW | 42.63 mW |
| Energy per output pixel, streaming | report | 24.2 pJ | 24.6 pJ | 27.5 pJ | 21.3 pJ |
| Power, kernel load / whole run / idle | report; no SRAM clock edge at idle | 15.42 / 22.73 / 15.21 mW, no edge | 18.35 / 27.36 / 18.10 mW, no edge | 11.00 / 16.55 / 10.88 mW, no edge | 15.02 / 21.17 / 14.88 mW, no edge |
| Kernel stores' clock-pin energy, streaming | report | 10.76 mW | 12.90 mW | 4.61 mW, 5,249 edges a macro for the model's 6,138 reads less 889 hits | 5.38 mW (the kit model's figure) |
| Hold buffers by class | report | 99: scan hop 22, crossings 9, SRAM pins 0, other 68 | 139: 62, 0, 0, 77 | 42: 21, 4, 0, 17 | 158: 32, 74, 0, 52 |
| Cells | at most 50,000; `rmsc_l1` 38,000 | 24,778 synthesized, 30,904 placed with taps, ties and spares (place stage's cell report) | 24,846, 31,095 | 20,047, 24,396 | 24,842, 31,186 |
| Macros | eight; `rmsc_l1` exactly six (3,932.5 um2); `rmsc_k256` two 256x256 and four 128x64 (6,709 to 6,710 um2) | 8 | 8 | 6, 3,932.5 um2 | 6, 6,709.6 um2 |
| Outline | 1.6:1, 56% starting utilization; die at most 14,800 um2 (`rmsc_l1`), 21,250 um2 (`rmsc_k256`) | 183.60 x 114.75 um, 56.08% at start, 58.29% final (60.97% with spares and decap) | 184.032 x 115.02 um, 55.90%, 58.24% (60.94%) | 150.768 x 94.230 um (14,207 um2), 56.87%, 59.26% (62.57%) | 183.60 x 114.75 um (21,068 um2), 55.93%, 57.93% (61.61%) |
| Spare cells, decap | about 2% of the cells | 702 gates (306 near `u_regs`), 3,869 decap | 656 (238), 3,982 | 607 (255), 3,190 | 1,148 (323), 4,883 |
| Vt mix | SLVT at most 28% of cells | 3.9% | 21.9% | 3.3% | 3.9% |
| Global routing | no gcell edge over capacity | none | none | none | none |
| Static IR drop, at the streaming power | at most 3% per rail | 1.01% VDD, 1.68% VSS | 0.62%, 1.07% | 0.36%, 0.35% | 0.95%, 0.84% |
| Clock trees | SRAM pins 40 to 60 ps early at SS, aclk within 15 ps of clk at SS and FF | 45.7 to 51.2 ps; aclk 5.6 / -1.5 ps | 42.3 to 49.3 ps; 8.8 / 0.5 ps | 47.7 to 55.1 ps; 5.5 / 0.9 ps | 47.3 to 52.5 ps; 2.8 / 0.1 ps |
| SRAM clock lead window | the design's 40 to 60 ps inside the window that the paths into and out of the SRAMs and the gate enables allow | -323.9 to 271.7 ps at SS; tightest enable 282.7 ps | -170.7 to 123.5 ps; 75.9 ps | -360.8 to 139.0 ps; 83.9 ps | -383.7 to 176.7 ps; 124.4 ps |
| Scan | 16 chains within 10% | 16 chains of 332 to 333 flops, ordered by clock leaf | the same | 16 chains, 4,698 flops (293 to 294), ordered by clock leaf and where the clock paths part | 16 chains of 332 to 333 flops, ordered by clock leaf |
| Macro signal pins | on the M4 tracks | 1,908 of 1,908 | 1,908 of 1,908 | 1,374 of 1,374 | 1,886 of 1,886 |
| DRC, LVS | no marker beyond a stock block's | 0 violations | 0 violations | 0 violations | 0 violations |
| Committed digests | seven files byte for byte | 7 of 7 (new, run `signoff-12`) | 7 of 7 (new, `signoff-1200-11`) | 7 of 7 (new, `signoff-l1-7`) | 7 of 7 (new, `signoff-k256-5`) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, derived SRAM views | cell `rmsc` | cell `rmsc_1200` | cell `rmsc_l1` | cell `rmsc_k256` |

The SRAM paths, worst slack in ps over their classes (kernel store,
readback, line buffer), on release 1.10's and 1.9's layouts, on release 1.8's layout
of `rmsc_l1` and release 1.7's layouts (which the other levels kept in
1.8), on those of release 1.5 (the same in 1.6) and of release 1.4 (run `memory-gap`: the same released
layouts on the derived views, and on the typical view with 10% on which
they were signed off), and on `rmsc_k256`'s layout of release 1.6:

| Level | Release, model | Into, setup at SS | Out of, setup at SS | Into, hold at FF | Out of, hold at FF |
|---|---|---|---|---|---|
| `rmsc` | 1.10, derived views | 224.2 | 372.6 | 9.8 | 76.3 |
| | 1.9, derived views | 201.1 | 433.2 | 6.5 | 67.3 |
| | 1.7, derived views | 184.7 | 369.6 | 5.1 | 70.5 |
| | 1.5, derived views | 219.0 | 441.7 | 8.0 | 68.4 |
| | 1.4, derived views | 221.3 | 384.8 | 10.9 | 70.1 |
| | 1.4, typical with 10% | 267.8 | 520.0 | 10.9 | 130.6 |
| `rmsc_1200` | 1.10, derived views | 125.3 | 218.3 | 10.0 | 65.6 |
| | 1.9, derived views | 144.1 | 217.5 | 7.4 | 75.6 |
| | 1.7, derived views | 93.6 | 214.5 | 7.6 | 70.0 |
| | 1.5, derived views | 137.5 | 219.7 | 6.3 | 67.6 |
| | 1.4, derived views | 133.6 | 223.0 | 11.9 | 68.9 |
| | 1.4, typical with 10% | 180.1 | 358.4 | 11.9 | 129.2 |
| `rmsc_l1` | 1.10, derived views | 161.9 | 412.5 | 11.9 | 66.5 |
| | 1.9, derived views | 157.1 | 431.6 | 6.5 | 74.9 |
| | 1.8, derived views | 154.5 | 421.4 | 15.2 | 67.1 |
| | 1.7, derived views | 224.7 | 426.0 | 9.2 | 68.3 |
| | 1.5, derived views | 266.4 | 420.2 | 8.1 | 78.5 |
| | 1.4, derived views | 199.7 | 359.7 | 8.1 | 80.5 |
| | 1.4, typical with 10% | 246.2 | 495.0 | 8.1 | 141.1 |
| `rmsc_k256` | 1.10, derived views | 250.5 | 436.1 | 12.9 | 68.4 |
| | 1.9, derived views | 228.6 | 367.5 | 4.5 | 76.2 |
| | 1.7, derived views | 156.5 | 419.1 | 7.4 | 74.6 |
| | 1.6, derived views | 254.7 | 379.8 | 11.2 | 64.9 |
| | 1.6, typical with 10% | 301.2 | 515.1 | 11.2 | 125.5 |

A kernel read arc is timed at 373.5 ps at SS (the slow view's 339.5 ps with
the late 10%) and at 135.9 ps on hold at FF (the fast view's 151.0 ps with
the early 10%), against 239.8 and 196.2 ps on the typical view; the wide
macro's arc is the same (373.4 ps at SS in `rmsc_k256`).
The views scale the kit's typical view by 1.557 at SS (setup by 1.930) and
0.693 at FF; the specification's section Memory timing at the corners gives
the ratios by cell and edge, and `runs/memory-gap.rst` and
`runs/signoff-1.5.rst` the runs.

Power is at TT over windows of the workload run (`make power-windows`): the
steady streaming phase of the full-width frame, the kernel load before it,
the whole run, and its idle tail. The SRAM figures in it are the kit models'
clock-pin energy plus the specification's figure per macro, so on a real
SRAM, whose energy follows its accesses, the figures are estimates. Against
release 1.4 the streaming power rose by 0.87 mW in `rmsc`, 0.76 mW in
`rmsc_1200` and fell by 0.04 mW in `rmsc_l1`, most of it in the clock tree
and the setup buffers. At half the pixel rate the fixed part (the macros'
figures, the clock tree and the leakage) weighs more, so an output pixel of
`rmsc_l1` costs 14% more energy than one of `rmsc`. `rmsc_k256` streams at
6.6 mW less than `rmsc`, 5.4 mW of it in the kernel stores' clock pins: the
kit's model gives the wide macro the same energy a clock edge as the narrow
one, and each lane clocks one macro where it clocked two. A real 256-bit
access costs more than a 128-bit one, so that saving is the model's.
Against release 1.6 the streaming power fell by 0.97 mW in `rmsc` and
1.20 mW in `rmsc_1200` and by 0.12 mW in `rmsc_l1`, and rose by 0.47 mW in
`rmsc_k256` (runs `signoff-10`, `signoff-1200-9`, `signoff-l1-4`,
`signoff-k256-3`). Against release 1.8 it rose by 0.97 mW in `rmsc` and
fell by 0.65 mW in `rmsc_1200`, 0.25 mW in `rmsc_l1` and 0.22 mW in
`rmsc_k256` (runs `signoff-11`, `signoff-1200-10`, `signoff-l1-6`,
`signoff-k256-4`). Against release 1.9 it fell by 0.36 mW in `rmsc` and
rose by 1.30 mW in `rmsc_1200` and by 0.27 mW in `rmsc_l1` and `rmsc_k256`
(runs `signoff-12`, `signoff-1200-11`, `signoff-l1-7`, `signoff-k256-5`).
Release 1.10's mend adds one flop to `u_seq` and one to `u_regs`; the rest
is the spread of the new layouts, with the full adders spaced. In
`rmsc_1200` the clock tree drew 0.64 mW and the setup buffers 0.19 mW more
than in release 1.9; the other 0.47 mW was not traced
(`runs/signoff-1.10.rst`).

In release 1.8 `rmsc_l1`'s kernel hold takes 889 of the window's 6,138
reads from held coefficients, so its kernel macros see 5,249 edges each
instead of 6,138 and their clock pins draw 0.77 mW less. The held register,
the tags and the selects add 0.30 mW, and the new layout's setup buffers
and clock tree 0.24 mW, so the window fell by 0.21 mW, to 27.51 mW (run
`signoff-l1-5`); a trial layout of the same logic gave 27.24 mW (run
`hold-1.8`), release 1.9's layout 27.26 mW and release 1.10's 27.53 mW,
both with the same 5,249 edges. The hit rate follows the image: over the workload frame's
bands it runs from 10.4% (texture) to 17.3% (flat areas) in the window,
about 0.54 mW for every 10% of reads (specification, section Release 1.8:
streaming power). On release 1.10's layout the window would draw about
28.3 mW with no hit and about 22.9 mW with every read a hit, by the edges
alone at 2.69 pJ an edge.

The tightest SRAM clock gate enable at SS in release 1.10 is a line
buffer's read gate in `rmsc`, `rmsc_1200` and `rmsc_k256` (282.7, 75.9 and
124.4 ps; 187.6, 128.0 and 218.5 ps in release 1.9), clear of the lead
window's 60 ps; in `rmsc_l1` it is a kernel gate, whose enable the tag
compare drives, at 83.9 and 114.8 ps (160.4 and 165.1 ps in release 1.9,
86.6 ps in release 1.8).

Hold buffers in release 1.10: `rmsc` 99, 9 of them on crossings from the
register block (its worst hold path at FF, +3.4 ps, is such a crossing),
and most of its other 68 feed the input buffer's entries (57 sinks) from
the input ports; `rmsc_1200` 139, 62 of them on scan hops; `rmsc_l1` 42;
`rmsc_k256` 158, 74 of them on crossings and none at its kernel macros'
inputs. The changes from release 1.9 come with the new
placements and were not traced (`runs/signoff-1.10.rst`). In release 1.9:
`rmsc` 108 (57 on crossings), `rmsc_1200` 87, `rmsc_l1` 75 and `rmsc_k256`
252, 202 of them at the inputs of lane 1's wide kernel macro. Hold buffers in release 1.7
(release 1.6, release 1.4): `rmsc` 94 (301,
143), `rmsc_1200` 81 (196, 225), `rmsc_l1` 116 (105, 227), `rmsc_k256` 155
(90); in release 1.8 `rmsc_l1` has 82, its crossings 6 where they were 57. `rmsc`'s crossings from the register block's staging words into the
kernel stores' stage registers fell from 143 to none, and `rmsc_1200`'s
from 53 to none: the route stage's global-route estimate had read the
`clk` tree up to 27 ps late against the extraction, padding hold misses
that the extracted wires did not have (run `wires-1.7`), and the estimates
now agree with the extraction. `rmsc_l1`'s crossings rose from 11 to 57 and
`rmsc_k256`'s from 0 to 94: the tree stage's hold repair at 5.5 ps on
placement estimates pads crossings into the kernel stores' stage
registers and the sequencer's sampled thresholds, which sit under their
clock gates late in the `clk` tree. Up to release 1.6 the `aclk`
allowance of 7 ps, which also stood for the macro branches, left `aclk`
about 3 ps behind `clk` at FF and spared them; the fitted 0.8 ps puts
`aclk` on `clk`'s mean. An aim by the crossings' capture leaves is open
(`runs/signoff-1.7.rst`).

The planned size was 50,000 cells. The first synthesis of the full RTL with
two lanes gave about 24,650 cells (run `synth-1`), and `LANES` is already at
the top of its range of 1 to 2, so the grades stay at `LANES = 2` and about
25,000 synthesized cells. Function was neither padded nor cut to reach a
count. The derivative's first synthesis gave 19,157 cells against the
plan's estimate of about 19,500, and `rmsc_k256`'s 24,731 (with its six
macros) against about 25,000.

## Earlier releases

Each release is built from its commit, on a clean checkout with the locked
limits beside it (the tags are kept on the team's clones; the commits are
given here). Release 1.10 is the present one:

| Release | Commit (tag) | Levels | SRAM timing model | Build |
|---|---|---|---|---|
| 1.0 | `d0e2579` (`v1.0`) | `rmsc` | typical view with 10% at every corner | `make signoff` |
| 1.1 | `51ed853` (`v1.1`) | `rmsc`, `rmsc_1200` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200` |
| 1.2 | `528c9d2` (`v1.2`) | `rmsc_eco`, `rmsc_1200_eco` (with their bases `rmsc`, `rmsc_1200`) | the same | `make signoff LEVEL=rmsc_eco`, `make signoff LEVEL=rmsc_1200_eco` |
| 1.3 | tag `v1.3` (sources of `1c34574`, which run `release-1.3` built) | `rmsc`, `rmsc_1200` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200` |
| 1.4 | tag `v1.4` (sources of `2ce6e73`, which run `release-1.4` built) | `rmsc`, `rmsc_1200` (as in 1.3), `rmsc_l1` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200`, `make signoff LEVEL=rmsc_l1` |
| 1.5 | tag `v1.5` (sources of `f92571e`, which run `release-1.5` built) | `rmsc`, `rmsc_1200`, `rmsc_l1` | derived slow and fast views, 10% on top | `make signoff`, `make signoff LEVEL=rmsc_1200`, `make signoff LEVEL=rmsc_l1` |
| 1.6 | tag `v1.6` (sources of `62f19aa`, which run `release-1.6` built) | `rmsc`, `rmsc_1200`, `rmsc_l1` (as in 1.5), `rmsc_k256` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200`, `make signoff LEVEL=rmsc_l1`, `make signoff LEVEL=rmsc_k256` |
| 1.7 | tag `v1.7` (layout sources of `123bc00`; run `release-1.7` built `6b8962c` for `rmsc` and `rmsc_1200` and `41b1c43` for `rmsc_l1` and `rmsc_k256`, which differ from it in records and documents only) | `rmsc`, `rmsc_1200`, `rmsc_l1`, `rmsc_k256`, laid out again | the same | the same four |
| 1.8 | tag `v1.8` (sources of `55f127e`, which run `release-1.8` built; later commits change documents and records only) | `rmsc`, `rmsc_1200`, `rmsc_k256` (as in 1.7), `rmsc_l1` with the kernel hold | the same | the same four |
| 1.9 | tag `v1.9` (run `release-1.9` built `bea23b0` for `rmsc` and `rmsc_l1` and `a2ce616` for `rmsc_1200` and `rmsc_k256`, which adds only those two levels' records and digests; later commits change documents and records only) | all four with the crossing mended, laid out again | the same | the same four |
| 1.10 | tag `v1.10` (run `release-1.10` built `4ed4e20` for `rmsc` and `rmsc_l1` and `8f6a9fc` for `rmsc_1200` and `rmsc_k256`, which adds only those two levels' records and digests; later commits change documents and records only) | all four with the errors before a core reset mended, laid out again with spaced full adders | the same | the same four |

`RELEASE=1` adds the release bars, as runs `release-1.0` to `release-1.10`
did. Releases 1.0 to 1.4 read the kit's typical SRAM view at every corner,
and their commits build them so. Release 1.2's change levels left the
repository with release 1.3; the metal stage (`flow/rmsc/metal_eco.tcl`)
and the spares stay, so a later fix in metal is a new level `NAME_eco` with
its patches in `eco/` and its configuration, as release 1.2's commit shows.

## RTL

The RTL was frozen at commit `2f3d1d4` for releases 1.0 to 1.2 (25,039
synthesized cells, 5,304 flops). Release 1.3 changed it with a reason for
each change, in the specification's section on RTL changes: the held event
of release 1.2, proved equal to release 1.2's shipped netlists first (run
`equiv-1.2`), a clock gate per SRAM clock pin, and a clock gate per input
entry of the sequencer. Release 1.4 takes the top's lane count from the
define `RMSC_LANES` (2 without it) and changes nothing else: the one-lane
runs found no fault of the RTL, and the grades' synthesized netlists are
those of release 1.3. Release 1.5 changes no RTL line; its netlists differ
from release 1.4's because synthesis reads the SRAMs' slow views. Release
1.6 gives the kernel store the define `RMSC_KERNEL_WIDE` (one 256x256 macro
a lane, set by `rmsc_k256`'s design file only); without it the
preprocessed RTL is release 1.5's token for token, and the other levels'
netlists are byte for byte release 1.5's. Release 1.7 changes no RTL line,
and every level's synthesized netlist is release 1.6's byte for byte.
Release 1.8 gives the kernel store the define `RMSC_KERNEL_HOLD`, set by
`rmsc_l1`'s design file only: each store keeps the latest kernel of each
column phase, and a read of a kept class takes it and clocks no macro.
The reason is the power report: the kernel stores' clock pins drew 5.38 of
`rmsc_l1`'s 27.72 mW streaming window (run `power-1.8`), and 14.5% of its
reads there repeat a kept class. At the two-lane levels the hold fits no
starting-utilization band on the frozen dies and its full layout of
`rmsc` streamed 0.30 mW higher (run `hold-1.8`), so it is not made there,
and their netlists stay release 1.7's byte for byte. Release 1.9 mends the
`clk`-to-`aclk` crossing at every level: each SOF and EOL error toggle of
`u_seq` flips at most every second `clk` cycle, since two errors on
consecutive edges between two `aclk` samples cancelled and left the error
bit clear, and `u_regs` samples `held` together with the core-in-reset
level, since the one-cycle dip of a one-cycle core reset could fall between
`aclk` edges and set no `held_event` (`runs/signoff-1.9.rst`). Release 1.10
mends the same crossing at a core reset: the error toggles of `u_seq` and
the done toggle of `u_regs` keep their values at the first edge of a core
reset and return to 0 from the second, and the error events are masked by
the reset two cycles later, since a flip at the edge before the reset was
taken back before an `aclk` edge on the reset edge had sampled it and the
error was lost (`runs/signoff-1.10.rst`). The outline stays release 1.2's
in both grades; the specification's sections Outline, One-lane derivative
and Kernel store in one 256x256 memory a lane give the derivations.

## Limits of these results

- Release 1.8's aim, streaming power 4% below release 1.7's at the grades
  (45.81 and 55.98 mW), is missed: the grades stream at 48.33 and
  58.96 mW on release 1.10's layouts (48.69 and 57.66 mW in release 1.9,
  47.72 and 58.31 mW in releases 1.7 and 1.8). `rmsc_1200`'s rise of
  1.30 mW against release 1.9 is mostly the new layout's clock tree
  (0.64 mW) and setup buffers (0.19 mW), not the mend, and was not worked
  down. The kernel hold recovers 1.3 and 1.6 mW
  of macro edges there but costs about 1 mW of its own, fits no
  starting-utilization band on the frozen dies (57.25% and 57.08% against
  57.00%, synthesis recovering 7 and 11 um2), and its full layout of
  `rmsc` streamed 0.30 mW higher (runs `power-1.8`, `synth-1.8`,
  `hold-1.8`). The streaming window hits 12.3% of its reads, not the
  frame's 21.2%, since the frame's first and last rows, where classes
  repeat most, lie outside it. Clock gates on registers clocked while
  holding would gain 0.13 and 0.16 mW together, and the ECO stage's power
  recovery nothing at its 30.1 ps margin, so both are left out
  (`eco_power_recovery` is 0).
- `rmsc_l1`'s hold gained 0.21 mW on release 1.8's signed-off layout and
  0.48 mW on a trial layout of the same logic, and release 1.10's layout
  streams 0.19 mW below release 1.7's: the gain lies within the spread of
  the clock tree and setup buffers between layouts. Release 1.8's idle
  window drew 0.03 mW more than release 1.7's (10.85 against 10.82 mW);
  release 1.10's draws 10.88 mW.
- The tag compare drives the kernel macros' clock gate enables in
  `rmsc_l1`: their setup slack at SS is 83.9 and 114.8 ps (205.5 ps in
  release 1.7, 86.6 ps in release 1.8, 160.4 ps in release 1.9).
- The hold's tests run at `rmsc_l1` alone. The netlist runs of the hold
  bench check ports and macro edges, without the shadow that checks each
  hit on the RTL, and the expected edges come from the reference model's
  own count, so a fault shared by the model and the RTL would pass. The
  shift case reloads the kernels. The comparison with release 1.7 runs
  release 1.7's RTL with the crossing mends of releases 1.9 and 1.10
  applied, and checks
  payloads only while their valid is high (after a core reset a stale
  `out_data` differs with `out_valid` low) and lowers `out_ready` only in
  each case's opening stretch, since the fifo run checks the output timing
  after its own stalls. Three of the hold's twelve mutants pass the locked
  bench and the comparison and are caught only by the hold cases
  (`tests/hold_mutants/survivors.toml`).
- `rmsc_k256`'s kernel macros take the kit model's energy, the same a
  clock edge as the narrow macro's, so its 6.6 mW less streaming power is
  the model's; a real 256-bit access costs more. Its 4.0 mW a macro for IR
  is the two narrow macros' figure, an estimate until the memory's own.
- In `rmsc_k256` lane 1's coefficient registers stand 11 to 38 um west of
  its read pins and above their span, not in front of them; the trial
  that drew them in front overflowed global routing at the route stage
  (`runs/place-k256.rst`). Its pins keep `rmsc`'s edges and order on the
  same die but not `rmsc`'s places (up to 20.2 um apart), so it does not
  drop into `rmsc`'s abstract.
- The scan-hop hold buffers (22, 62, 21 and 32) stand on hops whose
  capture clock is within 5 ps of the launch; they come from the tree
  stage's 5.5 ps margin on placement estimates and were not traced
  further.
- The crossings took 9 hold buffers in `rmsc`, 74 in `rmsc_k256`, 4 in
  `rmsc_l1` and none in `rmsc_1200` (release 1.9: 57, 13, 0 and 2), into
  the kernel stores' stage registers and the sequencer's sampled
  thresholds, from the tree stage's repair: its `aclk` balance aims at
  `clk`'s mean (allowance 0.8 ps, fitted to the grades' pairs), where those
  registers' leaves come later. An aim by the crossings' capture leaves is
  open (`runs/signoff-1.7.rst`).
- The wire estimates meet the bars of 3 ps at the sinks and 2 ps on the
  crossings on the mean at nearly every tree level, but not at single
  sinks and crossings: up to 6.2 ps off at a sink and 6.7 ps on a crossing
  on release 1.6's layouts, 5.6 and 6.7 ps on release 1.7's (run
  `wires-1.7`), where a routed leaf takes another way than the estimate's
  tree. The estimates foretell the extraction through one of the router's
  own modes (`tools/README.rst`); another router keeps the platform's
  figures, which read the `clk` tree 13 to 27 ps late on global routes.
- The tree builder builds on the platform's figures: on the estimates that
  foretell the extraction it built trees 18 to 46 ps faster, ahead of what
  the macro branches reach. A root stage under the `clk` root then gives the
  line buffers' branches their lead, at about 20 ps more insertion delay.
- `rmsc_1200`'s worst setup path at SS is the input `rst_n` into the
  input buffer's entry clock gates (+37.6 ps), through an input buffer
  that hold repair made an HB1xp67; laid out without the adder padding it
  read +7.3 ps there (`runs/signoff-1.10.rst`). The margin of this port
  path follows the placement and was not worked on further. `make
  timing-classes` reads that path at 39.2 ps and a classifier path
  (`u_seq/thresh` to `u_cls/reached`) at 34.0 ps, below sign-off's worst;
  the gap between the two timers was not traced.
- The SRAM macros' slow and fast views are derived from the kit's typical
  view by the middle of the kit's flop and buffer tables (the ratio runs
  from 1.39 to 1.65 over the SRAM flavour flop's table at SS), and hold at
  FF is kept typical by assumption, so every path into or out of them is an
  estimate, with a 10% derate on top. Their power is the kit models'
  clock-pin energy plus the specification's figure per macro, so power and
  IR drop are estimates too.
- The kit has no antenna rules and no LVS deck. The macros have no layout
  and are black boxes in the GDS, which the chip's merge must fill. The DRC
  deck ran on 46 of the die's 228 windows (`rmsc_l1`: 36 of 160;
  `rmsc_k256`: 46 of 228), as the sign-off command draws them.
- The IR drop is fed over the block's M9 pins; the drop in the grid above
  the block adds to it.
- Hold at FF has 3.4 ps to spare in `rmsc`, 4.3 ps in `rmsc_1200`, 4.3 ps
  in `rmsc_l1` and 3.5 ps in `rmsc_k256`: hold is repaired only at ends under
  each class's margin on the flow's extraction (4.2 ps between registers,
  5.3 ps on crossings, 3.5 ps at macro inputs, 6.4 ps from input ports),
  which is the grades' measured flow-to-sign-off gap plus a 1.0 ps guard.
  `rmsc_l1`'s macro inputs read up to 2.95 ps better in the flow than at
  sign-off in release 1.7, so their guard was 0.55 ps (run `signoff-l1-4`);
  on release 1.8's layout the most is 1.81 ps there and 4.31 ps on
  crossings, whose guard is then 1.0 ps (run `signoff-l1-5`). The hold
  correlation was not run on release 1.9's or 1.10's layouts.
- On the SRAM clock pins sign-off judges slew by its electrical check, which
  holds every pin to its Liberty's `max_transition`, 227 ps for both SRAM
  macros (the derived views keep it), at SS, TT and FF; its clocks check
  holds clock-pin slew to 60 ps at TT at the register pins. The SRAM clock
  pins' worst slew at SS is 62.0 ps in `rmsc`, 82.9 ps in `rmsc_1200`,
  94.8 ps in `rmsc_l1` and 81.3 ps in `rmsc_k256` (own clock check of
  release 1.10; 53.1, 80.9, 62.6 and 62.4 ps in release 1.9), where the ECO
  stage's trim buffers slow the early branches with smaller sizes.
- The one-lane rate is an average over a frame's steady phase: `rmsc_l1`
  takes input beats back to back at a frame start and drains its output
  FIFO at one beat a cycle after back pressure.
- The macro clock edge bench does not check the first two edges after
  power-up, which can reach the SRAMs before the registered reset clears
  their enables. A capture cycle after a scan shift can access the SRAMs.
- The locked testbench does not report the edge that takes a beat, so the
  alignment of the error pairs and of the errors before a core reset is not
  checked on the present RTL. `make crossing-cases` shows that the errors
  case fails inside its errors before a reset on the RTL without release
  1.10's mend, and inside its pairs, and the held case inside its one-cycle
  resets, on the RTL without both mends; the bench stops at the first
  failing check. Each miss was seen once on a copy of the testbench that
  reports each miss and goes on (or shows the edges), which is not
  committed (`runs/signoff-1.9.rst`, `runs/signoff-1.10.rst`). The figures
  of run `probe-1.9` come from such a copy too, and make does not rebuild
  them.
- The error and done toggles take a known value only from a core reset of
  at least two `clk` cycles, so the first core reset after power-up must
  last that long (interface, section Core reset). The four-state check
  holds both resets low for at least eight `clk` cycles; a copy of it with a
  one-cycle power-up core reset read STATUS bit 8 unknown. A later
  one-cycle core reset leaves the toggles as they are, which is correct.
- Errors of one kind that come in consecutive cycles merge into one flip
  of their toggle. The STATUS bits are sticky and keep no count, so nothing
  is lost at the ports. A rise of `held` at the `clk` edge at which `hold`
  is cleared lasts one cycle, which `aclk` need not see, so it may set no
  `held_event` (*Rysy-RMSC control*, section Clock crossings).
- The sign-off bench takes twelve runs, so the held run is an extra bench,
  which counts for coverage and mutants but not at the release bars, and
  `make held-case` runs it on the RTL and both netlists. The bench cannot
  sample `irq` inside an AXI reset.
- Two mutants survive (`u_regs.phase` stuck at 1, `u_seq.start_now` in
  `u_lb.issue_window`). Neither changes any port in a lockstep run of all
  twelve bench runs, and the bench may not reach inside the design. A
  sequential equivalence run at the ports from reset gave no answer for
  either, so whether an input sequence shows them is open
  (`doc/verification.rst`, `make mutant-proof`), in `rmsc_k256` too. The
  proof engine ran past its 1,800 s limit on both before it was stopped.
  At `rmsc_l1` the hold cases catch `u_regs.phase` stuck at 1 (its doubled
  kernel access shows in the macro edges), so one survives there; with
  the design's own bench alone, which binds at a release, `rmsc_l1`
  catches 28 of 30 (93.3%).
- The timing models describe the `func` mode only; shift timing at the chip
  needs the netlist, the SPEF and the shift SDC.
- The four-state reset check tests control outputs only. `out_data` and
  `s_axi_rdata` stay unknown after reset until their first beat, which a
  four-state simulation of the chip will show.
- Flat timing across a hierarchy does not apply: the block is one flat level.
- The instances of lane 1 stand in a generate block, so their paths are
  `g_lane1.u_ks1` and `g_lane1.u_lane1`; `rmsc_l1` has none.
- A memory master is found by family (`fakeram*` for the kernel store,
  `fakeregfile*` for the line buffers) among the memories of the level's
  design file, so a design file must name one of each.

## Documents

- `doc/specification.rst`: the function, pipeline, frame phases, clocks,
  resets, modes, floorplan and clocking, with the main sizes derived, and
  sections on the speed grade, releases 1.2 and 1.3, the one-lane
  derivative, the memories' timing at the corners (release 1.5), the
  derivative with one 256x256 kernel macro a lane (release 1.6), the wire
  estimates (release 1.7) and the streaming power with the kernel hold
  (release 1.8).
- `doc/interface.rst`: every port and register, the reset edges and the
  order of requests that meet.
- `doc/design_review.rst`: the review findings R1 to R16, S1 to S3, E1 to
  E3, P1 to P4, D1 to D5, M1 to M4, K1 and K2, W1 to W5 and H1 to H5 and
  the test or run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views and their checks, clocks,
  resets, pins, budgets, scan, power and the known limits, for the chip's
  integration, with sections on the grade `rmsc_1200`, on releases 1.2
  and 1.3, on the one-lane derivative (release 1.4), on the memory views
  (release 1.5) and on `rmsc_k256` (release 1.6).
- `doc/register_file.rst`, `doc/register_file_rmsc_1200.rst`,
  `doc/register_file_rmsc_l1.rst`, `doc/register_file_rmsc_k256.rst`: the
  register file report of each level,
  with figures that `make wrf-report` writes from a signed-off layout.
- `doc/release_notes.rst`: what each release contains and its known limits.
- `doc/verification.rst`: the reference model, the bench cases, the
  one-lane vector set and its comparison with the two-lane set, the held
  run, the macro clock edge bench, the level check, the kernel hold's tests
  at `rmsc_l1` and the vector format.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the four
levels side by side, each in a make of its own on four threads a step. For
`rmsc`, `rmsc_l1` and `rmsc_k256` it runs the sign-off command on the lock, design, bench
and coverage (and the mutants once every bench run passes), the four-state
reset check, the held run, the crossing cases (the errors and held cases
failing on the RTL without the crossing mends of releases 1.9 and 1.10) and the macro clock
edge bench on the RTL; for
`rmsc_l1` also the comparison of its vector set with the two-lane set and
the kernel hold's tests (the hold cases against the generator, the hold
bench, the run side by side with release 1.7's RTL and the hold's
mutants). For every level it runs synthesis and the level check, the
layout flow through placement with scan and spares, the early sign-off on
the placed DEF, the equivalence check of the placed netlist against the
RTL, the floorplan check, the scan shift through every chain and the
starting utilization on the floorplan (once also refusing a shrunk die),
and it compares each level's
synthesized netlist and placed DEF with the committed digests
(`signoff/digests`); a level without committed digests skips that step,
and CI says so. Before the levels start, it derives the memories' slow
and fast views once (`make memory-views-check`, which also shows the
derivation refusing five damaged copies of the kit's typical views).
Its 61 steps passed in 14 minutes on a clean clone of commit `8f6a9fc`
with only `PATH` set and an empty home (run `ci-1.10`).

Every target builds or judges the level that `LEVEL` names, `rmsc` by
default, each signed off from `signoff/LEVEL.toml` with its layout in
`build/LEVEL`. `make signoff` builds the layout to GDS with its hand-off
views and runs the whole sign-off, then the project's own checks (clock
figures, register file, Vt mix, utilization, the six view checks, reset
check, level check, floorplan check, scan shift on the final netlist in the
tree stage's order, the held run on the RTL and both netlists, and the macro
clock edge bench on the RTL and the final netlist, and its seven files
against the committed digests; for a grade also the supply shapes and
abstract against release 1.2). `make digests DIGEST_RUN=name` renews a
level's digests from its build, in the landing that changes its layout on
purpose, with a run record that gives the cause. `make signoff RECORD=1` renews the level's rows of
`runs/signoff.csv`, and `RELEASE=1` adds the release bars. `make
power-windows` reports power by window (`POWER_SOURCES` names a checkout
of an older release whose layout it measures), `make power-study` and `make
power-gains` what the candidates of release 1.8 recover of it
(`runs/power-1.8.rst`), `make release-equiv
RELEASED_LAYOUT=...` proves the RTL against a released level's netlists,
`make wrf-report RUN_NAME=...`, `make timing-classes` (with
`TIMING_STAGE=cts` for the tree stage), `make memory-paths` (paths into
and out of the SRAMs by class, on the derived views and on the 10% model)
and `make congestion-map` write the reports that the run records quote, `make hold-correlation` compares the
flow's hold with sign-off's by path class, `make setup-correlation` does the same for
setup at SS against sign-off's own timing table, and `make mutant-proof` runs the
sequential equivalence of the two surviving mutants. At a level with the
kernel hold (`rmsc_l1`), `make hold-cases`, `hold-bench`,
`hold-bench-netlist`, `hold-bench-final`, `hold-compare` (release 1.7's
RTL against the present one under the locked bench) and `hold-mutants`
(`tests/hold_mutants`, survivors listed in `survivors.toml`) test the
hold, and `make signoff` runs the hold bench on the RTL and the final
netlist among the level's own checks. `make utilization-start` checks the
starting utilization on the floorplan alone, and `make placed-paths`
reports the lanes' front stage and the kernel reads at SS on a placement.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`, `gds`, `views`, `bench`, `mutants`, `xcheck`, `equiv`, `early`,
`floorplan-check`, `scan-check`, `spare-check`, `supply-check`,
`release-match-check`, `digest-check`, `memory-views`, `level-check`, `held-case`,
`macro-edges`, `macro-edges-final`, `crossing-cases`, `layout-checks`, `layout-images`,
`route-images`, `cases` (regenerates both vector sets from the model) and
`cases-compare`. A stage is rebuilt when the content of its
inputs changes. Results go to `build/`, which is never committed.

The hand-off views are built by `make views` into `build/LEVEL/views/`
(GDS, LEF, Liberty at SS and FF, final netlist, SPEF, the SDC of `func`
and `shift`, and the derived slow and fast views of the level's SRAM macros), with
the cell name of the level. `doc/integration.rst`
describes them and their checks.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD for the pictures, KLayout's Python
module for the GDS merge, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step that each runs.
