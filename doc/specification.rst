==========================================
Jackstay-SD Sphere Detector Specification
==========================================

Revision 1.4. It describes release 1.4, commit ``80a9001``: the RTL in
which the stream ports clear one edge earlier at reset, each centre
inverse carries a 3-bit shift and ``scan_en`` is the test enable of every
clock gate, and both levels built and signed off from it (run
signoff_12). The layout inputs are those of commit ``9cd2e78``, which
``80a9001`` follows with changes to a sign-off configuration, the hand-off
scripts and documents only. Revision
1.3 described release 1.3 (commit ``a10086c``), revision 1.2.1 release
1.2.1 (commit ``12a487c``), whose top carried the ``scan_out`` gate as an
ECO on the routed top of release 1.1, revision 1.2 release 1.2 (commit
``f4da4ef``), revision 1.1 release 1.1 (commit ``d24c177``) and revision
1.0 release 1.0 (commit ``af7e5a0``).

.. sectnum::

Design
======

The Jackstay-SD detector finds the hard decisions of 4x4 MIMO vectors of
1024-QAM for one radio carrier of a line-of-sight microwave backhaul modem.
Channel matrices, received vectors and configuration arrive from the equalizer
on one 96-bit AXI4-Stream, and decisions leave on a 48-bit AXI4-Stream in the
order in which their vectors arrived.

The top level (``sd_top``) contains the configuration decoder, a QR unit that
triangularizes each channel matrix, the dispatcher, the collector and four
single-port SRAMs. Eight identical hardened tiles (``sd_tile``, instances
``u_tile0`` to ``u_tile7``) sit on a ring. Each tile rotates a vector by the
conjugate transpose of Q and runs one depth-first search at a time over the
eight-level real-valued tree of 32-PAM symbols, in zig-zag order, shrinking
the radius at each leaf. The search stops at a cap of at most 64 cycles and
returns the best leaf.

The block runs on one clock (``clk``) at 850 MHz (1.176 ns) on ASAP7. The
plan sized it at about 240,000 placed cells, 28,000 in each tile and 16,000
in the top, and those figures were estimates made before any synthesis. The
measured sizes below replace them. They come from run signoff_12, and run
size_02 accounts the groups of an earlier RTL.

=========  ====================  ==============  ==========================
Level      Cells at synthesis    Cells placed    Largest part, synthesis
=========  ====================  ==============  ==========================
tile       30,357                32,458          search engine
top        26,724                29,408          QR unit
all        269,580               289,072         eight tiles and the top
=========  ====================  ==============  ==========================

The row for all levels adds eight tiles to the top. Sign-off's own count
over all levels, which leaves out buffers and ties, is 254,232.

The main size parameter is ``CHILDREN_PER_CYCLE`` (C) in package ``sd_pkg``,
the number of zig-zag candidates evaluated in one cycle. 1 to 3 are accepted,
and it is set to 1 because that comes nearest the planned tile size. At the
first synthesis the tile had 33,418 cells at C = 1 and 40,422 at C = 2.
Every result of the design is bit-exact against the reference model
(``model/sd_model.py``) for the C in use.

The RTL is frozen at commit ``9cd2e78``, the source of both routed levels.
It differs from release 1.3's (``a10086c``) in the reset of the two stream
port registers, the centre inverse's shift and the test enable of the
clock gates. A later change to ``rtl/``
must give its reason from a report, a review or a failing test, and it
reopens every layout check of the levels that it touches.

Ports
=====

Top level
---------

The top level has the ports below.

=================  ===  =====  ====================  ==========================================
Port               Dir  Width  Edge                  Function
=================  ===  =====  ====================  ==========================================
``clk``            in   1      north, NE corner      clock
``rst_n``          in   1      north, above strip    reset, active low, asynchronous at the pin
``s_axis_tdata``   in   96     west                  input beat payload
``s_axis_tuser``   in   2      west                  input beat kind
``s_axis_tvalid``  in   1      west                  input valid
``s_axis_tready``  out  1      west                  input ready, registered
``m_axis_tdata``   out  48     south, within strip   decision beat, registered
``m_axis_tvalid``  out  1      south, within strip   output valid, registered
``m_axis_tready``  in   1      south, within strip   output ready
``scan_en``        in   1      north, above strip    scan shift enable, test enable of every clock gate
``test_mode``      in   1      north, above strip    test mode, drives no logic
``scan_in``        in   8      north, above strip    scan chain inputs
``scan_out``       out  8      north, above strip    scan chain outputs
=================  ===  =====  ====================  ==========================================

Tile
----

The tile has the ports below. It carries no position input, because a forward
beat is addressed by a hop count and a return beat counts the tiles that it
passes. Edges are given in the tile's own frame.

=============  ===  =====  ======  ========================================================
Port           Dir  Width  Edge    Function
=============  ===  =====  ======  ========================================================
``clk``        in   1      south   clock, at the centre of the edge
``rst_n``      in   1      south   registered synchronous reset from the top, active low
``scan_en``    in   1      south   scan shift enable, test enable of every clock gate
``test_mode``  in   1      south   test mode, drives no logic
``fwd_in``     in   112    west    forward bus from the previous tile or the dispatcher
``fwd_out``    out  112    east    forward bus to the next tile
``ret_in``     in   56     west    return bus from the previous tile
``ret_out``    out  56     east    return bus to the next tile or the collector
``scan_in``    in   8      west    scan chain inputs
``scan_out``   out  8      east    scan chain outputs
=============  ===  =====  ======  ========================================================

