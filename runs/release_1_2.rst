=========================
Run release_1_2: release
=========================

Release 1.2 is commit ``f4da4ef``. Run signoff_07 (``runs/signoff_07.rst``)
ran ``make signoff`` in a clean clone of that commit with an empty build
folder, and ended with the tile and the ECO's top at SIGNOFF PASS and every
own check passed. In the same clone ``signoff run --release`` ran on the
tile once its build and sign-off were done, with its report where the top's
``levels`` check reads it, and on the ECO's top once ``make signoff`` had
ended, beside ``make handoff`` (run handoff_04):

.. code-block:: text

   signoff run signoff/sd_tile.toml --release -j 6 --out build/signoff/sd_tile
   signoff run signoff/sd_top_eco.toml --release -j 8 --out build/release/sd_top_eco

The tile's run took 8 minutes (14:04 to 14:13 UTC), while the top was
being built, and the top's 26 minutes (15:45 to 16:11 UTC). Both read the
clone's ``runs/signoff.csv`` as the ``--record`` runs of signoff_07 left it.

Tile
====

The tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 487 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_vector_interval_cycles=64 bench_latency_cycles=89 synth_cells=32232 die_area_um2=8065 core_area_um2=7681.4 cell_area_um2=4618.9 wire_length_um=1.4254e+05 power_mw=4.248 period_ns=1.176 setup_slack_ns=0.027108 hold_slack_ns=0.008064 timed_endpoints=17848 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile is that of release 1.1. Its draw again caught 29 of 30 and 14 of
20 in control logic by its own design bench, with 3 more proved
equivalent, mutant 108 among them, and the survivors are those of the
specification's test section.

Top
===

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26843 die_area_um2=85967 core_area_um2=84606 cell_area_um2=4005.7 wire_length_um=1.9533e+05 power_mw=55.323 period_ns=1.176 setup_slack_ns=0.027469 hold_slack_ns=0.00475 timed_endpoints=17540 exceptions=5 excepted_endpoints=68 max_delays_ns=1.176
   SIGNOFF PASS sd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``frozen`` check found no change to ports, pins, pin order, outline,
clock tree or placement, and the twelve goals read:

=====================================  ========  ================
Goal                                   Figure    Bound
=====================================  ========  ================
``bench_vector_interval_cycles``       8         at most 8
``bench_latency_cycles``               111       at most 150
``die_area_um2``                       85,967    at most 85,968
``cells_added``                        8         at most 16
``cells_removed``                      0         at most 0
``cells_moved``                        0         at most 0
``cells_resized``                      0         at most 0
``nets_rerouted``                      279       at most 279
``exceptions``                         5         exactly 5
``excepted_endpoints``                 68        exactly 68
=====================================  ========  ================

The mutant draw with the patched testbench caught 26 of 30 and 16 of 20 in
control logic, with 3 more proved equivalent, and the ``levels`` check read
the tile's passing ``--release`` report. ``scan_out*`` stays under
``[[inserted]]``, so ``equiv`` and ``rtl`` do not compare it, and the
project row ``eco_scan_out_compare`` in ``signoff/pending`` says why.
