.. ===========================================================================
.. m04_clock_sinks_eco_b_1_4.rst: core_clk skew ends and ECO B's buffers
.. ===========================================================================

==========================================================
m04: core_clk skew ends and ECO B's drive buffers (1.4)
==========================================================

The project's clock tree check reads 65.2 ps of ``core_clk`` skew at SS on
the release 1.4 base (run s13), against 38 ps on release 1.3 (run s09),
while the insertion stayed at 338.4 ps against 336 ps. ECO B took seven
spare buffers for drive on the 1.4 base, against three on the 1.3 base in
run e05. This record names the sinks at both ends of the spread and the
seven buffered nets, and says what moved them. It reads the clean build of
commit d915b85 (run s13) and a worktree of commit ce2bea1 (release 1.3)
built to the clock tree stage.

Synthesis of commit ce2bea1 gave a netlist with the same checksum as the
one of the 1.4 build (sha256 ``702152083d46``), so the two layouts differ
only in the flow from the floorplan on. ``make cts NUM_CORES=8`` took the
1.3 worktree from that netlist to ``4_cts`` in 3.6 minutes.

Clock sinks
===========

``flow/clock_sinks.tcl`` lists the earliest and latest sinks of a clock
with their kind, place, arrival and tree path, and the sinks by kind. Its
sinks are those of ``scripts/clock_tree.tcl`` (register clock pins and the
36 memory clock pins), and on the routed 1.4 base with its SPEF it gives
that check's figures to the tenth of a picosecond. A gated flop is one
reached from a clock gate's GCLK through buffers. It runs in OpenROAD from
the repository root, on a DEF, since OpenROAD does not read the router's
databases:

.. code-block:: sh

   K=$FLOW_HOME/platforms/asap7
   LIBS=$(for vt in LVT RVT SLVT; do
          printf '%s ' $K/lib/NLDM/asap7sc7p5t_{AO_${vt}_SS_nldm_211120.lib.gz,INVBUF_${vt}_SS_nldm_220122.lib.gz,OA_${vt}_SS_nldm_211120.lib.gz,SEQ_${vt}_SS_nldm_220123.lib,SIMPLE_${vt}_SS_nldm_211120.lib.gz}
          done)
   SINKS_DESIGN=build/flow/results/asap7/gsu/base/6_final.def \
   SINKS_SPEF=build/flow/results/asap7/gsu/base/6_final.spef \
   SINKS_SDC=flow/constraints/gsu_func.sdc \
   SINKS_LEFS="$K/lef/asap7_tech_1x_201209.lef $(printf "$K/lef/asap7sc7p5t_28_%s_1x_220121a.lef " L R SL) $K/lef/fakeram7_64x256.lef $K/lef/fakeregfile_32x46.lef" \
   SINKS_LIBS="$LIBS $K/lib/NLDM/fakeram7_64x256.lib $K/lib/NLDM/fakeregfile_32x46.lib" \
   SINKS_COUNT=12 openroad -threads 4 -no_init -no_splash -exit flow/clock_sinks.tcl

A stage without extraction is read with ``SINKS_RC=$K/setRC.tcl`` in place
of ``SINKS_SPEF``. Its wires are then estimated from placement with clock
nets on M5 (``SINKS_CLOCK_LAYER``), as the clock tree stage estimates
them. Every run below used the functional constraints of the 800 MHz grade
and the SS libraries.

The two ends on the routed 1.4 base are given in the following table, with
the second-earliest sink. Levels count the cells from the root, and the
length is the sum of the driver-to-load distances along the path.

==== ============================================== ========== =============== ======= ====== ======
End  Sink                                           Kind       Place (um)      Arrival Levels Length
==== ============================================== ========== =============== ======= ====== ======
1st  ``u_core_reset_sync.second_stage_n$_DFF_P_``   flop       294.34, 8.23    273.2   7      466
2nd  ``spare_g13_05_flop_2856``                     spare flop 278.82, 104.62  299.2   8      382
Last ``u_tracker.g_slot[24].offset_q[16]$_DFF_P_``  gated flop 93.51, 137.84   338.4   9      406
==== ============================================== ========== =============== ======= ====== ======

