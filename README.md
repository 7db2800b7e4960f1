# Jackstay-SD sphere detector

Jackstay-SD is the sphere-decoding MIMO detector of a 4x4 line-of-sight
microwave backhaul modem, one per radio carrier. It takes channel matrices and
received vectors of 1024-QAM on a 96-bit AXI4-Stream, triangularizes each
matrix, and runs a depth-first search over the 8-level real-valued tree in
eight identical tiles, returning hard decisions in input order on a 48-bit
AXI4-Stream. It is built for ASAP7 at 850 MHz as eight hardened `sd_tile`
blocks under `sd_top`, which holds the QR unit, the dispatcher, the collector
and four SRAMs. The design is described in `doc/specification.rst`, its ports
in `doc/interface.rst` and the review of its plan in `doc/design_review.rst`.

![Routed top level](doc/images/sd_top_routed.png)

The top level of release 1.4 routed (run signoff_12 in `runs/index.rst`):
the SRAM column and the strip at the west end, u_tile0 to u_tile3 in the
north row (R0), u_tile4 to u_tile7 in the south row (R180) and the turn
column at the east end. The clock trunk runs from the northeast pin down the
turn column and west along the channel between the rows
(`doc/images/sd_top_clock.png`). The routed tile alone is shown in
`doc/images/sd_tile_routed.png`.

## Release 1.4

Release 1.4 is commit `80a9001`. It mends five faults of release 1.3
(design review rows 43 to 47) and is laid out anew from the repaired
sources, with the function, outline, port budgets, clock targets,
throughput (8.00 cycles a vector at the cap), latency (111 cycles) and the
one-cycle decision step unchanged. Run signoff_12 (`runs/signoff_12.rst`)
ran `make signoff` in a clean clone of commit `9cd2e78`, with an empty
build folder and an empty HOME, on 8 flow threads, in 107 minutes, and
ended with both levels at **SIGNOFF PASS** (27 and 29 checks) with every
own check of the script passed. While the top was being built the clone
moved forward to `f681a20`, whose only change to a sign-off input is the
reset crossing of `signoff/sd_top.toml`, so the top's sign-off read that
entry, and during its last own checks to `262a8cc`. The commits from
`9cd2e78` to `80a9001` change no input of either layout: they add that
entry, two fixes of the hand-off's port figures, documents and records.
The commits after `80a9001` add records, documents, pictures, the header
of `signoff/pending` and `runs/signoff.csv` as run signoff_12 recorded it.

`signoff run --release` on that build (`runs/release_1_4.rst`):

- tile: **SIGNOFF PASS**, 28 checks passed, with its report in
  `build/signoff/sd_tile`, where the top's `levels` check reads it. Its
  draw caught 29 of 30 and 17 of 20 in control logic by its own testbench.
- top (`signoff/sd_top.toml`): **SIGNOFF PASS**, 30 checks passed,
  among them `equiv` and `rtl` with `scan_out` compared, `crossings` in
  both modes and all four goals (41.862 mW against 49.8). Its draw caught
  29 of 30 and 18 of 20 in control logic, and its `levels` check read the
  tile's passing `--release` report.

What changed (design review rows 43 to 47, runs mend_01, signoff_11,
signoff_12 and handoff_07):

- Reset edge of the stream ports. `s_axis_tready` and `m_axis_tvalid` also
  clear from the reset's distribution stage, one edge ahead of the local
  reset, so both are low when sampled at edge n + 4 and the last transfer
  is at n + 3. Release is unchanged (first transfer at p + 5). The top
  testbench now holds both ports low from n + 4 to p + 4 in every reset of
  every run, and its run `reset_edge` offers a configuration beat and a
  waiting decision at n + 4.
- Centre inverse. Each column's inverse carries a 3-bit shift e(k) in the
  factor image's spare bits, so that g = inv(k) 2^e(k) is 2^18 / R(k, k) for
  every R(k, k) from 1 to 2047. Before, the inverse saturated at 4095 for
  R(k, k) < 64, the zig-zag centre moved, and noiseless vectors were decided
  wrongly. The set-up unit scales the centre operand by 2^e(k), saturated
  to its width, ahead of its register. The top testbench's run `inverse`
  checks 14 noiseless channels against the transmitted symbols. The tile
  grew by 352 cells at synthesis.
