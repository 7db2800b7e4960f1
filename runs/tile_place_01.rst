===============================================
Run tile_place_01: tile placement at 1.176 ns
===============================================

The tile was synthesized with scan flops swapped in, placed at 1.176 ns and
timed at the slow corner with placement parasitics. The first run missed
setup by 402 ps. Every failing endpoint lay in the search engine's set-up
pipeline (``u_search/u_setup``), grouped as below.

.. code-block:: text

   29  -402.3  u_search/step[*]     -> u_search/u_setup/partial_10[*]
   14  -392.1  u_search/step[*]     -> u_search/u_setup/real_target[*]
    1  -390.3  u_search/step[*]     -> u_search/u_setup/square[*].real_residual[1]
    1  -350.7  u_search/vector_bank -> u_search/u_setup/square[*].imag_residual[1]
    5  -333.9  u_search/step[*]     -> u_search/u_setup/imag_centre_q[*]

The worst path spent about 270 ps in the step decode and operand select,
through buffered fan-out, before its multiplier started, and the bank select
fed the centre and residual arithmetic directly. The flow's stock adder map
then built every adder from ripple chains of ``FAx1`` and ``HAxp5`` cells.

The set-up pipeline was restructured without changing the cycle schedule.
The step flags became one-hot registers set from the next-state logic, the
bank select was moved into capture registers, and the refill's zig-zag and
indices were moved into the decision cycle. Adds and products were written as
carry-save trees with a parallel-prefix adder. The search then placed at
-63 ps, and the rotation unit's products became the worst paths at -82 ps,
again on ripple chains. Leaving the adder map empty, as at the top, and
setting ``CHILDREN_PER_CYCLE`` to 1 for size closed the tile within 0.5 ps.

The table below gives the runs that decided this (slow corner, placement
parasitics, cell counts at synthesis).

======  ===  ==========  ==========  ========  =========  ===========
Run     C    Adder map   Cells       WNS (ps)  TNS (ps)   Utilization
======  ===  ==========  ==========  ========  =========  ===========
A       2    stock       31,038      -402.3    -47,928    59.6%
B       2    stock       34,835      -82.4     -1,268     .
C       1    empty       33,418      -0.47     -0.47      54.9%
======  ===  ==========  ==========  ========  =========  ===========

Run C placed in an outline derived for the earlier RTL, so the outline was
derived again from its area for 58% (86.832 x 92.880 um). At C = 2 with the
empty adder map the tile synthesized to 40,422 cells. That run was stopped
before placement, because C = 1 was chosen for size.

In that outline (run tile D of the run table) the tile placed at 57.7% with
a WNS of -4.37 ps, and only registered ring outputs missed, against their 80%
budget:

.. code-block:: text

   ret_out[55] (output)     200.20  204.57   -4.37 (VIOLATED)
   fwd_out[90] (output)     200.20  200.97   -0.77 (VIOLATED)
   fwd_out[79] (output)     200.20  200.87   -0.67 (VIOLATED)

   u_ret/ret_out[55]/CLK (SDFHx1_ASAP7_75t_L)      0.0
   u_ret/ret_out[55]/QN                          139.9   fanout 2, 15.6 fF
   u_ret/_369_/Y (INVx1_ASAP7_75t_L)             162.7
   output578/Y (BUFx2_ASAP7_75t_L)               204.2

The output register is a weak scan flop driving its own scan path and the
port buffer, so sizing it up closes these paths.

Not run here: the clock tree, hold repair, routing and the fast corner. An
earlier clock tree run of the tile (run tile_cts_01) found ring-input hold
misses that are still open.
