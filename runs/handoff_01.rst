==============================================
Run handoff_01: hand-off views of signoff_02
==============================================

``make handoff`` ran on the builds of run signoff_02 (commit ``b5109d9``,
both levels SIGNOFF PASS), from a working tree at commit ``4173d40`` with
uncommitted changes. Each OpenROAD session ran on one thread, one session at
a time. The run took 3 min 50 s. Two later runs, with other jobs on the
machine, took 4 min 10 s and 4 min 23 s and gave files with the same
SHA-256 sums.

.. code-block:: text

   make handoff BUILD=<signoff_02 build> HANDOFF_OUT=<scratch>/handoff

Manifest
========

The folder holds the GDS, LEF, Liberty at SS and FF, netlist, SPEF and the
SDC of both modes for ``sd_tile`` and ``sd_top``, and three reports. The
manifest compares the build with what sign-off recorded, and its summary
is given below.

.. code-block:: text

   Sign-off    sd_tile PASS (signoff 1.6d), 3 of 3 build files and 32 of 35 sources as it recorded them
   Sign-off    sd_top PASS (signoff 1.6d), 8 of 8 build files and 30 of 34 sources as it recorded them
               sd_top differs now: constraints/sd_top.sdc
   Tile LEF    sd_tile/sd_tile.lef equals the LEF that the top was built with
   Corner      sd_top_slow.lib at 0.63 V, 100.0 C
   Corner      sd_top_fast.lib at 0.77 V, 0.0 C

Every GDS, ODB and view of the build equals the file that sign-off judged.
The sources that differ are three files of ``rtl/`` and
``constraints/sd_top.sdc``, which had uncommitted changes in the working
tree. The SDC change touched comments only, and the hand-off SDC files were
copied from that working tree, so their comment lines differ from the
signed-off file. The ASAP7 platform has one OpenRCX rule set
(``rcx_patterns.rules``, one model), so each level has one SPEF, the flow's
own, which serves both corners. No slow or fast extraction corner was made
up.

Ring pins
=========

The report found every ring net that joins a tile output to a tile input in
the top's final DEF and placed both pins from the tile LEF with the
instance's origin and orientation. Some lines of the report are given below.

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
   result                    PASS

The count is that of the issue. Six links between neighbouring tiles carry
176 ring pins each (112 forward, 56 return and 8 scan). The link from
``u_tile3`` to ``u_tile4`` passes the turn registers and the scan stitch of
the turn column, so it has no facing pair. Every pair is on M4, and the pin
centres stand 5.232 um apart in the north row and 5.184 um in the south
row.

The self-test made three broken copies and passed all three.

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
hold time or clock-to-output against the edge at the ``clk`` pin.

=====================  ==========================  ======  ======  =======  ======  ======  =======
Port group             Figure                      View    Routed  Nominal  View    Routed  Nominal
                                                   SS      SS      SS       FF      FF      FF
=====================  ==========================  ======  ======  =======  ======  ======  =======
``s_axis`` inputs      setup                       -112.0  -73.2   -109.6   -114.8  -92.0   -114.1
``s_axis`` inputs      hold                        313.3   343.1   312.6    220.1   238.6   219.8
``m_axis_tready``      setup                       120.6   169.5   121.0    51.8    82.8    52.0
``m_axis_tready``      hold                        299.3   331.0   300.2    216.6   235.7   216.7
``scan_in``            setup                       -155.6  -121.0  -155.2   -133.3  -112.3  -132.9
``scan_in``            hold                        256.7   291.9   257.9    183.7   204.8   184.0
``s_axis_tready``      clock to output, longest    618.6   656.1   624.8    380.4   402.8   383.6
``s_axis_tready``      clock to output, shortest   612.9   555.1   584.3    379.8   346.6   364.8
``m_axis`` outputs     clock to output, longest    610.0   647.2   616.4    379.3   402.1   382.9
``m_axis`` outputs     clock to output, shortest   528.6   477.8   503.0    329.3   299.8   315.6
``scan_out``           clock to output, shortest   1223.3  1186.1  1217.5   988.4   963.7   983.5
``rst_n``              max delay slack             1550.4  1124.7  1126.0   1427.6  1148.1  1148.8
``clk``                earliest register           373.8   358.2   377.1    246.0   235.0   247.4
``clk``                latest register             264.9   503.5   487.3    176.5   329.9   321.0
=====================  ==========================  ======  ======  =======  ======  ======  =======

The table marks a miss where a port is timed in one run and not in the
other. A copy of the results with one ``m_axis_tdata`` bit untimed in the
view gave that miss and exit 1, and an empty latency report gave exit 2.
This run had no miss. Every difference over 5 ps has one of the causes
below.

The views hold delays without derate. ``write_timing_model`` leaves out the
SDC's 5% derates, and the signed-off timing derates the data path late and
the capture clock early. That accounts for 18 to 49 ps at every group, and
without derates the inputs agree within 2.4 ps at SS and 0.7 ps at FF.

The view has one clock-to-output delay for each arc, from the late
analysis. The early analysis of the routed top takes the lower end of each
pin's Liberty capacitance range, so even without derates it clocks the
output registers earlier (the reference register 426.9 ps against 454.5 ps
late at SS). The view therefore gives ``s_axis_tready`` and ``m_axis`` a
shortest clock-to-output 26 to 29 ps (SS) and 14 to 15 ps (FF) too long,
and 51 to 58 ps and 29 to 33 ps with the derates. On ``scan_out``, whose
lockup latch opens at the falling edge, it is 5.8 ps (SS) without derates. On the longest clock-to-output, the 6 ps left at SS without derates
is the clock's input slew, because the views were written with an ideal edge
at ``clk`` and the routed top has the driving cell's 16 ps there. A trial
without driving cells brought it within 2.3 ps.

``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``. A view arc
folds the capture clock latency into its setup value, so the view's slack is
larger by that latency (425 ps at SS, 280 ps at FF).

The clock rows give the view's latency as read in the wrapper (3.9 ps of
driving cell, then the view's clock-tree path). Its minimum equals the
earliest top register without derates and driving cell (369.9 ps at SS). Its
maximum (261.0 ps at SS, 276.9 ps fall) equals the latest tile clock pin
without derate (274.07 / 1.05 and 290.78 / 1.05 ps) and leaves out every top
register and the tiles' internal latency. It is 222 ps (SS) below the latest
register without derates, so the integration notes publish the latency of
the routed top instead.

Not covered
===========

Views were written in func mode only, at SS and FF. No shift-mode or TT view
was written. The hand-off SDC is the project SDC with its mode set, which
sources ``/opt/signoff/sdc.tcl``. No SDC resolved to fixed delays was
written. The top's LEF and GDS were not placed in a chip or run through DRC,
and only the top's views were read back. The wrapper restates the SDC's
clock and port figures by hand. The cause of the view's clock-tree maximum
was inferred from matching figures and not from the writer's code, and the
views were not corrected. ``runs/index.rst`` was not updated by this run.
