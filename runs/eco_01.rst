=============================================
Run eco_01: scan output gates on the routed top
=============================================

In release 1.1 the eight ``scan_out`` ports carried the last lockup latches'
data in functional mode, and the top SDC set a setup false path to them
that rested on the rule that a tester reads ``scan_out`` only in shift
mode. Release 1.2 puts one AND gate with ``scan_en`` in each port's path as
an ECO on the routed top of release 1.1, and drops the exception. The RTL,
the constraints and the flow of release 1.1 are unchanged, so ``make``
rebuilds the same base database and ``make top-eco-scan`` applies the ECO to
a copy of it as the flow variant ``eco``.

The run below was made in the working checkout at commit ``7a6a8f8`` (the
script of ``135e2f2``), on the release 1.1 build of run signoff_06, on 8
threads, in 29 min 41 s. Run signoff_07 repeated it from an empty build
folder.

The ECO
=======

``eco/scan_out_gates.tcl`` finds the eight ports by name and, for each, its
driver, which must be one output buffer. The buffer's input net, which
comes from ``u_tile7``'s ``scan_out`` pin, then feeds pin A of a new
``AND2x2_ASAP7_75t_L``, whose output drives the buffer. Pin B takes
``scan_en`` from the pin nearest to the gate among the 114 nets of the
``scan_en`` buffer tree. The polarity of every chain is that of release
1.1.

The base holds no spare cells, so the gates are new placed cells. Each one
takes the place of abutting fill cells of exactly its width (0.324 um), the
run nearest its output buffer. In every case that was one ``DECAPx2`` cell.
Every other cell of the base is locked around detailed placement, which
moved nothing:

.. code-block:: text

   [INFO FLW-0980] eco: scan_en reaches 114 nets through buffers
   [INFO FLW-0981] eco: 4514 fill runs of 0.324 um
   [INFO FLW-0986] eco: 49351 fill cells taken out
   total displacement          0.0 u
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0987] eco: 49343 fill cells restored, 8 left out under the gates
   [INFO FLW-0985] eco: 8 cells added

The gates sit at the north edge of the strip, next to the output buffers
and the ports (x in um, y of the row):

====================  ===========  =========  ===============  ===========  ===========
Gate                  Port         Buffer     Place            ``scan_en``  Distance
====================  ===========  =========  ===============  ===========  ===========
eco_scan_out_gate_0   scan_out[0]  output261  44.874, 196.560  net3085      5.670 um
eco_scan_out_gate_1   scan_out[1]  output262  39.420, 195.210  net5237      0.567 um
eco_scan_out_gate_2   scan_out[2]  output263  44.928, 194.400  net3085      6.804 um
eco_scan_out_gate_3   scan_out[3]  output264  44.928, 193.860  net2428      6.777 um
eco_scan_out_gate_4   scan_out[4]  output265  38.988, 195.480  net5237      0.675 um
eco_scan_out_gate_5   scan_out[5]  output266  44.928, 193.320  net2428      6.237 um
eco_scan_out_gate_6   scan_out[6]  output267  56.916, 196.560  net3085      17.712 um
eco_scan_out_gate_7   scan_out[7]  output268  60.048, 195.750  net2496      20.385 um
====================  ===========  =========  ===============  ===========  ===========

The wires of the 19 nets whose pins changed (eight chain nets, eight new
nets and the three ``scan_en`` nets) were destroyed between an incremental
global route's start and end, and the detailed router then ran on the whole
top. The base was routed before its fill was placed, and the router reads
fill as blockage, so all fill was taken out for the routing and put back
afterwards cell by cell under its own names. The router needed five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 360.
   [INFO DRT-0199]   Number of violations = 247.
   [INFO DRT-0199]   Number of violations = 247.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

The 247 violations that the router listed after its first pass
(``6_0_eco_drc.rpt-1.rpt``) are all metal spacing on M1 and M2, each with a
clock net, and all lie below y = 185 um, away from the gates. The clock
nets carry the tree's double-spacing rule, and the base's wiring next to
them keeps only the LEF's spacing, which sign-off checks (its routing check
notes that it holds such nets to the LEF's spacing). The ECO's router reads
the rule and clears those places by rerouting the nets there, so 279 nets
were rerouted in all, against 19 by intent. A comparison of the wiring in
the two DEF files that the check wrote found 200 of them by name, 78 of
which are clock nets: ``clk``, ``clk_regs``, the trunk's ``clknet_0`` and
ten ``delaynet_*_clk`` nets, and the gated clocks of the QR unit and the
strip.

