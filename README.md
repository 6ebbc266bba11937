# Rysy-RMSC

Rysy-RMSC is the learned-kernel Quad-Bayer remosaic engine of a camera ISP.
It turns Quad-Bayer raw stripes of up to 768 pixels into a standard Bayer
mosaic: each output pixel is classified from the gradients of its 5x5
neighbourhood into one of 256 classes, and the class selects 25 signed
coefficients that two tap lanes apply to the window, two pixels per cycle.
The block is hardened flat on ASAP7 in two speed grades from the same RTL:
the level `rmsc` at 1.0 GHz and the level `rmsc_1200` at 1.2 GHz. Each has
eight SRAM macros (four kernel-store, four line-buffer), an AXI4-Lite
register block on a clock of half the core rate, full scan and clock gating.

**Status: release 1.2 signed off in both grades.** Release 1.2 (tag `v1.2`,
run `release-1.2`) ships the held interrupt, a register change made in metal
alone, in both grades: the levels `rmsc_eco` (1.0 GHz) and `rmsc_1200_eco`
(1.2 GHz). Their bases, the levels `rmsc` and `rmsc_1200`, are release 1.1's
netlists laid out again with spare cells and decap, on release 1.1's die,
pins, macro places and supply grid. All four levels gave SIGNOFF PASS in
both modes (`func` and `shift`) at SS, TT and FF, with every own check of
the project: bases in runs `signoff-5` and `signoff-1200-4` (commit
`5b425b0`), changes in runs `eco-2` and `eco-1200-2` (commit `b5aecb0`).
Release 1.0 is commit `d0e2579` (tag `v1.0`) and release 1.1 commit
`51ed853` (tag `v1.1`); `doc/release_notes.rst` lists what each contains.
The RTL is frozen at commit `2f3d1d4`, and the change is a patch in `eco/`.

<img src="doc/img/rmsc_eco_route.png" alt="Routed layout" width="480">

*Routed layout of `rmsc_eco`, run `eco-2`: kernel-store pairs on the south
edge, pair 1 on the east edge, line buffers in the west column, signals on
M2 to M7. The grade has the same arrangement
(`doc/img/rmsc_1200_eco_route.png`).*

## Targets and results

Each column names its run; the commits are given above. The changes have
the timing, power and drop of their bases: the metal change touches only
the register block's `aclk` paths, whose new paths have at least 284 ps
(`rmsc_eco`) and 96 ps (`rmsc_1200_eco`) of setup at SS and 15 ps of hold
at FF. All four are bit-exact with the same bench.

| Target | Limit | `rmsc` base (`signoff-5`) | `rmsc_eco` (`eco-2`) | `rmsc_1200` base (`signoff-1200-4`) | `rmsc_1200_eco` (`eco-1200-2`) |
|---|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 or 1.2 GHz, setup slack >= 0 | +42.0 ps | +42.0 ps | +39.4 ps | +39.4 ps |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +7.6 ps | +7.6 ps | +8.5 ps | +8.5 ps |
| Scan shift at 100 MHz | slack >= 0 | +4,810.7 ps | +4,810.9 ps | +4,819.8 ps | +4,819.8 ps |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns | met | met | met | met |
| Throughput, steady phase | at least 1995 px per 1000 cycles | 2000 | 2000 | 2000 | 2000 |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 runs on RTL, synthesized and final netlists | 12 runs as the base, and the held run on the patched RTL and final netlist | 12 runs | 12 and the held run |
| Coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.7% with the held run (99.3% and 98.7% without) | 100% and 99.7% | the same |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 with the held run (28 of 30 without) | 29 of 30, 19 of 20 | the same |
| Cells | at most 50,000 | 25,039 synthesized, 32,056 placed | 24,863 synthesized from the patched RTL, 32,056 placed | 25,257 synthesized, 31,057 placed | 25,270 synthesized, 31,057 placed |
| Outline | die 1.59 to 1.61:1, 56% starting utilization, at most 21,150 or 23,175 um2 | 183.60 x 114.75 um, 56.11% at start, 58.86% final (61.51% with spares and decap) | the base's | 184.032 x 115.02 um, 55.98% at start, 58.38% final (61.17%) | the base's |
| Spare cells, decap | about 2% of the cells | 706 gates (255 near `u_regs`), 4,059 decap | 89 spares used, 617 left | 684 gates (255 near `u_regs`), 4,217 decap | 89 used, 595 left |
| Vt mix | SLVT at most 28% of cells | 3.2% | 3.2% | 18.2% | 18.2% |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | the same | the same | the same |
| Global routing | no gcell edge over capacity | none | none (167 nets rerouted) | none | none (163 nets rerouted) |
| Static IR drop | at most 3% per rail | 2.47% | 2.47% | 1.16% | 1.16% |
| Power on the workload | report | 51.9 mW | 51.9 mW | 61.8 mW | 61.9 mW |
| Clock trees | macros 40 to 60 ps early at SS, aclk balanced to clk | macros 45.8 to 54.0 ps early, aclk 1.2 ps ahead at FF | the same | macros 45.9 to 54.3 ps early, aclk 1.3 ps ahead at FF | the same |
| Hold buffers | report | 2,011 (release 1.1: 1,660) | the same | 1,334 (release 1.1: 1,987) | the same |
| Frozen against the base | base layers, pins, outline, M8 and M9 | | 7 of 7, no cell added, removed, resized or moved | | 7 of 7, none |
| Scan | 16 chains within 10% | 16 chains of 331 to 332 flops | chain 15 of 337 with the 5 new flops | 16 of 331 to 332 | chain 15 of 337 |
| DRC, LVS | no marker beyond a stock block's | 0 violations | 0 violations | 0 violations | 0 violations |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | cell `rmsc` | cell `rmsc`, the release's | cell `rmsc_1200` | cell `rmsc_1200`, the release's |

