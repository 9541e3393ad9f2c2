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

## Release 1.1

Release 1.1 changes the RTL for the specification's throughput at full
load, lays the new netlist out in release 1.0's die and makes revision B's
ECO on it again. Its figures come from layout run 13j (`runs/layout_13.rst`,
commit b9ad929), revision B's ECO of commit d9e0372 on it, and the whole
sign-off runs named in the table, run on those in the development checkout
(`runs/make_signoff.rst`). `make signoff` from a fresh clone was not run
for release 1.1. **Neither revision is signed off**; what is open stands
below and, with its figure, in `signoff/pending`.

The throughput change: the seed serializer overlaps events, a buffer's
flop levels are freed when level 1 pops the event's end token, each
binner's merge cache is write-back and holds the words until level 3 frees
the SRAM half, level 2 waits for a half that every plane has written, an end
token leaves an engine together with the road ahead of it, and the level-2
queue keeps three output registers. Seven other forms were built and measured
before this one was chosen (`runs/full_load_analysis.rst`), a review found
no functional fault (`doc/design_review.rst`, rows RV-1 to RV-6), and the
specification's Changes after the freeze records it.

| Target (specification) | Limit | Base | Revision B | Run |
|---|---|---|---|---|
| Setup at ss, 1.60 V, 100 C, 5 % OCV, 0.3 ns uncertainty, `func` | 10 ns, slack >= 0 | +0.378 ns | **-0.032 ns** (4 endpoints) | sign-off runs 8 and 8b |
| Setup at tt and ff, `func` | slack >= 0 | +2.47 ns, +3.20 ns | +2.48 ns, +3.20 ns | same |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.114 ns (ff) | +0.096 ns (ff) | same |
| Scan shift, both clocks at 25 MHz, 10 ns port budgets | slack >= 0 | setup +7.97 ns, hold +0.114 ns | setup +7.98 ns, hold +0.114 ns | same |
| Hit ports 4.0 ns, road ports 4.5 ns, AXI4-Lite 10 ns | held in the SDC | sign-off `sdc`, `constrained` and `slack` pass; port register skew 0.35 ns | sign-off `sdc` and `constrained` pass | same |
| Slew 1.0 ns (SDC) and Liberty's load limits | 0 over | 0 over (worst 0.73 ns) | 0 over | same |
| Clock pin slew at tt | 150 ps | 116 ps | as the base (tree frozen) | same |
| Static IR drop per rail, 8 mW per SRAM | 3 % | 0.055 % (247 mW on the workload) | 0.055 % | same |
| Starting utilization | 58 % | **38.1 %** in release 1.0's die: no arrangement routed at 58 % | same outline | layout run 13j |
| Die area of the frozen outline | 4.806 mm2 | **5.597 mm2** (2693.3 x 2078.1 um) | same | sign-off run 8 |
| Outline under 7 mm2, width 1.3 x height | | met | met | same |
| Signals on met1 to met4, met5 free | | no signal on met5 | no signal on met5 | sign-off runs 8 and 8b |
| Router DRC and pin access at the macro pins | 0 | 0 | 0 | same |
| KLayout DRC, LVS, antennas | clean | clean (DRC and LVS from run 8a) | clean | sign-off runs 8, 8a and 8b |
| Throughput, sustained workload (16 hits a plane) | 32 cycles an event | 20.75 | 20.75 | testbench `workload` |
| Throughput, full load (16 hits a plane, 32 fetches) | 32 cycles an event | 32.00 | 32.00 | testbench `full_load` |
| Testbench runs on the RTL | all pass | 12 of 12 | 12 of 12 | sign-off runs 8 and 8b |
| Gate-level simulation, four starts | all pass | 24 of 24 | **23 of 24**: `level2_priority` fails on the ECO netlist | same |
| Coverage, lines and branches | 90 % | 99.06 % and 99.18 % | 99.07 % and 99.19 % | same |
| Mutants, all and control | 85 % and 70 % | **25 of 30 (83.3 %)** and 19 of 20 | 26 of 30 and 19 of 20 | same |
| Cells, about 85,000 | ceiling 170,000 | 64,688 synthesized | as the base, plus the ECO | same |
| ECO cells added plus moved | 250 | | 52 in sign-off's count (35 added, 17 moved; 19 removed, 27 resized) | same |
| ECO netlist equal to revision B's RTL | proved | | **not proved**: sign-off finds the status register different, `make eco-equiv` inconclusive | `make eco-equiv` |
| Scan shift through every chain | pass | 16 chains pass | 16 chains pass, chain 7 grows to 898 | `make scan-check`, `make eco-scan-check` |

## What is closed and what is open

