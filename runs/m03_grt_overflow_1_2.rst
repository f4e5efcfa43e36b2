.. ===========================================================================
.. m03_grt_overflow_1_2.rst: where the 1.2 global route overflows
.. ===========================================================================

=====================================================
m03: global-route overflow of the 1.2 base
=====================================================

The global route of the release 1.2 base ends with 427 tracks over the
adjusted capacity (run r19), against 276 on release 1.1, and the detailed
router still finishes with no violation. This record says where the
overflow lies and why it does not reach detailed routing. It reads the
released build of commit 1b9e28d: the final congestion table of
``5_1_grt.log``, the marker report ``congestion.rpt`` (411 markers), the
detailed routing log and the DEFs. ``scripts/congestion_map.py`` merges the
markers into clusters of touching gcells and names the macro or region
each lies over or beside. The markers carry no layer, so a cluster's layer
follows from its direction (M2, M4 and M6 are horizontal; M3, M5 and M7
vertical) and from the layers that a macro leaves open above it.

By layer
========

The overflow by layer is given in the following table, from GRT-0096.

===== ========== ============ ===================
Layer Direction  Tracks over  Worst gcell edge
===== ========== ============ ===================
M2    horizontal 16           1 track over
M3    vertical   10           1
M4    horizontal 61           2 (one edge)
M5    vertical   11           1
M6    horizontal 299          1
M7    vertical   30           1
Total            427          on 426 gcell edges
===== ========== ============ ===================

By place
========

The places are given in the following table, in um. They add up to the
427 tracks.

=============================================== ==== ======= ====== =========================================
Place (x0-x1, y0-y1)                             Dir  Markers Tracks Main nets
=============================================== ==== ======= ====== =========================================
Over queue SRAM 1 (54.15-87.78, 3.42-49.02)      H    264     264    read data of queue SRAMs 1 and 0,
                                                                     ``sch_data``; at y 26-34 also write data
Die margin below SRAM 1 (54.15-87.78, 0-2.28)    H    43      54     ``sch_data``, ``sch_index``, SRAM 1 read
                                                                     data
North-east corner of queue SRAM 2 (218.9-235.4,  V    24      25     SRAM 2 read data, ``wb_data``
34.8-48.5)
East queue pair's channel (235.6-254.7,          V    23      23     write and read data of SRAMs 2 and 3
33.6-49.0)
North band, regions west and east (131.7-169.9,  H    28      31     response line data, request data
103-141)
Queue region, west channel, bank 7               mix  28      30
=============================================== ==== ======= ====== =========================================

The SRAMs block M1 to M4, so M6 is the one horizontal layer open over a
queue SRAM. A 0.57 um gcell spans eight to nine M6 tracks at the 0.064 um
pitch, of which six remain after the 25% adjustment and the grid's straps.
So every marker over SRAM 1 is an M6 marker, and they make 264 of the 299
M6 tracks. Of them 178 lie within 5 um of the macro's west edge, where its
pins face the pair's channel, and 86 within 5 um of its east edge; none lie
in the middle. Most of SRAM 1's read data goes to the operation queue's
read registers east of the macro (211 of its 256 read nets in the 1.3
placements), so those nets cross the macro. The tightest area of the die
(GRT-9011, 106% of what detailed routing can fill) is at (165.3, 124.3) to
(167.6, 126.5) um in the north band, not over the SRAM.

Why the router finishes clean
=============================

The platform's global-route script reduces the capacity of every routing
layer by 25% (``set_global_routing_layer_adjustment`` M2-M7 0.25), and M6
loses 32.6% in all with the straps. The overflow is counted against that
reduced capacity. The global router stops its extra rounds once no gcell
edge is short of real tracks: every one of the 426 edges is one track over
(one M4 edge two), and the log says so::

    [INFO GRT-9010] 426 gcell edges exceed the adjusted capacity by 427 tracks; all have free tracks.

The detailed router uses the held-back tracks. Its violations fall from
9,912 (279 of them M6 shorts) to 2,640, 885, 318, 154 and 0 at the fifth
optimization round, and stay at 0 to the end::

    [INFO DRT-0199]   Number of violations = 0.

On the routed DEF, at x = 55.0 um over SRAM 1, 35 of the 82 gcell rows
carry seven to nine M6 wires, above the adjusted six.

The figure is not a fixed property of a placement: the router's result at
the stop depends on its thread count. On one release 1.3 placement the
global route read 425 tracks at 4 threads and 487 at 8, the flow's count.

What was not checked
====================

The layer of a marker is inferred from its direction and the macro's
blocked layers, not read from the route guides, and the 35 M6 tracks
outside SRAM 1 and the split of the vertical tracks between M5 and M7 were
not resolved. No global-route log of release 1.1 was kept, so its 276
tracks could not be split by layer.
