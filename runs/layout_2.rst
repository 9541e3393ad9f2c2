Layout run 2: synthesized netlist at 16 lanes, to global route
==============================================================

This run takes the netlist of ``make synth`` at 16 lanes (66,420 cells,
19,352 flops, 0.822 mm2 of cells without scan) through floorplan,
placement, clock tree and global route. Global routing ended with overflow,
so detailed routing was not started. The SRAM views are typical only, so
every figure that involves an SRAM is an estimate.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 16 20

   * - Stage
     - Cell utilization
     - WNS / TNS at ss (ns)
     - Hold at ff (ns)
     - Run time
   * - Floorplan
     - 58.0 %
     -
     -
     - 5 s
   * - Placement
     - 70.6 %
     - -1.82 / -373.9
     - +0.08
     - 2 min
   * - Clock tree and repair
     - 75.5 %
     - +0.01 / 0
     - +0.10
     - 3 min
   * - Global route
     -
     -
     -
     - 1 min, failed

The outline is 2559.9 x 1969.3 um of core, and the floorplan and scan check
passed on the floorplan and on the placed design, with 16 chains of 1,282 or
1,283 flops on ``clk`` and 108 on ``axi_clk``. The clock tree of ``clk``
has 1,571 buffers, 23 to 29 levels, a latency of 8.08 to 8.23 ns at ss and
a skew of 148 ps. Hold repair added 2,224 buffers.

Placement
---------

The worst placed path runs from the level-3 capture register of plane 4,
in the search corridor of column B, through the child count and pick to
``g_queue[3].u_queue.head_data``, and loses 2.4 ns to buffered wire on the
way to column C. After the tree every unit met setup.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Placed (ns)
     - After the tree (ns)
   * - ``u_road_search.g_queue[3]``
     - -1.819
     - +0.219
   * - ``u_road_search.u_seed_serializer``
     - -1.748
     - +0.328
   * - ``u_road_search.g_queue[1]``
     - -1.639
     -
   * - ``u_road_search.g_queue[2]``
     - -1.633
     - +0.398
   * - ``u_road_search.u_level1``
     - -1.163
     -
   * - ``u_road_search.u_output``
     -
     - +0.010

Cell density after placement, by region:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Column A
     - Column B
     - Column C
   * - South binning corridor
     - 77.4 %
     - 78.7 %
     - 78.3 %
   * - Search corridor 1-2
     - 45.0 %
     - 51.6 %
     - 47.2 %
   * - Middle binning corridor
     - 72.4 %
     - 63.1 %
     - 65.4 %
   * - Search corridor 3-4
     - 44.2 %
     - 39.2 %
     - 46.3 %
   * - North binning corridor
     - 72.9 %
     - 73.7 %
     - 77.2 %

The vertical zones hold 77.6 % (west), 70.2 % (A-B channel), 77.2 %
(spine) and 67.4 % (east strip).

Global route
------------

17.1 % of the die is above routing capacity, up to 181 % at (910.8,
524.4) um, at the west end of the plane-5 SRAM on the first search
corridor. The overflow is mainly horizontal (36,761 track overflows against
7,433 vertical). It lies in the two search corridors and the middle binning
corridor across columns A and B, and the vertical part in the spine. The
search corridors hold the fewest cells but the most through wires, since
every map read address and read slice of column A and B reaches the spine
along them, and the SRAMs block met1 to met4 everywhere else.

Run 1 showed that a smaller routing reserve only moves this into detailed
routing, and that holding the plane flops in regions fails while the gates
between them carry no hierarchy. What is left open:

* the corridor heights, whose 1 : 1 : 2 : 1 : 1 split was set for cell area
  (the binning corridors) and not for the through wires of the search
  corridors,
* cell growth of 22 % in placement and 5 % in the tree and hold repair,
  which takes utilization from 58 % to 75.5 %,
* the clock tree depth, which sets 8 ns of latency at ss.

Floorplan check on a bad input
------------------------------

The check was run on a copy of a placed DEF in which the plane-1 SRAM was
turned from MX to MY. It failed with exit code 1 on that item alone::

    check macros                 FAIL  map_ram_1 is MY, not MX;
    FAIL 1 checks on build/flow/standin/run/bad_place.def

Not checked
-----------

Detailed routing, router DRC, antennas, the GDS, sign-off timing and IR
drop were not reached with this netlist. The stages after global routing
ran only on a stand-in of the ports and macros, where detailed routing
ended with no violations and the GDS merge and picture worked.
