# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 with 63,312
synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken bits, status
and event counters. One layout serves two speed grades, 800 MHz and 900 MHz,
so that parts of both are binned from the same masks. It is delivered in two
revisions: the base, with a pool of spare cells, and the ECO revision, which
makes two late changes on those spares in metal only (ECO A, a scatter's line
request waits for two credits; ECO B, a sticky status bit for a gather that
faults above its first active element).

![Layout of the release 1.4 base, commit d915b85: macros, pins, clock trees, the placement regions and the spare clusters](doc/gsu_layout.png)

The layout above is the release 1.4 base (clean build of commit d915b85,
written by `make picture`): four queue SRAMs in facing pairs along the
south edge, sixteen lane banks across the middle, the L1 pins on the north
edge and the clock trees from the south end of the east edge. The large
boxes are the placement regions, the small ones the 117 clusters of spare
cells. The ECO revision reconnects spares of this pool and changes only
metal and via layers.

## Releases

Release 1.4 adds the 900 MHz grade and is commit d915b85. The constraints
of both grades come from one source (`flow/constraints/gsu_common.sdc`), in
which each neighbour keeps its 800 MHz share of the cycle; the layout flow
runs at 900 MHz and synthesis at 800 MHz, which keeps the released outline
(run t04). Function, pins, outline, macros, clock structure, modes, scan,
the spare pool and the metal-only ECO revision are those of release 1.3.
The layout changes are four, each judged at placement or global route
before routing:

- the core reset synchronizer's second stage is clocked one tree buffer
  early for the AXI4-Lite readies' half-period path (run t02: -0.7 to
  +10.0 ps at global route);
- global placement no longer weights nets by timing (run t02: placed
  channel density 0.686 with the weights at 900 MHz, 0.646 without);
- the clock tree has a BUFx16f at its root (run t03: `core_clk`
  insertion 361.5 to 333.7 ps at SS on one base);
- both queue pairs' read registers stand above their pin channels and the
  registers that write the queue SRAMs keep their places north of each pair
  (run t05: first global route 503 to 365 tracks over, placed density
  0.627 to 0.621).

ECO B's cones are placed as groups, take their reset from a branch outside
every output's fan-in, and their held route keeps off the tracks beside
clock wires (run e05). The commits after d915b85 change documents and run
records only.

Release 1.3 is commit ce2bea1 (runs s09 and s10), release 1.2 commit
0a9542d (runs s07 and s08), release 1.1 commit f93e3fd (runs s05 and s06)
and release 1.0 commit fe8ecb4 (runs s03 and s04). Each is rebuilt and
signed off again by `make signoff` in a clean checkout of its commit.

## Targets and results

The figures of release 1.4 come from one clean build of commit d915b85
(`make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=7` in a fresh clone
with an empty build folder, beside the locked limits, so that the lock
check ran): the recorded sign-off runs s13 (`signoff/gsu.toml`, base,
800 MHz), s14 (`signoff/gsu_900.toml`, base, 900 MHz), s15
(`signoff/gsu_eco.toml`, ECO revision, 800 MHz) and s16
(`signoff/gsu_eco_900.toml`, ECO revision, 900 MHz), the project's own
checks on the same build, and the four runs with the release bars, s17 to
s20 (run record s13-s20). Layout figures are the same at both grades. Power
and IR drop rest on the SRAMs' typical-only views and assumed macro powers,
so they are estimates.