Closed in the base (sign-off run 8, with DRC and LVS from run 8a): setup
and hold at every corner in both modes with the specification's
uncertainties and 5 % OCV, slew and load limits, clocks, port budgets,
crossings, constraints, equivalence of the layout netlist with the RTL,
routing, antennas, power and IR drop, the testbench on the RTL and on both
netlists with the full-load run at 32.00 cycles an event, and coverage.
Setup at ss was closed by the flow's timing ECO stage on the routed
database (`flow/fix.tcl`) after the clock tree was rebuilt at 14 levels
(mean clock arrival 5.26 ns at ss in sign-off, against 5.36 ns in release
1.0; `runs/layout_13.rst`). Our own checks pass: the
floorplan and scan check (but for utilization), the scan shift simulation
through all 16 chains, the four-state reset check and the equivalence of
the layout netlist with the RTL.

Revision B (sign-off run 8b, on the ECO of commit d9e0372) is **not
closed**. Its ECO stays within its goal (52 cells added plus moved against
250), keeps the macros, clock tree, pins and outline (frozen 5 of 5), puts
its new flop on an existing clock leaf and scan chain (chain 7 grows to
898), and passes the scan shift check, its bench runs on the RTL, coverage
and mutants. But the ECO's set term of `STATUS.level2_priority` is wrong:
in gate-level simulation the bit is set with 384 roads in the level-2 queue
and stays set after a clearing write, and sign-off's `equiv` and `rtl`
items find that register different from revision B's. The level-2 grant
itself is right. Setup at ss misses by 0.032 ns on 4 endpoints.

Open, each with its figure in `signoff/pending`:

- **Utilization and die area.** The RTL freeze fixed the outline at 58 %
  (4.806 mm2). No arrangement routed there (`runs/outline_attempts.rst`),
  and release 1.1 keeps release 1.0's die of 5.597 mm2, now filled to
  38.1 %.
- **Base mutant score.** 25 of 30 (83.3 %) against 85 %. Two of the five
  survivors sit in revision B's spare logic, which the base holds off (the
  arbiter's "level 2 first" stuck at 0, and in the control draw the
  queue's flag update on a push), so no test of the base can see them. The
  others are the serializer's `byte_token` without reset, the stuck read
  enables of plane 2's read slice that the plane mask hides, and one stuck
  term of the binner's drain pick in plane 2. The testbench is held at its
  locked copy, so no test was added; they are listed as weaknesses.
- **Revision B's status register.** The patch search fitted the set term
  of `STATUS.level2_priority` on simulated values, and its own check on
  fresh values passed, but the term is wrong (gate-level `level2_priority`,
  sign-off `equiv` and `rtl`). The fix is a base whose rule inputs (the
  requests and the enable) are nets or registers that the ECO can take as
  they are, so that the set term is the RTL's AND of three kept signals
  (`runs/eco_revb.rst`).
- **Revision B's setup at ss.** -0.032 ns on 4 endpoints, on paths from
  the level-2 queue's head through the level-3 grant that carried the base's
  constant enable, so the base's repair never worked on them.
- **Pins.** 22 pins on the north and south edges (AXI4-Lite, clocks,
  resets, scan) moved by up to 5.52 um against release 1.0 with the zones
  of the larger netlist (`doc/integration.rst`).
- **Release run.** `make signoff` from a fresh clone was not run for
  release 1.1, for lack of time: the sign-off runs above were made on the
  layout and ECO of the development checkout at the commits named. Two
  rebuilds of the same committed flow from scratch gave byte-equal DEF
  files in this release's work (`runs/layout_13.rst`).

Weaknesses that no check catches: the mutant survivors above, the level-2
gate on an unwritten SRAM half that only an RTL assertion covers (the
testbench reaches it in the `csr` run alone, review row RV-5), a full-load
margin of nil (one more idle cycle of the map read port in the measured
window would give 32.03), and SRAM figures that rest on a typical-only
view.

## Building each revision

The base: `make synth` gives the release 1.1 netlist (64,688 cells in
sign-off's count), and `make flow` lays it out from the
floorplan to GDS, picture and layout checks in `build/flow`. The last stage
before fill is a timing ECO on the routed database (`flow/fix.tcl`).

Revision B: `make eco` applies `eco/revb.patch` to a copy of the RTL in
`build/revb`, synthesizes it, finds a gate-level patch against the routed
base (`eco/find_patch.py`, after `eco/tie_kept.py` has tied anew the kept
buffers of the base's spare logic that revision B ties the other way), and
applies it to the base's routed database in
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
failed, and fails if any step did. For release 1.1 no dry run was made;
the layout step now takes the routed repair's extra rounds. For release
1.0, a dry run of `.ci/run` in a fresh clone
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
