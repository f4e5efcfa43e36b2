.. ===========================================================================
.. design_review.rst: review findings on the plan and their cover
.. ===========================================================================

==================================
Figurehead-GSU design review
==================================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below held for the plan, and each is now settled
in the design specification or the interface specification. Severity is
serious where the case loses or corrupts an operation, stops the unit, or
misses a locked target, moderate where it breaks a planned figure or a
floorplan rule, and minor where it affects only a derivation.

1. Findings
===========

The findings are listed in the following table.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
DR-1  A core reset with lines and       serious   The L1 shares ``rst_n`` and drops  test=reset_core
      credits outstanding lets old                 this unit's requests, the credit
      credits overfill the counter                 counter restarts at zero, and a
      and an old response land in a                response to a request ID that is
      new gather's slot                            not outstanding is dropped
DR-2  A ready is high at the edge at    serious   Every ready is gated by its        test=reset_core,
      which its logic enters reset, so             domain's synchronized reset, and   test=reset_axil,
      an accepted transfer is lost                 the AXI4-Lite readies also by the  test=reset_both
                                                   core's
DR-3  An operation or a pass with no    serious   The next operation moves in        test=elements
      active element is never left,                whenever the current one has no
      and the issue loop hangs                     line left, and an empty operation
                                                   completes without a credit,
                                                   request ID or slot
DR-4  A registered ready with a single  serious   The input stage holds two          test=limits
      input register takes a second                operations, and ``sch_ready``
      operation when the queue write               follows its occupancy after the
      loses to a read, and one is lost             cycle's arbitration
DR-5  Under a backlog, one-line         serious   A queue read wins over a write,    test=workload
      operations settle at one line                and the bypass is taken whenever
      every two cycles                             the queue holds no entry
DR-6  With all queue SRAMs in one half, serious   The floorplan is sliced by lane,   the channel-density check
      the wide buses across the                    with one SRAM pair and the pins
      centre reach 81 to 95% of the                of eight lanes in each half
      routable tracks
DR-7  Four SRAMs side by side leave     serious   One facing SRAM pair in each       the floorplan check in CI
      no channel for their pins, and               half with a 12 to 20 um channel,
      the south edge has no room for               and the south pins on M5 and M7
      its 1,655 pins                               over the whole edge
DR-8  Sixteen lane banks turned by 90   moderate  Banks unturned (R0 or MY) with     the floorplan check in CI
      degrees, or with 10 um halos, do             halos of at most 4 um, or two
      not fit in a row                             rows of eight
DR-9  The line-rate figure counts       moderate  The workload keeps credits, IDs    test=workload
      cycles that ECO A must leave                 and slots from running short,
      empty, so the ECO revision reads             and the figure counts from the
      about 50%                                    first to the last request
DR-10 In shift, a divided AXI4-Lite     moderate  The divider is bypassed in shift,  sign-off sdc check in the
      clock runs at 20 ns instead of               and the shift constraints divide  shift mode
      10 ns                                        by 1
DR-11 The cell limit is twice the       minor     None. The limit is a ceiling, and  the clock-tree check
      estimate, and the limits hold no             the project's own script checks
      goal for insertion delay or skew             insertion delay and skew
DR-12 The cell area quoted for the      minor     The area is taken from the unit    the floorplan check in CI
      outline does not follow from the             table's totals and recomputed
      flop and gate counts                         from the first synthesis
===== ================================= ========= ================================== ==========================

2. Second review
================

A second review of the plan found the cases in the following table. Each
held for the plan and is now settled.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
SR-1  A younger scatter writes memory   serious   The scheduler offers a scatter     test=faults
      before an older gather's fault               only when no older gather is in
      is known, and the restart reads              flight (interface specification,
      the new data                                 section 2.2)
SR-2  Credits granted while the unit    serious   The L1 sends its first credit at   test=reset_core,
      is still leaving reset are lost              edge 3 at the earliest (interface  test=reset_both
                                                   specification, section 1.3)
