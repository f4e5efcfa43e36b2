.. ===========================================================================
.. r15_tree_slew_55.rst: clock tree aimed at 55 ps of slew
.. ===========================================================================

========================================
r15: clock tree aimed at 55 ps of slew
========================================

In r14 the leaves of the tree aimed at the libraries' pace of 37.5 ps of
slew, and core_clk ended 1.9 ps over the plan's 350 ps at the slow corner.
The tree now aims at 55 ps of slew at the slow corner (``-max_slew 55``),
which needs fewer levels across the die.

Results
=======

::

    [INFO CTS-0901]  Latency 290.6 - 317.2 ps, skew 26.6 ps, largest slew at a register 55.1 ps
    slow     core_clk  20864  288.3  321.0  32.6  350/80  ok
    typical  core_clk  20864  222.7  249.7  27.0  350/80  ok
    fast     core_clk  20864  185.5  212.7  27.2  350/80  ok
    clock_tree: PASS

==================== ============ ============
Figure               r14          r15
==================== ============ ============
core_clk insertion   322.9-351.9  288.3-321.0
(slow, extracted)    ps           ps
core_clk skew        29.0 ps      32.6 ps
Setup WNS (final)    +32.0 ps     +28.4 ps
Hold WNS (final)     +2.4 ps      +3.1 ps
Hold buffers         10,563       11,478
Overflow (global)    222          221
Router violations    0            0
Cells                93,863       94,593
SLVT share           5.2%         6.6%
==================== ============ ============

Unchecked: the clock-pin slew at the typical corner against sign-off's 60 ps
for ASAP7 (55.1 ps is the builder's figure at the slow corner).