- Clock gate test enable. Every clock gate takes `scan_en` as its test
  enable, so the gates are open in shift and follow their functional
  enables in capture, where the enable logic is now observed. `test_mode`
  drives no logic and stays in the interface (listed under `[[allow]]` in
  the tile's sign-off). The top testbench's run `test_mode` holds a waiting
  decision with `test_mode` high and `scan_en` low, and then decodes
  traffic in that state.
- `scan_en` timed in shift mode. Mode `shift` leaves `scan_en` free, with
  `test_mode` still held at 1, so sign-off times its change between the
  last shift edge and the capture edge at every scan flop and clock gate,
  at SS and FF, at both levels, and flat timing does so across the
  hierarchy in its new `scan_en` group (39,447 endpoints, hold +27.0 ps at
  FF). The tile's flow repairs its hold 20 ps beyond the budget, and the
  top's reset crossing is listed in shift mode too. The integration notes
  give its port figures.
- CI endpoint check. `flow/common/ci_checks.tcl` resolves each
  unconstrained endpoint through the timer's own pin and its Liberty
  checks, fails on a line that it cannot resolve, and judges shift mode
  too. Its self-test (`make endpoints-selftest`, in `make ci`) must count
  3 endpoints on two unclocked flops, one with a bracketed name, and none
  once they are constrained. On a placement of release 1.3's sources the mended
  check counts 2,804 unconstrained endpoints in shift mode, all of which the
  free `scan_en` now times.
- Also: the tile's post-tree step moves a register that the tree builder
  hung on an inner tree net to the nearest leaf buffer (one flop, whose
  clock pin saw 69.1 ps of slew at TT against 60 in run signoff_11), the
  hand-off takes each port figure from a path to or from a register, not
  from the port-to-port path through the `scan_out` gates, the tile's hold
  run adds searches that end by exhaustion while a result waits (its
  mutant 102 is now caught), and the documents state the input
  acceptance, the 513 vectors taken with the output held, the
  AXI4-Stream exception at reset and the model's default C of 1.

Figures against release 1.3 (run signoff_10):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| tile setup, SS / hold, FF (ps) | +16.4 / +7.6 | +11.7 / +7.9 |
| top setup, SS / hold, FF (ps) | +29.9 / +4.3 | +35.2 / +0.03 |
| flat worst setup, SS / hold, FF (ps) | +29.9 / +4.3 | +34.1 / +0.0 |
| flat `scan_en` hold, FF / setup, SS (ps) | not timed | +27.0 / +795.2 |
| tile power / top power, TT (mW) | 3.581 / 41.61 | 3.612 / 41.86 |
| tile cells, synthesis / placed | 30,005 / 32,066 | 30,357 / 32,458 |
| top cells, synthesis / placed | 26,793 / 29,602 | 26,724 / 29,408 |
| clock skew over nine partitions, SS / FF (ps) | 63.4 / 52.5 | 58.2 / 43.4 |
| top hold and delay buffers | 2,292 | 2,295 |

What stays open:

- The top's worst hold is +0.03 ps at FF in sign-off (+0.0 ps in flat
  timing), on a QR scan hop (`u_qr/g_q_row[2].g_q_column[3].entry[6]`, SI),
  the class of release 1.3's worst hold (+4.3 ps). The flow's last hold
  repair runs on global-route parasitics with a 10 ps margin, and the
  hop's slack before detailed routing was not read. It is met, with no
  margin left.
- Tile setup margin is +11.7 ps, on a ring output register against its
  80% budget, as in release 1.3 (+16.4 ps).
- The top's mutant 104 survives (an operand load that no set-up reads,
  named in `signoff/pending`), and so do 5 and 106, as in release 1.3. The
  tile's mutant 103 survived because its equivalence proof reached the
  11 s processor limit; its draw still meets the control bar (17 of 20).
- No project check measures stuck-at coverage. The clock gates' enables
  are now observed in capture, which closes design review row 38's cause.
- The top's own clock tree was not touched, gating the ring pin registers
  on a changed value was not taken (run ring_gate_01), and the hand-off
  views remain func-only at SS and FF.
- `make tile-eco` and `make top-eco` (`flow/common/eco.tcl`) stay outside
  the build and CI. This layout needs neither, and neither was run on its
  databases. The scan output ECO of release 1.2.1 runs at its own commit,
  `12a487c`.

## Release 1.3

