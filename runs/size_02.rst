============================================================
Run size_02: cells by group in the QR unit and search engine
============================================================

The top without its tiles synthesizes to 26,843 cells and places at 30,969,
against about 16,000 planned. The tile synthesizes to 33,501 against about
28,000. This run splits the two largest modules, the QR unit (``u_qr``) and
the search engine (``u_search``), into groups of flops, multiplexers and
arithmetic. It then estimates what the top would save if the QR results left
their flops for the factor store. The estimate is below the 2,000 cells that
would justify an RTL change, so the RTL was left as it is.

Method
======

The netlists are the synthesis results of run signoff_02 (RTL of commit
``37d21dd``, unchanged at commit ``4173d40``, where this record was made).
Synthesis keeps the hierarchy, so the module totals come straight from the
flow's ``synth_stat.txt``. Inside a module, each flop is counted with its
array. Each combinational cell is counted with the flops or submodule inputs
that its fan-out cone reaches before the next flop, and a cell that reaches
several groups is given to one of them by a fixed order of the groups.
Module totals are exact, but the border between two neighbouring groups is
only as good as that order. Area is the Liberty area that Yosys ``stat``
reports, in um2. Placement adds buffers, and no group was counted after
placement.

The netlists were read into Yosys 0.69 as below, with the ten ASAP7 SS cell
libraries of the flow read by ``read_liberty -lib`` ahead of them.

.. code-block:: text

   read_liberty -lib fakeram7_128x64.lib
   read_liberty -lib fakeram_256x64.lib
   read_verilog build/sd_top/results/asap7/sd_top/base/1_2_yosys.v
   write_json top.json

   read_verilog build/sd_tile/results/asap7/sd_tile/base/1_2_yosys.v
   write_json tile.json

The cones were traced in the JSON by a short Python script that was run from
a scratch folder and is not kept in the repository. The grouping follows the
per-module utilization report that the first answer recommends in the
question "How to identify the areas of an FPGA design that use the most
resources and space?", taken one level further down, inside each module.

Top level
=========

The table below gives the top's synthesized cells by module, SRAMs and tiles
left out. The QR unit holds 71% of the top.

===================  ======
Module               Cells
===================  ======
u_qr                 19,104
u_factor_store       2,842
u_collector          2,171
u_dispatcher         1,546
u_stream_in          396
u_turn               341
u_config             224
u_vector_buffer      210
u_reset              8
top level            1
total                26,843
===================  ======

QR unit
=======

The QR unit's groups are given below. Every flop of the unit is a
``DFFHQNx1`` with an inverted output, so a register that leaves the unit
true, as the result registers do, costs one inverter a bit beside its flop.
The clock gates of an array are counted with it.

===============================================  ======  =====  ==========
Group                                            Cells   Flops  Area (um2)
===============================================  ======  =====  ==========
MAC multipliers, 8 partial products              8,272   216    989.65
MAC complex product adders                       2,081   76     250.20
MAC accumulator                                  1,201   80     144.77
MAC operand registers                            75      75     21.87
MAC pipeline (old entry, control)                113     41     15.11
working matrix flops, 16 x 36 bits               592     576    172.17
working matrix write select                      671     0      57.63
working matrix read multiplexer                  972     0      89.23
result registers Q, 16 x 24 bits                 784     384    132.98
result registers R off-diagonal, 6 x 24 bits     294     144    49.87
result registers R diagonal and inv, 8 x 12      200     96     34.29
Q read multiplexer                               552     0      53.92
projection registers and read multiplexer        253     108    45.81
operand select                                   370     0      34.19
rounding and saturation                          1,240   11     128.33
rsqrt normalization                              460     21     49.81
rsqrt seed table                                 195     15     21.91
rsqrt Newton step                                298     47     36.23
rsqrt reciprocal diagonal                        147     0      15.35
control, sequencer and decode                    334     63     42.20
total                                            19,104  1,953  2,385.52
===============================================  ======  =====  ==========

The multiply-accumulate takes 11,742 cells (61%), and its eight
partial-product multipliers alone take 8,272 (43%). The flop arrays with
their multiplexers come to 4,318 cells (23%). These are the working matrix
(2,235), the results with the Q read multiplexer (1,830) and the projections
(253). The seed table was turned into a ROM by synthesis, with the mantissa
register merged into its read port, which is why it holds 15 flops.

Search engine
=============

The search engine's groups are given below. The set-up groups are in
``u_setup`` and include the sum, centre, error and zig-zag modules that it
instantiates. The engine's own groups include ``u_decide``,
``u_refill_base`` and ``u_refill_zigzag``.

