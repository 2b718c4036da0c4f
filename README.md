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

<img src="doc/images/placed.png" width="420" alt="placed chip">

The picture shows the placed chip (run p3, 18 iterations): eleven line-buffer banks in face-to-face pairs along the west and east
core edges, the statistics and field macros at the north of the spine, the
logic in the spine, and the pad ring.

## Status

The design is placed, not routed, and **not signed off**. The RTL, the
reference model and the bench are complete at full size, and sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks pass. The flow runs
from synthesis through detailed placement with scan, and the placed netlist is
proved equal to the RTL. Clock trees, routing, fill, the GDS and the whole
sign-off run are the next work, so every layout, timing-after-the-tree and
deck check is still open.

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | 10 ns | +0.67 ns worst slack, placed, ideal clocks, wire estimates | p3, `make place-report` |
| hold at the fast corner | 0.05 ns uncertainty | -0.21 ns, placed, ideal clocks, into SRAM data pins, before hold repair | p3 |
| hold at the slow corner | 0.05 ns uncertainty | -0.51 ns, same paths | p3 |
| throughput | 4.0 clocks a pixel | 4.0 | bench `test=workload` |
| latency beyond 16 line times | 64 clocks | 47 | bench, every streaming run |
| logic cells | about 31,000, ceiling 62,000 | 24,931 at 16 iterations, 25,311 at 18 | s1, s2 |
| macro area | 3,182,000 um2 | 3,182,960 um2 | floorplan |
| core utilization at the start | 52% | 52.0% (floorplan), 52.6% placed with scan | p3, `make check-floorplan` |
| scan chains | 8, by location | 8 chains of 659 to 686 flops | p3 |
| timing in every mode (func, shift, bist) | met | constraints read and checked in all three modes; slack only in func, before the tree | `make check-constraints`, `signoff --early` |
| static IR drop at 1.25 times the workload | 2% (1.6% at the workload) | not measured by sign-off yet (the grid's own estimate: 0.27% at 40 mW, 0.74% at 138 mW of BIST) | floorplan stages |
| current density at 1.25 times the workload | 70% of the DC limit | not measured yet (estimate 35%) | floorplan stages |
| DRC, LVS, antennas | clean | not run: not routed | |

Figures from the bench are from `signoff run signoff/felsite_chip.toml --only
lock,design,bench`; placement figures are from the router's timer and are
records in [runs/](runs/index.rst). The IR and current figures are the grid
stage's own estimate with logic power spread by area, not sign-off's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-accurate reference model |
| `tests/` | the top-level bench (`tb/`), unit benches (`unit/`), SRAM simulation models (`models/`), the case generator and its cases (`cases/`) |
| `constraints/` | one SDC a mode (`func`, `shift`, `bist`), by clock and interface |
| `flow/` | floorplan, pad ring, grid, scan and placement stages, and their settings |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, test, floorplan, verification, integration and the design review |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, the installed `signoff` command (the
project's sign-off) and the four tools that [tools/README.rst](tools/README.rst)
names with their versions.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through detailed placement, placed timing at both corners, the constraints of every mode on the placed design, equivalence of the placed netlist with the RTL, `signoff run --early` and the floorplan and scan check |
| `make place` | synthesis and every stage through detailed placement |
| `make bench` | every bench run in the project's simulator |
| `make model` | the model's self-checks and the cases the bench plays |

`.ci/run` installs what the run needs and calls `make ci`.

## Open items

- Clock trees, hold repair, routing, antenna repair, fill, seal ring and the
  GDS; then the whole sign-off run in every mode.
- The host bus must lag `pix_out_clk` by 1.05 to 5.7 ns at the pins after
  the clock tree is built; the output registers and delay cells for that are
  not placed yet.
- The status packet of a frame is replaced by the next frame's when that
  frame ends within 16 lines, which only a frame of fewer than 16 rows (one
  that breaks the raster rules) can do.
- The IR-drop and current-density script on sign-off's figures, the scan
  shift simulation through every chain and the four-state reset simulation
  are not written yet.
