# Road finder

The road finder is one block of a Level-1 track-trigger ASIC in sky130
(sky130_fd_sc_hd). Eight pixel planes send hit addresses over valid/ready
ports. The block bins them into a four-level quad-tree occupancy map per
plane, held in flops and in twelve 512 x 32 SRAMs, searches the maps coarse
to fine for roads (sets of tiles that a straight track of one slope bin
crosses in a majority of planes) and sends the level-3 roads to the fitter.
Thresholds, bin enables and counters sit on AXI4-Lite. It runs at 100 MHz,
one event every 32 cycles, and is laid out as one flat level.

![Routed layout](doc/layout.png)

The design is **not signed off**: the last whole sign-off (run 2,
`runs/signoff_2.rst`, on the layout of the RTL frozen at commit 38cb003)
ends SIGNOFF OPEN, with 27 checks passed and setup slack and the slew and
load limits open. Every figure below comes from that run unless the row
says otherwise, and every SRAM figure rests on its typical-only view.

| Target (specification) | Limit | Measured | Status |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5 % OCV, 0.3 ns setup uncertainty | 10 ns, slack >= 0 | -0.64 ns on 22 of 26,726 endpoints | open |
| Core clock at tt and ff | slack >= 0 | +1.37 ns, +2.32 ns | met |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.067 ns (ff) | met |
| Scan shift, both clocks at 25 MHz, 10 ns port budgets | slack >= 0 | +2.83 ns setup, +0.088 ns hold | met |
| Hit ports, input and output delay | 4.0 ns | budgets held in the SDC (sign-off `sdc` passes); output paths met, input paths are in the setup row | met in the SDC |
| Road port, input and output delay | 4.5 ns | as for the hit ports | met in the SDC |
| AXI4-Lite, input and output delay | 10 ns of 20 | as for the hit ports | met in the SDC |
| Skew of port registers, clk at ss | 0.5 ns | 0.44 ns | met |
| Slew 0.5 ns and Liberty's load limits | 0 over | 204 pins over slew, 2 over load | open |
| Clock pin slew at tt | 150 ps | 82 ps | met |
| Static IR drop per rail, 8 mW per SRAM | 3 % | 0.055 % | met |
| Starting utilization | 58 % | 33 %: no placement at 58 % routed | missed |
| Outline | under 7 mm2, width 1.3 x height | 2739.3 x 2113.4 um, 5.79 mm2 | met |
| Signals on met1 to met4, met5 free | | no signal wire on met5 | met |
| Throughput, 16 hits a plane | 32 cycles an event | 23.97 cycles (testbench workload) | met |
| Cells, about 85,000 | ceiling 170,000 | 57,446 synthesized, 93,122 placed | met |
| Router DRC, pin access at macro pins | 0 | 0 | met |
| KLayout DRC, LVS, antennas | clean | clean | met |
| Gate-level simulation, four starts | pass | 24 of 24 | met |

## RTL freeze

The RTL is frozen at commit 38cb003 (`LANES` = 16, 57,446 synthesized
cells, 0.750 mm2 of standard cells at the floorplan with scan flops). At the
specification's 58 % and width 1.3 times height that gives a die of
2495.5 x 1925.8 um (4.806 mm2). That outline does not route, and the layout
uses 2739.3 x 2113.4 um (5.789 mm2, 33 %). The specification's floorplan
section has the figures.

## What is closed and what is open

Closed: the RTL at `LANES` = 16, its testbench (twelve runs, coverage 98.9 %
of lines and 99.0 % of branches, mutants 28 of 30 and 19 of 20), gate-level
simulation, equivalence of the layout's netlist with the RTL, crossings,
hold, clocks, constraints, routing, antennas, DRC, LVS, power and IR drop.
Our own checks pass: the floorplan and scan check (but for utilization),
the scan shift simulation through all 16 chains, the four-state reset check
and the clock report.

Open, each with its figure in `signoff/pending`:

- Setup at ss (-0.64 ns on 22 endpoints, from the level-2 queue's SRAM read
  data across the spine) and the slew and load limits on long nets.
- The 58 % starting utilization. Three placements at 58 % failed global
  route because the SRAMs block met1 to met4 and the five corridors carry
  too few horizontal tracks. The layout runs at 33 % (`runs/layout_6.rst`,
  `doc/floorplan.rst`).
- Revision B (the functional ECO) is not started.

## Building

The test command is `make ci`, which `.ci/run` calls after installing the
packages. CI runs three groups of steps side by side: the testbench with
coverage and mutants (4 threads), the four-state reset check, and a chain
of synthesis, the layout through detailed routing (8 threads) and the
checks of the layout. In that chain the sign-off checks of the routed
layout and the early constraint check run together once the layout is
routed, and the equivalence check and the scan shift check follow. Each
step writes its log to `build/ci/`, and a step that fails prints the end of
its log. A step whose input failed is reported as failed without being run.
The run ends with the list of steps and the count of those passed and
failed, and fails if any step did.

With the steps run one after the other, a dry run of `.ci/run` from a fresh
clone took about 65 minutes, and the last CI run in that form took 3528 s. The
time of the parallel run has not been measured yet. `make signoff` rebuilds
everything and runs the whole sign-off and our own checks, which takes
about 90 minutes.

| Target | Does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make synth` | synthesis at the slow corner |
| `make flow` | floorplan to GDS, picture and layout checks |
| `make equiv`, `make equiv-final` | netlist against RTL |
| `make scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make signoff` | everything, then the whole sign-off |

Required tools: the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named with their versions in
`tools/README.rst`, plus OpenROAD and KLayout for pictures and the GDS merge.
Build products go to `build/`.

## Documents

- `doc/specification.rst`: function, formats, pipeline, budgets, resets, floorplan
- `doc/interface.rst`: ports and registers
- `doc/floorplan.rst`: outline, macros, pins, grid, clock tree
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: run table (`runs.csv`) and a record of each run that decided something
