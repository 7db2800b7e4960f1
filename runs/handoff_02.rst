===============================================
Run handoff_02: hand-off views of release 1.0
===============================================

``make handoff`` ran on the build of run signoff_04 (``make signoff`` from a
clean clone of commit ``af7e5a0``, both levels SIGNOFF PASS), in that clone
with a clean tree, after the sign-off had ended. Each OpenROAD session ran on
one thread, one session at a time. The run took 4 min 36 s together with its self-test, with two
``signoff run --release`` runs on the machine beside it.

.. code-block:: text

   make handoff
   make handoff-selftest

A first run of ``make handoff`` on the same build, started while the
pictures were being written into that clone, recorded a dirty tree (three
pictures changed) in its manifest. Its four reports are byte for byte those
of this run. That folder was set aside and the run was repeated with the tree
clean.

Manifest
========

The folder holds the GDS, LEF, Liberty at SS and FF, netlist, SPEF and the
SDC of both modes for ``sd_tile`` and ``sd_top``, and four reports. Lines
from the manifest:

.. code-block:: text

   Commit      af7e5a053d54262476f58dae8f26c18750571bbe (clean)
   Stamp       sd_tile inputs.sha256 12099177a339ecea4769538cd68be7afb726fd72c169280570c13a21ae7ec306
   Stamp       sd_top inputs.sha256 3567cc248d712fd67b639026b058ce86047ef3aef4e4026ba8fff07dba40ec93
   Sign-off    sd_tile PASS (signoff 1.6d), 3 of 3 build files and 35 of 35 sources as it recorded them
   Sign-off    sd_top PASS (signoff 1.6d), 8 of 8 build files and 34 of 34 sources as it recorded them
   Tile LEF    sd_tile/sd_tile.lef equals the LEF that the top was built with
   Corner      sd_tile_slow.lib at 0.63 V, 100.0 C
   Corner      sd_tile_fast.lib at 0.77 V, 0.0 C
   Corner      sd_top_slow.lib at 0.63 V, 100.0 C
   Corner      sd_top_fast.lib at 0.77 V, 0.0 C

The ASAP7 platform has one OpenRCX rule set (``rcx_patterns.rules``, one
model), so each level has one SPEF, the flow's own, which serves both
corners. No slow or fast extraction corner was made up.

Ring pins
=========

The report found every ring net that joins a tile output to a tile input in
the top's final DEF and placed both pins from the tile LEF with the
instance's origin and orientation. Some lines of the report:

.. code-block:: text

   source   pin            sink     pin           layer    source x  source y    sink x    sink y     gap   offset
   u_tile0  fwd_out[0]     u_tile1  fwd_in[0]     M4        149.784   136.668   155.016   136.668   5.232    0.000
   u_tile4  ret_out[55]    u_tile5  ret_in[55]    M4        338.592    65.532   333.408    65.532   5.184    0.000
   u_tile6  scan_out[7]    u_tile7  scan_in[7]    M4        154.992    61.692   149.808    61.692   5.184    0.000

   pairs                     1056 (expected 1056)
   largest offset            0.000 um
   pairs with an offset      0
   pairs on two layers       0
   pairs not facing          0
   nets with other pins      0
   result                    PASS

Six links between neighbouring tiles carry 176 ring pins each (112 forward,
56 return and 8 scan), every pair on M4. The link from ``u_tile3`` to
``u_tile4`` passes the turn registers and the scan stitch of the turn
column, so it has no facing pair. The self-test made three broken copies,
and the report failed on each as it should:

.. code-block:: text

   ok    u_tile2 moved 0.054 um north: exit 1 (wanted 1), pairs with an offset 352, largest offset 0.054
   ok    fwd_out[17] moved 0.144 um along its edge: exit 1 (wanted 1), pairs with an offset 6, largest offset 0.144
   ok    DEF cut before the end of NETS: exit 2 (wanted 2)
   3 passed, 0 failed

Views read back
===============

The top's LEF and each Liberty view were read into OpenROAD under a wrapper
that instantiates ``sd_top``, with the clock at the port, the SDC's
uncertainty, driving cell, load, case analysis and port exceptions, and the
port budgets counted from the reference register's arrival. Each corner was
compared with the routed top (6_final.odb, its SPEF and the project SDC in
func mode, one corner loaded), once as signed off and once without the
derates. The table gives the worst of each port group in ps, as setup and
hold time or clock-to-output against the edge at the ``clk`` pin
(``reports/readback.rpt``).

