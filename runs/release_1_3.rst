=========================
Run release_1_3: release
=========================

Release 1.3 is commit ``a10086c``. Run signoff_10 (``runs/signoff_10.rst``)
ran ``make signoff`` in a clean clone of that commit with an empty build
folder and an empty HOME, and ended with both levels at SIGNOFF PASS and
every own check passed. In the same clone ``signoff run --release`` ran on
the tile once its build and sign-off were done, with its report where the
top's ``levels`` check reads it, and on the top once ``make signoff`` had
ended, beside ``make handoff`` (run handoff_06):

.. code-block:: text

   signoff run signoff/sd_tile.toml --release -j 6 --out build/signoff/sd_tile
   signoff run signoff/sd_top.toml --release -j 8 --out build/release/sd_top

The tile's run took about 8 minutes (from 02:23 UTC) while the top was being
built, and the top's 24 minutes (03:00 to 03:24 UTC). Both read the clone's
``runs/signoff.csv`` as the ``--record`` runs of signoff_10 left it.

Tile
====

The tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 446 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_vector_interval_cycles=64 bench_latency_cycles=89 synth_cells=30005 die_area_um2=8065 core_area_um2=7681.4 cell_area_um2=4449.1 wire_length_um=1.298e+05 power_mw=3.5805 period_ns=1.176 ...
   SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The draw caught 29 of 30 and 18 of 20 in control logic by the tile's own
testbench, with 4 more proved equivalent. Its survivors are those of the
specification's Mutant Survivors section: mutant 20 in the whole draw, and
95 and 101 in control, which the four-vector run catches. The power goal
read 3.5805 mW against at most 3.82.

Top
===

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 798 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26793 die_area_um2=85967 core_area_um2=84606 cell_area_um2=3976.2 wire_length_um=1.9189e+05 power_mw=41.613 period_ns=1.176 ...
   SIGNOFF PASS sd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``equiv`` and ``rtl`` passed 6 of 6 items each with ``scan_out`` compared.
The ``levels`` check read the tile's passing ``--release`` report. The goals
read 8 cycles a vector, a latency of 111 cycles, a die of 85,967 um2 and
41.613 mW against at most 49.8. The draw caught 29 of 30 and 18 of 20 in
control logic, with 1 more proved equivalent. Its survivors are 5 of the
whole draw and 104 and 106 of control, as in run signoff_10; 104 is named
with its reason in ``signoff/pending``.

CI
==

``.ci/run`` passed on a clean clone of commit ``3b80f53`` with an empty HOME
and 4 mutant jobs, in 17 minutes (03:07 to 03:24 UTC), beside the top's
release run. The commits after it change documents and records only.