The three paths share the root BUFx16f at the ``clk`` pin (297.93, 2.65)
and the trunk behind it, a BUFx8 and two BUFx16f that run some 200 um west
and north to (177.05, 73.84). The synchronizer then returns east through a
BUFx4, a BUFx12 and a BUFx16f (``clknet_6_5__f_clk``, 132.8 um routed). The latest sink takes a BUFx16f
leaf to the gate ``u_tracker.g_slot[24].u_static_gate.u_icg`` at (159.9,
102.7), and behind it a BUFx16f, a BUFx12 and a BUFx4 over nets of 87.8,
132.8 and 20.7 um to the north-west corner. Ranks 2 to 11 are nine spare
flops and one counter flop in the east half, at 299.2 to 302.8 ps, on an
ungated BUFx12, BUFx12, BUFx4 branch.

The sinks by kind on the same base are given in the following table, in
ps. The tree holds 196 clock gates, which are not sinks.

========== ====== ====== ===== =====
Kind       Sinks  Min    Mean  Max
========== ====== ====== ===== =====
flop       2,003  273.2  319.9 329.1
gated flop 18,841 306.6  322.9 338.4
memory pin 36     306.1  320.0 329.2
spare flop 132    299.2  318.6 327.6
========== ====== ====== ===== =====

The three trees are compared in the following table, in ps. The two trees
at the clock tree stage are estimated the same way, so they compare with
each other and not with the routed figures.

========================= =========================== ========================= =======================
Figure                    1.3, ``4_cts``, estimated   1.4, ``4_cts``, estimated 1.4, ``6_final``, SPEF
========================= =========================== ========================= =======================
Root buffer               BUFx8                       BUFx16f                   BUFx16f
Earliest sink             346.5, gated flop           332.1, synchronizer       273.2, synchronizer
                          ``g_slot[17].static_q``
                          (182.32, 35.23), 7 levels
Next earliest             346.7, gated flop           344.0, gated flop         299.2, spare flop
                                                      ``l1_req_data[331]``
Latest sink               379.7, spare flop           379.1, spare flop         338.4, gated flop
                          ``spare_g00_07_flop_3383``  ``spare_g12_01_flop_996`` ``g_slot[24].offset_q``
                          (10.14, 145.94), 8 levels   (248.60, 25.52), 8 levels
Skew                      33.2                        47.0                      65.2
Skew without synchronizer 33.2                        35.1                      39.2
Synchronizer, its leaf    358.7 on                    332.1; the 12 flops of    273.2; the same flops
                          ``clknet_leaf_54_clk``,     ``clknet_leaf_80_clk``    at 310.6 to 311.3
                          its 16 flops 358.3 to 358.8 at 373.5 to 373.7
========================= =========================== ========================= =======================

One sink sets the rise. Run t02 moved the core reset synchronizer's
second stage from its leaf ``clknet_leaf_80_clk`` to the net that drives
the leaf's BUFx4 (``flow/cts_post.tcl``), so it arrives 37 to 38 ps ahead of
the flops it used to share that leaf with and 26.0 ps ahead of every other
sink. Without it the routed spread is 299.2 to 338.4 ps, or 39.2 ps
against the 38 ps of release 1.3, and at the tree stage 35.1 ps against
33.2 ps. The synchronizer is a port register whose early launch is
intended, so the 65.2 ps figure is that exception and not a tree that
lost balance.

The other changes do not set either end. The BUFx16f root of run t03 and
the 1.4 placement together leave the latest arrival where 1.3 had it at
the tree stage (379.1 against 379.7 ps). No queue-pair register of run t05
is among the 12 sinks at either end. The spare flops hang ungated on the
clock pin's net in both releases, so they stand at both ends of the
1.3 and 1.4 tree-stage spreads and, on the routed base, at the early side
just after the synchronizer. Their range lies within the 39.2 ps.

ECO B's drive buffers
=====================

The stage buffers a touched net in ``eco_repair_drive``
(``flow/eco_common.tcl``), not in ``flow/eco_cones.py``. Where a net's
farthest spare load lies more than 40 um (Manhattan, between instance
origins) from its driver, the free BUFx4 nearest the driver takes every
spare load beyond 10 um. There is no fanout rule, and each of the seven
buffers took one load. ``--split-distance 40`` of ``eco_cones.py`` only
decides which fan-in tree is placed as a group of its own.

