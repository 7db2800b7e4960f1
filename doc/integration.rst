======================================
Jackstay-SD Detector Integration Notes
======================================

.. sectnum::

These notes describe release 1.0 of the detector as it is handed to chip
integration. Their figures come from run signoff_04 (``make signoff`` from a
clean clone of commit ``af7e5a0``) or from run handoff_02, which built the
hand-off views from that run's build. Each table names its run.

Placement in the Modem
======================

The modem carries two detectors, one for each radio carrier. Each is a
separate ``sd_top`` block of 434.376 x 197.910 um (85,967 um2) with its own
clock pin, reset and streams, and the two share nothing. The equalizer
drives ``s_axis`` from the west, decisions leave on ``m_axis`` at the south
edge within the strip, and the clock enters at the northeast corner, where
the modem PLL sits. Reset and the scan controls enter on the north edge
above the strip. The block routes on M1 to M7 and carries its supply grid
up to M9, so the modem must keep its own routing off the block's area on
every layer.

Inside the block the strip (SRAM column, QR unit, dispatcher and collector)
fills the west end, ``u_tile0`` to ``u_tile3`` stand in the north row, and
``u_tile4`` to ``u_tile7`` in the south row, turned by 180 degrees. The tiles
are hardened ``sd_tile`` blocks of 86.832 x 92.880 um. Their origins in the
top's final DEF are below (run signoff_04).

===========  ==================  ======
Instance     Origin (um)         Orient
===========  ==================  ======
``u_tile0``  (63.072, 103.920)   N
``u_tile1``  (154.896, 103.920)  N
``u_tile2``  (246.672, 103.920)  N
``u_tile3``  (338.496, 103.920)  N
``u_tile4``  (338.472, 1.080)    S
``u_tile5``  (246.696, 1.080)    S
``u_tile6``  (154.872, 1.080)    S
``u_tile7``  (63.096, 1.080)     S
===========  ==================  ======

Pin Map
=======

The signal pins are placed as below (run handoff_02, ``reports/pin_map.rpt``
from the top's final DEF). Positions are pin centres along the edge, x on
the north and south edges and y on the west edge, measured from the lower
left corner of the block. The east edge has no pins.

===================  ======  ====  =====  =====  ================
Port                 Dir     Bits  Edge   Layer  Position (um)
===================  ======  ====  =====  =====  ================
``clk``              in      1     north  M5     429.324
``rst_n``            in      1     north  M5     39.564
``scan_en``          in      1     north  M5     39.660
``test_mode``        in      1     north  M5     39.756
``scan_in``          in      8     north  M5     39.852 to 40.524
``scan_out``         out     8     north  M5     40.620 to 41.292
``m_axis_tvalid``    out     1     south  M5     37.836
``m_axis_tready``    in      1     south  M5     37.932
``m_axis_tdata``     out     48    south  M5     38.028 to 43.020
``s_axis_tvalid``    in      1     west   M6     146.576
``s_axis_tready``    out     1     west   M6     146.704
``s_axis_tuser``     in      2     west   M6     146.832 to 146.960
``s_axis_tdata``     in      96    west   M6     147.088 to 161.936
===================  ======  ====  =====  =====  ================

The DEF has 170 signal pins and no supply pins. The hand-off LEF gives ``VDD`` and ``VSS`` as block pins
made of the whole grid, and the modem connects them through the bumps on the
M9 straps (section Power).

Clock and Port Timing
=====================

Clock
-----

``clk`` runs at 850 MHz (1,176 ps) in functional mode and at 100 MHz in scan
shift, with no other clock. The tree inside the block is built and must not
be rebalanced by the modem. Its trunk runs from the northeast pin down the
turn column and west along the channel between the rows, and the strip's
gated branches are balanced by added buffer stages. Its latency from the ``clk`` pin is given below: the top's
registers at each corner in func mode with the 5% derates of sign-off (run
handoff_02, read from the routed top), and the flat figures counting the
registers inside the tiles (flat clock check of run signoff_04, late
arrivals).

==========================================  ========  ========
Latency from the ``clk`` pin (ps)           SS        FF
==========================================  ========  ========
mean arrival at the top's registers         462.6     300.7
reference register, late                    500.9     323.8
reference register, early                   424.2     277.6
earliest top register, early                396.9     257.9
latest top register, late                   520.8     341.2
mean arrival, flat, over all registers      508.6     324.8
latest register, flat                       531.6     341.3
skew over the nine partitions, flat         69.1      44.1
==========================================  ========  ========

The mean arrival at the top's registers takes each register midway between
its early and late arrival and leaves out the SRAMs and the tiles; it is the
point that the port budgets count from (``/opt/signoff/sdc.tcl``). The flat
mean is the mean of the nine partitions' late means, weighted by their
registers. The earliest registers are those of the input stream, whose
clock gate hangs on the strip root 25 ps below the other branches by design.
The read-back session of each corner chose its own reference register
(``u_dispatcher/fwd_beat[9]`` at SS, ``u_factor_store/qr_load_data[54]`` at
FF). At TT the mean arrival at the top's registers is 359.4 ps (sign-off's
clock check of run signoff_04).