The specification's section on release 1.2 derives the spare mix, pitch
and decap fill, and the hold margins by path class; `runs/base-1.2.rst`,
`runs/eco-1.2.rst` and `runs/release-1.2.rst` record the runs. Run
`release-1.2` signed off all four levels with the release bars from clean
checkouts of commit `528c9d2` and rebuilt every database and DEF byte for
byte. Releases 1.0 and 1.1 stay at their
tags with the figures of their runs (`runs/signoff-4.rst`,
`runs/signoff-1200-3.rst`).

The planned size was 50,000 cells. The first synthesis of the full RTL with
two lanes gave about 24,650 cells (run `synth-1`), and `LANES` is already at
the top of its range of 1 to 2, so the design stays at `LANES = 2` and about
25,000 synthesized cells. Function was neither padded nor cut to reach a
count, and the locked ceiling is now twice the first synthesis.

## RTL freeze

The RTL is frozen at commit `2f3d1d4` (25,039 synthesized cells, 5,304
flops). When the outline joined the locked limits, its aspect of 1.6:1 was
set on the die, which the integrator sees, so the outline was derived again
from that netlist: die 183.60 x 114.75 um, core 179.28 x 110.43 um, the
core 2.16 um inside the die on every side, 56.11% starting utilization. The
specification's sections Outline and RTL freeze give the derivation and the
reasons. The grade `rmsc_1200` is built from the same RTL with no parameter
or define of its own; its outline follows from its own netlist by the same
rule (die 184.032 x 115.02 um, core 179.712 x 110.70 um, 55.98%).

## Limits of these results

- The SRAM macros have typical-only timing views, so every path into or out
  of them is an estimate, with a 10% derate. Their power is the
  specification's figure per macro, so power and IR drop are estimates too.
- The kit has no antenna rules and no LVS deck. The macros have no layout
  and are black boxes in the GDS, which the chip's merge must fill. The DRC
  deck ran on 46 of the die's 228 windows, as the sign-off command draws
  them.
- The IR drop is fed over the block's M9 pins; the drop in the grid above
  the block adds to it.
- Hold at FF has 7.6 ps to spare in `rmsc` and 8.5 ps in `rmsc_1200`. The
  ECO stage repairs hold by path class, to margins that a comparison of the
  flow's timing with sign-off's justified on release 1.1 (3.5 ps between
  registers, 5 ps at macro inputs, 14 ps from input ports). On the new
  bases that comparison gives the paths between the clocks up to 5.4 ps,
  above their 3.5 ps margin; their sign-off hold is +15.1 ps or more
  (`runs/base-1.2.rst`). `rmsc` has 351 more hold buffers than in release
  1.1, most on scan hops, and 24 ps less setup slack.
