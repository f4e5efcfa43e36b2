.. ===========================================================================
.. t05_queue_pair_registers.rst: global-route overflow and the queue pairs
.. ===========================================================================

=====================================================
t05: global-route overflow and the queue pairs' flops
=====================================================

The clean build of commit 02453c6 (run t04) ended its first global route
with 503 tracks over the adjusted capacity, against the target of 427. This
run reads where the overflow lies, finds its cause, and tries three
placements of the queue pairs' registers. Each attempt starts from the
synthesized netlist of commit 02453c6 and runs the flow from the floorplan
through global route at 8 threads, the thread count of every release
build; the figure depends on the count (run t04). Each figure below is from
the attempt's own ``5_1_grt.log``.

The overflow is counted against the capacity after the platform's 25%
layer adjustment, as in runs r17 and m03. The first route's final
congestion report (GRT-0096) is the figure of the target, as in release
1.2. The flow routes again, incrementally, after its repairs; that last
route's figure (GRT-9010 of the last call) is given beside it, since its
guides are the ones that detailed routing takes.

Cause
=====

``scripts/congestion_map.py`` on the t04 base (commit 02453c6) put the
largest places of overflow over queue SRAM 1 (169 tracks, almost all on M6
within 5 um of its west pin edge) and in the two pairs' pin channels
(98 tracks in the east channel and 78 in the west, on M3 and M5). The nets
there are the write data of SRAMs 0 and 1 (``wd_in``), with the read data
of the east pair in its channel.

The write data comes from the input stage's entry 0 (``first_index_q`` and
``first_data_q``; each half of 256 bits writes one SRAM of a pair). A
layout query on the placed database (``3_place.odb``) traced each
``wd_in`` pin back through its inverter to its flop: the west pair's
writers stood from x = 6 to 123 um, median 92 um, and from y = 3 to 66 um,
median 28 to 33 um. They follow their scheduler pins, which lie along the
south edge from x = 3 to 138 um, so half of them stand east of SRAM 1 near
the south edge. Their write data then crosses SRAM 1 from the east on M6,
the one horizontal layer open over a queue SRAM, and every such net turns
into the pin channel at the height of its pin: the nets converge on the
few M6 tracks beside the pin edge at y = 26 to 35 um, where the markers
lie. The east pair's read registers had no region of their own (the west
pair's have had one since release 1.3), so its read data also climbed its
channel to wherever its flops stood.

Attempts
========

==== ================================================ ========= ========= ======== ============
Run  Placement of the queue pairs' flops              First     Last      Placed   WNS at
                                                      route     route     density  global route
==== ================================================ ========= ========= ======== ============
t04  West read registers above the west channel       503       362       0.627    +13.2 ps
     (release 1.3's region); writers free
A    Read registers of both pairs above their          431       331       0.626    +11.0 ps
     channels; writers free
B    West read registers above the channel; the west   900       816       0.636    +10.6 ps
     writers inside the pin channel (its soft
     blockage lifted for the first placement)
C    As B, for both pairs                              914       not kept  not kept not kept
D    Read registers of both pairs above their          365       283       0.621    +3.2 ps
     channels; writers held at the places that the
     floorplan's queue region gives them in the
     first placement, north of each pair
==== ================================================ ========= ========= ======== ============

The overflow is in tracks over the adjusted capacity; the placed density
is the project's channel density of ``3_3_place_gp.def`` (limit 0.66), and
the slack is the flow's setup slack at 900 MHz after the global route's
repairs. The refactored placement script with the t04 settings gave the
t04 figures again to the track (503 and 362), so the attempts differ only
in their settings.

Attempt A removes the read data's climb in the east channel, and the
overflow over SRAM 1 falls from 169 to 95 tracks, but the writers still
stand by their pins: 431 tracks.

Attempts B and C put the writers beside the SRAM pins that they drive.
Their inputs, clock and chain nets then leave the channel instead, and the
channel overflows on M3 and M5 (211 tracks in the west channel alone, 275
with M6 at its mouth), as the open channel did in run r09. Both were
dropped.

Attempt D keeps each pair's writers in the queue region north of the pair,
where the first placement puts them beside the read registers. Their
write data comes down beside the read data, and none crosses a queue SRAM
from the south edge; the scheduler nets cross instead, from the south edge
pins to the flops, and spread over the whole height of the macro and the
die. The first route ends with 365 tracks (M2 28, M3 51, M4 73, M5 50,
M6 98, M7 65), within the target of 427; the last route with 283. Its
places: the east pair's channel 82 tracks (M3, M5), over SRAM 1 81 (M6,
with 14 vertical), the queue region 43, over SRAM 2 43 (M5, M7), the
north band of the west and east regions 64 (M2, M4, M6). Every marker is
one to four tracks over the adjusted capacity, and none over the real one.

The readies' half-period path from the core reset synchronizer to
``axil_awready`` stays the worst path at the global route (+3.2 ps, against
+13.2 on t04); it is timed again on the routed and extracted layout by the
sign-off command (below).

Attempt D is the flow's setting (``PLACE_QUEUE_READ_PAIRS = west east``,
``PLACE_QUEUE_WRITES = 2`` in ``flow/config.mk``); the other modes stay in
``flow/place_global.tcl`` to repeat attempts B and C.

Attempt D to the end
====================

Attempt D was taken through routing, the ECO stages and two partial runs
of the sign-off command (``--only slack,electrical``; no sign-off) on its
own build. Both passed:

================================= ============ ============
Figure                            800 MHz      900 MHz
================================= ============ ============
Setup, SS, both modes             +74.5 ps     +46.5 ps
Hold, FF, both modes              +4.0 ps      +4.0 ps
================================= ============ ============

The ECO stages touched 182 nets in all (8 by ECO A, with 2 spares). ECO A
costs 17.1 ps at 900 MHz by the project's ``eco_a_cost`` check (the base's
worst +41.3 ps against +24.2 ps through ECO A's nets to
``u_tracker.slot_free_q[0]``, with the flow's extraction).
