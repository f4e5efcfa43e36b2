.. ===========================================================================
.. s27_s32_release_1_7.rst: release 1.7, both parts laid out again
.. ===========================================================================

==================================================================
s27 to s32 and v02: release 1.7, both parts laid out again
==================================================================

A fresh clone with an empty build folder, placed beside the locked limits,
built both parts from the mended RTL (``make PART=... finish picture eco``
at 8 flow threads, then the views as two jobs of 4 threads). ECO A's stage
and the routed hold repair changed while it ran (run record e06 and below),
and each stage was built again from its changed inputs, which the build
redoes by content. The final state is that of commit 2501893. A second
fresh clone of 2501893, built from empty at the same thread counts, gave
the same final DEFs of both revisions of both parts, byte for byte.

Hold at the first run
=====================

The first sign-off run of the 2:1 base failed hold at FF by 5.2 ps, on one
crossing path::

    fail hold/func/FF: -0.005175 ns (at least 0), u_core_reset_sync.second_stage_n$_DFF_P_/QN
         to u_csr.core_reset_seen$_DFF_P_/D; 1 of 44174 endpoints miss

The routed hold repair had stopped at -15.0 ps on the output
``axil_awready``, which the flow's two-corner session reads and the
sign-off, one corner at a time, does not, and it left eight endpoints below
its 5 ps margin. ``core_reset_seen`` is fed by the core reset
synchronizer, whose output also drives the readies' setup-critical
half-period path, so the repair would not delay the shared net. The repair
now gives each register input left below the margin a delay cell at its own
pin (``flow/hold_repair.tcl``): two on the 2:1 part (``core_reset_seen``,
``write_data[2]``), none on the dense part, whose layout did not change.
The path then read +8.5 ps in the open STA, and the sign-off's worst hold
on the 2:1 part is +4.9 ps. The run was stopped and run again on the
repaired base.

Sign-off
========

Every configuration ran with the release bars (``signoff run CONFIG
--release -j 8``), two at a time with their starts spread::

    SIGNOFF PASS gsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL gsu_eco_900 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_eco_900: 30 passed; not applicable: antenna, rebuilt, levels, faults     (run again)
    SIGNOFF PASS gsu_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_dense_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures are given in the following table.

==== ================= ========= ========= ======== ======== ======== =======
Run  Configuration     Setup, ps Hold, ps  Power,   IR drop  Nets     Minutes
                                           mW       (goal    routed
                                                    2.0%)    again
==== ================= ========= ========= ======== ======== ======== =======
s27  ``gsu``           +93.3     +4.9      45.9     0.51%             49
s28  ``gsu_900``       +65.3     +4.9      51.3     0.56%             46
s29  ``gsu_eco``       +92.6     +4.9      45.9     0.51%    176      46
s30  ``gsu_eco_900``   +64.6     +4.9      51.3     0.56%    176      37
s31  ``gsu_dense``     +44.9     +3.6      45.7     0.74%             52
s32  ``gsu_dense_eco`` +38.0     +3.5      45.7     0.74%    173      47
==== ================= ========= ========= ======== ======== ======== =======

The first run of ``gsu_eco_900`` failed on its record alone::

    fail setup_slack_ns: 0.064593, recorded as 0.039585 (within 0.0222)

The new layout gives the 2:1 ECO revision 25.0 ps more setup slack at 900
MHz than release 1.4's, more than 2% of the period. The slack figures were
written again (``signoff run signoff/gsu_eco_900.toml --record --only
slack``, commit 4922e76), and the configuration was run again with the
release bars at that commit, at 14 threads with the machine otherwise idle.
The other runs' figures lay within 2% of the record.

Each run's bench passed all its runs, ``rate`` among them, on the RTL, and
its gate simulation passed them on the synthesized and final netlists from
three random starts and from all ones. The mutant check caught 30 of 30
mutants and 19 of 20 in control logic, and coverage was 100% of 479 lines
and 132 branches.

Own checks
==========