The seven nets of the 1.4 base are given in the following table, from the
stage log (``eco: NET drives N um``) and the ECO revision's final DEF.
The distance is the one the rule measures, and the routed lengths are of
the net up to the buffer and of the buffer's net.

===================== ================================== ================================= ===== ============ =====
Net                   Driver (place, um)                 Spare load (place, um)            Rule  Routed       Cause
                                                                                           um    um
===================== ================================== ================================= ===== ============ =====
``eco_b_net_14_Y``    reduction root ``eco_b_cell_14``,  ``eco_b_cell_10`` OAI22x1,        144.8 1.4, 146.5   A
                      tracker cluster (165.19, 43.74)    g14_01 (292.41, 26.19)
``eco_b_net_39_Y``    ``eco_b_cell_39`` AND2x2,          ``eco_b_cell_38`` AND2x2 B,       40.3  3.4, 44.5    B
                      g14_02 (291.55, 44.55)             g14_00 (292.41, 5.13)
``eco_b_net_40_Y``    ``eco_b_cell_40``, g14_02          ``eco_b_cell_38`` A               40.9  16.4, 55.2   B
                      (293.11, 45.36)
``eco_b_net_44_Y``    ``eco_b_cell_44``, g14_02          ``eco_b_cell_43`` INVx1, g14_00   42.4  18.7, 57.9   B
                      (293.27, 45.63)                    (291.33, 5.13)
``eco_b_net_47_Y``    ``eco_b_cell_47``, g14_02          ``eco_b_cell_41`` NAND2x1, g14_00 41.9  19.3, 58.8   B
                      (293.33, 45.90)                    (291.71, 5.67)
``_021020_``          ``u_writeback.rob_fault`` QN       ``eco_b_cell_2`` OR2x2, g14_01    40.5  7.8, 46.5    C
                      (275.83, 52.65)                    (290.41, 26.73)
``_021017_``          ``u_writeback.rob_scatter_q`` QN   ``eco_b_cell_13`` INVx1, g14_01   55.9  32.6, 64.4   C
                      (263.30, 53.46)                    (290.30, 24.57)
===================== ================================== ================================= ===== ============ =====

The causes are these:

- A, length. The ``wb_elem_en`` reduction reads 16 registers 143 um from
  the rest of its cone and is placed as its own group, so one net joins it
  to the sticky logic. This net needs its buffer in any assignment (138 um
  on the 1.3 base).
- B, the clear pulse's spares far from each other. The clear pulse group
  (20 gates, registers centred at 293.9, 18.4) found no cluster within
  20 um that holds all its kinds, so each gate took the spare nearest that
  centre. Grid cluster g14_01 at the centre had already given 12 spares to
  the sticky group, so most of its gates fell to g14_00 (y = 5.8) and
  g14_02 (y = 45.9), and four nets cross the 40 um between them (two on the 1.3
  base).
- C, a cone's spares far from its registers. The sticky group (14 gates)
  reads the ROB registers at y = 52 to 53 and the sticky and STATUS
  registers at y = 17 to 21. Its centre (287.3, 29.9) lies 29.4 um from
  the edge cluster (289.2, 59.3), the one cluster near it that holds all 14
  kinds, which the 20 um reach rejects. Its gates took the spares nearest
  the centre, in g14_01, 40.5 and 55.9 um from two ROB registers.

A grid cluster holds one mix, so only a large cluster can hold the sticky
group (two NOR2x1 and three OR2x2) or the clear pulse (ten AND2x2, six
INVx1). Each grid cluster also holds one BUFx4. With the one of g14_02
taken, the buffers of three clear-pulse nets came from the edge cluster,
14 to 16 um north of drivers whose loads lie 40 um south, so those nets
run 71 to 77 um through their buffer.

What moved is the placement of the cones' registers. The group centres and
the distance to the edge cluster are given in the following table, from
``eco_cones.py`` run on each layout's DEF (1.3 at the clock tree stage,
whose register places the later stages keep).

================================ ========================= =========================
Figure                           1.3 base                  1.4 base
================================ ========================= =========================
Sticky and STATUS flops (y, um)  30 to 53                  17 to 21
ROB registers (y, um)            52 to 53                  52 to 53
Sticky group centre              285.5, 45.2               287.3, 29.9
Edge cluster centre              285.2, 59.1               289.2, 59.3
Sticky group to edge cluster     13.9 um, taken            29.4 um, beyond 20 um
Clear pulse centre               293.4, 27.7               293.9, 18.4
Drive buffers (stage log)        3 (e05)                   7
================================ ========================= =========================

