.. ===========================================================================
.. d01_dense_floorplan.rst: the derivative's outline, floorplan and trial
.. ===========================================================================

==================================================
d01: the derivative's outline, floorplan and trial
==================================================

The dense-server derivative is the release 1.4 netlist (synthesis of commit
d915b85, 63,312 cells) laid out in its 3:2 slot of at most 40,500 um2. Every
attempt below was built from the floorplan to the stage given, in a build
folder of its own, at 8 threads, with the scripts of commits 18c5ed2 to
4497714 and the part settings named in its row. Attempt p is the adopted
floorplan (commit 4497714).

1. Outline and estimate
=======================

``flow/floorplan.py --die-area 40500 --aspect 1.5`` takes the largest core
on the row pair and site grids whose die, with the 2.16 um margin, fits the
slot. The plan's estimates against the adopted floorplan (attempt p) are
given in the following table.

=========================================== ======================== ==========================================
Figure                                      Estimate                 Measured (attempt p)
=========================================== ======================== ==========================================
Die                                         246.24 x 164.16 um       246.24 x 164.16 um, 40,422.8 um2, 1.500:1
Core                                        241.92 x 159.84 um       241.92 x 159.84 um, 38,669 um2
Starting utilization                        51.4%                    51.4% (19,884 um2 of scan-twin cells
                                                                     and macros)
Placed utilization with taps and spares     about 59%                54.3% placed, 56.0% final
Worst vertical cut, placed                  0.64 (released rules)    0.624 at 64.16 um
Worst vertical cut, final                   0.71 (released rules)    0.669 at 64.16 um
Worst horizontal cut (queue SRAMs)          about 0.50               0.517 placed, 0.499 final
South band taken by the queue pairs         74%                      69% (81.5 and 85.5 um), 66.9 um between
                                                                     the pairs, none west, 8 um east
Lane column                                 15.1 um                  15.12 um
North edge, 1,145 pins on M5 and M7         242 um                   0.210 um pitch, 0.42 um a layer (8.7 M5
                                                                     or 6.6 M7 tracks)
South edge, 1,655 pins on M5 and M7                                  0.145 um pitch, 0.29 um a layer (6.0 M5
                                                                     or 4.5 M7 tracks)
East edge, 167 pins and 4 clock pins on M4                           0.68 um pitch over 8.2 to 122 um; clocks
and M6                                                               within 4 um of the south end
=========================================== ======================== ==========================================

2. Cut profiles of the 2:1 part, recounted
==========================================

``scripts/cut_recount.py`` takes the nets of the release 1.4 base at each
cut of its placed and final DEFs (checks of run s13), by lane position, and
divides them by the tracks of a derivative floorplan at the same lane
position (``channel_density.py --unplaced skip`` on its ``2_floorplan.def``,
macros and supply grid in place).

===================================== ===================== =====================
Queue pairs                           Worst placed recount  Worst final recount
===================================== ===================== =====================
Released rules (west flush, east 8    0.606 at 152.16 um    0.676 at 158.16 um
um off, 19 um channels)
Both pairs flush, 19 um channels      0.572 at 118.16 um    0.670 at 76.16 um
Adopted (attempt p)                   0.606 at 152.16 um    0.676 at 158.16 um
===================================== ===================== =====================

The recount carries the 2:1 part's nets per cut, and the derivative's own
placements read higher in the west half: 0.684 placed at 86.16 um for both
flush pairs (attempt t1), where the recount gave 0.47. A lane column of
15.12 um holds the same cells as one of 18.36 um, so each vertical cut
crosses about a fifth more short nets, and the scheduler input stage,
which feeds the west pair from pins spread over lanes 0 to 7, crosses the
cuts east of the west channel (1,240 of the 2,370 nets at 64.16 um on the
final layout of attempt o). The recount therefore chose no place; the
placed and final DEFs of the attempts did.

3. Attempts
===========

Each attempt changed what the one before showed to be the cause. The
figures are the worst vertical cut of ``channel_density.py`` on the
placed (``3_3_place_gp.def``) and final DEF, the first route's overflow
(GRT-0096 of the first global route), and the tree's latency at the tree
stage (CTS-0901, estimated).

==== ===================== ===================== ======= ====== ====== ========= ============== ============ =============
Run  West pair (edge,      East pair (edge,      Density Layout Queue  Placed    First-route    Final        Tree latency
     channel)              channel)                      grade  M5     cut       overflow       cut          (ps)
                                                                pitch
==== ===================== ===================== ======= ====== ====== ========= ============== ============ =============
t1   0, 19                 0, 19                 0.62    900    1.35   0.684     281                         310 to 336
b    0, 12                 0, 19                 0.62    900    1.35   0.607     1,862
c    0, 16                 0, 19                 0.62    900    1.35   0.663     519
d    0, 15                 0, 19                 0.62    900    1.35   0.624     634
e    0, 19 (centre 50%)    0, 19                 0.62    900    1.35   0.685
f    0, 19                 0, 19                 0.66    900    1.35   0.662
g    0, 19                 0, 19                 0.70    900    1.35   0.639     222            0.719        312 to 333
h    0, 17                 0, 19                 0.66    900    1.35   0.634     454
a    0, 19                 8, 19                 0.70    900    1.35   0.657     251                         285 to 310
t3   0, 19                 0, 19                 0.70    800    1.35   0.634     301            0.706
i    0, 17                 0, 19                 0.70    900    1.35   0.633     458
j    0, 19                 0, 19                 0.75    800    1.35   0.628     316            0.705 (GRT)
m    0, 15                 0, 19                 0.70    800    1.35             497
n    0, 15                 0, 20                 0.70    800    1.35             474            0.680
o    0, 15                 0, 20                 0.70    800    2.7    0.622     221            0.706        322 to 346
q    0, 15                 8, 19                 0.70    800    2.7    0.608     214            0.681        302 to 328
p    0, 15 (columns 45%)   8, 19                 0.70    800    2.7    0.624     269            0.669        294 to 319
==== ===================== ===================== ======= ====== ====== ========= ============== ============ =============

