.. ===========================================================================
.. r09_channel_blockage.rst: queue SRAM channels kept clear
.. ===========================================================================

==========================================
r09: queue SRAM pin channels kept clear
==========================================

The channel of each queue SRAM pair was widened from 16 to 19 um and covered
by a soft placement blockage, so that global placement leaves it to the SRAM
pin nets. A partial blockage (30% of cells) was tried first and stopped
detailed placement, since it counts as hard for the fixed tap cells at the
channel's rows (DPL-0033).

Results
=======

Global routing passed with 211 overflowing tracks, against 9,663 and a stop
in r08; the tightest area moved away from the SRAMs to the north band::

    [INFO GRT-9011] Tightest area (182.4, 109.4) (184.7, 111.7) um: 116% of
    what detailed routing can fill; 1.2% of the die is above 100%.

Detailed routing ended with no violation. No SRAM clock pin hangs behind a
clock gate.

==================== ============ ============
Figure               r08          r09
==================== ============ ============
Setup WNS (place)    +45.7 ps     +45.7 ps
Overflow (global)    9,663        211
Setup WNS (final)    not reached  +14.5 ps
Hold WNS (final)     not reached  -2.7 ps
Cells                not reached  100,700
==================== ============ ============

Failed: the project's clock-tree check at the slow corner, with the extracted
parasitics::

    slow  core_clk  20864  320.5  593.0  272.5  350/80  FAIL
          latest   u_bank_12.u_ram/rclk

Only 2,199 registers hang on ungated leaves, so the nearest such leaf can lie
far from a bank, and the SRAM clock branches became long. The SRAMs were then
left to the tree builder as ordinary sinks (run r10).
