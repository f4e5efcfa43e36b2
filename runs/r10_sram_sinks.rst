.. ===========================================================================
.. r10_sram_sinks.rst: SRAM clock pins left to the tree builder
.. ===========================================================================

=========================================
r10: SRAM clock pins as ordinary sinks
=========================================

The SRAM clock pins were no longer taken off before the tree and hung on
leaves after it: the tree builder got them as sinks like the registers. The
builder of this flow placed them on the register tree at the registers'
latency rather than on an early macro tree, which the hanging had been meant to
avoid.

Results
=======

The project's clock-tree check passed at every corner with the extracted
parasitics::

    slow     core_clk  20864  308.7  346.8  38.1  350/80  ok
    slow     axil_clk    200  309.1  311.0   1.9  420/80  ok
    typical  core_clk  20864  238.2  270.3  32.1  350/80  ok
    fast     core_clk  20864  199.3  230.4  31.1  350/80  ok
    clock_tree: PASS

The SRAM clock pins arrived at 335 to 349 ps at the slow corner by the
placement estimate, inside the registers' 317 to 350 ps. The repair after the
tree needed 13,078 hold buffers (16,309 in r09). The SLVT check gave 8.2% of
the logic cells.

==================== ============ ============
Figure               r09          r10
==================== ============ ============
core_clk insertion   320-593 ps   309-347 ps
(slow, extracted)
core_clk skew        272.5 ps     38.1 ps
Setup WNS (final)    +14.5 ps     +14.4 ps
Hold WNS (final)     -2.7 ps      +3.1 ps
Overflow (global)    211          299
Router violations    0            0
Cells                100,700      97,768
==================== ============ ============
