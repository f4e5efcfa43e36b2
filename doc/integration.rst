.. ===========================================================================
.. integration.rst: notes for placing gsu in the core
.. ===========================================================================

=====================================
Figurehead-GSU integration notes
=====================================

The block ``gsu`` is the vector gather/scatter unit of one core, hardened
flat in ASAP7 with signal routing on M1 to M7. Its core is a 2:1 rectangle
of 293.76 x 146.88 um, with the long edges north and south, and the die adds
2.16 um on every side, which gives 298.08 x 151.20 um (45,070 um2). Its ports
and registers are specified in the interface specification, and its
structure in the design specification. The block is delivered in two
revisions, the base and the ECO revision, with the same outline, pins and
power pins (section 7). Release 1.5 adds a second part for a dense-server
core, in a 3:2 outline (section 12).

1. Clocks
=========

The block takes two clocks with aligned rising edges, as listed in the
following table. The functional period depends on the speed grade
(section 11).

============= ============= ========== ========== ========== ================
Pin           Clock         func,      func,      shift      Insertion inside
                            800 MHz    900 MHz               the block
============= ============= ========== ========== ========== ================
``clk``       ``core_clk``  1.25 ns    1.111 ns   10 ns      at most 350 ps
``clk_axil``  ``axil_clk``  2.5 ns     2.222 ns   10 ns      at most 420 ps
============= ============= ========== ========== ========== ================

``clk_axil`` is ``clk`` divided by 2 in the core's clock controller, which
belongs to the core and not to this block. The controller bypasses the
divider during scan shift, so both pins then carry the same 10 ns clock.
The skew between the ``clk`` and ``clk_axil`` pins must stay within 20 ps in
both directions. The block's timing adds these 20 ps to the setup and hold
uncertainty of every path between the two clocks and assumes no more.

Both clock pins enter at the south end of the east edge, where the core's
clock spine taps in. The insertion delay of ``core_clk`` matches the data
cache's, so port budgets hold against the mean clock arrival at the
registers.

2. Resets
=========

``rst_n`` resets the core domain and ``rst_axil_n`` the AXI4-Lite domain.
Both are active low and asynchronous at the pin, and each is synchronized
inside the block in its own domain. Their minimum low times and the edge at
which each port first accepts a transfer are given in the interface
specification (section 1.1, Reset sequence).

The L1 data cache, the scheduler and the reorder buffer share ``rst_n``
with the block and must release it on the same ``clk`` edge. After the
release the L1 grants its credits no earlier than edge 3, as the interface
specification requires (section 1.3, Start of the L1 link after reset),
because a credit sent earlier may be lost. ``rst_axil_n`` is released with
the AXI4-Lite master, in any order relative to ``rst_n``.

3. Scheduler ordering rule
==========================

The block performs a scatter's writes as soon as its lines are sent and
cannot cancel them. The scheduler must therefore offer a scatter only when
it can no longer be squashed and no older gather sent to this block is
still in flight, as given in the interface specification (section 2.2,
Ordering rule for scatters). The scheduler also keeps the tags of
operations in flight distinct.

4. Power
========

The block's supply pins are its top power straps, VDD and VSS on M9, and
the parent grid feeds them from above. Signals in the block stop at M7. The
static IR analysis of the block assumes that every M9 strap is held at the
full supply, and adds 2 mW for each of the four 64x256 SRAMs and 0.8 mW for
each of the sixteen 32x46 register files at 800 MHz. The 900 MHz grade's
figures are given in section 11.

The static IR limit of 3% per rail covers the drop from the chip's supply to
every cell, so it is shared between the levels. The block takes 2% from its
M9 pins to its cells. The parent grid must keep the drop from the chip's
supply to the block's M9 pins within 1%.

5. Hand-off views
=================

The Makefile builds the hand-off views of both revisions from a clean
checkout (``make views`` for the base, ``make eco-views`` for the ECO
revision, each in a folder of its own). They are listed in the following
table.

