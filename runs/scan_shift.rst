Scan shift check on the clock-tree netlist
==========================================

The layout flow stitches 16 scan chains after the first placement, 15 on
``clk`` and one on ``axi_clk``. The placement log gives only their lengths,
so ``make scan-check`` traces the order of every chain on the newest layout
database, from each ``scan_in[i]`` through SCD pins, buffers and hold delay
cells to ``scan_out[i]``, and refuses the chain if it does not end on its
own port or passes an odd number of inverters. The traced lengths must equal
the ones in the placement log.

The generated testbench loads the Verilog netlist of the same database with
the kit's functional cell models (zero delay) and the SRAM model. It holds
``test_mode`` and ``scan_en`` at 1 and both resets released at their ports,
and shifts a 16-bit LFSR stream into every chain at the 40 ns shift period,
with both clocks in phase. We use a pseudo-random stream rather than 0011
repeated because a periodic pattern would let a length error of a multiple of
its period pass. Two things are checked:

* after n shifts, ``scan_out[i]`` must equal the bit that entered the chain
  n - L shifts earlier, where L is the chain's traced length, for every
  cycle from L to the end of the run,
* for 8 cycles once the longest chain is full, every flop's Q must hold the
  bit that its position in the chain predicts, so that two flops in swapped
  places are found even though the chain length is unchanged.

Results
-------

The run used ``build/flow/3_cts.odb`` (placement and clock tree of the
16:54 synthesis, 19,352 scan flops). Both the equivalence check and this one
ran on that netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Length
     - Bits checked at scan_out
     - Errors
   * - 0
     - 1,282
     - 1,292
     - 0
   * - 1 to 14 (``clk``)
     - 1,283 each
     - 1,291 each
     - 0
   * - 15 (``axi_clk``)
     - 108
     - 2,466
     - 0

The run shifts 2,574 cycles (twice the longest chain and 8 more), or
103 us of simulated time. The simulation took 5.6 s and the whole target,
with the netlist write and the trace, 9.1 s. The flop order check found no
error in its 8 cycles. The zero-delay clock tree of 23 to 29 buffer levels
did not cause a shift race. A race would have shown as a chain one flop
short, which the length check catches.

Bad inputs
----------

Two copies of the netlist were run against the same chain table and
testbench.

Swapped flops. In chain 3, the flops at positions 100 and 700 changed
places, with the four SCD connections around them rewired
(``scripts/scan_shift.py swap --chain 3 --positions 100 700``). The chain
length stays 1,283, so every scan_out bit still matched, but the order check
failed and the simulator exited with 1::

    chain 3 position 100 after 1284 shifts: 1, expected 0
    chain 3 position 700 after 1284 shifts: 0, expected 1
    chain  3  length 1283  bits checked  1291  errors 0
    flop order: 10 errors in 8 shift cycles
    SCAN SHIFT FAIL

Broken link. In chain 5, the SCD of the flop at position 600 was connected
to the net that feeds position 599, so that position 599 drops out of the
chain. Here scan_out failed, and so did the flop order::

    scan_out[5] after 1284 shifts: 0, expected 1
    chain  5  length 1283  bits checked  1291  errors 622
    flop order: 2740 errors in 8 shift cycles
    SCAN SHIFT FAIL

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - scan_out errors
     - Order errors
     - Result
   * - As written by the flow
     - 0
     - 0
     - pass
   * - Chain 3, flops 100 and 700 swapped
     - 0
     - 10
     - fail
   * - Chain 5, link 599 to 600 broken
     - 622
     - 2,740
     - fail

Not checked
-----------

The routed netlist was not available, because global routing still ends
with overflow. The synthesis of 17:19 has not been placed yet, so the chain
lengths above belong to the earlier netlist and will change. The shift is
simulated without delays, so hold on the shift paths is left to the timing
sign-off of the shift mode. Capture cycles (``scan_en`` low) are not
simulated, and the SRAM model prints its accesses while the flops toggle
during the shift, which is harmless.
