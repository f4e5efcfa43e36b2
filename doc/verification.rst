.. ===========================================================================
.. verification.rst: testbench, runs and open misses of gsu
.. ===========================================================================

=====================================
Figurehead-GSU verification plan
=====================================

The unit is verified at its ports by one self-checking top-level testbench,
``gsu_tb``, written from the interface specification alone. A reference
model turns each case into the exact stream of line requests that the unit
must send and the completion that each operation must report, and the
testbench checks every request, response, completion and register read of
the design against them while models of the scheduler, the L1 data cache and
an AXI4-Lite master drive it.

1. Testbench
============

The testbench consists of the modules in the following table, one a file
in ``tb/``.

===================== ===========================================================
Module                Function
===================== ===========================================================
``gsu_tb``            Clocks, resets, the design as ``dut``, the test programs
``gsu_tb_pkg``        Case records, scoreboard, bench event counts, memory
                      contents before any scatter
``gsu_sched_model``   Offers operations in case order; holds a scatter while an
                      older gather is unreported; barriers, gaps, dropped valids
``gsu_l1_model``      Credits from edge 3, one response a cycle in random order
                      and latency, memory performed in request order, faults
                      from the model, responses to free request IDs
``gsu_rob_checker``   Each tag reported once; ``rob_`` and ``wb_`` against the
                      model, in the same cycle for a gather
``gsu_axil_master``   AXI4-Lite writes and reads with random handshake delays
``gsu_port_checker``  Readies and valids in reset, unknown control outputs,
                      AXI4-Lite response stability and ``OKAY``
===================== ===========================================================

``clk`` runs at ``+period_ns`` (1.25 ns by default) and ``clk_axil`` at twice
that period with rising edges aligned. Inputs change on the falling edge of
``clk``, and AXI4-Lite inputs on the falling edge of ``clk`` inside the low
half of ``clk_axil``. Outputs are sampled at the rising edges. A watchdog
ends every run after 400,000 cycles, and every wait for a group of
operations ends the run after 8,000 cycles.

2. Reference model and cases
============================

``model/gsu_ref.py`` models the unit one operation at a time: element
addresses, line grouping with the comparator window of 8 (16 on request),
request order,
byte enables and scatter data with the highest element winning, memory with
contents that are a function of the address, faults by 4 KiB page, the first
faulting element, ``rob_pending``, ``wb_elem_en``, ``wb_data`` and the event
counts. Its results do not depend on timing, because the L1 performs the
requests to one line in the order sent and the scheduler keeps the ordering
rule.

``model/gen_cases.py`` writes four files for each case into
``tests/cases/``: operations (with the bench controls barrier, squash, gap,
CTRL bits, fixed L1 latency and reset segment), expected completions,
expected requests and a header. The cases are listed in the following
table.

============ =========== ========= ==================================================
Case         Operations  Requests  Contents
============ =========== ========= ==================================================
workload     120         663       20 scatters, 40 gathers of 1 to 16 lines, 60
                                   one-line gathers
faults       117         388       faults on first, middle, several and all lines;
                                   restart; random traffic over faulting pages;
                                   faults in every result slot
elements     182         293       duplicates, layouts, every element to every
                                   word of a line, scales, misaligned and wrapped
                                   addresses, empty masks, collisions, two empty
                                   operations behind a one-line gather
limits       192         622       queue full, request IDs, result slots (one pass
                                   each), gapped stream, responses to free IDs
axil         172         521       traffic under each CTRL bit, fault sweep,
                                   counter traffic, idle latency, 96 empty
                                   gathers back to back and gapped
resets       96          786       eight segments of 12 operations, each in its own
                                   address region
============ =========== ========= ==================================================

The cases are generated for the window of 8, so a 32-bit operation issues
as two passes and a line that both passes use is requested twice. The
testbench fails a run whose case files were written for another window.
``gen_cases.py --window 16`` is kept for the model's own comparisons.

3. Runs
=======

The runs are listed in the following table. Each prints what it checked and
ends with ``BENCH PASS`` or ``BENCH FAIL``. ``make -f tb/bench.mk bench``
builds the testbench in Verilator and runs them all.

============== ========================================== ==========================================
Run            Plusargs                                   Covers
============== ========================================== ==========================================
workload       ``+test=workload``                         Gap-free stream from an idle unit,
                                                          backlog building and draining, line
                                                          rate, first request, counters against the
                                                          model; the power workload
faults         ``+test=faults +seed=3``                   Faults on the first, a middle, several
                                                          and all lines of gathers and scatters,
                                                          32- and 64-bit; fault and restart with a
                                                          younger scatter held back; faults with
                                                          32 gathers in flight
