Floorplan and layout flow
=========================

The road finder is laid out flat: twelve SRAMs in three columns of four, the
standard cells in the zones and corridors between them, a two-layer power
grid on met4 and met5, and signals on met1 to met4. The stages live in
``flow/`` and are run by ``make floorplan``, ``place``, ``cts``, ``groute``,
``route``, ``finish``, ``gds`` and ``picture``. Every number that the stages
use is set in ``flow/settings.tcl``, grouped by stage, and every stage
leaves a database and a DEF in ``build/flow/``. The tool that runs each stage
is named in ``tools/README.rst``.

A stage is redone when the content of its sources changes, not their dates,
so that a fresh checkout reuses what ``build/`` already holds. Each stage
depends on a stamp in ``build/flow/stamps/`` with the hash of its scripts,
the settings and the constraints (the floorplan's also holds the netlist),
and the stamp is rewritten only when the hash differs. Synthesis has the
same kind of stamp in ``build/synth/``.

Outline
-------

The floorplan stage measures the standard-cell area of the netlist, with
every flop counted at the size of its scan version, and sizes the core so
that these cells fill a set share of the area that the macros leave, at a
width of 1.3 times the height::

    core area = macro area + cell area / utilization
    height    = sqrt(core area / 1.3), rounded to whole rows (2.72 um)
    width     = 1.3 x height, rounded to whole sites (0.46 um)

The specification asks for 58 %. With the netlist at 16 lanes (0.750 mm2
of cells with scan flops) that gives a core of 2475.3 x 1904.0 um (die
2495.5 x 1925.8 um, 4.806 mm2), the outline that the RTL freeze fixed. No
placement of it routed: six attempts at that outline (layout runs 3 to 5
and 8 to 10) changed the arrangement, the regions and the wire demand, and
each needed more tracks across the macro columns than the corridors offer.
Releases 1.0 and 1.1 were sized at 36 %, found by the outline search
of layout run 11, which gave a core of 2673.1 x 2056.3 um and a die of
2693.3 x 2078.1 um (5.597 mm2). Release 1.2 measured where the area and
wire of the release 1.1 netlist go, tried six cuts of them at the frozen
outline, none of which routed, and searched the outline upward from it
(layout run 15, ``runs/area_recovery.rst``). The smallest outline that
routed and closed has a core of 2637.6 x 2029.1 um and a die of
2657.9 x 2050.9 um (5.451 mm2), 40.9 % of the free core. Release 1.3's
netlist fills it to 41.1 %, and the search down from it at 8 threads found
5.394 mm2 ending detailed routing with 1,194 violations
(``runs/power_recovery.rst``), so the outline stays. This is a miss
against the specification's utilization, listed as open in
``signoff/pending``. The die adds
10.12 um on the east and west sides and 10.88 um on the north and south
sides (22 sites and 4 rows), which leaves room for the pins and keeps the
rows and tracks on the die's own grid.

Wire budget
-----------

The SRAMs block met1 to met4 over their whole area, so every east-west wire
crosses a macro column inside one of the five corridors, and every
north-south wire runs in a vertical zone or channel. The budget below counts,
for each cut, the nets that the RTL's interfaces put across it and the
tracks that the cut offers. It is the reference against which each layout
attempt is measured with ``scripts/corridor_traffic.tcl``.

Tracks per micron
~~~~~~~~~~~~~~~~~

Horizontal routing uses met1 (0.34 um pitch) and met3 (0.68 um), vertical
routing met2 (0.46 um) and met4 (0.92 um). The cell rails take a quarter of
the met1 tracks, the met4 straps (1.6 um every 54.4 um) about 5 % of met4,
and the global router keeps back the adjustments of ``flow/settings.tcl``
for detailed routing and pin access (met1 0.45, met2 0.35, met3 and met4
0.1). The halos do not reduce routing, and the SRAMs' own pins are reached
from the corridor or zone that faces them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Cut
     - Layer
     - Tracks per um
     - Note
   * - Across a corridor (east-west)
     - met1
     - 1.21
     - 2.94 a um, less rails and adjustment
   * - Across a corridor (east-west)
     - met3
     - 1.32
     - 1.47 a um, less adjustment
   * - Along a zone (north-south)
     - met2
     - 1.41
     - 2.17 a um, less adjustment
   * - Along a zone (north-south)
     - met4
     - 0.93
     - 1.09 a um, less straps and adjustment

At the specification's outline (core 2475.3 x 1904.0 um) the four macro
rows leave 237.8 um of corridor height and the three columns 426.2 um of
zone width. The middle of a column therefore offers about 600 horizontal
tracks in all five corridors together (2.53 a um), and a vertical zone
offers 2.34 tracks for each um of its width.

Nets across each cut
~~~~~~~~~~~~~~~~~~~~

Each plane puts these nets between its own logic (binner, level-1 map and
the SRAM wrapper's glue, beside its port 0) and the shared logic:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Interface, per plane
     - Nets
     - Ends
   * - Hit port (data, valid, ready)
     - 18
     - West pins to the binner
   * - Map read port 1 with its read slice at the macro (addresses and grants of levels 2 and 3 in, four bits and a level flag out)
     - 30
     - Engines and arbiter to the port-1 end
   * - Level-1 read (tile, buffer, valid in, four bits out)
     - 13
     - Level-1 engine to the plane's level-1 map
   * - Level-0 update (set, buffer, index, clears, select)
     - 11
     - Binner to the level-0 map beside the seed lanes
   * - SRAM half hand-over (two half-free bits, close and its buffer, end-of-event wait)
     - 5
     - Buffer control to the binner
   * - Shared control (clears, search start and release, counts, the level-1 and level-2 end-token pops and the two written flags of release 1.1)
     - about 26
     - For all planes together

Release 1.1 holds an event's words in each binner's merge cache until the
SRAM half is free, so the held hits stay with the plane logic at the port-0
face, and only the hand-over row above is new between a plane and the shared
logic.

Each queue's read port (address, enable and 32 bits of data) adds 42 nets
between the queue's port-1 end and the queue logic. With the level-0 maps
beside the seed lanes, the 64 search bits of each plane stay inside the
spine. Where they sit with the plane logic, they add 64 nets a plane to
every cut between the plane and the spine.

For the plan's arrangement (column A with planes 0 to 3, column B with
planes 4 to 7, the spine between B and the queue column C, every macro R0
or MX), a plane's port-1 traffic, level-1 read and level-0 update come to
54 nets:

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Cut
     - Traffic
     - Nets
     - Tracks
   * - Middle of column A
     - Planes 0 to 3, hits of planes 4 to 7, shared control
     - 308
     - 600
   * - Middle of column B
     - Planes 0 to 7, shared control
     - 452
     - 600
   * - Middle of column C
     - Read ports of the four queues
     - 168
     - 600
   * - Spine, at mid-height
     - Half the planes' traffic and the queue links between rows
     - about 400
     - 2.34 a um of spine

With the map columns outside and the queues between them (column B
mirrored, so that both map columns turn their port 1 towards the queues),
the cuts are 308 (column A), 476 (the queue column: planes 4 to 7, their
hits and the queue read ports) and 202 (column B: the level-1 and level-0
traffic and the hits of planes 4 to 7, and the road output).

These counts hold only while no plane's own logic straddles a column
middle. A plane's binner and level-1 map hold about 4,000 cells and 1,000
flops, and a placement that spreads them along a corridor puts a few
hundred of their own nets across the cut (layout run 3 measured up to 870
nets in all against 605 tracks). The budget therefore gives each plane a
region that ends at the middle of its column, and sizes the zones so that
those regions hold the plane logic at about 72 % density.

Release 1.1 adds the SRAM half hand-over (5 nets a plane and 6 shared) to
these counts. Its committed placement (layout run 14) puts 647, 759 and 101
nets across the middles of columns A, B and C, against 471, 432 and 141 for
release 1.0; the placement of layout run 13j, one register fewer, had put
376, 453 and 186 there. The excess is mostly binner nets that the
timing-driven placement spreads across the column middle, which changes
with every netlist, and it grew to 810 and 953 in columns A and B as the
target density fell to 0.58 (layout run 13). Both routed with 0 router
violations. Release 1.2's smaller die, with its wider spine, puts 754, 872
and 279 nets there (layout run 15), and it also routed with 0 router
violations.

Macros
------

The SRAMs are found by master name and by the role in their instance name
(``u_map_ram_0`` to ``u_map_ram_7``, ``u_queue_ram_1`` to ``_3`` and
``u_queue_ram_out``), and their positions are computed from the outline.

The plane logic (binner, level-1 map and the glue of the SRAM wrapper of
each plane) is 0.416 mm2 of the 0.750, about 52,000 um2 a plane and twice
the plan's estimate, and it belongs beside its own macro. The west zone and
the A-B channel are therefore sized from it: each must hold the plane logic
of its column that the column's corridors cannot, at the mean density that
the whole core will have once the 6 um halos are taken off. Release 1.2
gives them nine tenths of that width (``zone_share``), because the spine
was where global routing overflowed at the smaller outlines while the zones
had room. The east strip keeps 30 um for pin access, and the spine between
B and C takes the rest.

The corridor heights share the spare height in proportion to the nets that
crossed the middle of column A or B in each corridor in layout run 2 (81,
161, 201, 160 and 74 from south to north), since each micron of corridor
carries about 2.5 horizontal tracks and nothing else crosses a column.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Rule
     - Release 1.2 (5.451 mm2)
   * - West zone
     - nine tenths of the plane logic of column A beyond its corridors
     - 134.3 um
   * - Columns A, B, C
     - 683.1 um each
     -
   * - A-B channel
     - the same for column B, plus one halo
     - 140.3 um
   * - Spine, between B and C
     - the rest of the width
     - 283.8 um
   * - East strip
     - 30 um
     - 30.0 um
   * - Corridors, south to north
     - spare height shared 81 : 161 : 201 : 160 : 74
     - 42.9, 87.2, 107.9, 87.2, 37.9 um

Columns start on the site grid. Each macro is then moved to the nearest
height at which its top edge lies 1.15 um above a multiple of 6.9 um,
because columns of this SRAM with the top edge 0.8 to 1.5 um above that grid
have routed without overflow where other offsets did not. The move is at
most 3.45 um, which is why the corridors differ a little from the shares.
Rows alternate R0 and MX from the south, so the binning corridors (south
edge, middle, north edge) face the port-0 data pins and the search
corridors face the port-1 data pins.

In placement each plane's logic starts in a region beside its own macro
(the zone at its port-0 end and the half corridors above and below it, up
to the middle of its column), and the level-0 maps start in a strip down
the middle of the spine, beside the seed lanes that read all of their bits.
The regions guide only the first placement: held as fences through the
placement for timing, they left the shared logic too little room (layout
run 8). Before that placement, every net with 200 loads or more gets one
buffer for each 300 um tile of its loads, so that only its trunk crosses a
column. Settings in ``flow/settings.tcl`` can also hold the registers that
capture SRAM read data in front of the read pins and the seed logic at the
spine's south end, but both closed the corridor mouths at column C and are
off (``runs/closure.rst``).

Rows are cut 6 um around every macro, and the power straps stop at the same
halo. The four corridors beside the middle one get soft placement
blockages, 20 um deep, at both ends of every column, where their wires turn
into the vertical zones. In the queue column the middle corridor, which
queue SRAMs 2 and 3 face with their port-0 edges, gets one at its west end,
from 25 um into the spine to 40 um into the corridor and 40 um up and down
the macros' west edges, where the pins of both macros meet the spine
(``queue_mouth_keepout``; layout run 17, whose earlier attempts ended with
the router's markers there).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Ports
     - Edge
     - Placement
   * - ``hit_*``
     - west, met3
     - one band of 1/8 of the core height per plane, plane 0 at the
       south, 2.72 um apart
   * - ``road_*``
     - east, met3
     - centred on the bottom edge of the output FIFO, next to its read
       corridor, 2.72 um apart
   * - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
     - north, met2
     - centred over the spine, 1.84 um apart
   * - ``clk``
     - south, met2
     - at the middle of the south edge, where the clock tree's trunk
       starts towards the middle of the die
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - south, met2
     - under the middle of the spine, 7.36 um apart
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, met2
     - below the first and last flop of their chain once it is stitched

The supply pins are the met5 straps.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch per net
     - Extent
   * - met1
     - 0.48 um
     - every row
     - rails along the rows
   * - met4
     - 1.6 um
     - 54.4 um
     - vertical, over the rows, stopping 6 um short of every macro
   * - met5
     - 3.2 um
     - 27.2 um
     - horizontal, across the whole core, macros included

The SRAM's supply pins are a ring whose vertical sides are on met4 at both
ends of the macro, and each met5 strap that crosses a macro is joined to
those sides. A macro of 416.54 um is crossed by 15 straps of each net, which
gives about 30 via stacks per net and macro.

The drop is small at these pitches. Take 60 mW for the logic over its
1.62 mm2 and 8 mW for each SRAM, about 160 mW in all. A row then draws about
5.6e-5 mA per um of rail. A met1 rail (0.125 ohm per square, 0.26 ohm/um at
0.48 um) fed from both ends every 54.4 um drops i R L^2 / 8, about 0.005 mV.
A met4 strap (0.047 ohm per square, 0.029 ohm/um) carries a column of 54.4 um,
1.1e-3 mA/um, between met5 crossings 27.2 um apart, and drops about 0.003 mV.
An SRAM draws 4.4 mA through 30 via stacks per net. Even at ten times the
average density the grid stays far below the 54 mV of the specification, so
the pitches are set by the corridors instead: every 50 um corridor row must
reach a met5 strap through a met4 strap that stops 6 um short of both faces,
which needs a met5 pitch under 38 um.

Scan
----

After the taps every flop is swapped for its scan version of the same drive
(``dfrtp`` to ``sdfrtp``, ``dfxtp`` to ``sdfxtp``, ``dfstp`` to ``sdfstp``
and so on). The scan version keeps the name of the flop, and its SCE pin goes
to ``scan_en``. A first placement without timing then gives every flop a
location. The flops are sorted by their clock port, traced back through
buffers and clock gates, and walked in columns 40 um wide, up one column and
down the next. The walk of the ``clk`` flops is cut into 15 chains of equal
length and that of the ``axi_clk`` flops forms chain 15. The flops behind each clock gate are
walked together, so that neighbours on a chain share a branch of the clock
tree and their shift paths need few hold buffers. A chain never ends on the
first stage of a synchronizer: such a flop is moved further up its chain,
and ``scan_out`` is driven by a buffer beside the last flop. The RTL's tie
on ``scan_out``, and the buffers that synthesis put after it, are removed
there too (until release 1.1 they stayed, and the timing ECO stage took
out the buffer tree that repair had hung on the tie). The placement
for timing then starts again with the chains in place.

Clock tree and routing
----------------------

The two clocks reach 119 clock gates (``sdlclkp_2`` behind the
``clock_gate`` wrapper, two of them on ``axi_clk``) in front of 11,243
registers and the 24 SRAM ports, and 2,332 registers that no gate reaches. We lay its distribution
ourselves (``flow/clock_tree.tcl``, ``cts_designed`` 1): a trunk from the
``clk`` pin to one tap for each region, every clock gate at its tap, a
matched stage at each tap for the registers that no gate reaches, and the
tree builder's leaf trees below the gates and stages. ``axi_clk`` has 108
registers at the north end of the spine and gets a small tree of its own
from the builder with its two gates (0.76 to 1.80 ns at ss routed, its gated branches unbalanced). The script finds the
macro columns and rows, the gates, the registers and each plane's cells by
query (``plane_of``), so it serves any netlist of the design.

The tree has these levels. Latencies are the latest rising arrival at ss
with the 5 % derate, from the placement estimate of the CTS stage:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Cells and place
     - Arrival at its output
     - Stage delay
   * - Root
     - two ``clkbuf_16`` beside the ``clk`` pin, one for each main line
     - 0.75 ns
     - 0.45 ns, after 0.3 ns of the port's driving cell
   * - Main lines
     - west along the south corridor to the A-B channel, up it to the middle
       corridor and along that to the west zone, and east along the south
       corridor to the spine and up it to the middle corridor
     - 1.2 ns at the A-B and spine nodes, 1.7 ns at the west-zone node
     - 0.45 to 0.5 ns for an inverter pair or a buffer
   * - Tap lines
     - one for each tap from its node, along its channel (and for a queue tap
       along its corridor), one ``clkbuf_16`` for each 1 mm
     - 1.55 to 1.8 ns, west zone 2.15 to 2.3 ns
     - 0.3 to 0.55 ns
   * - Stage
     - the clock gates of the tap and one ``clkbuf_2`` for its other
       registers, all at the tap
     -
     - 0.35 to 0.45 ns
   * - Delay cells
     - up to three between a tap and a stage (``clkbuf_1``, ``clkbuf_16``,
       ``clkdlybuf4s15`` to ``s50``)
     -
     - 0.2 to 0.95 ns each
   * - Leaf trees
     - the builder's, 1 to 4 levels (6 for the seed serializer's gate)
     - 4.1 to 4.3 ns at the registers
     - 0.3 ns (SRAM) to 2.0 ns (1,024 registers of the seed serializer)

Taps stand where the data flow puts the registers. Each plane has one in
the channel at its map macro's port-0 end (the west zone for planes 0 to 3,
the A-B channel for planes 4 to 7), at the mean height of the plane's
sinks, so its binners and level-1 maps hang on it, with the port-0 gates
of the map SRAMs beside them. The spine has one at each of the five
corridors, for the level-0 maps, the seed lanes and serializer, the engines
and the CSR, and the queue column one in each corridor that holds queue
registers. Every gate goes to
the tap nearest the mean of its sinks and every other register to the tap
nearest itself, which gives 18 taps with up to 14 gates and 5 to 438
registers each (layout run 16). The port-1 gates of the map SRAMs go to the spine or
the A-B channel, since port 1 is at the macro's east end.