Every ring pin on the east edge is placed at the same offset and on the same
layer as its partner on the west edge. The tile registers ``fwd_in``,
``ret_in`` and ``rst_n`` at its input pins and drives ``fwd_out`` and
``ret_out`` from registers.

Input Stream
============

Beat kinds
----------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both
high at a rising edge of ``clk``. Its kind is given by ``s_axis_tuser`` as
below. A complex value is packed in 24 bits as {imaginary[11:0], real[11:0]},
both in two's complement.

======  ===================  ===================================================
tuser   Kind                 tdata
======  ===================  ===================================================
00      vector               [24i +: 24] received sample y(i), i = 0 to 3
01      matrix first row     [24j +: 24] H(0, j), column j = 0 to 3
10      matrix next row      [24j +: 24] H(r, j), rows 1, 2 and 3 in order
11      configuration        fields in the table below
======  ===================  ===================================================

A configuration beat carries the fields below. Bits not listed are ignored.

=========  ============  ======================================  ===========
Bits       Field         Effective value                         After reset
=========  ============  ======================================  ===========
[23:0]     radius        unsigned, used as given                 24'hFFFFFF
[30:24]    cap (v)       64 if v = 0 or v > 64, else max(v, 20)  64
[48:40]    block length  256 if n = 0 or n > 256, else n         256
=========  ============  ======================================  ===========

A configuration takes effect at the next matrix first-row beat. The three
effective values are latched there into the parameters of the block that the
matrix begins, so a configuration never changes a block already under way.

Matrix assembly and block tags
------------------------------

A first-row beat always starts a new matrix with a row count of 1 and
discards any incomplete matrix. A next-row beat is written into the current
matrix while the row count is 1 to 3. A matrix is complete when its fourth
row is accepted, and the block tag is incremented at that moment.

The block tag is the count of complete matrices since reset, modulo 128, so
the first complete matrix after reset has tag 1. A vector belongs to the last
complete matrix before it and carries its tag. Vectors never wait for their
own block's QR. They are held in the input vector buffer, which has 256
entries.

Flow control
------------

``s_axis_tready`` is driven from a register. A first-row beat is accepted
only when the staged matrix area of the factor store is free, which is when
the QR unit has started on the previous matrix. A vector is accepted only when the
input vector buffer has room. ``s_axis_tready`` can also be low for one cycle
for a beat of another kind, until the waiting beat's own kind decides. It is
also low for one cycle after a dispatch read of the input vector buffer has
lost the single port to a vector write, so that a burst of vectors cannot hold
off dispatch. The outcome of every accepted beat is still as stated in this
section.

Block retirement
----------------

A block retires when a later matrix has been completely received and no
vector of the block is buffered or outstanding in a tile. The block length
never delays retirement. A block's factors are written into tile factor bank
tag[0] only after the block that used that bank before it has retired. This
rule lets a run of matrices without vectors pass without a hang.

Output Stream
=============

Each decision beat on ``m_axis_tdata`` contains the fields below. The symbol
index u of a decision s is (s + 31) / 2, so u = 0 stands for -31 and u = 31
for +31.

============  ==============================================
Bits          Field
============  ==============================================
[10i +: 5]    real part decision u of symbol i, i = 0 to 3
[10i+5 +: 5]  imaginary part decision u of symbol i
[46:40]       block tag
[47]          cap-hit flag
============  ==============================================

Decisions leave in the order of the accepted, non-dropped vectors. The
dispatcher issues a sequence number only while fewer than 256 decisions are
unsent, so a stalled ``m_axis_tready`` stops dispatch before the reorder
buffer could be overwritten.

Unusual Input
=============

Every beat that is accepted has one of the outcomes below. No beat is
refused for its content.

=====================================================  ===============================================
Case                                                   Outcome
=====================================================  ===============================================
next-row beat after reset or after a complete matrix   accepted and dropped
first-row beat while a matrix is incomplete            incomplete matrix discarded, new matrix begun
vector or configuration while a matrix is incomplete   incomplete matrix discarded, beat then
                                                       processed as usual
vector before the first complete matrix after reset    accepted and dropped
vector beyond its block's length                       accepted and dropped
cap field 0 or above 64                                cap 64
cap field 1 to 19                                      cap 20
block length field 0 or above 256                      block length 256
radius 0                                               only the first leaf is reached, and its path
                                                       is the decision
matrix with a zero column k                            R(k, k) = 0, inv(k) = 4095, e(k) = 7, Q column
                                                       k and R(k, j) for j > k are zero
=====================================================  ===============================================

Number Formats
==============

All values are two's complement integers. Inputs and stored factors are 12
bits a part, and partial distances are 24-bit unsigned and saturate at
2^24 - 1. Two helper functions are used below on mathematical integers.

* rnd(v, s) is floor((v + 2^(s-1)) / 2^s) for s >= 1, which rounds to
  nearest with ties toward plus infinity. It is v for s = 0 and v * 2^(-s)
  for s < 0.
* sat(v, lo, hi) clamps v to the range lo to hi.

A symbol s of 32-PAM is an odd integer from -31 to 31. A noiseless vector
with symbols s arrives as y = rnd(H s, 7) in input LSBs. After rotation z(k)
is then close to R(k, k) s(k) plus the sum over j > k of R(k, j) s(j).

