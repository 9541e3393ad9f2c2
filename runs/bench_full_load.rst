Testbench at full load
======================

The ``full_load`` run feeds the ``full_load`` case (64 events after the
dropped one, 16 hits in every plane and exactly 32 level-2 plus level-3 map
fetches in every event) with a hit offered in every cycle and the fitter
always ready. It prints ``FIGURE full_load_cycles_per_event`` as the mean
interval between end-of-event words from the 16th to the 48th event, and
fails above 32. The output words and counters match the reference model.

Result
------

The run fails on the frozen RTL with the tidy-up applied, in both
revisions:

::

    FIGURE full_load_cycles_per_event 37.88
    FIGURE full_load_fetches_per_event 32.00
    full load per event: binning 38.00 cycles, hits held off 0.00, close to end-of-event word 62.56
    ERROR 30047300 ps, cycle 3005: full load: 37.88 cycles per event, more than 32

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Fetches per event
     - Cycles per event
     - Limit
   * - ``workload`` (specification's sustained workload)
     - 9.25
     - 23.97
     - 32, met
   * - ``full_load``
     - 32.00
     - 37.88
     - 32, missed by 5.88

The port-level line is misleading for binning: the ingress takes the first
word of an event as soon as the previous one closes, and the rest waits
there, so the 38 cycles of binning include the wait for a free buffer.

Where the cycles go
-------------------

We measured the search of each event from ``search_start`` of the buffer
control with a probe bound into a local copy of the testbench (it reaches
inside the design, which the testbench may not, so it is not committed).
Means over events 16 to 47, in cycles after the search starts:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycle
   * - First seed into the level-1 queue
     - 5.0
   * - First level-2 fetch
     - 11.0
   * - First level-3 fetch
     - 14.1
   * - End token into the level-1 queue, after every seed
     - 35.3
   * - Level-2 engine pops the end token
     - 44.8
   * - Level-3 engine pops the end token
     - 47.8
   * - Buffer released
     - 48.8
   * - Next search starts (start to start)
     - 37.8

An event has 30.6 seeds on average (68 at most), and the serializer pushes
one per cycle, so the end token reaches the level-1 queue about 35 cycles
after the search starts, and the buffer is free only after it has passed
levels 2 and 3. The search latency L is therefore 48.8 cycles, not the
specification's 44. From the release of event n to the start of the search
of event n+2, which bins into that buffer, takes another 26.8 cycles: 17
for the 16 hits and the end-of-event word, and about 10 for clearing the
flops, the ingress and the close. Two events then take 75.6 cycles, 37.8
each, against 64.

The read ports are the other bound. Over the window they granted 1033
fetches in 1218 cycles (level 2 and level 3 requesting together in 385,
level 2 alone in 540, level 3 alone in 108) and stood idle in 185, about
5.8 cycles an event. At 32 fetches an event the ports must be busy in
every cycle to reach 32, so every idle cycle at the start of a search, while
the seeds and the level-1 step fill the level-2 queue, costs throughput.
The RTL has not been changed for this. The fallback that the specification
names (release the flop levels when the level-1 engine pops the end token
and hold the next event's hits until the SRAM half is free) shortens L by
about 13 cycles. Seeds sent two per cycle, or a release that does not wait
for the last seed, would cut the 30 cycles of serialization.

Revision B
----------

The testbench reads ``VERSION`` first and takes revision B from 0x5246_0110.
The same ``full_load`` run on revision B gives the same 37.88 cycles,
because the level-2 queue never holds more than a few roads at full load,
and ``heavy_queues`` reads at most 222 roads in it. The ``level2_priority``
run gives, on revision B::

    level 3 blocked: L2_QUEUE_ROADS 455
    phase 0: 384 roads pushed, L2_QUEUE_ROADS read 0 13 31 ... 377 384 384 384 384 384 378, STATUS 00000000
    phase 1: 385 roads pushed, L2_QUEUE_ROADS read 0 15 31 ... 371 384 384 384 384 384 384 376, STATUS 00000002
    phase 2: 385 roads pushed, L2_QUEUE_ROADS read 0 13 29 ... 381 384 384 384 384 384 381, STATUS 00000002

and on the base the 385-road phases stay at 385 until the level-3 queue is
empty, with ``STATUS`` at 0. We checked the changed lines with a local copy of
revision B in which a run argument selects one fault at a time:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fault in the revision-B lines
     - Result
   * - Threshold at 383 or at 385, or the comparator stuck at 0 or 1
     - caught
   * - Level 3 granted together with an override
     - caught
   * - Grant left as in the base while the flag is set
     - caught
   * - Flag not reset, cleared without its strobe, cleared by data bit 0
     - caught
   * - ``VERSION`` revision field 3
     - caught
   * - Flag set whenever level 2 requests above 384, with no level-3 request
     - survives

The survivor needs level 2 to request above 384 roads while level 3
requests nothing. Level 3 stops requesting only on a full output FIFO, and
then the level-3 queue fills before the level-2 queue passes 384, so level
2 has stopped too (the first phase reads 455 roads with both engines
waiting). A test for it must first starve level 2 behind a level-3 engine
that requests in every cycle, with fewer than 385 roads, and then block
level 3 on the output FIFO while level 2 still has room downstream.

Byte carries
------------

The ``csr`` run now
ends with 65 events at a seed threshold of 0 and a level-1 threshold of 15,
which take ``SEEDS`` and ``HITS`` to exactly 66,560 and back the reads
against the model. This adds 67,000 cycles and 3.3 s to the run.

Sign-off
--------

``signoff run signoff/road_finder.toml --only lock,design,bench,coverage,mutants``
on the base fails, and only on the full-load run::

    FAIL  bench        15 of 16 items passed, 886 s
            fail run/test=full_load: BENCH FAIL: full_load, 1 errors
    ERROR coverage     1 of 2 items passed, 886 s
    ERROR mutants      0 of 1 items passed, 894 s

Coverage and mutants need every run to pass, and sign-off takes figures
only from passing runs, so ``bench_full_load_cycles_per_event`` is not
recorded and its goal has no value while the run fails. The same steps
with a copy of the configuration whose bench leaves out ``full_load`` (in
the build folder, not committed) pass:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - bench
     - 15 of 15 items
   * - coverage
     - 3 of 3 items
   * - mutants, all
     - 27 of 30 caught
   * - mutants, control
     - 20 of 20 caught, the ``SEEDS`` carry (``ones[1]`` stuck at 0) by ``csr``

Revision B's configuration, run the same way on the patched copy of the
RTL, passes bench (15 of 15), coverage (3 of 3) and mutants (27 of 30 and
20 of 20) with the same three survivors. Its draw holds one mutant of the
changed lines (``level2_priority`` inverted in the level-3 grant), caught
by ``latency``. The table in the revision-B section covers the rest of
them.

The three survivors at that run:

* ``map_read_slice.sv:41``, ``read_q`` of plane 2 stuck at 1, and
  ``road_search.sv:241``, ``level2_read`` of plane 2 stuck at 1. Both
  let an off-map plane's capture take a stale SRAM word instead of 0. The
  parent's plane mask has already dropped that plane at level 1, so the
  word is never counted, and no test at the ports can see it. An assertion
  that the capture of an off-map plane is 0 would.
* ``road_queue.sv:69``, ``read_pending`` of the level-1 queue never reset.
  It shows only when a core reset falls in the cycle after the level-1
  queue reads its SRAM, which needs more than two seeds waiting. The reset
  runs cut light traffic, where the queue runs on its bypass. A core reset
  while the level-1 queue is read from its SRAM, as in the heavy case while
  the fitter takes words again, followed by a checked event, would catch it.

Core resets during level-1 queue reads
--------------------------------------

The ``reset_core`` run now ends with that test (commit 75e97d3). A dense
event (two hits in every level-0 tile of every plane, one level-1 tile
apart) gives every seed two level-1 children, so the level-1 engine pops
at most every other cycle while the serializer pushes a seed a cycle, and
the level-1 queue backs up into its SRAM. Core resets fall 40 to 43 cycles
after the event is taken, four in func mode (three cycles long) and four in
test mode as pulses between two clock edges; each is followed by the
``latency`` case, whose words and counters must match the model. The words
of the cut event that come out before the reset must match the model's
first words. The run grows from 1,735 to 7,689 cycles.

``signoff run signoff/road_finder.toml --only lock,design,bench,coverage,mutants -j 3``
on a clone of 75e97d3 whose ``design.json`` leaves out ``full_load`` (not
committed; the pending rows then fail as unused, which is expected):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - bench
     - 15 of 15 runs pass (1,123 s at 3 jobs)
   * - coverage
     - lines 98.88 % (709 of 717), branches 98.97 % (289 of 292)
   * - mutants, all
     - 28 of 30 caught; ``read_pending`` of the level-1 queue never reset
       is caught by ``reset_core``
   * - mutants, control
     - 20 of 20 caught

Revision B's configuration, run the same way on the patched copy of the
RTL (``make revb-rtl``, full-load run left out), gives the same: bench 15
of 15 (1,194 s), lines 98.90 % (717 of 725), branches 98.99 % (293 of
296), mutants 28 of 30 with the same ``read_pending`` mutant caught by
``reset_core``, and control 20 of 20.

The two plane-2 survivors above remain in both revisions.

``signoff run signoff/road_finder.toml --only gatesim -j 4`` on the same
commit, with the full-load run back in and the synthesized and routed
netlists of the base's release run (``runs/make_signoff.rst``), ends OPEN
at 22 of 24 in 869 s: ``reset_core`` passes on both netlists from all four
starts (7,715 to 7,773 cycles), and only the listed full-load runs fail.
Revision B's configuration, run the same way on its synthesized netlist
and the ECO netlist of that release run (before the ECO's slew repair of
commit ec8b903), also ends OPEN at 22 of 24 (824 s), with ``reset_core``
passing from all four starts on both.

Not checked
-----------

The carry into the fourth byte of a counter (past 16,777,216) is not
reached, because ``HITS`` gains at most 8 a cycle and would need about
2,100,000 cycles.
