=============================================
Run signoff_08: make signoff of release 1.2.1
=============================================

``make signoff`` ran in a fresh clone of commit ``12a487c`` with an empty
build folder and an empty HOME, on 8 flow threads, from 19:43 to 22:00 UTC
(136 minutes). No level was kept from an earlier run. It built the tile
and the top of release 1.1 from synthesis to GDS, synthesized the ECO's
patched top RTL (``make top-eco-synth``), applied the scan output ECO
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
   ok    proof_selftest
   ok    flat_selftest
   ok    hold_buffers

A first clone of commit ``fa7a5da`` was stopped during its ECO stage, after
a CI rehearsal on that code found ``make eco-sources`` failing in a fresh
checkout, where ``build/eco`` did not exist yet (fixed in ``12a487c``).
Its tile and base top had come out as below.

Builds
======

The tile's final database and netlist and the routed top's database,
netlist and DEF before the ECO have the SHA-256 sums of release 1.1's (run
signoff_06). The ECO's synthesized netlist equals that of the working build
of run eco_02 apart from the ``src`` attributes, which name the checkout,
and the ECO's final database, netlist and DEF have the sums of run
eco_02's. The ECO took about 25 minutes of the run.

Sign-off of the ECO's top
=========================

The ``frozen`` check, with the routed top of release 1.1 as its start,
passed with 8 cells added, the 6 listed buffers removed, none resized or
moved, and 273 nets rerouted, within every goal of
``signoff/sd_top_eco.toml``. ``equiv`` against the ECO's synthesized
netlist and ``rtl`` against the patched RTL passed 6 of 6 items each, now
with ``scan_out`` among the compared outputs:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 64 s
           note: placement: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 366 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26851 die_area_um2=85967 core_area_um2=84606 cell_area_um2=4005.1 wire_length_um=1.9534e+05 power_mw=55.324 period_ns=1.176 setup_slack_ns=0.027531 hold_slack_ns=0.005652 timed_endpoints=17540 exceptions=5 excepted_endpoints=68 max_delays_ns=1.176

The figures equal those of the working build's sign-off in run eco_02,
whose table against releases 1.1 and 1.2 holds for this build: worst
setup +27.5 ps at SS, worst hold +5.7 ps at FF
(``u_qr/g_off_diagonal[5].entry[22]``, pin SI), 5 exceptions over 68
endpoints. The mutant draw of the ECO's configuration, with the patched
testbench and RTL, caught 26 of 30 and 16 of 20 in control logic.

Own checks
==========

Flat timing of the ECO's netlists, with the ECO's SDC and the ports held
(``--scan-out held``), passed every group at SS and FF in both modes:

.. code-block:: text

   ok    slow   func  setup  worst all                 18.6  u_collector/valid_map[255]$_SDFF_PP0_/D
   ok    slow   func  held   scan  port                   -  8 of 8 scan_out ports at constant 0
   ok    slow   shift setup  worst all                172.0  scan_out[3]
   ok    fast   func  hold   worst all                  5.7  u_qr/g_off_diagonal[5].entry[22]$_DFF_P_/SI
   ok    fast   func  hold   sram  inputs              20.8  u_collector/u_reorder/u_macro/wd_in[23]
   ok    slow   insertion    513.8 ps  limit   600  latest u_tile2/u_banks/g_bank[1].g_beat[5].beat_q[89]$_DFF_P_/CLK
   ok    slow   skew          67.8 ps  limit   100  earliest u_stream_in/beat_data[65]$_DFF_P_/CLK
   ok    fast   skew          41.7 ps  limit   100  earliest u_stream_in/beat_data[26]$_DFF_P_/CLK

The scan shift ran 64 bits through each of the eight chains of the ECO's
netlist, each through one ``scan_en`` gate, with the lengths (4,785 to
4,794) and polarities of release 1.1. The four-state reset simulation of
the ECO's routed netlists passed with ``rst_n`` low for 4 and 16 cycles and
``scan_out`` at 0 after the last edge. ``eco/self_test.sh`` met 13 of 13
expectations: the three cases of the removed SAT proof are gone, and the
RTL case now breaks the patched RTL. The hold buffer table is that of
release 1.1 (1,465 buffers, 206 at SRAM inputs and 604 at the input
stream), since the ECO added none and removed only buffers that served
none.

Not checked
===========

The views and stand-alone SDC of this build are run handoff_05. The
testbench's ``scan_out`` assertion passed in sign-off's gate-level runs of
the ECO's netlist, where the tiles are simulated from their RTL, so those
runs do not exercise the gates. Sign-off's comparison with the ECO's RTL
and the own gate-level runs do.
