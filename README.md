# Rysy-RMSC

Rysy-RMSC is the learned-kernel Quad-Bayer remosaic engine of a camera ISP.
It turns Quad-Bayer raw stripes of up to 768 pixels into a standard Bayer
mosaic: each output pixel is classified from the gradients of its 5x5
neighbourhood into one of 256 classes, and the class selects 25 signed
coefficients that the tap lanes apply to the window. The block is hardened
flat on ASAP7 at three levels from the same RTL: `rmsc` at 1.0 GHz and
`rmsc_1200` at 1.2 GHz, with two tap lanes (two pixels per cycle) and eight
SRAM macros (four kernel-store, four line-buffer), and the one-lane
derivative `rmsc_l1` at 1.0 GHz (one pixel per cycle) with six macros on a
smaller die. Each has an AXI4-Lite register block on a clock of half the
core rate, full scan and clock gating.

**Status: release 1.5 signed off at all three levels.** Release 1.5 times
the SRAM macros at SS and FF on slow and fast views derived from the kit's
typical view by the kit's own corner ratios, re-closes all three levels on
them and hands the views off with each level. Every level gave SIGNOFF PASS
in both modes (`func` and `shift`) at SS, TT and FF in runs `signoff-9`
(`rmsc`), `signoff-1200-8` (`rmsc_1200`) and `signoff-l1-3` (`rmsc_l1`),
commit `fd8f1a9`, with every own check but the digest check, whose seven
files a level then became the committed digests in `signoff/digests`. Run
`release-1.5` rebuilt all three levels from clean checkouts of `f92571e`
with the release bars, SIGNOFF PASS and every own check, each equal to its
committed digests. Closed in 1.5: the derived SRAM views in
every timing run and in the hand-off, the gap run on release 1.4's layouts,
the committed digests, the re-closure with the lead window derived from
three groups, and `rmsc_l1`'s scan hops; open items are listed under Limits
of these results. The RTL, the bench, the limits, the outlines and the pins
are release 1.4's. Earlier releases are built from their commits (section
Earlier releases).

<img src="doc/img/rmsc_route.png" alt="Routed layout" width="480">

*Routed layout of `rmsc`, run `signoff-9`: kernel-store pairs on the south
edge, pair 1 on the east edge, line buffers in the west column, signals on
M2 to M7. The grade has the same arrangement (`doc/img/rmsc_1200_route.png`);
`rmsc_l1` has its one kernel pair on the east edge
(`doc/img/rmsc_l1_route.png`).*

## Targets and results

Each figure names its run: `signoff-9` (`rmsc`), `signoff-1200-8`
(`rmsc_1200`) and `signoff-l1-3` (`rmsc_l1`), all at commit `fd8f1a9`, with
power by window from `make power-windows`, hold buffers from `make
timing-classes` and memory paths from `make memory-paths` on the same
layouts. All three levels are bit-exact with the same bench and the same
reference model. Where the derivative's limit differs, the limit column
gives both.