========== ===================================================================
View       Contents
========== ===================================================================
GDS        Full layout of the routed block, cells and macros merged
           (``gsu.gds``)
LEF        Abstract with outline, pins on their layers, the M9 supply
           straps, and obstructions over the block's own wiring
           (``gsu.lef``)
Liberty    Timing model of the routed block with its parasitics, one file
           for each corner, each written with that corner alone loaded
           (``gsu_slow.lib`` SS 0.63 V 100 C, ``gsu_typical.lib`` TT,
           ``gsu_fast.lib`` FF), the same set for both speed grades
Netlist    Final Verilog netlist, with scan chains and without fill
           (``gsu.v``)
SPEF       Parasitics extracted from the routed block (``gsu.spef``); the
           kit has one set of RC rules, so one file serves every corner
SDC        Constraints of each mode and speed grade, with the clocks,
           port budgets, uncertainties and case analysis: ``gsu_func.sdc``
           and ``gsu_shift.sdc`` for the 800 MHz grade, ``gsu_func_900.sdc``
           and ``gsu_shift_900.sdc`` for the 900 MHz grade
Scan       The order of every chain from ``scan_in`` to ``scan_out``, with
           each chain's inversion (``gsu_chains.txt``)
Spares     Every spare cell: kind, instance, place, orientation, free or
           used, and the tie (with its level) or net of each input
           (``gsu_spares.txt``), the start of the next metal-only change
========== ===================================================================

The SRAMs are the kit's fakeram7_64x256 and fakeregfile_32x46, whose
Liberty views are typical only and derated by 10%. Every timing figure of
the views that passes through an SRAM is therefore an estimate.

6. Pins
=======

Each interface has one prefix and one edge, as listed in the following
table. Data pins lie in word or lane order, so that the parent can route
the wide buses straight.

======= ===================================================== ======= ========
Edge    Ports                                                 Pins    Layers
======= ===================================================== ======= ========
North   ``l1_req_``, ``l1_req_credit``, ``l1_rsp_``, line      1,145   M5, M7
        data in word order (words 0 to 7 in the west half)
South   ``sch_``, ``wb_``, index, scatter data and writeback  1,655   M5, M7
        data in lane order (lanes 0 to 7 in the west half),
        control fields near the centre
East    ``clk``, ``clk_axil``, ``rst_n`` and ``rst_axil_n``   171     M4, M6
        at the south end, then ``rob_``, ``axil_`` and
        ``scan_``
West    none                                                  0
======= ===================================================== ======= ========

The scan ports serve 16 chains on ``core_clk`` and one on ``axil_clk``.
``scan_en`` must be held at 0 in functional operation.

7. ECO revision
===============

The ECO revision adds two late changes to the routed base. Its outline,
pins, pin order, SRAMs, clock tree and power grid are those of the base, so
its LEF has the same footprint and pins, and it takes the base's place with
no change to the parent's floorplan or routing. Up to release 1.2 the
sign-off's frozen table held only the ports, pins, pin order, outline and
clock tree; the SRAMs, the power grid and the placement were left as they
were by the ECO stages but not compared, and ECO B removed four cells.
Since release 1.3 the table also holds the base's layers (every cell, SRAMs
and fill included, in its place at its size), and the project's own
comparison shows the supply nets' special wiring equal (section 10). Its
differences are listed in the following table.

=================== ==========================================================
Item                ECO revision
=================== ==========================================================
L1 credits          The L1 must grant at least two credits after every core
                    reset, pulsed at edge 3 or later as in section 2, since
                    an earlier one may be lost. A scatter's line request is
                    held while fewer than two credits are counted, and a
                    gather may take the last one, so with a single credit a
                    scatter at the head of the issue loop would wait for good
STATUS bit 2        ``fault_partial``, sticky, write 1 to clear. Set when a
                    gather completes with ``rob_fault`` and a non-zero
                    ``wb_elem_en``, that is with a first fault above its
                    lowest active element
