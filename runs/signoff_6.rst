Sign-off runs 6 and 7: base revision on layout run 12
=====================================================

Both runs are whole runs of ``signoff run signoff/road_finder.toml -j 6
--record`` on copies of layout run 12 (``build/snap6`` and ``build/snap7``)
and the frozen netlist, taken with ``-D layout`` and ``-D netlist``. The two
copies hold the same DEF, netlist and parasitics; run 7's GDS was written
again after the GDS merge learned to fill metal holes under the minimum
area. The SRAM views are typical only, so every figure that involves an
SRAM is an estimate.

Run 6
-----

Run 6 ended on one DRC violation besides the listed misses::

    FAIL  drc          3 of 4 items passed, 2758 s
            fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1915.88, 1635.31) in road_finder
    SIGNOFF FAIL road_finder-base (not signed off): 23 passed; failed: drc; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, rebuilt, levels, faults, record

The hole is a 0.315 x 0.3 um gap inside one net's met3 wiring, which the
router does not judge. ``flow/merge_gds.py`` now fills every hole of
met1 to met4 under the rules' minimum area outside the SRAMs (one hole in
this layout), and the DEF is unchanged.

Run 7
-----

Run 7 checked the same layout with the new GDS. Every check passed or is
open on a listed miss, and DRC passed with no violation::

    PASS  lvs          10 of 10 items passed, 2573 s
    PASS  routing      6 of 6 items passed, 2651 s
    PASS  drc          3 of 3 items passed, 3834 s
    OPEN  goals        1 of 3 items passed, 0 s
            fail die_area_um2: 5.5969e+06 (at most 4.806e+06) [open: ...]
    SIGNOFF OPEN road_finder-base (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 6's below. The goal ``bench_full_load_cycles_per_event``
ends as an error, because sign-off takes figures only from passing runs and
the full-load run fails (37.88 cycles per event in the testbench record).
The run took 64 minutes at 6 jobs while the CI dry run and revision B's
checks shared the machine.

Figures
-------

.. list-table:: Timing, worst slack over all paths (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode and check
     - ss 1.60 V 100 C
     - tt 1.80 V 25 C
     - ff 1.95 V -40 C
   * - func setup
     - +0.049
     - +2.093
     - +2.919
   * - func hold
     - +0.288
     - +0.133
     - +0.076
   * - shift setup
     - +1.305
     - +5.202
     - +6.839
   * - shift hold
     - +0.350
     - +0.169
     - +0.116

.. list-table:: Other figures of run 6
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die, core
     - 2693.3 x 2078.1 um (5.597 mm2), 2673.1 x 2056.3 um
   * - Cells placed, cell area
     - 74,976 cells (fill and taps aside), 0.877 mm2
   * - Clock latency, skew, slew
     - 5.36 ns at ss, 0.51 ns, 94 ps at tt
   * - Port register skew
     - 0.27 ns
   * - Power on the workload
     - 242.1 mW (SRAMs 162.6 mW, clock 29.8 mW)
   * - Static IR drop
     - 0.99 mV (0.055 %)
   * - Router violations, DRC violations
     - 0, 1 (m3.7, above)
   * - Wire
     - 4.94 m on met1 to met4, none on met5

The listed misses are the utilization and die area of the outline (layout
runs 8 to 11) and the full-load run (``runs/bench_full_load.rst``), whose
failure also leaves coverage and the mutant score unjudged and fails the
same run in gate-level simulation. Coverage and mutants pass with the
full-load run left out (27 of 30 and 20 of 20, in the testbench record).
