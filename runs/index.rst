=====================
Jackstay-SD run table
=====================

Every run that decided something is listed below, with its record where one
was written. Timing is at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics and an ideal clock unless the stage says otherwise. Hold is at the
fast corner. A dot marks a figure that the run did not produce. Figures of
runs signoff_01 to signoff_04 are sign-off's, with extracted parasitics
and propagated clocks.

===============  =====  =====  ==========  ========  =========  =========  ========  ===  =======  ==============
Run              Level  C      Stage       WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC  Cells    Record
===============  =====  =====  ==========  ========  =========  =========  ========  ===  =======  ==============
tile A           tile   2      placed      -402.3    -47,928    .          .         .    31,038   tile_place_01
tile B           tile   2      placed      -82.4     -1,268     .          .         .    34,835   tile_place_01
tile CTS trial   tile   2      clock tree  -164      -8,560     -69        .         .    35,434   tile_cts_01
tile C           tile   1      placed      -0.47     -0.47      .          .         .    33,418   tile_place_01
tile D           tile   1      placed      -4.37     -5.81      .          .         .    33,418   size_01
tile route       tile   1      routed      -0.41     -0.41      -84.0      0         0    32,926   tile_route_01
top 1            top    2      placed      -269      .          .          .         .    23,784   top_place_01
top 2            top    2      placed      +59       0          .          .         .    26,913   top_place_01
top 3            top    2      placed      +54.7     0          -13.0      .         .    26,913   top_place_01
top 4            top    1      placed      +23.4     0          -13.9      .         .    29,956   size_01
tile signoff     tile   1      routed      +29.9     0          +7.0       0         0    34,228   signoff_01
top signoff      top    1      routed      +13.2     0          -22.2      0         0    30,935   signoff_01
tile make        tile   1      routed      +23.6     0          +7.4       0         0    33,501   signoff_02
top make         top    1      routed      +24.3     0          +5.9       0         0    30,969   signoff_02
top balance      top    1      routed      +12.6     .          +3.9       0         .    .        signoff_03
top stitch       top    1      routed      +24.1     .          +2.7       0         .    .        signoff_03
tile closure     tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_03
top closure      top    1      routed      +29.7     0          +1.9       0         0    29,009   signoff_03
tile release     tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_04
top release      top    1      routed      +29.7     0          +1.9       0         0    29,009   signoff_04
top hold 1       top    1      routed      +30.7     .          +5.5       0         .    .        top_hold_01
top hold 2       top    1      routed      +31.3     .          +4.5       0         .    .        top_hold_01
tile 1.1a        tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_05
top 1.1a         top    1      routed      +25.7     0          +4.4       0         0    30,810   signoff_05
tile 1.1         tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_06
top 1.1          top    1      routed      +27.5     0          +5.7       0         0    29,913   signoff_06
top ECO          top    1      routed      +27.5     .          +4.8       0         .    29,921   eco_01
tile 1.2         tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_07
top 1.2          top    1      routed      +27.5     0          +4.8       0         0    29,921   signoff_07
top ECO 2        top    1      routed      +27.5     0          +5.7       0         0    29,915   eco_02
tile 1.2.1       tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_08
top 1.2.1        top    1      routed      +27.5     0          +5.7       0         0    29,915   signoff_08
tile 1.3 base    tile   1      routed      +27.1     0          +8.1       0         0    32,232   signoff_09
top 1.3 base     top    1      routed      -198.7    .          +3.6       0         0    26,851   signoff_09
tile power       tile   1      routed      +23.8     0          +7.1       0         0    32,232   tile_power_01
ring gates       tile   1      clock tree  -20.3     .          .          .         .    32,787   ring_gate_01
tile 1.3         tile   1      routed      +16.4     0          +7.6       0         0    30,005   signoff_10
top 1.3          top    1      routed      +29.9     0          +4.3       0         0    26,793   signoff_10
tile mend 1      tile   1      routed      +16.2     .          +0.3       .         .    30,005   mend_01
top mend 1       top    1      routed      +29.9     .          +3.5       .         .    26,736   mend_01
tile mend 2      tile   1      routed      +13.3     .          +6.1       .         .    30,357   mend_01
tile 1.4a        tile   1      routed      +12.9     0          +4.8       0         0    30,357   signoff_11
top 1.4a         top    1      routed      +29.0     0          +5.7       0         0    26,724   signoff_11
tile 1.4         tile   1      routed      +11.7     0          +7.9       0         0    30,357   signoff_12
top 1.4          top    1      routed      +35.2     0          +0.03      0         0    26,724   signoff_12
===============  =====  =====  ==========  ========  =========  =========  ========  ===  =======  ==============

