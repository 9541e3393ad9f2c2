Power recovery (release 1.3)
============================

The tagger board carries twelve road finders, so each one's power counts
twelve times. Release 1.3 first measured where release 1.2's power goes,
then added clock gates where registers and SRAM ports idle, a designed clock
distribution and planned trees for the test and reset nets, and closed both
revisions again.

1. Where the power went in release 1.2
--------------------------------------

Sign-off's power check runs the testbench's workload run on the final
netlist at the typical corner and gives each instance's power. The figures
below come from its power-only run on release 1.2's base (layout run 15,
rebuilt from commit 2e7ed02 byte for byte), grouped by ``make
power-report``, which classes every instance of sign-off's own export of
the layout with ``scripts/instance_classes.tcl``.

============================================  ======  ========  =====
Class                                          Cells    mW       %
============================================  ======  ========  =====
SRAMs, the specification's 8 mW each              12    96.000   38.9
SRAMs, their Liberty (clock pins)                 12    66.559   27.0
Flops on the free-running clock                7,407    31.674   12.8
Flops behind a clock gate                      6,144     7.195    2.9
Clock buffers and inverters                    2,129    27.901   11.3
Clock gates                                       33     0.155    0.1
Buffers on ordinary nets                      16,943    12.827    5.2
Buffers on scan enable, test mode, reset       1,835     0.019    0.0
Buffers on clears, selects, level-0 bits       1,527     0.343    0.1
Buffers on other nets of 200 loads or more       461     0.184    0.1
Logic                                         45,293     4.105    1.7
Total                                                   246.963  100.0
============================================  ======  ========  =====

Sign-off's own groups are clock 28.06, sequential 38.87, combinational 17.48
and macro 162.56 mW, and the classes add up to each of them exactly. A flop
on the free-running clock draws 4.28 uW and one behind a gate 1.17 uW, so
most of the flops' power is their clock pins. The test and reset nets are
constant on the workload and draw nothing, so planning their trees is a
matter of wire and area, not power.

The clock tree of ``clk`` has 15 levels. Levels 11 to 13 hold 1,646 of its
2,129 buffers and 20.0 of its 27.9 mW. By unit, the binners draw the most
outside the SRAMs and the clock tree (23.5 mW, of it 19.5 mW internal, most
in the 3,840 flops of their merge caches), then the level-1 maps (11.6 mW)
and the level-0 maps (5.7 mW).

Register and SRAM activity on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make activity`` runs the workload run on the RTL with waveforms and
counts, for every register group of the synthesized netlist, the core clock
edges at which it takes a new value, and for every SRAM port the edges at
which it is enabled (``scripts/rtl_activity.py``). The run has 1,881 core
clock edges.

==============================  =========  ==========
SRAM                             Port 0 %   Port 1 %
==============================  =========  ==========
Map SRAMs of planes 0 to 7       51 to 52       31.5
Level-1, 2 and 3 queues, output         0          0
==============================  =========  ==========

The queue SRAMs are used only when a queue spills past its bypass register,
which the workload never does, and the map SRAMs' port 0 writes and port 1
reads in a minority of cycles. Yet the macro's Liberty charges each clock
pin the same energy on every edge, whatever the chip select, so all 24 port
clocks cost their full 66.6 mW.

================================================  =====  ======  =======
Register group (release 1.2)                      Flops  Gated   Loads %
================================================  =====  ======  =======
Seed serializer rows                               1,024  yes         3.4
Level-1 map buffers (8 planes x 2)                 4,096  yes        29
Level-0 map buffers (8 planes x 2)                 1,024  yes        29
Binner merge cache words, 8 x 320                  2,560  no         51
Binner merge cache indices and flags, 8 x 160      1,280  no   48 to 50
Engines' child-mask FIFOs (3)                        480  no    0 to 0.5
Level-0 copies for the seed lanes, 8 x 64            512  no          7
Queue output registers (4)                           243  no    21 to 53
Other groups of 16 flops or more with an enable    1,600  no     0 to 63
================================================  =====  ======  =======

The binner's cache loads in about half of the cycles as a whole, but one
entry only in 3.4 %, since each hit merges into one of 16 entries.

Clock tree
~~~~~~~~~~

``make clock-report`` on layout run 15 at ss with derates: earliest 5.16
ns and latest 6.51 ns at the registers, a global skew of 1.35 ns (sign-off
reads 0.77 ns), 15 levels and 2,118 buffers for ``clk``, 0.33 m of clock
wire, and a worst clock slew of 113 ps at tt.

2. Clock gating
---------------

Two changes of the RTL, each reviewed before layout (``doc/design_review.rst``,
rows CG-1 to CG-13), put 86 new gates in front of the registers and SRAM
ports that idle:

- Each SRAM port's clock is gated by the port's enable, with one trailing
  edge after each access (the macro would otherwise hold its word line on
  while the clock is stopped), 24 gates. On the workload the queue SRAMs'
  clocks now run in 1.3 % of the cycles (the reset) and the map SRAMs' in
  45 to 56 %.
- Each four binner cache entries, each engine's child-mask FIFO, and every
  other enabled register group of 16 flops or more that loads in a minority
  of cycles, 62 gates (``doc/specification.rst``, Clocks and modes).

