===================================================
Run mend_01: trial layouts of the release 1.4 mends
===================================================

The five mends of release 1.4 change the reset of the two stream port
registers, the centre inverse, every clock gate's test enable, the timing
of ``scan_en`` in shift mode and the CI endpoint check. Before the release
build, the tile was laid out twice and the top once from the mend branch,
each on 8 flow threads, and judged by ``signoff run --only timing`` and
flat timing.

- Tile 1: reset, test enable and shift-mode SDC, without the new inverse
  (commit ``c08dad6``), to GDS. The CI endpoint check of the same branch
  ran on its placement.
- Top 1: the RTL with all three RTL mends (commit ``35b1620``), to GDS,
  with the views of tile 1.
- Tile 2: all three RTL mends (commit ``35b1620``), to GDS.

1. Results
==========

The table below gives sign-off's worst slack of each mode at SS (setup)
and FF (hold), in ps, from each run's report. The timing group passed on
tile 1 and top 1. On tile 2 it failed the clock check on one pin:

.. code-block:: text

   fail slew/func/TT: 66.594 ps (at most 60), u_rotation/busy$_SDFF_PP0_/CLK; 1 of 4423 pins over

That register is the one that run signoff_11 showed at 69.1 ps, and the
tile's post-tree step now moves it.

=========  ======  ============  ============  ============  ============  ==========
Level      Cells   func setup    func hold     shift setup   shift hold    Worst hold
=========  ======  ============  ============  ============  ============  ==========
tile 1     30,005  +16.2         +7.6          +1,781.0      +0.3          scan_en
tile 2     30,357  +13.3         +6.1          +1,778.1      +6.1          slot queue
top 1      26,736  +29.9         +3.5          +224.8        +3.5          QR scan hop
=========  ======  ============  ============  ============  ============  ==========

Cells are at synthesis. The tile's worst setup path in both trials is a
ring output register against its 80% budget, as in release 1.3, and the
new operand scaling of the set-up unit is not among the worst paths.

Shift mode now times ``scan_en``. In tile 1 its worst hold was +0.3 ps at
FF, from the port through five buffers to the scan enable of a level-store
flop:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_search/store[5].first_window.term_q[8]$_DFF_P_
                                 -0.0600    0.0482 v input external delay
                                            0.1574   data arrival time
                                            0.1571   data required time
                                            0.0003   slack (MET)

The flow had repaired it with its 10 ps margin on global-route parasitics.
The tile SDC now gives the flow's view 20 ps more (``scan_en`` may change
80 ps before the mean arrival, against sign-off's 60), so that the tree
keeps a margin after detailed routing. Tile 2 was started before that
change.

2. Flat timing
==============

Flat timing of top 1 with tile 1 passed every group at SS and FF in both
modes. Its new ``scan_en`` group timed 38,895 endpoints in shift mode:

.. code-block:: text

   ok    slow   shift setup  scan_en port>all           749.2  scan_out[7]
   ok    slow   shift hold   scan_en port>all            37.9  u_factor_store/stage_high[2][7]$_DFFE_PP_/SE
   ok    fast   shift hold   scan_en port>all            17.3  u_dispatcher/end_count[0][5]$_DFFE_PP_/SE
   ok    fast   func  hold   worst all                  3.5  u_qr/g_q_row[1].g_q_column[3].entry[15]$_DFF_P_/SI

3. CI endpoint check
====================

On the placement of tile 1 the mended check counted no unconstrained
endpoint in either mode. On a placement of release 1.3's sources it counts
0 in func and 2,804 in shift (2,796 D pins of scan flops, whose setup
checks hold only while SE is low, and 8 SI pins fed by ``scan_in``),
because release 1.3 held ``scan_en`` at 1 there. With ``scan_en`` free in
shift mode every one of them is timed.
