==========================================
Run signoff_07: make signoff of release 1.2
==========================================

``make signoff`` ran in a fresh clone of commit ``f4da4ef`` with an empty
build folder and an empty HOME, on 8 flow threads, from 13:14 to 15:49 UTC
(155 minutes). No level was kept from an earlier run. It built the tile and
the top of release 1.1 from synthesis to GDS, applied the scan output ECO
(``make top-eco-scan``), and signed off the tile and the ECO's top, with
every own check passed:

.. code-block:: text

   built tile
   ok    signoff_tile
   SIGNOFF PASS sd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   built top
   built eco
   ok    flat_timing
   ok    clock_skew
   ok    layout_checks
   ok    scan_shift
   ok    reset_x
   ok    gate_selftest
   ok    signoff_top
   SIGNOFF PASS sd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    eco_selftest
   ok    check_selftest
   ok    scan_in_proof
   ok    scan_out_proof
   ok    proof_selftest
   ok    flat_selftest
   ok    hold_buffers

Builds
======

The builds repeat those of earlier runs. The tile's final database,
netlist, LEF and Liberty views have the SHA-256 sums of release 1.1's (run
signoff_06), and so do the routed top's database, netlist and DEF before
the ECO. Their GDS files and the top's SPEF differ only where the files
carry a date. The ECO's final database, netlist and DEF have the sums of
those of run eco_01, and its gate table is the same (``runs/eco_01.rst``).
The ECO took about 30 minutes of the run, most of it in the detailed
router's five passes.

Sign-off of the ECO's top
=========================

The ``frozen`` check, with the routed top of release 1.1 as its start,
passed with 8 cells added, none removed, resized or moved, and 279 nets
rerouted, within every goal of ``signoff/sd_top_eco.toml``. The figures,
against release 1.1 (run signoff_06), in ps unless named:

====================================  ==========  ==========
Figure                                Release 1.1  ECO's top
====================================  ==========  ==========
setup, func SS, worst                 +27.5       +27.5
hold, func FF, worst                  +5.7        +4.8
setup, shift SS, ``scan_out``         +214.7      +185.8
setup, shift FF, ``scan_out``         +302.2      +292.1
hold, shift FF, ``scan_out``          +5100.5     +5094.5
``scan_out`` in func                  timed       constant
exceptions                            6           5
excepted endpoints                    76          68
placed cells                          29,913      29,921
cell area (um2)                       4,004.95    4,005.65
wire length (um)                      195,269     195,334
power, TT (mW)                        55.32       55.32
IR drop                               1.97%       1.97%
DRC and router violations             0           0
====================================  ==========  ==========

The comparison with the RTL held ``scan_out*`` out as listed under
``[[inserted]]`` and proved every other output, register, clock, reset and
macro input (``equiv`` and ``rtl`` 6 of 6 each). The ``exceptions`` check
found the one false path left inside the clock, into the tiles' ``scan_in``
pins, which ``scripts/scan_in_proof.sh`` proves. The mutant draw of the ECO's
configuration, with the patched testbench, caught 26 of 30 and 16 of 20 in
control logic, and the testbench covered 99.8% of lines and 99.2% of
branches.

Own checks
==========

Flat timing of the ECO's netlists, with the ECO's SDC and the ports held
(``--scan-out held``), passed every group at SS and FF in both modes:

.. code-block:: text

   ok    slow   func  setup  worst all                 18.7  u_collector/valid_map[255]$_SDFF_PP0_/D
   ok    slow   func  held   scan  port                   -  8 of 8 scan_out ports at constant 0
   ok    slow   shift setup  worst all                188.1  scan_out[0]
   ok    fast   func  hold   worst all                  4.7  u_qr/g_q_row[3].g_q_column[1].entry[8]$_DFF_P_/SI
   ok    fast   func  hold   sram  inputs              20.8  u_collector/u_reorder/u_macro/wd_in[23]
   ok    slow   insertion    513.8 ps  limit   600  latest u_tile2/u_banks/g_bank[1].g_beat[5].beat_q[89]$_DFF_P_/CLK
   ok    slow   skew          67.8 ps  limit   100  earliest u_stream_in/beat_data[65]$_DFF_P_/CLK
   ok    fast   skew          41.2 ps  limit   100  earliest u_stream_in/beat_data[26]$_DFF_P_/CLK

The scan shift ran 64 bits through each of the eight chains of the ECO's
netlist, through the gates, with the lengths (4,785 to 4,794) and
polarities of release 1.1. The four-state reset simulation of the ECO's
routed netlists passed with ``rst_n`` low for 4 and 16 cycles and
``scan_out`` at 0 after the last edge, and that of the synthesized
netlists of both levels passed as before. ``eco/scan_out_proof.sh`` proved
the ports low in 9 s, and ``eco/self_test.sh`` met 16 of 16 expectations.
The hold buffer table is that of release 1.1 (1,465 buffers, 206 at SRAM
inputs and 604 at the input stream), since the ECO added none.

Not checked
===========

The views and stand-alone SDC of this build are run handoff_04. The
testbench's ``scan_out`` assertion passed in sign-off's gate-level runs of
the ECO's netlist, where the tiles are simulated from their RTL, so those
runs do not exercise the gates.