| Target | Limit | 1.3 base, 800 (s09) | 1.3 ECO, 800 (s10) | 1.4 base, 800 (s13) | 1.4 ECO, 800 (s15) | 1.4 base, 900 (s14) | 1.4 ECO, 900 (s16) |
|---|---|---|---|---|---|---|---|
| Setup, SS, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +47.3 ps | +36.3 ps | +74.5 ps | +73.6 ps | +46.5 ps | +39.6 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +3.8 ps | +3.0 ps | +4.0 ps | +4.5 ps | +4.0 ps | +4.5 ps |
| Port budgets of the grade | met | met | met | met | met | met | met |
| Power on the workload (estimate) | <= 70 mW | 45.6 mW | 45.6 mW | 45.9 mW | 45.9 mW | 51.3 mW | 51.3 mW |
| Static IR drop per rail (estimate) | <= 3% | 0.63% | 0.63% | 0.59% | 0.59% | 0.66% | 0.66% |
| `core_clk` insertion / skew (SS), memory pins and spare flops among the sinks | <= 350 ps / 80 ps | 336 / 38 ps | 336 / 38 ps | 338.4 / 65.2 ps | 338.6 / 65.0 ps | 338.4 / 65.2 ps | 338.6 / 65.0 ps |
| `axil_clk` insertion (SS) | <= 420 ps | 321 ps | 322 ps | 337.4 ps | 337.7 ps | 337.4 ps | 337.7 ps |
| Hold buffers | <= 9,110 | 3,925 | 3,925 | 3,615 | 3,615 | 3,615 | 3,615 |
| Placed cells without taps, spares counted | < 93,024 | 82,663 | 82,663 | 82,329 | 82,329 | 82,329 | 82,329 |
| Spare pool | <= 3% of cell area, ~15 um | 3,828, 2.42%, 14.4 um | 75 used | 3,828 spares | 73 used | 3,828 spares | 73 used |
| SLVT share of cells | <= 25% | 5.79% | 5.79% | 10.23% | 10.23% | 10.23% | 10.23% |
| Global-route overflow (first route; last route) | <= 427 tracks | 312 | held routing | 365; 283 (run t05) | held routing | 365; 283 | held routing |
| Channel density, placed DEF | <= 0.66 (1.4) | 0.655 | | 0.621 at 160.16 um | | 0.621 | |
| Channel density, final DEF, patch nets counted on the ECO's | <= 0.70 | 0.670 | 0.670 | 0.667 at 162.16 um | 0.669 at 162.16 um | 0.667 | 0.669 |
| Die area | <= 45,070 um2 | 45,069.7 um2 | same | 45,069.7 um2 | same | same | same |
| Line rate / first request (locked bench) | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 |
| Equivalence, DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean |
| ECO cells added, removed, resized, moved | 0 | | 0 | | 0 | | 0 |
| ECO nets routed again / touched, goal | equal, no clock net | | 195 / 195 | | 182 / 182, goal 182 | | 182 / 182 |
| ECO A's setup cost against its base | <= 20 ps at 900 MHz | | | | | | 17.1 ps (6.9 ps by the sign-off's worst slacks) |
| Scan shift, memory clock check and every other project check | pass | pass | pass | pass | pass | pass | pass |
| Verdict of the sign-off command (recorded run) | SIGNOFF PASS | PASS | PASS | PASS (28 passed) | PASS (29 passed) | PASS (28 passed; run again, see s13-s20) | PASS (29 passed) |
| Verdict with the release bars (`--release`) | SIGNOFF PASS | PASS | PASS | PASS (29 passed, s17) | PASS (30 passed, s19) | PASS (29 passed, s18) | PASS (30 passed, s20) |

The global-route figure is the first route's final congestion report, as
in releases 1.2 and 1.3; the flow routes again after its repairs, and the
last route, whose guides detailed routing takes, ends with 283 tracks.
Every overflowing gcell edge is one to four tracks over the capacity after
the platform's 25% layer adjustment and none over the real capacity; they
lie in the east pair's pin channel (82 tracks, M3 and M5), over queue
SRAM 1 beside its pin edge (81, M6), in the queue region (43, M2 to M6),
over queue SRAM 2 (43, M5 and M7) and in the north band (64, M2, M4 and
M6). Detailed routing ends with no violation. ECO A's cost is the base's
worst setup slack less the worst path through ECO A's nets on its stage,
at SS with the flow's extraction (`make eco-a-cost`: +41.3 ps against
+24.2 ps at `u_tracker.slot_free_q[0]`).

