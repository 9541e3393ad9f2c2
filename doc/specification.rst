Road finder specification
=========================

The road finder is a Level-1 track-trigger block. It takes fine-tile hit
addresses from eight pixel planes, bins each event into a four-level quad-tree
occupancy map per plane, and searches the maps from coarse to fine for roads.
A road is a set of tiles, one per plane, that a straight track of one slope
bin crosses. Roads that keep a majority of planes down to the finest level go
to the fitter as 32-bit words, followed by one end-of-event word per event.

The block is one flat level in sky130 with sky130_fd_sc_hd cells, clocked at
100 MHz, with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros: one map SRAM
per plane, three refinement queues and the output FIFO. Thresholds, slope-bin
enables and counters sit behind an AXI4-Lite slave on its own 50 MHz clock.
It is sized by the parameter ``LANES`` (2, 4, 8 or 16 seed lanes, default
16), which is set from trial synthesis to the value whose cell count comes
nearest 85,000.

The ports and registers are specified in the Road finder interface document.

Function
--------

Every plane sends 16-bit hit words on its own valid/ready port. A hit sets one
bit at each of four levels of its plane's map: an 8 x 8 grid of level-0
(seed) tiles, 16 x 16 at level 1, 32 x 32 at level 2 and the 64 x 64 fine
grid at level 3. Levels 0 and 1 are flops, and levels 2 and 3 share one word
of the plane's map SRAM per level-1 tile. A plane's event ends with an
end-of-event word.

When all eight planes have closed an event, the seed lanes test every seed
tile in every enabled slope bin against the seed threshold. Each surviving
seed goes into the level-1 queue. Three refinement engines (levels 1, 2 and 3)
then each pop a road, fetch the occupancy of the four sub-tiles under its tile
in every plane, and push the children that keep enough planes into the next
queue. The level-3 engine writes its children to the output FIFO, and the end
of each event's search is marked by an end token that follows the roads
through every queue.

Maps are double-buffered, so one event bins while the previous one is
searched. A buffer is free again when the level-3 engine pops its event's end
token.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Storage
   * - ``hit_ingress`` (x8)
     - Takes hit words, holds the first word after reset for alignment
     - Skid buffer
   * - ``event_sync``
     - Alignment after reset and the tag checks of every plane
     - Expected tag per plane
   * - ``binner`` (x8)
     - Hit binning into the map flops and a write-back merge cache that drains to port 0
     - 16-entry cache
   * - ``level0_map`` (x8)
     - Level-0 occupancy of both buffers, read by every seed lane
     - 2 x 64 flops
   * - ``level1_map`` (x8)
     - Level-1 occupancy of both buffers, which is also the valid vector of
       the SRAM words, with the read slice of the level-1 engine
     - 2 x 256 flops
   * - ``buffer_ctrl``
     - Buffer toggle, start of search, release and clearing of a buffer's
       flops, and the release and written flag of its SRAM half
     -
   * - ``seed_lanes``
     - ``LANES`` lanes, each testing all 64 seed tiles of one slope bin per
       cycle
     - Survivor vector
   * - ``seed_serializer``
     - Pushes survivors one per cycle, then the end token, into the level-1
       queue
     -
   * - ``refine_engine`` (x3)
     - Pops a road, fetches its four children in every plane, pushes the
       passing children
     - Child-mask FIFO, credits
   * - ``map_read_slice`` (x8)
     - Captures the four bits of a fetch at port 1 of a map SRAM
     - 4-bit register
   * - ``map_read_arbiter``
     - Grants the eight map read ports to level 2 or level 3 each cycle
     -
   * - ``road_queue`` (x4)
     - Level-1, level-2 and level-3 queues and the output FIFO, each one SRAM
       with a bypass register
     - SRAM
   * - ``road_output``
     - Drives ``road_data`` and ``road_valid`` from flops
     - Output register
   * - ``axi_slave``, ``csr_crossing``, ``csr``
     - AXI4-Lite protocol, request and acknowledge crossing, registers and
       counters
     -

Data moves from west to east. Hits enter on the west edge and are binned at
the port-0 face of each map SRAM. The search reads port 1 at the east end of
the same macros, and only four bits per plane and fetch cross to the engines
in the spine. Queue traffic stays between the spine and the queue column, and
the output leaves on the east edge.

Formats
-------

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - x on the 64 x 64 fine grid
   * - 11:6
     - y on the fine grid
   * - 14:12
     - Event tag
   * - 15
     - End of event. The word closes the plane's event and carries no hit, and
       its bits 11:0 are ignored.

A plane with no hits in an event sends the end-of-event word alone.

Map
~~~

A fine tile (x, y) lies in level-0 tile (x >> 3, y >> 3), level-1 tile
(x >> 2, y >> 2) and level-2 tile (x >> 1, y >> 1). The level-0 bit index is
{y[5:3], x[5:3]} and the level-1 index is {y[5:2], x[5:2]}. A tile at level
k+1 is child c = {dy, dx} of its parent at level k, where dx and dy are the
low bits of its own x and y at level k+1 (child 0 is dx = 0, dy = 0, child 1
is dx = 1, dy = 0, child 2 is dx = 0, dy = 1, child 3 is dx = 1, dy = 1).

The map SRAM holds one word per level-1 tile and buffer, at address
{buffer, level-1 index}, which fills the 512 words.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 3:0
     - Bit c2 is set when level-2 child c2 = {y[1], x[1]} is occupied
   * - 19:4
     - Bit 4 + 4 c2 + c3 is set when level-3 tile c3 = {y[0], x[0]} under
       level-2 child c2 is occupied
   * - 31:20
     - Written 0

A hit sets its level-0 bit, its level-1 bit and two bits of its word (c2 and
4 + 4 c2 + c3). Because every hit in a level-1 tile also sets that tile's
level-1 bit, the level-1 map tells which SRAM words belong to the current
event. Clearing a buffer's level-0 and level-1 flops therefore invalidates its
whole SRAM half, and old words are never read as data (see Roads below).