===============================================  ======  =====  ==========
Group                                            Cells   Flops  Area (um2)
===============================================  ======  =====  ==========
level store flops, 8 levels                      783     775    228.10
level store write select                         2,192   0      198.71
level store read multiplexer                     1,488   0      141.61
window and decision                              799     53     89.71
refill path                                      1,093   57     125.14
set-up operands                                  592     0      48.30
best leaf and result registers                   467     133    66.39
engine control                                   98      20     14.13
set-up cancellation multipliers                  4,197   72     506.58
set-up centre multipliers                        4,133   68     497.24
set-up residual units                            1,355   0      150.26
set-up squares                                   1,346   0      152.22
set-up residual bases                            636     92     88.87
set-up zig-zag enumerators                       232     0      24.25
set-up interference store                        430     132    64.13
set-up received vector registers                 547     280    106.37
set-up root and window registers                 651     271    103.77
set-up control                                   49      4      6.93
total                                            21,088  1,957  2,612.70
===============================================  ======  =====  ==========

The search engine holds 63% of the tile. The rest is the rotation (6,717),
the factor banks (2,695), the slot queue (2,020), the forward and return
stages (671 and 298) and 12 cells at the tile level. The two multiplier
groups of the set-up take 8,330 cells (40%). The level store with its write
select and read multiplexer takes 4,463 (21%). The write select is the
larger part, because the fields of a level are loaded from the root, the
set-up or the window under conditions of their own, and a field that is
not written holds through a multiplexer behind the level's one clock gate.
The tile's RTL was not part of this run, so no change to the level store
was studied.

QR results and the factor store
===============================

The QR unit keeps Q, R and inv in 624 bits of flops until the factor store
copies them into its SRAM in 14 writes after done. The chapter "Lattice FPGA
Architecture and Resource Modelling", section 2 ("From RTL to resource
figures: conversion methods"), prefers block memory for an array above 256
bits. Here the SRAM already holds the same data, so the flops were
candidates for removal.

The table below gives the cells that a direct write would remove. The
factor store's image word select is the multiplexer that picks each SRAM
word out of the 672-bit image.

==============================================  ======  ==========
Removed                                         Cells   Area (um2)
==============================================  ======  ==========
result registers Q                              784     132.98
result registers R off-diagonal                 294     49.87
result registers R diagonal and inv             200     34.29
Q read multiplexer                              552     53.92
factor store image word select                  1,212   117.43
total                                           3,042   388.49
==============================================  ======  ==========

A direct write cannot store a result on its own. The macro
(``fakeram7_128x64``) has no write mask, and the factor image interleaves the
columns. Q(r, k) lies in beat r at bit 24k, so the four values of a column
fall into four beats. The even word of a beat is complete only after column
2 and the odd word after column 3. R(3, 3) and inv(3), written in the last
column, complete beats 4 and 6 in the same way. Each of the 30 fields must
then be merged into its word by a read and a write, and six fields
(Q(r, 2), R(0, 1) and R(1, 3)) straddle two words. That is 36 word updates
and 72 port cycles a matrix, with four Q fields arriving on four
consecutive cycles. The port also serves the staged row writes, which
cannot wait, and the broadcasts, which run while the next matrix is
factored. Projections and updates still need Q of the current column, so
96 bits of it stay in flops.

The logic that a direct write adds was written as a sketch and synthesized
with Yosys (``synth -flatten``, ``dfflegalize``, ``dfflibmap``,
``abc -D 1176`` on the LVT libraries). It holds the current column of Q with
its 4:1 read, a queue of field number and value, the read-modify-write
sequencer, a 64-bit word register and the field merge. Its enabled flops
were mapped with hold multiplexers, and the design's clock gates would
remove at most about 280 of them. Port arbitration and the field numbering
in the QR unit were left out, and they could only add cells.

=========================  ======  ==========  =============  ==============
Queue depth                Added   Area (um2)  Saving         Saving (um2)
=========================  ======  ==========  =============  ==============
4 entries                  1,630   219.43      1,412          169.06
8 entries                  2,134   282.91      908            105.58
=========================  ======  ==========  =============  ==============

Even with 4 entries and every hold multiplexer replaced by a clock gate,
the saving stays near 1,700 cells, below the 2,000 that the change had to
reach. Four entries would be enough only if the QR results took the port
ahead of a broadcast, which would move the factor beats on the forward bus
and the L + 19 derivation in the specification's section "Shortest block at
full throughput". Reading Q from the store instead of from flops meets the
same port, and the QR sequencer has no stall with which to wait for it, so
that variant was not estimated.

The RTL, the model and the specification were left unchanged. No bench,
mutant or coverage run belongs to this record, and the throughput (8.00
cycles a vector) and latency (111 cycles) of run signoff_02 stand.

What was not done
=================

No group was counted after placement, and the group borders rest on the
cone order described above. The sketch was not simulated, so its cell count
is an estimate of size only. The largest groups found, the QR unit's
multipliers and the set-up's cancellation and centre multipliers, were not
studied for savings in this run.
