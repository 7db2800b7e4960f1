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

The top level routed with its scan output gates (run signoff_08 in
`runs/index.rst`): the SRAM column and the strip at the west end, u_tile0
to u_tile3 in the north row (R0), u_tile4 to u_tile7 in the south row
(R180) and the turn column at the east end. The eight gates sit at the
strip's north edge, beside the scan ports. The clock trunk runs from the northeast pin down the turn column and
west along the channel between the rows (`doc/images/sd_top_clock.png`). The
routed tile alone is shown in `doc/images/sd_tile_routed.png`.

## After release 1.2.1: the scan output gate in the RTL

Release 1.2.1 builds from its own commit, `12a487c` (check it out and run
`make signoff` there): its top is the scan output ECO on the routed top of
release 1.1, with the ECO stage, patches and configuration of that commit.

Since then the gate is part of the sources, as the first step of release
1.3: `rtl/sd_top.sv` gates `scan_out` with `scan_en`,
`constraints/sd_top.sdc` has no false path to `scan_out`, `tb/sd_top_tb.sv`
is the locked testbench with the `scan_out` check, and `signoff/sd_top.toml`
is the top of record again, with only `scan_in*` under `[[inserted]]`, so
sign-off's `equiv` and `rtl` compare the `scan_out` ports. The ECO stage,
its patches, `signoff/sd_top_eco.toml` and `designs/sd_top_eco.json` are
gone from `make signoff`, CI and the tree; the router read-back scripts
moved to `scripts/readback/`, and the ECO's gate-level self-test cases to
`tests/gate/self_test.sh`. The figures in the table under Status are
release 1.2.1's until the first build of this base is signed off.

The tile's set-up unit now holds its operands where no result is read. The
centre operand register takes the root's operands only while a root waits
for its centre, the cancellation operands are not reloaded where no set-up
reads them and the fold sums keep their inputs from level 4 on, and the
residual units take the root's operands only while its list is formed. The
sums and the factor banks pass only the bits that are read.

Flat timing now refers the top's port budgets to the register that
sign-off picks, and on release 1.2.1's build it reads the same hold at every
stream input as sign-off, within 0.001 ps (run top_hold_02). Before, it
picked a tile register and read 4.3 to 15.5 ps more. The flow therefore
drops its 20 ps hold margin at the stream inputs. The SRAM inputs keep
their 20 ps, because routing takes about 9 ps of the flow's estimate
there. The
hold buffer table now also counts the buffers that repair names inside a
module, and sorts them into five classes.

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

The tile and the ECO's top are signed off by run signoff_08 (above). Flat
timing across the hierarchy meets every path at SS and FF in both modes,
and clock skew over the nine partitions is 67.8 ps at SS against 100. The
RTL is frozen at commit `834efac`, and the ECO's top carries the one-line
patch `eco/sd_top_rtl.patch`.

