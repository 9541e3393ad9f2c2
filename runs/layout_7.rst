Layout run 7: sign-off's wire values, faster clock leaves
==========================================================

The first sign-off of layout run 6 found setup at ss in func missed by
1.25 ns (188 of 26,727 endpoints, -97 ns in all) where the flow had reported
-0.05 ns, 256 pins over the 0.5 ns slew limit, 10 pins over their load limit
and 5,555 of 13,087 register clock pins over 150 ps of slew at tt. Run 7
is the same netlist (57,446 cells) and floorplan at 33 %, with the changes
below. The SRAM views are typical only, so every figure that involves an
SRAM is an estimate.

Wire values
-----------

We read sign-off's own parasitics of run 6 into the place-and-route timer
and got -1.25 ns, the same as sign-off, so the two timers agree and the gap
was in the wires. Our extraction of the same layout gave -1.29 ns with the
kit's calibre max rules and -0.97 ns with the platform's rules, which the
flow used. The flow now extracts with the calibre rules, max at ss and min
at ff, and its estimates take per-layer capacitances fitted to sign-off's
extraction of run 6 (``doc/floorplan.rst``, Wire values). The platform's
estimates were a third short on met2 and met4.

The clock report had the same blind spot: it extracted the routed wires but
never handed them to the timer, so it timed the clock nets without wire. It
now reads them through a SPEF file and agrees with sign-off (214 ps of
clock slew at tt on run 6, 5,563 pins over 150 ps, against sign-off's 5,555).

Clock leaves
------------

The leaves of run 6 were ``clkbuf_4`` cells driving clusters of up to 48
registers within 120 um. We built the tree alone on run 6's placement with
three cluster settings and counted register clock pins over 150 ps at tt on
the placement estimate:

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - Clusters
     - Levels
     - Latency at ss (ns)
     - Register pins over 150 ps at tt
   * - 48 within 120 um, ``clkbuf_4`` leaves
     - 11-14
     - 4.41-4.81
     - 6,205
   * - 24 within 60 um, ``clkbuf_8`` leaves
     - 13-16
     - 4.96-5.37
     - 0
   * - 16 within 50 um, ``clkbuf_8`` leaves
     - 23-28
     - 7.68-7.81
     - 2

The flow takes 24 within 60 um on ``clkbuf_8``. In the run the tree has 10
to 14 levels and 4.19 to 4.70 ns of latency by the tree builder's estimate,
and the routed worst register clock slew is 82 ps at tt and 139 ps at ss.

Slew and load after routing
---------------------------

The routed timing repair grows cells only for the library's own limits
(1.5 ns at ss), so nets between 0.5 and 1.5 ns stay. We first added a
repair of slew and load on the extracted wires, with the nets it touched
routed again, before and after the routed timing repair (snapshot 2). It
took the slew pins at sign-off from 256 to 72, but the rerouted nets
detoured. From the same global routes, the first detailed routing gives
-1.39 ns (snapshot 3's run), the first slew repair took it to -2.21 ns and
the second to -3.13 ns, and sign-off read -3.08 ns. The first reroute alone
took 19 minutes to clear a knot of short and spacing faults in the spine
near (2014, 996) um. The flow does not keep it (snapshot 3). The
routed timing repair keeps only rounds that gain, and the one that closed
most (-1.39 to -0.55 ns) resized cells without new buffers. Sign-off read
-0.64 ns on snapshot 3, 0.09 ns from the flow's own figure.

Results
-------

.. list-table:: Flow, run 7 (calibre extraction from routing on)
   :header-rows: 1
   :widths: 26 16 22 14 22

   * - Stage
     - Cell utilization
     - WNS / TNS at ss (ns)
     - Hold at ff (ns)
     - Notes
   * - Placement
     - 41.3 %
     - -0.74 / -237.5
     - +0.07
     -
   * - Clock tree
     -
     - +0.23 / 0
     - +0.07
     - 39 hold buffers
   * - Global route
     -
     - -2.49 / -79.1
     - +0.08
     - 398 hold buffers
   * - Detailed route
     -
     - -1.39 / -21.3
     - +0.07
     - 0 violations
   * - After routed repair
     - 44.7 %
     - -0.55 / -1.6
     - +0.07
     - 0 violations, 0 wiring faults

.. list-table:: Sign-off (slack, electrical, clocks)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Snapshot 1 (run 6)
     - Snapshot 2
     - Snapshot 3
   * - Setup by the flow's own timing (ns)
     - -0.05
     - -3.13
     - -0.55
   * - Setup, func, ss (ns)
     - -1.251, 188 ends
     - -3.078, 482 ends
     - -0.641, 22 ends
   * - Hold (ns)
     - +0.059
     - +0.067
     - +0.067
   * - Slew over 0.5 ns at ss
     - 256 pins, 3.28 ns
     - 72 pins, 3.87 ns
     - 204 pins, 3.04 ns
   * - Load over limit at ss
     - 10 pins
     - 12 pins
     - 2 pins
   * - Clock slew at tt, register pins
     - 214 ps, 5,555 over
     - 82 ps, passed
     - 82 ps, passed

Sign-off on snapshot 3::

    FAIL  slack        44 of 45 items passed, 354 s
          fail setup/func/ss_100C_1v60: -0.64126 ns (at least 0), u_queue_ram_2.u_macro/dout1[22] to u_road_search.g_queue[1].u_queue.head_data[22]$_DFFE_PP_/D; 22 of 26726 endpoints miss, by 2.364 ns in all
    FAIL  electrical   11 of 19 items passed, 352 s
          fail slew/func/ss_100C_1v60: 204 pins over; worst rebuffer7833/A 3.035 ns (at most 0.5), load_slew52795/A 2.705 ns (at most 0.5)
          fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew52794/X 512.6 fF (at most 495.3), load_slew52869/X 504.6 fF (at most 495.3)
    PASS  clocks       16 of 16 items passed, 797 s
    figures: period_ns=10 setup_slack_ns=-0.64126 hold_slack_ns=0.067476

Snapshot 2 is kept in ``build/snap2`` for the record, snapshot 3 in
``build/snap3`` is the flow's current result. The routed design passes the
floorplan and scan check (16 chains of 865 or 866 flops on ``clk`` and 108
on ``axi_clk``, no signal on met5, every port on its edge). Utilization is
judged on the floorplan only, where 33 % against the specification's 58 %
stays a miss.

Open
----

Gated branches are late once routed. At ss the serializer's 1,024
registers behind its clock gate arrive at 5.21 to 5.41 ns, the registers
behind no gate at 4.47 to 5.26 ns, and the 32 level-0 and level-1 map gates
lie between, although the tree builder's estimate had every gate within
0.05 ns of the free registers. They were not balanced in this run.

Setup misses by 0.64 ns at sign-off (22 endpoints, 2.4 ns in all), on the
half-cycle read of ``u_queue_ram_2`` into the head register of
``g_queue[1]``, whose logic sits far from its SRAM. Slew and load limits are
not met (204 pins over 0.5 ns at ss, the worst 3.04 ns at the input of a
repair buffer, and 2 pins over their load limit). A repair that does not
detour, for example one that only sizes drivers, or a repair on the global
routes after the timing repair with the incremental routing fixed, is the
next step. The incremental global routing after the repairs on the global
routes reports ``0 nets`` rerouted and leaves overflow (2,909 tracks) that
detailed routing resolves by detours.

Sign-off ran only slack, electrical and clocks on the snapshots. DRC, LVS,
antenna, IR drop and equivalence were not run on them.
