Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row below is a fault shown with its
failing case, followed by the fix now in the design, or the reason for none,
and the testbench run or layout run that covers it. Rows DR-1 to DR-10 come
from the first review. Rows SR-1 and SR-2 come from the second review, of
the binner and the alignment after they changed. Results are those of the
testbench on the RTL and of the layout and sign-off runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - With 16 hits in distinct words B = 17, and with 32 fetches L = 54, so
       B + L = 71 exceeds the 64 cycles of two buffers and events come every
       35.5 cycles.
     - high
     - SRAM input latches serve as pipeline registers, queues bypass through
       a register while empty, and a buffer is released when level 3 pops its
       end token. L is about 42 and B + L about 59.
     - latency, workload
     - pass: 23.97 cycles an event, 51 cycles single-event latency
   * - DR-2
     - With the level-3 queue at 508 entries, four level-2 parents granted on
       consecutive cycles each see room for four children and push up to 16,
       and a two-child parent lets the next fetch overwrite the capture
       register.
     - high
     - A child-mask FIFO per engine as deep as its fetches in flight, and a
       credit counter that reserves four downstream entries per fetch.
     - heavy_queues, random_backpressure
     - pass, with queue and capture assertions in the RTL
   * - DR-3
     - With a flop beside every SRAM input, pop to first push takes seven
       cycles at levels 2 and 3.
     - high
     - Engines drive the map read and queue write ports directly, and count,
       pick and queue write share one cycle. An RTL assertion bounds the step
       at five cycles.
     - latency, first placement
     - pass (latency run and the pop-to-push assertion); routed timing open, see sign-off run 1
   * - DR-4
     - Every hit in level-1 tile T sets the valid bit of word T and level-1
       bit T, which clear together, so 4096 flops (about 0.11 mm2) hold a
       copy.
     - medium
     - The level-1 map is the valid vector of the SRAM words.
     - buffer_reuse
     - pass
   * - DR-5
     - A track at y = 20 and x = 2 + p passes the seed, then splits four and
       four between children at level 1 and is lost at any majority above 4.
     - high
     - None to the rule, because the requirements define the children as
       the same four sub-tiles in every plane. Offsets are whole level-0
       tiles, and the specification states which tracks are kept and where a
       drifting track is lost.
     - tracks
     - pass
   * - DR-6
     - An AXI write of 5 to the seed threshold with ``axi_rst_n`` asserted
       15 ns after the request rises clears the held address and data first,
       so the core writes 0 to address 0. A core reset likewise clears the
       read data while the acknowledge is in flight.
     - high
     - Held request fields and the read-data register have no reset, a
       request the core has seen completes, and a core reset ends an access
       with SLVERR.
     - reset_axi, reset_core
     - pass
   * - DR-7
     - A level-2 queue with 384 roads and one end token holds 385 entries, so
       an entry count fires the revision-B rule falsely, and a 9-bit pointer
       difference reads a full queue as 0.
     - medium
     - A 10-bit road-only count, readable as ``L2_QUEUE_ROADS``.
     - heavy_queues, csr
     - pass in the base revision; revision B runs not yet written
   * - DR-8
     - With every flop scanned, shifting a 0 through the last stage of a reset
       synchronizer resets its whole domain for a cycle.
     - medium
     - In test mode a multiplexer after each synchronizer takes the reset
       from its port.
     - first routed run
     - pass: scan shift check on the layout netlist, 16 chains
   * - DR-9
     - The 683 x 60 um middle binning corridor (0.041 mm2) must hold two
       planes' level-1 maps and binner slices, about 0.054 mm2.
     - high
     - 100 um for the middle binning corridor and 50 um for the other four,
       per-plane storage allowed into its macro's west zone, and the separate
       valid vector removed (DR-4).
     - layout run 11 (routed at 36 %)
     - middle binning corridor 121.7 um high, 43.3 % of it filled in
       column A and 51.2 % in column B after routing; 58 % did not route in
       layout runs 3 to 5 and 8 to 10
   * - DR-10
     - At 16 lanes the spine holds 0.56 mm2 of cells in 0.63 mm2.
     - medium
     - Queue control moves to column C's corridor segments, and the extra
       core width at 16 lanes goes to the spine.
     - layout run 11 (routed at 36 %)
     - spine 284.7 um wide with 0.274 mm2 of cells in 0.585 mm2 (46.8 %)
       after routing, west zone 57.7 % and A-B channel 54.4 %; 58 % did not
       route
   * - SR-1
     - Two map buffers miss 32 cycles per event when hits return to earlier
       words. With hits A, B, A, B, every return misses the merge register
       and costs a read-modify-write, so 16 hits take up to 32 port cycles.
     - high
     - A write-through merge cache of 16 words per plane, so every hit is
       one port-0 write for up to 16 distinct words in any order.
     - workload (alternating hits)
     - pass, with the merge_cache run
   * - SR-2
     - After a core reset in mid-event, planes can stay one event apart:
       some planes resume with the rest of the interrupted event and others
       with the next one, and every later event mixes two events' hits.
     - high
     - Alignment after reset on the newest tag plus one. Every plane
       discards words until that tag, and the newest event is dropped.
     - reset_core, tags
     - pass, with the test_mode_reset run

