Layout run 12: closure at 36 % by violation class
=================================================

Layout run 12 is the flow of ``make flow`` at the outline that the search of
layout run 11 found (36 %, die 2693.3 x 2078.1 um), on the frozen netlist
(57,446 cells, byte for byte the netlist of the RTL freeze), at 8 threads.
It starts from sign-off run 2's misses on layout run 7 and takes each class
at its cause. Two runs of the flow from the same inputs, one from a copy of
the netlist and one from synthesis, gave the same slack at every stage and
databases of the same size.

.. list-table:: Slack by stage, flow's own timer (ss for setup, ff for hold)
   :header-rows: 1
   :widths: 30 22 22 26

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
     - Notes
   * - Placement
     - -2.07 / -164.7
     - +0.08
     - 78 % of the core with macros
   * - Clock tree
     - +0.52 / 0
     - +0.08
     - 31 hold buffers
   * - Global route
     - -2.14 / -146.2
     - +0.10
     - 26 gcell edges short, 314 hold buffers, 270 diodes
   * - Detailed route
     - -0.83 / -6.81
     - +0.08
     - 0 violations
   * - Timing ECO stage
     - +0.08 / 0
     - +0.08
     - 0 violations, 0 pins over a limit

Setup at ss
-----------

Sign-off run 2 missed by 0.64 ns on 22 endpoints, worst from the level-2
queue SRAM's read data (launched after the falling edge) to the level-1
queue's head register. We tried holding every register that captures SRAM
read data, with the two gate levels before it, in a strip of the corridor
in front of the macro's read pins (``capture_regions``). It improved the
queues' placed slack (``g_queue[1]`` from -1.54 to -0.98 ns, ``g_queue[3]``
from -1.32 to -0.43 ns at 38 %), but the strips closed the mouths of the
middle corridors at column C to other cells, and global routing then
failed at 38 % (1,482 gcell edges short) and at 36 % (1,356). The setting
stays available and off.

What closed setup is the timing ECO stage on the routed database
(``flow/fix.tcl``, stage ``5_fix`` of ``make flow``). It opens the routed
database and runs the router's repair on extracted wires, in rounds that
are each routed again and kept only if they gain::

    [INFO RCX-0910] Routed: setup slack -0.828, total -8.180, hold slack 0.084, pins at or over limits 161.
    [INFO RCX-0911] Round 2 kept: setup slack -0.460, total -1.914, hold slack 0.084, pins at or over limits 17.
    [INFO RCX-0911] Round 3 kept: setup slack 0.144, total 0.000, hold slack 0.084, pins at or over limits 0.

A partial sign-off on this layout before the stage's last step
(``--only slack,electrical,clocks``) read setup +0.051 ns at ss and hold
+0.076 ns, with every clock item passing. The whole sign-offs of the final
layout (runs 6 and 7, ``runs/signoff_6.rst``) read setup +0.049 ns at ss
and hold +0.076 ns at ff.

Slew and load
-------------

Sign-off run 2 found 204 pins over 0.5 ns at ss (worst 3.04 ns) and 2
drivers over their load limit. The 0.5 ns limit held every net to the
SRAM's input limit, since the timer takes one limit for the whole design.
At the specification's outline it cost 5,849 repair buffers in placement
and filled the free rows (layout run 9), so the SDC now sets 1.0 ns, two
thirds of the cells' own 1.5 ns at ss, and the flow's copy of the SRAM
view keeps its inputs at 0.5 ns. Long nets are buffered in placement and
again on the global routes, with the SDC's limits and wire values fitted
to the sign-off extraction (``flow/settings.tcl``).

The partial sign-off above still read one pin 15 ps over 1.0 ns
(``rebuffer1162/A``, 1.015 ns), on a 455 um net that the routed repair
priced quickly at 0.89 ns. The timing ECO stage therefore ends with one
more repair of every net within 20 % of a limit, on extracted wires, and
routes only those nets again: 31 nets, 23 cells resized and 33 buffers
added, 0 routing violations, flow slack +0.08 ns (from +0.14 ns). A first
try at 10 % repaired 4 nets and missed that one. Sign-off then found no
pin over a slew or load limit (electrical, 19 of 19 items).

Clock tree
----------

The clock pin moved from under the spine to the middle of the south edge
(``doc/floorplan.rst``, pins), where the tree's trunk starts towards the
middle of the die. The tree builder balances the branches behind the 33
clock gates against the free branch. ``scripts/clock_report.tcl`` on the
routed layouts, derates included:

.. list-table:: Register and SRAM clock pins of ``clk`` (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Layout run 7 (33 %): span, skew, OCV
     - Layout run 12 (36 %): span, skew, OCV
     - Note
   * - ss
     - 4.221 to 5.544, 1.323, 0.480
     - 4.761 to 5.788, 1.026, 0.534
     - SRAMs 4.888 to 5.662 in run 12
   * - tt
     - 2.347 to 3.059, 0.712, 0.266
     - see ``build/flow/reports/clock_tt.rpt``
     -
   * - ff
     - 1.557 to 2.001, 0.444, 0.176
     - 1.731 to 2.094, 0.363, 0.194
     -

Skew fell by a fifth at ss and ff, and the gated branches now arrive with
the free branch: at ss their mean arrivals lie between 5.44 and 5.70 ns
against 5.59 ns for the free branch, where in layout run 7 they lay between
4.91 and 5.44 ns against 4.96 ns. The tree did not get shorter: it has 17
levels and 2,474 buffers, and its latency at ss rose by about 0.4 ns, so
OCV takes 0.53 ns of the period instead of 0.48 ns. Two sink clusterings
were tried on the same placement. Clusters of 40 registers within 100 um
deepened the tree to 23 levels (7.3 to 7.6 ns). Clusters of 32 within 80 um
on a clkbuf_16 shortened it to 16 levels (4.4 to 4.9 ns by the tree
builder's estimate), but the larger leaf buffers tipped global routing over
(187 gcell edges short), so the tree stays at clusters of 24 within 60 um.
A shorter tree at this outline is still open work.

Hold
----

Hold at ff stayed at or above +0.08 ns through every stage (31 hold
buffers after the tree, 314 on the global routes, none in the ECO stage).
Sign-off's figure is in the sign-off record.

Routing
-------

Detailed routing and every round of the ECO stage ended with 0 violations,
and the wiring check ran after the repair. Sign-off's routing figures are
in the sign-off record.

What was not done
-----------------

The clock latency was not reduced (above). The register that captures
SRAM read data is not held beside the macro, for the reason given under
setup; the queue paths close by repair instead.
