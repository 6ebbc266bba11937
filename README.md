# Rysy-RMSC

Rysy-RMSC is the learned-kernel Quad-Bayer remosaic engine of a camera ISP.
It turns Quad-Bayer raw stripes of up to 768 pixels into a standard Bayer
mosaic: each output pixel is classified from the gradients of its 5x5
neighbourhood into one of 256 classes, and the class selects 25 signed
coefficients that two tap lanes apply to the window, two pixels per cycle.
The block is the level `rmsc`, hardened flat on ASAP7 at 1.0 GHz, with eight
SRAM macros (four kernel-store, four line-buffer), an AXI4-Lite register
block on a 500 MHz clock, full scan and clock gating.

**Status: signed off.** The whole sign-off run `signoff-3` on the routed
layout of commit `633745f` gave SIGNOFF PASS in both modes (`func` and
`shift`) at SS, TT and FF, and every own check of the project passed on the
same layout. The release bars (`signoff run --release`, run `release-2`,
commit `fe972f2`) pass as well. The RTL is frozen at commit `2f3d1d4`,
which added the configuration commit bit (review case R13) to the design
first signed off in run `signoff-1`.

<img src="doc/img/rmsc_route.png" alt="Routed layout" width="480">

*Routed layout of run `signoff-3`: kernel-store pairs on the south edge, line
buffers in the west column, signals on M2 to M7.*

## Targets and results

Every figure is from run `signoff-3` (commit `633745f`, `runs/signoff-3.rst`)
unless the last column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +45.2 ps | `signoff-3` |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +4.8 ps (`func` and `shift`) | `signoff-3` |
| Scan shift at 100 MHz | slack >= 0 | +4,834.9 ps setup at SS | `signoff-3` |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns | met (sdc and slack checks); port skew 27.9 ps | `signoff-3` |
| Throughput, steady phase | at least 1995 px per 1000 cycles | 2000 | bench run `workload` |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 of 12 runs on RTL, synthesized and final netlists | `signoff-3` |
| Coverage | 90% of lines and branches | 100% and 99.7% | `signoff-3` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff-3` |
| Cells | about 50,000 planned, at most 100,000 | 25,039 synthesized, 31,897 placed | `signoff-3` |
| Outline | 1.6:1, long side east-west, 56% starting utilization | core 177.98 x 111.24 um, 56.1% at start, 59.4% final | `signoff-3` |
| Vt mix | SLVT at most 28% of cells | 12.0% | `signoff-3` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M8 and M9 | `signoff-3` |
| Static IR drop | at most 3% per rail | 2.54% | `signoff-3` |
| Clock trees (R8) | macros about 50 ps early, aclk balanced to clk | macros 35.2 to 49.9 ps early at SS, aclk 4.2 ps ahead | `signoff-3` |
| Register file `u_wrf` | report area and read-path slack at SS | 1,023.9 um2, 5,714 cells, +149.9 ps | `signoff-3` |
| Scan | 16 chains within 10% | 16 chains of 331 to 332 flops, shift simulated on the final netlist | `signoff-3` |
| Macro area | at least 6,741 um2 | 6,741.5 um2 | `signoff-3` |
| DRC, LVS | no marker beyond a stock block's | 0 violations | `signoff-3` |

The planned size was 50,000 cells. The first synthesis of the full RTL with
two lanes gave about 24,650 cells (run `synth-1`), and `LANES` is already at
the top of its range of 1 to 2, so the design stays at `LANES = 2` and about
25,000 synthesized cells. Function was neither padded nor cut to reach a
count.

## RTL freeze

The RTL was first frozen at commit `406eca4` (24,647 synthesized cells,
55.93% starting utilization), which set the outline: core 177.984 x 111.24
um and die 182.304 x 115.56 um, the core 2.16 um inside the die on every
side. The second review's commit bit then changed the register block, and
the RTL is now frozen at commit `2f3d1d4` (25,039 synthesized cells, 56.11%
starting utilization on the same outline). The specification's section RTL
freeze gives the reasons.

## Limits of these results

- The SRAM macros have typical-only timing views, so every path into or out
  of them is an estimate, with a 10% derate. Their power is the
  specification's figure per macro, so power and IR drop are estimates too.
- The kit has no antenna rules and no LVS deck. The macros have no layout
  and are black boxes in the GDS. The DRC deck ran on 46 of the die's 228
  windows, as the sign-off command draws them.
- The IR drop is fed over the block's M9 pins; the drop in the grid above
  the block adds to it.
- Hold at FF has only 4.8 ps to spare. The thinnest paths end on the scan
  inputs of flops, which the `func` mode times with `scan_en` at 0.
- Kernel macro `u_ks0/u_sram_a` leads the flops by 35.2 ps at SS, 0.2 ps
  inside the 35 to 65 ps window of the clock check. The ECO stage sizes the
  macros' branch buffers on routed wires, but cannot move a branch's tap, so
  another netlist can bring a lead back below the window
  (`runs/signoff-3.rst`).
- Two mutants survive, neither visible at the ports (`runs/signoff-3.rst`).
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
- `doc/design_review.rst`: the review findings R1 to R11 and the test or
  run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views, clocks, pins, budgets and power
  for the chip's integration.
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
and the scan shift through every chain. It takes about 20 minutes on four
threads a step.

`make signoff` builds the layout to GDS with its hand-off views and runs the
whole sign-off, then the project's own checks (clock figures, register-file
report, Vt mix, utilization, reset check, floorplan check, scan shift on the
final netlist). `make signoff RECORD=1` renews `runs/signoff.csv`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish`, `gds`, `views`, `bench`, `mutants`, `xcheck`, `equiv`, `early`,
`floorplan-check`, `scan-check`, `layout-checks`, `layout-images`,
`route-images` and `cases` (regenerates `tests/cases` from the model). A
stage is rebuilt when the content of its inputs changes. Results go to
`build/`, which is never committed.

The hand-off views are built by `make gds views` into `build/rmsc/final/`
(GDS) and `build/rmsc/views/` (LEF, Liberty at SS and FF, final netlist,
SPEF, SDC); `doc/integration.rst` describes them.

Required tools: the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD for the pictures, KLayout's Python
module for the GDS merge, Verilator, Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step that each runs.
