.. ===========================================================================
.. s07_signoff_1_2.rst: recorded sign-off of the release 1.2 base
.. ===========================================================================

==================================================
s07: release 1.2 base sign-off, clean checkout
==================================================

A fresh clone of commit 1b9e28d with an empty build folder built the base
and the ECO revision to GDS and views (``make finish views picture eco
eco-views eco-src``), and then ran the two sign-off targets of ``make
signoff`` side by side (``make -j2 signoff-base signoff-eco
SIGNOFF_FLAGS=--record``). The base's layout is that of the release
candidate of run r19, DEF for DEF. The command passed on the base::

    PASS  slack        36 of 36 items passed, 617 s
    PASS  power        4 of 4 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1386 s
    PASS  gatesim      18 of 18 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 2652 s
    PASS  mutants      2 of 2 items passed, 2878 s
    SIGNOFF PASS gsu: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The clone has no lock folder beside it, so the command's lock check was not
applicable there; ``signoff lock`` in the project's working checkout passed
(34 locked files equal, no pending row off the locked list). Every project
check passed on the base: channel density on the placed and the final DEF,
floorplan, clock tree at three corners, SLVT share, scan shift, four-state
reset, memory clock, the counter carry bench and the placed breakdown.

The figures of the run are given beside those of release 1.1 (run s05) in
the following table.

================================== ================= ================= ==================
Figure                             1.1 (s05)         1.2 (s07)         Source
================================== ================= ================= ==================
Setup slack, SS                    +64.7 ps          +66.4 ps          sign-off
Hold slack, FF, both modes         +1.6 ps           +5.0 ps           sign-off
Power on the workload (estimate)   45.5 mW           45.4 mW           sign-off
Cell area                          13,456 um2        13,280 um2        sign-off
Routed wire length                 996 mm            992 mm            sign-off
Static IR drop (estimate)          0.57%             0.53%             sign-off
Placed cells without taps          79,650            78,934            placed_breakdown
Hold buffers                       4,898             4,054             placed_breakdown
``core_clk`` insertion, skew (SS)  342 ps, 45 ps     342 ps, 30 ps     clock_tree
Memory clock pins (SS)             303 to 323 ps     315 to 341 ps     clock_tree
``axil_clk`` insertion, skew (SS)  314 ps, 3 ps      331 ps, 2 ps      clock_tree
SLVT share                         5.28%             5.70%             slvt_share
Scan shift                         21,040 flops, 0   21,040 flops, 0   scan_shift
                                   mismatches        mismatches
Memory clock pulses                36 pins, exact    36 pins, exact    memory_clock
Channel density, placed DEF        0.765 (FAIL)      0.662 (184.16)    channel_density
Channel density, final DEF         0.803 (FAIL)      0.681 (184.16)    channel_density_final
Global-route overflow              276 tracks        427 tracks        flow
================================== ================= ================= ==================

The worst setup path is the output path from the core reset synchronizer
to ``axil_arready``; the worst register path has +138.8 ps. The routed hold
repair now reads hold on sign-off's parasitics and ended at +5.0 ps, and
sign-off reads +5.04 ps (FF, both modes, ``u_writeback.wb_data[16]`` to a
queue entry's scan input). The hold buffers by endpoint class are 1,222 at
SRAM and register-file inputs, 86 at scan inputs, 2,742 on input-port
paths and 4 between registers (1.1: 1,355, 135, 3,319 and 89).
``runs/signoff.csv`` holds the figures of this run for the base.


The release run (``signoff run --release``) on the same build, with the
recorded figures in place, passed::

    PASS  gatesim      18 of 18 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 2946 s
    PASS  mutants      2 of 2 items passed, 3058 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gsu: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
