.. ===========================================================================
.. s10_signoff_eco_1_3.rst: recorded sign-off of the release 1.3 ECO revision
.. ===========================================================================

==========================================================
s10: release 1.3 ECO revision sign-off, clean checkout
==========================================================

The same ``make signoff SIGNOFF_FLAGS=--record`` as run s09 built the ECO
revision on the 1.3 base's final database with the metal-only stages of
run e04, and signed it off against its own configuration, with the frozen
table of the base's layers, ports, pins, pin order, outline and clock tree
and no exception::

    PASS  frozen       6 of 6 items passed, 237 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS gsu_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The goals held the revision to 0 cells added, removed, resized and moved,
and to 195 nets routed again, the nets that the two patches touch; the
command counted 195. Every project check passed on the ECO revision: the
three metal-only comparisons (ECO A against the base, ECO B against ECO
A, the revision against the base), channel density on its final DEF,
floorplan, clock tree at three corners, SLVT share, scan shift through all
17 chains in the base's order, four-state reset, the memory clock check
and the spare pool (75 spares used).

The figures of the run are given beside those of the 1.3 base (run s09)
and the 1.2 ECO revision (run s08) in the following table.

================================== ================= ================= =================
Figure                             ECO 1.2 (s08)     Base 1.3 (s09)    ECO 1.3 (s10)
================================== ================= ================= =================
Setup slack, SS                    +57.3 ps          +47.3 ps          +36.3 ps
Worst path through ECO A's gate    +146.7 ps                           +115.4 ps
Hold slack, FF, both modes         +5.0 ps           +3.8 ps           +3.0 ps
Power on the workload (estimate)   45.4 mW           45.6 mW           45.6 mW
Cells added / removed / moved      39 / 4 / 0                          0 / 0 / 0
Spares used                        none                                75
Nets routed again                  not bounded                         195 of 195
``core_clk`` insertion, skew (SS)  342 ps, 30 ps     336.0 ps, 37.6 ps 336.1 ps, 37.6 ps
``axil_clk`` insertion, skew (SS)  331 ps, 2 ps      321.4 ps, 2.8 ps  322.1 ps, 2.7 ps
Channel density, final DEF         0.681             0.670             0.670
Routed wire length                 993 mm            995 mm            996 mm
================================== ================= ================= =================

ECO A costs no setup against its base. The revision's worst path is the
core reset synchronizer's output to ``axil_wready``, 11.0 ps below the
base, where ECO B's cones load that net (run e04).
