Layout runs 3 to 5: three attempts at 58 % utilization
======================================================

Run 2 ended in global routing with 17 % of the die over capacity, mostly
horizontal, in the search corridors and the middle binning corridor of
columns A and B. The SRAMs block met1 to met4 over their whole area, so
every east-west wire crosses a column inside one of the five corridors. At
the middle of a column the corridors together carry about 2.5 horizontal
tracks for each micron of corridor height, which is 745 tracks in run 2's
outline and 605 tracks in the outline of the smaller netlist below.

We counted the nets that cross the middle of column A and of column B, by
corridor, with ``scripts/corridor_traffic.tcl``. It follows buffer chains to
the cells at both ends and names the units there. Synthesis now names every
gate after its module instance, so the script can name the unit of every
cell, not only of the flops.

.. list-table:: Nets across the middle of a column, run 2 placed and clocked
   :header-rows: 1
   :widths: 30 14 14 14

   * - Corridor
     - Column A
     - Column B
     - Capacity
   * - South binning
     - 81
     - 51
     - 122
   * - Search 1-2
     - 161
     - 161
     - 130
   * - Middle binning
     - 201
     - 178
     - 248
   * - Search 3-4
     - 114
     - 160
     - 113
   * - North binning
     - 73
     - 74
     - 133

The largest groups were plane logic spread over a whole column, for example
43 nets of ``g_plane[0].u_level1`` across column A in search corridor 1-2
and 32 of ``g_plane[0].u_level0`` across column B in the same corridor.
Planned traffic (hit streams of planes 4 to 7, level-0 updates, level-1
tiles and answers) is about 200 nets a column.

Run 3: plane logic held beside its macro
----------------------------------------

Netlist of run 2 (66,420 cells) with gate names by module. The binner, the
level-1 map and the SRAM wrapper glue of each plane (about 54,000 um2 a
plane with scan flops) were held in the band of rows around their macro:
the zone at its west end and half of each corridor beside it. Held as fences
through timing-driven placement, the other cells found no room (legalization
failed 49,844 sites short), so the regions only guide the first placement
and are removed before the placement for timing.

Each plane's logic then spread along the whole width of its corridor, where
its own wires cross the column middle. The count at the cut rose to 846
nets in column A and 872 in column B against 745 tracks. Placement reached
-2.19 ns (TNS -361 ns), and the repair after the clock tree stalled at
-2.9 ns on the level-1 read path from ``u_road_search.u_level1`` to each
plane's read select. The run was stopped there.

Run 4: new netlist, zones and corridors from measurement
--------------------------------------------------------

The netlist of the current RTL has 57,446 cells, 13,087 flops and
0.750 mm2 of cells with scan flops. The outline at 58 % is 2475.3 x
1904.0 um of core. Plane logic is 0.416 mm2 of it, twice the plan's
estimate, so the west zone and the A-B channel were sized to hold the plane
logic that the corridors of their column cannot, at the mean density of the
core (108.6 and 114.6 um, spine 183.3 um). The corridor heights were split
in proportion to the traffic above (81 : 161 : 201 : 160 : 74), and no
regions were used.

Global routing failed with 25.5 % of the die over capacity::

    [INFO GRT-9011] Tightest area (1559.4, 1476.6) (1587.0, 1504.2) um: 365% of what detailed routing can fill; 25.5% of the die is above 100%.
    Total           930157        800080           86.02%            17 / 12 / 107026

The narrower spine overflowed vertically (18,400 tracks) and every corridor
horizontally, column C's included, where the shared logic spilled from the
spine. The traffic at the cut fell in column A (520 nets) and rose in
column B (742), mainly from level-0 maps spread between the binners and the
seed logic.

Run 5: plane logic at its port-0 face, level-0 maps in the spine
----------------------------------------------------------------

Run 4 with the plane logic started in its zone and in the corridor at its
port-0 face, and the level-0 maps of all planes started in the spine. The
first global routes overflowed by 269,314 tracks (run 4: 198,304), and by
216,392 after the first round of rerouting (run 4: 142,350). The run was
stopped.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Run
     - Cells after tree
     - WNS / TNS placed (ns)
     - WNS after tree, hold (ns)
     - Global route
   * - 2
     - 75.5 %
     - -1.82 / -374
     - +0.01, +0.10
     - 17.1 % of the die over
   * - 3
     - 73.1 % placed
     - -2.19 / -361
     - stopped at -2.9
     - not reached
   * - 4
     - 75.6 %
     - -2.37 / -231
     - +0.22, +0.07
     - 25.5 % of the die over
   * - 5
     - 76.5 %
     - -2.27 / -620
     - +0.43, +0.06
     - worse than run 4, stopped

None of the three routes at 58 %. The cause is the same in all of them: at
58 % the corridors give 605 horizontal tracks across a column, and the plane
logic, which is twice the plan's size, cannot sit beside its own macro
without spreading along the corridors. Every placement that we tried needs
more tracks across column A or B than there are, and the spine and column
C's corridors fill up with the shared logic as soon as the zones beside the
map SRAMs grow. The flow therefore moves to a larger outline (see layout
run 6).

Clock tree and hold
-------------------

The tree of run 2 was 23 to 29 levels deep with 8.1 ns of latency at ss.
Two causes were found. The seed lanes' select gate drove a gated branch of
about 5,700 flops that took 3.5 ns below the gate, and the whole tree was
padded to match it. The RTL no longer has those flops, and the tree of run
4 is 22 to 26 levels and 7.3 to 7.6 ns. The rest comes from the tree's
branch levels, many of which have a single child because branch points
cannot stand on the SRAMs, and from the root at the south edge under the
spine, 3.5 mm from the far corner. Trials of the tree alone on run 4's
placement:

.. list-table::
   :header-rows: 1
   :widths: 50 16 18 16

   * - Options beside ``-max_skew 0.15``
     - Levels
     - Latency (ns)
     - Skew (ps)
   * - none
     - 22-26
     - 7.30-7.61
     - 315
   * - ``-distance_between_buffers 500``
     - 21-23
     - 6.84-7.22
     - 372
   * - ``-no_timing``
     - 21-26
     - 7.59-8.11
     - 516
   * - ``-sink_clustering_size 48 -sink_clustering_max_diameter 120``
     - 11-15
     - 4.48-5.12
     - 638
   * - ``-sink_clustering_size 64 -sink_clustering_max_diameter 160``
     - 14-17
     - 5.77-6.54
     - 765

Larger sink clusters halve the depth but quadruple the skew, so the flow
keeps the default tree for now. A trunk of our own from the middle of the
die is the next step.

Run 2 inserted 2,224 hold buffers, 1,798 of them on scan inputs (SCD): with
a tree of 8 ns, the 5 % derates leave hundreds of picoseconds between the
clocks of two neighbours on a chain. The chains are now walked clock gate by
clock gate, so that neighbours share a branch, and the hold margin of the
flow is 0.05 ns on top of the 0.05 ns of uncertainty in the constraints.
Run 4 inserted 274 hold buffers.

Not checked
-----------

Runs 3 and 5 were stopped before their global route ended. No run at 58 %
reached detailed routing, so nothing here was checked for DRC, antennas,
sign-off timing or IR drop. The level-1 read path (engine to each plane's
read select) is not registered on the way, which the plan asks for, and
costs about 2.5 ns of wire once the plane logic sits beside its macro.
