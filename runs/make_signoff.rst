Release runs of make signoff
============================

``make signoff`` rebuilds both revisions from the committed files and runs
the whole sign-off of each, then our own checks: synthesis, the base layout
to GDS, the base's sign-off, the four-state reset check, the scan shift
check, equivalence of the layout netlist, the floorplan checks after
placement and routing and the clock report; then revision B's ECO on the
routed base, its sign-off, its equivalence check and its scan shift check.
Every part runs even where one before it failed, and the target fails if
any part failed. It writes ``build/signoff_parts.txt`` and the two sign-off
logs. It does not record figures: ``runs/signoff.csv`` is written only by
``signoff run --record``.

Release 1.5: release run 19
---------------------------

``make signoff SIGNOFF_JOBS=8`` in a clone of commit 31eb249, the release
commit, in a folder of its own with its own empty build folder, started at
21:31 UTC on 2026-12-23 and not moved between commits, while a dry run of
``.ci/run`` shared the machine for its first 37 minutes. It synthesized the
netlist, laid out the base (its timing ECO and final DEFs equal to the
development build's byte for byte), ran the base's sign-off and our checks,
made revision B's ECO (its final DEF equal to the development build's too)
and ran revision B's sign-off and checks, all 11 parts in 4,852 s:

.. code-block:: text

    base sign-off: pass, 2039 s
    base xcheck: pass, 0 s
    base scan-check: pass, 3 s
    base equiv-final: pass, 13 s
    base check-floorplan: pass, 18 s
    base check-route: pass, 29 s
    base clock-report: pass, 191 s
    revision B ECO: pass, 239 s
    revision B sign-off: pass, 2302 s
    revision B eco-equiv: pass, 14 s
    revision B eco-scan-check: pass, 4 s
    build/signoff_full.log:SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_revb.log:SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Both ``record`` items passed against ``runs/signoff.csv`` (22 of 22 and
23 of 23), so the release run agrees with the README's table, and the
clone's files were unchanged at the end (``make eco`` wrote the same frozen
exceptions). The ``lock`` item was not applicable in the clone, which has
no locked copy beside it; runs 18 and 18b passed it in the development
checkout.

Release 1.5: sign-off runs 17, 18 and 18b
-----------------------------------------

``signoff run -j 7 --record`` in the development checkout. Run 17, on the
first build of layout run 18 (commit 73ea2b1), failed one part, DRC, on a
ring of wire that closed through a flop's pin (``runs/layout_18.rst``):

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1391 s
    SIGNOFF FAIL road_finder-base (not signed off): 27 passed; failed: drc; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Runs 18 and 18b, on layout run 18 as rebuilt with the ring repair (commit
199c08d) and on revision B's ECO on it, each with its own output folder;
the base took 30 minutes and revision B, alone on the machine, 32:

.. code-block:: text

    SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    base:  setup_slack_ns=0.11614 hold_slack_ns=0.07142 power_mw=183.13 cell_area_um2=9.6054e+05 wire_length_um=5.8492e+06
    revb:  setup_slack_ns=0.10336 hold_slack_ns=0.071431 power_mw=183.16 eco_cells=38

Both wrote their figures to ``runs/signoff.csv``, over those of run 17.
Both counted the testbench runs ``short_reset``, ``clock_stop_reset`` and
``gates_open`` for coverage and mutants (``[[extra_bench]]``). The worst
hold figure of both is the removal check at ff from the AXI side's core
reset synchronizer to the slave's synchronizer of the core state.

Release 1.4: release run 16
---------------------------

``make signoff SIGNOFF_JOBS=8`` in a clone of commit 31b55d7, the release
commit, in a folder of its own with its own empty build folder, started at
14:11 UTC on 2026-12-23 and not moved between commits, while a dry run of
``.ci/run`` shared the machine for its first 34 minutes. It synthesized the
netlist, laid out the base (its timing ECO and final DEFs equal to the
development build's byte for byte), ran the base's sign-off and our checks,
made revision B's ECO (its final DEF equal to the development build's too)
and ran revision B's sign-off and checks, all 11 parts in 5,029 s:

.. code-block:: text

    base sign-off: pass, 2073 s
    base xcheck: pass, 0 s
    base scan-check: pass, 5 s
    base equiv-final: pass, 20 s
    base check-floorplan: pass, 23 s
    base check-route: pass, 37 s
    base clock-report: pass, 249 s
    revision B ECO: pass, 268 s
    revision B sign-off: pass, 2327 s
    revision B eco-equiv: pass, 22 s
    revision B eco-scan-check: pass, 5 s
    build/signoff_full.log:SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_revb.log:SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Both ``record`` items passed against ``runs/signoff.csv`` (22 of 22 and
23 of 23), so the release run agrees with the README's table, and the
clone's files were unchanged at the end (``make eco`` wrote the same frozen
exceptions). The ``lock`` item was not applicable in the clone, which has
no locked copy beside it; runs 15 and 15b passed it in the development
checkout.

Release 1.4: sign-off runs 15 and 15b
-------------------------------------

``signoff run -j 7 --record`` in the development checkout on layout run 17
(commit 5b2f6ec) and on revision B's ECO on it (``flow/eco.tcl`` of commit
338a95f), each with its own output folder; the base took 36 minutes and
revision B, alone on the machine, 41:

.. code-block:: text

    SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    base:  setup_slack_ns=0.156 hold_slack_ns=0.0984 power_mw=182.54 cell_area_um2=952517 wire_length_um=5.788e+06
    revb:  setup_slack_ns=0.041 hold_slack_ns=0.0984 power_mw=182.56 eco_cells=40

Both wrote their figures to ``runs/signoff.csv``. Both counted the
testbench runs ``short_reset`` and ``gates_open`` for coverage and mutants
(``[[extra_bench]]``). The tightest SRAM address pin was ``addr1[6]`` of
map SRAM 4 at 0.42 ns against its 0.5 ns limit in both. A first whole run
of revision B, on the ECO that joined the new flop's reset to the core
reset tree's root, failed only the electrical check, on 1.06 ns of slew at
the tree's first tap (``runs/eco_revb.rst``).

Release 1.3: release run 14
---------------------------