Queue entry
~~~~~~~~~~~

The level-1, level-2 and level-3 queues hold the same 32-bit entry.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - 1 for an end token, 0 for a road
   * - 30
     - Map buffer
   * - 29:27
     - Event tag
   * - 26:23
     - Slope bin
   * - 22:17
     - Seed tile {sy, sx}
   * - 16:15
     - c1
   * - 14:13
     - c2
   * - 12:11
     - c3, always 0 in a queue
   * - 10:3
     - Plane mask
   * - 2:0
     - 0

An end token carries its buffer and tag, and every other field is 0.

Output word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Bits
     - Road (bit 31 = 0)
     - End of event (bit 31 = 1)
   * - 30:28
     - Event tag
     - Event tag
   * - 27:24
     - Slope bin
     - 0
   * - 23:18
     - Seed tile {sy, sx}
     - 0
   * - 17:16
     - c1
     - 0
   * - 15:14
     - c2
     - Number of level-3 roads of the event in bits 15:0, saturating at
       65535
   * - 13:12
     - c3
     -
   * - 11:4
     - Plane mask at level 3
     -
   * - 3:0
     - 0
     -

Roads
-----

Slope offsets
~~~~~~~~~~~~~

A road of slope bin b moves in x by a whole number of level-0 tiles from plane
to plane. Its offset in plane p is (b - 8) p / 8 rounded half up:

.. math::

   \mathrm{offset}(b, p) = \left\lfloor \frac{(b - 8)\, p + 4}{8} \right\rfloor,
   \qquad b = 0 \ldots 15,\; p = 0 \ldots 7

so bin 8 is a straight track. The full table, in level-0 tiles:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Bin
     - p0
     - p1
     - p2
     - p3
     - p4
     - p5
     - p6
     - p7
   * - 0
     - 0
     - -1
     - -2
     - -3
     - -4
     - -5
     - -6
     - -7
   * - 1
     - 0
     - -1
     - -2
     - -3
     - -3
     - -4
     - -5
     - -6
   * - 2
     - 0
     - -1
     - -1
     - -2
     - -3
     - -4
     - -4
     - -5
   * - 3
     - 0
     - -1
     - -1
     - -2
     - -2
     - -3
     - -4
     - -4
   * - 4
     - 0
     - 0
     - -1
     - -1
     - -2
     - -2
     - -3
     - -3
   * - 5
     - 0
     - 0
     - -1
     - -1
     - -1
     - -2
     - -2
     - -3
   * - 6
     - 0
     - 0
     - 0
     - -1
     - -1
     - -1
     - -1
     - -2
   * - 7
     - 0
     - 0
     - 0
     - 0
     - 0
     - -1
     - -1
     - -1
   * - 8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 9
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
   * - 10
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
   * - 11
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 2
     - 3
   * - 12
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
   * - 13
     - 0
     - 1
     - 1
     - 2
     - 3
     - 3
     - 4
     - 4
   * - 14
     - 0
     - 1
     - 2
     - 2
     - 3
     - 4
     - 5
     - 5
   * - 15
     - 0
     - 1
     - 2
     - 3
     - 4
     - 4
     - 5
     - 6

All sixteen rows differ, so no two bins give the same road. A plain floor
would make bins 0 and 1, and bins 8 and 9, identical and report every track
that fits them twice. Neighbouring bins differ in two to five planes. Bins 4
and 5, and bins 12 and 13, differ only in planes 4 and 6, so at a threshold of
6 a track that fits one of them is also reported in the other, without those
two planes in its mask.

Road tiles
~~~~~~~~~~

A road is a seed tile (sx, sy), a slope bin b and a path of child indices c1,
c2, c3 (those below its level are 0). In plane p its level-0 tile is
(sx + offset(b, p), sy). When that x is outside 0 to 7 the plane is off the
map for this road and counts as empty at every level. The tile must never
wrap (a 3-bit sum would put tile 8 on tile 0). At level k the tile is

* x_k = ((sx + offset(b, p)) << k) + the x bits of the path,
* y_k = (sy << k) + the y bits of the path,

where the x bits are c1[0], c2[0], c3[0] and the y bits c1[1], c2[1], c3[1],
the first k of them, c1 most significant. The same path applies in every
plane, so a road is a template with one tile per plane at every level.

Seed test
~~~~~~~~~

For every enabled bin (``BIN_ENABLE``) and every seed tile, the planes whose
level-0 tile of the road is occupied are counted. The seed passes when the
count is at least the seed threshold. A seed road carries plane mask 0xFF,
since the level-1 fetch returns 0 for empty and off-map planes anyway.

Refinement
~~~~~~~~~~

At level k+1 (k = 0, 1, 2) the engine takes a parent with plane mask M and
reads, for each plane p, the four child bits bits_p[c] under the parent's
tile (0 off the map). Level-1 bits come from the level-1 flops, level-2 bits
from SRAM word bits 3:0 at the parent's level-1 tile, and level-3 bits from
bits 4 + 4 c2 to 7 + 4 c2 of the same word. For each child c the plane vector
planes_c = M AND bits[c] is formed, and the child passes when its population
count is at least the threshold of level k+1. A passing child carries
planes_c as its mask, and children are pushed in ascending c.

The mask is what keeps old SRAM words harmless. A plane whose level-1 tile is
empty in this event drops out of the mask at level 1, so the stale word at
that tile is never counted at level 2 or 3.

A threshold of 0 passes every child, empty ones too, and a threshold above 8
passes nothing. Software normally uses 4 to 8.

Output order
~~~~~~~~~~~~

Seeds enter the level-1 queue in ascending bin and, within a bin, ascending
seed index {sy, sx}. Every engine handles roads in queue order and pushes
children in ascending c, so the roads of an event come out sorted by bin,
seed index, c1, c2 and c3. The end-of-event word follows the event's last
road, and events come out in the order they were accepted. The order does not
depend on timing, back-pressure or the revision, so the reference model gives
the exact word sequence.

