==================================================
Run power_01: power breakdown and recovery plan
==================================================

Release 1.3 must bring the block's power at the capped workload down by a
tenth at each level: at most 3.82 mW for the tile and 49.8 mW for the top,
against 4.248 and 55.32 mW in release 1.2.1. The breakdown below is
sign-off's power report of the first build of the new base (run signoff_09,
commit ``1d6bc9e``, before any recovery change). The tables were written by
``scripts/power_breakdown.py`` from each level's sign-off folder, and the
hold buffers by ``scripts/hold_buffers.py`` from the final top netlist.

That build's tile is release 1.2.1's, byte for byte in its placed and
routed databases and DEF. Its top lost the ``scan_out`` gates in the scan
stitch (see run signoff_09), which moves none of the figures below by more
than 0.03 mW.

Breakdown
=========

Power by class is sign-off's ``*_power_mw`` figures at TT, from each level's
own workload run. At the top, ``macro`` holds the eight tiles at the tile's
figure, the SRAMs' own Liberty power and the 2 mW per SRAM that the limits
add.

=====================  =========  =========
Class (mW)             Tile       Top
=====================  =========  =========
clock network          1.100      1.967
sequential             1.022      1.120
combinational          2.126      0.604
macro                  .          51.657
  tiles (8 x 4.248)    .          33.984
  SRAMs, Liberty       .          9.673
  SRAMs, added         .          8.000
total                  4.248      55.349
  of which leakage     0.096      0.601
=====================  =========  =========

Power by module is ``power/instances.tsv`` summed over the hierarchy. The
tile's own cells are its clock tree and the buffers that repair adds at
its top level.

=====================================  =======  ========
Tile module                            Cells    mW
=====================================  =======  ========
u_search/u_setup (set-up unit)         12,021   1.193
tile's own cells                       3,049    1.136
u_search, outside the set-up unit      6,926    0.744
u_rotation                             6,408    0.658
u_fwd (forward ring stage)             475      0.262
u_ret (return ring stage)              290      0.128
u_banks                                2,660    0.064
u_slots                                1,902    0.063
=====================================  =======  ========

=====================================  =======  ========
Top module                             Cells    mW
=====================================  =======  ========
u_vector_buffer (2 SRAMs)              487      4.909
u_collector (reorder SRAM)             2,349    2.834
u_factor_store (factor SRAM)           3,150    2.469
top's own cells                        2,608    1.985
u_qr                                   18,501   0.658
u_dispatcher                           1,502    0.220
u_turn                                 446      0.213
u_stream_in                            760      0.068
=====================================  =======  ========

The clock network's cells by kind, by instance name, are given below.
Delay cells are the tree builder's ``delaybuf`` stages and the flow's
balance and pad stages.

===================  =================  =================
Clock cells          Tile (count, mW)   Top (count, mW)
===================  =================  =================
buffers              51, 0.537          117, 1.275
delay cells          19, 0.132          57, 0.438
dummy loads          314, 0.049         227, 0.133
clock gates          50, 0.026          62, 0.023
===================  =================  =================

The top's hold and delay buffers are filed by the endpoints they serve
(2,873 in all, 0.11 mW).

=================  =========  ===========
Endpoint class     Buffers    Endpoints
=================  =========  ===========
input stream       604        693
SRAM inputs        1,419      358
ring ports         25         21
scan hops          349        266
other              476        2,833
=================  =========  ===========

Three lines decide the plan. Each SRAM's clock pin takes 1.345 pJ at each
edge, rise and fall, whether the macro is enabled or not, so a macro that
is clocked every cycle takes 2.29 mW, and the four give the whole 9.67 mW
of SRAM Liberty power. In the tile, the set-up unit's arithmetic and the
clock tree's BUFx12f cells (about 5 uW of internal power each) are the
largest items. The 336 ring pin registers, clocked every cycle, take
0.37 mW.

Plan
====

Each change is listed with the report line that gives its reason and the
saving expected before the build.

====  ==================================================  ===================================================  ===============
Item  Change                                              Reason                                               Expected (mW)
====  ==================================================  ===================================================  ===============
S1    A clock gate on each SRAM's clock, opened in every  SRAMs 9.67 mW from their Liberty, 1.345 pJ at       -6 to -7
      cycle that may access it and by ``test_mode``       each clock edge whatever the enable
T1    The level store's fields gated at the grain of      u_search outside the set-up 0.744 mW; 2,192 write    -0.10 to -0.20
      their load conditions, with no hold multiplexers    select cells (run size_02); 124 store* buffers
T2    The centre operand register takes the root's        centre units 0.236 mW, swung to the root's           -0.08 to -0.12
      operands only while the root waits for its centre   operands and back at every set-up
T3    The set-up's cancellation operands and residual     fold sums 0.175, cancel sums 0.188 and residual      -0.10 to -0.20
      units hold their inputs where no result is read     units 0.101 mW
T4    The tile's clock tree takes BUFx4f at its leaves    clock buffers 0.537 mW and delay cells 0.132 mW,     -0.15 to -0.25
      and BUFx6f at inner levels, BUFx12f at the roots    BUFx12f everywhere
T5    The 48 cells that drive nothing removed in the      run signoff_03                                       area only
      RTL, and a check for them in every netlist
