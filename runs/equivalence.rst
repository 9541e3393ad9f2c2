Equivalence of the synthesized and layout netlists
==================================================

``make equiv`` proves a netlist equal to the RTL of design.json. The
reference is written from the RTL with the SRAM as a box, so the twelve
macros are compared at their pins. The check lets every register power up in
any state, lists ``clk`` and ``axi_clk`` as clocks, and takes the stages of
synthesis as hints. With two clocks the checker must run without its
control rule, so glitches on clocks and clears and the crossings between the
two domains are not covered here. The sign-off crossing check covers them.

A netlist that holds scan flops comes from the layout. It is checked with
``scan_en`` held at 0, and ``scan_out``, which the RTL ties low and the
chains drive, is taken off both sides. ``make equiv-layout`` writes the
Verilog of the newest layout database and checks it, and ``make
equiv-final`` checks ``final.v``, which the flow's finishing stage already
writes. Only a proof passes. A run that ends without an answer within the
budget of 300 s fails like a difference. The tool settings are described in
``tools/README.rst`` and the log lines are in ``tools/logs/equivalence.txt``.

Results
-------

The RTL changed twice during this work, so each netlist was checked against
the RTL that it was synthesized from. The runs at 65ebb44 used a checkout of
that commit with the same job.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Netlist
     - RTL
     - Cells
     - Result
     - Check time
   * - Synthesized, 16:54
     - 65ebb44
     - 66,420
     - equal
     - 34 s
   * - ``3_cts`` of the 16:54 netlist
     - 65ebb44
     - 19,352 scan flops
     - equal
     - 41 s
   * - Synthesized, 17:19 (``make equiv``)
     - 38cb003
     - 57,446
     - equal
     - 43 s

The layout netlist had its 19,006 tap cells dropped, which have no logic,
and nothing else. No routed netlist exists yet, since global routing still
ends with overflow.

Bad input
---------

A copy of the synthesized netlist was changed in one gate, ``nand2_1``
instance ``_053290_`` (a binner entry of plane 3) made a ``nor2_1`` with the
same pins. With a 900 s budget the check found the difference in 522 s and
exited with 1, first at the write enable of the plane-3 map SRAM::

    Found difference for PO: u_map_ram_3.u_macro.web0 (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The same kind of change in the 17:19 netlist (``_4990_``) was run through
``make equiv`` with the CI budget of 300 s. The search ran out of time with
13,844 points undecided and exited with 2, so the target failed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Budget
     - Exit code
     - Time
   * - 16:54, unchanged
     - 900 s
     - 0
     - 34 s
   * - 16:54, one gate changed
     - 900 s
     - 1
     - 522 s
   * - 17:19, unchanged
     - 900 s
     - 0
     - 43 s
   * - 17:19, one gate changed
     - 300 s
     - 2
     - 296 s

A fault therefore fails CI but may not be named there. To find it, rerun
with a larger budget, for example ``make equiv NETLIST=... EQUIV_WALL=900``.

Hints of another synthesis
--------------------------

The ``3_cts`` netlist that passed in 41 s ran out of the 300 s budget when
it was checked again with the stages of the 17:19 synthesis as hints. The
hints must come from the synthesis that the layout was built from.
``make equiv-layout`` now fails at once when the layout database is older
than the synthesized netlist, with a message to rerun the flow.

Not checked
-----------

The routed and final netlists, and the layout of the 17:19 netlist, which
the flow has not placed yet. The check of the gate change did not report the
difference within the CI budget.
