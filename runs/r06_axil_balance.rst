.. ===========================================================================
.. r06_axil_balance.rst: axil_clk balanced against core_clk
.. ===========================================================================

=======================================
r06: axil_clk balanced against core_clk
=======================================

After the tree, buffers are added at the ``clk_axil`` pin until the mean
arrival of axil_clk at its registers is within 10 ps of core_clk's at the
slow corner. BUFx16f joined the clock buffers.

Results
=======

::

    [INFO CTS-0901]  Latency 328.9 - 355.3 ps, skew 26.4 ps (core_clk)
    [INFO CTS-0901]  Latency 266.0 - 267.4 ps, skew 1.4 ps (axil_clk)
    clock: 3 buffers ahead of the axil_clk tree, core_clk leads by 9.9 ps

The ready path then met with 0.5 ps at the tree and 34.5 ps at the final
report, and the block met setup and hold at both corners of the flow.

==================== ============ ============
Figure               r05          r06
==================== ============ ============
Setup WNS (place)    +62.5 ps     +62.5 ps
Setup WNS (tree)     -71.0 ps     +9.6 ps
Setup WNS (final)    -49.3 ps     +34.5 ps
Hold WNS (final)     -2.2 ps      +0.5 ps
Overflow (global)    249          315
Router violations    0            0
Cells                99,989       100,429
==================== ============ ============

Unchecked: the insertion of core_clk still reaches 355 ps against the
plan's 350 ps by the builder's count, and the final figures are the flow's,
not sign-off's, with typical-only SRAM views derated by 10%.
