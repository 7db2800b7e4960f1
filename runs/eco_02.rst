==================================================
Run eco_02: scan output ECO with its RTL change
==================================================

Release 1.2 gated the eight ``scan_out`` ports with ``scan_en`` by an ECO
on the routed top of release 1.1 (run eco_01), but carried no RTL change,
so sign-off left the ports out of its comparison. Release 1.2.1 does the
same ECO again on the same base with the RTL change as a patch, removes the
six buffers of the base that drive nothing, and traces why the router
reroutes nets that the ECO does not touch. The RTL, constraints and flow of
release 1.1 are unchanged, and ``make`` rebuilds the same base.

The run below was made in the working checkout at commit ``fa7a5da``, on
the release 1.1 build (the base of run signoff_06, seeded into the working
build), on 8 threads, in 26 min 34 s. Run signoff_08 repeated it from an
empty build folder.

RTL change
==========

``eco/sd_top_rtl.patch`` changes one line of a copy of ``rtl/sd_top.sv``:

.. code-block:: text

   -  assign scan_out = scan_chain[TILES-1];
   +  assign scan_out = scan_chain[TILES-1] & {8{scan_en}};

``make eco-sources`` (``eco/sources.sh``) writes the patched copies of the
top RTL, the SDC and the tests to ``build/eco/src``, and replaces a file
there only when its content changes, in one rename, so that a sign-off
run that reads them is not disturbed by a later ``make handoff``. ``make
top-eco-synth`` synthesizes the patched top with the base's script and
settings, as the flow variant ``eco_synth``, taking the base's source list
from the flow and swapping in the patched file. Its netlist is
``files.synth`` of ``signoff/sd_top_eco.toml``, and
``designs/sd_top_eco.json`` lists the patched file.

========================  ==============  =================
Netlist                   Cells           Difference
========================  ==============  =================
base (``base``)           26,843          .
ECO (``eco_synth``)       26,851          eight AND gates
========================  ==============  =================

Apart from the ``src`` attributes, which name the build folder, the two
netlists differ only in the eight AND cells (``AND2x2_ASAP7_75t_SL``, two
of them ``AND2x4``) and their nets.

The layout
==========

``eco/scan_out_gates.tcl`` places the eight gates as in run eco_01, each in
one ``DECAPx2`` fill cell next to the port's output buffer, with the same
``scan_en`` nets. It now first finds by query every cell whose Liberty
function is a buffer and whose outputs reach no pin, removes it and routes
the net that fed it again. In the base these are the six buffers left by
placement repair on the chain nets from ``u_tile7``:

.. code-block:: text

   removed place2355 BUFx3_ASAP7_75t_L input net265
   removed place2357 BUFx3_ASAP7_75t_L input net263
   removed place2356 BUFx3_ASAP7_75t_L input net264
   removed place2360 BUFx3_ASAP7_75t_L input net260
   removed place2359 BUFx3_ASAP7_75t_L input net261
   removed place2358 BUFx3_ASAP7_75t_L input net262
   [INFO FLW-0988] eco: 6 buffers without a load removed
   total displacement          0.0 u
   [INFO FLW-0987] eco: 49343 fill cells restored, 8 left out under the gates
   [INFO FLW-0985] eco: 8 cells added

The same query on the base also finds 232 clock-tree inverters
(``clkload*``), the tree builder's dummy loads, which are not buffers and
are kept. The six chain nets are among the 19 nets whose wires the ECO
destroys, so no further net is touched. The router needed four passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 613.
   [INFO DRT-0199]   Number of violations = 248.
   [INFO DRT-0199]   Number of violations = 248.
   [INFO DRT-0199]   Number of violations = 0.

Rerouted nets
=============

The 248 violations after the second pass are 247 metal spacing violations
on M1 and M2, each with a clock net, and one cut spacing violation on V3 of
a new wire. The ECO's ``detailed_route`` call has the arguments of the
base's route stage (``5_2_route.log``) apart from the report names and the
report step: ``-droute_end_iter 64 -verbose 1``, with the flow's seed and
via options unset in both, and neither names a layer range. Its first
passes were therefore repeated on the base alone, with no ECO:

