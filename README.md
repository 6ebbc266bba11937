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

**Status: release 1.4 signed off at all three levels.** Release 1.4 adds
`rmsc_l1`, the same RTL with `LANES = 1`, which the define `RMSC_LANES=1`
of its design file sets. It gave SIGNOFF PASS in both modes (`func` and
`shift`) at SS, TT and FF with every own check of the project in run
`signoff-l1-1` (commit `b967eaf`). The grades are those of release 1.3:
built from the release 1.4 sources, their synthesized netlists, placed,
routed and final databases, DEFs and netlists are byte for byte those of
run `release-1.3` (run `release-1.4`). Earlier releases are built from
their commits (section Earlier releases).

<img src="doc/img/rmsc_route.png" alt="Routed layout" width="480">

*Routed layout of `rmsc`, run `signoff-7`: kernel-store pairs on the south
edge, pair 1 on the east edge, line buffers in the west column, signals on
M2 to M7. The grade has the same arrangement (`doc/img/rmsc_1200_route.png`);
`rmsc_l1` has its one kernel pair on the east edge
(`doc/img/rmsc_l1_route.png`).*

## Targets and results

Each figure names its run: `signoff-7` (`rmsc`) and `signoff-1200-6`
(`rmsc_1200`) at commit `c7383e8`, which run `release-1.4` rebuilt byte for
byte, and `signoff-l1-1` (`rmsc_l1`) at commit `b967eaf`, with power by
window from `make power-windows` on the same layouts. All three levels are
bit-exact with the same bench and the same reference model. Where the
derivative's limit differs, the limit column gives both.

| Target | Limit | `rmsc` | `rmsc_1200` | `rmsc_l1` |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz (`rmsc_1200` 1.2 GHz), setup slack >= 0 | +52.3 ps | +39.1 ps | +44.9 ps |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +3.2 ps at FF | +4.5 ps at FF | +22.5 ps at SS, +2.5 ps at FF |
| Scan shift at 100 MHz | slack >= 0 | +4,812.8 ps | +4,792.2 ps | +4,696.1 ps |
| Port budgets | west 0.4 ns, east 0.45 ns, AXI 1.0 ns | met | met | met |
| Throughput, steady phase | at least 1,995 px per 1,000 cycles; `rmsc_l1` 995 to 1,005 | 2,000 | 2,000 | 1,000 |
| Bit-exact against the reference model | every beat, RTL and netlists | 12 runs and the held run on RTL, synthesized and final netlists | the same | the same, on the one-lane vector set |
| Coverage | 90% of lines and branches | 100% and 99.7% with the held run (99.3% and 98.7% without) | the same | 100% and 99.7% (99.3% and 98.7% without) |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | the same | 29 of 30, 19 of 20 |
| Power, streaming window (sign-off's figure) | report | 47.82 mW | 58.75 mW | 27.88 mW |
| Energy per output pixel, streaming | report | 23.9 pJ | 24.5 pJ | 27.9 pJ |
| Power, kernel load / whole run / idle | report; no SRAM clock edge at idle | 15.10 / 22.36 / 14.89 mW, no edge | 18.22 / 27.21 / 17.97 mW, no edge | 10.90 / 16.76 / 10.78 mW, no edge |
| Hold buffers by class | report | 143: scan hop 20, crossings 10, macro inputs 0, other 113 | 225: 34, 83, 0, 108 | 227: 98, 25, 0, 104 |
| Cells | at most 50,000; `rmsc_l1` 38,000 | 25,052 synthesized, 30,674 placed | 25,223, 30,048 | 19,151 synthesized, 23,585 placed with taps, ties and spares |
| Macros | eight; `rmsc_l1` exactly six (3,932.5 um2) | 8 | 8 | 6, 3,932.5 um2 |
| Outline | 1.6:1, 56% starting utilization; `rmsc_l1` die at most 14,800 um2 | 183.60 x 114.75 um, 56.11% at start, 58.49% final (61.11% with spares and decap) | 184.032 x 115.02 um, 55.99%, 58.22% (60.85%) | 150.768 x 94.230 um (14,207 um2), 55.94%, 60.08% (62.74%) |
| Spare cells, decap | about 2% of the cells | 680 gates (306 near `u_regs`), 3,650 decap | 646 (272), 4,054 | 585 (255), 2,606 |
| Vt mix | SLVT at most 28% of cells | 4.7% | 21.6% | 2.2% |
| Global routing | no gcell edge over capacity | none | none | none |
| Static IR drop, at the streaming power | at most 3% per rail | 0.98% | 1.17% | 0.36% |
| Clock trees | SRAM pins 40 to 60 ps early at SS, aclk balanced to clk | 41.4 to 52.7 ps | 47.6 to 53.5 ps | 43.4 to 49.8 ps, aclk 5.4 ps behind at SS |
| Scan | 16 chains within 10% | 16 chains of 331 to 332 flops, ordered by clock leaf | the same | 16 chains, 4,475 flops, ordered by clock leaf |
| DRC, LVS | no marker beyond a stock block's | 0 violations | 0 violations | 0 violations |
| Release match | release 1.3's files byte for byte | 7 of 7 (`release-1.4`) | 7 of 7 | first release |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | cell `rmsc` | cell `rmsc_1200` | cell `rmsc_l1` |

Power is at TT over windows of the workload run (`make power-windows`): the
steady streaming phase of the full-width frame, the kernel load before it,
the whole run, and its idle tail. The SRAM figures in it are the kit models'
clock-pin energy plus the specification's figure per macro, so on a real
SRAM, whose energy follows its accesses, the figures are estimates. At half
the pixel rate the fixed part (the macros' figures, the clock tree and the
leakage) weighs more, so an output pixel of `rmsc_l1` costs 17% more energy
than one of `rmsc`. The specification's section on the one-lane derivative
derives its outline and gives both floorplan trials; `runs/l1-two-lane.rst`,
`runs/signoff-l1.rst` and `runs/release-1.4.rst` record the runs of this
release.

The planned size was 50,000 cells. The first synthesis of the full RTL with
two lanes gave about 24,650 cells (run `synth-1`), and `LANES` is already at
the top of its range of 1 to 2, so the grades stay at `LANES = 2` and about
25,000 synthesized cells. Function was neither padded nor cut to reach a
count. The derivative's first synthesis gave 19,157 cells against the
plan's estimate of about 19,500.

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
| 1.4 | tag `v1.4` (sources of `2ce6e73`, which run `release-1.4` built) | `rmsc`, `rmsc_1200` (as in 1.3), `rmsc_l1` | `make signoff`, `make signoff LEVEL=rmsc_1200`, `make signoff LEVEL=rmsc_l1` |

`RELEASE=1` adds the release bars, as runs `release-1.0` to `release-1.4`
did. Release 1.2's change levels left the repository with release 1.3; the
metal stage (`flow/rmsc/metal_eco.tcl`) and the spares stay, so a later fix
in metal is a new level `NAME_eco` with its patches in `eco/` and its
configuration, as release 1.2's commit shows.

## RTL

The RTL was frozen at commit `2f3d1d4` for releases 1.0 to 1.2 (25,039
synthesized cells, 5,304 flops). Release 1.3 changed it with a reason for
each change, in the specification's section on RTL changes: the held event
of release 1.2, proved equal to release 1.2's shipped netlists first (run
`equiv-1.2`), a clock gate per SRAM clock pin, and a clock gate per input
entry of the sequencer. Release 1.4 takes the top's lane count from the
define `RMSC_LANES` (2 without it) and changes nothing else: the one-lane
runs found no fault of the RTL, and the grades' synthesized netlists are
those of release 1.3. The outline stays release 1.2's in both grades; the
specification's sections Outline and One-lane derivative give the
derivations.

