# Felsite-MPI

Felsite-MPI is a multipath-interference corrector for dual-frequency
time-of-flight cameras, a packaged part in IHP SG13G2 that sits between a VGA
industrial sensor and the host. It receives raw I and Q samples of two
modulation frequencies on a 16-bit source-synchronous bus, sums them per 8x8
tile, smooths three tile rows of sums into a low-frequency indirect field,
subtracts the interpolated field from every pixel 16 line times later, solves
phase and amplitude in a shared pipelined CORDIC and unwraps the two phases to
depth. Results leave on an 8-bit bus of the same format at one pixel every four
clocks of the 100 MHz pixel clock. The chip is one flat level, `felsite_chip`,
with its 67-pad ring, 14 SRAM macros and about 25,000 logic cells.

<img src="doc/images/routed.png" width="420" alt="routed chip">

The routed chip of release 1.4 (ECO 4, run h3): eleven line-buffer banks in
face-to-face pairs along the west and east core edges, the statistics and
field macros at the north of the spine, the logic in the spine, the pad ring
with its bond pads. The estimated routing congestion and placement density
of the same placement are in [doc/floorplan.rst](doc/floorplan.rst).

## Status

**Release 1.4 is commit 9df4e65, and it is signed off.** It is ECO 4 on
release 1.3's final layout, which clears the faults that the kit's extra DRC
rules (`sg13g2_maximal.drc`) find in release 1.3's GDS, rules that
sign-off's release run leaves out on a design of over 10,000 cells: the
twelve supply pad straps were solid plates 65 um wide, where the kit wants a
slit in any plate wider than 30 um, and the fill had squares under the
kit's filler widths and pairs of squares closer than its filler space.
ECO 4 cuts each strap into three strips on release 1.3's final database
(eco/strap_gaps.tcl) and fills the GDS again with squares of at least the
filler widths, leaving out one square of each close pair
(runs/h3_eco4.rst). No cell, signal wire, pin or source changed. Its whole
`make signoff THREADS=8` from a clean checkout with an empty build (run f12,
runs/f12_release.rst) gave `SIGNOFF PASS felsite_chip-eco4: 31 passed` with
the release bars, and sign-off's DRC of the same GDS with the extra rules,
run beside it, passed too; the BIST variant's power and drop passed, and so
did every own check on ECO 4's layout and views. `make signoff` judges ECO 4
only: the verdicts of the earlier releases are those of their commits, and
their databases are built because each ECO starts from the one before.
`signoff/pending` is empty.

**Release 1.3 is commit 1069e10** (run f11): release 1.2's layout after
ECO 3, whose RTL and bench patches make pass two take its shadow copy at the
replay of every frame's row 0, so that a rejected frame's status packet
follows the `CONTROL.status` written before that frame, and whose power,
drop and current density are taken over the peak workload
(`SIGNOFF PASS felsite_chip-eco3: 31 passed`).

**Release 1.2 is commit 6cd8f60** (run f10): release 1.1's layout after
ECO 2, which removes the 60 cells whose outputs drove nothing and adds the
views of every mode (`SIGNOFF PASS felsite_chip-eco2: 31 passed`).

**Release 1.1 is commit 4e53998** (run f9): release 1.0's layout after ECO 1,
which widens the periphery supply straps of the four north line-buffer banks
(`SIGNOFF PASS felsite_chip-eco1: 31 passed`).

