# Road finder

The road finder is one block of a Level-1 track-trigger ASIC in sky130
(sky130_fd_sc_hd). Eight pixel planes send hit addresses over valid/ready
ports. The block bins them into a four-level quad-tree occupancy map per
plane, held in flops and in twelve 512 x 32 SRAMs, searches the maps coarse
to fine for roads (sets of tiles that a straight track of one slope bin
crosses in a majority of planes) and sends the level-3 roads to the fitter.
Thresholds, bin enables and counters sit on AXI4-Lite. It runs at 100 MHz
and is laid out as one flat level. Two revisions are delivered: the base,
in which level 3 always wins the map read ports, and revision B, a
functional ECO on the routed base in which level 2 wins while its queue
holds more than 384 roads.

![Routed layout of the base revision](doc/layout.png)

## Release 1.0

Release 1.0 is the commit that adds these release notes. Its figures come
from the RTL frozen at 38cb003 (with the tidy-up of `runs/rtl_cleanup.rst`,
which leaves the netlist unchanged), the base layout of layout run 12, made
by `make flow` with the flow of commit d6678a5, and revision B's ECO on it,
made by `make eco` at commit 5c015f6. **Neither
revision is signed off.** The whole sign-off of the base (run 7,
`runs/signoff_6.rst`) ends SIGNOFF OPEN with 24 checks passed and only the
listed misses, and that of revision B (revision B run 1,
`runs/signoff_revb.rst`) ends SIGNOFF FAIL: its failing items are the
full-load run and the die area, the base's listed misses, which the run
judged before the pending list held rows for revision B's configuration, and
its setup miss at ss, listed as open. Every miss stands in
`signoff/pending` with its figure and cause. SRAM figures rest on the SRAM's
typical-only view and are estimates.

| Target (specification) | Limit | Base | Revision B | Run |
|---|---|---|---|---|
| Setup at ss, 1.60 V, 100 C, 5 % OCV, 0.3 ns uncertainty, `func` | 10 ns, slack >= 0 | +0.049 ns | **-1.52 ns** on 48 endpoints | sign-off 7, revision B run 1 |
| Setup at tt and ff, `func` | slack >= 0 | +2.09 ns, +2.92 ns | +2.10 ns, +2.92 ns | same |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.076 ns (ff) | +0.076 ns (ff) | same |
| Scan shift, both clocks at 25 MHz, 10 ns port budgets | slack >= 0 | setup +1.30 ns, hold +0.116 ns | setup +1.17 ns, hold +0.114 ns | same |
| Hit ports 4.0 ns, road ports 4.5 ns, AXI4-Lite 10 ns | held in the SDC | sign-off `sdc`, `constrained` and `slack` pass; port register skew 0.27 ns | as the base (`sdc`, `constrained` pass) | same |
| Slew 1.0 ns (SDC) and Liberty's load limits | 0 over | 0 over | 0 over | same |
| Clock pin slew at tt | 150 ps | 94 ps | as the base (tree frozen) | same |
| Static IR drop per rail, 8 mW per SRAM | 3 % | 0.055 % (242 mW on the workload) | as the base | same |
| Starting utilization | 58 % | **36 %**: no arrangement routed at 58 % | same outline | layout runs 8 to 11 |
| Die area of the frozen outline | 4.806 mm2 | **5.597 mm2** (2693.3 x 2078.1 um) | same | sign-off 7 |
| Outline under 7 mm2, width 1.3 x height | | met | met | sign-off 7 |
| Signals on met1 to met4, met5 free | | no signal on met5 | no signal on met5 | sign-off 7 |
| Router DRC and pin access at the macro pins | 0 | 0 | 0 | same |
| KLayout DRC, LVS, antennas | clean | clean | clean | same |
| Throughput, sustained workload (16 hits a plane) | 32 cycles an event | 23.97 | 23.97 | testbench `workload` |
| Throughput, full load (16 hits a plane, 32 fetches) | 32 cycles an event | **37.88** | **37.88** | testbench `full_load` |
| Testbench runs on the RTL | all pass | 11 of 12 (`full_load` fails) | 11 of 12 | sign-off 7, revision B run 1 |
| Gate-level simulation, four starts | all pass | 22 of 24 (`full_load` on both netlists) | 22 of 24 (the same) | same |
| Coverage, lines and branches | 90 % | not judged while `full_load` fails; passes without it | same | `runs/bench_full_load.rst` |
| Mutants, all and control | 26 of 30, 14 of 20 | not judged while `full_load` fails; 27 of 30 and 20 of 20 without it | same | `runs/bench_full_load.rst` |
| Cells, about 85,000 | ceiling 170,000 | 57,446 synthesized, 74,976 placed | 59,232 synthesized; 163 cells added, 50 removed | sign-off 7 |
| ECO cells added plus moved | 250 | | 164 (163 added, 1 moved) | revision B run 1 |
| ECO netlist equal to revision B's RTL | proved | | proved (equivalence checker, 61 s) | `make eco-equiv` |
| Scan shift through every chain | pass | 16 chains pass | 16 chains pass, chain 7 grows to 867 | `make scan-check`, `make eco-scan-check` |

## What is closed and what is open