Release 1.3 is commit `a10086c`. It is a new base, built from the sources
with the scan output gate of release 1.2.1 in the RTL, and its power at the
capped workload is 16% lower in the tile and 25% lower at the top, with the
function, outline, port budgets and clock targets unchanged. Run signoff_10
(`runs/signoff_10.rst`) ran `make signoff` in a clean clone of that commit,
with an empty build folder and an empty HOME, on 8 flow threads, in 96
minutes, and ended with both levels at **SIGNOFF PASS** (27 and 29 checks)
with every own check of the script passed. The commits after `a10086c` add
records, documents, pictures and `make readback`, and change no build input
or configuration. Release 1.2.1 builds from its own commit, `12a487c`, with
the ECO stage of that commit.

`signoff run --release` on that build (`runs/release_1_3.rst`):

- tile: **SIGNOFF PASS**, 28 checks passed, with its report in
  `build/signoff/sd_tile`, where the top's `levels` check reads it. Its
  draw caught 29 of 30 and 18 of 20 in control logic by its own testbench.
- top (`signoff/sd_top.toml`): **SIGNOFF PASS**, 30 checks passed,
  among them `equiv` and `rtl` with `scan_out` compared and all four goals
  (41.61 mW against 49.8). Its draw caught 29 of 30 and 18 of 20 in
  control logic, and its `levels` check read the tile's passing
  `--release` report.

Power at TT from each level's workload run, by sign-off's class figures,
before (run signoff_09, the first build of this base, whose tile is release
1.2.1's) and after, in mW:

| Level and class | Before | After |
|---|---|---|
| tile: clock network | 1.100 | 0.854 |
| tile: sequential | 1.022 | 0.951 |
| tile: combinational | 2.126 | 1.776 |
| tile: total (goal 3.82) | 4.248 | **3.581** |
| top: clock network | 1.967 | 1.641 |
| top: sequential | 1.120 | 1.119 |
| top: combinational | 0.604 | 0.585 |
| top: eight tiles | 33.98 | 28.64 |
| top: SRAMs, Liberty | 9.67 | 1.62 |
| top: SRAMs, 2 mW each added | 8.00 | 8.00 |
| top: total (goal 49.8) | 55.35 | **41.61** |

Leakage is within these classes: 0.096 and 0.092 mW in the tile, 0.60 mW
at the top. The top's hold and delay buffers by endpoint class, before and
after: input stream 604 and 396, SRAM inputs 1,419 and 1,136, ring ports 25
and 50, scan hops 349 and 347, other 476 and 363, in all 2,873 and 2,292.

What changed (runs power_01, signoff_09, tile_power_01, top_hold_02,
readback_01):

- The ECO is folded into the sources. `rtl/sd_top.sv` gates `scan_out` with
  `scan_en`, the SDC has no false path to `scan_out` in sign-off's view,
  `signoff/sd_top.toml` is the top of record with only `scan_in*` under
  `[[inserted]]`, and `equiv` and `rtl` compare the ports. The first build
  (run signoff_09) showed that the top's scan stitch bypassed the gates,
  and the stitch now keeps them.
- Each SRAM's clock passes its own clock gate (x4 cell, opened by
  `test_mode`), because the macro's clock pin draws 1.345 pJ at every edge
  whether enabled or not. The reorder buffer's gate takes an enable
  without the output handshake. The SRAMs' Liberty power fell from 9.67 to
  1.62 mW.
- The tile's level store has one clock gate for each group of fields that
  loads under one condition, and no hold multiplexers (2,157 cells fewer at
  synthesis). The set-up unit holds its operands where no result is read:
  the centre operand register takes the root's operands only while a root
  waits, and the cancellation operands and residual units are not reloaded
  for results nobody reads. The sums and the factor banks pass only the
  bits that are read, so the 48 cells that drove nothing are gone.
- The tile's clock tree takes BUFx4f at the leaves and BUFx6f at inner
  levels, with BUFx12f at each branch root (clock network 1.100 to 0.854 mW).
- Both levels build the tree without the tree builder's wiring rule and give
  trunk and branch nets the rule `clock_trunk` (default spacing on M1 to M3,
  double from M4). The router's first pass on each routed level now reads
  0 violations, against 256 on release 1.1's top (`make readback`, run
  readback_01), so a metal ECO would reroute only what it touches.
- Buffers and inverters without a load are removed before detailed routing
  at both levels (none were left in this build), and
  `scripts/dead_cells.tcl` checks the synthesized tile and both final
  databases for cells that drive nothing, with the tree's dummy loads
  named and counted (337 in the tile, 217 at the top).