Which tracks are kept
---------------------

Because a road applies the same child index in every plane, it finds a track
when the track sits at the same position inside its level-0 tile in enough
planes. Level k adds bit 3 - k of the position inside the level-0 tile
(x mod 8 and y mod 8), so a track survives level k when at least the level-k
threshold of its planes agree on the top k bits of that position. A track
whose position drifts from plane to plane splits between children at the
first level where the differing bit is tested, and it is lost there if no
child keeps a majority.

For example, a straight track at x = 27, y = 45 in every plane lies in seed
tile (3, 5) at fine position (3, 5), so c1 = 2, c2 = 1 and c3 = 3. At the
reset thresholds of 6 it is found once, in bin 8 with mask 0xFF (output word
0x08AE7FF0 for tag 0), and the end-of-event word is 0x80000001. The
neighbouring bins miss it. Bin 7 moves planes 5 to 7 by one tile, which leaves
five planes on one seed tile, and bin 9 moves planes 4 to 7, which leaves
four.

The drifting track of the design review, at y = 20 and x = 2 + p in plane p,
shows how a track is lost. Its level-0 tiles are (0, 2) in planes 0 to 5 and
(1, 2) in planes 6 and 7, so seeds pass at a majority of 6 in bin 8 (planes 0
to 5) and in bin 9, whose offset of 1 in planes 4 to 7 keeps planes 0 to 3, 6
and 7. With y = 20 every child index has dy = 1. The x bit of the child index
is x[2] inside the level-0 tile, which is 0 in planes 0, 1, 6 and 7 (x = 2, 3,
8, 9) and 1 in planes 2 to 5 (x = 4 to 7).

.. list-table::
   :header-rows: 1

   * - Seed
     - Planes at the seed
     - Child 2 (dx = 0)
     - Child 3 (dx = 1)
   * - Bin 8, tile (0, 2)
     - 0 to 5
     - 0, 1
     - 2, 3, 4, 5
   * - Bin 9, tile (0, 2)
     - 0 to 3, 6, 7
     - 0, 1, 6, 7
     - 2, 3

No child holds more than four planes, so at any level-1 threshold above 4 the
track is lost at level 1, after two seeds and no map fetch. At thresholds of 4
a third seed passes in bin 7 (planes 0 to 4) but none of its children do. The
two children above with four planes pass level 1, and the track is lost at
level 2, where x[1] splits their planes two and two. In the same way a track
whose x[1] differs between planes 0 to 3 and 4 to 7 is lost at level 2, and
one whose x[0] alternates from plane to plane is lost at level 3. The tracks
case of the testbench carries each of these.

Event flow and binning
----------------------

Events are numbered in the order they are accepted, and event n uses map
buffer n mod 2 (a toggle in the buffer control, independent of the tag). A
buffer's flop levels and its SRAM half are freed separately. When the level-1
engine pops an event's end token, no level-1 read of that event is left, so
its level-0 and level-1 flops are cleared in every plane and the buffer's flops
may take the next event. This clear also invalidates the SRAM half for the
binners. The SRAM half stays with the event until the level-3 engine pops the
end token, when every fetch of the event has been issued. A plane may bin an
event only while that event's flops are free or binning, so a plane can run at
most one event ahead of the slowest plane.

Each binner keeps a write-back merge cache of 16 entries, each a level-1
index, its 20-bit word, its buffer, a dirty bit and a merge flag. A hit sets
its level-0 and level-1 bits at once and needs no port cycle. A hit to a word
cached for its own buffer ORs its bits into the entry, and any other hit takes
a free entry (an empty one first, else a clean one). The new entry gets the
merge flag when the word's level-1 bit is already set, because the word then
left the cache after it was written in this event. Once the plane's SRAM half
is free, the binner writes one dirty entry a cycle on port 0, lowest entry
first and the older event's entries before the newer one's, beside further
hits. A plain entry is written whole, since a clear level-1 bit means that the
SRAM word is stale. An entry with the merge flag is a read-modify-write over
two port cycles. A hit to an entry in the cycle that the entry is written
leaves it dirty, so its bits go out with a later write. While no entry is
free, every hit waits with ``hit_ready`` low until an entry is written, even
a hit to a cached word, because the ready term is taken from the cache flops
alone. For an event of more than 16 distinct words this holds the plane
until the SRAM half is released.

A plane's event is closed for the search when its end-of-event word is binned
(or the event is closed by a newer tag). It is closed in the SRAM half when
none of its entries is dirty and its last write is done, and its entries are
then emptied. The cache holds the words of at most two events of a plane: the
hits of the next event are taken while the older event still waits for its
half, but the next end-of-event word waits until the older event is closed in
the SRAM half. Level 2 takes an entry of an event, its end token included,
only after every plane has closed the event in the SRAM half. A flag per
buffer records this, and level 2 clears it when it pops the end token, so
level 2 never reads a half that the next event is still writing, even while
level 3 is held by the fitter.

When every plane has closed the event (its end-of-event word binned, or a
forced close), the buffer enters search. The seed lanes run ``16 / LANES``
cycles, and the serializer pushes the survivors and the end token into the
level-1 queue. The end token passes the serializer's stages as an item of its
own, with its event's buffer and tag, so the next search starts as soon as the
last non-empty bin of an event has been loaded into the serializer, and the
level-0 select turns to the next event once the lanes are done with it.

Each engine requests a fetch only when it can reserve four free entries of
its downstream queue and one entry of its child-mask FIFO. Credits that the
children do not use return when the mask is registered. A granted fetch
therefore never waits on a full queue, no captured read data is overwritten,
and the chain of queues cannot deadlock. Children are pushed one per cycle,
so a parent with several children holds its engine's next pop. An engine pops
a road together with the end token right behind it in its queue's output
registers. The road is fetched as usual, the token follows its children
downstream, and such a pop reserves five entries. A token alone at the head
pops alone.

Port 0 of a map SRAM writes only a half that no engine may read, and port 1
reads only a half that every plane has finished writing, so the two ports
never meet on one address.

