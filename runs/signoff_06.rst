============================================
Run signoff_06: make signoff of release 1.1
============================================

``make signoff`` ran in a fresh clone of commit ``d24c177`` with an empty
HOME, on 8 flow threads, from 08:22 to 09:29 UTC (67 minutes). Its build
folder held only the tile of run signoff_05, and the script kept it because
the content of every tile input was unchanged (the same inputs hash,
``12099177...``). That tile is byte for byte the tile of release 1.0 (run
signoff_05 compared their SHA-256 sums). The run rebuilt the top from synthesis and ended with both
levels at SIGNOFF PASS and every own check passed:

.. code-block:: text

   kept  tile (inputs unchanged)
   ok    signoff_tile
   SIGNOFF PASS sd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   built top
   ok    flat_timing
   ok    clock_skew
   ok    layout_checks
   ok    scan_shift
   ok    reset_x
   ok    gate_selftest
   ok    check_selftest
   ok    scan_in_proof
   ok    proof_selftest
   ok    flat_selftest
   ok    hold_buffers
   ok    signoff_top
   SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The one change from run signoff_05 is the slew margin. Placement and the
tree keep the 20% of release 1.0, and the repair on global-route parasitics
aims 30% below the limit. The tree builder and the balance then gave the
strip of the first trial of run top_hold_01 (11 stages, 522.1 to 575.0 ps),
and the global-route repair met 9 slew nets with 15 buffers:

.. code-block:: text

   [INFO FLW-0966] strip clock balanced with 11 stages: 522.1 to 575.0 ps
   repair_design -verbose -slew_margin 30
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 9 nets.

Results
=======

The table gives the top's figures of the three builds. Sign-off's come from
``report.json``, the SRAM and skew rows from flat timing and the clock
check, and the buffers from the hold buffer table.

=================================  ============  ============  ============
Figure                             signoff_04    signoff_05    signoff_06
=================================  ============  ============  ============
Top setup, SS (ps)                 +29.7         +25.7         +27.5
Top hold, FF (ps)                  +1.9          +4.4          +5.7
Flat setup, SS (ps)                +24.5         +28.7         +18.3
Flat hold, FF (ps)                 +1.9          +4.4          +5.7
SRAM inputs, worst hold, FF (ps)   1.9           21.4          20.8
Skew, nine partitions, SS (ps)     69.1          123.7         67.9
Skew, nine partitions, FF (ps)     44.1          77.9          40.4
Insertion, SS (ps)                 531.6         576.9         513.8
Worst slew, SS (ns)                0.305         .             0.300
Placed cells                       29,009        30,810        29,913
Hold buffers                       1,074         1,701         1,465
Hold buffers at SRAM inputs        127           269           206
Hold buffers at stream inputs      390           586           604
Strip utilization                  52.8%         53.9%         53.3%
SLVT share                         11.0%         10.3%         10.6%
IR drop                            1.94%         1.98%         1.97%
Power at TT (mW)                   49.2          55.4          55.3
=================================  ============  ============  ============

Every SRAM input holds at least 20.8 ps at FF in flat timing, on
``wd_in[23]`` of the reorder SRAM, with none of the 253 under 15 ps. A
session on sign-off's own layout and FF parasitics of the top
(``build/signoff/sd_top/layout/final.odb`` and ``parasitics/FF.spef``), with
the project SDC in each mode and the tile's Liberty views, gave the same
20.8 ps on the same pin in func and in shift. The worst flat setup,
+18.3 ps at SS, ends in the reorder valid map
(``u_collector/valid_map[255]``), and
the worst hold, +5.7 ps at FF in both sign-off and flat timing, is a scan
hop of the QR unit (``u_qr/g_off_diagonal[5].entry[22]``).

The rise in power comes from the tiles. The top counts each tile at the
power of the tile's own sign-off run, which now comes from the tile's own
workload run (4.25 mW against 3.49 mW from the top testbench before), and
eight tiles add 6.1 mW.

The scan shift passed all eight chains at both levels (tile 543 and 544
flops, top 4,785 to 4,794), the four-state reset runs passed at both levels
for 4 and 16 cycles, and the ring pin offsets are 0.000 um over 1,056 pairs.
The top's mutant draw caught 26 of 30 and 16 of 20 in control logic, as in
release 1.0.

Not covered
===========

The tile was not rebuilt in this run. The empty-build rebuild of the tile
was last made by run signoff_05 of this release, whose tile equals it. The
SRAM figure of the top's sign-off comes from a session of the project's
own, because sign-off's hold report lists only the worst paths of the
block. The ECO stage did not run.
