Layout run 18: release 1.5 at 5.451 mm2
=======================================

Layout run 18 lays out release 1.5's netlist, whose AXI ready signals are
each a register ANDed with the slave's view of the core, in release 1.2's
outline (core 2637.64 x 2029.12 um, die 2657.88 x 2050.88 um, 5.451 mm2).
The run is at 8 threads, from commit 199c08d, whose flow is that of layout
run 17 with the timing ECO stage's ring repair below. Figures are the flow's own reports unless
sign-off is named, with layout run 17 (release 1.4) beside them.

The fault
---------

With ``axi_clk`` stopped between accesses, a core reset cleared the slave's
view of the core at once, but ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` were flops that kept the value of the last edge before
the stop. The first edge after the restart took the access offered before
it, the slot was marked failed since the view was still in reset, and the
access ended with SLVERR and no effect. The new testbench run
``clock_stop_reset`` stops the clock ten cycles after a write's response,
pulses ``rst_n`` (0.5, 3, 20, 50, 200, 331.5 and 450 ns), lets the planes
align and two events run, and offers a write of ``BIN_ENABLE`` or a read of
``THRESHOLDS`` before the first edge of the restarted clock:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``clock_stop_reset``
     - Release 1.4's RTL (commit b0c0cc4)
     - Release 1.5's RTL (commit 73ea2b1)
   * - Cases missed
     - 14 of 14 (49 errors)
     - 0 of 14
   * - Readies at the first edge
     - 1 in all 14 cases
     - 0; the access is taken at the sixth edge
   * - Response, effect
     - SLVERR; ``BIN_ENABLE`` stays 0x0000FFFF, the read returns 0
     - OKAY; ``BIN_ENABLE`` reads 0x00001234, ``THRESHOLDS`` 0x06060606

With the mend the readies fall asynchronously with ``rst_n``. The
testbench's master took each handshake from the readies it saw at the
falling edge before, so ``short_reset`` counted a read as taken whose ready
fell 2.2 ns after that edge, and failed on the mended RTL. The master now
takes the readies just before each rising edge, and a new port check
requires them to be 0 whenever ``rst_n`` is low (it fires in 7 of the 15
runs on release 1.4's RTL). ``make bench`` then passes 15 of 15 runs on the
mended RTL, and the run also passes with ``LANES`` 8, 4 and 2 set on the
instance of uncommitted copies of the testbench, and on revision B's RTL.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Layout run 18
     - Layout run 17
   * - Synthesis
     - 65,420 cells, 721,409 um2 (``make area-report``)
     - 63,642 cells, 716,774 um2
   * - Placement
     - 80,362 cells, 899,527 um2; worst slack -3.39 ns. Nets across the
       middle of columns A, B and C: 816, 999, 263
     - 78,715 cells, 894,970 um2; -3.07 ns; 857, 857, 232
   * - Clock tree
     - 294 delay cells balance the 135 stages (latest 4.04 to 4.38 ns at
       ss); worst slack after repair +0.48 ns
     - 291 delay cells; +0.46 ns
   * - Global route
     - 118 gcell edges short of tracks at the end of global routing (211
       after repair and antennas); 8.14 m of wire; after repair -1.23 ns;
       83,100 cells, 958,781 um2, of them 1,903 clock buffers and inverters
     - 411 gcell edges; 7.86 m; -0.12 ns; 81,133 cells, 951,217 um2
   * - Detailed route
     - 0 router violations; -0.32 ns before the timing ECO stage
     - 0; 0.00 ns
   * - Timing ECO stage
     - +0.19 ns at ss in the flow's extraction, hold +0.09 ns, 0 pins over
       a slew or load limit, 0 router markers, 0 dangling cells, 0 wire
       rings (6 before the ring repair)
     - +0.16 ns, hold +0.10 ns, 0, 0
   * - Clock (``make clock-report``, routed)
     - 3.78 to 4.63 ns at ss, skew 0.85 ns; 2.10 to 2.58 ns at tt; worst
       clock slew 107 ps at tt
     - 3.77 to 4.68 ns, 0.91 ns; 2.09 to 2.61 ns; 110 ps
   * - Floorplan check
     - utilization 41.6 % (listed), all other checks pass
     - 41.4 %
   * - Sign-off run 18 (whole)
     - SIGNOFF OPEN with only the die area open: setup at ss +0.116 ns,
       hold and removal at ff +0.071 ns, shift +1.339 and +0.112 ns, 0 slew
       or load misses, clock skew 0.87 ns, port register skew 0.45 ns at
       most, 183.1 mW, IR drop 0.044 %, DRC, LVS and antennas clean
     - sign-off run 15: SIGNOFF OPEN with only the die area open: setup
       at ss +0.156 ns, hold at ff +0.098 ns, shift +0.626 and +0.112 ns,
       clock skew 0.88 ns, port register skew 0.46 ns, 182.5 mW, IR drop
       0.044 %

Synthesis gives 1,778 more cells than release 1.4's for three AND gates of
RTL, and the layout follows: the same flow on the new netlist places 1,647
more cells and misses by 1.23 ns after the repair at global routing, where
run 17 missed by 0.12. Detailed routing and the timing ECO stage closed it
as before, so no setting was changed.

The first build of this run went to sign-off (sign-off run 17) and failed
its DRC on one rule:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1391 s
          fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
          at (1795.73, 1862.10) in road_finder, (1795.73, 1861.92) in road_finder

The router had left rings of wire on six nets of the core reset tree,
which it counts as no violation, and its own check passed the layout. Five
rings were on met1 and passed DRC. The sixth, on ``core_reset_leaf_188_net``,
closed through the li1 ``SET_B`` pin of the set flop
``u_csr.bin_enable[7]``, with two mcons 0.18 um apart. Routing the six nets
again opened the five met1 rings and gave the li1 ring back in the same
place. With the flop mirrored on its own sites (R0 to MY) and its six nets
routed again, the wiring check listed no ring. The timing ECO stage now
does both (commit 199c08d), and the rebuilt stage logs 6 rings, 1 after the
reroute and 0 after the mirror, with the same setup, hold, limit and marker
figures as the first build. The figures above are the rebuild's. Sign-off
run 17 passed every other part but the listed die area, with setup at ss
+0.116 ns and hold at ff +0.071 ns.

Our own checks on this layout pass: ``make check-floorplan`` and ``make
check-route`` but for utilization (listed), ``make xcheck``, ``make
scan-check`` (16 chains) and ``make equiv-final`` (the routed netlist equal
to the RTL, 14 s).
