.. ===========================================================================
.. r13_tree_without_bufx24.rst: r12's floorplan with r11's clock buffers
.. ===========================================================================

==============================================
r13: r12's floorplan with r11's clock buffers
==============================================

The floorplan of r12 was kept and the clock buffers went back to r11's list
(BUFx16f down to BUFx4, SLVT).

Results
=======

::

    [INFO CTS-0901]  Latency 334.9 - 358.6 ps, skew 23.7 ps (core_clk)
    slow  core_clk  20864  332.8  366.5  33.7  350/80  FAIL

==================== ============ ============ ============
Figure               r11          r12          r13
==================== ============ ============ ============
Worst cut ratio      0.720        0.696        0.696
Overflow (global)    222          115          117
Setup WNS (final)    +32.0 ps     +35.1 ps     +28.8 ps
Hold WNS (final)     +2.4 ps      -10.4 ps     -5.2 ps
core_clk insertion   351.9 ps     370.2 ps     366.5 ps
(slow, extracted)
==================== ============ ============ ============

Decision
========

With the east SRAM pair beside the clock pins the tree starts farther out,
and insertion rose 15 ps over r11; final hold also fell below zero. The
insertion limit is a requirement of the specification, while the cut ratio is
an estimate that global routing (115 against 222 overflowing tracks) and
detailed routing (no violation in either) do not contradict. The floorplan
went back to r11's (run r14), and the channel-density check stays open at
0.72.