The table below gives each target against its measured figure. All figures
come from run signoff_08 on the build of commit `12a487c`, whose tile and
routed top before the ECO equal those of release 1.1, unless the row names
another run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Clock, 5% OCV, 35 ps uncertainty | 1.176 ns | tile setup +27.1 ps (SS), hold +8.1 ps (FF); top setup +27.5 ps, hold +5.7 ps | met |
| Flat timing, every path | 0 | worst setup +27.5 ps (SS), worst hold +5.7 ps (FF), both modes, with sign-off's port reference (run top_hold_02; +18.6 ps setup before) | met |
| Hold at every SRAM input, FF | 15 ps | 20.8 ps in flat timing (1.9 ps in release 1.0) | met |
| Clock insertion, flat | 600 ps | 513.8 ps SS, 326.0 ps FF | met |
| Clock skew over nine partitions | 100 ps | 67.8 ps SS, 41.7 ps FF | met |
| `scan_out` with `scan_en` low | 0 | compared with the ECO's RTL by sign-off's `equiv` and `rtl`, constant in func timing, 0 after reset | met |
| ECO on the routed top | at most 16 cells added, none moved or resized, only the 6 buffers that drive nothing removed | 8 added, 6 removed, 0 moved or resized | met |
| Nets rerouted by the ECO | only touched nets and neighbours, no clock net with unchanged pins | 273 for 19 touched, 137 clock nets with unchanged pins (`eco_clock_reroute`) | open: the router reads the base's tapered clock wiring as breaking the clock rule |
| Timing exceptions | . | 5 over 68 endpoints (6 over 76 in release 1.1) | . |
| Throughput at the cap | 8 cycles a vector | 8.00 at the top, 64.00 a tile (`FIGURE vector_interval_cycles`) | met |
| Latency, uncontended | 150 cycles | 111 at the top (`FIGURE latency_cycles`), 89 across a tile | met |
| Decisions against the model | bit-exact | every bench run at both levels, RTL and gate level | met |
| Cells over all levels | about 240,000 (estimate) | 267,334 (run signoff_04, with the release 1.0 top) | over the estimate by 11% |
| Tile size | about 28,000 cells (estimate) | 32,232 at synthesis, 33,731 placed, `CHILDREN_PER_CYCLE` = 1 | over the estimate by 20%; the specification states the measured size |
| Top size | about 16,000 cells (estimate) | 26,851 at synthesis of the ECO's RTL (26,843 in release 1.1), 29,915 placed with the 8 ECO gates and without the 6 dead buffers (QR unit 19,100 at synthesis) | over the estimate by 87%; the specification states the measured size |
| Tile utilization | 58% | 60.1% routed, cell area over core area (sign-off's `utilisation_pct` 60.6%) | met within 54 to 62% |
| Top utilization (strip) | 52% | 53.3% routed | met within 48 to 56% |
| Die | about 2.2:1, at most 85,968 um2 (top) and 8,065 um2 (tile) | 434.376 x 197.910 um (85,967 um2, 2.19:1); tile 86.832 x 92.880 um (8,065 um2) | met |
| Channels between tiles | at most 10 um | 4.944 to 4.992 um, 9.960 um between rows | met |
| Facing ring pin offsets | 0 | 0.000 um over 1,056 pairs | met |
| SLVT share | at most 35% | tile 15.6%, top 10.6% | met |
| Static IR drop | 3% (2.2% top, 0.8% tile) | top 1.97% with bumps over the SRAM column, tile 0.20% | met |
| Power at TT, capped workload | . | tile 4.25 mW from its own workload run, top 55.3 mW with its tiles and SRAMs | . |
| DRC, LVS, routing | clean | both levels clean, no router violations | met |
| Scan shift, every chain | pass | tile 8 chains of 543 and 544, top 8 chains of 4,785 to 4,794 through the gates | met |
| Four-state reset | no X on control outputs | tile and top, 4 and 16 cycles, and the ECO's routed top with `scan_out` at 0 | met |
| Mutants | 85% and 70% | tile 29 of 30 and 14 of 20 by its own design bench, 16 of 20 with the extra bench; top 26 of 30 and 16 of 20 | met, also at a release |
| Coverage | 90% lines and branches | tile 99.6% and 99.1% by its design bench, top 99.8% and 99.2% | met |
| Hand-off views against sign-off | not optimistic, at most 25 ps pessimistic | no figure optimistic, every one within +0.001 to +0.013 ps at SS and FF, both levels; the hand-off SDC gives at most 1.87 ps less slack than the project SDC and never more (run handoff_05) | met |
| Top hold buffers | . | 2,670 in the final netlist: 613 at the input stream, 1,141 at SRAM inputs, 77 at ring ports, 411 on scan hops, 428 other (run top_hold_02) | . |

The top's power counts each tile at the power of the tile's own sign-off
run, which now comes from the tile's workload run (4.25 mW against 3.49 mW
from the top testbench before), so eight tiles add 6.1 mW to the 49.2 mW of
release 1.0.

What stays open:

- The tile's control mutants meet the release bar at exactly 14 of 20. One
  of the three that are proved equivalent, mutant 108, needs 7 to 9 s of the
  fixed 11 s processor limit of its proof, and a machine that runs it slower
  leaves it a survivor and the bar missed. The tile's own draw therefore
  runs only in `make signoff`, not in CI.
