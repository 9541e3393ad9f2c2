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

![Routed layout of the base revision, layout run 16 (commit a89c6e9)](doc/layout.png)

## Release 1.3

Release 1.3 cuts the block's power, which the tagger board pays twelve
times. We measured where release 1.2's 247.0 mW go on the workload
(`runs/power_recovery.rst`): two thirds of what can be cut was the SRAMs'
clock pins, whose Liberty charges every edge whether the port is used or
not, the clock pins of flops that load in few cycles, and the clock tree.
The RTL now gates each SRAM port's clock by its enable, with one trailing
edge after each access, and puts 62 more clock gates in front of register
groups that load in a minority of cycles (119 gates in all, reviewed
before layout, `doc/design_review.rst` rows CG-1 to CG-13). The layout
gets a designed clock distribution in place of the tree builder's whole
tree (`flow/clock_tree.tcl`, `doc/floorplan.rst`) and planned buffer trees
for the scan enable, test mode and core reset (`flow/fanout_trees.tcl`).
Function, throughput and the order at the ports are unchanged, and the
outline stays release 1.2's 5.451 mm2, since the search down from it did
not route at 5.394 mm2.

Its figures come from layout run 16 (`runs/layout_16.rst`, built from
commit a89c6e9) and revision B's ECO on it, and from the whole sign-off runs
13 (base) and 13b (revision B) on them in the development checkout, each
with `--record` (`runs/make_signoff.rst`). Both end SIGNOFF OPEN with only
the die area open. The release run, `make signoff` in a fresh clone of the
release commit f884436 (run 14), passed all 11 parts in 4,887 s with the
same verdicts, its `record` items passing against `runs/signoff.csv`, and
its layout and ECO equal to the development build byte for byte. **Neither revision is signed
off** (SIGNOFF PASS), since the outline stays larger than the
specification's; what is open stands below and, with its figure, in
`signoff/pending`.

| Target (specification, work item) | Limit | Base | Revision B | Release 1.2 base | Run |
|---|---|---|---|---|---|
| Power on the workload at tt (sign-off) | 210 mW (15 % under release 1.2) | **181.3 mW** (clock 24.5, sequential 21.1, combinational 17.0, macro 118.7) | 181.3 mW | 247.0 mW | sign-off runs 13 and 13b |
| Clock latency at ss with derates (`make clock-report`) | latest 4.5 ns | 3.91 to **4.78 ns** | as the base (tree frozen) | 5.16 to 6.51 ns | layout run 16 |
| Global clock skew at ss | 0.5 ns | **0.86 ns** (sign-off: 0.91 ns) | 0.91 ns in sign-off | 1.35 ns (sign-off: 0.77 ns) | same, sign-off runs 13 and 13b |
| Clock tree levels, cells, wire at global route | under 15, 2,118, 0.33 m | 12, 1,892, **0.41 m** | as the base | 15, 2,118, 0.33 m | layout run 16 |
| Setup at ss, 1.60 V, 100 C, 5 % OCV, 0.3 ns uncertainty, `func` | 10 ns, slack >= 0 | +0.174 ns, TNS 0 | +0.174 ns, TNS 0 | +0.031 ns | sign-off runs 13 and 13b |
| Setup at tt and ff, `func` | slack >= 0 | +2.29 ns, +3.01 ns | +2.30 ns, +3.01 ns | +2.18 ns, +2.92 ns | same |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.090 ns (ff) | +0.090 ns (ff) | +0.106 ns | same |
| Scan shift, both clocks at 25 MHz, 10 ns port budgets | slack >= 0 | setup +0.883 ns, hold +0.090 ns | setup +0.614 ns, hold +0.090 ns | +1.79 ns, +0.106 ns | same |
| Hit ports 4.0 ns, road ports 4.5 ns, AXI4-Lite 10 ns | held in the SDC | sign-off `sdc`, `constrained` and `slack` pass; port register skew 0.25 ns (clk), 0.47 ns (axi_clk) | the same | port skew 0.16 ns | same |
| Slew 1.0 ns (SDC) and Liberty's load limits | 0 over | 0 over (worst 0.73 ns) | 0 over | 0 over (0.77 ns) | same |
| Clock pin slew at tt | 150 ps | 108 ps | 108 ps | 113 ps | same |
| Static IR drop per rail, 8 mW per SRAM | 3 % | 0.048 % | 0.048 % | 0.055 % | same |
| Starting utilization | 58 % | **41.1 %** | same outline | 40.9 % | layout run 16 |
| Die area of the frozen outline | 4.806 mm2 | **5.451 mm2** (2657.9 x 2050.9 um) | same | 5.451 mm2 | sign-off runs 13 and 13b |
| Signals on met1 to met4, met5 free; router DRC and pin access | 0 | 0 | 0 | 0 | same |
| KLayout DRC, LVS, antennas | clean | clean | clean | clean | same |
| Throughput at `LANES` 16, workload and full load | 32 cycles an event with 16 hits a plane, at most 32 fetches and at most 30 seeds an event | 20.75 and 32.00 | 20.75 and 32.00 | 20.75 and 32.00 | testbench; seed bound from the seed-bound run |
| Testbench runs on the RTL; gate-level, four starts | all pass | 12 of 12; 24 of 24 | 12 of 12; 24 of 24 | the same | sign-off runs 13 and 13b |
| Coverage, lines and branches | 90 % | 98.89 % and 95.44 % | 98.90 % and 95.49 % | 99.07 % and 99.18 % | same |
| Mutants, all and control | 85 % and 70 % | 26 of 30 and 20 of 20 | 26 of 30 and 19 of 20 | 26 of 30 and 20 of 20 | same |
| Cells, about 85,000 | ceiling 170,000 | 64,253 synthesized; 928,206 um2 of cells in the layout | as the base, plus the ECO | 64,496; 930,190 um2 | same |
| ECO cells added plus moved | 250 | | 26 in sign-off's count (`make eco`: 29 added, 22 removed, 0 moved, 0 resized) | 48 | sign-off run 13b, `make eco` |
| ECO netlist equal to revision B's RTL | proved | | proved: `make eco-equiv`, sign-off `equiv` and `rtl` (13,600 registers) | proved | same |
| Scan shift through every chain | pass | 16 chains pass | 16 chains pass, chain 14 grows to 899 | pass | `make scan-check`, `make eco-scan-check` |

