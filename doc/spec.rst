.. ===========================================================================
.. spec.rst: design specification of gsu
.. ===========================================================================

==========================================
Figurehead-GSU design specification
==========================================

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that fall in
one 64-byte line, sends one line request a cycle to the L1 data cache and
steers the returned lines into sixteen lane result banks. A finished gather
is written back to the vector register file, and every operation is reported
to the reorder buffer. The top module ``gsu`` is hardened as one flat block
in ASAP7 for two speed grades, 800 MHz and 900 MHz, with setup at SS
(0.63 V, 100 C) and hold at FF. One layout serves both grades (section
12.8). A derivative for a dense-server core lays the same netlist out again
in a 3:2 outline for the 800 MHz grade (section 12.9).

Everything seen at the ports and registers is specified in the
Figurehead-GSU interface specification, which is cited below by section.
Figures marked as estimates rest on the plan's cell counts or on the
typical-only SRAM models, and are replaced by measured figures as the runs
give them.

1. Function
===========

1.1 Normal operation
--------------------

An operation is accepted on the scheduler link into a two-entry input stage.
From there it either bypasses the operation queue, when the queue is empty,
or is written into it. The sixteen address lanes add each sign-extended,
scaled index to the base and register the line address and word offset of
each element. A 64-bit operation is spread over the same sixteen 32-bit
lanes, with element *j* on lanes 2\ *j* and 2\ *j*\ +1, so every unit behind
the queue works on lanes only. Outputs are converted back to element numbering
at the completion ports.

The line matrix compares the line address (bits 47 to 6) of every pair of
active lanes inside the comparator window. It marks each pair that shares a
line, and marks as a leader each active lane that is the lowest of its line.
The issue loop then takes the lowest remaining leader, sends the leader's
line with every active lane that shares it, and clears the leader. An
operation of N distinct lines is thus sent in N consecutive cycles.
A fault can only be known when the line returns, so the issue loop does not
stop on one. The tracker works out the first faulting element when the
operation's last line has returned.

For a gather, each returned line passes the element crossbar, which gives
every lane the 32-bit word at its offset in the line, and is written into
the lane banks at the operation's result slot. When every line of the
operation has returned, the tracker asks for the completion port, the
writeback unit reads the slot from all sixteen banks, and ``wb_`` and
``rob_`` are driven in the same cycle. For a scatter, the mirror crossbar
places each lane's data at its offset in the outgoing line, with a byte
enable for each byte that an active lane writes. A scatter's responses carry
only the fault flag, and its completion drives ``rob_`` alone.

1.2 Main figures
----------------

The main figures of the block are listed in the following table.

========================= ===================================================
Item                      Value
========================= ===================================================
Core clock                ``core_clk``, 1.25 ns (800 MHz grade) or
                          1.111 ns (900 MHz grade)
AXI4-Lite clock           ``axil_clk``, ``core_clk`` divided by 2 outside
                          the block, 2.5 ns or 2.222 ns
Scan shift                10 ns on both clocks at both grades
Line rate                 one request and one returned line a cycle
First request             5 cycles after an idle unit accepts, limit 6
                          (section 2.1)
Operations held           2 in the input stage, 64 queued, 32 in flight
Lines in flight           32 request IDs, 16 L1 credits
Memories                  4 x fakeram7_64x256, 16 x fakeregfile_32x46
Size                      63,322 synthesized cells and 21,044 flops (the
                          frozen netlist, section 11); 93,024 placed
                          standard cells without taps in release 1.0,
                          82,663 in release 1.3 with 3,828 spare cells
                          (section 7.6)
Core outline              293.76 x 146.88 um at 46% starting utilization,
                          die 45,070 um2 (section 7.1)
Routing                   signals on M1 to M7
Static IR drop            3% per rail in total, 2% of it inside the block
========================= ===================================================

2. Pipeline
===========

2.1 From an idle unit
---------------------

The stages that an operation passes when it reaches an idle unit are given
in the following table. Edge 0 is the edge at which the scheduler link
transfers the operation. The first request is presented after edge 5,
against the limit of 6 in the interface specification (section 5, Limits
and back-pressure).

====== ==================== ==============================================
Edge   Unit                 Registered at this edge
====== ==================== ==============================================
0      ``gsu_op_queue``     Operation into the input stage (the ``sch_``
                            pin registers), with the chicken bits
1      ``gsu_addr_lane``    Sixteen line addresses, word offsets and data
                            words, with the lane mask and the operation
                            fields beside them
2      ``gsu_line_matrix``, Leaders and same-line pairs, and the issue
       ``gsu_issue``        loop's next set
3      ``gsu_issue``        Current set
4      ``gsu_issue``        Request register with the first line
5      ``gsu_request``      Byte enables and mirrored data, in the
                            ``l1_req_`` output flops at the north edge
====== ==================== ==============================================

The testbench measures the same 5 cycles from an idle unit
(``first_request_cycles``), and the sign-off holds it to the limit of 6.
That measured figure is the base for any change to this path, so at most
one stage may be added between the accepting edge and the ``l1_req_``
output flops. No stage may be added inside the issue loop, which must stay
a one-cycle loop.

2.2 Under load
--------------

When the queue holds entries, operations are read from the four queue
SRAMs instead of the input stage. The SRAMs are single-port, and a read has
priority over a write. The input stage holds two operations, and
``sch_ready`` is registered from its occupancy after the cycle's
arbitration, so an arrival is never dropped when its queue write loses to a
read. While the queue holds no entry, the bypass is taken, behind any read
still in flight, so operations reach the address lanes in the order in which
they were accepted. An operation that finds the lane stage held while the
queue is empty moves into the lanes in the cycle after the hold, as section
3.1 describes. The chicken bit ``bypass_disable`` forces every operation
through the queue.

The issue loop holds a current set and a next set of operation state. The
next set moves into the current set in any cycle in which the current set is
empty, issues its last line, or has its empty operation granted, so
back-to-back operations leave no bubble. An empty operation holds the
current set until its completion is granted, which takes one cycle unless
other completions are due. A backlog
of one-line operations drains at one operation a cycle, with the scheduler
held off while the queue empties, so the line rate stays at one a cycle.

Issue stalls only for a missing credit or request ID, and the loading of
the next set only for a missing result slot. Each is known from a flop
output, because the credit counter is a thermometer code and the lowest
free request ID and the next free slot are computed a cycle ahead.

2.3 Returned lines and completion
---------------------------------

A returned line is registered at the north edge. At the next edge the
request ID table's entry (slot, direction, row and leader) is registered
beside it, and a response whose request ID is not outstanding is dropped
there. At the edge after that, the element crossbar output is registered
next to the banks, with the tracker's word offsets for the slot as its
selects. The banks are written, and the tracker clears the row from the
slot's waiting lanes, at the following edge.

A slot is done when none of its active lanes waits for a line. Done slots
and the issue loop's empty operations share one completion arbiter, which
grants one completion a cycle into the completion register. In the next
cycle the banks are read at the granted slot, and the completion fields are
split at the first faulting lane. The read data, with every lane that is not
written back set to zero, is then registered in the ``wb_`` output flops in
the same cycle as the ``rob_`` output flops.

The edges of a one-line gather on an idle unit, with an L1 that answers in
the first cycle allowed, are given in the following table.

====== ==========================================================
Edge   Event
====== ==========================================================
0      Operation accepted
5      Request presented on ``l1_req_``
7      Response registered at the north edge
8      Request ID table entry registered
9      Crossbar output registered next to the banks
10     Bank write and tracker update
11     Completion register
12     Bank read
13     ``wb_`` and ``rob_`` presented
====== ==========================================================

3. Units
========

The units are listed in the order of the data flow. Each module has a file
of its own, and the memories, clock gates and synchronizers stand behind
wrappers.

3.1 Operation queue (``gsu_op_queue``)
--------------------------------------

The operation queue holds the two-entry input stage, which forms the pin
registers of the ``sch_`` inputs, and a 64-entry queue. The input stage is a
shift register whose entry 0 always holds the older operation, so the
dispatch reads it without a select. An entry takes the pins whenever it is
the write target and ``sch_ready`` is high, so ``sch_valid`` sets only the
valid bit and does not gate the wide fields.
Queue metadata (base bits 47 to 0, element mask, scale, tag, direction,
element size and the captured ``merge_disable``) is kept in flops, with one
clock gate for each entry. The index vectors and scatter data are kept in the
four queue SRAMs, split by lane half as shown in section 4.

Operations reach the address lanes oldest first, from the skid register,
then the SRAM read in flight, then the queue, then the input stage. A read
is issued only when the skid register can take its data a cycle later, and
a read wins over a write. The SRAM read data lasts one cycle and goes
straight to the address lanes, or into the skid register while the lanes
are held. With the queue empty and the lanes moving, the oldest input entry
waits a cycle to bypass rather than take a write and a later read. With the
queue empty and the lanes held, the entry is written to the queue as a copy
that is not counted and also stays in the input stage. If the lanes move in
the next cycle the entry bypasses and the copy is dropped. Otherwise the
copy becomes the queue's entry and its read is issued in that cycle, so the
lanes find it at the SRAM outputs when they move. A hold of the lane stage
of any length therefore costs no cycle after it.

3.2 Address lanes (``gsu_addr_lane``)
-------------------------------------

Sixteen identical lanes each sign-extend their 32-bit index, or take bits 47
to 0 of their element's 64-bit index, shift it by the scale and add it to
the base modulo 2**48. Each lane registers its line address (bits 47 to 6),
its word offset in the line (bits 5 to 2) and its scatter data word. For a
64-bit element the lowest offset bit is the lane's parity, so the two lanes
of an element take the two words of the element. The lane mask is expanded
from the element mask as the operation leaves the queue.

3.3 Line matrix (``gsu_line_matrix``)
-------------------------------------

The matrix compares the 42-bit line addresses of the lane pairs inside the
comparator window and registers two results for the issue loop: a vector of
120 bits, one for each lane pair, set when both lanes are active and share a
line, and the leader mask, which holds each active lane that no lower active
lane shares a line with. With ``merge_disable`` set only the two lanes of a
64-bit element are paired, so every element leads a line of its own.

With a window of 16 there are 120 comparators. With a window of 8 there are
56, in one block for each half, and pairs across the halves of a 32-bit
operation are never marked. The eight element addresses of a 64-bit
operation are then moved into the first block, so that every element pair
is still compared and a 64-bit operation always issues in one pass.

3.4 Issue loop (``gsu_issue``)
------------------------------

The issue loop must close in one cycle, because two cycles would halve the
line rate. Its state is the set of lanes that still lead a line, which the
matrix provides when an operation moves into the current set. In one cycle
the loop takes the lowest remaining leader, forms the request's row from the
leader's pairs with higher lanes, selects the leader's line address and
clears the leader. Only flops enter the issue condition. Whether the
operation has a further line is kept as a flag a cycle ahead (at least two
leaders on entry, at least three before each later issue), so the stages
before the loop advance on flops alone and not on the leader select.

The unit holds:

* the next and current sets (line addresses, word offsets, tag, direction,
  slot and, for a scatter, the lane data), each behind its own clock gates
* the current leaders and row pairs, and the flags for an empty operation
  and for a further line
* the credit counter, a 16-bit thermometer code that resets to zero, in
  which bit 0 set means at least one credit and bit 1 at least two. A
  credit pulse is registered once before it is counted.