- Flat timing refers the port budgets to sign-off's register, and the
  flow's 20 ps hold margin at the stream inputs is gone. The SRAM margin
  stays at 20 ps. The hold buffer table counts buffers inside modules too.

What stays open:

- Tile setup margin fell from +27.1 to +16.4 ps on a ring output register
  against its 80% budget. 3.3 ps of it came from the new tree in the
  tile's trial; the rest was not traced. The worst hold is +4.3 ps at FF
  (+5.7 in release 1.2.1), on a scan hop of the QR unit between branches
  50 ps apart, which the flow's last hold repair, on global-route
  parasitics, left above its 10 ps margin (run signoff_10).
- Skew over the nine partitions at FF rose from 41.7 to 52.5 ps (63.4 ps at
  SS), within 100.
- The top's mutant 104 survives: it restores, at levels 4 and 6, an operand
  load that this release removed because no set-up reads it, and its proof
  did not settle. It is named in `signoff/pending`.
- The level store's write-select logic, now gone, was observed by scan;
  the gate enables that replace it are held open in test mode, and no
  project check measures stuck-at coverage (design review row 38).
- Gating the ring pin registers on a changed value would save about
  0.28 mW a tile, but its input gates missed setup by up to 20 ps after the
  tree, and it was not taken (run ring_gate_01). The top's own clock tree
  (buffers 1.16 mW) was left as it was.

## Release 1.2.1

Release 1.2.1 is commit `12a487c`. It is the scan output ECO of release
1.2 done again on the same routed top of release 1.1, now with its RTL
change, and with the six buffers of the base that drove nothing removed.
The RTL, constraints and flow of release 1.1 are unchanged, `make` rebuilds
the same base, and release 1.2 stays buildable at `f4da4ef`. Run signoff_08
(`runs/signoff_08.rst`) ran `make signoff` in a clean clone of that commit,
with an empty build folder and an empty HOME, on 8 flow threads, in
136 minutes, and ended with the tile and the ECO's top at
**SIGNOFF PASS** (27 and 30 checks) with every own check of the script
passed. The commits after `12a487c` add records, documents and pictures,
and change no build input or configuration.

`signoff run --release` on that build (`runs/release_1_2_1.rst`):

- tile: **SIGNOFF PASS**, 28 checks passed, with its report in
  `build/signoff/sd_tile`, where the top's `levels` check reads it. Its
  draw caught 29 of 30 and 14 of 20 in control logic by its own design
  bench, as in releases 1.1 and 1.2.
- top (`signoff/sd_top_eco.toml`): **SIGNOFF PASS**, 31 checks passed,
  among them `equiv` and `rtl` with `scan_out` compared, `frozen` (no
  change to ports, pins, outline or clock tree, and no placement change
  beyond the six removed buffers) and all thirteen goal items, with the
  ECO's at 8 cells added, 6 removed, none moved or resized, 273 nets
  rerouted and 5 exceptions over 68 endpoints. Its mutant draw caught 26 of
  30 and 16 of 20 in control logic by the patched top testbench, and its
  `levels` check read the tile's passing `--release` report.

What changed from release 1.2 (run eco_02, `runs/eco_02.rst`):

- `eco/sd_top_rtl.patch` gates `scan_out` with `scan_en` in a copy of the
  top's RTL. `make top-eco-synth` synthesizes it with the base's script and
  settings (flow variant `eco_synth`, 26,851 cells against 26,843, the
  eight AND gates), and that netlist and the patched RTL are the references
  of sign-off's `equiv` and `rtl`. `scan_out*` is no longer under
  `[[inserted]]`, so both checks compare the ports, and the pending row
  `eco_scan_out_compare` and `eco/scan_out_proof.sh` are gone.
- The ECO script removes by query every buffer whose output reaches no
  pin: `place2355` to `place2360` on the chain nets from `u_tile7`. They
  are listed under `[frozen]` `except`, and `cells_removed` is exactly 6.
- The router reroutes nets that the ECO does not touch because it reads
  the base's clock wiring back without the tapers at the clock pins, where
  the tree's double-spacing rule gives way to the default one. With the
  base's own arguments and no ECO it reads 256 spacing violations there,
  each within 60 nm of a tapered shape, and the ECO's 247 are among them.
  No argument of the call changes this, and the rule is kept, so 273 nets
  were rerouted (279 in release 1.2), 137 of them clock nets. This stays
  open as `eco_clock_reroute`. The hold that release 1.2 lost (+5.7 to
  +4.8 ps) was traced to one rerouted clock net, `delaynet_26_clk`, which
  this run left alone, and the worst hold is +5.7 ps again.
