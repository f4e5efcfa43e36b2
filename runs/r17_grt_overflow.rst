.. ===========================================================================
.. r17_grt_overflow.rst: where the global route of r17 overflows
.. ===========================================================================

===============================================
r17: global-route overflow that routing clears
===============================================

Global routing of r17 left 184 overflowing tracks on 183 gcell edges, while
detailed routing of the same database ended with no violation. The logs and
congestion reports of r17 were read to find where the overflow lies and why
the detailed router clears it. Nothing was run again.

Cause
=====

The global router counts the capacity of a gcell edge after the ASAP7
platform's layer adjustment of 0.25 on M2 to M7, so it offers three quarters
of the tracks. Every overflowing edge exceeds that figure by one or two
tracks, and none is full::

    [INFO GRT-9010] 183 gcell edges exceed the adjusted capacity by 184 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (101.5, 132.2) (103.7, 134.5) um: 107% of what detailed
    routing can fill; 0.6% of the die is above 100%.

The final congestion table puts 164 of the 184 tracks on the horizontal
layers, and 122 on M6 alone::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              865720        170737           19.72%             1 /  0 / 16
    M3             1293036        368642           28.51%             0 /  1 /  5
    M4              970860        359688           37.05%             2 /  0 / 26
    M5             1003141        231066           23.03%             0 /  1 / 11
    M6              765325        324525           42.40%             1 /  0 / 122
    M7              767499        217998           28.40%             0 /  1 /  4

The congestion report (``congestion.rpt``) lists each overflowing edge with
its gcell and nets, but not its layer. A queue SRAM blocks M1 to M4, so over
an SRAM only M6 runs horizontally, and every such edge reads
``capacity:6 usage:7``: a 0.57 um gcell crosses 8 M6 tracks at the 0.064 um
pitch, of which the router counts 6. Elsewhere the layers were taken from the
route guides of r17 on the same edges. The edges fall into five places, as
the following table gives.

================================== ============== ===== ======
Place                              Layers         Edges Tracks
================================== ============== ===== ======
Over ``u_queue_ram_2``             M6             92    92
Die margin below ``u_queue_ram_2`` M2, M4, M6     30    35
North band over lanes 4 to 7       M2, M4, M6     23    25
West pin channel                   M3, M5, M7     16    16
Over ``u_queue_ram_1``             M6, M3, M5     16    16
Total                                             177   184
================================== ============== ===== ======

Over ``u_queue_ram_2``, 75 of the edges lie in the last 5 um before its east
pin edge and 17 at its west edge. Over ``u_queue_ram_1`` they lie in the
first 5 um from its west pin edge. The margin is the 2.16 um strip between
the die edge and the core below ``u_queue_ram_2`` (x 202 to 235 um). The
north band part spans x 89 to 143 um and y 108 to 149 um, holds the tightest
area and one vertical edge, and the channel part lies between
``u_queue_ram_0`` and 1 at y 27 to 35 um.

The two places over the SRAMs carry 105 of the 122 M6 tracks. Their nets are
the write data of the queue SRAMs and the hold-buffer chains in front of
those pins. Both SRAMs of the east pair face the channel east of
``u_queue_ram_2``, and most cells on these nets stand west of that SRAM at
its height, so their wires cross it on M6 and fan in just before its pin
edge, and the margin below it serves as a second way round. The pin channels
also hold 1,591 of the 1,949 hold buffers on the ``wd_in`` pins (905 west,
686 east): the soft blockage keeps the channels clear in global placement
only, and the hold repair after the tree and after global routing places its
buffers there, near the pins.

Why detailed routing clears it
==============================

Each overflowing edge lacks at most two tracks against the adjusted
capacity, while the quarter held back is at least two tracks on every layer
of a gcell edge. The repair after global routing and the incremental route
left 113 tracks on 113 edges (``congestion_post_repair_timing.rpt``), with
the same places over and below ``u_queue_ram_2`` at the top. Detailed
routing started from 10,898 violations, 7,234 of them M2 spacing, and
reached none in its sixth iteration, as the following table gives.

================================= ===================================
Step of r17                       Figure
================================= ===================================
Global route                      184 tracks over
After repair, incremental route   113 tracks over
Detailed route, iteration 0       10,898 violations (351 M6 shorts)
Detailed route, iteration 6       0 violations
================================= ===================================

No change followed. The overflow stays in the run table as the global router
reports it.

Not checked: the layer of each overflowing edge is inferred, since the report
gives none and the route guides were written after the incremental route, so
they show the routing of the 113-track state. No congestion map was rendered.
The reports ``congestion-10.rpt`` to ``congestion-25.rpt`` in the same folder
are older than r17 and were not used.