Throughput and latency
----------------------

The target is a mean interval of at most 32 cycles between end-of-event
words at ``LANES`` = 16, with 16 hits per plane offered every cycle, at most
32 level-2 and level-3 map fetches and at most 30 seeds per event. Levels 2
and 3 share one fetch a cycle, so at 32 fetches the map read port must be
busy in every cycle. Level 1 takes one seed a cycle, and the serializer
pushes each seed and the end token one a cycle, so an event also takes at
least its seeds plus one cycle at level 1. An event with more seeds takes
about one cycle a seed, and like an event with more fetches it backs up the
queues and stalls binning, while its output stays correct. Binning and the
search must keep the level-2 queue filled ahead of the port, around two
loops:

* Event n+2 bins into event n's flops once level 1 has popped event n's end
  token. The binning time B plus the time from the end of binning to that pop
  must stay within 64 cycles.
* Event n+2's words reach event n's SRAM half once level 3 has popped event
  n's end token. They must be written before level 2 turns to event n+2, which
  is after event n+1's 32 fetches.

With the merge cache, B is 17 cycles for 16 hits and the end-of-event word,
for any hit order. A refinement step takes at most five cycles from queue pop
to first child push without contention. The SRAMs' own input latches serve as
pipeline registers, so the engines drive the map read ports and the queue
write ports directly. Counted in clock edges for level 2:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 1
     - The queue SRAM samples the head address, and its data is registered at
       the macro at edge 2.
   * - 3
     - The engine has formed the eight plane addresses and won the read ports,
       and the map SRAMs sample them (level 1 sends them to the level-1 maps).
   * - 4
     - Each read slice has selected its four child bits and registers them.
   * - 5
     - The engine has counted planes per child, picked the first passing
       child, and the next queue samples it. The child mask is registered for
       the later children.
   * - 6
     - The child is in the queue and can be popped.

Each queue has a bypass register used while its SRAM is empty, so an empty
queue adds one cycle rather than three. The first level-2 fetch issues about
9 cycles after binning ends (seed search, serializer and the level-1 step).
In the full-load run level 1 pops about 30.6 seeds an event, one a cycle, so
the flop loop takes about 2 + 17 + 2 + 5 + 31 + 1 = 58 cycles of its 64, and
the 16 writes a plane of the SRAM loop have the 32 cycles of event n+1's
fetches. End tokens cost the port no cycle when they leave with the road
ahead of them. The level-2 queue keeps three output registers, so that an end
token behind a road is in the next register when the road reaches the head,
and the head is filled again in the cycle after such a pair leaves. Heavier
events hold ``hit_ready`` low until the cache has room or a buffer's flops
are free.

The full-load run of the testbench measures the result on 64 events of 16
hits a plane and exactly 32 fetches, made by the case generator's rule
(template tracks until the event has 32 fetches, then uniform noise). Its
events are not held to the seed bound. They have 30.6 seeds on average, 28
of them have more than 30 (up to 68), and the run gives 32.00 cycles an
event with no margin. Two more draws by the same rule gave 32.01 and 32.54
in the seed-bound run, which is why the target carries the bound. The
latency case (one event with exactly 32 fetches) measures the latency.

The seed lanes take 16 / ``LANES`` cycles an event, and with fewer lanes
this adds to the serializer's cycles, so the seed bound falls. The
seed-bound run measured it at every allowed value on full-load events of
exactly 32 fetches and a given number of seeds, offered every cycle. Above
the bound an event takes about its seeds plus one cycle at 16 lanes, plus
one and a half at 8, plus three at 4 and plus seven at 2. The target is met
at ``LANES`` = 16, the value that the block is built with.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Most seeds an event at 32 cycles
     - Cycles an event at 32 seeds
     - Cycles an event at 40 seeds
     - Full-load run
   * - 16
     - 30
     - 32.98
     - 41.16
     - 32.00
   * - 8
     - 30
     - 33.43
     - 41.38
     - 32.12
   * - 4
     - 28
     - 35.22
     - 42.98
     - 33.84
   * - 2
     - 24
     - 39.21
     - 46.97
     - 37.78

Event tags and alignment
------------------------

After a core reset the block is in alignment. Each plane's ingress holds its
first word without consuming it until all eight planes hold one. With r the
tag of plane 0 and d_p = (tag_p - r) mod 8 read as a signed number from -4 to
3, the newest tag is r + max(d_p) mod 8, and the common start tag is
S = newest + 1 mod 8. Every plane then discards words until it sees tag S,
and event S is the first event accepted. So after every reset, power-up
included, the event with the newest tag seen is dropped, and a hit source
must not rely on its first event being used. Words discarded during
alignment are not tag errors. A plane discards every word whose tag is not
S, including one ahead of S.

In operation each plane has an expected tag E, starting at S. For a word with
tag t and d = (t - E) mod 8:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - d
     - Action
   * - 0
     - Normal. A hit is binned, and an end-of-event word closes event E and
       increments E.
   * - 1 to 3
     - The expected event's end marker was lost. The plane closes event E as
       if the marker had arrived, keeps the word, and increments E. This
       repeats until d is 0.
   * - 4 to 7
     - The word is behind and is discarded.

Every discarded word and every forced close adds one to ``TAG_ERRORS`` and
sets ``STATUS.tag_error``. Because every plane closes each tag exactly once,
every accepted event gets exactly one end-of-event word.

