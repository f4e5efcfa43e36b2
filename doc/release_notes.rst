.. ===========================================================================
.. release_notes.rst: releases of gsu, their commits, runs and changes
.. ===========================================================================

====================================
Figurehead-GSU release notes
====================================

The block ``gsu`` is the vector gather/scatter unit of one core, hardened
flat in ASAP7 with 63,403 synthesized cells (63,312 up to release 1.6), 20
SRAMs and an AXI4-Lite port.
It is delivered in two revisions. The base holds a pool of spare cells, and
the ECO revision makes two late changes on those spares (ECO A, a scatter's
line request waits for two credits, and ECO B, a sticky status bit for a
gather that faults above its first active element). One netlist is laid out
as two parts. The 2:1 part fills a 2:1 outline of 45,070 um2 and is binned
at 800 MHz and 900 MHz from one set of masks. The dense part fills the 3:2
slot of at most 40,500 um2 that a dense-server core gives the unit, and is
binned at 800 MHz.

A release is named by a commit. ``make signoff`` in a clean checkout of
that commit rebuilds both revisions of a part and signs them off again.
The releases are listed in the following table.

======= ======== ===== ========== ==============================================
Release Commit   Part  Runs       Change
======= ======== ===== ========== ==============================================
1.0     fe8ecb4  2:1   s03, s04   Both revisions signed off
1.1     f93e3fd  2:1   s05, s06   Memory clocks gated, hold buffers repaired at
                                  their causes
1.2     0a9542d  2:1   s07, s08   Placement regions, channel density closed
1.3     ce2bea1  2:1   s09, s10   Spare pool, ECO revision in metal only
1.4     d915b85  2:1   s13 to s20 900 MHz grade from the same masks
1.5     fd6f420  dense s21 to s24 Dense part in a 3:2 slot, 2:1 part rebuilt
                                  equal to release 1.4
1.6     f4a5535  both  v01, s25,  Hand-off views checked against the layouts
                       s26        and flat timing, layouts unchanged
1.7     4922e76  both  s27 to     Line rate behind a one-cycle hold, both
                       s32, v02   parts laid out again, IR share held by a goal
======= ======== ===== ========== ==============================================

Power and IR drop figures rest on the SRAMs' typical-only views and the
limits' assumed macro powers, so they are estimates in every release.

1. Release 1.0
==============

Release 1.0 is commit fe8ecb4. Its RTL, patches, scripts and sign-off
configurations are those of commit 04b2224, and the commits after it change
only documents. The figures come from two recorded sign-off runs from clean
checkouts, s03 for the base (commit a234faf) and s04 for the ECO revision
(commit cf5812a). ``signoff run --release`` then passed on each
configuration, the base at commit cf5812a and the ECO revision at commit
04b2224 (the base's configuration, RTL, bench and flow are unchanged up to
04b2224). Every rebuild gave the databases of runs r17 and e01 bit for bit.

The block was hardened at 800 MHz from a netlist of 63,322 synthesized
cells. The late changes are ECO stages on the base's routed database
(``flow/eco_a.tcl``, ``flow/eco_b.tcl``), with the RTL, bench and model
changes as patches in ``eco/`` that ``make`` applies to a copy. ECO A adds
one cell and ECO B forty, with five dead gates removed, and no placed
instance moved. Pins, SRAMs, clock tree and power grid are unchanged, and
the new flop joined an existing clock leaf and scan chain (run e01).

The figures of release 1.0 are given in the following table.

============================================ ================== ==================
Figure                                       Base (s03)         ECO (s04)
============================================ ================== ==================
Setup slack, SS, both modes                  +54.8 ps           +45.9 ps
Hold slack, FF, both modes                   +8.8 ps            +8.7 ps
``core_clk`` insertion / skew (SS)           319 / 43 ps        319 / 43 ps
``axil_clk`` insertion / skew (SS)           304 / 3 ps         304 / 3 ps
Power on the workload, TT                    114.5 mW           114.5 mW
Static IR drop per rail                      1.89%              1.89%
SLVT share of cells                          6.83%              6.83%
Starting utilization, 2:1 outline            46.04%             same
Placed utilization with taps                 52.09% (r17)       52.10%
Signal routing layers                        M2 to M7           M2 to M7
Synthesized cells                            63,322             63,657 (patched
                                                                RTL)
Placed cells                                 93,024             93,060
Hold buffers                                 18,220             18,220
Channel density, worst vertical cut          0.658              0.668 (final DEF)
Scan shift through 17 chains                 21,040 flops       21,041 flops
Mutants caught (bars 26 of 30, 14 of 20)     30 of 30, 19 of 20 30 of 30, 19 of 20
Checks passed by the sign-off command        27                 28
============================================ ================== ==================

Both revisions were proved equivalent to their own RTL by the sign-off
command's equivalence and RTL checks, and both passed with the release
bars, the recorded figures within 2%. Every project check passed on both:
scan shift through all 17 chains, the four-state reset check, clock
insertion and skew at three corners, SLVT share, floorplan and
utilization, channel density, and for the ECO revision the instance check
of each stage. No sign-off item was pending.

The following stayed open at release 1.0:

- The placed design held 18,220 hold buffers, half of them on scan-in pins
  (closed in release 1.1).
- The routed ECO revision moved setup slack from +54.8 to +45.9 ps, because
  ECO A's gate lies on issue-loop paths.
- The ECO bench did not cover a clear of both STATUS bits meeting a
  faulting scatter in the same cycle, nor ``rst_axil_n`` falling inside the
  clear's own ``clk_axil`` cycle (closed in release 1.4).
- The items of section 6.8 marked as older, which stay open.

2. Release 1.1
==============

Release 1.1 is commit f93e3fd in RTL, patches, scripts and sign-off
configurations. The commits after it change documents, run records and the
reason text of ``signoff/pending``. Its figures come from commit eafc0ae
for the base (run s05) and commit f93e3fd for the ECO revision (run s06),
each built from a clean checkout with an empty build folder. The release
bars (``signoff run --release``) then passed on both configurations on the
same build, the base with 28 checks passed and the ECO revision with 29,
each with its record within 2%.

Release 1.1 recovers power and area in both revisions with the function,
pins, outline, floorplan, limits and testbench of release 1.0. Each memory
clock pin is gated by its port's enable, which takes the workload power
from 114.5 to 45.5 mW. The hold buffers are repaired at their causes (chain
order after the clock tree, the kit's delay cells, a hold repair on the
routed design), which takes them from 18,220 to 4,898 and the placed cells
from 93,024 to 79,650. What the parent sees change is listed in the
integration notes, section 8.

The figures of release 1.1 are given in the following table. The
``core_clk`` sinks include the memory pins from this release on.