QR Triangularization
====================

Algorithm
---------

The QR unit factors H by modified Gram-Schmidt on one complex
multiply-accumulate. The working matrix A = 16 H is 18 bits a part, and every
write to it saturates to -2^17 to 2^17 - 1. For each column k = 0 to 3 the
steps are as follows.

1. The column energy x is the exact sum over r of Re(A(r, k))^2 +
   Im(A(r, k))^2 (at most 38 bits).
2. If x = 0, column k takes the zero-column outcome of section 5 and A is
   left unchanged.
3. With n the bit length of x, sh = 2 ceil((n - 16) / 2) and
   m = x / 2^sh (a left shift when sh < 0), so 2^14 <= m < 2^16.
4. The reciprocal square root y1 of m / 2^14, in units of 2^-15, is found by
   the table and Newton step of section 7.2.
5. R(k, k) = sat(rnd(m y1, 28 - sh/2), 0, 2047).
6. The inverse shift is e(k) = sat(5 - sh/2, 0, 7), and the inverse is
   inv(k) = sat(rnd(y1, sh/2 - 2 + e(k)), 0, 4095).
7. Each part of Q(r, k) is sat(rnd(part(A(r, k)) y1, 11 + sh/2), -2048, 2047).
   Q is in Q1.11.
8. For each j = k + 1 to 3 the projection P = sum over r of conj(Q(r, k))
   A(r, j) is formed exactly. Each part of R(k, j) is
   sat(rnd(part(P), 17), -2048, 2047). The working value w = rnd(P, 11) per
   part, and for each r the exact product t = Q(r, k) w is subtracted from
   A(r, j) as rnd(part(t), 11) per part.

Reciprocal square root
----------------------

The table holds 48 entries indexed by i = floor(m / 2^10), from 16 to 63.
Entry T(i) is 2^15 / sqrt((i + 0.5) / 16) rounded half up, so T(16) = 32268
and T(63) = 16448. The Newton step from y0 = T(i) is the following sequence.

* a1 = rnd(y0^2, 15)
* b1 = rnd(m a1, 14)
* c = 3 * 2^15 - b1
* y1 = rnd(y0 c, 16)

The error of y1 is below 2^-10 of its value over the whole range of m.

The scaled inverse g(k) = inv(k) 2^e(k) approximates 2^24 / sqrt(x), which
is 2^18 / R(k, k) before R is rounded. For sh/2 up to 5 it keeps 12
significant bits, with an error below 2^-11 of its value. A column with R(k, k) >= 1
has x >= 1024, so sh/2 >= -2 and e(k) <= 7. Whenever e(k) > 0, inv(k) lies in
2048 to 4095. Columns with sh/2 <= -3 have R(k, k) = 0, inv(k) = 4095 and
e(k) = 7, like a zero column.

Factor Image
============

The factors of a block, its radius and its cap form a 672-bit image. It is
broadcast to the tiles in seven forward beats, beat b carrying image bits
[96b +: 96], and each tile holds one image in each of its two factor banks.
The fields are placed as below.

=================  ======================================================================
Bits               Content
=================  ======================================================================
[24(4r+c) +: 24]   Q(r, c), {im, re}, bits 0 to 383
[384+12k +: 12]    R(k, k), unsigned
[432+24i +: 24]    R off-diagonal i in the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3)
[576+12k +: 12]    inv(k), unsigned
[624 +: 24]        initial radius
[648 +: 7]         effective cap, 20 to 64
[655+3k +: 3]      e(k), unsigned
[667 +: 5]         zero
=================  ======================================================================

Rotation
========

The tile forms z = Q^H y in 16 complex products on one complex
multiply-accumulate. For k = 0 to 3 the exact sum P(k) over j of
conj(Q(j, k)) y(j) is rounded and saturated per part as
z(k) = sat(rnd(P(k), 6), -2^19, 2^19 - 1). z is 20 bits a part, in units of
2^-5 of an input LSB.

Search
======

Tree and numerics
-----------------

The tree has eight levels. Level 2m is the real part and level 2m + 1 the
imaginary part of complex symbol k = 3 - m, so the search starts at symbol 3.
Because R(k, k) is real, both levels of one symbol share its interference
term, and new cancellation is needed only at even levels.

* The interference-cancelled value of symbol k is b(k) = z(k) minus the sum
  over j > k of R(k, j) s(j), with s(j) = s_re + i s_im of the symbols
  already chosen. It fits 22 bits a part.
* The target t of a level is Re(b(k)) at the real level and Im(b(k)) at the
  imaginary level, with r = R(k, k) and g = inv(k) 2^e(k).
* The centre is c_fx = rnd(t g, 16) = rnd(t inv(k), 16 - e(k)), the real
  centre c in units of 1/4 of a symbol step.
* The first symbol s0 = sat(2 ceil(c_fx / 8) - 1, -31, 31) is the odd
  integer nearest to c, and a tie goes to the lower symbol.
* The term of a candidate s is e^2 with e = sat(rnd(t - r s, 2), -2048,
  2047), at most 4,194,304.
* The partial distance of a candidate is min(P + term, 2^24 - 1), where P is
  the partial distance of its parent and 0 at level 0.

Zig-zag order
-------------

