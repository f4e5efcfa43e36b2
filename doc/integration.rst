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

The Makefile builds the views of each part and revision from a clean
checkout, ``make views`` for the base and ``make eco-views`` for the ECO
revision, with ``PART=gsu_dense`` for the dense part. Each set stands in a
folder of its own, as listed in the following table, and the file names are
the same in every folder.

========== ========== ====================================
Part       Revision   Folder
========== ========== ====================================
2:1        base       ``build/flow/views``
2:1        ECO        ``build/flow/views_eco``
Dense      base       ``build/gsu_dense/flow/views``
Dense      ECO        ``build/gsu_dense/flow/views_eco``
========== ========== ====================================

``MANIFEST.txt`` in each folder gives every file's size and SHA-256 with the
part, revision and commit, so that integration can confirm which release it
holds. The manifests of release 1.7 are kept with its run record (run v02).

5.1 Views and their checks
--------------------------

Each view, its generator and the check that judges it are listed in the
following table. Every check reads the view files alone on one side and the
revision's final database on the other (own-checks datasheet, section 11).
``make views-check`` runs them for one part and revision (``REVISION=base``
or ``eco``), and ``make signoff`` runs them beside the other own checks.

======================================= ================================= ================================ ========================
File                                    Contents                          Generator                        Judged by
======================================= ================================= ================================ ========================
``gsu.gds``                             Layout of the routed block, cells The flow's GDS merge, copied     Sign-off (DRC, LVS);
                                        and macros merged                                                  ``abstract_check`` reads
                                                                                                           it against the LEF
``gsu.lef``                             Abstract: outline, pins on their  ``write_abstract_lef             ``abstract_check``
                                        layers with their use, the M9     -bloat_occupied_layers``, clock
                                        supply straps, obstructions over  ports given their nets' use
                                        the block's own layout            (``flow/views.tcl``)
``gsu.v``                               Final netlist with scan, without  ``write_verilog``                ``view_sta``; the flat
                                        fill, taps and decaps             (``flow/views.tcl``)             side of ``views_model``
``gsu.spef``                            Parasitics of the routed block;   ``extract_parasitics``           ``view_sta``; the flat
                                        the kit has one set of RC rules,  (``flow/views.tcl``)             side of ``views_model``
                                        so one file serves every corner
``gsu_<mode>[_900]_<corner>.sdc``       The netlist's constraints of each ``write_sdc`` in the open STA    ``view_sta``
                                        mode (``func``, ``shift``), grade from the final DEF, one corner
                                        (800 MHz, and ``_900`` for the    loaded
                                        2:1 part) and corner (``slow``,   (``flow/view_constraints.tcl``)
                                        ``typical``, ``fast``), with port
                                        budgets counted from a register
                                        clock pin (``-reference_pin``)
``gsu_<corner>.lib``                    Timing view of the routed block   ``write_timing_model`` under     ``views_model``
                                        with its parasitics, written with ``gsu_views.sdc``
                                        that corner alone loaded and      (``flow/views.tcl``)
                                        without input drivers
``gsu_model_<mode>[_900]_<corner>.sdc`` The timing view's constraints for ``flow/views.tcl``, in the       ``views_model``
                                        each mode and grade at its        timing view's session
                                        corner, with the budgets moved
                                        onto the clock edge
``gsu_chains.txt``                      Order of every chain from         The scan stitch and reorder of   ``view_lists``
                                        ``scan_in`` to ``scan_out``, with the layout
                                        its inversion
``gsu_spares.txt``                      Every spare cell: kind, instance, ``scripts/spare_pool.py``        ``view_lists``
                                        place, orientation, free or used,
                                        and each input's tie or net
``MANIFEST.txt``                        Size and SHA-256 of every file,   ``scripts/view_manifest.py``     None
                                        with part, revision and commit
======================================= ================================= ================================ ========================

The results of the checks on the release 1.7 build (run v02) are listed in
the following table. The count in brackets is that of the comparisons: a
timing view's for each grade, mode and corner, and the view netlist's worst
setup and hold for each of the same.

=================== ================ ================ ================ ================
Check               2:1 base         2:1 ECO          Dense base       Dense ECO
=================== ================ ================ ================ ================
``views_model``     PASS (12)        PASS (12)        PASS (6)         PASS (6)
``abstract_check``  PASS             PASS             PASS             PASS
``view_sta``        PASS (24),       PASS (24),       PASS (12),       PASS (12),
                    0.00 ps          0.00 ps          0.00 ps          0.00 ps
