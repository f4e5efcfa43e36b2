.. ===========================================================================
.. s11_s12_signoff_1_4_base.rst: recorded sign-off of the 1.4 base, both grades
.. ===========================================================================

=====================================================
s11, s12: release 1.4 base sign-off at both grades
=====================================================

A fresh clone of commit 02453c6 with an empty build folder, placed beside
the locked limits, ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RUNS=2 SIGNOFF_THREADS=7``. Both revisions were built to GDS and
views, and the base's configurations at 800 MHz (s11) and 900 MHz (s12)
ran side by side::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of both runs are given in the following table.

============================== ============ ============
Figure                         s11, 800 MHz s12, 900 MHz
============================== ============ ============
Setup slack, SS, both modes    +79.3 ps     +33.9 ps
Hold slack, FF, both modes     +4.2 ps      +4.2 ps
Power on the workload          45.9 mW      51.3 mW
Static IR drop                 0.59%        0.67%
Cell area                      13,720 um2   13,720 um2
Die area                       45,069.7 um2 45,069.7 um2
Routed wire length             996 mm       996 mm
============================== ============ ============

The project's checks passed on the base in the same pass, the clock tree
also at the 900 MHz constraints. The ECO revision's configurations ran
after these two and had not ended when the documents landed. No run with
the release bars was made.