============================================ ================== ==================
Figure                                       Base (s05)         ECO (s06)
============================================ ================== ==================
Setup slack, SS, both modes                  +64.7 ps           +1.0 ps
Hold slack, FF, both modes                   +1.6 ps            +1.6 ps
``core_clk`` insertion / skew (SS)           342 / 45 ps        342 / 45 ps
``axil_clk`` insertion / skew (SS)           314 / 3 ps         314 / 3 ps
Power on the workload, TT                    45.5 mW            45.5 mW
Static IR drop per rail                      0.57%              0.57%
SLVT share of cells                          5.28%              5.28%
Hold buffers                                 4,898              4,895 (e02)
Placed cells without taps                    79,650             79,682
Cell area without macros                     13,456 um2         13,459 um2
Global-route overflow                        276 tracks         n/a
Routed wire length                           996 mm             998 mm
ECO cells added / instances moved                               A 2 / 0, B 37 (7
                                                                removed) / 0
Channel density, placed DEF                  0.765, miss
Channel density, final DEF                   0.803, miss        0.804, miss
Memory clock pulses on the workload          36 pins            36 pins
Checks passed by the sign-off command        27                 28
============================================ ================== ==================

The sign-off command gave SIGNOFF PASS on both revisions, but the design
was not fully signed off by the project's own rule, because the
channel-density check missed on the placed base (0.765 against 0.70 at the
cut at 144.16 um, 0.658 in release 1.0) and on the ECO revision's final
DEF (0.804). The same flow on the 1.0 RTL gave 0.658 again, so the new
netlist's placement carried the extra nets. The miss stood in
``signoff/pending`` (run r18), and it was closed in release 1.2.

The following stayed open at release 1.1:

- The hold slack was thin (+1.6 ps at FF in the base), because the routed
  hold repair aimed at 5 ps by the flow's own reading, which the sign-off
  reads about 3 ps lower.
- ECO A cost 63.7 ps of setup on the 1.1 base, which left the ECO revision
  +1.0 ps on the path from ``credit_q[1]`` through the gate to
  ``slot_free_q[0]``, because the credit flop stood far from the issue
  condition (runs e02, s06). The next paths had +30 ps.
- An earlier clock at the ``l1_rsp_`` registers was measured and not built
  (run r18, section 6.8).

3. Release 1.2
==============

Release 1.2 is commit 0a9542d in RTL, patches, scripts and sign-off
configurations, and the commits after it change documents and run records.
Its figures come from a clean checkout of commit 1b9e28d with an empty
build folder, in which the base was built and signed off (run s07). The ECO
stages were then fixed in 0a9542d (a scan path through a hold buffer, run
e03), which changes nothing of the base's build, and the ECO revision was
rebuilt and signed off in the same clone at that commit (run s08). Both
passed again with the release bars on the same build (base 28 checks
passed, ECO revision 29, each record within 2%, 20 of 20).

Release 1.2 closes the channel density of both revisions with the function,
pins, outline, macros and their places, clocks, constraints, netlist and
testbench of release 1.1. The standard cells are placed first inside the
floorplan's regions and then again freely from there, the column of the two
centre lane banks is held to a lower density, and the scan chains are
stitched after placement. The channel-density check counts a cut that runs
between two abutting macros as blocked, and runs on the final DEF as well.
The routed hold repair now extracts as sign-off does. Release 1.2 is
signed off by the command and by the project's own checks, and no row
stands in ``signoff/pending``.

The figures of release 1.2 are given in the following table.

============================================ ================== ==================
Figure                                       Base (s07)         ECO (s08)
============================================ ================== ==================
Setup slack, SS, both modes                  +66.4 ps           +57.3 ps
Hold slack, FF, both modes                   +5.0 ps            +5.0 ps
ECO A's cost in setup against its base                          none on its paths,
                                                                revision 9.1 ps
                                                                below the base
                                                                (e03)
``core_clk`` insertion / skew (SS)           342 / 30 ps        342 / 30 ps
``axil_clk`` insertion / skew (SS)           331 / 2 ps         331 / 2 ps
Power on the workload, TT                    45.4 mW            45.4 mW
Static IR drop per rail                      0.53%              0.53%
SLVT share of cells                          5.70%              5.69%
Hold buffers                                 4,054              4,054 (none added)
Placed cells without taps                    78,934             78,969
Cell area without macros                     13,280 um2         13,283 um2
Global-route overflow                        427 tracks         n/a
Routed wire length                           992 mm             993 mm
ECO cells added / instances moved                               A 2 / 0, B 37 (4
                                                                removed) / 0
Channel density, placed DEF                  0.662
Channel density, final DEF                   0.681              0.681
Checks passed by the sign-off command        27                 28
============================================ ================== ==================

The following stayed open at release 1.2:

- The placement of the base read 0.662 at the cut at 184.16 um, 8 nets over
  the 0.66 at which a placement was to be accepted to leave room for the
  rise to the final DEF. The measured rise of this flow there is 71 nets,
  and the final DEFs of both revisions read 0.681 (run r19). The placement
  with the memory clock gates fixed beside their macros read 0.636.
- Global-route overflow rose from 276 to 427 tracks with the new
  placement. The router still finished with 0 violations and 0.5% less
  wire (run r19).
- The ECO revision's first pass broke chain 7 in scan shift, because ECO A
  had moved a hold buffer on the chain's path onto its gated net. The ECO
  stage now leaves loads that lead only to scan inputs alone (runs e03,
  s08). The sign-off command traces no chain, so only the project's scan
  shift saw it.

4. Release 1.3
==============

Release 1.3 is commit ce2bea1 in RTL, patches, scripts and sign-off
configurations, and the commits after it change documents and run records.
Its figures come from one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of that commit with an empty build folder, placed beside the
locked limits so that the command's lock check ran (runs s09 and s10), and
from ``signoff run --release`` on both configurations of the same build
(base 29 checks passed, ECO revision 30, each record within 2%, 20 of 20).

Release 1.3 puts a pool of 3,828 spare cells into the base and makes the
ECO revision in metal only, on those spares. Both changes add, remove, move
and resize no cell, and route again only the 195 nets that they touch, with
every other wire held. It keeps the function, frozen RTL, pins, outline,
macros and their places, clocks, constraints, limits and testbench of
release 1.2. The west queue pair's read registers get a placement region
above the pair's pin channel, which takes most of the global route's
overflow off SRAM 1, and every input port keeps a buffer after the tree
stage's hold repair. Releases 1.0 to 1.2 made their ECO stages with new
cells.

The frozen table of the ECO revision up to release 1.2 held only the ports,
pins, pin order, outline and clock tree (the run record s08 also named the
SRAMs, the power grid and the placement, which its keep list did not name,
and ECO B of 1.2 removed four cells). Since release 1.3 the table also
holds the base's layers (every cell in its place at its size, fill and
SRAMs included). The project's ``metal_diff`` shows the supply nets'
special wiring equal in both DEFs and lists the metal and via layers that
changed, M1 to M7 and VIA12 to VIA67, on the 195 touched nets only (run
e04).

The figures of release 1.3 are given in the following table.

============================================ ================== ==================
Figure                                       Base (s09)         ECO (s10)
============================================ ================== ==================
Setup slack, SS, both modes                  +47.3 ps           +36.3 ps
Hold slack, FF, both modes                   +3.8 ps            +3.0 ps
ECO A's cost in setup against its base                          none on its paths
                                                                (+115.4 ps)
