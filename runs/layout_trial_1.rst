Layout run 1: first full-size placement and global route
========================================================

The netlist came from a trial synthesis of the RTL as it stood in the
working tree before the top level was committed (70,389 cells, 21,172 flops,
cell area 0.903 mm2 without scan, ``LANES`` at the top's default). It is not
the frozen netlist, so the figures show where the floorplan stands, not
where the design will close. The SRAM views are typical only, so every
figure that involves an SRAM is an estimate.

What was run
------------

Floorplan, placement, clock tree and global routing, with the flow as
committed at that time. Detailed routing was not started, because global
routing ended with overflow.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Cell utilization
     - WNS / TNS at ss (ns)
     - Hold at ff (ns)
     - Run time
   * - Floorplan
     - 58.1 %
     -
     -
     - 4 s
   * - Placement
     - 69.9 %
     - -1.06 / -278
     - +0.08
     - 3.5 min
   * - Clock tree and repair
     - about 75 %
     - -0.14 / -0.72
     - +0.07
     - 6.5 min
   * - Global route
     -
     -
     -
     - 2 min, failed

The outline from the measured area is 2599.0 x 1999.2 um of core (2619.2 x
2021.0 um of die), with a spine of 299.9 um and corridors of 56.7, 52.7,
114.8, 52.7 and 56.2 um from south to north. The floorplan check passed on
every item, with the utilization at 58.1 %.

Findings
--------

Global routing left 12.6 % of the die above capacity, up to 171 % at
(910.8, 1076.4) um, which is the west end of the plane-6 SRAM where the A-B
channel meets the middle binning corridor. Almost all of the overflow is
horizontal and lies in the corridors (37,300 track overflows horizontal
against 3,200 vertical). The SRAMs block met1 to met4 over their whole area,
so every east-west wire must run in a corridor, on met1 or met3.

Three causes add up there.

* The binner and level-1 map of each plane (about 1,220 flops) are spread
  over columns A and B instead of staying at the port-0 face of their own
  SRAM. Plane 0, for example, reaches from x = 41 to 1548 um. Their wires
  then run along the corridors.
* Placement grew the cell area by 21 % with buffers: 2,900 on ``scan_en``,
  900 on the core reset behind the test-mode mux, 2,000 on the four
  ``u_seed_lanes.threshold_q`` bits, which fan out to every lane, and 650
  on ``u_buffer_ctrl.map_clear``. Utilization went from 58 % to 70 % before
  the clock tree and to about 75 % after it.
* The clock tree of ``clk`` is 18 to 22 levels deep, with a latency of 6.8
  to 7.2 ns at ss and a skew of 408 ps. Clock gates are reached 3.4 ns into
  the tree, and their gated branches are balanced against the rest.

The worst placed path at ss runs from ``u_seed_lanes.threshold_q[0]``
through 2 ns of fan-out buffering and a full-adder compare into
``u_seed_serializer.bins_left``. Worst slack by unit after placement:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Placed (ns)
     - After the tree (ns)
   * - ``u_road_search.u_seed_serializer``
     - -1.061
     - -0.145
   * - ``u_road_search.g_queue[3]``
     - -0.884
     - +0.301
   * - ``u_road_search.u_level3``
     - -0.811
     - +0.284
   * - ``u_map_frontend.g_plane[5]``
     - -0.808
     - +0.426
   * - ``u_road_search.g_queue[2]``
     - -0.790
     - +0.190
   * - ``u_map_frontend.g_plane[4]``
     - -0.577
     - +0.162

Trials at global route
----------------------

Each trial was judged on the same placement, or on a new placement with
global routing straight after it, by the horizontal and vertical overflow
summed over the congestion report.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Trial
     - Horizontal
     - Vertical
   * - Run 1 as above, reserve 45/35/10/10 % on met1 to met4
     - 37,329
     - 3,219
   * - Same placement, reserve 20 % on every layer
     - 19,145
     - 969
   * - Same placement, reserve 10/10/5/5 %
     - 5,814
     - 180
   * - Placement without repair in the placer, before the tree
     - 69,112
     - 20,706
   * - Timing-driven placement without routability, before the tree
     - 35,938
     - 6,810
   * - Binner and level-1 flops of each plane held in a region of their
       binning corridor (region at 65 % of its area)
     - not reached
     - not reached

A smaller reserve only moves the problem into detailed routing, and leaving
repair out of the placer costs 4 ns of slack and more overflow. Neither is
taken. The regions failed too. Only the flops carry their unit's name in the
flat netlist, so the gates between them stayed free, and the placer spent
47 % more area in buffers on the wires between the two. Legalization then
found no room. Regions need the gates of each plane to keep their hierarchy
in the netlist. Until then the next steps are registered copies of the seed
threshold per lane and of ``map_clear`` in the RTL, which would save about
2,700 buffers, and a clock tree whose gates sit lower in the
tree.

Not checked
-----------

Detailed routing, DRC, antennas, sign-off timing and IR drop were not run
on this netlist.
