.. ===========================================================================
.. r08_sram_clock_ungated.rst: SRAM clocks on gated leaves, channel overflow
.. ===========================================================================

====================================================
r08: SRAM clocks on gated leaves, a channel overflow
====================================================

The clock-tree check of the project measured r07 at the slow corner with its
extracted parasitics and failed::

    slow  core_clk  20854  298.9  417.5  118.6  350/80  FAIL
          latest   u_bank_0.u_ram/rclk

The registers alone spread from 299.0 to 381.6 ps (1st to 99th percentile
302.4 to 341.1 ps). The lane banks were the latest sinks, up to 417 ps,
because each SRAM clock pin had joined the leaf net of its nearest register,
whose driver could stand far away.

Tracing each SRAM clock net back to the clock pin showed a worse fault: 34 of
the 36 SRAM clock pins hung on leaves behind a clock gate, so the layout
clocked those SRAMs only when an unrelated enable was set. The equivalence
check of the CI variant, which ends at global placement, cannot see it. 18,841
of the 21,030 scan flops sit behind one of the 160 clock gates, so the nearest
register was nearly always a gated one.

Fix
===

Each SRAM clock pin now joins the leaf whose driver stands nearest among the
leaves that reach ``clk`` through buffers alone, and ``repair_clock_tree``
evens out the tree afterwards.

Second fault
============

The run with that fix, on the RTL of commit f404143, stopped at global routing::

    [WARNING GRT-1285] 2095 nets must cross the edge of the area from (66.7, 0.0)
    to (83.8, 37.0) um, but at these settings the router counts 1579 tracks across it
    [ERROR GRT-0232] Routing congestion too high.

The area is the 16 um pin channel of the west queue SRAM pair. The placer had
filled it with cells, whose nets joined the 1,040 SRAM pin nets in leaving it.
r03 had shown the same channel of the east pair as the tightest area. The
channel was widened to 19 um and held to 30% of cells by a partial placement
blockage (run r09).

==================== ============== ==============
Figure               r07            r08
==================== ============== ==============
SRAM clock pins      34 of 36       0 of 36
behind a gate
Setup WNS (tree)     +9.6 ps        +3.8 ps
Global route         overflow 265   failed, 9,663
==================== ============== ==============