## Limits of these results

- The SRAM macros have typical-only timing views, so every path into or out
  of them is an estimate, with a 10% derate. Their power is the kit models'
  clock-pin energy plus the specification's figure per macro, so power and
  IR drop are estimates too.
- The kit has no antenna rules and no LVS deck. The macros have no layout
  and are black boxes in the GDS, which the chip's merge must fill. The DRC
  deck ran on 46 of the die's 228 windows (`rmsc_l1`: 36 of 160), as the
  sign-off command draws them.
- The IR drop is fed over the block's M9 pins; the drop in the grid above
  the block adds to it.
- Hold at FF has 3.2 ps to spare in `rmsc`, 4.5 ps in `rmsc_1200` and 2.5 ps
  in `rmsc_l1`, since hold is repaired only at ends under each stage's
  margin (3.5 ps between registers, 5.5 ps on crossings, 5 ps at macro
  inputs, 14 ps from input ports on the flow's extraction).
- `rmsc_l1` has 98 hold buffers on scan hops against 20 in `rmsc`; we have
  not studied why.
- Sign-off judges clock slew at the register pins only; the SRAM pins' slew
  is reported by the own clock check, up to 62.7 ps at SS in `rmsc_1200`
  and 36.9 ps in `rmsc_l1`.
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
  sections on the speed grade, releases 1.2 and 1.3 and the one-lane
  derivative.
- `doc/interface.rst`: every port and register, the reset edges and the
  order of requests that meet.
- `doc/design_review.rst`: the review findings R1 to R16, S1 to S3, E1 to
  E3, P1 to P4 and D1 to D5 and the test or run that covers each.
- `doc/datapath.rst`, `doc/control.rst`: unit notes.
- `doc/integration.rst`: the hand-off views and their checks, clocks,
  resets, pins, budgets, scan, power and the known limits, for the chip's
  integration, with sections on the grade `rmsc_1200`, on releases 1.2
  and 1.3 and on the one-lane derivative (release 1.4).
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
and the scan shift through every chain, and for the grades it compares the
synthesized netlist and the placed DEF with release 1.3's digests. Its 34
steps passed in 14 minutes on a clean clone of commit `fadf5ca` with
only `PATH` set and an empty home.

Every target builds or judges the level that `LEVEL` names, `rmsc` by
default, each signed off from `signoff/LEVEL.toml` with its layout in
`build/LEVEL`. `make signoff` builds the layout to GDS with its hand-off
views and runs the whole sign-off, then the project's own checks (clock
figures, register file, Vt mix, utilization, the six view checks, reset
check, level check, floorplan check, scan shift on the final netlist in the
tree stage's order, the held run on the RTL and both netlists, and the macro
clock edge bench on the RTL and the final netlist; for a grade also the
supply shapes and abstract against release 1.2 and its seven files against
release 1.3's digests). `make signoff RECORD=1` renews the level's rows of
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
`release-match-check`, `release-digest-check`, `level-check`, `held-case`,
`macro-edges`, `macro-edges-final`, `layout-checks`, `layout-images`,
`route-images`, `cases` (regenerates both vector sets from the model) and
`cases-compare`. A stage is rebuilt when the content of its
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
