.. ===========================================================================
.. s13_s20_signoff_1_4.rst: sign-off of release 1.4, both revisions, both grades
.. ===========================================================================

=============================================================
s13 to s20: release 1.4 sign-off, both revisions at both grades
=============================================================

A fresh clone of commit d915b85 with an empty build folder, placed beside
the locked limits, ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=7`` (two runs side by side, 8 flow threads). Both revisions
were built to GDS and views once, and the four configurations judged that
one build.

The kernel ended the 900 MHz base run (s14) for lack of memory twelve
minutes in, while it ran beside the 800 MHz base run: two runs of seven
threads each need more than the machine's 47 GB in their first checks.
The other three recorded runs ended in the same pass. s14 was then run
again on the same build, beside the ECO revision's 900 MHz run once that
was past its first checks, by ``make signoff-base-900
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7``. The pass itself ended with
``make`` reporting the killed run; every other target of it passed. An earlier
pass, of commit a6b3bfc (the same flow, before a change to ``make
path-classes``), lost both base runs the same way while the CI run went
beside it, and was stopped before any verdict.

Recorded runs (``--record``, ``runs/signoff.csv``)::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu_eco_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ========== ========== ========== ===========
Figure                           s13 base   s15 ECO    s14 base   s16 ECO
                                 800 MHz    800 MHz    900 MHz    900 MHz
================================ ========== ========== ========== ===========
Setup slack, SS, both modes      +74.5 ps   +73.6 ps   +46.5 ps   +39.6 ps
Hold slack, FF, both modes       +4.0 ps    +4.5 ps    +4.0 ps    +4.5 ps
Power on the workload            45.9 mW    45.9 mW    51.3 mW    51.3 mW
Static IR drop                   0.59%      0.59%      0.66%      0.66%
Cell area                        13,665 um2 13,665 um2 13,665 um2 13,665 um2
Placed cells                     82,329     82,329     82,329     82,329
Routed wire length               1,015 mm   1,017 mm   1,015 mm   1,017 mm
Cells added, removed, resized,   n/a        0          n/a        0
moved
Nets routed again                n/a        182        n/a        182
================================ ========== ========== ========== ===========

The project's checks passed on both revisions in the same pass: channel
density (placed 0.621 at 160.16 um; final 0.667 on the base and 0.669 on
the ECO revision, at 162.16 um), floorplan, clock tree at three corners and
at both grades (``core_clk`` 338.4 ps insertion and 65.2 ps skew at SS on
the base, 338.6 and 65.0 on the ECO revision; ``axil_clk`` 337.4 and 337.7
ps), SLVT share 10.23%, scan shift, four-state reset, memory clock, spare
pool (3,828 spares; 73 used by the revision), placed breakdown (3,615 hold
buffers, 82,329 placed cells without taps), ``metal_diff`` on each ECO stage
and on the revision (182 nets touched against the goal of 182) and
``eco_a_cost`` (17.1 ps against 20 ps at 900 MHz).

The layout is the one of run t05's attempt D, bit for bit (the routed DEFs
of both builds have the same checksum).

Release bars
============

Each configuration then ran once more on the same build with ``signoff run
CONFIG --release -j 7 --out build/signoff/rel_NAME``, at most two at a time
and fifteen minutes apart, so that their first checks did not overlap.

All four passed, each with its recorded run's figures, the record check
comparing them with ``runs/signoff.csv``::

    s17  SIGNOFF PASS gsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    s18  SIGNOFF PASS gsu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    s19  SIGNOFF PASS gsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    s20  SIGNOFF PASS gsu_eco_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

No run was lost to memory with the starts spread so.