``core_clk`` insertion / skew (SS)           336 / 38 ps        336 / 38 ps
``axil_clk`` insertion / skew (SS)           321 / 3 ps         322 / 3 ps
Power on the workload, TT                    45.6 mW            45.6 mW
Static IR drop per rail                      0.63%              0.63%
SLVT share of cells                          5.79%              5.79%
Hold buffers                                 3,925              3,925 (none added)
Placed cells without taps, spares counted    82,663             82,663
Cell area without macros                     13,638 um2         13,638 um2
Spare pool                                   3,828, 330.6 um2   75 used (A 2, B
                                             (2.42%), 14.4 um   73)
Global-route overflow                        312 tracks         n/a (held routing)
Routed wire length                           995 mm             996 mm
ECO cells added, removed, resized, moved                        0, 0, 0, 0
Nets routed again by the ECOs                                   195 of 195
Channel density, placed DEF                  0.655
Channel density, final DEF                   0.670              0.670
Scan shift through 17 chains                 21,174 flops       21,174 flops
Checks passed by the sign-off command        28                 29
============================================ ================== ==================

The spare pool's 14.4 um is the farthest free point from a cluster, and
the ``core_clk`` sinks hold the 36 memory pins and 132 spare flops.

The following stayed open at release 1.3:

- ECO B's cones took the core reset synchronizer's output as their
  synchronous reset, which added load to that net and lowered the
  revision's worst setup, on the half-period path to ``axil_wready``, by
  11.0 ps to +36.3 ps. The new wires beside the clock nets moved the mean
  clock arrival by 1.1 ps, and hold on input-port paths fell from +3.8 to
  +3.0 ps (run e04). Both were closed by run e05 in release 1.4.
- The patch cells were assigned to spares by distance, so nine of ECO B's
  nets needed a spare BUFx4 for drive.
- Base setup fell from +66.4 to +47.3 ps with the new placement of the
  queue's read path.
- The spare pool is 4.63% of the placed cells (plan about 2%), because
  every gate input has its own tie within four inputs. Its area share is
  2.42%.
- The global route's overflow read 425 tracks at 4 threads and 487 at 8 on
  one placement (record m03). Run t06 later traced such differences to the
  router's early stop and to tree stages run again in used folders
  (section 6.3).

5. Release 1.4
==============

Release 1.4 is commit d915b85, and the commits after it change documents
and run records only. It adds the 900 MHz grade: one layout of each
revision is signed off at 800 MHz and at 900 MHz, so that parts of both
grades come from the same masks. The constraints of both grades come from
one source (``flow/constraints/gsu_common.sdc``), in which each neighbour
keeps its 800 MHz share of the cycle. The layout flow runs at 900 MHz and
synthesis at 800 MHz, which keeps the released outline (run t04).
Function, pins, outline, macros, clock structure, modes, scan, the spare
pool and the metal-only ECO revision are those of release 1.3. What the
parent sees change is listed in the integration notes, section 11.

The layout changes are four, each judged at placement or global route
before routing:

- the core reset synchronizer's second stage is clocked one tree buffer
  early for the AXI4-Lite readies' half-period path (run t02, -0.7 to
  +10.0 ps at global route);
- global placement no longer weights nets by timing (run t02, placed
  channel density 0.686 with the weights at 900 MHz and 0.646 without);
- the clock tree has a BUFx16f at its root (run t03, ``core_clk``
  insertion 361.5 to 333.7 ps at SS on one base);
- both queue pairs' read registers stand above their pin channels, and the
  registers that write the queue SRAMs keep their places north of each pair
  (run t05, first global route 503 to 365 tracks over, placed density 0.627
  to 0.621).

ECO B's cones are placed as groups, take their reset from a branch outside
every output's fan-in, and their held route keeps off the tracks beside
clock wires (run e05).

5.1 Sign-off runs
-----------------

A first sign-off of the base at commit 02453c6 passed at both grades (runs
s11 and s12, setup +79.3 and +33.9 ps, hold +4.2 ps). The release figures
come from one clean build of commit d915b85 (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7`` in a fresh clone with an empty
build folder, beside the locked limits, so that the lock check ran). Its
recorded runs are s13 (``signoff/gsu.toml``, base, 800 MHz), s14
(``signoff/gsu_900.toml``, base, 900 MHz), s15 (``signoff/gsu_eco.toml``,
ECO revision, 800 MHz) and s16 (``signoff/gsu_eco_900.toml``, ECO revision,
900 MHz). The project's own checks ran on the same build, and the four
runs with the release bars, s17 to s20, followed (run record s13-s20).

The kernel ended run s14 for lack of memory in the release pass, while it
ran beside run s13, and it was run again alone on the same build. Two
sign-off runs of seven threads need more than the machine's 47 GB when
their first checks overlap. Run m05 measured this in release 1.5, and
``make signoff`` now runs one sign-off at a time.

5.2 Targets and results
-----------------------

Setup is timed at SS with 5% OCV and 35 ps of uncertainty, and hold at FF
with 8 ps, both in both modes. The ``core_clk`` sinks include the memory
pins and the spare flops, and placed cells are counted without taps and
with the spares. The figures of release 1.4 at both grades are given in
the following table. Layout figures are the same at both grades.

======================================== ============== ========== ========== ========== ==========
Target                                   Limit          Base, 800  ECO, 800   Base, 900  ECO, 900
                                                        (s13)      (s15)      (s14)      (s16)
======================================== ============== ========== ========== ========== ==========
Setup, SS, OCV 5%, both modes            slack >= 0     +74.5 ps   +73.6 ps   +46.5 ps   +39.6 ps
Hold, FF, both modes                     slack >= 0     +4.0 ps    +4.5 ps    +4.0 ps    +4.5 ps
Port budgets of the grade                met            met        met        met        met
Power on the workload                    <= 70 mW       45.9 mW    45.9 mW    51.3 mW    51.3 mW
Static IR drop per rail                  <= 3%          0.59%      0.59%      0.66%      0.66%
``core_clk`` insertion / skew (SS)       <= 350 ps / 80 338.4 /    338.6 /    338.4 /    338.6 /
                                         ps             65.2 ps    65.0 ps    65.2 ps    65.0 ps
``axil_clk`` insertion (SS)              <= 420 ps      337.4 ps   337.7 ps   337.4 ps   337.7 ps
Hold buffers                             <= 9,110       3,615      3,615      3,615      3,615
Placed cells without taps                < 93,024       82,329     82,329     82,329     82,329
Spare pool                               <= 3%, ~15 um  3,828,     73 used    3,828      73 used
                                                        14.5 um               spares
SLVT share of cells                      <= 25%         10.23%     10.23%     10.23%     10.23%
Global-route overflow, first; last       <= 427 tracks  365; 283   held       365; 283   held
                                                        (run t05)  routing               routing