``make activity`` on the release RTL gives the gates' open shares: 13.6 %
for the binner groups, 0.5 % or less for the FIFOs, 21 to 38 % for the
queue output registers, and under 13 % for the rest. 11,243 of the 13,575
flops are now behind a gate (release 1.2: 6,144 of 13,551).

3. A designed clock distribution
--------------------------------

``runs/clock_tree.rst`` records the three designed attempts beside the
builder's tree on the same netlist, and ``doc/floorplan.rst`` (Clock tree
and routing) the plan. Against the targets, on the routed layout (layout
run 16, ``make clock-report`` at ss with derates):

=====================================  ==============  ============  ===========
Figure                                 Target          Release 1.2   Release 1.3
=====================================  ==============  ============  ===========
Latest arrival at ss (ns)              at most 4.5     6.51          **4.78**
Global skew at ss (ns)                 at most 0.5     1.35          **0.86**
Skew in sign-off (ns)                                  0.77          **0.91**
Levels of ``clk``                      under 15        15            12
Clock cells                            under 2,118     2,118         1,892
Clock wire at global route (m)         under 0.33      0.33          **0.41**
Worst clock slew at tt (ps)            at most 150     113           108
Sign-off clock power (mW)              under 28.1      28.1          24.5
=====================================  ==============  ============  ===========

Latency, skew and wire miss in all three designed attempts: the 5 % derate
alone takes 0.44 ns of the skew at this latency, the builder's leaf trees
below the gates differ by up to 1.8 ns and drift apart again once routed
after the balance, and each gate's own leaf tree reaches registers spread
among other gates' (``runs/clock_tree.rst``). The builder's own tree on the
release netlist is worse on every figure (5.73 to 6.77 ns routed, 19
levels, 3,188 cells, 156 ps), so the designed distribution goes on.

4. Planned trees of the high-fanout nets
----------------------------------------

``runs/fanout_trees.rst``. The scan enable tree has 467 buffers and
0.251 m of wire at global route against the tile repair's 1,184 and 0.271 m
on the same flow (release 1.2: 1,149 and 0.26 m); the core reset's 229
buffers in a tree (261 on all reset nets) against 584, with the same wire;
``test_mode`` 3 buffers against 19. Recovery at ss has 1.90 ns and removal
at ff 0.09 ns in sign-off. The cost is routing: global routing ends about
1,100 gcell edges over the free tracks against about 250 with the tiles,
which detailed routing cleared. The replication of the maps' clears,
selects and level-0 bits per zone was not built (0.22 m of wire in all).

5. Closure and outline
----------------------

Layout run 16 (``runs/layout_16.rst``) closes the base at 5.451 mm2. Setup
at ss by stage, release 1.3 against release 1.2: placement -3.23 and -1.93
ns, clock tree +0.70 and +0.64 ns, global route -2.87 and -2.66 ns,
detailed route -0.36 and -0.96 ns, timing ECO stage +0.21 and +0.16 ns,
sign-off +0.174 and +0.031 ns. Hold at ff +0.090 ns (+0.106 ns).

The outline search down from 5.451 mm2 at the release flow's 8 threads
(``flow/trials/outline_539.tcl``) stopped at its first step: at 5.394 mm2
the global route ends 2,810 gcell edges over the free tracks (2,860 after
repair), and detailed routing ended with 1,194 router violations, so the
outline stays at 5.451 mm2. The frozen outline of 4.806 mm2 with every cut
of this release (``flow/trials/frozen.tcl``) ends global routing 92,939
gcell edges over (94,838 after repair), with 9.47 m of wire against 8.79 m
for release 1.2's netlist there and 955,939 um2 of cells; the nets across
the middle of columns A, B and C are 794, 1,077 and 889.

6. Power, before and after
--------------------------

Sign-off's power check on the workload at tt (sign-off runs 13 and 13b, and
the power-only run on release 1.2's base), grouped by ``make power-report``:

============================================  ===========  ===========
Class                                         Release 1.2  Release 1.3
============================================  ===========  ===========
SRAMs, the specification's 8 mW each               96.000       96.000
SRAMs, their Liberty (clock pins)                  66.559       22.683
Flops on the free-running clock                    31.674       11.199
Flops behind a clock gate                           7.195        9.880
Clock buffers and inverters                        27.901       24.015
Clock gates                                         0.155        0.501
Other buffers                                      13.372       13.191
Logic                                               4.105        3.854
Total (mW)                                        246.963      181.322
============================================  ===========  ===========

The base draws 181.3 mW, 26.6 % under release 1.2's 247.0 mW, and revision
B 181.3 mW. Sign-off's own groups: clock 24.5 (28.1), sequential 21.1
(38.9), combinational 17.0 (17.5) and macro 118.7 (162.6) mW. The SRAM
figure is the Liberty's, which charges every clock edge alike, so the
saving in silicon would be smaller (``doc/specification.rst``, Changes
after the freeze). The clock tree's 24.0 mW is now the largest part that
we can still cut, 15.9 mW of it in levels 10 to 12.