The main lines follow the corridors and channels, since the SRAMs block
met1 to met4. The ``clk`` pin lies under column B, 431 um from the A-B
channel and 464 um from the spine, so the two main lines start together
and reach their nodes at the middle corridor at about the same time. Each
tap then has its own line, so that every line ends in the stages of one
tap and a node carries only the input of one buffer for each line.

Repeaters are spaced for the wire at ss. met3 has 0.157 ohm and 0.201 fF
per um there, so a millimetre's own delay (0.5 RC) is 16 ps and the
repeater sets the pace by the load it drives, about 1 ps per fF for a
``clkbuf_16``. Chains of equal stages at ss gave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Repeater
     - Spacing
     - Delay per mm
     - Slew
   * - ``clkbuf_16``
     - 700 um
     - 0.64 ns
     - 250 ps
   * - ``clkbuf_16``
     - 1,000 um
     - 0.55 ns
     - 330 ps
   * - ``clkbuf_16``
     - 1,400 um
     - 0.49 ns
     - 450 ps
   * - ``clkinv_16``
     - 500 um
     - 0.40 ns
     - 160 ps
   * - ``clkinv_16``
     - 700 um
     - 0.36 ns
     - 200 ps

A line of up to 1 mm (``clock_repeater_spacing``) therefore gets one
``clkbuf_16``, and a longer one a ``clkbuf_16`` followed by pairs of
``clkinv_16`` every 500 um (``clock_inverter_spacing``), which keep their
own polarity and a slew near 160 ps. The inverter's 41 fF input is why
every line starts with the buffer. The main lines of 1.43 and 1.49 mm get
a buffer and one inverter pair, and the west-zone line of 0.82 mm a buffer.