S2    No stream-input hold margin in the top's flow,      604 buffers at the input stream                      about -0.03
      once flat timing refers the port budgets as
      sign-off does (run top_hold_02)
S3    Buffers that drive nothing removed before           release 1.1: place2355 to place2360                  none
      detailed routing, at both levels
S4    Clock trunk and branch nets on an own rule,         run eco_02: the router's read-back finds 256         none
      default spacing on M1 to M3, double from M4         violations at tapered clock shapes
====  ==================================================  ===================================================  ===============

With S1 alone the top is expected at about 49 mW with its tiles unchanged.
T1 to T4 together are expected to take the tile to 3.6 to 3.8 mW, which
leaves little margin against 3.82 mW, so the set-up unit's operand holds
(T3) were added to the plan with the tile's clock tree (T4).

Not taken
=========

- Gating the ring pin registers on the valid bit. The locked tile testbench
  checks ``fwd_out`` and ``ret_out`` against the forwarded input in every
  cycle, random idle payload included, so the payload must pass every
  cycle. A gate that opens only when the next value differs keeps the
  outputs exact, and was tried (run ring_gate_01): it saves about 0.28 mW,
  but after the clock tree 7 of its 8 input gates missed setup by 1 to
  20 ps, because the gates' clock arrives about 118 ps before the
  registers' and the compare follows the ports' hold buffers. It was not
  taken.
- The rotation unit's multipliers. Their operand, product and accumulator
  registers are gated already and load only in the 16 busy cycles of a
  vector.
- Threshold voltage. The tile's leakage is 0.096 mW and the top's
  0.601 mW, 0.516 mW of it in the SRAMs.
- The top's clock tree (buffers 1.275 mW, delay cells 0.438 mW). Smaller
  leaf buffers would save some 0.4 mW, but the top's tree is balanced by
  hand against the tiles' latency, and the top's goal is met without it.
- The SRAM hold margin. It stays at 20 ps over the clock's uncertainty,
  because routing took about 9 ps of the flow's estimate at the SRAM
  inputs in release 1.2.1 (30 ps repaired, 20.8 ps in flat timing).

Review
======

The plan was read against the requirements and the specification in a
review kept apart from its writing, before the RTL changes were merged. The
review ran cycle-by-cycle comparisons of the release search unit against
the changed level store and two readings of T2 (Verilator, random traffic,
200,000 cycles a seed), OpenSTA at SS on synthesized tile netlists with
ideal clocks, and Liberty look-ups. No layout, sign-off or gate-level run
was made in the review. The findings and their disposition are given
below. Those that changed the design or flow are rows 33 to 41 of the
design review.

====  =============================================================  ==========================================================
No.   Finding                                                        Disposition
====  =============================================================  ==========================================================
1     An ICGx1 driving a 25 fF SRAM clock pin alone gives about      The flow swaps the four SRAM gates to ICGx4 before the
      130 ps and 270 ps of slew at SS                                tree (design review row 33)
2     An SRAM margin of 15 ps would leave the 15 ps rule about       Margin kept at 20 ps (row 34)
      6 ps after routing
3     Removing the stream margin changes a check the project         Kept, as release 1.3 requires; flat timing's port
      writes                                                         reference has its own self-test case (row 31)
4     The reorder SRAM's gate enable comes from ``m_axis_tready``     Seen at the clock tree, -24.8 ps; the gate takes its own
                                                                     enable without the handshake (row 35)
5     The SRAM gates leave ``reset`` out of their enable              The SRAMs hold no reset state; the specification's rule
                                                                     names the exception (row 36)
6     S1 function, test mode and power reason                         Nothing found
7     T1 function: 4 seeds, no mismatch; using ``start_enable``       Nothing found; the gates keep ``start``
      for the level 0 and 1 targets mismatches
8     Decision outcome now drives 22 gate enables (+499 ps at         Tile sign-off slack at SS (row 37)
      synthesis, ideal clocks)
9     The removed select logic was observed by scan; its              Not fixed: no project check measures stuck-at coverage
      replacement drives gate enables only                           (row 38)
10    Redundant ``reset`` terms in the new enables give               The merged draw: 29 of 30 and 18 of 20 by the tile's own
      equivalent mutants                                             bench
11    Utilization drifts down with the removed cells                  Placement figures of run signoff_10
12    T2 sound; the reload while the root waits must stay; "loaded   T2 keeps that reload; the reason above is corrected
      most cycles" was wrong
13    Isolation would sit on the set-up unit's tightest paths        T3 uses registered step signals only (row 39)
14    Smaller tile clock buffers move the tile's latency, which       Top skew over nine partitions and flat timing (row 40)
      the top balances against
15    The top clock tree's "not taken" reason is weak                 Kept out: the top's goal does not need it
16    Ring registers: a gate on a changed value keeps the outputs     Tried, not taken (run ring_gate_01)
      exact
17    Rotation and threshold voltage                                  Nothing found
18    The plan's module sums and its top estimate were off            Tables above rebuilt from the tool's output
19    The dead-cell check finds only the last cell of a dead chain    The flow's removal repeats until none is left; the check
                                                                     is listed as a weakness (row 41)
20    S3                                                              Nothing found
21    The new rule doubles spacing on M4 and up, where the tile's     Sign-off timing and the read-back of run readback_01
      clock runs, and is set after the tree is built
====  =============================================================  ==========================================================
