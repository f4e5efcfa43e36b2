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
an AXI4-Lite master drive it. A second, small testbench presets the event
counters through the RTL hierarchy to test their carry past 2**32
(section 3.1).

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
                      from the model, responses to free request IDs, one
                      answer repeated a set number of cycles later
``gsu_rob_checker``   Each tag reported once; ``rob_`` and ``wb_`` against the
                      model, in the same cycle for a gather
``gsu_axil_master``   AXI4-Lite writes and reads with random handshake delays
``gsu_port_checker``  Readies and valids in reset, unknown control outputs,
                      AXI4-Lite response stability and ``OKAY``
``gsu_carry_tb``      Top of the carry bench: a full unit with no credit, counter
                      presets, LO and HI reads around 2**32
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
limits       228         658       queue full, request IDs, result slots (one pass
                                   each), gapped stream, responses to free IDs,
                                   18 pairs of one-line gathers answered in the
                                   first cycle allowed, the second with an offer
                                   gap of 4 to 6 cycles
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
                                                          at the edge that launches the ID, an
                                                          answer repeated at each edge up to the
                                                          one that presents its ID again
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
rate           ``+test=rate +seed=12``                    Five streams of one-line gathers offered
                                                          back to back to an idle unit, with one
                                                          operation of two lines, of one line in
                                                          both passes or of three lines among
                                                          them, or mixes of 2, 1, 1, 1 and of
                                                          3, 1, 2, 1 requests repeated; each
                                                          stream must issue one request a cycle
============== ========================================== ==========================================

Every run takes under 0.2 s in Verilator, and sign-off's bench check gave
0.28 s of simulation for all ten (run s31). The build takes about 40 s.
``make -f tb/bench.mk bench-negative`` runs the workload with the L1 model
granting a 17th credit, and passes only when the bench fails with that
message.

The last phase of limits covers a request ID that is answered and taken
again by the next request. Each of its 18 pairs starts from an idle unit,
and the L1 model answers in the first cycle allowed and repeats the first
answer once, 1 to 6 edges after it, with the other fault flag and other
data. The model sends the repeat only while its ID is not outstanding,
which includes the cycle in which a new request with that ID is on the
pins. After every pair the bench asserts that RESPONSES and FAULT_LINES
equal its own counts of real answers, so every repeat must have been
dropped. It also asserts that some pair took the ID again and that, for
the shortest reuse seen, repeats reached the unit at every edge from the
one after the answer to the one that presents the ID again. The run gave
the offsets and reuse distances in the following table.

=================== ========================= ===============================
Offer gap of the    ID taken again            Repeats sent
second gather
=================== ========================= ===============================
4 cycles            no (another ID)           1 to 6 edges after the answer
5 cycles            5 edges after the answer  1 to 5, the fifth with the new
                                              request on the pins
6 cycles            6 edges after the answer  1 to 6, the sixth with the new
                                              request on the pins
=================== ========================= ===============================

With the assertion's expected RESPONSES count raised by one for every
repeat, in a scratch copy of the testbench, limits ended in ``BENCH FAIL``
with 17 errors. With the term that excludes the ID on the request pins
removed from a copy of the RTL, the pair with the repeat 5 edges after the answer failed
(FAULT_LINES 1 against 0 and the second gather reported as faulting),
which no earlier phase caught. Copies without the terms for the launching
ID, the ID in the lookup and the ID being released failed in the phase of
responses to free IDs already.

3.1 Counter carry bench
-----------------------

A counter cannot reach 2**32 through the ports in a short run, because it
counts at most once a cycle and no register loads it. The carry bench
``gsu_carry_tb`` therefore writes the counter register of the RTL
(``dut.u_counters.count``) and lets port events carry it. Its scheduler
offers one-element gathers in every cycle and the L1 grants no credit, so
the unit fills and SCH_STALLS counts at every edge.
``make -f tb/bench.mk bench-carry`` builds it on the RTL in Verilator, prints
``carry: PASS`` or ``carry: FAIL`` and exits non-zero on a failure, and
``make -f tb/bench.mk bench`` runs it after the nine runs. It cannot run on a
netlist, and sign-off does not run it (section 10).