``make signoff SIGNOFF_JOBS=8`` in a clone of commit f884436, the release
commit, in a folder of its own with its own empty build folder, started at
01:29 UTC on 2026-12-23 and not moved between commits, while a dry run of
``.ci/run`` shared the machine. It synthesized the netlist, laid out the
base (its timing ECO and final DEFs equal to the development build's byte
for byte), ran the base's sign-off and our checks, made revision B's ECO
(its final DEF equal to the development build's too) and ran revision B's
sign-off and checks, all 11 parts in 4,887 s:

.. code-block:: text

    base sign-off: pass, 1379 s
    base xcheck: pass, 0 s
    base scan-check: pass, 4 s
    base equiv-final: pass, 16 s
    base check-floorplan: pass, 24 s
    base check-route: pass, 40 s
    base clock-report: pass, 269 s
    revision B ECO: pass, 248 s
    revision B sign-off: pass, 1372 s
    revision B eco-equiv: pass, 20 s
    revision B eco-scan-check: pass, 4 s
    build/signoff_full.log:SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_revb.log:SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Both ``record`` items passed against ``runs/signoff.csv``, with the setup
and hold slacks of runs 13 and 13b (+0.173616 and +0.173773 ns, +0.089534
and +0.089541 ns) and 181.32 and 181.34 mW, so the release run agrees with
the README's table. The ``lock`` item was not applicable in the clone,
which has no locked copy beside it; runs 13 and 13b passed it in the
development checkout.

Release 1.3: sign-off runs 13 and 13b
-------------------------------------

``signoff run -j 7 --record`` in the development checkout on layout run 16
(commit a89c6e9) and on revision B's ECO on it, each with its own output
folder; the two ran side by side in 26 and 29 minutes:

.. code-block:: text

    SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    base:  setup_slack_ns=0.174 hold_slack_ns=0.0895 power_mw=181.32 cell_area_um2=928206 wire_length_um=5.527e+06
    revb:  setup_slack_ns=0.174 hold_slack_ns=0.0895 power_mw=181.34 eco_cells=26

Both wrote their figures to ``runs/signoff.csv``. An earlier whole run on
the first build of this netlist failed only the electrical check, on the
slew of 52 clock gates' test enables (``runs/layout_16.rst``).

Release 1.2: release run 12
---------------------------

``make signoff SIGNOFF_JOBS=8`` in a clone of commit 6a73367, the release
commit, in a folder of its own with its own empty build folder, started at
16:08 UTC on 2026-12-22 and not moved between commits. It synthesized the
netlist, laid out the base (its timing ECO and final DEFs equal to the
development build's byte for byte), ran the base's sign-off and our checks,
made revision B's ECO (its final DEF equal to the development build's too)
and ran revision B's sign-off and checks, all 11 parts in 3,598 s:

.. code-block:: text

    base sign-off: pass, 1485 s
    base xcheck: pass, 1 s
    base scan-check: pass, 4 s
    base equiv-final: pass, 18 s
    base check-floorplan: pass, 24 s
    base check-route: pass, 44 s
    base clock-report: pass, 267 s
    revision B ECO: pass, 280 s
    revision B sign-off: pass, 1446 s
    revision B eco-equiv: pass, 23 s
    revision B eco-scan-check: pass, 6 s
    build/signoff_full.log:SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_revb.log:SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Both ``record`` items passed (22 and 23 figures against
``runs/signoff.csv``), with the setup and hold slacks of runs 11 and 11b
(+0.030742 and +0.030742 ns, +0.10582 and +0.1049 ns), so the release run
agrees with the README's table. The ``lock`` item was not applicable in the
clone, which has no locked copy beside it; runs 11 and 11b passed it in the
development checkout.

Release 1.2: sign-off runs 11 and 11b
-------------------------------------

Runs 11 and 11b judge layout run 15 (``runs/layout_15.rst``, built from
commit c2f1265) and revision B's ECO on it (commit cdc4381), in the
development checkout, one whole sign-off at a time, each with ``--record``
and ``-j 8``. Run 11 ran from 14:59 to 15:27 UTC on 2026-12-22, and run
11b from 15:27 to 15:59.

.. code-block:: text

    SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 5.451e+06 (at most 4.806e+06) [open: 5,450,993 um2 against 4,806,000 ...]
    setup/func/ss_100C_1v60  0.030742 ns, u_road_search.u_level1.fetch_buffer$_DFF_P_/Q to u_map_frontend.g_plane[4].u_level1.read_bits[1]$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95   0.10582 ns
    SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    goals eco_cells  48 (at most 250)
    frozen placement 0 changes (frozen.except allows 22), clock_tree 0 changes (allows 1)
    setup/func/ss_100C_1v60  0.030742 ns; hold 0.104896 ns

Against release 1.1's runs 9 and 9b: setup at ss +0.031 against +0.028 ns,
hold at ff +0.106 against +0.095 ns, cell area 930,190 against 912,086 um2,
sign-off's wire length 5.45 against 5.15 m, power 247.0 against 246.8 mW,
and the die 5,450,993 against 5,596,900 um2.

Release 1.1: release run 10
---------------------------

``make signoff SIGNOFF_JOBS=8`` in a clone of the project in a folder of
its own, with its own empty build folder. The clone was made at commit
12df917 at 02:35 UTC on 2026-12-22 and built the base layout (``make
finish``) and revision B's ECO (``make eco``) there; at 04:18 it was moved
to commit ef5efd9, whose changes after 12df917 are documents, records, the
pending list and the frozen exceptions that its own ``make eco`` had
written with the same names, and ``make signoff`` ran from there. It found
synthesis, the layout and the ECO up to date, merged the base's GDS and ran
every part in 7,004 s:

.. code-block:: text

    base sign-off: pass, 3141 s
    base xcheck: pass, 1 s
    base scan-check: pass, 9 s
    base equiv-final: pass, 36 s
    base check-floorplan: pass, 44 s
    base check-route: pass, 82 s
    base clock-report: pass, 452 s
    revision B ECO: pass, 1 s
    revision B sign-off: pass, 3189 s
    revision B eco-equiv: pass, 41 s
    revision B eco-scan-check: pass, 8 s
    build/signoff_full.log:SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    build/signoff_revb.log:SIGNOFF OPEN road_finder-revb (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Both ``record`` items passed (22 and 23 figures within 2 % of
``runs/signoff.csv``), with the same setup and hold slacks as runs 9 and
9b (+0.028463 and +0.027301 ns, +0.095118 and +0.094913 ns). The ``lock``
item was not applicable in the clone, which has no locked copy beside it;
runs 9 and 9b passed it in the development checkout.

Release 1.1: sign-off runs 9 and 9b
-----------------------------------

Runs 9 and 9b judge layout run 14 (``runs/layout_14.rst``) and revision
B's ECO on it, both built from commit 12df917 in the development checkout,
one whole sign-off at a time, each with ``--record`` so that
``runs/signoff.csv`` holds their figures (the ``record`` item is then not
compared, N/A). Run 9 began at 02:35 UTC on 2026-12-22 and run 9b at
03:28, each after its GDS merge had ended. A first start of run 9 without
``--record``, at 02:08, was stopped after 27 minutes (every item it had
judged by then passed) so that one run would both judge and record.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What
     - Result
   * - 9
     - Base, whole sign-off, ``--record`` (8 jobs)
     - SIGNOFF OPEN, 28 passed; open: goals (die area); 20 figures written
   * - 9b
     - Revision B, whole sign-off, ``--record`` (8 jobs)
     - SIGNOFF FAIL, 29 passed; failed: record (the pending row of revision B's release 1.0 figures, which this run renewed); open: goals (die area); 21 figures written

.. code-block:: text

    PASS  slack        45 of 45 items passed, 1587 s
    PASS  gatesim      24 of 24 items passed, 1639 s
    PASS  mutants      2 of 2 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 2975 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 5.5969e+06 (at most 4.806e+06) [open: ...]
    SIGNOFF OPEN road_finder-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 351 s
    PASS  frozen       5 of 5 items passed, 706 s
    PASS  slack        45 of 45 items passed, 1112 s
    PASS  rtl          6 of 6 items passed, 1320 s
    PASS  gatesim      24 of 24 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 1902 s
    OPEN  goals        3 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row road_finder_revb:record: remove the row
    SIGNOFF FAIL road_finder-revb (not signed off): 29 passed; failed: record; open: goals; not applicable: rebuilt, levels, faults

Base figures of run 9: setup +0.028 ns at ss (+2.24 ns at tt, +3.05 ns at
ff), hold +0.095 ns at ff, shift setup +1.59 ns and hold +0.095 ns, slew 0
pins over (worst 0.67 ns), clock pin slew 101 ps at tt, port register skew
0.18 ns, power 246.8 mW, IR drop 0.055 %, coverage 99.07 % of lines and
99.18 % of branches, gate-level simulation 24 of 24, mutants 26 of 30
(86.7 %) with 2 more proved equivalent (the arbiter's "level 2 first" and
the queue flag's push term, which the held enable makes inert) and 20 of
20 in the control draw.

Revision B figures of run 9b: setup +0.027 ns at ss (+2.24 ns at tt,
+3.05 ns at ff), hold +0.095 ns at ff, shift setup +1.54 ns and hold
+0.095 ns, slew 0 pins over (worst 0.67 ns), power 246.8 mW, IR drop
0.055 %, coverage 99.08 % of lines and 99.19 % of branches, gate-level
simulation 24 of 24 (``level2_priority`` passes on the ECO netlist), equiv
and rtl 13,552 of 13,552 registers, mutants 26 of 30 (86.7 %) and 19 of 20
in the control draw, frozen 5 of 5 with 41 cells added, 7 moved, 17
removed and 53 resized (``make eco``'s report counts 55 resized; the two
counts were not reconciled), 708 nets rerouted, ECO cells added plus
moved 48 against 250.

A clone of commit 12df917, made at 02:35 in a folder of its own with an
empty build folder, rebuilt the base layout (``make finish``) and revision
B's ECO (``make eco``) at the pinned thread counts: its ``5_fix.def``,
``final.def`` and the ECO's ``final.def`` equal those of the development
checkout byte for byte, and ``make eco`` wrote the same frozen exceptions.

Release 1.1: sign-off runs 8 to 8c
----------------------------------

For release 1.1, ``make signoff`` was not run from a fresh clone. Its parts
were run in the development checkout on layout run 13j (commit b9ad929, the
layout of ``runs/layout_13.rst``) and on revision B's ECO of commit d9e0372,
one whole sign-off at a time, from 22:49 UTC on 2026-12-21.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What
     - Result
   * - 8
     - Base, whole sign-off (``--out build/signoff_base``, 6 jobs)
     - SIGNOFF FAIL, 25 passed; failed: mutants, drc, lvs, record; open:
       goals (die area)
   * - 8a
     - Base, ``--only lvs,drc`` again
     - lvs 10 of 10 and drc 3 of 3 passed (the finished GDS)
   * - 8b
     - Revision B, whole sign-off (5 jobs)
     - SIGNOFF FAIL, 25 passed; failed: gatesim (``level2_priority`` on the ECO netlist), equiv and rtl (the status register), slack (-0.032 ns at ss), record; open: goals (die area)
   * - 8c
     - Base, ``--only bench,size,slack,power,routing,exceptions,constrained,goals,record --record``
     - 7 items passed, goals open (die area); 17 figures written to ``runs/signoff.csv``

Run 8 began while the GDS merge of the layout was still writing
``final.gds`` (the merge ended five minutes later), so its ``drc`` and
``lvs`` items read a partial GDS ("1657849 shapes of the database are
missing from the GDS"). Run 8a repeated them on the finished GDS. Its
``record`` item compares the figures with ``runs/signoff.csv``, which
still held release 1.0's, and run 8c wrote release 1.1's with ``--record``.

Base figures of run 8: setup +0.378 ns at ss (+2.47 ns at tt, +3.20 ns at
ff), hold +0.114 ns at ff, shift setup +7.97 ns and hold +0.114 ns, slew
0 pins over (worst 0.73 ns), clock pin slew 116 ps at tt, port register
skew 0.35 ns, power 246.6 mW, IR drop 0.055 %, coverage 99.06 % of lines
and 99.18 % of branches, gate-level simulation 24 of 24, mutants 25 of 30
(83.3 %, against 85 %) and 19 of 20 in the control draw.

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 2948 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  slack        45 of 45 items passed, 1893 s
    PASS  gatesim      24 of 24 items passed, 2358 s
    SIGNOFF FAIL road_finder-base (not signed off): 25 passed; failed: mutants, drc, lvs, record; open: goals

Revision B's figures of run 8b: setup -0.032 ns at ss on 4 endpoints
(+2.48 ns at tt, +3.20 ns at ff), hold +0.096 ns at ff, shift setup
+7.98 ns and hold +0.114 ns, 0 pins over a slew or load limit, router
violations 0, DRC, LVS and antennas clean, IR drop 0.055 %, coverage
99.07 % and 99.19 %, mutants 26 of 30 and 19 of 20, ECO cells 52 (35
added, 17 moved, 19 removed, 27 resized), frozen 5 of 5. The gate-level
``level2_priority`` run fails on the ECO netlist in all four starts:

.. code-block:: text

    phase 0: 384 roads pushed, L2_QUEUE_ROADS read ... 384 384 384 378, STATUS 00000002
    ERROR 85087300 ps, cycle 8509: STATUS 00000002 after 384 roads in the level-2 queue
    ERROR 119867300 ps, cycle 11987: STATUS after writing 1 to level2_priority: 020 reads 00000002, expected 00000000
    fail registers: 1 of 13551 registers' next states differ from the synthesised netlist: u_csr.status_level2_priority

Our own checks on the same layout and ECO: ``make xcheck``, ``make
scan-check``, ``make equiv-final``, ``make check-floorplan``, ``make
check-route`` and ``make eco-scan-check`` pass. ``make eco-equiv`` ended INCONCLUSIVE (exit 2) at
300 s and again at 900 s, and once more with the base's synthesis hints at
600 s: the checker found no relation for 658 registers of revision B's RTL
and named the status register's input as the one point that differs. It is
not a pass.

Release run 1: commit c774106
-----------------------------

A fresh clone of commit c774106, with an empty HOME, ran
``make signoff SIGNOFF_JOBS=6`` from 12:57 to 15:25 UTC on 2026-12-21
(8,872 s). The machine (15 threads) also ran the testbench and gate-level
runs of ``runs/bench_full_load.rst`` at 3 to 4 jobs, and from 15:10 a trial
of the ECO.

.. list-table:: Parts (``build/signoff_parts.txt``)
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Time
     - Result
   * - base sign-off
     - 3,502 s
     - SIGNOFF OPEN, only the listed misses
   * - base xcheck (four-state reset check)
     - 3 s
     - pass
   * - base scan-check (every chain shifted)
     - 14 s
     - pass, 16 chains
   * - base equiv-final (layout netlist against the RTL)
     - 40 s
     - pass
   * - base check-floorplan, check-route
     - 43 s, 108 s
     - pass (utilization not judged at these stages)
   * - base clock-report
     - 557 s
     - written
   * - revision B ECO (``make eco``)
     - 843 s
     - 129 added, 50 removed, 58 moved, 114 resized
   * - revision B sign-off
     - 3,714 s
     - **SIGNOFF FAIL**: electrical and record
   * - revision B eco-equiv, eco-scan-check
     - 39 s, 9 s
     - pass, pass

Synthesis (57,434 cells in sign-off's count) and the layout came out as
before: every figure of the base's sign-off equals that of sign-off run 7
to the digits reported.

Base::

    SIGNOFF OPEN road_finder-base (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim, goals; not applicable: lock, frozen, rebuilt,
    levels, faults

The open items are the listed misses: the full-load run (37.88 cycles per
event against 32) in bench and gatesim, coverage and mutants left unjudged
because that run fails, and the die area of the outline (5.597 mm2 against
4.806). ``lock`` is not applicable in a clone outside the project's
workspace, where the lock of the limits is not present to compare with.

.. list-table:: Base figures (ns unless named)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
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

Routing: 0 router violations, 0 rule violations, 0 of 79,886 signal nets
open, 0 shorts, no net above met4. The router's log names no pin without an
access point. Wire 4.94 m, 743,623 vias. Power on the workload 242.1 mW
(SRAMs 162.6 mW), static IR drop 0.055 % (0.99 mV). Clock latency at ss
5.36 ns, clock slew at tt 94 ps, port register skew 0.27 ns. DRC (236
rules), LVS (261,012 instances) and antennas clean.

Revision B failed on two items:

* ``electrical``: two pins over the SDC's 1.0 ns slew limit at ss, in func
  and shift: ``eco_cell_44/B2`` and the driver ``_6406_/SUM``, both
  1.004 ns. The ECO had added that cell as a load at the end of a long
  wire of a base net. The ECO stage checked setup and hold on its routed
  result, but not the slew and load limits; the earlier check of the ECO
  ran sign-off's slack, frozen and routing only.
* ``record``: ``eco_cells`` 180 and ``setup_slack_ns`` +0.040 against the
  164 and -1.518 recorded from revision B's first sign-off, before the
  setup closure of the ECO.

Everything else in revision B passed or was open only on the base's listed
misses: setup at ss +0.040 ns (tt +2.203, ff +2.961), hold +0.076 ns (ff),
frozen 5 of 5 with 122 cells added, 50 removed, 113 resized and 58 moved
(180 of 250), 1,896 nets rerouted, routing with 0 router violations, DRC,
LVS and antennas clean.

The ECO now repairs slew and load on the nets that it changed (commit
ec8b903, ``runs/eco_revb.rst``), and revision B's part was run again.

Release run 2: revision B at commit 3d987d4
-------------------------------------------

The same clone was brought to commit 3d987d4 (``git pull``), which changes
the ECO stage (commit ec8b903), the testbench (75e97d3), revision B's line
of ``runs/signoff.csv`` (renewed by ``signoff run --record`` on slack and
frozen from a trial of the stage that gave the same DEF byte for byte) and
records. ``make eco`` rebuilt revision B from the base netlist on: its
stamps left synthesis and the base layout as they were, and its DEF and
netlist equal those of the trial. Revision B's part of ``make signoff``
then ran with the same commands, from 15:56 UTC (3,271 s):

.. list-table:: Parts
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Time
     - Result
   * - revision B ECO (``make eco``, GDS included)
     - about 24 minutes
     - 135 added, 50 removed, 58 moved, 114 resized; 0 slew and load
       misses, setup +0.101 ns in the router's extraction
   * - revision B sign-off
     - 3,226 s
     - SIGNOFF OPEN, only the base's listed misses
   * - revision B eco-equiv
     - 37 s
     - ``equivalence: pass``, 34 s in the checker
   * - revision B eco-scan-check
     - 8 s
     - ``SCAN SHIFT PASS``, 16 chains, chain 14 at 867 flops

::

    SIGNOFF OPEN road_finder-revb (not signed off): 25 passed; open: bench,
    coverage, mutants, gatesim, goals; not applicable: lock, rebuilt,
    levels, faults
    PASS  frozen       5 of 5 items passed, 1039 s
    PASS  electrical   19 of 19 items passed, 2627 s
    PASS  slack        45 of 45 items passed, 2630 s
    PASS  routing      6 of 6 items passed, 2565 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail die_area_um2: 5.5969e+06 (at most 4.806e+06) [open: ...]
    PASS  record       21 of 21 items passed, 0 s

The open items are the base's listed misses, repeated for revision B's
configuration: the full-load run in bench and gatesim (22 of 24 in
gate-level simulation, the new queue-reset test passing), coverage and
mutants unjudged while it fails, and the die area. The goal on cells added
plus moved passes.

.. list-table:: Revision B figures (ns unless named)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - ss 1.60 V 100 C
     - tt 1.80 V 25 C
     - ff 1.95 V -40 C
   * - func setup
     - +0.040
     - +2.203
     - +2.961
   * - func hold
     - +0.288
     - +0.133
     - +0.076
   * - shift setup
     - +1.195
     - +5.143
     - +6.804
   * - shift hold
     - +0.353
     - +0.171
     - +0.113

Frozen against the base's routed database: placement, clock tree, pins
and outline unchanged but for the listed exceptions; 128 cells added, 50
removed, 113 resized and 58 moved, so 186 cells added plus moved against
the goal of 250; 1,909 nets rerouted. The ECO report's own count of added
cells (135) also takes in seven antenna diodes that the router placed,
which sign-off does not count.

Routing: 0 router violations, 0 rule violations, no open or short, no net
above met4; the router's log names no pin without an access point. Worst
slew 0.71 ns at an SRAM address pin. Power on the workload 242.3 mW, static
IR drop 0.055 %, clock latency at ss 5.36 ns, clock slew at tt 94 ps, port
register skew 0.27 ns. DRC (236 rules), LVS (261,033 instances, 80,392
nets) and antennas clean. 75,061 cells placed (59,220 synthesized).

Views
-----

``make views`` in the same clone, after release run 2, built the GDS,
abstract LEF, netlists, Liberty and SPEF at ss, tt and ff and the SDC of
both revisions, each corner in a session of its own, and its read-back
passed: pins on their sides (34 east, 108 north, 36 south, 144 west, two
supply pins on met5), the same pins in both revisions, both netlists
linked (261,012 and 261,033 instances), and each timing model with every
data port timed. ``make views-doc`` and ``make views-doc-revb`` then wrote
the tables of ``doc/integration.rst``.

The base's tables moved by up to 0.02 ns against those of commit 7936b87.
The cause is a change of layout, not of the views. Commit a521c60, made
after 7936b87, raised the margin of the timing ECO stage's last slew and load
repair from 10 % to 20 %, which repaired 31 nets (23 cells resized, 33
buffers) where the 10 % margin had repaired 4 (6 resized, 5 buffers). We
checked this by running that stage and the finish with the scripts of
7936b87 on release run 1's routed database (``5_route.odb``), building the
ss, tt and ff models from the result with ``flow/views.tcl`` (one corner a
session) and writing the table with ``scripts/view_tables.py``: it equals
the table of 7936b87 line for line. The same script on release run 1's own
views gives the table of commit 4dfd022, apart from the run named in its
first line. Both regenerations are therefore exact, and the move belongs to
the 20 % repair.
