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

The picture is the routed chip after the ECO stage (run f3):
eleven line-buffer banks in face-to-face pairs along the west and east core
edges, the statistics and field macros at the north of the spine, the logic in
the spine, the pad ring with its bond pads.

## Status

The design is routed, filled and sealed, and **not signed off**. The RTL is
frozen at commit 735aa55. The first whole sign-off run (`make signoff`, run f2,
commit fa73f46) passed 26 checks and failed drc, slack, electrical and record.
The ECO stage and the fill fix that followed were judged by run f3 (commit
fa3a3f2, sign-off's logic, timing, layout and decks groups): every check
passed but electrical, which is open on one listed item, the tdo pad's own
load. The function group was not repeated after the ECO, and `record` waits
for the next whole run. The misses stand in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty, extracted | 10 ns | +0.146 ns worst slack over every mode and corner | f3 |
| hold at both corners, extracted | 0.05 ns uncertainty | +0.032 ns worst slack | f3 |
| timing in every mode (func, shift, bist) | met | 60 of 60 slack items, 21 of 21 clock items | f3 |
| throughput | 4.0 clocks a pixel | 4.0 | bench `test=workload`, f2 |
| latency beyond 16 line times | 64 clocks | 47 | every streaming bench run, f2 |
| logic cells | about 31,000, ceiling 62,000 | 25,386 at 18 CORDIC iterations (24,931 at 16) | s1, s2, f3 |
| macro area | 3,182,000 um2 | 3,182,960 um2 | floorplan |
| core utilization at the start | 52% | 52.1% with the frozen RTL | floorplan |
| static IR drop at the workload's power (53.6 mW with pads) | 1.6% (2% at 1.25 times) | 0.16% on VDD and VSS | f3, sign-off's ir |
| static IR drop at 1.25 times the BIST power (117 mW core) | 2% | 0.75% (grid estimate on the routed chip) | own `power-density` |
| current density at 1.25 times, every strap, via and pad connection | 70% of the DC limit | workload, sign-off's currents: 55.6% of the 70% on the segments judged, 18,062 Metal1 segments unjudged (open); BIST estimate: 66.8% | own `power-density` |
| DRC, LVS | clean | DRC 3 of 3, LVS 27 of 27 | f3 |
| antennas, routing | clean | pass | f3 |
| electrical | clean | the tdo pad's 10.17 pF against the 10 pF end of its tables (open) | f3 |
| coverage, mutants, gate-level simulation | bars | 99.6% lines, 93.8% branches; 30 of 30 and 20 of 20 mutants; 24 of 24 gate runs | f2 |
| scan shift, reset four-state check | pass | 8 of 8 chains, no unknown control output | own checks on `build/pnr/6_final.v` |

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
- A whole sign-off run after the ECO stage, which also writes
  `runs/signoff.csv` for the record check.
- The current-density check leaves 18,062 Metal1 segments of sign-off's
  workload currents unjudged, because they lie on no shape of its grid list.
- The status packet of a frame is replaced by the next frame's when that frame
  ends within 16 lines, which only a frame of fewer than 16 rows (one that
  breaks the raster rules) can do.
- Sign-off's reading of a DEF leaves out the pad and bond-pad abstracts outside
  an early run, so the flow gives it a database written by OpenROAD instead.
