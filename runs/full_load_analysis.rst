Full load: where the cycles go
==============================

The ``full_load`` run gives 37.88 cycles per event against the 32 of the
specification. We probed the frozen RTL in the simulator to find the cause,
then tried an RTL change in a private copy. The frozen RTL does not contain
this change, and nothing under ``rtl/`` was edited.

The probes were ``$display`` monitors added to a copy of the testbench. They
time every event at each stage and count stalls over the steady window, which
runs from the 16th to the 48th buffer release (32 events). Each figure below
comes from one ``+test=full_load`` run on the stated RTL.

Breakdown on the frozen RTL
---------------------------

Binning itself is not slow. Every plane takes its 16 hits and the
end-of-event word in 17 cycles with no merge read-modify-write, but its port
holds ``hit_ready`` low for 20.7 cycles of every event. In each of those cycles
the plane holds a word and waits for the buffer of event n-2 to be released.
The first hit of event n is taken exactly 2 cycles after that release, in
every event of the window.

.. list-table:: Stages per event, frozen RTL (mean over the window)
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Binning, first hit taken to last end-of-event word taken
     - 17.00
   * - Last end-of-event word to search start
     - 9.72
   * - Search start to the serializer's end token (30.31 seeds)
     - 35.31
   * - End token to level 1 popping it
     - 1.19
   * - Level-1 end-token pop to level-2 end-token pop
     - 8.34
   * - Level-2 end-token pop to level-3 end-token pop (release)
     - 3.00
   * - Latency L, binning end to release
     - 57.56
   * - Release period
     - 37.72

.. list-table:: Stalls over the 1207 cycles of the window, frozen RTL
   :header-rows: 1
   :widths: 60 20

   * - Condition
     - Cycles
   * - Map read port used by level 2 / level 3
     - 536 / 488
   * - Map read port idle
     - 183
   * - of which the level-2 queue was empty
     - 165
   * - of which level 2 was popping an end token
     - 18
   * - Level 2 refused the port because level 3 won
     - 381
   * - Credit or child-mask FIFO stalls, levels 2 and 3
     - 0
   * - Merge read-modify-write cycles, all planes
     - 0
   * - Level-1 queue empty while the serializer was busy
     - 159

Cause
-----

Two loops each take more than 32 cycles an event.

The seed serializer handles one event at a time. It is busy from search start
to 2 cycles after its end token, which is 5 cycles to the first push, one push
per seed, the token, and 2 cycles to arm the next search. At 30.3 seeds an
event that is 37.3 cycles, and it matches the measured period. The search
waits on it (9.72 cycles from binning end to search start). Level 1 pops one
entry per cycle, so the seeds plus the token already take 31.3 of the 32
cycles, which leaves under one cycle per event for gaps at event boundaries.

The buffer loop is the one named in DR-1 of the design review. Event n+2 bins
into the buffer of event n, and binning waits for level 3 to pop the end token
of event n. The loop is 2 cycles to the first hit, 17 of binning, 2 to search
start, 5 to the first seed, 30.3 seeds, about 1 to the level-1 token pop and
about 12 more to the level-3 token pop, which comes to about 69 cycles against
the 64 of two buffers. The plan's estimate of L = 42 assumed far fewer seeds
than the 30.6 an event of this case has.

The map read port has no slack either, because every event needs exactly 32
fetches. Every idle port cycle in the window adds to the figure.

Proposed change
---------------

The change has three parts. Each was measured after it was added.

1. The serializer overlaps events. The end token travels through the row,
   next-byte and current-byte stages as an item of its own, and each stage
   carries its event's buffer and tag. The survivor rows are free once the
   last bin of an event is loaded, so the next search may start in that cycle.
   The level-0 select may also turn as soon as the lanes have given their
   result, so the next search is already armed.
2. The fallback of the architecture, section "Pipeline and throughput". The
   flop levels of a buffer are released when level 1 pops the event's end
   token. Hits go into the level-0 and level-1 flops at once and into a
   16-entry hold FIFO per plane (hit, buffer, end-of-event and the level-1
   occupancy seen at intake). The binner writes the SRAM half from the FIFO
   only after level 3 has released it. Each plane closes an SRAM half
   separately.
3. Level 2 takes an entry of a buffer, end token included, only after every
   plane has written that event into the SRAM half. The flag is set when the
   last plane closes the half and cleared when level 2 pops the end token,
   which keeps level 2 off stale words when level 3 is held by the fitter.

The binner itself is unchanged. It takes the occupancy bit from the FIFO
entry instead of the level-1 map, which gives the same fresh or
read-modify-write choice because hits reach it in the same order.

