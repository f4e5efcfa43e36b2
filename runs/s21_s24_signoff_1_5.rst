.. ===========================================================================
.. s21_s24_signoff_1_5.rst: sign-off of release 1.5, the dense part
.. ===========================================================================

================================================
s21 to s24: release 1.5 sign-off, the dense part
================================================

A fresh clone of commit fd6f420 with an empty build folder, placed beside
the locked limits, ran ``make PART=gsu_dense signoff
SIGNOFF_FLAGS=--record`` with the defaults (one sign-off run at a time, 8
threads, 8 flow threads). Both revisions were built to GDS and views once,
and both configurations judged that one build. The runs with the release
bars followed on the same build, each started 15 minutes after the run
before it, so that no two runs reached their first checks' peak together.
The whole recorded pass, with the first release-bar run beside its second
run, peaked at 26.7 GiB resident (``scripts/peak_memory.py``) and took
93.8 minutes.

Recorded runs (``--record``, ``runs/signoff.csv``)::

    SIGNOFF PASS gsu_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsu_dense_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Runs with the release bars (``signoff run CONFIG --release -j 8``)::

    SIGNOFF PASS gsu_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsu_dense_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both revisions are given in the following table.

================================ =============== ===============
Figure                           s21 base        s22 ECO
================================ =============== ===============
Setup slack, SS, both modes      +45.9 ps        +44.5 ps
Hold slack, FF, both modes       +4.1 ps         +3.9 ps
Power on the workload            45.8 mW         45.8 mW
Static IR drop, VDD and VSS      0.73%, 0.66%    0.73%, 0.66%
Cell area                        13,659 um2      13,659 um2
Routed wire length               1,010 mm        1,011 mm
Die                              40,422.8 um2    40,422.8 um2
Cells added, removed, resized,   n/a             0
moved
Nets routed again                n/a             177
================================ =============== ===============

The project's checks passed on both revisions in the same pass:

- channel density, placed 0.624 at 64.16 um (2,096 nets, 3,357 tracks),
  final 0.669 at 64.16 um on both revisions (2,247 nets);
- floorplan, against the part's targets (die 246.24 x 164.16 um, 1.500:1);
- clock tree at three corners: ``core_clk`` 274.9 to 329.1 ps and 54.2 ps
  skew at SS on the base (ECO revision 275.1 to 329.2 ps, 54.1 ps), memory
  pins 303.9 to 321.7 ps; ``axil_clk`` 311.7 to 315.1 ps;
- SLVT share 6.96%, scan shift, four-state reset, memory clock;
- spare pool: 3,208 spares in 97 clusters, 277.5 um2 or 2.03% of the cell
  area, farthest free point 14.39 um; 68 used by the revision;
- placed breakdown: 3,844 hold buffers, 82,070 placed cells without taps,
  56.03% utilization with taps;
- ``metal_diff`` on each ECO stage and on the revision: 0 cells added,
  removed, resized or moved, 177 nets touched against the goal of 177, no
  supply or clock wiring changed;
- ``eco_a_cost``: 0.0 ps against 20 ps (base +49.3 ps, worst path through
  ECO A's nets +50.2 ps, at SS with the flow's extraction at 800 MHz).

The 2:1 part was built in the same clone at the same commit (``make
finish eco``, 8 threads) and compared with the clean build of commit
d915b85 of runs s13 to s20::

    layout_compare: PASS (base, eco_b equal to the reference)

Both final DEFs are equal by checksum, and both GDS files have no XOR
difference on any of their 47 layers. The 2:1 part was not signed off
again. CI passed on commit fd6f420 in 1,278 s.
