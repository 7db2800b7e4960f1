============================================
Run signoff_12: release build of release 1.4
============================================

``make signoff`` ran in a fresh clone of commit ``9cd2e78`` with an empty
build folder and an empty HOME, on 8 flow threads, from 13:52 to 15:40 UTC
(107 minutes, beside run signoff_11's top and CI). While the top was being
built, the clone was moved forward to commit ``f681a20``, which changes
only ``signoff/sd_top.toml`` (the reset crossing in shift mode) and
documents, so the top's sign-off read that file, and during the last own
checks to ``262a8cc``, which changes the hand-off scripts. No input of
either layout differs between these commits. The run ended with both levels at
SIGNOFF PASS and every own check passed:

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
   ok    signoff_top
   SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    scan_in_proof
   ok    proof_selftest
   ok    flat_selftest
   ok    hold_buffers
   rc=0 minutes=107

The tile's post-tree step moved one register off an inner tree net:

.. code-block:: text

   moved u_rotation/busy$_SDFF_PP0_ from clknet_2_1_0_clk_regs to clknet_leaf_18_clk_regs
   moved 1 registers from inner tree nets

1. Figures
==========

The table below compares this build with release 1.3 (run signoff_10).
Slack is sign-off's, setup at SS and hold at FF, worst of both modes.

=========================================  ================  ================
Figure                                     Release 1.3       This run
=========================================  ================  ================
tile setup (ps)                            +16.4             +11.7
tile hold (ps)                             +7.6              +7.9
tile cells, synthesis and placed           30,005, 32,066    30,357, 32,458
tile power, TT (mW)                        3.581             3.612
tile clock network power (mW)              0.854             0.867
top setup (ps)                             +29.9             +35.2
top hold (ps)                              +4.3              +0.03
top cells, synthesis and placed            26,793, 29,602    26,724, 29,408
top power, TT (mW)                         41.61             41.86
cells over all levels                      251,754           254,232
flat worst setup, SS (ps)                  +29.9             +34.1
flat worst hold, FF (ps)                   +4.3              +0.0
flat SRAM input hold, FF (ps)              26.0              26.3
flat ``scan_en`` hold, FF and SS (ps)      .                 +27.0, +53.2
flat ``scan_en`` setup, SS (ps)            .                 +795.2
flat insertion, SS and FF (ps)             501.1, 326.5      501.0, 320.3
flat skew, SS and FF (ps)                  63.4, 52.5        58.2, 43.4
SLVT share, tile and top                   16.2%, 10.7%      14.9%, 10.6%
static IR drop, tile and top               0.14%, 1.21%      0.13%, 1.21%
top hold and delay buffers                 2,292             2,295
=========================================  ================  ================

The top's hold and delay buffers by endpoint class are input stream 400
(396 before), SRAM inputs 1,028 (1,136), ring ports 51 (50), scan hops 398
(347) and other 418 (363).

The worst hold at the top, +0.03 ps at FF in sign-off and +0.0 ps in flat
timing, is a QR scan hop (``u_qr/g_q_row[2].g_q_column[3].entry[6]``, SI),
the class of release 1.3's worst hold. The flow's last hold repair runs on
global-route parasitics with a 10 ps margin, and the hop's slack before
detailed routing was not read. The tile's worst setup path is again a ring output
register against its 80% budget.

Flat timing's ``scan_en`` group timed 39,447 endpoints in shift mode. Its
worst setup is the path through the ``scan_out`` gates, and its worst hold
is a scan enable pin of the QR unit's multiply-accumulate
(``u_qr/u_mac/part_ri_low[20]``).

2. Mutants and coverage
=======================

The tile's draw caught 29 of 30 and 17 of 20 in control logic by its own
testbench (3 more proved equivalent). Survivor 20 is that of release 1.3,
95 and 101 are caught by the four-vector run, and mutant 103 survived
because its equivalence proof reached the 11 s processor limit. Mutant 102
survived a draw of the mend branch until the hold run gained searches that
end by exhaustion while a result waits, and is now caught by it.
The top's draw caught 29 of 30 and 18 of 20 (1 more proved equivalent),
with survivors 5, 104 and 106 as in release 1.3. Coverage is 99.6% of
lines and 99.1% of branches in the tile and 99.8% and 99.2% at the top.
