.. ===========================================================================
.. model_check.rst: Murphi model checks of the L1 link and issue loop
.. ===========================================================================

=============================================
Figurehead-GSU model checking
=============================================

The L1 link and the issue pipeline are checked in Murphi with rumur, at the
smallest size at which requests collide. Two models are kept in
``model/murphi``. ``l1_link.m`` holds the messages between the unit and the
L1 data cache, one message per rule. ``issue_pipe.m`` holds the issue loop
and the response path cycle by cycle, with one rule per clock edge and the
L1 acting between edges. Both are run by ``make model`` outside CI.

1. Size
=======

Both models use the sizes in the following table. They are the smallest at
which two requests meet on one line, on one request ID, on one slot and on
the last credit.

=================== ============ ============== ==============================
Item                ``l1_link``  ``issue_pipe`` Full design
=================== ============ ============== ==============================
Lanes               2            2              16
Line addresses      2            2              2**42
Lines per operation 0 to 2       0 to 2         0 to 16
Request IDs         2            2              32
Result slots        2            2              32
L1 credits          2 (1 to 3    2 (1 to 3      16 (2 to 16 granted in the
                    with ECO A)  with ECO A)    ECO revision)
Tags in flight      3            2              256 values
Resets in a run     power-on + 1 power-on + 1   any
=================== ============ ============== ==============================

Each lane of an offered operation is inactive or on one of the two lines,
so nine lane patterns, each as a gather or a scatter, cover empty
operations, two lanes merged into one request and two requests of one
operation. Request IDs, slots and tags are scalarsets in ``l1_link``, so any
free one may be chosen and symmetric states are stored once.
``issue_pipe`` takes the lowest free entry, as the RTL does. Every field of
a freed entry is undefined, so idle entries add no states.

Each model also builds with ECO A (``ECO_A``), with another number of
credits granted after each reset (``CREDITS``, with the counter's capacity
``CMAX``), and with a comparator window of half the lanes (``HALVES``), in
which no request serves lanes of both halves and a line shared by the
halves is requested twice.

2. Message model
================

``l1_link.m`` holds the unit as an input stage of one operation, the current
operation with its pending mask, the request ID table, the slots and the
credit counter. The L1 holds one entry per request ID (queued, performed,
free), the order in which they were sent, and the credits that it owes.
Its rules are the L1's side of the interface specification:

* a queued request is performed only when no older request to its line is
  still queued, and its credit is then owed,
* a performed request is answered at any time, in any order, with or
  without a fault,
* owed credits are pulsed one at a time, and only while the unit is out of
  reset,
* the shared reset drops every L1 entry, and the L1 then owes 2 credits.

The L1 reports a message that it does not expect as an error: a request on
a request ID that it still holds, a request without a free buffer place
and, with ECO A, a scatter that would take the last place. The unit reports
a credit beyond its counter as an error, and drops a response that arrives
in reset or on a free request ID.

The model leaves out timing, the operation queue, merge_disable, element
data and 64-bit operations. Its issue loop is one register set, which takes
the slot as the operation enters it and stands for both sets of the RTL. The
message model of 3 lanes was cut to 2 because it passed 24 million states
without converging in five minutes. With 2 lanes a row never skips a lane,
so a line whose lanes are separated by a lane on another line is not
checked.

3. Pipeline model
=================

``issue_pipe.m`` holds every register that the issue loop reads and writes
in the plan, cycle by cycle:

* the reset synchronizer (two stages, the first one edge late when
  metastable) and the ``sch_ready`` flop, gated by the synchronized reset,
* a front register that stands for the input stage, queue, address lanes
  and matrix, accepting only when empty,
* the next register set, which takes the result slot as it loads, as the
  RTL's ``slot_take`` does, and the current set with the pending mask,
* the lowest free slot and its flag, registered a cycle ahead from the
  slots before the edge's grant, as in the tracker,
* the request register of the loop and the ``l1_req_`` flops, so a request
  reaches the L1 two edges after the loop chose it,
* the credit counter, the request ID table and the slots,
* the response registers R0 (pins), R1 (table lookup) and R2 (crossbar),
  with the bank write at the edge that ends R2,
