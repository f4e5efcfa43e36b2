.. ===========================================================================
.. r18_recovery.rst: memory clock gates and hold buffers at their causes
.. ===========================================================================

=====================================================
r18: memory clock gates and hold buffers at causes
=====================================================

Run m01 put 77.5 of release 1.0's 114.5 mW into the memory clock pins and
traced the 18,220 hold buffers to four causes: a 12 ps flow margin bought
with BUFx2 and BUFx4 cells of about 15 ps, scan chains ordered before the
clock tree, input paths whose registers sit about 25 ps behind the mean
clock arrival, and the memories' 50 ps hold requirement. Run r18 takes
every fix that the records justify in one flow run, from synthesis to GDS
at eight threads, on the RTL with the memory clock gates (commit eafc0ae).
The clean-checkout sign-off run s05 rebuilt the same database.

Changes
=======

The changes of the run are listed in the following table. No constraint
changed.

=================================== =====================================================
Change                              Script
=================================== =====================================================
Memory clock gates, one a pin       ``rtl/gsu_lane_bank.sv``, ``rtl/gsu_queue_ram.sv``
Gates beside their macros           ``flow/memory_gates.tcl``, before the tree
Chains reordered after the tree     ``flow/scan_reorder.tcl``, in ``flow/cts_post.tcl``
HB1xp67 to HB4xp67 for hold only    ``flow/hold_cells.tcl``, repair after the tree and
                                    at global route
Flow hold margin 12 ps to 0 ps      ``flow/config.mk``
Hold repair on the routed design    ``flow/hold_repair.tcl``, to 5 ps on extracted wires
Hold repair of failing ends only    ``tools/flow.mk``
=================================== =====================================================

The trial runs that set these values were full flows with the memory gates,
judged by the sign-off command's slack check alone. Allowing the delay cells
and repairing after routing to 3 ps left +0.98 ps of sign-off hold, because
the flow's own hold figure on scan-in paths reads about 3 ps higher than
the sign-off's, so the routed repair aims at 5 ps (+2.7 ps at sign-off).
Allowing only HB3 and HB4 did not lower the count, because the repair
places one cell for each failing end and fills with BUFx2 where HB1 would
have served. Without the option that pads failing ends only, the repair at
global route gave 2,215 buffers to 17 failing ends. A pair of runs that
differed only in the chain order gave 7,133 and 4,898 hold buffers, of
which 2,827 and 135 on scan-in paths.

Scan chains
===========

The reorder visits each clock's flops cell by cell along a short route, at
a cost of the step's length plus 2 um for each ps by which the capture
clock is later than the launch clock beyond 6 ps (with 5.5% of both
branches below their split point for derate) and 0.5 um for a change of
leaf. The flow log gives::

    scan: as stitched, 21023 steps, 47829 um, 15041 leaf changes, 7560 to a later clock
    scan: as stitched, scan-in hold slack below 0/5/10/20 ps: 356/1927/5586/12882, worst -12.8 ps
    scan: core_clk, 16 chains of 1302 to 1303 flops
    scan: reordered, 21023 steps, 41256 um, 6666 leaf changes, 3255 to a later clock
    scan: reordered, scan-in hold slack below 0/5/10/20 ps: 7/42/363/5522, worst -4.5 ps

Hold buffers
============

The target of 9,110 was derived class by class from m01. Scan-in pins keep
only the steps to a later clock that the reorder cannot avoid, a few
hundred. An input bit needs about 50 ps, one or two delay cells of 25 to
45 ps instead of three buffers, about 3,300 for the 1,600 bits that m01
found buffered. An SRAM pin needs about 40 ps over its clock-to-output, one
delay cell for each of about 1,330 pins. Register to register stays near
100. That sums to about 5,100. The following table gives ``make
placed_breakdown`` on both databases.

=================================== ========= ========= ============
Class                               1.0 (r17) r18       Derived
=================================== ========= ========= ============
SRAM and register-file input pins   2,561     1,355     1,330
Scan-in pins                        9,197     135       few hundred
Input-port paths                    6,204     3,319     3,300
Register to register                258       89        100
Hold buffers                        18,220    4,898     5,100
=================================== ========= ========= ============

Of the 4,898, the repair after the tree placed 2,786, the repair at global
route 1,786 and the routed repair 326 (385 cells changed, 769 nets routed
again). The setup calls of the first two repairs also mend hold where they
find it, with the delay cells still barred, so about 2,700 of the hold
buffers are BUFx2 and BUFx4. The input-port class is 1,269 on
``l1_rsp_data``, 975 on ``sch_index``, 906 on ``sch_data`` and 169 on the
other scheduler fields.

Earlier clock at input registers
================================

``scripts/input_registers.tcl`` measured on r18, for the registers behind
each port group, the worst setup slack of the input path at SS and the
worst hold slack of every path that each register launches at FF. The
following table gives the result in ps.