Every LO and HI pair must equal the counter after one edge from the edge
before the LO read's address handshake to its data handshake. The bench
computes that value from the preset and the stalls seen at the pins two
edges earlier. The cases are listed in the following table.

================== ==========================================================
Case               Check
================== ==========================================================
Static presets     OPS at 0x0123_4567_89AB and REQUESTS at 0xFEDC_0000_0005:
                   HI zero before any LO read, both pairs exact, OPS HI kept
                   through a LO read of REQUESTS
Carry sweep        SCH_STALLS preset to 2**32 - 24, forty times, with the LO
                   read started one edge later each time: 16 pairs before the
                   carry, 6 with the LO read before it and the HI read after
                   it (HI must read 0 while the live bits are 1), 18 after it
                   (HI 1). A side with no pair fails the run.
Captured bits      HI read 40 edges after its LO read; a LO read 8 counts
                   before the carry, reads of OPS, then HI of SCH_STALLS after
                   the carry must still read 0
``rst_axil_n``     The captured HI cleared, the counter counting on past
                   0x3_0000_0000
``rst_n``          The captured HI and the counter cleared
================== ==========================================================

The bench was seen to fail on two copies of ``gsu_csr.sv`` in a build
folder, run through the same make target: with the capture of bits 47 to 32
removed, which is the mutant of section 10, it gave 27 errors, and with HI
reading the live bits it gave 14.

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
5      A 48-bit counter read as LO then HI around a carry   carry bench: SCH_STALLS
       out of bit 31                                        preset below 2**32, LO and HI
                                                            pairs on both sides of the
                                                            carry and across it. axil:
                                                            LO and HI in traffic at small
                                                            values
====== ==================================================== =============================

The model check of the issue loop found no counterexample in the design.
Of the counterexamples of its planted faults, the one that loads a second
empty operation over a first one that waits for ``rob_`` is run as the
fourth phase of elements. The others concern credits around a reset,
which reset_core covers, and ECO A.

The axil run tests the snapshot rule at small values: each LO value must
equal the bench count at an edge between three edges before its read
address is accepted and its ``rvalid``, with HI zero. The carry itself is
tested by the carry bench on the RTL alone (section 3.1).

7. Results against the RTL
==========================

The results against the RTL at the time of writing, with the cases for
the window of 8, are given in the following table. The last column gives
the four-state simulator's result (``tools/sim.mk``). Of the four-state
runs, only limits was repeated after its last phase was added, and the
carry bench was not run there.

============== ======= ================================================ ==========
Run            Result  Failures                                         Four-state
============== ======= ================================================ ==========
workload       PASS    Line rate 100%, first request 5 cycles           PASS
faults         PASS                                                     PASS
elements       PASS                                                     PASS
limits         PASS    Request ID taken again 5 edges after its answer  PASS
axil           PASS    First request 5 cycles, 7 with                   PASS
                       ``bypass_disable``
reset_core     PASS    Operations at edge 2, AXI4-Lite at edge 4 or 5   PASS
reset_axil     PASS                                                     PASS
reset_both_1   PASS                                                     PASS
reset_both_2   PASS                                                     PASS
rate           PASS    One request a cycle in each of the five streams  PASS
carry          PASS    40 pairs around 2**32, 6 across the carry        not run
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
7     rate         A one-request operation behind one of two           The RTL (section 14)
                   requests left a request cycle idle: 25 requests in
                   26 cycles, and 50 in 60 with 2, 1, 1 and 1
                   requests repeated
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

In ``gsu_tb`` EVENT_n_HI holds zero, because no counter passes 2**32, and
the bench reads it as zero after every reset that it checks counters
after. Its capture and its clearing by either reset are tested by the
carry bench, on the RTL alone.

