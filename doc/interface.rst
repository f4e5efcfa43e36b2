.. ===========================================================================
.. interface.rst: ports, registers and ordering rules of gsu
.. ===========================================================================

=============================================
Figurehead-GSU interface specification
=============================================

The top module ``gsu`` is the vector gather/scatter unit of one core. This
document gives everything that is visible at its ports and registers, in
enough detail to verify the unit from the outside. Internal structure is in
the design specification. The ECO revision differs from the base revision
only in the points given in section 9.

1. Clocks and resets
====================

The unit has two clocks with aligned rising edges and two resets, listed in
the following table.

============== ===== ====================================================
Port           Dir   Description
============== ===== ====================================================
``clk``        in    Core clock, SDC clock ``core_clk``, 1.25 ns in the
                     800 MHz grade and 1.111 ns in the 900 MHz grade
``clk_axil``   in    AXI4-Lite clock ``axil_clk``, ``clk`` divided by 2
                     outside the unit (2.5 ns or 2.222 ns), rising edges
                     aligned with ``clk``. In scan shift both clocks run at
                     10 ns.
``rst_n``      in    Core-domain reset, active low, asynchronous at the pin
``rst_axil_n`` in    AXI4-Lite-domain reset, active low, asynchronous at
                     the pin
============== ===== ====================================================

1.1 Reset sequence
------------------

Each reset passes through a two-flop synchronizer clocked by its own domain.
Every other flop of the domain is reset synchronously by the synchronizer's
output. Edge numbers below count rising edges of the domain's clock, with
edge 0 the first edge at which the reset pin is sampled high.