Each level enumerates its 32 symbols exactly once, starting with s0. The
enumerator keeps two pointers, up = s0 + 2 and down = s0 - 2, and a preferred
side, which is up if c_fx > 4 s0 and down otherwise. Each next candidate is
taken from the preferred side if that pointer is in range, and the preferred
side then changes. Otherwise it is taken from the other side. A pointer that
is taken moves outward by 2. The order is one of non-decreasing distance from
c, and equal distances go to the lower symbol first. For c = 0 it begins
-1, 1, -3, 3.

Cycle Schedule
==============

Set-up and windows
------------------

Each level keeps a window of at most C candidates in zig-zag order, each with
its term, and its enumerator. The set-up of symbol k computes b(k) and, for
both of its levels, t, c_fx, s0, the preferred side and the first C
candidates with their terms. The real level's window and enumerator are
loaded, and the imaginary level's are saved as its initial window and
enumerator, because they do not depend on the real part's choice.

The root set-up (symbol 3) runs in its own pipeline, overlapped with the
search of the vector ahead, and is not counted. Cycle 1 of a vector is its
first decision at level 0, and the next vector's cycle 1 follows the last
cycle of the vector ahead at once when its root set-up is done.

Decision
--------

A decision at level l takes one cycle. If the window is empty the decision
fails. Otherwise the partial distance of every window entry is formed. Until
the vector's first leaf, the first entry is taken whatever its distance.
After it, the first entry whose partial distance is below the radius is
taken, and the decision fails if there is none. A taken entry and every entry
ahead of it leave the window, because those failed against a radius that can
only shrink.

The cost of every step is given below in cycles, counted from the decision
that starts it to the next decision.

===============================================  ======  =================================================
Step                                             Cycles  Action
===============================================  ======  =================================================
sibling step at one level                        1       next window entry decided in the next cycle
partner descent, taken at an even level          1       imaginary level loads its initial window, with
                                                         the distance just taken as its parent distance
new-symbol descent, taken at odd level l < 7     5       set-up of the next symbol in 4 busy cycles
leaf, taken at level 7                           1       radius and best path updated, backtrack to 6
backtrack to a level with a window               1       decision at that level
backtrack to a level with nothing left           1       decision at that level, which fails
backtrack to an empty window, candidates left    3       refill of the next C candidates in 2 busy cycles
failed decision at level 0                       0       search ends in that cycle
===============================================  ======  =================================================

At the first leaf the radius becomes the smaller of the radius and the leaf's
distance. At every later leaf, whose distance is below the radius by the
decision rule, the radius becomes that distance and the leaf becomes the best
path. Busy cycles count toward the cap like decisions.

First descent and cap
---------------------

The first descent takes the first candidate at every level, so its decisions
fall in cycles 1, 2, 7, 8, 13, 14, 19 and 20. The first leaf is therefore
always reached in cycle D = 20, whatever C is, and the configuration decoder
raises any cap below 20 to 20.

The search ends at the end of cycle ``cap``, or at the end of an earlier
cycle in which the decision at level 0 fails. The cap-hit flag is 1 when the
search ends at the end of cycle ``cap`` and that cycle is not a failing
decision at level 0. The decision is the best leaf, including a leaf reached
in the last cycle.

Throughput and Latency
======================

Throughput
----------

The cap counts cycles, so a tile takes at most 64 cycles a vector and eight
tiles finish one vector every 8 cycles, which is 106 Mvectors/s at 850 MHz.
There is no margin in 8 x 64, so the root set-up and the rotation overlap the
search ahead and the next vector's first decision follows the previous
vector's last cycle. The credit loop (return ring, dispatch, forward ring and
rotation) must close within 64 cycles so that a tile's second credit hides
it. A sustained run at the cap must measure 8.00 cycles a vector.

Latency
-------

The latency from a vector's input beat to its decision beat must be at most
150 cycles, without contention and with its block's factors loaded. The
budget below gives 116 cycles.

============================================================  ======
Step                                                          Cycles
============================================================  ======
input register and buffer write                               2
buffer read and dispatch                                      3
forward and return ring, 8 tiles of 2 stages plus the turn    18
slot queue, rotation and root set-up                          24
search, at the cap                                            64
return insertion                                              2
collector, reorder buffer and output register                 3
total                                                         116
============================================================  ======

Shortest block at full throughput
---------------------------------

A block of n vectors occupies the tiles for 8n cycles at full throughput.
Within that time the next matrix must be loaded into the QR unit, factored,
stored and made ready for broadcast, so that its vectors follow without a gap.
The QR latency is L = 176 cycles from start to done. Storing the result into
the factor store (14 writes), loading the next staged matrix (4 reads) and the
start pulse add 19 cycles, so one matrix is factored every L + 19 = 195 cycles
when matrices follow back to back. The shortest block that keeps full
throughput is therefore

    n_min = ceil((L + 19) / 8) = 25

Shorter blocks are decoded correctly, below full throughput.

Ring Protocol
=============

Forward bus
-----------

The forward bus is 112 bits wide and carries the fields below.

==========  ===================================================================
Bits        Field
==========  ===================================================================
[95:0]      payload, y for a vector, image slice for a factor beat
[96]        valid
[97]        kind, 0 for a vector and 1 for a factor beat
[98]        bank, the tile factor bank, equal to tag[0] of the block
[102:99]    hop count of a vector, ignored on a factor beat
[110:103]   sequence number of a vector, or beat index 0 to 6 in [105:103]
            with [110:106] zero on a factor beat