* the busy vector of the 32 request IDs, with the lowest free ID and its
  availability registered a cycle ahead
* the request register, which holds the request ID, slot, direction, line
  address, row, leader, word offsets and lane data of the line just issued

A line issues when the current set holds a non-empty operation, a credit is
held and a request ID is free. The result slot is taken when an operation is
loaded into the next set, which waits for a free slot unless the operation
is empty, and the slot is freed at completion. An empty operation takes no
credit, request ID or slot. It waits in the current set for the completion
arbiter's grant. With a window of 8 the matrix marks no pair across the
halves of a 32-bit operation, so a line that both halves use has a leader in
each half and is requested twice. The leaders of lanes 0 to 7 come first,
which gives the two passes of the interface specification (section 3.3,
Request order) without a pass of its own in the loop.

3.5 Request stage (``gsu_request``)
-----------------------------------

The request stage builds the line from the registered request. For each of
the sixteen words of the line, the mirror crossbar selects the highest lane
of the row whose word offset is that word, so duplicate addresses resolve to
the highest element. Byte enables are formed for every byte that a lane of
the row uses, and data is zero for a gather. The result is registered in the
``l1_req_`` output flops at the north edge.

3.6 Response path (``gsu_response``)
------------------------------------

The response path registers ``l1_rsp_`` at the north edge and holds the
request ID table, whose 32 entries each keep the slot, direction, row and
leader of a request. An entry is written when the issue loop's request
register loads, in the same cycle as the ``l1_req_`` flops. Beside the
response pins a copy of the outstanding IDs is registered, taken from the
issue loop's busy vector less the ID that launches at that edge, the ID on
the request pins and the IDs already answered, because the L1 answers no
earlier than the cycle after a request is presented. A response is accepted
when that copy holds its request ID, and the ID leaves the busy vector two
edges after the response is registered. The element crossbar
gives each lane the 32-bit word of the line at the lane's offset. Its output
and a write enable for each lane of the row are registered next to the
banks, which are written at the next edge at the slot's address. A scatter's
response clocks no data and updates the tracker only.

3.7 Tracker (``gsu_tracker``)
-----------------------------

The tracker holds one entry for each of the 32 slots: tag, direction,
element size, active lane mask, word offsets, the lanes still waiting for a
line, the fault flag and the first faulting lane. The entry is written when
the operation is loaded into the issue loop's next set. The first faulting
lane is the lowest leader among the requests answered with a fault, and it
gives the element F of the interface specification (section 4, Completion).
The lowest free slot is registered a cycle ahead.

The completion arbiter grants the issue loop's empty operation first,
because it holds the issue loop, except in the cycle after an empty
operation has won while a slot was done. Done slots take turns from a
rotating pointer, and a done slot stays done until it is granted, so no
completion is lost or starved.

3.8 Writeback (``gsu_writeback``)
---------------------------------

The writeback unit reads the granted slot from all sixteen lane banks,
splits the active lanes at the first faulting lane into lanes written back
and lanes left pending, and converts both to element masks. The read data,
with every lane that is not written back set to zero, is registered in the
``wb_`` output flops in the same cycle as the ``rob_`` output flops. A
scatter or an empty operation reads no bank. A slot is never read in the
cycle in which it is written, because it is read two edges after its last
write at the earliest.

3.9 Registers (``gsu_csr``, ``gsu_counters``)
---------------------------------------------

The register slave ``gsu_csr`` runs on ``clk_axil``. It holds the AXI4-Lite
channel state, CTRL and the captured high halves of the event counters, and
sends the STATUS clear and COUNT_CLEAR as pulses of one ``clk_axil`` cycle
into the core domain. The eight 48-bit event counters and the sticky STATUS
bits are kept in ``gsu_counters`` on ``clk``. Because the two clocks are
synchronous, these signals cross as ordinary timed paths without
synchronizers. The sticky bits are kept as a vector, and the read mux drives
reserved bits as constant zeros, which leaves room for ECO B (section 12).

Every counter counts its event at the second ``clk`` edge after the edge at
which the event is seen at the pins, so that a COUNT_CLEAR or
``count_disable`` cuts all eight counters at the same port cycle. The events
reach ``gsu_counters`` with different delays and are aligned there, as the
following table gives. A read of EVENT_n_LO returns the counter as it stands
after the ``clk`` edge that follows the acceptance of the read address, so
it holds the events seen at the pins up to the edge before that acceptance.

================================== ===================== ===================
Events                             Source                Registers added
================================== ===================== ===================
GATHERS, SCATTERS, REQUESTS,       ``rob_`` and          2
FAULTS                             ``l1_req_`` output
                                   flops
OPS, SCH_STALLS                    Registered once       1
                                   behind the pins
RESPONSES, FAULT_LINES             Request ID lookup     0
                                   register
================================== ===================== ===================

The STATUS sticky bit ``fault_seen`` is set from the FAULTS event without
this delay.

3.10 Wrappers
-------------

The wrappers are listed in the following table.

=================== =========================================================
Module              Contents
=================== =========================================================
``gsu_queue_ram``   One ``fakeram7_64x256`` (``u_ram``), ``clk`` through
                    its own clock gate (``u_clock_gate``) enabled by the
                    chip enable
``gsu_lane_bank``   One ``fakeregfile_32x46`` (``u_ram``), ``rclk`` through
                    a gate enabled by the read enable (``u_read_gate``) and
                    ``wclk`` through a gate enabled by the write enable
                    (``u_write_gate``), bits 45 to 32 masked off
``gsu_clock_gate``  One ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``gsu_reset_sync``  Two plain flops, the pin feeding the first stage alone
=================== =========================================================

4. Memories
===========

The block holds twenty memories, listed in the following table.

======================= ==================== ============== ===================================
Instance                Macro                Size (um)      Use
======================= ==================== ============== ===================================
``u_queue_ram_0``       fakeram7_64x256      33.25 x 46.8   Index vectors, lanes 0 to 7
``u_queue_ram_1``       fakeram7_64x256      33.25 x 46.8   Scatter data, lanes 0 to 7
``u_queue_ram_2``       fakeram7_64x256      33.25 x 46.8   Index vectors, lanes 8 to 15
``u_queue_ram_3``       fakeram7_64x256      33.25 x 46.8   Scatter data, lanes 8 to 15
``u_bank_0`` to ``_15`` fakeregfile_32x46    6.08 x 16.8    One lane's 32-bit result word for
                                                            each of the 32 slots
======================= ==================== ============== ===================================

The queue SRAMs stand in ``u_op_queue`` and the lane banks in the top
module, each macro as ``u_ram`` inside its wrapper. Each queue SRAM has one
word for each of the 64 queue entries, and each lane bank one word for each
result slot, of which bits 31 to 0 are used. The queue SRAMs are
single-port, with one read or one write a cycle. The lane banks have
separate read and write ports, each clocked by ``clk`` through a clock gate
of its own (section 5.4).

Both macros have every signal pin on M4 along one short edge (the west edge
in R0), horizontal M4 supply straps, and obstructions on M1 to M4 over their
whole area. The kit ships a behavioural model of the register file that ORs
writes into the stored word and has ports unlike its LEF, and only a stub for
the 64x256. The project therefore writes its own models of both, with the
LEF's pins, and the testbench and the equivalence checker use them.

The Liberty views of both macros are typical only (0.7 V, 25 C). They give a
clock-to-output time of 218 ps and a setup time of 50 ps. Sign-off derates
them by 10% at every corner, to 240 ps and 55 ps, so every timing figure that
passes through a macro is an estimate. The SRAM power used for IR analysis is
an assumption as well (section 8).

5. Clocks
=========

5.1 Clocks and modes
--------------------

The block has two speed grades, 800 MHz and 900 MHz, built from one layout,
which differ only in the functional period. The clocks in each mode
and grade are given in the following table. The mode names are ``func`` and
``shift``. Capture runs at functional timing and needs no mode of its own.

============= ================================== ========= ========= ==========
Clock         Source                             func,     func,     shift,
                                                 800 MHz   900 MHz   both
                                                                     grades
============= ================================== ========= ========= ==========
``core_clk``  Port ``clk``                       1.25 ns   1.111 ns  10 ns
``axil_clk``  Port ``clk_axil``, generated from  2.5 ns    2.222 ns  10 ns
              ``core_clk`` at ``clk``, rising    (by 2)    (by 2)    (by 1)
              edges aligned
============= ================================== ========= ========= ==========

Each mode and grade has a constraint file of its own, and all four take
their clocks, budgets and derates from one common source, in which the
grade selects the ``core_clk`` period. Corners, derates and uncertainties
are the same at both grades. The layout flow times the 900 MHz grade, whose
budgets are all tighter than those at 800 MHz (section 9.1). It leaves
``scan_en`` free, so that placement and repair also see the shift paths.

The divider belongs to the core's clock controller, so the AXI4-Lite port
receives its own clock at the boundary. The controller bypasses the divider
in scan shift, so both clocks shift at 10 ns, and the shift constraints
generate ``axil_clk`` divided by 1. ``scan_en`` is held at 0 by case
analysis in ``func``.

5.2 Paths between the clocks
----------------------------

``axil_clk`` is synchronous to ``core_clk``, so paths between the two are
ordinary timed paths. The integration notes allow up to 20 ps of skew
between the ``clk`` and ``clk_axil`` pins. That skew arises outside the block
and cannot be seen by timing analysis, so it is added to the uncertainty of
every path between the two clocks, in both directions, as given in the
following table.

====================================== ========= =========
Paths                                  Setup     Hold
====================================== ========= =========
Inside ``core_clk`` or ``axil_clk``    35 ps     8 ps
``core_clk`` to ``axil_clk``           55 ps     28 ps
``axil_clk`` to ``core_clk``           55 ps     28 ps
====================================== ========= =========

5.3 Clock trees
---------------

Both clock pins enter at the south end of the east edge, where the core's
clock spine taps in. The ``core_clk`` tree runs a trunk from there along the
middle of the block towards the lane banks and the queue SRAMs, on M5 and
above, with clock wire parasitics set for M5, from a BUFx16f at its root
(run t03). Insertion delay is at most 350 ps, to match the data cache, and
skew at most 80 ps. The ``axil_clk``
tree is small and local to the east edge. Its insertion delay is at most
420 ps, and its registers on paths to and from ``core_clk`` are balanced
against the ``core_clk`` tree. The memory clock gates hang on the register
tree, and the memory clock pins behind them have no tree of their own.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells (or a larger drive) behind
``gsu_clock_gate``, with the test enable on ``scan_en``. They gate the queue
entries, the input stage entries, the request ID table entries and other
wide registers with an enable.

5.4 Memory clock gates
----------------------

The memory views charge 1.345 pJ to a clock pin on every edge, with or
without an access, so each memory clock pin is gated by the enable of the
port that it clocks. Each wrapper holds its own gates, listed in the
following table, and the 36 gates are separate cells even where memories
share an enable.

=================== ======== ================== ===============================
Memory              Pin      Gate               Enable
=================== ======== ================== ===============================
Lane bank (16)      ``rclk`` ``u_read_gate``    ``ren_in``, the bank read
Lane bank (16)      ``wclk`` ``u_write_gate``   ``wen_in``, the lane's write
Queue SRAM (4)      ``clk``  ``u_clock_gate``   ``ce_in``, any queue access
=================== ======== ================== ===============================