Review of the throughput change
-------------------------------

Release 1.1's throughput change (commit 0dd668f) was reviewed by someone
who had not written it, against the specification and the change alone.
The review ran the twelve testbench runs on both revisions, the reset X
check, 25 runs of a probe testbench with core resets and test-mode reset
pulses aimed at hits held in the caches, at two events in the serializer and
at level 2 held off a half, and 21 runs of heavy traffic (up to 64 hits a
plane, up to 73,014 roads, the fitter held for 2,500 cycles six times). Every
probe run matched the reference model word for word, counters included, and
no RTL assertion fired. No functional fault was found. The probe testbench is
not part of the project, because the testbench is held at its locked copy.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - RV-1
     - The level-3 release reached every binner's drain pick in the same
       cycle (release, half-free bit, 16-entry pick, 16:1 data select, port-0
       registers), worst -1.08 ns at synthesis and -1.45 ns at placement.
       Registering the release loses a port cycle, and full_load then gives
       32.03.
     - medium
     - The drain pick is made per buffer from the cache flops, and the
       half-free bits only choose between the two picks, which gives the
       same entry because one buffer's entries belong to one event.
     - full_load, binner assertion on the buffers of the entries
     - pass, 32.00
   * - RV-2
     - The specification said that a hit to a cached word waits while no
       entry is free, and the RTL took it.
     - low
     - The ready term is now taken from the cache flops alone (the tag
       compare in it put the hit ports of all planes in one path), as the
       specification says.
     - full_load, merge_cache, workload
     - pass, same figures
   * - RV-3
     - Throughput, freeze and change texts were stale.
     - low
     - Rewritten: Throughput and latency, RTL freeze, Changes after the
       freeze, and the full-load record.
     - reading
     - done
   * - RV-4
     - The layout, revision B's ECO, the proofs and sign-off belonged to the
       release 1.0 RTL.
     - high
     - Redone for release 1.1.
     - sign-off runs 8 and 8b
     - see the README
   * - RV-5
     - The testbench rarely holds level 2 off a half that is not fully
       written (10 to 25 cycles in the heaviest probes), and no locked run
       fails when that gate is removed except csr.
     - medium
     - None in the testbench, which is locked. The RTL assertion that
       level 2 pops only from a written half covers it in every run.
     - road_search assertion
     - listed as a weakness
   * - RV-6
     - Sign-off's bench item failed on pending rows for the full-load run,
       which now passes.
     - high
     - The rows were removed from the pending list.
     - signoff bench
     - pass

Review of the clock gates
-------------------------

