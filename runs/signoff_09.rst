=====================================================
Run signoff_09: first build of the base of release 1.3
=====================================================

``make signoff`` ran in a fresh clone of commit ``1d6bc9e`` with an empty
build folder and an empty HOME, on 8 flow threads, from 23:17 to 01:50 UTC
(153 minutes, beside CI and other runs). That commit folds the scan output
ECO of release 1.2.1 into the sources: the ``scan_en`` gate is in
``rtl/sd_top.sv``, the func-mode false path to ``scan_out`` is gone, and
``signoff/sd_top.toml`` compares the ports. No power change was made. The
run gave the breakdown of run power_01, and it failed at the top:

.. code-block:: text

   built tile
   ok    signoff_tile
   SIGNOFF PASS sd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   built top
   FAIL  flat_timing (see build/signoff_logs/flat_timing.log)
   ok    clock_skew
   ok    layout_checks
   ok    scan_shift
   ok    reset_x
   FAIL  gate_selftest (see build/signoff_logs/gate_selftest.log)
   ok    check_selftest
   ok    scan_in_proof
   ok    proof_selftest
   FAIL  signoff_top (see build/signoff_logs/signoff_top.log)
   SIGNOFF FAIL sd_top (not signed off): 26 passed; failed: equiv, rtl, slack; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  flat_selftest (see build/signoff_logs/flat_selftest.log)
   ok    hold_buffers

Tile
====

The tile's placed and routed databases and its final DEF have the SHA-256
sums of release 1.2.1's (run signoff_08), and its sign-off figures are the
same: 4.248 mW, setup +27.1 ps, hold +8.1 ps.

Top: the stitch bypassed the gates
==================================

Every failure comes from one cause. The top's scan stitch connected
``u_tile7``'s chain outputs to the ``scan_out`` port buffers, as it had to
while the RTL tied the ports. With the gate in the RTL that bypassed it: the
synthesized netlist holds the eight AND2 cells, and the final netlist drives
each port from ``u_tile7`` through buffers alone.

.. code-block:: text

   FAIL  equiv        fail outputs: 8 of 58 outputs differ from the synthesised netlist: scan_out[0], ...
   FAIL  rtl          fail outputs: 8 of 58 outputs differ from the RTL: scan_out[0], ...
   FAIL  slack        fail output_setup/func/SS: -0.1987 ns (at least 0), u_tile7/scan_out[1] to scan_out[1]
   MISS  slow   func  held   scan  port       -  0 of 8 scan_out ports at constant 0
   FAIL scan_out_copies: no AND gate behind scan_out[5] (found None)

Flat timing also missed setup at ``scan_out[1]`` in func mode (-194.9 ps
at SS, -115.5 ps at FF), and ``rtl`` also reported one SRAM input
(``u_collector/u_reorder/u_macro/ce_in``) undecided. Flat timing's
self-test failed for the same reason: its bad case also found the ports
not held. ``rtl`` also read 430 registers' next states as
different, mostly in the dispatcher, which the undecided outputs left
unpaired; they were not traced further, and run signoff_10 shows whether
they remain. The stitch now leaves the port side as synthesized and stops
unless each chain output drives exactly one AND2 gate (design review row
42).

A second effect was seen at the tree: with ``scan_en`` free in the flow, the
flow timed the half-cycle path from each chain's last lockup latch to
``scan_out`` at the functional rate and spent its setup repair on it
(-216.6 ps at the tree, -182.1 ps after global routing, -198.7 ps in
sign-off). The flow's SDC now drops that setup check in func mode in the
flow's view only; sign-off holds ``scan_en`` low in func mode.

Figures
=======

The other figures are given below against release 1.2.1.

=======================================  =============  =============
Figure                                   1.2.1          signoff_09
=======================================  =============  =============
top power                                55.32 mW       55.35 mW
top hold, sign-off, FF                   +5.7 ps        +3.6 ps
flat hold, FF, func                      +5.7 ps        +3.6 ps
flat hold at SRAM inputs, FF             20.8 ps        22.9 ps
insertion, SS / FF                       513.8 / 326.0  514.9 / 324.4
skew over nine partitions, SS / FF       67.8 / 41.7    67.9 / 38.9
hold and delay buffers, top              2,670          2,873
=======================================  =============  =============

The hold buffer counts are both from the corrected table of run
top_hold_02. Release 1.2.1's 2,670 is its final netlist read again.
