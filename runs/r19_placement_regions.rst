.. ===========================================================================
.. r19_placement_regions.rst: placement by the floorplan's regions
.. ===========================================================================

==============================================
r19: placement by the floorplan's regions
==============================================

Release 1.1 put 2,864 nets across the cut at 144.16 um of its placed DEF
(0.765 against the limit of 0.70), and 3,009 on its final DEF (run m02).
No standard cell was guided: the centre units stood wherever the global
placer left them. This run builds the floorplan's regions into placement
and judges each trial at global placement by the channel-density check at
every cut (with the gap rule), then after the clock tree, where most of the
rise to the final DEF appears. Every trial placed the release netlist (the
1.1 netlist, which release 1.2 keeps) at 8 threads.

Mechanism
=========

``flow/regions.py`` assigns every cell of the floorplan DEF to a region or
lists it as free, finds the boxes from the macros and sizes them from the
cells' area, and writes the Tcl that builds them. The placer keeps every
other cell out of a region of any type (tools' README, section 6), so the
regions cannot stay: a fence keeps out the cells that the tree, hold repair
and the ECOs add beside their loads. ``flow/place_global.tcl`` therefore

1. builds the regions and places once inside them, for wire length and
   timing only, with the netlist left alone;
2. removes the regions and places again from those places, with timing
   repair and routability, as the flow's own global placement does;
3. stitches the scan chains by location.

During both placements the column of the two banks that abut at the centre
line is held to 35% cell density.

Trials
======

The following table lists the trials in order, each with the change that
the one before suggested. "Placed" is the worst vertical cut of the global
placement, "tree" that after the clock tree, and "gates fixed" the same
placement with the 36 memory clock gates fixed beside their macros before
placement. The run 1.1 row is the released flow.

===== ================================================ ============== ============== ===========
Trial Change                                           Placed         Tree           Gates fixed
===== ================================================ ============== ============== ===========
1.1   no regions                                       0.765 (144.16) 0.803 (final)  0.782
v1    halves and one centre region, held in a          0.822 (150.16)
      placement that also buffers, then freed
v2    centre split: queue, issue loop, tracker         0.708 (132.16)
v2n   v2 without the second placement                  1.391 (158.16)
v3    logic fed from one half joins that half          0.696 (134.16)
v4    first placement leaves the netlist alone         0.671 (140.16)
v5    queue region packed to 0.70                      0.675 (138.16)
v6    chains stitched after placement                  0.648 (138.16) 0.695 (final)  0.667
v7    v6 without the second placement                  1.225 (138.16)
v8    first placement without routability              0.645 (144.16) 0.731 (116.16) 0.660
v9    queue metadata in 8 bit strips                   0.654 (140.16) 0.721 (116.16)
v10a  second placement at density 0.50                 0.640 (124.16) 0.688 (112.16)
v10b  queue over the whole south band, tracker and     0.762 (144.16) 0.796 (149.04)
      issue loop across the centre
v11   queue entries in 8 strips                        0.730 (118.16) 0.763 (118.16)
v12   queue low and wide in the west middle band       0.665 (154.16) 0.689 (152.16)
v13   issue loop ends at the centre banks              0.667 (154.16) 0.684 (154.16) 0.655
v14   v13 with the centre column left free             0.693 (148.16) 0.707 (148.16) 0.691
v16   v13 with the west's south box ending at the      0.680 (148.16) 0.697 (148.16) 0.689
      centre
v17   v13 with the centre bank column at 35% density   0.642 (172.16) 0.659 (86.16)  0.647
v17b  all seven abutting bank columns at 35%           0.702 (176.16) 0.728 (176.16)
v18a  release flow with banks 9 and 10 also at 35%     0.657 (80.16)  0.703 (86.16)
v18b  the same with banks 5 and 6 too                  0.687 (174.16)
===== ================================================ ============== ============== ===========

What each step showed:

- v1, v2n, v7: in the first placement the cells that the placer adds for
  timing fall outside every region, in the free strips, and draw long nets
  across the centre; without the second placement the cut count is over 1.2.
  From v4 on, the first placement adds no cells.
- v2: one centre region across the middle puts its own short nets across
  the centre cuts (800 nets at 149 um); split into three blocks it fell to
  0.563 at the centre.
- v3: a comparator or an address adder fed from one half's lines and from
  the queue's control had joined the centre region; data of one half now
  wins, and only the comparators' results cross.
- v6: the chains had been stitched from a rough placement before the
  regions, and 40 to 70 chain nets per cut (v5) crossed only for scan.
- v8 to v11: the clock tree adds 250 to 330 nets at the queue's cuts. 209
  of the 300 clock nets across 116.16 um in v8 are trees under the queue's
  64 entry clock gates, whose 77 flops each spread over the whole queue.
  Neither limits on the tree's clusters (diameter 10 um: 0.742; 80 sinks,
  60 um: no change) nor the tree builder's copying of clock gates (none
  made) lowered it, nor strips by bit (v9) or by entry (v11, where the read
  select's nets crossed instead).
- v10a: spreading the cells lowered every cut, but the clock tree reached
  349 ps of insertion in its own estimate, against 318 ps in 1.1, which
  signs off at 342 ps; it was not taken.
- v12, v13: a vertical cut through a block crosses about as many of its short
  nets as the block has cells in one column. The queue (5,428 flops) laid
  low and wide along the middle band instead of tall beside the centre
  took its nets off the worst cuts; the worst cuts moved to the two banks
  at the centre.
- v14, v16: leaving room free at the centre lets the second placement fill
  it with whatever crosses.
- v17: holding the centre bank column at 35% keeps the short nets of the
  cells there off the cuts with the fewest tracks, and the centre fell from
  0.664 to 0.599. Holding all seven bank columns (v17b) pushed the cells
  into the columns between the banks.

The issue loop's selection of the leader's line was counted at the failing
cuts of v16: 90 to 103 nets from the issue sets feed only the request's
line there, of which 42 would remain with the selection split by half. The
split was not built.

Release candidate
=================

The flow of v17, with the boxes found from the macros rather than typed in
(the north boxes end at the last row, 148.77 um, instead of the core's
edge), was committed as 11fc6b2 and built from a clean checkout at 8
threads. The region report of that build, before placement, is given in
the following table; the 449 free cells (154 registers of the request and
response control and 295 cells of logic shared by both halves) are listed
in ``build/flow/floorplan/regions_free.txt``.

========== ========= ====== ======== ======== =======
Region     Registers Logic  Cell um2 Room um2 Density
========== ========= ====== ======== ======== =======
queue      5,428     3,490  2,421    3,904    0.620
issue      440       2,693  435      701      0.620
tracker    2,461     3,612  1,272    2,051    0.620
west       6,098     14,462 3,607    10,702   0.337
east       6,034     15,967 3,796    11,917   0.319
east_edge  625       2,573  463      950      0.487
free       154       295    81
========== ========= ====== ======== ======== =======

After the second placement, 54.5% of the queue's cells, 46.5% of the issue
loop's, 81.1% of the tracker's and 62.6% and 94.3% of the halves' stand in
their boxes. The build's figures are compared with release 1.1 in the
following table.

=================================== ============== ==============
Figure                              1.1 (r18)      1.2 (11fc6b2)
=================================== ============== ==============
Channel density, placed             0.765 (144.16) 0.662 (184.16)
Same, memory gates fixed            0.782          0.636 (180.16)
Channel density, final              0.803 (144.16) 0.681 (184.16)
Centre cut, placed / final          0.703 / 0.732  0.617 / 0.612
Channel density, ECO final (e03)    0.804          0.681 (184.16)
Global-route overflow               276 tracks     427 tracks
Global-route wire length            1,197 mm       1,190 mm
Routed wire length                  996 mm         991 mm
Placed cells without taps           79,650         78,934
Cell area without macros            13,456 um2     13,280 um2
``core_clk`` insertion, skew (SS)   342 ps, 45 ps  342 ps, 30 ps
Router violations                   0              0
=================================== ============== ==============

The placement with the memory gates free reads 0.662 at 184.16 um, 8 nets
over the acceptance of 0.66 at placement (the trial v17, before the boxes
were found from the macros, read 0.642). That cut runs through banks 9 and
10, under the tracker's box. It was accepted because the measured rise of
this flow to its final DEF is 71 nets there (0.681), against the 147 that
the acceptance of 0.66 allows for, and the final DEFs of both revisions
meet the limit of 0.70 with 70 nets to spare. Holding the column of banks
9 and 10 as well (v18a) lowered the placement to 0.657 but raised the cut
at 86.16 um to 0.703 after the tree, and was not taken.

The global-route overflow rose from 276 to 427 tracks; the router finishes
with 0 violations, and the routed wire is 0.5% shorter than in 1.1.
