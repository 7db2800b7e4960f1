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

The top level routed (run signoff_01 in `runs/index.rst`): the SRAM column
and the strip at the west end, u_tile0 to u_tile3 in the north row (R0),
u_tile4 to u_tile7 in the south row (R180) and the turn column at the east
end. The clock trunk runs from the northeast pin down the turn column and
west along the channel between the rows (`doc/images/sd_top_clock.png`). The
routed tile alone is shown in `doc/images/sd_tile_routed.png`.

## Status

The design is **not signed off**. Both levels are routed to GDS and have been
through a whole `signoff run` in both modes (run signoff_01). The RTL is
frozen at commit `37d21dd`, the source of both routed levels. The tile's run
leaves open its control mutants, one slew net, its unbuffered scan outputs
and the RTL comparison, and the top's run leaves open hold on two paths,
one slew net, clock-pin slew and the comparisons, all listed with their
figures in `signoff/pending`. Flat timing across the hierarchy meets every
neighbour path (ring, turn, scan, reset) at SS and FF in both modes, and
misses two paths inside the strip by 1.5 to 7.6 ps. Clock skew over the
nine partitions is 6.5 ps over its limit at SS. The tile's ECO stage fixes
the slew and port-buffer rows in a trial but costs 5.8 ps of scan_out setup,
so it is not adopted yet, and `make signoff` has
run step by step on these builds but not yet in one piece from a clean
checkout.

The table below gives each target against its measured figure. All figures
come from run signoff_01 (`runs/signoff_01.rst`): the builds used the RTL of
commit `37d21dd` and the flow files of commit `ce7bacb` (the top's flow ran
before its functional-mode `scan_out` exception was added), and the figures
are those of the whole `signoff run` of each level, the flat and clock
checks, the gate-level runs and the layout checks on those builds. The
tile's mutant figures come from its run of the same commit.

| Target | Limit | Measured | State |
|---|---|---|---|
| Clock, 5% OCV, 35 ps uncertainty | 1.176 ns | tile setup +29.9 ps (SS), hold +7.0 ps (FF); top setup +13.2 ps, hold -22.2 ps on 2 scan-input paths | tile met, top open |
| Flat timing, neighbour paths | 0 | ring, turn, scan and reset hops met at SS and FF, both modes; strip paths -7.6 ps setup, -3.1 ps hold | open |
| Clock insertion, flat | 600 ps | 549.6 ps SS, 361.3 ps FF | met |
| Clock skew over nine partitions | 100 ps | 106.5 ps SS, 70.6 ps FF | open at SS |
| Throughput at the cap | 8 cycles a vector | 8.00 (`FIGURE vector_interval_cycles`) | met |
| Latency, uncontended | 150 cycles | 111 (`FIGURE latency_cycles`) | met |
| Decisions against the model | bit-exact | every bench run at both levels, RTL and gate level | met |
| Tile size | about 28,000 cells | 33,418 at synthesis, 34,228 placed, `CHILDREN_PER_CYCLE` = 1 | over, listed |
| Top size | about 16,000 cells | 26,913 at synthesis, 30,935 placed (QR unit about 18,500) | over, listed |
| Tile utilization | 58% | 61.0% routed (57.2% placed) | met within 54 to 62% |
| Top utilization (strip) | 52% | 53.9% routed | met within 48 to 56% |
| Die | about 2.2:1 | 434.376 x 197.910 um, 0.0860 mm2, 2.19:1 | met |
| Channels between tiles | at most 10 um | 4.94 to 4.99 um, 9.96 um between rows | met |
| Facing ring pin offsets | 0 | 0.000 um over 1,056 pairs | met |
| SLVT share | at most 35% | tile 19.6%, top 10.9% | met |
| Static IR drop | 3% (2.2% top, 0.8% tile) | tile 0.18%; top 1.94% with bumps over the SRAM column (2.53% without them) | met |
| Power at TT, capped workload | . | tile 3.56 mW, top 21.1 mW with its tiles | . |
| DRC, LVS, routing | clean | both levels clean, no router violations | met |
| Scan shift, every chain | pass | tile 8 chains of 544, top 8 chains of 4,793 to 4,794 | met |
| Four-state reset | no X on control outputs | tile and top, 4 and 16 cycles | met |
| Mutants | 85% and 70% | top 26 of 30, 16 of 20; tile 28 of 30, 13 of 20 | tile control open |
| Coverage | 90% lines and branches | tile 99.6% and 99.1%, top 99.8% and 99.2% | met, in CI |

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
its inputs changed. The tile takes about 50 minutes and the top about 80 on
8 threads, and the sign-off runs about an hour more.

Other targets are `make tile-final`, `make tile-views`, `make top-final`,
`make tile-eco` and `make top-eco` (the ECO stage on a copy of the routed
database, not yet adopted), `make flat-timing`, `make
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