Proposed cone assignment
========================

A group should take the cluster that the drive rule itself favours, so
that a buffer is only spent where no choice keeps a net within 40 um. The
change is in ``flow/eco_cones.py`` behind an option whose default keeps
the released output byte for byte. The script run today writes the
released ``cones.tcl`` again, identical to the one in the build, so the
default can be held by ``cmp``.

- ``parse_arguments`` (lines 44 to 79): add ``--cluster-choice`` with the
  values ``reach`` (default) and ``drive``, and ``--taken FILE``
  (repeatable), the ``eco_spares.txt`` of an earlier stage.
- ``read_places`` (lines 154 to 182): with ``drive``, also return every
  ``spare_*`` component other than ties (name, master, place in database
  units), less those named in ``--taken``.
- ``main``, the group loop (lines 561 to 582): with ``reach`` nothing
  changes, and line 567 still writes ``eco_nearest_cluster ... 20``. With
  ``drive``, each group in order tries, as ``::eco_cluster``, the cluster
  that the 20 um reach would give, then no cluster, then every cluster. For
  each it places the group's gates by the rules of ``eco_free_spare``
  (nearest free spare of the kind to the integer centre of the group's
  registers, inside the cluster, else anywhere). It counts the patch's nets
  whose farthest spare load lies more than 40 um from the driver, as
  ``eco_repair_drive`` counts them, and keeps the first choice with the
  fewest. The line written is ``set ::eco_cluster {NAME}``. The created
  sticky flop takes its spare in ``eco_b.tcl`` before the cones (the free
  SDFHx1 nearest ``u_counters.sticky``), so the replay takes it first.
- The ``cones.tcl`` rule of the Makefile passes ``$(ECO_B_CONES_ARGS)``,
  empty by default. For the option it holds ``--cluster-choice drive
  --taken $(ECO_A_RESULTS)/eco_spares.txt``, and the rule then depends on
  that file.

The replay copies the spare rules of ``eco_common.tcl`` into Python, so a
change to those rules must be made in both places. The stage's own
``eco: N spares used (M for drive)`` line remains the figure. Fewer
buffers also means fewer touched nets, so the ECO revision's
``nets_rerouted`` goal (182) would be retyped in the same change, which is
one more reason why the released part keeps the default.

The rules were replayed outside the flow on both layouts. The replay gives
the released stage's 64 picks and its seven nets exactly, and on the 1.3
placement the three nets of e05 (137.9, 41.0 and 43.6 um). Its figures
with the proposed choice are given in the following table. They are
estimates, because no ECO stage was run with the change.

================================ ======================= =======================
Cluster choice                   1.3 placement           1.4 base
================================ ======================= =======================
20 um reach (released)           3                       7
Fewest nets over 40 um           2 (reduction, one       1 (reduction, 129 um)
                                 clear-pulse net 41 um)
Longest unbuffered net (drive)   40.0 um                 39.2 um
Groups' clusters (drive)         edge; g14_00            g14_02; g14_02
================================ ======================= =======================

On the 1.4 base the sticky group then takes g14_02 (291.8, 45.9), which
lies within 37 um of all its registers, and the clear pulse the rest of
g14_02 with g14_01 and g14_00. A separate, smaller change would let
``eco_repair_drive`` pick the BUFx4 that minimizes the driver-to-buffer
plus buffer-to-load distance instead of the one nearest the driver. This
would shorten the detours above but not remove any buffer.

What was run and what was not
=============================

These were run: synthesis of commit ce2bea1 (checksum only),
``make cts NUM_CORES=8`` in its worktree, ``flow/clock_sinks.tcl`` on the
1.4 base's ``6_final`` with its SPEF, on the 1.4 ``4_cts`` and on the 1.3
``4_cts``, and ``eco_cones.py`` with the released arguments on both
layouts' DEFs. The 1.3 figures at the ends come from the clock tree stage
only, because release 1.3 was not routed again. The 38 ps of run s09 is
therefore not split by sink here. Neither the proposed assignment nor the
buffer choice was run as an ECO stage, and their timing, routing and
touched count are unchecked. The typical and fast corners were not read.
