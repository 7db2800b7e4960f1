==========================================
Run handoff_06: hand-off views of release 1.3
==========================================

``make handoff`` ran on the build of run signoff_10 (commit ``a10086c``,
clean clone) from 03:00 to 03:08 UTC, beside the top's ``--release`` run.
It wrote early and late views of both levels at SS and FF, the stand-alone
SDC of each mode, the manifest and the ring pin report, read the views and
SDC back against the routed levels, and ran its self-tests. All 59 steps
ended ``ok``.

The manifest names the commit as dirty with one tracked file changed. That
file is ``runs/signoff.csv``, which sign-off's ``--record`` runs of
signoff_10 rewrite with the build's figures. Both sign-offs are PASS with
every build file and source as they recorded them (3 of 3 and 18 of 18 for
the tile, 8 of 8 and 34 of 34 for the top).

Results
=======

The ring pin report found 1,056 facing pairs, all at 0.000 um. The views
read back with no figure optimistic: every arc lies +0.002 to +0.013 ps on
sign-off's pessimistic side at SS and FF, at both levels. The hand-off SDC
gives at most 1.65 ps less slack than the project SDC at any timed port of
the top (0.67 ps in the tile) and never more:

.. code-block:: text

   sd_top   func   slow    634     -1.647   scan_in[1] min rise
   sd_top   func   fast    634     -1.646   m_axis_tdata[16] min rise
   read-back: PASS, 0 misses

The top's clock latency in the views, from the ``clk`` pin at SS, is
381.2 ps (earliest, rise) to 517.4 ps (latest, rise, tiles counted), and at
the tile's pin 159.2 to 250.9 ps. The views leave out the SDC's 10% derate
on the SRAMs' cell delays and the func-mode false path into the tiles'
``scan_in`` pins, as the read-back lists. Both were left out in run
handoff_05 too.

Not checked
===========

Only OpenSTA read the views, in func mode. No TT views were written.
