Revision B sign-off run 1: the ECO on layout run 12
===================================================

``signoff run signoff/road_finder_revb.toml -j 4 --record`` on the ECO
layout that ``make eco`` made from the committed files (``build/eco``), the
synthesized netlist of revision B's RTL (59,232 cells) and the base's
routed DEF (``build/flow/final.def``) as the start of the frozen table. The
SRAM views are typical only, so every figure that involves an SRAM is an
estimate.

Result
------

The run took 80 minutes at 4 jobs. DRC, LVS, antennas, frozen, routing,
equivalence, electrical, clocks and IR passed, and the ECO goal held::

    PASS  frozen       ...
    PASS  drc          3 of 3 items passed, 4742 s
    FAIL  goals        2 of 4 items passed, 0 s
            error bench_full_load_cycles_per_event: this run measured no figure ...
            fail die_area_um2: 5.5969e+06 (at most 4.806e+06)
    OPEN  slack        44 of 45 items passed
    SIGNOFF FAIL road_finder-revb (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals; open: slack; not applicable: rebuilt, levels, faults, record

Every failing item is one of the base's listed misses: the full-load run
(bench, coverage, mutants, gate-level simulation and its goal) and the die
area. They fail rather than stand open because ``signoff/pending`` keyed
those rows ``road_finder``, the base configuration's file name, which does
not reach ``signoff/road_finder_revb.toml``; only the setup row, keyed by
the run's name ``road_finder-revb``, applied. The rows are now repeated
under ``road_finder_revb``, and a ``--only slack`` run confirmed that key.
A second whole run with them was not made in this session.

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
     - -1.518
     - +2.097
     - +2.916
   * - func hold
     - +0.288
     - +0.133
     - +0.076
   * - shift setup
     - +1.166
     - +5.126
     - +6.795
   * - shift hold
     - +0.350
     - +0.169
     - +0.114

The setup miss at ss (48 of 26,728 endpoints, 27.5 ns in all) runs from
the level-3 engine's slot count through the override gate that the ECO
adds to a map SRAM's read address (``u_map_ram_1.u_macro/addr1[0]``). The
ECO's repair holds every base cell and sizes only its own, so the base
gates on the path keep their sizes. Allowing the repair to buffer on the
path would cost cells against the budget, which has 86 to spare.

.. list-table:: ECO figures of sign-off's frozen check
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells added, moved, removed, resized
     - 163, 1, 50, 0
   * - Goal ``eco_cells`` (added plus moved)
     - 164, at most 250
   * - Macros, clock tree, pins, outline, placement
     - kept, with the listed exceptions
   * - Router violations
     - 0
