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

**Status: release 1.3 signed off in both grades.** Release 1.3 (tag `v1.3`,
run `release-1.3`) is a full-layer revision of both grades on release 1.2's
die, pins, macro places and supply grid. The held interrupt, which release
1.2 made in metal, is now in the RTL; each SRAM clock pin is gated by its
accesses; and the hold repair was rebuilt at its causes. Both levels gave
SIGNOFF PASS in both modes (`func` and `shift`) at SS, TT and FF, with every
own check of the project, in runs `signoff-7` and `signoff-1200-6` (commit
`c7383e8`). Earlier releases are built from their commits (section
Earlier releases).

<img src="doc/img/rmsc_route.png" alt="Routed layout" width="480">

*Routed layout of `rmsc`, run `signoff-7`: kernel-store pairs on the south
edge, pair 1 on the east edge, line buffers in the west column, signals on
M2 to M7. The grade has the same arrangement (`doc/img/rmsc_1200_route.png`).*

## Targets and results

Each figure names its run: `signoff-7` (`rmsc`) and `signoff-1200-6`
(`rmsc_1200`) at commit `c7383e8`, beside release 1.2's shipped layouts
(runs `eco-2` and `eco-1200-2`, with power by window from run `power-1.2`
and hold buffers by class from run `hold-1.3`). Both grades are bit-exact
with the same bench.

