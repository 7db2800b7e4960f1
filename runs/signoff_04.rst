============================================
Run signoff_04: make signoff of release 1.0
============================================

``make signoff`` ran in a fresh clone of commit ``af7e5a0`` with an empty
build folder and an empty HOME, on 8 flow threads, from 22:20 to 00:14 UTC
(114 minutes). Nothing else wrote to ``build/signoff`` while it ran. It
rebuilt both levels from their sources and ended with both levels at SIGNOFF
PASS and every own check passed. Its log:

.. code-block:: text

   built tile
   ok    signoff_tile
   SIGNOFF PASS sd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   built top
   ok    flat_timing
   ok    clock_skew
   ok    layout_checks
   ok    scan_shift
   ok    reset_x
   ok    gate_selftest
   ok    check_selftest
   ok    scan_in_proof
   ok    proof_selftest
   ok    flat_selftest
   ok    hold_buffers
   ok    signoff_top
   SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The commits after ``34bc0c2`` change only documents, the pending list and
``runs/signoff.csv``, so this run builds the design of run signoff_03. Its
final databases, netlists, DEF, LEF and Liberty views have the same SHA-256
sums as those of run signoff_03, at both levels. Only the GDS and SPEF files
differ, in their time stamps. Every figure of run signoff_03 therefore stands for
this run too, and the tables of ``runs/signoff_03.rst`` (clock balance, hold
buffers by class, mutants) describe this build.

=========================  ==============  ==============  =========
File                       signoff_03      signoff_04      Equal
=========================  ==============  ==============  =========
sd_tile 6_final.odb        062d6604bb4d    062d6604bb4d    yes
sd_tile 6_final.v          81ffec826740    81ffec826740    yes
sd_tile 6_final.def        b5746f6799d1    b5746f6799d1    yes
sd_tile.lef                d6bbe011254e    d6bbe011254e    yes
sd_tile_slow.lib           26376535b0ad    26376535b0ad    yes
sd_tile_fast.lib           88e680aec006    88e680aec006    yes
sd_tile_typical.lib        403f87051ce4    403f87051ce4    yes
sd_top 6_final.odb         6bd6fc09f357    6bd6fc09f357    yes
sd_top 6_final.v           afca946930f8    afca946930f8    yes
sd_top 6_final.def         5914140d5718    5914140d5718    yes
sd_tile 6_final.spef       2f8d11aee937    17ddb96f58a3    date line
sd_top 6_final.spef        21c40325ba86    d856ef237de5    date line
sd_tile 6_final.gds        aa1bdbe1d329    cafbd248f396    dates
sd_top 6_final.gds         8e400d77805f    e14f30a40ec2    dates
=========================  ==============  ==============  =========

Results
=======

================================  ==================================================
Figure                            signoff_04
================================  ==================================================
Tile setup, SS                    +27.1 ps
Tile hold, FF                     +8.1 ps
Top setup, SS                     +29.7 ps
Top hold, FF                      +1.9 ps
Flat setup, worst (SS, func)      +24.5 ps
Flat hold, worst (FF)             +1.9 ps, u_collector/u_reorder/u_macro/wd_in[27]
Skew over nine partitions         69.1 ps SS, 44.1 ps FF
Insertion, flat                   531.6 ps SS, 341.3 ps FF
Tile cells                        32,232 at synthesis, 33,731 placed
Top cells placed                  29,009
Cells over all levels             267,334
Top hold buffers, final netlist   1,074
Tile and top IR drop              0.20%, 1.94%
Tile and top power at TT          3.49 mW, 49.2 mW
Scan chains, top                  8, of 4,785 to 4,794 flops
================================  ==================================================

Not checked
===========

This record does not repeat the tables of run signoff_03, whose build this
run reproduced file for file, time stamps apart. The hand-off views of this build and their
read-back are in run handoff_02, and the ``--release`` runs in run
release_1_0. The pictures in ``doc/images`` were written again from this
build and are pixel for pixel those of run signoff_03. The ECO stage did not
run, because no check failed.