Each enable is the signal at the macro's own enable pin, so a memory is
clocked in exactly the cycles in which it is accessed. The enables come
from registers or shallow logic and meet the gate's setup at the gate's
earlier clock arrival. The macro still sees its enable, so a clock edge
without an access stores and reads nothing, as before.

Each gate is placed beside its macro, level with the clock pin, and hangs
on a leaf that reaches ``clk`` through buffers alone. The tree builder
balances each memory pin behind its gate with the registers, and the
clock-tree check counts the 36 memory pins among the ``core_clk`` sinks.

In scan shift ``scan_en`` opens every memory gate, as it opens every other
gate, so each memory is clocked on every shift edge as the registers are.
The memories are in no chain and their enables carry shift data, so their
contents are undefined after shift, as they were before the gates.
In capture and functional mode the gates follow their enables.

6. Resets
=========

6.1 Structure
-------------

Each reset pin passes a two-flop synchronizer (``gsu_reset_sync``) clocked
by its own domain. The synchronizer flops themselves have no reset. Every
other flop that needs a reset is reset synchronously by the synchronizer's
output, and data registers are not reset. Every ready output is gated by
its domain's synchronized reset, and the AXI4-Lite readies also by the
core's, so no port accepts a transfer while the logic behind it is in reset.

What each reset alone does is specified in the interface specification
(section 1.2, What each reset does). In short, a core reset loses every
accepted operation that has not completed, restarts the credit counter at
zero and leaves CTRL as it is, and an AXI4-Lite reset returns CTRL and the
slave to their reset state while the core keeps running. The captured high
halves of the event counters are cleared by either reset.

6.2 Minimum length
------------------

The minimum low time of each reset is four cycles of its own clock, as the
interface specification gives it (section 1.1, Reset sequence). The
following table derives it. N is the number of edges of the domain's clock
at which the pin is sampled low.

================================= ===========================================
Requirement                       Edges
================================= ===========================================
Synchronizer                      2 edges from the pin's first low sample to
                                  the synchronized reset
Metastability                     The first low sample may be lost, so 1 edge
                                  is added
Pipeline                          1 edge of synchronized reset clears every
                                  valid bit, counter and state flop, because
                                  all are reset synchronously and no state
                                  needs a second edge. A queue SRAM read in
                                  flight is dropped with its valid bit.
The block in reset when the pin   2 + 1 + 1 = 4, so N >= 4
rises
Other domain's view of a core     The synchronized core reset lasts N - 1
reset                             edges of ``clk``. It must span an edge of
                                  ``clk_axil`` (every second ``clk`` edge),
                                  where it clears the captured counter
                                  halves, so N - 1 >= 2. N = 4 meets it.
Other domain's view of an         The core reads CTRL directly and holds no
AXI4-Lite reset                   state that must see the reset, so nothing
                                  is added.
================================= ===========================================

Both minimums are therefore four cycles: 5 ns for ``rst_n`` and 10 ns for
``rst_axil_n`` in ``func`` at 800 MHz, 4.444 ns and 8.888 ns at 900 MHz, and
40 ns for either in ``shift``. The gating of
the readies is combinational, so it holds for any length of reset.

6.3 Release
-----------

The L1 data cache, the scheduler and the reorder buffer share ``rst_n`` with
the unit. The first edge at which a port accepts a transfer and the first
counted L1 credit are fixed by the interface specification (sections 1.1,
Reset sequence, and 1.3, Start of the L1 link after reset). While the core
domain is in reset, ``l1_req_credit`` and ``l1_rsp_valid`` are ignored and
the credit counter is held at zero. The two resets may be asserted and
released in any order.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 2:1 rectangle with the long edges north and south, sized
for 46% starting utilization of cells and macros together. It is derived in
the following table from the unit estimates of section 11, and is recomputed
from the first synthesis.

=================================== =============================== ============
Item                                Derivation                      Value
=================================== =============================== ============
Flops, after scan (estimate)        14,640 x 0.36 um2               5,270 um2
Other cells (estimate)              36,860 x 0.09 um2               3,317 um2
Queue SRAMs                         4 x 33.25 x 46.8 um             6,224 um2
Lane banks                          16 x 6.08 x 16.8 um             1,634 um2
Core area                           16,446 um2 / 0.46               35,753 um2
Core height (estimate)              (35,753 um2 / 2) ** 0.5         133.7 um
Core height on the rows             496 rows of 0.27 um             133.92 um
Core width                          twice the height, 4,960 sites   267.84 um
                                    of 0.054 um
=================================== =============================== ============

The floorplan script recomputes the outline from the frozen netlist, with
every flop counted at the size of its scan twin, as given in the following
table. The die adds 2.16 um on every side.

=================================== =============================== ============
Item                                Derivation                      Value
=================================== =============================== ============
Standard cells, scan twins          frozen netlist, 63,322 cells    12,008.5 um2
Macros                              as above                        7,858.7 um2
Core height on the rows             544 rows of 0.27 um             146.88 um
Core width                          5,440 sites of 0.054 um         293.76 um
Core area                           293.76 x 146.88 um              43,147.5 um2
Starting utilization                19,867.2 / 43,147.5 um2         46.04%
Die                                 298.08 x 151.20 um              45,069.7 um2
Placed utilization, final base      22,476.7 / 43,147.5 um2 with    52.09%
                                    taps (run r17)
=================================== =============================== ============

7.2 Regions
-----------

The floorplan is sliced by lane. The west half holds lanes 0 to 7 and the
east half lanes 8 to 15, each with its own pair of queue SRAMs and its own
pins, so that the wide buses of one half never cross the centre. The units
that serve every lane are placed in regions of their own beside the
centre, which are given in the following table.

====================== ========================================================
Region                 Contents
====================== ========================================================
North band             ``l1_rsp_`` and ``l1_req_`` registers, element and
                       mirror crossbars, under the ``l1_`` pins, about 40 um
                       deep (30% of the height), each half's words over its
                       half, with lane logic of that half
Upper middle           Lane banks, one in each lane column of about 16.7 um,
                       with lane logic of the bank's half between them
Middle, west           Operation queue (metadata queue and stages), low and
                       wide, and the issue loop's control, line matrix and
                       credit counter between it and the centre banks
Middle, east           Lane logic of the east half: address lanes, the issue
                       loop's lane-sliced line, data and offset registers,
                       input stage and ``wb_`` bits
South band, between    Lane logic of the west half in the west part; tracker
the queue SRAM pairs   and request ID table in the east part
South band, each half  One facing pair of queue SRAMs with a pin channel of
                       12 to 20 um
East edge strip        ``gsu_csr``, ``gsu_counters``, ``rob_`` registers,
                       clock entry and reset synchronizers
====================== ========================================================

A vertical cut through a block crosses about as many of the block's short
nets as the block has cells in one column. The queue, the densest block, is
therefore laid low and wide rather than tall, and no block of the centre
spans the cuts through the two banks that abut at the centre line, which
offer 263 fewer tracks than the cuts between banks.

The regions are built for placement from the floorplan's netlist by
``flow/regions.py``. Only registers keep their hierarchical names, so each
register and macro joins its unit's region by name, and a lane-sliced
register (by bus bit) joins its lane's half. A combinational cell joins the
half of the registers that feed it where they lie in one half, even where
control from a centre region meets it, so that comparators, address adders
and the first levels of a select tree stay with the buses that feed them.
Otherwise it joins the one region of its fan-in, else that of its fan-out
(the crossbars' select trees join their output's lane or word), else the
one half of its fan-out, else it is left free. The boxes are found from the
macros and sized from each region's cell area at the flow's density of
0.62.

The placer keeps every other cell out of a region, whatever its type, so a
region would keep out the cells that the tree, hold repair and the ECOs add
beside their loads. The regions therefore hold for one global placement
only, which leaves the netlist alone, and are removed before a second
global placement from those places with routability. During both, the
column of the two centre banks is held to a cell density of 35%. Neither
placement weights nets by timing. Against the 900 MHz constraints, the net
weights of the unbuffered netlist pulled lane-sliced cells out of their
columns and raised the placed channel density from 0.646 to 0.686 (run
t02), while the clock tree stage and its repair close timing from a
wire-length placement as well.

The queue pairs' registers keep two places of the first placement through
the second. Each pair's read registers, the flops on its SRAMs' read data,
stand in a region of their own just above its pin channel, so that the
read data climbs the channel and crosses no macro. The flops that write a
pair's SRAMs (the input stage's entry 0, one half to each pair) stay where
the queue region puts them, north of the pair. Left free, they follow their
scheduler pins along the south edge, and the write data of those east of a
pair crosses its eastern SRAM on M6, the one horizontal layer open over it,
and converges on the tracks beside the pin edge (run t05).

7.3 Macro placement
-------------------

The macros are not turned (R90), because their pins lie on M4 along one
edge and a turned macro would put them on the wrong layer direction. Each
queue SRAM pair faces its pin channel, the western macro of the pair placed
MY and the eastern one R0, so both pin edges face the channel. The two pairs
sit in the south band, one in each half, clear of the centre cut. The west
pair is flush with the core's west edge, so that its eastern SRAM ends short
of the wiring between lanes 4 and 5, and the east pair stands 8 um from the
east edge, clear of the clock pins.

The lane banks form one row below the north band. The bank of an even lane
is placed MY at the west end of its column and the bank of an odd lane R0
at the east end, so every pin edge faces into its own column. A bank with a
halo of 4 um on each side needs 14.1 um of the 16.7 um column, so the row
fits without the fallback of two rows of eight. The macros block M1 to M4,
so wires across a macro row use M5 and above only.

7.4 Pins
--------

Ports are grouped by interface, each on one edge, as listed in the following
table. Pins are spread evenly along their edge, 3 um clear of each corner.

======= =============================================== ====== ========
Edge    Ports                                           Pins   Layers
======= =============================================== ====== ========
North   ``l1_req_``, ``l1_req_credit``, ``l1_rsp_``,    1,145  M5, M7
        data pins in word order, words 0 to 7 west,
        control pins after word 7
South   ``sch_``, ``wb_``, index, data and writeback    1,655  M5, M7
        pins in lane order over their half, control
        fields near the centre
East    ``clk``, ``clk_axil``, ``rst_n``,               171    M4, M6
        ``rst_axil_n`` at the south end, then
        ``rob_``, ``axil_`` and ``scan_``
West    none                                            0
======= =============================================== ====== ========

At two tracks apart, the 1,655 south pins would need 159 um on M5 alone.
They are therefore spread over the whole south edge, above the SRAMs, and
alternate between M5 and M7, which puts a pin on each layer every 0.32 um
(6.7 M5 tracks). The pins of every edge alternate between the edge's two
layers. The die adds 2.16 um around the core for the pins.

7.5 Channel density at the centre cut
-------------------------------------

The crossbars and the matrix carry wide horizontal buses, while the 512-bit
buses from the pins run north and south over the short side, where vertical
tracks are plentiful. Wiring, not cells, therefore sets the outline. The
first check counts the nets that cross the vertical centre cut, which runs
between lane columns 7 and 8.

The nets that cross the cut with the lane slicing were estimated in the
following table from the port and bus widths, before the window was fixed
at 8 and with the matrix at the centre.

