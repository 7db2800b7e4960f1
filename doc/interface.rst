=====================================
Jackstay-SD Detector Interface
=====================================

.. sectnum::

Design
======

The detector is seen through two AXI4-Stream ports, one clock, one reset and
the scan controls. It has no register file. Its configuration arrives in-band
as configuration beats, and the values that those beats carry are the only
programmable state. The formats of every beat are given in the specification
(sections Input Stream, Output Stream and Ring Protocol), and this document
states what is observed at the ports and what happens wherever two requests
meet on one resource. All cycle counts refer to rising edges of ``clk``.

Stream Ports
============

Handshake
---------

Both ports follow AXI4-Stream, except at reset, where ``rst_n`` takes effect
after the synchronizer delay of section Reset. A beat is transferred at a rising edge at which
valid and ready are both high. The detector drives ``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tdata`` from registers, so no path runs from an
input port to an output port within a cycle. Once ``m_axis_tvalid`` is high,
it stays high and ``m_axis_tdata`` stays stable until the beat is taken. The
detector accepts ``s_axis_tvalid`` falling without a transfer, and reads
``s_axis_tdata`` and ``s_axis_tuser`` only at a transfer.

Input acceptance
----------------

The input port is ready unless one of the conditions below holds. The
condition is evaluated one cycle ahead, because ready is a register. When a
beat is waiting (valid high, ready low), its own kind decides. Otherwise the
port assumes the worst case of the next kind.

=====================================================  ==========================
Condition                                              Beats held off
=====================================================  ==========================
reset in effect                                        every beat
input vector buffer full (256 vectors)                 vector beats
staged matrix area occupied, or a matrix completing    matrix first-row beats
a dispatch read lost the buffer port this cycle        every beat, for one cycle, and at most two cycles
                                                       for each dispatch read
=====================================================  ==========================

While the staged area is occupied, beats other than a first row are accepted
at one every two cycles at most, because ready rises only for a waiting beat
whose kind is known. A held-off beat is never dropped. It is taken once the
condition clears, and its outcome is the one that the specification gives for
its kind and position in the stream.

Output order and rate
---------------------

Decisions leave in the order in which their vectors were accepted, skipping
vectors that the specification drops. The output can be held off without limit.
Dispatch stops while 256 decisions are unsent, so no decision is lost or
reordered however long ``m_axis_tready`` stays low, and the input port fills
and stops once the buffer is full. With ``m_axis_tready`` held low the
detector takes 513 vectors (256 with unsent decisions, one in the
dispatcher's head register and 256 in the buffer) and then holds vector
beats. Sustained throughput is one decision every
8 cycles with every search at its cap.

Latency
-------

The latency of a vector is counted from the edge at which its input beat is
taken to the edge at which its decision is taken, with its block's factors in
the tiles, an idle output and no other vector in flight. The table below gives
the budget of each step.

========================================  ======
Step                                      Cycles
========================================  ======
input register and buffer write           2
buffer read and dispatch                  3
forward and return ring                   18
slot queue, rotation and root set-up      24
search, at the cap                        64
return insertion                          2
collector and output register             3
total (limit 150)                         116
========================================  ======

The bench's latency run (``+test=latency``) measured 111 cycles on the RTL of
commit ``d356349``, with every search at the cap of 64.

The collector sends a result that is next in order straight to the output
register when that register is empty. Any other result passes through the
reorder buffer and takes two more cycles.

Shared Resources
================

Every place where two requests can meet on one resource in one cycle is listed
below with its outcome. The losing request waits and is served in a later
cycle, and no request is lost.

===============================  ==========================================  ==========================================================
Resource                         Requests that can meet                      Outcome
===============================  ==========================================  ==========================================================
input vector buffer (one port)   vector write, dispatch read                 write first, read in a later cycle, ready low one cycle,
                                                                             and at most two cycles for each dispatch read
factor store (one port)          staged-row write, QR load read, factor      staged-row write first; then one job at a time in the
                                 store write, broadcast read                 order load, store, broadcast
reorder buffer (one port)        result write, output read                   write first, because the return ring cannot wait
reorder entry                    result due next, output register empty      result bypasses the SRAM, no write and no valid-map change
staged matrix area               new first-row beat while the QR unit holds  first row waits (ready low) until the QR unit starts on
                                 the previous matrix                         the previous matrix
QR unit                          staged matrix ready, previous result not    start waits until the previous result is stored
                                 yet stored
forward bus (dispatcher)         factor beat and vector in one cycle         factor beat first, vector waits in the head register
tile factor bank                 broadcast into a bank still used by a       broadcast waits until that block has retired
                                 vector in flight
tile choice                      several tiles with a free credit            most free credits first, ties to the lowest tile index
tile credits                     result and dispatch of one tile in one      both applied
                                 cycle
return bus (tile)                own result and a valid passing beat         passing beat first, the result waits in the tile
search engine (tile)             result ready while the previous result      engine holds without counting cycles until the result
                                 still waits                                 register empties
SRAM address                     read and write of one address in one        cannot occur, because a write takes the whole port; the
                                 cycle                                       macro models return the old word
===============================  ==========================================  ==========================================================

Reset
=====

``rst_n`` is asynchronous at the pin and passes a two-flop synchronizer, a
distribution register and a local register in each partition, so every
partition enters and leaves reset in the same cycle. The edges below are
counted from the first edge n at which ``rst_n`` is sampled low and the first
edge p at which it is sampled high again.

==============================================  =============
Event                                           Edge
==============================================  =============
transfers still possible (and lost)             up to n + 3
``s_axis_tready`` and ``m_axis_tvalid`` low     just after n + 3
control state cleared                           at n + 4
``s_axis_tready`` may rise                      just after p + 4
first input transfer                            p + 5
==============================================  =============

The minimum reset length is 4 cycles of ``rst_n`` low. Nothing accepted before
a reset appears after it. Configuration returns to its defaults (radius
24'hFFFFFF, cap 64, block length 256), the block tag restarts, and vectors are
dropped until the first complete matrix after the reset. The SRAM contents and
the tile factor banks are not cleared, and every later block is broadcast
before its vectors are dispatched.

Test Ports
==========

``scan_en`` high shifts the scan chains at up to 100 MHz on ``clk`` and
opens every clock gate. A capture cycle is a rising edge with ``scan_en``
low, at which every clock gate follows its functional enable, so the
enable logic is observed like any other logic. ``test_mode`` drives no
logic. The eight top-level chains run from
``scan_in`` through the strip and then through every tile in ring order to
``scan_out``. The chains are inserted by the flow after synthesis, so in the
RTL ``scan_out`` is driven low and ``scan_in`` is not read. Each
``scan_out`` port is driven through a gate that ``scan_en`` enables, in the
layout and in the top's RTL, so ``scan_out`` is low
whenever ``scan_en`` is low and follows its chain while ``scan_en`` is high. In functional operation ``scan_en`` must be
held low, and ``test_mode`` should be.