elements       ``+test=elements +seed=4``                 Duplicates, 32- and 64-bit elements,
                                                          each element to each word of a line,
                                                          scales, misaligned and wrapped
                                                          addresses, zero and half-empty masks,
                                                          ``elem64`` with a zero low byte, empty
                                                          operation against another completion,
                                                          two empty operations behind a one-line
                                                          gather
limits         ``+test=limits +seed=5``                   No credit granted: one operation, then
                                                          70 held and STATUS busy; queue full, 32
                                                          request IDs, 32 result slots, queue read
                                                          against an arrival, responses to free IDs
                                                          at the edge that launches the ID
axil           ``+test=axil +seed=6``                     Every register, CTRL strobes and
                                                          reserved bits, write data ahead of its
                                                          address with the next word valid,
                                                          ``merge_disable``,
                                                          ``bypass_disable`` adding two cycles,
                                                          ``count_disable`` holding the counters
                                                          through traffic and a COUNT_CLEAR,
                                                          STATUS busy and W1C, COUNT_CLEAR idle
                                                          without strobes and in traffic at one
                                                          ``clk_axil`` edge, LO and HI reads in
                                                          traffic, STATUS busy with only empty
                                                          gathers held
reset_core     ``+test=reset_core +seed=7``               Core reset alone in traffic at the
                                                          minimum length and at 7 cycles, operation
                                                          held through it and accepted at edge 2,
                                                          AXI4-Lite read and write held through it
                                                          and taken at ``clk`` edge 4 or 5, credits
                                                          from edge 3, CTRL kept
reset_axil     ``+test=reset_axil +seed=8``               AXI4-Lite reset alone in traffic, first
                                                          read at ``clk_axil`` edge 2; each reset
                                                          in each of 10 ``clk`` cycles of a write
                                                          and a read, taken at ``clk`` edge 4 or 5
                                                          after ``rst_n``; both across a write
reset_both_1   ``+test=reset_both +seed=1``               Random start state, then both resets
               ``+verilator+rand+reset+2``                together, released together and
               ``+verilator+seed+11``                     staggered, each with first accesses
reset_both_2   ``+test=reset_both +seed=2``               The same from an all-ones start, in
               ``+verilator+rand+reset+1``                other phases
============== ========================================== ==========================================

Every run takes between 0.04 and 0.14 s in Verilator, about 0.6 s for all
nine, and the build about 45 s. ``make -f tb/bench.mk bench-negative`` runs
the workload with the L1 model granting a 17th credit, and passes only when
the bench fails with that message.

4. Checks
=========

The checks made in every run are listed in the following table.

================================= ==================================================
Check                             Rule
================================= ==================================================
Request fields                    Each request equals the next one of the model's
                                  stream in write, line, byte enables and, for a
                                  scatter, the enabled bytes of data; a gather line
                                  carries zero data
Credits                           No request without a credit; the L1 model never
                                  holds the unit above 16 (its own check)
Request IDs                       None reused while outstanding
Result slots                      At most 32 operations, scatters included,
                                  between their first request and their report
Completions                       Each accepted tag reported once on ``rob_``, a
                                  gather with ``wb_`` in the same cycle, a scatter
                                  never on ``wb_``; fields against the model
Lost operations                   None reported after a core reset
Readies in reset                  ``sch_ready`` low from the fourth edge that
                                  samples ``rst_n`` low up to edge 1 after it rises;
                                  the AXI4-Lite readies likewise for
                                  ``rst_axil_n``, and for ``rst_n`` up to ``clk``
                                  edge 3
Valids in reset                   ``l1_req_valid``, ``rob_valid`` and ``wb_valid``
                                  low in the same window as ``sch_ready``
First transfers                   An operation held through a core reset accepted
                                  at edge 2; an AXI4-Lite transfer held through
                                  ``rst_n`` alone taken at ``clk`` edge 4 or 5,
                                  through ``rst_axil_n`` alone at ``clk_axil``
                                  edge 2, through both between the earliest and
                                  the latest edge of the two rules
``sch_ready``                     Unchanged when ``sch_valid`` changes in the cycle
Unknown outputs                   No unknown ready, valid, request, ``rob_`` or
                                  ``wb_`` field out of reset (four-state only)
AXI4-Lite                         ``bvalid`` and ``rvalid`` held until taken,
                                  ``rdata`` stable, responses ``OKAY``;
                                  ``awready`` and ``wready`` low from their own
                                  handshake until the write's response is taken
Counters                          All eight equal the bench's own counts when the
                                  unit is quiet, SCH_STALLS counted from edge 2,
                                  and the bench counts equal the model
First request                     At most 6 cycles from an idle unit with
                                  ``bypass_disable`` clear, exactly 2 more with it
                                  set
================================= ==================================================

5. Figures
==========