* the completion arbiter over finished slots and a waiting empty
  operation, with the RTL's priority: the empty operation first, except in
  the cycle after a win of its own while a slot was done.

The only stalls are those of the plan: no issue without a credit (two for
a scatter with ECO A) and a free request ID, no load of a non-empty
operation into the next set without the free-slot flag, an empty operation
holding the current set until it is granted the ``rob_`` port, and the
front end holding while the next set is full. The only bypass is the move
of the next set into the current set in the cycle in which the pending mask
left after the clear is zero.

The RTL keeps the arbiter's exception in two flags (the empty operation won
last, and a slot was done in the previous cycle). Their product is the only
use of either, and it equals a grant of the empty operation while a slot
was done in the previous cycle, so the model keeps that one bit. Taking the
exception needs three operations in flight, a finished slot and two empty
operations one behind the other, so with two tags the model never takes
it, and an empty operation is granted in the cycle in which it reaches the
current set. The rotating pointer among done slots is left out. It chooses
only between two slots done in one cycle, and the model asserts that this
never happens.

The model leaves out the queue SRAMs, the input stage of two entries, the
address and matrix stages as separate cycles, the register that each credit
pulse passes before it is counted (so a credit is counted one edge earlier
than in the RTL), the writeback read, element data, merge_disable and the
AXI4-Lite domain. The front register accepts only when it is empty, so it
delivers an operation every second cycle at most and the next set never
loads at two edges in a row. The exclusion of the slot taken at an edge
from the slot offered for the next cycle is therefore not checked here.
The testbench's back-to-back one-line operations cover it. The model is
limited to two tags, because three tags passed 53 million states without
converging in five minutes. A third operation waiting for a slot is
therefore checked only in the message model. Rumur's liveness check of
this model did not finish in five minutes, so deadlock is checked by the
rule in section 4.

4. Properties
=============

The properties checked in every state or at every rule are listed in the
following table.

=============== =================================================================
Property        Check
=============== =================================================================
Ownership       A valid request ID belongs to a busy slot, and two IDs of one slot
                never serve the same lane. Two busy slots never hold one tag. A
                slot's outstanding count equals its valid IDs plus, in the
                pipeline, its responses in R1 and R2.
Data            Each response names the line and the tag of the request that it
                answers. At the bank write every lane of the row must be active,
                not yet answered, on that line and in the slot of that tag.
Order           When the L1 performs a request, no operation accepted earlier may
                still hold a request to that line that is unsent or queued.
Exactly once    A completion must name a tag in flight, and it frees the tag.
                Every lane is answered exactly once. ``rob_fault`` and the first
                faulting lane equal those from the faulted lanes.
Held            Every accepted tag is held in the front end, a register set or
                a slot (pipeline).
Credits         While the unit is out of reset, its credits, the L1's owed
                credits, queued requests and requests in flight add up to at
                least the credits granted. An excess fails at the counter or
                at the L1.
Deadlock        Message model: from every state, a state with no operation in
                flight is reachable (rumur ``liveness``), and no state is
                without a successor. Pipeline: a cycle with no input, an empty
                L1 and an operation in flight must move something, because
                the edge is deterministic and would otherwise repeat for ever.
ECO A           The L1 rejects a scatter on the last credit. A gather sent on
                the last credit and a scatter sent on two credits must be
                reached (``cover``).
Slots           Pipeline: the next set takes only a free slot, and no two
                slots are done in one cycle, so the arbiter's rotation never
                has a choice to make.
=============== =================================================================

Covers also require that two requests to one line are outstanding and
that a younger request is answered before an older one. The message model
must reach a fault on other than the first active lane, and the pipeline
must load the next set behind the last line and meet an empty operation and
a finished slot in one cycle. A cover that is never reached fails the run.

5. Runs
=======

Run M1 is ``make -f model/model.mk model`` at the commit that adds this
document, with rumur 2025.02.02, gcc 12.4 at ``-O2 -mcx16``, packed states
off, 4 threads each and the runs one after another. Its results are given
in the following table.

