=================================================
Run top_hold_01: hold margin at the SRAM inputs
=================================================

Release 1.0 left the block's worst hold at +1.9 ps at FF, on ``wd_in[27]``
of the reorder SRAM (run signoff_04). The SRAM views are typical only, and
the SDC's 10% derate on them lengthens their delay arcs but not their setup
and hold checks, so an SRAM input should hold more than the registers'
inputs do. The target is 15 ps at FF for every SRAM input, in the top's
sign-off and in flat timing.

Two trials rebuilt the top from synthesis to GDS in the working checkout,
on 8 flow threads, with the routed tile of release 1.0 (its flow inputs are
unchanged). Each was judged by ``signoff run signoff/sd_top.toml --only
timing``, by flat timing at SS and FF in both modes, and by the hold buffer
table. Builds repeat exactly at a fixed thread count, so the third change
below went into run signoff_05 without a trial of its own.

Before
======

Flat timing now has an SRAM group, which times every input pin of the four
SRAMs for hold and fails under 15 ps at FF. Run on the build of release 1.0
it failed, as it must:

.. code-block:: text

   sram inputs fast func: 253 pins timed, 99 under 15 ps of hold
   MISS  fast   func  hold   sram  inputs               1.9  u_collector/u_reorder/u_macro/wd_in[27]
   flat timing fast func: 1 groups failed, 168 s

The hold buffer table read only scalar pins, so it saw the SRAMs' ``we_in``
and ``ce_in`` but not their address and data buses, and counted the buffers
in front of those as serving no register. Read bit by bit, the release 1.0
netlist has 127 hold buffers at SRAM inputs, where the table gave none.

Trial 1: SRAM hold margin
=========================

The flow now holds every SRAM input 20 ps beyond the clock's 10 ps of hold
uncertainty, by a clock uncertainty on the SRAM clock pins that only the
flow sets (``SRAM_HOLD_MARGIN`` in ``flow/sd_top/config.mk``). OpenSTA's
``write_sdc`` carries it into the later stages. Repair after the tree
found 764 hold endpoints and inserted 1,761 buffers, against 616 and 1,671
in release 1.0. Every SRAM input then held at least 20.9 ps at FF in flat
timing, and timing passed, but ``electrical`` failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 93 s
           fail slew/func/SS: 16 pins over; worst u_factor_store/_4493_/A2 0.3232 ns (at most 0.32), u_factor_store/_4472_/A2 0.3232 ns (at most 0.32)

The net is driven by a BUFx5 that repair placed before the tree, with 69
loads across the factor store. Repair with a 20% margin leaves at most
0.256 ns, and the routed net reached 0.323 ns. Release 1.0's worst slew was
0.305 ns (``u_turn``), so the top's nets ran close to the limit already.
Repair now aims 30% below it.

Trial 2: slew margin of 30%
===========================

With ``SLEW_MARGIN = 30`` the stronger drivers gave more hold endpoints:
repair after the tree inserted 2,252 buffers. Sign-off's timing group passed
every check, electrical included. Flat timing met every SRAM input but
missed three port paths at FF:

.. code-block:: text

   ok    fast   func  hold   sram  inputs              20.8  u_collector/u_reorder/u_macro/wd_in[2]
   MISS  fast   func  hold   worst all                -10.1  u_collector/output_count[0]$_SDFFE_PP0P_/D
   MISS  fast   shift hold   worst all                 -7.4  u_collector/output_count[0]$_SDFFE_PP0P_/D

The path starts at ``m_axis_tready``, and the top's sign-off reads it at
+7.9 ps. Both read the SDC's port budgets from the register nearest the
mean clock arrival, but the top's sign-off takes its mean over the top's
own registers, and flat timing, which loads the tiles' netlists, over every
register of the detector. At FF flat timing's reference register clocked
the input 7.8 ps earlier (269.8 against 277.6 ps early), and the path read
18 ps less hold. Two more collector endpoints behind ``m_axis_tready`` read
-1.7 and -0.1 ps, and the input stream's worst +5.2 ps. The flow now also
repairs hold at the stream inputs 20 ps before the mean arrival
(``PORT_HOLD_MARGIN``), as it already did for ``scan_in``.

Results
=======

The table gives the figures of each build in ps. Sign-off's are those of
``--only timing``, the SRAM rows come from flat timing, and the buffer
counts from the hold buffer table of the final netlist.

===============================  ============  ==========  ==========
Figure                           signoff_04    Trial 1     Trial 2
===============================  ============  ==========  ==========
SRAM inputs, worst hold, FF      1.9           20.9        20.8
SRAM inputs under 15 ps, FF      99 of 253     0           0
SRAM inputs, worst hold, SS      .             92.8        88.4
Sign-off setup, SS               +29.7         +30.7       +31.3
Sign-off hold, FF                +1.9          +5.5        +4.5
Worst slew, SS (ns)              0.305         0.323       0.297
Flat setup, SS                   +24.5         +14.5       +32.0
Flat hold, FF                    +1.9          +5.5        -10.1
Hold buffers, final              1,074         1,243       1,508
Hold buffers at SRAM inputs      127           206         269
Strip utilization                52.8%         .           53.8%
===============================  ============  ==========  ==========

Trial 1 ran from 04:40 to 05:32 UTC and trial 2 from 05:40 to 06:29. The
trials' databases were not kept as releases, and the trials were not run
through the rest of sign-off. In particular the clock check over the nine
partitions was not run on trial 2. Run signoff_05 then built trial 2's
tree and found 123.7 ps of skew at SS, because the 30% margin at placement
had moved the strip's clock sinks before balancing. The 30% margin now
applies only to the repair on global-route parasitics (run signoff_06).