======================================== ===================================
Event                                    Edge
======================================== ===================================
Domain logic leaves reset (no metastable  2
delay in the first synchronizer stage)
Domain logic leaves reset, worst case     3
First transfer that a port can accept     2, or 3 with a metastable
                                          first stage (the first edge at
                                          which the port's ready is high)
First L1 credit that is surely counted    3
======================================== ===================================

The minimum length of each reset is given in the following table. Both are
four cycles of their own clock: two for the synchronizer, one for the
synchronized reset to act on every flop, and one for metastability in the
first stage.

================ ============================ ========= =========== ===========
Reset            Minimum low time             Cycles of At 800 MHz  At 900 MHz
                                              ``clk``
================ ============================ ========= =========== ===========
``rst_n``        4 cycles of ``clk``          4         5 ns        4.444 ns
``rst_axil_n``   4 cycles of ``clk_axil``     8         10 ns       8.888 ns
================ ============================ ========= =========== ===========

1.2 What each reset does
------------------------

A core reset (``rst_n``) alone clears the input stage, the operation queue,
the issue loop, the request ID table, the tracker, the event counters, the
STATUS bits and the credit counter, which restarts at zero. Operations that
were accepted and not completed are lost and are never reported on ``rob_``
or ``wb_``. The L1 data cache, the scheduler and the reorder buffer share
``rst_n`` with the unit: the L1 drops this unit's queued requests and
returns nothing for them. The AXI4-Lite registers (CTRL) keep their values.
Because the AXI4-Lite readies are held low until an edge of ``clk_axil``
has seen the core domain out of reset, the first AXI4-Lite transfer after
a core reset is taken at ``clk`` edge 4 or 5.
While the core domain is in reset, ``sch_ready``, ``axil_awready``,
``axil_wready`` and ``axil_arready`` are low, and ``l1_req_credit`` and
``l1_rsp_valid`` are ignored. A write or read already accepted on AXI4-Lite
completes normally. A read of an event counter during a core reset returns
an unspecified value, and a read of STATUS returns each core-domain bit
either as it was before the reset or as zero.

An AXI4-Lite reset (``rst_axil_n``) alone returns CTRL to its reset value
and the AXI4-Lite slave to idle, dropping any pending write or read
response (the master is reset with it). The core domain keeps running.
Operations already accepted keep the chicken bits that they captured;
operations accepted afterwards capture the reset values. While the
AXI4-Lite domain is in reset its readies are low.

1.3 Start of the L1 link after reset
------------------------------------

After a core reset the unit holds no credit. The L1 grants up to 16 credits
by pulsing ``l1_req_credit``. The L1 must not pulse ``l1_req_credit``
before edge 3 of ``clk``, because the unit may still be in reset at edge 2
and a credit lost there is never recovered. From edge 3 on every pulse is
counted. In the ECO revision the L1 must grant at least two (9.1).

2. Scheduler link (south edge, ``clk``)
=======================================

An operation is transferred at each rising edge of ``clk`` at which
``sch_valid`` and ``sch_ready`` are both high. ``sch_ready`` depends only on
the state of the unit, never on ``sch_valid`` in the same cycle. The
scheduler may raise or drop ``sch_valid`` in any cycle.

The scheduler ports are listed in the following table.

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``sch_valid``      in    1       Operation offered
``sch_ready``      out   1       Operation accepted at this edge if valid
``sch_scatter``    in    1       1 for a scatter, 0 for a gather
``sch_elem64``     in    1       1 for eight 64-bit elements, 0 for sixteen
                                 32-bit elements
``sch_base``       in    64      Base address; bits 63 to 48 are ignored
``sch_index``      in    512     Signed indices
``sch_mask``       in    16      Element mask; with ``elem64`` only bits 7 to
                                 0 are used
``sch_scale``      in    2       Scale factor as its base-2 logarithm (1, 2,
                                 4 or 8)
``sch_tag``        in    8       Tag, returned on ``wb_`` and ``rob_``
``sch_data``       in    512     Scatter data; ignored for a gather
================== ===== ======= ============================================

2.1 Element addresses
---------------------

Element *i* of a 32-bit operation (*i* = 0 to 15) has its index in
``sch_index[32i+31:32i]`` and its data in ``sch_data[32i+31:32i]``. Element
*j* of a 64-bit operation (*j* = 0 to 7) has its index in
``sch_index[64j+63:64j]`` and its data in ``sch_data[64j+63:64j]``.

The address of an element is::

    addr = (base[47:0] + (sign_extend(index) << scale)) mod 2**48

Elements are naturally aligned. The unit ignores address bits 1 to 0 of a
32-bit element and bits 2 to 0 of a 64-bit element, so a misaligned address
acts as the aligned address below it. The line address is ``addr[47:6]``.

An element is active when its mask bit is set. An operation with no active
element is called empty.

2.2 Ordering rule for scatters
------------------------------

The unit performs memory writes as soon as a scatter's lines are sent, and
it has no input that cancels an operation. The scheduler must therefore
offer a scatter only when the scatter can no longer be squashed and no
older gather sent to this unit is still in flight. Otherwise a fault on the
older gather would make the core re-execute it after the younger scatter
had changed memory. An operation is in flight from its acceptance until its
report on ``rob_``, and stops being in flight from the cycle after the one
in which ``rob_valid`` reports it. Older scatters need not have completed,
because a restart re-executes them and every younger operation in program
order. Gathers may follow any operation without waiting.

3. L1 data cache link (north edge, ``clk``)
===========================================

3.1 Requests
------------

The request ports are listed in the following table. All request outputs
come straight from flops.

====================== ===== ======= ==========================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================
``l1_req_valid``       out   1       One line request this cycle
``l1_req_rid``         out   5       Request ID
``l1_req_write``       out   1       1 for a scatter line, 0 for a gather line
``l1_req_addr``        out   42      Line address, bits 47 to 6
``l1_req_byte_en``     out   64      Bytes of the line that the request uses
``l1_req_data``        out   512     Write data; zero for a gather line
``l1_req_credit``      in    1       One credit returned this cycle
====================== ===== ======= ==========================================

A request is sent in every cycle in which ``l1_req_valid`` is high, and
each one spends a credit. The other request fields are don't-care while
``l1_req_valid`` is low. The unit holds at most 16 credits and starts with
none after reset (1.3). The L1 returns a credit after it has taken a
request into its own buffer, at the earliest in the cycle after the
request; a 17th credit is a protocol error of the L1. In the ECO revision
a scatter line needs two credits (9.1).

Byte *b* of a line (*b* = 0 to 63) is carried in bits 8\ *b*\ +7 to
8\ *b* of ``l1_req_data`` and ``l1_rsp_data`` and is enabled by bit *b* of
``l1_req_byte_en``. Elements are little-endian, so the least significant
byte of an element is the byte at its address.

``l1_req_byte_en`` has a bit set for each byte of each active element that
the request serves: four bits for a 32-bit element at byte offset
``addr[5:2]*4``, eight for a 64-bit element at ``addr[5:3]*8``. For a
scatter, ``l1_req_data`` holds each such element's data at the same bytes.
Where two or more active elements of one request write the same bytes, the
data is that of the highest-numbered element.

3.2 Responses
-------------

The response ports are listed in the following table.

====================== ===== ======= ==========================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================
``l1_rsp_valid``       in    1       One response this cycle
``l1_rsp_rid``         in    5       Request ID that the response answers
``l1_rsp_fault``       in    1       The line faulted; for a scatter line the
                                     write was not performed
``l1_rsp_data``        in    512     Line data for a gather; ignored for a
                                     scatter
====================== ===== ======= ==========================================

The L1 answers every request exactly once, gather and scatter lines alike,
in any order, at the earliest in the cycle after the request is presented,
and at most one response a cycle. The response channel has no ready: the
unit sends a request only when a request ID and the operation's result
slot are held to receive it. Every operation that sends a request holds a
slot, gathers and scatters alike. A response whose request ID is not
outstanding is dropped and changes nothing.

The L1 performs requests to one line in the order in which they were sent.
Requests to different lines may be performed in any order.

3.3 Request order
-----------------

Operations are issued in the order in which they were accepted. Within an
operation the lines are sent in ascending order of their leader, the
lowest-numbered active element that the request serves. The comparator
window is 8 elements, so a 32-bit operation issues as two passes (elements
0 to 7, then 8 to 15), and a line shared by both passes is requested twice,
once for each pass. A 64-bit operation always issues in one pass. With the chicken bit ``merge_disable`` set, every
active element is sent as a request of its own, in ascending element order,
duplicates included.

An operation of N requests issues in N consecutive
cycles when credits, request IDs and slots are available. An empty
operation sends no request and takes no credit, request ID or slot.

4. Completion (south and east edges, ``clk``)
=============================================

The writeback and reorder buffer ports are listed in the following table.
All of them come straight from flops.

==================== ===== ======= ============================================
Port                 Dir   Width   Description
==================== ===== ======= ============================================
``wb_valid``         out   1       Gather result this cycle
``wb_tag``           out   8       Tag of the gather
``wb_elem_en``       out   16      Elements written back
``wb_data``          out   512     Element data, in the layout of ``sch_data``
``rob_valid``        out   1       Operation complete this cycle
``rob_tag``          out   8       Tag of the operation
``rob_fault``        out   1       At least one request of the operation
                                   faulted
``rob_pending``      out   16      Elements left pending by a fault
==================== ===== ======= ============================================

Every accepted operation is reported exactly once on ``rob_``. A gather is
reported on ``wb_`` in the same cycle, with the same tag; a scatter never
drives ``wb_valid``. Operations may complete in any order, so the scheduler
keeps the tags of operations in flight distinct. A tag may be offered again
from the cycle after the one in which ``rob_valid`` reports its operation.
Fields other than the valid bits are don't-care while their valid bit is
low.

The first faulting element F of an operation is the lowest-numbered active
element whose request was answered with a fault; F is 16 when no request
faulted. Element bits use element numbering (bits 7 to 0 for a 64-bit
operation, with bits 15 to 8 zero). Then:

=================== ====================================================
Field               Value
=================== ====================================================
``rob_fault``       1 when F < 16
``rob_pending``     active elements numbered F or higher
``wb_elem_en``      active elements numbered below F
``wb_data``         each written-back element's value; zero in the
                    positions of every other element
=================== ====================================================

A gather element's value is the memory contents at its address when the L1
performed its request. Several elements at one address each receive the
value. A scatter writes, for each line that did not fault, the data of its
active elements. Elements above F in lines that did not fault have been
written, and a restart from F writes them again with the same data.

An empty operation completes without any request, with ``rob_fault`` 0,
``rob_pending`` zero and, for a gather, ``wb_elem_en`` zero and ``wb_data``
zero. Like every other completion it takes the single ``rob_`` port in a
cycle of its own, so it can wait behind other completions.

5. Limits and back-pressure
===========================

The unit holds the operations listed in the following table.

==================================== ======
Resource                             Count
==================================== ======
Input stage                          2
Operation queue                      64
Result slots (operations in flight)  32
Request IDs (lines in flight)        32
L1 credits                           16
==================================== ======

``sch_ready`` is low while the input stage is full or the core domain is in
reset. The L1 link needs no back-pressure. The writeback and reorder buffer
ports have no ready and must accept a completion in every cycle.

The first line request of an operation accepted by an idle unit is
presented at most 6 cycles after the accepting edge, when a credit is
available and ``bypass_disable`` is clear. With ``bypass_disable`` set the
operation passes through the queue, which adds two cycles.

With ``bypass_disable`` clear, a stream of operations issues one line
request a cycle while credits, request IDs and slots are available. With
``bypass_disable`` set, every operation takes a write and a read of the
single-port queue SRAMs, so operations issue at most one every two cycles
and a stream of one-request operations reaches half the line rate.

6. AXI4-Lite slave (east edge, ``clk_axil``)
============================================

The AXI4-Lite ports are listed in the following table. The slave has no
``prot`` inputs.

==================== ===== ======= ==========================================
Port                 Dir   Width   Description
==================== ===== ======= ==========================================
``axil_awvalid``     in    1       Write address valid
``axil_awready``     out   1       Write address ready
``axil_awaddr``      in    12      Write byte address
``axil_wvalid``      in    1       Write data valid
``axil_wready``      out   1       Write data ready
``axil_wdata``       in    32      Write data
``axil_wstrb``       in    4       Write byte strobes
``axil_bvalid``      out   1       Write response valid
``axil_bready``      in    1       Write response ready
``axil_bresp``       out   2       Always OKAY (0)
``axil_arvalid``     in    1       Read address valid
``axil_arready``     out   1       Read address ready
``axil_araddr``      in    12      Read byte address
``axil_rvalid``      out   1       Read data valid
``axil_rready``      in    1       Read data ready
``axil_rdata``       out   32      Read data
``axil_rresp``       out   2       Always OKAY (0)
==================== ===== ======= ==========================================

The slave takes one write and one read at a time. The write address and
write data are taken independently, each when its valid and ready are high;
the write is performed once both are held, and ``axil_bvalid`` rises in a
later cycle. ``axil_wready`` is low from a write-data handshake, and
``axil_awready`` from a write-address handshake, until that write's
response is taken, so a second write's data is never taken while the first
write waits for its address. ``axil_arready`` is low from a
read's acceptance until its response is taken. Address bits 1 to 0 are
ignored. Readies come from flops gated by both domains' resets.

6.1 Registers
-------------

The registers are listed in the following table. Unlisted addresses read
as zero and ignore writes. Reserved bits read as zero.

========== ================ ====== =========== ===================================
Offset     Name             Access Reset       Description
========== ================ ====== =========== ===================================
0x000      ID               RO     0x4753_0100 Unit identifier and version
0x004      CTRL             RW     0x0000_0000 Chicken bits (6.2)
0x008      STATUS           RO/W1C 0x0000_0000 Status bits (6.3)
0x00C      COUNT_CLEAR      WO     ---         Writing 1 to bit 0 clears every
                                               event counter; reads as zero
0x100+8n   EVENT_n_LO       RO     0           Counter n bits 31 to 0 (n = 0
                                               to 7); the read also captures
                                               bits 47 to 32 into EVENT_n_HI
0x104+8n   EVENT_n_HI       RO     0           Bits 15 to 0: counter n bits 47
                                               to 32 as captured by the last
                                               read of EVENT_n_LO
========== ================ ====== =========== ===================================

In the ECO revision ID reads 0x4753_0101 (9.3).

Byte strobes apply to CTRL and STATUS; COUNT_CLEAR ignores them. The event
counters live in the core domain and are reset by ``rst_n``. CTRL lives in
the AXI4-Lite domain and is reset by ``rst_axil_n``. The captured EVENT_n_HI
values are cleared by either reset.

A 48-bit count is read as EVENT_n_LO followed by EVENT_n_HI. The pair is
the value of the counter at one ``clk`` edge between the acceptance of the
read address of EVENT_n_LO and its ``axil_rvalid``, so a carry out of bit
31 between the two reads cannot corrupt the result.

6.2 CTRL
--------

The chicken bits are listed in the following table. Each operation captures
bits 0 and 1 when it is accepted, so a change takes effect from the first
operation accepted at least 4 ``clk`` cycles after the ``clk_axil`` edge at
which the write's ``axil_bvalid`` rises. An operation accepted up to that
edge keeps the old bits.

===== ================= ================================================
Bit   Name              Effect when set
===== ================= ================================================
0     merge_disable     Each active element is sent as a request of its
                        own; no two elements share a request
1     bypass_disable    Every operation passes through the operation
                        queue, even when the queue is empty
2     count_disable     Event counters hold their values
31:3  reserved
===== ================= ================================================

6.3 STATUS
----------

The status bits are listed in the following table. The sticky bits live in
the core domain.

===== ================= ====== ==========================================
Bit   Name              Access Meaning
===== ================= ====== ==========================================
0     busy              RO     An operation is held anywhere in the unit,
                               from the edge that accepts it until the
                               edge that registers its ``rob_`` report, as
                               it stands at a ``clk`` edge within 3 edges
                               of the acceptance of the read address
1     fault_seen        W1C    An operation completed with ``rob_fault``
31:2  reserved          RO     Read as zero
===== ================= ====== ==========================================

A write to STATUS with byte strobe 0 set and data bit 1 set clears
``fault_seen``. The clear acts at the first ``clk`` edge after the
``clk_axil`` edge at which the write's ``axil_bvalid`` rises. A report that
sets the bit wins over the clear. An operation reported with ``rob_fault``
in either ``clk`` cycle of the ``clk_axil`` cycle that starts at that edge,
or later, leaves the bit set, and one reported earlier has it cleared.

A write to STATUS clears ``fault_seen`` only if its ``axil_bvalid`` rises.
An AXI4-Lite reset that falls in the ``clk_axil`` cycle in which
``axil_bvalid`` rises, or later, drops a response not yet taken but not
the clear. A reset that falls earlier can end the write before
``axil_bvalid`` rises, and the write then clears nothing. Because
``rst_axil_n`` passes a synchronizer (1.1), the slave can still take and
answer the write in the cycles after the pin falls, so either outcome is
allowed for a reset that falls before the rise, and the bit follows
``axil_bvalid``.

In the ECO revision bit 2 is the sticky bit ``fault_partial`` (9.2).

6.4 Event counters
------------------

The counters are 48 bits wide, count on ``clk``, wrap at 2**48 and are
listed in the following table. A counter increments by at most one a
cycle. Every counter takes an event into account two ``clk`` edges after
the edge at which the event is seen at the ports (for ``l1_req_valid``, the
edge at which the L1 samples it), so that a clear cuts every counter at the
same port cycle. While ``count_disable`` is set no counter changes, and a
write to COUNT_CLEAR has no effect. Clearing takes precedence over an event
in the same cycle. A COUNT_CLEAR write clears every counter at the two
``clk`` edges that follow the ``clk_axil`` edge at which its
``axil_bvalid`` rises, and a CTRL write changes ``count_disable`` from the
first of these edges.

===== ================ =================================================
n     Name             Event
===== ================ =================================================
0     OPS              Operation accepted on the scheduler link
1     GATHERS          Gather reported on ``rob_``
2     SCATTERS         Scatter reported on ``rob_``
3     REQUESTS         Cycle with ``l1_req_valid`` high
4     RESPONSES        Response accepted (its request ID outstanding)
5     FAULTS           Operation reported with ``rob_fault``
6     FAULT_LINES      Accepted response with ``l1_rsp_fault`` high
7     SCH_STALLS       Cycle with ``sch_valid`` high and ``sch_ready``
                       low, other than a cycle in which the core domain
                       is in reset
===== ================ =================================================

7. Scan (east edge)
===================

The scan ports are listed in the following table. Until the chains are
stitched in the layout, ``scan_out`` is tied low and ``scan_in`` is unread.

=============== ===== ======= =============================================
Port            Dir   Width   Description
=============== ===== ======= =============================================
``scan_en``     in    1       0 in functional mode, 1 in scan shift
``scan_in``     in    17      Chain inputs: 0 to 15 on ``core_clk``, 16 on
                              ``axil_clk``
``scan_out``    out   17      Chain outputs, in the same order
=============== ===== ======= =============================================

8. Requests that meet on one resource
=====================================

The outcome wherever requests meet on one address or resource is given in
the following table.

============================================ ================================================
Case                                         Outcome
============================================ ================================================
Two elements of one scatter on one address   The higher-numbered element's data is written
Two elements of one gather on one address    Both receive the value
Requests of different operations to one      Performed by the L1 in the order sent, which is
line                                         the operations' order of acceptance
A gather after a scatter to one address      The gather reads the scatter's data (request
                                             order), unless the scatter's line faulted