| Target | Limit | `rmsc` 1.3 | `rmsc` 1.2 | `rmsc_1200` 1.3 | `rmsc_1200` 1.2 |
|---|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 or 1.2 GHz, setup slack >= 0 | +52.3 ps | +42.0 ps | +39.1 ps | +39.4 ps |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +3.2 ps | +7.6 ps | +4.5 ps | +8.5 ps |
| Scan shift at 100 MHz | slack >= 0 | +4,812.8 ps | +4,810.9 ps | +4,792.2 ps | +4,819.8 ps |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns | met | met | met | met |
| Throughput, steady phase | at least 1995 px per 1000 cycles | 2000 | 2000 | 2000 | 2000 |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 runs and the held run on RTL, synthesized and final netlists | 12 runs, the held run on the patched RTL and final netlist | the same as `rmsc` | the same |
| Coverage | 90% of lines and branches | 100% and 99.7% with the held run (99.3% and 98.7% without) | the same | the same | the same |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | the same |
| Power, streaming window (sign-off's figure from 1.3 on) | at least 20% below release 1.2 | 47.82 mW (-27.5%) | 65.95 mW | 58.75 mW (-25.2%) | 78.55 mW |
| Power, kernel-load window | report | 15.10 mW | 47.87 mW | 18.22 mW | 57.06 mW |
| Power, whole workload run (sign-off's figure to 1.2) | report | 22.36 mW | 51.92 mW | 27.21 mW | 61.87 mW |
| Power at idle, clocks running | no SRAM clock edge | 14.89 mW, no edge | 47.83 mW, every edge | 17.97 mW, no edge | 57.02 mW, every edge |
| Hold buffers on scan hops | at most a quarter of 1.2's | 20 | 1,300 | 34 | 740 |
| Hold buffers, other classes | at most 1.2's | macro inputs 0, other 113 | 172, 176 | macro inputs 0, other 108 | 209, 251 |
| Hold buffers on crossings, 5.5 ps margin | report | 10 | 363 | 83 | 134 |
| Hold buffers, all | report | 143 | 2,011 | 225 | 1,334 |
| Cells | at most 50,000 | 25,052 synthesized, 30,674 placed | 24,863, 32,056 | 25,223, 30,048 | 25,270, 31,057 |
| Outline | die 1.59 to 1.61:1, 56% starting utilization, release 1.2's die and pins | 183.60 x 114.75 um, 56.11% at start, 58.49% final (61.11% with spares and decap) | the same die, 58.86% (61.51%) | 184.032 x 115.02 um, 55.99%, 58.22% (60.85%) | the same die, 58.38% (61.17%) |
| Spare cells, decap | about 2% of the cells | 680 gates (306 near `u_regs`), 3,650 decap | 706, 4,059 | 646 (272 near `u_regs`), 4,054 decap | 684, 4,217 |
| Vt mix | SLVT at most 28% of cells | 4.7% | 3.2% | 21.6% | 18.2% |
| Global routing | no gcell edge over capacity | none | none | none | none |
| Static IR drop, at the power above | at most 3% per rail | 0.98% | 2.47% | 1.17% | 1.16% |
| Clock trees | SRAM pins 40 to 60 ps early at SS, aclk balanced to clk | 41.4 to 52.7 ps, aclk 1.0 ps ahead at FF | 45.8 to 54.0 ps | 47.6 to 53.5 ps, aclk 1.0 ps ahead at FF | 45.9 to 54.3 ps |
| Scan | 16 chains within 10% | 16 chains of 331 to 332 flops, ordered by clock leaf | chain 15 of 337 | the same | the same |
| DRC, LVS | no marker beyond a stock block's | 0 violations | 0 | 0 violations | 0 |
| Release match | release 1.2's die, pins, macros, grid and abstract | 37 of 37, 7 of 7 | | 37 of 37, 7 of 7 | |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | cell `rmsc` | cell `rmsc` | cell `rmsc_1200` | cell `rmsc_1200` |

Power is at TT over windows of the workload run (`make power-windows`): the
steady streaming phase of the full-width frame, the kernel load before it,
the whole run, and its idle tail. The SRAM figures in it are the kit models'
clock-pin energy plus the specification's figure per macro (12.8 mW and
15.36 mW in every window), so on a real SRAM, whose energy follows its
accesses, the saving is smaller. The specification's section on release 1.3
explains the gates, the scan reorder and the hold repair; `runs/equiv-1.2.rst`,
`runs/power-1.2.rst`, `runs/gates-1.3.rst`, `runs/hold-1.3.rst`,
`runs/signoff-1.3.rst` and `runs/release-1.3.rst` record the runs.

The planned size was 50,000 cells. The first synthesis of the full RTL with
two lanes gave about 24,650 cells (run `synth-1`), and `LANES` is already at
the top of its range of 1 to 2, so the design stays at `LANES = 2` and about
25,000 synthesized cells. Function was neither padded nor cut to reach a
count, and the locked ceiling is now twice the first synthesis.

## Earlier releases

Each release is built from its commit, on a clean checkout with the locked
limits beside it (the tags are kept on the team's clones; the commits are
given here):

| Release | Commit (tag) | Levels | Build |
|---|---|---|---|
| 1.0 | `d0e2579` (`v1.0`) | `rmsc` | `make signoff` |
| 1.1 | `51ed853` (`v1.1`) | `rmsc`, `rmsc_1200` | `make signoff`, `make signoff LEVEL=rmsc_1200` |
| 1.2 | `528c9d2` (`v1.2`) | `rmsc_eco`, `rmsc_1200_eco` (with their bases `rmsc`, `rmsc_1200`) | `make signoff LEVEL=rmsc_eco`, `make signoff LEVEL=rmsc_1200_eco` |
| 1.3 | tag `v1.3` (sources of `1c34574`, which run `release-1.3` built) | `rmsc`, `rmsc_1200` | `make signoff`, `make signoff LEVEL=rmsc_1200` |

`RELEASE=1` adds the release bars, as runs `release-1.0` to `release-1.3`
did. Release 1.2's change levels left the repository with release 1.3; the
metal stage (`flow/rmsc/metal_eco.tcl`) and the spares stay, so a later fix
in metal is a new level `NAME_eco` with its patches in `eco/` and its
configuration, as release 1.2's commit shows.

## RTL

The RTL was frozen at commit `2f3d1d4` for releases 1.0 to 1.2 (25,039
synthesized cells, 5,304 flops). Release 1.3 changes it with a reason for
each change, in the specification's section on RTL changes: the held event
of release 1.2, proved equal to release 1.2's shipped netlists first (run
`equiv-1.2`), a clock gate per SRAM clock pin, and a clock gate per input
entry of the sequencer. The outline stays release 1.2's in both grades; the
specification's section Outline gives its derivation.

## Limits of these results

- The SRAM macros have typical-only timing views, so every path into or out
  of them is an estimate, with a 10% derate. Their power is the kit models'
  clock-pin energy plus the specification's figure per macro, so power and
  IR drop are estimates too.
- The kit has no antenna rules and no LVS deck. The macros have no layout
  and are black boxes in the GDS, which the chip's merge must fill. The DRC
  deck ran on 46 of the die's 228 windows, as the sign-off command draws
  them.
