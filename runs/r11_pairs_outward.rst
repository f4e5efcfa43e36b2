.. ===========================================================================
.. r11_pairs_outward.rst: queue SRAM pairs moved towards the outer edges
.. ===========================================================================

=============================================
r11: queue SRAM pairs towards the outer edges
=============================================

The project's channel-density check failed r10 on the placed design, at the
vertical cuts that pass through an inner queue SRAM and a pair of lane banks
at once, where M2 and M4 are blocked::

    worst vertical cut at 188.16 um: 2406 nets, 3013 usable tracks, ratio 0.799 (FAIL)

Most nets cross the middle of the core, so each pair was moved to 8 um from
its outer edge, leaving the south middle to cells.

Results
=======

::

    worst vertical cut at 94.16 um: 2358 nets, 3276 usable tracks, ratio 0.720 (FAIL); centre 2633 / 4008 = 0.657
    slow  core_clk  20864  322.9  351.9  29.0  350/80  FAIL

==================== ============ ============
Figure               r10          r11
==================== ============ ============
Worst cut ratio      0.799        0.720
Setup WNS (place)    not noted    +52.1 ps
Setup WNS (final)    +14.4 ps     +32.0 ps
Hold WNS (final)     +3.1 ps      +2.4 ps
Hold buffers         13,078       10,563
Overflow (global)    299          222
Cells                97,768       93,863
core_clk insertion   346.8 ps     351.9 ps
(slow, extracted)
==================== ============ ============

The remaining cuts over the limit pass through SRAM 1 and the bank pair on
its column line (x 90 to 94 um), and through the bank pair of lanes 7 and 8
on the centre line (0.704). The core_clk insertion rose 1.9 ps over the
plan's 350 ps at the slow corner.