Channel density, placed DEF              <= 0.66        0.621 at              0.621
                                                        160.16 um
Channel density, final DEF               <= 0.70        0.667 at   0.669 at   0.667      0.669
                                                        162.16 um  162.16 um
Die area                                 <= 45,070 um2  45,069.7   same       same       same
                                                        um2
Line rate / first request                100% / <= 6    100% / 5   100% / 5   100% / 5   100% / 5
                                         cycles
Equivalence, DRC, LVS, routing           clean          clean      clean      clean      clean
ECO cells added, removed, resized, moved 0                         0                     0
ECO nets routed again / touched, goal    equal, no                 182 / 182,            182 / 182
                                         clock net                 goal 182
ECO A's setup cost against its base      <= 20 ps at                                     17.1 ps
                                         900 MHz
Scan shift, memory clock and own checks  pass           pass       pass       pass       pass
Sign-off command, recorded run           SIGNOFF PASS   PASS (28   PASS (29   PASS (28   PASS (29
                                                        passed)    passed)    passed)    passed)
Sign-off command, ``--release``          SIGNOFF PASS   PASS (29   PASS (30   PASS (29   PASS (30
                                                        passed,    passed,    passed,    passed,
                                                        s17)       s19)       s18)       s20)
======================================== ============== ========== ========== ========== ==========

ECO A's cost is the base's worst setup slack less the worst path through
ECO A's nets on its stage, at SS with the flow's extraction (``make
eco-a-cost``, +41.3 ps against +24.2 ps at ``u_tracker.slot_free_q[0]``).
By the sign-off's worst slacks the revision loses 6.9 ps (+46.5 to
+39.6 ps). The layout is that of run t05's attempt D, bit for bit (the
routed DEFs of both builds have the same checksum).

The global-route figure is the first route's final congestion report, as
in releases 1.2 and 1.3. The flow routes again after its repairs, and the
last route, whose guides detailed routing takes, ends with 283 tracks.
Every overflowing gcell edge is one to four tracks over the capacity after
the platform's 25% layer adjustment, and none is over the real capacity.
They lie in the east pair's pin channel (82 tracks, M3 and M5), over queue
SRAM 1 beside its pin edge (81, M6), in the queue region (43, M2 to M6),
over queue SRAM 2 (43, M5 and M7) and in the north band (64, M2, M4 and
M6). Detailed routing ends with no violation.

5.3 Paths by class at 900 MHz
-----------------------------

The paths of the routed base at 900 MHz with the flow's extraction (``make
path-classes CLASS_STAGE=6_final``, endpoints within 150 ps of failing) are
given by class in the following table. The trial's table is in run t01.

==================================================== ========== ==============
Class                                                Endpoints  Worst
                                                     below 150
                                                     ps
