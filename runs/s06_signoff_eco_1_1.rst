.. ===========================================================================
.. s06_signoff_eco_1_1.rst: recorded sign-off of the release 1.1 ECO revision
.. ===========================================================================

=======================================================
s06: release 1.1 ECO revision sign-off, clean checkout
=======================================================

``make signoff-eco SIGNOFF_FLAGS=--record`` ran in the clone of run s05,
brought to commit f93e3fd, on the release 1.1 base that s05 built. It
applied the ECO patches to a copy, ran ECO A and ECO B on the base's final
database (run e02), built the ECO revision's GDS and views, and ran the
sign-off command with ``--record`` and the project's checks on the ECO
revision. A first pass on commit eafc0ae failed in slack and electrical on
ECO A's gate and was stopped (run e02); this is the second. The command
passed::

    PASS  frozen       6 of 6 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 908 s
    PASS  electrical   13 of 13 items passed, 1135 s
    PASS  slack        36 of 36 items passed, 1142 s
    PASS  gatesim      22 of 22 items passed, 2192 s
    PASS  drc          3 of 3 items passed, 3108 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS gsu_eco: 28 passed; not applicable: lock, antenna, rebuilt,
    levels, faults, record

The figures of the run are given beside those of the 1.1 base (s05) and of
the 1.0 ECO revision (s04) in the following table.

================================== ================= ================= =================
Figure                             ECO 1.0 (s04)     Base 1.1 (s05)    ECO 1.1 (s06)
================================== ================= ================= =================
Setup slack, SS                    +45.9 ps          +64.7 ps          +1.0 ps
Hold slack, FF, both modes         +8.7 ps           +1.6 ps           +1.6 ps
Power on the workload (estimate)   114.5 mW          45.5 mW           45.5 mW
Cell area                          14,469 um2        13,456 um2        13,459 um2
Cells added, removed, moved        41, 5, 0          n/a               39, 7, 0
Static IR drop (estimate)          1.89%             0.57%             0.57%
``core_clk`` insertion, skew (SS)  319 ps, 43 ps     342 ps, 45 ps     342 ps, 45 ps
SLVT share                         6.83%             5.28%             5.28%
Channel density, final DEF         0.668             n/a               0.804 (FAIL)
================================== ================= ================= =================

The worst setup path of the ECO revision runs from ``credit_q[1]`` through
ECO A's gate and the issue loop to ``u_tracker.slot_free_q[0]``, at
+1.0 ps. ECO A costs 63.7 ps of setup on the 1.1 base, against 8.9 ps on the
1.0 base, because the credit flop now stands far from the issue condition;
the next paths, to ``slot_free_q[4]`` and ``[3]``, have +30.5 and +37.3 ps.
The channel density of the final DEF misses as the base's placed DEF does
(run r18), and is listed in ``signoff/pending``. ``runs/signoff.csv`` holds
the figures of this run for the ECO revision.

The release run (``signoff run --release``) on the same build, with the
recorded figures in place, passed::

    PASS  mutants      2 of 2 items passed, 2940 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gsu_eco: 29 passed; not applicable: lock, antenna, rebuilt,
    levels, faults
