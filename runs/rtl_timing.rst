RTL changes for area and logic depth
====================================

The first layout did not route. The SRAM columns block met1 to met4, so
every east-west wire has to pass through 50 to 100 um corridors, and
placement grew the cells by 22% (repair buffers) and the clock tree and hold
repair by another 5%. We changed the RTL to take out flops and wide fan-outs
and to shorten the deepest logic, without changing what the block outputs.
Synthesis ran at 16 lanes at the slow corner with the same script and
constraints before and after. The report excerpts are in
``tools/logs/rtl_timing.txt``.

Cause
-----

Three things made the netlist large and the wiring heavy:

* Every seed lane kept its own registered copy of the level-0 bits it
  selected, about 5,700 flops in all, each with a clock tree sink and, after
  scan insertion, a scan flop.
* One register each held the seed threshold and the two buffer clears. The
  seed threshold drove 1,024 comparators (about 1,000 pin loads a bit) and
  each clear drove 2,576 pins across all eight planes, so layout built long
  buffer trees through the corridors.
* Synthesis builds logic for the clock by its layout estimate, which called
  every path met. It built the 32-bit CSR counters as ripple chains (24
  gate levels) and the 64-bit lowest-survivor search of the seed serializer
  as a chain of 24 levels. Both miss the clock by up to 2.5 ns in the plain
  timing view (ideal clocks, wire loads by fan-out, no repair), and the
  first layout trial found the serializer 1.06 ns short after placement.

Fix
---

The seed lanes now read the front end's registered level-0 copy directly.
That register already holds the searched buffer from the search start until
its release, so one flop per level-0 bit feeds the 16 lanes, and the lane
results come out in the same cycle as before. Each lane keeps its own copy
of the seed threshold and of its bin enables (5 flops a lane), so the
largest fan-out of a threshold bit falls from about 1,090 to about 114 pins.

The buffer clear is registered once per plane (16 flops instead of 2), so
each register drives the 322 map flops and gates of its own plane.

The serializer now works on bytes. A non-empty bin is loaded into a working
row together with its eight byte flags, the lowest non-empty byte of the row
moves to a next-byte register, and from there to the current byte, which
pushes one survivor per cycle. No search in the loop is wider than eight
bits. The order (ascending bin, then seed index) and the rate of one
survivor per cycle are kept. The first seed of an event leaves two cycles
later than before, which adds about one cycle to the mean event interval.

The counters are built of bytes. A flag register per upper byte marks it
0xFF, so the carry into each byte comes from the low byte's sum and these
flags, and all bytes change in the same cycle. A read therefore returns the
exact count of its cycle, and the clear rules of the interface document
hold as before. We proved the new counters equal to plain 32-bit counters
(and the saturating 16-bit ``TAG_ERRORS``) at every cycle with a k-induction
check of the CSR block against a reference model.

With the serializer and the counters mended, the binner's merge cache came
out worst (26 levels from the hit word to the cache entries). A matching
entry now ORs the new bits into its own, instead of taking the merged word
through the 16-entry select. This is the same value because at most one
entry matches (an assertion in the binner checks it), and it saved about
1,700 cells. The per-event road count of level 3 is kept in two bytes with
a full-byte flag, like the CSR counters, so that no carry chain follows the
push decision.

A first serializer version staged the next row one cycle ahead and kept the
lowest survivor as a one-hot register. Synthesis rebuilt its 64-bit search
as a chain of 22 levels (plain slack -1.96 ns), which is why the byte
version followed.

Results
-------

Cell area leaves out the twelve SRAMs. The first serializer column is the
staged-row version, the byte serializer column is commit a094723, and the
last column adds the binner and level-3 changes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Synthesis at 16 lanes
     - Before (30dc74c)
     - First serializer
     - Byte serializer
     - After (38cb003)
   * - Cells
     - 66,420
     - 60,888
     - 59,133
     - 57,446
   * - Registers
     - 19,352
     - 13,168
     - 13,086
     - 13,087
   * - Cell area (mm2)
     - 0.822
     - 0.690
     - 0.679
     - 0.668
   * - Worst slack, layout estimate (ns)
     - +0.43
     - +0.18
     - +0.15
     - +0.18
   * - Worst slack, plain view (ns)
     - -2.52
     - -1.96
     - -1.90
     - -1.29
   * - Total negative slack, plain view (ns)
     - -303
     - -646
     - -564
     - -372
   * - Worst path, plain view
     - CSR counter, 24 levels
     - serializer row, 22 levels
     - binner merge cache, 26 levels
     - binner merge cache, 21 levels

Registers fall by 6,265 and cells by 8,974, and one clock gate goes with the
lane copies. The largest fan-outs (counted through buffers and inverters to
the pins they reach) change as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - Before
     - After
   * - Buffer clear
     - 2,576 (2 flops)
     - 322 (16 flops)
   * - Seed threshold
     - 1,089 (4 flops)
     - 114 or fewer (64 flops)

The testbench passes every run in our simulator and in Verilator, and the
workload run gives 23.97 cycles per event against 22.91 before (limit 32).
The latency run gives 51 cycles against 49.

Open points
-----------

Neither slack column can be read as the plain effect of the changes,
because synthesis spends whatever slack its estimate shows as free on area.
The estimate's worst slack fell from +0.43 to +0.18 ns, while the worst
plain slack improved from -2.52 to -1.29 ns. Of the 50 worst endpoints in
the plain view, 46 are still in the binner and 4 in the queue counts:

* Hit ingress word to the binner merge cache (``entry_bits``), 21 levels,
  -1.29 ns. The cache match, the level-1 lookup (a 256-to-1 select) and the
  fill enable lie in one cycle. Looking up the level-1 bit one cycle earlier
  would cut it, but a hit to a word set in the cycle before must then come
  from the cache, which needs its own proof.
* Level-2 and level-3 decision to the occupancy counts of the next queue
  (``count``, ``ram_count``), about -0.98 ns.

Flops that reach more than 32 pins went from 86 to 170. Most of the new ones
are the per-lane threshold and bin enable copies (74), each reaching 64
comparators (up to 114 pins after buffering), and the 16 clear registers
with 322 pins each. They are local to a lane or a plane, so we kept them.
The 64 hit ingress word flops reach more than 32 pins before and after.

No equivalence check was run between the netlist and the RTL, and no
layout was run on the new netlist. The testbench runs at 16 lanes only. At 2
and 8 lanes the RTL was synthesized (51,462 and 57,186 cells with the byte
serializer) but not simulated.