``view_lists``      PASS, 17         PASS, 17         PASS, 17         PASS, 17
                    chains, 21,175   chains, 21,175   chains, 21,155   chains, 21,155
                    flops, 3,828     flops, 3,828     flops, 3,208     flops, 3,208
                    spares           spares (68 used) spares           spares (69 used)
=================== ================ ================ ================ ================

5.2 Constraints
---------------

Two sets of constraints go with the views, and each works only with its own
timing data.

- The netlist (``gsu.v`` with ``gsu.spef``) is timed with
  ``gsu_<mode>[_900]_<corner>.sdc``. Its port budgets count from the
  register clock pin nearest the mean clock arrival at that corner, which
  the file names with ``-reference_pin``, as the sign-off's timing picks it.
  A parent that times the block flat reads the file of the corner that it
  times, since the register and its arrival differ from corner to corner.
- The timing view ``gsu_<corner>.lib`` is timed with
  ``gsu_model_<mode>[_900]_<corner>.sdc``. A netlist around the timing view
  cannot name a register inside it, so each delay of the netlist's file is
  moved onto the clock edge by that register's late arrival (``-max``) or
  early arrival (``-min``) at the corner, with the input drivers in place.
  The bounds of ``rst_n`` and ``rst_axil_n`` (``set_max_delay
  -ignore_clock_latency``) are cut by the latency from the clock pin to the
  first synchronizer stage, which the timing view has already folded into
  its setup arcs.

One timing view per corner serves both modes and both grades. Its arcs are
written from the functional mode, and in shift the model's groups stay
within 1.6 ps of the flat timing, as for the functional mode. Note that
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in shift an open STA of the netlist leaves the registers behind the
196 clock gates untimed, while the sign-off times them. The model check holds
their test enables at 0 on the flat side, which still passes the clock.

5.3 Timing views against flat timing
------------------------------------

The timing view of each corner, timed alone under its own constraints, is
compared with the flat netlist and its parasitics under the netlist's
constraints, both with the input drivers (BUFx2) and output loads (5 fF)
of the constraints. The difference of each port group's worst setup and
hold slack, the view's figure less the flat one, is listed in the following
table (ps, setup / hold), as the largest over both modes and, for the 2:1
part, both grades (run v02). A negative figure is pessimistic.

====== ================== ============= ============= ============= =============
Corner Port group         2:1 base      2:1 ECO       Dense base    Dense ECO
====== ================== ============= ============= ============= =============
SS     ``axil_`` in       -0.5 / +0.0   -0.5 / +0.0   -0.5 / -0.2   -0.5 / -0.1
       ``axil_`` out      -0.8 / +0.1   -0.8 / +0.1   -0.4 / -0.1   -0.4 / -0.4
       ``l1_req_`` in     -0.4 / +0.3   -0.4 / +0.3   -0.4 / +0.2   -0.4 / +0.3
       ``l1_req_`` out    -0.6 / +0.1   -0.7 / +0.2   -0.4 / +0.1   -0.4 / +0.1
       ``l1_rsp_`` in     -1.3 / +2.3   -1.3 / +2.2   -0.1 / +1.7   -0.1 / +1.7
       ``rob_`` out       -0.2 / -0.0   -0.3 / +0.0   -0.1 / +0.1   -0.1 / +0.1
       ``rst_axil_n`` in  +0.0 / n/a    +0.0 / n/a    +0.0 / n/a    +0.0 / n/a
       ``rst_n`` in       +0.7 / n/a    +0.8 / n/a    +0.2 / n/a    +0.3 / n/a
       ``scan_`` in       +0.2 / +0.9   +0.2 / +0.9   +0.2 / +0.1   +0.2 / +0.1
       ``scan_`` out      -0.6 / +0.1   -0.6 / +0.1   +0.3 / -0.2   +0.3 / -0.3
       ``sch_`` in        +0.1 / -0.0   +0.1 / -0.1   -5.1 / +0.2   -5.0 / +0.2
       ``sch_`` out       -1.1 / +0.1   -1.2 / +0.1   -0.6 / -0.3   -0.7 / -0.3
       ``wb_`` out        -0.8 / -0.3   -0.8 / -0.2   -0.3 / -0.2   -0.3 / -0.2