The builder does not balance one leaf tree against another, and its trees
below the taps end between 2.4 ns (an SRAM port) and 4.2 ns (a level-1 map
of plane 3, 256 registers reached from the farthest tap). The script
therefore measures the latest arrival behind every gate and stage with the
placement estimate and gives each stage that ends early up to three delay
cells between its tap and its input, chosen for the delay it lacks from
the cells' delays at ss (``clock_pad_delays``). In up to four rounds after
that the cells of a stage are chosen afresh, with their delays scaled as
measured in place, and changed only where that comes nearer the latest
stage. The
latest stage sets the target, so no branch is made deeper than the tree
needs. In layout run 16, 315 delay cells bring the 135 stages within 4.21
to 4.49 ns. An SRAM port's gate has a single sink at the macro
edge, for which the builder leaves one buffer beside the gate and a long
wire, so each SRAM clock pin gets a ``clkbuf_16`` beside it.

The leaf trees use clusters of up to 32 sinks within 160 um. The builder
forms its clusters from the sinks of one gate, which placement spreads
among those of other gates, so they hold about 13 registers on average
(11 at 24 within 100 um, 1,261 leaves against 1,010), and the wider limit
mostly cuts the levels above them, by 0.1 ns. The leaves keep the clock
slew at the registers under 105 ps at tt. The trunk cells are laid before
the builder runs, the gates are moved to their taps and the placement is
legalized, so the builder sees the gates where they stay.