[111]       last, 1 on a vector beat and on factor beat 6
==========  ===================================================================

A vector is taken by the tile at which its hop count is 0 on arrival, and
that tile forwards an idle beat (valid 0) in its place. Every other tile
forwards it with the hop count decreased by 1. Every tile writes a factor beat
into bank [98] and forwards it unchanged. The ring keeps beat order, so a
vector always reaches its tile after its block's factors.

Return bus
----------

The return bus is 56 bits wide and carries the fields below.

==========  ===================================================================
Bits        Field
==========  ===================================================================
[39:0]      decisions, in the layout of ``m_axis_tdata[39:0]``
[40]        valid
[41]        cap-hit flag
[42]        bank of the vector's block
[50:43]     sequence number
[54:51]     pass count, the number of tiles passed after the inserting tile
[55]        reserved, forwarded unchanged and zero from the top
==========  ===================================================================

A tile inserts its result into an incoming slot with valid 0, with a pass
count of 0, and forwards every valid incoming beat with the pass count
increased by 1. The inserting tile is tile 7 minus the pass count. The
collector maps the bank bit to the tag of the block that holds that bank.

Order and credits
-----------------

The ring runs from the strip through ``u_tile0`` to ``u_tile3``, the turn
registers of the top, ``u_tile4`` to ``u_tile7`` and back to the strip.
``u_tile0`` receives ``fwd_in`` from the dispatcher and an all-zero
``ret_in``. The collector takes ``ret_out`` of ``u_tile7``, whose ``fwd_out``
is left unused. Each tile adds two register stages to each bus and the turn
adds one.

The dispatcher keeps two credits a tile. It sends a vector to the tile with
the most free credits, ties going to the lowest index, and a credit returns
when the collector receives that tile's result. Factors are broadcast into a
bank only under the retirement rule of section 3.4.

Reset
=====

``rst_n`` passes a two-flop synchronizer without reset (``sd_reset_sync``),
one distribution register in the top and one local register in every
partition. The tile registers its ``rst_n`` pin, and the top's own logic
uses a parallel register of the same depth, so every partition sees the
internal active-high ``reset`` in the same cycle. The reset is synchronous
at assertion and at release, because ASAP7 has no scan flop with an
asynchronous reset.

The timing of the reset is given below, for ``rst_n`` first sampled low at
rising edge n and first sampled high again at edge p.

==============================================  =============================
Event                                           Edge
==============================================  =============================
``s_axis_tready`` and ``m_axis_tvalid`` low     just after n + 3
last transfer can complete                      n + 3
``reset`` high                                  just after n + 3
control registers cleared                       at n + 4
``reset`` low                                   just after p + 3
``s_axis_tready`` may be high                   just after p + 4
first transfer can complete                     p + 5
==============================================  =============================

``rst_n`` must be low for at least 4 rising edges of ``clk``. Control state,
valid bits, credits, pointers and the valid map of the reorder buffer are
reset. SRAM contents and data registers are not. ``s_axis_tready`` and
``m_axis_tvalid`` also clear from the distribution stage, one edge ahead of
the local ``reset``, so that neither port transfers at the edge at which the
logic behind it is cleared. Every clock gate's enable
includes ``reset``, so gated registers clear like the others. The SRAMs'
own clock gates are the exception, because an SRAM holds no reset state. A transfer
accepted before the reset takes effect is lost, and nothing from before a
reset appears after it. After a reset the configuration takes its reset
values, the block tag restarts from 0 and vectors are dropped until a matrix
is complete.

Memories
========

All SRAMs are at the top, behind wrappers. Their figures rest on models with
a typical corner only, so they are estimates.

=====================  ========================  ==============  ======================================
Memory                 Macro                     Size (um)       Content
=====================  ========================  ==============  ======================================
input vector buffer    2 x ``fakeram_256x64``    16.72 x 42.0    256 vectors of 96 bits with their tag
reorder buffer         1 x ``fakeram_256x64``    16.72 x 42.0    256 decisions with tag and cap flag
factor store           1 x ``fakeram7_128x64``   16.72 x 21.6    current block, next block, staged matrix
=====================  ========================  ==============  ======================================

Each macro has one port, so its controller arbitrates reads against writes.
Each macro's clock passes its own clock gate, because the clock pin draws
1.345 pJ at every edge whether the macro is enabled or not. The gate opens
in every cycle that may access the macro and whenever ``scan_en`` is
high. The vector buffer and the factor store open it with the chip enable.
The reorder buffer opens it for every returned result and every possible
read, which covers its chip enable without the output handshake, whose
``m_axis_tready`` arrives too late for the gate. The flow gives these four
gates the x4 cell, because each drives its macro's 25 fF clock pin alone.
Flop arrays remain beside them. The reorder buffer keeps a 256-bit valid
map, each tile keeps two factor banks and a 775-bit level store, and the QR
unit keeps its working matrix (592 bits) and its results (624 bits). The
results stay in flops because the factor store's words interleave columns
and have no write mask, so writing them there would cost more cells than it
saves (run size_02).

Floorplan
=========

The outlines follow from the placed cell areas at the frozen RTL
(``CHILDREN_PER_CYCLE`` = 1). A tile holds 4,427 um2 of cells with its scan
flops, so 58% utilization asks for a core of 7,633 um2. The top's utilization
is taken over the strip alone, because the channels and the turn column are
sized by their function. Its own cells (3,612 um2 with scan flops) and SRAMs
(2,468 um2) at 52% ask for 11,691 um2, which over the row height of the
strip gives a strip 61.992 um wide (1,148 sites).

