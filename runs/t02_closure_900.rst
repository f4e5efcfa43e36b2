.. ===========================================================================
.. t02_closure_900.rst: closure of the 900 MHz grade at global route
.. ===========================================================================

=================================================
t02: closure of the 900 MHz grade at global route
=================================================

Run t01 left one failing class at the 900 MHz grade, the half-period path
from the core reset synchronizer to the AXI4-Lite readies, and a placed
channel density of 0.673, above the 0.66 that a new placement must meet.
This run took the netlist synthesized against the grade's constraints
(64,099 cells, area 17,938 um2, against 63,332 and 17,879 um2 at 800 MHz)
through the flow to global route at 8 threads, and judged each change
there with ``flow/path_classes.tcl`` and the placed channel density.

Trials
======

The trials are listed in order in the following table, each with the
reason for the next.

===== ============================================= ============================================
Trial Change                                        Result at global route
===== ============================================= ============================================
1     Netlist of the grade; buffers at the          Readies +3.1 ps. Seven buffers made
      ``clk_axil`` pin until the ``axil_clk`` early ``axil_clk`` 39 ps later than ``core_clk``,
      mean reaches the synchronizer's late          and the synchronizer's output then carried a
      arrival                                       BUFx6f (23 ps) that it shares with the rest
                                                    of the reset tree. Placed density 0.686
2     ``axil_clk`` balanced as in release 1.3; the  Readies +10.7 ps, launch at 310 ps against
      synchronizer's second stage moved from its    333 ps in t01; overflow 323 tracks. Placed
      leaf to the net that drives its leaf buffer   density 0.686 at 174.16 um, where the issue
                                                    sets to request nets rose from 681 to 944
                                                    (``scripts/cut_units.py``)
3     First global placement (with the regions)     Placed 0.655 at 188.16 um; readies +10.2 ps;
      without timing weights                        overflow 487 tracks, above the 427 allowed
4     Neither global placement timing-driven        Placed 0.646 at 160.16 um; readies +10.0 ps;
                                                    overflow 334 tracks
===== ============================================= ============================================

Trial 4 is the flow of release 1.4. Its placement is the same at 4 and at
8 threads.

Paths by class
==============

The following table gives the classes of trial 4 at global route, with the
900 MHz functional constraints. No endpoint fails.

====================================== ========= =========== ==================================================
Class                                  Below 150 Worst (ps)  Worst path
====================================== ========= =========== ==================================================
``core_clk`` to ``axil_clk``           3         +10.0       ``u_core_reset_sync.second_stage_n`` to
                                                             ``axil_arready``
Ports                                  2         +43.2       ``rst_n`` to the first synchronizer stage
Queue control into the address lanes   152       +53.7       ``skid_valid_q`` to ``g_lane[4].line[17]``
Queue read path into the address lanes 207       +56.5       ``u_queue_ram_2`` to ``g_lane[11].line[35]``
Other (event counters)                 35        +72.0       ``count[5][1]`` to ``count[5][47]``
Memory clock gates                     6         +119.1      ``rsp_rid_q[1]`` to the lookup data gate
Line matrix                            7         +119.8      ``g_lane[10].line[39]`` to ``leaders[15]``
Crossbars into the lane banks          15        +126.3      ``r1_slot_q[2]`` to ``r2_data_q[469]``
Issue loop                             0         above +150
====================================== ========= =========== ==================================================

Diagnosis and fixes
===================

The readies' path has 167 ps after the budget and the uncertainty between
the clocks, and its four stages take 126 ps, so the rest is a question of
where its launch and its reference stand on two trees that share no buffer.
Moving the whole ``axil_clk`` tree later (trial 1) gained little, because
the later reference made the core reset's own sample in ``axil_clk``
(``core_reset_seen``) a hold path, and the repair's buffer went onto the
readies' path as well. Launching the one register earlier (trial 2) gains a
leaf buffer without moving any other register. The register stays within
the sign-off's window for port registers, and its other loads are the
reset tree, whose hold grows by the same 23 ps.

The channel density follows the placer's timing weights. Against the
900 MHz constraints the unbuffered netlist reads several hundred
picoseconds of negative slack in global placement, and the weights pulled
the issue sets' and the request stage's lane-sliced cells across the cuts
east of the centre. With neither placement timing-driven the regions and
the wire length alone place the cells (trial 4), and the tree stage's
repair closes timing as before.

What was not changed
====================

No RTL changed, no macro moved and no pin moved. The issue loop, the line
matrix and the crossbars needed nothing at 900 MHz, so no stage was added
on any path. The ``l1_rsp_`` registers take no earlier clock.
