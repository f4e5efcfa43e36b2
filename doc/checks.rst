.. ===========================================================================
.. checks.rst: the project's own checks of gsu
.. ===========================================================================

=====================================
Figurehead-GSU own checks
=====================================

The sign-off command judges the function, logic, timing and layout of
``gsu``. A few targets of the design specification are outside what it
measures, and short scripts in ``scripts/`` cover them. Each script reads
the flow's outputs under ``build/flow``, prints its figures and a last line
``NAME: PASS`` or ``NAME: FAIL``, and exits 0 on a pass, 1 on a miss and 2
when it cannot run (a missing file, a line that it cannot read, a crash).
A check that cannot run is a failure, never a pass. Logs and reports go to
``build/checks``.

1. Checks
=========

The checks, their limits and the source of each limit are listed in the
following table. Sections refer to the Figurehead-GSU design specification
unless the interface specification is named.

===================== ===================================== ========================= ===============
Check                 Measures                              Limit                     Source
===================== ===================================== ========================= ===============
``channel_density``   Nets crossing every cut of the        66% of the usable         7.2, 7.5
                      placed design against the tracks      tracks at every cut of
                      left there, and of the final design   a placed DEF, 70% of a
                      (``channel_density_final``)           final DEF
``floorplan_check``   Outline, utilization, macros, bank    See section 3             1.2, 7, 10,
                      keep-outs, pin edges, routing layers                            12.9.1
                      and scan chains
``clock_tree``        Insertion delay and skew at the       350 ps ``core_clk``,      5.3
                      register and macro clock pins, at     420 ps ``axil_clk``,
                      the slow, typical and fast corners    skew 80 ps
``slvt_share``        SLVT cells among the logic cells of   25%                       9
                      the final netlist
``scan_shift``        A pattern shifted through every       No mismatch               10
                      chain of the final netlist
``x_check``           Control outputs in a four-state       No unknown value          13; interface
                      simulation after both resets                                    specification
                                                                                      1.1
``metal_diff``        Cells (fill included) added,          None added, removed,      12.4
                      removed, resized and moved by each    resized or moved;
                      ECO stage, supply nets' special       supply wiring equal; no
                      wiring, clock nets, nets changed      clock net changed; nets
                      against the stage's list, metal and   changed only in the
                      via layers changed, spares used,      patch's list; fewer than
                      touched nets against the sign-off's   150 spares; touched nets
                      goal ``nets_rerouted``                equal to the goal
``eco_a_cost``        Setup that ECO A costs against its    20 ps                     12.8
                      base at 900 MHz: the base's worst
                      slack less the worst path through
                      ECO A's touched nets on its stage,
                      at SS with the flow's extraction
``spare_pool``        Spares by kind and region, used and   Area 3%; 60 spares and    7.6
                      free, area and share, farthest free   4 flops in each large
                      point, tie loads, spare flops' clock  cluster's box and 15 um
                      and scan enable; writes the spare-    (base only); 4 inputs a
                      cell list                             tie; every free input
                                                            tied
``placed_breakdown``  Placed instances by kind, and hold    Every instance of a       11
                      buffers by endpoint class             known kind
``memory_clock``      Pulses at each of the 36 memory       An edge exactly in        5.4
                      clock pins against the pin's enable,  each enabled cycle
                      on the workload run of the final
                      netlist
``layout_compare``    A part rebuilt against its own        DEFs equal, no XOR        12.9.10
                      release (the 2:1 part against release polygon and no label
                      1.4, the dense part against release   differs
                      1.5), for the base and the ECO
                      revision: final DEFs by checksum, GDS
                      by a layer XOR in tiles and by each
                      cell's labels
``cut_recount``       A reference part's nets at each       66% at every cut of       12.9.2
                      vertical cut of its placed and final  the placed profile,
                      DEFs, moved by lane position onto     70% of the final
                      another outline's cuts and divided
                      by that outline's tracks; run by
                      hand when an outline is planned
