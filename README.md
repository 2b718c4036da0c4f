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

The picture is the routed chip after the ECO stage (build of commit 5bca349):
eleven line-buffer banks in face-to-face pairs along the west and east core
edges, the statistics and field macros at the north of the spine, the logic in
the spine, the pad ring with its bond pads.

## Status

The design is routed, filled and sealed, and **not signed off**. The RTL is
frozen at commit 735aa55. The first whole sign-off run (`make signoff`, commit
fa73f46, before the ECO stage existed) passed every check but `electrical` and
`slack` and the density deck, which is listed below with what followed. The
ECO stage added since (commit 5bca349) clears the slack and all but one
electrical item on a fresh build, as judged by sign-off's `slack`,
`electrical`, `antenna`, `parasitics`, `placement` and `grid` checks; a whole
run on it has not been made. The one item left is listed in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty, extracted | 10 ns | +0.146 ns worst slack, every mode | e2 (ECO build, sign-off's slack check) |
| hold at both corners, extracted | 0.05 ns uncertainty | +0.032 ns worst slack | e2 |
| timing in every mode (func, shift, bist), both corners | met | 60 of 60 slack items | e2; f2 (whole run, before the ECO): hold -0.003 ns at one sensor input |
| throughput | 4.0 clocks a pixel | 4.0 | bench `test=workload`, f2 |
| latency beyond 16 line times | 64 clocks | 47 | every streaming bench run, f2 |
| logic cells | about 31,000, ceiling 62,000 | 25,386 at 18 CORDIC iterations (24,931 at 16) | s1, s2, f2 |
| macro area | 3,182,000 um2 | 3,182,960 um2 | floorplan |
| core utilization at the start | 52% | 52.1% with the frozen RTL | floorplan |
| static IR drop at the workload's power | 1.6% (2% at 1.25 times) | 0.16% on VDD and VSS | f2, sign-off's ir |
| static IR drop and current density at 1.25 times, workload and BIST | 2%, 70% of the DC limit | own estimate at placement: 0.16% and 55.8% (workload), 0.77% and 61.2% (BIST, 112 mW); not yet on sign-off's currents | own `power-density` |
| DRC, LVS | clean | LVS 27 of 27; DRC: see run f2 | f2 |
| antennas, routing | clean | pass | f2, e2 |
| coverage, mutants, gate-level simulation | bars | 99.6% lines, 93.8% branches; 30 of 30 and 20 of 20 mutants; 24 of 24 gate runs | f2 |

Figures are from `signoff run signoff/felsite_chip.toml` unless the run names
the project's own scripts; runs are recorded in [runs/](runs/index.rst).

## RTL freeze and outline

The RTL is frozen at commit 735aa55; later commits change only the layout
scripts, constraints, checks and documents. The outline is fixed with it.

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
| `constraints/` | one SDC a mode (`func`, `shift`, `bist`), by clock and interface |
| `flow/` | floorplan, pad ring, grid, scan, placement, clock tree, repair, routing, ECO, finishing and hand-off stages, and their settings |
| `scripts/` | the floorplan and scan check, scan shift and reset simulations, the current-density check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through detailed placement, placed timing in every mode at both corners, the constraints of every mode, equivalence of the placed netlist with the RTL, `signoff run --early`, the floorplan and scan check, the scan shift and reset simulations |
| `make` | every result: the filled GDS, the database that sign-off reads and the hand-off views (LEF, Liberty for three corners, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make bench` | every bench run in the project's simulator |
| `make model` | the model's self-checks and the cases the bench plays |

`.ci/run` installs what the run needs and calls `make ci`. The pad order for
the package is `flow/pad_order.csv`.

## Open items

- `u_pad_tdo/pad` carries 10.17 pF against the 10 pF end of its delay tables:
  the 10 pF board load of the specification plus the tri-state pad's own pin
  capacitance. No tri-state pad of the kit has a wider table.
- A whole sign-off run after the ECO stage, and the current-density check on
  sign-off's currents rather than the grid estimate.
- The status packet of a frame is replaced by the next frame's when that frame
  ends within 16 lines, which only a frame of fewer than 16 rows (one that
  breaks the raster rules) can do.
- Sign-off's reading of a DEF leaves out the pad and bond-pad abstracts outside
  an early run, so the flow gives it a database written by OpenROAD instead.
