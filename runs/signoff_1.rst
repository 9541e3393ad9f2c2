Sign-off run 1: first whole run on the routed layout
====================================================

The first whole sign-off ran on layout run 6 (33 % outline, RTL at commit
38cb003, netlist of ``make synth`` at 57,446 cells), saved to
``build/snap1`` so that the flow could go on, with::

    signoff run signoff/road_finder.toml -j 6 -D layout=build/snap1 \
        -D netlist=build/snap1/synth.v --out build/signoff_snap1

It took 56 minutes. The verdict was SIGNOFF FAIL with 23 checks passed and
7 failed. Every figure that involves an SRAM rests on its typical-only view
and is an estimate.

What passed
-----------

Equivalence of the final netlist with the synthesized one, the RTL check,
crossings, placement, macros, grid, routing (no open, short or router
marker), antennas, power, static IR drop, KLayout DRC, LVS, coverage,
mutants and the throughput goal all passed::

    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Die area
     - 5.79 mm2 (2739.3 x 2113.4 um)
   * - Placed cells (no fill, decap or tap)
     - 87,503
   * - Power on the workload
     - 237 mW, of which 163 mW in the SRAMs
   * - Static IR drop, worst rail
     - 0.055 % (0.99 mV)
   * - Hold slack, worst (ff)
     - +0.059 ns
   * - Setup slack, shift mode at ss
     - +1.23 ns
   * - cycles_per_event
     - 23.97

What failed, and what followed
------------------------------

Setup at ss in ``func``, -1.25 ns on 188 of 26,727 endpoints::

    fail setup/func/ss_100C_1v60: -1.2509 ns (at least 0),
      u_road_search.u_seed_serializer.g_group[0].rows[228]$_DFF_P_/Q to
      u_road_search.u_seed_serializer.row[26]$_DFFE_PP_/D

The flow had reported -0.05 ns, because it estimated and extracted with the
platform's RC rules while sign-off extracts with the kit's calibre rules,
which give about twice the capacitance. On the worst path a repair inverter
drives 569 fF at 1.7 ns of slew, and the launching flops sit behind the
serializer's clock gate, 0.77 ns later than the capturing ones. The next
layout run uses the calibre rules in the flow and balances gated branches.

Slew and capacitance: 256 pins over 0.5 ns at ss, worst
``u_queue_ram_2.u_macro/din0[27]`` at 3.28 ns (queue write data driven
across the spine without repair), and 10 drivers over their load limit. The
next run repairs the design on the extracted routes, SRAM pins included.

Clock slew at the typical corner: 214 ps on 5,555 of 13,087 clock pins,
against 150 ps. The sink clusters of 48 flops within 120 um were too large
for the leaf buffers, and the next run uses smaller ones.

Constraints: the scan ports had input and output delays in ``func`` without
a budget in the configuration. The configuration now gives them the budget
of their chain's clock (4.0 ns on ``clk``, 10 ns on ``axi_clk``).

Structure: 12 unread inputs (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
and eight write data bits that no register field uses). They are now listed
with that reason.

Gate-level simulation: the ``heavy_queues`` run stopped on its watchdog
from one random start (seed 2) on both netlists, after every expected word
had come out. The fault was in the testbench. Its register poll and the
flag that marks the poll's end were two forked processes, so the flag rose
at once, and with the delays of seed 2 the poll and the counter check
started a read in the same cycle, which left the check waiting for an
answer that had gone to the poll. The poll is now one process. Running the
RTL from ten random starts showed a second testbench fault: both resets
were low from time zero, so a two-state simulator never saw a falling
reset edge and flops behind closed clock gates kept their random bits. The
testbench now gives both resets a falling edge before the first clock
edge. All twelve runs then passed from ten random starts on the RTL and
from six on the synthesized netlist, in our own runs.

Record: ``runs/signoff.csv`` had no row yet. It is written by a run with
``--record`` once the layout is final.

Not checked in this run: metal density (not asked for), and anything inside
the SRAMs, which DRC and LVS take as the kit's black boxes.