Port budgets
------------

The port budgets of the specification are 470 ps for inputs and 530 ps for
outputs at 850 MHz, and 40% and 45% of the period in scan shift. They count
from the mean arrival of the clock at the top's registers, not from the
``clk`` pin. The signed-off SDC takes that arrival from the clock pin of one
reference register near the mean, late for setup and early for hold. The
modem must clock the registers that drive ``s_axis`` and take ``m_axis``
from a point of its own tree balanced to the mean arrival in the table
above. A modem register clocked at the pin's phase would lose that latency
on the setup check of every output and on the hold check of every input.

The budgets take the modem's launching registers to change their outputs at
the mean arrival with no clock-to-output delay. To hold the input registers
against that, the top carries 390 hold buffers on the ``s_axis`` paths
(run signoff_04). A modem register with its own clock-to-output delay has
that much more hold margin.

Port figures
------------

The port figures below are those of the routed top at each corner, with the
5% derates, in func mode, against the edge at the ``clk`` pin (run
handoff_02, the column "routed" of ``reports/readback.rpt``). Each is the
worst over the port group. A negative setup time means that data may arrive
after the edge at the pin.

=====================  =============================  ========  ========
Port group             Figure (ps)                    SS        FF
=====================  =============================  ========  ========
``s_axis`` inputs      setup                          -49.6     -83.7
``s_axis`` inputs      hold                           362.3     250.1
``m_axis_tready``      setup                          140.4     51.9
``m_axis_tready``      hold                           339.1     242.6
``scan_in``            setup                          -136.5    -121.9
``scan_in``            hold                           295.0     214.2
``s_axis_tready``      clock to output, longest       679.9     418.4
``s_axis_tready``      clock to output, shortest      578.0     360.9
``m_axis`` outputs     clock to output, longest       668.9     415.1
``m_axis`` outputs     clock to output, shortest      509.2     321.3
``scan_out``           clock to output, shortest      1187.2    963.8
=====================  =============================  ========  ========

``scan_out`` follows a lockup latch that opens at the falling edge, so its
setup is timed only in shift mode. ``scan_en`` and ``test_mode`` are held
low in func mode and have no figure there. ``rst_n`` is asynchronous
(section Reset).

The Liberty views give the same figures from delays without derate, with
one clock-to-output value for each arc. Read back in a wrapper, they are
optimistic by up to 49 ps (SS) and 31 ps (FF) on input setup and hold and
on the longest clock-to-output, and by up to 58 ps (SS) and 33 ps (FF) on
the shortest clock-to-output (run handoff_02). Without the derates the
inputs and the longest clock-to-output agree within 7.4 ps (SS) and 4.4 ps
(FF). A modem that times the detector from its views must hold margins of
that size, or check the ports against the table above. The clock-tree-path
values in the top's views leave out the tiles' own latency at SS, where
their maximum understates the latest register arrival of the routed top by
244 ps with the derates (224 ps without), and the modem must take the
latency from the table in section Clock instead.

Reset
=====

``rst_n`` is asynchronous at the pin and may be driven from any domain. It
must stay low for at least 4 rising edges of ``clk``. The detector
synchronizes it in two stages and applies it to every partition in the same
cycle. The first transfer after a reset can complete at the fifth rising
edge after ``rst_n`` is first sampled high. Nothing accepted before a reset
leaves after it. The equalizer must resend a configuration and a channel
matrix after every reset, because vectors are dropped until the first
complete matrix. The four-state reset simulation of the routed netlists
(run signoff_04) passed at both levels with ``rst_n`` held low for 4 and for
16 cycles. ``s_axis_tready`` first rises 4 edges after the release, and
``m_axis_tdata`` stays unknown until the first decision, because it is a
data register without reset.

