.. ===========================================================================
.. s05_signoff_1_1.rst: recorded sign-off of the release 1.1 base
.. ===========================================================================

==================================================
s05: release 1.1 base sign-off, clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
eafc0ae with an empty build folder. It synthesized the RTL with the memory
clock gates, ran the flow to GDS and the views, and ran the sign-off
command with ``--record``. The layout is that of run r18 bit for bit. The
command passed::

    PASS  equiv        6 of 6 items passed, 321 s
    PASS  bench        13 of 13 items passed, 711 s
    PASS  slack        36 of 36 items passed, 864 s
    PASS  power        4 of 4 items passed, 1033 s
    PASS  routing      5 of 5 items passed, 1442 s
    PASS  gatesim      18 of 18 items passed, 1740 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gsu: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The project's checks then stopped at the first failure, channel density,
and the ECO revision did not start, because ``make signoff`` stopped with
it. The Makefile now runs every check and both revisions whatever fails.
The remaining checks were run in the same clone afterwards with
``make -k checks bench-carry placed_breakdown``.

The figures of the run are given beside those of release 1.0 (run s03) in
the following table.

================================== ================= ================= ==================
Figure                             1.0 (s03)         1.1 (s05)         Source
================================== ================= ================= ==================
Setup slack, SS                    +54.8 ps          +64.7 ps          sign-off
Hold slack, FF, both modes         +8.8 ps           +1.6 ps           sign-off
Power on the workload (estimate)   114.5 mW          45.5 mW           sign-off
Cell area                          14,466 um2        13,456 um2        sign-off
Synthesized cells                  63,322            63,312            sign-off
Routed wire length                 968 mm            996 mm            sign-off
Placed cells without taps          93,024            79,650            placed_breakdown
Hold buffers                       18,220            4,898             placed_breakdown
``core_clk`` insertion, skew (SS)  319 ps, 43 ps     342 ps, 45 ps     clock_tree
Memory clock pins (SS)             not counted       303 to 323 ps     clock_tree
``axil_clk`` insertion, skew (SS)  304 ps, 3 ps      314 ps, 3 ps      clock_tree
SLVT share                         6.83%             5.28%             slvt_share
Scan shift                         21,040 flops, 0   21,040 flops, 0   scan_shift
                                   mismatches        mismatches
Memory clock pulses                n/a               36 pins, exact    memory_clock
Channel density, worst cut         0.658             0.765 (FAIL)      channel_density
Floorplan, four-state, carry       pass              pass              own checks
================================== ================= ================= ==================

The hold slack is thin because the routed hold repair aims at 5 ps by the
flow's reading, which the sign-off reads about 3 ps lower (run r18). The
channel-density miss is described in run r18 and listed in
``signoff/pending``. ``runs/signoff.csv`` holds the figures of this run for
the base; those of release 1.0 are in the table above and in run s03.

The release run (``signoff run --release``) on this build first failed in
``gatesim``, because the disk filled while it compiled the final netlist
(``cannot write PCH file: No space left on device``). Run again on the same
build, with the recorded figures in place, it passed::

    PASS  gatesim      18 of 18 items passed, 1732 s
    PASS  drc          3 of 3 items passed, 3058 s
    PASS  mutants      2 of 2 items passed, 3163 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gsu: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