For example, if plane 7 loses the end marker of tag 4 and all of event 5, its
next word has tag 6 while E is 4. It closes event 4 and then event 5 by force
(two tag errors), and event 5 goes out with no hits from plane 7.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain. A third, in
``axi_clk``, takes either reset and clears the AXI side's view of the core,
so a ``rst_n`` pulse of any width resets the core and is seen by the AXI
side. In test mode a multiplexer after each synchronizer takes the reset
straight from its port, so that shifting a chain never resets the block.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What is reset
     - What the ports do
   * - ``rst_n`` alone
     - Every core flop: maps, queues (empty), engines (idle), register
       values (to their defaults), counters (0), sticky bits (0). The block
       aligns again after release.
     - ``hit_ready`` and ``road_valid`` are 0 from assertion until the
       synchronizer releases. The AXI side sees the reset at once, and
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 from
       the fall of ``rst_n`` until the core is up again, whether ``axi_clk``
       runs or is stopped. The access in flight and those held in the
       slave's slots end with SLVERR without reaching the core, and the core
       serves no request raised before its reset.
   * - ``axi_rst_n`` alone
     - The AXI protocol logic and its synchronizers only. Thresholds,
       counters and the search are untouched.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 while in reset. A request
       that the core has already seen still completes in the core (a write
       takes effect) but its response is lost.

The held request fields in the AXI domain (address, write data, strobes,
direction) and the read-data register in the core domain have no reset. Only
the request, acknowledge and synchronizer flops are reset, so a reset of one
domain never changes data that the other domain is sampling. No port accepts
a transfer while the logic behind it is in reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 10 ns
     - 40 ns
     - Everything but the AXI4-Lite protocol logic
   * - ``axi_clk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - ``axi_slave`` and its synchronizers

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both
are 1. Every flop is a scan flop, and chains never mix clock domains: chains
0 to 14 are in ``clk`` and chain 15 in ``axi_clk``, on ``scan_in[15:0]`` and
``scan_out[15:0]``. The chains are stitched in the layout flow, so the RTL
ties ``scan_out`` to 0. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind
a wrapper, with the test enable on ``scan_en``, and every flop behind a gate
stays a scan flop on its chain. A gate is open in every cycle in which
its registers may load, so every register holds the same value as on a free
clock. The table gives the gated registers. Each SRAM port's clock is gated
by that port's enable as well (section SRAM wrapper). The gates of
``axi_slave`` take ``axi_clk`` and all others ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 30 10

   * - Unit
     - Registers
     - Gate opens on
     - Gates
   * - ``level0_map``, ``level1_map``
     - occupancy of one buffer
     - a set or a clear in that buffer
     - 2 a plane each
   * - ``binner``
     - four merge cache entries
     - a hit that merges into one of them or allocates one
     - 4 a plane
   * - ``hit_ingress``
     - skid word
     - a word accepted while the head waits
     - 1 a plane
   * - ``event_sync``
     - expected tag of every plane
     - alignment, or a close in any plane
     - 1
   * - ``buffer_ctrl``
     - plane buffers and closed flags
     - a release, or a close in any plane
     - 1
   * - ``seed_serializer``
     - survivor rows of one bin group
     - a seed result for that group
     - 1 a group
   * - ``seed_serializer``
     - bins left
     - the last seed result, or a row load
     - 1
   * - ``seed_serializer``
     - working row and its bin
     - a row load
     - 1
   * - ``refine_engine``
     - child-mask FIFO
     - a send or a store
     - 1 an engine
   * - ``refine_engine``, level 3
     - road count of the event
     - a push that changes the count
     - 1
   * - ``road_queue``, level 2, level 3 and output FIFO
     - output registers
     - a pop or an arriving entry
     - 1 a queue
   * - ``road_output``
     - skid register
     - a pop while the fitter stalls
     - 1
   * - ``csr_crossing``
     - captured request fields
     - the start of an access
     - 1
   * - ``csr_crossing``
     - read data
     - the access cycle
     - 1
   * - ``axi_slave``
     - write data and strobes
     - the W handshake
     - 1
   * - ``axi_slave``
     - ``s_axi_rdata``
     - the end of an access (OKAY or SLVERR)
     - 1
   * - ``csr``
     - bin enables
     - a write of either byte of BIN_ENABLE
     - 1
   * - ``csr``
     - upper three bytes of each four-byte counter
     - a clear, or a carry out of the low byte
     - 1 a counter

The other registers run on the free clock. They either load in most cycles
of the workload run (the level-1 queue's output registers, the binner's
write register and the road output register among them), have no load
condition of their own, or come in groups of fewer than 16 flops.

A register access crosses as a four-phase request and acknowledge on two-flop
synchronizers, with qualified data held stable on either side.

SRAM wrapper
------------

Each macro stands in a wrapper, ``sram_512x32``, with one clock gate a port.
A port's gate passes the rising edge that ends a cycle in which the port is
enabled, and the edge that ends the cycle after it. That trailing edge comes
with the chip select off and returns the port to its idle state, because the
macro's word line and write driver stay on while its clock is low after an
access. A free-running clock gave that edge in every cycle. The table gives
what the macro sees at its pins.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Driven by
     - What the macro sees
   * - ``clk0``
     - clock gate of port 0, enable ``p0_en`` or a flop of last cycle's
       ``p0_en`` (set by reset), test enable ``scan_en``
     - the edge that ends each cycle with ``p0_en`` at 1 and the edge after
       it, every edge during reset and while ``scan_en`` is 1, and low
       otherwise
   * - ``clk1``
     - the same for port 1
     - the same for ``p1_en``
   * - ``csb0``, ``csb1``
     - ``~p0_en``, ``~p1_en``
     - 0 at an access edge, 1 at a trailing edge
   * - ``web0``, ``addr0``, ``din0``, ``addr1``
     - the wrapper's inputs
     - sampled only at the port's own edges
   * - ``wmask0``
     - tied to 1111
     - whole words
   * - ``dout0``, ``dout1``
     - the macro
     - valid only in the cycle after a read, as before, and read by no one
       at any other time

The wrapper's ports are the macro's, as ``p0_*`` and ``p1_*``, with
``clk``, the core reset ``rst_n`` and ``scan_en`` added. The macro's Liberty
gives each clock pin the same internal energy on each edge, whatever
``csb`` and ``web`` are, so a port clock that runs in every cycle costs that
energy whether the port is used or not. Each gate is a latch that is open
while ``clk`` is low, so its enable must meet the latch's setup before the
rising edge at the gate, which is about 0.3 ns more than the macro's chip
select needs at ss, and the macro's clock comes one gate delay after the
gate's. In scan shift the gates are open and the macros see the shift clock
with whatever the chains put on the enables, as before the gates.

