.. ===========================================================================
.. m02_cuts_by_unit_1_1.rst: nets across the vertical cuts, by unit
.. ===========================================================================

=====================================================
m02: nets across the vertical cuts of 1.0 and 1.1
=====================================================

Release 1.1 misses the project's channel-density limit of 0.70 on its placed
DEF (0.765 at the cut at 144.16 um). This record measures, before any
change, which units' nets cross each vertical cut from 100 to 200 um, on the
placed DEF of 1.0, the placed DEF of 1.1 and the final DEF of the 1.1 base,
and where the 1.1 placement put each unit against the regions of the
specification's floorplan. The three DEFs were rebuilt from commits fe8ecb4
(1.0) and 1a07554 (1.1) at 8 threads and are equal to the released ones
(the checks read 0.658 and 0.765 again).

``scripts/cut_units.py`` classifies every register and macro by its
hierarchical name (``flow/cell_units.py``), follows the combinational logic
from each net to the registers, macros and ports that feed it and that it
feeds, and labels each net "sources > loads" by unit. ``issue_sets`` are the
issue loop's lane-sliced line, data and offset registers, ``input`` is the
operation queue with its input stage, and ``tracker_offsets`` are the
tracker's per-lane word offsets.

Channel density with the corrected check
========================================

The check now counts a cut as blocked where it falls in a gap narrower
than one track pitch between two blocking macros. The centre cut at
149.04 um lies in the 20 nm gap between banks 7 and 8, and its usable track
count falls from 4,008 to 3,745. The three DEFs read as follows.

================= ===================== ===================== ==================
DEF               Worst vertical cut    Centre cut (149.04)   Centre, old check
================= ===================== ===================== ==================
1.0 placed        100.16 um, 2,637 nets 2,085 / 3,745 = 0.557 0.520
                  / 4,008 = 0.658
1.1 placed        144.16 um, 2,864 nets 2,631 / 3,745 = 0.703 0.656
                  / 3,745 = 0.765
1.1 final         144.16 um, 3,009 nets 2,743 / 3,745 = 0.732 0.684
                  / 3,745 = 0.803
================= ===================== ===================== ==================

The 1.1 base's final DEF, never measured before, reads 0.803 at the same
cut, against 0.804 on the ECO revision's final DEF. The rise of 147 nets
from the placed base to the ECO revision at 144.16 um therefore comes from
the base flow (145 nets) and not from the ECO stages (2 nets). Away from
that cut the rise is larger, up to 293 nets at 172.16 um, as the following
excerpt of the totals shows.

======== ========== ========== ========= ======
Cut (um) 1.0 placed 1.1 placed 1.1 final Rise
======== ========== ========== ========= ======
100.16   2,637      2,052      2,059     7
112.16   2,142      2,207      2,246     39
124.16   2,270      2,367      2,498     131
136.16   2,104      2,682      2,851     169
144.16   2,108      2,864      3,009     145
156.16   2,192      2,534      2,793     259
172.16   2,227      2,417      2,710     293
184.16   2,150      2,142      2,374     232
196.16   2,161      2,147      2,381     234
======== ========== ========== ========= ======

Of the 145 nets added at 144.16 um, the clock tree brings 239 new clock
nets and removes 108 gated-clock nets of the placed DEF, the chains
reordered after the tree bring 95 and remove 121, and repair buffers make
up the rest.

Nets at the worst cut, by unit
==============================

The following table splits the nets across 144.16 um by the units of their
sources and loads.

===================================== ========== ========== =========
Sources > loads                       1.0 placed 1.1 placed 1.1 final
===================================== ========== ========== =========
response > response                   549        565        588
issue_sets > request                  107        435        445
lane > issue_sets+lane+matrix         0          301        104
issue+issue_sets > request            90         236        232
input > input                         128        218        335
lane > issue_sets+matrix              0          195        376
lane > matrix                         0          115        149
input > lane                          95         84         85
response+tracker_offsets > response   81         82         83
issue_sets > issue_sets               119        64         69
request > port                        168        37         35
other                                 771        532        508
Total                                 2,108      2,864      3,009
===================================== ========== ========== =========

The element crossbar (``response > response``) crosses every cut from lane 0
to 15 with about 550 nets in both releases. The differences lie elsewhere:

- In 1.0 the mirror crossbar (``issue_sets > request``) formed one block west
  of 130 um, where it put 629 nets across the cut at 100.16 um, and 107 at
  144.16 um. In 1.1 it lies across the centre and adds 328 nets there.
- In 1.1 the line addresses of the east lanes travel west to the matrix and
  the issue sets (``lane > ...``, 611 nets against none in 1.0).
- The operation queue's own wiring (``input > input``) grows from 128 to
  218 nets on the placed DEF and 335 on the final one, where its 64 entry
  clock gates drive trees across the queue.

Units against the regions of the floorplan
==========================================

The registers were put into the placement regions of release 1.2 by name,
and the logic by the registers it connects (``flow/regions.py``, region
report in run r19). The following table gives, for the 1.1 placement, the
share of each region's cells that stand inside its boxes, and their mean
place.

============ ====== ====== ======================================
Region       Cells  Inside Mean place of the cells (x, y in um)
============ ====== ====== ======================================
west half    20,484 46.5%  101.0, 89.2
east half    21,862 75.6%  187.7, 87.2
queue        8,789  0.5%   164.3, 42.0
tracker      6,044  0.0%   107.6, 116.1
issue loop   3,129  7.6%   109.6, 89.2
east edge    3,169  72.3%  280.6, 69.6
============ ====== ====== ======================================

No region of the centre was built in 1.1: the tracker stands in the north
band of the west half, the issue loop in the bank row of the west half, and
the queue east of the centre in the south band. Each half's lane logic
keeps most of its cells in its half.

What was not measured
=====================

The region shares were not measured on the 1.0 DEF, because the 1.0
netlist names its logic otherwise than the 1.1 netlist from which the
regions are drawn. Its crossing counts by unit are comparable, since
``cut_units.py`` labels each DEF's logic from its own registers.