Completions of different operations          In any order; each exactly once
An empty operation and another completion    Reported in different cycles, in either order
in one cycle
Response to a request ID that is not         Dropped; no state changes
outstanding
Response to an answered request ID in any    Dropped, because the ID is outstanding again
cycle up to the one that presents a new      only from the cycle after the new request is
request with that ID                         presented
Counter read while the counter counts        A value that the counter held at one ``clk``
                                             edge during the read
LO and HI reads of a counter around a carry  Consistent pair (6.1)
CTRL written while operations are in flight  Operations keep the bits captured at acceptance
STATUS clear and a new fault in one cycle    The bit stays set
STATUS clear and ``rst_axil_n`` falling      The bit is cleared if the write's
during the write                             ``axil_bvalid`` rises, also when the reset
                                             falls in the ``clk_axil`` cycle of the rise,
                                             and kept if it never rises. A reset that
                                             falls before the rise may allow either (6.3)
COUNT_CLEAR and an event in one cycle        The counter is cleared
Credit pulse before edge 3 after reset       May be lost; the L1 must not send one
ECO revision: one credit counted and a       The scatter is held until a second credit is
scatter at the head of the issue loop        counted, and every operation behind it waits
ECO revision: one credit counted and a       The gather takes the last credit
gather at the head of the issue loop
ECO revision: an empty scatter with fewer    It completes without a credit and is not held
than two credits counted
ECO revision: one credit granted after a     Not allowed; the first scatter line is held for
core reset                                   good (9.1)
ECO revision: STATUS clear of bit 1 alone    Bit 1 is cleared and bit 2 stays set
while bit 2 is set
ECO revision: STATUS clear of bit 2 and a    Bit 2 stays set (9.2)
gather that sets it, reported in either
``clk`` cycle of the clear
ECO revision: STATUS clear of bits 1 and 2   Bit 1 stays set and bit 2 is cleared (9.2)
and a faulting scatter reported in either
``clk`` cycle of the clear
ECO revision: STATUS clear of bits 1 and 2   Both bits stay set (9.2)
and a gather that sets both, reported in
either ``clk`` cycle of the clear
============================================ ================================================