With ``cts_designed`` 0 the builder builds the whole tree at a skew limit
of 0.75 ns, as in release 1.2 (layout run 15: 15 levels, 2,118 buffers,
5.16 to 6.51 ns at ss). On the release 1.3 netlist and placement it gives
19 levels, 3,188 cells and 5.47 to 6.35 ns, and our distribution 12 levels,
1,892 cells (the 315 delay cells included) and 3.88 to 4.61 ns. Routed,
``make clock-report`` reads 3.91 to 4.78 ns at ss for ours against 5.73 to
6.77 ns, and a worst clock slew of 108 ps at tt against 156 ps. The balance
holds less well once routed, and the global skew is 0.86 ns, of which
0.44 ns is the derate; sign-off reads 0.91 ns (``runs/clock_tree.rst``). The
constraints are read again once the tree is built, so that the port
budgets count from the built tree, and setup and then hold are repaired
with both corners loaded (ss 1.60 V 100 C and ff 1.95 V -40 C), hold with
a margin of 0.05 ns above the uncertainty of the constraints. The SRAM has
a typical view only, which both corners use with the derate of the
constraints, so every SRAM figure is an estimate.

``make clock-report`` runs ``scripts/clock_report.tcl`` on the routed
design at ss, tt and ff, with the wires extracted by the rules of that
corner. It gives, for each clock, the earliest and latest arrival at the
register and SRAM clock pins with derates included and the global skew
between them, the worst clock slew and the pins over 120 and 150 ps, and
the earliest, mean and latest arrival behind each clock gate next to those
of the registers that no gate reaches.

