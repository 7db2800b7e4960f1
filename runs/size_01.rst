==================================
Run size_01: cells by module
==================================

The first synthesis of the whole design gave 31,038 cells for the tile (at
``CHILDREN_PER_CYCLE`` = 2, with the stock adder map) and 23,784 for the top
without the tiles, against about 28,000 and 16,000 planned. After the search
was restructured for timing and the adder map was left empty, the tile
synthesized to 40,422 cells at C = 2 and 33,418 at C = 1, so C was set to 1.
Neither level was padded or cut, and both stay above the plan.

The table below gives the tile's placed cells by module (run tile D, commit
``24c71cc``). The search engine takes three fifths of the tile, and its
set-up pipeline, which computes the interference, centre, candidates and
squares ahead of the one-cycle decision, is most of it.

================  ======
Module            Cells
================  ======
u_search          19,193
u_rotation        6,400
u_banks           2,659
u_slots           1,902
u_fwd             467
u_ret             289
tile level        610
total             31,520
================  ======

The next table gives the top's placed cells by module (run top 4, same
commit). The QR unit alone holds more cells than the whole top was planned
to have. Its complex multiply-accumulate works on 18-bit matrix values, and
its working matrix and results are kept in flops.

==================  ======
Module              Cells
==================  ======
u_qr                18,476
u_factor_store      2,676
u_collector         2,101
u_dispatcher        1,478
u_turn              421
u_stream_in         389
u_vector_buffer     226
u_config            225
u_reset             8
top level           3,956
total               29,956
==================  ======

The QR unit's working matrix and the tile's factor banks (1,310 bits a tile)
are the largest flop arrays and the first places to look for area. That work
was not done here.
