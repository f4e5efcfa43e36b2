.. ===========================================================================
.. r12_bank_lines_flush_pairs.rst: banks on odd column lines, pairs at edges
.. ===========================================================================

======================================================
r12: banks on the odd column lines, pairs at the edges
======================================================

Two cuts of r11 stayed over the channel-density limit: one through SRAM 1
and the bank pair on its column line, one through the bank pair of lanes 7
and 8 on the centre line. The banks now stand back to back across the odd
column lines (lane 0 R0 against lane 1 MY, and so on), so that no bank blocks
the centre line, and each queue pair sits 2.16 um from its outer edge with a
16 um channel, clear of the bank pairs where most wires cross. BUFx24 joined
the clock buffers.

Results
=======

::

    worst vertical cut at 106.16 um: 2791 nets, 4008 usable tracks, ratio 0.696 (ok)
    channel_density: PASS (limit 0.70)
    floorplan_check: PASS
    slow  core_clk  20864  343.2  370.2  27.0  350/80  FAIL

==================== ============ ============
Figure               r11          r12
==================== ============ ============
Worst cut ratio      0.720        0.696
Overflow (global)    222          115
Setup WNS (final)    +32.0 ps     +35.1 ps
Hold WNS (final)     +2.4 ps      -10.4 ps
core_clk insertion   351.9 ps     370.2 ps
(slow, extracted)
==================== ============ ============

The tree grew by 18 ps with BUFx24 in its list and the east SRAM pair beside
the clock pins. BUFx24 was taken out again in run r13.