### Release 1.2

Release 1.2 measured where the cell area and the wire of release 1.1's
netlist go, cut the largest causes one at a time at the frozen outline of
4.806 mm2 and, since none of these attempts routed there, searched the
outline upward from it (`runs/area_recovery.rst`). The smallest outline that
routed and closed is 2657.9 x 2050.9 um (5.451 mm2), 2.6 % under release
1.1's 5.597 mm2 (layout run 15, sign-off runs 11 and 11b, release run 12 of
commit 6a73367).

### Design changes of release 1.1

Release 1.1 changed the RTL for the specification's throughput at full
load. The seed serializer overlaps events, a buffer's flop levels are freed
when level 1 pops the event's end token, each binner's merge cache is
write-back and holds the words until level 3 frees the SRAM half, level 2
waits for a half that every plane has written, an end token leaves an
engine together with the road ahead of it, and the level-2 queue keeps
three output registers. Seven other forms were built and measured before
this one was chosen (`runs/full_load_analysis.rst`), a review found no
functional fault (`doc/design_review.rst`, rows RV-1 to RV-6), and the
specification's Changes after the freeze records it.

For revision B the base carries the parts of the new priority rule that
lie on the engines' late paths: the level-2 queue's registered flag of
more than 384 roads, and an enable register of the rule that the base holds
at 0. Revision B loads that register with 1 and adds the status flop. The
ECO's patch is proved endpoint by endpoint before it is applied
(`eco/prove_patch.py`), and the ECO netlist is proved equal to revision B's
RTL.

## What is closed and what is open

Closed in the base (sign-off run 13, SIGNOFF OPEN with only the die area
open): setup and hold at every corner in both modes with the
specification's uncertainties and 5 % OCV, slew and load limits, clocks,
port budgets, crossings, constraints, equivalence of the layout netlist with
the RTL, routing, DRC, LVS, antennas, power and IR drop, the testbench on
the RTL and on both netlists with the full-load run at 32.00 cycles an
event, coverage and the mutant score. Power on the workload is 181.3 mW,
26.6 % under release 1.2's, against the work item's 15 %. Setup at ss now
closes at detailed routing within 0.36 ns, and the timing ECO stage
(`flow/fix.tcl`) takes only the last misses. Our own checks pass: the
floorplan and scan check (but for utilization), the scan shift simulation
through all 16 chains, the four-state reset check and the equivalence of
the layout netlist with the RTL.

Closed in revision B (sign-off run 13b): the same items as the base, and
the ECO's own: 26 cells added plus moved against 250, macros, clock tree,
pins, outline and base placement frozen but for the 23 listed exceptions
(22 gates that the patch left unused and the new flop on its clock leaf),
the new flop `STATUS.level2_priority` on an ungated clock leaf and on scan
chain 14 (899 flops), gate-level simulation of every run on the ECO
netlist, and the ECO netlist proved equal to revision B's RTL (sign-off
`equiv` and `rtl`, and `make eco-equiv`).

Open (the outline's rows stand with their figures in `signoff/pending`; the
other items are open work that no sign-off item fails):

- **Utilization and die area.** The RTL freeze fixed the outline at 58 %
  (4.806 mm2). No arrangement or cut has routed there (layout runs 8 to 10
  and 15), and release 1.3's netlist with all its cuts asks for more tracks
  there still (94,838 gcell edges over at global route). The search down
  from 5.451 mm2 failed at 5.394 mm2 with 1,194 router violations, so the
  outline stays at 5.451 mm2, filled to 41.1 % (`runs/power_recovery.rst`).