Timing at the SRAMs
-------------------

The SRAM macro has a typical-only Liberty model, so every SRAM figure below
is an estimate. Sign-off applies a 10% derate to it. Read data appears about
0.53 ns after the falling edge, about 5.6 ns into the cycle after derating,
which leaves the read slice about 3.9 ns to select four bits before its
register. The binner drives port 0 from flops beside the pins, and its merge
from ``dout0`` to ``din0`` fits in the same half cycle, so a read-modify-write
takes two port cycles. The engines drive the map read ports and the queue
write ports from the spine, up to about 1.5 mm away, in one cycle. Captured
bits are counted, and the first passing child reaches the next queue's write
port in the following cycle, in about 6 ns at the slow corner. The clock
distribution balances each port's gate with the other registers' stages,
so the macro clocks arrive within the registers' spread (3.82 to 4.56 ns
at ss against 3.78 to 4.63 ns in layout run 18) and the read figures above
hold. The gate's delay falls on the enables instead, which must settle at
the gate, ahead of the macro's own clock pin. No cell meets
the macro's 0.04 ns transition limit on its address and mask pins, so the
run-time copy of the view that layout and sign-off read holds them to
0.5 ns, the view's limit on its other inputs.

Every unit is pipelined for 10 ns at ss, 1.60 V, 100 C, which is about 12 to
15 gate levels between flops, fewer on long wires. The seed lanes read the
registered level-0 copy of the front end directly, so each level-0 bit has
one flop that fans out to the 16 lanes. Settings used by every lane (seed
threshold and bin enables) come from a registered copy per lane.

Floorplan
---------

The macros stand in three columns of four. Column A holds the map SRAMs of
planes 0 to 3 and column B those of planes 4 to 7, from south to north.
Column C holds the level-1, level-2 and level-3 queues and then the output
FIFO, from south to north. Every macro is placed R0 or MX, never MY or R180,
so port 0 (binning) is at its west end and port 1 (search) at its east end,
matching the west-to-east flow. Rows alternate R0 and MX, so the horizontal
corridors alternate between pairs of port-1 faces (search corridors, between
rows 1 and 2 and between rows 3 and 4) and port-0 faces (binning corridors at
the south edge, between rows 2 and 3, and at the north edge). The corridors
line up across the columns.

The outline follows from the cell area, 58% utilization of the area that the
macros leave, and a width of 1.3 times the height.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Planning figure
   * - Macro, sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54 um, twelve take 3.41 mm2
   * - Standard cells (estimate)
     - 0.94 mm2
   * - Core at 58% utilization
     - 0.94 / 0.58 + 3.41 = 5.03 mm2
   * - Core outline
     - about 2557 x 1967 um
   * - Die
     - about 2580 x 1985 um (5.1 mm2, under 7 mm2)
   * - Macro share of the die
     - about 66%
   * - Spare across (three columns take 2049 um)
     - about 510 um: west zone 100, A-B channel 120, spine 260, east of
       column C 30
   * - Spare up (four rows take 1666 um)
     - about 300 um: middle binning corridor 100, four other corridors 50
       each

These are planning figures. The outline is fixed at RTL freeze from the
measured cell area, and extra width at 16 lanes goes to the spine.
Utilization is measured as standard-cell area at the floorplan stage (scan
flops in, tap cells out) over core area less macro area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 38cb003 with ``LANES`` = 16. From then on an RTL
change needs a reason from a report, a review or a failing test. The
measured figures at the floorplan stage are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Measured
   * - Synthesized cells
     - 57,446
   * - Standard-cell area at the floorplan, scan flops in, taps out
     - 0.750 mm2
   * - Core at 58% utilization, width 1.3 times height
     - 2475.3 x 1904.0 um (4.713 mm2)
   * - Die at 58% utilization
     - 2495.5 x 1925.8 um (4.806 mm2)
   * - Die of the routed layout, releases 1.0 and 1.1, at 36% utilization
     - 2693.3 x 2078.1 um (5.597 mm2)
   * - Die of the routed layout, release 1.2
     - 2657.9 x 2050.9 um (5.451 mm2)

Release 1.1 changes the RTL for throughput (section Changes after the
freeze). Its netlist has 64,700 cells and 0.794 mm2 of standard cells at the
floorplan, and it kept release 1.0's die of 2693.3 x 2078.1 um, where the
utilization became 38.1%. Release 1.2 lays the same netlist out in the
smallest die that routed and closed in a second search, 2657.9 x 2050.9 um,
at 40.9%. Release 1.3's netlist, with its clock gates, fills the same die
to 41.1%, and a search down from it did not route at 5.394 mm2.

The 58% outline is the one that the specification's rule gives. No
placement of it routed, because the SRAMs block met1 to met4 and the five
corridors carry too few horizontal tracks for the nets that cross each
column, so the layout uses the smallest outline that routed in a directed
search. The floorplan document gives the runs and their figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West zone
     - Hit ingress of all planes, binner control of planes 0 to 3
   * - Binning corridors and west ends
     - Level-1 maps with their read selects, binner slices, next to each
       macro's port 0
   * - A-B channel
     - Read-data capture of column A, binner control of planes 4 to 7
   * - Spine, between B and C
     - Level-0 maps, seed lanes, serializer, engines, arbiter, and CSR and
       AXI at its north end
   * - Column C corridor segments
     - Queue control, bypass registers, output register
   * - Search corridors
     - Read-data capture of column B, pipeline registers
   * - East of column C
     - Pin access to the queues, road output