9. ECO revision
===============

The ECO revision adds two late changes to the base revision. The L1 keeps
the last place of its request buffer for gathers, so the unit holds a
scatter line until it counts two credits (ECO A). STATUS gains a sticky bit
that records a gather whose fault left some of its elements written back
(ECO B). The ports and every rule not given in this section are those of
the base revision. The differences are listed in the following table.

================================== ===================== ========================
Item                               Base revision         ECO revision
================================== ===================== ========================
ID register                        0x4753_0100           0x4753_0101
Credits the L1 grants after each   1 to 16               2 to 16
core reset
Credits counted before a gather    1                     1
line is sent
Credits counted before a scatter   1                     2
line is sent
STATUS bit 2                       Reserved, reads zero  ``fault_partial``, W1C
================================== ===================== ========================

9.1 L1 credits
--------------

A gather line is sent when the unit counts at least one credit, and a
scatter line only when it counts at least two, so a gather may take the
last credit and a scatter never does. The rule holds for every line of a
scatter. Seen at the L1, every scatter line arrives while the unit holds at
least two credits, its own included (the credits granted less the lines
received before this one), because the unit counts a credit only after its
pulse.
An empty scatter sends no line and is never held.

Operations issue in the order of acceptance (3.3), so a gather behind a held
scatter waits, although a credit is counted. When a scatter is held at the
head of the issue loop with one credit counted and a request ID free, its
line is in the ``l1_req_`` output flops at the third edge after the edge
that samples the next credit pulse. The first-request limit and the line
rate of section 5 hold for scatters while the unit counts two or more
credits.

