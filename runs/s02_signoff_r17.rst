.. ===========================================================================
.. s02_signoff_r17.rst: full sign-off run on the layout of r17
.. ===========================================================================

=========================================
s02: full sign-off run on r17, recorded
=========================================

The sign-off command ran every check, both modes (``func``, ``shift``) and
the SS, TT and FF corners, on the routed layout and GDS of r17 (flow files of
commit c06950b, RTL of commit 71be070), on 4 cores in 46 minutes, with
``--record``. Its verdict was a pass, and its figures are the baseline in
``runs/signoff.csv``.

The verdict lines, with the time at which each check ended, were::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  crossings    3 of 3 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 656 s
    PASS  rtl          6 of 6 items passed, 657 s
    PASS  electrical   13 of 13 items passed, 768 s
    PASS  slack        36 of 36 items passed, 772 s
    PASS  ir           2 of 2 items passed, 1470 s
    PASS  routing      5 of 5 items passed, 1678 s
    PASS  gatesim      18 of 18 items passed, 1959 s
    PASS  clocks       16 of 16 items passed, 2639 s
    PASS  sdc          21 of 21 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  mutants      2 of 2 items passed, 2745 s
    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The main figures are given in the following table, with the same figures
from the sign-off run s01 on r15 where that run reached them.

=========================== ============== ==============
Figure                      r15 (s01)      r17 (s02)
=========================== ============== ==============
Setup slack, SS             positive       +54.8 ps
Hold slack, FF              +6.1 ps        +8.8 ps
IR drop, worst rail         6.26% (VDD)    1.89% (VDD)
Clock-pin slew, TT          not reached    41.5 ps
Clock latency, mean (SS)    not reached    286 ps
Register skew               not reached    38 ps
Port skew                   not reached    19.5 ps
Power on the workload       not reached    114.5 mW
Placed cells                94,593         93,024
Router violations           0              0
=========================== ============== ==============

The power and the drop rest on the SRAMs' typical-only Liberty views and the
specification's assumed macro powers, so both are estimates. The DRC deck
ran on 96 of the die's 480 windows, as the command draws them, and the 67,281
markers in rules that stock blocks also break were not judged. One mutant
survives (the capture of a counter's bits 47 to 32, which needs a count above
2**32); the mutant bars were met with 30 of 30 and 19 of 20 caught.

The project's own checks on the same files all passed: channel density
0.658 at the worst vertical cut, floorplan check, clock insertion 319 ps and
skew 43 ps on ``core_clk`` and 304 ps on ``axil_clk`` at the slow corner,
SLVT share 6.8%, scan shift through 17 chains of 21,040 flops with no
mismatch, and the four-state check with no unknown control output.

A rebuild of the same commit in a fresh clone, from synthesis to GDS and the
hand-off views, gave a synthesized and a final netlist identical to r17's.