Hit ports are on the west edge in plane order from south to north, the road
output on the east edge beside the output FIFO, AXI4-Lite on the north edge,
and ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports on the
south edge, where the clock enters at the middle of the edge. Signals route on met1 to
met4. met4 vertical straps cover the logic regions and stop short of the
macro faces between pin columns, so every met3 and met4 macro pin keeps its
access. met5 horizontal straps cross the whole block, macros included, drop
onto each SRAM's met4 supply stripes, and are the block's supply pins. met5
carries no block signals, leaving it to chip-level routes. The static drop
must stay within 3% per rail (54 mV at 1.8 V) with 8 mW in each SRAM.

Sustained workload
------------------

The sustained workload defines what the throughput target is measured on. It
has 64 events after the dropped first one, with exactly 16 hits in every plane
of every event, offered every cycle. In each event:

* two template tracks, each in a random slope bin, with a random seed tile
  whose road stays on the map in all eight planes and a fine position inside
  the level-0 tile that is the same in every plane,
* one drifting track, whose x steps by one fine tile from plane to plane (up
  or down) at a fixed y, so it is lost at level 1,
* two correlated noise clusters, each one hit per plane along a template road
  of a random bin but at a random position inside one level-1 tile, which
  mostly pass level 1 and die at level 2,
* uniform noise for the remaining hits. In three random planes four of the
  noise hits come back to back as A, B, A, B, alternating between two map
  words, the pattern that made a two-buffer binner miss cycles.

Hits of a plane are shuffled, with the alternating block kept together.
Events whose level-2 plus level-3 fetches would exceed 24 are drawn again,
and with the generator's fixed seed none were. The reference model gives
these figures for it:

.. list-table::
   :header-rows: 1

   * - Figure per event
     - Mean
     - Maximum
   * - Seeds
     - 13.84
     - 31
   * - Level-2 plus level-3 map fetches
     - 9.25
     - 16
   * - Level-3 roads
     - 2.56
     - 4

The testbench reports ``cycles_per_event`` as the mean interval between
end-of-event words over its steady-state window, which must be at most 32,
and ``fetches_per_event`` beside it.

Revision B
----------

