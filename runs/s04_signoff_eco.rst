.. ===========================================================================
.. s04_signoff_eco.rst: recorded sign-off of the ECO revision, clean checkout
.. ===========================================================================

==========================================================
s04: ECO revision sign-off from a clean checkout, recorded
==========================================================

``make signoff-eco SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
cf5812a with an empty build folder. It rebuilt the base from the frozen RTL
to its final database, bit for bit that of r17, ran the stages ECO A and
ECO B on it (bit for bit those of e01), wrote the ECO revision's views, and
ran the sign-off command on ``signoff/gsu_eco.toml`` with ``--record``, then
the instance checks of both stages and every project check on the ECO
database. The command took 37 minutes on 4 cores. The verdict lines were::

    PASS  frozen       6 of 6 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 380 s
    PASS  rtl          6 of 6 items passed, 437 s
    PASS  slack        36 of 36 items passed, 699 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  bench        15 of 15 items passed, 1046 s
    PASS  gatesim      22 of 22 items passed, 1652 s
    PASS  drc          3 of 3 items passed, 2182 s
    PASS  mutants      2 of 2 items passed, 2249 s
    SIGNOFF PASS gsu_eco: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

The figures of the ECO revision beside those of the base (s03) are given in
the following table.

=================================== ================ ================
Figure                              Base (s03)       ECO (s04)
=================================== ================ ================
Setup slack, SS                     +54.8 ps         +45.9 ps
Hold slack, FF                      +8.8 ps          +8.7 ps
Cells added, removed, moved         none             41, 5, 0
Placed cells without taps           93,024           93,060
Synthesized cells                   63,322           63,657
IR drop, worst rail (estimate)      1.89%            1.89%
Power on the workload (estimate)    114.5 mW         114.5 mW
Line rate, first request            100%, 5 cycles   100%, 5 cycles
Mutants caught                      30/30, 19/20     30/30, 19/20
``core_clk`` insertion, skew (SS)   276-319, 43 ps   276-319, 43 ps
SLVT share                          6.83%            6.83%
Scan shift                          21,040 flops     21,041 flops, 0
                                    0 mismatches     mismatches
Channel density, worst cut          0.658 (placed)   0.668 (final)
Router violations, DRC, LVS         clean            clean
=================================== ================ ================

The setup slack fell by 8.9 ps, because ECO A's AO21 lies on the issue
loop's paths from the credit and request-ID flags to the queue's data
registers; it stays positive at every corner (+85.7 ps TT, +104.7 ps FF).
The frozen check found ports, pins, pin order, outline and clock tree
unchanged, with the one new sink listed as its exception, and the new goals
(cells added at most 298, moved at most 1,860, resized at most 298) were
checked on the same database with ``--only frozen,goals``. The channel
density of the ECO revision is measured on its final DEF, since it has no
placed DEF of its own, and is not comparable one for one with the base's
figure on the placed DEF. The synthesized count is that of the patched RTL's
own synthesis, which restructures about 300 cells; the layout keeps the
base's cells and adds only 41.

Release runs
============

``signoff run --release`` then ran on each configuration in the same clean
checkouts: on ``signoff/gsu.toml`` at commit cf5812a, ending in
``SIGNOFF PASS gsu: 28 passed`` with the recorded figures compared (record
20 of 20), and on ``signoff/gsu_eco.toml`` at commit 04b2224, ending in
``SIGNOFF PASS gsu_eco: 29 passed`` with its goals and recorded figures
compared. CI (``.ci/run`` with an empty HOME) passed in a fresh clone in
6.5 minutes.
