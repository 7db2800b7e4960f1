====================================================
Run signoff_11: first build of release 1.4's sources
====================================================

``make signoff`` ran in a fresh clone of commit ``ce3a605`` with an empty
build folder and an empty HOME, on 8 flow threads, from 13:08 to 14:50 UTC
(102 minutes, beside trial runs and CI). It built both levels to GDS, and
every own check of the script passed, but sign-off failed at both levels:

.. code-block:: text

   built tile
   FAIL  signoff_tile (see build/signoff_logs/signoff_tile.log)
   SIGNOFF FAIL sd_tile (not signed off): 25 passed; failed: structure, clocks; ...
   built top
   ok    flat_timing
   ...
   FAIL  signoff_top (see build/signoff_logs/signoff_top.log)
   SIGNOFF FAIL sd_top (not signed off): 27 passed; failed: crossings, levels; ...

1. Tile: test_mode unread, one clock pin over its slew
======================================================

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 38 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  clocks       8 of 10 items passed, 197 s
           fail slew/func/TT: 69.142 ps (at most 60), u_rotation/busy$_SDFF_PP0_/CLK; 1 of 4423 pins over

Every clock gate now takes ``scan_en`` as its test enable, so the tile's
``test_mode`` pin reaches no cell. It is listed under ``[[allow]]`` in
``signoff/sd_tile.toml`` with that reason.

``u_rotation/busy`` was the only register that the tree builder hung on an
inner net of the tree, ``clknet_2_1_0_clk_regs``, where a BUFx6f drives 13
leaf buffers and a dummy load (a query of the tree database). Trial tile 2 of
run mend_01 had shown the same pin at 66.6 ps, and tile 1, without the new
inverse, had not. The tile's post-tree step now moves every register on a
net that also feeds live tree buffers to the output of the nearest of them
(here ``clknet_leaf_18_clk_regs``, about 1.6 um away), before timing
repair. A trial of the step on this run's tree database moved exactly that
flop, and so did the step in run signoff_12.

2. Top: the reset crossing in shift mode
========================================

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 140 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.sync_first (clk).
   FAIL  levels       0 of 1 items passed, 0 s
           fail sd_tile: build/signoff/sd_tile/report.json says FAIL

Shift mode held ``scan_en`` at 1 before, which deselected the
synchronizer's D input. With ``scan_en`` free the crossing exists in shift
mode too, and the check holds ``scan_en`` at 0 for it, so the reset entry
of ``signoff/sd_top.toml`` now covers both modes. ``levels`` failed only
because the tile's report did.

3. Figures
==========

The figures below are this run's, against release 1.3 (run signoff_10).

=======================================  =============  =============
Figure                                   Release 1.3    This run
=======================================  =============  =============
tile setup, SS (ps)                      +16.4          +12.9
tile hold, FF (ps)                       +7.6           +4.8
tile cells at synthesis                  30,005         30,357
tile power, TT (mW)                      3.581          3.618
top setup, SS (ps)                       +29.9          +29.0
top hold, FF (ps)                        +4.3           +5.7
top cells at synthesis                   26,793         26,724
top power, TT (mW)                       41.61          41.90
flat worst hold, FF (ps)                 +4.3           +4.8
flat ``scan_en`` hold, FF (ps)           .              +22.4
flat ``scan_en`` endpoints               .              39,447
=======================================  =============  =============

A CI rehearsal on commit ``915faf0``, which adds only the record of run
mend_01 to these sources, failed in ``make unit``: the QR and
search unit benches still connected ``test_mode`` on sub-modules whose port
is now ``scan_en``. They were mended with the tile's flow step.
