.. ===========================================================================
.. r03_first_grt.rst: first global route of the real RTL
.. ===========================================================================

==================================
r03: first global route of the RTL
==================================

The first synthesis of the RTL gave 63,543 cells, 21,020 of them registers,
and 12,273 um2 of standard cells counted with scan flops. The floorplan
derived from it a core of 295.92 x 147.96 um (the plan's first estimate was
268 x 134 um). Placement met the clock with room; the tree and global routing
followed.

Results
=======

The figures of each stage are listed in the following table (slow corner,
setup with 5% derates and 35 ps of uncertainty).

==================== ============ ============ ============
Stage                Setup WNS    Hold WNS     Cells
==================== ============ ============ ============
Detailed placement   +57.0 ps     -6.6 ps      83,576
Clock tree, repaired -76.5 ps     +1.5 ps      about 100,000
Global route         -73.4 ps     +16.7 ps     114,126
==================== ============ ============ ============

Global routing left 218 overflowing tracks, M6 at 45.8% of its capacity and
the tightest area at the pin channel of ``u_queue_ram_2`` on the south edge
(110% of what detailed routing can fill).

Findings
========

The three failing endpoints were the AXI4-Lite readies, launched by the core
reset synchronizer on a ``core_clk`` edge and captured half an
``axil_clk`` period later, with the 1,000 ps output budget outside::

    u_core_reset_sync.second_stage_n$_DFF_P_/CLK   1692.0   (core_clk, 442 ps of tree)
    rebuffer14193/Y (INVx4)                        1767.5
    _090012_/Y (AND4x1)                            1802.3
    axil_awready (out)                             1823.7
    data required (axil_clk tree 303 ps)           1748.0   slack -75.7

The core tree was 392 to 442 ps long against 303 ps for ``axil_clk``, over
the plan's 350 ps, and the repair after the tree inserted 16,953 hold buffers
at a hold margin of 20 ps.

Fixes that followed
===================

Hold margin 5 ps, SLVT clock buffers, and the tree builder's balancing of the
two trees (run r05). The ready path itself lies in the RTL (``rtl/gsu_csr.sv``):
a core-domain flop gates an AXI4-Lite output through one gate, leaving about
195 ps inside for a half-period crossing.