The die width and height are

  W = S + 4 w + 3 c + t + 2 m,    H = 2 h + r + 2 m,

where S is the strip width, w and h are the tile's outer width and height,
c = 4.968 um the column channel, t = 7.992 um the turn column, r = 9.990 um
the channel between the rows and m = 1.080 um the die margin. For W = 2.2 H
this gives w = 1.1 h - 15.1 um, and with the core (w - 2.16) (h - 2.16)
equal to 7,633 um2 the tile comes to about 86.7 x 92.5 um. Rounded to whole
sites, rows and routing pitches the tile is 86.832 x 92.880 um (core 84.672 x
90.720 um), and the die is 434.376 x 197.910 um (0.0860 mm2, 2.19:1).

From west to east the die contains the strip, the tile array and the turn
column. The strip holds a column of SRAMs against the west edge, mirrored so
that their pins face east. The input buffers and the factor store lie in its
north half next to the dispatcher, which faces ``u_tile0``. The reorder
buffer lies in the south half next to the collector, which faces
``u_tile7``. The array holds ``u_tile0`` to ``u_tile3`` in the north row
(R0, west to east) and ``u_tile4`` to ``u_tile7`` in the south row (R180,
east to west).

The channels and pins are placed as below.

==============================  ===================================================
Item                            Placement
==============================  ===================================================
vertical channels               5 um, straight ring nets only
channel between the rows        10 um, clock spine, reset and scan controls
turn column                     about 8 um at the east end, turn registers
input stream pins               west edge on M6, above the SRAM obstructions
output stream pins              south edge, within the strip
clock pin                       northeast corner
reset and scan pins             north edge, above the strip
==============================  ===================================================

Tiles route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power.
Facing ring pins have an offset of 0 and every channel is at most 10 um wide.

Clocking
========

The clock enters at the northeast corner. A trunk runs down the turn column
to the channel between the rows and west to the centre of the array, where a
balanced tree reaches four column taps. Each tap drives the clock pins of the
two tiles of its column, which face it across the channel. The strip's tree
branches from the west end and is balanced to the tiles' internal insertion
delay. The turn registers take their clock from the column-3 tap through a
branch padded to the same insertion, because the passing trunk would clock
them about 0.45 ns early and break hold into ``u_tile4``.

Inside a tile the tree takes BUFx4f at the register leaves and BUFx6f at its
inner levels, with BUFx12f at the root of every gated branch, which keeps
the tile's insertion delay within 10 ps of a tree of BUFx12f alone. The
top's tree keeps BUFx12f. At both levels the trunk and branch nets carry
their own wiring rule, with default spacing on M1 to M3 and double spacing
from M4 up, and the leaf nets the default rule. The router then needs no
taper at the clock pins and reads its own wiring back clean, so a later
metal ECO reroutes only the nets that it touches.

The clock targets are given below at the slow corner.

===================================================  ==========
Target                                               Value
===================================================  ==========
insertion delay to any register                      <= 600 ps
skew across all nine partitions                      <= 100 ps
planned skew between neighbour tiles                 about 30 ps
setup uncertainty                                    35 ps
hold uncertainty                                     10 ps
===================================================  ==========

Ring paths run from an output register of one tile to an input register of
the next across a 5 um channel. Each tile keeps 20% of the period for the
in-tile part at its ring outputs and 30% at its ring inputs, which carry the
hold buffers. The 60 ps of hold margin between neighbours is split, so an
output holds its value 30 ps past the mean clock arrival and an input may
change 30 ps before it. At FF the stock tree clocks the ring input
registers about 25 ps after the mean, and a buffer costs 2.2 times its FF
delay at SS, so a 20% input share with all 60 ps at the input left no
buffer count that met both corners. The north
row runs with the clock's lag and loses setup margin, and the south row runs
against it and loses hold margin. The top's port budgets are 470 ps for
inputs and 530 ps for outputs in ``func``, and 40% and 45% of the period in
``shift``. They count from the mean arrival of the clock at the port
registers, not from the ``clk`` pin, so the modem's interface registers must
be clocked at that arrival (see the integration notes). Timing is signed off at SS (0.63 V, 100 C) and, for hold, also at
FF, with 5% OCV, and flat timing across the hierarchy judges every
neighbour path.

The SRAM views are typical only. The SDC derates their delay arcs by 10%,
but not their setup and hold checks, so every SRAM input must hold at least
15 ps at FF, and flat timing fails where one does not. The top's flow
repairs hold at the SRAM clock pins 20 ps beyond the clock's uncertainty,
a margin that is set in the flow alone. Flat timing refers the port budgets
to the mean clock arrival at the top's own registers, as the top's sign-off
does. Each picks the register nearest that mean, and in run signoff_12 the
two registers at SS differ but arrive at the same 434.9 ps.

Power
=====

Tiles carry their grid on M1, M2, M5 and M6, with block supply pins on M6.
The top adds M7 straps over the tiles and M8 and M9 for power. The supply is
fed from bumps on a 50 um pitch for each rail, with a VDD and a VSS bump over
the SRAM column, and sign-off takes source points spread under each 16 um
bump pad on the M9 straps.

