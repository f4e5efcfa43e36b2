.. ===========================================================================
.. t01_trial_900.rst: release 1.3 netlist at the 900 MHz grade
.. ===========================================================================

===============================================
t01: release 1.3 netlist at the 900 MHz grade
===============================================

Before anything changed, the netlist of release 1.3 (synthesized against
the 800 MHz constraints) went through the release 1.3 flow with the
900 MHz constraints of ``gsu_flow.sdc`` (core period 1,111 ps, port
budgets of the specification's section 9), from the floorplan to global
route at 8 threads. The paths were then read by class with
``flow/path_classes.tcl`` on the global-route database, with the
functional constraints of the grade and parasitics from the global routes.

Paths by class
==============

The following table gives each class with its failing endpoints, the
endpoints below 150 ps and its worst slack. A class that is not listed
had no endpoint below 150 ps: the issue loop read +175 ps (to
``u_issue.rid_next_q[0]``) and the line matrix +164 ps.

====================================== ======= ========= =========== ================================================
Class                                  Failing Below 150 Worst (ps)  Worst path
====================================== ======= ========= =========== ================================================
``core_clk`` to ``axil_clk``           2       3         -0.7        ``u_core_reset_sync.second_stage_n`` to
                                                                     ``axil_arready`` (half period)
Queue read path into the address lanes 0       80        +93.4       ``u_queue_ram_2`` to ``g_lane[15].line[28]``
Queue control into the address lanes   0       90        +90.8       ``skid_valid_q`` to ``g_lane[3].line[40]``
Ports                                  0       1         +70.1       ``rst_n`` to the first synchronizer stage
                                                                     (its 40% bound)
Crossbars into the lane banks          0       2         +137.3
Other (event counters)                 0       43        +115.5      ``count[0][0]`` to ``count[0][47]``
Issue loop, line matrix, memory gates  0       0         above +150
====================================== ======= ========= =========== ================================================

The one failing class is the half-period path from the core reset
synchronizer to the AXI4-Lite readies. It keeps 167 ps at 900 MHz after the
889 ps budget and the 55 ps of uncertainty between the clocks. Its stages
take 126 ps, so the rest is the clock's:

.. code-block:: text

   1111.0 1111.0   clock core_clk (rise edge)
    333.3 1444.3   clock network delay (propagated)
     59.1 1503.4 v u_core_reset_sync.second_stage_n$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_SL)
     12.3 1515.8 ^ rebuffer37357/Y (INVx1_ASAP7_75t_SL)
     30.9 1546.7 ^ _084748_/Y (AND4x1_ASAP7_75t_SL)
     21.3 1568.0 ^ output2751/Y (BUFx6f_ASAP7_75t_SL)
   2222.0 2222.0   clock axil_clk (rise edge)
    291.9 2513.9   clock network delay (propagated)
    -55.0 2458.9   inter-clock uncertainty
   -889.0 1569.9   output external delay
                    -0.7   slack (VIOLATED)

The synchronizer's clock arrives 41 ps after the ``axil_clk`` register
that the budget counts from. The two trees share no buffer, so the 5%
derates alone part them by some 30 ps. The cells are SLVT already.

Other figures
=============

The flow's own report gave -0.57 ps of setup and +0.10 ps of hold at
global route. Global route ended with 318 tracks of overflow. The placed
DEF read a channel density of 0.673 at the vertical cut at 180.16 um,
above the 0.66 that a new placement must meet (release 1.3, with the same
netlist placed against the 800 MHz constraints: 0.655 at 158.16 um). The
layout picture is ``t01_trial_900.png``.

Not run: detailed routing, sign-off. The trial's database is not kept.

What followed
=============

Two fixes came from this run, both recorded in run t02: the
synchronizer's second stage is launched one tree buffer earlier, and the
placement stops weighting nets by timing, which had pulled the channel
density over 0.66 once the grade's constraints drove it.
