.. ===========================================================================
.. t06_overflow_threads.rst: global-route overflow against the thread count
.. ===========================================================================

===================================================
t06: global-route overflow against the thread count
===================================================

Run t04 and the release 1.4 README note that the first global route read
1,563 tracks over the adjusted capacity at 8 threads and 318 to 347 at 7 on
earlier placements of the release. This run finds the placement of the
1,563, routes one database at several thread counts, and finds where the
figure moves. The figures are from runs made here, in build folders of
their own, with the flow's global route stage (``make grt``, the
platform's settings, 30 extra rounds at most), except where a figure of an
earlier run is quoted from its build log.

A clean build of commit 0949e92, the flow of run t03 with the netlist
synthesized against the 900 MHz constraints (64,099 cells), gives the
1,563. Built from synthesis to global route at 8 threads in an empty
folder, it ended its first route with 1,563 tracks on 1,542 gcell edges.
The clean build of release 1.4 (commit d915b85) gave its 365 again, and
its placement and tree databases and its global route DEF were equal to
the released ones byte for byte.

1. Thread count
===============

The global route stage was run on one tree database of each build at
every thread count in the following table. The figures are of the first
route (its final congestion report). The last route is the incremental
route after the stage's repairs.

============ ============ ======= ================================ ====== =========== =====
Database     Threads      First   M2 / M3 / M4 / M5 / M6 / M7      Extra  Wire length Last
                          route                                    rounds um          route
============ ============ ======= ================================ ====== =========== =====
0949e92      4, 6, 7, 8   1,563   185 / 164 / 275 / 227 / 428 /    3      1,194,327   664
                                  284
d915b85      1 to 8       365     28 / 51 / 73 / 50 / 98 / 65      7      1,214,787   283
============ ============ ======= ================================ ====== =========== =====

The router wrote the same congestion report and the same route guide at
every count on each database. Neither route stopped at the limit of 30
rounds. Started from the stitched chain list (section 2), the tree stage
gave the same database at 4, 6, 7 and 8 threads on the 0949e92 placement,
and the release's own tree DEF at 4 and 7 threads on the release
placement. The thread count moves nothing in these stages.

2. Where the figure moves
=========================

The tree stage reads the scan chain list (``build/flow/scan/chains.txt``)
that the stitch writes after global placement, reorders the chains along
the clock leaves in ``flow/scan_reorder.tcl``, and writes the new list into
the same file. A second tree stage in a build folder that has already run
one starts from the reordered list, and finds a slightly different order.
The repair after the tree then sees a few more or fewer failing
endpoints, and its buffers and the detailed placement that follows move
many cells.

By its build log, run t03's figure of 347 at 7 threads came from such a
second tree stage on the same placement: its stitched chains read as in
the clean build (71,599 um, 15,379 leaf changes), its reordered chains did
not (40,117 um against 40,103). By theirs, run t01's 318 and run t02's 334
were routed at 8 threads, and the placement of t02 gave 334 at 7 threads
as well. The tree stage was run again here, each time in the same folder
and so from the list left by the run before, with the results in the
following table.

========= ================ ======= ========= ======= ====== ======
Placement Tree stage       Threads Reordered Cells   First  Last
                                   chains um         route  route
========= ================ ======= ========= ======= ====== ======
0949e92   clean build      8       40,103    87,348  1,563  664
0949e92   second           7       40,117    87,649  336    297
0949e92   third            4       40,122    87,587  352    283
0949e92   fourth           6       40,120    87,492  353    320
0949e92   fifth            8       40,122    87,587  352    283
d915b85   clean build      8       39,206    86,243  365    283
d915b85   second           4       39,203    86,650  347    260
d915b85   third            6       39,226    86,504  356    285
d915b85   fourth           7       39,219    86,937  421    402
d915b85   fifth            8       39,229    86,518  502    437
========= ================ ======= ========= ======= ====== ======

The cells are the components of the tree database's DEF. With the
stitched list copied back before each run, the tree stage gave the clean
build's database at every count, as in section 1.

3. Why the clean build reads 1,563
==================================

The router's extra rounds ended on the clean 0949e92 database after the
third, with the overflow still falling by about a third a round. The
databases of the second to fifth tree stages, which hold some 140 to 300
cells more, ran seven rounds. The overflow after the main routing and
after each extra round is given in the following table.

====================== ======= ======= ======= ======= ===== ===== ===== =====
Database               Main    1       2       3       4     5     6     7
====================== ======= ======= ======= ======= ===== ===== ===== =====
0949e92, clean build   7,933   4,106   2,420   1,563
0949e92, second tree   7,944   4,029   2,380   1,407   936   631   450   336
d915b85, clean build   10,392  5,602   2,799   1,600   1,017 715   488   365
====================== ======= ======= ======= ======= ===== ===== ===== =====

The router gives no reason for the end of its rounds, and a higher limit
(100) or the router's default limit ended the clean 0949e92 route after
the same third round. Routed without timing weights, the same database ran
seven rounds to 319 tracks (the release database to 395). The round at
which the router ends is therefore what a change of a few hundred cells
moves, and a route that ends after three rounds reads four times the
overflow of its neighbours. ``tools/README.rst`` (section 8) records this
for the router.

4. Where the 1,563 tracks lie
=============================

``scripts/congestion_map.py`` on the first route's report, with the tree
database's DEF, places the tracks as in the following table, beside the
second tree stage of the same placement and the release.

=============================== ==== =========== ============ =========
Place                           Dir  0949e92     0949e92      d915b85
                                     clean 1,563 second 336   clean 365
=============================== ==== =========== ============ =========
East queue pair's pin channel   V    313         32           82
East region                     H    310         74           30
Over queue SRAM 1               H    279         100          81
Queue region                    H    182         20           43
West queue pair's pin channel   V    146         44           23
Outside the regions             H    131         24           22
Over queue SRAM 2               V    123         30           43
West region                     H    60          10           34
Over other macros                    19          2            7
=============================== ==== =========== ============ =========

The places are those of run t05 in every case: the write and read data of
queue SRAMs 2 and 3 in the east channel, the response line data
(``u_response.r1_data_q``) and request data in the east region, most of
them in its north band, and the write data of SRAMs 0 and 1 over SRAM 1, where M6 is the
one horizontal layer open. The 1,563 holds three to ten times the tracks
of its neighbour in each place and no new place. Of its 1,359 markers
1,186 lie one track over the adjusted capacity and three lie four over,
and after the third round no gcell edge was short of real tracks. Detailed
routing of the 1,563 database went from 10,553 violations in its first
iteration to none in its seventh (by the release build's log, the release
base went from 10,691 to none in its sixth).

No placement stands at a routability edge here, and no placement change
follows. Two changes to the flow are proposed and were not made. The
stitch should write its list to a file of its own that the reorder reads,
so that a tree stage run again gives the clean build's database. A first
route that ends after four extra rounds or fewer, with the overflow still
falling, should be read as a stop of the router, not as a figure of the
placement, and the placement judged again on a rebuilt tree or on the
untimed route of the same database.

5. Not run
==========

No route at 10 or 12 threads was made, since jobs on this machine run at
8 threads at most, and the figure of 349 tracks at 12 threads in the
release's work was not repeated. Only the clean 0949e92 database was
taken through detailed routing, and no sign-off or timing was read on any
of these databases. The router's reason for ending
its rounds is not printed and was not found. Whether the reorder, run
again, also changes setup or hold at sign-off was not checked.
