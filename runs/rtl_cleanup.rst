RTL tidy-up after the freeze
============================

After the freeze at 38cb003 we tidied the search RTL in three commits, each
checked by synthesizing it and comparing the netlist with the frozen one.
Every commit gives the frozen netlist byte for byte, so the layout and the
sign-off records built from it still stand.

What moved
----------

The pop-to-push assertion ``a_first_child`` of ``refine_engine`` looked back
two cycles with ``$past``. In test mode the core reset comes straight from its
port, and a pulse that starts and ends between two edges clears the engine's
pipeline while ``$past`` still holds the pop before it, so the assertion
fired after every such pulse. The testbench had to keep the engines idle
before each pulse, and a reset fault in a queue could not be caught there.
The assertion is now held off for two edges after every reset by a two-bit
register that only it reads. Synthesis drops the register because nothing
else reads it.

The ``popcount8`` function was written out three times, in ``seed_lanes``,
``seed_serializer`` and ``refine_engine``. It is now in ``road_finder_pkg``.

The engines had four fetch outputs (``fetch_buffer``, ``fetch_tile``,
``fetch_c1``, ``fetch_c2``), which ``road_search`` declared again for levels
2 and 3, connected three times and wrote out in two word addresses. They are
now one ``map_fetch_t`` port, a packed struct in the package with the same
fields and widths, and the word address is one function. The level-1 engine
still registers the four fields as four registers with their old names. One
struct register there gave a different netlist (see below).

Other repeats that the duplicate finder lists were left in place. The search
request ports (``search_start``, ``search_buffer``, ``search_tag``) run from
``buffer_ctrl`` through ``map_frontend`` and ``road_finder`` to the
serializer, and revision B's patch edits ``road_finder.sv``. The
``pending_t`` record of the child-mask FIFO shares fields with
``queue_entry_t`` but holds four child masks. Folding either one would rename
registers.

Synthesis before and after
--------------------------

Each state was synthesized with the project's script at the slow corner, on
two cores, into its own folder.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - RTL
     - Cells
     - Registers
     - Netlist against 38cb003
   * - 38cb003, frozen
     - 57,446
     - 13,087
     -
   * - Assertion held off after resets (edb180a)
     - 57,446
     - 13,087
     - identical
   * - ``popcount8`` in the package (ea34edd)
     - 57,446
     - 13,087
     - identical
   * - ``map_fetch_t`` port (361d5e3)
     - 57,446
     - 13,087
     - identical

The area is 4,082,263 um2 with the twelve macros in every row, and synthesis
reports the clock met with 0.18 ns to spare. The RTL of 361d5e3 with the
synthesis script of 42423dc, which adds its own transition target, also
gives the frozen netlist.

Synthesis is not stable under text changes. Trial versions of the fetch fold
with the same function gave other netlists:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Trial text
     - Cells
     - Area (um2)
   * - Level-1 fetch held in one struct register
     - 59,603
     - 4,089,343
   * - Four registers under a comment that explains them, six of the seven
       wordings tried
     - 55,417
     - 4,063,011
   * - Four registers, lint pragmas only (committed)
     - 57,446
     - 4,082,263

The register count was 13,087 in every trial, so only the gates were drawn
again. The one wording that gave 57,446 cells without pragmas was not kept,
since its comment gave a reason that we could not show. The committed text is the one that gives the frozen netlist. Any later
edit of the RTL text, comments included, can give a new netlist of the same
function, so it has to be synthesized and compared before it lands.

Equivalence
-----------

The equivalence checker was run with the job of ``make equiv``, on two
threads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist and hints against the RTL of 361d5e3
     - Result
     - Time
   * - Netlist of 361d5e3, its own stages
     - equal
     - 56 s
   * - Frozen netlist of 38cb003, its own stages
     - equal
     - 47 s
   * - Frozen netlist against an engine with an extra pipeline cycle
     - no answer (exit 2), fails
     - 300 s

The last row is the bad input of the check.

Assertion checks
----------------

Both checks ran in the simulator on a copy of the testbench and RTL in the
build folder, which was not committed.

Across resets, the testbench copy pulsed the core reset in test mode one edge
after a fetch pop, after a level-1, level-2, level-3 and level-1 pop in turn.
On the RTL of 38cb003 the assertion fired after each of the four pulses::

    ERROR: .../refine_engine.sv:385: refine_engine: first child later than five cycles after the pop

On the new RTL it did not fire. The remaining errors of that copy were its
own word checks, since each pulse cut an event short.

On a real late step, an RTL copy had one more pipeline register in every
engine between the fetch and the decision, with the captured bits delayed to
match, so that the function stayed the same. The testbench's own checks
still passed, with a latency of 62 cycles (51 on the real RTL), but the
assertion fired 23 times in the ``latency`` run and 724 times in the
``workload`` run, and the simulator exited with 1.

Sign-off
--------

All twelve testbench runs passed in the simulator on edb180a.
``signoff run --only lock,design,bench,coverage,mutants -j 2`` on 361d5e3
passed every check it ran (SIGNOFF PARTIAL, because the other checks were
left out):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - 38cb003 (sign-off run 2)
     - 361d5e3
   * - bench
     - 12 runs pass
     - 12 runs pass, 23.97 cycles an event, latency 51 cycles
   * - coverage, lines and branches
     - 98.9 % (717 of 725), 99.0 % (287 of 290)
     - 98.9 % (709 of 717), 99.0 % (289 of 292)
   * - mutants, all
     - 28 of 30
     - 27 of 30 (bar 26)
   * - mutants, control
     - 19 of 20
     - 19 of 20 (bar 14)

The mutant draw follows the text of each expression, so the new port
connections in ``road_search.sv`` drew a new one. These survive::

    survivor 1 (all): rtl/road_search.sv:241: u_road_search.g_plane[2].u_slice.level2_read stuck at 1
    survivor 2 (all): rtl/map_read_slice.sv:41: u_road_search.g_plane[2].u_slice.read_q stuck at 1
    survivor 7 (all): rtl/road_queue.sv:69: u_road_search.g_queue[0].u_queue.read_pending is never reset
    survivor 108 (control): rtl/csr.sv:176: u_csr.g_counter[3].ones[1] stuck at 0 in 'carry[b - 1] & ones[b - 1]', in the logic of u_csr.g_counter[3].carry

Survivors 2, 7 and 108 were there before. Survivor 1 is new and, like
survivor 2, reads plane 2's SRAM for a tile off the map. The parent's plane
mask should clear those bits, so no output may change, but no proof or test
shows it yet. Survivor 7 is the one that the assertion change lets the
testbench reach. All four wait for better tests.

Not checked
-----------

The layout, gate-level simulation and the other sign-off checks were not
rerun, because the netlist did not change. ``make lint`` passes, and
Verilator's lint gives the same ten warnings as on 38cb003.