SR-3  An empty operation and a          serious   Both go through the tracker's      test=elements
      finished slot need the one                   completion arbiter, and the loser
      completion port in one cycle                 waits
SR-4  Skew between the ``clk`` and      moderate  The integration notes allow 20 ps  the sign-off timing run
      ``clk_axil`` pins is unbounded               between the pins, which is added
      and missing from sign-off                    to the setup and hold uncertainty
                                                   between the clocks in both
                                                   directions
SR-5  A 48-bit counter read as two      moderate  A read of EVENT_n_LO captures      test=axil
      words is wrong by 2**32 when bit             bits 47 to 32 for EVENT_n_HI
      31 carries between the reads
===== ================================= ========= ================================== ==========================

3. Late changes
===============

A review of the two late changes, worked through the design and interface
specifications, found the cases in the following table. Each held and is
settled in the ECO revision.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
ER-1  With ECO A and one credit         serious   The ECO revision's L1 grants at    test=eco_credits and
      granted, a one-line scatter at               least two credits after each core  test=workload on the ECO
      the head of the issue loop is                reset, pulsed from edge 3, and a   revision; model runs
      held for good, no credit returns             scatter line is sent on two        l1_link_onecredit and
      and every operation behind it                counted credits                    issue_pipe_onecredit
      stops                                                                           (deadlock shown), and
                                                                                      l1_link_eco,
                                                                                      l1_link_eco3,
                                                                                      l1_link_eco_window8,
                                                                                      issue_pipe_eco,
                                                                                      issue_pipe_eco3 and
                                                                                      issue_pipe_eco_window8
                                                                                      (none)
ER-2  A gather that sets the new bit    serious   The clear is qualified per bit in  test=eco_status, with a
      in the first ``clk`` cycle of a              the core domain and acts once per  report in each ``clk``
      STATUS clear pulse has it                    write, so a set wins in either     cycle of the clear and
      cleared in the second, and the               cycle. One ``core_clk`` flop is    each reset alone
      event is lost                                added
ER-3  The issue-pipeline model took     moderate  The model takes the slot and       every issue_pipe run of
      the result slot when the current             grants the arbiter as the RTL      make model and make
      set loads and granted done slots             does, and its runs are repeated    model-bad
      ahead of an empty operation, so
      its deadlock proof with ECO A
      covered another design than the
      RTL
ER-4  "A fault on other than the first  moderate  The bit is set by a gather         test=eco_status, with
      active element" cannot be built,             reported with ``rob_fault`` and a  faults on the first
      because the tracker keeps only               non-zero ``wb_elem_en``, whose     active element, a later
      the lowest faulting element                  first faulting element is above    one, the second pass and
                                                   its lowest active one. Scatters    a scatter; test=faults
                                                   never set it                       on the ECO revision
ER-5  ID reads the same in both         minor     The ECO revision's ID reads        test=eco_status and
      revisions, so a clear STATUS bit             0x4753_0101                        test=axil on the ECO
      2 may mean a base part                                                          revision
===== ================================= ========= ================================== ==========================

4. Release 1.1
==============

A review of the release 1.1 plan (memory clock gates, hold buffers at
their causes, the ECO revision rebuilt) recomputed the memory power and
found the cases in the following table. Each held, and each is settled in
release 1.1.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
RR-1  An earlier clock at the           moderate  An earlier clock is allowed only   run r18 (launched hold
      scheduler's input registers                 where every launched path keeps    slack by port group, and
      frees their port buffers but                its FF hold slack above the step,  the placed breakdown by
      raises the hold requirement at              which excludes ``sch_index`` and   class before and after);
      the 1,024 SRAM write-data pins              ``sch_data``. The target is        the step itself was not
      by the same amount                          derived class by class             built
RR-2  The gate delays the memory pin,   moderate  Each gate sits beside its macro    clock_tree check with the
      which shifts hold at the memory             on a buffer-only leaf, the tree    36 memory pins as sinks;
      inputs and both read paths, and             balances the pins behind the       memory_timing on run r18
      a gate fed from an earlier                  gates, the unshared clock length   and on the sign-off
      branch leaves a longer unshared             is reported, and memory-pin hold   database
      clock path under derate                     buffers count in the target
