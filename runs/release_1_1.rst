=========================
Run release_1_1: release
=========================

Release 1.1 is commit ``d24c177``. Run signoff_06 (``runs/signoff_06.rst``)
ran ``make signoff`` in a clean clone of that commit and ended with both
levels at SIGNOFF PASS and every own check passed. On its build, in the
same clone, ``signoff run --release`` ran first on the tile, with its report
where the top's ``levels`` check reads it, and then on the top, beside
``make handoff`` (run handoff_03):

.. code-block:: text

   signoff run signoff/sd_tile.toml --release -j 6 --out build/signoff/sd_tile
   signoff run signoff/sd_top.toml --release -j 8 --out build/release/sd_top

The tile's run took 7 minutes (09:41 to 09:48 UTC) from commit ``750bfd3``
of the clone, whose commits after ``d24c177`` change no build input or
configuration. A release applies the release bars: mutants and coverage are
judged by each level's design bench alone, and nothing may be open.

Tile
====

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 397 s
           note: survivor 19 (all): rtl/sd_symbol_setup.sv:389: 'centre_next || setup_step[1]' stuck at 1 in 'centre_next || setup_step[1] || accept', in the logic of u_search.u_setup.u_centre_operand_gate.enable
           note: survivor 96 (control): rtl/sd_slot_queue.sv:117: 'z_write & (z_entry == 1'(e)) & (z_index == 2'(k))' stuck at 1 in 'reset | (z_write & (z_entry == 1'(e)) & (z_index == 2'(k)))', in the logic of u_slots.g_entry[0].g_symbol[3].z_enable
           note: survivor 100 (control): rtl/sd_search.sv:253: 'taken && here' stuck at 1 as the condition of 'if (taken && here) begin', in the logic of u_search.store[1].walk.term_q
           note: survivor 101 (control): rtl/sd_search.sv:253: 'taken && here' stuck at 0 as the condition of 'if (taken && here) begin', in the logic of u_search.store[2].walk.term_q
           note: survivor 104 (control): rtl/sd_search.sv:329: 'next_level == 4'(l)' stuck at 1, in the logic of u_search.store[3].first_window.index_q
           note: survivor 106 (control): rtl/sd_slot_queue.sv:117: 'z_entry == 1'(e)' stuck at 1, in the logic of u_slots.g_entry[0].g_symbol[1].z_enable
           note: survivor 111 (control): rtl/sd_symbol_setup.sv:642: 'stage == CENTRED' stuck at 1, in the logic of u_search.u_setup.u_root_list_gate.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_vector_interval_cycles=64 bench_latency_cycles=89 synth_cells=32232 die_area_um2=8065 core_area_um2=7681.4 cell_area_um2=4618.9 wire_length_um=1.4254e+05 power_mw=4.248 period_ns=1.176 setup_slack_ns=0.027108 hold_slack_ns=0.008064 timed_endpoints=17848 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile passes every release bar. Its design bench is now the tile
testbench, and by it alone the draw caught 29 of 30 and 14 of 20 in control
logic, with 3 more proved equivalent. Mutant 108's proof took 7.23 s of its
11 s processor limit. The survivors are those of the specification's test
section. The ``record`` check compared 16 figures with ``runs/signoff.csv``,
written by the tile's ``--record`` run of signoff_06, and passed. The pending
row ``tile_release_mutants`` of release 1.0 is retired.

Top
===

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1202 s
           note: survivor 5 (all): rtl/sd_qr.sv:483: bit 1 of a constant inverted in 'return 12'h7FF;', in the logic of u_qr.coupling_re (Yosys's $mux, pin B, bit 1 of 2)
           note: survivor 18 (all): rtl/sd_search_centre.sv:32: u_tile6.u_search.u_setup.u_real_centre.target[7] stuck at 0 in 'inverse[k] ? 36'(signed'(target)) << k : '0', in the logic of u_tile6.u_search.u_setup.u_real_centre.u_sum.rows (Yosys's $mux, pin B, bit 7 of 22)
           note: survivor 19 (all): rtl/sd_vector_buffer.sv:41: u_vector_buffer.read_go stuck at 1 in 'write_valid | read_go', in the logic of u_vector_buffer.u_high.enable
           note: survivor 28 (all): rtl/sd_search.sv:253: u_tile3.u_search.remain_index[0] inverted in 'if (taken && here) begin', in the logic of u_tile3.u_search.store[5].walk.index_q (Yosys's $mux, pin B, bit 0 of 5)
           note: survivor 94 (control): rtl/sd_search.sv:329: 'setup_end && next_level == 4'(l)' inverted as the condition of 'end else if (setup_end && next_level == 4'(l)) begin', in the logic of u_tile1.u_search.store[1].first_window.term_q
           note: survivor 96 (control): rtl/sd_search.sv:253: 'taken && here' inverted as the condition of 'if (taken && here) begin', in the logic of u_tile0.u_search.store[3].walk.term_q
           note: survivor 102 (control): rtl/sd_search.sv:253: 'taken && here' stuck at 1 as the condition of 'if (taken && here) begin', in the logic of u_tile7.u_search.store[3].walk.symbol_q
           note: survivor 112 (control): rtl/sd_search.sv:166: 'phase == HOLD' stuck at 0 in 'final_cycle || phase == HOLD', in the logic of u_tile7.u_search.result_load
   PASS  drc          3 of 3 items passed, 1460 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
           note: the deck ran on 176 of the die's 880 windows; --seed draws others
           note: 113563 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26843 die_area_um2=85967 core_area_um2=84606 cell_area_um2=4005 wire_length_um=1.9527e+05 power_mw=55.323 period_ns=1.176 setup_slack_ns=0.027514 hold_slack_ns=0.00571 timed_endpoints=17540 exceptions=6 excepted_endpoints=76 max_delays_ns=1.176
   SIGNOFF PASS sd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top passes every release bar (30 checks). Its mutant draw by the top
testbench caught 26 of 30 and 16 of 20 in control logic. Its ``levels``
check read the tile's ``--release`` report above in ``build/signoff/sd_tile``,
which passed. The run took 24 minutes (09:48 to 10:13 UTC), beside
``make handoff``.

Read-back
=========

The hand-off views of both levels read back as below (run handoff_03,
``reports/readback.rpt`` of the hand-off folder). "least" and "most" are the
view's least and most pessimism over each port group in ps, a negative
value being optimistic.

.. code-block:: text

   Views read back against the routed levels, func mode, ps
   signed off: the routed level with the project SDC, as signoff times it (derates, parasitics, one corner)
   view: the early and late views of the corner, read with -min and -max under a wrapper with the hand-off SDC
   least, most: the view's least and most pessimism over the group (a negative value is optimistic)

   level    corner  port group     figure                     view     signed off  least   most    verdict
   sd_tile  slow    fwd_in         hold                       93.95    93.95       +0.002  +0.012  ok
   sd_tile  slow    fwd_in         setup                      90.61    90.61       +0.002  +0.012  ok
   sd_tile  slow    fwd_out        clock to output, longest   407.62   407.61      +0.002  +0.012  ok
   sd_tile  slow    fwd_out        clock to output, shortest  286.18   286.18      +0.002  +0.012  ok
   sd_tile  slow    ret_in         hold                       86.33    86.32       +0.002  +0.012  ok
   sd_tile  slow    ret_in         setup                      64.17    64.16       +0.002  +0.012  ok
   sd_tile  slow    ret_out        clock to output, longest   395.31   395.30      +0.002  +0.012  ok
   sd_tile  slow    ret_out        clock to output, shortest  288.57   288.58      +0.002  +0.012  ok
   sd_tile  slow    rst_n          hold                       72.58    72.58       +0.002  +0.002  ok
   sd_tile  slow    rst_n          setup                      73.58    73.57       +0.008  +0.011  ok
   sd_tile  slow    scan_in        hold                       49.34    49.34       +0.001  +0.011  ok
   sd_tile  slow    scan_in        setup                      116.56   116.56      +0.001  +0.011  ok
   sd_tile  slow    scan_out       clock to output, longest   919.47   919.46      +0.002  +0.012  ok
   sd_tile  slow    scan_out       clock to output, shortest  853.12   853.12      +0.003  +0.012  ok
   sd_tile  slow    clk            latency, fall, latest      257.80   257.79      +0.011  +0.011  ok
   sd_tile  slow    clk            latency, fall, earliest    169.14   169.15      +0.003  +0.003  ok
   sd_tile  slow    clk            latency, rise, latest      253.63   253.62      +0.006  +0.006  ok
   sd_tile  slow    clk            latency, rise, earliest    170.13   170.14      +0.012  +0.012  ok
   sd_tile  fast    fwd_in         hold                       74.95    74.94       +0.002  +0.012  ok
   sd_tile  fast    fwd_in         setup                      43.97    43.96       +0.002  +0.012  ok
   sd_tile  fast    fwd_out        clock to output, longest   225.47   225.47      +0.002  +0.012  ok
   sd_tile  fast    fwd_out        clock to output, shortest  165.49   165.50      +0.002  +0.012  ok
   sd_tile  fast    ret_in         hold                       74.63    74.62       +0.002  +0.012  ok
   sd_tile  fast    ret_in         setup                      29.71    29.70       +0.002  +0.012  ok
   sd_tile  fast    ret_out        clock to output, longest   223.34   223.33      +0.002  +0.012  ok
   sd_tile  fast    ret_out        clock to output, shortest  167.77   167.78      +0.002  +0.012  ok
   sd_tile  fast    rst_n          hold                       65.62    65.62       +0.005  +0.010  ok
   sd_tile  fast    rst_n          setup                      34.34    34.33       +0.008  +0.010  ok
   sd_tile  fast    scan_in        hold                       47.35    47.35       +0.002  +0.011  ok
   sd_tile  fast    scan_in        setup                      58.60    58.59       +0.002  +0.011  ok
   sd_tile  fast    scan_out       clock to output, longest   776.55   776.54      +0.002  +0.012  ok
   sd_tile  fast    scan_out       clock to output, shortest  740.90   740.91      +0.003  +0.012  ok
   sd_tile  fast    clk            latency, fall, latest      153.70   153.69      +0.011  +0.011  ok
   sd_tile  fast    clk            latency, fall, earliest    100.83   100.83      +0.003  +0.003  ok
   sd_tile  fast    clk            latency, rise, latest      149.10   149.09      +0.012  +0.012  ok
   sd_tile  fast    clk            latency, rise, earliest    99.95    99.95       +0.002  +0.002  ok
   sd_top   slow    m_axis_tdata   clock to output, longest   591.87   591.87      +0.002  +0.012  ok
   sd_top   slow    m_axis_tdata   clock to output, shortest  491.54   491.55      +0.002  +0.012  ok
   sd_top   slow    m_axis_tready  hold                       298.87   298.86      +0.005  +0.011  ok
   sd_top   slow    m_axis_tready  setup                      196.73   196.72      +0.010  +0.012  ok
   sd_top   slow    m_axis_tvalid  clock to output, longest   644.71   644.71      +0.004  +0.006  ok
   sd_top   slow    m_axis_tvalid  clock to output, shortest  546.74   546.75      +0.007  +0.010  ok
   sd_top   slow    rst_n          max delay slack            1128.50  1128.51     +0.007  +0.007  ok
   sd_top   slow    s_axis_tdata   hold                       315.32   315.31      +0.001  +0.012  ok
   sd_top   slow    s_axis_tdata   setup                      -102.77  -102.78     +0.002  +0.012  ok
   sd_top   slow    s_axis_tready  clock to output, longest   680.93   680.92      +0.004  +0.009  ok
   sd_top   slow    s_axis_tready  clock to output, shortest  580.49   580.50      +0.008  +0.011  ok
   sd_top   slow    s_axis_tuser   hold                       306.23   306.22      +0.003  +0.012  ok
   sd_top   slow    s_axis_tuser   setup                      2.48     2.48        +0.003  +0.009  ok
   sd_top   slow    s_axis_tvalid  hold                       291.98   291.98      +0.007  +0.010  ok
   sd_top   slow    s_axis_tvalid  setup                      10.96    10.95       +0.006  +0.009  ok
   sd_top   slow    scan_in        hold                       281.91   281.91      +0.002  +0.012  ok
   sd_top   slow    scan_in        setup                      -76.77   -76.78      +0.002  +0.010  ok
   sd_top   slow    scan_out       clock to output, shortest  1188.41  1188.42     +0.002  +0.010  ok
   sd_top   slow    clk            latency, fall, latest      551.55   551.54      +0.008  +0.008  ok
   sd_top   slow    clk            latency, fall, earliest    401.83   401.83      +0.008  +0.008  ok
   sd_top   slow    clk            latency, rise, latest      531.07   531.06      +0.006  +0.006  ok
   sd_top   slow    clk            latency, rise, earliest    381.67   381.67      +0.005  +0.005  ok
   sd_top   fast    m_axis_tdata   clock to output, longest   364.34   364.34      +0.002  +0.012  ok
   sd_top   fast    m_axis_tdata   clock to output, shortest  308.33   308.33      +0.002  +0.012  ok
   sd_top   fast    m_axis_tready  hold                       224.02   224.01      +0.009  +0.010  ok
   sd_top   fast    m_axis_tready  setup                      88.57    88.56       +0.007  +0.009  ok
   sd_top   fast    m_axis_tvalid  clock to output, longest   399.03   399.02      +0.004  +0.008  ok
   sd_top   fast    m_axis_tvalid  clock to output, shortest  343.33   343.33      +0.003  +0.008  ok
   sd_top   fast    rst_n          max delay slack            1150.07  1150.08     +0.007  +0.009  ok
   sd_top   fast    s_axis_tdata   hold                       225.91   225.90      +0.002  +0.012  ok
   sd_top   fast    s_axis_tdata   setup                      -83.60   -83.60      +0.002  +0.012  ok
   sd_top   fast    s_axis_tready  clock to output, longest   411.55   411.55      +0.007  +0.008  ok
   sd_top   fast    s_axis_tready  clock to output, shortest  354.69   354.69      +0.004  +0.007  ok
   sd_top   fast    s_axis_tuser   hold                       219.34   219.34      +0.003  +0.009  ok
   sd_top   fast    s_axis_tuser   setup                      -33.33   -33.34      +0.004  +0.010  ok
   sd_top   fast    s_axis_tvalid  hold                       218.43   218.43      +0.006  +0.010  ok
   sd_top   fast    s_axis_tvalid  setup                      -29.59   -29.60      +0.009  +0.012  ok
   sd_top   fast    scan_in        hold                       205.58   205.58      +0.003  +0.011  ok
   sd_top   fast    scan_in        setup                      -73.52   -73.52      +0.002  +0.011  ok
   sd_top   fast    scan_out       clock to output, shortest  964.28   964.29      +0.002  +0.012  ok
   sd_top   fast    clk            latency, fall, latest      346.77   346.76      +0.008  +0.008  ok
   sd_top   fast    clk            latency, fall, earliest    254.24   254.25      +0.007  +0.007  ok
   sd_top   fast    clk            latency, rise, latest      331.77   331.77      +0.004  +0.004  ok
   sd_top   fast    clk            latency, rise, earliest    246.03   246.03      +0.004  +0.004  ok

   Hand-off SDC against the project SDC, routed levels, slack of every timed port

   level    mode   corner  checks  largest slack change  at                         sign-off reference                                                hand-off reference                                                  verdict
   sd_tile  func   slow    1412    -0.687                fwd_out[104] max rise      u_rotation/q_re[3]$_DFF_P_/CLK                                    u_rotation/y_re[4]$_DFF_P_/CLK                                      ok
   sd_tile  func   fast    1412    -0.686                scan_in[0] max rise        u_search/store[3].walk.symbol_q[0]$_DFFE_PP_/CLK                  u_rotation/y_re[4]$_DFF_P_/CLK                                      ok
   sd_tile  shift  slow    1412    -0.686                fwd_out[0] max fall        u_rotation/q_re[3]$_DFF_P_/CLK                                    u_rotation/y_re[4]$_DFF_P_/CLK                                      ok
   sd_tile  shift  fast    1412    -0.686                fwd_in[102] max fall       u_search/store[3].walk.symbol_q[0]$_DFFE_PP_/CLK                  u_rotation/y_re[4]$_DFF_P_/CLK                                      ok
   sd_top   func   slow    650     -4.244                scan_out[0] min rise       u_qr/g_matrix_row[2].g_matrix_column[0].entry_im[10]$_DFF_P_/CLK  u_qr/g_matrix_row[1].g_matrix_column[0].entry_re[2]$_SDFF_PP0_/CLK  ok
   sd_top   func   fast    650     -4.248                s_axis_tdata[10] min fall  u_turn/ret_beat[19]$_DFF_P_/CLK                                   u_qr/g_matrix_row[1].g_matrix_column[0].entry_re[2]$_SDFF_PP0_/CLK  ok
   sd_top   shift  slow    666     -4.244                scan_out[5] min fall       u_qr/g_matrix_row[2].g_matrix_column[0].entry_im[10]$_DFF_P_/CLK  u_qr/g_matrix_row[1].g_matrix_column[0].entry_re[2]$_SDFF_PP0_/CLK  ok
   sd_top   shift  fast    666     -4.248                s_axis_tdata[10] min fall  u_turn/ret_beat[19]$_DFF_P_/CLK                                   u_qr/g_matrix_row[1].g_matrix_column[0].entry_re[2]$_SDFF_PP0_/CLK  ok

   sd_top slow: the view session left out 'set_timing_derate -early 0.9 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]'
   sd_top slow: the view session left out 'set_timing_derate -late 1.1 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]'
   sd_top slow: the view session left out 'set_false_path -setup -to [get_pins {u_tile*/scan_in[*]}]'
   sd_top fast: the view session left out 'set_timing_derate -early 0.9 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]'
   sd_top fast: the view session left out 'set_timing_derate -late 1.1 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]'
   sd_top fast: the view session left out 'set_false_path -setup -to [get_pins {u_tile*/scan_in[*]}]'
   read-back: PASS, 0 misses

Not covered
===========

The runs used the default mutant draw of each level; no other ``--seed`` was
run for the release. The tile of release 1.1 was not rebuilt from an empty
folder in run signoff_06, which kept the tile of run signoff_05 (the same
SHA-256 sums as release 1.0's).
