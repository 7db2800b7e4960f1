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

The top level routed (run signoff_04 in `runs/index.rst`): the SRAM column
and the strip at the west end, u_tile0 to u_tile3 in the north row (R0),
u_tile4 to u_tile7 in the south row (R180) and the turn column at the east
end. The clock trunk runs from the northeast pin down the turn column and
west along the channel between the rows (`doc/images/sd_top_clock.png`). The
routed tile alone is shown in `doc/images/sd_tile_routed.png`.

## Release 1.0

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

Both levels are signed off by run signoff_04 (above). Flat timing across the
hierarchy meets every path at SS and FF in both modes, and clock skew over
the nine partitions is 69.1 ps at SS against 100. The RTL is frozen at
commit `834efac`.

The table below gives each target against its measured figure. All figures
come from run signoff_04 on the build of commit `af7e5a0`, which equals that
of run signoff_03 (commit `34bc0c2`), unless the row names another run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Clock, 5% OCV, 35 ps uncertainty | 1.176 ns | tile setup +27.1 ps (SS), hold +8.1 ps (FF); top setup +29.7 ps, hold +1.9 ps | met |
| Flat timing, every path | 0 | worst setup +24.5 ps (SS), worst hold +1.9 ps (FF), both modes | met |
| Clock insertion, flat | 600 ps | 531.6 ps SS, 341.3 ps FF | met |
| Clock skew over nine partitions | 100 ps | 69.1 ps SS, 44.1 ps FF | met |
| Throughput at the cap | 8 cycles a vector | 8.00 (`FIGURE vector_interval_cycles`) | met |
| Latency, uncontended | 150 cycles | 111 (`FIGURE latency_cycles`) | met |
| Decisions against the model | bit-exact | every bench run at both levels, RTL and gate level | met |
| Cells over all levels | about 240,000 (estimate) | 267,334 | over the estimate by 11% |
| Tile size | about 28,000 cells (estimate) | 32,232 at synthesis, 33,731 placed, `CHILDREN_PER_CYCLE` = 1 | over the estimate by 20%; the specification now states the measured size |
| Top size | about 16,000 cells (estimate) | 26,843 at synthesis, 29,009 placed (QR unit 19,100 at synthesis) | over the estimate by 81%; the specification now states the measured size |
| Tile utilization | 58% | 60.1% routed, cell area over core area (sign-off's `utilisation_pct` 60.6%) | met within 54 to 62% |
| Top utilization (strip) | 52% | 52.8% routed (run signoff_03, same build) | met within 48 to 56% |
| Die | about 2.2:1, at most 85,968 um2 (top) and 8,065 um2 (tile) | 434.376 x 197.910 um (85,967 um2, 2.19:1); tile 86.832 x 92.880 um (8,065 um2) | met |
| Channels between tiles | at most 10 um | 4.944 to 4.992 um, 9.960 um between rows | met |
| Facing ring pin offsets | 0 | 0.000 um over 1,056 pairs | met |
| SLVT share | at most 35% | tile 15.6%, top 11.0% (run signoff_03, same build) | met |
| Static IR drop | 3% (2.2% top, 0.8% tile) | top 1.94% with bumps over the SRAM column, tile 0.20% | met |
| Power at TT, capped workload | . | tile 3.49 mW, top 49.2 mW with its tiles and SRAMs | . |
| DRC, LVS, routing | clean | both levels clean, no router violations | met |
| Scan shift, every chain | pass | tile 8 chains of 543 and 544, top 8 chains of 4,785 to 4,794 | met |
| Four-state reset | no X on control outputs | tile and top, 4 and 16 cycles | met |
| Mutants | 85% and 70% | tile 29 of 30 and 16 of 20 with the tile bench; 26 of 30 and 12 of 20 by the design bench alone; top 26 of 30 and 16 of 20 | met, release bar missed at the tile |
| Coverage | 90% lines and branches | tile 99.6% and 99.1%, top 99.8% and 99.2% | met |
| Top hold buffers | . | 1,074 in the final netlist (3,311 in run signoff_02) | . |

What stays open:

- The tile's control mutants reach 12 of 20 by the top testbench alone
  against 14, which binds at a release, so the tile's `signoff run
  --release` fails on that bar (runs signoff_03 and release_1_0). Three
  attempts did not close it: the tile bench's four-vector run (outside the
  interface, so it counts only as an extra bench), new caps vectors past the
  constellation edge, and a probe over every run and 40 more seeds. The
  specification's test section gives each of the eight survivors and why no
  input within the interface exposes it. `signoff/pending` lists it as
  `tile_release_mutants`.
- The func-mode setup false path to `scan_out` rests on the integration rule
  that the tester reads scan_out only in shift mode. The one into
  `u_tile*/scan_in` is proved on the routed tile by `scripts/scan_in_proof.sh`
  in `make signoff`.
- The worst hold of the block, +1.9 ps at FF in the top's sign-off and in
  flat timing, is on a data input of the reorder SRAM, whose view has a
  typical corner only and carries the doubled derate.
- The input stream's registers still take 390 hold buffers, because the port
  budgets assume that the modem launches at the mean arrival with no
  clock-to-output delay.
- 48 tile cells still drive nothing at synthesis, in constant padding of
  the factor banks and narrow users of two set-up sums (run signoff_03).
- The hand-off views are written without derates and are 17 to 58 ps
  optimistic against the routed top, and at SS their clock-tree-path values
  leave out the tiles' own latency (run handoff_02). Flat timing binds, and
  the integration notes publish the routed top's figures.
- The ECO stage (`make tile-eco`, `make top-eco`) was not needed and did not
  run.

## Using it

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test, checks that the committed
cases equal the generator's output, runs the unit benches of the search, tile
and QR units, runs `signoff run --only lock,design,bench,coverage` on both
levels with mutants at the top (the tile's own draw runs with the full
sign-off), takes the tile through global placement with the floorplan and
scan check, breaks that placement in each way that the own layout checks
look for and expects each check to fail, and runs `signoff run --early` on
the placed tile and on the top's synthesized netlist. It took 16 minutes
on 15 cores in clean clones of the release commits, with an empty HOME.

The full sign-off is

    make signoff

which runs `scripts/signoff.sh`. It builds the tile to GDS and writes its
views one corner a session, builds the top with eight tile instances to GDS,
runs `signoff run --record` on both levels, the flat timing and the clock
check over the nine partitions (`scripts/flat_timing.sh`), the layout checks
(`make own-checks`), the scan shift and four-state reset simulations
(`tests/gate/run.sh`), the proof of the func-mode scan_in exception, the
self-tests of those checks and the table of the top's hold buffers by
endpoint (`scripts/hold_buffers.py`), and fails where any of them fails. A level is rebuilt from an empty folder when the content of
its inputs changed. The tile's sign-off runs beside the top's build, and the
top's beside the flat timing and gate-level runs. From a clean clone it took
114 minutes on 8 flow threads (run signoff_04).

The release bars are checked after `make signoff` on its build, with

    signoff run signoff/sd_top.toml --release --out build/release/sd_top
    signoff run signoff/sd_tile.toml --release --out build/release/sd_tile

Their output must stay outside `build/signoff`, because the top's `levels`
check reads the newest tile report there, and a failing tile `--release`
report would fail it (run signoff_03).

Other targets are `make tile-final`, `make tile-views`, `make top-final`,
`make tile-eco` and `make top-eco` (the ECO stage on a copy of the routed
database, not needed by runs signoff_03 and signoff_04), `make handoff` (views of both levels with a manifest, the ring pin report and a read-back of the top's views), `make flat-timing`, `make
clock-skew`, `make gate-scan`, `make gate-reset`, `make pictures` and `make
power-sources` (see `Makefile`, `flow/flow.mk` and `flow/top.mk`). Builds go
to `build/`. The sign-off configurations are `signoff/sd_tile.toml` and
`signoff/sd_top.toml`, which include the locked limits.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform, Yosys with
`read_slang`, OpenSTA (`sta`), Icarus Verilog 13 and Verilator 5 (gate-level
runs), Python 3.11, the KLayout Python module (for the top's placement
picture) and ImageMagick (`make pictures`).

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sd_pkg.sv` holds the sizes |
| `tb/` | top-level testbench and the own SRAM macro models |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/` | generated cases, the unit benches and the gate-level scan and reset runs |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | sign-off script, layout checks and their self-test, flat timing and clock check, bump points, CI flow script |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review and pictures |
