====================================================
Run ring_gate_01: ring registers that load on change
====================================================

In the tile's sign-off power of release 1.2.1 (4.248 mW at the workload
run), the 336 ring pin flops of ``u_fwd`` and ``u_ret`` take 0.36 mW, about
1.05 uW each and almost all of it clock-pin power, because they load in
every cycle. In the workload run idle forward beats repeat the last payload
and ``ret_in`` stays at zero, so most of those loads write the value that
the register already holds.

Change
======

The payload of each ring register, every bit but valid, is now clocked
through ``sd_clock_gate`` with ``test_mode`` as test enable. A slice loads
when its next value differs from the stored one, or in reset. The valid bits
keep their reset and load in every cycle, and every register keeps its name.
The tile testbench compares both ring outputs in every cycle, random idle
payloads included, and passes unchanged.

The table below gives the share of cycles in which each gate opens in the
workload run (3,175 cycles), counted in an RTL simulation of the tile
testbench.

==================  =====  ==========  ================
Register            Bits   Loads       Share of cycles
==================  =====  ==========  ================
``u_fwd.in_q``      111    418         13.2%
``u_fwd.out_q``     111    754         23.7%
``u_ret.in_q``      55     9           0.3% (reset)
``u_ret.out_q``     55     106         3.3%
==================  =====  ==========  ================

At 1.05 uW a flop the payload flops drop from about 349 uW to 45 uW. Ten
gates clocked in every cycle cost roughly 20 uW, so the tile should save
about 0.28 mW (6.6%). This is an estimate from the per-flop figure. No
layout was routed and no sign-off power was run.

Grouping
========

One gate per register was tried first. Its compares map to an XNOR and five
levels of OR4 and OR5 cells, because synthesis sees no input delay and maps
them for area. After the clock tree the input gates missed setup, while
every other endpoint of the tile met it:

.. code-block:: text

                 127.0 1303.0   clock network delay (propagated)
                       1268.0 ^ u_fwd/u_in_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
                 -37.5 1230.5   library setup time
                        -76.1   slack (VIOLATED)

The gate's clock pin is reached at about 127 ps, against a mean of 247 ps
at the registers, because the tree hangs the gate high enough to balance
its own branch. The input registers were therefore cut into slices of 24
bits (forward payload) and 20 bits (decisions), with one more slice for the
remaining fields of each bus. The output registers keep one gate each,
because their compare starts at ``in_q`` and has more than 390 ps to spare.
A separate slice for the hop count of ``u_fwd.out_q`` would save about
9 uW more and was left out.

The table below compares the three RTL versions. Slack is that of the worst
ring input gate at SS. The trials ran the tile flow to the clock tree on 4
threads rather than the pinned 8, so a full build will differ in detail.

================================================  ===========  =================  ==============
Figure                                            Release      One gate           Sliced input
                                                  1.2.1 RTL    per register       registers
================================================  ===========  =================  ==============
cells at synthesis                                32,232       32,533             32,787
cells of ``u_fwd`` and ``u_ret``, gates aside     969          1,490              1,461
clock gates                                       50           54                 60
input gate slack, synthesis, ideal clock (ps)     .            +67.2              +127.6
input gate slack, global placement (ps)           .            +27.3              +92.3
input gate slack after the tree and repair (ps)   .            -76.1              -20.3
tile WNS after the tree and repair (ps)           0            -73.1              -12.5
hold buffers inserted after the tree              1,600        1,373              1,528
instances after the tree, taps aside              33,667       .                  34,234
================================================  ===========  =================  ==============

The sliced registers add 492 cells and 10 clock gates to the two stages.
The tile total rose by 555 because the search engine, whose RTL did not
change, mapped to 53 more cells in this synthesis.

Open timing
===========

Seven of the eight input gates still miss setup after the tree, by 1.0 to
20.3 ps. The worst path carries three hold buffers on the port net, ahead
of the input buffer that feeds both the register and the compare:

.. code-block:: text

   1081.7 ^ fwd_in[39] (in)
   1106.3 ^ hold4202/Y (BUFx2_ASAP7_75t_L)
   1128.2 ^ hold3498/Y (BUFx2_ASAP7_75t_L)
   1151.2 ^ hold2920/Y (BUFx2_ASAP7_75t_L)
   1177.7 ^ input315/Y (BUFx2_ASAP7_75t_L)
   1219.0 v u_fwd/_1011_/Y (XNOR2x2_ASAP7_75t_L)
   1262.2 v u_fwd/_1022_/Y (OR5x1_ASAP7_75t_SL)
                         -20.3   slack (VIOLATED)

The hold delay is needed only at the register's D pin. The gates' clock
pins are still reached about 116 ps before the mean. Closing these paths
is left to the flow: hold buffers on the register branch alone, gates hung
lower in the tree, or a compare mapped for delay. Nothing was routed, so
no figure here is sign-off's.

Checks
======

``make unit`` passes, with a new ring stage unit bench that changes each
bit of ``fwd_in`` and ``ret_in`` alone. The tile and top runs of ``signoff
run --only lock,design,bench,coverage`` pass, at 99.6% of lines and 99.1%
of branches in the tile and 99.8% and 99.2% in the top. Sign-off's gatesim
passes every run on the synthesized tile netlist from three random starts
and from all ones, and could not run on a final netlist. The tile flow
through global placement passes its floorplan and scan checks with 4,346
scan flops in eight chains of 543 and 544.

The tile's mutants stand at 29 of 30 and 14 of 20 in control logic by the
tile testbench alone, as in release 1.2.1, in three runs. The only mutant
drawn in the new logic, ``u_ret.out_change`` stuck at 1, is proved
equivalent. Mutant 109 (108 in release 1.2.1) is proved equivalent by the
spread proof against its 11 s processor limit. It took 6.8 to 9.5 s in
these runs and 7.2 and 7.9 s on the release 1.2.1 RTL in this session. In
one run of the single-gate version it passed the limit and survived, which
left 13 of 20.

A compare that misses one bit is not caught by the tile testbench, which
never changes one payload bit alone. Five such faults were made in copies of the RTL.
The tile testbench caught the hop bit of the forward output compare
(workload run) and a sequence bit of the forward header compare (deep run),
and missed a payload bit of a forward input slice, a decision bit of a
return input slice and a decision bit of the return output compare. The
ring stage unit bench fails on all five.

Decision
========

The change was made on a side branch and not merged, so its RTL and unit
bench are not in the repository. The tile's goal is met by the other items
of run power_01, and the input gates would need flow work at the ring
inputs, where the tile's hold budget is tightest.
