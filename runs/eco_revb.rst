ECO of revision B on layout run 7
=================================

Revision B lets level 2 win the map read ports when its queue holds more
than 384 roads and records each override in ``STATUS.level2_priority``.
The RTL change is ``eco/revb.patch``, and ``make eco`` applies it to the
routed database of layout run 7 (93,134 cells, setup -0.64 ns at ss in
sign-off run 2). Both runs below used a copy of that layout taken before the
base was rebuilt, with ``BASE`` naming the copy. The SRAM views are typical
only, so every timing figure that involves an SRAM is an estimate.

Logic patch
-----------

Revision B's RTL synthesizes to 59,232 cells (the base to 57,446). Register
names match the base, and gate and net names do not. We simulate both
netlists with the same random values on ports, registers and SRAM outputs,
with ``scan_en`` at 0, and compare every register input, clock-gate enable,
SRAM input and output port. About 300 endpoints differ, all in the arbiter's
fan-out (the level-2 and level-3 queues and engines, the map read ports and
slices) and in the CSR read data, plus the new flop.

The search rewires base pins onto nets built from revision B's gates, one
pin a round, taking the rewire that removes the most mismatching patterns
and breaks none, and copies whatever is left. Every new gate reuses a base
net of the same function where one exists. The patch is then simulated
again on fresh values.

In run 1 the patch passed 16,384 fresh patterns, and the equivalence check
of the routed result ended INCONCLUSIVE (exit 2) after 15 minutes. It named
six differing points and suspect gates in the level-3 queue's entry count,
where the pop now waits for the grant. The override is active in about one
pattern in a hundred, and a carry into a high count bit needs the low bits
all ones as well, so the greedy rewires had been fitted to too few cases.
The search now checks each patch on 65,536 fresh patterns, copies the cones
of the endpoints that fail, and starts again with those patterns added. Run
2 took four searches:

.. code-block:: text

   search with 32768 patterns ... check with 65536 fresh patterns: 3 endpoints differ
   search with 98304 patterns ... check with 65536 fresh patterns: 2 endpoints differ
   search with 163840 patterns ... check with 65536 fresh patterns: 2 endpoints differ
   search with 229376 patterns
   changed endpoints: 306, new: 2, gone: 0
   check with 65536 fresh patterns: 0 endpoints differ
   patch: 186 gates, 1 registers, 68 pins rewired, 232 gates removed

The failing endpoints were ``count[5]`` to ``count[9]`` of the level-3
queue. Two earlier faults of the search were also caught by the fresh
check: the new flop's output took a net name that the base used for another
net (44 endpoints differed), and new gates were not counted as loads when
dead gates were swept.

Layout
------

The new cells start at the centre of the cells they connect to and are
legalized with every base cell locked. The repair that follows holds every
base cell and every untouched net, so it buffers and sizes only the new
logic and the nets whose pins changed. Clock buffers are barred there, and
setup is repaired by sizes and pin swaps alone. Run 2's report:

.. code-block:: text

   logic: 187 cells added, 232 removed, 68 pins rewired
   clock: u_csr.status_level2_priority$_DFFE_PP0P_ on leaf buffer clkbuf_leaf_843_clk
     (sky130_fd_sc_hd__clkbuf_8), net clknet_leaf_843_clk, 30.3 um away, 2 to 3 sinks
   scan: u_csr.status_level2_priority$_DFFE_PP0P_ after
     u_road_search.u_seed_serializer.g_group\[0\].rows\[967\]$_DFF_P_ and before
     u_road_search.u_seed_serializer.g_group\[0\].rows\[1\]$_DFF_P_ in chain 14, 8.7 um away
   scan: chain 14 grows to 867 flops
   routing: 484 nets with changed pins rerouted
   cells: 241 added, 232 removed, 0 moved

The 241 added cells are the patch's new gates and flop and 54 repair
buffers. Detailed routing ended with 0 violations. A first layout without
repair reached -11.8 ns at ss, because an ``inv_1`` of the patch drove 41
loads and a base ``or2_0`` took 21 rewired loads. A repair that also
buffered for setup added 256 cells for -1.79 ns, over the limit of 250.

