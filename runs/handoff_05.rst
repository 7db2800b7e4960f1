==================================================
Run handoff_05: hand-off views of release 1.2.1
==================================================

``make handoff`` ran on the build of run signoff_08 in its clone, at commit
``12a487c``, after the tile's ``signoff run --release`` had written its
report to ``build/signoff/sd_tile``, and beside the top's release run. It
took 7 min 19 s with its self-tests and passed every step (59 of 59). The top
is the ECO's (flow variant ``eco``), timed with the ECO's SDC and with the
Liberty copies of its own sign-off (``build/signoff/sd_top_eco``).
``make eco-sources`` inside it found the patched copies unchanged and
rewrote none of them, so the release run reading them was not disturbed.
The manifest reads the tree as dirty by one file, ``runs/signoff.csv``,
which the sign-off's ``--record`` had updated.

Read-back
=========

Every figure of both levels at SS and FF in func mode is between 0.001 and
0.013 ps more pessimistic than sign-off's, and none is optimistic. The
``scan_out`` ports have no figure in func mode, because the case analysis
on ``scan_en`` holds them at 0. Some of its lines:

.. code-block:: text

   level    corner  port group     figure                     view     signed off  least   most    verdict
   sd_top   slow    s_axis_tdata   hold                       315.32   315.31      +0.002  +0.012  ok
   sd_top   slow    clk            latency, rise, latest      531.07   531.06      +0.005  +0.005  ok
   sd_top   fast    m_axis_tready  hold                       224.53   224.53      +0.004  +0.011  ok
   sd_top   fast    rst_n          max delay slack            1150.20  1150.20     +0.003  +0.006  ok
   read-back: PASS, 0 misses

The routed levels timed with the hand-off SDC gave every port at most the
slack of the project SDC, by the amounts below (ps, worst over the ports).

=========  =====  ======  ======  ======
Level      Mode   Checks  SS      FF
=========  =====  ======  ======  ======
sd_tile    func   1412    -0.687  -0.686
sd_tile    shift  1412    -0.686  -0.686
sd_top     func   634     -1.867  -1.867
sd_top     shift  666     -1.867  -1.867
=========  =====  ======  ======  ======

Sign-off now picks ``u_qr/u_mac/product_base_im[1]`` at SS and
``u_qr/g_matrix_row[2].g_matrix_column[0].entry_re[5]`` at FF as reference
registers, and the hand-off SDC's register nearest to both is
``u_factor_store/stage_high[1][21]``, which brings the top's largest slack
change from 3.65 ps (run handoff_04) to 1.87 ps. The tile's figures equal
those of runs handoff_03 and handoff_04, since the tile is unchanged.

Self-tests
==========

The view self-test passed all eight cases, and the ring pin report found
1,056 facing pairs at 0.000 um, with its self-test failing on each of its
three broken copies. The same script had been run before on the working
build of run eco_02 (with that build's sign-off folder), and every session
result and the read-back report came out the same.

Not covered
===========

As in run handoff_04, the views match sign-off at the read-back's driving
cell and 5 fF load, output transition tables are not corrected, only
OpenSTA has read the views, and no shift-mode or TT view was written. The
top's latest latency in the views (531.1 ps rising at SS) is still later
than the latest register of flat timing (513.8 ps), and the cause was not
traced.
