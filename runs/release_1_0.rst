=========================
Run release_1_0: release
=========================

Release 1.0 is commit ``af7e5a0``. Run signoff_04 (``runs/signoff_04.rst``)
ran ``make signoff`` in a clean clone of that commit and ended with both
levels at SIGNOFF PASS. On its build, ``signoff run --release`` then ran
once on each level, both at once, each with its own output folder outside
``build/signoff``, beside ``make handoff`` (run handoff_02):

.. code-block:: text

   signoff run signoff/sd_top.toml --release -j 8 --out build/release/sd_top
   signoff run signoff/sd_tile.toml --release -j 6 --out build/release/sd_tile

The top's run took 28 minutes (00:16 to 00:44 UTC) and the tile's 11
(00:16 to 00:27). A release applies the release bars: mutants and coverage
are judged by the top testbench alone, and nothing may be open.

Top
===

The tool's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=26843 die_area_um2=85967 core_area_um2=84606 cell_area_um2=3937.7 wire_length_um=1.9297e+05 power_mw=49.22 period_ns=1.176 setup_slack_ns=0.029668 hold_slack_ns=0.001941 timed_endpoints=17540 exceptions=6 excepted_endpoints=76 max_delays_ns=1.176
   SIGNOFF PASS sd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top passes every release bar. Its mutant draw left 8 survivors, 4 of
them in control logic, within both bars. Its ``levels`` check read the
tile's report of run signoff_04 in ``build/signoff/sd_tile``, the tile's
whole ``--record`` run, which says PASS. The tile's own ``--release`` report
lies outside ``build/signoff`` and fails (below), so the top's PASS rests on
the tile's sign-off and not on the tile's release bars. The ``record`` check
compared the run's figures with ``runs/signoff.csv`` and passed all 17 of its
items.

Tile
====

The tool's last lines, with the survivors of the draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 647 s
           fail control: 60 % (at least 70), 12 of 20 caught (3 others proved equivalent); see .../mutants/mutants.csv
           note: survivor 2 (all): rtl/sd_search.sv:693: the value after 'hold_cap_hit <= !exhausted;' stuck at 0, in the logic of u_search.hold_cap_hit
           note: survivor 5 (all): rtl/sd_fwd_stage.sv:74: 'beat_valid && !beat_factor' stuck at 1 in 'beat_valid && !beat_factor && !hop_zero', in the logic of u_fwd.out_d
           note: survivor 19 (all): rtl/sd_symbol_setup.sv:389: 'centre_next || setup_step[1]' stuck at 1 in 'centre_next || setup_step[1] || accept', in the logic of u_search.u_setup.u_centre_operand_gate.enable
           note: survivor 27 (all): rtl/sd_search.sv:691: u_search.hold_cap_hit inverted
           note: survivor 96 (control): rtl/sd_slot_queue.sv:117: ... in the logic of u_slots.g_entry[0].g_symbol[3].z_enable
           note: survivor 100 (control): rtl/sd_search.sv:253: 'taken && here' stuck at 1 ..., in the logic of u_search.store[1].walk.term_q
           note: survivor 101 (control): rtl/sd_search.sv:253: 'taken && here' stuck at 0 ..., in the logic of u_search.store[2].walk.term_q
           note: survivor 104 (control): rtl/sd_search.sv:329: 'next_level == 4'(l)' stuck at 1, in the logic of u_search.store[3].first_window.index_q
           note: survivor 106 (control): rtl/sd_slot_queue.sv:117: 'z_entry == 1'(e)' stuck at 1, in the logic of u_slots.g_entry[0].g_symbol[1].z_enable
           note: survivor 107 (control): rtl/sd_search.sv:693: u_search.final_cycle inverted ..., in the logic of u_search.hold_cap_hit
           note: survivor 111 (control): rtl/sd_symbol_setup.sv:642: 'stage == CENTRED' stuck at 1, in the logic of u_search.u_setup.u_root_list_gate.enable
           note: survivor 112 (control): rtl/sd_ret_stage.sv:44: u_ret.slot_busy stuck at 1 in '~slot_busy', in the logic of u_ret.result_ready
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_vector_interval_cycles=8 bench_latency_cycles=111 synth_cells=32232 die_area_um2=8065 core_area_um2=7681.4 cell_area_um2=4618.9 wire_length_um=1.4254e+05 power_mw=3.4866 period_ns=1.176 setup_slack_ns=0.027108 hold_slack_ns=0.008064 timed_endpoints=17848 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL sd_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Four of the survivor lines (96, 100, 101 and 107) and the path in the fail
line are shortened above (``...``), and the full lines are in the tool's
log. The tile fails one release bar: control mutants at
60% against 70% (12 of 20 caught by the top testbench alone, 3 proved
equivalent). The "all" bar passes at 26 of 30 (86.7% against 85%). Every
other check passed, and the ``record`` check, which a ``--record`` run does
not judge, compared 16 items with ``runs/signoff.csv`` and passed. The eight control survivors are
the same as in run signoff_03, and the specification's test section gives
for each the reason that no input within the interface exposes it; 96, 106,
107 and 112 are caught by the tile testbench, which a release does not
count. Three attempts to reach the bar from the top testbench failed (run
signoff_03), so the miss stays in ``signoff/pending`` as
``tile_release_mutants``, and release 1.0 is handed off with it open.

Not covered
===========

The runs used the default mutant draw of each level; no other ``--seed`` was
run for the release. The tile's release report was not offered to the top's
``levels`` check.