TT     ``axil_`` in       -0.3 / +0.0   -0.3 / -0.0   -0.3 / -0.1   -0.3 / -0.1
       ``axil_`` out      -0.5 / +0.0   -0.5 / +0.0   -0.3 / -0.2   -0.3 / -0.3
       ``l1_req_`` in     -0.4 / +0.3   -0.4 / +0.3   -0.5 / +0.5   -0.5 / +0.5
       ``l1_req_`` out    -0.4 / -0.0   -0.4 / +0.0   -0.3 / -0.2   -0.3 / -0.3
       ``l1_rsp_`` in     -1.2 / +2.2   -1.2 / +2.2   -1.0 / +0.2   -1.0 / +0.3
       ``rob_`` out       -0.7 / +0.2   -0.6 / +0.2   -0.3 / -0.2   -0.3 / -0.3
       ``rst_axil_n`` in  +0.1 / n/a    +0.1 / n/a    +0.0 / n/a    +0.0 / n/a
       ``rst_n`` in       +0.9 / n/a    +0.9 / n/a    +0.1 / n/a    +0.1 / n/a
       ``scan_`` in       +0.3 / +0.3   +0.3 / +0.3   +0.2 / +0.4   +0.2 / +0.4
       ``scan_`` out      -0.8 / +0.2   -0.8 / +0.2   +0.1 / -0.1   +0.1 / -0.1
       ``sch_`` in        +0.1 / -0.1   +0.1 / -0.1   -2.9 / -0.0   -2.9 / +0.0
       ``sch_`` out       -0.9 / +0.2   -0.9 / +0.3   -0.5 / -0.0   -0.5 / -0.1
       ``wb_`` out        -0.5 / +0.0   -0.5 / +0.1   -0.5 / -0.2   -0.4 / -0.2
FF     ``axil_`` in       -0.2 / -0.2   -0.2 / -0.2   -0.2 / -0.1   -0.2 / -0.0
       ``axil_`` out      -0.5 / -0.0   -0.5 / -0.0   -0.2 / -0.3   -0.2 / -0.3
       ``l1_req_`` in     -0.3 / +0.2   -0.3 / +0.2   -0.5 / +0.5   -0.5 / +0.5
       ``l1_req_`` out    -0.9 / -0.1   -0.8 / -0.0   -0.4 / -0.2   -0.4 / -0.2
       ``l1_rsp_`` in     -1.4 / +1.9   -1.4 / +1.8   -1.3 / +0.3   -1.3 / +0.3
       ``rob_`` out       -0.8 / +0.1   -0.6 / +0.1   -0.2 / -0.3   -0.2 / -0.3
       ``rst_axil_n`` in  +0.1 / n/a    +0.1 / n/a    +0.1 / n/a    +0.0 / n/a
       ``rst_n`` in       +0.9 / n/a    +0.9 / n/a    +0.2 / n/a    +0.2 / n/a
       ``scan_`` in       +0.2 / +0.3   +0.2 / +0.3   +0.2 / +0.4   +0.1 / +0.4
       ``scan_`` out      -0.5 / -0.1   -0.5 / -0.1   +0.1 / -0.1   +0.1 / -0.2
       ``sch_`` in        +0.2 / -0.1   +0.1 / -0.0   -0.1 / +1.3   -0.0 / +1.3
       ``sch_`` out       -0.8 / +0.2   -0.8 / +0.2   -0.3 / -0.1   -0.3 / -0.1
       ``wb_`` out        -0.6 / -0.1   -0.5 / -0.0   -0.1 / -0.1   -0.1 / -0.1
====== ================== ============= ============= ============= =============

Every group stays within 2.3 ps (the hold of the ``l1_rsp_`` inputs on the
2:1 part), except the setup of the dense part's ``sch_`` inputs at SS.
There the timing view holds a port's long wire inside the block as one pin
capacitance, so a driver outside sees no wire resistance, and the view
reads 290.1 ps of setup slack against 295.2 ps flat at ``sch_index[124]``.
Liberty gives an input pin only a capacitance, so the group's setup is
waived for a view that reads up to 20 ps more pessimistic than the flat
netlist. The error lies on the safe side, and a view that reads more than
5 ps optimistic there still fails. On the 2:1 part the worst ``sch_`` setup
path now starts at a port with a short wire (``sch_data[18]``), and the
views agree with flat timing within 0.2 ps. Each input's pin capacitance
in the views is within 0.998 to 1.002 of the flat net's load (pins and
wire) in every group and corner, and ``scan_en`` has no timed path in
either mode, being held by case analysis.

5.4 Clock insertion
-------------------

The timing views carry the clock insertion in their arcs. The latency that
each view gives from its clock pin (view), the same with the constraints'
BUFx2 driver at the pin (driven), and the flat tree's arrivals at the
registers with the same driver (flat) are listed in the following table
(ps, earliest to latest, functional mode, run v02). The ECO revisions lie
within 0.4 ps of their bases.