Paths by class at 900 MHz on the routed base with the flow's extraction
(`make path-classes CLASS_STAGE=6_final`, endpoints within 150 ps of
failing; the trial's table is in run t01):

| Class | Endpoints below 150 ps | Worst |
|---|---|---|
| `core_clk` to `axil_clk` (readies' half-period path) | 3 | +10.5 ps |
| Queue (input stage, skid) | 139 | +68.7 ps |
| Queue read path into the address lanes | 135 | +63.0 ps |
| Crossbars into the lane banks | 109 | +108.7 ps |
| Line matrix | 1 | +142.9 ps |
| Ports | 1 | +79.6 ps |
| Other | 58 | +41.2 ps |
| Issue loop, memory gates | 0 | above +150 ps |

## What is closed and what is open

Release 1.4 is signed off: both revisions at both grades gave SIGNOFF PASS
in their recorded runs on one clean build of commit d915b85 (s13 to s16),
and SIGNOFF PASS again with the release bars on the same build (s17 to
s20). Every target of the release is met on both revisions, and the
project's checks passed on both. Nothing is listed in `signoff/pending`.

Closed in this release:

- Both grades' constraints from one source, four sign-off configurations
  on one build, the 900 MHz early run in CI and the views per mode and
  grade.
- The 900 MHz grade's paths were read by class before any change (run t01):
  one class failed, the half-period path from the core reset synchronizer
  to the AXI4-Lite readies (-0.7 ps at global route); the issue loop kept
  +175 ps. It was fixed in the layout alone (runs t02, t03): no RTL, macro
  or pin changed and no stage was added. On the released base the class
  keeps +10.5 ps with the flow's extraction, and the sign-off's worst setup
  slack at 900 MHz is +46.5 ps.
- Global-route overflow 365 tracks against 427, after three placements of
  the queue pairs' registers were tried (run t05).
- A new placed DEF at 0.66 or below (0.621), `core_clk` insertion within
  350 ps (338.4 ps), the released outline (45,069.7 um2; run t04).
- The ECO bench's two meeting cases (a clear of both STATUS bits with a
  faulting scatter in either cycle of the clear, and `rst_axil_n` falling
  in the clear's own `clk_axil` cycle) are specified in the interface
  specification and pass in the ECO revision's bench.
- ECO B's cones as groups with their reset off the readies' path, held
  routes off the clock wires' neighbouring tracks, the touched count held
  to the goal by `make eco-diff` (182 of 182), and ECO A's cost at 900 MHz
  as a project check (`eco_a_cost`, 17.1 ps).

Open, or listed as weaknesses:

- Run s14 (base, 900 MHz) was ended by the kernel for lack of memory in
  the release pass, beside run s13, and was run again alone on the same
  build; two sign-off runs of seven threads need more than the machine's
  47 GB when their first checks overlap. `make signoff` therefore runs
  clean only with `SIGNOFF_RUNS=1` on this machine, or with the runs'
  starts spread as in the run record.
- The global-route figure depends on the router's thread count (1,563
  tracks at 8 threads and 347 at 7 on one earlier placement); the release
  builds at 8 threads. Detailed routing is clean.
- The readies' half-period path keeps +10.5 ps with the flow's extraction
  (+46.5 ps is the sign-off's worst over all paths), and `core_clk`
  insertion 11.6 ps to its limit; both rest on clock tree placement that
  is not fixed by script. Hold keeps +4.0 ps.
- ECO A's cost is 17.1 ps of the 20 ps allowed with the flow's extraction;
  by the sign-off's worst slacks the revision loses 6.9 ps (+46.5 to
  +39.6 ps). ECO B takes seven spare buffers for drive on this base (three
  on the 1.3 base in run e05).
- The SLVT share rose from 7.13% to 10.23% with the new placement (limit
  25%).
- Older items: the `l1_rsp_` earlier clock is not built, one carry mutant
  survives the sign-off command's mutant check, the SRAM views are typical
  only, the equivalence checker left the 1.0 ECO netlist undecided, no
  metastability simulation, cut-down Murphi models.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's function checks on both revisions (lock,
design description, bench, and for the base coverage and mutants), the
counter carry bench, the flow through global placement with its placement
checks and the equivalence proof of the placed netlist, the sign-off
command's early runs on the placed design at both grades, the floorplan
check, and the memory clock check on the placed netlist with its bad case
(about 19 minutes in all; 1,127 s on commit a6b3bfc).