After each core reset the L1 must grant at least two credits, all of them
pulsed at edge 3 or later (1.3), so that the unit counts at least two. With
one credit, or with two of which one was pulsed early and lost, the first
scatter line is held for good. No further request is sent, so no credit
returns, every operation behind the scatter waits, and ``sch_ready`` falls
once the input stage and the queue are full.

9.2 STATUS fault_partial
------------------------

The status bits of the ECO revision are listed in the following table.

===== ================= ====== ==========================================
Bit   Name              Access Meaning
===== ================= ====== ==========================================
0     busy              RO     As in the base revision (6.3)
1     fault_seen        W1C    An operation completed with ``rob_fault``
2     fault_partial     W1C    A gather completed with ``rob_fault`` and
                               with its first faulting element above its
                               lowest active element
31:3  reserved          RO     Read as zero
===== ================= ====== ==========================================

``fault_partial`` is set by a gather that is reported with ``rob_fault``
high and ``wb_elem_en`` not zero, that is whose first faulting element F
(section 4) lies above its lowest active element. It is set from the same
report as ``fault_seen``. A gather that faults on its lowest active element,
a scatter and an empty operation never set it. Elements are counted over
the whole operation in element numbering, so a 32-bit gather whose elements
0 to 7 are written back and whose element 12 faults in the second pass sets
the bit, while one with mask 0xFF00 whose element 8 faults does not.

