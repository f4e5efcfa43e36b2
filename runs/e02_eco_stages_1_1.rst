.. ===========================================================================
.. e02_eco_stages_1_1.rst: the ECO stages on the release 1.1 base
.. ===========================================================================

==================================================
e02: ECO A and ECO B on the release 1.1 base
==================================================

The ECO stages of run e01 ran unchanged on the final database of the
release 1.1 base (run s05), ECO A first and ECO B on its result, in the
clean clone of run s06. Both found their objects by query: the request-ID
flag's loads and the credit flop for ECO A, and the existing sticky flop's
clock leaf and scan chain for ECO B.

First pass
==========

The first ECO revision failed the sign-off command's slack and electrical
checks, with every other check that had run passing::

    fail setup/func/SS: -0.028125 ns (at least 0), u_issue.credit_q[1]$_DFFE_PP_/QN
         to u_tracker.slot_free_q[0]$_DFF_P_/D; 2 of 44042 endpoints miss
    fail slew/shift/SS: 7 pins over; worst eco_a_issue_credit/A1 0.345 ns (at most 0.32),
         u_issue.credit_q[11]$_DFFE_PP_/SI 0.3385 ns (at most 0.32)

ECO A's gate stands beside the flag's load in the issue condition, as in
e01, but on the 1.1 base the credit flop stands far from it, so the gate's
input added a long wire to the credit flop's QN net, which also feeds the
next flop of its scan chain. The x1 flop could not drive it within the slew
limit, and the slow edge cost the ECO revision 93 ps of setup against the
base's +64.7 ps.

Fix
===

ECO A now puts a BUFx4 at the credit flop and gives the gate the buffer's
output, so the flop's own net stays short. The stage adds two cells. The
second pass passed both checks (run s06).

Figures
=======

The figures of each stage, from ``make eco-diff`` on the second pass, are
given in the following table.

================================== ============= =============
Figure                             ECO A         ECO B
================================== ============= =============
Cells added (limit 150)            2             37
Cells removed                      0             7
Placed instances moved (limit 1%)  0             0
Cells resized                      0             0
Nets routed again                  5             101
Scan chain and its new length      unchanged     chain 1, 1,304 flops
================================== ============= =============

ECO B removes three hold buffers beside its four dead gates, because the
cone that it replaces held them. The new flop ``u_counters.sticky[1]`` joins
the existing sticky flop's clock leaf and its chain (chain 1 on the 1.1
base, after the sticky flop's neighbour ``sticky_clear_seen``).
