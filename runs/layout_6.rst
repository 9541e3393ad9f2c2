Layout run 6: larger outline, routed
====================================

None of the placements at the specification's 58 % routed (layout runs 3
to 5), so the outline was enlarged step by step, with the same netlist
(57,446 cells, 0.750 mm2 with scan flops), until global routing left no
gcell edge short of tracks. The first three trials below used the clock
tree of run 4. The SRAM views are typical only, so every figure that
involves an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Utilization
     - Die (um)
     - Die area
     - Global route
   * - 40 %
     - 2644.1 x 2040.0
     - 5.39 mm2
     - 2,096 edges short, 6.3 % of the die over
   * - 36 %
     - 2693.3 x 2078.1
     - 5.60 mm2
     - 1,254 edges short, 5.4 % of the die over
   * - 33 %
     - 2739.3 x 2113.4
     - 5.79 mm2
     - no edge short, 4.2 % of the die over the detailed-routing reserve

At 40 % and 36 % the worst gcells were no longer in columns A and B but in
column C's middle corridor (horizontal, 4,037 tracks at 36 %), where the
level-2 and level-3 queues have their write ports, and in the spine
(vertical, 4,700 tracks). At 33 % the design routed with no router
violation in about 6 minutes. Its routed setup slack at ss was -0.54 ns
(TNS -18.9 ns), hold +0.10 ns, with 258 hold buffers after the tree and 708
more after global routing.

Final run at 33 %
-----------------

The committed flow adds three changes to that trial: sink clusters of up to
48 registers within 120 um in the clock tree, timing repair on the global
routes, and timing repair on the extracted detailed routes.

.. list-table::
   :header-rows: 1
   :widths: 24 16 22 14 24

   * - Stage
     - Cell utilization
     - WNS / TNS at ss (ns)
     - Hold at ff (ns)
     - Notes
   * - Floorplan
     - 33.0 %
     -
     -
     -
   * - Placement
     - 41.7 %
     - -0.41 / -32.3
     - +0.09
     - +23 % area in timing-driven placement
   * - Clock tree
     - 42.2 %
     - +0.70 / 0
     - +0.08
     - 12 to 16 levels, 48 hold buffers
   * - Global route
     -
     - -1.57 / -172.8
     - +0.08
     - 1,977 buffers, 318 hold buffers, 192 diodes
   * - Detailed route
     -
     - -0.97 / -57.8
     - +0.08
     - 0 violations, extracted
   * - After routed repair
     - 42.0 %
     - -0.05 / -0.05
     - +0.08
     - 0 violations, 0 wiring faults, extracted

The tree of ``clk`` has 12 to 16 levels and 4.8 to 5.2 ns of latency by
the tree builder's estimate at ss, against 19 to 23 levels and 7.0 to 7.4 ns
with the default clusters on the same placement. The register clock pins of
``clk`` lie between 2.64 and 3.98 ns at ss and between 1.01 and 1.49 ns at
ff in ``scripts/clock_report.tcl`` (extracted, derates included), and the
SRAM clock pins between 2.67 and 3.58 ns at ss, inside the registers' range.

Before the routed repair the worst paths ended in the seed serializer, the
level-1 queue's SRAM and the queue pointers (``u_road_search.u_seed_serializer``
-0.97 ns, ``u_queue_ram_1`` -0.90 ns, ``g_queue[0]`` -0.89 ns), all in the
spine and column C. The repair kept one of its rounds::

    [INFO RCX-0910] Routed: setup slack -0.956, total -55.979, hold slack 0.081, pins at or over limits 239.
    [INFO RCX-0911] Round 2 kept: setup slack -0.046, total -0.052, hold slack 0.080, pins at or over limits 233.

One endpoint in ``g_queue[1]`` still misses by 0.05 ns, and 18 pins are past
their library's slew or load limit (the worst by 41 %). The routed design
has 87,615 cells (0.955 mm2 without fill and taps), 366 hold buffers and
185 antenna diodes, and no wire on met5. Routing and its repair took 13
minutes.

``doc/layout.png`` shows the routed layout with the supply nets hidden:
met4 (vertical) fills the zones and the spine, met3 the corridors.

The floorplan and scan check passes on the routed design in every item
(16 chains of 865 or 866 flops on ``clk`` and 108 on ``axi_clk``, no signal
on met5, every port on its edge). It fails on the floorplan in one item,
utilization, at 33.0 % against 58 %.

From a clean checkout, ``make ci-synth`` took 25 s and ``make ci-flow``
13 minutes (floorplan to routing and the checks), with the same slack and
routing figures as above, while other jobs shared the machine. The flow
step stops at the floorplan check until ``signoff/pending`` lists the
utilization miss.

Not checked
-----------

Sign-off timing with its own extraction, slew and load limits, IR drop,
DRC and LVS of the GDS were not run. The utilization step was not refined between 33 % and 36 %.
The ECO of revision B has not been tried on this database.