Results of the prototype
------------------------

.. list-table:: ``full_load`` per step
   :header-rows: 1
   :widths: 50 15 15 20

   * - RTL
     - Cycles per event
     - Port idle in window
     - Cell count
   * - Frozen
     - 37.88
     - 183
     - 57,446
   * - Serializer overlap only, registered start
     - 35.41
     - 105
     - not synthesized
   * - Plus the hold FIFO and the early release of the flop levels
     - 32.91
     - 28
     - not synthesized
   * - Plus the search start in the cycle of the last bin load (proposal)
     - 32.53
     - 19
     - 66,611
   * - Proposal with a 32-entry hold FIFO
     - 32.31
     - 11
     - not synthesized

With the proposal, the other eleven testbench runs pass on the prototype:
``workload`` (9.25 fetches an event, as before), ``random_backpressure``,
``heavy_queues`` (``l2_queue_roads_max`` 223, which was 207), ``level2_priority``,
``latency`` (51 cycles, as before), ``cases``, ``reset_core``, ``reset_axi``,
``csr``, ``merge_cache`` and ``test_mode_reset``. ``full_load`` still fails
at 32.53.

With the 32-entry FIFO, every one of the 11 idle port cycles that remain falls
in a cycle where level 2 pops an end token and level 3 has nothing queued. An
end token therefore costs a port cycle in about one event in three. Closing
the last 0.3 cycles needs a further change that lets level 2 pop an end token
without losing a port cycle, for example together with the last road of the
event. That change was not tried.

Synthesis of the proposal, at the same settings and 3 threads, gives 66,611
cells (frozen 57,446, +9,165 or 16%) and 15,154 registers (frozen 13,087).
The cell area grows by about 0.084 mm2 (0.668 to 0.752 mm2, macros excluded).
The hold FIFOs account for most of this, at 1,920 flops. The estimated worst
slack before repair drops from -1.29 ns to -1.64 ns, and the total negative
slack from -372 ns to -1,480 ns. The new worst paths run from the hit ports
through the FIFO-full term into the event-tag logic, and from the FIFO read
pointer through the 16-way read mux into the binner's merge cache.

Not done in the first prototype
-------------------------------

* The proposal does not meet the limit: 32.53 cycles per event.
* The change is not in ``rtl/``. Nothing was checked for equivalence, laid out
  or signed off, and the coverage and mutant runs were not made on it.
* The search start in the cycle of the last bin load is a combinational path
  from the survivor rows to the seed lanes and the buffer controller. Its
  timing was seen only in the synthesis estimate.
* The hold FIFO is not covered by assertions of its own beyond the existing
  SRAM-write check, which now uses the SRAM-side closed bits. We did not check
  which runs fill it or hold a read-modify-write behind it.
* The frozen cell count and the outline sized from it would both change. We
  did not check whether the per-plane storage regions of the floorplan have
  room for the FIFO.

Options for release 1.1
-----------------------

For release 1.1 we built each way to 32 cycles as a prototype of its own on
the release 1.0 RTL and measured it with the testbench's ``full_load``,
``workload``, ``heavy_queues`` and ``latency`` runs, then all twelve runs, and
with a trial synthesis at 3 threads. Two parts are shared by all of them:

* the serializer overlaps events (the end token passes its stages as an item
  of its own, and the next search starts once the last bin is loaded), and
* an end token may leave an engine together with the road ahead of it, if it
  sits in the queue's next output register (no port cycle of its own).

The options then differ in how the buffer loop is broken or shortened:

A. the plan's fallback: the flop levels are freed when level 1 pops the end
   token, and a hold FIFO per plane keeps the hits until level 3 frees the
   SRAM half,
B. the same early release, with each binner's merge cache made write-back so
   that it holds the event's words until the half is free (no FIFO),
C. level 1 takes two seeds a cycle (paired queue entries, a second level-1
   read slice per plane) and nothing is held,

and their combinations, with the level-2 queue given a third output register
where a probe of the idle port cycles showed that the head register emptied
for a cycle after a road left with its end token.

