=============================
Run release_1_2_1: release
=============================

Release 1.2.1 is commit ``12a487c``. Run signoff_08 (``runs/signoff_08.rst``)
ran ``make signoff`` in a clean clone of that commit with an empty build
folder, and ended with the tile and the ECO's top at SIGNOFF PASS and every
own check passed. In the same clone ``signoff run --release`` ran on the
tile once its build and sign-off were done, with its report where the top's
``levels`` check reads it, and on the ECO's top once ``make signoff`` had
ended, beside ``make handoff`` (run handoff_05):

.. code-block:: text

   signoff run signoff/sd_tile.toml --release -j 6 --out build/signoff/sd_tile
   signoff run signoff/sd_top_eco.toml --release -j 8 --out build/release/sd_top_eco

The tile's run took 7 minutes (20:29 to 20:37 UTC), while the top was
being built, and the top's 23 minutes (21:59 to 22:22 UTC). Both read the
clone's ``runs/signoff.csv`` as the ``--record`` runs of signoff_08 left it.

Tile
====

The tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 361 s
   PASS  mutants      2 of 2 items passed, 422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_vector_interval_cycles=64 bench_latency_cycles=89 synth_cells=32232 die_area_um2=8065 core_area_um2=7681.4 cell_area_um2=4618.9 wire_length_um=1.4254e+05 power_mw=4.248 period_ns=1.176 setup_slack_ns=0.027108 hold_slack_ns=0.008064 timed_endpoints=17848 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile is that of release 1.1. Its draw again caught 29 of 30 and 14 of
20 in control logic by its own design bench, with 3 more proved
equivalent, and the survivors are those of the specification's test
section.

Top
===

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26851 die_area_um2=85967 core_area_um2=84606 cell_area_um2=4005.1 wire_length_um=1.9534e+05 power_mw=55.324 period_ns=1.176 setup_slack_ns=0.027531 hold_slack_ns=0.005652 timed_endpoints=17540 exceptions=5 excepted_endpoints=68 max_delays_ns=1.176
   SIGNOFF PASS sd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``frozen`` check found no change to ports, pins, pin order, outline or
clock tree, and no placement change beyond the six listed buffers. The
thirteen goal items read:

=====================================  ========  ================
Goal                                   Figure    Bound
=====================================  ========  ================
``bench_vector_interval_cycles``       8         at most 8
``bench_latency_cycles``               111       at most 150
``die_area_um2``                       85,967    at most 85,968
``cells_added``                        8         at most 16
``cells_removed``                      6         exactly 6
``cells_moved``                        0         at most 0
``cells_resized``                      0         at most 0
``nets_rerouted``                      273       at most 273
``exceptions``                         5         exactly 5
``excepted_endpoints``                 68        exactly 68
=====================================  ========  ================

``equiv`` and ``rtl`` passed 6 of 6 items each with ``scan_out`` compared
(``[[inserted]]`` lists only ``scan_in*``). The mutant draw with the patched
testbench and RTL caught 26 of 30 and 16 of 20 in control logic, with 3
more proved equivalent, and the ``levels`` check read the tile's passing
``--release`` report.

Open at this release: ``eco_clock_reroute`` in ``signoff/pending``, a
project row that no sign-off check reads. The ECO reroutes 273 nets for 19
touched, 137 of them clock nets whose pins did not change, because the
detailed router reads the base's tapered clock wiring as breaking the clock
rule (run eco_02). The goal ``nets_rerouted`` holds that count as its bound.