| Target | Limit | `rmsc` | `rmsc_1200` | `rmsc_l1` |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz (`rmsc_1200` 1.2 GHz), setup slack >= 0 | +47.4 ps | +54.8 ps | +47.1 ps |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +20.1 ps at SS, +1.5 ps at FF | +18.7, +3.9 ps | +20.5, +5.1 ps |
| Scan shift at 100 MHz | slack >= 0 | +4,801.9 ps | +4,828.2 ps | +4,760.5 ps |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns | met | met | met |
| Memory paths on the derived views | slack >= 0 at SS and FF | see below | see below | see below |
| Throughput, steady phase | at least 1,995 px per 1,000 cycles; `rmsc_l1` 995 to 1,005 | 2,000 | 2,000 | 1,000 |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 runs and the held run on RTL, synthesized and final netlists | the same | the same, on the one-lane vector set |
| Coverage | 90% of lines and branches | 100% and 99.7% with the held run (99.3% and 98.7% without) | the same | 100% and 99.7% (99.3% and 98.7% without) |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | the same | 29 of 30, 19 of 20 |
| Power, streaming window (sign-off's figure) | report | 48.69 mW | 59.51 mW | 27.84 mW |
| Energy per output pixel, streaming | report | 24.3 pJ | 24.8 pJ | 27.8 pJ |
| Power, kernel load / whole run / idle | report; no SRAM clock edge at idle | 15.42 / 22.80 / 15.21 mW, no edge | 18.29 / 27.43 / 18.03 mW, no edge | 11.01 / 16.82 / 10.89 mW, no edge |
| Hold buffers by class | report | 301: scan hop 53, crossings 143, SRAM pins 0, other 105 | 196: 28, 53, 0, 115 | 105: 36, 11, 0, 58 |
| Cells | at most 50,000; `rmsc_l1` 38,000 | 25,037 synthesized, 31,434 placed with taps, ties and spares | 24,876, 31,082 | 19,155, 23,418 |
| Macros | eight; `rmsc_l1` exactly six (3,932.5 um2) | 8 | 8 | 6, 3,932.5 um2 |
| Outline | 1.6:1, 56% starting utilization; `rmsc_l1` die at most 14,800 um2 | 183.60 x 114.75 um, 56.11% at start, 58.37% final (60.96% with spares and decap) | 184.032 x 115.02 um, 55.89%, 58.45% (61.28%) | 150.768 x 94.230 um (14,207 um2), 55.95%, 58.32% (61.18%) |
| Spare cells, decap | about 2% of the cells | 652 gates (289 near `u_regs`), 4,000 decap | 646 (272), 4,145 | 491 (238), 2,764 |
| Vt mix | SLVT at most 28% of cells | 3.1% | 23.9% | 2.2% |
| Global routing | no gcell edge over capacity | none | none | none |
| Static IR drop, at the streaming power | at most 3% per rail | 0.98% VDD, 1.48% VSS | 0.72%, 1.10% | 0.54%, 0.36% |
| Clock trees | SRAM pins 40 to 60 ps early at SS, aclk balanced to clk | 44.4 to 51.7 ps | 42.0 to 49.7 ps | 45.3 to 51.7 ps |
| SRAM clock lead window | the design's 40 to 60 ps inside the window that the paths into and out of the SRAMs and the gate enables allow | -389.9 to 254.9 ps at SS; tightest enable 205.8 ps | -170.4 to 166.8 ps; 122.0 ps | -372.3 to 301.7 ps; 253.9 ps |
| Scan | 16 chains within 10% | 16 chains of 331 to 332 flops, ordered by clock leaf | the same | 16 chains, 4,475 flops, ordered by clock leaf and where the clock paths part |
| DRC, LVS | no marker beyond a stock block's | 0 violations | 0 violations | 0 violations |
| Committed digests | seven files byte for byte | 7 of 7 (`release-1.5`) | 7 of 7 | 7 of 7 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, derived SRAM views | cell `rmsc` | cell `rmsc_1200` | cell `rmsc_l1` |

The SRAM paths, worst slack in ps over their classes (kernel store,
readback, line buffer), on the layouts of release 1.5 and of release 1.4
(run `memory-gap`: the same released layouts on the derived views, and on
the typical view with 10% on which they were signed off):

| Level | Release, model | Into, setup at SS | Out of, setup at SS | Into, hold at FF | Out of, hold at FF |
|---|---|---|---|---|---|
| `rmsc` | 1.5, derived views | 219.0 | 441.7 | 8.0 | 68.4 |
| | 1.4, derived views | 221.3 | 384.8 | 10.9 | 70.1 |
| | 1.4, typical with 10% | 267.8 | 520.0 | 10.9 | 130.6 |
| `rmsc_1200` | 1.5, derived views | 137.5 | 219.7 | 6.3 | 67.6 |
| | 1.4, derived views | 133.6 | 223.0 | 11.9 | 68.9 |
| | 1.4, typical with 10% | 180.1 | 358.4 | 11.9 | 129.2 |
| `rmsc_l1` | 1.5, derived views | 266.4 | 420.2 | 8.1 | 78.5 |
| | 1.4, derived views | 199.7 | 359.7 | 8.1 | 80.5 |
| | 1.4, typical with 10% | 246.2 | 495.0 | 8.1 | 141.1 |

A kernel read arc is timed at 373.5 ps at SS (the slow view's 339.5 ps with
the late 10%) and at 135.9 ps on hold at FF (the fast view's 151.0 ps with
the early 10%), against 239.8 and 196.2 ps on the typical view.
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
`rmsc_l1` costs 14% more energy than one of `rmsc`.

Hold buffers against release 1.4: `rmsc` 301 (143), `rmsc_1200` 196 (225),
`rmsc_l1` 105 (227). `rmsc_l1`'s scan hops fell from 98 to 36: its chains
crossed between clock branches that part at the root, where the derate on
the unshared clock path cost each hop 13 to 25 ps of hold, and the reorder
now finishes a branch before it crosses. `rmsc`'s crossings rose from 10 to
143, on paths from the register block's staging words into the kernel
stores' stage registers, whose leaf the new tree clocks 8.8 ps later at FF
(`runs/signoff-1.5.rst`).

The planned size was 50,000 cells. The first synthesis of the full RTL with
two lanes gave about 24,650 cells (run `synth-1`), and `LANES` is already at
the top of its range of 1 to 2, so the grades stay at `LANES = 2` and about
25,000 synthesized cells. Function was neither padded nor cut to reach a
count. The derivative's first synthesis gave 19,157 cells against the
plan's estimate of about 19,500.

## Earlier releases

Each release is built from its commit, on a clean checkout with the locked
limits beside it (the tags are kept on the team's clones; the commits are
given here). Release 1.5 is the present one:

| Release | Commit (tag) | Levels | SRAM timing model | Build |
|---|---|---|---|---|
| 1.0 | `d0e2579` (`v1.0`) | `rmsc` | typical view with 10% at every corner | `make signoff` |
| 1.1 | `51ed853` (`v1.1`) | `rmsc`, `rmsc_1200` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200` |
| 1.2 | `528c9d2` (`v1.2`) | `rmsc_eco`, `rmsc_1200_eco` (with their bases `rmsc`, `rmsc_1200`) | the same | `make signoff LEVEL=rmsc_eco`, `make signoff LEVEL=rmsc_1200_eco` |
| 1.3 | tag `v1.3` (sources of `1c34574`, which run `release-1.3` built) | `rmsc`, `rmsc_1200` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200` |
| 1.4 | tag `v1.4` (sources of `2ce6e73`, which run `release-1.4` built) | `rmsc`, `rmsc_1200` (as in 1.3), `rmsc_l1` | the same | `make signoff`, `make signoff LEVEL=rmsc_1200`, `make signoff LEVEL=rmsc_l1` |
| 1.5 | tag `v1.5` (sources of `f92571e`, which run `release-1.5` built) | `rmsc`, `rmsc_1200`, `rmsc_l1` | derived slow and fast views, 10% on top | `make signoff`, `make signoff LEVEL=rmsc_1200`, `make signoff LEVEL=rmsc_l1` |

`RELEASE=1` adds the release bars, as runs `release-1.0` to `release-1.5`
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
from release 1.4's because synthesis reads the SRAMs' slow views. The
outline stays release 1.2's in both grades; the specification's sections
Outline and One-lane derivative give the derivations.

## Limits of these results

- The SRAM macros' slow and fast views are derived from the kit's typical
  view by the middle of the kit's flop and buffer tables (the ratio runs
  from 1.39 to 1.65 over the SRAM flavour flop's table at SS), and hold at
  FF is kept typical by assumption, so every path into or out of them is an
  estimate, with a 10% derate on top. Their power is the kit models'
  clock-pin energy plus the specification's figure per macro, so power and
  IR drop are estimates too.
- The kit has no antenna rules and no LVS deck. The macros have no layout
  and are black boxes in the GDS, which the chip's merge must fill. The DRC
  deck ran on 46 of the die's 228 windows (`rmsc_l1`: 36 of 160), as the
  sign-off command draws them.
- The IR drop is fed over the block's M9 pins; the drop in the grid above
  the block adds to it.
- Hold at FF has 1.5 ps to spare in `rmsc` (a crossing into a kernel
  store's stage register), 3.9 ps in `rmsc_1200` and 5.1 ps in `rmsc_l1`,
  since hold is repaired only at ends under each stage's margin (3.5 ps
  between registers, 5.5 ps on crossings, 5 ps at macro inputs, 14 ps from
  input ports on the flow's extraction).
- `rmsc` took 143 hold buffers on the crossings into the kernel stores'
  stage registers (10 in release 1.4), because the new tree clocks their
  leaf 8.8 ps later at FF; we traced the leaf but did not move it.
- On the SRAM clock pins sign-off judges slew by its electrical check, which
  holds every pin to its Liberty's `max_transition`, 227 ps for both SRAM
  macros (the derived views keep it), at SS, TT and FF; its clocks check
  holds clock-pin slew to 60 ps at TT at the register pins. The SRAM clock
  pins' worst slew at SS is 37.5 ps in `rmsc`, 63.4 ps in `rmsc_1200` and
  52.4 ps in `rmsc_l1` (own clock check).
- The one-lane rate is an average over a frame's steady phase: `rmsc_l1`
  takes input beats back to back at a frame start and drains its output
  FIFO at one beat a cycle after back pressure.
- The macro clock edge bench does not check the first two edges after
  power-up, which can reach the SRAMs before the registered reset clears
  their enables. A capture cycle after a scan shift can access the SRAMs.
- The sign-off bench takes twelve runs, so the held run is an extra bench,
  which counts for coverage and mutants but not at the release bars, and
  `make held-case` runs it on the RTL and both netlists. The bench cannot
  sample `irq` inside an AXI reset.
- Two mutants survive (`u_regs.phase` stuck at 1, `u_seq.start_now` in
  `u_lb.issue_window`). Neither changes any port in a lockstep run of all
  twelve bench runs, and the bench may not reach inside the design. A
  sequential equivalence run at the ports from reset gave no answer for
  either, so whether an input sequence shows them is open
  (`doc/verification.rst`, `make mutant-proof`).
- The timing models describe the `func` mode only; shift timing at the chip
  needs the netlist, the SPEF and the shift SDC.
- The four-state reset check tests control outputs only. `out_data` and
  `s_axi_rdata` stay unknown after reset until their first beat, which a
  four-state simulation of the chip will show.
- Flat timing across a hierarchy does not apply: the block is one flat level.
- The instances of lane 1 stand in a generate block, so their paths are
  `g_lane1.u_ks1` and `g_lane1.u_lane1`; `rmsc_l1` has none.

## Documents

- `doc/specification.rst`: the function, pipeline, frame phases, clocks,
  resets, modes, floorplan and clocking, with the main sizes derived, and
  sections on the speed grade, releases 1.2 and 1.3, the one-lane
  derivative and the memories' timing at the corners (release 1.5).
- `doc/interface.rst`: every port and register, the reset edges and the
  order of requests that meet.
- `doc/design_review.rst`: the review findings R1 to R16, S1 to S3, E1 to
  E3, P1 to P4, D1 to D5 and M1 to M4 and the test or run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views and their checks, clocks,
  resets, pins, budgets, scan, power and the known limits, for the chip's
  integration, with sections on the grade `rmsc_1200`, on releases 1.2
  and 1.3, on the one-lane derivative (release 1.4) and on the memory
  views (release 1.5).
- `doc/register_file.rst`, `doc/register_file_rmsc_1200.rst`,
  `doc/register_file_rmsc_l1.rst`: the register file report of each level,
  with figures that `make wrf-report` writes from a signed-off layout.
- `doc/release_notes.rst`: what each release contains and its known limits.
- `doc/verification.rst`: the reference model, the bench cases, the
  one-lane vector set and its comparison with the two-lane set, the held
  run, the macro clock edge bench, the level check and the vector format.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the three
levels side by side, each in a make of its own on four threads a step. For
`rmsc` and `rmsc_l1` it runs the sign-off command on the lock, design, bench
and coverage (and the mutants once every bench run passes), the four-state
reset check, the held run and the macro clock edge bench on the RTL; for
`rmsc_l1` also the comparison of its vector set with the two-lane set. For
every level it runs synthesis and the level check, the layout flow through
placement with scan and spares, the early sign-off on the placed DEF, the
equivalence check of the placed netlist against the RTL, the floorplan check
and the scan shift through every chain, and it compares each level's
synthesized netlist and placed DEF with the committed digests
(`signoff/digests`). Before the levels start, it derives the memories' slow
and fast views once (`make memory-views-check`, which also shows the
derivation refusing five damaged copies of the kit's typical views).
Its 36 steps passed in 12.5 minutes on a clean clone of commit `044c9d3`
with only `PATH` set and an empty home.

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
power-windows` reports power by window, `make release-equiv
RELEASED_LAYOUT=...` proves the RTL against a released level's netlists,
`make wrf-report RUN_NAME=...`, `make timing-classes` (with
`TIMING_STAGE=cts` for the tree stage), `make memory-paths` (paths into
and out of the SRAMs by class, on the derived views and on the 10% model)
and `make congestion-map` write the reports that the run records quote, `make hold-correlation` compares the
flow's hold with sign-off's by path class, and `make mutant-proof` runs the
sequential equivalence of the two surviving mutants.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`, `gds`, `views`, `bench`, `mutants`, `xcheck`, `equiv`, `early`,
`floorplan-check`, `scan-check`, `spare-check`, `supply-check`,
`release-match-check`, `digest-check`, `memory-views`, `level-check`, `held-case`,
`macro-edges`, `macro-edges-final`, `layout-checks`, `layout-images`,
`route-images`, `cases` (regenerates both vector sets from the model) and
`cases-compare`. A stage is rebuilt when the content of its
inputs changes. Results go to `build/`, which is never committed.

The hand-off views are built by `make views` into `build/LEVEL/views/`
(GDS, LEF, Liberty at SS and FF, final netlist, SPEF, the SDC of `func`
and `shift`, and the derived slow and fast views of both SRAM macros), with
the cell name of the level's grade. `doc/integration.rst`
describes them and their checks.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD for the pictures, KLayout's Python
module for the GDS merge, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step that each runs.
