===========================================
Run signoff_10: make signoff of release 1.3
===========================================

``make signoff`` ran in a fresh clone of commit ``a10086c`` with an empty
build folder and an empty HOME, on 8 flow threads, from 01:23 to 03:00 UTC
(96 minutes, beside other runs). It built the tile and the top of release
1.3 from synthesis to GDS and signed off both levels, with every own check
of the script passed:

.. code-block:: text

   built tile
   ok    signoff_tile
   SIGNOFF PASS sd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   built top
   ok    flat_timing
   ok    clock_skew
   ok    layout_checks
   ok    dead_cells
   ok    scan_shift
   ok    reset_x
   ok    gate_selftest
   ok    check_selftest
   ok    scan_in_proof
   ok    proof_selftest
   ok    signoff_top
   SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat_selftest
   ok    hold_buffers

A first clone of commit ``6f754b2`` was stopped in its tile build, once the
report of run signoff_09 showed that the top's scan stitch bypassed the
``scan_out`` gates. ``a10086c`` fixes the stitch and changes nothing else.

Sign-off
========

Both power goals are met, and ``equiv`` and ``rtl`` compare the
``scan_out`` ports of the top with the RTL:

.. code-block:: text

   sd_tile figures: synth_cells=30005 cell_area_um2=4449.1 power_mw=3.5805 setup_slack_ns=0.016445 hold_slack_ns=0.007608
   sd_top  figures: synth_cells=26793 cell_area_um2=3976.2 power_mw=41.613 setup_slack_ns=0.029892 hold_slack_ns=0.004287
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  rtl          6 of 6 items passed, 406 s
   PASS  goals        4 of 4 items passed, 0 s

The tile's draw caught 29 of 30 and 18 of 20 in control logic by its own
testbench (all 20 with the four-vector run, and four more proved
equivalent). The top's draw caught 29 of 30 and 18 of 20. Its control
survivor 104 (``level[2:1] == 2'd1`` stuck at 1 at line 421 of
``rtl/sd_search.sv``, the term of ``fetch_select[2]``)
comes from this release's change: at levels 4 and 6 it reloads the set-up's
cancellation operand in set-up step 1, a load that the change removed
because no set-up reads it there, so no output moves. The proof did not
settle it. Survivor 106 (``phase == HOLD`` in ``result_load``) and survivor
5 of the whole draw are release 1.2.1's.

Own checks
==========

Flat timing passed every group at SS and FF in both modes, with the port
budgets now referred to sign-off's register (run top_hold_02):

.. code-block:: text

   ok    slow   func  setup  worst all                 29.9  u_collector/m_axis_tdata[14]$_DFF_P_/D
   ok    slow   func  held   scan  port                   -  8 of 8 scan_out ports at constant 0
   ok    slow   shift setup  worst all                188.3  scan_out[0]
   ok    fast   func  hold   worst all                  4.3  u_qr/g_q_row[3].g_q_column[3].entry[10]$_DFF_P_/SI
   ok    fast   func  hold   stream inputs             14.2  u_collector/skid_valid$_SDFFE_PP0P_/D
   ok    fast   func  hold   sram  inputs              26.0  u_collector/u_reorder/u_macro/wd_in[15]
   ok    slow   insertion    501.1 ps  limit   600  latest u_tile3/u_search/store[0].walk.down_q[3]$_DFF_P_/CLK
   ok    slow   skew          63.4 ps  limit   100  earliest u_tile7/u_search/u_setup/partial_21[16]$_DFFE_PP_/CLK
   ok    fast   skew          52.5 ps  limit   100  earliest u_tile7/u_search/u_setup/partial_21[16]$_DFFE_PP_/CLK

The check for cells that drive nothing passed on the synthesized tile and
both final databases, with the tree's dummy loads named and counted (337 in
the tile, ``clkload0`` to ``clkload336``, and 217 in the top). The flow's
removal before detailed routing found none to remove at either level. The
scan shift ran through eight chains of the top, each through one
``scan_en`` gate, and the gate-level self-test saw its ``scan_out`` cases
fail on broken copies of this top's gate.

Against release 1.2.1
=====================

The table below compares the build with release 1.2.1 (run signoff_08).

=======================================  ================  ================
Figure                                   1.2.1             1.3
=======================================  ================  ================
tile power, TT (mW)                      4.248             3.581
  clock / sequential / combinational     1.100/1.022/2.126 0.854/0.951/1.776
  leakage                                0.096             0.092
top power, TT (mW)                       55.32             41.61
  tiles (8 x tile)                       33.98             28.64
  SRAMs, Liberty / added                 9.67 / 8.00       1.62 / 8.00
  top's own cells                        3.67              3.34
tile setup SS / hold FF (ps)             +27.1 / +8.1      +16.4 / +7.6
top setup SS / hold FF (ps)              +27.5 / +5.7      +29.9 / +4.3
flat worst setup SS / hold FF (ps)       +18.6 / +5.7      +29.9 / +4.3
flat hold at SRAM inputs, FF (ps)        20.8              26.0
insertion SS / FF (ps)                   513.8 / 326.0     501.1 / 326.5
skew over nine partitions SS / FF (ps)   67.8 / 41.7       63.4 / 52.5
cells, tile synthesis / placed           32,232 / 33,731   30,005 / 32,066
cells, top synthesis / placed            26,851 / 29,915   26,793 / 29,602
cells over all levels                    267,342           251,754
SLVT share, tile / top                   15.6% / 10.6%     16.2% / 10.7%
static IR drop, tile / top               0.20% / 1.97%     0.14% / 1.21%
top hold and delay buffers               2,670             2,292
=======================================  ================  ================

Flat timing's worst setup rose because its port reference is now
sign-off's. The top's buffers by class were 613, 1,141, 77, 411 and 428
(input stream, SRAM inputs, ring ports, scan hops, other) in release 1.2.1
and are 396, 1,136, 50, 347 and 363.

Margin lost
===========

- Tile setup, -10.7 ps. The worst path is a ring output register
  (``u_fwd/fwd_out[12]``) against its 80% output budget, as in earlier
  releases. Its clock runs through the new BUFx6f and BUFx4f stages, and
  the tile's trial with the old RTL lost 3.3 ps from the tree alone (run
  tile_power_01). The rest was not traced.
- Top and flat hold, -1.4 ps, on a scan hop of the QR unit
  (``u_qr/g_q_row[3].g_q_column[3].entry[10]``, pin SI), against
  ``u_qr/g_off_diagonal[5].entry[22]`` in release 1.2.1. The hop runs from
  ``u_qr/u_rsqrt/seed[12]``, clocked by an ungated leaf at 264 ps at FF,
  straight to a Q entry register behind its own gate at 315 ps, with no
  buffer between them. The flow's last hold repair, on global-route
  parasitics, left it above its 10 ps margin, and detailed routing took it
  to 4.3 ps.
- Skew at FF, +10.8 ps. The earliest register is now a tile's set-up
  register under its own gate (``partial_21``), which the new tile tree
  clocks earlier than the strip. It stays within the 100 ps limit.

Not checked here
================

The router read-back of this build is run readback_01, its views and
stand-alone SDC run handoff_06, and its ``--release`` runs are recorded
in ``runs/release_1_3.rst``.