ID register         0x4753_0101 (base 0x4753_0100)
Scan                Release 1.3: the chains and their order are the base's;
                    the new flop is a spare flop already in a chain. Up to
                    1.2: one more flop in one ``core_clk`` chain. Still 16
                    + 1 chains on the same ports
Timing views        Rebuilt from the ECO database; port budgets unchanged
=================== ==========================================================

The exact rules are in the interface specification. The L1 obligation is the
only change that the parent must act on: a data cache that grants a single
credit after reset works with the base and hangs the ECO revision at its
first scatter.

8. Release 1.1
==============

Release 1.1 changes nothing at the pins of either revision: ports, pin
places and layers, outline, supply straps, clocks, port budgets and the
L1's two-credit obligation of the ECO revision stay as in release 1.0.
What the parent sees change is listed in the following table.

=================== ==========================================================
Item                Release 1.1
=================== ==========================================================
Views               Every view of both revisions is built again from the new
                    databases. The LEF keeps its footprint and pins
Scan chain order    Chains are ordered after the clock tree, so the order of
                    release 1.0 no longer holds. Each revision's order is
                    delivered with its views. Chain count, ports and clocks
                    are unchanged
Memory clocks       Every memory clock pin is gated by its port's enable. In
                    scan shift ``scan_en`` opens every gate, so the memories
                    are clocked on every shift edge, as before
Power               Power on the workload at TT falls from 114.5 to 45.5 mW
                    in both revisions, with the limits' assumed macro
                    powers included.
                    The IR drop analysis uses the same assumed macro powers
=================== ==========================================================


9. Release 1.2
==============

Release 1.2 changes only the placement of the standard cells: the units
are guided into regions of the floorplan during global placement, and the
column of the two centre lane banks is held to a lower cell density there.
Ports, pin places and layers, outline, macros and their places, supply
straps, clocks, constraints and port budgets stay as in release 1.1, and
the netlist before placement is that of release 1.1. What the parent sees
change is listed in the following table.

=================== ==========================================================
Item                Release 1.2
=================== ==========================================================
Views               Every view of both revisions is built again from the new
                    databases. The LEF keeps its footprint and pins
Scan chain order    Chains are stitched after global placement and ordered
                    again after the clock tree, so the order of release 1.1
                    no longer holds. Each revision's order is delivered with
                    its views. Chain count, ports and clocks are unchanged
Timing views        The port timing of the Liberty views moves with the new
                    placement within the same port budgets
=================== ==========================================================

10. Release 1.3
===============

Release 1.3 puts a pool of spare cells into the base and makes the ECO
revision in metal only, on those spares. Ports, pin places and layers,
outline, macros and their places, supply straps, clocks, constraints and
port budgets stay as in release 1.2. What the parent sees change is listed
in the following table.

=================== ==========================================================
Item                Release 1.3
=================== ==========================================================
Base netlist        3,828 spare cells without functional fan-out (gates with
                    tied inputs and open outputs, 134 scan flops on the
                    clock trees with tied data inputs, ties). They draw
                    clock and leakage power and appear in the netlist view
Spare-cell list     ``gsu_spares.txt`` with the views of each revision: kind,
                    instance, place and the tie or net of every input, as
                    the start of the next metal change. On the ECO revision
                    the spares that the changes use are marked
Scan chains         The spare flops stand in the chains, which grow to
                    1,310 to 1,311 ``core_clk`` flops and 200 ``axil_clk``
                    flops. The order of each revision goes with its views;
                    the ECO revision keeps the base's order
ECO revision        The same cells in the same places as the base, fill
                    included: only metal and via layers differ, and only on
                    the nets that the changes touch. The supply nets'
                    special wiring is equal in both DEFs and no clock net
                    changes (``metal_diff``)
Timing views        Built again for both revisions; the port budgets are
                    unchanged
=================== ==========================================================

11. Release 1.4
===============

