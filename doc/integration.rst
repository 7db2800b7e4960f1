======================================
Jackstay-SD Detector Integration Notes
======================================

.. sectnum::

These notes describe release 1.4 of the detector as it is handed to chip
integration. Release 1.4 is commit ``80a9001``. Its layout inputs are those
of commit ``9cd2e78``, which ``80a9001`` follows with changes to a sign-off
configuration, the hand-off scripts and documents only. Against release 1.3 the stream ports clear one
edge earlier at reset, each centre inverse carries a 3-bit shift,
``scan_en`` is the test enable of every clock gate and is timed in scan
shift, and ``test_mode`` drives no logic. The figures come from run
signoff_12, which ran ``make signoff`` from an empty build folder in a
fresh clone, and from run handoff_07, which ran ``make handoff`` on that
build with the hand-off scripts of commit ``80a9001`` (section Shift-mode
port figures).

The hand-off netlist of the top (``sd_top.v``) equals in functional mode the
RTL of ``rtl/`` at that commit, in which each ``scan_out`` bit is gated with
``scan_en``. Sign-off compared the routed top with this RTL (``rtl``) and
with its synthesized netlist (``equiv``), with ``scan_out`` among the
compared outputs and the tiles taken as macros. The tile's netlist equals
the tile's RTL. Each table names its run, and a figure that names an
earlier run was not taken again on this build.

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
top's final DEF are below (run signoff_12, the same as in releases 1.0 to
1.3).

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

