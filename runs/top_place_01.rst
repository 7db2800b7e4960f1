==========================================
Run top_place_01: top placement, adder map
==========================================

The top was synthesized and placed three times at 1.176 ns, with the tile
as a hard macro. Runs 1 and 2 used a stand-in abstract of the tile, run 3
the abstract written from the placed tile. The clock was ideal in all three.

Run 1 missed setup by 269 ps. Every failing path ended in the QR unit's
multiply-accumulate, on an 18 x 10 partial product done in one stage
(``u_qr/u_mac/operand_x_re`` to ``part_ri_low[25]``, arrival 1,387 ps against
1,118 ps required). Most of the delay was a ripple chain of ``FAx1`` carry
cells that the platform's stock adder map puts in every adder.

The fix was to leave the adder map empty, so that Yosys builds the final
adders as parallel-prefix trees. It cost 13% more cells and 18% more area in
the top and closed setup. Run 3 repeated run 2 with the real tile abstract.

The table below gives the figures of the three runs (slow corner, placement
parasitics).

===  ============  =========  ===========  =========  =========  ========
Run  Tile view     Adder map  Cells        WNS (ps)   TNS (ps)   Strip
===  ============  =========  ===========  =========  =========  ========
1    stand-in      stock      23,784       -269       .          .
2    stand-in      empty      26,913       +59        0          .
3    placed tile   empty      26,913       +54.7      0          53.0%
===  ============  =========  ===========  =========  =========  ========

Run 3 gave a die of 419.5 x 190.9 um (2.20:1), channels of 4.97 um between
tiles and 9.96 um between the rows, and 29,737 placed cells with 10.8% SLVT.
Hold at the fast corner was -13.0 ps (TNS -265 ps), all at SRAM ``wd_in`` and
``addr_in`` pins, which need 50 ps of hold. Its worst setup paths were:

.. code-block:: text

   u_tile7/scan_out[7]          -> scan_out[7]           +54.7 ps
   u_qr/u_mac/part_ii_low[4]    -> product_re[36]        +59.0 ps
   u_qr/u_mac/part_ri_low[25]   -> ...                   +86.6 ps

Not run or unchecked: the clock tree (the first attempt did not converge on
shift-only paths into the tiles' ``scan_in`` pins and was stopped), hold
repair, routing, the scan shift simulation and IR drop. The QR unit makes the
top 26,913 cells against the planned 16,000. Cells of the top's logic also
spread into the channel between the tile rows, which the floorplan meant for
the clock spine, reset and scan controls.