==================================================== ========== ==============
``core_clk`` to ``axil_clk`` (readies' half-period)  3          +10.5 ps
Queue (input stage, skid)                            139        +68.7 ps
Queue read path into the address lanes               135        +63.0 ps
Crossbars into the lane banks                        109        +108.7 ps
Line matrix                                          1          +142.9 ps
Ports                                                1          +79.6 ps
Other                                                58         +41.2 ps
Issue loop, memory gates                             0          above +150 ps
==================================================== ========== ==============

The 900 MHz grade's paths were read by class before any change (run t01).
One class failed, the half-period path from the core reset synchronizer to
the AXI4-Lite readies (-0.7 ps at global route), while the issue loop kept
+175 ps. It was fixed in the layout alone (runs t02, t03), and no RTL,
macro or pin changed and no stage was added.

5.4 Clock sinks and ECO B's buffers
-----------------------------------

On the 1.4 base the core reset synchronizer's second stage, clocked one
tree buffer early on purpose, sets the earliest ``core_clk`` arrival
(273.2 ps). The skew of 65.2 ps is 39.2 ps without it, against 38 ps on
release 1.3 (run m04). ECO B took seven spare buffers for drive on this
base (three on the 1.3 base in run e05), six of them because its cones were
split over clusters 40 um apart (run m04).

5.5 Open at release 1.4
-----------------------

The following stayed open at release 1.4:

- ``make signoff`` ran clean only with ``SIGNOFF_RUNS=1`` or with the runs'
  starts spread as in the run record (closed in release 1.5, run m05).
- The global-route figure appeared to depend on the router's thread count
  (1,563 tracks at 8 threads and 347 at 7 on one earlier placement). Run
  t06 in release 1.5 showed that neither the router nor the tree stage
  changes with the thread count.
- The readies' half-period path keeps +10.5 ps with the flow's extraction
  at 900 MHz (+46.5 ps is the sign-off's worst over all paths), and
  ``core_clk`` insertion 11.6 ps to its limit. Both rest on clock tree
  placement that is not fixed by script. Hold keeps +4.0 ps.
- ECO A's cost is 17.1 ps of the 20 ps allowed with the flow's extraction.
- The SLVT share rose to 10.23% with the new placement (limit 25%).

6. Release 1.5: the dense part
==============================

Release 1.5 is commit fd6f420 (runs s21 to s24). It adds the dense part and
changes nothing of the 2:1 part. The 2:1 part built at commit fd6f420
gives the final DEFs of release 1.4 byte for byte and the same GDS by a
layer XOR, for both revisions (``make layout_compare``, section 6.7). The
2:1 part therefore stays release 1.4 and is not signed off again. What the
parent sees change is listed in the integration notes, section 12, and the
derivation of the outline and floorplan is in the design specification,
section 12.9.

6.1 Settings of the dense part
------------------------------

The scripts take the part from ``PART`` (``gsu``, the default, or
``gsu_dense``), whose settings stand in ``flow/part_gsu.mk`` and
``flow/part_gsu_dense.mk``, and each part builds in a folder of its own
from the one netlist. The dense part's layout differs from the 2:1 part's
in these settings alone, each judged at placement or global route (run
d01):

- the die is the largest 3:2 rectangle on the grids within the slot,
  246.24 x 164.16 um, at the 51.4% starting utilization that follows;
- the west queue pair is flush with the core with a 15 um channel, so that
  its inner SRAM ends west of the cuts that the scheduler input, request
  and response nets cross, and the east pair keeps the 2:1 part's place,
  since a pair against the clock pins cost some 23 ps of tree insertion;
- the M5 straps over each queue SRAM are 2.7 um apart, not 1.35 um, so
  that the SRAM pins' wires can leave the narrower channel over the SRAMs
  (first-route overflow 474 to 221 tracks);
- global placement runs at a target density of 0.70, with the columns over
  both pairs' inner SRAMs held to 45%, and the layout is repaired at the
  800 MHz grade;
- ECO B's cones take the spare cluster that leaves the fewest nets long
  enough for a drive buffer.

6.2 Targets and results
-----------------------

The dense part's figures come from one clean build of commit fd6f420
(``make PART=gsu_dense signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder, beside the locked limits, so that the lock
check ran). They are the recorded runs s21 (``signoff/gsu_dense.toml``,
base) and s22 (``signoff/gsu_dense_eco.toml``, ECO revision), the
project's own checks on the same build, and the runs with the release
bars, s23 and s24 (run record s21-s24). Setup, hold, clock sinks and
placed cells are counted as in section 5.2, and placed utilization is that
of the standard cells and macros over the core. The targets and results of
both revisions are given in the following table, and those of the 2:1 part
in section 5.2.

======================================== ================== ================== ==================
Target                                   Limit              Base (s21)         ECO (s22)
======================================== ================== ================== ==================
Setup, SS, OCV 5%, both modes, 800 MHz   slack >= 0         +45.9 ps           +44.5 ps
Hold, FF, both modes                     slack >= 0         +4.1 ps            +3.9 ps
Port budgets of the 800 MHz grade        met                met                met
Power on the workload                    <= 70 mW           45.8 mW            45.8 mW
Static IR drop per rail                  <= 3%              0.73% VDD, 0.66%   0.73%, 0.66%
                                                            VSS
``core_clk`` insertion / skew (SS)       <= 350 ps / 80 ps  329.1 / 54.2 ps    329.2 / 54.1 ps
``axil_clk`` insertion (SS)              <= 420 ps          315.1 ps           315.3 ps
Hold buffers                             <= 9,110           3,844              3,844
Placed cells without taps                < 93,024           82,070             82,070
Spare pool                               <= 3%, ~15 um      3,208 in 97        68 used
                                                            clusters, 2.03%,
                                                            14.4 um
SLVT share of cells                      <= 25%             6.96%              6.96%
Global-route overflow, first; last       <= 427 tracks      269; 245           held routing
Channel density, placed DEF              <= 0.66            0.624 at 64.16 um
Channel density, final DEF               <= 0.70            0.669 at 64.16 um  0.669 at 64.16 um
Die                                      3:2 within 1%, <=  246.24 x 164.16    same
                                         40,500 um2         um, 1.500:1,
                                                            40,422.8 um2
Placed utilization                                          54.3% placed,      56.0%
                                                            56.0% final
Pins on the same edges in the same order same               same (floorplan    frozen, 0 changes
                                                            check)
Line rate / first request                100% / <= 6 cycles 100% / 5           100% / 5
Equivalence, DRC, LVS, routing           clean              clean              clean
ECO cells added, removed, resized, moved 0                                     0
ECO spares used                          < 150                                 68 (2 as drive
                                                                               buffers)
ECO nets routed again / touched, goal    equal, no clock                       177 / 177, goal
                                         net                                   177
ECO supply wiring, clock tree, chains    unchanged                             unchanged
ECO A's setup cost against its base      <= 20 ps                              0.0 ps at 800 MHz
                                                                               (+49.3 base, +50.2
                                                                               through its nets)
Scan shift, memory clock and own checks  pass               pass               pass
Sign-off command, recorded run           SIGNOFF PASS       PASS (28 passed)   PASS (29 passed)
Sign-off command, ``--release``          SIGNOFF PASS       PASS (29 passed,   PASS (30 passed,
                                                            s23)               s24)
======================================== ================== ================== ==================

The whole recorded pass, with the first release-bar run beside its second
run, peaked at 26.7 GiB resident and took 93.8 minutes. CI passed on
commit fd6f420 in 1,278 s.

6.3 Global-route overflow
-------------------------

The global-route figure is the first route's final congestion report. The
dense part's first route ends after nine extra rounds with 269 tracks over
the capacity after the platform's 25% layer adjustment (M2 7, M3 50, M4 83,
M5 20, M6 48, M7 61), and its last route after the repairs with 245. No
gcell edge is short of real tracks, and detailed routing ends with no
violation. The places of the overflow are given in the following table.

================================================ ======
Place                                            Tracks
================================================ ======
North of the east pair, in the east region       129
Outside the regions, at the north band's centre  35
In the east pair's channel                       32
In the west region                               17
Over queue SRAM 1                                17
Over queue SRAM 3                                14
Over queue SRAM 0                                8
Over queue SRAM 2                                4
In the west channel                              12
================================================ ======

The router's first-route figure moves with small changes of a database,
whatever the thread count, because its extra rounds end at a point that
such changes move (run t06, ``tools/README.rst`` section 8). The reruns of
the tree stage that gave other figures on one placement of release 1.4 now
start from the stitched chains, because the tree stage reads them from a
copy of its own.

6.4 Paths by class at 800 MHz
-----------------------------

The paths of the dense part's routed base at 800 MHz with the flow's
extraction (``make PART=gsu_dense path-classes CLASS_STAGE=6_final``,
endpoints within 450 ps of failing) are given by class in the following
table. The trial's table at global route is in run d01.

==================================================== ========== ========== ========
Class                                                Endpoints  Worst      Stages
                                                     below 450             of the
                                                     ps                    worst
                                                                           path
==================================================== ========== ========== ========
``core_clk`` to ``axil_clk`` (readies' half-period)  3          +9.5 ps    5
Queue read path into the address lanes               527        +129.6 ps  23
Queue (input stage, skid)                            1,592      +147.8 ps  24
Ports                                                1,709      +153.2 ps  2
Crossbars into the lane banks                        550        +171.1 ps  19
Memory gates                                         118        +185.3 ps  17
Line matrix                                          103        +188.3 ps  18
Issue loop                                           65         +250.9 ps  12
``axil_clk`` to ``core_clk``                         5          +383.5 ps  11
Other                                                1,066      +151.3 ps  35
==================================================== ========== ========== ========

The readies' half-period path from the core reset synchronizer into
``axil_clk`` keeps +9.5 ps with the flow's extraction (the 2:1 part's is
+10.5 ps at 900 MHz), while the sign-off's worst setup slack over all paths
is +45.9 ps. Hold keeps +4.1 ps at FF on the base (2:1 part +4.0 ps).

6.5 Clock sinks
---------------

The dense part's ``core_clk`` tree reaches its 20,992 sinks in 274.9 to
329.1 ps at SS (``flow/clock_sinks.tcl`` and the clock tree check agree).
The earliest sink is the reset synchronizer's second stage, clocked one
tree buffer early on purpose for the readies' path. The next are the issue
loop's ``next_data_q`` flops at 294.5 ps, so the tree's own spread is
34.6 ps. The latest is ``u_tracker.g_slot[27].offset_q``, 8 levels deep.
Its slot's clock gate stands at (108, 113) um and its registers some 80 um
east of it, behind a 202 um net. The memory pins arrive at 303.9 to
321.7 ps, and ``axil_clk`` reaches its sinks in 311.7 to 315.1 ps. On the
2:1 part of release 1.4 the same synchronizer sets the earliest arrival
(section 5.4).

6.6 ECO revision
----------------

The ECO revision of the dense part makes the same two patches on its own
spares. ECO A takes 2 spares and touches 8 nets, and ECO B 66 spares and
169 nets, 177 in all, none a clock net. ECO B's cones take the spare
cluster that leaves the fewest long nets (``flow/eco_cones.py
--cluster-choice drive``). Two nets still call for a drive buffer by their
length: the fault reduction's output (145 um, needed in any assignment)
and one clear term (42 um, over the 40 um rule). On the 2:1 part's base
ECO B took seven buffers (section 5.4).

ECO A's cost is nil on the dense part. Its worst path through the touched
nets keeps +50.2 ps against the base's +49.3 ps at SS with the flow's
extraction (``make PART=gsu_dense eco-a-cost``).

6.7 What is closed
------------------

Release 1.5 is signed off. Both revisions of the dense part gave SIGNOFF
PASS in their recorded runs on one clean build of commit fd6f420 (s21,
s22) and again with the release bars on the same build (s23, s24). Every
target of the release is met on both revisions, and the project's checks
passed on both. Nothing is listed in ``signoff/pending``, and no limit
misstates the requirements. The following were closed in this release:

- One set of scripts for both parts. The 2:1 part built from a fresh clone
  of commit fd6f420 at 8 threads gives both revisions' final DEFs byte for
  byte and their GDS with no XOR difference on any of their 47 layers
  against the clean build of commit d915b85 made for release 1.4's
  sign-off (``make layout_compare``, base and ECO revision). The
  comparison fails on a moved component and on a moved shape (cases
  ``layout_def_moved``, ``layout_gds_moved``).
- The dense part's outline requirement is its slot, stated in the design
  specification (section 12.9). The floorplan check takes its targets from
  the part and fails the 2:1 case against the slot's
  (``floorplan_wide_in_slot``).
- Placed channel density 0.624 and final 0.669 on both revisions, at the
  cut through the west pair's inner SRAM and a bank pair, after 17 attempts
  at placement and global route whose causes are recorded (run d01).
  First-route overflow is 269 tracks.
- The memory of one sign-off run (24.8 GiB at 8 threads) and one flow
  build (2.2 GiB) measured (run m05), and ``make signoff`` set to one run at
  a time. The whole recorded pass of the dense part, with a release-bar run
  started beside its second run, peaked at 26.7 GiB.
- The overflow that release 1.4 gave as thread-dependent. Neither the
  router nor the tree stage changes with the thread count. The figures
  came from tree stages run again in used folders, which read their own
  reordered chains, and from the router's silent early stop on one clean
  build (run t06). The tree stage now reads the stitched chains from a copy
  of its own.
- The sinks that set ``core_clk``'s earliest and latest arrival on both
  parts (run m04 and section 6.5), and ECO B's drive buffers named and
  reduced to those that the net length calls for.

6.8 Open items and weaknesses
-----------------------------

The following are open, or listed as weaknesses, at release 1.5:

- The final cut through the west pair's inner SRAM keeps 0.031 of margin
  (0.669 against 0.70), and it rests on the placement's hold of 45% over
  that SRAM. Neighbouring placements of run d01 read 0.680 to 0.706 at the
  same cut, so a change of the netlist or of the placement settings must
  be judged on its final DEF.
- The readies' half-period path keeps +9.5 ps with the flow's extraction
  at 800 MHz, and hold +4.1 ps (base) and +3.9 ps (ECO revision).
- The recount of the 2:1 part's cut profiles by lane position (DD-1) read
  the dense part's west cuts some 0.1 low, because the narrower lane
  columns carry more short nets per cut. The macro places were chosen on
  the dense part's own placed and final DEFs.
- The router may end its extra rounds early without a message, so a first
  route can read several times the overflow of a neighbouring database
  (``tools/README.rst`` section 8). The figures above are from routes that
  ran nine and more rounds.
- ``--cluster-choice drive`` models the ECO stage's spare rules in Python,
  so a change to those rules must be made in both places, and it leaves
  out the read patch and ECO A's drive buffers.
- The dense part holds 3,208 spares against the 2:1 part's 3,828, since
  the count follows the 20 um cluster grid over a smaller core.

The older items, open since the releases named, are these:

- An earlier clock at the ``l1_rsp_`` registers is not built. They have
  the setup room and, for 399 of them, 20 ps of hold slack on the paths
  that they launch (run r18, release 1.1).
- One mutant survives in the sign-off command's mutant check, the capture
  of a counter's bits 47 to 32 at a read of EVENT_n_LO, which needs a count
  above 2**32. ``make bench-carry`` presets a counter below the carry
  through the RTL hierarchy and kills it, but the command's mutant runs
  flatten the hierarchy and cannot use that bench (release 1.0).
- The power, the IR drop and the SRAM path delays rest on the SRAMs'
  typical-only Liberty views and assumed macro powers, so they are
  estimates (release 1.0).
- The equivalence checker named in ``tools/README.rst`` left the routed
  ECO netlist of release 1.0 undecided. The sign-off command's equivalence
  and RTL checks prove both revisions.
- The simulators model no metastability, so the edge-3 case of a
  metastable reset synchronizer is not simulated (release 1.0).
- The Murphi models are cut down (two lanes, two tags in the pipeline
  model, at most three credits).

6.9 Make targets and sign-off configurations
--------------------------------------------

The make targets of release 1.5 besides ``make test`` are listed in the
following table. Each takes ``PART``.

========================================================== ==================================================
Target                                                     Does
========================================================== ==================================================
``make signoff``                                           Both revisions of the part from a clean checkout
                                                           to GDS and views, then the sign-off command on
                                                           each configuration of the part (2:1: each revision
                                                           at 800 and 900 MHz; dense: each revision at 800
                                                           MHz) and the project's own checks.
                                                           ``SIGNOFF_FLAGS=--record`` or ``--release`` are
                                                           passed on
``make layout-reference``, ``make layout_compare``         The 2:1 part of release 1.4 built from its own
                                                           commit in ``build/release_1_4``, and both
                                                           revisions' final DEFs (by checksum) and GDS (by
                                                           layer XOR) of the 2:1 part built here against it
                                                           (``LAYOUT_REFERENCE`` names another build of it)