The causes, in the order in which they were found:

- West inner SRAM under a busy cut (t1). With both pairs flush, the west
  pair's inner SRAM ends at 87.66 um, and the cut at 86.16 um keeps 3,621
  tracks for 2,477 nets. Of the 248 nets that the cut at 86 um holds over
  the one at 80 um, 183 run in the north band, where the placer spread the
  response crossbar west at its target density of 0.62. Holding the centre
  bank column higher (e) did nothing; a target density of 0.70 (g) kept
  the crossbar nearer the centre, 0.639 placed, and lowered the overflow.
- Channels narrower than 19 um overflow (b, c, d, h, i). The 1,060 pin
  wires of a pair leave their channel upwards; at 12 um the west channel
  and the SRAMs beside it held 1,207 tracks of overflow.
- The tree adds some 220 nets at the west SRAM's east end (g, t3). From
  the placed to the tree database the cut at 86.16 um gained 170 clock
  nets and 155 repair nets. At the part's own 800 MHz grade the tree stage
  inserts 3,286 setup buffers against 3,791 (t3), and the final cut fell
  from 0.719 to 0.706. A density of 0.75 (j) moved nothing.
- The west channel of 15 um ends the inner SRAM at 83.69 um, west of that
  bump (n: 0.680 final), but its wires leave over the SRAMs on M5 and M7.
  The queue SRAMs' macro grid put a 0.312 um M5 strap every 1.35 um over
  them, a third of M5; at 2.7 um (o) the first route fell from 474 to 221
  tracks. The static IR drop stays within the limit (sign-off of the base).
- The flush east pair stands against the clock pins. Its outer SRAM takes
  the corner where the tree's root stands, and the tree's latest sink came
  some 23 ps later than with the pair 8 um off (g against a), 346 ps at
  the tree stage with a 20 um channel (o). The east pair keeps the 2:1
  part's rules (q), whose inner SRAM reads at most 0.64 on the final DEF.
- Every cut through the west inner SRAM also crosses one bank pair (3,357
  tracks), and read up to 0.681 on the final layout of q. As at the centre
  bank column since release 1.2, the columns over both inner SRAMs are
  held to 45% cell density in global placement (p): 0.669 final.

4. Trial at 800 MHz
===================

``make path-classes PART=gsu_dense`` on attempt p's global route database,
with the 800 MHz constraints, estimated parasitics and a margin of 450 ps,
gives the classes in the following table.

.. code-block:: text

   path classes of 5_1_grt, gsu_func.sdc, endpoints below 450 ps
   class                     failing    below   worst_ps
   core_clk_to_axil_clk            0        3        8.5     4 stages  u_core_reset_sync.second_stage_n -> axil_awready
   crossbar_to_banks               0      549      157.7    20 stages  u_response.r1_slot_q[1] -> u_response.r2_data_q[477]
   issue_loop                      0       67      214.4    12 stages  u_issue.cur_leaders_q[1] -> u_issue.req_line[2]
   line_matrix                     0       99      127.8    18 stages  g_lane[14].u_lane.line[5] -> u_line_matrix.leaders[15]
   memory_gate                     0      118      167.4    17 stages  u_tracker.cmp_slot_q[2] -> u_bank_0.u_read_gate.u_icg
   other                           0     1238      141.7    36 stages  u_counters.count[4][0] -> u_counters.count[4][47]
   port                            0     1725      104.8     2 stages  rst_n -> u_core_reset_sync.first_stage_n
   queue                           0     1496      125.5    24 stages  u_op_queue.first_index_q[98] -> g_lane[3].u_lane.line[35]
   queue_read                      0      483      122.5    23 stages  u_op_queue.u_queue_ram_2.u_ram -> g_lane[8].u_lane.line[21]

No class fails, and the issue loop keeps +214.4 ps. The least margin is
the readies' half-period path from the core reset synchronizer into
``axil_clk`` (+8.5 ps at global route, three endpoints), which the 2:1 part
also holds closest; its figure on the final layout is given with the
release record. The worst path's stages are its cells from launch to
capture.

5. What was not run
===================

The attempts were judged at placement and global route, and where a row
gives a final cut, through the flow to the final DEF; none of them was
signed off. Attempt t3 was signed off as a trial of the sign-off's memory
(run s21 gives the figure). The estimated tree latencies are the tree
stage's own and stand some 7 ps under the sign-off's clock check on the
2:1 part. The placed cut of attempt m and the tree latency of most rows were
not read.