RR-3  A gate with its enable held high  moderate  An own check runs the workload     memory_clock in make
      clocks its memory every cycle,              on the final netlist and fails on  signoff and make test,
      and the port-level bench still              an edge without its enable. The    memory_clock_open
      passes                                      gates open in scan shift
                                                  (design specification, section
                                                  5.4)
RR-4  Removing hold buffers raises the  minor     None needed: 6.83% in 1.0, well    slvt_share in the sign-off
      SLVT share                                  below 25%                          pass of release 1.1
===== ================================= ========= ================================== ==========================

5. Release 1.2
==============

A review of the release 1.2 plan (placement by the floorplan's regions,
channel density closed on both revisions) recomputed the lane columns, the
bank spans and the track loss of a bank, and found the cases in the
following table. Each held, and each is settled in release 1.2.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
PR-1  Only registers keep hierarchical  serious   Registers and macros are put in a  region report of the
      names, so guidance by name                  region by name and lane; logic     placed base (run r19),
      leaves the crossbar and matrix              joins the region of the registers  with every cell assigned
      cells (two thirds of the cells)             it connects, data of one half      or listed as free
      free                                        first (``flow/regions.py``)
PR-2  Moving the centre banks keeps     serious   The banks stay. The check counts   channel_density and
      the 263-track loss in the                   a cut in a gap under one track     channel_density_final on
      crowded span, and the centre                pitch between macros as blocked    every DEF; case
      cut in the 20 nm gap between                (centre of 1.1 now 0.703), and     channel_gap (fails) and
      banks 7 and 8 was counted at                the column of the centre banks is  channel_open_gap (passes)
      4,008 tracks                                held to 35% density in placement
PR-3  A pass at global placement        serious   Placements are judged at 0.66 or   run m02 (1.1 final DEF);
      becomes a miss on the final DEF             below, the final DEF is checked    run r19 and the release
      (147 more nets at 144.16 um)                too; the 1.1 base's final DEF      record (placed and final
                                                  was measured (0.803) first         DEFs of both revisions)
PR-4  The one-sided compare of cross-   serious   Struck: the built window is 8.     run r19 (count of the
      half pairs removes no nets at a             The split issue selection was      selection's nets at the
      window of 8                                 counted at the failing cuts (90 to failing cuts); not built
                                                  103 nets, of which 42 would stay)
                                                  and not built, since placement
                                                  met its limit without it
PR-5  The centre group does not fit at  moderate  The groups are sized from the      region report (area and
      the centre of the middle band               netlist: the queue in the west     density of each region)
                                                  middle band, the issue loop beside and placed overflow in run
                                                  it, the tracker in the south band  r19
                                                  between the queue SRAM pairs
PR-6  A test on the 1.0 netlist does    moderate  The release netlist is placed      run r19: both placements
      not show that the floorplan                 with the memory gates free and     of the release netlist
      holds                                       fixed beside their macros
PR-7  A fence keeps out the tree, hold  moderate  The placer treats every region     ECO A's setup cost and the
      repair and ECO cells                        type as a fence, so regions hold   placed overflow in runs
                                                  only for the first global          r19 and e03
                                                  placement and are removed before
                                                  any cell is added
===== ================================= ========= ================================== ==========================

6. Release 1.3
==============

