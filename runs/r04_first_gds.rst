.. ===========================================================================
.. r04_first_gds.rst: first run to GDS and its static drop
.. ===========================================================================

=============================
r04: first run to GDS
=============================

The same settings as r03, on the RTL of the time, ran through detailed
routing, fill and the GDS merge.

Results
=======

Detailed routing converged to no violation in seven passes (12,198, 3,391,
1,254, 534, 248, 2, 0) with no antenna violation. The final report gave
+6.4 ps of setup slack and +3.8 ps of hold slack at the corners of the flow,
114,109 cells and 16,090 um2 of standard cells.

Static drop
===========

Fed from every M9 strap, as the integration notes assume, with 2 mW on each
64x256 SRAM and 0.8 mW on each register file, the drop was over the block's
2% share::

    Net VDD  Worstcase IR drop: 1.99e-02 V   Percentage drop : 3.17 %
    Net VSS  Worstcase IR drop: 1.94e-02 V   Percentage drop : 3.08 %

The worst instances were the lane banks (``u_bank_8`` at 0.6101 V), whose
current crossed narrow M5 straps of their own grid, and a broad area of 10 to
16 mV over the west half, where M7 straps 21 um apart were fed by M8 straps
37 um apart.

==================== ================
Figure               r04
==================== ================
Setup WNS (final)    +6.4 ps
Hold WNS (final)     +3.8 ps
Overflow (global)    288
Router violations    0
Static drop          3.17% (VDD)
==================== ================

Fix: M8 and M9, which carry no signals, as a mesh about 11 um apart, and
M5 straps of 0.36 um at 1.35 um over each macro (run r05).