- **Clock tree targets.** The designed distribution meets the levels (12),
  the cells (1,892), the clock slew (108 ps) and the clock power (24.5 mW),
  but misses the latest arrival (4.78 ns routed against 4.5), the skew
  (0.86 ns against 0.5; sign-off reads 0.91 ns, release 1.2 0.77 ns) and
  the clock wire (0.41 m against 0.33) in all three designed attempts
  (`runs/clock_tree.rst`). `axi_clk`'s two gated branches are not balanced
  (0.76 to 1.80 ns at ss).
- **High-fanout nets.** The planned trees use 467 buffers on the scan
  enable against the repair's 1,184, with 7 % less wire, and 229 on the core
  reset against 584, but the placement with them leaves about 1,100 gcell
  edges over the free tracks at global route against about 250 with the
  repair's trees (detailed routing cleared them). The maps' clears, selects
  and level-0 bits were not replicated per zone (`runs/fanout_trees.rst`).
- **Global route.** The flow goes to detailed routing with gcell edges over
  the tracks left after the reserve (1,097 in layout run 16) and requires a
  clean detailed route; `doc/floorplan.rst` says why.
- **Pins.** The north-edge AXI4-Lite pins and `rst_n`, `scan_en` and
  `test_mode` move 0.92 um along their edges against release 1.2
  (`doc/integration.rst`).
- **Clock gates.** No proof compares the old RTL with the new: function
  rests on each gate's enable being its registers' update condition, on
  the assertions of the two gates on next-value registers, and on the
  twelve testbench runs (review row CG-13). No run carries a counter into
  its third byte or saturates the level-3 road count (CG-11). The SRAM
  power saving is the Liberty's, which charges every edge alike.

Weaknesses that no check catches: the four mutant survivors of each
revision's draw over all modules (the serializer's `byte_token` without
reset, the stuck read enables of plane 2's read slice that the plane mask
hides, and one stuck term of plane 2's drain pick, none of them in the new
gates' enable logic) and revision B's survivor in the control draw (the
level-2 queue's push-only term held at 0); the testbench is held at its locked copy, so
no test was added; the level-2 gate on an unwritten SRAM half that only an
RTL assertion covers (review row RV-5), a full-load margin of nil, and SRAM
figures that rest on a typical-only view.

## Building each revision

The base: `make synth` gives the release 1.3 netlist (64,253 cells in
sign-off's count), and `make flow` lays it out from the
floorplan to GDS, picture and layout checks in `build/flow`. `make
activity` counts register and SRAM port activity on the workload run, and
`make power-report POWER_RUN=DIR` groups a sign-off run's power by class,
clock level and unit. `make
area-report` measures its cell area and wire by unit, class and cause, and
`make trial-NAME` takes a settings file of `flow/trials` to global routing
in a build folder of its own (`make trial-route-NAME` to the routed timing
ECO); these are the attempts of `runs/clock_tree.rst`,
`runs/fanout_trees.rst` and the outline search of
`runs/power_recovery.rst`. The last stage
before fill is a timing ECO on the routed database (`flow/fix.tcl`).

Revision B: `make eco` applies `eco/revb.patch` to a copy of the RTL in
`build/revb`, synthesizes it, finds a gate-level patch against the routed
base (`eco/find_patch.py`, after `eco/tie_kept.py` has tied high the input
of the rule's enable register, which the base holds at 0), proves the patch
equal to revision B's netlist on every endpoint that it reaches with a SAT
miter (`eco/prove_patch.py`, with Yosys; a counterexample goes back into
the search), and applies it to the base's routed database in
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
| `make seed-bound LANES=N` | full-load throughput against the seeds of an event |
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
failed, and fails if any step did. For release 1.3, a dry run of `.ci/run`
in a fresh clone of the release commit f884436 with an empty HOME passed
all 8 steps in 1,937 s (32 minutes), sharing the machine with the release
run: testbench with coverage and mutants 1,021 s, synthesis 11 s, layout
1,393 s and its sign-off checks 510 s, early check 61 s, equivalence 17 s,
scan shift 2 s. Release 1.2's dry run, alone on the machine, took 874 s.

## Tools

Required: the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named with their versions in
`tools/README.rst`, plus OpenROAD and KLayout for pictures and the GDS merge,
and Yosys for the proof of revision B's patch (`make eco`).
Build products go to `build/`.

## Documents

- `doc/specification.rst`: function, formats, pipeline, budgets, resets, floorplan, revision B
- `doc/interface.rst`: ports and registers
- `doc/floorplan.rst`: outline, wire budget, macros, pins, grid, clock tree
- `doc/integration.rst`: pins, port timing, clocks, supply and met5, choosing a revision
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: run table (`runs.csv`), sign-off figures (`signoff.csv`, written only by `signoff run --record`) and a record of each run that decided something