- `make eco-sources` rewrites a patched copy only when its content
  changes.

Design review rows 29 and 30 give the two faults, their fixes and runs.
The hand-off of this build is run handoff_05 (`runs/handoff_05.rst`), and
`doc/integration.rst` names the RTL that the hand-off netlist equals. The
specification states revision 1.2.1.

## Release 1.2

Release 1.2 is commit `f4da4ef`. It adds one AND gate with `scan_en` in
front of each `scan_out` port's output buffer, as an ECO on the routed top
of release 1.1, so that `scan_out` is low whenever `scan_en` is low, and it
drops the functional-mode false path to `scan_out`. The RTL, constraints
and flow of release 1.1 are unchanged, and `make` rebuilds the same routed
top before the ECO (`eco/`, `make top-eco-scan`). Run signoff_07
(`runs/signoff_07.rst`) ran `make signoff` in a clean clone of that commit,
with an empty build folder and an empty HOME, on 8 flow threads, in 155
minutes. It built the tile and the top of release 1.1 from nothing, byte
for byte as before, applied the ECO, and ended with the tile's and the ECO's
top's whole `signoff run --record` at **SIGNOFF PASS** (27 and 30 checks),
with every own check of the script passed. The commits after `f4da4ef` add
records, documents and pictures, and change no build input or
configuration.

`signoff run --release` on that build (`runs/release_1_2.rst`):

- tile: **SIGNOFF PASS**, 28 checks passed, with its report in
  `build/signoff/sd_tile`, where the top's `levels` check reads it. Its
  draw caught 29 of 30 and 14 of 20 in control logic by its own design
  bench, as in release 1.1.
- top (`signoff/sd_top_eco.toml`): **SIGNOFF PASS**, 31 checks passed,
  among them `frozen` (no change to ports, pins, outline, clock tree or
  placement) and all twelve goals, with the ECO's at 8 cells added, none
  removed, moved or resized, 279 nets rerouted and 5 exceptions over 68
  endpoints. Its mutant draw caught 26 of 30 and 16 of 20 in control logic
  by the patched top testbench, and its `levels` check read the tile's
  passing `--release` report.

What changed from release 1.1 (run eco_01, `runs/eco_01.rst`):

- Eight `AND2x2_ASAP7_75t_L` cells were placed in fill next to the output
  buffers at the strip's north edge, each taking `scan_en` from the nearest
  pin of its buffer tree. No cell of the base was moved, resized or
  removed. The `frozen` check, started from the routed top of release 1.1,
  passed with 8 cells added and 279 nets rerouted: 19 by intent, and the
  others where the router cleared 247 spacing violations of clock nets,
  which carry the tree's double-spacing rule, in the base's own wiring.
- The ECO's SDC has 5 exceptions over 68 endpoints, against 6 over 76. In
  functional mode the ports are constant under `scan_en`'s case analysis,
  and shift mode times them for setup and hold (+185.8 ps setup at SS,
  against +214.7 ps).
- `eco/scan_out_proof.sh` proves by SAT on the routed netlist that every
  `scan_out` port is 0 while `scan_en` is 0, for any register state and
  tile output. The top testbench (by a patch) asserts `scan_out` low in
  every cycle with `scan_en` low, in every run. The four-state reset
  simulation of the routed netlists requires it to be 0 after reset, and
  the scan shift runs through the gates. `eco/self_test.sh` sees each new check fail on a bad
  input (16 of 16 expectations met).
- Sign-off's comparison cannot show the ports low, because the RTL top
  passes `u_tile7`'s `scan_out`, which it takes as a free macro output, so
  `scan_out*` stays under `[[inserted]]`. `signoff/pending` lists this as
  `eco_scan_out_compare`.

The hand-off of this build is run handoff_04 (`runs/handoff_04.rst`), and
`doc/integration.rst` gives its figures. Design review row 28 gives the
fault, its fix and its runs. The specification states revision 1.2.

## Release 1.1

Release 1.1 is commit `d24c177`. Run signoff_06 (`runs/signoff_06.rst`) ran
`make signoff` in a clean clone of that commit with an empty HOME, on 8 flow
threads, in 67 minutes. Its build folder held only the tile of run
signoff_05 (built from an empty folder), which the script kept because no
tile input had changed, and that tile is byte for byte the tile of release
1.0.
It rebuilt the top to GDS and ended with the tile's and the top's whole
`signoff run --record` at **SIGNOFF PASS** (27 and 29 checks), with every
own check of the script passed. The commits after `d24c177` add records,
documents and pictures, and a fix to a case of the hand-off self-test
(run handoff_03), and change no build input.