Constraints and tests
=====================

The ECO's SDC is the release 1.1 SDC with ``eco/sd_top_sdc.patch`` applied,
which drops the functional-mode setup false path to ``scan_out[*]``. With
``scan_en`` at 0 by case analysis the ports are constant in ``func``, and
``shift`` times them for setup and hold. No exception was added. The
testbench patch (``eco/sd_top_tb.patch``) asserts that ``scan_out`` is 0 at
every falling edge while ``scan_en`` is low, in every run.

Sign-off
========

``signoff run signoff/sd_top_eco.toml --only
frozen,electrical,equiv,rtl,exceptions,slack,sdc,structure`` on this build
passed all eight. The ``frozen`` check, with the routed top of release 1.1
as its start:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=8 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=279

Ports, pins, pin order, outline, clock tree and placement showed no change.
No ``except`` entry was needed, because the check does not count the fill
taken out under the gates.

Before and after
================

Sign-off's figures of run signoff_06 (release 1.1) against this build, in
ps, from ``eco/compare.py``. A dash marks a figure that the run did not give:
in ``func`` the ports are constant after the ECO and have no path.

====================================  ========  ========
Figure                                Before    After
====================================  ========  ========
setup, func SS, worst                 27.5      27.5
hold, func FF, worst                  5.7       4.8
hold, func FF, ``scan_out``           688.5     .
setup, shift SS, worst                214.7     185.8
setup, shift SS, ``scan_out``         214.7     185.8
setup, shift FF, ``scan_out``         302.2     292.1
hold, shift SS, ``scan_out``          5185.5    5176.8
hold, shift FF, ``scan_out``          5100.5    5094.5
hold, shift FF, worst                 5.7       4.8
exceptions                            6         5
excepted endpoints                    76        68
cells added                           .         8
nets rerouted                         .         279
====================================  ========  ========

The gate costs the ports 29 ps of shift setup at SS, on a 10 ns shift
period. The block's worst hold moved from +5.7 ps to +4.8 ps at FF, to
another scan hop of the QR unit (``u_qr/g_q_row[3].g_q_column[1].entry[8]``,
pin SI), whose gated clock net is one of those rerouted. The cause was not
traced further. Flat timing on this build passed
at SS and FF in both modes, with all eight ports at constant 0 in ``func``
(run signoff_07 repeats these checks).

Trials
======

Three runs came before this one, all on the same base:

- The gates first went between each output buffer and its port. With fill
  left in, the router's first pass read 265 violations, and the run was
  stopped. With fill taken out, ``filler_placement`` afterwards replaced
  all 49,343 fill cells under new names, and the run was rejected. With
  fill restored by name, the ``frozen`` check passed (264 nets rerouted),
  but a trial sign-off failed ``electrical`` (``port_buffers``: eight ports
  met logic with no buffer between) and ``equiv`` and ``rtl`` on
  ``scan_out``.
- The comparison failure is not one the ECO can mend. The RTL top drives
  ``scan_out`` from ``u_tile7``'s ``scan_out``, and it is the tile's RTL
  that drives that low. Sign-off compares the top with the tile as a macro
  whose outputs are free, so a port held at 0 by its gate differs from the
  RTL's free tile output, and 430 register next states then went undecided
  as well. ``scan_out*`` therefore stays under ``[[inserted]]`` in
  ``signoff/sd_top_eco.toml``, and ``eco/scan_out_proof.sh`` proves the port
  low by SAT on the routed netlist, with every register, latch, clock gate
  and macro output free. It fails on the release 1.1 netlist and on a copy
  with one gate removed.

Not checked here
================

The whole sign-off, DRC, LVS, gate-level simulation and the own checks of
``make signoff`` ran on the rebuilt ECO in run signoff_07, not on this
build. The testbench's assertion also runs in sign-off's gate-level
simulation of the ECO's netlist, but there the tiles are simulated from
their RTL, whose ``scan_out`` is 0, so it passes on the release 1.1 netlist
too and shows nothing about the gates. The gates are shown by the SAT
proof, the four-state reset simulation and the scan shift of the routed
netlists.