- ``eco/route_readback.tcl`` on the base's ``5_2_route.odb``, the router's
  own output as the route stage wrote it, read 256 violations in its first
  and second passes, all metal spacing on M1 and M2 with a clock net
  (6 threads, 21 min 36 s; a first session with the same commands before
  the script was written gave the same report byte for byte):

  .. code-block:: text

     [INFO FLW-0990] readback: 0 fill cells taken out
     [INFO DRT-0199]   Number of violations = 256.
     Viol/Layer          M1     M2
     Metal Spacing       44    212
     [INFO DRT-0199]   Number of violations = 256.

- The same router call after taking out the fill of ``6_final.odb`` and
  an empty incremental global route, as the ECO does, read 247.

The 247 spacing violations of this run are, box for box, among those 256.
So the ECO's call does not cause them, and the base's router, which ended
its route stage at 0 violations, reads them when its own wiring is given
back to it.

The clock nets carry the tree's non-default rule (``CTS_NDR_*``: 36 nm
spacing on M1 to M3 against the default 18 nm). The base's router tapers
them to the default rule at their pins, which its DEF marks as ``TAPER``:
1,438 of the 3,818 shapes of the 137 clock nets with the rule.
``eco/readback_tapers.py`` sorts the read-back violations by the shapes of
the nets they name:

.. code-block:: text

   rule nets 137, shapes 3818, tapered 1438
   violations 256: tapered 256, untapered only 0, no rule net 0

Every violation lies within 60 nm of a tapered shape, and none at an
untapered one, so the router, reading the wiring back, holds the tapered
ends to the full rule. One of them, from the read-back report and the base's DEF
(``6_final.def``, in database units of 1 nm):

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0_u_dispatcher\/head_clk net:u_dispatcher/head_clk
           bbox = (25.5460, 145.3500) - (25.5830, 145.3680) on Layer M2

   - u_dispatcher/head_clk ( clkbuf_0_u_dispatcher\/head_clk A ) ( u_dispatcher/u_head_gate/u_icg GCLK )
     + USE CLOCK + NONDEFAULTRULE CTS_NDR_57
     + ROUTED M2 TAPER ( 24651 145341 ) ( 24777 * )
     NEW M2 TAPER ( 25452 145341 ) ( 25641 * )

The tapered M2 segment at y = 145.341 um keeps 18 nm from the neighbouring
clock net's M2 shape, which the default rule allows and the full rule
does not. No argument of ``detailed_route``
changes that, and dropping the rule from the untouched clock nets for the
ECO would let new wires pass them at the default spacing, so the rule is
kept and the router reroutes around those places. The nets it rewrites also
lose their ``TAPER`` marks: the routed top has 930 against the base's 1,438.

The ``frozen`` check counted 273 nets rerouted, against 279 in run eco_01.
``eco/compare.py`` compares the wiring of each net in the DEF files that
the check wrote, with the ``TAPER`` marks left aside, and found 260 nets
with changed geometry, 137 of them clock nets (``USE CLOCK``: ``clk_regs``,
``clknet_0_*`` of every gated group, ``delaynet_27_clk`` to
``delaynet_35_clk`` and leaf nets of the QR unit and the strip). ``clk``
and ``delaynet_26_clk`` were not rerouted in this run. On the build of
release 1.2 the same comparison gives 269 nets and 139 clock nets. The
record of run eco_01 gave 200 and 78 there, from a comparison that paired
net names with and without escapes and so missed nets. The bound of the goal ``nets_rerouted`` is set to 273
from this run, and the item stays open as ``eco_clock_reroute`` in
``signoff/pending`` for the next base or ECO. A base whose clock rule needs
no taper at the pins (the tree routes from M4 up), or an ECO that routes
only the touched nets against the rest held as fixed shapes, would avoid
it.

Worst hold
==========