Responses to free request IDs at the edge that launches that ID are sent
only in the last two phases of the limits run, because the specification
gives a compliant L1 no reason to send them. In the other runs they go
where the unit cannot launch a request in the same cycle.

The interface specification does not say which free request ID the unit
takes. The repeated answers reach the cycle that presents a reused ID only
because the unit takes the answered ID again, and the bench asserts that
some pair did. A unit that chose another ID would fail that assertion
without any wrong outcome.

A queue read meeting an arrival is provoked by random gaps and dropped
valids and is not confirmed at the ports. The result-slot limit is reached
only together with the request ID limit, since every gather in flight has
at least one request outstanding. The gathers of that phase keep their
active elements in one half, because a 32-bit gather that spans both
passes of the window holds two request IDs.

10. Sign-off of the testbench
=============================

Sign-off's lock, design, bench, coverage and mutant checks were run on the
repository with four jobs after the repeated answers and the carry bench
were added, the output in ``build/signoff/h7lock`` (lock),
``build/signoff/h7tb`` (design, bench and coverage) and
``build/signoff/h7mut`` (mutants). Every check passed, with the results
given in the following table.

========== ======================================================================
Check      Result
========== ======================================================================
lock       2 of 2 items
design     14 of 14 items
bench      13 of 13 items; ``bench_line_rate_pct`` 100,
           ``bench_first_request_cycles`` 5, 0.21 s of simulation for all runs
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

One mutant of sign-off's draw survives: ``rtl/gsu_csr.sv`` line 250,
``!read_high`` stuck at 0, which stops the capture of counter bits 47 to 32
into EVENT_n_HI at a read of EVENT_n_LO. It shows only once a counter has
passed 2**32. The interface specification gives no register that loads a
counter and no preset, ``scan_in`` is unread until the chains are stitched,
and a counter increments at most once a cycle, so ``gsu_tb`` would need
2**32 cycles (over 5 s of simulated time, many hours in the simulator).
The carry bench catches the same change (section 3.1), but sign-off does
not run it, so the mutant stays a survivor of sign-off's check, within
its bar of 14 of 20.

