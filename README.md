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

![Routed layout of the base revision, layout run 18 (commit 199c08d)](doc/layout.png)

## Release 1.5

Release 1.5 mends one fault of release 1.4. With `axi_clk` stopped
between accesses, a core reset left `s_axi_awready`, `s_axi_wready` and
`s_axi_arready` at the value of the last edge before the stop, so the first
edge after the restart took the access offered before it, and that access
ended with SLVERR and had no effect, however long after the reset. Each
ready is now its register ANDed with the AXI side's view of the core, so
the readies are 0 from the fall of `rst_n` until the core is up again,
whether `axi_clk` runs or not (design review row RC-2). The testbench run
`clock_stop_reset` (seven write and seven read cases, resets of 0.5 to
450 ns with the clock stopped, the access offered before the first edge of
the restarted clock) misses all 14 cases on release 1.4's RTL and none now.
Since the readies now fall asynchronously, the testbench's AXI master takes
them just before each rising edge, and it checks that they are 0 whenever
`rst_n` is low. The layout's timing ECO stage now also routes again the
nets on which the router left a ring of wire, after one that closed through
a flop's pin failed the DRC of the first build (`runs/layout_18.rst`).

Its figures come from layout run 18 (`runs/layout_18.rst`, built from
commit 199c08d) and revision B's ECO on it, and from the whole sign-off runs
18 (base) and 18b (revision B) on them in the development checkout, each
with `--record` (`runs/make_signoff.rst`). Both end SIGNOFF OPEN with only
the die area open. The release run, `make signoff` in a fresh clone of the
release commit 31eb249 (run 19), passed all 11 parts in 4,852 s with the
same verdicts, its `record` items passing against `runs/signoff.csv`, and
its layout and ECO equal to the development build byte for byte. **Neither revision is signed off** (SIGNOFF PASS), since
the outline stays larger than the specification's; what is open stands
below and, with its figure, in `signoff/pending`.