``views_model``       Each corner's timing view,            5 ps per group, mode,     Integration
                      instantiated alone under its own      grade and corner; waived  notes, section
                      constraints, against the flat view    groups to their listed    5
                      netlist with its parasitics under the limit, on the
                      mode's, per port group: worst setup   pessimistic side only
                      and hold and the arc that sets them,
                      input pin capacitance against the
                      flat net's load, clock insertion
``abstract_check``    The view LEF against the final DEF    Exact, nothing uncovered  Integration
                      and GDS: outline, pins with use,                                notes, section
                      layer and shapes, supply pins against                           5
                      the straps, layout under the
                      obstructions, layers left free over
                      the block
``view_sta``          Worst setup and hold of the view      0.5 ps; every driver with Integration
                      netlist, parasitics and constraints   loads annotated           notes, section
                      against the final DEF with the same                             5
                      parasitics and the project's
                      constraints, per mode, grade and
                      corner, with the sign-off's figures
                      beside them
``view_lists``        The chain list traced through the     Exact                     Integration
                      final netlist from ``scan_in`` to                               notes, section
                      ``scan_out``, with its inversion; the                           5
                      spare list against the final DEF by
                      kind, place, orientation, state and
                      ties
``bench-line-rate``   Line requests over streams with       One request a cycle, one  Interface
                      empty operations, and the cost of     more cycle for each empty specification,
                      credit and response holds, on the     operation; the first      section 5;
                      RTL of each revision                  costly hold costs one     2.2, 13
                                                            cycle, each further cycle
                                                            one more
===================== ===================================== ========================= ===============

