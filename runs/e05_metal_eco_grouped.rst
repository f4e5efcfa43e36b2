.. ===========================================================================
.. e05_metal_eco_grouped.rst: grouped cones, reset branch and clock strips
.. ===========================================================================

==============================================================
e05: metal-only ECO stages with grouped cones (1.3 base)
==============================================================

This run makes ECO A and ECO B again on the final database of the release
1.3 base (run r20, signed off in s09), which was not rebuilt: ``make eco``
redid only the ECO stages. Four faults of the stages in run e04 were fixed.

Causes and fixes
================

Each of ECO B's cone gates took the spare nearest the registers that it
alone reads and feeds. The gates that join the ``wb_elem_en`` reduction to
the sticky bit therefore stood midway, at x = 193 um, between flops 125 um
apart, and nine nets needed a spare BUFx4 for drive. The cones are now
placed as groups. The two sticky cones share gates and form one group, the
STATUS clear pulse another, and the reduction, which reads 16 registers
far from the rest of its cone and joins it by one net, a third. A group
takes the cluster nearest the centre of its registers that holds all its
kinds, where one lies within 20 um, and else each gate the nearest spare of
its kind.

ECO B's cones took their reset from the core reset synchronizer's QN, which
also drives the AXI4-Lite readies on a half-period path. The stage now
takes the same reset from ``net34612``, a branch of the reset buffer tree
of the QN's polarity, outside the fan-in of every output port and 13.4 um
from the sticky flop.

Patch wires ran on tracks next to clock wires. In the held route a strip
one track pitch wide now blocks each side of every clock wire on M2 to M7
in the scratch session only (180,958 strips for ECO B). Held wires that
already lie there meet the strips, and those 425,591 violations, which the
spliced DEF does not hold, are left out of the router's count. No
violation names a patch net.

The goal ``nets_rerouted`` was typed in. Each stage now writes its touched
nets and the revision's count, and ``make eco-diff`` fails when the count
and the goal differ (case ``metal_goal_stale``). The goal is now 179.

Trials
======

Three placements of the cones were tried, each with the reset branch and
the clock strips. The figures are from the stage logs and the flow's final
report.

=================================================== ======== ======= =======
Placement of ECO B's cones                          Drive    Worst   Worst
                                                    buffers  setup   hold
=================================================== ======== ======= =======
Per register cone, each gate the nearest spare      4        +8.18   +3.50
Groups, each from the nearest cluster holding all   8        +8.10   +3.50
Groups, that cluster only within 20 um (kept)       3        +8.36   +3.50
=================================================== ======== ======= =======

In the second trial the STATUS clear pulse's 20 gates went to the east
edge cluster, 32.9 um from their registers, and seven register nets of 40
to 43 um took a buffer each. In the kept trial the sticky group lies in the
east edge cluster, 13.7 um from its registers. The clear pulse's gates
take 10 spares of the grid cluster at its registers and 8 and 2 of the grid
clusters 20 um above and below it, and the reduction takes 12 spares of the
tracker cluster and 3 of the grid cluster beside it. The three buffers left drive the reduction's output
(138 um) and two nets of the clear pulse between the outer grid clusters
(41 and 44 um).

Results
=======

The figures are given in the following table beside the release 1.3
revision of run e04. Setup and hold are the flow's final report (its own
constraints and extraction); the ready path is ``flow/timing_paths.tcl``
on the final database with its SPEF and the functional constraints.

===================================== ============ ============ ============
Figure                                Base 1.3     ECO rev.     ECO rev.
                                                   (e04)        (e05)
===================================== ============ ============ ============
Spares used (limit 150)               n/a          75           69
                                                   (A 2, B 73)  (A 2, B 67)
Spare BUFx4 for drive                 n/a          9            3
Nets touched (routed again, removed)  n/a          195 (193, 2) 179 (177, 2)
Router violations on patch nets       n/a          0            0
Worst setup, flow report              +8.23 ps     -2.12 ps     +8.36 ps
                                                   (1 path)
Worst hold, flow report               +3.51 ps     +3.26 ps     +3.50 ps
``axil_wready``, routed parasitics    +7.16 ps     not measured +7.37 ps
Slew and capacitance violations       0            0            0
Setup, SS, sign-off slack check       +47.3 ps     +36.3 ps     +47.1 ps
Hold, FF, sign-off slack check        +3.8 ps      +3.0 ps      +3.8 ps
===================================== ============ ============ ============

The sign-off figures of e05 come from ``signoff run signoff/gsu_eco.toml
--only frozen,routing,slack``, whose frozen and slack checks passed; its
routing check had not finished when this record was written.

The flow's report of the e04 revision failed setup by 2.12 ps on the
synchronizer to ``axil_wready`` path, which the sign-off read as +36.3 ps
against the base's +47.3 ps. With the reset branch that path is back to
the base's figure in both reports above.

``make eco-diff`` passed. Every cell and filler is in its place at its
size, the supply wiring is unchanged word for word, no clock net changed,
and 179 signal nets changed, each of them in the stages' lists; 69 spares
were reconnected.

What was not checked
====================

The sign-off command was run with ``--only frozen,routing,slack`` and not
in full, and its routing check, which counts the nets routed again against
the goal, had not finished, so equivalence of the revision's netlist to the patched RTL, the
testbench on the netlist and the scan shift were not run on this layout.
The reset branch is the synchronizer's output through four inverters and a
buffer, so the function is unchanged, but no proof of it was run here.
ECO A's cells are the same as in e04; its worst path, from
``cur_scatter_q`` through the gate to a tracker clock gate enable, reads
+96.3 ps with routed parasitics, which was not compared with e04.
