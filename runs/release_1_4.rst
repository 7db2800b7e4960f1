=========================
Run release_1_4: release
=========================

Release 1.4 is commit ``80a9001``. Run signoff_12 (``runs/signoff_12.rst``)
ran ``make signoff`` in a clean clone of commit ``9cd2e78`` with an empty
build folder and an empty HOME, and ended with both levels at SIGNOFF PASS
and every own check passed. The commits from ``9cd2e78`` to ``80a9001``
change no input of either layout. In the same clone ``signoff run
--release`` ran on the tile once its build and sign-off were done, with its
report where the top's ``levels`` check reads it, and on the top once the
top's sign-off in ``make signoff`` had passed, beside that run's last own
checks and ``make handoff`` (run handoff_07):

.. code-block:: text

   signoff run signoff/sd_tile.toml --release -j 6 --out build/signoff/sd_tile
   signoff run signoff/sd_top.toml --release -j 6 --out build/release/sd_top

The tile's run took 11 minutes (14:38 to 14:49 UTC) while the top was
being built, at commit ``9cd2e78``, and the top's 36 minutes (15:35 to
16:11 UTC), at commit ``262a8cc`` and then ``80a9001``, which differ from
``9cd2e78`` in the top's reset crossing entry, hand-off scripts and
documents only. Both read the clone's ``runs/signoff.csv`` as the
``--record`` runs of signoff_12 left it.

Tile
====

The tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 673 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_vector_interval_cycles=64 bench_latency_cycles=89 synth_cells=30357 die_area_um2=8065 core_area_um2=7681.4 cell_area_um2=4509.2 wire_length_um=1.3129e+05 power_mw=3.6119 period_ns=1.176 ...
   SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The draw caught 29 of 30 and 17 of 20 in control logic by the tile's own
testbench, with 3 more proved equivalent. Its survivors are mutant 20 in
the whole draw, and 95, 101 and 103 in control. The four-vector run, which
a release does not count, catches 95 and 101, and 103 survived because its
equivalence proof reached the 11 s processor limit. The power goal read
3.6119 mW against at most 3.82.

Top
===

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26724 die_area_um2=85967 core_area_um2=84606 cell_area_um2=3967.7 wire_length_um=1.9404e+05 power_mw=41.862 period_ns=1.176 setup_slack_ns=0.03519 hold_slack_ns=3e-05 ...
   SIGNOFF PASS sd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``equiv`` and ``rtl`` passed 6 of 6 items each with ``scan_out`` compared,
and ``crossings`` passed in both modes with the reset entry of commit
``f681a20``. The ``levels`` check read the tile's passing ``--release``
report. The goals read 8 cycles a vector, a latency of 111 cycles, a die of
85,967 um2 and 41.862 mW against at most 49.8. The draw caught 29 of 30
and 18 of 20 in control logic, with 1 more proved equivalent. Its survivors
are 5 of the whole draw and 104 and 106 of control, as in release 1.3; 104
is named with its reason in ``signoff/pending``. The worst hold, +0.03 ps
at FF, is a QR scan hop (``runs/signoff_12.rst``).

CI
==

``.ci/run`` passed on a clean clone of commit ``7a5295c`` with an empty HOME
and 4 mutant jobs, in 19 minutes (16:01 to 16:20 UTC), beside the top's
release run and the router read-back. The commits after it change
documents and records only. A rehearsal on commit ``ce3a605``, the first
build's commit, had failed in ``make unit`` (run signoff_11), and one on
``9cd2e78`` passed in 25 minutes.
