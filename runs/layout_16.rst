Layout run 16: release 1.3 at 5.451 mm2
=======================================

Layout run 16 lays out release 1.3's netlist, with its 119 clock gates, in
release 1.2's outline (core 2637.64 x 2029.12 um, die 2657.88 x 2050.88 um,
5.451 mm2), with the designed clock distribution and the planned trees of
the test and reset nets. The run is at 8 threads, from commit a89c6e9.
Figures are the flow's own reports unless sign-off is named, with layout
run 15 (release 1.2) beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Layout run 16
     - Layout run 15
   * - Synthesis
     - 64,253 cells, 710,872 um2 with scan flops
     - 64,496 cells, 708,361 um2
   * - Placement
     - 78,710 cells, 883,564 um2; worst slack -3.23 ns. Nets across the
       middle of columns A, B and C: 775, 993, 294
     - 79,588 cells, 876,100 um2; -1.93 ns; 754, 872, 279
   * - Clock tree
     - 12 levels, 1,892 clock cells (315 delay cells), 18 taps; worst
       slack after repair +0.70 ns
     - 15 levels, 2,118 buffers; +0.64 ns
   * - Global route
     - 1,241 gcell edges over the free tracks at the first route, 1,097
       after repair and antennas; 7.59 m of wire; after repair -2.87 ns;
       79,926 cells, 926,813 um2
     - 0 and 20; 7.28 m; -2.66 ns; 81,880 cells, 928,305 um2
   * - Detailed route
     - 0 router violations; -0.36 ns before the timing ECO stage
     - 0; -0.96 ns
   * - Timing ECO stage
     - +0.21 ns at ss in the flow's extraction, hold +0.09 ns, 0 router
       violations
     - +0.16 ns, hold +0.08 ns, 0
   * - Clock (``make clock-report``, routed)
     - 3.91 to 4.78 ns at ss, skew 0.86 ns; 2.17 to 2.68 ns at tt; worst
       clock slew 108 ps at tt
     - 5.16 to 6.51 ns, 1.35 ns; 2.91 to 3.63 ns; 113 ps
   * - Sign-off run 13 (whole)
     - SIGNOFF OPEN with only the die area open: setup at ss +0.174 ns,
       hold at ff +0.090 ns, shift +0.883 and +0.090 ns, 0 slew or load
       misses (worst 0.73 ns), clock skew 0.91 ns, port register skew
       0.25 ns (clk) and 0.47 ns (axi_clk), 181.3 mW, IR drop 0.048 %,
       DRC, LVS and antennas clean, 0 router violations
     - SIGNOFF OPEN, die area only: +0.031, +0.106, +1.79 and +0.106 ns,
       worst slew 0.77 ns, clock skew 0.77 ns, port skew 0.16 ns,
       247.0 mW, 0.055 %

Setup at ss now closes at detailed routing within 0.36 ns, and the timing
ECO stage takes only the last misses, where release 1.2 came to it 0.96 ns
short. The worst path at sign-off runs from the level-1 engine's fetch
tile register to plane 2's level-1 map read register (+0.174 ns).

A first build of this netlist with the same settings missed the slew limit
on 52 clock gates' test enables (2.15 ns at ss): the clock distribution
had moved the gates to their taps after the planned scan enable tree had
placed its leaves for their old places, and the tree is kept from repair.
The distribution now gives each moved gate the scan enable leaf nearest its
tap, and sign-off's electrical check passes.

Global routing leaves many more gcell edges over the free tracks than in
layout run 15, most of them one track over in the A-B channel beside
planes 0 and 4, and detailed routing cleared them with 0 violations. The
tile repair of the test and reset nets on the same flow left 253
(``runs/fanout_trees.rst``), so most of the difference comes with the
planned trees.

Our own checks on this layout: ``make check-floorplan`` and ``make
check-route`` pass but for utilization (listed), ``make scan-check`` passes
the shift through all 16 chains, and sign-off's ``equiv`` and ``rtl`` prove
the routed netlist equal to the RTL.