Signals route on met1 to met4 and clocks on met3 and met4. Global routing
keeps 45%, 35%, 10% and 10% of met1 to met4 in reserve for detailed routing.
Timing is repaired once more on the global routes, which detour round the
macros. Antennas are repaired after global routing with a 30% margin below
the ratio, against a run-time copy of the SRAM's abstract that gives each
input pin an antenna gate area of 0.06 um2.

The flow lets global routing end with gcell edges that carry more wires
than the tracks left after the reserve (``groute_allow_congestion`` 1), and
starts detailed routing from there. The reserve is the detailed router's
own room, and on this block it has used it: layout run 15 went on with 20
such edges, layout run 16 with 1,097, layout run 17 with 411 and layout run 18 with 118, most of them one track over in the
A-B channel beside plane 0 and plane 4 (release 1.3's trees of the test and
reset nets leave more of them there than the tile repair's 253; see
``runs/fanout_trees.rst``), and each ended with 0 router violations. What the
flow does not take is a routed layout with a violation: the timing ECO
stage writes the router's own check of its result
(``reports/route_drc_final.rpt``), and sign-off's routing check fails on any
marker, open or short. A trial at 5.394 mm2 with 2,860 such edges did not route clean
(``runs/power_recovery.rst``, Outline).

After detailed routing, slew and load are repaired with a 20 % margin,
since nets that the router took round crowded places can come to this
stage far over their limits. Timing is then repaired on the extracted wires
in rounds that are routed again, each kept only if it gains, and slew and
load with a 10 % margin where a round breaks the library's limits. A last
slew and load repair with a 20 % margin follows, and where its reroutes
cost setup below 0, one more round of the timing repair. Nets with a ring
of wire, which the router counts as no violation but which can break DRC
where it closes through a cell's pin, are then routed again, and a cell
under a ring that stays is mirrored on its own sites (layout run 18: six
rings, one mirrored flop). The router then mends the markers that the last
routing left (layout runs 17 and 18: none).

