.. ===========================================================================
.. r20_spare_pool.rst: spare-cell pool in the base
.. ===========================================================================

==============================================
r20: spare-cell pool in the base
==============================================

Release 1.2 holds no spare cell, so its ECO revision needs every layer
again. This run puts the pool of the specification's section 7.6 into the
base after global placement and records what it costs. Every trial ran the
release netlist at 8 threads from the placement stage on.

Mechanism
=========

``flow/spares.tcl`` runs inside ``flow/place_global.tcl`` between the
second global placement and the scan stitch. It places one cluster at each
point of a 20 um grid over the free standard-cell area and three larger
clusters inside the issue, tracker and east edge regions, at the point of
each box nearest the registers that the cluster serves. Gates and ties are
kept from repair; flops hang on the clock ports' nets and the scan enable.
Only the spares are legalized, with every other cell held, so the 1.2
placement of the logic is unchanged (the placed DEF of the first trial
read 0.662 at 184.16 um, as 1.2 did).

Trials
======

The trials are listed in order in the following table, each with the
reason for the next.

===== ======================================== ================================================
Trial Change                                   Result
===== ======================================== ================================================
1     Mix of 19 gates and one flop a cluster   115 clusters, 3,641 cells, 314.5 um2; final DEF
                                               0.662 / 0.700 (placed / final); global route
                                               415 tracks. A metal-only ECO trial found ECO B
                                               synthesized to 36 AND2 gates on the pool's kinds,
                                               which the mix held only two of a cluster
2     Mix of 20 gates, four of them AND2       3,766 cells; final DEF 0.700, global route 344.
                                               The frozen check's netlist reader stopped on a
                                               tie named like its net
3     Tie nets named ``spare_*_const_*``;      the issue cluster held only 51 gates inside its
      large clusters nearer the issue          box (the script's own check stopped the run);
      condition and the request ID table       at 8 um from the edges, 60 and 6 flops. Grid
                                               points next to a large cluster were skipped, so
                                               the farthest point read 15.5 um: they are now kept
                                               (117 clusters, 14.4 um). Final DEF 0.687, global
                                               route 487 tracks. Sign-off failed the port buffer
                                               check on ``sch_data[91]`` and ``sch_index[106]``
4     Every input port that drives logic gets  65 ports buffered again; final DEF 0.695, global
      a buffer after the tree stage's repair   route 469 tracks, 279 of them on M6
5     The west queue pair's read registers in  placed 0.655 at 158.16 um, final 0.670 at
      a region above the pair's pin channel,   170.16 um; global route 312 tracks, 64 on M6
      held in the second placement (record
      m03: 211 of SRAM 1's 256 read nets
      crossed the macro to them)
===== ======================================== ================================================

Trial 5 is the release base. Its ECO trial is run e04.

Where the overflow went
=======================

The global route's congestion markers of trials 4 and 5, merged by
``scripts/congestion_map.py``, are given in the following table in tracks.

======================================= ======= =======
Place                                   Trial 4 Trial 5
======================================= ======= =======
Over queue SRAM 1                       240     77
Die margin below SRAM 1                 85      0
West pair's pin channel (35.4-54.4 um)  6       47
Over queue SRAM 2 and the east channel  72      123
Regions of the north and middle bands   66      63
Other                                   0       2
Total                                   469     312
======================================= ======= =======

With the read registers above the west pair's channel, SRAM 1's read data
climbs the channel on the vertical layers instead of crossing the macro on
M6: horizontal markers fell from 360 to 107, M6's share from 279 to 64
tracks, and the die margin below SRAM 1 is clear. The channel itself and
the east pair's channel took part of the load on M5 and M7, where each
edge is one track over its adjusted capacity. The east pair's read
registers were left free, because its read data already runs through its
own channel (45 tracks over SRAM 2 in trial 5). The global route also used
2.3% less wire (1,194.6 against 1,222.0 mm).

The pool
========

The pool of the release base, from ``spare_pool`` on its final DEF, is
given in the following table.

========================= ======= ======= ======= ======= ========
Kind                      issue   tracker edge    grid    total
========================= ======= ======= ======= ======= ========
AND2x2                    12      12      12      456     492
INVx1                     9       9       9       342     369
OR2x2, HB2xp67            6 each  6 each  6 each  228     246 each
NAND2x1, NOR2x1, AOI21x1, 3 each  3 each  3 each  114     123 each
OAI21x1, AOI22x1,
OAI22x1, XOR2x1, BUFx2,
BUFx4
SDFHx1                    6       6       8       114     134
Ties                      31      31      32      1,140   1,234
Cells                     97      97      100     3,534   3,828
========================= ======= ======= ======= ======= ========

The pool takes 330.6 um2, 2.42% of the 13,638 um2 of placed standard
cells (limit 3%), and 4.63% of the 82,663 placed cells. The farthest point
of the free standard-cell area lies 14.4 um from a cluster's centre, at
(140.91, 94.86) um. Each large cluster holds 60 gates and 6 flops inside
its region's box (edge 8 flops, two of them on ``axil_clk``). No tie
serves more than four inputs.

Cost
====

The cost of the pool is given in the following table, against the 1.2 base
(run s07). Sign-off figures are from the base's sign-off trial on this
build; the own checks ran on the same build.

================================ ============ ============ ===================================
Figure                           Base 1.2     Base 1.3     Note
================================ ============ ============ ===================================
Power on the workload (estimate) 45.4 mW      45.6 mW      clock 2.98 mW, leakage 2.68 mW
Hold buffers                     4,054        3,925        SRAM 1,424 / scan-in 139 / input
                                                           2,337 / register 24
Placed cells without taps        78,934       82,663       3,828 spares
Cell area                        13,280 um2   13,638 um2   330.6 um2 spares, 65 port buffers
``core_clk`` insertion / skew    342 / 30 ps  336 / 38 ps  21,012 sinks with 132 spare flops
(SS)                                                       and 36 memory pins (324 to 331 ps)
``axil_clk`` insertion / skew    331 / 2 ps   321 / 3 ps   202 sinks
Channel density, placed / final  0.662 /      0.655 /      worst cuts 158.16 and 170.16 um
                                 0.681        0.670
Global-route overflow            427          312 tracks   M6 299 to 64
Setup / hold (sign-off trial)    +66.4 /      +47.3 /      both modes
                                 +5.0 ps      +3.8 ps
================================ ============ ============ ===================================

The setup slack fell by 19 ps, on a different placement of the queue's
read path, and stays positive at every corner.

What was not checked
====================

The pool's effect alone was not separated from that of the read-register
region and the port buffers, since each trial changed one of them on top
of the others. Glitch power is not in the power figure, and the memories'
power rests on the limits' assumed figures.
