=========================================
Run signoff_01: both levels to GDS
=========================================

Both levels were built from RTL to GDS from the frozen RTL (commit
``37d21dd``) with the flows of commit ``a064daf``, on 8 threads. The tile took
49 minutes and the top, with eight tile instances and its own clock trunk, 79.
Each level then went through a whole ``signoff run --record`` in both modes.
The tile's whole run carried retimed entries for its recoded state machines,
which made the RTL comparison worse (1,730 next states differ against 916
without them) and were then taken out. The top's crossing entry and bump
points were added after its whole run and checked by an ``--only`` run of
crossings and ir.

Ring hold
=========

The first tile run repaired hold with all 60 ps of margin at the ring inputs
and 20% of the period inside, and stopped at -21 ps after 1,040 buffers. At
FF the ring input registers are clocked about 25 ps after the mean arrival,
and the buffers that cover it cost 2.2 times their delay at SS. With 30% of
the period at the inputs and the margin split between outputs and inputs,
the clock-tree repair closed hold with 1,584 buffers and setup stayed met.

.. code-block:: text

   final |  1 | 1040 | 0 | +1.7% | -20.953 | -2846.675 | u_ret/in_q[16]$_DFF_P_/D
   final |  2 | 1584 | 0 | +2.5% |  10.011 |     0.000 | u_search/u_setup/captured_z[22]$_DFF_P_/SI

Top clock
=========

The tree builder made the strip's tree with the clock pin moved to the strip
centre, and the trunk, the column taps and the padded strip and turn branches
were built after it by ``flow/sd_top/clock_trunk.tcl``. A trial of the tree on
the placed top set the pads from the arrivals below, taking the tile's own
insertion (157 to 222 ps at SS) from its view.

=====================  ==================  ==================
Group                  SS, no pads (ps)    SS, 2 tile pads (ps)
=====================  ==================  ==================
tile registers (mid)   466                 498
strip registers        472 to 530          472 to 530
turn registers         448                 480
=====================  ==================  ==================

On the routed design the flat check read the results below. Insertion is
within 600 ps. Skew misses 100 ps at SS by 6.5 ps, because the configuration
registers are clocked early and the east tiles 24 ps after the west ones.

=============  ==========  ==========
Partition      SS (ps)     FF (ps)
=============  ==========  ==========
top            443 to 536  291 to 361
tiles 0, 1     482 to 530  308 to 345
tiles 2 to 5   503 to 550  325 to 361
tiles 6, 7     482 to 529  307 to 344
skew           106.5       70.6
=============  ==========  ==========

Results
=======

The table gives the main figures of the two sign-off runs.

====================  ===================  ===================
Figure                sd_tile              sd_top
====================  ===================  ===================
placed cells          34,228               30,935
utilization (own)     61.0% of core        53.9% of strip
setup slack           +29.9 ps (SS)        +13.2 ps (SS)
hold slack            +7.0 ps (FF)         -22.2 ps (SS)
clock latency         211 ps (SS)          462 ps (SS)
power at TT           3.56 mW              21.1 mW
static IR drop        0.18%                1.94%
DRC, LVS, routing     clean                clean
====================  ===================  ===================

Flat timing with both netlists and both SPEFs met every ring, turn, scan and
reset hop at SS and FF in both modes. Inside the strip, m_axis_tready into
the reorder valid map missed setup by 7.6 ps at SS, and scan_in[6] into the
QR unit's first scan flops missed hold by 1.5 ps (SS) and 3.1 ps (FF). The
gate-level scan shift passed every chain (tile 544 flops, top 4,793 and
4,794), the four-state reset run passed at both levels, and the own layout
checks met every target.

Not met or not run
==================

Every open item is in ``signoff/pending``. The tile's ECO stage
(``make tile-eco``) buffers the scan_out ports and splits the one net over
the slew limit. Its first run stopped on a scan pin without an access point
(DRT-1231). With that net routed afresh it was stopped once at 256 metal
spacing violations, and a third run, left to go on, reached no violations
after four passes and wrote its GDS in 22 minutes. On that database an
``--only slack,electrical,routing,clocks`` run passed electrical, routing
and clocks, and missed output setup by 5.8 ps from scan_lockup_2 through its
new port buffer to scan_out[2] at SS. The ECO database was not adopted,
because the top would then need its GDS and sign-off again.
The top's ECO was not run, because its detailed routing
alone took 58 minutes. The retimed entries that were tried for the
recoded state machines made the RTL comparison worse and were taken out.