The workload run prints the figures in the following table.

========================= =====================================================
Figure                    Definition
========================= =====================================================
``line_rate_pct``         100 times the line requests over the cycles from the
                          first request of the stream to the last, both counted
``first_request_cycles``  Edges from the edge that accepts the first operation
                          at an idle unit to the edge that launches its first
                          request (the L1 samples it one edge later)
``cycles``                Cycles from the first request to the last
``workload_start_ns``,    Times of the first acceptance and the last report,
``workload_end_ns``       for the power window
========================= =====================================================

6. Review findings
==================

The design review findings that the testbench covers are listed in the
following table. DR-6 and DR-7 are floorplan findings, covered by the
channel-density and floorplan checks, not by the testbench.

===== ============ ==========================================================
No.   Run          Case
===== ============ ==========================================================
DR-1  reset_core   Core reset with 5 to 8 requests and credits outstanding,
                   L1 model reset with it, then 16 requests on the 16 credits
                   granted from edge 3; responses to free IDs during and after
                   reset; a 17th credit is the L1 model's own error
DR-2  all          Port checker on every reset; operation and AXI4-Lite access
                   held through each reset and accepted at the first ready
DR-3  elements     Masks 0x0000, 0x00FF, 0xFF00, ``elem64`` with 0xFF00 and
                   0x0000 inside a back-to-back stream
DR-4  limits       Gapped stream of 1- to 16-line gathers behind a backlog with
                   20% of valids dropped; every tag reported once
DR-5  workload     One-line gathers after a backlog of 1- to 16-line
                   operations; ``line_rate_pct`` against its goal of 100
DR-6  none         Floorplan finding
DR-7  none         Floorplan finding
===== ============ ==========================================================

The cases of the second review are covered as the following table gives.

====== ==================================================== =============================
Case   Description                                          Test
====== ==================================================== =============================
1      A younger scatter to an address of an older faulting faults, second phase: the
       gather                                               scatter is held until the
                                                            gather reports its fault and
                                                            squashed; the gather restarts
                                                            from its first faulting
                                                            element and reads the old
                                                            data; the scatter then runs
                                                            and a third gather reads it
2      Credits granted at exactly edge 3 after ``rst_n``    reset_core and every reset:
       rises                                                the L1 model grants from edge
                                                            3 and returns no credit until
                                                            the unit has sent exactly 16
                                                            requests
3      An empty operation and a finished slot needing       elements, third phase: the
       ``rob_`` together                                    empty operation's offer gap
                                                            swept over 0 to 13 cycles;
                                                            both reported once, in
                                                            different cycles, 6 of 34
                                                            pairs in successive cycles.
                                                            Fourth phase: a second empty
                                                            operation right behind, gap
                                                            swept over 0 to 9 cycles,
                                                            all three reported once in
                                                            different cycles
5      A 48-bit counter read as LO then HI around a carry   axil: LO and HI read during
       out of bit 31                                        traffic at small values; the
                                                            carry is not reached
====== ==================================================== =============================

The model check of the issue loop found no counterexample in the design.
Of the counterexamples of its planted faults, the one that loads a second
empty operation over a first one that waits for ``rob_`` is run as the
fourth phase of elements. The others concern credits around a reset,
which reset_core covers, and ECO A.

A counter cannot be brought near 2**32 in a short run, because no register
loads a counter and 2**32 events take over 5 s of simulated time. The carry
case is therefore not reached. What is tested is the snapshot rule at small
values: each LO value must equal the bench count at an edge between three
edges before its read address is accepted and its ``rvalid``, with HI zero.

7. Results against the RTL
==========================

The results against the RTL at the time of writing, with the cases for
the window of 8, are given in the following table. The last column gives
the four-state simulator's result (``tools/sim.mk``).

============== ======= ================================================ ==========
Run            Result  Failures                                         Four-state
============== ======= ================================================ ==========
workload       PASS    Line rate 100%, first request 5 cycles           PASS
faults         PASS                                                     PASS
elements       PASS                                                     PASS
limits         PASS                                                     PASS
axil           PASS    First request 5 cycles, 7 with                   PASS
                       ``bypass_disable``
reset_core     PASS    Operations at edge 2, AXI4-Lite at edge 4 or 5   PASS
reset_axil     PASS                                                     PASS
reset_both_1   PASS                                                     PASS
reset_both_2   PASS                                                     PASS
============== ======= ================================================ ==========

8. Open misses
==============

No failure of the RTL against the specification remains open.

The closed misses are listed in the following table with what closed
them.

===== ============ =================================================== ===========================
Miss  Run          Failure                                             Closed by
===== ============ =================================================== ===========================
1     every run    ``sch_ready`` high and an operation accepted at     The reset table, which now
                   edge 2 after ``rst_n``                              allows edge 2