Revision B is a planned functional ECO after netlist freeze. In the base
revision level 3 always wins each map read port over level 2. In revision B
level 2 wins whenever the level-2 queue holds more than 384 roads, so the rule
fires at 385 roads and not at 384. End tokens are not roads, and the base
keeps a 10-bit road-only count (``L2_QUEUE_ROADS``), so a full queue of 512
never reads as 0. A sticky status bit (``STATUS.level2_priority``) is set in
every cycle in which the rule overrode a level-3 request, and the revision
field of ``VERSION`` reads 1. The bit is cleared by a core reset or by
writing 1 to it, and a clearing write in a cycle with an override leaves it
set. The bit sits in the ``clk`` domain with the other registers, so an AXI
reset alone leaves it unchanged. The base reserves both fields (read as 0), so
the ECO changes the grant decision, adds one flop that joins an existing clock
leaf and scan chain, and feeds the read multiplexer. The base already holds the parts of the rule that lie on the
engines' late paths: the level-2 queue keeps a registered flag of more than
384 roads (updated from compares of its present count, so it equals the
count's compare in every cycle), and the grant logic takes "level 2 first"
as that flag ANDed with an enable register that the base holds at its reset
value 0 (its input is its own output). The grants leave through buffers that
synthesis keeps (``keep_buffer``). Revision B loads the enable register with
1 from the first cycle after reset on; the ECO ties its input high and adds
the status flop, and the grant logic and the queue and engine logic behind it
do not change. Because the enable is a register and not a constant, the
base's timing covers the paths from the level-2 queue's head through the
level-3 grant that the rule makes live. In the base no input reaches the
enable, so the rule's parts change no output of the base. Output order does not
change with the revision, so the reference model serves both.

The base RTL is never edited for revision B. Its change stands as a patch in
``eco/revb.patch``, which ``make revb-rtl`` applies to a copy of ``rtl/`` in
``build/revb/rtl`` beside a ``design.json`` that names the copy and the same
testbench. The testbench reads ``VERSION`` and expects the behaviour of the
revision it finds.

Reference model and cases
-------------------------

The reference model (``model/road_model.py``) implements this specification
without timing: given the eight planes' word streams and the register
settings, it returns the exact ``road_data`` sequence and per-event figures.
A map fetch is counted once per road popped by the level-2 or level-3 engine
(all eight read ports at once), and end tokens fetch nothing, so an event's
level-2 fetches equal its level-1 roads and its level-3 fetches its level-2
roads. ``python3 model/road_model.py`` runs its self-test, and
``python3 model/road_model.py check CASE [OUTPUT]`` compares a case or a
captured output with it. ``model/make_cases.py`` writes the cases in
``tests/cases`` with fixed seeds. Every case starts with an event of tag 7
end-of-event words alone, which alignment drops, and continues with tags 0,
1, 2 and so on.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 12 46

   * - Case
     - Events
     - Fetches mean
     - Fetches max
     - Content
   * - workload
     - 64
     - 9.25
     - 16
     - Sustained workload above
   * - tracks
     - 27
     - 2.22
     - 7
     - Template and drifting tracks, off-map planes, every bin
   * - buffer_reuse
     - 9
     - 2.11
     - 4
     - Old SRAM words in both buffers, evicted cache words
   * - heavy
     - 6
     - 636.17
     - 1236
     - Thresholds 4, 3, 3, 3, bins 1 and 14 off, dense clusters
   * - tags
     - 14
     - 2.43
     - 4
     - Lost, stale, repeated and early tags (16 tag errors)
   * - latency
     - 1
     - 32
     - 32
     - 16 hits a plane, exactly 32 fetches

The heavy case fills every queue from a single event: its events reach 575
seeds, 740 level-1 roads, 594 level-2 roads and 1112 output roads, against
512 entries a queue.

Changes after the freeze
------------------------

The RTL has since been tidied without a change of function. The plane count
function and the engines' fetch type (``map_fetch_t``) moved into the
package, and each engine's pop-to-push assertion now waits two clock edges
after every reset. Synthesis of the tidied RTL still gives the frozen netlist,
byte for byte.

Release 1.1 changes the frozen RTL for throughput. The full-load run of the
testbench (section Throughput and latency) gave 37.88 cycles an event against
the target of 32 on the frozen RTL and on both revisions' netlists, and that
failing run is the reason for the change.
The seed serializer now overlaps events, a buffer's flop levels are freed when
level 1 pops the event's end token, each binner's merge cache is write-back
and holds the words until level 3 frees the SRAM half, level 2 waits for a
half that every plane has written, an end token can leave an engine with the
road ahead of it, and the level-2 queue keeps three output registers (section
Event flow and binning, and section Throughput and latency). The full-load run
gives 32.00 cycles an event, and the target holds with the seed bound of
section Throughput and latency. Other ways were built and measured before this
one was chosen, and their comparison is kept with the run records. A review
of the change found no functional fault, and its findings are rows RV-1 to
RV-6 of the design review. The change is
seen at the ports as shorter ``hit_ready`` stalls and an earlier start of the
next event's search, and output order is unchanged.

Release 1.1 also prepares the base for revision B without changing its
function: the map read grants leave through buffers that synthesis keeps,
the level-2 queue keeps a registered flag of more than 384 roads, and the
grant logic takes "level 2 first" as that flag ANDed with an enable register
that the base holds at its reset value 0 (section Revision B). In the base
no input reaches that register, so the rule's parts change no output.

Release 1.3 adds clock gates for power, without a change of function, of
throughput or of the order at the ports. On the workload run at the typical
corner, release 1.2 drew 247.0 mW. Of this, 66.6 mW is the SRAMs' own clock
energy, spent on both edges of both port clocks of all twelve macros in every
cycle, and 38.9 mW is the flops, most of it on the clock pins of flops that
load in few cycles. On that run the queue SRAMs' ports are never enabled
(only the runs whose queues spill past their bypass registers use them), the
map SRAMs' port 0 is enabled in about 52 % of the cycles and port 1 in
31.5 %, one entry of a binner's merge cache loads in about 3.4 % of the
cycles (the 16 together in 51 %), and the engines' child-mask FIFOs in under
1 %. The change gates each SRAM port's clock by the port's enable with a
trailing edge (section SRAM wrapper), each group of four binner cache
entries by the update condition of its entries (a merging hit or an
allocation), and each engine's child-mask FIFO by its send or store. Every
gate is a clock gate of the wrapper above with its test enable on
``scan_en``, and every flop behind a gate stays a scan flop on its chain.
Each register holds the same value in every cycle with and without the
gates. This follows from each gate's enable being the update condition of
its registers. Where registers are written in every cycle from a next value
(each engine's child-mask FIFO and the gated queues' output registers), an
assertion checks in every testbench run that they never change while their
gate is shut. The macros' read data outputs are undefined outside the cycle
after a read, with or without the gates.

The macro's Liberty is typical only, and it charges each clock edge the
same energy whatever the chip select is. The saving that sign-off reports
for the SRAMs is therefore the model's, and in silicon an idle edge would
cost less than an access, so the real saving is smaller.

With those gates, 3,111 of the 13,575 flops still ran on the free clock on
the workload run, and 2,531 of them in registers that load in under half the
cycles. Release 1.3 therefore also gates every register group of at least
16 flops that no gate covers, that synthesis maps to enable flops, and that
loads in under 50 % of its clock's edges. The enable is the group's update
condition, kept as the ``if`` of its register, so the register holds in
every cycle in which the gate is open and the condition is false. The
queues' output registers are written in every cycle from a next value, so
their gate opens on any pop or arriving entry, and an assertion checks that
they never change while it is shut. Groups
under 16 flops stay on the free clock, because a gate and its own clock leaf
cost about as much as they save. A register that maps to plain flops has no
update condition to gate by. Where a group's flops have several update
conditions (one per plane for the expected tags, one per byte for the
counters), one gate opens on any of them, which still happens in a small
minority of the cycles. Small registers that load under the same condition
as a gated group share its gate (the request address and strobes, the
plane buffer flags, the working row's bin). The change adds 27 gates, 119 in
all, and takes 779 flops off the free clock, which leaves 2,332 there.

The rule looks at whether a register's value changes, and a gate opens
whenever the condition holds, which can be more often. So three groups that
qualify by their value stay on the free clock, because their gates would be
open in most cycles. They are the level-1 queue's output registers (condition
true in 53 % of the cycles), the binner's write register (52 %, every drain)
and the road output register (100 %, since it loads whenever the fitter
takes the word or the register is empty). The opposite holds for the event
counters. Their low byte is written in every cycle and stays on the free
clock, but their upper bytes change only on a carry. So all five four-byte
counters are gated, the hit counter included, whose whole register changes
in 55 % of the cycles while its upper bytes load in 1.7 %. On the workload
run the new gates are open in 21 to 38 % of the cycles at the queues, in
33 and 37 % at the seed serializer, and in under 13 % everywhere else.
Three gated groups are port registers (the hit skid words, the AXI write
data and strobes, and ``s_axi_rdata``), and three gates take their enables
from input ports (``hit_valid``, ``s_axi_wvalid`` and ``road_ready``), so the
timing budgets of the ports apply to the gated branches too.

The hit skid words, the AXI write data and ``s_axi_rdata`` are port
registers, so the clock tree must bring their gated branches to the same
arrival as the other registers at the ports.

Release 1.4 mends two faults of release 1.3, both rows of the design review.
A core reset shorter than a few ``clk`` cycles could go unseen by the AXI
side, so that accesses it should have failed were served or replayed; the
reset now reaches the AXI side through a third synchronizer (section
Resets). And the seed serializer's survivor rows loaded on every edge of
their gated clock, which was right only while the gate worked; they now load
under their group's write, like every other gated register.

Release 1.5 drives each AXI ready signal as its register ANDed with the AXI
side's view of the core, so that the readies fall with ``rst_n`` while
``axi_clk`` is stopped too (section Resets).