=============================================== ====================== ======
Bus                                             Width                  Nets
=============================================== ====================== ======
Element crossbar, words of the far half to      2 x 8 lanes x 32       512
each lane
Mirror crossbar, lane data to the far half's    2 x 8 words x 32       512
words
Line addresses into the matrix and the issue    16 lanes x 42          672
sets at the centre
Compare results of pairs in different halves    8 x 8                  64
Row mask and word offsets to the request stage  16 + 16 x 4            80
Word offsets and bank write enables, far half   8 x 4 + 8              40
Bank write and read addresses, read enable      5 + 5 + 1              11
Base, scale, lane mask and operation fields     48 + 2 + 16 + 2        68
Queue SRAM address and enables, far pair        6 + 4                  10
``l1_`` control pins near the centre            49 + 7                 56
Completion fields to ``rob_`` and ``wb_`` pins  26 + 25                51
Event pulses, chicken bits and status           8 + 3 + 2              13
Scan chains and the clock trunk (estimate)      16 + 10                26
Total                                                                  2,115
=============================================== ====================== ======

The tracks that cross the cut are taken from the technology LEF, as given in
the following table. Only the horizontal layers cross a vertical cut. M2 is
left to the cells' pins and rails, and M8 and M9 carry no signal. The kit's
global routing adjustment takes 25% of every layer, and each pair of M6
straps of the power grid (section 8) blocks about 12 of the 169 tracks in
its 10.8 um pitch.

====== ========== ======= =========== ============ =============
Layer  Direction  Pitch   Tracks in   After the    After the
                          133.9 um    25% setting  M6 straps
====== ========== ======= =========== ============ =============
M4     horizontal 48 nm   2,789       2,092        2,092
M5     vertical   48 nm   parallel    parallel     parallel
M6     horizontal 64 nm   2,092       1,569        1,457
M7     vertical   64 nm   parallel    parallel     parallel
Total                     4,881       3,661        3,549
====== ========== ======= =========== ============ =============

The estimated 2,115 nets take 43% of the raw tracks and 60% of the tracks
left after the adjustment and the straps. The limit for every vertical cut
is 70% of the tracks left, which leaves a margin of 10 points here. The
crossbars' 1,024 nets alone need about 55 um of the cut's height at 70%
(26.5 usable tracks a micron). They therefore cross in the north band and
the lane bank band together, and the matrix's 736 nets cross in the middle
band. Local nets of the units that straddle a cut are not in this count.

The channel-density check recounts every cut 2 um apart, with all nets,
the macro blockages and the straps. It also counts M2, at half its tracks,
and fails a cut above the same 70%. A cut that falls in a gap narrower than
one track pitch between two blocking macros counts as blocked there, since
no wire passes between them. The centre cut is such a cut: banks 7 and 8
abut at the centre line 20 nm apart, so it offers 3,745 usable tracks, and
at most 2,621 nets may cross it. The check runs on the placed DEF and on
every final DEF. The tree, hold repair and routing have added up to 293
nets to a cut between the placed and the final DEF of the 1.1 base, so
release 1.2 accepted a placement only at 66% or below at every cut. Since
release 1.3 an ECO adds no cell and only its own few nets, which a trial
ECO counts at the worst cut, so the limit is 70% on the placed and on every
final DEF.
Release 1.4 may place the logic or a macro again to close the 900 MHz
grade. A new placed DEF is then accepted only at 66% or below at every cut,
as in release 1.2, because it has no final DEF yet to show its rise, and
70% stays the limit on every final DEF.

With a window of 8 the comparators form one block in each half, so no pair
of lanes in different halves is compared and no address crosses for the
matrix. The issue loop's selection of the leader's line, split by half,
would let only 42 of the line nets cross the centre; it is not built. The
placement of release 1.4 met its limit without it. The netlist of release
1.7 puts 100 to 270 more nets across the cuts from 144 to 172 um on the
2:1 part, from the mapping of its crossbars, and no placement setting met
the limit on it (run record p01), so the split, or a mapping of the
crossbars with release 1.4's fanout, is the next measure; either changes
the netlist of both parts.

7.6 Spare cells
---------------

The base holds a pool of spare cells, so that a late change can be made in
the metal and via layers alone once the base's masks are released. The
pool is created by ``flow/spares.tcl`` after global placement, so the
placement of the logic is the same with and without it, and only the
spares are legalized before the scan chains are stitched and the clock
tree is built. The netlist gains only cells without functional fan-out,
and the base stays equivalent to its RTL.

The kinds are the small RVT cells of the control logic (the base's control
units are 92% RVT), in the mix of one small cluster given in the following
table. AND2 and OR2 have the larger share because both ECO patches, when
synthesized on these kinds alone, are mostly AND2 gates.

=============== ======= ======================================================
Kind            In one  Purpose
                cluster
=============== ======= ======================================================
``INVx1``       3       Polarity, the commonest control cell
``NAND2x1``,    1 each  Two-input logic
``NOR2x1``
``AND2x2``      4       Two-input logic, most of both patches
``OR2x2``       2       Two-input logic
``AOI21x1``,    1 each  Complex gates of one stage
``OAI21x1``,
``AOI22x1``,
``OAI22x1``
``XOR2x1``      1       Compare and parity
``BUFx2``,      1 each  Drive on a long new net
``BUFx4``
``HB2xp67``     2       Hold repair's delay cell
``SDFHx1``      1       A future flop: clock leaf and chain place held
=============== ======= ======================================================

Small clusters of one mix and one flop stand on a 20 um grid over the
free standard-cell area; a grid point on a macro or its halo moves to the
nearest free point. Three larger clusters of three mixes and six flops
stand inside the regions where a control change most likely lands: the
issue loop (with the credit counter), the tracker with the request ID
table, and the east edge strip with the CSR, counters and ``rob_``
registers. Each holds, inside its region's box, spares for a patch of 60
cells of the pool's mix with at least four flops, one and a half times ECO
B. The edge cluster adds two flops on ``axil_clk``, where that clock's
registers stand.

Every gate input is tied, each tie cell serving at most four inputs of its
own cluster, so that no input floats, no tie net crosses a cut and every
net stays within the sign-off's fanout and capacitance limits without
repair. Ties alternate between high and low, so every cluster offers both
constants to a patch. Gate outputs are open. Gates and ties are kept from
repair and resizing. A spare flop has its clock pin on the clock port's own
net before the tree is built, so the tree takes it as an ordinary sink on
an ungated leaf beside its cluster; its scan enable is on ``scan_en``, its
scan input and output are stitched into the chains, and its data input is
tied low.

The pool of release 1.3 (run r20) is given in the following table.

================================== ===========================================
Figure                             Base 1.3
================================== ===========================================
Clusters                           117: 114 on the grid, 3 large
Cells                              3,828: 2,460 gates, 134 flops (2 on
                                   ``axil_clk``), 1,234 ties
Area                               330.6 um2, 2.42% of the 13,638 um2 of placed
                                   standard cells (limit 3%)
Share of placed cells              4.63% of 82,663
Farthest free point from a         14.4 um (about 15 um planned)
cluster's centre
Large clusters inside their boxes  60 gates and 6 flops each (edge: 8 flops)
Largest tie load                   4 inputs
================================== ===========================================

``scripts/spare_pool.py`` checks the pool on every final DEF and writes the
spare-cell list that goes with the views (kind, instance, place, and the
tie or net of each input). On the ECO revision it counts the spares used.

8. Power
========

The supply grid is listed in the following table. Each pair holds one VDD
and one VSS strap. The block's supply pins are its M9 straps, through which
the parent grid feeds it. Signals stop at M7, so the parent reaches the
pins without crossing the block's wiring.

======= ============ ========================================== ==========
Layer   Direction    Straps                                     Pitch
======= ============ ========================================== ==========
M1, M2  horizontal   Rails along every row, 0.018 um            0.54 um
M5      vertical     Pairs of 0.12 um                           5.4 um
M6      horizontal   Pairs of 0.288 um                          10.8 um
M7      vertical     Pairs of 0.544 um                          20.992 um
M8      horizontal   Pairs of 1.6 um                            10.48 um
M9      vertical     Pairs of 1.6 um, the block's supply pins   10.88 um
======= ============ ========================================== ==========

The M7, M8 and M9 straps are spread evenly over the core, as near as the
tracks allow to 21.6, 10.8 and 10.8 um apart, so their pitches follow the
outline. The figures above are the 2:1 part's.

The macros' M4 supply bars are reached by M5 straps of 0.312 um at a
1.35 um pitch over each macro, which the core grid's M6 straps cross. A lane
bank draws about 5 mW at the workload's activity through the two M6 straps
over it, so each bank also has M7 straps of 0.288 um at a 1.35 um pitch,
joined to M6 below and M8 above, which bring the mesh straight down to it. Rows keep a
halo of 2 um from every macro edge, so that the grid does not block pin
access.

Static IR drop is limited to 3% of the supply on each rail. In a hierarchy
the drops of the levels add, so the limit is shared. The block takes 2.0%,
measured from its M9 pins, and leaves 1.0% to the parent grid between the
chip's supply and those pins. The sign-off IR analysis feeds each net at the
block's pins on their highest layer, which is the same assumption. Its
figure is held to 2.0% by a goal of the sign-off configuration, below the
locked ceiling of 3%. The analysis adds 2 mW for each 64x256 and 0.8 mW for
each 32x46 (20.8 mW for the twenty macros) at 800 MHz, as the
specification's limits fix them, and the 900 MHz grade's figures are given
in section 9.3. These figures and every IR figure that rests on them are
estimates. The strap pitches are the starting point, and are tightened if
the first IR analysis exceeds the block's share.

The power on the workload is given by group in the following table, in mW
at TT, from the sign-off runs s03 (release 1.0) and s05 (release 1.1),
split by ``make power_groups``. The memory views charge 1.345 pJ to a clock
pin on every edge, so before the gates (section 5.4) the 36 memory clock
pins took 77.5 mW. With the gates, each pin toggles only in cycles with an
access, 11% of the workload's cycles at a lane bank port and 26% at a queue
SRAM. The assumed macro powers of the limits are included, and every memory
figure rests on typical-only views, so the figures are estimates.

=================================== ========== ==========
Group                               1.0        1.1
=================================== ========== ==========
Queue SRAM clock pins               8.61       2.21
Lane bank clock pins                68.86      7.27
Memories, other pins and leakage    2.77       2.77
Memories, assumed (2.0 and 0.8 mW)  20.80      20.80
Clock network and clock gates       3.21       2.85
Registers                           5.80       5.81
Combinational logic                 1.81       1.79
Hold buffers                        0.96       0.28
Port and other repair buffers       1.72       1.73
Total                               114.53     45.51
=================================== ========== ==========

9. Timing budgets
=================

9.1 Port budgets
----------------

