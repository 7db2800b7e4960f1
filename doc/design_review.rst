.. ----------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their fixes
.. ----------------------------------------------------------------------

=====================================
Jackstay-SD detector: design review
=====================================

1. Scope
========

Each fault below was shown with a concrete failing case. Severity is high where
decisions are lost or wrong without any sign, and medium where the design hangs,
misses a target or holds only under one reading of a rule. Rows rated low
are risks named in a review without a failing case. Rows 1 to 10 were
found in the plan before design started, rows 11 to 13 during the first
implementation, row 14 in the tile's route trial (run tile_route_01), rows
15 to 21 in the reports of the first two sign-off runs (signoff_01 and
signoff_02), and rows 22 to 27 in the hand-off and release runs of release
1.0 (handoff_02 and release_1_0) and the trials and first sign-off of
release 1.1 (top_hold_01 and signoff_05). Row 28 was found in the scan
ports of release 1.1 (run eco_01), rows 29 and 30 in the ECO of release
1.2 (run eco_02), and rows 31 and 32 in the flat timing of release 1.2.1
(run top_hold_02). Rows 33 to 41 were found in the review of the power
recovery plan of release 1.3 and its trials (run power_01), and row 42 in
the first build of that base (run signoff_09). Rows 43 to 47 were found
in the ports, numerics, test controls and CI check of release 1.3. Rows 8, 9 and 13 were found from delay and drop estimates and
have since been shown at layout.

2. Findings
===========