Cell counts are at synthesis for the tile and placed for top 4. Tile D is
tile C's RTL and settings in the outline derived from it (86.832 x 92. 880 um,
57.7% placed); its worst paths are the registered ring outputs against their
80% budget. Top 4 used the views of tile D and soft blockages over the tile
channels, and placed the strip at 51.2% in a die of 434.4 x 197.9 um (2.19:1).
Runs tile D and top 4 were made from commit ``24c71cc``.

Runs top balance and top stitch were trials on the placement of run
signoff_02 (commit ``b5109d9``) with the signoff_02 tile, judged by flat
timing (their WNS and hold columns are flat timing's worst setup and hold).
Top balance added the strip clock balance and cut skew from 97.5 to 65.7 ps
at SS. Top stitch added the stitch by clock gate and cut the final netlist's
hold buffers from 3,206 to 1,007. Tile closure and top closure are the
builds of run signoff_03 (commits ``41b8b72`` and ``34bc0c2``). Tile release and top
release are the builds of run signoff_04, ``make signoff`` from a clean clone
of the release commit ``af7e5a0``, whose final databases equal those of run
signoff_03; their ``signoff run --release`` runs are recorded in
``runs/release_1_0.rst``.

Runs top hold 1 and top hold 2 were trials of the SRAM hold margin on the
tile of release 1.0, judged by sign-off's timing group and flat timing;
their WNS and hold columns are sign-off's. Tile 1.1a and top 1.1a are the
builds of run signoff_05, whose nine-partition skew missed its limit, and
the tile equals that of release 1.0. Tile 1.1 and top 1.1 are the builds of
run signoff_06, ``make signoff`` of the release commit ``d24c177``, which
kept the tile of run signoff_05; their ``signoff run --release`` runs are
recorded in ``runs/release_1_1.rst``.

Run top ECO is the scan output ECO on the release 1.1 build of run
signoff_06, judged by sign-off's frozen, timing and comparison checks, whose
WNS and hold columns it gives. Tile 1.2 and top 1.2 are the builds of run
signoff_07, ``make signoff`` from an empty build folder of the release
commit ``f4da4ef``, which rebuilt the tile and the top of release 1.1 (the
same databases) and applied the ECO; its top is the ECO's, byte for byte
that of run top ECO. Their ``signoff run --release`` runs are recorded in
``runs/release_1_2.rst``.

Run top ECO 2 is the scan output ECO of release 1.2.1, with its RTL change
and the six buffers that drove nothing removed, on the same release 1.1
base, judged by the whole sign-off of its working build. Tile 1.2.1 and top
1.2.1 are the builds of run signoff_08, ``make signoff`` from an empty build
folder of the release commit ``12a487c``. Their ``signoff run --release``
runs are recorded in ``runs/release_1_2_1.rst``.

Runs size_02 (cells of the QR unit and the search by group), handoff_01
(hand-off views, ring pin report and read-back, on the signoff_02 build) and
handoff_02 (the same on the signoff_04 build, for release 1.0) and
handoff_03 (early and late views, stand-alone SDC and the read-back of both
levels on the signoff_06 build, for release 1.1) and handoff_04 (the same
on the signoff_07 build, from the ECO's top, for release 1.2) and
handoff_05 (the same on the signoff_08 build, for release 1.2.1) and
top_hold_02 (flat timing with sign-off's port reference, on the signoff_08
build) have records but no row above.

Run top 1.3 base is the first build of release 1.3's base, whose scan
stitch bypassed the ``scan_out`` gates; its WNS is that of the ``scan_out``
ports in func mode. Run tile power rebuilt the tile of release 1.2.1 from
its placement with smaller clock tree buffers and the clock rule
``clock_trunk``, judged by sign-off's power, timing, routing and clock
groups. Run ring gates took the tile with change-gated ring registers to
the clock tree on 4 threads; its WNS is that of the worst ring input gate.
Cell counts of the 1.3 rows are at synthesis. Runs power_01 (power
breakdown, recovery plan and its review), readback_01 (the router's
read-back of both levels of release 1.3) and handoff_06 (views and
stand-alone SDC of release 1.3) have records but no row above.

Runs tile mend 1, top mend 1 and tile mend 2 are the trial layouts of the
release 1.4 mends, judged by sign-off's timing group (tile mend 2 failed
its clock check on one pin), and top mend 1 with tile mend 1 by flat
timing; their hold is the worst of both modes at FF. Runs readback_02 (the router's
read-back of both levels of release 1.4) and handoff_07 (views and
stand-alone SDC of release 1.4) have records but no row above, and run
release_1_4 holds the release runs.