In run eco_01 the block's worst hold moved from +5.7 to +4.8 ps at FF, to
``u_qr/g_q_row[3].g_q_column[1].entry[8]`` (pin SI). ``eco/hold_trace.sh``
reports that path with every pin, net and load from the sign-off runs'
own libraries, parasitics and SDC. Against release 1.1 (run signoff_06),
the launch side of eco_01 is unchanged within 0.3 ps, and the capture clock
arrives 1.9 ps later, from one stage:

.. code-block:: text

                   release 1.1          run eco_01
   delaybuf_26_clk/Y   38.32 fF             38.66 fF
   delaynet_26_clk (net)
   clkbuf_leaf_2_clk/A 45.9 ps slew, 13.43  49.6 ps slew, 14.94 (wire delay, ps)

The router rerouted ``delaynet_26_clk`` in its third pass, where it had
left cut spacing violations with a QR data net after clearing the tapered
places nearby, and the new wire to ``clkbuf_leaf_2_clk`` is 1.5 ps slower.
In this run that net was not rerouted, the same path holds +6.4 ps, and
the block's worst hold is +5.7 ps at FF on
``u_qr/g_off_diagonal[5].entry[22]``, as in release 1.1 (+5.71 there,
+5.65 here by the trace, no stage moved by more than 0.1 ps).

Sign-off
========

``signoff run signoff/sd_top_eco.toml`` on this build ran every check. The
comparison now covers ``scan_out``: ``[[inserted]]`` lists only
``scan_in*``, and ``equiv`` (against the ``eco_synth`` netlist) and ``rtl``
(against the patched RTL) passed 6 of 6 items each with an empty
``points.txt``. The ``frozen`` check, with the routed top of release 1.1 as
its start:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 6 changes
   figures: cells_added=8 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=273

With the ports compared by sign-off, ``eco/scan_out_proof.sh`` has left
``make signoff`` and the repository, and ``eco/self_test.sh`` no longer
runs it.

Before and after
================

Sign-off's figures of runs signoff_06 (release 1.1) and signoff_07
(release 1.2) against this build's sign-off, in ps unless named, from
``eco/compare.py``. A dot marks a figure that the run did not give: in
``func`` the ports are constant after the ECO and have no path. The clock
arrival row is the largest change at any of the 3,545 register clock pins
of the top against release 1.1, from the sessions' sink lines.

=============================================  ============  ============  ============
Figure                                         Release 1.1   Release 1.2   This run
=============================================  ============  ============  ============
setup, func SS, worst                          27.5          27.5          27.5
hold, func FF, worst                           5.7           4.8           5.7
hold, func FF, ``scan_out``                    688.5         .             .
setup, shift SS, ``scan_out``                  214.7         185.8         175.2
setup, shift FF, ``scan_out``                  302.2         292.1         275.8
hold, shift SS, ``scan_out``                   5185.5        5176.8        5188.8
hold, shift FF, ``scan_out``                   5100.5        5094.5        5100.3
clock arrival change, func SS                  .             1.95          1.47
clock arrival change, func FF                  .             1.78          1.24
placed cells                                   29,913        29,921        29,915
cell area (um2)                                4,004.95      4,005.65      4,005.13
wire length (um)                               195,269       195,334       195,344
power, TT (mW)                                 55.32         55.32         55.32
exceptions                                     6             5             5
excepted endpoints                             76            68            68
cells added                                    .             8             8
cells removed                                  .             0             6
nets rerouted                                  .             279           273
=============================================  ============  ============  ============

Shift setup at ``scan_out`` is 10.6 ps lower than in release 1.2, where
the chain nets and the gates' nets were also routed anew, and stays above
175 ps on the 10 ns shift period. That path was not traced.

Not checked here
================

DRC, LVS and the own checks of ``make signoff`` on this build are those of
run signoff_08, not of this run. The read-back experiments ran the router
only for its first two passes. Whether the router would read tapered
wiring correctly in another OpenROAD version was not tried.
