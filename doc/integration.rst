======================================
Jackstay-SD Detector Integration Notes
======================================

.. sectnum::

These notes describe release 1.2.1 of the detector as it is handed to
chip integration. Release 1.2.1 is the routed top of release 1.1 with one
AND gate placed in front of the output buffer of each ``scan_out`` port and
six buffers that drove nothing removed, added as an ECO (run eco_02), with
the matching RTL change. The top of record is the ECO's top, built as the
flow variant ``eco`` and signed off by ``signoff/sd_top_eco.toml``. The
figures come from run signoff_08, which ran ``make signoff`` from an empty
build folder in a fresh clone of commit ``12a487c`` and applied the ECO,
and from run handoff_05, which ran ``make handoff`` on that build from the
ECO's top.

The hand-off netlist of the top (``sd_top.v``) equals in functional mode
the RTL of commit ``834efac`` with ``eco/sd_top_rtl.patch`` applied to
``rtl/sd_top.sv``, which gates each ``scan_out`` bit with ``scan_en``. ``make
eco-sources`` writes that file to ``build/eco/src/rtl/sd_top.sv``, and the
other modules are those of ``rtl/``. Sign-off compared the routed top with
this RTL (``rtl``) and with its synthesized netlist (``equiv``), with
``scan_out`` among the compared outputs and the tiles taken as macros. The
tile's netlist equals the tile's RTL in ``rtl/`` unchanged.

The tile is the tile of releases 1.0 and 1.1 byte for byte, and a figure of
the tile alone that did not change keeps the name of run signoff_04. A
figure that names run signoff_06 was measured on the release 1.1 top, before
the ECO, and was not taken again. Each table names its run.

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
top's final DEF are below (run signoff_08, the same as in releases 1.0 to
1.2).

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

The signal pins are placed as below (run handoff_05, ``reports/pin_map.rpt``
from the ECO top's final DEF, the same as in release 1.0). Positions are pin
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
run signoff_06. The reference register and the earliest and latest register
come from the sign-off sessions of run handoff_04 on the routed ECO top of
release 1.2. In run handoff_05 the earliest and latest register are the
same within 0.01 ps, and the reference registers' arrivals were not taken
again. The
latest register counts the tiles' registers as the arrival at the tile's
``clk`` pin plus the tile's own insertion in its routed session. The flat
rows come from the flat clock check of run signoff_06 (late arrivals).

==========================================  ========  ========
Latency from the ``clk`` pin (ps)           SS        FF
==========================================  ========  ========
mean arrival at the top's registers         441.9     285.4
reference register, late                    475.3     307.9
reference register, early                   409.2     263.6
earliest register, early                    381.7     246.0
latest register, late, tiles counted        531.1     331.8
mean arrival, flat, over all registers      490.5     310.5
latest register, flat                       513.8     324.7
skew over the nine partitions, flat         67.9      40.4
==========================================  ========  ========

The mean arrival at the top's registers takes each register midway between
its early and late arrival and leaves out the SRAMs and the tiles; it is the
point that the port budgets count from (``/opt/signoff/sdc.tcl``). The flat
mean is the mean of the nine partitions' late means, weighted by their
registers. The earliest registers are those of the input stream, whose
clock gate hangs on the strip root 25 ps below the other branches by design.
The sign-off session of each corner chose its own reference register
(``u_dispatcher/end_count[4][6]`` at SS,
``u_qr/g_matrix_row[3].g_matrix_column[3].entry_im[5]`` at FF, in run
handoff_04). On the top of release 1.2.1 the sessions pick
``u_qr/u_mac/product_base_im[1]`` at SS (442.1 ps) and
``u_qr/g_matrix_row[2].g_matrix_column[0].entry_re[5]`` at FF (285.6 ps),
whose arrivals are within 0.2 ps of the earlier picks'. At TT the
mean arrival at the top's registers is 341.8 ps (sign-off's clock check of
run signoff_06).

