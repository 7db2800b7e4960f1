=====================================================
Run tile_power_01: tile clock power and clock rule
=====================================================

The tile of release 1.2.1 draws 4.248 mW at TT on the sign-off workload,
1.100 mW of it in the clock network. Its tree held only BUFx12f, 528 of
them, and 70 sit upstream of the clock gates, where they switch every
cycle. This run rebuilt the tile from its placed database with smaller
tree buffers, its own clock wiring rule and a step that removes buffers
without a load, and judged it by sign-off's power, timing, routing and
clock groups.

The placed database was that of a build of commit ``1d6bc9e`` (the same
RTL and placement settings as release 1.2.1). The tree, route and final
stages ran on 8 threads, then ``make tile-views`` and ``signoff run
signoff/sd_tile.toml --only power,timing,routing,clocks``. The route stages
ran twice, once with each version of the clock rule below, on the same
tree.

1. Clock Tree
=============

The tree builder uses its root buffer at the root and at the first
fan-out of every gated branch, which drives 3 to 25 flops directly. Its
other levels take the characterized buffer of the list and its register
leaves the sink buffer. With ``-root_buf BUFx6f`` as well, the tree step
read 233 to 293 ps of insertion at SS against 219 to 265 ps for the
release tree, one more delay buffer on the gated branches, and 1,708 hold
buffers against 1,600. The root buffer therefore stays BUFx12f:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
     -root_buf BUFx12f_ASAP7_75t_L -buf_list "BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L"
     -sink_clustering_buffer BUFx4f_ASAP7_75t_L
   [INFO CTS-0050] Root buffer is BUFx12f_ASAP7_75t_L.
   [INFO CTS-0051] Sink buffer is BUFx4f_ASAP7_75t_L.
   [INFO CTS-0049] Characterization buffer is BUFx6f_ASAP7_75t_L.

The table below compares the routed trees. Insertion is the late arrival
at the 4,354 register clock pins, with extracted parasitics, in a session
of one corner each.

===============================  ======================  ======================
Figure                           Release 1.2.1           This run
===============================  ======================  ======================
tree buffers                     528 BUFx12f             375 BUFx12f,
                                                         112 BUFx6f, 57 BUFx4f
buffers upstream of the gates    70 BUFx12f              25 BUFx12f, 4 BUFx6f,
                                                         69 BUFx4f
dummy loads                      314                     328
insertion, SS (ps)               206.2 to 253.6          213.3 to 256.1
skew, SS (ps)                    47.5                    42.7
insertion, FF (ps)               118.1 to 149.1          121.8 to 149.6
skew, FF (ps)                    30.9                    27.8
mean arrival, sign-off, SS (ps)  214.7                   218.2
mean arrival, sign-off, FF (ps)  127.8                   127.7
clock slew at flops, TT (ps)     41.1                    34.3
hold buffers                     1,660                   1,560
===============================  ======================  ======================

2. Clock Wiring Rule
====================

The tree's own rule doubles the spacing from M1 up, and the router tapers
it to the default at the pins. Given its own wiring back with no edit
(``scripts/readback/route_readback.tcl``, first pass), the router reads
spacing violations at those tapers. The tree is now built without a rule,
and ``flow/common/clock_rule.tcl`` gives the 179 trunk and branch nets the
rule ``clock_trunk`` before global routing. The 416 leaf nets keep the
default. With double spacing from M3, one violation was left, at an M3
taper beside VDD, at the same place as in the release tile. The clock nets
run on M4 to M6 (``MIN_CLK_ROUTING_LAYER``) and use M3 only in short pin
stacks (118 um of the ruled nets' wire, against 3,816 um on M4 and M5),
so the rule was moved up to M4.

The table below gives the first pass of the read-back on each routed
database.

=======================================  ==========  ===========================
Database                                 Violations  Layers
=======================================  ==========  ===========================
release 1.2.1, tree's rule from M1       217         M1 26, M2 190, M3 1
``clock_trunk``, double from M3          1           M3 1
``clock_trunk``, double from M4          0           .
=======================================  ==========  ===========================

.. code-block:: text

   [INFO FLW-0955] clock_trunk rule on 179 trunk and branch nets, 416 leaf nets on the default rule
   [INFO FLW-0990] readback: 0 fill cells taken out
   [INFO DRT-0199]   Number of violations = 0.

``readback_tapers.py`` placed all 217 release violations and the one of
the first rule within 60 nm of a tapered shape. Each route stage ended at
0 violations, and sign-off's routing check passed.

3. Buffers Without a Load
=========================

``flow/common/dead_buffers.tcl`` runs before detailed routing in the tile
and the top. In this build it removed nothing:

.. code-block:: text

   [INFO FLW-0951] 0 buffers and inverters without a load removed, 0 nets rerouted, 328 clock dummy loads kept

On the release 1.2.1 top's ``5_1_grt.odb``, in a scratch session that
wrote nothing, it removed the six buffers that run eco_02 removed by hand
(``place2355`` to ``place2360``) and kept the 232 dummy loads.

4. Sign-off
===========

The table below compares the sign-off figures with those of release
1.2.1 (run signoff_08).

=============================  =============  ==========  ==========
Figure                         Release 1.2.1  Rule at M3  Rule at M4
=============================  =============  ==========  ==========
power, TT (mW)                 4.248          4.061       4.061
clock (mW)                     1.100          0.914       0.914
sequential (mW)                1.022          1.022       1.022
combinational (mW)             2.126          2.125       2.125
leakage (mW)                   0.096          0.095       0.095
setup, SS (ps)                 +27.1          +24.1       +23.8
hold, FF (ps)                  +8.1           +7.5        +7.1
wire length (um)               142,538        142,442     142,331
=============================  =============  ==========  ==========

Both worst paths are ring output registers against their port budget
(``fwd_out[87]`` for setup, ``fwd_out[22]`` for hold). The clock network
lost 0.186 mW, and the tile is 0.241 mW above the 3.82 mW target. With
OpenSTA's default activity at TT, 0.55 mW of the tree's power is upstream
of the gates, most of it in the leaf nets of the 390 ungated flops and
the 50 gates, and 0.15 mW behind them.

Not run: the sign-off groups other than power, timing, routing and
clocks (DRC, LVS, antenna, IR drop, gate-level simulation, equivalence
among them), the top with this tile and its flat timing and partition
skew, and ``make signoff``. ``runs/signoff.csv`` still holds release
1.2.1's figures.