The SRAM view asks 0.04 ns of slew on the address and mask pins, which no
cell of the library drives. The flow's run-time copy of the view holds them
to 0.5 ns, the view's limit on its other inputs, and sign-off reads the same
copy. From floorplan to detailed routing the flow reads a second copy
without that limit, so those pins work to the SDC's 1.0 ns there, and the
timing ECO stage repairs them to 0.5 ns (``sram_pins_late``): held to
0.5 ns from placement on, their buffers crowded the port-0 corners of the
queue column, and detailed routing did not end clean (layout run 17,
attempts 2 and 3). A separate
slew repair with its own reroute was tried and dropped, because its detours
cost 1.7 ns of slack (layout run 7).

Wire values
-----------

Estimates and extraction follow the rules that sign-off extracts with, the
kit's calibre rules (max at ss, min at ff). The flow used the platform's
extraction rules before, and a routed design that met timing by them missed
by 1.25 ns at sign-off. On that design our extraction with the calibre max
rules gave -1.29 ns against sign-off's -1.25 ns, and the platform's rules
-0.97 ns.

The estimates take a capacitance per micron for each layer, fitted by least
squares to the net capacitances of sign-off's extraction of that design
against each net's routed length per layer (92,206 nets):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - ss (max rules), fF/um
     - ff (min rules), fF/um
     - platform, fF/um
   * - met1
     - 0.173
     - 0.148
     - 0.172
   * - met2
     - 0.203
     - 0.156
     - 0.136
   * - met3
     - 0.201
     - 0.168
     - 0.215
   * - met4
     - 0.216
     - 0.175
     - 0.148

