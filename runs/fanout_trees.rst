Planned trees for the scan enable, test mode and core reset
===========================================================

The scan enable reaches 13,694 pins (every scan flop and clock gate) and the
core reset 6,691, and until release 1.3 the placement's repair buffered both
from one buffer for each 300 um tile of their loads. ``flow/fanout_trees.tcl``
builds their trees, and the repeaters of ``test_mode``, by script
(``fanout_planned`` 1, ``doc/floorplan.rst``).

Tree structure
--------------

The trees follow the floorplan. The corridors are the gaps between the
macro rows, and the spine the gap between the macro columns above the
``scan_en`` pin. Each load belongs to the corridor nearest it.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Level
     - Place
     - Drives
   * - Tap
     - in the spine, at the middle of each corridor
     - the next tap up the spine and the first rib buffer on each side
   * - Rib
     - along the corridor, west and east of the spine
     - up to 8 leaf buffers within 500 um, and the next rib buffer outwards
   * - Leaf
     - at the centre of its loads
     - up to 48 loads within 200 um, grouped by unit first
   * - Load
     - where placement put it
     -

The scan enable's south tap is driven by the port, the reset's by the
test-mode multiplexer after the core reset synchronizer, and ``test_mode``
gets repeaters up the spine no more than 700 um apart to its two
multiplexers. Sizes come from the slew limit of 1.0 ns at ss: a ``buf_16``
drives about 0.53 pF in 0.8 ns there (1.47 ns/pF), which is 48 loads and
their leaf wire with room for the wire to double at global route, and a
rib's eight leaf inputs and 500 um of corridor come to about 0.42 pF.

The trees are built once placement for timing has put the loads (until then
the three root nets are held unbuffered), and every tree buffer and net is
kept from the repairs. A clock gate that the clock distribution then moves
to its tap takes its test enable from the scan enable leaf nearest the tap.
The ECO joins such a net with that hold lifted for the one connection.

Release flow against the tile repair
------------------------------------

Both columns are the release netlist and settings at 8 threads. The
reference is ``flow/trials/fanout_reference.tcl`` (the tiles and the
repair's buffer trees, taken to global route), the planned trees are
layout run 16. Wire is the global route's, by net class of
``make area-report``, and the cut counts are ``make corridor-traffic``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile repair
     - Planned trees
   * - Scan enable: buffers, wire
     - 1,184, 270,527 um
     - 467, 250,735 um
   * - Core and other resets: buffers, wire
     - 584, 142,780 um
     - 261 (229 in the core reset's tree), 142,419 um
   * - Test mode: buffers, wire
     - 19, 2,891 um
     - 3, 2,387 um
   * - Buffer area of the three classes
     - 14,147 um2
     - 19,514 um2
   * - Cell area at global route
     - 932,363 um2
     - 926,813 um2
   * - WNS at ss after placement, the CTS stage and global route
     - -2.93, +0.67, -0.18 ns
     - -3.23, +0.70, -2.87 ns
   * - Gcell edges over the free tracks, first route and after repair
     - 240, 253
     - 1,241, 1,097
   * - Nets across the middle of columns A, B and C
     - 633, 996, 214
     - 775, 993, 294

The trees meet both of the work item's figures against the repair: 467
buffers on the scan enable against 1,184 and 7 % less wire, and the reset
and test mode with fewer buffers and no more wire. Their ``buf_16`` leaves
take more area than the repair's mixed sizes. Global routing got worse:
with the three root nets held unbuffered through placement for timing,
that placement puts more nets across column A (775 against 633), and the
global route ends about 1,100 gcell edges over the free tracks against
about 250, most of them in the A-B channel beside planes 0 and 4. Detailed routing cleared them with 0 violations
(layout run 16), so the trees stay, and the channel is the first place to
look in the next outline search.

Recovery and removal of the reset are timed in sign-off at ss and ff
(``runs/layout_16.rst``).

Earlier trials on a netlist with 92 gates and at 4 threads, with the trees
built before placement for timing, gave 14 % more scan enable wire than the
repair, since placement then moved the loads 70 to 340 um away from their
leaves. Those trials are not kept, since that netlist is not the release's.

Not done
--------

The replication of the maps' clear and buffer-select registers and of the
level-0 bits per plane zone was not built. Those nets carry 0.22 m of the
7.59 m of global-route wire (nets of 200 loads or more), and the congestion
of this release is in the A-B channel, not on their routes.