| Target (specification, work item) | Limit | Base | Revision B | Release 1.4 base | Run |
|---|---|---|---|---|---|
| Core reset with `axi_clk` stopped (`clock_stop_reset`) | access waits for the readies and ends OKAY | 14 cases, 0 misses | the same | 14 of 14 cases missed (SLVERR) | testbench |
| Register crossing against short core resets (`short_reset`) | no miss | 490 cases, 0 misses | the same | 490 cases, 0 misses | testbench |
| Gated registers with every gate open (`gates_open`) | same words as with the gates | 53 of 53 words | the same | 53 of 53 words | testbench |
| SRAM address and mask pin slew at ss | 0.5 ns | 0 over (tightest pin 0.38 ns in the views' extraction) | 0 over | 0 over (0.42 ns) | sign-off runs 18 and 18b |
| Setup at ss, 1.60 V, 100 C, 5 % OCV, 0.3 ns uncertainty, `func` | 10 ns, slack >= 0 | +0.116 ns, TNS 0 | +0.103 ns, TNS 0 | +0.156 ns | same |
| Setup at tt and ff, `func` | slack >= 0 | +2.30 ns, +3.05 ns | +2.30 ns, +3.05 ns | +2.34 ns, +3.07 ns | same |
| Hold and removal at every corner, 50 ps uncertainty | slack >= 0 | +0.071 ns (ff, removal at the AXI slave's synchronizer) | +0.071 ns (ff) | +0.098 ns | same |
| Scan shift, both clocks at 25 MHz, 10 ns port budgets | slack >= 0 | setup +1.339 ns, hold +0.112 ns | setup +1.333 ns, hold +0.112 ns | +0.626 ns, +0.112 ns | same |
| Hit ports 4.0 ns, road ports 4.5 ns, AXI4-Lite 10 ns | held in the SDC | sign-off `sdc`, `constrained` and `slack` pass; port register skew 0.45 ns at most | the same | 0.46 ns | same |
| Slew 1.0 ns (SDC) and Liberty's load limits | 0 over | 0 over | 0 over | 0 over | same |
| Power on the workload at tt (sign-off) | 210 mW | 183.1 mW (clock 24.8, sequential 21.1, combinational 18.6, macro 118.7) | 183.2 mW | 182.5 mW | same |
| Clock latency at ss with derates (`make clock-report`) | latest 4.5 ns | 3.78 to **4.63 ns** | as the base (tree frozen) | 3.77 to 4.68 ns | layout run 18 |
| Global clock skew at ss | 0.5 ns | **0.85 ns** (sign-off: 0.87 ns) | 0.87 ns in sign-off | 0.91 ns (sign-off 0.88 ns) | same, sign-off runs 18 and 18b |
| Clock pin slew at tt | 150 ps | 107 ps | 107 ps | 110 ps | same |
| Static IR drop per rail, 8 mW per SRAM | 3 % | 0.044 % | 0.044 % | 0.044 % | sign-off runs 18 and 18b |
| Starting utilization | 58 % | **41.6 %** | same outline | 41.4 % | layout run 18 |
| Die area of the frozen outline | 4.806 mm2 | **5.451 mm2** (2657.9 x 2050.9 um) | same | 5.451 mm2 | sign-off runs 18 and 18b |
| Signals on met1 to met4, met5 free; router DRC and pin access | 0 | 0 | 0 | 0 | same |
| KLayout DRC, LVS, antennas | clean | clean | clean | clean | same |
| Throughput at `LANES` 16, workload and full load | 32 cycles an event with 16 hits a plane, at most 32 fetches and at most 30 seeds an event | 20.75 and 32.00 | 20.75 and 32.00 | 20.75 and 32.00 | testbench; seed bound from the seed-bound run |
| Testbench runs on the RTL; gate-level, four starts | all pass | 15 of 15 (`make bench`); 24 of 24 | 15 of 15; 24 of 24 | 14 of 14; 24 of 24 | same |
| Coverage, lines and branches | 90 % | 99.67 % and 99.25 % (98.9 % and 95.3 % without the three runs outside design.json) | 99.67 % and 99.26 % | 99.67 % and 99.25 % | same |
| Mutants, all and control | 85 % and 70 % | 26 of 30 and 20 of 20 | 26 of 30 and 19 of 20 | 26 of 30 and 20 of 20 | same |
| Cells, about 85,000 | ceiling 170,000 | 64,061 synthesized in sign-off's count; 960,545 um2 of cells in the layout | as the base, plus the ECO | 63,642; 952,517 um2 | same |
| ECO cells added plus moved | 250 | | 38 in sign-off's count (`make eco`: 38 added, 18 removed, 2 moved, 7 resized) | 40 | sign-off run 18b, `make eco` |
| ECO netlist equal to revision B's RTL | proved | | proved: `make eco-equiv`, sign-off `equiv` and `rtl` (13,580 registers) | proved | same |
| Scan shift through every chain | pass | 16 chains pass | 16 chains pass, chain 14 grows to 899 | pass | `make scan-check`, `make eco-scan-check` |

### Release 1.4

Release 1.4 mended two faults of release 1.3: a core reset shorter than a
few `clk` cycles could go unseen by the AXI side (review row RC-1, run
`short_reset`), and the seed serializer's survivor rows loaded on every
edge of their gated clock (CG-14, run `gates_open`). The SRAMs' address and
mask pins were held to 0.5 ns in sign-off again, through the run-time copy
of the SRAM view that sign-off reads. Layout run 17, sign-off runs 15 and
15b, release run 16 of commit 31b55d7.

### Release 1.3

Release 1.3 cut the block's power on the workload from release 1.2's
247.0 mW to 181.3 mW (`runs/power_recovery.rst`): the RTL gates each SRAM
port's clock by its enable and puts 119 clock gates in front of register
groups that load in a minority of cycles (`doc/design_review.rst` rows CG-1
to CG-13), and the layout gets a designed clock distribution
(`flow/clock_tree.tcl`, `runs/clock_tree.rst`) and planned buffer trees for
the scan enable, test mode and core reset (`flow/fanout_trees.tcl`,
`runs/fanout_trees.rst`). Layout run 16, sign-off runs 13 and 13b, release
run 14 of commit f884436.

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

Closed in the base (sign-off run 18, SIGNOFF OPEN with only the die area
open): setup and hold at every corner in both modes with the
specification's uncertainties and 5 % OCV, slew and load limits (the SRAMs'
address and mask pins at 0.5 ns), clocks, port budgets, crossings (the
third reset synchronizer included), constraints, equivalence of the layout
netlist with the RTL, routing, DRC, LVS, antennas, power and IR drop, the
testbench on the RTL and on both netlists with the full-load run at 32.00
cycles an event, coverage and the mutant score. The three runs outside
design.json, `short_reset`, `clock_stop_reset` and `gates_open`, pass on
the RTL; sign-off counts them for coverage and mutants only (design.json
holds the bench's maximum of twelve runs, and `gates_open` holds `scan_en`
at 1, which would shift a netlist's chains). Our own checks pass: the floorplan
and scan check (but for utilization), the scan shift simulation through
all 16 chains, the four-state reset check and the equivalence of the
layout netlist with the RTL.

Closed in revision B (sign-off run 18b): the same items as the base, and
the ECO's own: 38 cells added plus moved against 250, macros,
clock tree, pins, outline and base placement frozen but for the listed
exceptions (the gates that the patch left unused, the base cells that
legalization of the new cells pushed, and the new flop), the new flop
`STATUS.level2_priority` on an ungated clock leaf, on the nearest leaf of
the core reset tree and on scan chain 14 (899 flops), gate-level simulation
of every run on the ECO netlist, and the ECO netlist proved equal to
revision B's RTL (sign-off `equiv` and `rtl`, and `make eco-equiv`). Setup
at ss closes with +0.103 ns against the base's +0.116 ns; the ECO sized
7 base cells on the paths that its patch made miss.

Open (the outline's rows stand with their figures in `signoff/pending`; the
other items are open work that no sign-off item fails):

- **Utilization and die area.** The RTL freeze fixed the outline at 58 %
  (4.806 mm2). No arrangement or cut has routed there (layout runs 8 to 10
  and 15), and release 1.3's netlist with all its cuts asks for more tracks
  there still (94,838 gcell edges over at global route). The search down
  from 5.451 mm2 failed at 5.394 mm2 with 1,194 router violations, so the
  outline stays at 5.451 mm2, filled to 41.6 % (`runs/power_recovery.rst`).
- **Clock tree targets.** The designed distribution meets the levels, the
  clock slew (107 ps) and the clock power (24.8 mW), but misses the latest
  arrival (4.63 ns routed against 4.5), the skew (0.85 ns against 0.5;
  sign-off reads 0.87 ns) and the clock wire (`runs/clock_tree.rst`).
  `axi_clk`'s two gated branches are not balanced (0.78 to 1.77 ns at ss).
- **High-fanout nets.** The planned trees of the scan enable and core reset
  use fewer buffers and less wire than the repair's, but leave more gcell
  edges over the tracks at global route; the maps' clears, selects and
  level-0 bits were not replicated per zone (`runs/fanout_trees.rst`).
- **Global route and the keep-out.** The flow goes to detailed routing
  with gcell edges short of tracks (118 in layout run 18) and requires a
  clean detailed route; `doc/floorplan.rst` says why. The soft blockage at
  the queue column's middle corridor came with release 1.4's third
  attempt, in which it did not help; no build of the closing setting
  without it was made, so what it adds there is not known
  (`runs/layout_17.rst`).
- **Clock gates.** No proof compares release 1.2's RTL with the gated one:
  function rests on each gate's enable being its registers' update
  condition (now the `if` of every gated register, review row CG-14), on
  the assertions of the gates on next-value registers, on the testbench
  runs and on `gates_open`. No run carries a counter into its third byte or
  saturates the level-3 road count (CG-11). The SRAM power saving is the
  Liberty's, which charges every edge alike.
- **Throughput.** The 32-cycle target holds for events of at most 30 seeds
  at `LANES` 16, and the committed full-load case reads 32.00 with 28 of its
  64 events above that bound; other draws by its rule read up to 32.54
  (`runs/seed_bound.rst`). At `LANES` 8, 4 and 2 the full-load run does not
  meet 32.
- **Asynchronous ready fall.** The AXI readies now fall with `rst_n`
  without a clock edge, so a fall of `rst_n` inside the setup and hold
  window of an `axi_clk` rising edge at which a valid is 1 can leave the
  master and the block taking that transfer differently; the integration
  notes say how a chip excludes it. No test covers that window.

Weaknesses that no check catches: the four mutant survivors of each
base's draw over all modules (the serializer's `byte_token` without
reset, two stuck read enables of plane 2's read slice that the plane mask
hides, and a stuck term of plane 2's drain pick), the same four in revision B's, and its survivor in the control draw (the level-2 queue's push-only term held at 0);
`short_reset` moves a reset edge that falls within 0.2 ns of a clock edge
by 0.3 ns, checks only `THRESHOLDS` and `BIN_ENABLE` after the swept resets
(every register after the 50 long ones), and takes a ready held low by a
full slot as a dropped ready, and its handshake log can note a take at an
edge that took nothing (the later real take overwrites it);
`clock_stop_reset` offers each access by calling the master's step by hand
while the clock is stopped, stops the clock always at a falling edge and
drops `rst_n` always at the same time after the stop, uses two delays to
the first edge, and leaves out `axi_rst_n` with the clock stopped and test
mode; its `LANES` 8, 4 and 2 results come from uncommitted copies of the
testbench, since `make bench` does not take `LANES`; the master's new
ready check samples only at falling edges; `gates_open` uses one draw of traffic; the
level-2 gate on an unwritten SRAM half that only an RTL assertion covers
(review row RV-5), a full-load margin of nil, and SRAM figures that rest on
a typical-only view.

## Building each revision

The base: `make synth` gives the release 1.5 netlist (64,061 cells in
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
failed, and fails if any step did. For release 1.5, a dry run of `.ci/run`
in a fresh clone of the release commit 31eb249 with an empty HOME passed
all 8 steps in 2,224 s (37 minutes), sharing the machine with the release
run: testbench with coverage and mutants 2,224 s (the three runs outside
design.json count for coverage and mutants), synthesis 18 s, layout 769 s
and its sign-off checks 328 s, early check 36 s, equivalence 14 s, scan
shift 3 s, four-state reset check 1 s.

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
