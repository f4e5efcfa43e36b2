.. ===========================================================================
.. s08_signoff_eco_1_2.rst: recorded sign-off of the release 1.2 ECO revision
.. ===========================================================================

=========================================================
s08: release 1.2 ECO revision sign-off, clean checkout
=========================================================

The ECO revision was built by the ECO stages on the release 1.2 base of run
s07, in the same clone. Its first pass (commit 1b9e28d) passed the sign-off
command with ``--record`` (28 checks), but failed the project's scan shift
on chain 7 (run e03). The clone was moved to commit 0a9542d, which changes
only the ECO stages, and ``make signoff-eco SIGNOFF_FLAGS=--record`` rebuilt
ECO A and ECO B on the unchanged base, with their views, and ran the
command and the project's checks on the ECO revision. The command passed::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed, 2177 s
    PASS  mutants      2 of 2 items passed, 2978 s
    SIGNOFF PASS gsu_eco: 28 passed; not applicable: lock, antenna, rebuilt,
    levels, faults, record

The frozen table holds the revision to the 1.2 base in what its keep list
names: ports, pins, pin order, outline and the clock tree (the one added
flop allowed). It does not hold the SRAMs, the power grid or the placement;
the ECO stages left the SRAMs and the power grid as they were and moved no
instance, and ``eco_diff`` counted 4 removed. (This paragraph was corrected
in release 1.3, whose frozen table adds the base's layers.) Every project check passed on the ECO
revision: both ECO instance checks, channel density on its final DEF,
floorplan, clock tree at three corners, SLVT share, scan shift through all
17 chains, four-state reset and the memory clock check.

The figures of the run are given beside those of the 1.2 base (run s07)
and the 1.1 ECO revision (run s06) in the following table.

================================== ================= ================= =================
Figure                             ECO 1.1 (s06)     Base 1.2 (s07)    ECO 1.2 (s08)
================================== ================= ================= =================
Setup slack, SS                    +1.0 ps           +66.4 ps          +57.3 ps
Hold slack, FF, both modes         +1.6 ps           +5.0 ps           +5.0 ps
Power on the workload (estimate)   45.5 mW           45.4 mW           45.4 mW
Cell area                          13,459 um2        13,280 um2        13,283 um2
Placed cells without taps          79,682            78,934            78,969
Cells added, removed, moved        39, 7, 0          n/a               39, 4, 0
Nets routed again                  106               n/a               114
Routed wire length                 998 mm            992 mm            993 mm
Static IR drop (estimate)          0.57%             0.53%             0.53%
``core_clk`` insertion, skew (SS)  342 ps, 45 ps     342 ps, 30 ps     342 ps, 30 ps
SLVT share                         5.28%             5.70%             5.69%
Scan shift                         21,041 flops, 0   21,040 flops, 0   21,041 flops, 0
                                   mismatches        mismatches        mismatches
Channel density, final DEF         0.804 (FAIL)      0.681             0.681
================================== ================= ================= =================

The worst setup path of the ECO revision is the base's, from the core reset
synchronizer to ``axil_arready``, 9.1 ps below the base; the worst path
through ECO A's gate has +146.7 ps (run e03), so ECO A costs no setup slack
against the 63.7 ps that it cost on the 1.1 base. ``runs/signoff.csv`` holds
the figures of this run for the ECO revision.


The release run (``signoff run --release``) on the same build, with the
recorded figures in place, passed::

    PASS  gatesim      22 of 22 items passed, 2544 s
    PASS  drc          3 of 3 items passed, 3104 s
    PASS  mutants      2 of 2 items passed, 3179 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gsu_eco: 29 passed; not applicable: lock, antenna, rebuilt,
    levels, faults
