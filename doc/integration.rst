======================================
Jackstay-SD Detector Integration Notes
======================================

.. sectnum::

Placement in the Modem
======================

The modem carries two detectors, one for each radio carrier. Each is a
separate ``sd_top`` instance with its own clock pin, reset and streams, and the
two share nothing. The equalizer drives ``s_axis`` from the west, decisions
leave on ``m_axis`` at the south edge within the strip, and the clock enters
at the northeast corner, where the modem PLL sits. Reset and the scan controls
enter on the north edge above the strip.

Port Timing Reference
=====================

The port budgets of the specification (input delay 470 ps, output delay 530
ps at 850 MHz, and 40% and 45% of the period in scan shift) count from the
mean arrival of the clock at the detector's port registers, not from the
``clk`` pin. The detector's clock tree places that arrival several hundred
picoseconds after the pin. The modem must clock the registers that drive
``s_axis`` and take ``m_axis`` from a point of its own tree balanced to that
arrival, which chip-level clock tree synthesis does when it is given the
detector's clock latency from its timing view. A modem register clocked at the
pin's phase would lose that latency from every output path and gain it on
every input hold check.

Reset
=====

``rst_n`` is asynchronous at the pin and may be driven from any domain. It
must stay low for at least 4 clock cycles. The detector synchronizes it and
applies it to every partition in the same cycle, and nothing accepted before
a reset leaves after it. The equalizer must resend a configuration and a
channel matrix after every reset, because vectors are dropped until the first
complete matrix.

Test
====

Eight scan chains run from ``scan_in`` through the strip and then every tile
in ring order to ``scan_out``, with a lockup latch at the end of each tile's
part. Shift runs at up to 100 MHz on ``clk`` with ``scan_en`` and
``test_mode`` high. In functional operation both must be held low. The
tester must sample ``scan_out`` only in shift mode, because it follows a
lockup latch that opens at the falling edge and is not timed for setup in
functional mode.

Power
=====

The supply is taken from M9 over the whole block, with a VDD and a VSS bump
over the SRAM column. The static drop limit of 3% is shared out as 2.2% in the
top and 0.8% in each tile, because the drops add. Each SRAM is taken at 2 mW,
an estimate from typical-only models.

Hand-off Views
==============

The hand-off is the tile and top LEF, Liberty at the slow and fast corners,
GDS, netlists, SPEF and SDC, and a report of the ring pin offsets. Neither
level is routed yet, so only placement-stage tile views exist
(``make tile-abstract``), and no view is released. Ring pins sit at identical
offsets on the west and east tile edges, on M4, and the floorplan check
reports a difference of 0.000 um on the placed tile.