The static IR drop limit of 3% a rail is shared out between the levels,
because their drops add. The top is allowed 2.2% and the tile 0.8%. Each SRAM
is taken at 2 mW on top of its own Liberty power.

Power is sign-off's, at TT, from each level's own workload run at the cap.
The top counts each tile at the tile's figure. The table below gives it by
level and class (run signoff_12). Leakage is within the classes.

=====================  =========  =========
Class (mW)             Tile       Top
=====================  =========  =========
clock network          0.867      1.632
sequential             0.958      1.121
combinational          1.788      0.590
eight tiles            .          28.895
SRAMs, Liberty         .          1.624
SRAMs, 2 mW each       .          8.000
total                  3.612      41.862
  of which leakage     0.090      0.597
=====================  =========  =========

The project's goals are at most 3.82 mW for the tile and 49.8 mW for the
top, a tenth under release 1.2.1. Most of the recovery comes from the SRAM
clock gates (section 15) and, in the tile, from the level store's field
gates, the set-up unit's operand holds (section 19) and the tile's smaller
clock tree buffers (section 17).

Test
====

Every partition has full scan and clock gating. Scan shift runs at 100 MHz
(mode ``shift``) on ``clk`` with ``scan_en`` high, and a capture cycle is
an edge with ``scan_en`` low. Mode ``shift`` leaves ``scan_en`` free, so its
change between the last shift edge and the capture edge is timed for setup
and hold at every scan flop and clock gate. ``test_mode`` drives no logic. Each tile has eight chains from its west scan
pins to its east scan pins, each ending in a lockup latch, so the eight top
chains pass the strip and then every tile in ring order. Clock gates are
instantiated through ``sd_clock_gate`` over the ASAP7 integrated clock gate,
with ``scan_en`` as the test enable of every gate, so the gates are open
during shift and follow their functional enables during capture. They gate the
factor banks, the slot queue, the rotation unit, the search state, the
set-up unit's operand and result registers, the QR working matrix and the
four SRAM clocks. The level store has one gate for each group of fields
that loads under one condition (the window left after a take, the
enumerator, and the target with the first window of an imaginary level),
so no store register keeps a hold multiplexer.

In ``func`` the top's constraints drop the setup checks into the tiles'
``scan_in`` pins and keep their hold checks. The exception is proved on the routed tile netlist by
``scripts/scan_in_proof.sh``, which ``make signoff`` runs. Every flip-flop,
latch and clock gate latch is cut into a free current state and a compare
point for its next state and its clock. Two copies of the tile that share
the state and every input but ``scan_in`` are then compared by SAT with
``scan_en`` at 0 and ``test_mode`` free, and no next state, register clock
or output may differ. A copy of the netlist in which the first flop of
chain 0 has its scan enable tied high must fail this proof. The sign-off
equivalence check of the tile also holds ``scan_en`` at 0, but its report
does not show whether ``scan_in`` is left free, so it is not relied on here.
Each chain leaves ``u_tile7`` through a lockup latch and reaches its
``scan_out`` port through an AND gate with ``scan_en`` and the port's output
buffer. In ``func`` the case analysis on ``scan_en`` holds every port at 0,
so the ports need no exception. In ``shift`` they are timed for setup and
hold. The RTL drives ``scan_out`` as ``u_tile7``'s ``scan_out`` AND
``scan_en``, and the flow's scan stitch keeps that gate, so sign-off's
comparison of the routed top with the RTL and with its synthesized netlist
covers the ports in functional mode. The flow, which leaves ``scan_en``
free, drops the setup check to ``scan_out`` in ``func``, because there the
chains' half-cycle path through the gate is not a functional path. The four-state reset
simulation of the synthesized netlists requires ``scan_out`` to be 0 after
reset.

Tile testbench
--------------

The tile testbench (``tb/sd_tile_tb.sv``) is the design bench of
``sd_tile``, and the top testbench stays the top's and tests all eight tiles
where they stand. The tile testbench drives the ring ports from case files
that ``tests/unit/gen_tile_bench_cases.py`` writes from the reference model.
It predicts every bit of ``fwd_out`` and ``ret_out`` and checks each
decision, cap-hit flag, bank and sequence number against the model. A
watchdog and a limit of 600 cycles without a result stop a hung run.

Every design bench run keeps to the ring protocol. The tile never holds more
than two vectors, a bank is written only while no vector of it is in the
tile, and each vector follows its block's factor beats. A busy return slot
carries a pass count of 0 to 6 and a zero reserved bit. The protocol lets any
incoming return slot be busy, so the bench also fills the return bus for up
to 100 cycles, which the top's credits never do. Outputs are judged from the
third cycle after the tile's reset register has acted, so every run also
passes on the netlists from a random start.

The runs are listed below.

==============  ==========================================================================
Run             Exercises
==============  ==========================================================================
``workload``    48 searches at the 64-cycle cap with both credits busy and every return
                slot free, among vectors for the other seven tiles
``hold``        busy return windows before, during and after pairs of searches, so
                finished results wait in the hold phase and leave in consecutive slots
``pass``        vectors for other tiles and factor beats among the tile's own, with 50%
                and 90% of the return slots busy
``reset``       4-cycle resets with vectors at the pins, in rotation, in the search and
                held behind a busy window
``deep``        searches whose best leaf returns to level 2 and takes level 3 from its
                stored first window
