Layout run 17: release 1.4 at 5.451 mm2
=======================================

Layout run 17 lays out release 1.4's netlist (the register crossing that
sees every core reset, and the seed serializer's survivor rows under their
group's write) in release 1.2's outline (core 2637.64 x 2029.12 um, die
2657.88 x 2050.88 um, 5.451 mm2), with the SRAMs' address and mask pins held
to 0.5 ns. The run is at 8 threads, from the flow of commit 5b2f6ec.
Figures are the flow's own reports unless sign-off is named, with layout
run 16 (release 1.3) beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Layout run 17
     - Layout run 16
   * - Synthesis
     - 63,642 cells, 716,774 um2 (``make area-report``)
     - 64,253 cells, 710,872 um2
   * - Placement
     - 78,715 cells, 894,970 um2; worst slack -3.07 ns. Nets across the
       middle of columns A, B and C: 857, 857, 232
     - 78,710 cells, 883,564 um2; -3.23 ns; 775, 993, 294
   * - Clock tree
     - 291 delay cells balance the 135 stages (latest 4.05 to 4.33 ns at
       ss); worst slack after repair +0.46 ns
     - 315 delay cells; +0.70 ns
   * - Global route
     - 411 gcell edges short of tracks at the end of global routing;
       7.86 m of wire; after repair -0.12 ns; 81,133 cells, 951,217 um2,
       of them 1,854 clock buffers and inverters
     - 1,241 gcell edges; 7.59 m; -2.87 ns; 79,926 cells, 926,813 um2
   * - Detailed route
     - 0 router violations; 0.00 ns before the timing ECO stage
     - 0; -0.36 ns
   * - Timing ECO stage
     - +0.16 ns at ss in the flow's extraction, hold +0.10 ns, 0 pins over
       a slew or load limit, 0 router markers; 30 dangling buffers and
       inverters removed first
     - +0.21 ns, hold +0.09 ns, 0
   * - Clock (``make clock-report``, routed)
     - 3.77 to 4.68 ns at ss, skew 0.91 ns; 2.09 to 2.61 ns at tt; worst
       clock slew 110 ps at tt
     - 3.91 to 4.78 ns, 0.86 ns; 2.17 to 2.68 ns; 108 ps
   * - Floorplan check
     - utilization 41.4 % (listed), all other checks pass
     - 41.1 %
   * - Sign-off run 15 (whole)
     - SIGNOFF OPEN with only the die area open: setup at ss +0.156 ns,
       hold at ff +0.098 ns, shift +0.626 and +0.112 ns, 0 slew or load
       misses (SRAM address pins at most 0.42 ns against 0.5), clock skew
       0.88 ns, port register skew 0.46 ns at most, 182.5 mW, IR drop
       0.044 %, DRC, LVS and antennas clean, 0 router violations
     - sign-off run 13: SIGNOFF OPEN, die area only: +0.174, +0.090,
       +0.883 and +0.090 ns, clock skew 0.91 ns, 181.3 mW, 0.048 %

The global-route counts of the two runs are the flow's log line "edges
short of tracks" at the end of global routing; release 1.3's netlist taken
to global routing on this release's flow before the keep-out and the SRAM
pin setting below gave 1,350 there.

Attempts
--------

The first three builds of this netlist did not close, and each changed the
flow by what its reports showed.

1. The flow of release 1.3 (SRAM address and mask pins at the SDC's 1.0 ns).
   Detailed routing ended with 0 violations at -0.19 ns, but the timing ECO
   stage stopped at -0.60 ns with 20 router violations. It started with 128
   pins over their slew or load limits (up to 2.26 ns, most at the seed
   serializer, plane 7's binner and the level-2 queue SRAM's data pins), its
   timing rounds were undone (one for a failed legalisation), and the slew
   repair after them cost 0.5 ns that no later round routed back: the
   rounds that reached +0.32 and +0.18 ns left router markers and were
   undone. The markers lay at the west end of the queue column's middle
   corridor, where queue SRAMs 2 and 3 face each other with their port-0
   edges. The stage now repairs limits before the timing rounds as well as
   after them, and ends by mending leftover markers. It also stopped first
   on a dangling inverter: synthesis now buffers ``scan_en`` through an
   inverter pair, placement repaired that branch into a small tree, and once
   the clock gates take their test enables from the planned tree's leaves
   the branch drives nothing but is kept from repair; the stage now removes
   such cells whatever their hold.
2. Address and mask pins held to 0.5 ns from floorplan on. Global routing
   ended 2,205 gcell edges short of tracks (151 in attempt 1), and detailed
   routing with 724 violations, of them 119 and 59 at the port-0 corners of
   queue SRAMs 2 and 3 ("more nets than tracks").
3. As 2, with a soft blockage at that corridor's west end. Global routing
   ended 3,245 edges short, and detailed routing still had 1,881 violations
   in its twelfth pass when it was stopped. The keep-out did not help here.
4. As 3, with the address and mask pins at 1.0 ns from floorplan to
   detailed routing and at 0.5 ns in the timing ECO stage
   (``sram_pins_late``): 411 edges short, 0 router violations, and the stage
   ends at +0.16 ns with no pin over its limit. This is layout run 17.

No build of the fourth setting without the keep-out was made, so what the
keep-out adds there is not known; in the second setting it made routing
worse. ``flow/trials/sram_pins_early.tcl`` keeps the second setting.

Release 1.3's flow also stopped on the new netlist in placement, where the
planned core reset tree looks for the test-mode multiplexer after the reset
synchronizer: placement for timing had put a buffer between the two, and
the tree now looks through buffers.

Our own checks on this layout: ``make check-floorplan`` and ``make
check-route`` pass but for utilization (listed), and sign-off's ``equiv``
and ``rtl`` prove the routed netlist equal to the RTL.