Closed in the base revision: setup and hold at every corner in both modes
with the specification's uncertainties and 5 % OCV, slew and load limits,
clocks, port budgets, crossings, constraints, equivalence of the layout
netlist with the RTL, routing, antennas, LVS, power and IR drop. Setup at
ss was closed by a timing ECO stage on the routed database
(`runs/closure.rst`). Our own checks pass: the floorplan and scan check
(but for utilization), the scan shift simulation through all 16 chains,
the four-state reset check and the clock report.

Open, each with its figure in `signoff/pending`:

- **Utilization and die area.** The RTL freeze fixed the outline at 58 %
  (4.806 mm2). Six attempts at that outline, three of them with a wire
  budget behind each (`doc/floorplan.rst`, `runs/outline_attempts.rst`),
  needed more tracks across the macro columns than the corridors give.
  The outline search routed at 36 % (5.597 mm2, 16 % over the frozen
  outline).
- **Full-load throughput.** With 16 hits a plane and 32 level-2 and
  level-3 fetches in every event, the RTL takes 37.88 cycles an event
  against 32 (`runs/bench_full_load.rst`). The failing run also fails in
  gate-level simulation and leaves coverage and the mutant score unjudged
  by sign-off. A prototype of the architecture's fallback reached 32.53 at
  16 % more cells, so it is not in the RTL (`runs/full_load_analysis.rst`).
- **Revision B's setup at ss** (**-1.52 ns** on 48 endpoints): the ECO holds the base
  cells on the path from the level-3 engine through the new override gate
  to a map SRAM's read address, and sizes only its own cells
  (`runs/eco_revb.rst`).
- **Clock latency.** The tree is balanced (gated and free branches within
  0.15 ns), but its latency at ss grew to 5.4 ns and was not shortened.

Weaknesses that no check catches: the three surviving mutants listed in
`runs/bench_full_load.rst` (a lost reset of the level-1 queue's
`read_pending`, and two stuck read enables of plane 2 that the plane mask
hides), one revision-B fault that the testbench cannot reach (an override
flag set with no level-3 request), and SRAM figures that rest on a
typical-only view.

## Building each revision

The base: `make synth` gives the frozen netlist (57,446 cells, byte for
byte the netlist of the RTL freeze), and `make flow` lays it out from the
floorplan to GDS, picture and layout checks in `build/flow`. The last stage
before fill is a timing ECO on the routed database (`flow/fix.tcl`).

Revision B: `make eco` applies `eco/revb.patch` to a copy of the RTL in
`build/revb`, synthesizes it, finds a gate-level patch against the routed
base (`eco/find_patch.py`), and applies it to the base's routed database in
`build/eco` (`flow/eco.tcl`): new cells go into free sites beside the logic
they join, with every base cell locked, the new status flop joins an
existing clock leaf and scan chain, and only the touched nets are routed
again. `make eco-equiv` and `make eco-scan-check` check the result, and
`make eco` also writes the frozen exceptions of `signoff/road_finder_revb.toml`
from its report. `rtl/` never changes for revision B.

`make views` builds the hand-off views of both revisions (GDS, an abstract
LEF, Liberty at ss, tt and ff, netlists, SPEF per corner and the SDC of each
mode) in `build/views`, and `doc/integration.rst` tells the chip team how to
use them. `make signoff` rebuilds both revisions from a clean checkout, the
ECO included, and runs the whole sign-off of each and our own checks.

| Target | Does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make synth` | synthesis at the slow corner |
| `make flow` | floorplan to GDS, picture and layout checks |
| `make eco` | revision B's ECO on the routed base |
| `make views` | hand-off views of both revisions |
| `make equiv`, `make equiv-final`, `make eco-equiv` | netlists against their RTL |
| `make scan-check`, `make eco-scan-check`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make signoff` | both revisions rebuilt, then both whole sign-offs |
| `make ci` | the CI steps, side by side |

## Continuous integration

The test command is `make ci`, which `.ci/run` calls after installing the
packages. CI runs three groups of steps side by side: the testbench with
coverage and mutants (4 threads), the four-state reset check, and a chain
of synthesis, the layout through the timing ECO stage (8 threads) and the
checks of the layout. In that chain the sign-off checks of the routed
layout and the early constraint check run together once the layout is
routed, and the equivalence check and the scan shift check follow. Each
step writes its log to `build/ci/`, and a step that fails prints the end of
its log. A step whose input failed is reported as failed without being run.
The run ends with the list of steps and the count of those passed and
failed, and fails if any step did. A dry run of `.ci/run` in a fresh clone with an empty HOME passed all 8
steps in 2725 s (45 minutes), while two whole sign-offs ran on the same
machine; with the steps in series it took about 65 minutes.

## Tools

Required: the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named with their versions in
`tools/README.rst`, plus OpenROAD and KLayout for pictures and the GDS merge.
Build products go to `build/`.

## Documents

- `doc/specification.rst`: function, formats, pipeline, budgets, resets, floorplan, revision B
- `doc/interface.rst`: ports and registers
- `doc/floorplan.rst`: outline, wire budget, macros, pins, grid, clock tree
- `doc/integration.rst`: pins, port timing, clocks, supply and met5, choosing a revision
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: run table (`runs.csv`), sign-off table (`signoff.csv`) and a record of each run that decided something