Checks of run 2
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Base (sign-off run 2)
     - Revision B, ECO run 2
   * - Equivalence with revision B's RTL, ``scan_en`` at 0
     -
     - EQUIVALENT (exit 0), 35 s
   * - Scan shift, every chain
     - pass
     - pass, chain 14 at 867 flops
   * - Setup at ss, func
     - -0.64 ns, 22 endpoints
     - -2.34 ns, 95 endpoints, -47.36 ns in all (tt +1.33, ff +2.30)
   * - Hold, worst corner
     - +0.067 ns
     - +0.067 ns (ff)
   * - Sign-off routing (router DRC, pin access)
     - pass
     - pass, 0 router violations
   * - Sign-off macros, grid
     - pass
     - pass
   * - Sign-off frozen (placement, clock tree, pins, outline)
     -
     - pass, with the 232 removed gates and the new flop excepted
   * - Cells added plus moved (goal 250)
     -
     - 239 + 0 (the stage's own count is 241)
   * - Nets rerouted (sign-off's count)
     -
     - 1,263
   * - Testbench on revision B's RTL
     - 12 of 12
     - 10 of 12

The worst setup path runs from ``u_road_search.u_level3.credit_ok`` to
``u_road_search.g_queue[1].u_queue.read_pointer[8]``. The grant now waits
for the level-2 road count comparison, and this path was the base's worst
already. It is open.

Sign-off ran as ``--only routing,slack,frozen,macros,grid,goals`` with
``-D layout=`` and ``-D base=`` naming this run. The goals check fails on the
base's bench and die-area goals, which need the whole run. The testbench
runs ``csr`` and ``reset_axi`` fail because they expect the base revision's
``VERSION`` (0x5246_0100): the testbench does not yet select revision B's
behaviour, and no run has filled the level-2 queue past 384 roads (the
largest count seen was 224).

Not done
--------

- Antennas, DRC, LVS, power and IR drop were not run on the ECO layout, and
  the whole sign-off was not run.
- The ``[frozen]`` exceptions name the 232 gates removed from layout run 7
  and the new flop. A new base layout gives a new patch, and the list must
  be taken again from the "removed" part of ``build/eco/reports/eco.rpt``.
- The ECO has not run on the new base layout.

ECO on layout run 12
--------------------

The first ECO on layout run 12 (after its timing ECO stage) did not close.
The search gave 297 gates, one flop, 128 moved pins and 317 removed gates,
and the stage added 494 cells (about 196 of them repair buffers), far over
the 250 that the specification allows. The equivalence check ended
INCONCLUSIVE (exit 2) after 300 s, with differing points in the level-3
queue's count bits, as on the development base.

The cause is that the base's synthesis folded ``level3_grant =
level3_request`` into the level-3 engine, its queue's pop and the map read
slices. Revision B's grant then reaches about 300 register inputs, and the
greedy search copied whole cones of revision B to mend them. We now try a
narrower step first. The override is taken from the input of the new status
flop and built once in the base (11 gates, mostly the ``> 384`` compare).
Then every base net X in the fan-in of a changed endpoint is tried as X &
!override or X | override, where revision B holds that function too, on all
its pins at once or pin by pin. A move is kept when it removes mismatching
patterns and breaks none, as in the general search, which then mends what is
left (the SRAM address muxes and two CSR read bits). Each new gate takes the
earliest copy of X in topological order, because a pin of a repair buffer that
drives a later copy would close a loop. The check for such loops was seen to
fail on the first try, which took the source from the first pin. Two faults
of the dead-gate sweep were also fixed: a removed gate with a moved pin freed
its base net twice, and moves on removed gates were kept in the patch.

.. code-block:: text

   targeted: override is u_csr._0182_ of revision B, eco_net_10 in the base, 55 patterns, 11 gates
   targeted 1: 9 pins of net18563 onto eco_net_11 (or), 6291 patterns mended, 776 left
   targeted: 19 gates, 28 pins rewired, 18 endpoints left
   check with 65536 fresh patterns: 0 endpoints differ
   patch: 62 gates, 1 registers, 44 pins rewired, 50 gates removed
   cells: 167 added, 50 removed, 1 moved

The search now walks endpoints and nets in sorted order, so two runs with
different hash seeds gave the same patch. The stage was run by hand in a copy
of the ECO folder with ``BASE`` naming layout run 12, and the checks below
are on that copy.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO on layout run 12
     - Before
     - After
   * - Patch gates, flops, moved pins, removed gates
     - 297, 1, 128, 317
     - 62, 1, 44, 50
   * - Cells added, removed, moved (the stage's count)
     - 494, 317, 1
     - 167, 50, 1
   * - Equivalence with revision B's RTL, ``scan_en`` at 0
     - INCONCLUSIVE (exit 2) after 300 s
     - EQUIVALENT (exit 0), 44 s
   * - Scan shift, every chain
     - not run
     - pass, chain 7 at 867 flops
   * - Detailed routing violations
     - 0
     - 0
   * - Setup at ss, func (router's extraction)
     - -1.01 ns, -14.64 ns in all
     - -1.63 ns, -34.01 ns in all
   * - Hold
     - +0.08 ns
     - +0.08 ns

.. code-block:: text

   u_map_ram_1.u_macro/addr1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)   14.56   16.20   -1.63 (VIOLATED)
   u_road_search.g_plane[2].u_slice.nibble_q[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   14.12   15.50   -1.38 (VIOLATED)
   u_road_search.g_queue[1].u_queue.read_pointer[7]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   13.87   15.20   -1.33 (VIOLATED)

Setup is worse than with the earlier patch, whose copied cones were new
gates that the repair could size. The worst path starts at the level-3
queue's ``head_valid`` and passes through the override gate into the SRAM
address mux of the map read ports, where the base had the bare request, and
the base gates on it are held by the repair. Setup is open.

Sign-off ran as ``--only frozen,goals`` with ``-D layout=`` naming the copy.
It counted 164 cells added plus moved (the stage's own count is 168), within
the goal of 250. Its frozen check failed only on its exceptions, which still
name the 317 gates of the earlier patch: 18 of this patch's 50 removed gates
are missing from the list and 284 names match no change. A ``make eco``
writes this patch's list from the ECO report. Slack,
routing, antennas, DRC, LVS and the rest of sign-off were not run on this
layout.

``make eco`` from the committed files, at the stage's 5 threads, then gave
the same patch and a DEF and netlist equal byte for byte to the hand run.
``make eco-equiv`` proved the ECO netlist equal to revision B's RTL in 61 s
and ``make eco-scan-check`` passed on all 16 chains (chain 7 grows to 867
flops, and the new flop joins the leaf buffer ``clkbuf_leaf_766_clk``, a
clkbuf_8 51.1 um away).
Sign-off's frozen check then named one base buffer that the legalization of
the new cells had moved by one site (``rebuffer667``). The frozen
exceptions now also list such cells, found by comparing the two DEFs, and
the check passes with 164 cells added plus moved against the limit of 250.
Setup at ss stays open at -1.52 ns on 48 endpoints in sign-off's own
timing, from the level-3 engine's slot count through the override gate to
a map SRAM's read address.

Setup closure of the ECO
------------------------

The miss of -1.52 ns had two causes, read from sign-off's worst paths on
the layout above. The targeted step gated the level-3 request's net
``net18563`` as ``net18563 | override``, and the override is an AND whose
terms include that same request and the level-2 count compare (``road_count
> 384``). Four new gates (``nand2``, ``or2``, ``inv``, ``or2``) stood on paths
that the base had closed with about 0.05 ns to spare. And each new gate
stood at the centre of every pin that it touched, so that the wires between
them ran about 400 um further than a straight path, with 1.5 ns between the
level-3 slot count and the base's ``or2`` into the map port muxes.

``make eco`` (commit 0b5123d) now does four things more:

1. The override is flattened into the terms of its AND, each gate's truth
   table read from its Liberty function: seven terms, ``!_0420_, net18562,
   !_0522_, _4078_, _2694_, _2695_, !eco_net_8``, where ``net18562`` is the
   level-3 request (the inverse of ``net18563``) and ``eco_net_8`` the count
   compare. For each gated net a term is dropped where the gated value stays
   the same in every simulated pattern: ``X | (!X & Y)`` equals ``X | Y``.
   The level-3 request's term leaves all eight gated nets, and ``!_0420_``
   leaves seven of them. The equivalence check of the result is the proof.
2. The latest term by topological rank (the count compare) enters a
   two-input NOR behind an AND of the others, in place of the inverted input
   of an ``and4b``, which took 1.02 ns at ss.
3. Each new cell is placed at the mean of one point a net: the driver of
   each input net and the centre of the loads of its output net, in eight
   passes, so that a gate sits between where its signals come from and where
   they go. Legalization still moved 22 cells over 12 rows (at most 259 um),
   where no site near the mean was free.
4. The base's logic cells on the paths that still miss are sized too, with
   registers, SRAMs, the clock tree and every untouched net held, so nothing
   of the base is buffered or rewired: three rounds on placement estimates
   (101 cells), then two rounds on the routed ECO with the wires extracted
   at ss (21 cells), each followed by the routing of the resized cells'
   nets. A resized cell that no longer fits in place is moved by
   legalization, and counts as moved.

.. code-block:: text

   patch: 68 gates, 1 registers, 44 pins rewired, 50 gates removed
   logic: 69 cells added, 50 removed, 37 pins rewired
   clock: u_csr.status_level2_priority$_DFFE_PP0P_ on leaf buffer clkbuf_leaf_720_clk
     (sky130_fd_sc_hd__clkbuf_8), net clknet_leaf_720_clk, 54.7 um away, 4 to 5 sinks
   scan: chain 14 grows to 867 flops
   setup: 101 cells of the base resized
   routing: 458 nets with changed pins rerouted
   routed setup: round 1, worst slack -0.526 ns at ss
   routed setup: round 1, 19 cells resized
   routed setup: round 2, worst slack 0.062 ns at ss
   routed setup: round 2, 2 cells resized
   cells: 129 added, 50 removed, 58 moved, 114 resized

The trials that led there, each ``flow/eco.tcl`` on layout run 12 in a
folder of its own, with setup at ss in the router's extraction:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ECO
     - Setup at ss
     - Added
     - Moved
   * - ``make eco`` at commit 5c015f6 (above)
     - -1.63 ns
     - 167
     - 1
   * - terms dropped (1)
     - -1.12 ns
     - 167
     - 1
   * - and base cells sized at placement (4), all cells free
     - not routed: 4,267 cells resized
     -
     -
   * - and base cells sized at placement (4), cells on missing paths only
     - -0.55 ns
     - 173
     - 56
   * - and the routed rounds
     - -0.24 ns
     - 173
     - 59
   * - and placement between drivers and loads (3)
     - -0.17 ns
     - 128
     - 66
   * - and the NOR for the latest term (2): ``make eco`` at 0b5123d
     - +0.10 ns
     - 129
     - 58

``make eco`` gave a DEF equal byte for byte to the last trial's.
``make eco-equiv`` proved the ECO netlist equal to revision B's RTL in 35 s
(``equivalence: pass``), and ``make eco-scan-check`` passed on all 16
chains (``SCAN SHIFT PASS``). Detailed routing ended with 0 violations, and
hold at ff read +0.08 ns.

Sign-off then ran on ``build/eco`` as ``--only slack,frozen,routing``
(``build/signoff_revb_check``, SIGNOFF PARTIAL, all three checks passed):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 296 s
           note: placement: frozen.except allows 108 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        45 of 45 items passed, 623 s
   PASS  routing      6 of 6 items passed, 1302 s
   figures: wire_length_um=4.9724e+06 period_ns=10 setup_slack_ns=0.040245 hold_slack_ns=0.07642
   cells_added 122, cells_removed 50, cells_resized 113, cells_moved 58, nets_rerouted 1896, router_violations 0

Setup at ss is +0.040 ns in sign-off's own timing (the router's extraction
read +0.10), hold at ff +0.076 ns, shift setup +1.20 ns and hold +0.113 ns.
Sign-off counts 122 cells added and 58 moved, 180 against the goal of 250
(the stage's own count of added cells, 129, also takes in the seven
antenna diodes that the router placed, which sign-off does not count). The whole sign-off of this layout is in
``runs/make_signoff.rst``.

Slew and load on the routed ECO
-------------------------------

The whole sign-off of that layout (release run 1 in
``runs/make_signoff.rst``) failed ``electrical`` on one net: the ECO had
added ``eco_cell_44`` (``o22a_2``) as a load at the end of a long wire of
the base net driven by ``_6406_/SUM``, and both pins read 1.004 ns at ss
against the SDC's limit of 1.0 ns. The stage had checked setup and hold on
its routed result, never the slew and load limits, and the partial check
above did not run ``electrical``.

Since commit ec8b903 the stage repairs those limits on the routed ECO,
before the routed setup rounds and once more after them if any limit is
missed. Only the nets that the ECO changed (457 at that point) and the
logic cells that drive them (387) are left free; every other net and cell
is held. ``repair_design`` then works at a margin of 10 % of the limits, so
that a driver is sized up or a net buffered where its slew or load comes
within 0.1 ns or 10 % of the limit, and the nets on every changed or new
cell are routed again. The stage ends by counting the slew and load misses
at ss in the router's extraction and writes them to
``reports/eco_limits.rpt``.

A trial of the stage on the same base (the flow's database of release run
1) gave:

.. code-block:: text

   routed limits: 457 changed nets and 387 drivers free, margin 10 %
   routed limits: 1 cells resized, 4 buffers added
   routed setup: round 1, worst slack -0.526 ns at ss
   routed setup: round 2, worst slack 0.062 ns at ss
   last routed limits: 481 changed nets and 409 drivers free, margin 10 %
   last routed limits: 1 cells resized, 2 buffers added
   routed limits: 0 slew and load misses at ss, worst setup slack 0.101 ns
   cells: 135 added, 50 removed, 58 moved, 114 resized

The sizing for setup loaded two drivers again, so the last round ran: in
all, two drivers were sized up and six buffers added.

Sign-off on it, ``--only electrical,slack,frozen,routing,antenna,placement``,
passed all six checks: 0 slew, load or fanout misses (worst slew 0.71 ns at
an SRAM address pin, as in the base), setup at ss +0.040 ns, hold +0.076
ns, frozen with 128 cells added, 50 removed, 113 resized and 58 moved (186
of 250) and 1,909 nets rerouted, 0 router violations. The frozen exceptions
that ``make eco`` writes did not change, since the buffers are new cells.

ECO on layout run 13j (release 1.1)
-----------------------------------

Release 1.1's base changed the RTL, so revision B's ECO was made again on
the new routed base. The first attempts found the same problem as on
layout run 12, only larger: synthesis had folded the grant into the level-2
queue's new logic, so the search needed 151 gates and the routed ECO missed
setup by 1.22 ns with 262 cells added and 17 moved (layout run 13e). Three
changes to the base, each laid out again, made the ECO local:

* the grants of the map read arbiter leave through buffers that synthesis
  keeps (``rtl/keep_buffer.sv``), so that they are nets of their own;
* the grant logic takes "level 2 first" already, from an enable that a kept
  buffer holds low (a count comparator in front of it on revision B's side
  left the ECO at -0.65 ns, from the road count through the grant into the
  queue's counters);
* the level-2 queue keeps a registered flag of more than 384 roads, which
  equals the count's compare in every cycle (RTL assertion ``a_roads_over``),
  so that revision B's rule starts at a register.

Layout joins a buffer of a constant to the constant, so on the routed base
the enable is a tie net at one input of the arbiter's AND. ``eco/tie_kept.py``
finds, for each kept buffer that revision B ties to the other constant, that
buffer or the inputs that it drove in the synthesized base, puts the constant
on them in the netlist that the search reads, and adds a tie cell and the
moved pin to the patch. The search then sees only the status register.

.. code-block:: text

    tie: u_road_search.u_arbiter._03_/B from _5068_ to 1
    changed endpoints: 2, new: 2, gone: 0
    patch: 22 gates, 1 registers, 2 pins rewired, 19 gates removed
    cells: 36 added, 19 removed, 17 moved, 29 resized
    routed setup: round 2, worst slack -0.082 ns at ss

How the cells are counted: "added" are the patch's gates, the new register,
the tie cell and the buffers and diodes of the ECO's own repairs; "removed"
are base gates that the patch made dead; "moved" are base cells whose place
differs between the base and the ECO DEF, which legalization of the new cells
pushed by a site or a few; "resized" are base cells given another size of the
same footprint height in their own place. Sign-off's goal counts added plus
moved. A resize in place changes the master but not the location or the
orientation, and the frozen placement check compares locations, so resized
cells are not exceptions; moved and removed cells are, and ``make eco`` writes
them into ``signoff/road_finder_revb.toml``.

The remaining -0.08 ns (router extraction) lies on paths from the level-2
queue's head through the level-3 grant into the level-3 queue's read
pointer: with the enable tied low those paths carried a constant in the base,
so the base's repair never worked on them, and the ECO's sizing rounds,
which may not move or buffer base cells, stopped there. A base whose enable
is a register rather than a tie would have them timed and repaired in the
base, and is the next step. ``make eco-equiv`` did not prove the ECO
netlist equal to revision B's RTL (INCONCLUSIVE, see ``runs/make_signoff.rst``).

ECO on layout run 14 (release 1.1, second base)
-----------------------------------------------

Two faults of the ECO on 13j had one cause each.

*The status register.* ``eco/find_patch.py`` judged its patch by random
patterns alone. The clearing write of ``STATUS.level2_priority`` needs a
write strobe, data bit 1 and the 10-bit address of ``STATUS`` at once,
which the biased random values almost never gave, so the search took the
register's own output for the term "clear or not set" and dropped the
clear. The search now proves each candidate, endpoint by endpoint, for every
endpoint that the patch reaches: both cones are written as one
combinational miter over the shared sources (register states by name,
memory outputs and ports), and Yosys's SAT solver proves them equal or
returns a counterexample, which joins the patterns with its neighbours (each
with one source inverted) before the search runs again
(``eco/prove_patch.py``). Run again on 13j's base and revision B of
d9e0372, the proof failed the old patch on the status register's input
(one counterexample: a clearing write), and the next search gave a patch
that it proved on all four endpoints (25 gates against 22).

*The setup miss.* With the rule's enable a tied buffer, the base's timing
saw constants on the paths that revision B makes live. In layout run 14 the
enable is a register that the base holds at 0 (``runs/layout_14.rst``);
revision B loads it with 1, and ``eco/tie_kept.py`` ties its input high
like a kept buffer (a register is matched by its name without synthesis's
type suffix, which changes from an enable flop to a plain one).

.. code-block:: text

    tie: u_road_search.u_arbiter.level2_rule$_DFFE_PP0P_/D from \u_road_search.u_arbiter.level2_rule to 1
    changed endpoints: 2, new: 2, gone: 0
    check with 65536 fresh patterns: 0 endpoints differ
    proof: 4 of 4 endpoints equal, 0 not (0 without an answer)
    patch: 28 gates, 1 registers, 2 pins rewired, 17 gates removed
    setup: 51 cells of the base resized
    routed setup: round 2, worst slack 0.104 ns at ss
    cells: 41 added, 17 removed, 7 moved, 55 resized

``make eco-equiv`` proved the ECO netlist equal to revision B's RTL (pass,
33 s), and ``make eco-scan-check`` shifted every chain without error (chain
7 grows to 897 flops).

Sign-off run 9b (``runs/make_signoff.rst``) passed every item of revision
B but ``record``, which failed only on the pending row of revision B's
release 1.0 figures that the same run renewed: equiv and rtl on all 13,552
registers, gate-level ``level2_priority`` from all four starts, setup at ss
+0.027 ns, frozen 5 of 5 with 48 cells added plus moved (41 added, 7
moved; 17 removed, 53 resized in sign-off's count).

ECO on layout run 15 (release 1.2)
----------------------------------

``make eco`` on layout run 15 found the same patch (28 gates, 1 register,
2 pins rewired, 17 gates removed; 4 of 4 endpoints proved) and closed it
at +0.163 ns at ss after routing:

.. code-block:: text

    setup: 13 cells of the base resized
    routing: 132 nets with changed pins rerouted
    routed limits: 4 cells resized, 4 buffers added
    routed setup: round 1, worst slack 0.163 ns at ss
    cells: 43 added, 17 removed, 5 moved, 13 resized (0 sized back to the base's master)

The new flop joined ``clkbuf_leaf_333_clk`` 41.4 um away and scan chain 14,
which grows to 898 flops. ``make eco-equiv`` passed and ``make
eco-scan-check`` shifted every chain. Sign-off run 11b counts 48 cells added
plus moved and 13 resized (``runs/make_signoff.rst``).

*The resize count.* In release 1.1 ``make eco`` reported 55 resized cells
and sign-off 53. The ECO's report counted every cell that any round sized,
while sign-off compares the final master with the base's. The report now
leaves out a cell that a later round sized back to its base master and
says how many there were. Run again with this flow on release 1.1's base
(layout run 14, rebuilt with ``flow/trials/release_1_1.tcl``, in a
separate worktree), the ECO reported ``41 added, 17 removed, 7 moved,
53 resized (2 sized back to the base's master)``, which is sign-off's count.
That run stopped afterwards at the frozen exceptions, because the copy of
the base held no final DEF; its ECO is not used anywhere else.

ECO on layout run 16 (release 1.3)
----------------------------------

The patch applies to release 1.3's RTL with its clock gates, and ``make
eco`` on layout run 16 found a patch of 25 gates, 1 register and 3 rewired
pins, with 22 gates of the base removed, and closed it at +0.139 ns at ss
after routing, with no cell of the base resized:

.. code-block:: text

    logic: 25 cells added, 22 removed, 3 pins rewired
    routing: 86 nets with changed pins rerouted
    routed limits: 0 cells resized, 0 buffers added
    routed setup: round 1, worst slack 0.139 ns at ss
    cells: 29 added, 22 removed, 0 moved, 0 resized (0 sized back to the base's master)

The new flop joined ``clkbuf_leaf_3_clknet_stage_spine_3`` 27.6 um away, a
leaf below the matched stage of the spine's fourth tap and so on a branch
that no clock gate reaches (review row CG-8), and scan chain 14, which
grows to 899 flops. Its reset joins the core reset tree's root net, which
the layout keeps from repair; the ECO lifts that hold for the one
connection. ``make eco-equiv`` passed (34 s) and ``make eco-scan-check``
shifted every chain without error. Sign-off run 13b counts 26 cells added
plus moved (``runs/make_signoff.rst``).

ECO on layout run 17 (release 1.4)
----------------------------------

The patch applies unchanged to release 1.4's RTL. ``make eco`` on layout
run 17 found a patch of 28 gates, 1 register and 2 rewired pins, with 19
gates of the base removed, and closed it at +0.125 ns at ss after routing,
sizing 21 cells of the base on the paths that the change made miss setup:

.. code-block:: text

    logic: 30 cells added, 19 removed, 3 pins rewired
    routing: 100 nets with changed pins rerouted
    routed limits: 1 cells resized, 1 buffers added
    routed setup: round 1, worst slack -0.583 ns at ss
    routed setup: round 2, worst slack 0.125 ns at ss
    routed limits: 0 slew and load misses at ss, worst setup slack 0.125 ns
    cells: 35 added, 19 removed, 6 moved, 21 resized (0 sized back to the base's master)

The new flop joined ``clkbuf_leaf_21_clknet_stage_spine_3`` 85.2 um away, a
leaf below a matched stage of the spine and so on a branch that no clock
gate reaches, and scan chain 1, which grows to 899 flops. Its reset joins
``core_reset_leaf_111``, the nearest leaf of the planned core reset tree,
181.4 um away. The first ECO on this layout joined it to the tree's root
instead, as on layout run 16: the root's wire grew from 1,107 to 1,618 um
and its first tap's input reached 1.06 ns of slew in sign-off, over the
1.0 ns limit, so ``flow/eco.tcl`` now takes the nearest leaf. ``make
eco-equiv`` passed (16 s) and ``make eco-scan-check`` shifted every chain
without error.

ECO on layout run 18 (release 1.5)
----------------------------------

The patch applies unchanged to release 1.5's RTL. ``make eco`` on layout
run 18 found a patch of 31 gates, 1 register and 2 rewired pins, with 18
gates of the base removed, and closed it at +0.163 ns at ss after routing,
sizing 7 cells of the base on the paths that the change made miss setup:

.. code-block:: text

    logic: 33 cells added, 18 removed, 3 pins rewired
    routing: 95 nets with changed pins rerouted
    routed limits: 1 cells resized, 0 buffers added
    routed setup: round 1, worst slack -0.344 ns at ss
    routed setup: round 2, worst slack 0.163 ns at ss
    routed limits: 0 slew and load misses at ss, worst setup slack 0.163 ns
    cells: 38 added, 18 removed, 2 moved, 7 resized (0 sized back to the base's master)

The new flop joined ``clkbuf_leaf_12_clknet_stage_spine_3`` 59.1 um away, a
leaf below a matched stage of the spine, and scan chain 14, which grows to
899 flops. Its reset joins ``core_reset_leaf_89``, the nearest leaf of the
planned core reset tree, 112.2 um away. ``make eco-equiv`` passed (16 s)
and ``make eco-scan-check`` shifted every chain without error.
Sign-off run 18b counts 38 cells added plus moved and ends SIGNOFF OPEN
with only the die area open, setup at ss +0.103 ns (``runs/make_signoff.rst``).