2     limits       A response to a free request ID taken at the edge   The RTL
                   that launches that ID
4     four-state   Unknown request ID and valids after reset           The RTL
5     axil         After a COUNT_CLEAR in traffic, RESPONSES held the  The RTL
                   events after edge 2 from the handshake and
                   REQUESTS those after edge 4, so responses in the
                   clear's second ``clk`` cycle were counted
6     reset_axil   The first read after ``rst_axil_n`` alone taken at  The RTL
                   ``clk_axil`` edge 3 in Verilator and at edge 2 in
                   the four-state simulator
3     axil         EVENT_3_LO judged stale (26 against 31 to 36)       The testbench, which judged
                                                                       the LO value against the
                                                                       edges of the HI read that
                                                                       followed it
===== ============ =================================================== ===========================

9. Limits of the testbench
==========================

The testbench cannot tell a STATUS clear that wins from one that loses
against a fault in the same cycle, because the cycle in which the clear
acts is not visible at the ports. It checks that a fault before the write
handshake is cleared, that one at or after the write response is kept, and
that one threshold separates the two. COUNT_CLEAR in traffic is checked
exactly instead. The clear acts at a ``clk_axil`` edge between its
handshake and its response, and the counters see port events two edges
late, so every count that it leaves must equal the events after one
``clk_axil`` edge lying two edges before such an edge. A clear that acts
in only one of its two ``clk`` cycles is caught whenever the other cycle
has an event.

The simulators model no metastability, so every first transfer is
expected at the edge that the specification gives for a first
synchronizer stage that resolves at once (edge 2), and the edge-3 case is
not run. The specification gives no edge for an AXI4-Lite transfer after
resets of both domains that overlap. The testbench accepts any edge from
the later of the two single-reset earliest edges (``clk_axil`` edge 2,
``clk`` edge 4) to the later of the two latest (``clk_axil`` edge 3,
``clk`` edge 5).

EVENT_n_HI holds zero in any short run, because no counter passes 2**32,
so neither its capture nor its clearing by either reset is visible. The
bench reads it as zero after every reset that it checks counters after.

Responses to free request IDs at the edge that launches that ID are sent
only in the last phase of the limits run, because the specification gives
a compliant L1 no reason to send them. In the other runs they go where the
unit cannot launch a request in the same cycle.

A queue read meeting an arrival is provoked by random gaps and dropped
valids and is not confirmed at the ports. The result-slot limit is reached
only together with the request ID limit, since every gather in flight has
at least one request outstanding. The gathers of that phase keep their
active elements in one half, because a 32-bit gather that spans both
passes of the window holds two request IDs.

10. Sign-off of the testbench
=============================

Sign-off's lock, design, bench, coverage and mutant checks were run on the
repository with six jobs, the output in ``build/signoff/mut``. Every check
passed, with the results given in the following table.

========== ======================================================================
Check      Result
========== ======================================================================
lock       2 of 2 items
design     14 of 14 items
bench      13 of 13 items; ``bench_line_rate_pct`` 100,
           ``bench_first_request_cycles`` 5, 0.34 s of simulation for all runs
coverage   100% of 477 lines and of 132 branches
mutants    30 of 30 caught over all modules (3 proved equivalent, 1 set aside),
           19 of 20 in control logic
========== ======================================================================

The tests added against the survivors of the previous mutant run are
listed in the following table.

======================================== ============ ====================================================
Mutant                                   Caught by    Test
======================================== ============ ====================================================
Queue and issue-loop terms of STATUS     axil         STATUS read during 96 empty gathers, back to back
busy cleared                                          and gapped through the queue; busy required where
                                                      some gather was held from three edges before the
                                                      read address to three edges after the data
``axil_wready`` high while write data    reset_core,  Port checker: each ready low from its own
is held                                  axil         handshake until the write's response is taken.
                                                      axil sends a write's data alone, then the next
                                                      word while the address is missing, and reads
                                                      back the word of each write
======================================== ============ ====================================================

The empty gathers show the busy term because they take no credit, request
ID or result slot and are therefore held only in the input stage, the
operation queue and the issue loop. Earlier reads with a scatter waiting for a
credit and with the queue full found busy set by other sources.

One mutant survives. It stops the capture of counter bits 47 to 32 into
EVENT_n_HI at a read of EVENT_n_LO, and it shows only once a counter has
passed 2**32. The interface specification gives no register that loads a
counter, no preset and no scan access (``scan_in`` is unread until the
chains are stitched), and a counter increments at most once a cycle, so
2**32 cycles (over 5 s of simulated time, many hours in the simulator)
are needed. The mutant is left as a survivor, within the bar of 14 of 20.
