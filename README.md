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
from `make signoff` run from fresh clones (`runs/make_signoff.rst`): the
base from release run 1 at commit c774106, whose synthesis and layout
equal those of the RTL freeze (38cb003, with the tidy-up of
`runs/rtl_cleanup.rst`) and of layout run 12, and revision B from release
run 2 at commit 3d987d4, after the ECO's slew repair. The commits between
them change only the testbench and revision B's ECO stage; the new
testbench test's figures come from `runs/bench_full_load.rst`.
**Neither revision is signed off.** The base's whole sign-off ends
SIGNOFF OPEN with 24 checks passed and only the listed misses, and
revision B's ends SIGNOFF OPEN with 25 checks passed and only the base's
listed misses. Every miss stands in `signoff/pending` with its figure and
cause. SRAM figures rest on the SRAM's typical-only
view and are estimates.

| Target (specification) | Limit | Base | Revision B | Run |
|---|---|---|---|---|
| Setup at ss, 1.60 V, 100 C, 5 % OCV, 0.3 ns uncertainty, `func` | 10 ns, slack >= 0 | +0.049 ns | +0.040 ns | release runs 1 and 2 |
| Setup at tt and ff, `func` | slack >= 0 | +2.09 ns, +2.92 ns | +2.20 ns, +2.96 ns | same |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.076 ns (ff) | +0.076 ns (ff) | same |
| Scan shift, both clocks at 25 MHz, 10 ns port budgets | slack >= 0 | setup +1.30 ns, hold +0.116 ns | setup +1.20 ns, hold +0.113 ns | same |
| Hit ports 4.0 ns, road ports 4.5 ns, AXI4-Lite 10 ns | held in the SDC | sign-off `sdc`, `constrained` and `slack` pass; port register skew 0.27 ns | as the base | same |
| Slew 1.0 ns (SDC) and Liberty's load limits | 0 over | 0 over (worst 0.76 ns) | 0 over | same |
| Clock pin slew at tt | 150 ps | 94 ps | as the base (tree frozen) | same |
| Static IR drop per rail, 8 mW per SRAM | 3 % | 0.055 % (242 mW on the workload) | 0.055 % | same |
| Starting utilization | 58 % | **36 %**: no arrangement routed at 58 % | same outline | layout runs 8 to 11 |
| Die area of the frozen outline | 4.806 mm2 | **5.597 mm2** (2693.3 x 2078.1 um) | same | release run 1 |
| Outline under 7 mm2, width 1.3 x height | | met | met | same |
| Signals on met1 to met4, met5 free | | no signal on met5 | no signal on met5 | release runs 1 and 2 |
| Router DRC and pin access at the macro pins | 0 | 0 | 0 | same |
| KLayout DRC, LVS, antennas | clean | clean | clean | same |
| Throughput, sustained workload (16 hits a plane) | 32 cycles an event | 23.97 | 23.97 | testbench `workload` |
| Throughput, full load (16 hits a plane, 32 fetches) | 32 cycles an event | **37.88** | **37.88** | testbench `full_load` |
| Testbench runs on the RTL | all pass | 11 of 12 (`full_load` fails) | 11 of 12 | release runs 1 and 2 |
| Gate-level simulation, four starts | all pass | 22 of 24 (`full_load` on both netlists) | 22 of 24 (the same) | same, and `runs/bench_full_load.rst` |
| Coverage, lines and branches | 90 % | not judged while `full_load` fails; 98.9 % and 99.0 % without it | same | `runs/bench_full_load.rst` |
| Mutants, all and control | 26 of 30, 14 of 20 | not judged while `full_load` fails; 28 of 30 and 20 of 20 without it | same | `runs/bench_full_load.rst` |
| Cells, about 85,000 | ceiling 170,000 | 57,434 synthesized, 74,976 placed | 59,220 synthesized, 75,061 placed | release runs 1 and 2 |
| ECO cells added plus moved | 250 | | 186 (128 added, 58 moved; 50 removed, 113 resized) | release run 2 |
| ECO netlist equal to revision B's RTL | proved | | proved (equivalence checker, 34 s) | `make eco-equiv` in release run 2 |
| Scan shift through every chain | pass | 16 chains pass | 16 chains pass, chain 14 grows to 867 | `make scan-check`, `make eco-scan-check` |

## What is closed and what is open

Closed in both revisions: setup and hold at every corner in both modes
with the specification's uncertainties and 5 % OCV, slew and load limits,
clocks, port budgets, crossings, constraints, equivalence of the layout
netlist with the RTL, routing, antennas, LVS, power and IR drop. Setup at
ss was closed in the base by a timing ECO stage on the routed database
(`runs/closure.rst`), and in revision B by the ECO's own sizing
(`runs/eco_revb.rst`). Revision B's ECO stays within its goal (186
cells added plus moved against 250), keeps the macros, clock tree, pins
and outline, and is proved equal to revision B's RTL. Our own checks pass:
the floorplan and scan check (but for utilization), the scan shift
simulation through all 16 chains, the four-state reset check and the clock
report.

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
- **Clock latency.** The tree is balanced (gated and free branches within
  0.15 ns), but its latency at ss grew to 5.4 ns and was not shortened.

Weaknesses that no check catches: the two surviving mutants listed in
`runs/bench_full_load.rst` (stuck read enables of plane 2 that the plane
mask hides; the lost reset of the level-1 queue's `read_pending` is caught
since commit 75e97d3), one revision-B fault that the testbench cannot
reach (an override flag set with no level-3 request), and SRAM figures that
rest on a typical-only view. Revision B's first release run failed on one
net over the slew limit that the ECO stage had not checked; the stage now
repairs and counts slew and load misses on the nets it changes.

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
again. Base logic cells on the paths that the change makes miss setup are
sized, at placement and in two rounds on the routed result with the wires
extracted at ss; the nets that the ECO changed, and their drivers, get
their slew and load repaired; registers, SRAMs, the clock tree and every
other net stay as they were. `make eco-equiv` and `make eco-scan-check` check the result, and
`make eco` also writes the frozen exceptions of `signoff/road_finder_revb.toml`
from its report. `rtl/` never changes for revision B.

`make views` builds the hand-off views of both revisions (GDS, an abstract
LEF, Liberty at ss, tt and ff, netlists, SPEF per corner and the SDC of each
mode) in `build/views`, and `doc/integration.rst` tells the chip team how to
use them. `make signoff` rebuilds both revisions from a clean checkout, the
ECO included, and runs the whole sign-off of each and our own checks; it
prints each part's result and time, and fails if any part failed
(`runs/make_signoff.rst`).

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
failed, and fails if any step did. A dry run of `.ci/run` in a fresh clone
of commit f274bc0 with an empty HOME, alone on the machine, passed all 8
steps in 1,624 s (27 minutes): testbench with coverage and mutants 967 s,
synthesis 26 s, layout 667 s and its checks 890 s, early check 116 s,
equivalence 29 s, scan shift 6 s. An earlier dry run, with the steps in
series, took about 65 minutes.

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
- `runs/`: run table (`runs.csv`), sign-off figures (`signoff.csv`, written only by `signoff run --record`) and a record of each run that decided something
