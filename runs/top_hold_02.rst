=========================================================
Run top_hold_02: flat timing's port reference and margins
=========================================================

The top's flow repaired hold at the stream inputs 20 ps before the mean
clock arrival (``PORT_HOLD_MARGIN``), because flat timing had read 18 ps
less hold there than sign-off in trial 2 of run top_hold_01. This run traced
the difference on the routed top of release 1.2.1 (run signoff_08), against
the timing sessions of that build's own sign-off. Its SDC differs from
``constraints/sd_top.sdc`` only by the stream margin, which sign-off and
flat timing leave unset. Flat timing ran on the same
netlists and SPEF files before and after the change. No place-and-route
was run.

Cause
=====

Sign-off reads the top with the tiles and SRAMs as Liberty blocks, and the
port budgets' ``at_mean_arrival`` leaves blocks out, so its mean and its
reference register come from the top's 3,545 registers. Flat timing loads
the tiles' netlists in ``sta``, where no block exists, so its mean also took
in 34,832 tile registers and the four SRAM clock pins, and at FF in func
mode it picked a register of ``u_tile0``:

.. code-block:: text

   flat timing  chosen clk,u_tile0/u_banks/g_bank[1].g_beat[2].beat_q[81]$_DFF_P_/CLK
   sign-off     nearest clk,u_qr/g_matrix_row[2].g_matrix_column[0].entry_re[5]$_DFF_P_/CLK

In shift mode the choice went wrong a second way. With ``test_mode``
holding SE at 1, OpenSTA passed no clock through the clock gates of the
kit's SEQ libraries, whose falling clock arc carries the condition
``(ENA) + (!ENA * SE)``. While the SDC was read, only 857 of the top's
registers and 3,120 of the tiles' had a clock, and flat timing picked
``u_qr/u_rsqrt/correction[0]`` at FF and a register of ``u_tile6`` at SS.
It freed ``test_mode`` only after the port budgets were set. Sign-off
reads the SEQ libraries without that condition.

A different reference register moves the hold of every stream input by the
same amount. On release 1.2.1 flat timing read more hold than sign-off, by
4.3 ps at FF and 14.0 ps at SS in func mode, on each of the 100 ports. In
trial 2 of run top_hold_01 it read 18 ps less, with a reference clocked
7.8 ps earlier. That trial's database was not kept, so the rest of its
difference was not measured.

Fix
===

``scripts/flat_load.tcl`` disables the clock pins of the eight tiles and
four SRAMs while it reads the SDC and enables them again afterwards. It
reads the SEQ libraries from copies without the clock gate condition and no
longer frees ``test_mode`` in shift mode. It prints the reference register
and stops where that lies in a tile or an SRAM. With the disabling left out,
the load stopped as it must:

.. code-block:: text

   ERROR  the port budgets refer to u_tile0/u_banks/g_bank[1].g_beat[2].beat_q[81]$_DFF_P_/CLK, which is not a register of the top

``scripts/flat_timing.tcl`` has a group for the stream inputs, which times
setup and hold from ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
and ``m_axis_tready``. The self-test adds a copy of the SDC in which these
inputs may change 400 ps before the reference clock, and it passed:

.. code-block:: text

   MISS  slow   func  hold   stream inputs            -311.8  u_stream_in/beat_data[0]$_DFF_P_/D
   MISS  slow   shift hold   stream inputs            -311.8  u_stream_in/beat_data[0]$_DFF_P_/D
   PASS  flat timing self-test: the slowed net fails setup from tile1 to tile2, the early stream inputs fail hold, in 211 s

Results
=======

Flat timing now picks sign-off's register at each corner and mode:

.. code-block:: text

   reference   slow func u_qr/u_mac/product_base_im[1]$_DFF_P_/CLK, clock at 442.1 ps
   reference   fast func u_qr/g_matrix_row[2].g_matrix_column[0].entry_re[5]$_DFF_P_/CLK, clock at 285.6 ps

The table below gives the worst hold over the 100 stream inputs in ps, and
the spread of the difference from sign-off over the ports. Sign-off's
figure of each port is the worst of the endpoints that its ``sta.tsv``
lists with that port as startpoint.

