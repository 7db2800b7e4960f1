================================================
Run handoff_04: hand-off views of release 1.2
================================================

``make handoff`` ran on the build of run signoff_07 in its clone, at commit
``f4da4ef``, after the tile's ``signoff run --release`` had written its
report to ``build/signoff/sd_tile``, and beside the top's release run. It
took 8 min 31 s with its self-tests and passed every step (59 of 59). The
top is now the ECO's (flow variant ``eco``), timed with the ECO's SDC and
with the Liberty copies of its own sign-off (``build/signoff/sd_top_eco``).
The manifest reads the tree as dirty by one file, ``runs/signoff.csv``,
which the sign-off's ``--record`` had updated.

Read-back
=========

Every figure of both levels at SS and FF in func mode is at most 0.012 ps
more pessimistic than sign-off's, and none is optimistic. The ``scan_out``
ports have no figure in func mode, because the case analysis on
``scan_en`` holds them at 0 and neither the sessions nor the views time
them. Some of its lines:

.. code-block:: text

   level    corner  port group     figure                     view     signed off  least   most    verdict
   sd_top   slow    s_axis_tdata   hold                       315.32   315.32      +0.002  +0.012  ok
   sd_top   slow    clk            latency, rise, latest      531.07   531.06      +0.005  +0.005  ok
   sd_top   fast    m_axis_tready  hold                       224.53   224.53      +0.003  +0.004  ok
   sd_top   fast    rst_n          max delay slack            1150.21  1150.21     +0.002  +0.004  ok
   read-back: PASS, 0 misses

The routed levels timed with the hand-off SDC gave every port at most the
slack of the project SDC, by the amounts below (ps, worst over the ports).
The top's func sessions time 634 port checks, 16 fewer than in run
handoff_03, which are the two checks of each ``scan_out`` port.

=========  =====  ======  ======  ======
Level      Mode   Checks  SS      FF
=========  =====  ======  ======  ======
sd_tile    func   1412    -0.687  -0.686
sd_tile    shift  1412    -0.686  -0.686
sd_top     func   634     -3.652  -3.654
sd_top     shift  666     -3.652  -3.654
=========  =====  ======  ======  ======

The hand-off SDC's reference register of the top is now
``u_collector/bank_tag[1][2]``, nearer to sign-off's picks than on the
release 1.1 top (4.25 ps there). The tile's figures equal those of run
handoff_03, since the tile is unchanged.

Self-tests
==========

The view self-test passed all eight cases, and the ring pin report found
1,056 facing pairs at 0.000 um, with its self-test failing on each of its
three broken copies. The same ``make handoff`` had been run before on the
working build of run eco_01, and every session result and the read-back
report came out the same.

Not covered
===========

As in run handoff_03, the views match sign-off at the read-back's driving
cell and 5 fF load, output transition tables are not corrected, only
OpenSTA has read the views, and no shift-mode or TT view was written. The
top's latest latency in the views (531.1 ps rising at SS) is still later
than the latest register of flat timing (513.8 ps), and the cause was not
traced.