``make path-classes``                                      Setup endpoints of a saved stage by path class at
                                                           a grade's constraints (``CLASS_STAGE``,
                                                           ``CLASS_SDC``, and ``CLASS_SPEF`` for a routed
                                                           stage's extraction)
``make finish``, ``make views``                            Base GDS, and its hand-off views (GDS, LEF,
                                                           Liberty per corner, netlist, SPEF, SDC per mode
                                                           and grade, scan chain order, spare-cell list) in
                                                           ``build/flow/views/`` (2:1) or
                                                           ``build/gsu_dense/flow/views/`` (dense)
``make eco``, ``make eco-views``                           ECO stages A and B in metal only on the base's
                                                           spares, each routed with every other wire held,
                                                           and the ECO revision's views in ``views_eco/``
                                                           beside the base's
``make eco-src``, ``eco-synth``                            The patched copy of RTL, bench and model in
                                                           ``build/eco/src``, and its synthesis
``make eco-diff``, ``eco-checks``, ``eco-a-cost``          Cells, supply wiring, clock nets, nets and layers
                                                           changed by each ECO stage, and the touched count
                                                           against the goal. The own checks on the ECO
                                                           revision. ECO A's setup cost at the part's fastest
                                                           grade
``make eco-pool``, ``eco-patch``, ``eco-patch-check``      The patched RTL and the patch modules synthesized
                                                           on the spare pool's kinds, and each patch module
                                                           against its formula
