Layout run 14: the base with a registered rule enable
======================================================

Revision B's ECO on layout run 13j was not closed (``runs/eco_revb.rst``):
its status register came out wrong, and setup missed by 0.032 ns on paths
from the level-2 queue's head through the level-3 grant, which the base had
carried as constants because the rule's enable was a tied buffer. Run 14
lays out the base in which that enable is a register held at its reset
value 0 (``rtl/map_read_arbiter.sv``), so that layout times and repairs
those paths in the base. The die, the settings and the flow are those of
13j (density 0.66, clock skew target 0.75 ns), at 8 threads; only the timing
ECO stage (``flow/fix.tcl``) changed, after the first routed result below.
Figures are the flow's own reports unless sign-off is named.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Result
   * - Synthesis
     - 64,508 cells, 13,551 registers (13j: 64,700 and 13,550); worst slack
       by ideal clocks -1.46 ns (13j: -1.76 ns).
   * - Placement
     - Worst slack -0.97 ns. Nets across the middle of each column
       (``scripts/corridor_traffic.tcl``, all nets): A 647, B 759, C 101
       (13j: 376, 453, 186; release 1.0: 471, 432, 141). The placement
       differs from 13j's as a whole, as every new netlist's does, and this
       one spread the binners of columns A and B further across their
       column middles.
   * - Clock tree
     - 17 levels, latency 5.12 to 5.66 ns at ss, skew 0.53 ns (13j: 14
       levels, 4.12 to 4.60 ns).
   * - Global route
     - After repair -1.73 ns, TNS -70.1 ns, worst in the seed serializer
       (-1.73 ns) and at the level-2 queue's SRAM (-1.10 ns); 49.7 % of the
       tracks used (13j: 49.0 %), 1 gcell edge short after the antenna
       repair.
   * - Detailed route
     - 0 router violations; -0.75 ns, TNS -20.5 ns before the timing ECO
       stage.
   * - Timing ECO stage, first
     - +0.03 ns in the flow's extraction, 0 violations. Sign-off
       (``--only slack,electrical``): setup at ss **-0.090 ns** on 2
       endpoints, from the level-2 queue's road count through two or4
       gates and a 425 fF wire to the count's top bit, and **1 slew miss**,
       1.253 ns at ``rebuffer3/A``.
   * - Timing ECO stage, second (the committed one)
     - 19 dangling cells taken out first, then the routed repair with 0.15 ns
       of setup in hand: +0.15 ns in the flow, 0 violations, hold +0.07 ns.
       Sign-off ``--only slack,electrical``: setup at ss **+0.028 ns**, hold
       +0.095 ns, 0 slew, load or fanout misses.

The slew miss
-------------

``rebuffer3`` sat on a net of 2.4 mm from a tie cell in the middle of the
die to the south edge. The RTL ties the ``scan_out`` ports low and synthesis
drove each through a ``buf_1``. The scan stitching (``flow/scan.tcl``)
takes each port off that net and drives it from its chain's last flop, but
leaves the ``buf_1`` cells with their inputs on the tie net and their
outputs open; the placement's repair then buffered that net across the die
with ``inv_12`` cells. The timing ECO stage now takes out every buffer,
inverter and tie cell whose output drives nothing, with the nets left
without loads (19 cells here: 16 ``buf_1`` and three of the repair's
inverters), and leaves the antenna repair's gate loads, whose outputs are
open on purpose. The stitching itself still leaves the ``buf_1`` cells: a
change there would change the floorplan stage and so the whole placement,
and is open work.

The setup miss
--------------

The first timing ECO stage repaired to +0.03 ns in the router's extraction,
where sign-off read -0.09 ns on the same endpoint: arrival 0.36 ns later and
the required time 0.25 ns later. The committed stage keeps 0.15 ns in hand
(``fix_setup_margin``), which the difference on this endpoint (0.12 ns)
sets; sign-off then read +0.028 ns.
