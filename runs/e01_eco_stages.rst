.. ===========================================================================
.. e01_eco_stages.rst: first runs of the ECO stages on the base database
.. ===========================================================================

===================================================
e01: ECO A and ECO B as stages on the routed base
===================================================

The two ECO stages ran on the final database of the base (r17), ECO A first
and ECO B on ECO A's result, each followed by the flow's final report and
GDS steps. Each stage, from loading to its saved database, took about 7 s on
4 cores, and the final report and GDS about 25 s.

ECO A
=====

Every functional load of ``rid_available_q`` lies in the issue condition,
and its buffered net has one, so one AO21 placed beside that load gives the
new condition. The scan input on the same net keeps the ungated flag. A
first trial put the gate at the flag flop, 140 um west of the credit flop,
and the placement estimate read -144.8 ps on a path from ``credit_q[1]``
through the issue loop to the queue's data registers. Put beside the load,
the gate left +66.5 ps on the same estimate, and the routed database passed
the sign-off command's slack check. Copying the fan-in cones of the changed
registers was not used for ECO A: the condition feeds 2,016 flops, 122 clock
gates and 32 SRAM pins, whose cones are most of the issue loop and the
operation queue.

ECO B
=====

The cones of the two sticky bits and of the STATUS clear pulse were copied
from the synthesis of the patched RTL, 33 gates, and the read register's
bits 0 and 2 each gained an AO21 at their D pin, behind a shared decode of
the word address, 6 gates. Copying the read register's own cones would have
taken 48 and 67 gates. The new flop joined the clock leaf
``clknet_leaf_94_clk`` of the existing sticky bit and chain 15 just ahead of
it. The old cones left 5 dead gates, which the stage removed.

The first sign-off run on the result failed parasitics::

    FAIL  parasitics   0 of 3 items passed, 701 s
          fail SS: 5 of 96805 loaded nets have no or partial parasitics
          (unrouted or open?): clknet_leaf_94_clk, eco_b_fault_partial_n,
          eco_b_net_7_Y, net33116, net8729

All five are the new flop's nets. The database keeps register names with
escaped brackets (``credit_q\[1\]``), and the flop had been created as
``sticky[1]``, which the parasitics writer took as a bus bit. With the
escaped name the next run passed parasitics, slack, electrical, frozen,
equivalence with the patched RTL, LVS and placement. That run was ended by
the machine's memory limit before its last checks, beside the base run s03.

================================== ========== ==========
Figure                             ECO A      ECO B
================================== ========== ==========
Instances added                    1          40
Instances removed                  0          5
Instances resized or moved         0          0
Nets routed again                  4          104
Router violations after the stage  0          0
================================== ========== ==========

The equivalence checker's own proof of the routed ECO netlist against the
patched RTL, with the hints of either synthesis, ended undecided (exit 2),
while the same proof of the routed base netlist against the base RTL passed.
The sign-off command's equivalence and RTL checks, which are the sign-off,
proved the ECO netlist. The undecided proof is listed as a weakness.
