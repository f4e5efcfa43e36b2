.. ===========================================================================
.. s01_first_signoff.rst: first full sign-off runs, on r09 and r15
.. ===========================================================================

==============================================
s01: first full sign-off runs on r09 and r15
==============================================

The sign-off command ran every check, both modes and all three corners, on
the routed layout of r09 (commit f404143) and then on that of r15 (commit
04180a9). Both took about an hour on 4 cores.

r09
===

The run failed six checks. The lines that decided the next work were::

    FAIL  structure    constant_output: axil_bresp[0..1], axil_rresp[0..1]
                       unread_input: 52 inputs, axil_araddr[0] ... sch_base[63]
    FAIL  electrical   slew/func/SS: 24 pins over; worst
                       u_tracker.cmp_empty_tag_q[6]/CLK 0.6077 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.006153 ns, scan_in[15] to
                       u_op_queue.second_data_q[388]/SI; 5 of 44002 endpoints
    FAIL  clocks       slew/func/TT: 421.4 ps (at most 60); 70 of 21044 pins
    FAIL  ir           drop/VDD: 6.265 % (at most 3), 43.9 mV at u_bank_0
                       drop/VSS: 5.0194 % (at most 3), 35.1 mV at u_bank_15
    ERROR record       runs/signoff.csv has no row for gsu

The constant and unread ports are the specification's (OKAY-only
responses, word addresses, reserved write bits, base bits 63 to 48), so
they were listed with their reasons in the sign-off configuration. The
clock slew came from gated clock nets that r09's tree had left without a
buffer; r15's tree has a buffer behind every clock gate. The scan-input
hold misses were a few picoseconds at the fast corner. The drop sat only at
the lane banks' supply terminals, while every standard cell saw at most
about 7 mV.

r15
===

On r15 the structure, electrical (Liberty slew), slack and routing
checks passed, and setup slack at SS was positive in both modes. The drop
was unchanged, 6.26% on VDD and 5.02% on VSS at the banks, which showed that
the cause lay in the grid over the banks and not in the placement. Run r16
gave the banks M7 straps of their own and brought the drop to 1.89% and
0.99%.

================== ================== ==================
Check              r09                r15
================== ================== ==================
structure          FAIL (56 ports)    PASS (listed)
electrical         FAIL (24 pins)     PASS
slack              FAIL (-6.2 ps FF)  PASS
IR drop VDD / VSS  6.27% / 5.02%      6.26% / 5.02%
drc, lvs, routing  PASS               PASS
gatesim, equiv     PASS               PASS
================== ================== ==================

The r15 run was stopped after its drop result, once r17 had superseded the
layout, so its clocks, sdc, constrained, exceptions and mutants checks were
not finished there.