================= ========== =========== ========== ========== ==========
Group             Registers  Input setup Launched   Launched   Registers
                             (worst)     hold worst hold 10%   with 20 ps
================= ========== =========== ========== ========== ==========
``l1_rsp_data``   512        624.3       9.7        17.7       392
``l1_rsp_rid``    5          698.9       22.1       22.1       5
``l1_rsp_valid``  1          698.5       46.1       46.1       1
``l1_rsp_fault``  1          710.9       25.4       25.4       1
``sch_index``     1,024      709.1       5.5        17.8       859
================= ========== =========== ========== ========== ==========

Setup allows an earlier clock everywhere. Of the ``l1_rsp_`` registers, 399
could take 20 ps earlier without a new buffer on the paths that they launch,
mostly ``rsp_data_q`` to ``r1_data_q``. The
``sch_index`` registers feed the queue SRAMs, whose write-data pins need
the 50 ps hold, so an earlier clock there moves buffers to those pins. The
step was not taken in this run: the tree builder sets no per-register
latency, a register taken to a higher tree level changes the leaf loads,
and the target is met without it. It stays an open recovery of up to about
one buffer per ``l1_rsp_data`` bit.

Memory clocks
=============

The clock-tree check counts the 36 memory pins among the ``core_clk``
sinks. The following table gives its result with the flow's extracted
parasitics.

========= ========= ========= ======== ===================
Corner    Sinks     Min ps    Max ps   Memory pins (ps)
========= ========= ========= ======== ===================
slow      20,880    297.5     342.3    302.7 to 323.3
typical   20,880    227.6     260.1    235.5 to 246.4
fast      20,880    189.8     217.4    198.8 to 206.2
========= ========= ========= ======== ===================

Skew is 44.9 ps at SS (42.4 ps in 1.0). Each memory pin arrives 66 to
73 ps after its gate's clock pin at SS (32 ps at FF), and the tree feeds the
gates early by that much. ``make memory_timing`` gives the memory figures
on the routed database. The following table gives the worst of each.

=================================================== ===========================
Figure                                              Worst
=================================================== ===========================
Gate enable setup (SS)                              +170.4 ps, lane bank ``rclk``
                                                    gates from ``cmp_slot_q``
Hold at the memory inputs (FF)                      +3.0 ps
Read path, queue SRAM to the address lanes (SS)     +120.6 ps, ``u_queue_ram_2``
Read path, lane bank to writeback (SS)              +848.0 ps, ``u_bank_6``
Clock after the common point, memory side           235 um, 206 ps (SS), 5 cells
Clock after the common point, register side         216 um, 166 ps (SS), 5 cells
Reconvergence credit, hold / read                   9.2 to 16.7 ps / 14.5 to 27.7 ps
=================================================== ===========================

Most memory pins split from their registers' clock at the first buffer
after the root, so about 200 ps of each clock path is unshared and carries
the derate; the read paths of ``u_queue_ram_0`` and ``_1`` split at a leaf
three cells above the pins.

Area and routing
================

The following table compares the final databases.

=================================== ============ ============
Figure                              1.0 (r17)    r18
=================================== ============ ============
Placed cells without taps           93,024       79,650
Cell area (with macros)             22,477 um2   21,467 um2
Utilization with taps               52.09%       49.75%
Global-route overflow               184 tracks   276 tracks
Global-route wire length            1,165 mm     1,197 mm
Routed wire length                  968 mm       996 mm
Router violations                   0            0
=================================== ============ ============

Routed wire rose 2.9%. The matched pair of chain orders put 0.6% of it on
the reorder, whose flop-to-flop estimate fell 14% while the 32 wires to the
scan ports lengthened. The rest came with the new netlist's placement and
was not split further. The overflow rose from 184 to 276 tracks, and
detailed routing cleared it in both, so its place was not mapped.

Channel density
===============

The channel-density check of the placed DEF fails in release 1.1, which
first showed in the project checks of run s05::

    worst vertical cut at 144.16 um: 2864 nets, 3745 usable tracks, ratio 0.765 (FAIL); centre 2631 / 4008 = 0.656

Release 1.0 gave 0.658 at 100.16 um, with 2,108 nets at 144.16 um. Two
trials at global placement, judged by the same check, located the cause.
The current flow on the 1.0 RTL gave 0.658 at 100.16 um again, so no flow
setting moved the nets. The 1.1 RTL with the memory gates fixed beside
their macros before the main global placement gave 0.782, so the gates'
own places are not the cause either. The 36 gates change the netlist
enough that the placer finds another solution, with about 700 more nets
of the crossbar and matrix logic across the cuts from 126 to 150 um. The
router still finishes with 0 violations, and the overflow of global routing
rose from 184 to 276 tracks. The miss is listed in ``signoff/pending``; a
placement change that brings these cuts back under 0.70 was not tried.

Not checked
===========

- The earlier clock at the ``l1_rsp_`` registers was measured and not built.
- The memory figures rest on typical-only views and are estimates.