A write to STATUS with byte strobe 0 set clears ``fault_partial`` when data
bit 2 is set, as it clears ``fault_seen`` when data bit 1 is set. A bit
whose data bit is zero is left as it is, and a write with both data bits
set clears both bits at the same edge. The rules of section 6.3 for the
edge at which the clear acts, for a report that wins over it and for
``rst_axil_n`` falling during the write hold for both sticky bits. A report
wins only for the bits that it sets, so a faulting scatter reported in
either ``clk`` cycle of a clear of both bits leaves ``fault_seen`` set and
``fault_partial`` cleared.

Both sticky bits are cleared by ``rst_n``. A reset of the AXI4-Lite domain
alone leaves them as they are.

9.3 Identification
------------------

ID reads 0x4753_0101 in the ECO revision and 0x4753_0100 in the base
revision, so software can tell whether a clear STATUS bit 2 means a base
part or an ECO part that has seen no partial fault.

10. Port timing
===============

The unit is delivered in two speed grades from one layout. The grades
differ only in the functional clock periods, which are listed in the
following table. The setup uncertainty is 35 ps and the hold uncertainty
8 ps at both grades.

=================================== ========== ========== ==========
Clock                               800 MHz    900 MHz    Scan shift
=================================== ========== ========== ==========
``core_clk`` at ``clk``             1.25 ns    1.111 ns   10 ns
``axil_clk`` at ``clk_axil``        2.5 ns     2.222 ns   10 ns
=================================== ========== ========== ==========