A review of the release 1.3 plan (a spare-cell pool in the base, and the
ECO revision in metal only) worked the patches through the routed base and
found the cases in the following table. Each held, and each is settled in
release 1.3.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
MR-1  An incremental route does not     serious   The patch is routed in a scratch   metal_diff on each stage
      stay on the touched nets: ECO A             session from the patched DEF with  (nets changed only in the
      reconnects nets beside the                  every other net held as special    patch's list, supply
      ``core_clk`` trunk, the router's            wiring, and its wires are spliced  wiring and clock nets
      ECO passes move neighbours and              into that DEF                      unchanged); goal
      trunks, and a few ps take the               (``flow/eco_route.tcl``,           nets_rerouted and frozen
      base's 5 ps hold margin                     ``flow/def_splice.py``)            clock_tree in run s10;
                                                                                     case def_splice_missing_net
                                                                                     and metal_goal_stale
MR-2  The placement gate of 0.66        moderate  The gate is 0.70 on the placed     channel_density and
      rejects the placement that 1.3              and the final DEF; spares come     channel_density_final on
      keeps, although a metal-only                after global placement, and the    both revisions (runs r20,
      patch adds only its own nets                trial ECO counts the patch's nets  e04, s09, s10)
                                                  at the worst cut
MR-3  One tie per cluster would drive   moderate  Each tie serves at most four       spare_pool (fails on a tie
      some 130 inputs, which repair               inputs of its own cluster and is   of more than four inputs;
      never splits and each ECO must              counted in the pool                case spare_tie_heavy);
      cut into                                                                       electrical in run s09
MR-4  The fallback replans a base that  moderate  Metal-only trials of ECO A and     run e04 (trial on the
      is treated as released, and                 ECO B on the base's final          final base database) before
      nothing shows before release that           database are part of the base's    the release runs s09 and
      the pool serves a patch                     acceptance                         s10
===== ================================= ========= ================================== ==========================

7. Release 1.4
==============

A review of the release 1.4 plan (a 900 MHz speed grade, signed off on the
same layout as the 800 MHz grade) recomputed the port budgets of both
grades, the time left on the core reset's paths to the AXI4-Lite readies
and the power at 900 MHz, and found them consistent with the grade's
limits. It found the cases in the following table. Each held, and each is
settled in release 1.4.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
GR-1  Swapping two lane columns moves   moderate  Lane columns, lane banks and their floorplan_check (bank order
      their banks and sends 128                   order stay as released, and a bank and halves) in CI and in
      ``wb_data`` and index nets                  move comes under the rule for      make signoff, and the
      across the centre, +0.034 at the            macros                             frozen pins
      bank-row cut
GR-2  A new placement accepted at 0.69  moderate  A new placed DEF is accepted at    channel_density with
      on a bank-row cut can reach                 0.66 or below at every cut, and    --limit 0.66 on the
      0.729 on its final DEF, seen only           0.70 stays the limit on final      placed DEF, and
      after routing                               DEFs                               channel_density_final at
                                                                                     0.70 on every final DEF
GR-3  An earlier ``l1_rsp_`` clock of   moderate  The ``l1_rsp_`` registers take no  port budgets and skew at
      60 ps fits the 80 ps skew limit             earlier clock in release 1.4, so   the port registers in the
      and the 62.5 ps window of the               the L1 response keeps its 542 ps.  900 MHz sign-off of both
      port registers at 800 MHz, but              One built later is bounded by      revisions
      not the 55.6 ps window at                   55.6 ps less the tree's spread at
      900 MHz, and takes 60 ps of the             those registers and charged to
      542 ps left inside                          the 542 ps
GR-4  Two first-request latencies (an   minor     The testbench's measured 5 cycles  bench_first_request_cycles
      estimate of 3 or 4 cycles and               is stated once (design             goal of the locked
      the measured 5) let a designer              specification, section 2.1): at    testbench, at most 6
      add two stages and reach 7                  most 6, and at most one stage
      against the limit of 6                      added on that path
GR-5  A base placed again at 0.66 with  minor     Global-route overflow at most 427  global route of run t01
      600 tracks of global-route                  tracks is a target of release      and of every later run of
      overflow meets every other                  1.4, stated with its place and     release 1.4
      target of release 1.4                       layer in the README and the run
                                                  records
===== ================================= ========= ================================== ==========================

8. Release 1.5 plan review (section 12.9, the dense-server derivative)
======================================================================

A review of the release 1.5 plan (the release 1.4 netlist and memories laid
out again in a 3:2 slot of at most 40,500 um2 and binned at 800 MHz)
recomputed the die and core, the pins of each edge against their layers,
the clock's reach and the derivative's limits, and found them consistent.
It found the cases in the following table. Each held, and the plan was
fixed as given.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
DD-1  With the macro rules of the 2:1   serious   The 2:1 part's placed and final    ``scripts/cut_recount.py``
      part, the east pair's inner SRAM            cut profiles are recounted by lane (run d01, section 2);
      and banks 9 and 10 stand under              position against the derivative's  channel_density on the
      the cuts 29 to 35 um east of the            tracks before the macros are       placed DEF and on every
      centre, which read 0.64 placed              placed, and the pairs are placed   final DEF
      and 0.71 final by the 2:1 part's            so that no placed cut exceeds 0.66
      counts
DD-2  A rebuilt 2:1 part signed off     serious   The 2:1 part is built at the 1.4   ``make layout_compare``
      again does not protect the                  and the 1.5 commits at 8 threads.  (``scripts/layout_compare.py``);
      released masks: its ECO revision,           Final DEFs are compared by         cases layout_def_moved and
      frozen against a changed base,              checksum and GDS by a layer XOR.   layout_gds_moved (fail),
      passes, and GDS checksums differ            A difference is fixed, or the 2:1  layout_equal (passes)
      by their write dates                        part is released from the 1.4
                                                  commit
DD-3  The floorplan check held every    moderate  The slot is the derivative's own   floorplan_check with the
      outline to 2:1 and 46%, which               outline requirement, and the check part's targets in CI;
      the slot cannot meet (46% in 3:2            takes its targets from the part    cases floorplan_dense
      needs a die of about 45,000 um2)                                               (passes) and
                                                                                     floorplan_wide_in_slot
                                                                                     (fails)
DD-4  The horizontal-cut estimate of    minor     The estimate is 0.50               run d01 (0.517 placed,
      0.46 is low, because the queue                                                 0.499 final)
      SRAMs' 133 um stay blocked and
      only the free width shrinks
DD-5  The same spare count conflicts    minor     The pool keeps its kinds and       spare_pool on every final
      with the same grid, which gives             cluster make-up, the pitch keeps   DEF; the pool of run d01,
      104 clusters against 117                    every point within about 15 um of  attempt p (97 clusters,
                                                  a cluster, and the count follows   3,208 spares, farthest
                                                                                     point 14.3 um)
DD-6  The reason for the flush west     minor     Both pairs are placed again under  run d01 (attempts and
      pair no longer holds: a pair of             DD-1's rule, with the reason for   causes)
      85.5 um is wider than five lane             each place restated (design
      columns of 15.12 um                         specification, section 12.9.3)
===== ================================= ========= ================================== ==========================

9. Release 1.6 view review (the hand-off views against the layout)
===================================================================

Release 1.6 judges every hand-off view of both parts and both revisions
against the routed database and its flat timing (own-checks datasheet,
section 11). The checks found the cases in the following table on the
views of releases 1.4 and 1.5. Each was fixed in the view scripts, or is
listed where the Liberty format cannot carry it. The layouts did not
change.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
VR-1  The views' constraints count the  serious   Each timing view comes with its    ``views-check-model``;
      port budgets from a register                own constraints for every mode and cases
      clock pin inside the block                  grade, each delay moved onto the   views_model_slow_as_fast
      (``-reference_pin``), which a               clock edge by that pin's late or   and views_model_no_spef
      netlist around the timing view              early arrival at the corner, with  (fail), views_model_views
      cannot name: the constraints do             the input drivers in place         (passes)
      not load, and without the pin
      every port group read 260 to 314
      ps off the flat timing
VR-2  A reset pin's bound with          moderate  The bound in the view's            ``views-check-model``
      ``-ignore_clock_latency`` still             constraints is cut by the
      counts the capture latency that             register's latency from the clock
      the view folds into its setup               root with the driver in place
      arcs: ``rst_n`` read 260 ps off,
      and 5.5 ps with the latency taken
      without the driver
VR-3  The netlist's constraints were    moderate  The netlist's constraints are      ``views-check-sta``; cases
      written in the router's session,            written for each mode, grade and   sta_dropped_net (fails),
      which picks another register of             corner from the final DEF in the   sta_unchanged (passes)
      mean clock arrival than the                 open STA, which picks the
      sign-off's timing, and once for             sign-off's register at that corner
      all corners: hold from the views
      differed from the database by up
      to 1.7 ps (2:1 base, TT)
VR-4  The abstract gives ``clk`` and    minor     Each port takes the use of its     ``views-check-abstract``;
      ``clk_axil`` ``USE SIGNAL``,                net, which the clock tree set      cases abstract_moved_pin
      though their nets are clock nets                                               and
                                                                                     abstract_no_obstruction
                                                                                     (fail), abstract_unchanged
                                                                                     (passes)
VR-5  The timing view holds an input    minor     None: Liberty gives an input pin   ``views-check-model``,
      port's long wire as one pin                 only a capacitance. The group is   with the ``sch`` input
      capacitance, so a driver outside            listed in the integration notes    setup waived to 20 ps
      sees no wire resistance: setup at           with both figures, and the error   pessimistic only; case
      the ``sch_`` inputs reads up to             lies on the safe side              views_model_sch_optimistic
      17.6 ps pessimistic at SS                                                      (fails)
===== ================================= ========= ================================== ==========================

10. Release 1.7 review (line rate, supply share, view waiver)
=============================================================

Release 1.7 mends a loss of line rate in the operation queue, which changes
the dispatch logic, and two checks that held less than the documents said.
The cases are given in the following table. The mend needed a new layout of
both parts, on which ECO A was applied again and showed case EA-1, and the
2:1 part's placement showed case CD-1, which stays open.

===== ================================= ========= ================================== ==========================
No.   Failing case                      Severity  Fix, or reason for none            Covered by
===== ================================= ========= ================================== ==========================
LR-1  24 one-line gathers back to back, serious   With the queue empty and the lane  Run rate (locked bench),
      operation 8 on two lines: the               stage held, the head is written to on the RTL and both
      lane stage is held one cycle, the           the queue as an uncounted copy and netlists of both
      head is written to the empty                stays in the input stage. It       revisions; run workload
      queue, and its read leaves the              bypasses when the lanes move next
      lanes idle a cycle (25 requests             cycle, else the copy becomes the
      in 26 cycles; 50 in 60 with 2, 1,           entry and is read at once
      1, 1 requests repeated)
LR-2  A layout with 2.5% static drop    moderate  Goal ``ir_drop_pct`` at most 2.0%  Sign-off goals of every
      inside the block passes the                 in every sign-off configuration    configuration (runs s27
      locked 3% ceiling, and the parent                                              to s32)
      adds its 1% above the M9 pins
VR-6  A timing view up to 20 ps         moderate  The waiver covers only a view that ``views-check-model``;
      optimistic on the ``sch_`` inputs           reads pessimistic, to its limit;   case
      passes, because the waiver took             an optimistic difference past the  views_model_sch_optimistic
      the absolute difference                     5 ps tolerance stays a defect      (fails)
EA-1  ECO A on the new 2:1 base: the    moderate  One OAI21 takes the scatter flag   ``eco-a-cost``
      AOI21 and inverter behind the               straight from its flop's QN, with
      base's slow inverter of the                 the credit on the faster A2 pin
      scatter flag cost 61.1 ps of
      setup at 900 MHz, against 20 ps
      allowed
CD-1  The mended netlist on the 2:1     serious   None adopted: eight kinds of       ``channel_density`` and
      floorplan: 0.674 at the placed              placement setting read 0.660 to    ``channel_density_final``
      cut at 160.16 um and 0.705 and              0.685, and the one at 0.660 raised (fail, listed in
      0.707 final, where release 1.4's            the first global route's overflow  ``signoff/pending``); run
      netlist reads 0.62 by the same              to 481 tracks (run p01). The       record p01
      flow, from crossbars that                   remedy changes the netlist (issue
      synthesis maps with wider nets              selection split by half, or the
                                                  crossbars' fanout of release 1.4)
===== ================================= ========= ================================== ==========================