The table below gives each failing case, its severity, the fix now in the
specification and the test or run that must show it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Output held off while vectors keep arriving. Credits return at once,
       so sequence 256 (0 in 8 bits) lands on an unsent reorder entry.
     - high
     - Sequence numbers are issued only while fewer than 256 decisions are
       unsent (9-bit pointers).
     - Bench run with the output stalled for more than 256 decisions.
   * - 2
     - A cap below the first-descent length leaves no leaf.
     - medium
     - The first descent takes D = 20 cycles, and the configuration decoder
       raises any cap below D to D.
     - Bench run at caps 1, 20 and 64, and the model self-test.
   * - 3
     - Decisions at the cap depend on a cycle schedule that the plan left
       open, so RTL and model disagree on every capped vector.
     - high
     - The specification fixes the cost of every search step, and the model
       counts the same cycles with ``CHILDREN_PER_CYCLE`` as its parameter.
     - Workload run compared bit-exact with the model, and the leaf-cycle
       table of the model self-test.
   * - 4
     - Search set-up in series with the search gives 8.375 cycles a vector.
     - medium
     - The root of the next vector is set up during the current search, and
       its first decision follows in the next cycle.
     - Workload run, ``FIGURE vector_interval_cycles`` at most 8.00.
   * - 5
     - Asynchronous reset assertion conflicts with full scan, since no ASAP7
       scan flop has a reset pin.
     - medium
     - Two-flop synchronizer without reset, then a reset that is synchronous
       at both edges, with a stated delay and minimum length.
     - Reset runs of the bench and the four-state reset simulation.
   * - 6
     - A closed clock gate keeps a stale slot valid through reset.
     - medium
     - Every clock gate's enable includes the reset.
     - Bench run with reset while every tile holds two vectors.
   * - 7
     - Vectors before the first matrix fill the buffer or take the next
       block's factors.
     - medium
     - Each buffered vector keeps the tag of the last matrix, and vectors
       before the first matrix after reset are accepted and dropped.
     - Bench run with vectors before any matrix.
   * - 8
     - Turn registers clocked from the passing trunk see the edge about
       0.45 ns before the tiles.
     - medium
     - The turn registers take the clock from the column-3 tap through a
       branch padded to the tile insertion.
     - Flat timing at both corners and the nine-partition clock check of
       make signoff (runs signoff_02 and signoff_03).
   * - 9
     - Three SRAMs at 2 mW in about 2,100 um2 form an IR drop hot spot.
     - medium
     - A VDD and a VSS bump over the SRAM column, with source points spread
       under each 16 um pad.
     - The ``ir`` check of the top (1.94% in run signoff_02).
   * - 10
     - The top's utilization holds only when taken over the strip.
     - medium
     - The top's utilization is its own cells and SRAMs over the strip's
       core, and the floorplan check computes exactly that.
     - Floorplan check in CI.
   * - 11
     - A reset after rows 0 and 1 of a matrix makes every later matrix
       start on the wrong row, because no beat marks row 0.
     - high
     - The fourth beat kind marks the first row of a matrix. It always
       restarts the row count, and other rows are dropped until it arrives.
     - Bench run with reset in the middle of a matrix, decisions correct
       from the next matrix on.
   * - 12
     - Four matrices with no vectors between them fill every factor area and
       hang the input, because the end of a block is undefined.
     - medium
     - A block retires once a later matrix is complete and none of its
       vectors is buffered or in a tile. Block length only limits the
       vectors of a block and never delays retirement.
     - Bench run with successive matrices and no vectors, and the model
       self-test.
   * - 13
     - Port budgets read from the clock pin leave about 33 ps for the output
       path at the planned insertion, and inputs need over 550 ps of hold
       delay.
     - medium
     - The port budgets count from the mean clock arrival at the port
       registers, as the specification's limits state. The integration notes
       require the modem to clock its interface registers at that arrival.
     - The port budgets of the top's sign-off and flat timing (runs
       signoff_02 and signoff_03).
   * - 14
     - Ring inputs with 20% of the period in the tile and 60 ps of hold
       margin. At FF the ring input registers are clocked about 25 ps after
       the mean arrival, and buffers cost 2.2 times their FF delay at SS, so
       no buffer count met hold at FF and setup at SS (hold -21 ps after
       1,040 buffers).
     - medium
     - Ring inputs keep 30% of the period in the tile and outputs 20%. The
       60 ps between neighbours is split, 30 ps held by each output and
       30 ps allowed at each input.
     - The tile's slack check at both corners and the flat timing of the
       ring paths.
   * - 15
     - Whole gated branches of the strip arrive apart, each tight in
       itself, because the tree builder hangs every gate's subtree with its
       own latency guess. Skew over nine partitions was 97.5 ps at SS
       against 100 (run signoff_02).
     - medium
     - After the trunk, ``clock_balance.tcl`` puts whole buffer stages
       ahead of every strip branch whose earliest register is more than
       35 ps before the strip's latest.
     - The nine-partition clock check of make signoff (runs signoff_03 and
       signoff_04).
   * - 16
     - 3,650 hold buffers at the top after the tree, 2,500 of them on scan
       hops between gated branches and about 600 on the input stream's
       registers, which sat late against the mean arrival that the port
       budgets count from.
     - medium
     - Scan flops are stitched by clock gate within each chain's band, and
       the input stream's gate hangs on the strip root 25 ps below the
       others. The table's count of hold buffers at SRAM inputs was wrong
       until row 26.
     - The hold buffer table of make signoff (runs signoff_03 and
       signoff_04).
   * - 17
     - The functional-mode setup false path into ``u_tile*/scan_in`` rested
       on an integration rule only.
     - medium
     - ``scan_in_proof.sh`` proves on the routed tile that with ``scan_en``
       at 0 nothing depends on ``scan_in``, and fails on a copy with one
       scan enable tied high.
     - make signoff (runs signoff_03 and signoff_04).
   * - 18
     - The tile's control mutants stand at 12 of 20 by the top testbench
       alone, against 14, which a release judges.
     - medium
     - New caps vectors past the constellation edge. The eight survivors
       are listed in the specification's test section with the reason that
       no input within the interface exposes each.
     - The tile's ``signoff run --release`` (runs signoff_03 and
       release_1_0). Closed by row 22.
   * - 19
     - The top placed 30,969 cells against an estimate of 16,000, and the
       QR unit holds its working matrix and results in flops.
     - medium
     - Accounting by group (run size_02). Moving the QR results into the
       factor store would save at most about 1,700 cells, because the
       store's words interleave columns and lack a write mask, so the RTL
       stays and the planned sizes are corrected to the measured ones.
     - Run size_02 and the specification's design section.
   * - 20
     - 339 tile cells drove nothing after synthesis. The search adders'
       kept prefix level got driver cells of its own, and the centre and
       error sums built low bits that nobody reads.
     - medium
     - The kept level is gone and the sums leave out the unread bits (48
       cells remain, in constant padding of the factor banks and two narrow
       users of the set-up's sums).
     - Tile synthesis and the structure check (run signoff_03).
   * - 21
     - The flat timing check had no committed run on a bad input.
     - medium
     - ``flat_timing_selftest.sh`` slows one ring net in a copy of the top
       SPEF and expects a setup miss on that path alone.
     - make signoff (runs signoff_03 and signoff_04).
   * - 22
     - The tile's release bar on control mutants was judged by the top
       testbench alone, which never fills the return bus, so the tile's hold
       phase and result back-pressure were never reached (12 of 20 against
       14, run release_1_0).
     - medium
     - The tile testbench is the tile's design bench, within the ring
       protocol, with a workload run at the cap that gives the tile's power
       activity. Its edge and refill runs keep only vectors that the model
       shows to expose a carry of the refill base adder or a pointer bit of
       a second refill. The ``+depth=4`` run stays an extra bench.
     - The tile's ``signoff run --release`` (run release_1_1).
   * - 23
     - The top's hand-off views were 17 to 58 ps optimistic against the
       signed-off timing, because ``write_timing_model`` leaves out the
       derates and gives one clock-to-output an arc, and their latest clock
       latency stopped at the tiles' clock pins, 224 ps short at SS (run
       handoff_02).
     - medium
     - Each corner is handed off as an early and a late view. Every arc is
       moved to the figure of the routed level as signed off, rounded toward
       pessimism, and the top's latency counts the tiles' own insertion. The
       read-back fails on any optimistic figure, or on one more than 25 ps
       pessimistic without a listed cause.
     - The read-back of both levels in make handoff and its self-test (run
       handoff_03).
   * - 24
     - The hand-off SDC sourced a helper file that only the sign-off
       machine has, so an integrator could not read it.
     - medium
     - Each mode's hand-off SDC is written with every value resolved, the
       port budgets counted from one named register, and moved to the
       pessimistic side of the arrivals that sign-off uses at SS and FF.
       The resolver refuses an unknown command or a sourced file.
     - The read-back times the routed levels with the hand-off SDC against
       the project SDC (run handoff_03).
   * - 25
     - The block's worst hold was +1.9 ps at FF on ``wd_in[27]`` of the
       reorder SRAM, and 99 of 253 SRAM inputs held less than 15 ps, though
       the SRAMs have a typical view alone and their checks carry no
       derate (run signoff_04).
     - medium
     - The flow repairs hold at the SRAMs' clock pins with 20 ps beyond the
       clock's uncertainty (``SRAM_HOLD_MARGIN``), which sign-off leaves
       unset.
     - The SRAM group of flat timing, which fails under 15 ps at FF (runs
       top_hold_01, signoff_05 and signoff_06).
   * - 26
     - The hold buffer table read only scalar pins, so buffers in front of
       the SRAMs' address and data buses counted as serving no register.
       Release 1.0 had 127 hold buffers at SRAM inputs where the table gave
       none.
     - medium
     - Bus pins joined to a concatenation are read bit by bit.
     - The hold buffer table of make signoff (run top_hold_01).
   * - 27
     - With the SRAM hold margin, a BUFx5 net of 69 loads in the factor
       store routed at 0.323 ns of slew against 0.32 ns, from repair with a
       20% margin (run top_hold_01, first trial).
     - medium
     - The top's repair on global-route parasitics aims 30% below the slew
       limit. A 30% margin from placement on moved the strip's clock sinks
       before balancing and gave 123.7 ps of skew over the nine partitions
       at SS (run signoff_05), so placement and the tree keep 20%.
     - The top's electrical check and the nine-partition clock check (runs
       top_hold_01, signoff_05 and signoff_06).
   * - 28
     - In functional mode the eight ``scan_out`` ports carried the last
       lockup latches' data every cycle, and the top SDC set a setup false
       path to them that rested on the rule that a tester reads
       ``scan_out`` only in shift mode. An integrator who sampled or timed
       ``scan_out`` in functional mode was given an unproved exception, and
       the netlist disagreed with the RTL, which drives the ports low.
     - medium
     - An ECO on the routed top puts an AND gate with ``scan_en`` in front
       of each port's output buffer, and the ECO's SDC drops the false
       path. A SAT proof on the routed netlist shows every port at 0 while
       ``scan_en`` is 0, for any register state and tile output. Sign-off
       cannot compare ``scan_out`` with the RTL, whose top passes
       ``u_tile7``'s output, which its comparison leaves free.
     - Sign-off of the ECO's top with its frozen base, the ECO's gate-level
       runs and its self-test (runs eco_01 and signoff_07).
   * - 29
     - The ECO of release 1.2 changed the function of the eight
       ``scan_out`` ports but carried no RTL change. An integrator who runs
       equivalence between the hand-off netlist and the block's RTL finds
       eight outputs that differ, and no RTL of the block has the gates.
       Sign-off left the ports out of its comparison (``[[inserted]]``).
     - medium
     - ``eco/sd_top_rtl.patch`` gates ``scan_out`` with ``scan_en`` in a copy
       of the top's RTL, which ``make`` synthesizes with the base's script
       (flow variant ``eco_synth``). That netlist is the reference of
       sign-off's ``equiv``, the patched RTL that of ``rtl``, and both
       compare ``scan_out`` in functional mode.
     - Sign-off's ``equiv`` and ``rtl`` of the ECO's top (runs eco_02 and
       signoff_08).
   * - 30
     - A data-path ECO rewired the clock tree. For 19 touched nets the ECO
       of release 1.2 rerouted 279, clock nets among them, and the worst
       hold moved from +5.7 to +4.8 ps at FF. The ``frozen`` check's clock
       tree item compares cells, places and sinks, not wires, so it passed.
     - medium
     - Not fixed. The detailed router reads the base's clock wiring back
       without the tapers at its pins, where the tree's double-spacing
       rule gives way to the default one, and then reads 247 spacing
       violations of that rule, with the base's own arguments and no ECO
       at all. No argument of the call changes this, and the rule is kept.
       The moved hold is traced to one rerouted clock net. Listed as
       ``eco_clock_reroute`` for the next base or ECO.
     - Run eco_02 (the router on the unchanged base, the hold trace).
   * - 31
     - Flat timing took the port budgets' reference register among all
       38,381 registers of the detector, and in shift mode among those that
       the clock gates' Liberty condition left clocked, while sign-off takes
       it among the top's 3,545. At the stream inputs flat timing read 18 ps
       less hold than sign-off in trial 2 of run top_hold_01, and 4.3 to
       15.5 ps more on release 1.2.1. The flow's 20 ps stream margin served
       flat timing alone, and flat timing was optimistic there in release
       1.2.1.
     - medium
     - Flat timing disables the clock pins of the tiles and SRAMs while the
       SDC is read, reads the clock gates as sign-off does, and stops when
       the reference is not a top register. The stream margin is removed.
       The SRAM margin stays at 20 ps (row 34).
     - Flat timing's stream input group and its self-test case, and the
       port by port comparison with sign-off (run top_hold_02).
   * - 32
     - The hold buffer table matched only buffers named at the top level,
       so the 1,205 that repair names inside a module were left out. It
       gave 206 buffers at SRAM inputs where there were 1,141.
     - medium
     - The table reads names inside modules and files every buffer under
       input stream, SRAM inputs, ring ports, scan hops or other.
     - The hold buffer table of make signoff (run top_hold_02).
   * - 33
     - Each SRAM's new clock gate drives the macro's 25 fF clock pin alone,
       which the tree builder leaves unbuffered. An ICGx1 there gives about
       130 ps of delay and 270 ps of slew at SS, beyond the macro view's
       clock slew range.
     - medium
     - The top's flow swaps the four SRAM gates to ICGx4 before the tree
       (``clock_hold.tcl``). In the trial tree the SRAM clock pins arrived
       at 534 to 556 ps with 64 to 79 ps of slew at SS.
     - Sign-off's clock and electrical checks, the SRAM group of flat
       timing at FF (run signoff_10).
   * - 34
     - Setting the SRAM hold margin to the 15 ps rule itself leaves about
       6 ps of the rule in flat timing, because routing took about 9 ps of
       the flow's estimate at the SRAM inputs in release 1.2.1.
     - medium
     - The margin stays at 20 ps over the clock's uncertainty.
     - The SRAM group of flat timing at FF (run signoff_10).
   * - 35
     - The reorder SRAM's gate enable followed its chip enable, which comes
       from ``m_axis_tready`` through the output handshake. The gate's clock
       arrives about 117 ps before the registers', and the trial tree left
       the enable -24.8 ps at SS.
     - medium
     - The SRAM wrappers take a clock enable apart from the chip enable.
       The collector opens its gate for every returned result and every
       possible read, which covers the chip enable without the handshake
       (+449 ps at the trial tree).
     - The top testbench, bit-exact; top sign-off slack at SS (run
       signoff_10).
   * - 36
     - The SRAM gates leave ``reset`` out of their enable, against the rule
       that every clock gate's enable includes it.
     - low
     - The SRAMs hold no reset state, and the specification names them as
       the exception to the rule.
     - The four-state reset simulation of the top (run signoff_10).
   * - 37
     - The level store's new gates take the decision outcome in their
       enables, where it drove only multiplexer selects before. At
       synthesis with ideal clocks they hold +499 ps, against +816 ps for
       the old per-level gates, and each gate's clock arrives ahead of its
       registers'.
     - low
     - None needed at synthesis. The enables are sign-off endpoints.
     - Tile sign-off slack at SS (run signoff_10).
   * - 38
     - The level store's write-select logic was observed through the data
       pins of scan flops. Its replacement drives clock gate enables only,
       which ``test_mode`` held open, so no scan pattern saw it.
     - low
     - Fixed by row 45: the gates follow their enables in capture. No
       project check measures stuck-at coverage.
     - Bench run ``test_mode``.
   * - 39
     - Holding the set-up unit's operands with the decision outcome would
       put that one-cycle step in series with the fold sums, on the tile's
       tightest paths.
     - medium
     - The holds use registered step and stage signals only.
     - Tile sign-off slack at SS (run signoff_10).
   * - 40
     - Smaller clock buffers in the tile change its insertion delay, which
       the top's tree balances against with fixed pad stages.
     - medium
     - The tile's tree keeps BUFx12f at the root of every branch, which
       kept its insertion within 10 ps of the all-BUFx12f tree in the
       trial.
     - The project's clock check over the nine partitions and flat timing
       (run signoff_10).
   * - 41
     - The check for cells that drive nothing finds only the last cell of
       a chain of such cells, because a cell that drives only a dead cell
       has a load.
     - low
     - The flow's removal repeats until none is left, so a final netlist
       holds no such chain. The check itself is not changed.
     - ``scripts/dead_cells.tcl`` in make signoff (run signoff_10).
   * - 42
     - The top's scan stitch connected ``u_tile7``'s chain outputs to the
       ``scan_out`` port buffers, as it had to when the RTL tied the ports.
       With the ``scan_en`` gate in the RTL this bypassed the gate: the
       first build of the base lost all eight gates, and ``equiv``, ``rtl``
       and flat timing's held group failed on ``scan_out``.
     - high
     - The stitch leaves the port side as synthesized and stops unless each
       chain output drives exactly one AND2 gate.
     - Sign-off's ``equiv`` and ``rtl``, flat timing's held group and the
       gate-level self-test's ``scan_out`` cases (run signoff_10).
   * - 43
     - A decision waits and a reset starts. ``s_axis_tready`` and
       ``m_axis_tvalid`` cleared only under the local ``reset``, so both
       were still high when sampled at edge n + 4, and a configuration
       beat and an old decision transferred at the edge at which the logic
       behind them was cleared.
     - medium
     - Both registers also clear from the distribution stage, so both are
       low at n + 4. Release timing is unchanged (first transfer at p + 5).
     - Bench run ``reset_edge``, and the port check in every reset of the
       top testbench.
   * - 44
     - A column whose norm after projection is below 256 LSB has
       R(k, k) < 64, where the 12-bit inverse saturated at 4095. The
       zig-zag centre was scaled by R(k, k) / 64, and noiseless vectors
       were decided wrongly (symbol 3 of diag(800, 800, 800, 200) as
       19-21i instead of 25-25i).
     - high
     - Each column carries a 3-bit shift e(k) beside its inverse, and
       g = inv(k) 2^e(k) equals 2^18 / R(k, k) for every R(k, k) from 1 to
       2047 (section 7).
     - Bench run ``inverse``, against the transmitted symbols, and the
       model self-test.
   * - 45
     - Every clock gate's test enable was ``test_mode``, so in a capture
       cycle with ``test_mode`` high every gated clock ran whatever its
       enable, and a held decision changed at the next two edges.
     - medium
     - Every gate's test enable is ``scan_en``: open in shift, under its
       functional enable in capture. ``test_mode`` drives no logic.
     - Bench run ``test_mode``.
   * - 46
     - ``scan_en`` was held by case analysis in both sign-off modes, so its
       change between the last shift edge and the capture edge was timed
       in no mode, at no corner.
     - medium
     - Mode ``shift`` leaves ``scan_en`` free. The tile's flow repairs its
       hold 20 ps beyond the budget, and flat timing has a ``scan_en``
       group in shift mode.
     - Sign-off's ``slack`` in mode ``shift`` at both levels, and flat
       timing's ``scan_en`` group with its self-test case.
   * - 47
     - The CI check for unconstrained endpoints looked up each printed
       endpoint with ``findInst``, which finds no name with a bracket, so
       most of the tile's registers were never counted.
     - medium
     - The check resolves each endpoint through the timer's own pin and
       its Liberty checks, and fails on a line it cannot resolve. Shift
       mode is judged too.
     - Its self-test in ``make ci`` on a two-flop netlist with a bracketed
       name (3 unconstrained endpoints, 2 by the old check).