Other targets:

| Target | Does |
|---|---|
| `make signoff` | Both revisions from a clean checkout to GDS and views, then the sign-off command on four configurations (each revision at 800 and 900 MHz), `SIGNOFF_RUNS` side by side with `SIGNOFF_THREADS` threads each, and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make path-classes` | Setup endpoints of a saved stage by path class at a grade's constraints (`CLASS_STAGE`, `CLASS_SDC`, and `CLASS_SPEF` for a routed stage's extraction) |
| `make finish`, `make views` | Base GDS; its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade, scan chain order, spare-cell list) in `build/flow/views/` |
| `make eco`, `make eco-views` | ECO stages A and B in metal only on the base's spares, each routed with every other wire held; the ECO revision's views in `build/flow/views_eco/` |
| `make eco-src`, `eco-synth` | The patched copy of RTL, bench and model in `build/eco/src`, and its synthesis |
| `make eco-diff`, `eco-checks`, `eco-a-cost` | Cells, supply wiring, clock nets, nets and layers changed by each ECO stage, and the touched count against the goal; the own checks on the ECO revision; ECO A's setup cost at 900 MHz |
| `make eco-pool`, `eco-patch`, `eco-patch-check` | The patched RTL and the patch modules synthesized on the spare pool's kinds, and each patch module against its formula |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | One stage each, saved as a database and a DEF; a stage is redone when the content of its inputs changes |
| `make bench`, `bench-carry` | The base testbench's nine runs in Verilator, and the counter carry bench |
| `make model` | The Murphi models of the L1 link and the issue pipeline (outside CI) |
| `make checks`, `placed_breakdown` | The project's own checks on the routed base; the placed design by kind |
| `make power_groups`, `hold_paths`, `memory_timing`, `input_registers` | Measurements: sign-off power by group, hold paths by class, the gated memory clocks' timing, room for an earlier clock at input registers |

The sign-off configurations are `signoff/gsu.toml` (base) and
`signoff/gsu_eco.toml` (ECO revision) on the locked 800 MHz limits
`signoff/gsu.limits.toml`, and `signoff/gsu_900.toml` and
`signoff/gsu_eco_900.toml` on the locked 900 MHz limits
`signoff/gsu_900.limits.toml`. All four judge the same build and share
`signoff/gsu_block.toml`; the ECO revision's two share its frozen table
(the base's layers, ports, pins, pin order, outline and clock tree against
the base's final DEF) and goals in `signoff/gsu_eco_revision.toml`. The
900 MHz configurations read the design description with the grade's
periods, written from `design.json` by `scripts/grade_design.py`. The ECO
patches are in `eco/`.

## Tools

The build needs the sign-off command `signoff` (version 1.6d), whose verdict
SIGNOFF PASS alone counts as signed off; OpenROAD-flow-scripts with the ASAP7
platform; Verilator; Python 3; patch; and rumur for `make model`. Synthesis,
the router, the simulator and the equivalence checker, their versions and the
step each runs are given in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Design specification: pipeline, units, memories, clocks, resets, floorplan, power, budgets, scan, size, freeze, late changes |
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, registers, reset rules and ordering outcomes, with the ECO revision's differences |
| [doc/integration.rst](doc/integration.rst) | Integration notes, views and the ECO revision's differences |
| [doc/design_review.rst](doc/design_review.rst) | Review findings (DR, SR, ER, RR, PR, MR) and their cover |
| [doc/verification.rst](doc/verification.rst) | Testbench, runs and results |
| [doc/model_check.rst](doc/model_check.rst) | Model checking of the L1 link and the issue pipeline |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| [runs/](runs/) | Run table, sign-off figures and a record of each deciding run |