Placement estimates use met2 for signals and met3 for clocks. The
resistances are the platform's at ss and the rules' min values at ff.

``make corridor-traffic`` counts the nets that cross the middle of column A
and of column B on the placed design, by corridor and by the units at the
ends of their buffer chains. It is the measurement behind the corridor
heights.

Checks
------

``make check-floorplan`` and ``make check-route`` run
``scripts/check_floorplan.tcl`` on the floorplan, placed and routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Passes when
   * - utilization
     - on the floorplan, cell area without taps over core less macros is
       58% within one point; a miss that ``signoff/pending`` lists under
       ``check_floorplan utilization`` is reported and not counted
   * - outline
     - the core is 1.3 times as wide as high, within 1%
   * - macros
     - twelve SRAMs in columns A, B, C, rows R0, MX, R0, MX, aligned, on the
       manufacturing grid, inside the core
   * - keep_outs
     - no cell or tap lies within 6 um of a macro
   * - pins
     - every port on its edge and on met2 or met3, hit planes from south to
       north, supply pins on met5 only
   * - routing_layers
     - the settings route signals on met1 to met4 and no signal net has
       met5 wire
   * - scan_flops
     - no flop without scan remains
   * - scan_chains
     - 16 chains from ``scan_in`` to ``scan_out``, every scan flop on one,
       chains 0 to 14 on ``clk`` and 15 on ``axi_clk``, none ending on a
       synchronizer's first stage
   * - scan_enable_tree
     - the ``scan_en`` port drives at most 64 pins

The check also prints the cell density of every zone and corridor segment.
