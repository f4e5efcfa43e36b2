.. ===========================================================================
.. s03_signoff_clean.rst: recorded sign-off of the base from a clean checkout
.. ===========================================================================

=====================================================
s03: base sign-off from a clean checkout, recorded
=====================================================

``make signoff-base SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a234faf with an empty build folder, the path that a release takes. It
synthesized the frozen RTL, ran the flow to GDS and the views, then the
sign-off command with ``--record`` and every project check in the same pass.
The command ran on 4 cores beside another sign-off run, so it took 109
minutes against the 46 of s02.

The rebuilt layout is that of r17 bit for bit, and the command's 18 recorded
figures equal those of s02, so ``runs/signoff.csv`` is unchanged. The lock
check had no shared lock to compare in the clone, which it reports as not
applicable; the lock itself was copied at commit e669701 and passes in the
working tree. The verdict lines were::

    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 354 s
    PASS  bench        13 of 13 items passed, 781 s
    PASS  rtl          6 of 6 items passed, 4812 s
    PASS  slack        36 of 36 items passed, 4842 s
    PASS  ir           2 of 2 items passed, 5280 s
    PASS  gatesim      18 of 18 items passed, 5284 s
    PASS  drc          3 of 3 items passed, 6197 s
    PASS  mutants      2 of 2 items passed, 6323 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gsu: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The figures of the run and of the project's checks in the same pass are
given in the following table.

================================== ===================== ==================
Figure                             Value                 Source
================================== ===================== ==================
Setup slack, SS                    +54.8 ps              sign-off
Hold slack, FF                     +8.8 ps               sign-off
Die area (goal at most 45,070)     45,069.7 um2          sign-off
Cell area                          14,466 um2            sign-off
Power on the workload (estimate)   114.5 mW              sign-off
Line rate, first request           100%, 5 cycles        sign-off bench
Mutants caught                     30 of 30, 19 of 20    sign-off
``core_clk`` insertion, skew (SS)  276 to 319 ps, 43 ps  clock_tree
``axil_clk`` insertion, skew (SS)  302 to 304 ps, 3 ps   clock_tree
SLVT share                         6.83%                 slvt_share
Scan shift                         17 chains, 21,040     scan_shift
                                   flops, 0 mismatches
Channel density, worst cut         0.658                 channel_density
Floorplan items, placed DEF 47.9%  every item ok         floorplan_check
Four-state reset check             pass                  x_check
Counter carry bench                pass                  bench-carry
Placed instances by kind           98,264, every one     placed_breakdown
                                   classified
================================== ===================== ==================

The one surviving mutant is the capture of a counter's bits 47 to 32 at a
read of EVENT_n_LO. The carry bench now kills it on the RTL, but the
command's mutant runs cannot use that bench, because they flatten the
hierarchy through which it presets the counter, so the command's figure
stays at 19 of 20 and the survivor stays listed. The DRC deck and the power
and drop estimates are as in s02.
