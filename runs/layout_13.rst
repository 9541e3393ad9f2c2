Layout run 13: release 1.1 in the release 1.0 outline
=====================================================

Release 1.1's RTL (the throughput change of ``runs/full_load_analysis.rst``)
was laid out in release 1.0's die of 2693.3 x 2078.1 um, which the
floorplan now keeps for any netlist. The final netlist has 64,700 cells and
0.794 mm2 of standard cells with scan flops, 38.1 % of the area that the
macros leave (release 1.0: 57,434 cells, 0.750 mm2, 36.0 %). Each attempt
below ran the flow at 8 threads from its own build folder, and the figures
are those of the flow's own reports, with the router's extraction.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Result
   * - 13a
     - RTL of commit 0dd668f, settings of release 1.0
     - Global routing failed: 1,416 nets had to cross the west edge of
       column B against 955 tracks. The binners' ready term held the tag
       compare, so the hit ports of all planes met in one path, and the
       timing-driven placement pulled the plane logic of every plane across
       its column middle (692 and 1,039 nets across the middles of columns A
       and B).
   * - 13b
     - Binner ready from its flops, drain pick per buffer, serializer row
       bytes registered
     - Routed with 0 router violations. Setup at ss -0.58 ns after the timing
       ECO stage, on seven of the serializer's new byte registers, behind the
       seed lanes' plane counts.
   * - 13c
     - Serializer bytes taken back (the committed RTL)
     - Routed clean, but the tree builder made a clock tree of 28 levels,
       8.0 to 8.4 ns at ss, and setup missed by 1.25 ns in the binner of
       plane 3, 0.76 ns of it clock skew between launch and capture.
   * - 13d
     - 13c's placement, clock skew target 0.4 ns
     - Tree of 14 levels, 4.1 to 4.6 ns. -0.33 ns after the timing ECO stage,
       whose three rounds were each undone.
   * - 13e
     - 13c's placement, skew target 0.75 ns, and the routed repair with its
       extra rounds, keeping any gain
     - Tree of 14 levels, 4.1 to 4.6 ns, skew 0.49 ns. Setup +0.59 ns at ss
       and hold +0.09 ns at ff in the flow's report, 0 pins over a limit,
       router DRC 0.

   * - 13f
     - The map read grants through kept buffers (commit a9260b6), for
       revision B's ECO, with 13e's settings
     - Global routing failed: 654 gcell edges short at column B's west edge
       beside map SRAM 6, and 621 and 745 nets across the middles of columns
       A and B.
   * - 13g
     - 13f with the placement's target density 0.58
     - -8.3 ns at placement, global routing failed, 810 and 953 nets across
       the middles.
   * - 13h
     - 13f with the target density 0.66
     - 492, 554 and 227 nets across the middles of columns A, B and C, global
       routing with 0 gcell edges short and -0.44 ns at ss.

   * - 13i
     - The grant logic takes "level 2 first" from a kept buffer held low
       (commit 58b6ff4), at density 0.66
     - Routed clean, setup +0.00 ns at ss. Revision B's ECO on it drove the
       buffer from the count comparator and missed by 0.65 ns at ss, from the
       level-2 road count through the comparator and the grant into the
       queue's counters.
   * - 13j
     - The level-2 queue's registered flag of more than 384 roads behind a
       kept enable held low (commit b9ad929), at density 0.66
     - 38.1 % of the die. Global routing at -0.89 ns, then routed with 0
       router violations, setup +0.29 ns at ss, hold +0.11 ns at ff and 0
       pins over a limit in the flow's report.

13j was the committed layout until layout run 14 (``runs/layout_14.rst``)
replaced it: the flow of 13e with the target density 0.66.
The flow repeats exactly at its 8 threads: a fresh clone of commit 97df7b6
rebuilt 13e from scratch to a final DEF equal byte for byte to the one of
the development build.
The lower the density, the further the timing-driven placement spreads each
binner along its corridors and across its column middle. Its figures come
from the release run, which rebuilds it from the committed files
(``runs/make_signoff.rst``).

Clock tree
----------

With a skew target of 0.15 ns the tree builder kept margin in hand against
the target and balanced the clock gates' branches by adding levels. On this
placement that gave 28 levels and 8.4 ns, where 5 % derate on the unshared
part of each path cost more setup than the skew. At 0.4 and 0.75 ns the same
placement got a tree of 14 levels, 0.8 ns shorter than release 1.0's
5.36 ns, with a skew of 0.46 to 0.49 ns against 0.47 to 0.54 ns at 0.15 ns.

.. code-block:: text

    13c  Max level of the clock tree: 28.  Latency 7964.4 - 8431.6 ps, skew 467.2 ps
    13e  Max level of the clock tree: 14.  Latency 4118.4 - 4604.4 ps, skew 486.1 ps

Wire budget at placement
------------------------

``scripts/corridor_traffic.tcl`` on 13c's placement (which 13e keeps), and the
totals of 13h and 13j:

.. list-table:: Nets across the middle of each column, all of them
   :header-rows: 1

   * - Corridor
     - Column A
     - Column B
     - Column C
   * - south binning
     - 85
     - 107
     - 0
   * - search 1-2
     - 93
     - 100
     - 21
   * - middle binning
     - 264
     - 215
     - 121
   * - search 3-4
     - 193
     - 216
     - 76
   * - north binning
     - 35
     - 141
     - 1
   * - Total, 13c (release 1.0)
     - 670 (471)
     - 779 (432)
     - 219 (141)
   * - Total, 13h
     - 492
     - 554
     - 227
   * - Total, 13j (committed until layout run 14)
     - 376
     - 453
     - 186

The largest groups are the binners' own nets across their column middle
(106 in plane 2, 89 in plane 5, 78 in plane 4, 76 in plane 7), which the
budget counts as zero. The plane regions guide only the first placement,
and the timing-driven placement spreads each binner along its corridors.
Global routing still closed with 0 gcell edges short of tracks on 13c's
placement. At the higher target density 13h brought the counts of columns A and B to
within 5 % and 28 % of release 1.0's, and 13j's are below release 1.0's in
column A and within 5 % in column B.

Not done
--------

* The plane logic was not fenced in the timing-driven placement. A trial
  with fences from the start failed at once (plane 4's region 128 % full,
  since the floorplan then sizes the zones at 72 % density), and one with
  the current zones gave -5.4 ns at placement between the hit ingress, the
  tag check and the binners, so fences were left off.
* The attempts differ in placement as well as in the change named, since
  each netlist places differently; only 13d and 13e share a placement.
