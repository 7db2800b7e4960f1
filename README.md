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

![Placed top level](doc/images/sd_top_placed.png)

The top level placed (run top 4 in `runs/index.rst`): the SRAM column and the
strip at the west end, u_tile0 to u_tile3 in the north row (R0), u_tile4 to
u_tile7 in the south row (R180) and the turn column at the east end. The tile
alone is shown in `doc/images/sd_tile_placed.png`.

## Status

The design is **not signed off**. Both levels are synthesized with scan flops
and clock gates and placed on the planned floorplan at 1.176 ns. A route trial
of the tile (`make tile-route`, run tile_route_01) routed with no overflow and
no router violations, met setup within 0.5 ps and missed hold at the ring
inputs by 84 ps at FF. No level has a signed-off clock tree, a final database
or a GDS yet, so every
layout, timing and deck check of `signoff` is open and listed in
`signoff/pending`. What passes today is the function group: the lock, the
design description, the bench at both levels, the top's mutants and coverage,
and the early constraint checks of both levels.

The table below gives each target against its measured figure. Bench figures
come from the `make ci` run of commit `83e30ae`, placement figures from runs
tile D and top 4 at commit `24c71cc` (`runs/index.rst`), the top's mutants
from that CI run, the tile's mutants from `signoff run --only mutants` at
commit `28ee5b8`, and coverage from `signoff run --only coverage` at commit
`574671d`.

| Target | Limit | Measured | State |
|---|---|---|---|
| Clock, SS, 5% OCV, 35 ps uncertainty | 1.176 ns | tile -4.4 ps, top +23.4 ps setup, placed, ideal clock | open: no tree, no routing |
| Throughput at the cap | 8 cycles a vector | 8.00 (`FIGURE vector_interval_cycles`) | met |
| Latency, uncontended | 150 cycles | 111 (`FIGURE latency_cycles`) | met |
| Decisions against the model | bit-exact | 12 of 12 bench runs at both levels | met |
| Tile size | about 28,000 cells | 33,418 at synthesis, `CHILDREN_PER_CYCLE` = 1 | over, listed |
| Top size | about 16,000 cells | 29,956 placed (QR unit 18,476) | over, listed |
| Tile utilization | 58% | 57.7% placed | met |
| Top utilization (strip) | 52% | 51.2% placed | met |
| Die aspect | about 2.2:1 | 434.4 x 197.9 um, 2.19:1 | met |
| Channels between tiles | at most 10 um | 4.94 to 4.99 um, 9.96 um between rows | met |
| Facing ring pin offsets | 0 | 0.000 um | met |
| SLVT share | at most 35% | tile 20.7%, top 10.7% | met, placed |
| Clock insertion, skew | 600 ps, 100 ps | tile alone 178 to 255 ps, 77 ps skew (trial) | open |
| Hold at FF | 0 | tile ring inputs -84 ps (route trial), top SRAM inputs -13.9 ps (placed) | open |
| Static IR drop | 3% (2.2% top, 0.8% tile) | not run | open |
| Mutants | 85% and 70% | top 26 of 30, 16 of 20; tile 28 of 30, 13 of 20 | tile control open |
| Coverage | 90% lines and branches | top 99.8% lines, 99.2% branches | met at the top, not in CI yet |

## Using it

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test, checks that the committed
cases equal the generator's output, runs the unit benches of the search, tile
and QR units, runs `signoff run --only lock,design,bench` on both levels with
mutants at the top (the tile's own draw runs with the full sign-off), takes
the tile through global placement with the floorplan and scan
check, and runs `signoff run --early` on the placed tile and on the top's
synthesized netlist. It took 19 minutes on 15 cores.

Other targets are `make tile-place`, `make tile-abstract`, `make top-place`,
`make tile-report` and `make top-report` (see `flow/flow.mk` and
`flow/top.mk`). Builds go to `build/`. The sign-off configurations are
`signoff/sd_tile.toml` and `signoff/sd_top.toml`, which include the locked
limits.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Python 3.11 and the KLayout Python module (for the
top's placement picture). ImageMagick was used to scale the committed
pictures.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sd_pkg.sv` holds the sizes |
| `tb/` | top-level testbench and the own SRAM macro models |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/` | generated cases and the unit benches |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | floorplan and scan check, CI flow script, cell models for simulation |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review and pictures |