.. list-table:: Prototypes (one bench run per test, one synthesis at 3 threads each; area is the standard cells')
   :header-rows: 1
   :widths: 30 9 9 8 7 9 8 10 10

   * - RTL
     - full_load
     - workload
     - heavy max
     - latency
     - Cells
     - Flops
     - Area (um2)
     - Worst / total slack (ns)
   * - Release 1.0
     - 37.88
     - 23.97
     - 207
     - 51
     - 57,446
     - 13,087
     - 667,801
     - -1.29 / -372
   * - Shared parts alone
     - 35.25
     - 23.47
     - 207
     - 51
     - 59,111
     - 13,122
     - 673,449
     - -1.63 / -385
   * - A, FIFO of 16
     - 32.53
     - 20.75
     - 222
     - 51
     - 64,850
     - 15,174
     - 748,930
     - -0.75 / -51
   * - B
     - 32.44
     - 21.84
     - 231
     - 51
     - 61,679
     - 13,384
     - 691,816
     - -1.04 / -76
   * - C
     - 32.59
     - 21.44
     - 271
     - 50
     - 62,987
     - 13,372
     - 707,386
     - -1.05 / -202
   * - A (FIFO of 5) + C + third register
     - 31.97
     - 19.50
     - 275
     - 49
     - 66,382
     - 14,081
     - 736,173
     - -1.76 / -436
   * - B + C + third register
     - 31.97
     - 20.06
     - 290
     - 50
     - 64,316
     - 13,662
     - 722,068
     - -1.46 / -372
   * - B + two-event cache + end token carried by the last road
     - 31.97
     - 20.31
     - 230
     - 51
     - 63,211
     - 13,583
     - 704,310
     - -1.60 / -138
   * - **B + two-event cache + third register (chosen)**
     - **32.00**
     - 20.75
     - 232
     - 50
     - 61,999
     - 13,541
     - 700,496
     - -1.22 / -253

Every prototype passed the other eleven runs. Fetches per event were 32.00 in
``full_load`` and 9.25 in ``workload`` throughout. Synthesis counts of nearly
equal RTL moved by up to about 2,000 cells and 1 ns between runs, so the area
and the flops are the steadier measure of cost. The chosen form's figures are
those of the committed RTL (``make bench`` and ``make synth`` at commit
0dd668f), which reproduced its prototype's exactly.

What each measurement showed:

* A alone has a floor of 32.31 at any FIFO depth from 24 up, and B alone stays
  at 32.44, because level 1 pops about 31.6 entries an event (30.6 seeds and
  the end token) and so barely runs ahead of the port. C alone is held by the
  buffer loop (65 cycles against 64).
* In every combination the last idle port cycles came where level 2 turns
  from one event to the next: with two output registers the next register is
  empty while the head pops every cycle, so the end token behind a road is not
  seen in time, and after a road left with its token the head was empty for a
  cycle. The third register of the level-2 queue (32 flops) removed them.
* B's two-event cache lets a plane take the next event's hits while the older
  event still waits for its half (only the end-of-event word waits), so
  binning no longer waits on the drain.

The nets that each option adds across the cuts of the wire budget
(doc/floorplan.rst, section Wire budget) were counted from the RTL's
interfaces: A 3 a plane, B 5 a plane and 6 shared, the two-event cache 1 a
plane, C 11 a plane, the third register none. A trial placement of C on the
release 1.0 outline (flow to global route) put 504, 751 and 275 nets across
the middles of columns A, B and C, against 471, 432 and 141 for release 1.0
and 496, 549 and 252 for B, and left 146 gcell edges over capacity against 16
for B. C's level-1 read traffic crosses every column middle, and column B is
the tightest cut.

After the review and the first placement of the chosen form, two of its
paths were restructured without a change of cycle behaviour: the binner picks
the entry to write per buffer from its flops, so that the half-free bits from
the level-3 release only choose between two picks, and it keeps its own copy
of the plane's buffer. The ready term of the binner was also reduced to its
flops (a hit to a cached word now waits while no entry is free). Every run
gave the same figures (full_load 32.00, workload 20.75, heavy_queues 232,
latency 50, ``make bench`` 12 of 12). A third change, registering the
non-empty bytes of each survivor row in the serializer, was laid out once and
taken back: the OR in front of those registers sat behind the seed lanes'
plane counts and missed setup by 0.58 ns after routing. Synthesis of the final form gives
62,169 cells and 13,549 flops (area 702,483 um2, worst slack -0.93 ns, total
-92 ns). With the parts that revision B's ECO needs (kept buffers on the
map read grants and on the enable of the level-2 rule, and the level-2
queue's registered flag of more than 384 roads, commit b9ad929) the netlist
has 64,700 cells and 13,550 flops; with the rule's enable a register held
at 0 in place of the kept buffer (commit 6b1c970), 64,496 cells in
sign-off's count and 13,551 flops.

We chose B with the two-event cache and the third register of the level-2
queue: it meets 32 with the fewest cells of the forms that do and adds no
level-1 read traffic. Its margin is nil: the port idles in one cycle of the
run's window, and one idle cycle more would fail the run. The forms with
31.97 keep the port busy in every cycle but cost 3,800 to 36,000 um2 more.