- The ECO rerouted 273 nets where 19 were touched, 137 of them clock nets
  whose pins did not change (`eco_clock_reroute` in `signoff/pending`).
  The detailed router reads the base's clock wiring back without the
  tapers at the clock pins and then reads 247 spacing violations of the
  tree's double-spacing rule there, on the base alone as after the ECO
  (run eco_02). No argument of the router changes this, and the rule is
  kept. A next base whose clock rule needs no taper, or an ECO that routes
  only its own nets against the rest held as fixed shapes, would avoid it.
  The clock arrival at the top's registers moved by at most 1.5 ps against
  release 1.1.
- The top testbench's `scan_out` assertion also runs in sign-off's
  gate-level simulation, but there the tiles are simulated from their RTL,
  whose `scan_out` is 0, so it cannot see the gates. The gates are shown by
  sign-off's comparison with the ECO's RTL, the four-state reset and the
  scan shift. The func-mode false path into `u_tile*/scan_in` is proved on
  the routed tile by `scripts/scan_in_proof.sh` in `make signoff`.
- The input stream's registers take 613 hold buffers, because the port
  budgets assume that the modem launches at the mean arrival with no
  clock-to-output delay, and because the release's flow held them 20 ps
  more for flat timing. Later builds drop that margin (run top_hold_02).
- The block's worst hold is +5.7 ps at FF, on a scan hop of the QR unit
  (`u_qr/g_off_diagonal[5].entry[22]`), in the top's sign-off, as in
  release 1.1.
- Release 1.2.1's tile holds 48 cells that drive nothing at synthesis, in
  constant padding of the factor banks and at unread ends of set-up sums
  (run signoff_03). The RTL since then passes only the bits that are read,
  and its synthesized tile holds none.
- The hand-off views match sign-off at the read-back's driving cell and
  5 fF load. Their tables are moved by one figure an arc, so at other slews
  and loads they follow the written model's slope, and output transitions
  are not corrected. The top's latest latency in the views is 17.3 ps later
  than flat timing's, which is pessimistic, and the cause was not traced.
  Only OpenSTA has read the views.
- The repair stage on a routed database (`make tile-eco`, `make top-eco`)
  was never needed and has not run. The scan output ECO has its own script.
- The base holds no spare cells, so any later ECO also places new cells in
  fill.

## Using it

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test, checks that the committed
cases equal the generator's output, runs the unit benches of the search, tile
and QR units, runs `signoff run --only lock,design,bench,coverage` on both
levels with mutants at the top (the tile's own draw runs with the full
sign-off), takes
the tile through global placement with the floorplan and
scan check, checks its synthesized netlist for cells that drive nothing
(`scripts/dead_cells.tcl`), breaks that placement in each way that the own
layout checks look for and expects each check to fail, and runs `signoff run --early` on
the placed tile and on the top's synthesized netlist. The tile's design
bench is its own testbench, and the top's is the top testbench. It took
20 minutes in a clean clone of commit `12a487c` with an empty HOME and 5
mutant jobs (`MUTANT_CORES`, 12 by default), beside run signoff_08's tile
build.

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
beside the flat timing and gate-level runs. Release 1.2.1's build, with the
ECO, took 136 minutes from a clean clone on 8 flow threads (run
signoff_08).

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
handoff` (early and late views of both levels at SS and FF, stand-alone SDC of each mode, a manifest, the ring pin report and a read-back of both levels' views and SDC, with its self-test), `make flat-timing`, `make
clock-skew`, `make gate-scan`, `make gate-reset`, `make pictures` and `make
power-sources` (see `Makefile`, `flow/flow.mk` and `flow/top.mk`). Builds go
to `build/`. The sign-off configurations are `signoff/sd_tile.toml`,
and `signoff/sd_top.toml`, which include the locked limits.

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
| `tests/` | generated cases, the unit benches and the gate-level scan and reset runs |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | sign-off script, layout checks and their self-test, check for cells that drive nothing, flat timing and clock check, bump points, CI flow script, router read-back of a routed database (`scripts/readback/`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review and pictures |
