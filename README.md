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

The top level routed (run signoff_02 in `runs/index.rst`): the SRAM column
and the strip at the west end, u_tile0 to u_tile3 in the north row (R0),
u_tile4 to u_tile7 in the south row (R180) and the turn column at the east
end. The clock trunk runs from the northeast pin down the turn column and
west along the channel between the rows (`doc/images/sd_top_clock.png`). The
routed tile alone is shown in `doc/images/sd_tile_routed.png`.

## Status

Both levels are signed off: the tile's and the top's whole `signoff run`
ended SIGNOFF PASS on the builds of run signoff_02. `make signoff` ran in
one piece from a clean clone of commit `b5109d9` (run signoff_02,
`runs/signoff_02.rst`) and built both levels to GDS in 84
minutes, the whole run taking 109. The RTL is frozen at commit `37d21dd`.
Every check of both levels passed in that run except two rows of
`signoff/pending` that the new build had made stale, and commit `c22ef7f`
removed them. The tile's whole `signoff run` and the top's were then run
again on the same build at that commit, and both ended **SIGNOFF PASS**
(tile 26 checks passed, top 29, each in both modes). Flat timing across the
hierarchy meets every path at SS and FF in both modes, and clock skew over the nine partitions meets its limit with
2.5 ps to spare.

The table below gives each target against its measured figure. All figures
come from run signoff_02, on the builds of commit `b5109d9`.

| Target | Limit | Measured | State |
|---|---|---|---|
| Clock, 5% OCV, 35 ps uncertainty | 1.176 ns | tile setup +23.6 ps (SS), hold +7.4 ps (FF); top setup +24.3 ps, hold +5.9 ps | met |
| Flat timing, every path | 0 | worst setup +11.0 ps (SS), worst hold +5.9 ps (FF), both modes | met |
| Clock insertion, flat | 600 ps | 518.3 ps SS, 339.3 ps FF | met |
| Clock skew over nine partitions | 100 ps | 97.5 ps SS, 66.5 ps FF | met |
| Throughput at the cap | 8 cycles a vector | 8.00 (`FIGURE vector_interval_cycles`) | met |
| Latency, uncontended | 150 cycles | 111 (`FIGURE latency_cycles`) | met |
| Decisions against the model | bit-exact | every bench run at both levels, RTL and gate level | met |
| Cells over all levels | about 240,000 | 276,398 | met |
| Tile size | about 28,000 cells | 33,501 at synthesis, 34,202 placed, `CHILDREN_PER_CYCLE` = 1 | over, listed |
| Top size | about 16,000 cells | 26,843 at synthesis, 30,969 placed (QR unit about 18,500) | over, listed |
| Tile utilization | 58% | 61.2% routed | met within 54 to 62% |
| Top utilization (strip) | 52% | 53.9% routed | met within 48 to 56% |
| Die | about 2.2:1 | 434.376 x 197.910 um, 0.0860 mm2, 2.19:1 | met |
| Channels between tiles | at most 10 um | 4.944 to 4.992 um, 9.960 um between rows | met |
| Facing ring pin offsets | 0 | 0.000 um over 1,056 pairs | met |
| SLVT share | at most 35% | tile 18.5%, top 10.3% | met |
| Static IR drop | 3% (2.2% top, 0.8% tile) | top 1.94% with bumps over the SRAM column | met |
| Power at TT, capped workload | . | tile 3.50 mW, top 49.3 mW with its tiles and SRAMs | . |
| DRC, LVS, routing | clean | both levels clean, no router violations | met |
| Scan shift, every chain | pass | tile 8 chains of 543 and 544, top 8 chains of 4,785 to 4,794 | met |
| Four-state reset | no X on control outputs | tile and top, 4 and 16 cycles | met |
| Mutants | 85% and 70% | tile 28 of 30 and 16 of 20 (12 of 20 by the design bench alone); top passes | met, see below |
| Coverage | 90% lines and branches | both levels pass, in CI | met |

Two weaknesses stay. The tile's control mutants pass only with the tile
bench's `+depth=4` run, which sends a tile more vectors than the
dispatcher's two credits allow, with a spacing taken from the RTL's timing.
A release judges the design bench alone, which catches 12 of 20. Of the
four control survivors left (100, 101, 104 and 111), reading the RTL found
no input that exposes them, but none is proved equivalent.
The functional-mode false paths into `u_tile*/scan_in` and to `scan_out`
rest on the integration rule that scan data is read only in shift mode.
The cell counts of both levels are over the plan, as `signoff/pending`
lists.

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
the placed tile and on the top's synthesized netlist. It took about 20
minutes on 15 cores.

The full sign-off is

    make signoff

which runs `scripts/signoff.sh`. It builds the tile to GDS and writes its
views one corner a session, builds the top with eight tile instances to GDS,
runs `signoff run --record` on both levels, the flat timing and the clock
check over the nine partitions (`scripts/flat_timing.sh`), the layout checks
(`make own-checks`), the scan shift and four-state reset simulations
(`tests/gate/run.sh`) and the self-tests of those checks, and fails where any
of them fails. A level is rebuilt from an empty folder when the content of
its inputs changed. The tile's sign-off runs beside the top's build, and the
top's beside the flat timing and gate-level runs. From a clean clone it took
109 minutes on 8 flow threads (run signoff_02).

Other targets are `make tile-final`, `make tile-views`, `make top-final`,
`make tile-eco` and `make top-eco` (the ECO stage on a copy of the routed
database, not needed by run signoff_02), `make flat-timing`, `make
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
