Layout runs 8 to 11: three attempts at the frozen outline, and the outline search
==================================================================================

The RTL freeze fixed the outline at 58 % of the frozen netlist's 0.750 mm2
of cells (core 2475.3 x 1904.0 um, die 2495.5 x 1925.8 um). Layout runs 3
to 5 shared one cause: plane logic spread along the corridors, so that a
plane's own wires crossed the middle of column A or B, on top of the
planned interface traffic. The wire budget in ``doc/floorplan.rst`` gives
about 600 horizontal tracks at the middle of a column and 308 to 452 nets
of planned traffic. Each attempt below changes one part of that cause and
is judged at global routing, with the cut counts of
``scripts/corridor_traffic.tcl`` (nets across the middle of each column,
summed over the five corridors) on its placement. Every run used the
frozen netlist (57,446 cells) and 5 or 6 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 14 26

   * - Run
     - Idea
     - Cut counts A / B / C
     - Placed WNS (ns)
     - Global route
   * - 8
     - Plane logic fenced in regions that end at the column middles,
       level-0 maps fenced beside the seed lanes, zones sized from the
       budget
     - 2,051 / 3,465 / 971
     - -8.67
     - not reached: placement filled 96 % of the core, and legalization
       after the clock tree failed (DPL-0036)
   * - 9
     - Map columns outside and the queues between them, column B mirrored
       (MY, R180) so that both map columns face the queues with port 1,
       plane logic fenced at the outer port-0 zones
     - 1,368 / 1,319 / 1,342
     - -2.33
     - demand 111 % of the tracks, 57.1 % of the die over
   * - 10
     - Wire demand cut: no fences, repair for a 1.0 ns slew limit in
       place of 0.5 ns, high-fanout nets split by tiles of their loads,
       level-0 maps started beside the seed lanes, the plan's arrangement
     - 819 / 1,013 / 956
     - -2.09 (+0.47 after the tree)
     - demand 98.4 % of the tracks, 38.7 % of the die over

Run 8: fenced plane regions
---------------------------

The router's placer closes a region to every cell outside its group, so the
fences left the shared logic, the port buffers and the clock cells only the
spine, column C's corridors and the middle of each column. The shared logic
spread thin there, its paths grew long (the level-2 engine to the level-3
queue's counter missed by 8.67 ns at placement), and timing-driven
placement spent area on them: the unfenced cells grew by 61 % and repair
added 9,486 buffers for 4,977 slew misses against the 0.5 ns limit. A rerun
with the placer's price of area raised (``-area_per_period`` 0.3 in place
of 1.2) changed nothing (+60.8 %, -8.1 ns) and was stopped. The cut counts
are dominated by the buffer trees of high-fanout nets (resets, scan enable,
the level-1 maps' clears and buffer selects), whose branches cross each
column middle many times, and by the seed serializer spread across column C.

Run 9: map columns outside
--------------------------

With the map columns at the outer edges and the queues in the middle, no
plane's port-1 traffic crosses a map column, and the planes' binning sits
at the outer zones. The shared logic splits into the two gaps beside the
queue column. Placement still filled 95 % of the core (+58.6 % on the
unfenced cells, 5,849 repair buffers), and global routing needed 1,028,962
tracks of 928,092. The same floorplan placed with a 1.0 ns slew limit grew
the cells by 26.7 % with 2,043 buffers (0.75 ns: 35.7 % and 3,233), which
is why run 10 takes that limit. ``constraints/func.sdc`` explains the
limit: two thirds of the cells' own 1.5 ns, with the SRAM inputs kept at
their view's 0.5 ns by the flow.

Run 10: less wire
-----------------

Without fences, and with far fewer repair buffers (2,440, with 12 % more
cell area in placement against 59 to 61 % in runs 8 and 9), the cut counts
fell to less than a third of run 8's, but they are still above the 600
tracks at every column. The largest groups are the binners of planes 3, 4,
6 and 7 spread across their own column's middle (66 to 101 nets each in one
corridor) and the seed serializer (11,675 cells, 0.153 mm2), which puts
about 160 of its own nets across column C in the search and middle
corridors next to the spine. Global routing needed 98 % of the tracks that
the die offers, so more than a third of the die was over.

The same settings with run 9's arrangement (map columns outside) gave
100.05 % and 48.7 % of the die over, with cut counts of 727 / 894 / 1,256:
the queue column in the middle then carries both halves' traffic.

Conclusion
----------

None of the three routes at the frozen outline. Each cut the traffic that
it aimed at, but the wire that the design needs at this size (8.7 m of
global routes) is about what the die offers on met1 to met4 with twelve
SRAMs blocking 72 % of the core, so no arrangement of the same logic
leaves the margin that detailed routing needs. The outline search that
follows takes run 10's settings, which gave the least overflow.

Run 11: outline search
----------------------

With run 10's settings, the flow was taken to global routing at falling
utilizations, from the frozen netlist, until the global router left
(almost) no gcell edge short of free tracks. Then the steps between the
last failing and the first routing outline were tried, three at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 16 32

   * - Utilization
     - Die (um)
     - Die area
     - Edges short
     - Result
   * - 58 %
     - 2495.5 x 1925.8
     - 4.806 mm2
     - 62,686
     - fails (run 10)
   * - 40 %
     - 2644.1 x 2040.0
     - 5.394 mm2
     - 5,964
     - fails
   * - 39 %
     - 2654.7 x 2048.2
     - 5.437 mm2
     - 936
     - fails
   * - 38 %
     - 2665.2 x 2056.3
     - 5.481 mm2
     - 1
     - routes globally, WNS -2.16 ns after repair on the global routes
   * - 37 %
     - 2679.5 x 2067.2
     - 5.539 mm2
     - 653
     - fails
   * - 36 %
     - 2693.3 x 2078.1
     - 5.597 mm2
     - 6
     - routes globally, WNS -3.16 ns after repair on the global routes

Routability near the edge follows the placement more than the outline:
38 % routed, 37 % did not, and 38 % failed again (1,482 edges short) once
the queues' output registers were held in front of their SRAMs' read pins,
and worse (7,165) with the seed logic held at the spine's south end as
well. The limiting cut in every failing run is the mouth of the middle
corridors at the west edge of column C (x = 1,946 um), where the spine's
logic meets the queues' write ports. 38 % routed in only one of its
three placements, so we take 36 %, the next outline that routed, as the
outline of the layout, which leaves the closure steps room to move cells: die
2693.3 x 2078.1 um (5.597 mm2), 16 % over the frozen outline's 4.806 mm2
and 3 % under layout run 7's 5.789 mm2.