====== ============ =========== =========== =========== =========== =========== ===========
Corner Clock        2:1 view    driven      flat        Dense view  driven      flat
====== ============ =========== =========== =========== =========== =========== ===========
SS     ``core_clk`` 259.6-317.2 272.2-333.2 259.1-348.9 242.1-309.5 249.2-319.6 237.2-335.1
       ``axil_clk`` 319.8-329.8 323.0-333.8 306.9-350.2 292.0-303.7 294.9-307.5 280.3-322.6
TT     ``core_clk`` 206.1-247.6 214.6-258.2 204.0-270.2 193.6-240.5 198.7-247.6 188.9-259.4
       ``axil_clk`` 248.4-256.2 250.6-258.9 238.1-271.6 226.8-235.5 228.8-238.1 217.4-249.8
FF     ``core_clk`` 174.9-212.3 181.0-220.0 172.0-230.3 168.2-204.1 172.1-209.4 163.6-219.4
       ``axil_clk`` 210.1-216.6 211.6-218.5 201.0-229.3 192.2-199.6 193.7-201.4 184.0-211.3
====== ============ =========== =========== =========== =========== =========== ===========

The views give the latency of the paths through their arcs, and their
latest figure lies 9.9 to 16.4 ps before the latest register of the flat
tree. A parent that balances its clock to the block should take the
latency from the clock-tree check (own-checks datasheet, section 4), which
measures every register and macro pin.

5.5 Abstract and routing over the block
---------------------------------------

The abstract's 2,971 signal and clock pins are those of the final DEF, on
M4 (86), M5 (1,401), M6 (85) and M7 (1,399), and each touches the die edge.
``clk`` and ``clk_axil`` carry ``USE CLOCK``. The supply pins VDD and VSS
are the core grid's M9 straps, 27 of each on the 2:1 part and 22 on the
dense part. The abstract is written with ``-bloat_occupied_layers``, so
every layer that the block uses, M1 to M9, is obstructed over the whole
outline, M8 and M9 too although they carry only the supply grid. The
parent may therefore route over the block on no layer, and takes its wires
round it. The kit's SRAM cells are empty in the GDS.

5.6 Netlist, parasitics and constraints
---------------------------------------

The open STA reads the view netlist, the view parasitics and the netlist's
constraints, and the same STA reads the final DEF with the same parasitics
and the project's constraints. The worst setup and hold slack agree
exactly (0.00 ps) at every mode, grade and corner of all four revisions
(run v02). Against the sign-off's figures, which come from its own
extraction, the views read as listed in the following table (views less
sign-off, ps).

====================== =============== =============== =============== ===============
Revision (sign-off     Func setup      Func hold       Shift setup     Shift hold
runs)
====================== =============== =============== =============== ===============
2:1 base (s27, s28)    +2.0 to +2.5    -1.3 to -1.1    +0.1 to +0.4    +1.7 to +13.8
2:1 ECO (s29, s30)     -15.2 to +2.7   -2.6 to -0.3    +0.2 to +0.4    +1.7 to +14.7
Dense base (s31)       +3.9 to +3.9    -3.3 to +2.7    +0.5 to +0.5    +1.6 to +13.4
Dense ECO (s32)        +4.2 to +4.3    -2.1 to +2.0    +0.9 to +1.2    +2.2 to +12.5
====================== =============== =============== =============== ===============

Each range runs over the corners and, for the 2:1 part, both grades. The
sign-off reports are those of the release runs, on the same final DEFs.

The shift-mode hold figures differ most, because the open STA passes no
clock edge through a clock gate whose test enable is held at 1, so that it
leaves the registers behind the gates untimed in shift (section 5.2),
which the sign-off times.

5.7 What the views do not give
------------------------------

Integration must not take the following from the views.

- SRAM timing. The SRAMs' Liberty views are typical only, and both sets of
  constraints derate their delays by 10%, so every figure of the views
  that passes through an SRAM is an estimate.
- Power and IR drop. The timing views carry no power, and the sign-off's
  power and IR figures rest on the SRAMs' typical views and the limits'
  assumed macro powers, so they are estimates.
- The block's own timing. The views' parasitics come from the router's
  extraction, and the sign-off's figures from its own. The worst setup
  read up to 15.2 ps apart (2:1 ECO revision, 900 MHz, SS), so the
  block's timing is the sign-off's.
- Setup at the ``sch_`` inputs from the timing views, which reads up to
  5.1 ps pessimistic on the dense part (section 5.3).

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
SDC views           One file for each mode, grade and corner (section 5). The
                    parent times the block with the files of its own grade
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
part, so the parent keeps the parts apart by folder. The dense part is
binned at 800 MHz alone, so its constraints are those of the 800 MHz grade.
The views, their checks and their results are given for both parts in
section 5.
