==================================================
Run signoff_05: first make signoff of release 1.1
==================================================

``make signoff`` ran in a fresh clone of commit ``481a344`` with an empty
build folder and an empty HOME, on 8 flow threads, from 06:39 to 08:17 UTC
(98 minutes). It carried the tile's own design bench, the SRAM and
stream-input hold margins and a 30% slew margin at every repair of the top
(run top_hold_01). Both levels ended SIGNOFF PASS, and every own check
passed but one: the clock check over the nine partitions missed its skew
limit at SS.

.. code-block:: text

   built tile
   ok    signoff_tile
   SIGNOFF PASS sd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   built top
   ok    flat_timing
   FAIL  clock_skew (see build/signoff_logs/clock_skew.log)
   ...
   SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's final database, netlist, DEF, LEF and Liberty views have the same
SHA-256 sums as those of run signoff_04, so the tile of release 1.0 stands.

Clock skew
==========

The top's own registers spread from 453.2 to 576.9 ps at SS, which the
check reads as 123.7 ps of skew against 100:

.. code-block:: text

   corner part    sinks   min_ps  mean_ps   max_ps
   slow   top      3549    453.2    526.6    576.9
   slow   tile0    4354    460.5    488.5    507.9
   ok    slow   insertion    576.9 ps  limit   600  latest u_qr/g_matrix_row[2].g_matrix_column[3].entry_im[10]$_DFF_P_/CLK
   MISS  slow   skew         123.7 ps  limit   100  earliest u_turn/fwd_beat[13]$_DFF_P_/CLK

The earliest sinks are the turn registers, on their padded branch from the
column-3 tap, and the latest the QR unit's. With the 30% slew margin at
placement, repair sized and buffered the strip differently, and the tree
builder left the strip's latest sink at 617.5 ps before balancing, against
596.6 ps in release 1.0. The balance then raised the strip in four rounds
(24 stages, release 1.0 took 15). Its second round put two stages on
``clkbuf_0_clk`` and overshot its ceiling of 605.6 ps, and the strip ended
from 554.1 to 650.2 ps:

.. code-block:: text

   [INFO FLW-0964] strip clock before round 1: 403.9 to 617.5 ps, floor 570.6, ceiling 605.6
   [INFO FLW-0965] clkbuf_0_clk                                                  2 stages   543.0 to  570.8 ps
   [INFO FLW-0964] strip clock before round 3: 537.1 to 649.6 ps, floor 570.6, ceiling 605.6
   [INFO FLW-0966] strip clock balanced with 24 stages: 554.1 to 650.2 ps

The QR register above took its clock through six balance stages, where
release 1.0 had none. The first trial of run top_hold_01, with a 20% margin,
balanced the strip with 11 stages from 522.1 to 575.0 ps. Its second trial,
with 30%, had this run's tree, but only its timing was checked. The fix keeps
20% for placement and the tree and aims the repair on global-route
parasitics 30% below the slew limit, which is where the slew net of the
first trial could be met (run signoff_06).

Other results
=============

Flat timing met every group at both corners and in both modes. Every SRAM
input held at least 21.4 ps at FF (``u_vector_buffer/u_high/u_macro/addr_in[5]``),
against 1.9 ps in release 1.0, and the stream inputs met hold in flat timing.
The figures below are those of the top's sign-off, flat timing and the hold
buffer table.

=================================  ============  ============
Figure                             signoff_04    signoff_05
=================================  ============  ============
Top setup, SS (ps)                 +29.7         +25.7
Top hold, FF (ps)                  +1.9          +4.4
Flat setup, SS (ps)                +24.5         +28.7
Flat hold, FF (ps)                 +1.9          +4.4
SRAM inputs, worst hold, FF (ps)   1.9           21.4
Skew, nine partitions, SS (ps)     69.1          123.7
Insertion, SS (ps)                 531.6         576.9
Hold buffers                       1,074         1,701
Hold buffers at SRAM inputs        127           269
Hold buffers at stream inputs      390           586
Strip utilization                  52.8%         53.9%
Power at TT (mW)                   49.2          55.4
=================================  ============  ============

The top's power counts each tile at the power of the tile's own sign-off
run. The tile's workload is now its own bench's, which drives ``u_tile0``'s
ring at full throughput, and gives 4.25 mW against 3.49 mW from the top
testbench, so the eight tiles add 6.1 mW of the top's 6.2 mW rise.

The layout checks, scan shift through all eight chains, the four-state
reset runs, the scan_in proof and the self-tests passed. The build was
superseded by run signoff_06, and no ``--release`` run was made on it.
