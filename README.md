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

**Status: both grades signed off.** `rmsc` was released as 1.0 (commit
`d0e2579`, tag `v1.0`, run `release-1.0`) from the sign-off run `signoff-4`
(commit `ba4ad2b`). The grade `rmsc_1200` was signed off in run
`signoff-1200-3` (commit `5254870`): SIGNOFF PASS in both modes (`func` and
`shift`) at SS, TT and FF, and every own check of the project on the same
layout. Release 1.1 is commit `51ed853` (tag `v1.1`) and ships both grades:
its run `release-1.1` signed off each level from a clean checkout with the
release bars and the record check, `rmsc` with the figures of `signoff-4`
and `rmsc_1200` with those of `signoff-1200-3` (`runs/release-1.1.rst`,
`doc/release_notes.rst`). The RTL is frozen at commit `2f3d1d4`; the grade
needed no RTL change.

<img src="doc/img/rmsc_route.png" alt="Routed layout" width="480">

*Routed layout of `rmsc`, run `signoff-4`: kernel-store pairs on the south
edge, pair 1 on the east edge, line buffers in the west column, signals on
M2 to M7. The grade `rmsc_1200` has the same arrangement
(`doc/img/rmsc_1200_route.png`).*

## Targets and results

The `rmsc` figures are from run `signoff-4` (commit `ba4ad2b`,
`runs/signoff-4.rst`), which run `release-1.0` (commit `d0e2579`)
reproduced exactly. The `rmsc_1200` figures are from run `signoff-1200-3`
(commit `5254870`, `runs/signoff-1200-3.rst`). Both grades are bit-exact
with the same bench.

| Target | Limit | `rmsc`, 1.0 GHz (`signoff-4`) | `rmsc_1200`, 1.2 GHz (`signoff-1200-3`) |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 or 1.2 GHz, setup slack >= 0 | +66.3 ps | +36.5 ps |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +6.9 ps (`func` and `shift`) | +9.6 ps (`func` and `shift`) |
| Paths between `clk` and `aclk` | one `clk` period, slack >= 0 | +292.6 / +247.5 ps setup, +15.8 / +15.2 ps hold (`clk` to `aclk` / `aclk` to `clk`) | +171.6 / +178.6 ps setup, +25.1 / +20.3 ps hold (`clk` to `aclk` / `aclk` to `clk`) |
| Scan shift at 100 MHz | slack >= 0 | +4,840.5 ps setup at SS | +4,809.2 ps setup at SS |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns (absolute in both) | met; port skew 10.1 ps | met; port skew 9.1 ps |
| Throughput, steady phase | at least 1995 px per 1000 cycles | 2000 (2.0 Gpixel/s) | 2000 (2.4 Gpixel/s) |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 of 12 runs on RTL, synthesized and final netlists | 12 of 12 runs on RTL, synthesized and final netlists |
| Coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.7% |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Cells | at most 50,000 (twice the first synthesis) | 25,039 synthesized, 30,794 placed | 25,257 synthesized, 31,168 placed |
| Outline | die 1.59 to 1.61:1, long side east-west, 56% starting utilization; at most 21,150 um2 (`rmsc`) or 23,175 um2 (`rmsc_1200`) | die 183.60 x 114.75 um (1.600:1, 21,068 um2), 56.11% at start, 58.73% final | die 184.032 x 115.02 um (1.600:1, 21,167 um2), 55.98% at start, 58.74% final |
| Vt mix | SLVT at most 28% of cells | 3.4% | 16.1% |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M8 and M9 | signals M2 to M7, supply pins on M8 and M9 |
| Static IR drop | at most 3% per rail | 2.47% | 1.14% |
| Power on the workload | report | 51.7 mW | 62.0 mW |
| Clock trees (R8) | macros 40 to 60 ps early at SS, aclk balanced to clk | macros 44.1 to 53.2 ps early, aclk 5.0 ps ahead | macros 40.6 to 52.1 ps early, aclk 1.2 ps ahead |
| Register file `u_wrf` | report area and read-path slack at SS | 1,019.0 um2, 5,676 cells, +215.9 ps (`doc/register_file.rst`) | 1,014.9 um2, 5,544 cells, +97.8 ps (`doc/register_file_rmsc_1200.rst`) |
| Scan | 16 chains within 10% | 16 chains of 331 to 332 flops, shift simulated on the final netlist | the same |
| Macro area | at least 6,741 um2 | 6,741.5 um2 | 6,741.5 um2 |
| DRC, LVS | no marker beyond a stock block's | 0 violations | 0 violations |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | built by `make views`, held to the layout by `make views-check` | built by `make views LEVEL=rmsc_1200`, held by the same checks |

The grade was closed from the implementation: synthesis at 833 ps, SLVT
cells on the long carry chains, sizing, and a power grid with M5 straps over
the line buffers and M8 straps at half the pitch (`runs/closure-1200.rst`,
specification section Speed grade `rmsc_1200`).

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
- Hold at FF has 6.9 ps to spare in `rmsc`. The thinnest paths are scan
  hops inside the output FIFO. The aclk tree leads the clk tree by 5.0 ps
  at SS after the ECO stage's balance, and 274 hold buffers sit on the
  paths between the two clocks (`runs/signoff-4.rst`).
- In `rmsc_1200` the flow read an input port's hold 4.8 ps better than
  sign-off, so its ECO stage repairs hold to 8 ps everywhere. That added
  about 1,100 hold buffers, where a margin on the port paths alone would
  have needed far fewer (`runs/signoff-1200-3.rst`). The grade has 16.1%
  SLVT cells against 3.4% in `rmsc`.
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
- `doc/design_review.rst`: the review findings R1 to R16 and S1 to S3 and
  the test or run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views and their checks, clocks,
  resets, pins, budgets, scan, power and the known limits, for the chip's
  integration, with a section on the grade `rmsc_1200`.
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
through placement with scan, the early sign-off on the placed DEF, the
equivalence check of the placed netlist against the RTL, the floorplan check
and the scan shift through every chain, for `rmsc` and then from synthesis
to the scan shift again for `rmsc_1200`. It takes about 20 minutes on four
threads a step.

Every target builds or judges the level that `LEVEL` names, `rmsc` by
default: `make signoff` signs off `rmsc` and `make signoff LEVEL=rmsc_1200`
the grade, each from `signoff/LEVEL.toml` with its layout in
`build/LEVEL`. `make signoff` builds the layout to GDS with its hand-off
views and runs the whole sign-off, then the project's own checks (clock
figures, register file, Vt mix, utilization, the five view checks, reset
check, floorplan check, scan shift on the final netlist). `make signoff
RECORD=1` renews the level's rows of `runs/signoff.csv`, and `RELEASE=1`
adds the release bars. `make wrf-report RUN_NAME=...`, `make
timing-classes` and `make congestion-map` write the reports that the run
records quote, and `make mutant-proof` runs the sequential equivalence of
the two surviving mutants.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`, `gds`, `views`, `bench`, `mutants`, `xcheck`, `equiv`, `early`,
`floorplan-check`, `scan-check`, `layout-checks`, `layout-images`,
`route-images` and `cases` (regenerates `tests/cases` from the model). A
stage is rebuilt when the content of its inputs changes. Results go to
`build/`, which is never committed.

The hand-off views are built by `make views` into `build/LEVEL/final/`
(GDS) and `build/LEVEL/views/` (LEF, Liberty at SS and FF, final netlist,
SPEF, and the SDC of `func` and `shift`); `doc/integration.rst` describes
them and their checks.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD for the pictures, KLayout's Python
module for the GDS merge, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step that each runs.