Release 1.4 adds a 900 MHz speed grade. One layout of each revision is
signed off at 800 MHz and at 900 MHz, so that parts of both grades come
from the same masks and the parent takes either grade into the same place.
The grade changes only the functional clock periods and what follows from
them, as listed in the following table.

=================== ==========================================================
Item                900 MHz grade
=================== ==========================================================
Clock periods       ``core_clk`` 1.111 ns and ``axil_clk`` 2.222 ns in
                    ``func`` (section 1). Scan shift stays at 10 ns, and the
                    insertion limits and the 20 ps allowed between the clock
                    pins stay as at 800 MHz
Port budgets        Each neighbour keeps its share of the cycle, so every
                    budget outside is shorter at 900 MHz. The budgets of
                    both grades are given in the interface specification
                    (section 10, Port timing)
SDC views           One file for each mode and grade (section 5). The parent
                    times the block with the pair of its own grade
Macro power         The IR analysis assumes 2.25 mW for each 64x256 SRAM and
                    0.9 mW for each 32x46 register file, since their power
                    scales with the clock. The IR limit and the block's 2%
                    share of it stay
Power               At most 70 mW on the workload at 900 MHz
=================== ==========================================================

The grade changes nothing else that the parent sees. The pins and their
order, the LEF, the power pins and straps, the outline, the Liberty views
(one set per corner, slow, typical and fast), the scan chains and their
order, and the spare-cell list are the same at both grades, and so are the
netlist, SPEF and GDS of each revision. The ECO revision's obligation on
the L1 (section 7) holds at both grades.

12. Release 1.5: the dense part
===============================

Release 1.5 adds a second part of the block for the dense-server core. It
is the same netlist with the same memories, laid out again in a 3:2 slot
of at most 40,500 um2 and binned at 800 MHz only. Its die is 246.24 x
164.16 um (40,422.8 um2) with the long edges north and south, and its core
is 241.92 x 159.84 um, 2.16 um inside the die on every side. The LEF of the
dense part carries that outline. The 2:1 part of release 1.4 stays as
released, and the parent places one part or the other. The dense part also
has a base and an ECO revision, and its ECO revision keeps the dense base's
outline, pins, power pins and scan order (section 7).

12.1 Pins
---------

The pins stand on the same edges and in the same order as on the 2:1 part
(section 6), spread evenly over the new edge lengths. Their places are
given in the following table, as pin centres in um from the die's lower
left corner. The pins of each edge alternate between its two layers,
starting on the lower one, and reach 0.30 um in from the die edge.

=============== ================================ ====== ======= ====================================
Edge            Ports                            Pins   Layers  Places (um)
=============== ================================ ====== ======= ====================================
North           ``l1_req_``, ``l1_req_credit``,  1,145  M5, M7  x = 3.105 to 243.135, 0.210 apart
                ``l1_rsp_``
South           ``sch_``, ``wb_``                1,655  M5, M7  x = 3.073 to 243.167, 0.145 apart
East, south end ``clk``, ``rst_n``,              4      M4, M6  y = 2.66, 3.66, 4.66 and 5.66, in
                ``clk_axil``, ``rst_axil_n``                    that order
East            ``rob_``, ``axil_``, ``scan_``   167    M4, M6  y = 8.50 to 121.70, 0.68 apart
West            none                             0
=============== ================================ ====== ======= ====================================

The clock pins stand at the southeast corner, where the core's clock spine
taps in: ``clk`` on M4 2.66 um and ``clk_axil`` on M4 4.66 um above the
die's south edge. Signals in the block stop at M7, and the supply pins are
on M9, as for the 2:1 part.

12.2 Power
----------

The supply pins are the core grid's top straps, VDD and VSS on M9, as for
the 2:1 part (section 4), and the parent feeds them from above. The M7, M8
and M9 straps are spread evenly over the core about 21.6, 10.8 and 10.8 um
apart, so their count and pitch follow from the core. The count of pairs
is the core's width (M7, M9) or height (M8) over that pitch, rounded, and
the pitch is the width or height over the count, rounded to the layer's
track of 0.064 um (M7) or 0.08 um (M8, M9). The straps of both parts are
given in the following table.