Release 1.3's clock gates were reviewed before layout by someone who had not
written them, from the specification and the change alone, with the macro's
behavioural model for what the macro does at its pins. The review worked
failing cases through every gate: a hit to an entry in the cycle it drains,
allocation in a full cache, the merge read-modify-write, a port 0 write then
a port 1 read of one address, reset assertion and release with the clock
running, the first cycle after reset, an X enable, scan shift, and setup and
hold at the gates and the macros. It found no functional fault in the gates
as first written, and one hazard in the macro, which the change then fixed
(CG-1). The 27 gates added after it for the smaller register groups were
reviewed the same way, gate by gate (CG-10 to CG-13): every enable covers
each cycle in which its registers could change, reset branches and
synchronous clears included. The rows give the findings and what covers
each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - CG-1
     - In the macro's netlist the word line and, after a write, the write
       driver are on while the clock is low and the registered chip select
       is active. A gated port clock held low after an access keeps that
       row open for hundreds of cycles, and a port 0 write can then land in
       a row that port 1 holds open with its bit lines no longer
       precharged. A free-running clock never leaves the macro so.
     - high
     - Each access is followed by one trailing edge with the chip select
       off (a flop of last cycle's enable, set by reset, ORed into the
       gate's enable), which returns the port to precharge as a
       free-running clock did. The macro's clock is never stopped inside an
       access.
     - specification (SRAM wrapper), workload activity
     - done
   * - CG-2
     - With gated clocks the model's read data held its last word in idle
       cycles, where the free-running model gave X after every edge, so a
       reader that took the data a cycle late would no longer be seen.
     - medium
     - The trailing edge of CG-1 gives the model its X again one edge after
       every read, as before the gates.
     - all twelve testbench runs
     - pass
   * - CG-3
     - The cache gate's enable was written as a hit with a match or a miss
       with a victim, which equals the entries' update condition only
       through the definition of ``allocate``.
     - low
     - The enable is now written as the entries' own update condition,
       a merging hit or an allocation of one of the group's four entries.
     - merge_cache, full_load, workload, equivalence of the netlist
     - pass
   * - CG-4
     - The child-mask FIFO gate is correct only if the FIFO's records change
       in no cycle without a send or a store. A head record edited in place
       while the gate is shut would push a child twice.
     - medium
     - An assertion in each engine checks that the records never change
       while the gate is shut. With the enable cut to the send alone, it
       fired in cases, csr, full_load and heavy_queues.
     - engine assertion in every run
     - pass
   * - CG-5
     - A write and a read of one address at the same edge is a race in the
       model, and the two port clocks now come from two gates.
     - low
     - The design never does that (the ports use different halves of a map
       SRAM, and a queue reads only what was written before). The model
       prints a warning if it happens.
     - no warning in any testbench log
     - pass
   * - CG-6
     - The gate's enable setup is about 0.3 ns more than the macro's chip
       select at ss, and the macro's clock comes one gate delay later,
       which takes that delay from the read slices and the queue reads.
     - medium
     - None in the RTL. The gates' setup and the read paths are timed at
       ss in the layout and in sign-off.
     - sign-off timing at ss
     - see the README
   * - CG-7
     - Hold at the macro pins and at the gated flops at ff, with the gated
       clock later than the flops that launch into it.
     - low
     - Repaired in the layout at ff like any hold path.
     - sign-off timing at ff
     - see the README
   * - CG-8
     - Revision B's ECO flop must sit on an ungated leaf of ``clk``, or it
       would load only when that gate opens.
     - medium
     - The ECO takes a leaf buffer whose net is driven from ``clk``
       without a gate, and its patch is applied to the new RTL.
     - revision B's ECO, equivalence and bench runs
     - see the README
   * - CG-9
     - The specification's wrapper table called the read data "the word
       read at the last edge", said the Liberty charges the rising edge
       only, and gave no check for unchanged function.
     - low
     - Rewritten: SRAM wrapper, Clocks and modes and Changes after the
       freeze.
     - reading
     - done
   * - CG-10
     - Where a gated block was split from a larger one (counters, expected
       tags, hit skid word) or moved whole (plane buffers, level-3 road
       count), a register left behind the gate that loads on another
       condition would load only when the gate opens.
     - medium
     - Each of the five blocks was read in full: every register in a gated
       block loads only under the gate's enable (the counters' ``ones``
       flags only with their carry, the closed flags only on a release or
       a close, the road count only on a push).
     - reading, all twelve testbench runs
     - pass
   * - CG-11
     - No run carries a counter into its third or fourth byte or saturates
       the level-3 road count, so those enables are exercised only below
       65,536 counts.
     - low
     - None in the testbench, which is locked. The gates' enables cover
       every carry and the saturation by construction (CG-10).
     - reading
     - listed as a weakness
   * - CG-12
     - Three gated groups are port registers and three enables come from
       input ports, so a late gated branch would move port timing.
     - medium
     - Timed with the port budgets at ss and ff in the layout and in
       sign-off.
     - sign-off timing, port skew
     - see the README
   * - CG-13
     - No proof compares the old RTL with the new, since sign-off's
       equivalence compares the RTL with its own netlist.
     - medium
     - None. Function rests on the enables being the update conditions,
       on the assertions of the gates on next-value registers, and on the
       twelve testbench runs.
     - testbench, assertions
     - listed as a weakness

Faults found after release 1.3
------------------------------

Two faults in release 1.3's RTL, each shown by directed traffic at the
ports, are mended in release 1.4. Each has a testbench run of its own that
fails on release 1.3's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - RC-1
     - A ``rst_n`` pulse of a few ns to about 60 ns across a register
       access: the core's ready flag fell for two or three ``clk`` cycles,
       which the AXI side's synchronizer saw late or missed. A write ended
       SLVERR and still took effect after the reset, accesses held in their
       slots were issued once the core was up and ended OKAY, and a read
       took the acknowledge and data of a replayed write.
     - high
     - A third reset synchronizer, in ``axi_clk``, takes either reset and
       clears the slave's synchronizers of the core's state at once. An
       access held in a slot while the core is down is marked failed and
       ends with SLVERR without reaching the core. The core's request
       synchronizer leaves reset showing a request, and the core is ready
       only once it has seen the request line low.
     - short_reset, reset_core, reset_axi, csr
     - pass
   * - CG-14
     - The seed serializer's survivor rows loaded on every edge of their
       gated clock with no update condition, so only the gate kept them.
       With every gate held open by its test enable, road words were lost
       within the first two events.
     - low (no functional mode holds the gates open)
     - The group's write is the ``if`` of its rows. Every other gated
       register loads under its update condition, or from a next value that
       equals the register while the condition is false (map occupancy by
       construction; the child-mask FIFOs and queue output registers under
       their assertions).
     - gates_open
     - pass

Faults found after release 1.4
------------------------------

One fault in release 1.4's RTL, shown by directed traffic at the ports, is
mended in release 1.5. Its testbench run fails on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - RC-2
     - A core reset while ``axi_clk`` is stopped between accesses: the AXI
       ready signals kept the value of the last edge before the stop, so
       the first edge after the restart took an access while the slave's
       view of the core was still in reset, and that access ended with
       SLVERR and had no effect, however long after the reset.
     - high
     - Each ready is its register ANDed with the view of the core, which
       the core reset clears at once, so the readies are 0 from the fall of
       ``rst_n`` until the core is up again, with or without the clock.
     - clock_stop_reset, short_reset
     - pass
