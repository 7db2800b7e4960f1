===================================================
Run readback_01: router read-back of release 1.3
===================================================

Run eco_02 found that the detailed router, run with the route stage's own
arguments on a routed top and no edit, read 256 spacing violations in its
first pass, each at a clock shape that it had tapered to the default rule
at a pin. Any later metal ECO then rerouted the clock tree around them.
Release 1.3 builds the tree with the tree builder's own rule off and gives
the trunk and branch nets the rule ``clock_trunk`` before global routing
(``flow/common/clock_rule.tcl``): default width, default spacing on M1 to
M3 and double spacing from M4 up. The leaf nets keep the default rule.

``scripts/readback/readback.sh`` (``make readback``) ran the router's first
pass on each level's ``5_2_route.odb`` of the build of run signoff_10, one
level at a time on 6 threads, and fails unless both read 0:

.. code-block:: text

   level    violations  database
   tile              0  .../build/sd_tile/results/asap7/sd_tile/base/5_2_route.odb
   top               0  .../build/sd_top/results/asap7/sd_top/base/5_2_route.odb

The table below gives the first pass's count on each database.

==================================================  ==========
Routed database                                     Violations
==================================================  ==========
release 1.1 top, tree builder's rule (run eco_02)   256
release 1.2.1 tile, tree builder's rule             217
tile, ``clock_trunk`` doubled from M3 (tile_power)  1
tile of release 1.3, doubled from M4                0
top of release 1.3, doubled from M4                 0
==================================================  ==========

The script's own check was seen to fail on release 1.2.1's routed tile,
where it read 217 and exited with status 1. The one violation left with the
rule doubled from M3 was an M3 spacing between a clock stack and VDD, at the
same place as one of the 217. The clock routes on M4 and up, and M3 holds
only its short stacks down to the pins, so the rule starts at M4.

The run was made from the script of commit ``22e8d48`` on the build of
commit ``a10086c``, whose route reader is unchanged.