Every port is registered next to its pin. The port budgets count from the
mean clock arrival at the registers, so the insertion delay, which matches
the data cache's, drops out. The data cache, the scheduler, the register
file and the reorder buffer close the same clock in the same speed grade,
so each keeps the same share of the cycle at both grades. A budget outside
is that share of the period, rounded up to the picosecond, which is the
tighter side for the block. Ports without a budget of their own (the
scheduler's ready and the scan ports) and every port in shift take 40% of
the period without rounding. The time left inside the block is the period
less the budget outside and the setup uncertainty. The periods are 1,250
and 2,500 ps at 800 MHz and 1,111 and 2,222 ps at 900 MHz (section 5.1).
The budgets of both grades are derived in the following table (all figures
in ps).

================================ ===== ===== ==== ======= ======= ======= =======
\                                                 800 MHz grade   900 MHz grade
------------------------------------------------- --------------- ---------------
Interface                        Clock Share Unc. Outside Inside  Outside Inside
================================ ===== ===== ==== ======= ======= ======= =======
L1 response and credit in        core  48%   35   600     615     534     542
Scheduler operands in            core  40%   35   500     715     445     631
Scheduler ready out              core  40%   35   500     715     444.4   631.6
L1 request out                   core  44%   35   550     665     489     587
Writeback out                    core  50%   35   625     590     556     520
Reorder buffer out               core  36%   35   450     765     400     676
Scan ports of chains 0 to 15     core  40%   35   500     715     444.4   631.6
AXI4-Lite in and out             axil  40%   35   1,000   1,465   889     1,298
Scan ports of chain 16           axil  40%   35   1,000   1,465   888.8   1,298.2
Every port in shift              both  40%   35   4,000   5,965   4,000   5,965
Paths between the clocks,        both        55   0       1,195   0       1,056
nearest edges
================================ ===== ===== ==== ======= ======= ======= =======

The clock column names ``core_clk`` and ``axil_clk`` by their first word,
and Unc. is the setup uncertainty of section 5.2.

Every budget of the 900 MHz grade leaves the block less time inside than
its 800 MHz one, so a layout that closes at 900 MHz has setup room at
800 MHz. Hold does not depend on the period, except on paths of half a
period and on the paths between the two clocks, and sign-off checks hold at
both grades.

Inside the block, 5% on-chip variation applies early and late to cells and
nets, and 10% to the macros, which have typical views only. Each input is
driven by ``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. The reset
pins have no clocked budget. The wire from each to its synchronizer's first
stage is bounded to 40% of its domain's period.

9.2 Internal paths
------------------

The internal paths that take the largest share of their budget are derived
in the following table, where P is the ``core_clk`` period (figures in ps,
estimates until the first placed timing).

=============================== ================================= ======= =======
Path                            Derivation                        800 MHz 900 MHz
=============================== ================================= ======= =======
Issue loop, leader select to    P - 35                            1,215   1,076
request register and leaders
Queue SRAM read through the     P - 35 - 240 (SRAM, derated)      975     836
dispatch mux and 48-bit add
Slot lookup of the word offsets P - 35                            1,215   1,076
through the element crossbar
Bank read through the zeroing   P - 35 - 240 (SRAM, derated)      975     836
to the ``wb_data`` flops
Synchronized core reset to the  P (``core_clk`` edge to the next  195     167
AXI4-Lite readies               ``axil_clk`` edge) - AXI4-Lite
                                budget - 55
Synchronized core reset to      P - ``sch_ready`` budget - 35     715     631.6
``sch_ready``
=============================== ================================= ======= =======

The core reset reaches the AXI4-Lite readies through a gate after their
flops, because the interface specification requires the readies to be low
during a core reset (section 1.2, What each reset does). A ``core_clk``
edge that falls between two ``axil_clk`` edges leaves that path one
``core_clk`` period less the AXI4-Lite budget. After the setup uncertainty
of 35 ps this is 215 ps at 800 MHz (1,250 - 1,000 - 35) and 187 ps at
900 MHz (1,111 - 889 - 35). The block adds the 20 ps of pin skew of section
5.2 to every path between the clocks, so the timing sees 195 ps and 167 ps.
The ready gates therefore take the synchronized reset from a short branch
of their own, ahead of the buffer tree that carries it to the rest of the
block. The ``core_clk`` and ``axil_clk`` trees share no buffer, so the 5%
derates part the launch from the ``axil_clk`` reference by some 30 ps. The
synchronizer's second stage is therefore clocked one tree buffer ahead of
its leaf, from the net that drives the leaf's buffer, which gives the path
some 23 ps. Its offset from the mean ``core_clk`` arrival stays inside the
sign-off's window for port registers (5% of the period), and its other
loads are the reset tree, whose hold gains the same delay. ECO B's cones
take their reset from a branch outside every output port's fan-in, so no
metal-only change loads this path.

Placed timing at SS, with scan flops, clock gates, variation and uncertainty
included, must be within 5% of the period before routing starts, which is
62 ps of negative slack at most at 800 MHz and 55 ps at 900 MHz.

9.3 Limits at both grades
-------------------------

The limits that do not scale with the period are the same at both grades.
Jitter and margin do not shrink with the period, so the uncertainties stay,
and the insertion limits still match the data cache's. The memories' assumed power for the IR analysis scales with
their clock (900/800). The limits are listed in the following table.

=================================== ======================= =======================
Limit                               800 MHz grade           900 MHz grade
=================================== ======================= =======================
Setup and hold uncertainty          35 ps and 8 ps          35 ps and 8 ps
``core_clk`` insertion delay and    at most 350 ps and      at most 350 ps and
skew                                80 ps                   80 ps
``axil_clk`` insertion delay        at most 420 ps          at most 420 ps
SLVT share of cells                 at most 25%             at most 25%
Static IR drop per rail             at most 3%, of which    at most 3%, of which
                                    2% inside the block     2% inside the block
Assumed power of a 64x256           2.0 mW                  2.25 mW
Assumed power of a 32x46            0.8 mW                  0.9 mW
Assumed power of the 20 macros      20.8 mW                 23.4 mW
Power on the workload               at most 70 mW           at most 70 mW
=================================== ======================= =======================

10. Scan
========

Flops are replaced by scan flops after the floorplan and stitched by
location once global placement is done, so that no chain draws the cells
that it links. Every chain has one clock: 16
chains on ``core_clk`` (``scan_in[15:0]``, ``scan_out[15:0]``) with an
equal share of its flops, and one on ``axil_clk`` (``scan_in[16]``,
``scan_out[16]``). Once the clock tree is built, the chains are ordered
again with the clock leaves in view: each clock's flops are visited along a
short route that keeps neighbours on one leaf where it can, and a step from
one flop to the next is avoided where the next flop's clock arrives more
than 6 ps later, since each such step needs hold buffers in shift. The
route is cut into the same 16 and one chains, and the order of each
revision is delivered with its views. With
about 14,400 ``core_clk`` flops, a core chain holds about 900 flops, and
the ``axil_clk`` chain about 200 (estimates). The four flops of the two
reset synchronizers stay plain flops in no chain, so no chain passes
through a first stage or ends on one.

Clock gates are held open by ``scan_en`` during shift. Every reset is
synchronous, so shift needs no reset bypass. A scan shift simulation runs
through every chain. Until the chains are stitched, ``scan_out`` is tied low
and ``scan_in`` is unread.

11. Size
========

The comparator window ``WINDOW`` in ``gsu_pkg`` moves the size the most. It
was planned at 16, with any value from 8 to 16 allowed once the first
synthesis gave the area. It is set to 8, because synthesis gave about
66,000 cells at 16 and 63,322 cells at 8, and 8 comes nearer the planned
50,000. A 32-bit operation is then compared in two halves and issued as two
passes, and a line shared by the halves is requested twice, which lowers
the line rate for such operations. The matrix has 56 comparators instead
of 120. The top module ``gsu`` has no parameter.

The counts by unit are given in the following table. The planned counts
are the plan's estimates at a window of 16. The others come from synthesis
at the slow corner with a window of 8, with the hierarchy kept for the count
only. Macros are not counted as cells.

=============================== ========== ============== ============== ========== ==========
Unit                            Instances  Planned flops  Planned cells  Flops      Cells
=============================== ========== ============== ============== ========== ==========
``gsu_op_queue``                1          6,300          11,000         8,364      13,633
``gsu_addr_lane``               16         800            6,000          1,248      7,313
``gsu_line_matrix``             1          240            7,000          136        3,839
``gsu_issue``                   1          3,000          6,000          3,369      6,616
``gsu_request``                 1          700            7,000          625        6,082
``gsu_response``                1          600            7,000          2,468      9,921
``gsu_tracker``                 1          1,800          4,000          3,613      6,185
``gsu_writeback``               1          600            1,500          623        1,605
``gsu_csr``, ``gsu_counters``   1 each     600            2,000          594        3,052
``gsu_lane_bank`` (tie cells)   16                                       0          542
``gsu_reset_sync``              2                                        4          6
Logic between the units                                                  0          4,528
Total                                      14,640         51,500         21,044     63,322
=============================== ========== ============== ============== ========== ==========

The totals include every instance. The measured count is 27% above the
plan, and the flops 44% above it, most of them in the operation queue, the
response path (the request ID table and three 512-bit line registers) and
the tracker. The locked cell limit is twice the estimate, because synthesis
settings alone move the count by about half. The window is already at its
lowest allowed setting, so the planned size of the block is corrected to the
frozen netlist's 63,322 synthesized cells, and the design is not changed to
meet the first estimate.

The final base databases of both releases are counted by kind in the
following table, from ``make placed_breakdown`` on the databases of runs
r17 (release 1.0, rebuilt by s03) and r18 (release 1.1, rebuilt by s05).
Filler and decap cells are left out.

========================================= ======== ======== ===========
Kind                                      1.0      1.1      1.1 area
                                                            (um2)
========================================= ======== ======== ===========
Logic from synthesis                      41,323   41,523   4,315.8
Logic rebuilt by timing repair            752      0        0
Scan flops                                21,040   21,040   7,670.0
Other flops (reset synchronizer stages)   4        4        1.2
Clock-tree buffers                        1,123    1,253    205.6
Clock gates                               160      196      51.4
Hold buffers                              18,220   4,898    389.1
Input and output port buffers             2,911    2,900    213.4
Other repair buffers                      6,527    6,872    567.6
Tie cells                                 964      964      42.2
Tap cells                                 5,220    5,220    152.2
Macros                                    20       20       7,858.7
Total                                     98,264   84,890   21,467.1
Standard cells without taps               93,024   79,650
========================================= ======== ======== ===========

Each hold buffer is traced through buffers and logic to the endpoints that
it serves, and one that serves several classes is counted once, in the
first that applies in the order of the following table.

========================================= ======== ========
Endpoint class                            1.0      1.1
========================================= ======== ========
SRAM and register-file input pins         2,561    1,355
Scan-in pins                              9,197    135
Input-port paths                          6,204    3,319
Register to register                      258      89
Total                                     18,220   4,898
========================================= ======== ========

In release 1.0 the hold buffers were inserted before routing against a
margin of 12 ps on top of the 8 ps hold uncertainty (28 ps between
``core_clk`` and ``axil_clk``), with BUFx2 and BUFx4 cells of about 15 ps
each, and half of them served scan-in pins of chains ordered before the
tree. In release 1.1 the repairs before routing aim at zero slack, the
kit's HB delay cells (25 to 45 ps each at FF) are allowed for hold, and a
last repair on the routed and extracted design holds every path to 5 ps,
which the sign-off reads about 3 ps lower. From release 1.2 that repair
extracts the design with the extractor of sign-off, which reproduces its
parasitics, and repeats until the margin holds, so sign-off reads within
about 0.5 ps of it. The chains are ordered after the
tree (section 10), which leaves 135 buffers on scan-in paths. The input
delays stay at zero at the mean clock arrival, so the input-port class
remains the largest: an input register on a leaf about 25 ps behind the
mean arrival needs about 50 ps on its path. An earlier clock at the
``l1_rsp_`` registers would lower it further and was not built (run r18).

12. Late changes
================

Two changes are expected after netlist freeze. Pins, SRAMs, clock tree and
power grid stay fixed, each change adds fewer than 150 cells and moves at
most 1% of the placed instances, and new flops join existing clock leaves
and scan chains. Room for both is kept in the base design, as listed in the
following table.

====== ====================================== ===================================
Change Function                               Room kept
====== ====================================== ===================================
ECO A  A scatter request is held while fewer  The credit counter's bit 1 (at
       than two credits remain                least two credits) is a flop output
                                              beside bit 0 in the issue
                                              condition, so the change adds
                                              gates only
