.. ===========================================================================
.. b01_line_rate.rst: line rate behind a one-cycle hold of the lane stage
.. ===========================================================================

=========================================================
b01: line rate behind a one-cycle hold of the lane stage
=========================================================

The locked testbench gained the run ``rate`` (``+test=rate +seed=12``). It
offers five streams of one-line gathers back to back to an idle unit, with
responses in the first cycle allowed and each credit returned in the cycle
after its request. Streams 1 to 3 hold one operation of two lines, of one
line in both passes, or of three lines. Streams 4 and 5 repeat operations
of 2, 1, 1, 1 and of 3, 1, 2, 1 requests. Each stream must issue one line
request a cycle.

Failure
=======

On the RTL of release 1.6 (commit 62d1775), in Verilator::

    ERROR edge 92: rate, an operation of two lines: 25 line requests in 26 cycles, one a cycle expected
    ERROR edge 153: rate, an operation of one line in both passes: 25 line requests in 26 cycles, one a cycle expected
      rate, an operation of three lines: 26 line requests in 26 cycles
    ERROR edge 309: rate, two, one, one and one requests repeated: 50 line requests in 60 cycles, one a cycle expected
      rate, three, one, two and one requests repeated: 70 line requests in 70 cycles

Cause
=====

The input stage's head waited for the bypass only while the lane stage
moved. In a cycle in which the issue loop held the lane stage for one
cycle, because the current set sent the first of two lines, the head was
written to the empty single-port queue. In the next cycle the lanes were
free, but the operation had to be read first, so the lane stage loaded
nothing for a cycle. A hold of two cycles or more hides the read, which is
why the stream with a three-line operation passed. Every one-cycle hold
with the queue empty cost a cycle: an operation of two requests, an empty
operation waiting one cycle for its completion grant, and a one-cycle
credit, request ID or slot stall.

Fix
===

``gsu_op_queue`` (commit 28490a0): when the head could bypass but the lane
stage is held, it is written to the empty queue as a copy that is not
counted and also stays in the input stage. If the lanes move in the next
cycle, the head bypasses and the copy is dropped. Otherwise the copy
becomes the queue's entry and its read is issued in that cycle, so the
lanes find it at the SRAM outputs when they move. The bypass path and the
issue loop are unchanged, so the first request still leaves 5 cycles after
the accepting edge (7 with ``bypass_disable``).

Results
=======

The results of run ``rate`` are given in the following table, as line
requests in the cycles from the first to the last.

=================================== =============== =============== ===============
Stream                              RTL, release    RTL, mended     Required
                                    1.6
=================================== =============== =============== ===============
One operation of two lines          25 in 26        25 in 25        25 in 25
One line in both passes             25 in 26        25 in 25        25 in 25
One operation of three lines        26 in 26        26 in 26        26 in 26
2, 1, 1, 1 requests repeated        50 in 60        50 in 50        50 in 50
3, 1, 2, 1 requests repeated        70 in 70        70 in 70        70 in 70
=================================== =============== =============== ===============

On the mended RTL every run of the locked testbench passes in Verilator,
and runs ``rate`` and ``workload`` pass in the four-state simulator. The
workload still gives a line rate of 100% and a first request 5 cycles
after acceptance. The run passes on the synthesized and final netlists of
both revisions of both parts in the sign-off's gate simulation (runs s27 to
s32). Before the mend the run was made on the RTL alone, since the netlists
of release 1.6 were not rebuilt for it.

Two more streams were run once, by hand, on a copy of the testbench that is
not kept: 40 operations of 0, 1, 0 and 2 requests repeated, and 40
operations drawn as 85% one-request and 15% two-request gathers. The first
gave 30 requests in 58 cycles before the mend and in 49 after, where one
cycle for each of the 19 empty operations inside the window is allowed
(30 + 19). The second gave 41 requests in 42 cycles before and 41 after.
No committed run covers empty operations or one-cycle credit stalls at the
line rate, and a one-cycle credit, request ID or slot stall was not run.
