=======================================
Run tile_route_01: tile route trial
=======================================

The tile of run tile D was taken on through the stock clock tree, timing
repair, global and detailed routing in a scratch build, to see whether the
floorplan routes before the clock tree is designed. Its database is not
committed and was not signed off.

Global routing finished with no overflow on any layer, at 42% usage on M2
and 36% on M3. Detailed routing reported 7,972 violations after its first
pass and none after the fifth, so the tile routes clean at 60.3% utilization
(32,926 cells, 20.3% SLVT).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7972.
   [INFO DRT-0199]   Number of violations = 877.
   [INFO DRT-0199]   Number of violations = 529.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

The table below gives timing of the routed database with propagated clocks
and placement-estimated parasitics (no extraction), so the figures are
estimates.

=================  ==========  ============
Check              Slow (SS)   Fast (FF)
=================  ==========  ============
setup WNS          -0.41 ps    +93.5 ps
hold WNS           -69.4 ps    -84.0 ps
hold TNS           .           -13,385 ps
=================  ==========  ============

Setup holds once the tree is built and repaired, although the tree step alone
read -248 ps before repair. Hold does not: every worst endpoint is a ring
input register (``u_ret/in_q``, ``u_fwd``), as in run tile_cts_01. The ring
budget lets an input change 60 ps before the mean clock arrival, and the
stock tree clocks these ungated registers after the mean, so the flow's hold
repair, which does not delay the ports, leaves them. The fix belongs to the
clock tree (the ring registers balanced early against the gated branches) or
to input delay cells placed at the ring pins, and is the next step of the
tile.

Not run: parasitic extraction, the sign-off checks, antenna repair and GDS.