======  =====  ========  ===========  ===========  ==================
Corner  Mode   Sign-off  Flat before  Flat after   Difference after
======  =====  ========  ===========  ===========  ==================
FF      func   37.53     41.84        37.53        0.000 to +0.001
FF      shift  37.53     44.86        37.53        0.000 to +0.001
SS      func   88.22     102.24       88.22        0.000
SS      shift  88.22     103.76       88.22        0.000
======  =====  ========  ===========  ===========  ==================

Before the change every port read 4.31, 7.33, 14.02 and 15.53 ps more than
sign-off at these four points. Every group of flat timing passed at SS and
FF in both modes, and the clock check was unchanged (67.8 ps of skew at
SS). The other figures that moved are those counted from the port budgets:

=============================  ===========  ===========  ========
Figure (ps)                    Flat before  Flat after   Sign-off
=============================  ===========  ===========  ========
Worst setup, SS func           +18.6        +27.5        +27.5
Stream input setup, SS func    +18.6        +29.0        +29.0
``scan_out`` setup, SS shift   +172.0       +166.8       +175.2
``scan_out`` setup, FF shift   +275.7       +270.6       +275.8
=============================  ===========  ===========  ========

The ``scan_out`` paths start in ``u_tile7``, which sign-off times through
its view, so flat timing now reads them 5 to 8 ps pessimistic. The old
reference had hidden most of that.

Margins
=======

``PORT_HOLD_MARGIN`` is gone from ``flow/sd_top/config.mk``, the SDC and
the hand-off scripts, so the flow repairs the stream inputs to the port
budgets alone. ``SRAM_HOLD_MARGIN`` drops from 20 to 15 ps. With 20 ps the
worst SRAM input read 20.8 ps at FF in flat timing
(``u_collector/u_reorder/u_macro/wd_in[23]``, behind a hold buffer). Flat
timing thus reads the flow's margin one for one at the worst input, and
15 ps meets the specification's 15 ps, with 0.8 ps to spare on that pin.

The hold buffer table matched only buffers named at the top level, and
missed 1,205 that repair names inside a module (``u_stream_in/hold123``). It
now counts those and sorts every buffer into five classes. A chain that
starts at a stream input or a tile's ring output is filed by its start,
every other chain by the endpoints it reaches. The endpoints column counts
every endpoint that the class's buffers reach, so one buffer on
``s_axis_tvalid`` adds all the registers behind it. On the final netlist of
release 1.2.1:

.. code-block:: text

   class          buffers endpoints
   input stream       613       715
   SRAM inputs       1141       342
   ring ports          77        49
   scan hops          411       321
   other              428      3028
   total             2670

The earlier records gave 604 buffers at the input stream and 206 at SRAM
inputs out of 1,465. Those figures are low, the SRAM one by far.

In flat timing at FF, the worst hold path of each stream input passes
through 5 to 7 hold buffers of 10.4 to 12.6 ps each, and that of 241 of
the 253 SRAM inputs through 1 to 9 buffers of 13.2 ps on average. Without
the stream margin each of the 100 stream chains needs 20 ps less, which is
one or two buffers. The next top build is therefore expected to have about
180 fewer buffers at the input stream (100 to 200) and a worst stream input
hold of about 17 ps at FF, in sign-off and in flat timing alike. The SRAM
margin gives back 5 ps a chain, so about two chains in five lose one
buffer, which is about 90 fewer buffers at SRAM inputs and a worst SRAM
input of about 15.8 ps. These are estimates from the release 1.2.1 paths,
each chain's share taken as the returned delay over its buffers' mean
delay.

Not run
=======

The top was not rebuilt with the new margins, so neither the buffer counts
nor the hold figures above have been measured on a build, and a worst SRAM
input under 15 ps there would fail flat timing's SRAM group. The baseline
build of this base had not finished routing when this run ended. Flat
timing was compared with sign-off at the stream inputs only, port by port.
Its other ports were compared through the worst figures above.
