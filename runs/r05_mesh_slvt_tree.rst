.. ===========================================================================
.. r05_mesh_slvt_tree.rst: M8 and M9 mesh, SLVT clock buffers, hold margin
.. ===========================================================================

======================================================
r05: supply mesh, SLVT clock buffers, 5 ps hold margin
======================================================

Three changes followed r03 and r04: M8 and M9 as a mesh about 11 um apart,
with wider M5 straps over the macros; SLVT clock buffers in place of LVT; and
a hold margin of 5 ps in place of 20 ps.

Results
=======

The drop fed from the M9 straps fell inside the block's 2% share::

    Net VDD  Worstcase IR drop: 8.14e-03 V   Percentage drop : 1.29 %
    Net VSS  Worstcase IR drop: 7.11e-03 V   Percentage drop : 1.13 %

The core_clk tree came to 344 to 367 ps of insertion (392 to 421 ps in LVT)
with 23 ps of skew, and the axil_clk tree to 263 ps. The repair after the tree
inserted 14,599 hold buffers (16,953 at 20 ps of margin), and the routed block
had 99,989 cells in place of 114,109.

The final report failed setup on the AXI4-Lite readies alone::

    Startpoint: u_core_reset_sync.second_stage_n$_DFF_P_
    Endpoint: axil_awready (output port clocked by axil_clk)
                                     -49.28   slack (VIOLATED)

The core_clk paths kept 104 ps of slack. The ready path lost about 90 ps to
the axil_clk tree, which the builder left that much ahead of core_clk.

==================== ============ ============
Figure               r04          r05
==================== ============ ============
Setup WNS (final)    +6.4 ps      -49.3 ps
Hold WNS (final)     +3.8 ps      -2.2 ps
Cells                114,109      99,989
Static drop (VDD)    3.17%        1.29%
core_clk insertion   392-421 ps   344-367 ps
==================== ============ ============

Fix: balance axil_clk against core_clk by buffers at its pin (run r06).
