Four-state reset check
======================

``tb/reset_x_tb.sv`` runs the RTL with the kit's cell and SRAM models in a
four-state simulation. The data inputs stay unknown for the whole run and
only the valid and ready inputs are driven. Both resets are held asserted
for 200 ns and then released, with ``clk`` at 10 ns and ``axi_clk`` at 20 ns
on unrelated phases. For 200 cycles of ``clk`` after release, every control
output (``hit_ready``, ``road_valid``, the AXI ready and valid outputs) and
``scan_out`` must be known at each falling edge of ``clk``.

``make xcheck`` runs it in the simulator and passes only on exit code 0 with
the pass line in the log. It is a CI step.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Testbench
     - Unknown samples
     - Exit code
     - Result
   * - ``tb/reset_x_tb.sv``, RTL of 38cb003
     - 0
     - 0
     - pass
   * - Copy with both resets never asserted
     - 400
     - 1
     - fail

The pass took under a second. The bad input is a copy of the testbench in
which ``rst_n`` and ``axi_rst_n`` start at 1 and stay there, so that no
register is ever reset. Every sample after the release time failed, 200 on
the core outputs and 200 on the AXI outputs, while ``scan_out`` stayed
known because the RTL ties it low::

    X on a core control output at 200000: hit_ready=xxxxxxxx road_valid=x
    X on an AXI control output at 200000
    RESET X CHECK FAIL: 400 samples with unknown control outputs

Not checked
-----------

The check runs on the RTL only. The flow's netlist, where the scan flops'
SCE pins and the test-mode reset bypass add logic in front of every flop,
is covered for reset only by the equivalence check with ``scan_en`` at 0.
Outputs are sampled once per ``clk`` cycle, so an unknown that lasts less
than a cycle is not seen.
