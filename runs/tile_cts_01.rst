=============================================
Run tile_cts_01: tile clock tree and hold
=============================================

The tile's clock tree was built on the placed database of an intermediate
RTL (C = 2) with hold repair only, because setup still missed by far. With
the scan chains stitched in location order, hold repair needed 4,467 buffers
on 3,562 endpoints and raised utilization to 68.5%. Almost all of them sat on
chain hops between flops under different clock gates, where the gated and
free branches of the tree arrive apart.

The stitch script was changed to order the flops of each chain by clock net
first and by location second. The table below compares the two orders.

=============================  ==============  ===============
Figure                         Location order  Clock-net order
=============================  ==============  ===============
hops between clock nets        3,238           49
hold endpoints before repair   3,562           679
hold buffers                   4,467           692
utilization after the tree     68.5%           64.6%
=============================  ==============  ===============

Insertion delay was 178 to 255 ps at the slow corner (skew 77 ps) and 105 to
148 ps at the fast corner (skew 42 ps). Hold at the ring inputs still missed
by up to 69 ps on 169 endpoints at the fast corner, because the tree puts the
ungated input registers 27 ps after the mean clock arrival there, while the
ring budget gives them 60 ps of margin from it. Building the tree with
``-balance_levels`` did not change that. This miss is open, and needs the
ring input registers balanced to the mean arrival by the clock tree.