=====================  ==========================  ======  ======  =======  ======  ======  =======
Port group             Figure                      View    Routed  Nominal  View    Routed  Nominal
                                                   SS      SS      SS       FF      FF      FF
=====================  ==========================  ======  ======  =======  ======  ======  =======
``s_axis`` inputs      setup                       -92.0   -49.6   -89.6    -108.6  -83.7   -107.6
``s_axis`` inputs      hold                        334.8   362.3   334.4    233.2   250.1   232.9
``m_axis_tready``      setup                       91.0    140.4   91.4     21.2    51.9    21.4
``m_axis_tready``      hold                        304.9   339.1   306.0    221.5   242.6   222.0
``scan_in``            setup                       -173.1  -136.5  -172.8   -144.8  -121.9  -144.4
``scan_in``            hold                        259.7   295.0   260.8    192.1   214.2   192.3
``s_axis_tready``      clock to output, longest    640.1   679.9   647.5    394.1   418.4   398.5
``s_axis_tready``      clock to output, shortest   635.9   578.0   608.4    393.7   360.9   379.9
``m_axis`` outputs     clock to output, longest    630.3   668.9   637.0    391.4   415.1   395.3
``m_axis`` outputs     clock to output, shortest   562.6   509.2   536.0    352.4   321.3   338.2
``scan_out``           clock to output, shortest   1224.5  1187.2  1218.7   988.6   963.8   983.6
``rst_n``              max delay slack             1577.1  1122.8  1124.2   1447.7  1147.3  1148.0
``clk``                latency, rise, earliest     414.5   396.9   417.7    270.1   257.9   271.5
``clk``                latency, rise, latest       276.7   520.8   500.9    323.1   341.2   325.0
``clk``                latency, fall, earliest     278.5   419.9   441.4    280.6   268.1   282.2
``clk``                latency, fall, latest       524.6   556.0   529.5    340.3   359.6   342.5
=====================  ==========================  ======  ======  =======  ======  ======  =======

No port was timed in one run and not in the other. Every difference over
5 ps has one of the causes below.

* The views hold delays without derate. ``write_timing_model`` leaves out
  the SDC's 5% derates, and the signed-off timing derates the data path late
  and the capture clock early. The view and the routed top differ by 17 to
  49 ps on the inputs and on the longest clock-to-output, and without
  derates the inputs agree within 2.5 ps at SS and 1.0 ps at FF.
* The view has one clock-to-output delay for each arc, from the late
  analysis, so it gives ``s_axis_tready`` and ``m_axis`` a shortest
  clock-to-output 26.6 to 27.5 ps (SS) and 13.7 to 14.2 ps (FF) too long
  without derates, and 53 to 58 ps and 31 to 33 ps with them. On
  ``scan_out``, whose lockup latch opens at the falling edge, it is 5.8 ps
  (SS) and 5.0 ps (FF) without derates.
* On the longest clock-to-output, 6.7 to 7.4 ps remain at SS without
  derates (3.9 to 4.4 ps at FF). The views were written with an ideal edge
  at ``clk``, and the routed top has the driving cell's slew there. Run
  handoff_01 recorded a trial without driving cells that brought the
  difference within 2.3 ps. It was not repeated on this build.
* ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``. A view arc
  folds the capture clock latency into its setup value, so the view's slack
  is larger by that latency (453 ps at SS, 300 ps at FF, nominal).
* The clock rows are the view's latency as read in the wrapper: 3.9 ps of
  driving cell, then the view's clock-tree path. The rising earliest and the
  falling latest agree with the top's registers within 5 ps without
  derates. The rising latest (272.8 ps) and the falling earliest (274.8 ps)
  are the arrivals at the tiles' clock pins, and leave out the tiles' own
  latency, which the routed top adds (219.7 ps rising late and 159.2 ps
  falling early, at SS). So the view understates the latest register by
  224 ps at SS, and the integration notes publish the latency of the routed
  top instead. At FF the view's rising latest (320.9 ps) is within 2 ps of
  the routed top without derates.

Not covered
===========

Views were written in func mode only, at SS and FF. No shift-mode or TT
view was written. The hand-off SDC is the project SDC with its mode set,
which sources ``/opt/signoff/sdc.tcl``. The top's LEF and GDS were not
placed in a chip or run through DRC, and only the top's views were read
back. The wrapper restates the SDC's clock and port figures by hand. The
views were not corrected for the differences above.