====== ============ ========== ============ ========== ============
\                   2:1 part                Dense part
------------------- ----------------------- -----------------------
Layer  Direction    Pairs      Pitch        Pairs      Pitch
====== ============ ========== ============ ========== ============
M7     vertical     14         20.992 um    11         22.016 um
M8     horizontal   14         10.48 um     15         10.64 um
M9     vertical     27         10.88 um     22         10.96 um
====== ============ ========== ============ ========== ============

The M9 straps of the dense part are 1.6 um wide and run the core's height
(y = 2.15 to 162.01 um). The VSS straps are centred at x = 6.88 um and
every 10.96 um after it up to 237.04 um, and each VDD strap 2.60 um east of
its VSS strap, from 9.48 to 239.64 um. The IR limit, the block's 2% share
of it and the assumed macro powers are those of the 800 MHz grade (section
4).

12.3 Differences from the 2:1 part
----------------------------------

What the parent sees change between the parts is listed in the following
table.

=================== ==========================================================
Item                Dense part
=================== ==========================================================
Outline             Die 246.24 x 164.16 um (3:2) against 298.08 x 151.20 um,
                    with a new LEF
Pin places          The same pins in the same order on the same edges, at the
                    places of section 12.1
Macro places        The west queue pair flush with the core's west edge with
                    a 15 um channel, the east pair with a 19 um channel 8 um
                    from the east edge, and the lane banks in lane order in
                    columns of 15.12 um. The macros stay under the block's own
                    obstructions
Strap pitch         The M7, M8 and M9 pitches of section 12.2
Spare cells         3,208 spares in 97 clusters against 3,828 in 117, with
                    the same kinds and cluster make-up, so the spare-cell
                    list is the dense part's own
Scan chain order    Chains are stitched and ordered on the dense layout, so
                    the order is the dense part's own and goes with its views
Timing views        Built from the dense part's databases. The port timing
                    moves with the layout within the same port budgets
Speed grade         800 MHz only, so the SDC views are those of the 800 MHz
                    grade alone
=================== ==========================================================

The function, netlist, ports, pin order, memories, modes, scan architecture
and chain count (16 chains on ``core_clk`` and one on ``axil_clk``, on the
same ports) are those of the 2:1 part. The ECO revision makes the same ECO
patches on the dense part's own spares, so its differences from the base,
and the L1's obligation to grant two credits after reset, are those of
section 7.

12.4 Hand-off views
-------------------

The Makefile builds the dense part's views from a clean checkout with
``make PART=gsu_dense views`` for the base and ``make PART=gsu_dense
eco-views`` for the ECO revision, in ``build/gsu_dense/flow/views`` and
``build/gsu_dense/flow/views_eco``. The file names are those of the 2:1
part, so the parent keeps the parts apart by folder. The views are listed
in the following table.

========== ===================================================================
View       Contents
========== ===================================================================
GDS        Full layout of the routed block, cells and macros merged
           (``gsu.gds``)
LEF        Abstract with the 3:2 outline, pins on their layers, the M9
           supply straps and obstructions over the block's own wiring
           (``gsu.lef``)
Liberty    Timing model of the routed block with its parasitics, one file
           for each corner (``gsu_slow.lib``, ``gsu_typical.lib``,
           ``gsu_fast.lib``)
Netlist    Final Verilog netlist, with scan chains and without fill
           (``gsu.v``)
SPEF       Parasitics extracted from the routed block (``gsu.spef``)
SDC        Constraints of each mode at 800 MHz (``gsu_func.sdc``,
           ``gsu_shift.sdc``)
Scan       The order of every chain from ``scan_in`` to ``scan_out``, with
           each chain's inversion (``gsu_chains.txt``)
Spares     Every spare cell with its kind, instance, place, orientation,
           state and the tie or net of each input (``gsu_spares.txt``)
========== ===================================================================