**Release 1.0 is commit 98426a5** (runs f6 and f7). `make signoff` at each
of these commits rebuilds its database and verdict.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup in every mode and corner, 5% OCV, 0.3 ns uncertainty, extracted | 10 ns pixel clock | +0.278 ns (host bus output, slow corner); +0.743 ns register to register | f12, 9df4e65 |
| hold in every mode and corner | 0.05 ns uncertainty | +0.109 ns (tck reset synchronizer, fast corner) | f12, 9df4e65 |
| timing items | all pass | slack 60 of 60, clocks 21 of 21, electrical 28 of 28 | f12, 9df4e65 |
| tdo board load | 9 pF | within the pad's tables | f12, 9df4e65 |
| throughput | 4.0 clocks a pixel | 4.0 | bench `test=workload`, f12 |
| latency beyond 16 line times | 64 clocks | 47 | every streaming bench run, f12 |
| a rejected frame's status packet | follows the `CONTROL.status` written before that frame | `test=errors` passes on the RTL and in gatesim on the final netlist; fails on release 1.2's RTL | f12; runs/h2_eco3.rst |
| logic cells | about 25,400, ceiling 50,800 | 25,384 | f12, 9df4e65 |
| die | width at most 3,205 um, height at most 3,580 um, area at most 11,473,900 um2 | 3,205 x 3,580 um, 11,473,900 um2 (goals 6 of 6) | f12, 9df4e65 |
| static drop at the peak workload (25.9 mW core, 60.5 mW with pads) | 1.6%, 2% at 1.25 times | 0.22% (VDD), 0.27% at 1.25 times | f12 (sign-off's `ir` and own `power-density`) |
| static drop in memory BIST (120.0 mW core, 132.4 mW with pads) | 1.6%, 2% at 1.25 times | 0.68% (VDD), 0.85% at 1.25 times | f12 (`ir` of the variant `-bist` and own `power-density`) |
| current density at 1.25 times, every rail, via, strap, ring and pad connection | 70% of the DC limit | peak workload: 38.1% (VSS rail via stacks), 54% of the bar; BIST: 64.5% (a Via4 array on a `VDD!` stub of bank 9), 92% of the bar; pad straps at most 11.2% | f12, own `power-density` on sign-off's currents |
| DRC, LVS, antennas, routing | clean | DRC 3 of 3, LVS 27 of 27, antenna 1 of 1, routing 5 of 5 | f12, 9df4e65 |
| DRC with the kit's extra rules (`sg13g2_maximal.drc`), whole die | clean | 863 rules and the density rules, no marker (drc 3 of 3); release 1.3 broke Slt.c on its 12 pad straps, the filler widths and the filler space (runs/h3_eco4.rst) | f12, sign-off's `drc` outside a release |
| layout against release 1.3 | ports, netlist, logic, clock tree, placement, pins, pin order, outline kept | 0 cells added, removed, resized or moved; the two supply nets changed (frozen 8 of 8) | f12, 9df4e65 |
| equivalence with the patched RTL | proved | 5,445 of 5,445 registers against the resynthesized netlist (`equiv`); `rtl` 7 of 7 | f12, 9df4e65 |
| every cell serves the function | no cell with an output that drives nothing | 0 of 267,258 instances | f12, own `check-unloaded` |
| hand-off timing views | every mode at every corner, within -0.15 and +0.02 ns of sign-off at every port | 9 views; 510 port checks from -0.055 to +0.013 ns; 144 bounded inside the chip left to sign-off | f12, own `check-view-timing` |
| hand-off SPEF | every routed net within 1% of sign-off | 36,823 nets, 0.0000% | f12, own `check-spef` |
| coverage, mutants, gate-level simulation | bars | 99.6% lines, 93.8% branches, 100% of mutants and control mutants, 24 of 24 gate items (96 runs) on the final netlist | f12, 9df4e65 |
| memory BIST on the final netlist | pass | `test=mbist`, `test=mbist_fault`, `test=bist_crossing` pass in gatesim | f12, 9df4e65 |
| BIST request rising and falling in a frame, TAP reset by `tms` in a BIST run, resets released close to a clock edge | as specified in doc/interface.rst and doc/test.rst | pass on the RTL and in gatesim on the final netlist (`mbist`, `reset_tap`, `reset_both`); the edge sweep also with SDF at the slow and fast corners | f12, own `reset-edges` |
| scan shift, four-state reset check | pass | 8 of 8 chains, no unknown control output, on the final netlist | f12, own checks |
| floorplan and pad table | as specified | pass, 67 pads and 4 corners, south order as specified | f12, own checks |

Figures are from `signoff run signoff/felsite_chip_eco4.toml` unless the run
names the project's own scripts. Runs are recorded in [runs/](runs/index.rst), with
the worst paths of every mode and corner in
[runs/f5_worst_paths.rst](runs/f5_worst_paths.rst) (f5 and f6 have the same
layout). The pad order, IR and EM figures and hand-off views are in
[doc/integration.rst](doc/integration.rst).

## RTL freeze and outline

The RTL is frozen at commit 735aa55; later commits change only the layout
scripts, constraints, checks and documents, and add ECO 3's RTL and bench
patches in `eco/`, which the Makefile applies to a copy. The outline is
fixed with it.

| item | value |
|---|---|
| die | 3,205 x 3,580 um (11.47 mm2) |
| core | 2,494.56 x 2,869.02 um at (355.20, 355.32), 7.157 mm2 |
| set by | the 32 south pad slots with a 1 um filler at each supply-pad boundary, and 52% utilization of 3,182,960 um2 of macros and 536,600 um2 of scan-inserted cells (546,138 um2 with the frozen RTL, 52.1%) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-accurate reference model |
| `tests/` | the top-level bench (`tb/`), unit benches (`unit/`), SRAM simulation models (`models/`), the case generator and its cases (`cases/`) |
| `constraints/` | one SDC a mode (`func`, `shift`, `bist`), by clock and interface; in `handoff/`, each mode at the chip's boundary for a reader of the views |
| `flow/` | floorplan, pad ring, grid, scan, placement, clock tree, repair, routing, ECO, finishing and hand-off stages, and their settings |
| `eco/` | ECO 1 of release 1.0 (the north banks' periphery straps, on its routed database), ECO 2 of release 1.1 (the cells that drive nothing removed, on its final database) with the query for such cells, ECO 3 of release 1.2 (its RTL and bench patches, the copy of the sources that they are applied to, and the patch of the changed register's cone into the final database), and ECO 4 of release 1.3 (the supply pad straps cut into strips on its final database, and the fill options of its GDS) |
| `scripts/` | the floorplan and scan check, scan shift and reset simulations, the current-density check, the checks of the hand-off views, their timing against sign-off and the SPEF |
| `signoff/` | sign-off configurations (release 1.0's layout, ECO 1 to ECO 4, and the variant `-bist` of each), the locked limits and the pending list |
| `doc/` | specification, interface, units, test, floorplan, verification, integration and the design review |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, OpenROAD and KLayout, the installed `signoff`
command (the project's sign-off) and the four tools that
[tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, its design, bench, coverage and mutants checks on ECO 3's patched sources (which ECO 4 keeps), the flow through detailed placement, placed timing in every mode at both corners, the constraints of every mode, equivalence of the placed netlist with the RTL, `signoff run --early`, the floorplan and scan check, the scan shift and reset simulations |
| `make` | every result: the filled GDS and the database that sign-off reads of release 1.0's layout and of ECO 1 to ECO 4, and the hand-off views of each (LEF, Liberty for each mode at three corners with their derates, netlist, SPEF, SDC a mode) in `build/views` and `build/eco1/views` to `build/eco4/views` |
| `make signoff` | release 1.4's sign-off: the whole run of ECO 4 with the release bars, sign-off's DRC of ECO 4 with the kit's extra rules (which the release run leaves out over 10,000 cells), the BIST variant's power and drop, and the project's own checks on ECO 4 (scan shift, four-state reset, resets close to an edge with the layout's delays, current density, floorplan, pad table, no cell that drives nothing, the views and their timing and SPEF against sign-off), which may not rebuild what sign-off judged. The verdicts of the earlier releases stay with their commits (`make signoff` at 98426a5, 4e53998, 6cd8f60 and 1069e10); their databases are built here, since each ECO starts from the one before |
| `make check-views` | the hand-off views and their checks |
| `make eco1`, `make eco1-views` | ECO 1 on release 1.0's routed database, its filled GDS and database in `build/eco1/final`, and its hand-off views in `build/eco1/views` |
| `make eco2`, `make eco2-views`, `make eco2-view-checks` | ECO 2 on release 1.1's final database, its filled GDS and database in `build/eco2/final`, its hand-off views, and their checks against its sign-off run (`build/signoff/felsite_chip-eco2`) |
| `make eco3`, `make eco3-views`, `make eco3-view-checks`, `make eco3-bench` | ECO 3 on release 1.2's final database from the patched sources in `build/eco3/src`, its filled GDS and database in `build/eco3/final`, its hand-off views and their checks against its sign-off run (`build/signoff/felsite_chip-eco3`), and every bench run on the patched sources |
| `make eco4`, `make eco4-views`, `make eco4-view-checks` | ECO 4 on release 1.3's final database, its filled GDS and database in `build/eco4/final`, its hand-off views and their checks against its sign-off run (`build/signoff/felsite_chip-eco4`) |
| `make check-unloaded` | no cell of the final database of ECO 2 (or of `CHECK_DB`) with an output that drives nothing |
| `make pad-table`, `make pictures` | the package's pad table and the pictures in `doc/images`, from a finished build |
| `make bench` | every bench run in the project's simulator |
| `make model` | the model's self-checks and the cases the bench plays |

`.ci/run` installs what the run needs and calls `make ci`. The pad table for
the package is `flow/pad_table.csv`, generated from the final database and
GDS. A second build can stand beside the first with `BUILD=FOLDER`; its
stamps and manifest stay in its own folder.

## Open items and known weaknesses

- The margin of the grid in memory BIST is small: the worst VDD Via4 array of
  a north bank's periphery takes 92% of the current-density bar at 1.25
  times the BIST power, and the worst VSS one 82% (runs g1, f8 to f12). BIST draws
  5.3 times the workload's core power, and its figures rest on the SRAMs'
  typical Liberty and abstracts.
- The status packet of a frame is replaced by the next frame's when that frame
  ends within 16 lines, which only a frame of fewer than 16 rows (one that
  breaks the raster rules) can do. The model keeps each frame's status
  instead, and no case has two frames that end so close.
- No case writes `CONTROL` between a rejected frame's end and the replay of
  its row 0, where a copy at the replay and a copy at the frame start
  differ for such a frame.
- ECO 3's twelve bench runs take 34 to 45 s of RTL simulation together
  (34 s in run h2, 40 s in f11, 45 s in CI, where sign-off runs its checks
  side by side), about sign-off's guide of 40 s, above which gatesim and
  mutants slow down. The longer `errors` case added 26,752 clocks.
- After a TAP reset by `tms` in a BIST run the bench plays `extremes`, which
  writes every register, so the reset of the registers by that run is seen
  only after runs ended by an update of the request (doc/verification.rst).
- The two synchronizers that `rst_n` releases (pixel domain and datapath) have
  windows about 0.3 ns apart at the slow corner, so a release between them
  can free the line buffer, the SRAM wrappers and the BIST controller one
  clock before the datapath. Nothing differs at the pins, and the first
  access is still taken as specified.
- A reader of the views must apply the derate file beside each view; its
  factors for the forwarded clock (about 1.0) were taken with sign-off's
  board driver, and another driver on `pix_in_clk` is not checked. The view
  timing check's most optimistic port is `tms` setup in shift mode at the
  slow corner, +0.013 ns against the bound of +0.02 ns (run v1).
- The views cannot carry the bounds that sign-off sets inside the chip with
  `set_max_delay -ignore_clock_latency` (the resets, `scan_in` outside shift
  mode, the sensor and host buses in shift mode). The hand-off SDCs leave
  those 144 port checks out, and their slack is sign-off's alone
  (doc/integration.rst).
- The layout of the next build still leaves the cells that ECO 2 removed:
  the scan stitch's cleanup removes only ties and buffers on the pads' old
  nets. The fix is written in runs/h1_eco2.rst and not applied to the
  released stages. Likewise the grid stage still draws each pad strap as one
  plate 65 um wide, and the fill script's default sizes are release 1.3's:
  a new build needs ECO 4's strap cut and fill options again.
- Sign-off's release run leaves the kit's extra DRC rules out on a design of
  over 10,000 cells, so `make signoff` runs sign-off's `drc` a second time,
  outside a release, with them (64 minutes in run f12, beside the release run). Release 1.3 and
  the earlier releases were signed off without those rules.
- Sign-off's reading of a DEF leaves out the pad and bond-pad abstracts outside
  an early run, so the flow gives it a database written by OpenROAD instead.