==================== ============ ============== ======== ========
Run                  States       Rules fired    Time (s) Result
==================== ============ ============== ======== ========
l1_link_base         1,829,740    8,134,028      55       pass
l1_link_eco          1,480,748    6,365,956      42       pass
l1_link_window8      3,211,268    14,287,360     95       pass
issue_pipe_base      6,446,495    16,772,165     138      pass
issue_pipe_eco       5,408,343    13,434,373     123      pass
issue_pipe_window8   11,875,759   30,641,733     255      pass
==================== ============ ============== ======== ========

Note that ``issue_pipe_window8`` uses 255 s of its 300 s limit, so it
will time out on a loaded machine. The unmodified models found no
counterexample in the design. The only
failure on the way came from the model itself, which first let the
metastable stage hold the reset for any number of edges, and was fixed to
delay it by one edge at most.

Run M1's pipeline model took the result slot when the current set loads
and granted finished slots ahead of an empty operation, while the RTL
takes the slot when the next set loads and grants the empty operation
first (design review, ER-3). The model now follows the RTL, as section 3
gives. Run M2 repeats ``make -f model/model.mk model`` with that model and
with the runs of ECO A at three credits and at the window of half the
lanes added. It used the same tools and settings, on a machine shared with
other jobs (load average 2 to 7 on 15 processors). Its results are given
in the following table.

====================== ============ ============== ======== ========
Run                    States       Rules fired    Time (s) Result
====================== ============ ============== ======== ========
l1_link_base           1,829,740    8,134,028      49       pass
l1_link_eco            1,480,748    6,365,956      40       pass
l1_link_eco3           2,216,162    10,021,465     62       pass
l1_link_window8        3,211,268    14,287,360     83       pass
l1_link_eco_window8    2,599,620    11,208,168     66       pass
issue_pipe_base        6,483,758    17,636,387     136      pass
issue_pipe_eco         5,441,534    14,189,651     115      pass
issue_pipe_eco3        7,801,568    21,915,979     163      pass
issue_pipe_window8     11,930,158   32,022,403     250      pass
issue_pipe_eco_window8 9,971,822    25,626,851     204      pass
====================== ============ ============== ======== ========

The message model is unchanged, so its counts equal those of M1. The
pipeline model's counts changed by less than 1%, and it again found no
counterexample in the design. ``issue_pipe_window8`` still uses 250 s of
its 300 s limit. A run of the same command an hour earlier, under a load
average near 80, gave the same counts and results with times up to 266 s.

With ECO A, the runs at one credit after each reset (section 6) end in
deadlock in both models, and the runs at two and three credits, with the
full window and with half of it, find none. The models grant exactly the
number of credits set, at any time from edge 3 on and one at a time, so a
grant of four to sixteen credits is not run. Holding a scatter depends only
on whether two credits are counted, and more credits only remove holds.
ECO B is not model-checked, because the STATUS bits take no part in the L1
link or the issue pipeline. The testbench covers it.

6. Planted faults
=================

Each check was seen to fail on a copy with one fault planted, made by
``make -f model/model.mk model-bad``. All eight were caught in run M2, each
in under 2 s. The counterexamples are listed in the following table.

With the RTL's arbiter priority an empty operation never waits at this size,
so the fault of ``issue_pipe_emptyload`` as first planted (the next set
moved over an empty operation before its grant) could no longer be reached,
and a first run of the corrected model reported it as not caught. The
planted copy now also grants the finished slot first, the priority of M1,
which makes the empty operation wait as before. ``issue_pipe_slotbusy`` was
added for the slot allocation of section 3.

====================== ================================ ==================================
Run                    Fault                            Counterexample
====================== ================================ ==================================
l1_link_fullreset      Credit counter resets to full    Power on, leave reset, the L1
                       and the L1 is not reset with     pulses its first credit: "credit
                       the unit (first plan of DR-1)    beyond the counter" (a 17th
                                                        credit), 2 steps
l1_link_earlycredit    L1 pulses credits while the      The L1 pulses a credit during the
                       unit is in reset                 power-on reset, the unit leaves
                                                        reset: "no credit lost", 2 steps
