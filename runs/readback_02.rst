=================================================
Run readback_02: router read-back of release 1.4
=================================================

``make readback`` (``scripts/readback/readback.sh``) ran the router's first
pass on each level's ``5_2_route.odb`` of the build of run signoff_12, one
level at a time, from 16:15 to 16:26 UTC, after the top's ``--release``
run and beside CI. It fails unless both read 0:

.. code-block:: text

   level    violations  database
   tile              0  build/sd_tile/results/asap7/sd_tile/base/5_2_route.odb
   top               0  build/sd_top/results/asap7/sd_top/base/5_2_route.odb

Both levels read 0, as release 1.3's did in run readback_01, so the clock
rule ``clock_trunk`` still lets a metal ECO reroute only what it touches.
No ECO was run on this build.
