================================================
Run handoff_03: hand-off views of release 1.1
================================================

``make handoff`` ran on the build of run signoff_06 in its clone, from
commit ``750bfd3`` with a clean tree (the commits after ``d24c177`` change
no build input), after the tile's ``signoff run --release`` had written its
report to ``build/signoff/sd_tile``. It took 7 min 51 s with its self-tests,
with the top's release run beside it. A first run from commit ``d24c177``
wrote the same views and passed the read-back, but its self-test failed
one case (below), so the self-test was corrected and the whole run repeated.

Views and SDC
=============

Run handoff_02 found the top's views 17 to 58 ps optimistic against the
signed-off timing, because ``write_timing_model`` leaves out the SDC's
derates and writes one clock-to-output an arc, and found their latest clock
latency stopping at the tiles' clock pins, 224 ps short at SS. Its hand-off
SDC sourced the sign-off machine's budget helper. The hand-off now works as
follows (``scripts/handoff``).

* Each level is timed at each corner in a session of its own, as sign-off
  times it, and its raw view is read back the same way in a wrapper. Every
  arc of the raw view is then moved to the signed-off figure, rounded toward
  pessimism, into an early view (shortest clock-to-output) and a late view
  (longest). They are read with ``read_liberty -min`` and ``-max``.
* At the top, the latest and earliest latency count the tiles' registers,
  as the arrival at a tile's ``clk`` pin plus the tile's own insertion.
* Each mode's SDC is resolved from the project SDC with every value
  written out. Its port delays count from one named register, because
  OpenSTA keeps one reference pin a port for both ``-min`` and ``-max``,
  and they are moved to the pessimistic side of sign-off's own reference
  registers at SS and FF.
* The sessions read sign-off's copies of the sequential libraries, in which
  a clock gate's clock arc has no condition. With the platform's libraries
  the gates stop the clock in shift mode, and six of the top's eight
  ``scan_in`` ports lost their paths.

Read-back
=========

Every figure of both levels at SS and FF in func mode is at most 0.012 ps
more pessimistic than sign-off's, and none is optimistic. The full table
is in ``runs/release_1_1.rst``. Some of its lines:

.. code-block:: text

   level    corner  port group     figure                     view     signed off  least   most    verdict
   sd_tile  slow    fwd_in         setup                      90.61    90.61       +0.002  +0.012  ok
   sd_top   slow    s_axis_tdata   hold                       315.32   315.31      +0.001  +0.012  ok
   sd_top   slow    clk            latency, rise, latest      531.07   531.06      +0.006  +0.006  ok
   sd_top   fast    m_axis_tready  hold                       224.02   224.01      +0.009  +0.010  ok
   read-back: PASS, 0 misses

The routed levels timed with the hand-off SDC gave every port at most the
slack of the project SDC, by the amounts below (ps, worst over the ports).

=========  =====  ======  ======  ======
Level      Mode   Ports   SS      FF
=========  =====  ======  ======  ======
sd_tile    func   1412    -0.687  -0.686
sd_tile    shift  1412    -0.686  -0.686
sd_top     func   650     -4.244  -4.248
sd_top     shift  666     -4.244  -4.248
=========  =====  ======  ======  ======

The top's figure is larger than on the release 1.0 build (0.44 ps), because
the register nearest both of sign-off's picks lies further from them on
this build. The view sessions leave out the SRAM derates and the false path
into ``u_tile*/scan_in``, which name objects that a view does not have.

The top's latest latency in the views, 531.1 ps rising at SS, is the
arrival at the tile's ``clk`` pin plus the tile's own insertion in its
routed session, and 17.3 ps later than the latest register of flat timing
(513.8 ps). It is pessimistic, and its cause was not traced.

Self-tests
==========

The view self-test breaks copies of the session results and expects each
check to fail. In the first run, the case that gives a port of the
hand-off SDC 1 ps more slack did not fail, because on this build the
hand-off SDC had 4.2 ps less slack on that port than the project SDC. The
case now sets the slack 1 ps above the project SDC's, and all eight cases
pass:

.. code-block:: text

   MISS  hand-off SDC with more slack: exit 0 (wanted 1)          (first run)
   ok    hand-off SDC with more slack: exit 1 (wanted 1)
   ok    optimistic: exit 1 (wanted 1), FAIL  sd_tile slow fwd_in setup: optimistic by 4.995 ps at fwd_in[0] rise
   8 passed, 0 failed

The ring pin report found 1,056 facing pairs at 0.000 um, and its
self-test failed on each of its three broken copies.

Not covered
===========

The views match sign-off at the read-back's driving cell and 5 fF load.
Each table is moved by one figure an arc, so at other slews and loads it
follows the raw model's slope, and output transition tables are not
corrected. Only OpenSTA has read the views, and the read-back uses the
same tool that measured the corrections. No shift-mode or TT view was
written. The LEF and GDS were not placed in a chip.