The latest register is ``u_tile2/u_banks/g_bank[1].g_beat[5].beat_q[89]``
at SS in both the sum and the flat check, and the sum is 17.3 ps later than
the flat figure. The tile's insertion is taken from the tile's own session,
where its ``clk`` port has the SDC's driving cell and not the top's tree, and
the difference was not traced further. The sum is the figure that the
top's views carry.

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
Hand-off Views). In run handoff_05 this made every port's slack at most
1.87 ps smaller than with the project SDC (3.65 ps in release 1.2 and
4.25 ps in release 1.1), and none larger.

The budgets take the modem's launching registers to change their outputs at
the mean arrival with no clock-to-output delay. A modem register with its
own clock-to-output delay has that much more hold margin. The flow of this
build repaired hold at the stream inputs (``s_axis_tdata``,
``s_axis_tuser``, ``s_axis_tvalid`` and ``m_axis_tready``) 20 ps before
that arrival, because flat timing then took its reference register among
the tiles. Sign-off and the hand-off never set that margin, so the port
figures, the views and the stand-alone SDC count from the mean arrival
itself, and the modem sees the margin only as hold time to spare at those
pins. The input stream carries 613 hold buffers (run top_hold_02, hold
buffer table). Flat timing now takes sign-off's reference register and
reads the same hold at every stream input, and later builds drop the
margin (run top_hold_02).

Port figures
------------

The port figures below are those of the routed top at each corner as
sign-off times it, in func mode, against the edge at the ``clk`` pin (run
handoff_05, the column "signed off" of ``reports/readback.rpt``). Each
is the worst over the port group. Setup and hold include the clock
uncertainty of the SDC, and a negative setup time means that data may arrive
after the edge at the pin.

=====================  =============================  ========  ========
Port group             Figure (ps)                    SS        FF
=====================  =============================  ========  ========
``s_axis_tdata``       setup                          -102.8    -83.6
``s_axis_tdata``       hold                           315.3     225.9
``s_axis_tuser``       setup                          2.0       -33.8
``s_axis_tuser``       hold                           306.3     219.4
``s_axis_tvalid``      setup                          10.5      -30.0
``s_axis_tvalid``      hold                           292.6     219.0
``m_axis_tready``      setup                          196.3     88.2
``m_axis_tready``      hold                           299.4     224.5
``scan_in``            setup                          -76.5     -73.4
``scan_in``            hold                           282.2     205.5
``s_axis_tready``      clock to output, longest       681.5     412.1
``s_axis_tready``      clock to output, shortest      580.9     355.1
``m_axis_tdata``       clock to output, longest       591.9     364.3
``m_axis_tdata``       clock to output, shortest      491.7     308.4
``m_axis_tvalid``      clock to output, longest       645.3     399.5
``m_axis_tvalid``      clock to output, shortest      547.2     343.7
=====================  =============================  ========  ========

``scan_out`` has no figure in func mode. The SDC holds ``scan_en`` at 0 by
case analysis, and the ECO's gate then holds every ``scan_out`` port at a
constant 0, so no path reaches it and the top's func-mode views carry no
arc on it. The top SDC sets no timing exception on ``scan_out`` in either
mode. ``scan_en`` and ``test_mode`` are held low in func mode and have no
figure there. ``rst_n`` is asynchronous (section Reset).

The early and late views give these figures and the latencies of section
Clock. Read back in a wrapper with the hand-off SDC, every figure of both
levels at SS and FF is between 0.001 and 0.013 ps more pessimistic than the
signed-off one (run handoff_05), so a modem can time the detector from its
views without added margin.

Shift-mode port figures
-----------------------

In scan shift (100 MHz, ``scan_en`` and ``test_mode`` high) the routed top
gives the figures below as sign-off times it, against the rising edge at the
``clk`` pin (run handoff_05, shift-mode sessions with the project SDC).
``scan_out`` changes after the falling edge, which is 5,000 ps after the
rising one. Its figures include the ECO's AND gate, and its longest clock
to output at SS is 41.3 ps longer than in release 1.1 (5,729.2 ps) and
16.0 ps longer than in release 1.2, whose chain nets were routed otherwise.