- The IR drop is fed over the block's M9 pins; the drop in the grid above
  the block adds to it.
- Hold at FF has 3.2 ps to spare in `rmsc` and 4.5 ps in `rmsc_1200`, about
  half of release 1.2's, since hold is now repaired only at ends under each
  stage's margin (3.5 ps between registers, 5.5 ps on crossings, 5 ps at
  macro inputs, 14 ps from input ports on the flow's extraction).
- Sign-off judges clock slew at the register pins only; the SRAM pins' slew
  is reported by the own clock check, up to 62.7 ps at SS in `rmsc_1200`.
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
  `g_lane1.u_ks1` and `g_lane1.u_lane1`.

## Documents

- `doc/specification.rst`: the function, pipeline, frame phases, clocks,
  resets, modes, floorplan and clocking, with the main sizes derived, and
  sections on the speed grade and on releases 1.2 and 1.3.
- `doc/interface.rst`: every port and register, the reset edges and the
  order of requests that meet.
- `doc/design_review.rst`: the review findings R1 to R16, S1 to S3, E1 to
  E3 and P1 to P4 and the test or run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views and their checks, clocks,
  resets, pins, budgets, scan, power and the known limits, for the chip's
  integration, with sections on the grade `rmsc_1200` and on releases 1.2
  and 1.3.
- `doc/register_file.rst`, `doc/register_file_rmsc_1200.rst`: the register
  file report of each grade, with figures that `make wrf-report` writes
  from a signed-off layout.
- `doc/release_notes.rst`: what each release contains and its known limits.
- `doc/verification.rst`: the reference model, the bench cases, the held
  run, the macro clock edge bench and the vector format.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the lock, design, bench and coverage (and the mutants once every
bench run passes), the four-state reset check, synthesis, the layout flow
through placement with scan and spares, the early sign-off on the placed
DEF, the equivalence check of the placed netlist against the RTL, the
floorplan check and the scan shift through every chain, for `rmsc` and then
from synthesis to the scan shift again for `rmsc_1200`, and then the held
run and the macro clock edge bench on the RTL. Its 17 steps, on four
threads a step, passed in 19 minutes on a clean clone of commit `22c8704`
with only `PATH` set and an empty home, beside the two release runs.

Every target builds or judges the level that `LEVEL` names, `rmsc` by
default, each signed off from `signoff/LEVEL.toml` with its layout in
`build/LEVEL`. `make signoff` builds the layout to GDS with its hand-off
views and runs the whole sign-off, then the project's own checks (clock
figures, register file, Vt mix, utilization, the six view checks, reset
check, floorplan check, scan shift on the final netlist in the tree stage's
order, the supply shapes and abstract against release 1.2, the held run on
the RTL and both netlists, and the macro clock edge bench on the RTL and the
final netlist). `make signoff RECORD=1` renews the level's rows of
`runs/signoff.csv`, and `RELEASE=1` adds the release bars. `make
power-windows` reports power by window, `make release-equiv
RELEASED_LAYOUT=...` proves the RTL against a released level's netlists,
`make wrf-report RUN_NAME=...`, `make timing-classes` (with
`TIMING_STAGE=cts` for the tree stage) and `make congestion-map` write the
reports that the run records quote, `make hold-correlation` compares the
flow's hold with sign-off's by path class, and `make mutant-proof` runs the
sequential equivalence of the two surviving mutants.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`, `gds`, `views`, `bench`, `mutants`, `xcheck`, `equiv`, `early`,
`floorplan-check`, `scan-check`, `spare-check`, `supply-check`,
`release-match-check`, `held-case`, `macro-edges`, `macro-edges-final`,
`layout-checks`, `layout-images`, `route-images` and `cases` (regenerates
`tests/cases` from the model). A stage is rebuilt when the content of its
inputs changes. Results go to `build/`, which is never committed.

The hand-off views are built by `make views` into `build/LEVEL/views/`
(GDS, LEF, Liberty at SS and FF, final netlist, SPEF, and the SDC of `func`
and `shift`), with the cell name of the level's grade. `doc/integration.rst`
describes them and their checks.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD for the pictures, KLayout's Python
module for the GDS merge, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step that each runs.