l1_link_onecredit      ECO A with one credit after      A one-line scatter is loaded, a
                       each reset                       gather waits in the input stage,
                                                        the one credit arrives and the
                                                        scatter is held for ever: no rule
                                                        can fire (deadlock), 6 steps
issue_pipe_readyreset  ``sch_ready`` neither reset nor  The first stage is metastable at
                       gated by the synchronized reset  edge 0, the scheduler offers at
                                                        edge 2 while the logic is still in
                                                        reset: "every accepted operation
                                                        is held"
issue_pipe_edge2credit The L1 pulses from edge 2        Metastable at edge 0, a credit at
                                                        edge 2 falls in reset: "no credit
                                                        lost"
issue_pipe_emptyload   A finished slot granted ahead    A one-line gather finishes in the
                       of a waiting empty operation,    cycle in which an empty operation
                       and the next set moved over the  reaches the current set, the slot
                       empty operation left waiting     wins the arbiter and a second
                       for ``rob_``                     empty operation is moved over the
                                                        first: "every accepted operation
                                                        is held"
issue_pipe_slotbusy    Free slot chosen without regard  Two one-line gathers, the second
                       to the busy slots                offered the slot that the first
                                                        holds: "slot taken twice"
issue_pipe_onecredit   ECO A with one credit after      A one-line scatter reaches the
                       each reset                       current set with the one credit
                                                        counted and holds it with an
                                                        empty L1: "accepted operation
                                                        stuck"
====================== ================================ ==================================

7. Decisions
============

The models settle the points in the following table, which the interface
and design specifications must state.

==== ========================================================================
No.  Decision
==== ========================================================================
M1   A slot is allocated when a non-empty operation is loaded into the
     next set, from the free slot registered a cycle ahead. The operation
     waits in the stage before while no slot is offered.
M2   An empty operation waits in the current set until it is granted the
     ``rob_`` port. The next set moves into the current set in the cycle of
     that grant and never over a waiting empty operation.
M3   The completion arbiter grants a waiting empty operation ahead of a
     finished slot, except in the cycle after its own win while a slot was
     done. A finished slot cannot starve, because it keeps its claim until
     it is granted and the exception gives it the next turn.
M4   A request ID is freed at the edge that registers its table lookup
     (R1). The slot's outstanding count drops at the edge of its bank write,
     so completion is granted at the earliest in the next cycle and a slot
     is never read in the cycle in which it is written.
M5   The "request ID free" flop is computed from the table after the
     edge's own updates, so an ID freed by a lookup is usable from the next
     cycle. The "slot free" flop is computed from the slots before the
     edge's grant, so a granted slot is offered from the second cycle after
     its grant.
M6   A credit pulse or a response sampled at an edge at which the core logic
     is in reset is dropped. The first edge that counts a credit is edge 2
     without and edge 3 with metastability, so the L1 must not pulse before
     edge 3.
M7   ``sch_ready`` is a reset flop ANDed with the synchronized reset. It is
     first computed at the first edge out of reset, so the first transfer is
     at edge 3 at the earliest.
M8   With ECO A the L1 must grant at least two credits after each core
     reset. Otherwise a scatter is held for ever, and because operations
     issue in order, every operation behind it waits too.
M9   With ECO A a gather may take the last credit, but a gather behind a
     held scatter waits for it. Gathers do not overtake a held scatter.
M10  With a window of half the lanes, each request serves lanes of one half
     only, and each lane is written by exactly one response.
M11  The slot records the lowest leader among faulting responses. Rows are
     disjoint and each row's leader is its lowest lane, so this is the
     lowest faulting active lane.
==== ========================================================================

8. Running
==========

``make -f model/model.mk model`` generates a copy of each model for each
run in ``build/model``, compiles it and runs it for at most 300 s. A run
passes only when the verifier exits with zero and reports no error. A
time-out, a crash or a constant that the copy cannot set fails the target.
``make -f model/model.mk model-bad`` runs the copies with planted faults
and fails unless each of them produces an error trace.