=================  =============================  ========  ========
Port group         Figure (ps)                    SS        FF
=================  =============================  ========  ========
``scan_in``        setup                          -76.5     -73.4
``scan_in``        hold                           282.2     205.5
``scan_out``       clock to output, longest       5770.5    5497.0
``scan_out``       clock to output, shortest      5602.3    5373.7
=================  =============================  ========  ========

Every other port of both levels keeps its func-mode figure in shift
within 0.01 ps. The session results in ``work/readback`` of the hand-off
folder hold the figure and slack of every port in both modes, for the tile
as well.

These sessions read sign-off's own copies of the ASAP7 sequential
libraries, in which the clock gates' clock arc has no condition. With the
platform's libraries the gates stop the clock while ``test_mode`` is held at
1. On the release 1.0 build six of the top's eight ``scan_in`` ports and
seven of the tile's lost their paths in shift that way. The count was not
taken again on the tops of releases 1.1 to 1.2.1.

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
(run signoff_06) passed at both levels with ``rst_n`` held low for 4 and for
16 cycles. ``s_axis_tready`` first rises 4 edges after the release, and
``m_axis_tdata`` stays unknown until the first decision, because it is a
data register without reset.

The signed-off SDC bounds the path from the pin to the first synchronizer
stage to one period and gives it no hold check. The views carry this path
as a setup arc, moved so that the bound's slack equals the routed top's
(1128.8 ps at SS and 1150.2 ps at FF, run handoff_05). Read as an
ordinary setup check, that arc is pessimistic by the internal clock latency.

Test
====

Scan shift runs at up to 100 MHz on ``clk`` with ``scan_en`` and
``test_mode`` high. In functional operation both must be held low. The eight
chains run from ``scan_in`` through the strip, ``u_tile0`` to ``u_tile3``,
the turn column and ``u_tile4`` to ``u_tile7`` to ``scan_out``. Within the
strip each chain runs the flops of one clock gate together. The chains are
given below (run signoff_06, gate-level shift simulation of the routed
netlists, 64 bits through each chain). They are the chains of release 1.0,
and the ECO changed neither their order nor their polarity.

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

Each ``scan_out`` port is driven through an AND gate whose other input is
``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low and may be
sampled or timed in any mode. The gates were added as an ECO on the routed
top of release 1.1 (runs eco_01 and eco_02), and the ECO's RTL has them
too, so sign-off's comparison with that RTL covers the ports in functional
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
drops add. The shares and the measured drops are given below. The top's
figure is that of run signoff_06. The tile's comes from the tile's sign-off
report on the same build, which takes the tile at the power of its own
workload run. The worst drop of the top is on VSS (13.8 mV), over the upper
vector buffer SRAM, and on VDD it is 1.68% (11.8 mV), at the factor store
SRAM. Both sit where the SRAM power estimate below draws the most.

=============  =====  ===================
Level          Share  Measured
=============  =====  ===================
top            2.2%   1.97% (13.8 mV)
tile           0.8%   0.20% (1.4 mV)
sum            3.0%   2.17%
=============  =====  ===================

At TT the capped workload (4,085 ns, one vector every 8 cycles with every
search at the cap) draws 55.3 mW in the whole block (run signoff_06). The
eight tiles and the four SRAMs give 51.7 mW of that. The top counts each
tile at the tile's own sign-off power, which now comes from the tile's own
workload run at the cap, 4.248 mW a tile (34.0 mW together), against the
3.49 mW that the top testbench gave in release 1.0. Each SRAM counts about
4.4 mW (17.7 mW together), which is the 2.4 mW of the fakeram Liberty and the
2 mW a macro that the specification's limits add, and is an estimate. The
top's own cells draw the remaining 3.7 mW. Sign-off's leakage figure of
0.6 mW at TT holds 0.5 mW of the SRAM models, and the top's own cells leak
0.08 mW.

Memories
========