ECO B  A sticky STATUS bit, set when a        STATUS bit 2 is reserved and reads
       gather completes with a fault on       zero, the sticky bits are a vector
       other than its first active element    in ``gsu_counters``, and the new
                                              flop joins an existing
                                              ``core_clk`` leaf and scan chain
====== ====================================== ===================================

Both changes land in the middle and east regions, which at 46% starting
utilization keep far more free sites than the 14 um2 that 150 cells take.

12.1 RTL freeze
---------------

The RTL is frozen at commit 71be070, the last commit that changed
``rtl/``. The first full sign-off runs on layouts of that RTL called for no
RTL change. A later RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message.

12.2 ECO A
----------

ECO A holds a scatter line while fewer than two credits are counted, which
the interface specification states for the ECO revision (section 9.1, L1
credits). The issue condition in ``gsu_issue`` gains one term::

    issue_fire = cur_valid_q & ~cur_empty_q & credit_q[0] & rid_available_q
                 & (credit_q[1] | ~cur_scatter_q)

Both new inputs are flops, bit 1 of the thermometer credit counter and the
current set's direction, so the loop still starts from flops alone and no
flop is added. A held scatter keeps the current set, and the next set and
the stages before it wait as they do for a missing credit. The request
stream and the completions are those of the base revision, and only their
timing changes. Because operations issue in order, the L1 must grant at
least two credits after each core reset. With one, the first scatter is
held for good and the unit stops.

12.3 ECO B
----------

ECO B adds the sticky bit ``fault_partial`` as STATUS bit 2 (interface
specification, section 9.2, STATUS fault_partial). The changes are listed
by module in the following table.

================== ==========================================================
Module             Change
================== ==========================================================
``gsu``            The set event is a gather's report with ``rob_fault`` and
                   a non-zero ``wb_elem_en``, taken from the output flops in
                   the cycle in which ``rob_valid`` is presented. It is
                   qualified with the gather, because the output flops also
                   load a scatter's written elements into ``wb_elem_en``.
``gsu_counters``   The sticky vector widens to two bits, with the clear
                   qualified per bit: ``sticky_clear = {2{pulse &
                   ~clear_seen}} & status_clear_bits`` and ``sticky <=
                   (sticky & ~sticky_clear) | sticky_set``, so a set wins.
                   The one ``clear_seen`` flop is shared by both bits.
``gsu_csr``        The STATUS clear flop becomes the pulse of every STATUS
                   write-1-to-clear, ``write_status & (write_data[1] |
                   write_data[2])``. The held write data bits 2 and 1 go to
                   the core domain as ``status_clear_bits``. Bit 2 of the
                   read mux is driven from the new flop, and ID reads
                   0x4753_0101.
================== ==========================================================

The clear pulse is a ``clk_axil`` flop, so it is high for two ``clk``
cycles. It acts in the first of them only, because ``clear_seen`` is set at
the first edge, and a set in either cycle therefore survives. A plain
widening of the vector would have needed a second clear flop and a second
clear-seen flop, and would have let the second cycle clear a bit set in the
first.

``status_clear_bits`` comes from the write data register, which holds
through the pulse because ``axil_wready`` stays low until the write
response is taken. The pulse and the bits are paths from ``axil_clk`` to
``core_clk``, and the read of bit 2 is a path from ``core_clk`` to
``axil_clk``. All are timed like those of bit 1, with the uncertainty of
section 5.2. The one new flop, ``sticky[1]``, is reset by the core reset
like bit 1.

12.4 Layout of the changes
--------------------------

Each change is a patch of the RTL, testbench and reference model, which is
applied to a copy of the tree, and a scripted stage on the routed database
of the base revision. The base RTL and scripts stay as they are, so that
the base database can still be rebuilt. ECO B's patch and stage apply with
or without ECO A. The ECO revision has a sign-off configuration of its own
with the base's limits, a table of what stays frozen and its own targets,
and its database is proved equivalent to the patched RTL.

Since release 1.3 both changes are made in metal only, on the spare cells
of section 7.6, because the base's masks are released before either change
is approved. Each patch is synthesized with only the pool's kinds: ECO B's
cones from the patched RTL, register by register, and the terms that join
existing nets (ECO A's gate, ECO B's read data terms) from small patch
modules in ``eco/``. ECO A's gate takes its cells from the one cluster
nearest the issue condition, and each read data term of ECO B the free
spare of its kind nearest the read data flops.

ECO B's cones are placed as groups. The cones of the two sticky bits share
gates and form one group, and the STATUS clear pulse's cone another. A
fan-in tree that reads two registers or more, joins its cone by one net and
reads registers more than 40 um from the rest of the cone is a group of its
own, so that one net runs between the two places instead of one from each
register: this is the reduction over the 16 ``wb_elem_en`` flops, which lie
some 125 um west of the sticky flops. A group takes its spares from the
cluster nearest the centre of the registers that it reads and feeds which
holds all its kinds, where one lies within 20 um of that centre, and else
each gate takes the free spare of its kind nearest that centre. Where a
patch net still reaches a spare more than 40 um from its driver, the free
spare BUFx4 nearest the driver takes the far spare loads.

The cones' core reset is taken from a branch of the reset buffer tree, not
from the synchronizer's output, which also drives the AXI4-Lite readies on
a half-period path. The stage takes the net nearest the sticky flop that
carries the output's polarity and lies outside the fan-in of every output
port, so the readies' load is the base's.

Logic that a change replaces stays placed with its output open. No cell is
added, removed, moved or resized, and fill stays. The touched nets alone
are routed again: in a scratch session from the patched DEF every other net
is held as special wiring, and the routed nets are spliced into the
patched DEF, so no neighbouring net or clock trunk moves. In that session a
strip one track pitch wide is blocked on M2 to M7 along each side of every
clock wire, except over the cells that the patch connects, so that no patch
wire runs on a track next to a clock wire. Held wires that already run
there meet the strips, and a patch wire can pass within corner spacing of
a strip's end. Those violations lie on a strip, which exists only in the
session and is never spliced, and are left out of its count. Every other
violation of a touched net fails the stage. The router's result depends on
its thread count, so the held route always runs at 12 threads.

Each stage writes the nets that it touches (routed again, or removed behind
an open output) and the revision's count of them. The ECO comparison
(``make eco-diff``) fails when that count differs from the goal
``nets_rerouted`` of the revision's sign-off configuration. The sign-off's
frozen table holds the base's layers (the same cells in the same places,
fill too), ports, pins and their order, the outline and the clock tree,
with no exception.

The place of each change in the floorplan, clock and scan is given in the
following table.

====== ================================== ====================================
Change Cells and place                    Clock and scan
====== ================================== ====================================
ECO A  One OAI21 gates the request ID     None, because no flop is added
       flag, whose every functional load
       lies in the issue condition, with
       the scatter flag taken straight
       from its flop. Two inverters give
       the flag and the credit their
       polarity. All three come from the
       grid cluster nearest the issue
       condition
ECO B  The new flop is the spare flop     The spare flop's own ``core_clk``
       nearest the existing sticky flop,  leaf and chain place, so the tree
       in the east edge cluster; its set  and the chains are unchanged
       and clear cones and the read data
       terms are spares of the east edge,
       the tracker and the grid clusters
       near their registers
====== ================================== ====================================

The figures of each stage on the release 1.3 base are given in the
following table, from run e05.

================================== ============= =============
Figure                             ECO A         ECO B
================================== ============= =============
Spares used (limit 150)            2             67: 63 gates, one
                                                 flop and 3 BUFx4
                                                 for drive
Cells added, removed, moved,       0             0
resized
Nets routed again                  8             169
Nets removed behind an open output 0             2
Scan chains and clock tree         unchanged     unchanged
================================== ============= =============

Releases 1.0 to 1.2 made the same changes with new cells: ECO A added 1 or
2 cells and ECO B 37 to 40 with 4 to 7 removed, and ECO B's new flop joined
the existing sticky flop's clock leaf and chain (runs e01 to e03). Those
stages remain buildable from their release commits.

The slack of the ECO revision is given with its sign-off run in the README
and in ``runs/``.

12.5 Release 1.1
----------------

Release 1.1 recovers power and area in both revisions with the function,
pins, outline, floorplan, limits and testbench of release 1.0. The freeze
of section 12.1 was reopened for one RTL change, the memory clock gates of
section 5.4 (commit bb9270d), whose reason is the power record m01: the
memory clock pins took 77.5 of the 114.5 mW of release 1.0 on the
workload. Nothing changes at the pins. The freeze closed again at that
commit, and the sign-off command's equivalence and RTL checks prove the new
netlists. The other changes are in the layout flow: the scan chain order
after the tree (section 10), the kit's hold delay cells for hold repair,
and a hold repair on the routed and extracted design in place of the 12 ps
margin before routing (section 11). The ECO revision is rebuilt by the same
ECO stages on the release 1.1 base.

12.6 Release 1.2
----------------

Release 1.2 closes the channel density of both revisions (section 7.5) by
guiding the placement into the regions of section 7.2, with the function,
pins, outline, macros, clocks, constraints, limits and testbench of release
1.1. The RTL and its netlist do not change: the one RTL change that the
plan held ready, the issue loop's selection of the leader's line split by
half, was counted at the failing cuts and not needed. The routed hold
repair extracts the design as sign-off does, so that its margin of 5 ps is
what sign-off reads (section 11). The ECO revision is rebuilt by the same
ECO stages on the release 1.2 base.

12.7 Release 1.3
----------------

Release 1.3 puts the spare pool of section 7.6 into the base and makes the
ECO revision in metal only (section 12.4), with the function, frozen RTL,
pins, outline, macros and their places, clocks, constraints, limits and
testbench of release 1.2. Two layout changes came with it. The west queue
pair's read registers get a placement region of their own above the
pair's pin channel, because their read data otherwise crossed SRAM 1 on
M6, where most of the global route's overflow lay (runs m03 and r20). Every
input port that drives logic after the tree stage's hold repair gets a
buffer ahead of all its loads, which the sign-off's port buffer check
requires. The base was accepted only after metal-only trials of both
changes on its final database met their targets (run e04).

12.8 Release 1.4
----------------

Release 1.4 adds a 900 MHz speed grade to the 800 MHz part. The block is
laid out once and signed off at both grades, so that parts of both are
binned from the same masks. The base with its spare pool and the metal-only
ECO revision on its spares are each signed off against the 800 MHz limits,
which stay the first configuration, and against the 900 MHz limits, four
sign-offs in all. Function, pins and their order, outline, the kinds and
count of the macros, clock structure, modes, scan architecture, the spare
pool and the metal-only ECO flow stay as in release 1.3. The clocks, port
budgets and limits of both grades are given in sections 5.1 and 9.

