Synthesis: sizing of LANES and first timing estimate
=====================================================

The road finder was synthesized at the slow corner (ss, 1.60 V, 100 C) under
``constraints/func.sdc``, with registers kept by name and polarity and only
the flop types that the scan swap maps (dfrtp, dfxtp, dfstp). The SRAM view
is typical only, so every figure that touches an SRAM is an estimate. The
tool and its settings are described in ``tools/README.rst``.

Choice of LANES
---------------

We synthesized the same RTL (commit e7b7174) at each accepted value of
``LANES``. Cell counts include the twelve SRAMs and the 34 clock gates. Cell
area is the standard-cell area without scan, with the SRAMs taken out.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 22 28

   * - LANES
     - Cells
     - Registers
     - Cell area (mm2)
     - Estimated slack at ss (ns)
   * - 2
     - 56,817
     - 13,976
     - 0.627
     - +0.34
   * - 4
     - 57,346
     - 15,000
     - 0.662
     - +0.14
   * - 8
     - 61,201
     - 17,048
     - 0.737
     - +0.20
   * - 16
     - 66,420
     - 19,352
     - 0.822
     - +0.43

Every value falls short of the planned 85,000 cells, and 16 comes nearest,
so ``LANES`` stays at 16, the top's default. The block is about 22% smaller
than planned, and the outline follows the measured area. The front end
(eight planes of ingress, binner and maps) holds about 40,000 of the cells
whatever the lane count, which is why the count moves so little with
``LANES``.

An earlier RTL, before the seed lanes kept flops only for tiles that stay on
the map, gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - LANES
     - Earlier RTL
     - Commit e7b7174
   * - 8
     - 61,952
     - 61,201
   * - 16
     - 70,389
     - 66,420

Timing estimate
---------------

At ``LANES`` = 16 synthesis meets the 10 ns clock with 0.43 ns to spare, by
its estimate of placed wires, clock tree and port buffers::

    [FLOW-040] 66420 cells, 19352 of them registers, area 4236324.8; the clock
    of 10.00 ns is met with 0.43 ns to spare, by an estimate of the layout

The latest paths of the estimate, by unit:

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - From
     - To
     - Slack (ns)
   * - ``u_seed_serializer.row``
     - level-1 queue head (``g_queue[0].u_queue.head_data``)
     - +0.43
   * - ``u_buffer_ctrl.plane_buffer``
     - binner merge cache (``g_plane[6].u_binner.entry_bits``)
     - +0.44
   * - hit ingress word (``g_ingress[1].u_ingress.word``)
     - ``u_event_sync.expected``
     - +0.45
   * - ``u_level2.d_parent``
     - level-3 queue count (``g_queue[2].u_queue.count``)
     - +0.48

The seed serializer path is 24 gates deep: a priority pick over the 64-bit
survivor row, then the mux into the queue head. That is well past the 12 to
15 levels that the units are pipelined for, and it is the first candidate for
an extra register stage.

The same netlist timed with ideal clocks and wire loads by fan-out alone,
before any buffering, shows a worst slack of -2.52 ns and a total of
-303 ns. The worst endpoints there are the 32-bit event counters of
``u_csr`` (``fetches``, ``events``, ``hits``), whose increments synthesis
built as ripple chains of about 22 gates because the layout estimate calls
them met. The other endpoints are in ``u_seed_serializer``. Placement will
decide which view holds. The first layout trial, on the earlier RTL, found
``u_seed_serializer`` worst at -1.06 ns after placement and -0.15 ns after
the clock tree, so the serializer is the path to pipeline first.

Constraints
-----------

The early sign-off check on this netlist passed every item of ``sdc``,
``constrained`` and ``exceptions`` in both modes, with 16 exceptions and
53,162 timed endpoints. The crossings check, tried on the first layout's
clock-tree DEF, found 0 unlisted crossings: 3 behind the request and
acknowledge synchronizers, 71 held fields and read-data bits, and 4 reset
synchronizer flops.

Not checked
-----------

No equivalence check was run on these netlists, and no gate-level
simulation. Their scan chains are not stitched yet, so the early check did
not judge the scan ports or whether each exception matches a path after
stitching. Sign-off timing with parasitics waits for a routed layout.
