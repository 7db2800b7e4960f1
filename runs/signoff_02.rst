=============================================
Run signoff_02: make signoff from a clean clone
=============================================

``make signoff`` ran in one piece in a fresh clone of commit ``b5109d9``
with an empty build folder, on 8 flow threads. It built the tile to GDS and
wrote its views one corner a session (38 minutes), built the top with its
eight tile instances to GDS (46 minutes) while the tile's sign-off ran
beside it, then ran the top's sign-off beside the flat timing, the clock
check, the layout checks and the gate-level runs. The whole run took 109
minutes. The RTL is the frozen RTL of commit ``37d21dd``.

Its only failures were the two pending rows of the first run that the new
build no longer needed. The tile's control mutants now passed, so its row
``sd_tile:mutants:control`` failed as a row with nothing under it, and the
top's ``levels`` stayed open because the tile's run ended FAIL. Commit
``c22ef7f`` removed the rows and added the tile bench's four-vector run.
Then the tile's whole ``signoff run --record`` was repeated on the same
build and ended ``SIGNOFF PASS sd_tile: 26 passed``, and the top's whole run
after it ended ``SIGNOFF PASS sd_top: 29 passed``. An ``--only levels`` run
between them passed its check and stopped on ``record``, which has no figure
to write in such a run.

.. code-block:: text

   SIGNOFF PASS sd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Changes since signoff_01
========================

The changes below went into the build. Each one answers a row of the first
run.

======================================  ================================================  ==========================
Change                                  Row of signoff_01                                 Result
======================================  ================================================  ==========================
``synth -nofsm`` in every synth call    rtl registers, 916 next states differ (tile)      rtl passes at both levels
BUFx4 and lockup latch at scan_out      electrical port_buffers (tile)                    passes, setup met
``SLEW_MARGIN`` = 20 at both levels     slew 0.349 ns (tile) and 0.327 ns (top)           electrical passes
40 ps more scan_in hold in the flow     hold -22.2 ps at SS (top)                         hold +5.9 ps
leaf clusters of 12 sinks and 25 um     clock-pin slew 64.4 ps at TT (top)                48.6 ps worst
trunk run 3 um above the tap row        skew 106.5 ps over nine partitions                97.5 ps
tile scan_in pins held in equiv, rtl    equiv and rtl macros (top)                        both pass
======================================  ================================================  ==========================

The scan_in pins of ``u_tile0`` and ``u_tile4`` are held at 0 in
[[inserted]], because the stitch feeds them from the strip and the turn
column, and in functional mode they reach only scan inputs.

The trunk's westward run lay on the track beside the root's east half. The
flow's SPEF put 10.1 fF of coupling between ``clk_root_clk`` and
``clk_trunk_west_1_clk``, so the wire from ``clk_root`` to ``clk_half_east``
took 26.9 ps against 14.4 ps to ``clk_half_west``, and columns 2 and 3 were
clocked 17 ps after columns 0 and 1.

.. code-block:: text

   corner part    sinks   min_ps  mean_ps   max_ps
   before
   slow   top      3555    443.1    498.0    535.9
   slow   tile0    4360    482.3    509.9    525.8
   slow   tile2    4360    506.1    533.7    549.6
   after
   slow   top      3549    420.8    476.9    503.5
   slow   tile0    4354    462.7    490.6    512.3
   slow   tile2    4354    468.6    496.6    518.3
   after   ok    slow   skew   97.5 ps  limit 100  earliest u_config/radius[7]$_SDFF_PP1_/CLK

Results
=======

The table gives the main figures of this run against signoff_01.

==============================  ==================  ==================
Figure                          signoff_01          signoff_02
==============================  ==================  ==================
Tile setup, SS                  +29.9 ps            +23.6 ps
Tile hold, FF                   +7.0 ps             +7.4 ps
Top setup, SS                   +13.2 ps            +24.3 ps
Top hold                        -22.2 ps            +5.9 ps
Top clock-pin slew, worst       64.4 ps (TT)        48.6 ps
Flat setup, worst               -7.6 ps             +11.0 ps
Flat hold, worst                -3.1 ps             +5.9 ps
Skew over nine partitions, SS   106.5 ps            97.5 ps
Insertion, SS                   549.6 ps            518.3 ps
Tile cells at synthesis         33,418              33,501
Top cells placed                30,935              30,969
Cells over all levels           .                   276,398
Tile utilization                61.0%               61.2%
Strip utilization               53.9%               53.9%
SLVT share, tile and top        19.6%, 10.9%        18.5%, 10.3%
Top IR drop                     1.94%               1.94%
Top power at TT                 21.1 mW             49.3 mW
==============================  ==================  ==================

The top's power now counts each tile copy with its own run's power (the
tile's run passed), and macros give 45.7 mW of the 49.3 mW. In signoff_01
the tile's run had failed. The top's flow inserted 3,650 hold buffers after
the tree (3,744 before).

Not covered
===========

The tile bench's ``+depth=4`` run sends a tile more vectors than the
dispatcher's two credits allow, and its spacing of 48 cycles follows the
RTL's timing, so the two control mutants that it catches (96 and 106) are
caught by behaviour that the top never uses. The tile's repeated run
catches 16 of 20 control mutants (3 proved equivalent), and 12 of 20 by the
design bench alone, which a release would judge. Reading the RTL found no
input that exposes the four survivors left (100, 101, 104 and 111), but
none of them is proved equivalent. Skew keeps 2.5 ps of margin at SS. The ECO
stage was not needed and did not run.