The lane columns, the lane banks and their order stay as released, and the
pins do not move. The ``l1_rsp_`` registers take no earlier clock, so the
L1 response keeps the whole time left inside of section 9.1. An RTL change
needs a failing path as its reason and keeps the cycle figures of section
2, the rule of section 2.1 on an added stage included. Beside every target
of release 1.3, the global-route overflow stays at most 427 tracks and ECO A
costs at most 20 ps of setup against its base at 900 MHz.

The grade was read before anything changed, with the netlist and flow of
release 1.3 and the 900 MHz constraints (run t01). At global route one
class failed, the half-period path from the core reset synchronizer to the
AXI4-Lite readies (-0.7 ps), while the issue loop kept +175 ps and every
other class +70 ps or more. The placed channel density read 0.673, above
the 0.66 that a new placement must meet. Two layout changes closed both
(run t02), and no RTL, macro or pin changed.

- The synchronizer's second stage takes its clock from the net that drives
  its leaf buffer, so the reset launches one tree buffer earlier (section
  9.2). The readies' path went from -0.7 to +10.0 ps at global route. Moving
  the whole ``axil_clk`` tree later instead gained 3.8 ps, because the core
  reset's own sample in ``axil_clk`` then needed hold delay on the shared
  net.
- Neither global placement weights nets by timing (section 7.2). The
  weights of the unbuffered netlist at 900 MHz had pulled lane-sliced cells
  across the cuts east of the centre (0.686 at 174.16 um). Placed by wire
  length and the regions, the density is 0.646 at 160.16 um and the
  global route's overflow 334 tracks.

On the routed base the wire-length placement's tree reached 361.5 ps of
``core_clk`` insertion at SS behind the builder's BUFx4 root. A BUFx16f at
the root brought it to 333.7 ps (run t03).

The global route of that base ended with 503 tracks over the adjusted
capacity, against the 427 of the target: over queue SRAM 1 on M6 beside its
pin edge, and in the queue pairs' pin channels on M3 and M5 (run t05). The
input stage's entry 0, whose halves write the queue SRAMs, followed its
scheduler pins along the south edge, so half of the west pair's write data
crossed SRAM 1 from the east and converged on the M6 tracks beside its
pins, and the east pair's read registers had no region above their
channel. Both pairs' read registers now stand above their channels, and
the write registers keep the places north of each pair that the queue
region gives them in the first placement (section 7.2): 365 tracks, placed
density 0.621. Write registers inside the pin channel overflowed it (900
tracks), as in run r09.

Synthesis keeps the 800 MHz constraints (run t04): against the 900 MHz
ones it gave 64,079 cells and 1.2% more area, which grew the outline past
the die goal. The layout flow alone runs at 900 MHz. The ECO revision is
made on the new base's spares by the release 1.3 stages, with each of ECO
B's cones taken as a group from the spares nearest its registers and its
core reset taken from a branch of the reset tree outside every output
port's fan-in (section 12.4).

12.9 Release 1.5: the dense-server derivative
---------------------------------------------

Release 1.5 adds a derivative for the core of a dense-server CPU, which
puts more cores on a die and gives the unit a smaller slot. The slot is a
3:2 rectangle of at most 40,500 um2 with the long edges north and south.
The neighbours stand on the same edges as for the 2:1 part, and the clock
spine taps in at the southeast corner. The derivative is the release 1.4
netlist with the same memories, laid out again in the slot and binned at
the 800 MHz grade only. Its ECO revision is made in metal only on the
derivative's own spares, with the same patches. The release 1.4 part,
called the 2:1 part below, stays as released.

The derivative keeps the following from the 2:1 part: function and
netlist, ports, the edge and order of every pin, the kinds and count of the
macros, the lane columns in lane order with lanes 0 to 7 in the west half,
the clock structure with its pins at the south end of the east edge, the
modes, the scan architecture, the spare pool's kinds and cluster make-up,
and the ECO patches. The die and core, macro places, pin positions,
regions, strap pitches, spare grid, placement settings and clock tree are
made again from the outline by the same scripts, which take the part's
settings (``make PART=gsu_dense``) and find their objects by query. The RTL
does not change, because the two parts share one netlist and an RTL change
would reopen the 2:1 part as well.

12.9.1 Outline
~~~~~~~~~~~~~~

The requirement of a 2:1 rectangle at 46% starting utilization is the 2:1
part's (section 7.1). At 46% the 19,884 um2 of cells and macros need a 3:2
core of about 43,200 um2 and a die of about 45,000 um2, which the slot does
not hold. The derivative's outline requirement is therefore the slot
itself: a 3:2 rectangle within 1% of that ratio and at most 40,500 um2,
with the starting utilization that follows. The floorplan script takes the
largest 3:2 die on the site and row pair grids within the slot, as derived
in the following table.

=================================== ===================================== ==============
Item                                Derivation                            Value
=================================== ===================================== ==============
Die height within the slot          (40,500 um2 / 1.5) ** 0.5             164.32 um
Core height on the rows             164.32 - 2 x 2.16 um, rounded down to 159.84 um
                                    296 row pairs of 0.54 um (592 rows)
Die                                 Core height + 2 x 2.16 um, and 1.5    246.24 x
                                    times that on the site grid           164.16 um
Die area                            246.24 x 164.16 um, 1.500:1           40,422.8 um2
Core width                          246.24 - 2 x 2.16 um, 4,480 sites of  241.92 um
                                    0.054 um
Core area                           241.92 x 159.84 um                    38,668.5 um2
Cells and macros                    12,025 um2 of cells at the size of    19,884 um2
                                    their scan twins, 7,859 um2 of macros
Starting utilization                19,884 / 38,668.5 um2                 51.4%
Lane column                         241.92 um / 16                        15.12 um
=================================== ===================================== ==============

12.9.2 Channel density
~~~~~~~~~~~~~~~~~~~~~~

The binding cut of the 2:1 part is a vertical cut near the centre, crossed
by the horizontal buses of both crossbars and the line matrix. Its tracks
grow with the core height, less what the macros under it block, so the
taller core gives each vertical cut more tracks. The horizontal cuts are
crossed by the 512-bit buses that run north and south, and the worst of
them runs through the four queue SRAMs (0.382 in run r17). The SRAMs' 133
um stay blocked whatever the outline, so only the free width beside them
shrinks, from about 161 to 109 um, which raises that cut to about 0.50.

The vertical cuts are closed by the macro places, not by the outline
alone. With the macro rules of the 2:1 part, the east pair's inner SRAM
stands at x = 150.6 to 183.8 um and the banks of lanes 9 and 10 at 147.3 to
159.4 um, under the cuts 29 to 35 um east of the centre, which keep about
3,360 tracks. The 2:1 part carries about 2,150 nets placed and 2,380 final
at the same lane position (run m02), which gives 0.64 placed and 0.71
final. The estimates are compared with the adopted floorplan (attempt p of
run d01) in the following table.

======================================= ===================== ===================================
Figure                                  Estimate              Measured (run d01, attempt p)
======================================= ===================== ===================================
Placed utilization, taps and spares     about 59%             54.3% placed, 56.0% final
Worst vertical cut, placed              0.64 (2:1 rules)      0.624 at 64.16 um
Worst vertical cut, final               0.71 (2:1 rules)      0.669 at 64.16 um
Worst horizontal cut (queue SRAMs)      about 0.50            0.517 placed, 0.499 final
South band taken by the queue pairs     74%                   69% (81.5 and 85.5 um)
Lane column                             15.1 um               15.12 um
======================================= ===================== ===================================

Before the macros were placed, ``scripts/cut_recount.py`` recounted the
2:1 part's nets at every cut of its placed and final DEFs by lane position,
against the tracks of a derivative floorplan with its macros and supply
grid in place (run d01, section 2). It gave 0.606 placed and 0.676 final
with the 2:1 part's macro rules, and 0.572 and 0.670 with both pairs flush
with the core. The derivative's own placements read higher in the west
half, 0.684 placed at 86.16 um with both pairs flush where the recount gave
0.47. A lane column of 15.12 um holds the cells of one of 18.36 um, so each
vertical cut crosses about a fifth more short nets. The scheduler input
stage, which feeds the west pair from pins spread over lanes 0 to 7, also
crosses the cuts east of the west channel. The macro places were therefore
chosen on the placed and final DEFs of the attempts in run d01, against
0.66 on the placed DEF and 0.70 on the final DEF as in release 1.4.

12.9.3 Macro placement
~~~~~~~~~~~~~~~~~~~~~~

The macros keep their orientations and the rules by which their pin edges
face their channels and columns (section 7.3). Their places are given in
the following table, in um from the die's lower left corner.

=================== =========== ===============================================
Macro               Orientation Place (um)
=================== =========== ===============================================
``u_queue_ram_0``   MY          x = 2.16 to 35.41, y = 2.16 to 48.96
``u_queue_ram_1``   R0          x = 50.44 to 83.69, y = 2.16 to 48.96
``u_queue_ram_2``   MY          x = 150.55 to 183.80, y = 2.16 to 48.96
``u_queue_ram_3``   R0          x = 202.82 to 236.07, y = 2.16 to 48.96
Lane banks          MY, R0      y = 97.20 to 114.00, one in each lane column,
                                even lanes MY at the column's west end and odd
                                lanes R0 at its east end
=================== =========== ===============================================

The west pair is flush with the core's west edge and has a 15 um channel.
In the 2:1 part the flush place ended the inner SRAM short of the wiring
between lanes 4 and 5. That reason no longer holds, because a pair of 81.5
to 85.5 um is now wider than five lane columns (75.6 um), and no flush
place keeps its inner SRAM out of lane 5. The pair is flush so that its
inner SRAM ends as far west as it can. With the 15 um channel that SRAM
ends at 83.69 um, west of the cuts at 84 to 92 um, which the scheduler
input, request and response nets cross and where the clock tree adds some
220 nets. With a 19 um channel it ended at 87.66 um, and the final layout
read 0.706 at 84.16 um. A narrower channel overflows, since the 1,060 pin
wires of a pair leave it upwards (at 12 um the west channel and the SRAMs
beside it held 1,207 tracks of first-route overflow). The 15 um channel
routes only with the halved M5 straps of section 12.9.6.

The east pair keeps the rules of the 2:1 part, a 19 um channel and 8 um of
clearance from the east edge. Flush with the edge, its outer SRAM takes
the corner where the clock tree's root stands, and the tree's latest sink
came some 23 ps later. With the clearance its inner SRAM reads at most 0.64
on the final DEF (run d01, attempt q). The pairs leave 66.9 um between them
for the tracker and the west half's lane logic.

The lane banks form one row below the north band, in lane order. A bank
with its halos of 4 um needs 14.1 um of the 15.12 um column, so the row
still fits. Banks 7 and 8 abut at the centre line, 22 nm apart.

12.9.4 Pins
~~~~~~~~~~~

Every pin keeps its edge and its place in the edge's order, and the pins
are spread evenly over the new edge lengths, 3 um clear of each corner.
The pitches are given in the following table. The pins of each edge
alternate between its two layers.

======= ====== ======== ======== ================================================
Edge    Pins   Layers   Pitch    Spacing on one layer, or span
======= ====== ======== ======== ================================================
North   1,145  M5, M7   0.210 um 0.42 um (8.7 M5 or 6.6 M7 tracks)
South   1,655  M5, M7   0.145 um 0.29 um (6.0 M5 or 4.5 M7 tracks)
East    4      M4, M6   1.0 um   Clocks and resets, within 4 um of the core's
                                 south end
