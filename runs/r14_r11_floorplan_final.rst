.. ===========================================================================
.. r14_r11_floorplan_final.rst: final run with r11's floorplan
.. ===========================================================================

=====================================
r14: final run with r11's floorplan
=====================================

The floorplan of r11 was restored (pairs 8 um from the outer edges, 19 um
channels, banks back to back across the even column lines) and the whole
flow ran again from the floorplan. The run repeated r11 figure for figure.

Results
=======

The figures are listed in the following table, at the flow's slow and fast
corners unless noted.

============================ ====================================
Figure                       r14
============================ ====================================
Core                         293.76 x 146.88 um
Utilization (placed)         48.3%
Setup WNS / TNS (placed)     +52.1 ps / 0 (SS, ideal clocks)
Setup WNS / TNS (final)      +32.0 ps / 0
Hold WNS (final)             +2.4 ps
Overflow (global route)      222
Router violations            0
Cells, area (final)          93,863 cells, 14,248 um2
Hold buffers                 10,563
core_clk insertion (slow)    322.9 to 351.9 ps, skew 29.0 ps
axil_clk insertion (slow)    345.7 to 348.7 ps
SLVT share                   5.2%
============================ ====================================

Open: the core_clk insertion at the slow corner is 1.9 ps over 350 ps by the
project's clock-tree check (typical and fast pass), and the channel-density
check stays at 0.720 against 0.70.