Seven measurements support the run records and have no limit of their
own. They are ``power_groups`` (the sign-off's power by cell group),
``hold_paths`` (FF hold paths through the hold buffers by class),
``memory_timing`` (the gated memory clocks on the routed layout),
``input_registers`` (setup room and launched hold slack at the registers
behind the wide inputs), ``scripts/cut_units.py`` (the nets across each
vertical cut by the units of their sources and loads),
``scripts/congestion_map.py`` (the global route's overflow markers merged
by place, with the macros, regions and nets there) and
``scripts/peak_memory.py`` (the peak resident memory of a command and
every process below it, sampled every 2 s, used for the defaults of ``make
signoff``). Each fails on an input that it cannot read or on a register
that it cannot class, and ``peak_memory.py`` exits with the command's own
status. The placement regions' report
(``build/flow/floorplan/regions.rpt``) gives each region's cells, area and
density before placement.

2. Channel density
==================

A net crosses a vertical cut when its pins lie on both sides of it, so each
such net needs at least one horizontal track there. The script reads the
placed or routed DEF with the technology, cell and macro LEFs, finds every
signal net's pin positions and counts the nets across a vertical cut every
2 um of the core, plus the centre cut. Horizontal cuts are counted the same
way against the vertical tracks.

The tracks at a cut come from the DEF's track grid on M2 to M7, in the
layer's preferred direction. A track is lost where a macro that blocks its
layer spans the cut (the memories block M1 to M4), and where a power strap,
rail or routing blockage on its layer spans the cut, with the layer's
spacing on each side. Where a cut falls in a gap narrower than one track
pitch of the layer between two blocking macros, the tracks that both
macros span are lost as well, since no wire can pass between them: the
centre cut runs in the 20 nm gap between banks 7 and 8. The router's layer
adjustment is then taken from what is left, as given in the following
table.

====== ============ ============================================
Layer  Adjustment   Reason
====== ============ ============================================
M2     100%         Left to the cells' pins and rails
M3     25%          The kit's global routing setting
M4     25%          The kit's global routing setting
M5     25%          The kit's global routing setting
M6     25%          The kit's global routing setting
M7     25%          The kit's global routing setting
====== ============ ============================================

The limit is 70% of the usable tracks at every cut. The count is a lower
bound on the tracks that a cut needs, because a Steiner tree can cross a
cut more than once and routes detour around crowded g-cells. The design
review's failing floorplan reached 81 to 95% at the centre, and the plan's
count is 62% there. The full table of cuts is written to
``build/checks/channel_density.rpt``.

3. Floorplan and scan
=====================

The floorplan check holds the DEF after global placement, the flow's
``flow/config.mk`` (read through make, with the floorplan script's
``outline.mk``) and the chain list to the plan. The outline targets come
from the part, because the derivative has an outline requirement of its
own (design specification, section 12.9.1). The top Makefile passes the
part's ``PART_OUTLINE_CHECK`` options, and the script's defaults are the
2:1 part's targets. Its items are listed in the following table.

================ ===================================================== ===========
Item             Rule                                                  Source
================ ===================================================== ===========
outline          Long edges north and south. The 2:1 part: core width  7.1, 12.9.1
                 over height 2.0 within 2%. The derivative: die width
                 over height 1.5 within 1%
die area         The derivative: die at most 40,500 um2                12.9.1
utilization      Cells and macros over the core area, taps, fill and   7.1, 12.9.1
                 decap left out: 46% within 3 points for the 2:1 part,
                 51.4% within 3 points for the derivative
macro count      4 ``fakeram7_64x256`` and 16 ``fakeregfile_32x46``    5
orientation      Every macro R0 or MY, none turned                     7.3
queue pairs      ``u_queue_ram_0`` and 1 in the west half,             7.2, 7.3
                 ``u_queue_ram_2`` and 3 in the east, each pair side
                 by side, west MY and east R0, channel 12 to 20 um
bank order       ``u_bank_0`` to 7 in the west half and 8 to 15 in the 7.2
                 east, in lane order from west to east in each row
bank halos       Row-free band beside each bank edge at most 4 um,     7.3
                 plus one site (0.054 um) or row (0.27 um) for the
                 grid; the flow's halo settings at most 4 um
pin sides        ``l1_`` north; ``sch_``, ``wb_`` south; ``rob_``,      7.4
                 ``axil_``, ``scan_`` east; no other port
clock pins       ``clk``, ``clk_axil``, ``rst_n``, ``rst_axil_n`` on   7.4
                 the east edge, south of every other east pin and in
                 its southern quarter
layers           ``MAX_ROUTING_LAYER`` at most M7, pins and signal     1.2
                 wires on M7 or below
chain count      16 chains on ``core_clk`` and one on ``axil_clk``     10
chains           Chain N on ``scan_in[N]`` and ``scan_out[N]``; every  10
                 flop on its chain's clock, traced back to the port
                 through buffers and clock gates; a synchronizer's
                 first stage followed by its second and never last;
                 every scan flop in exactly one chain
================ ===================================================== ===========

A keep-out is measured by walking out from each bank edge at 1 um intervals
until a legal site is met (a row, outside every macro and hard placement
blockage). A band that ends at another macro counts half to each, and one
that ends at the core edge counts zero.

A first stage is a flop whose name holds ``first_stage`` (the register of
``gsu_reset_sync``), or whose D input is driven by ``rst_n`` or
``rst_axil_n`` through buffers only.

The chain list is the flow's ``build/flow/scan/chains.txt``. Each chain
starts with a header line, followed by its flops from scan input to scan
output, one instance name a line::

    chain 0 core_clk scan_in[0] scan_out[0] inverted 1
    u_issue/pending_reg[3]
    ...

``inverted`` is 1 when ``scan_out`` carries the complement of the bit
shifted in, which is the case for a chain of odd length because SDFH has
only QN.

4. Clock tree
=============

The OpenROAD script reads the routed DEF, the corner's Liberty, the SPEF
and the functional SDC, propagates the clocks and takes the late rise
arrival at every register and macro clock pin, less the clock's first edge.
The insertion delay of a clock is the latest arrival among its pins, and its
skew is the latest less the earliest, both from one analysis, so that the
derates do not count as skew. It runs once for each corner (SS, TT and FF),
each in a session of its own, because a generated clock's latency mixes
corners when several are loaded. ASAP7 has one RC set, so the flow's
``6_final.spef`` serves every corner.

5. SLVT share
=============

The script counts the instances of the final netlist (or DEF) by the
flavor suffix of their cell names (``_R``, ``_L``, ``_SL``, ``_SRAM``).
Tap, fill and decap cells and the macros are left out. The share of SLVT
among the rest must be at most 25%.

6. Scan shift
=============

The simulation runs the final netlist in Verilator with every cell flavor
mapped to the kit's RVT models. The kit's sequential models rest on UDP
tables, which Verilator cannot read, so the flops, latches and clock gates
are modelled in ``scripts/cell_models.v``. Macros and physical cells get
empty models from their LEF, with outputs at zero. Flops start at random
values.

With ``scan_en`` high, both clocks at 10 ns and the resets inactive, each
chain is fed a random pattern 32 bits longer than the chain. After the
chain's length in cycles, every bit of the pattern must appear at
``scan_out``, complemented where the chain list says ``inverted 1``. A
broken link, a missing or extra flop or a wrong inversion gives mismatches.
Every flop listed must exist in the netlist.

6.1 Memory clock pulses
-----------------------

The port-level testbench cannot see a memory clock gate, because a memory
clocked in every cycle still honours its own enables. ``memory_clock``
therefore runs the testbench's workload run on the final netlist in
Verilator, with the kit's cell models and the project's memory models, and
a monitor on each memory clock pin. At each ``clk`` edge the monitor reads
the pin's enable (``ren_in``, ``wen_in`` or ``ce_in``) before the edge's
updates, as the macro does. It counts edges at the pin, enabled cycles,
edges with the enable low, enabled cycles without an edge and edges away
from a ``clk`` edge. The check fails on any count of the last three, on a
pin that is never enabled, on a missing pin and on a testbench verdict
other than a pass. The build takes about two minutes, so it also runs in
``make test``, on the placed netlist.

7. Unknown values after reset
=============================

The testbench ``scripts/x_check_tb.sv`` runs the RTL, with the project's
memory models and the clock gate's model, in the four-state simulator
(command line in ``tools/``). Both resets are held for their minimum length
(interface specification, section 1.1): four ``clk`` cycles and four
``clk_axil`` cycles. Valid inputs are low, ready inputs high and every data
input unknown. From the third ``clk`` edge after the later release, for 64
cycles, none of ``sch_ready``, ``l1_req_valid``, ``wb_valid``,
``rob_valid``, ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` may be unknown.

8. Running the checks
=====================

The make targets are listed in the following table. They read the flow's
outputs and build nothing.

===================== ==========================================================
Target                Runs
===================== ==========================================================
``checks``            Every check below
``channel_density``   On ``CHECK_PLACED`` (``3_3_place_gp.def``), and as
                      ``channel_density_final`` on ``CHECK_FINAL_DEF``
``floorplan_check``   On ``CHECK_PLACED``, ``CHECK_CONFIG`` and ``CHECK_CHAINS``
``clock_tree``        On ``CHECK_FINAL_DEF`` with ``CHECK_SPEF_slow``,
                      ``_typical`` and ``_fast`` and ``CHECK_SDC``; the 900 MHz
                      targets of ``make signoff`` run it again with the
                      grade's constraints, since no other check depends on
                      the grade
``slvt_share``        On ``CHECK_FINAL_V`` (``6_final.v``)
``scan_shift``        On ``CHECK_FINAL_V`` and ``CHECK_CHAINS``
``x_check``           On the RTL (``CHECK_RTL``)
``placed_breakdown``  On ``CHECK_FINAL_DEF``, with the flow's logs and settings;
                      a measurement, run by ``make signoff-base``
``spare_pool``        On ``CHECK_FINAL_DEF`` and ``CHECK_REGIONS``; the pool's
                      limits hold on the base only (``CHECK_SPARE_BASE``)
``eco-diff``          ``metal_diff`` on each ECO stage and on the revision
                      against the base (top Makefile)
``eco-a-cost``        ``scripts/setup_slack.tcl`` on the base's and on ECO A's
                      final DEF and SPEF with ``gsu_func_900.sdc``, then
                      ``eco_cost.py``; run by ``make signoff-eco-900``
``eco-checks``        Every check above on the ECO revision, with its chains
                      and patched RTL; the starting utilization is read from
                      the base's placed DEF (``CHECK_START_DEF``), since the
                      ECO stages keep the base's floorplan
``memory_clock``      On ``CHECK_FINAL_V``, with the testbench's workload run
``memory_clock_open`` The same on a copy with one gate's enable tied high,
                      which must fail
``layout_compare``    ``layout_compare.py`` on the part's results folder
                      (``LAYOUT_BUILD``) against the one of its release
                      (``LAYOUT_REFERENCE``), the 2:1 part's release 1.4 and the
                      dense part's release 1.5 (``PART_RELEASE``), which ``make
                      layout-reference`` builds in a worktree of its own at 8
                      threads (top Makefile, ``scripts/compare.mk``)
``views-check``       The four view checks of section 11 on one part and
                      revision (``REVISION=base`` or ``eco``), reading
                      ``VIEW_CHECK_VIEWS`` and ``VIEW_CHECK_RESULTS``, at the
                      part's grades (``VIEW_CHECK_GRADES``);
                      ``views-check-model``, ``-abstract``, ``-sta`` and
                      ``-lists`` run one each; ``make signoff`` runs them on
                      both revisions
``views-check-cases`` Each view check on the bad inputs of section 9, made at
                      run time from the revision's own views; ``make signoff``
                      runs them on the base
``check_cases``       Every check on its bad input, which must fail, and on a
                      good one where there is one, which must pass
===================== ==========================================================

The fragment is included by the top Makefile, or runs alone as
``make -f scripts/checks.mk checks``. With ``PART=gsu_dense`` the top
Makefile points every input at the derivative's build in
``build/gsu_dense``. Every input is a variable that can be
set on the command line, for example ``CHECK_PLACED=build/flow/results/asap7/gsu/base/3_place.def``.

9. Seen to fail
===============

Each check was run on a bad input, kept in ``tests/cases``, and failed on
it, as listed in the following table. ``make check_cases`` repeats these
runs and requires exit 1 from each. The view checks' bad inputs are made at
run time from the revision's own views by ``make views-check-cases``; the
rows below give the 2:1 base of run v02, and the dense base failed on the
same cases.

====================== ================================== ===========================================
Check                  Bad input                          Result
====================== ================================== ===========================================
``channel_density``    ``channel_crowded.def``: 520       ratio 2.512 at the bank cut, 1.106 away
                       nets across a 17 um core with      from it (FAIL); ``channel_sparse.def``
                       one bank                           with 120 nets passes
``channel_density``    ``channel_gap.def``: 200 nets      ratio 0.966 at the centre cut (FAIL;
                       across a centre cut that runs in   the check before the gap rule read
                       the 20 nm gap between two banks    0.426); ``channel_open_gap.def``, banks
                       (``--step 100``)                   2.16 um apart, passes at 0.426
``floorplan_check``    ``floorplan_case.py --faulty``:    FAIL on utilization 29.2%, a turned
                       a turned queue SRAM, banks 3       SRAM, the east pair, bank order, halos of
                       and 4 swapped, a 10 um halo,       9.99 um, pin sides, clock pins, layers,
                       misplaced pins, M8, 15 core        chain count and chain 16's end; the
                       chains, a first stage last         planned floorplan passes
``clock_tree``         ``clock_chain.v``: one flop        364.3 ps insertion and skew at SS (FAIL)
                       behind 16 buffers
``slvt_share``         ``slvt_heavy.v``: one SLVT cell    33.33% SLVT (FAIL)
                       in three
``scan_shift``         ``scan_skip.v``: chain 0 skips     15 mismatches on chain 0 (FAIL);
                       one flop                           ``scan_small.v`` passes
``x_check``            ``x_unreset_gsu.sv``: a request    ``l1_req_valid`` unknown in 64 of 64
                       valid that is never reset          cycles (FAIL)
``memory_clock``       The final netlist with             ``u_bank_5.u_ram/wclk``: 912 edges, 92
                       ``u_bank_5.u_write_gate``'s        enabled, 820 with the enable low (FAIL);
                       enable tied high                   the release 1.0 netlist fails on all 36
                       (``memory_clock_case.py``)         pins
``power_groups``       ``power_unknown.tsv``: an          ``mystery1`` not accounted for (FAIL);
                       instance that the layout lacks     ``power_small.tsv`` passes
``cut_units.py``       ``placed_unknown.def``: a scan     1 register of no unit, ``r_q`` (FAIL)
                       flop under an unknown name
``spare_pool``         ``spare_tie_heavy.def``: a tie     tie net serves 6 inputs, limit 4 (FAIL);
                       serving six inputs                 ``spare_small.def`` passes
``metal_diff``         ``metal_moved.def``,               1 cell moved; supply net VDD changed;
                       ``metal_grid.def``,                clock net changed (each FAIL);
                       ``metal_clock.def`` against        ``metal_good.def``, one spare input
                       ``metal_start.def``: a filler      moved onto a net, passes
                       moved, a rail shortened, a
                       clock wire moved
``metal_diff``         ``metal_goal_stale.toml``: a       the goal nets_rerouted is 3, but the
                       goal one net above the count       patch touches 2 nets (FAIL);
                       of ``metal_good.nets``             ``metal_goal.toml`` passes
``eco_cost.py``        ``eco_cost_far.txt``: a path       cost 25.5 ps, limit 20 ps (FAIL);
                       through the touched nets at        ``eco_cost_near.txt`` (29.1 ps) passes
                       20.0 ps against a base worst       at 16.4 ps
                       of 45.5 ps (``eco_cost_base``)
``congestion_map.py``  ``congestion_bad.rpt``: a          unparsed line (FAIL)
                       marker with a cut comment
``def_splice.py``      ``def_splice_missing_net.*``: a    routed DEF lacks a touched net (FAIL)
                       net list naming a net that the
                       routed DEF lacks
``floorplan_check``    ``floorplan_wide_in_slot``: the    FAIL on the outline (1.981:1 against 1.5:1
                       planned 2:1 floorplan of           within 1%) and the utilization (46.1%
                       ``floorplan_case.py`` against      against 51.4 +/- 3 points);
                       the derivative's targets           ``floorplan_dense``, the case on the
                                                          derivative's 4,480 sites and 592 rows,
                                                          passes (1.507:1, 39,541 um2, 51.5%)
``cut_recount``        ``cut_recount_crowded``: the       worst recount 2.512 at 17.82 um (FAIL);
                       report of ``channel_crowded.def``  ``cut_recount_sparse`` passes at 0.580
                       as placed, final and target
                       profile
``layout_compare``     ``layout_case.py``:                ``eco_b: DEF differs from line 16``
                       ``layout_def_moved``, one          (FAIL); ``base: XOR polygons on layers
                       instance of the build's ECO        20/0 (4)`` (FAIL); ``layout_equal``, whose
                       revision one site east;            build GDS carries write dates, passes
                       ``layout_gds_moved``, one M2
                       strap of the build's base one
                       track north
``layout_compare``     The dense part built at the        ``base: DEF differs from line 305841``,
                       release 1.6 commit against its     ``DEF NETS 84136 against 84071`` and XOR
                       release 1.5 build with the         polygons on 12 layers, the same for
                       revisions swapped (run v01)        ``eco_b`` (FAIL); against the release as
                                                          built, PASS
``views_model``        ``views_model_slow_as_fast``: the  23 group figures over 5 ps (FAIL), for
                       slow timing view in place of the   example ``scan_`` out setup -287.3 ps;
                       fast one (FF, functional mode, 800 ``views_model_views``, the views as built,
                       MHz)                               passes
``views_model``        ``views_model_no_spef``: the flat  23 group figures over 5 ps (FAIL), for
                       side timed without its parasitics  example ``scan_`` in setup -137.0 ps
``views_model``        ``views_model_sch_optimistic``:    ``sch_`` in setup +15.1 ps, a defect
                       the fast view with the ``sch_``    (FAIL); the earlier rule, which waived
                       inputs' setup lowered by 15 ps     the absolute difference, passed it
``abstract_check``     ``abstract_moved_pin``:            ``signal and clock pins, shapes differ: 1``
                       ``axil_araddr[0]`` on M4 moved by  and one pin shape not on GDS metal (FAIL);
                       one track (0.048 um)               ``abstract_unchanged`` passes
``abstract_check``     ``abstract_no_obstruction``: the   ``M3: 252765 shapes (11817.2565 um2)
                       M3 obstruction removed             outside pins and obstructions``, and V2 and
                                                          V3 likewise (FAIL)
``view_sta``           ``sta_dropped_net``: the view      one driver without full parasitics
                       parasitics without the net of the  (``rebuffer11064``), and setup 102.93 ps
                       worst setup path with the most     from the views against 95.25 ps (FAIL);
                       capacitance                        ``sta_unchanged`` passes
``view_lists``         ``lists_chains_swapped``: two      ``chain 0:
                       flops of chain 0 swapped in the    g_lane[15].u_lane.data[17]$_DFF_P_/SI is
                       list                               reached from
                                                          g_lane[15].u_lane.data[26]$_DFF_P_``
                                                          (FAIL); ``lists_unchanged`` passes
``view_lists``         ``lists_spare_moved``: one spare   ``spare_edge_AND2x2_199: listed at
                       moved by a site in the list        (294.246, 39.150), placed at (294.192,
                                                          39.150)`` (FAIL)
``bench-line-rate``    ``line_rate_op_queue_before.sv``:  0, 1, 0 and 2 requests repeated: 36
                       the operation queue before the     requests in 70 cycles against 59; the
                       line-rate mend, in a copy of the   random mix 78 against 75; a 12-cycle
                       RTL (``make                        credit hold and a 22-cycle response hold
                       bench-line-rate-before``)          cost 2 cycles against 1 (FAIL)
====================== ================================== ===========================================

10. Status
==========

The results of ``make checks`` on the first full flow run are listed in the
following table. The whole run takes about 10 minutes, most of it the scan
shift's Verilator build of the 94,000-cell netlist.

=================== ============================ ===============================================
Check               Input                        Result
=================== ============================ ===============================================
``channel_density`` ``3_3_place_gp.def``         FAIL: 20 vertical cuts over 70%, worst 0.831
                                                 (2,529 nets, 3,042 usable tracks at 108.2 um);
                                                 centre cut 0.498; horizontal cuts at most 0.296
``floorplan_check`` ``3_3_place_gp.def``,        PASS: core 295.92 x 147.96 um (2.000:1),
                    ``config.mk``, chain list    utilization 48.0%, keep-outs at most 2.16 um,
                                                 17 chains of 20,998 flops
``clock_tree``      ``6_final.def`` and          FAIL: ``core_clk`` insertion 553.0, 430.5 and
                    ``6_final.spef``             348.4 ps, skew 168.7, 176.1 and 140.3 ps at SS,
                                                 TT and FF; ``axil_clk`` 371.6, 203.1 and
                                                 168.0 ps, skew at most 3.0 ps (pass)
``slvt_share``      ``6_final.v``                PASS: 7.85% of 94,377 logic cells
``scan_shift``      ``6_final.v``, chain list    PASS: 17 chains, 20,998 flops, 2,632 cycles,
                                                 no mismatch
``x_check``         RTL                          PASS: no unknown control output in 64 cycles
=================== ============================ ===============================================

Every vertical cut over the limit runs through a queue SRAM pair (84 to
116 um in the west half, 184 to 188 um in the east). The macros block M1
to M4 over their 46.8 um height, so that only M6 crosses them.

Before the design existed, the clock-tree script, the channel-density
script and the SLVT count were also tried on the stock flow's small example
design, where they read its DEF, SPEF and netlist without error.

The two later checks were seen to fail as follows. ``placed_breakdown`` on
``tests/cases/placed_unknown.def`` reports three unclassified instances
(a buffer under an unknown name, a non-buffer named as a hold buffer) and
exits 1. ``eco_diff``, the instance check of the ECO stages up to release
1.2, failed on cases with 3 of 200 instances moved and with 150 added; it
gave way to ``metal_diff`` in release 1.3 and stays buildable from the 1.2
commit.

11. Hand-off views
==================

Four checks judge the hand-off views of one part and revision against that
revision's final database (``make views-check``, with ``PART`` and
``REVISION=base`` or ``eco``). Each reads the view files alone on one side,
so that it judges the files that integration receives, and the final DEF,
GDS or netlist on the other. The views and their use are described in the
integration notes, section 5. The reports and logs go to
``build/checks/views_<revision>`` (``build/gsu_dense/checks/...`` for the
dense part).

11.1 Timing views against flat timing
-------------------------------------

``views_model`` (``scripts/model_timing.tcl``, ``scripts/model_compare.py``)
times, for every grade, mode and corner, a one-instance netlist of the
timing view (``gsu`` as a Liberty cell, written by
``scripts/model_netlist.py``) under the view's own constraints, and the
flat view netlist with its parasitics under the netlist's constraints of
the same mode, grade and corner, both in OpenSTA with the same libraries,
drivers and loads. For every port group, each interface prefix by
direction (``sch_`` in, ``l1_req_`` out, the resets), it compares the
worst setup and the worst hold slack and prints the arc that sets each. A
group whose figures differ by more than 5 ps fails, unless it is listed in
``scripts/model_waivers.txt`` with its limit and cause and the view is the
pessimistic side, by no more than that limit. A listed group whose view
reads more than 5 ps optimistic still fails. The report also
gives each input's pin capacitance in the timing view against the flat
net's load (pins and wire) and the clock insertion that the view carries
against the flat tree's arrivals. In shift, the flat side holds the test
enable of every clock gate that the mode sets to 1 at 0, because OpenSTA
passes no clock edge through such a gate. A flat table without a
constrained port or a clock latency cannot pass. Two STA runs go side by
side at 4 threads; a flat run takes about 80 s and 1.4 GB.

11.2 Abstract against the layout
--------------------------------

``abstract_check`` (``scripts/abstract_check.py``) reads the view LEF, the
final DEF and GDS, the kit's technology LEF and layer map, and the SRAMs'
LEFs, whose cells are empty in the GDS and are drawn from their LEFs. It
checks the outline (size, origin and ``FOREIGN`` against the die and the
GDS top cell), every signal and clock pin against the DEF exactly in
database units (name, direction, use, layer and rectangle, clock pins found
by their nets' use), that each pin touches the die edge and lies on GDS
metal, the supply pins against the M9 straps of the DEF and the GDS metal,
and that every GDS shape outside a pin lies under an obstruction of its
layer (vias against the obstructions of both metals around them). It
lists the layers that a parent may route over the block. The implant
obstructions and the device, label and marker layers are not compared. It
takes about one minute at 4 threads.

11.3 Netlist, parasitics and constraints
----------------------------------------

``view_sta`` (``scripts/view_sta.tcl``, ``scripts/view_sta_compare.py``)
times the view netlist with the view parasitics and the netlist's
constraints of each mode, grade and corner, and the final DEF with the same
parasitics and the project's constraints, in the open STA, and compares
the worst setup and hold slack over all ends. The limit is 0.5 ps, and a
driver with loads but without parasitics fails. The database side reads
the DEF, since the open STA cannot read the router's database. The
sign-off's figures (its ``report.json``, from its own extraction) are
printed beside them where a report of the same final DEF is given, and are
not judged. Two runs go side by side at 4 threads, about two minutes and
2 GB each.

11.4 Chain and spare lists
--------------------------

``view_lists`` (``scripts/view_lists.py``) traces every chain of
``gsu_chains.txt`` backward through the final netlist (``6_final.v``),
from ``scan_out`` and from each flop's ``SI`` pin through buffers,
inverters and lockup latches to the ``QN`` pin of the flop before it, and
requires the listed order, the listed inversion and every scan flop on a
listed chain. It compares every spare of ``gsu_spares.txt`` with the final
DEF by master, place, orientation, state, each connected pin's net or tie
and each tie's load count, and requires every spare of the DEF to be
listed. It takes about 20 s.

11.5 Results
------------

On the release 1.7 build (run v02) every view check passed on both
revisions of both parts. The timing views stayed within 2.3 ps of the flat
timing in every port group except the dense part's ``sch_`` inputs' setup,
listed at up to 5.1 ps pessimistic. The view netlist's timing equalled the
database's in all 48
comparisons of the 2:1 part and 24 of the dense part, and the abstracts,
chains and spares matched the layout exactly. The figures by part, port
group and corner are given in the integration notes, section 5.