- The sign-off bench takes twelve runs, so the change's thirteenth run
  (`held`) is an extra bench of the change's configurations, which counts
  for coverage and mutants but not at the release bars, and `make
  held-case` runs it on the patched RTL and the final netlists. The bench
  cannot sample `irq` inside an AXI reset.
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
  `g_lane1.u_ks1` and `g_lane1.u_lane1`.

## Documents

- `doc/specification.rst`: the function, pipeline, frame phases, clocks,
  resets, modes, floorplan and clocking, with the main sizes derived.
- `doc/interface.rst`: every port and register, the reset edges and the
  order of requests that meet.
- `doc/design_review.rst`: the review findings R1 to R16, S1 to S3 and E1
  to E3 and the test or run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views and their checks, clocks,
  resets, pins, budgets, scan, power and the known limits, for the chip's
  integration, with sections on the grade `rmsc_1200` and on release 1.2.
- `doc/register_file.rst`, `doc/register_file_rmsc_1200.rst`: the register
  file report of each grade, with figures that `make wrf-report` writes
  from the signed-off layout.
- `doc/release_notes.rst`: what each release contains and its known limits.
- `doc/verification.rst`: the reference model, the bench cases and the
  vector format.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the lock, design, bench and coverage (and the mutants once every
bench run passes), the four-state reset check, synthesis, the layout flow
through placement with scan and spares, the early sign-off on the placed
DEF, the equivalence check of the placed netlist against the RTL, the
floorplan check and the scan shift through every chain, for `rmsc` and then
from synthesis to the scan shift again for `rmsc_1200`. It then applies the
patches of `eco/` to a copy of the sources and runs the change's bench (the
twelve runs and, for coverage, the held run) and the held run alone on the
patched RTL. Its 17 steps took 17.5 minutes on four threads a step on an
idle machine (commit `d999bd7`), and about an hour beside two sign-off runs.

Every target builds or judges the level that `LEVEL` names, `rmsc` by
default: `rmsc` and `rmsc_1200` are the bases, and `rmsc_eco` and
`rmsc_1200_eco` the changes, each signed off from `signoff/LEVEL.toml`
with its layout in `build/LEVEL`. `make signoff LEVEL=rmsc_eco` rebuilds
the base of its grade first, then the change's synthesized netlist (for
the equivalence check), the metal stage on the routed base, the GDS and
the views. `make signoff` builds the layout to GDS with its hand-off
views and runs the whole sign-off, then the project's own checks (clock
figures, register file, Vt mix, utilization, the six view checks, reset
check, floorplan check, scan shift on the final netlist, the supply
shapes against the base or release 1.1, the abstract against release 1.1,
and for a change the held run on the patched RTL and the final netlist).
`make signoff
RECORD=1` renews the level's rows of `runs/signoff.csv`, and `RELEASE=1`
adds the release bars. `make wrf-report RUN_NAME=...`, `make
timing-classes` and `make congestion-map` write the reports that the run
records quote, `make hold-correlation` compares the flow's hold with
sign-off's by path class, `make eco-paths LEVEL=..._eco` reports the
changed paths, and `make mutant-proof` runs the sequential equivalence of
the two surviving mutants.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`, `gds`, `views`, `bench`, `mutants`, `xcheck`, `equiv`, `early`,
`floorplan-check`, `scan-check`, `spare-check`, `supply-check`,
`release-match-check`, `eco-src` (the patched copy in `build/eco/src`),
`held-case`, `layout-checks`, `layout-images`, `route-images` and `cases`
(regenerates `tests/cases` from the model). A
stage is rebuilt when the content of its inputs changes. Results go to
`build/`, which is never committed.

The hand-off views are built by `make views` into `build/LEVEL/views/`
(GDS, LEF, Liberty at SS and FF, final netlist, SPEF, and the SDC of `func`
and `shift`), with the cell name of the level's grade; release 1.2's are
those of `rmsc_eco` and `rmsc_1200_eco`. `doc/integration.rst` describes
them and their checks.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD for the pictures, KLayout's Python
module for the GDS merge, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step that each runs.
