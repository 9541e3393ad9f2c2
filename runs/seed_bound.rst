Seed bound of the full-load target
==================================

The specification gave 32 cycles an event for any event of 16 hits a plane
and 32 level-2 and level-3 map fetches. That cannot hold for every such
event. Level 1 takes one seed a cycle and the serializer pushes each seed and
the end token one a cycle, so an event needs at least its seeds plus one
cycle there, and the seed lanes add 16 / ``LANES`` cycles ahead of the
serializer. We measured how many seeds an event may have for 32 cycles at
each ``LANES`` value that the interface allows. The runs were made on
2026-12-23 on the RTL of commit c6fbe22 (release 1.3, base revision), in the
simulator with the kit's cell and SRAM models.

How it was measured
-------------------

``tb/seed_bound_tb.sv`` is a testbench of its own, with one top for each
``LANES`` value (``seed_bound_lanes2`` to ``seed_bound_lanes16``), each
instantiating ``road_finder`` with that value. It offers a word on every
plane in every cycle, keeps the fitter ready and leaves the registers at
their reset values (thresholds 6, every bin enabled). Every output word is
compared with the reference search of the testbench package, and cycles an
event is the mean interval between end-of-event words over the middle half
of the events, as the testbench's full-load run measures it.

Events are made with the reference search in the loop:

* full-load events follow the case generator's rule: template tracks until
  the event has exactly 32 fetches, then uniform noise up to 16 hits a
  plane,
* events of exactly S seeds start from a full-load event and move its noise
  hits one at a time, keeping a move that brings the seed count no further
  from S and leaves 32 fetches, until the event has S seeds,
* events of 16 template tracks and nothing else have single tracks drawn
  again until the event has 32 fetches,
* two-row events put one hit in every level-0 tile of two neighbouring rows
  in every plane (176 seeds, few fetches).

The probe and this record are committed together, and the probe with the
commands below generates every figure here::

    make seed-bound LANES=16 EVENTS=200 SEED_CAP=30
    make seed-bound LANES=8 EVENTS=200 SEED_CAP=30
    make seed-bound LANES=4 EVENTS=200 SEED_CAP=28
    make seed-bound LANES=2 EVENTS=200 SEED_CAP=24
    make seed-bound LANES=16 SEEDS=29,30,31 EVENTS=200 SEED_DRAW=2
    make seed-bound LANES=8 SEEDS=29,30,31 EVENTS=200 SEED_DRAW=2
    make seed-bound LANES=4 SEEDS=27,28,29 EVENTS=200 SEED_DRAW=2
    make seed-bound LANES=2 SEEDS=23,24,25 EVENTS=200 SEED_DRAW=2

Each of the first four took 10 to 18 minutes on one core, most of it in
making the events. Lines of the ``LANES=16`` log::

    SEED BOUND lanes 16  full_load  events 64  seeds 30.64  fetches 32.00  cycles an event 32.00
    SEED BOUND lanes 16  random  events 300  seeds 29.60  fetches 32.00  cycles an event 32.01
    SEED BOUND lanes 16  exact 30  events 200  seeds 30.00  fetches 32.00  cycles an event 32.00
    SEED BOUND lanes 16  exact 31  events 200  seeds 31.00  fetches 32.00  cycles an event 32.15
    SEED BOUND lanes 16  exact 32  events 200  seeds 32.00  fetches 32.00  cycles an event 32.98
    SEED BOUND PASS

Results
-------

Events of exactly the given seeds and 32 fetches, 200 events a run, cycles an
event:

