=============================================
Run handoff_07: hand-off views of release 1.4
=============================================

``make handoff`` ran on the build of run signoff_12 (clean clone, moved
forward to commit ``80a9001``) from 15:47 to 15:57 UTC, beside the top's
``--release`` run. It wrote early and late views of both levels at SS and
FF, the stand-alone SDC of each mode, the manifest and the ring pin report,
read the views and SDC back against the routed levels, and ran its
self-tests. All 59 steps ended ``ok``.

A first run on the same build, at commit ``f681a20``, failed its read-back
with 36 misses, all in the top's shift-mode sessions, and its view
self-test then failed too (7 of 8), because one of its cases reads that
read-back. Lines of the read-back report, since replaced by the later
runs:

.. code-block:: text

   FAIL  sd_top shift fast scan_en max fall: the hand-off SDC moves the figure by +1.658 ps
   FAIL  sd_top shift slow scan_out[0] min fall: the hand-off SDC moves the figure by -0.999 ps
   read-back: FAIL, 36 misses

With ``scan_en`` free in shift mode, its worst paths ran through the
``scan_out`` gates to the ``scan_out`` ports. A figure taken from such a
path holds both port delays, which the hand-off SDC moves by its margins,
so it is no property of the block against the clock. The port figures now
come from the worst path to or from a register, and sign-off times the
port-to-port path in shift mode (commit ``262a8cc``). A second run at that
commit passed, but gave the top's ``scan_out`` ports no shortest
clock-to-output figure in shift mode: with ``-unique_paths_to_endpoint``,
``find_timing_paths`` returned only the path from ``scan_en`` for min, and
without it also the paths from ``u_tile7``'s ``scan_out`` pins (5,382.6 ps
at FF on chain 0). The output figures are now searched without it (commit
``80a9001``), and this third run gives them.

The manifest names the commit as dirty with one tracked file changed,
``runs/signoff.csv``, which sign-off's ``--record`` runs rewrite. Both
sign-offs are PASS with every build file and source as they recorded them
(3 of 3 and 18 of 18 for the tile, 8 of 8 and 34 of 34 for the top).

Results
=======

The ring pin report found 1,056 facing pairs, all at 0.000 um. The views
read back with no figure optimistic: every arc lies +0.002 to +0.013 ps on
sign-off's pessimistic side at SS and FF, at both levels. The hand-off SDC
gives at most 1.658 ps less slack than the project SDC at any timed port
of the top (0.388 ps in the tile) and never more:

.. code-block:: text

   sd_top   func   fast    634     -1.658                m_axis_tdata[0] max fall
   sd_top   shift  fast    670     -1.658                m_axis_tdata[13] max fall
   read-back: PASS, 0 misses

``scan_en`` in shift mode, against the rising edge at the ``clk`` pin, in
ps (required time at the pin, from the signed-off sessions):

==========  ========  ========  ========  ========
Level       SS setup  SS hold   FF setup  FF hold
==========  ========  ========  ========  ========
top         646.9     345.6     417.8     232.6
tile        427.5     28.4      289.5     20.3
==========  ========  ========  ========  ========

The top's ``scan_out`` ports change at 5,584.7 to 5,736.2 ps after the
rising edge at SS and 5,355.0 to 5,445.2 ps at FF in shift mode (shortest
and longest over the eight ports).

Not checked
===========

Only OpenSTA read the views, in func mode. No TT views were written.
