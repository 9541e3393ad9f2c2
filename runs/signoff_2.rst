Sign-off run 2: layout run 7
============================

The second whole sign-off ran on layout run 7 (RTL frozen at commit 38cb003,
netlist of ``make synth``, 33 % outline), saved to ``build/snap3``, with
the figures recorded into ``runs/signoff.csv`` (written by sign-off's
``--record``)::

    signoff run signoff/road_finder.toml -j 6 --record -D layout=build/snap3 \
        -D netlist=build/snap3/synth.v --out build/signoff_final

It took 64 minutes. The verdict was SIGNOFF OPEN: 27 checks passed, and
setup slack and the electrical limits failed, both listed in
``signoff/pending``. The design is therefore not signed off. SRAM figures
rest on the typical-only view and are estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack, func, ss
     - -1.25 ns, 188 endpoints
     - -0.64 ns, 22 endpoints
   * - Setup slack, func, tt and ff
     - +1.93, +2.70 ns
     - +1.37, +2.32 ns
   * - Setup slack, shift, ss
     - +1.23 ns
     - +2.83 ns
   * - Hold slack, worst (ff)
     - +0.059 ns
     - +0.067 ns
   * - Pins over 0.5 ns slew at ss
     - 256, worst 3.28 ns
     - 204, worst 3.04 ns
   * - Drivers over their load limit at ss
     - 10
     - 2
   * - Clock pin slew at tt (limit 150 ps)
     - 214 ps
     - 82 ps
   * - Clock latency at ss, skew
     - 5.36 ns, 0.70 ns
     - 4.81 ns, 0.85 ns
   * - Port register skew, clk at ss (limit 0.5 ns)
     - 0.32 ns
     - 0.44 ns
   * - Placed cells
     - 87,503
     - 93,122
   * - Power on the workload
     - 237 mW
     - 247 mW
   * - Static IR drop, worst rail
     - 0.055 %
     - 0.055 %
   * - Gate-level simulation
     - 22 of 24
     - 24 of 24
   * - Checks passed
     - 23
     - 27

What passed
-----------

Lock, design, size, structure, equivalence, the RTL check, crossings,
testbench, gate-level simulation from three random starts and all ones,
coverage, mutants, placement, macros, grid, routing, antennas, power, IR
drop, DRC, LVS, corners, parasitics, clocks, constraints, unconstrained
paths, exceptions and the throughput goal::

    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF OPEN road_finder-base (not signed off): 27 passed; open: slack, electrical

What is open
------------

Setup at ss in ``func``::

    fail setup/func/ss_100C_1v60: -0.64126 ns (at least 0),
      u_queue_ram_2.u_macro/dout1[22] to
      u_road_search.g_queue[1].u_queue.head_data[22]$_DFFE_PP_/D;
      22 of 26726 endpoints miss, by 2.364 ns in all

The worst paths read the level-2 queue's SRAM after the falling edge and
cross the spine on long wires into the level-1 queue's head register, so
half a cycle carries both the SRAM's read and the wire. One repair buffer
on that route drives 551 fF. A separate repair of slew and load with its
own reroute was tried in layout run 7 and took setup to -3.08 ns, because
the rerouted nets made detours, so it was dropped.

Slew and load at ss::

    fail slew/func/ss_100C_1v60: 204 pins over; worst rebuffer7833/A 3.035 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew52794/X 512.6 fF (at most 495.3)

The routed repair grows cells only up to the library's own 1.5 ns limit,
so the SDC's 0.5 ns limit is left on long nets.

Gated branches of the clock tree are still late against free ones (the
serializer's registers arrive at 5.21 to 5.41 ns at ss, the others at 4.47
to 5.26 ns), which costs the serializer's paths up to 0.8 ns. They were
not balanced on the routed tree.

Not checked: metal density (not asked for), and the inside of the SRAMs,
which DRC and LVS take as the kit's black boxes.