`signoff run --release` on that build (`runs/release_1_1.rst`):

- tile: **SIGNOFF PASS**, 28 checks passed, with its report in
  `build/signoff/sd_tile`, where the top's `levels` check reads it. Its
  mutant draw caught 29 of 30 and 14 of 20 in control logic by the tile's
  own design bench, and 3 more were proved equivalent.
- top: **SIGNOFF PASS**, 30 checks passed. Its mutant draw caught 26 of
  30 and 16 of 20 in control logic by the top testbench, and its `levels`
  check read the tile's passing `--release` report.

What changed from release 1.0:

- The tile testbench is the tile's design bench, driven within the ring
  protocol, with a workload run at the cap that gives the tile's throughput
  (64 cycles a vector a tile) and its power activity. By that bench alone
  the tile's mutants stand at 29 of 30 and 14 of 20 in control logic, so
  the tile meets its release bars, and the pending row
  `tile_release_mutants` is retired. Mutant 23 is caught by a generated edge
  run that does not depend on the seed.
- The hand-off has an early and a late Liberty view of each level at SS and
  FF, moved to the signed-off figures, and a stand-alone SDC for each level
  and mode. The read-back of both levels (run handoff_03) found no figure
  optimistic and none more than 0.012 ps pessimistic.
- The top's flow repairs hold at the SRAMs 20 ps beyond the clock's
  uncertainty and at the stream inputs 20 ps before the mean arrival. Every
  SRAM input now holds at least 20.8 ps at FF, in the top's sign-off and in
  flat timing, against 1.9 ps in release 1.0. The repair on global-route
  parasitics aims 30% below the slew limit.
- The hold buffer table reads bus pins, and flat timing checks the hold of
  every SRAM input.

The RTL is that of commit `834efac`, as in release 1.0. Run signoff_05, the
first `make signoff` of this release, missed the clock check over the nine
partitions (123.7 ps at SS) with a 30% slew margin from placement on, and
led to the last change (`runs/signoff_05.rst`). Design review rows 22 to 27
give each fault, its fix and its run. The hand-off of this build is run
handoff_03 (`runs/handoff_03.rst`), and `doc/integration.rst` gives its
figures. The specification states revision 1.1.

## Release 1.0

Release 1.0 is kept buildable at its own commit. Its record follows.

Release 1.0 is commit `af7e5a0`. Run signoff_04
(`runs/signoff_04.rst`) ran `make signoff` in a clean clone of that commit,
with an empty build folder and an empty HOME, and in 114 minutes on 8 flow
threads it built both levels to GDS and ended with the tile's and the top's
whole `signoff run --record` at **SIGNOFF PASS** (tile 27 checks passed, top
29, each in both modes), with every own check of the script passed. Its
final databases, netlists and views have the same SHA-256 sums as those of
run signoff_03. The commits after `af7e5a0` add only the records of that
run, the integration notes, pictures, documents and the header of the
pending list; the RTL, constraints and scripts of the release are those of
`af7e5a0`.

`signoff run --release` on that build (`runs/release_1_0.rst`):

- top: **SIGNOFF PASS**, 30 checks passed; its mutant draw caught 26 of 30
  and 16 of 20 in control logic by the top testbench.
- tile: **SIGNOFF FAIL** on one bar only, `mutants`: control 60% against 70%
  (12 of 20 caught by the top testbench alone, 3 others proved equivalent).
  Every other check passed (27). The eight survivors and why no input
  within the interface exposes each are in the specification's test section,
  and `signoff/pending` lists the miss as `tile_release_mutants`.

Signed off: both levels in functional and shift mode, with flat timing met
over the hierarchy at SS and FF and clock skew over the nine partitions at
69.1 ps against 100. Open: the tile's release mutant bar above, and the
items listed under "What stays open". The hand-off views of both levels are
built by `make handoff` (run handoff_02, `runs/handoff_02.rst`): 1,056 facing
ring pin pairs at 0.000 um, and a read-back of the top's views against the
routed top. `doc/integration.rst` gives the clock latency, port timing, pin
map, reset, scan, power and memories of this build. The specification
states revision 1.0.

## Status