``make synth``, ``floorplan``, ``place``, ``cts``          One stage each (with ``grt`` and ``route``), saved
                                                           as a database and a DEF. A stage is redone when
                                                           the content of its inputs changes
``make bench``, ``bench-carry``                            The base testbench's nine runs in Verilator, and
                                                           the counter carry bench
``make model``                                             The Murphi models of the L1 link and the issue
                                                           pipeline (outside CI)
``make checks``, ``check_cases``, ``placed_breakdown``     The project's own checks on the routed base, every
                                                           check on its bad and good inputs, and the placed
                                                           design by kind
``make power_groups``, ``hold_paths``                      Measurements: sign-off power by group and hold
                                                           paths by class
``make memory_timing``, ``input_registers``                Measurements: the gated memory clocks' timing, and
                                                           room for an earlier clock at input registers
========================================================== ==================================================

The 2:1 part's sign-off configurations are ``signoff/gsu.toml`` (base) and
``signoff/gsu_eco.toml`` (ECO revision) on the locked 800 MHz limits
``signoff/gsu.limits.toml``, and ``signoff/gsu_900.toml`` and
``signoff/gsu_eco_900.toml`` on the locked 900 MHz limits
``signoff/gsu_900.limits.toml``. The ECO revision's two share its frozen
table and goals in ``signoff/gsu_eco_revision.toml``. The dense part's are
``signoff/gsu_dense.toml`` and ``signoff/gsu_dense_eco.toml`` (with its own
frozen table against the dense base's final DEF and its own touched-net
goal) on the locked limits ``signoff/gsu_dense.limits.toml``. All share
``signoff/gsu_block.toml``. The 900 MHz configurations read the design
description with the grade's periods, written from ``design.json`` by
``scripts/grade_design.py``. The ECO patches are in ``eco/``.

6.10 Layout pictures
--------------------

The layout pictures of both parts' bases are shown below. Both are clean
builds of their release commits, written by ``make picture`` (2:1 part,
commit d915b85) and ``make PART=gsu_dense picture`` (dense part, commit
fd6f420) at 0.4 um a pixel. They show the four queue SRAMs in facing pairs
along the south edge, the sixteen lane banks across the middle, the L1
pins on the north edge, the clock trees from the south end of the east
edge, the placement regions (large boxes) and the spare clusters (small
ones). The ECO revisions reconnect spares of these pools and change only
metal and via layers. ``make layout-pair`` (``scripts/layout_pair.py``)
sets the two pictures side by side at that one scale, with a 50 um bar, in
``doc/gsu_parts.png``, which the README shows.

.. image:: gsu_layout.png
   :alt: Layout of the 2:1 part, release 1.4 base, commit d915b85

.. image:: gsu_dense_layout.png
   :alt: Layout of the dense part, release 1.5 base, commit fd6f420

7. Release 1.6
==============

Release 1.6 is commit f4a5535. It judges every hand-off view of both parts
and both revisions against the routed database and its flat timing, fixes
the views that disagreed, and moves the release detail from the README to
these notes. The netlist and the layout scripts did not change, and both
parts built at f4a5535 equal their releases by final DEF checksum and GDS
layer XOR (run v01), so the layouts keep the sign-off of releases 1.4 and
1.5. The release bars passed again on both bases at f4a5535 (s25, s26).

7.1 Changes
-----------

The changes of release 1.6 are listed in the following table.

=================== ==========================================================
Item                Change
=================== ==========================================================
Netlist constraints One file for each mode, grade and corner
                    (``gsu_<mode>[_900]_<corner>.sdc``), written in the open
                    STA from the final DEF with that corner alone loaded, so
                    that the port budgets count from the register that the
                    sign-off picks at that corner; they replace
                    ``gsu_<mode>[_900].sdc``
Timing view         ``gsu_model_<mode>[_900]_<corner>.sdc`` with each timing
constraints         view, with the budgets moved onto the clock edge and the
                    reset bounds cut by the latency in the view's arcs
Abstract            ``clk`` and ``clk_axil`` carry ``USE CLOCK``
Manifest            ``MANIFEST.txt`` in each view set (file, size, SHA-256,
                    part, revision, commit)
View checks         ``views_model``, ``abstract_check``, ``view_sta`` and
                    ``view_lists`` with their bad inputs (``make
                    views-check``, ``make views-check-cases``), run by ``make
                    signoff``
Layout comparison   ``make layout_compare`` takes the part and compares it
                    with its own release (``PART_RELEASE``)
Documents           README in its short form with one picture of both parts
                    (``make layout-pair``), these notes, the integration
                    notes' views (section 5), review findings VR-1 to VR-5
Removed             ``gsu_views_900.sdc``, which no view used
=================== ==========================================================

7.2 Results
-----------

The results on the release build are listed in the following table.

=================================== ==========================================
Item                                Result
=================================== ==========================================
Layout against release, both parts  PASS: DEFs equal, no XOR on 47 layers
and revisions (v01)
Dense part against its release with FAIL, as it must
the revisions swapped (v01)
View checks, both parts and         PASS; timing views within 2.1 ps of flat
revisions (v01)                     timing but the ``sch_`` inputs' setup
                                    (-17.6 ps, listed); view netlist 0.00 ps
                                    from the database
View checks' bad inputs (v01)       Each failed; the views as built passed
Release bars, 2:1 base (s25)        SIGNOFF PASS, 29 passed
Release bars, dense base (s26)      SIGNOFF PASS, 29 passed
CI (``make test``)                  Passed in 1,730 s
=================================== ==========================================

7.3 Open items
--------------

Release 1.6 leaves the following open, besides the items of section 6.8.

- The timing views read the ``sch_`` inputs' setup up to 17.6 ps
  pessimistic, because Liberty holds a port's long wire inside the block
  as one pin capacitance (review finding VR-5).
- The abstract obstructs M1 to M9 over the whole outline, M8 and M9
  included though they carry only supply straps, so a parent routes round
  the block on every layer.
- In shift, an open STA of the netlist leaves the registers behind the
  clock gates untimed, since the scan enable holds each gate's test enable
  at 1. The sign-off times them.
- The views' parasitics come from the router's extraction. Their worst
  setup reads up to 15.4 ps below the sign-off's (2:1 ECO revision, 900
  MHz, SS), so the block's timing is the sign-off's.
- The view checks compare each view with the block, not with a parent's
  use of it, since no parent design was built.

8. Release 1.7
==============

