.. ===========================================================================
.. s09_signoff_1_3.rst: recorded sign-off of the release 1.3 base
.. ===========================================================================

==================================================
s09: release 1.3 base sign-off, clean checkout
==================================================

A fresh clone of commit ce2bea1 with an empty build folder, placed beside
the locked limits, ran ``make signoff SIGNOFF_FLAGS=--record`` in one pass:
the base and the ECO revision were built to GDS and views stage by stage,
and the two sign-off configurations then ran side by side with the
project's checks. The base's layout is that of trial 5 of run r20, with
the same global route (312 tracks) and the same ECO stages (8 and 185 nets).
The command passed on the base, its lock check included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 870 s
    PASS  electrical   13 of 13 items passed, 867 s
    PASS  drc          3 of 3 items passed, 2683 s
    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every project check passed on the base: channel density on the placed and
the final DEF, floorplan, clock tree at three corners, SLVT share, scan
shift, four-state reset, memory clock, the spare pool, the counter carry
bench and the placed breakdown.

The figures of the run are given beside those of release 1.2 (run s07) in
the following table.

================================== ================= ================= ==================
Figure                             1.2 (s07)         1.3 (s09)         Source
================================== ================= ================= ==================
Setup slack, SS                    +66.4 ps          +47.3 ps          sign-off
Hold slack, FF, both modes         +5.0 ps           +3.8 ps           sign-off
Power on the workload (estimate)   45.4 mW           45.6 mW           sign-off
Cell area                          13,280 um2        13,638 um2        sign-off
Routed wire length                 992 mm            995 mm            sign-off
Static IR drop (estimate)          0.53%             0.63%             sign-off
Placed cells without taps          78,934            82,663            placed_breakdown
Spare cells                        none              3,828, 330.6 um2  spare_pool
Hold buffers                       4,054             3,925             placed_breakdown
``core_clk`` insertion, skew (SS)  342 ps, 30 ps     336 ps, 38 ps     clock_tree
Memory clock pins (SS)             315 to 341 ps     324 to 331 ps     clock_tree
``axil_clk`` insertion, skew (SS)  331 ps, 2 ps      321 ps, 3 ps      clock_tree
SLVT share                         5.70%             5.79%             slvt_share
Scan shift                         21,040 flops, 0   21,174 flops, 0   scan_shift
                                   mismatches        mismatches
Channel density, placed DEF        0.662 (184.16)    0.655 (158.16)    channel_density
Channel density, final DEF         0.681 (184.16)    0.670 (170.16)    channel_density_final
Global-route overflow              427 tracks        312 tracks        flow
================================== ================= ================= ==================

The worst setup path is the output path from the core reset synchronizer
to ``axil_wready``. The release bars (``signoff run --release``) were run
next on the same build; their verdict is in the README.