The signed-off SDC bounds the path from the pin to the first synchronizer
stage to one period and gives it no hold check. The views carry this path
as a setup arc that includes the internal clock latency, so their figure for
``rst_n`` (a slack 454 ps larger than the routed top's at SS) is no budget
for the modem.

Test
====

Scan shift runs at up to 100 MHz on ``clk`` with ``scan_en`` and
``test_mode`` high. In functional operation both must be held low. The eight
chains run from ``scan_in`` through the strip, ``u_tile0`` to ``u_tile3``,
the turn column and ``u_tile4`` to ``u_tile7`` to ``scan_out``. Within the
strip each chain runs the flops of one clock gate together. The chains are
given below (run signoff_04, gate-level shift simulation of the routed
netlists, 64 bits through each chain).

========================  ==========================================================
Item                      Value
========================  ==========================================================
chains                    8
flops in chains 0 to 2    4,785 each
flops in chain 3          4,793
flops in chains 4 to 6    4,785 each
flops in chain 7          4,794
flops in each tile        543 on chains 0 to 2 and 4 to 6, 544 on chains 3 and 7
lockup latches a chain    10 (one at the end of each tile and two in the top)
polarity at ``scan_out``  inverted on chains 0 to 6, true on chain 7
shift clock               ``clk`` at 100 MHz, timed in shift mode
========================  ==========================================================

The tester must sample ``scan_out`` only in shift mode. The functional-mode
timing leaves setup to ``scan_out`` and to the tiles' ``scan_in`` pins
unchecked. The gate-level shift simulation runs at a 10 ns period without
delays, so it checks the chain order and polarity and not the shift timing.
For the tiles' ``scan_in`` pins, a proof on the routed tile
(``scripts/scan_in_proof.sh``, run by ``make signoff``) shows that with
``scan_en`` low no register, clock or output depends on ``scan_in``. The
exception on ``scan_out`` holds only while scan data is read in shift mode.

Power
=====

The supply is taken from M9 over the whole block. The top's grid has M1 and
M2 rails and straps on M5 to M9, and the tiles bring theirs up to M6. Bumps
are placed on a 50 um pitch for each rail, the two rails offset by half a
pitch, with a VDD and a VSS bump column over the SRAMs at the west edge.
Each 16 um pad feeds its M9 strap at three points (108 points for VDD and 90
for VSS), as listed in ``signoff/sd_top.power.toml``.

The static drop limit of 3% is shared between the levels, because their
drops add. The shares and the measured drops are given below (run
signoff_04). The worst drop of the top is on VSS (13.6 mV), over the upper
vector buffer SRAM, and on VDD it is 1.68% (11.7 mV), at the factor store
SRAM. Both sit where the SRAM power estimate below draws the most.

=============  =====  ===================
Level          Share  Measured
=============  =====  ===================
top            2.2%   1.94% (13.6 mV)
tile           0.8%   0.20% (1.4 mV)
sum            3.0%   2.14%
=============  =====  ===================

At TT the capped workload (4,085 ns, one vector every 8 cycles with every
search at the cap) draws 49.2 mW in the whole block (run signoff_04). The
eight tiles and the four SRAMs give 45.6 mW of that. Each tile counts with
the 3.49 mW of the tile's own run (27.9 mW together). Each SRAM counts about
4.4 mW (17.7 mW together), which is the 2.4 mW of the fakeram Liberty and the
2 mW a macro that the specification's limits add, and is an estimate. The
top's own cells leak 0.6 mW at TT.

Memories
========

The four SRAMs are ASAP7 fakeram macros at the top level. Their views are
not characterized silicon and their Liberty has a typical corner only, so
every SRAM timing, power and drop figure is an estimate, and their timing
carries twice the derate of the standard cells. They have no layout, and
their cells stay empty in the hand-off GDS. The production memories must
take their place at the positions below (run signoff_04). The worst hold of
the whole block, +1.9 ps at FF in flat timing, is on a data input of the
reorder SRAM (``u_collector/u_reorder/u_macro/wd_in[27]``), so a production
memory with a longer hold time than the fakeram's 50 ps needs more delay on
its inputs.

==================================  ===================  ================  ======
Instance                            Macro                Origin (um)       Orient
==================================  ===================  ================  ======
``u_vector_buffer/u_high/u_macro``  ``fakeram_256x64``   (1.080, 154.848)  FN
``u_vector_buffer/u_low/u_macro``   ``fakeram_256x64``   (1.080, 111.792)  FN
``u_factor_store/u_store/u_macro``  ``fakeram7_128x64``  (1.080, 89.088)   FN
``u_collector/u_reorder/u_macro``   ``fakeram_256x64``   (1.080, 1.104)    FN
==================================  ===================  ================  ======

Hand-off Views
==============

The views are built from a routed build with the command below, which took
4 min 36 s with its self-test in run handoff_02.

::

    make handoff BUILD=build HANDOFF_OUT=build/handoff

It writes the files below, where NAME stands for ``sd_tile`` and for
``sd_top``. The manifest gives the SHA-256 sum of every file, the commit and
whether the tree was clean, the build stamps and the sign-off verdicts, and
whether the build still holds the files that sign-off judged. The session
logs in ``work/`` are not listed.

==================================  =======================================================
File                                Content
==================================  =======================================================
``NAME.gds``                        final layout (SRAM cells empty)
``NAME.lef``                        abstract with pins, obstructions and ``VDD`` and ``VSS``
``NAME_slow.lib``                   Liberty at SS (0.63 V, 100 C), func mode
``NAME_fast.lib``                   Liberty at FF (0.77 V, 0 C), func mode
``NAME.v``                          final netlist
``NAME.spef``                       extracted parasitics, for SS and FF alike
``NAME_func.sdc``                   signed-off SDC in func mode
``NAME_shift.sdc``                  signed-off SDC in shift mode
``reports/ring_pins.rpt``           every facing ring pin pair of the top, with its offset
``reports/pin_map.rpt``             top pins by edge and layer
``reports/readback.rpt``            the top's views against the routed top, at SS and FF
``reports/ring_pins_selftest.log``  the ring pin report's self-test on three broken copies
``manifest.txt``                    provenance and the list of files with their sums
``sha256sums``                      the same sums for ``sha256sum -c``
==================================  =======================================================

Each Liberty view is written in an OpenROAD session that loads only its own
corner, from an SDC without a driving cell, with ``scan_en`` and
``test_mode`` held low. The ASAP7 platform has one extraction rule set, so
there is no separate slow or fast SPEF. The SDC files source
``/opt/signoff/sdc.tcl``, which places the port budgets at the mean clock
arrival. The top's views time each tile by the tile's own views, as sign-off
did.

In run handoff_02 the report found 1,056 facing ring pin pairs, 176 on each
of the six links between neighbouring tiles, all at an offset of 0.000 um
and each on M4.

Open Items
==========

The items below are known to be open at release 1.0 (run signoff_04 and
its ``--release`` runs, ``runs/release_1_0.rst``).

* The tile's ``signoff run --release`` fails one bar, control mutants at
  60% against 70%, and the top's passes every release bar. Eight of the
  tile's control mutants survive the top testbench alone, which a release
  judges (12 of 20 caught against 14). The tile testbench has since become
  the tile's design bench, and the tile's ``signoff run --release`` on the
  same build then passes both mutant bars (29 of 30 and 14 of 20), so
  ``signoff/pending`` no longer lists the miss. The specification's test
  section gives each survivor's reason.
* The tile has 33,731 cells placed (32,232 at synthesis) and the top
  29,009, against plan estimates of about 28,000 and 16,000. The
  specification states the measured sizes, and all levels hold 267,334
  cells.
* The functional-mode false path to ``scan_out`` rests on the rule that scan
  data is read only in shift mode.
* The worst hold of the block is +1.9 ps at FF, on an SRAM data input whose
  view has a typical corner only.
* The Liberty views leave out the 5% derates and the early clock arrival
  (section Port figures), and their clock-tree-path values do not give the
  register latency.
* The SRAM views are estimates and the GDS holds no SRAM layout.
* Views are written in func mode only, at SS and FF, and no port figures
  are given in shift mode. Scan timing at the modem must use the netlists
  with the SDC of mode shift.