The signal pins are placed as below (run handoff_07, ``reports/pin_map.rpt``
from the top's final DEF, the same as in release 1.0). Positions are pin
centres along the edge, x on the north and south edges and y on the west
edge, measured from the lower left corner of the block. The east edge has no
pins.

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
gated branches are balanced by added buffer stages. Its latency from the
``clk`` pin is given below, in func mode with the 5% derates of sign-off.
The mean arrival at the top's registers is that of sign-off's clock check in
run signoff_12. The earliest and latest register are those of the views of
run handoff_07, whose latest register counts the tiles' registers as the
arrival at the tile's ``clk`` pin plus the tile's own insertion in its
routed session. The flat rows come from the flat clock check of run
signoff_12 (late arrivals).

==========================================  ========  ========
Latency from the ``clk`` pin (ps)           SS        FF
==========================================  ========  ========
mean arrival at the top's registers         434.9     281.7
earliest register, rise                     379.5     245.2
latest register, rise, tiles counted        517.6     321.4
latest register, flat                       501.0     320.3
skew over the nine partitions, flat         58.2      43.4
==========================================  ========  ========

The mean arrival at the top's registers takes each register midway between
its early and late arrival and leaves out the SRAMs and the tiles; it is the
point that the port budgets count from (``/opt/signoff/sdc.tcl``). The
sign-off session of each corner chose its own reference register
(``u_collector/skid_data[4]`` at SS, ``u_qr/u_mac/part_ii_high[5]`` at FF,
run handoff_07). At TT the mean arrival at the top's registers is 337.2 ps
(run signoff_12). The earliest registers are those of the input stream,
whose clock gate hangs on the strip root 25 ps below the other branches by
design. The latest register in the views is 16.6 ps later than flat
timing's at SS. The tile's insertion in the views comes from the tile's own
session, where its ``clk`` port has the SDC's driving cell and not the
top's tree, and the difference was not traced further. The views carry the
later figure.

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

Because sign-off picks its reference register at each corner on its own,
no single register gives its budgets at both corners, and OpenSTA keeps one
reference pin for both the ``-max`` and the ``-min`` delay of a port. The
hand-off SDC of each mode names the register nearest to both picks and moves
each port delay by the largest difference on its optimistic side (section
Hand-off Views). In run handoff_07 this made every port's slack at most
1.66 ps smaller than with the project SDC (1.65 ps in release 1.3), and
none larger.

The budgets take the modem's launching registers to change their outputs at
the mean arrival with no clock-to-output delay. A modem register with its
own clock-to-output delay has that much more hold margin. The flow repairs
hold at the stream inputs (``s_axis_tdata``, ``s_axis_tuser``,
``s_axis_tvalid`` and ``m_axis_tready``) to the port budgets alone, and flat
timing refers them to sign-off's register (run top_hold_02). The input
stream carries 400 hold buffers (613 in release 1.2.1, which repaired them
20 ps before the mean arrival).

Port figures
------------

The port figures below are those of the routed top at each corner as
sign-off times it, in func mode, against the edge at the ``clk`` pin (run
handoff_07, the column "signed off" of ``reports/readback.rpt``). Each
is the worst over the port group. Setup and hold include the clock
uncertainty of the SDC, and a negative setup time means that data may arrive
after the edge at the pin.

=====================  =============================  ========  ========
Port group             Figure (ps)                    SS        FF
=====================  =============================  ========  ========
``s_axis_tdata``       setup                          -174.8    -121.2
``s_axis_tdata``       hold                           353.8     245.5
``s_axis_tuser``       setup                          -78.2     -74.9
``s_axis_tuser``       hold                           352.0     243.3
``s_axis_tvalid``      setup                          -68.3     -68.8
``s_axis_tvalid``      hold                           331.3     239.9
``m_axis_tready``      setup                          200.9     90.5
``m_axis_tready``      hold                           336.4     242.0
``scan_in``            setup                          -81.7     -72.8
``scan_in``            hold                           280.0     205.1
``s_axis_tready``      clock to output, longest       636.2     394.5
``s_axis_tready``      clock to output, shortest      537.7     339.4
``m_axis_tdata``       clock to output, longest       593.7     364.2
``m_axis_tdata``       clock to output, shortest      487.4     305.9
``m_axis_tvalid``      clock to output, longest       621.3     386.4
``m_axis_tvalid``      clock to output, shortest      526.6     331.9
=====================  =============================  ========  ========

The stream inputs now need more hold time and less setup time than in
release 1.2.1, because the flow no longer holds them 20 ps before the mean
arrival.

``scan_out`` has no figure in func mode. The SDC holds ``scan_en`` at 0 by
case analysis, and the RTL's gate then holds every ``scan_out`` port at a
constant 0, so no path reaches it and the top's func-mode views carry no
arc on it. The top SDC sets no timing exception on ``scan_out`` in either
mode. ``scan_en`` and ``test_mode`` are held low in func mode and have no
figure there. ``scan_en`` is timed in shift mode (section Shift-mode port
figures), and ``test_mode``, which drives no logic, has no figure in either
mode. ``rst_n`` is asynchronous (section Reset).

The early and late views give these figures and the latencies of section
Clock. Read back in a wrapper with the hand-off SDC, every figure of both
levels at SS and FF is between 0.002 and 0.013 ps more pessimistic than the
signed-off one (run handoff_07), so a modem can time the detector from its
views without added margin.

Shift-mode port figures
-----------------------

In scan shift (100 MHz, ``scan_en`` free and ``test_mode`` held at 1) the
routed top gives the figures below as sign-off times it, against the rising
edge at the ``clk`` pin (run handoff_07, shift-mode sessions with the
project SDC). ``scan_en`` is timed to every scan flop and clock gate.
``scan_out`` changes after the falling edge, which is 5,000 ps after the
rising one, and passes the RTL's ``scan_en`` gate.

=================  =============================  ========  ========
Port group         Figure (ps)                    SS        FF
=================  =============================  ========  ========
``scan_in``        setup                          -81.7     -72.8
``scan_in``        hold                           280.0     205.1
``scan_en``        setup                          646.9     417.8
``scan_en``        hold                           345.6     232.6
``scan_out``       clock to output, longest       5736.2    5445.2
``scan_out``       clock to output, shortest      5584.7    5355.0
=================  =============================  ========  ========

A path from an input port to an output port (``scan_en`` through the
``scan_out`` gates) holds both port delays, so the sessions take no figure
from it and leave it to sign-off. In sign-off's shift-mode timing the worst
hold path to every ``scan_out`` port starts at ``scan_en``, with at least
415.0 ps of slack at SS and 249.2 ps at FF (run signoff_12).

The session results in ``work/readback`` of the hand-off
folder hold the figure and slack of every port in both modes, for the tile
as well.

These sessions read sign-off's own copies of the ASAP7 sequential
libraries, in which the clock gates' clock arc has no condition. Mode
``shift`` leaves ``scan_en`` free, so the gates pass the clock with the
platform's libraries too. The CI's endpoint check, which reads the
platform's libraries, found no unconstrained endpoint in shift mode on the
tile's placement of commit ``9cd2e78``.

Reset
=====

``rst_n`` is asynchronous at the pin and may be driven from any domain. It
must stay low for at least 4 rising edges of ``clk``. The detector
synchronizes it in two stages and applies it to every partition in the same
cycle. The first transfer after a reset can complete at the fifth rising
edge after ``rst_n`` is first sampled high. Nothing accepted before a reset
leaves after it. The equalizer must resend a configuration and a channel
matrix after every reset, because vectors are dropped until the first
complete matrix. The four-state reset simulation of the synthesized
netlists (run signoff_12) passed at both levels with ``rst_n`` held low for 4 and for
16 cycles. ``s_axis_tready`` first rises 4 edges after the release, and
``m_axis_tdata`` stays unknown until the first decision, because it is a
data register without reset.

The signed-off SDC bounds the path from the pin to the first synchronizer
stage to one period and gives it no hold check. The views carry this path
as a setup arc, moved so that the bound's slack equals the routed top's
(1130.9 ps at SS and 1151.3 ps at FF, run handoff_07). Read as an
ordinary setup check, that arc is pessimistic by the internal clock latency.

Test
====

Scan shift runs at up to 100 MHz on ``clk`` with ``scan_en`` high, and a
capture cycle is an edge of ``clk`` with ``scan_en`` low. ``scan_en`` is the
test enable of every clock gate, so the gates are open in shift and follow
their functional enables in capture, and the enable logic is observed like
any other logic. ``test_mode`` drives no logic and should be tied low. In
functional operation ``scan_en`` must be held low. The eight
chains run from ``scan_in`` through the strip, ``u_tile0`` to ``u_tile3``,
the turn column and ``u_tile4`` to ``u_tile7`` to ``scan_out``. Within the
strip each chain runs the flops of one clock gate together. The chains are
given below (run signoff_12, gate-level shift simulation of the routed
netlists, 64 bits through each chain). Their lengths and polarities differ
from those of release 1.3.

==================================  ==========================================================
Item                                Value
==================================  ==========================================================
chains                              8
flops in chain 0                    4,850
flops in chains 2 and 5             4,858 each
flops in chains 1, 3, 4, 6 and 7    4,859 each
flops in each tile                  551 on chain 0, 552 on chains 1 to 7
lockup latches a chain              10 (one at the end of each tile and two in the top)
polarity at ``scan_out``            true on chains 0, 2 and 5, inverted on the others
shift clock                         ``clk`` at 100 MHz, timed in shift mode
==================================  ==========================================================

Each ``scan_out`` port is driven through an AND gate whose other input is
``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low and may be
sampled or timed in any mode. The gates are in the RTL, and sign-off's
comparison of the routed top with the RTL covers the ports in functional
mode. The four-state reset simulation requires ``scan_out`` to be 0 after
reset.
The functional-mode timing leaves setup to the tiles' ``scan_in`` pins
unchecked. A proof on the routed tile
(``scripts/scan_in_proof.sh``, run by ``make signoff``) shows that with
``scan_en`` low no register, clock or output depends on ``scan_in``. The
gate-level shift simulation runs at a 10 ns period without delays, so it
checks the chain order and polarity and not the shift timing.

Power
=====

The supply is taken from M9 over the whole block. The top's grid has M1 and
M2 rails and straps on M5 to M9, and the tiles bring theirs up to M6. Bumps
are placed on a 50 um pitch for each rail, the two rails offset by half a
pitch, with a VDD and a VSS bump column over the SRAMs at the west edge.
Each 16 um pad feeds its M9 strap at three points (108 points for VDD and 90
for VSS), as listed in ``signoff/sd_top.power.toml``.

The static drop limit of 3% is shared between the levels, because their
drops add. The shares and the measured drops of run signoff_12 are given
below. The tile's comes from the tile's sign-off report, which takes the
tile at the power of its own workload run.

=============  =====  ===================
Level          Share  Measured
=============  =====  ===================
top            2.2%   1.21% (8.5 mV)
tile           0.8%   0.13% (0.9 mV)
sum            3.0%   1.34%
=============  =====  ===================

At TT the capped workload (one vector every 8 cycles with every search at
the cap) draws 41.9 mW in the whole block (run signoff_12), against 41.6 mW
in release 1.3. The table below gives it by part.

==========================================  =========  =========
Part (mW)                                   1.3        1.4
==========================================  =========  =========
eight tiles, each at its own workload run   28.64      28.90
SRAMs, fakeram Liberty                      1.62       1.62
SRAMs, 2 mW a macro added by the limits     8.00       8.00
top's own cells                             3.34       3.34
whole block                                 41.61      41.86
==========================================  =========  =========

Each SRAM's clock now passes a clock gate that opens only in cycles that may
access it, because the fakeram clock pin draws its energy at every edge. The
SRAM figures remain estimates. Sign-off's leakage figure of 0.6 mW at TT
holds 0.5 mW of the SRAM models.

Memories
========

The four SRAMs are ASAP7 fakeram macros at the top level. Their views are
not characterized silicon and their Liberty has a typical corner only, so
every SRAM timing, power and drop figure is an estimate, and their timing
carries twice the derate of the standard cells. They have no layout, and
their cells stay empty in the hand-off GDS. The production memories must
take their place at the positions below (run signoff_12, the same as in
releases 1.0 to 1.3). Each macro's clock passes its own clock gate
(``u_clock_gate`` in its wrapper, an ICGx4), which opens only in cycles that
may access the macro and whenever ``scan_en`` is high, so a production
memory must accept a clock that stops between accesses.

==================================  ===================  ================  ======
Instance                            Macro                Origin (um)       Orient
==================================  ===================  ================  ======
``u_vector_buffer/u_high/u_macro``  ``fakeram_256x64``   (1.080, 154.848)  FN
``u_vector_buffer/u_low/u_macro``   ``fakeram_256x64``   (1.080, 111.792)  FN
``u_factor_store/u_store/u_macro``  ``fakeram7_128x64``  (1.080, 89.088)   FN
``u_collector/u_reorder/u_macro``   ``fakeram_256x64``   (1.080, 1.104)    FN
==================================  ===================  ================  ======

Because the SRAM views are typical only, the top's flow repairs hold at
every SRAM input 20 ps beyond the clock's 10 ps hold uncertainty. The margin
is the flow setting ``SRAM_HOLD_MARGIN`` in ``flow/sd_top/config.mk``, read in
``constraints/sd_top.sdc``, and sign-off and the hand-off leave it unset. In
the flat timing of run signoff_12 every one of the 253 SRAM inputs holds at
least 15 ps at FF in both modes. The worst is 26.3 ps, on a data input of
the reorder SRAM (``u_collector/u_reorder/u_macro/wd_in[2]``). A production
memory whose hold time exceeds the fakeram's 50 ps by more than about 25 ps
needs more delay on its inputs. The repair placed 1,028 hold buffers at SRAM
inputs (run signoff_12, hold buffer table).

Hand-off Views
==============

The views are built from a routed build with the command below, with at
most two one-thread sessions at a time. It took 10 minutes with its
self-tests in run handoff_07.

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
``NAME_slow_early.lib``             Liberty at SS (0.63 V, 100 C), early, func mode
``NAME_slow_late.lib``              Liberty at SS, late, func mode
``NAME_fast_early.lib``             Liberty at FF (0.77 V, 0 C), early, func mode
``NAME_fast_late.lib``              Liberty at FF, late, func mode
``NAME.v``                          final netlist
``NAME.spef``                       extracted parasitics, for SS and FF alike
``NAME_func.sdc``                   stand-alone SDC in func mode
``NAME_shift.sdc``                  stand-alone SDC in shift mode
``reports/ring_pins.rpt``           every facing ring pin pair of the top, with its offset
``reports/pin_map.rpt``             top pins by edge and layer
``reports/readback.rpt``            both levels' views and SDC against the routed levels
``reports/ring_pins_selftest.log``  the ring pin report's self-test on three broken copies
``reports/views_selftest.log``      the read-back's self-test on broken views
``manifest.txt``                    provenance and the list of files with their sums
``sha256sums``                      the same sums for ``sha256sum -c``
==================================  =======================================================

Early and late views
--------------------

One Liberty view cannot hold both the shortest and the longest
clock-to-output of an arc, so each corner has an early and a late view. They
are written in three steps, each in OpenROAD sessions that load one corner:

1. ``write_timing_model`` writes a raw view of the routed level in func mode,
   from an SDC without a driving cell. It leaves out the derates and gives
   one clock-to-output delay per arc, from the late analysis.
2. The routed level is timed with its project SDC as sign-off times it, and
   the raw view is read back under a wrapper with the hand-off SDC. Both give
   each port's setup and hold time and longest and shortest clock-to-output
   for a rising and a falling transition, and the earliest and latest clock
   latency. At the top the latency counts the tiles' registers. Both read
   sign-off's copies of the ASAP7 sequential libraries from the build.
3. ``scripts/handoff/views.py`` moves every arc of the raw view by the
   difference, rounded to 0.01 ps away from the optimistic side. The early
   view takes the shortest clock-to-output and the late view the longest.
   Setup, hold and the clock tree paths are the same in both.

The views are then read back once more and compared with the signed-off
figures (section Port figures). The read-back fails where a figure is
optimistic, or more pessimistic than 25 ps without a cause listed in
``scripts/handoff/readback_causes.txt`` (one line for each port group,
``LEVEL CORNER GROUP: reason``). The views of release 1.4 need no cause, so
the file is absent. Its self-test breaks two copies of the tile's SS views
(a setup arc 5 ps too small and a clock-to-output 40 ps too large), cuts a
session result in half, gives one port of a hand-off SDC session 1 ps more
slack than the project SDC gives it and takes another's path away, and feeds
the SDC resolver an unknown command and a sourced file. Each must fail, and
the over-pessimistic copy must pass once its cause is listed
(``reports/views_selftest.log``). In run handoff_07 all 8 cases gave the
wanted result. The ``rst_n`` arc of the top is moved by the slack of its ``set_max_delay``
bound instead (section Reset).

A chip reads both views of a corner, and must not derate the detector
instance again, because the views carry the derates of sign-off:

::

    read_liberty -corner ss -min sd_top_slow_early.lib
    read_liberty -corner ss -max sd_top_slow_late.lib
    set_timing_derate -early -cell_delay 1.0 [get_cells u_detector]
    set_timing_derate -late  -cell_delay 1.0 [get_cells u_detector]

The top's views time each tile by the tile views of the build, as sign-off
did. The ASAP7 platform has one extraction rule set, so there is no separate
slow or fast SPEF.

Stand-alone SDC
---------------

``NAME_func.sdc`` and ``NAME_shift.sdc`` are generated from the project SDC
by ``scripts/handoff/resolve_sdc.tcl``, which evaluates it in the mode with
every SDC command writing itself out. Every value is resolved, nothing is
sourced, no variable or environment is read, and each exception keeps its
comment. The SDC names the routed netlist's cells and pins, so it serves the
netlist and SPEF of the hand-off. A view session leaves out its lines on
inner pins and library cells.

The project SDC counts the port budgets from a reference register that the
budget helper picks near the mean clock arrival at each corner. The hand-off
SDC names the register below instead and moves each delay by the margin
given, in ps (run handoff_07). The read-back times each routed level
with both SDCs at SS and FF in both modes, and fails if either SDC times a
port that the other does not, if a figure moves, or if the hand-off SDC
gives any port more slack. The last column is the largest slack change over
both corners.

========  =====  ==================================================================  ======  ======  ======  ======  ======
Level     Mode   Reference register (clock pin)                                      In      In      Out     Out     Slack
                                                                                     -max    -min    -max    -min
========  =====  ==================================================================  ======  ======  ======  ======  ======
sd_tile   func   ``u_search/u_setup/setup_imag_base[4]$_DFF_P_``                     +0.17   -0.24   +0.22   -0.01   -0.39
sd_tile   shift  ``u_search/u_setup/setup_imag_base[4]$_DFF_P_``                     +0.17   -0.24   +0.22   -0.01   -0.39
sd_top    func   ``u_config/radius[13]$_SDFF_PP1_``                                  +0.90   -0.74   +0.76   -0.27   -1.66
sd_top    shift  ``u_config/radius[13]$_SDFF_PP1_``                                  +0.90   -0.74   +0.76   -0.27   -1.66
========  =====  ==================================================================  ======  ======  ======  ======  ======

In run handoff_07 the report found 1,056 facing ring pin pairs, 176 on each
of the six links between neighbouring tiles, all at an offset of 0.000 um
and each on M4.

Open Items
==========

The items below are known to be open at release 1.4 (runs signoff_12 and
handoff_07).

* The tile has 32,458 cells placed (30,357 at synthesis) and the top 29,408
  (26,724 at synthesis), 289,072 placed over all levels. The plan estimated
  about 28,000 and 16,000. The specification states the measured sizes.
* The worst hold of the block is +0.03 ps at FF in sign-off and +0.0 ps in
  flat timing, on a scan hop of the QR unit
  (``u_qr/g_q_row[2].g_q_column[3].entry[6]``, pin SI, from
  ``u_qr/issue_tag[4]``), against +4.3 ps in release 1.3. The flow's last
  hold repair runs on global-route parasitics with a 10 ps margin.
  The tile's worst setup is +11.7 ps, on a ring output register
  (``u_ret/ret_out[33]``) against its 80% output budget (+16.4 ps in
  release 1.3).
* The top's mutant 104 survives without a proof of equivalence (see
  ``signoff/pending``).
* The hand-off SDC of the top gives each port up to 1.66 ps less slack than
  the project SDC, because no single reference register matches the
  sign-off picks at both corners (section Port budgets).
* The views hold the signed-off figures at the operating point of the
  read-back (the SDC's driving cell and 5 fF load). Every table entry is moved
  by the same amount, so at another slew or load they follow the raw view's
  slope, which was not checked against the routed levels.
* The top's latest clock latency in the views adds the tile's insertion
  from the tile's own session, 16.6 ps later at SS than the flat clock
  check. The cause was not traced.
* The SRAM views are estimates and the GDS holds no SRAM layout.
* Views are written in func mode only, at SS and FF. Scan timing at the
  modem must use the netlists with the SDC of mode shift (section
  Shift-mode port figures).