The project's checks of ``make signoff`` ran on each revision of each part.
All passed except the channel density of the 2:1 part::

    worst vertical cut at 160.16 um: 2703 nets, 4008 usable tracks, ratio 0.674 (FAIL)
    worst vertical cut at 160.16 um: 2824 nets, 4008 usable tracks, ratio 0.705 (FAIL)   final, base
    worst vertical cut at 162.16 um: 2832 nets, 4008 usable tracks, ratio 0.707 (FAIL)   final, ECO

The cut lies 11 um east of the centre line. By unit, 543 of its nets run
from the response unit to itself, 521 from the issue sets to the request
unit and 253 from the issue loop and sets to the request unit. The mended
netlist differs from release 1.4's only inside the operation queue, but its
global placement spread those units across the cut with about 0.05 more
nets per track. The dense part reads 0.650 placed and 0.682 final. No
placement setting was tried on the new netlist, since a new placement
would have needed all four sign-off runs of the part again. Detailed
routing ends with no violation, and the sign-off's routing, DRC and timing
checks pass on both revisions, so the miss is listed in
``signoff/pending`` and the release is not signed off.

``placed_breakdown`` first failed on the two pin delay cells, whose names
it did not know, and passed once it counted them as hold buffers. ECO A's
cost is 17.9 ps on the 2:1 part at 900 MHz and nil on the dense part (run
record e06). ``core_clk`` insertion on the 2:1 part is 348.9 ps at SS, 1.1
ps inside its limit (338.4 ps at release 1.4), with skew 49.7 ps.

Views (v02)
===========

The view checks (``make views-check``) ran on both revisions of both
parts beside the sign-off runs, one STA run of 4 threads at a time, and
gave the results in the following table.

================== ============ ============ ============ ============
Check              2:1 base     2:1 ECO      Dense base   Dense ECO
================== ============ ============ ============ ============
``views_model``    PASS (12)    PASS (12)    PASS (6)     PASS (6)
``abstract_check`` PASS         PASS         PASS         PASS
``view_sta``       PASS         PASS         PASS         PASS
``view_lists``     PASS         PASS         PASS         PASS
================== ============ ============ ============ ============

Some lines of the reports follow::

    model_compare: PASS, 12 comparisons, 0 group figures over 5 ps without a waiver      2:1 base
       sch  in  364.5  364.5  0.0 ...  setup sch_data[18] -> u_op_queue.first_data_q[18]$_DFF_P_/D
    model_compare: PASS, 6 comparisons, 0 group figures over 5 ps without a waiver       dense base
       sch  in  290.1  295.2  -5.0 ...  setup sch_index[124] -> u_op_queue.first_index_q[124]$_DFF_P_/D
                    setup waived down to -20 ps: a pin capacitance holds the port's long wire ...
    abstract_check: PASS (2973 pins, 15 obstructions, free layers over the block: Pad)
    17 chains, 21175 flops
    3828 spares in the DEF, 3828 listed

The timing views stayed within 2.3 ps of flat timing in every port group
but the dense part's ``sch_`` inputs' setup at SS, 5.1 ps pessimistic and
waived. On the 2:1 part the worst ``sch_`` setup path now starts at a port
with a short wire, and the waiver was not used there. ``make
views-check-cases`` failed every check on each of its bad inputs on both
bases and passed it on the views as built. The new bad input, the fast
view with its ``sch_`` setup lowered by 15 ps, read 15.1 ps optimistic on
the 2:1 base and 14.9 ps on the dense base, and failed::

    sch  in  551.7  536.6  15.1  ...  setup DEFECT
    model_compare: FAIL, 1 comparisons, 1 group figures over 5 ps without a waiver

The comparison of release 1.6, which waived the absolute difference, passed
the same tables (``model_compare: PASS, 1 comparisons``). The manifests of
the four view sets, written again at commit 1bc5450, are kept in
``runs/manifests_1_7``. The figures by port group and corner, the clock
insertion and the differences from the sign-off's figures stand in the
integration notes, section 5.

Not run at this release: ``make layout_compare`` against an earlier
release, since both layouts are new, and CI on the release commit before
landing.