The carry bench was first declared to sign-off as an extra bench of the
same top. The bench check does not run extra benches. The coverage check
built and ran it on the RTL, where it passed. The mutant check builds
every bench against a flattened netlist of the RTL, in which
``u_counters`` is no instance, so the carry bench did not build and the
check ended in an error (``Can't find definition of 'u_counters'``). The
gate-level check ran only the nine runs of ``gsu_tb`` (18 of 18 items,
``build/signoff/h7gate``). The extra bench was therefore taken out of the
sign-off configuration, and the carry bench runs as
``make -f tb/bench.mk bench-carry`` instead.

The netlist runs of sign-off run the nine runs of ``gsu_tb`` on the
synthesized and on the final netlist, from three random starts and from
all ones. They run no carry bench, because its preset names the RTL
hierarchy. On the netlists the high halves of the counters and their
capture are therefore simulated only at zero, and rest on sign-off's
proof that the final netlist matches the RTL.

11. ECO revision
================

The ECO revision is verified by the same testbench with the ECO patches of
the testbench and the reference model applied to a copy of the tree, on the
patched RTL. It keeps the nine runs of section 3 and adds two, one for each
change. The rules of the ECO revision are those of the interface
specification (section 9, ECO revision).

11.1 Reference model and cases
------------------------------

The reference model has no timing, and ECO A changes no request and no
completion, only when a scatter line leaves. Its patch adds the credit
rule (two counted credits for a scatter line, at least two granted after
each core reset) and the generator of the case ``eco_credits``, which
refuses a grant below two. ECO B's patch adds ``fault_partial`` to the
model, set by a gather that completes with a fault above its lowest active
element, and the generator of the case ``eco_status``. The model's new
outputs are listed in the following table.

========================= ===================================================
Field                     Contents
========================= ===================================================
Completion record bit 547 The completion sets ``fault_partial`` (ECO B, every
                          case)
Header word 13            ``fault_partial`` after the whole case, with no
                          clear and no reset (ECO B, every case)
Header word 14            Credits that the L1 model grants after each core
                          reset (ECO A, ``eco_credits``)
Header word 15            Credits that a scatter line needs (ECO A,
                          ``eco_credits``)
========================= ===================================================

Among the base cases only faults changes, with 14 of its 75 faulting
operations setting ``fault_partial``. The new cases are listed in the
following table, phase by phase.

============ =========== ========= ==================================================
Case         Operations  Requests  Phases
============ =========== ========= ==================================================
eco_credits  130         573       10 one-line scatters straight after reset; 8
                                   triples of scatter, scatter and gather; scatters
                                   of 2 to 16 lines; gathers of 2 to 16 lines; 6
                                   scatters each followed by an empty scatter; 6
                                   pairs of a gather and a scatter from an idle
                                   unit; 60 mixed operations of 1 to 8 lines
eco_status   45          119       7 gathers faulting on their first active element
                                   (clear), among them mask 0xFF00 with element 8
                                   and a fault on every line; 4 scatters faulting
                                   above it (clear); 7 gathers faulting above it
                                   (set), among them faults in the second pass
                                   behind a clean first pass and 64-bit gathers;
                                   24 two-line gathers faulting on element 1 with a
                                   fixed L1 latency, for the clear sweep; 3 phases
                                   of one gather that sets the bit, one before each
                                   reset
============ =========== ========= ==================================================

11.2 Runs
---------

The runs added by the ECO revision are listed in the following table. With
the nine runs of section 3 the ECO revision has eleven.

============== ========================== =================================================
Run            Plusargs                   Covers
============== ========================== =================================================
eco_credits    ``+test=eco_credits``      Exactly two credits granted after reset; a
                                          scatter held on one credit until the second
                                          is counted, with the gather behind it
                                          waiting; gathers taking the last credit;
                                          empty scatters passing on fewer than two
eco_status     ``+test=eco_status``       ``fault_partial`` set and left clear as the
                                          model gives; a report in each ``clk`` cycle
                                          of the clear; clear of bit 1 alone and of bit
                                          2 alone; clear of both bits swept over a
                                          faulting scatter; ``rst_axil_n`` falling in
                                          each half of each ``clk`` cycle around a
                                          clear; ``rst_axil_n`` alone keeping both
                                          sticky bits and ``rst_n`` clearing them; ID
============== ========================== =================================================

The scatter sweep and the reset sweep of eco_status offer the first gather
of the case's fourth phase and the case's last scatter again for every
trial. A gather reads the same memory each time, and no scatter follows the
last one, so the model's requests and completions hold for every repeat.

The workload run on the ECO revision measures ``line_rate_pct`` and
``first_request_cycles`` as on the base, with 16 credits. Their goals are
the base's figures, which hold while the L1 model keeps at least two
credits counted, because only a scatter line with fewer waits.

11.3 Checks
-----------

The checks added for the ECO revision are listed in the following table.

================================= ==================================================
Check                             Rule
================================= ==================================================
Scatter credits                   Every scatter line is presented while the unit
                                  holds at least two credits, its own included (the
                                  L1 model's count of credits granted less lines
                                  received), in every run
Held scatter                      With one credit counted and a scatter at the head,
                                  no request is presented until the next credit
                                  pulse, and then the scatter's line at the third
                                  edge after the edge that samples it
STATUS after a case               Bits 1 and 2 equal header words 9 and 13 where the
                                  run reads STATUS without a clear or reset between
STATUS per operation              Bit 2 is set after a completion whose record bit
                                  547 is set, and stays clear after a clear and
                                  completions without it
Clear against a report            A report that sets bit 2 in either ``clk`` cycle
                                  of the ``clk_axil`` cycle in which the clear's
                                  ``axil_bvalid`` rises, or later, leaves it set,
                                  and one in the cycle before is cleared
Clear against a scatter           A faulting scatter reported in either ``clk``
                                  cycle of a clear of both bits, or later, leaves
                                  STATUS at 0x2, and one in the cycle before at 0x0.
                                  Reports in the cycle before and in both cycles
                                  of the clear must occur
Clear cut by ``rst_axil_n``       STATUS reads 0x0 after the reset when the
                                  clear's ``axil_bvalid`` rose at the port, at any
                                  level of the pin, and 0x6 otherwise. A clear cut
                                  before the rise and falls in both ``clk`` cycles
                                  of the rise must occur
ID                                0x4753_0101
================================= ==================================================

11.4 Review findings
--------------------

The findings on the late changes (design review, section 3) are covered as
the following table gives.

===== ============================== ==============================================
No.   Run                            Case
===== ============================== ==============================================
ER-1  eco_credits, workload, model   Two credits exactly, the held scatter and the
      runs                           gather behind it; line rate and first request
                                     unchanged; one credit deadlocks in both Murphi
                                     models and two or three do not (model-checking
                                     report, section 5)
ER-2  eco_status                     A report in the first and in the second ``clk``
                                     cycle of the clear, from a gather and from a
                                     scatter; ``rst_axil_n`` falling in each cycle
                                     around a clear; each reset alone
ER-3  model runs                     The issue-pipeline model with the RTL's slot
                                     allocation and arbiter priority
ER-4  eco_status, faults             First active element (clear), a later one
                                     (set), the second pass (set), a scatter (clear)
ER-5  eco_status, axil               ID 0x4753_0101
===== ============================== ==============================================

11.5 Results
------------

The eleven runs of the ECO revision were run in Verilator on the patched
copy (``make eco-src``, then the bench's targets in ``build/eco/src``) and by
the sign-off command's bench check on ``signoff/gsu_eco.toml`` (15 of 15
items, 42 s). Every run ended in BENCH PASS, about 0.5 s of simulation in
all. The workload run printed ``line_rate_pct`` 100.00 and
``first_request_cycles`` 5. The base run ``reset_core`` was adapted by the
ECO A patch: its 16th request on 16 unreturned credits is a scatter line,
which is now held, so it expects 15 requests. No other base run grants fewer
than two credits after a reset.

Each new check was seen to fail. The ECO bench on the base RTL fails in
faults (STATUS 0x2 for 0x6), axil (ID 0x4753_0100), reset_core (a scatter at
one credit), eco_credits and eco_status. One-line faults of a scratch copy
of the ECO RTL or its cases were each caught, as the following table gives.

============================================= ===========================================
Fault                                         Check that failed
============================================= ===========================================
Clear acts in both cycles of the pulse        Clear against a report, one edge after the
                                              rise
Scatters not excluded from bit 2              STATUS per operation (scatter reads 0x6)
Any gather fault sets bit 2                   STATUS per operation (first element)
One clear for both bits                       Clear of bit 1 alone
``rst_n`` does not clear bit 2                Reset of ``eco_status``
Spurious clear under ``rst_axil_n``           Clear cut before ``axil_bvalid``
Gathers also keep a credit                    Held scatter (gather held at one credit)
Scatter needs three credits                   Watchdog; reset_core count
Reservation inverted                          Scatter credits
Scatter leaves one cycle late                 Held scatter (5 edges for 4)
Case grants one credit, or three              Credits held after reset
A set keeps every bit from the clear          Clear against a scatter, report one edge
                                              after the rise (11.6)
Clear dropped while the ``rst_axil_n`` pin    Clear cut by ``rst_axil_n``, falls from 2
is low                                        edges before the rise to 1 after (11.6)
============================================= ===========================================

Not covered: a one-credit deadlock on the RTL, which the interface forbids
and the Murphi models show. The scatter-credit assertion counts every credit pulse received
before the line, so it is looser than the unit's own count; the exact timing
is checked by the held-scatter check on three scatter lines. The bench
patches apply with no fuzz, so a later edit of the base bench near their
hunks breaks them, which ``make eco-src`` then reports.

11.6 STATUS clears against a scatter and a reset
------------------------------------------------

Two meetings of a STATUS clear were left untested up to release 1.3: a
clear of both bits against a faulting scatter, and ``rst_axil_n`` falling
while the clear is taken and answered. eco_status now covers both, with the
outcomes of the interface specification (sections 6.3, 8 and 9.2).

The scatter sweep sets both bits with a gather that faults above its first
active element. It then offers the scatter with mask 0x0201, which faults
on element 9, and writes 0x6 to STATUS 4 to 38 ``clk`` edges later, from
both phases of ``clk_axil``, with the L1 latency fixed at 3 cycles. The
reset sweep sets both bits, starts the same write and lets ``rst_axil_n``
fall 0.3 or 0.8 of a ``clk`` period after each of 10 successive ``clk``
edges, for 8 ``clk`` cycles. An offset counts from the edge at which
``axil_bvalid`` rose to the edge that samples the report, or to the first
edge that samples the pin low, so offsets 1 and 2 are the two ``clk``
cycles of the clear's ``clk_axil`` cycle.

Both sweeps passed on the ECO RTL in Verilator, with the results in the
following table.

=========================== ============================= ========== ======
Sweep                       Offset (trials)               Bits 2, 1  Result
=========================== ============================= ========== ======
Scatter against a clear of  -6 to 0 (7)                   00         PASS
both bits                   1 and 2, in the clear (2)     01         PASS
                            3 to 11 (9)                   01         PASS
``rst_axil_n`` during a     Cut before the rise (5)       11         PASS
clear of both bits          -2 to 0, answered (5)         00         PASS
                            1 and 2, in the clear (4)     00         PASS
                            3 to 5 (6)                    00         PASS
=========================== ============================= ========== ======

In the four trials with the fall in the clear's own ``clk_axil`` cycle the
master never took the response, and the clear still acted. One answered
write had its data taken after the pin fell. The run printed::

  eco_status: 18 clears of both bits swept over a faulting scatter, reports
  in both clk cycles of the clk_axil cycle in which axil_bvalid rose kept
  bit 1 and lost bit 2, one a cycle earlier lost both
  eco_status: 20 clears cut by rst_axil_n, 5 before axil_bvalid rose kept
  both bits, 5 answered although the reset fell before the rise, 2 and 2
  with the fall in the first and second clk cycle of the rise and 6 later
  cleared both; write data taken after the fall 1 times, 1 of them answered

The clear of both bits against a gather that sets both is the existing
sweep of eco_status (both bits kept at offsets 1 to 11, both cleared at 0
and below).

Each new check was seen to fail in a scratch copy of the patched tree. With
bit 2 expected kept in the scatter sweep and the cleared and kept values
swapped in the reset sweep, eco_status ended in BENCH FAIL with 38 errors,
one for each of the 38 trials. With one ``clk_axil`` phase in the scatter
sweep and 4 delays in the reset sweep, each coverage assertion failed
(``reports 0, 1 and 0 times`` and ``0 and 0 with rst_axil_n falling in the
first and second clk cycle``). The two faults of the ECO RTL in the table of
section 11.5 failed eco_status, and the testbench of release 1.3 passed
both. With a set keeping every bit from the clear, only the report one edge
after the rise failed (``left bits 2 and 1 at 11, expected 01``), because
the clear acts at that edge alone. With the clear dropped while the pin is
low, 7 trials failed, from a fall 2 edges before the rise to one in the
first ``clk`` cycle of the rise.

The eleven runs passed again in Verilator (``make eco-src`` and the bench's
targets in ``build/eco/src``), eco_status in 0.10 s. Sign-off's lock, design
and bench checks were run on ``signoff/gsu_eco.toml`` with three jobs:
design passed 14 of 14 items and bench 15 of 15 in 39 s. The lock check
failed, because one locked limits file is not held in this tree. Coverage,
mutants and the four-state simulator were not run on the new sweeps.

The sweeps have the following limits:

- The reset sweep checks what the clear leaves after the reset, not the
  edge at which it acts. That edge is checked only by the sweeps without a
  reset.
- The master drops its valids at its first drive point after the pin falls,
  so no write was taken and then ended by the reset before ``axil_bvalid``
  rose. The one write taken after the fall was answered.
- Which outcome a fall shortly before the rise gives is free, and the run
  only counts it. The simulators model no metastability, so a synchronizer
  that takes one edge longer is not seen.
- The base revision states the same rule for bit 1 (section 6.3 of the
  interface specification), but its testbench is locked, so the rule is
  tested only on the ECO revision, where it holds for both bits.

12. Release 1.1
===============

The testbench and its cases are locked at release 1.0 and unchanged in
release 1.1. Every run passes on the RTL with the memory clock gates, and
the sign-off command runs them on both revisions' netlists. A memory
clocked in every cycle still obeys its own enables, so the testbench cannot
tell a gated memory from an ungated one. The project's ``memory_clock``
check covers the gates instead (own-checks datasheet, section 6.1): on the
workload run of the final netlist every one of the 36 memory clock pins
pulses in exactly the cycles in which its enable is high, and the check
fails on a netlist with one gate's enable tied high and on the release 1.0
netlist. On the workload's 912 cycles the read enables are high in 100,
each lane's write enable in 88 to 100 and the queue chip enable in 236.
The scan shift simulation runs on the chain order of release 1.1. No bench
item is pending, so the project has no ``tb/pending``.

13. Release 1.6
===============

The testbench and its cases are unchanged in release 1.6, and the locked
bench and cases passed at the release commit (``make test``, 1,730 s in
CI). The release adds no function. It judges the hand-off views against the
layout instead, with four checks that each read the view files on one side
and the final database on the other (own-checks datasheet, section 11).
They are listed in the following table with their bad inputs, each of
which failed in run v01 while the views as built passed.

=================== ========================================== ================================
Check               Compares                                   Bad inputs (fail)
=================== ========================================== ================================
``views_model``     Each timing view, alone under its own      The slow view in place of the
                    constraints, against the flat netlist with fast one; the flat side without
                    its parasitics, per port group, mode,      parasitics
                    grade and corner, within 5 ps
``abstract_check``  The LEF against the final DEF and GDS      One pin moved by a track; the M3
                                                               obstruction removed
``view_sta``        The view netlist, parasitics and           The parasitics without one net
                    constraints against the final DEF with the of the worst setup path
                    same parasitics, within 0.5 ps
``view_lists``      The chain and spare lists against the      Two flops of a chain swapped;
                    final netlist and DEF                      one spare moved by a site
=================== ========================================== ================================

The views were not exercised in a parent design. No parent netlist, floor
plan or route was built around the abstract and the timing views, so the
checks compare each view with the block that it stands for and not with a
parent's use of it. The view netlist was not simulated. It is written from
the final database whose netlist the sign-off command simulates and proves
equal to the RTL, and ``view_sta`` times it against that database.

14. Release 1.7
===============

Release 1.7 adds the run ``rate`` to the locked testbench and mends the
operation queue, whose head took a write and a read of the empty queue
after a one-cycle hold of the lane stage and so left a request cycle idle
(run record b01). The run is listed last in both revisions' run lists, so
the base has ten runs and the ECO revision twelve. Its results are given in
the following table as line requests in the cycles from the first request
to the last.

=================================== ============ ============ ============
Stream                              Before the   After, RTL   After, both
                                    mend, RTL                 netlists
=================================== ============ ============ ============
One operation of two lines          25 in 26     25 in 25     25 in 25
One line in both passes             25 in 26     25 in 25     25 in 25
One operation of three lines        26 in 26     26 in 26     26 in 26
2, 1, 1, 1 requests repeated        50 in 60     50 in 50     50 in 50
3, 1, 2, 1 requests repeated        70 in 70     70 in 70     70 in 70
=================================== ============ ============ ============

After the mend the run passes on the RTL in Verilator and in the four-state
simulator, and in the sign-off's gate simulation on the synthesized and the
final netlist of both revisions of both parts, from three random starts and
from all ones (runs s27 to s32). The workload still measures a line rate of
100% and a first request 5 cycles after acceptance, 7 with
``bypass_disable``. The mutant check caught 30 of 30 mutants drawn over all
modules and 19 of 20 in control logic, the survivor being the counter
read's ``!read_high`` stuck at 0 of section 10, and line and branch
coverage stayed at 100% (479 lines, 132 branches, run s31).

The run offers gathers only, answered at once. Empty operations and short
credit, request ID and slot stalls reach the same code path and are run by
the line-rate bench of section 14.1.

14.1 Line-rate bench
--------------------

The line-rate bench ``line_rate_tb`` (``scripts/line_rate_tb.sv``) drives
one unit with the locked scheduler, L1 and reorder-buffer models, which
check the requests, the written-back data and the ``rob_`` reports. The L1
answers in the first cycle allowed and returns each credit at once. Every
stream starts from an idle unit with ``merge_disable`` and
``bypass_disable`` clear, and its length is counted in cycles from the
first line request to the last. ``make bench-line-rate`` builds it on the
RTL in Verilator and runs it in about 13 s, ``make bench-line-rate-eco``
does the same on the ECO revision's RTL, and both print ``LINE RATE PASS``
or ``LINE RATE FAIL`` and fail on anything but a pass.

By the interface specification, section 5, a stream issues one line
request a cycle while credits, request IDs and slots are available. By the
design specification, section 2.2, an empty operation holds the current set
for its completion grant, one cycle, and by rule 2 of its section 13 a
second empty operation right behind it waits one more cycle when a slot is
done.
The expected length of a stream of gathers is therefore its requests plus
one cycle for each empty operation between the first request and the last,
and one more for each empty operation right behind another. For a stall
the bench holds the credit returns, or every response, for a number of
cycles after the 16th request and raises that number one cycle at a time.
The first hold that costs anything is the one-cycle outage and must cost
exactly one cycle, and each further cycle of hold must cost exactly one
more. The streams and results are given in the following table (the RTL
before the mend is the bad input of ``make bench-line-rate-before``, which
passes only if the bench fails).

==================================== ============== ========== ============
Stream                               Expected       RTL        RTL before
                                                               the mend
==================================== ============== ========== ============
0, 1, 0 and 2 requests, 12 times     36 in 59       36 in 59   36 in 70
1 and 0 requests, 24 times, and 1    25 in 49       25 in 49   25 in 49
64 operations of 0 to 3 requests     62 in 75       62 in 75   62 in 78
(seed 1, no two empty in a row)
8 one-line gathers and 2 empty       49 in 67       49 in 67   49 in 67
operations, 6 times, and 1
Credit returns held 0 to 18 cycles,  first cost 1,  12 cycles  12 cycles
64 one-line gathers                  then 1 a cycle cost 1     cost 2
All responses held 0 to 34 cycles,   first cost 1,  22 cycles  22 cycles
64 one-line gathers (slots)          then 1 a cycle cost 1     cost 2
All responses held 0 to 34 cycles,   first cost 1,  27 cycles  27 cycles
40 two-line gathers (request IDs)    then 1 a cycle cost 1     cost 1
==================================== ============== ========== ============

The RTL before the mend fails the first and third streams and the credit
and slot sweeps, and the bench was seen to catch wrong written-back data.
The limits of the bench are these. The hold at which a stall starts to
cost is measured on the unit, not derived from the documents, so the bench
checks the cost of the first such hold and the step after it. The request
ID sweep and the streams of single empty operations behind one-line
gathers pass on both RTLs, so they do not tell the mend apart. The random
mix leaves out two empty operations in a row, whose cost depends on the
completions due inside the unit. Only 32-bit gathers are offered, with no
scatters, 64-bit elements or faults, and the bench runs on the RTL alone.
