.. ===========================================================================
.. e03_eco_stages_1_2.rst: the ECO stages on the release 1.2 base
.. ===========================================================================

==================================================
e03: ECO A and ECO B on the release 1.2 base
==================================================

The ECO stages of run e02 ran on the final database of the release 1.2
base, ECO A first and ECO B on its result, in the clean clone of runs s07
and s08. Both found their objects by query, as before. No region is left in
the base's database, so the new cells stand beside their loads: ECO A's
gate at (156.8, 57.0) um among the issue loop's cells, and ECO B's flop
beside the sticky flop at the east edge.

First pass
==========

The first ECO revision passed the sign-off command (SIGNOFF PASS, 28
checks), but the project's scan shift failed on it::

    mismatch: chain 7 cycle 1382 bit 80: scan_out 1, expected 0
    shifted 2640 cycles through 17 chains, 21041 flops, 200 mismatches
    scan_shift: FAIL

On the 1.2 base the chain passes from the ECO A flag flop
``u_issue.rid_available_q`` through a hold buffer (``hold51376``) to the
next flop's scan input. ECO A moves the flag's functional loads onto the
gated net, and it took the buffer for one, since only pins named SI were
left out. Chain 7 then ran through the gate, whose output is forced high
while the credit and scatter flops both shift a 1. The sign-off command
traces no chain. The stage now leaves out every load that leads only to
scan inputs through buffers (commit 0a9542d); on the second pass the flag
flop's net keeps the hold buffer, and the gate drives only the issue
condition.

Second pass
===========

The figures of each stage, from ``make eco-diff``, are given in the
following table.

================================== ============= =============
Figure                             ECO A         ECO B
================================== ============= =============
Cells added (limit 150)            2             37
Cells removed                      0             4
Placed instances moved (limit 1%)  0             0
Cells resized                      0             0
Nets routed again                  5             102
Scan chain and its new length      unchanged     chain 1, 1,304 flops
================================== ============= =============

ECO B removes four cells of the cone that it replaces, and the new flop
``u_counters.sticky[1]`` joins the sticky flop's clock leaf and chain 1.

The cost of ECO A was measured at SS with the sign-off's parasitics of each
revision (run s08 for the second pass), the functional constraints and
propagated clocks. The worst path through ECO A's gate runs from
``u_issue.cur_scatter_q`` to ``u_tracker.slot_free_q[0]`` with a slack of
+146.7 ps, where the same endpoint has +251.1 ps on the base. The ECO
revision's worst setup path is the base's, the output path from the core
reset synchronizer to ``axil_arready``, at +57.3 ps against +66.4 ps on
the base (runs s07 and s08): the revision costs 9.1 ps of setup, none of it
on a path through ECO A's cells (63.7 ps on the 1.1 base). In the flow's
own final reports ECO A left the setup slack at +27.8 ps and ECO B took it
to +18.0 ps.

The channel density of the ECO revision's final DEF reads 0.681 at
184.16 um (2,551 nets against 3,745 usable tracks), one net more than the
base's final DEF at the same cut.