``caps``        caps from 20 to 64, radii from 0 to 200,000, weak and zero columns, a
                saturated Q entry, received vectors off the constellation, and searches
                that fail at level 0 in the cycle before the cap followed by idle time
``edge``        root targets past the constellation edge, described below
``refill``      second refills of an imaginary level within one visit, described below
==============  ==========================================================================

The workload run gives the tile's power activity, so its ring is that of
``u_tile0`` at full throughput. One vector arrives every 8 cycles and seven
of each eight are for other tiles. Idle beats keep the last payload, as the
dispatcher's gated register does, and ``ret_in`` and ``scan_in`` stay at
zero. The other runs fill idle beats, free return slots and ``scan_in`` with
random bits.

The workload run times its 48 results. It prints
``FIGURE vector_interval_cycles``, which must not exceed 64, and measures
64.00, so eight tiles give the 8 cycles a vector of the Throughput section.
It also prints ``FIGURE latency_cycles``, counted from the cycle in which a vector
that finds the tile empty is at ``fwd_in`` to the cycle in which its result
is at ``ret_out``. The first vector of the run gives 89 cycles at the cap.
The figures are from the tile's ``signoff run --release`` on the build of
run signoff_12.

The tile testbench can also hold up to four vectors in a tile (``+depth=4``),
more than the dispatcher's two credits ever send. Such a vector waits in the
slot queue entry of the vector two places ahead, so it is sent only once that
vector has been in the tile for 48 cycles, twice the budget of slot queue,
rotation and root set-up. This run is outside the two-credit rule, so it is
kept as the extra bench of ``signoff/sd_tile.toml`` and counts only outside a
release. It exercises slot-queue enables that the design bench never
reaches.

The caps run of the top testbench ends with vectors whose symbol 3 lies just
past the outer symbols, on channels with R(3,3) from 482 to 511. Their root
targets of about 34 R(3,3) exceed 2^14, so the refill of the root level
reaches the upper carries of its base adder. Whether a drawn vector also
turns such a carry into a different decision is left to chance there. The
edge run of the tile testbench draws the same vectors and keeps one only
where the model, searching with one group carry above bit 13 of the refill
base adder removed, gives different decisions. It stops keeping vectors
for a carry once three have shown it, and the generator fails unless the
carry out of bit 16 at the first prefix level is among them.

A decision at an imaginary level writes that level's pointer registers, so
a second refill of the level within one visit reads pointers that no
partner descent has reloaded. The refill run keeps a vector only where the
model, with one bit of the up or down pointer flipped at every such refill,
gives different decisions, again until three vectors show each flip. The
generator fails unless bit 3 of the level-3 up pointer is among them.

No top run reaches the engine's hold phase. A search lasts at least 20
cycles, and the seven tiles ahead of a tile fill at most 14 of any 20 return
slots, so a result always leaves before the next one is ready. The tile
testbench's hold run covers that phase.

Mutant Survivors
----------------

By the tile testbench alone, which a release judges, the tile's mutants
stand at 29 of 30 and 17 of 20 in control logic, against bars of 26 and 14
(run signoff_12). With the four-vector run the control draw catches 19 of
20, and three more control mutants are proved equivalent. The survivor of
the whole draw, and two of the three control mutants that the tile
testbench alone misses, are listed below with the reason that no input
within the ring protocol exposes them. The third, mutant 103, is described
after the table.

==========  ===============================================  =================================================
Mutant      Change                                           Why no input within the protocol exposes it
==========  ===============================================  =================================================
20          bit 10 of ``term_q`` of level 6 stuck at 0       at one child per cycle the window after a take is
                                                             empty, so ``term_q`` is never read while valid
95, 101     slot-queue symbol write enables                  they act only while a rotated vector waits
                                                             unread, and with two credits the root set-up is
                                                             free when the second vector finishes rotation.
                                                             The ``+depth=4`` run catches both
==========  ===============================================  =================================================

Mutant 103 (bit 1 of ``step + 1`` stuck at 0 in the branch where a search
ends or holds) is judged by the sign-off's spread proof, an ABC ``pdr``
run that the tool limits to 11 s of processor time, which proved it
equivalent in release 1.3. The ``patience`` key scales wall-clock time-outs
only and leaves this limit. In run signoff_12 the proof reached the limit
without a result, so the mutant is a survivor of that draw, which meets the
control bar with 17 of 20 caught. The tile's draw runs only with the full
sign-off.

Reference Model
===============

The Python model ``model/sd_model.py`` is the executable form of this
specification. It needs Python 3.11 and no other package, and
``CHILDREN_PER_CYCLE`` is its parameter. A change to any pipeline that moves
a search step changes this specification and the model first. The model
provides the functions below.

=============================================  ========================================================
Function                                       Result
=============================================  ========================================================
``qr(H)``                                      Q, R diagonal, R off-diagonal, inv and e of section 7
``factor_image(fac, radius, cap)``             672-bit image of section 8
``rotate(q, y)``                               z of section 9
``search(z, fac, radius, cap, children)``      decisions, cap-hit flag, cycles and every leaf with
                                               its cycle, distance and path
``Detector(children)``                         beat-level model with ``reset()``, ``feed(tuser,
                                               tdata)`` and ``outputs()``
=============================================  ========================================================

``Detector`` gives the outcome of every accepted beat and the decision beats
in order, without timing. ``python3 model/test_model.py`` runs the model's
self-test.