The four SRAMs are ASAP7 fakeram macros at the top level. Their views are
not characterized silicon and their Liberty has a typical corner only, so
every SRAM timing, power and drop figure is an estimate, and their timing
carries twice the derate of the standard cells. They have no layout, and
their cells stay empty in the hand-off GDS. The production memories must
take their place at the positions below (run signoff_08, the same as in
releases 1.0 to 1.2).

==================================  ===================  ================  ======
Instance                            Macro                Origin (um)       Orient
==================================  ===================  ================  ======
``u_vector_buffer/u_high/u_macro``  ``fakeram_256x64``   (1.080, 154.848)  FN
``u_vector_buffer/u_low/u_macro``   ``fakeram_256x64``   (1.080, 111.792)  FN
``u_factor_store/u_store/u_macro``  ``fakeram7_128x64``  (1.080, 89.088)   FN
``u_collector/u_reorder/u_macro``   ``fakeram_256x64``   (1.080, 1.104)    FN
==================================  ===================  ================  ======

Because the SRAM views are typical only, the top's flow of this build
repaired hold at every SRAM input 20 ps beyond the clock's 10 ps hold
uncertainty (15 ps in later builds, run top_hold_02). The margin
is the flow setting ``SRAM_HOLD_MARGIN`` in ``flow/sd_top/config.mk``, read in
``constraints/sd_top.sdc``, and sign-off and the hand-off leave it unset. In
the flat timing of run signoff_08 every one of the 253 SRAM inputs holds at
least 15 ps at FF in both modes. The worst is 20.8 ps, on a data input of
the reorder SRAM (``u_collector/u_reorder/u_macro/wd_in[23]``). Run
signoff_06 gave the same figure on the same pin, in flat timing and in a
session on sign-off's own layout and FF parasitics of the top with the
project SDC in each mode. In release 1.0 the worst SRAM input held only
1.9 ps. A production memory whose hold time exceeds the fakeram's 50 ps by
more than about 20 ps needs more delay on its inputs. The repair placed
1,141 hold buffers at SRAM inputs (run top_hold_02, hold buffer table).

Hand-off Views
==============

The views are built from a routed build with the command below, with at
most two one-thread sessions at a time. It took 7 min 19 s with its
self-tests in run handoff_05, on the ECO's top, beside the top's release
run.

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
``LEVEL CORNER GROUP: reason``). The views of release 1.2 need no cause, so
the file is absent. Its self-test breaks two copies of the tile's SS views
(a setup arc 5 ps too small and a clock-to-output 40 ps too large), cuts a
session result in half, gives one port of a hand-off SDC session 1 ps more
slack than the project SDC gives it and takes another's path away, and feeds
the SDC resolver an unknown command and a sourced file. Each must fail, and
the over-pessimistic copy must pass once its cause is listed
(``reports/views_selftest.log``). In run handoff_05 all 8 cases gave the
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
given, in ps (run handoff_05). The read-back times each routed level
with both SDCs at SS and FF in both modes, and fails if either SDC times a
port that the other does not, if a figure moves, or if the hand-off SDC
gives any port more slack. The last column is the largest slack change over
both corners.

========  =====  ==================================================================  ======  ======  ======  ======  ======
Level     Mode   Reference register (clock pin)                                      In      In      Out     Out     Slack
                                                                                     -max    -min    -max    -min
========  =====  ==================================================================  ======  ======  ======  ======  ======
sd_tile   func   ``u_rotation/y_re[4]$_DFF_P_``                                      +0.42   -0.10   +0.27   -0.32   -0.69
sd_tile   shift  ``u_rotation/y_re[4]$_DFF_P_``                                      +0.42   -0.10   +0.27   -0.32   -0.69
sd_top    func   ``u_factor_store/stage_high[1][21]$_DFFE_PP_``                      +0.09   -0.93   +0.01   -0.94   -1.87
sd_top    shift  ``u_factor_store/stage_high[1][21]$_DFFE_PP_``                      +0.09   -0.93   +0.01   -0.94   -1.87
========  =====  ==================================================================  ======  ======  ======  ======  ======