East    167    M4, M6   0.68 um  ``rob_``, ``axil_`` and ``scan_``, over 8.2 to
                                 122.0 um from the die's south edge
West    0
======= ====== ======== ======== ================================================

12.9.5 Regions and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions are built by the script of section 7.2 from the derivative's
macros. The bands are the south band (y = 2.16 to 48.96 um, the height of
the queue pairs), the middle band (50.96 to 95.20 um), the bank band (95.20
to 116.00 um) and the north band (116.00 to 161.73 um). The regions of
attempt p are given in the following table, from its region report.

=========== ============================================ ========= ====== ======== ======== =======
Region      Place (x in um)                              Registers Logic  Cells    Room     Density
                                                                          (um2)    (um2)
=========== ============================================ ========= ====== ======== ======== =======
Queue       Middle band, 8.77 to 97.02                   5,428     3,490  2,421    3,904    0.620
Issue       Middle band, 97.02 to 117.02                 440       2,693  435      885      0.491
Tracker     South band between the pairs, 104.72 to      2,461     3,612  1,272    2,051    0.620
            148.55
West        South band at 85.69 to 104.72, middle band   6,098     14,462 3,607    7,229    0.499
            at 2.16 to 8.77, bank band to 123.12 and
            north band to 115.12
East        Middle band from 117.02, bank band from      6,034     15,967 3,796    10,782   0.352
            123.12 and north band from 131.12, to the
            east edge
East edge   South band at 236.07 to 244.08, middle band  625       2,573  463      1,166    0.397
            at 224.08 to 244.08
Free                                                     154       295    81
=========== ============================================ ========= ====== ======== ======== =======

The placement settings that differ from the 2:1 part are given in the
following table.

=========================================== ============== ==============
Setting                                     2:1 part       Derivative
=========================================== ============== ==============
Target density of global placement          0.62           0.70
Cell density over the centre bank column    35%            35%
Cell density over the inner queue SRAMs     not held       45%
Constraints of the layout flow              900 MHz grade  800 MHz grade
=========================================== ============== ==============

At the 2:1 part's density of 0.62 the placer spread the north band's
crossbar cells west over the west pair's inner SRAM, where the placed cut
at 86.16 um read 0.684 (2,477 nets, 3,621 tracks). At 0.70 they stay
nearer the centre line, where the cuts have room. Every cut through the
west pair's inner SRAM also crosses a bank pair, which leaves 3,357 tracks,
and those cuts read up to 0.681 on the final layout of attempt q. The
columns over both inner SRAMs are therefore held to 45% in both global
placements, as the centre bank column has been since release 1.2, and the
final cut fell to 0.669.
The part is binned at 800 MHz alone, so the layout is repaired to that
grade. The tree stage then inserts 3,286 setup buffers against 3,791 at
the 900 MHz constraints, and the worst final cut fell from 0.719 to 0.706
(attempts g and t3). Synthesis is that of the 2:1 part.

12.9.6 Supply grid
~~~~~~~~~~~~~~~~~~

The core grid keeps its layers, widths and connections (section 8). The
rails and the M5 and M6 straps keep their pitches, and the M7, M8 and M9
straps are spread evenly over the core about 21.6, 10.8 and 10.8 um apart.
The count of pairs is the core's width or height over that pitch, rounded,
and the pitch is the width or height over the count, rounded to the
layer's track (0.064 um on M7, 0.08 um on M8 and M9). The straps of both
parts are given in the following table.

====== ============ =============== =============== ============ ============
Layer  Direction    Pairs, 2:1 part Pairs,          Pitch, 2:1   Pitch,
                                    derivative      part         derivative
====== ============ =============== =============== ============ ============
M7     vertical     14              11              20.992 um    22.016 um
M8     horizontal   14              15              10.48 um     10.64 um
M9     vertical     27              22              10.88 um     10.96 um
====== ============ =============== =============== ============ ============

The queue SRAMs' M5 straps of 0.312 um stand 2.7 um apart, half as many as
the 2:1 part's 1.35 um. The pin wires of the 15 um west channel leave over
the SRAMs on M5 and M7, and at 1.35 um the straps took about a third of M5
there. Halving them lowered the first route's overflow from 474 to 221
tracks (run d01, attempts n and o). The lane banks keep their M5 and M7
straps at 1.35 um. The static IR drop of the derivative is held to the
same limit and the same share of 2% inside the block.

12.9.7 Spare cells
~~~~~~~~~~~~~~~~~~

The pool keeps its kinds, the mix of each cluster and its three large
clusters in their regions (section 7.6). The grid keeps its 20 um pitch,
because it leaves no free point more than 14.3 um from a cluster's centre,
within the planned 15 um. Of its 13 by 8 points, the 10 over the queue
SRAMs have no free site within 10 um and are dropped, so the count of
clusters, and with it the count of spares, follows the grid. The pool of
attempt p is given in the following table, beside the 2:1 part's of
section 7.6.

================================== ========================== ==========================
Figure                             2:1 part                   Derivative (attempt p)
================================== ========================== ==========================
Clusters                           117: 114 on the grid,      97: 94 on the grid,
                                   3 large                    3 large
Cells                              3,828: 2,460 gates, 134    3,208: 2,060 gates, 114
                                   flops, 1,234 ties          flops, 1,034 ties
Area                               330.6 um2                  277.5 um2
Farthest free point                14.4 um                    14.3 um
Large clusters inside their boxes  60 gates and 6 flops each  60 gates and 6 flops each
                                   (edge: 8 flops)            (edge: 8 flops)
================================== ========================== ==========================

12.9.8 Clock tree
~~~~~~~~~~~~~~~~~

The clock trees keep the structure of section 5.3: the ``core_clk`` tree
from a BUFx16f at its root at the south end of the east edge, a trunk along
the middle towards the banks and the queue SRAMs, the memory clock gates
on the register tree, the core reset synchronizer's second stage one tree
buffer early (section 9.2), and the spare flops on ungated leaves beside
their clusters. The die's half perimeter falls from 449 to 410 um, so the
farthest sinks stand nearer the clock pins. The east queue pair keeps its
8 um of clearance from the clock pins' corner, because flush with the edge
it cost some 23 ps at the tree's latest sink (run d01, attempts g and a).
At the tree stage of attempt p the estimated latency runs from 294 to 319
ps.

12.9.9 ECO revision
~~~~~~~~~~~~~~~~~~~

ECO A and ECO B are made with the same patches by the stages of section
12.4, on the derivative base's routed database and its own spares, and the
revision is frozen against the derivative base's final DEF. ECO B's cones
take their spares by another cluster choice (``flow/eco_cones.py
--cluster-choice drive``). Each group tries the cluster that the 20 um
reach gives, then no cluster, then every cluster. For each choice it
places its gates by the stage's own rules and counts the patch nets whose
farthest spare load lies more than 40 um from the driver, and it keeps the
first choice with the fewest. ECO A's spares are left out. A drive buffer
is then spent only where no choice keeps a net within 40 um. On the 1.4
base the replay of the stage's rules left one such net where the 20 um
reach needs seven buffers (run m04, an estimate). The 2:1 part keeps the
20 um reach, so that its released cones are written again byte for byte.

12.9.10 The 2:1 part and the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2:1 part's masks are those of release 1.4, and a different 2:1 layout
is not signed off in their place. Its ECO revision is frozen against the
base of the same build, so a changed 2:1 base with its revision signed off
again would pass while differing from the base that was taped out. The 2:1
part is therefore built at the release 1.4 commit (d915b85) and at the
release 1.5 commit, both at 8 threads with the same tools. Both revisions'
final DEFs are compared by checksum and their GDS by a layer XOR, because
a GDS carries its write dates and its checksum differs between builds of
one layout (``make layout-reference layout_compare``). A difference is a
defect of the change to the scripts and is fixed before release. Failing
that, the 2:1 part is released from the release 1.4 commit.

The derivative's targets are those of release 1.4 at the 800 MHz grade,
with the slot in place of the 2:1 outline. As in release 1.4, a new
placed DEF must be at 0.66 or below at every cut and the first global
route at most 427 tracks over. ECO A may cost at most 20 ps of setup
against its base at 800 MHz. A target that three different,
well-founded attempts miss stays listed with its best figure and its
cause, and the slot's area is then reported as the smallest outline that
closed.

13. Verification
================

A reference model of the interface specification comes before the RTL. The
L1 link (credits, request IDs, faults and same-line order) and the issue
pipeline are model-checked in Murphi at the smallest size at which requests
collide, and ``make model`` runs the models outside CI. Each counterexample
becomes a testbench case.

The model checking settled the rules in the following table, which the RTL
follows. The models, their sizes and what they leave out are given in the
model-checking report.

=== ======================================================================
No. Rule
=== ======================================================================
1   A slot is taken when a non-empty operation is loaded into the next
    set. Until a slot is free the operation waits in the matrix stage.
2   An empty operation waits in the current set until it is granted the
    ``rob_`` port. The next set moves into the current set in the cycle of
    that grant. The empty operation wins the arbiter, except in the cycle
    after a win of its own while a slot was done.
3   A request ID is freed at the table lookup of its response. The slot's
    outstanding count drops at the bank write, so a slot completes one
    cycle later at the earliest and is never read in its write cycle.
4   The ID-free flag is computed after the edge's own updates, so an ID
    freed by a lookup is used from the next cycle. The slot-free flag is
    computed before the edge's grant, so a slot is offered again from the
    second cycle after its grant.
5   A credit or response sampled while the core domain is in reset is
    dropped. The L1 must therefore not pulse a credit before edge 3.
6   With a window of 8, a request never serves lanes of both halves, and
    each lane is written by exactly one response.
7   The lowest faulting leader of a slot equals its lowest faulting active
    lane, so the first faulting element needs no per-lane fault record.
=== ======================================================================

The self-checking testbench is written from the interface specification by
an author other than the RTL's. Its runs are selected by the ``test``
plusarg and are listed in the following table.

=============== ===========================================================
Run             Covers
=============== ===========================================================
test=workload   Sustained gathers and scatters of one to sixteen lines from
                an idle unit, with a backlog that builds and drains. It
                prints ``FIGURE line_rate_pct`` and ``FIGURE
                first_request_cycles`` and gives the activity for power.
test=faults     Faulting lines, the first faulting element, and a restart
                with a younger scatter
test=elements   Element sizes, masks, empty operations and passes,
                duplicate addresses, and completions that meet
test=limits     Full queue, slots, request IDs and credits, and
                back-pressure on the scheduler link
test=axil       Registers, counters, the consistent LO and HI pair, and
                STATUS clear against a new event
test=reset_*    Each reset alone (reset_core, reset_axil) and together
                (reset_both) at its minimum length, in mid-traffic, from a
                random state, and an access in the first cycle after each
                reset ends
=============== ===========================================================

The ECO revision's testbench adds the runs ``test=eco_credits`` and
``test=eco_status``, which the verification plan describes (section 11, ECO
revision).

Sign-off runs the testbench on the RTL and on the netlists, with coverage
and mutants, and checks equivalence, clock-domain crossings, timing in both
modes at the slow and fast corners, the layout and static IR drop. The
project's own scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset,
the clock-tree figures of section 5.3, and the channel density of every cut
on the placed and the final design.
