Clock tree: the designed distribution
=====================================

With release 1.3's 119 clock gates the tree builder's own tree no longer
suits the block. It balances each gated branch against the rest by adding
levels and delay buffers, and on the release netlist it built 19 levels and
3,168 buffers for ``clk``, with the latest register at 6.35 ns at ss by the
placement estimate. ``flow/clock_tree.tcl`` replaces it with a trunk, taps,
gates and matched stages of our own and the builder's leaf trees below them
(``doc/floorplan.rst``, Clock tree and routing).

Every attempt below starts from the release flow's placement of the
release netlist (commit a89c6e9 and later, 8 threads, so the placements are
the same), with the settings of its trial file in ``flow/trials`` on top of
``flow/settings.tcl``: ``clock_builder`` (the builder's whole tree),
``clock_trunk``, ``clock_inverter``, and the release settings themselves
(layout run 16). The first two lines of the table are ``make clock-report``
on the CTS stage's database (placement estimate, ss with the 5 % derate),
slew is at tt, and WNS is at ss after the CTS stage's repair and after the
global route's repair. Clock cells are all buffers, inverters and delay
cells of both clocks, and clock wire is the global route's.

Attempts
--------

``clock_trunk``
   Trunk of ``clkbuf_16`` only, one for each 1 mm of line, leaf clusters
   of 24 sinks within 100 um, delay cells at the taps.

``clock_inverter``
   The same, with lines over 1 mm laid as a ``clkbuf_16`` and then pairs
   of ``clkinv_16`` every 500 um, which reach the nodes 0.2 to 0.3 ns
   sooner.

Release (``clock_clusters`` in the first trials)
   The inverter trunk, with leaf clusters of 32 sinks within 160 um, which
   cut the leaf buffers and the builder's levels above them.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 16 8

   * - Figure
     - Builder
     - ``clock_trunk``
     - ``clock_inverter``
     - Release
     - Target
   * - Earliest, latest at ss (ns)
     - 5.47, 6.35
     - 4.03, 4.76
     - 3.90, 4.61
     - 3.88, 4.61
     - 4.5
   * - Global skew at ss, of it the mean derate (ns)
     - 0.88, 0.59
     - 0.73, 0.44
     - 0.72, 0.43
     - 0.73, 0.42
     - 0.5
   * - Worst clock slew at tt (ps)
     - 158
     - 100
     - 100
     - 103
     - 150
   * - Levels of ``clk``, a gate counted as one
     - 19
     - 11
     - 12
     - 12
     - under 15
   * - Clock cells (delay cells among them)
     - 3,188
     - 2,320 (314)
     - 2,321 (317)
     - 1,892 (315)
     - under 2,118
   * - Clock wire at global route (m)
     - 0.408
     - 0.428
     - 0.431
     - 0.409
     - under 0.33
   * - WNS at ss after the CTS stage and after global route (ns)
     - +0.61, -3.18
     - +0.43, -2.59
     - +0.74, -0.36
     - +0.70, -2.87
     -
   * - Gcell edges over the free tracks, first route and after repair
     - 2,279, 1,708
     - 1,599, 1,347
     - 1,330, 1,062
     - 1,241, 1,097
     -

Routed (after the timing ECO stage), ``make clock-report`` reads for the
release tree 3.91 to 4.78 ns at ss with a global skew of 0.86 ns, of which
0.44 ns is the mean derate, 2.17 to 2.68 ns at tt and a worst clock slew
of 108 ps at tt (layout run 16). The builder's tree on the same placement
routed reads 5.73 to 6.77 ns and 1.03 ns at ss, with 33 clock pins over
150 ps at tt (worst 156 ps at a map SRAM's port-1 clock). Release 1.2's
builder tree on 33 gates read 5.16 to 6.51 ns and 1.35 ns, 15 levels and
2,118 buffers (layout run 15).

Causes of the misses
--------------------

- **Skew.** At 4.5 ns of latency the 5 % derate alone costs about 0.43 ns
  of the 0.5 ns. Below each gate the builder's leaf tree reaches registers
  that placement spreads among those of other gates, so the leaf trees
  differ by about 1.8 ns, from 0.31 ns for a single SRAM pin to 2.13 ns
  for the seed serializer's 1,024 rows. The balance at the taps brings the 135 stages
  within 0.28 ns on the placement estimate, but once routed the stages
  drift apart again, the west zone's last.
- **Latest arrival.** The balance pads every stage up to the latest, which
  the script measures at 4.49 ns without the derate. With it the latest
  register reads 4.61 ns on the placement estimate and 4.78 ns routed.
- **Wire.** Each gate now has its own leaf tree from its tap out to its
  registers, and these trees overlap where a zone holds the registers of
  several gates. The builder's tree on the same netlist needs the same
  wire, 0.408 m.

The release settings are the best of the three on latency, cells and
levels, and go on. Three designed attempts miss the skew and the wire
targets, so those stay open.

axi_clk
-------

``axi_clk`` keeps a small tree from the builder. Its two gates (the AXI
write data and read data) sit where placement put them, and their branches
are not balanced against the free registers: ``make clock-report`` reads
0.76 to 1.80 ns at ss for its 108 registers. That is timed in sign-off at
the 20 ns period and in shift, and it is left as it is.