Release 1.7 is commit 4922e76. Its layouts, sign-off configurations and
limits are those of commit 2501893, on whose build runs s27 to s32 ran. It
adds a fix of the ``placed_breakdown`` check, the waiver's wording, the
layout pictures and the record of the 2:1 ECO revision's slack at 900 MHz,
whose first release run failed on the old record alone (s30). The operation
queue lost a request cycle
after every one-cycle hold of the lane stage, so a one-request operation
behind one of two requests left the L1 link idle for a cycle (review
finding LR-1, run record b01). The mend changes the RTL after freeze, and a
block owner whose flow rebuilds a part in under a quarter of an hour lays
out the base again rather than carry the mend on spares in both revisions:
both parts were laid out again from the mended RTL with unchanged
floorplan, pin, SRAM, grid and clock scripts, and ECO A and ECO B were
applied again to each new base by their stage scripts. Each revision is
proved equivalent to its RTL by the sign-off command's equivalence and RTL
checks. Release 1.6's layouts and ECO stages stay reproducible from commit
f4a5535.

8.1 Changes
-----------

The changes of release 1.7 are listed in the following table.

=================== ==========================================================
Item                Change
=================== ==========================================================
Operation queue     With the queue empty and the lane stage held, the head is
                    written to the queue as an uncounted copy and stays in
                    the input stage. It bypasses if the lanes move in the
                    next cycle, else the copy becomes the entry and is read
                    at once (design specification, section 3.1)
Testbench           Run ``rate`` of the locked testbench in both revisions'
                    run lists (ten runs in the base, twelve in the ECO
                    revision)
Sign-off goal       ``ir_drop_pct`` at most 2.0% in every configuration
                    (``signoff/gsu_block.toml``), the block's share of the 3%
                    limit (finding LR-2)
View check waiver   The ``sch_`` input setup waiver covers a pessimistic view
                    only; a new bad input, ``views_model_sch_optimistic``,
                    must fail (finding VR-6)
ECO A               One OAI21 takes the scatter flag straight from its flop,
                    with two spare inverters, the credit on the A2 pin
                    (finding EA-1, run record e06)
Routed hold repair  A register input left below the 5 ps margin takes a
                    delay cell of its own at its pin (2:1 part:
                    ``u_csr.core_reset_seen``, ``u_csr.write_data[2]``)
ECO goals           ``nets_rerouted`` 176 (2:1) and 173 (dense), as the ECO B
                    stage writes them
Layout comparison   ``PART_RELEASE`` is commit 2501893 for both parts, whose
                    layout inputs the release keeps
Interface           Nine rules stated for a reader who verifies from the
specification       ports: STATUS in a core reset, end of in flight, byte
                    order, the line rate with ``bypass_disable``, the CTRL,
                    STATUS and COUNT_CLEAR edges, STATUS busy, SCH_STALLS in
                    a reset
Line-rate bench     After the release commit (commit 426d225): streams with
                    empty operations, and credit and response holds swept a
                    cycle at a time, on the RTL of both revisions; it fails
                    on the RTL before the mend (verification notes, section
                    14.1; ``make test``)
=================== ==========================================================

8.2 Results
-----------

The results on the release build are listed in the following table. The
2:1 part's figures at 900 MHz follow its 800 MHz ones.

=================================== ==========================================
Item                                Result
=================================== ==========================================
Run ``rate``, RTL (b01)             25 requests in 26 cycles and 50 in 60
                                    before the mend; one a cycle in every
                                    stream after it
Sign-off, 2:1 base (s27, s28)       SIGNOFF PASS; setup +93.3 / +65.3 ps,
                                    hold +4.9 ps, IR drop 0.51% / 0.56%
Sign-off, 2:1 ECO (s29, s30)        SIGNOFF PASS; setup +92.6 / +64.6 ps,
                                    hold +4.9 ps, 176 nets routed again; s30
                                    passed when run again after its record
                                    was renewed
Sign-off, dense base (s31)          SIGNOFF PASS; setup +44.9 ps, hold
                                    +3.6 ps, IR drop 0.74%
Sign-off, dense ECO (s32)           SIGNOFF PASS; setup +38.0 ps, hold
                                    +3.5 ps, 173 nets routed again
ECO A's cost (e06)                  17.9 ps on the 2:1 part at 900 MHz, nil
                                    on the dense part
View checks, both parts and         PASS; timing views within 2.3 ps of flat
revisions (v02)                     timing, the ``sch_`` inputs' setup
                                    included on the 2:1 part (-5.1 ps on the
                                    dense part, listed)
View checks' bad inputs (v02)       Each failed, ``views_model_sch_optimistic``
                                    among them; the views as built passed
Own checks                          PASS but the 2:1 part's channel density
                                    (0.674 placed, 0.705 and 0.707 final)
Clean build of the release commit   Final DEFs of both revisions of both
                                    parts equal byte for byte
=================================== ==========================================

8.3 Open items
--------------

Release 1.7 is not signed off. The sign-off command passed every
configuration with the release bars, but the project's channel density
check fails on the 2:1 part, whose new placement puts 0.674 of the tracks
at the cut at 160.16 um to use (limit 0.66) and 0.705 and 0.707 on the
final DEFs (limit 0.70). Both rows stand in ``signoff/pending``, and the
layout is released from this routed database.

Run p01 tried eight kinds of placement setting on the mended netlist: the
target density, the centre bank column's density and columns beside it, the
second placement's routability aim and step, the width of the north band's
free strip, the west half's north-band cells held west of the centre, and
the tracker region at the west end of the south band. They read 0.660 to
0.685 at the worst cut (0.773 to 0.790 for the last two), and across
strip widths the same setting moved by about 0.005. The 8 um strip read
0.660 placed and 0.695 and 0.697 final, but raised the first global
route's overflow to 481 tracks against the 427 allowed, and its neighbours
and its placement with the memory gates fixed read 0.664 to 0.672, so it
was not adopted. Release 1.4's netlist, placed by the same flow, stays at
0.619 to 0.625 under the same settings: synthesis maps the mended RTL's
crossbars with wider nets (the issue sets' registers that also feed the
mirror crossbar drive 5.23 loads a net over 55.5 um, against 3.56 over 39.7
um), which puts 100 to 270 more nets across each cut from 144 to 172 um.
Closing the targets needs a change of the netlist, the issue selection
split by half or a mapping of the crossbars with release 1.4's fanout, and
a new layout of both parts.

The following are open as well, besides the items of sections 6.8 and 7.3:

- ``core_clk`` insertion on the 2:1 part is 348.9 ps at SS, 1.1 ps inside
  its limit, and the dense part's placed density keeps 0.010 of margin
  (0.650 against 0.66) and its final 0.018 (0.682 against 0.70).
- The routed hold repair reads -15.0 ps at the output ``axil_awready``,
  which the sign-off does not see, so it runs its three rounds on every
  build.
- ECO A costs 17.9 ps of the 20 ps allowed on the 2:1 part.
- The line-rate bench (verification notes, section 14.1) measures on the
  unit, not from the documents, the hold at which a stall starts to cost.
  Its request ID sweep and its streams of single empty operations pass on
  the RTL before the mend too, it leaves out two empty operations in a row
  in the random mix, and it offers 32-bit gathers alone on the RTL alone.