In run handoff_05 the report found 1,056 facing ring pin pairs, 176 on each
of the six links between neighbouring tiles, all at an offset of 0.000 um
and each on M4.

Open Items
==========

The items below are known to be open at release 1.2.1 (runs signoff_08 and
handoff_05). Where an item names an older run, its figure was not taken
again.

* The tile's control mutants meet the release bar of 70% exactly, with 14
  of 20 caught by the tile's own design bench in run signoff_06 (29 of 30
  over all). Mutant 108 is proved equivalent only when sign-off's proof ends
  within its fixed 11 s processor limit, and a slower machine leaves it a
  survivor and the bar missed. The specification's test section gives each
  survivor's reason and the proof's run times.
* The tile has 33,731 cells placed (32,232 at synthesis, run signoff_04) and
  the top 29,915, which are the 29,913 of release 1.1 with the 8 gates of
  the ECO and without the 6 buffers that drove nothing (26,851 at
  synthesis of the ECO's RTL, 26,843 of release 1.1's). The plan estimated
  about 28,000 and 16,000. The specification states the measured sizes.
  All levels held 267,334 cells in run signoff_04, with the release 1.0 top.
* The worst hold of the block is +5.7 ps at FF, on a scan hop of the QR
  unit (``u_qr/g_off_diagonal[5].entry[22]``, pin SI), in sign-off, and
  +5.7 ps in flat timing, as in release 1.1. In release 1.2 it was +4.8 ps,
  because the router had rerouted one clock net on the capture side of
  another hop (run eco_02). The SRAM inputs, whose views have a typical
  corner only, hold at least 20.8 ps (section Memories).
* The ECO rerouted 273 nets, against the 19 whose pins it changed, 137 of
  them clock nets whose pins did not change, among them ``clk_regs``,
  ``clknet_0`` of every gated group and the ``delaynet_*_clk`` nets of the
  trunk below the QR unit. The detailed router reads the release 1.1 top's
  clock wiring back without the tapers at the clock pins, where the tree's
  double-spacing rule gives way to the default one, reads 247 spacing
  violations there, and reroutes around them. It does the same on the base
  alone. Sign-off's check of the frozen design found no change in the
  clock tree's cells, places and sinks. In the sign-off sessions of run
  signoff_08 the clock arrival at the top's 3,545 register clock pins
  differs from release 1.1 by at most 1.47 ps at SS and 1.24 ps at FF
  (``eco/compare.py``). The item is listed as
  ``eco_clock_reroute`` in ``signoff/pending``.
* The testbench asserts ``scan_out`` low while ``scan_en`` is low, but in
  sign-off's gate-level simulation the tiles are simulated from their RTL,
  whose ``scan_out`` is 0, so that assertion passes with or without the
  gates. The gates are shown by sign-off's comparison with the ECO's RTL,
  the four-state reset simulation and the scan shift simulation of the
  routed netlists.
* The input stream's registers carry 613 hold buffers, because the port
  budgets take the modem to launch at the mean arrival with no
  clock-to-output delay, and because the flow of this build held these
  inputs 20 ps more for flat timing (section Port budgets).
* The hand-off SDC of the top gives each port up to 1.87 ps less slack than
  the project SDC, because no single reference register matches the
  sign-off picks at both corners (section Port budgets).
* The views hold the signed-off figures at the operating point of the
  read-back (the SDC's driving cell and 5 fF load). Every table entry is moved
  by the same amount, so at another slew or load they follow the raw view's
  slope, which was not checked against the routed levels.
* The top's latest clock latency adds the tile's insertion from the tile's
  own session, 17.3 ps later at SS than the flat clock check of run
  signoff_06. The cause was not traced.
* The SRAM views are estimates and the GDS holds no SRAM layout.
* Views are written in func mode only, at SS and FF. Scan timing at the
  modem must use the netlists with the SDC of mode shift, and read the
  ASAP7 clock gates without the condition on their clock arc (section
  Shift-mode port figures).