Every port is registered next to its pin, and its budget counts from the
mean clock arrival at those registers. An input arrives at the pin no
earlier than the clock edge and at most its budget outside after it. An
output is needed its budget outside before the capturing edge, and may
change from the launching edge on. The time left inside is the period less
the budget outside and the setup uncertainty. Each input is assumed to be
driven by a ``BUFx2_ASAP7_75t_R`` and each output to drive 5 fF. The budgets
of each interface are given in the following table (all figures in ps).
They are the same in both revisions.

========================== ===== ============== ===== ======= ======= ======= =======
\                                                     800 MHz         900 MHz
----------------------------------------------------- --------------- ---------------
Ports                      Dir   Clock          Share Outside Inside  Outside Inside
========================== ===== ============== ===== ======= ======= ======= =======
``l1_rsp_``,               in    ``clk``        48%   600     615     534     542
``l1_req_credit``
``l1_req_`` other than     out   ``clk``        44%   550     665     489     587
the credit
``sch_`` other than        in    ``clk``        40%   500     715     445     631
``sch_ready``
``sch_ready``              out   ``clk``        40%   500     715     444.4   631.6
``wb_``                    out   ``clk``        50%   625     590     556     520
``rob_``                   out   ``clk``        36%   450     765     400     676
``axil_``                  both  ``clk_axil``   40%   1,000   1,465   889     1,298
``scan_en``, ``scan_in``   both  ``clk``        40%   500     715     444.4   631.6
and ``scan_out`` 0 to 15
``scan_in`` and            both  ``clk_axil``   40%   1,000   1,465   888.8   1,298.2
``scan_out`` 16
Every port in scan shift   both  both           40%   4,000   5,965   4,000   5,965
========================== ===== ============== ===== ======= ======= ======= =======

A budget outside is its share of the period. The ports with a budget of
their own (``l1_``, the ``sch_`` operands, ``wb_``, ``rob_`` and ``axil_``)
are rounded up to the picosecond, and the others are not rounded.
``rst_n`` and ``rst_axil_n`` are asynchronous and have no budget.

Paths between ``clk`` and ``clk_axil`` are timed with 20 ps more uncertainty
in both directions at both grades, for the skew between the two pins that
the parent may add. The AXI4-Lite readies are gated by the synchronized
core reset (1.2), so their budget is met on paths from ``clk`` as well as
from ``clk_axil``.