.. list-table::
   :header-rows: 1

   * - Seeds an event
     - ``LANES`` 16
     - 8
     - 4
     - 2
   * - 20
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - 24
     - 32.01
     - 32.01
     - 32.01
     - 32.01
   * - 25
     - 32.00
     - 32.00
     - 32.00
     - 32.50
   * - 26
     - 32.01
     - 32.01
     - 32.01
     - 33.48
   * - 27
     - 32.00
     - 32.00
     - 32.00
     - 34.45
   * - 28
     - 32.00
     - 32.00
     - 32.00
     - 35.35
   * - 29
     - 31.99
     - 31.99
     - 32.42
     - 36.43
   * - 30
     - 32.00
     - 32.00
     - 33.40
     - 37.42
   * - 31
     - 32.15
     - 32.57
     - 34.37
     - 38.37
   * - 32
     - 32.98
     - 33.43
     - 35.22
     - 39.21
   * - 34
     - 35.18
     - 35.49
     - 37.28
     - 41.28
   * - 36
     - 37.18
     - 37.47
     - 39.19
     - 43.15
   * - 40
     - 41.16
     - 41.38
     - 42.98
     - 46.97

The second draw of events around each bound gave the same picture: 32.01,
32.00 and 32.18 at 29, 30 and 31 seeds for 16 lanes, 32.01, 32.00 and 32.54
for 8 lanes, 32.00, 32.00 and 32.44 at 27, 28 and 29 seeds for 4 lanes, and
32.00, 31.98 and 32.43 at 23, 24 and 25 seeds for 2 lanes. Figures from
31.98 to 32.02 are the window's ends and not a loss of cycles, since the
same events read anywhere in that range from 20 seeds up to the bound.

Other events, cycles an event (mean seeds an event in parentheses where
they differ between the columns):

.. list-table::
   :header-rows: 1

   * - Events
     - ``LANES`` 16
     - 8
     - 4
     - 2
   * - Full-load case of the testbench, 64 events (30.64 seeds)
     - 32.00
     - 32.12
     - 33.84
     - 37.78
   * - 300 full-load events, first draw (29.60 seeds)
     - 32.01
     - 32.03
     - 32.93
     - 36.72
   * - 300 full-load events, second draw (30.90 seeds)
     - 32.54
     - 32.72
     - 34.09
     - 37.96
   * - 300 full-load events within the bound (30, 30, 28, 24 seeds)
     - 32.01 (25.92)
     - 32.01 (25.92)
     - 31.99 (24.81)
     - 31.99 (22.11)
   * - 200 events of 16 template tracks, 32 fetches
     - 34.15 (33.59)
     - 34.51 (33.59)
     - 37.19 (33.45)
     - 40.37 (33.52)
   * - 200 two-row events (176 seeds, 2.4 to 2.7 fetches)
     - 177.00
     - 177.00
     - 177.00
     - 177.00

Every run passed: the output words matched the reference search in every
case, so a heavy event costs time and never data.

What it shows
-------------

With 16 hits a plane and 32 fetches an event, 32 cycles an event holds for
events of at most 30 seeds at 16 and 8 lanes, 28 at 4 lanes and 24 at 2
lanes. Above the bound an event takes about its seeds plus one cycle at 16
lanes, plus one and a half at 8, three at 4 and seven at 2, and a two-row
event of 176 seeds takes 177 cycles at every value. At 16 lanes an event of
31 seeds already misses by 0.15 to 0.18 cycles, although its seeds and end
token need only 32 cycles at level 1, so the bound is 30 there and not 31.

The testbench's full-load case meets 32.00 at 16 lanes only. It holds 28
events of more than 30 seeds (up to 68) among lighter ones and still reads
32.00, but two further draws by the same rule read 32.01 and 32.54, so the
case's figure belongs to its own events. The specification (section
Throughput and latency) now gives the target with the seed bound at 16
lanes and the figures for the other values.

Not checked
-----------

Only the base revision's RTL was run, at the reset thresholds and with the
fitter always ready. Revision B, the netlists and other thresholds were not
run. Events were held at exactly 32 fetches, so the bound is not measured for
events of fewer fetches, where the port has spare cycles. The bound is a
bound on every event. Mixes of heavier and lighter events, such as the
full-load case, can still reach 32.00, and no rule for them was derived.
Values of ``LANES`` other than 16 were not synthesized or laid out.