Both levels of release 1.4 are signed off by run signoff_12 (above). Flat
timing across the hierarchy meets every path at SS and FF in both modes,
`scan_en` included in shift mode, and clock skew over the nine partitions
is 58.2 ps at SS against 100. The RTL of release 1.4 is that of commit
`9cd2e78`, which `80a9001` carries unchanged.

The table below gives each target against its measured figure. All figures
come from run signoff_12 on the build of commit `9cd2e78`, unless the row
names another run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Clock, 5% OCV, 35 ps uncertainty | 1.176 ns | tile setup +11.7 ps (SS), hold +7.9 ps (FF); top setup +35.2 ps, hold +0.03 ps | met |
| Flat timing, every path | 0 | worst setup +34.1 ps (SS), worst hold +0.0 ps (FF), both modes | met, no hold margin |
| `scan_en` in shift mode, flat | 0 | 39,447 endpoints, hold +27.0 ps (FF) and +53.2 ps (SS), setup +795.2 ps (SS) | met |
| Hold at every SRAM input, FF | 15 ps | 26.3 ps in flat timing | met |
| Clock insertion, flat | 600 ps | 501.0 ps SS, 320.3 ps FF | met |
| Clock skew over nine partitions | 100 ps | 58.2 ps SS, 43.4 ps FF | met |
| Power at TT, capped workload (project goals) | tile 3.82 mW, top 49.8 mW | tile 3.612 mW, top 41.86 mW | met |
| `scan_out` with `scan_en` low | 0 | compared with the RTL by sign-off's `equiv` and `rtl`, constant in func flat timing, 0 after reset | met |
| Router read-back of the routed levels | 0 | 0 on the tile and the top (run readback_02) | met |
| Cells that drive nothing | none but the tree's dummy loads | none; dummy loads 342 in the tile and 212 at the top | met |
| Unconstrained endpoints at placement (CI) | 0 | 0 in func and in shift mode on the tile (CI rehearsal on commit `7a5295c`) | met |
| Timing exceptions | . | 5 over 68 endpoints | . |
| Throughput at the cap | 8 cycles a vector | 8.00 at the top, 64.00 a tile (`FIGURE vector_interval_cycles`) | met |
| Latency, uncontended | 150 cycles | 111 at the top (`FIGURE latency_cycles`), 89 across a tile | met |
| Decisions against the model | bit-exact | every bench run at both levels, RTL and gate level | met |
| Noiseless vectors with R(k, k) < 64 | transmitted symbols | 14 channels of case `inverse`, each decided as transmitted (bench run `malformed,inverse`) | met |
| Cells over all levels | about 240,000 (estimate) | 254,232 | over the estimate by 6% |
| Tile size | about 28,000 cells (estimate) | 30,357 at synthesis, 32,458 placed, `CHILDREN_PER_CYCLE` = 1 | over the estimate by 8% |
| Top size | about 16,000 cells (estimate) | 26,724 at synthesis, 29,408 placed | over the estimate by 67%; the specification states the measured size |
| Tile utilization | 58% | 58.7% routed, cell area over core area (sign-off's `utilisation_pct` 59.1%) | met within 54 to 62% |
| Top utilization (strip) | 52% | 53.0% routed | met within 48 to 56% |
| Die | about 2.2:1, at most 85,968 um2 (top) and 8,065 um2 (tile) | 434.376 x 197.910 um (85,967 um2, 2.19:1); tile 86.832 x 92.880 um (8,065 um2) | met |
| Channels between tiles | at most 10 um | 4.944 to 4.992 um, 9.960 um between rows | met |
| Facing ring pin offsets | 0 | 0.000 um over 1,056 pairs (run handoff_07) | met |
| SLVT share | at most 35% | tile 14.9%, top 10.6% | met |
| Static IR drop | 3% (2.2% top, 0.8% tile) | top 1.21%, tile 0.13% | met |
| DRC, LVS, routing | clean | both levels clean, no router violations | met |
| Scan shift, every chain | pass | 8 chains of the tile and of the top, each top chain through one `scan_en` gate | met |
| Four-state reset | no X on control outputs | tile and top, 4 and 16 cycles, `scan_out` at 0 | met |
| Mutants | 85% and 70% | tile 29 of 30 and 17 of 20 by its own testbench; top 29 of 30 and 18 of 20 | met, also at a release |
| Coverage | 90% lines and branches | tile 99.6% and 99.1% by its own testbench, top 99.8% and 99.2% | met |
| Hand-off views against sign-off | not optimistic, at most 25 ps pessimistic | no figure optimistic, every one within +0.002 to +0.013 ps at SS and FF, both levels; the hand-off SDC gives at most 1.658 ps less slack than the project SDC and never more (run handoff_07) | met |
| Top hold and delay buffers | . | 2,295: input stream 400, SRAM inputs 1,028, ring ports 51, scan hops 398, other 418 | . |

The top's power counts each tile at the power of the tile's own sign-off
run and each SRAM with 2 mW added to its Liberty power.

What stays open is listed under Release 1.4 above. The tile's own draw
runs only with the full sign-off. The hand-off views carry no derates. The
base holds no spare cells, so a later ECO places new cells in fill.

## Using it

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test, checks that the committed
cases equal the generator's output, runs the unit benches of the search, tile
and QR units, runs `signoff run --only lock,design,bench,coverage` on both
levels with mutants at the top (the tile's own draw runs with the full
sign-off), runs the flow check's count of unconstrained endpoints on two
flops (`tests/ci/`), which must find 3 while they are unclocked and none once
they are constrained, takes the tile through global placement with the
floorplan and scan check, checks its synthesized netlist for cells that drive nothing
(`scripts/dead_cells.tcl`), breaks that placement in each way that the own
layout checks look for and expects each check to fail, and runs `signoff run --early` on
the placed tile and on the top's synthesized netlist. The tile's design
bench is its own testbench, and the top's is the top testbench. It took
19 minutes in a clean clone of commit `7a5295c` with an empty HOME and 4
mutant jobs (`MUTANT_CORES`, 12 by default), beside the top's release run
and the router read-back.

The full sign-off is

    make signoff

which runs `scripts/signoff.sh`. It builds the tile to GDS and writes its
views one corner a session, builds the top with eight tile instances to GDS,
and runs `signoff run --record` on the tile and on the top
(`signoff/sd_top.toml`). On the top it runs the flat timing and the clock
check over the nine partitions (`scripts/flat_timing.sh`), the layout checks
(`make own-checks`), the check for cells that drive nothing on the
synthesized tile and both routed levels (`make dead-cells`), the scan shift
and four-state reset simulations
(`tests/gate/run.sh`), the proof of the func-mode scan_in exception, the
self-tests of those checks and the table of the top's hold buffers by
endpoint (`scripts/hold_buffers.py`), and fails where any of them fails. A
level is rebuilt from an empty folder when the content of its inputs
changed. The tile's sign-off runs beside the top's build, and the top's
beside the flat timing and gate-level runs. From a clean clone with an
empty build it took 107 minutes on 8 flow threads (run signoff_12).

The release bars are checked after `make signoff` on its build, the tile
first, with

    signoff run signoff/sd_tile.toml --release --out build/signoff/sd_tile
    signoff run signoff/sd_top.toml --release --out build/release/sd_top

The top's `levels` check reads the newest tile report in `build/signoff`, so
the tile's release report goes there only once it passes. A failing one
would fail the top (run signoff_03).

Other targets are `make tile-final`, `make tile-views`, `make top-final`,
`make tile-eco` and `make top-eco`
(a repair stage on a copy of the routed database, never needed), `make
readback` (the router's first pass on both routed levels, which must read no
violation), `make
handoff` (early and late views of both levels at SS and FF, stand-alone SDC of each mode, a manifest, the ring pin report and a read-back of both levels' views and SDC, with its self-test), `make flat-timing`, `make
clock-skew`, `make gate-scan`, `make gate-reset`, `make pictures` and `make
power-sources` (see `Makefile`, `flow/flow.mk` and `flow/top.mk`). Builds go
to `build/`. The sign-off configurations are `signoff/sd_tile.toml` and
`signoff/sd_top.toml`, which include the locked limits and hold the power
goals of release 1.3.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform, Yosys with
`read_slang`, OpenSTA (`sta`), Icarus Verilog 13 and Verilator 5 (gate-level
runs), Python 3.11, the KLayout Python module (for the top's placement
picture), and ImageMagick (`make pictures`).

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sd_pkg.sv` holds the sizes |
| `tb/` | top and tile testbenches and the own SRAM macro models |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/` | generated cases, the unit benches, the gate-level scan and reset runs and the self-test of the CI endpoint count |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | sign-off script, layout checks and their self-test, check for cells that drive nothing, flat timing and clock check, bump points, CI flow script, router read-back of a routed database (`scripts/readback/`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review and pictures |
