# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 with 63,312
synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken bits, status
and event counters. It is delivered in two revisions: the base, with a pool
of spare cells, and the ECO revision, which makes two late changes on those
spares in metal only (ECO A, a scatter's line request waits for two credits;
ECO B, a sticky status bit for a gather that faults above its first active
element).

One netlist is laid out as two parts. The 2:1 part (release 1.4) fills a
2:1 outline of 45,070 um2 and is binned at 800 MHz and 900 MHz from one set
of masks. The dense part (release 1.5) fills the 3:2 slot of at most
40,500 um2 that a dense-server core gives the unit, and is binned at
800 MHz.

![Layout of the 2:1 part, release 1.4 base, commit d915b85](doc/gsu_layout.png)
![Layout of the dense part, release 1.5 base, commit fd6f420](doc/gsu_dense_layout.png)

The upper picture is the 2:1 part's base, the lower one the dense part's
(clean builds of their release commits, written by `make picture` and
`make PART=gsu_dense picture`). Both show the four queue SRAMs in facing
pairs along the south edge, the sixteen lane banks across the middle, the
L1 pins on the north edge, the clock trees from the south end of the east
edge, the placement regions (large boxes) and the spare clusters (small
ones). The ECO revisions reconnect spares of these pools and change only
metal and via layers.

## Releases

Release 1.5 is commit fd6f420. It adds the dense part and changes nothing
of the 2:1 part: the 2:1 part built at commit fd6f420 gives the final DEFs
of release 1.4 byte for byte and the same GDS by a layer XOR, for both
revisions (`make layout_compare`, below). The scripts take the part
from `PART` (`gsu`, the default, or `gsu_dense`), whose settings stand in
`flow/part_gsu.mk` and `flow/part_gsu_dense.mk`, and each part builds in a
folder of its own from the one netlist. The dense part's layout differs from
the 2:1 part's in these settings alone, each judged at placement or global
route (run d01):

- the die is the largest 3:2 rectangle on the grids within the slot,
  246.24 x 164.16 um, at the 51.4% starting utilization that follows;
- the west queue pair is flush with the core with a 15 um channel, so that
  its inner SRAM ends west of the cuts that the scheduler input, request
  and response nets cross; the east pair keeps the 2:1 part's place, since
  a pair against the clock pins cost some 23 ps of tree insertion;
- the M5 straps over each queue SRAM are 2.7 um apart, not 1.35 um, so
  that the SRAM pins' wires can leave the narrower channel over the SRAMs
  (first-route overflow 474 to 221 tracks);
- global placement runs at a target density of 0.70, with the columns over
  both pairs' inner SRAMs held to 45%, and the layout is repaired at the
  800 MHz grade;
- ECO B's cones take the spare cluster that leaves the fewest nets long
  enough for a drive buffer.

Release 1.4 is commit d915b85 (runs s13 to s20), release 1.3 commit ce2bea1
(runs s09 and s10), release 1.2 commit 0a9542d (runs s07 and s08), release
1.1 commit f93e3fd (runs s05 and s06) and release 1.0 commit fe8ecb4 (runs
s03 and s04). Each is rebuilt and signed off again by `make signoff` in a
clean checkout of its commit.

## Targets and results

The dense part's figures come from one clean build of commit fd6f420 (`make
PART=gsu_dense signoff SIGNOFF_FLAGS=--record` in a fresh clone with an
empty build folder, beside the locked limits, so that the lock check ran):
the recorded runs s21 (`signoff/gsu_dense.toml`, base) and s22
(`signoff/gsu_dense_eco.toml`, ECO revision), the project's own checks on
the same build, and the runs with the release bars, s23 and s24 (run record
s21-s24). The 2:1 part's figures at 800 MHz are those of release 1.4 (runs
s13 and s15). Power and IR drop rest on the SRAMs' typical-only views and
assumed macro powers, so they are estimates.

| Target | Limit | Dense base (s21) | Dense ECO (s22) | 2:1 base, 1.4 (s13) | 2:1 ECO, 1.4 (s15) |
|---|---|---|---|---|---|
| Setup, SS, OCV 5%, 35 ps uncertainty, both modes, 800 MHz | slack >= 0 | +45.9 ps | +44.5 ps | +74.5 ps | +73.6 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +4.1 ps | +3.9 ps | +4.0 ps | +4.5 ps |
| Port budgets of the 800 MHz grade | met | met | met | met | met |
| Power on the workload (estimate) | <= 70 mW | 45.8 mW | 45.8 mW | 45.9 mW | 45.9 mW |
| Static IR drop per rail (estimate) | <= 3% | 0.73% VDD, 0.66% VSS | 0.73%, 0.66% | 0.59% | 0.59% |
| `core_clk` insertion / skew (SS), memory pins and spare flops among the sinks | <= 350 ps / 80 ps | 329.1 / 54.2 ps | 329.2 / 54.1 ps | 338.4 / 65.2 ps | 338.6 / 65.0 ps |
| `axil_clk` insertion (SS) | <= 420 ps | 315.1 ps | 315.3 ps | 337.4 ps | 337.7 ps |
| Hold buffers | <= 9,110 | 3,844 | 3,844 | 3,615 | 3,615 |
| Placed cells without taps, spares counted | < 93,024 | 82,070 | 82,070 | 82,329 | 82,329 |
| Spare pool (share of cell area, farthest point) | <= 3%, ~15 um | 3,208 in 97 clusters, 2.03%, 14.4 um | 68 used | 3,828, 14.5 um | 73 used |
| SLVT share of cells | <= 25% | 6.96% | 6.96% | 10.23% | 10.23% |
| Global-route overflow (first route; last route) | <= 427 tracks | 269; 245 | held routing | 365; 283 | held routing |
| Channel density, placed DEF | <= 0.66 | 0.624 at 64.16 um | | 0.621 at 160.16 um | |
| Channel density, final DEF, patch nets counted on the ECO's | <= 0.70 | 0.669 at 64.16 um | 0.669 at 64.16 um | 0.667 | 0.669 |
| Die | dense: 3:2 within 1%, <= 40,500 um2; 2:1: <= 45,070 um2 | 246.24 x 164.16 um, 1.500:1, 40,422.8 um2 | same | 45,069.7 um2 | same |
| Placed utilization (standard cells and macros over the core) | | 54.3% placed, 56.0% final | 56.0% | | |
| Pins on the same edges in the same order | same | same (floorplan check) | frozen, 0 changes | | |
| Line rate / first request (locked bench) | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 |
| Equivalence, DRC, LVS, routing | clean | clean | clean | clean | clean |
| ECO cells added, removed, resized, moved | 0 | | 0 | | 0 |
| ECO spares used | < 150 | | 68 (2 as drive buffers) | | 73 |
| ECO nets routed again / touched, goal | equal, no clock net | | 177 / 177, goal 177 | | 182 / 182 |
| ECO supply wiring, clock tree, chains | unchanged | | unchanged | | unchanged |
| ECO A's setup cost against its base | <= 20 ps | | 0.0 ps at 800 MHz (+49.3 base, +50.2 through its nets) | | 17.1 ps at 900 MHz |
| Scan shift, memory clock check and every other project check | pass | pass | pass | pass | pass |
| Verdict of the sign-off command (recorded run) | SIGNOFF PASS | PASS (28 passed) | PASS (29 passed) | PASS (28 passed) | PASS (29 passed) |
| Verdict with the release bars (`--release`) | SIGNOFF PASS | PASS (29 passed, s23) | PASS (30 passed, s24) | PASS (29 passed, s17) | PASS (30 passed, s19) |

The global-route figure is the first route's final congestion report. The
dense part's first route ends after nine extra rounds with 269 tracks over
the capacity after the platform's 25% layer adjustment (M2 7, M3 50, M4 83,
M5 20, M6 48, M7 61), and its last route after the repairs with 245; no
gcell edge is short of real tracks, and detailed routing ends with no
violation. The overflow lies north of the east pair in the east region
(129 tracks), outside the regions at the north band's centre (35), in the
east pair's channel (32), in the west region (17), over queue SRAMs 1, 3, 0
and 2 (17, 14, 8 and 4) and in the west channel (12). The router's first
route figure moves with small changes of a database, whatever the thread
count, because its extra rounds end at a point that such changes move (run
t06, [tools/README.rst](tools/README.rst) section 8); the reruns of the
tree stage that gave other figures on one placement of release 1.4 now
start from the stitched chains.

Paths by class at 800 MHz on the dense part's routed base with the flow's
extraction (`make PART=gsu_dense path-classes CLASS_STAGE=6_final`,
endpoints within 450 ps of failing; the trial's table at global route is
in run d01):

| Class | Endpoints below 450 ps | Worst | Stages of the worst path |
|---|---|---|---|
| `core_clk` to `axil_clk` (readies' half-period path) | 3 | +9.5 ps | 5 |
| Queue read path into the address lanes | 527 | +129.6 ps | 23 |
| Queue (input stage, skid) | 1,592 | +147.8 ps | 24 |
| Ports | 1,709 | +153.2 ps | 2 |
| Crossbars into the lane banks | 550 | +171.1 ps | 19 |
| Memory gates | 118 | +185.3 ps | 17 |
| Line matrix | 103 | +188.3 ps | 18 |
| Issue loop | 65 | +250.9 ps | 12 |
| `axil_clk` to `core_clk` | 5 | +383.5 ps | 11 |
| Other | 1,066 | +151.3 ps | 35 |

The readies' half-period path from the core reset synchronizer into
`axil_clk` keeps +9.5 ps with the flow's extraction (the 2:1 part's is
+10.5 ps at 900 MHz), while the sign-off's worst setup slack over all paths
is +45.9 ps; hold keeps +4.1 ps at FF on the base (2:1 part +4.0 ps).

The dense part's `core_clk` tree reaches its 20,992 sinks in 274.9 to
329.1 ps at SS (`flow/clock_sinks.tcl` and the clock tree check agree).
The earliest sink is the reset synchronizer's second stage, clocked one
tree buffer early on purpose for the readies' path; the next are the issue
loop's `next_data_q` flops at 294.5 ps, so the tree's own spread is
34.6 ps. The latest is `u_tracker.g_slot[27].offset_q`, 8 levels deep:
its slot's clock gate stands at (108, 113) um and its registers some 80 um
east of it, behind a 202 um net. The memory pins arrive at 303.9 to
321.7 ps. On the 2:1 part of release 1.4 the same synchronizer sets the
earliest arrival (273.2 ps), and its skew of 65.2 ps is 39.2 ps without it,
against 38 ps on release 1.3 (run m04).

The ECO revision of the dense part makes the same two patches on its own
spares: ECO A takes 2 spares and touches 8 nets, ECO B 66 spares and 169
nets, 177 in all, none a clock net. ECO B's cones take the spare cluster
that leaves the fewest long nets (`flow/eco_cones.py --cluster-choice
drive`), and two nets still call for a drive buffer by their length: the
fault reduction's output (145 um, needed in any assignment) and one clear
term (42 um, over the 40 um rule). On the 2:1 part's base ECO B took seven
buffers, six of them because its cones were split over clusters 40 um
apart (run m04). ECO A's cost is nil on the dense part: its worst path
through the touched nets keeps +50.2 ps against the base's +49.3 ps at SS
with the flow's extraction (`make PART=gsu_dense eco-a-cost`).

## What is closed and what is open

Release 1.5 is signed off: both revisions of the dense part gave SIGNOFF
PASS in their recorded runs on one clean build of commit fd6f420 (s21, s22)
and again with the release bars on the same build (s23, s24). Every target
of the release is met on both revisions, and the project's checks passed on
both. The 2:1 part stays release 1.4 and is not signed off again, because
its layout built at commit fd6f420 is that of release 1.4 (below). Nothing
is listed in `signoff/pending`, and no limit misstates the requirements.

Closed in this release:

- One set of scripts for both parts. The 2:1 part built from a fresh clone
  of commit fd6f420 at 8 threads gives both revisions' final DEFs byte for
  byte and their GDS with no XOR difference on any layer against the clean
  build of commit d915b85 made for release 1.4's sign-off (`make
  layout_compare`, base and ECO revision). The comparison fails on a moved
  component and on a moved shape (cases `layout_def_moved`,
  `layout_gds_moved`).
- The dense part's outline requirement is its slot, stated in the
  specification (section 12.9); the floorplan check takes its targets from
  the part and fails the 2:1 case against the slot's (`floorplan_wide_in_slot`).
- Placed channel density 0.624 and final 0.669 on both revisions, at the
  cut through the west pair's inner SRAM and a bank pair, after 17
  attempts at placement and global route whose causes are recorded (run
  d01); first-route overflow 269 tracks.
- The memory of one sign-off run (24.8 GiB at 8 threads) and one flow build
  (2.2 GiB) measured (run m05), and `make signoff` set to one run at a time;
  the whole recorded pass of the dense part, with a release-bar run started
  beside its second run, peaked at 26.7 GiB.
- The overflow that release 1.4 gave as thread-dependent: neither the
  router nor the tree stage changes with the thread count; the figures came
  from tree stages run again in used folders, which read their own
  reordered chains, and from the router's silent early stop on one clean
  build (run t06). The tree stage now reads the stitched chains from a copy
  of its own.
- The sinks that set `core_clk`'s earliest and latest arrival on both parts
  (run m04 and above), and ECO B's drive buffers named and reduced to those
  that the net length calls for.

Open, or listed as weaknesses:

- The final cut through the west pair's inner SRAM keeps 0.031 of margin
  (0.669 against 0.70), and it rests on the placement's hold of 45% over
  that SRAM. Neighbouring placements of run d01 read 0.680 to 0.706 at the
  same cut, so a change of the netlist or of the placement settings must
  be judged on its final DEF.
- The readies' half-period path keeps +9.5 ps with the flow's extraction at
  800 MHz, and hold +4.1 ps (base) and +3.9 ps (ECO revision).
- The recount of the 2:1 part's cut profiles by lane position (DD-1) read
  the dense part's west cuts some 0.1 low, because the narrower lane
  columns carry more short nets per cut; the macro places were chosen on
  the dense part's own placed and final DEFs.
- The router may end its extra rounds early without a message, so a first
  route can read several times the overflow of a neighbouring database
  (tools/README.rst section 8); the figures above are from routes that ran
  nine and more rounds.
- `--cluster-choice drive` models the ECO stage's spare rules in Python,
  so a change to those rules must be made in both places, and it leaves out
  the read patch and ECO A's drive buffers.
- The dense part holds 3,208 spares against the 2:1 part's 3,828, since the
  count follows the 20 um cluster grid over a smaller core.
- Older items: the `l1_rsp_` earlier clock is not built, one carry mutant
  survives the sign-off command's mutant check, the SRAM views are typical
  only, the equivalence checker left the 1.0 ECO netlist undecided, no
  metastability simulation, cut-down Murphi models.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's function checks on both revisions (lock,
design description, bench, and for the base coverage and mutants) and the
counter carry bench; then for each part the flow through global placement
with its placement checks and the equivalence proof of the placed netlist,
the sign-off command's early runs on the placed design at the part's
grades, the floorplan check against the part's own outline targets, and
the memory clock check on the placed netlist with its bad case (1,278 s on
commit fd6f420).

`make signoff` builds both revisions of one part (`PART=gsu`, the default,
or `PART=gsu_dense`) from a clean checkout to GDS and views, then runs the
sign-off command on each of the part's configurations with the project's
own checks. One sign-off run at 8 threads peaks at 24.8 GiB resident in its
first minutes and a flow build at 2.2 GiB (run m05), so two runs started
together exceed the build machine's 47 GiB. The defaults therefore run one
sign-off at a time at 8 threads (`SIGNOFF_RUNS=1`, `SIGNOFF_THREADS=8`),
and a clean checkout's `make signoff` needs no option. Two runs fit side
by side only when the second starts after the first has passed its peak,
about 8 minutes in.

Other targets (each takes `PART`):

| Target | Does |
|---|---|
| `make signoff` | Both revisions of the part from a clean checkout to GDS and views, then the sign-off command on each configuration of the part (2:1: each revision at 800 and 900 MHz; dense: each revision at 800 MHz) and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make layout-reference`, `make layout_compare` | The 2:1 part of release 1.4 built from its own commit in `build/release_1_4`, and both revisions' final DEFs (by checksum) and GDS (by layer XOR) of the 2:1 part built here against it (`LAYOUT_REFERENCE` names another build of it) |
| `make path-classes` | Setup endpoints of a saved stage by path class at a grade's constraints (`CLASS_STAGE`, `CLASS_SDC`, and `CLASS_SPEF` for a routed stage's extraction) |
| `make finish`, `make views` | Base GDS; its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade, scan chain order, spare-cell list) in `build/flow/views/` (2:1) or `build/gsu_dense/flow/views/` (dense) |
| `make eco`, `make eco-views` | ECO stages A and B in metal only on the base's spares, each routed with every other wire held; the ECO revision's views in `views_eco/` beside the base's |
| `make eco-src`, `eco-synth` | The patched copy of RTL, bench and model in `build/eco/src`, and its synthesis |
| `make eco-diff`, `eco-checks`, `eco-a-cost` | Cells, supply wiring, clock nets, nets and layers changed by each ECO stage, and the touched count against the goal; the own checks on the ECO revision; ECO A's setup cost at the part's fastest grade |
| `make eco-pool`, `eco-patch`, `eco-patch-check` | The patched RTL and the patch modules synthesized on the spare pool's kinds, and each patch module against its formula |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | One stage each, saved as a database and a DEF; a stage is redone when the content of its inputs changes |
| `make bench`, `bench-carry` | The base testbench's nine runs in Verilator, and the counter carry bench |
| `make model` | The Murphi models of the L1 link and the issue pipeline (outside CI) |
| `make checks`, `check_cases`, `placed_breakdown` | The project's own checks on the routed base; every check on its bad and good inputs; the placed design by kind |
| `make power_groups`, `hold_paths`, `memory_timing`, `input_registers` | Measurements: sign-off power by group, hold paths by class, the gated memory clocks' timing, room for an earlier clock at input registers |

The 2:1 part's sign-off configurations are `signoff/gsu.toml` (base) and
`signoff/gsu_eco.toml` (ECO revision) on the locked 800 MHz limits
`signoff/gsu.limits.toml`, and `signoff/gsu_900.toml` and
`signoff/gsu_eco_900.toml` on the locked 900 MHz limits
`signoff/gsu_900.limits.toml`; the ECO revision's two share its frozen table
and goals in `signoff/gsu_eco_revision.toml`. The dense part's are
`signoff/gsu_dense.toml` and `signoff/gsu_dense_eco.toml` (with its own
frozen table against the dense base's final DEF and its own touched-net
goal) on the locked limits `signoff/gsu_dense.limits.toml`. All share
`signoff/gsu_block.toml`. The 900 MHz configurations read the design
description with the grade's periods, written from `design.json` by
`scripts/grade_design.py`. The ECO patches are in `eco/`.

## Tools

The build needs the sign-off command `signoff` (version 1.6d), whose verdict
SIGNOFF PASS alone counts as signed off; OpenROAD-flow-scripts with the ASAP7
platform; Verilator; Python 3; patch; and rumur for `make model`. Synthesis,
the router, the simulator and the equivalence checker, their versions and the
step each runs are given in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Design specification: pipeline, units, memories, clocks, resets, floorplan, power, budgets, scan, size, freeze, late changes, and the dense part (section 12.9) |
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, registers, reset rules and ordering outcomes, with the ECO revision's differences |
| [doc/integration.rst](doc/integration.rst) | Integration notes, views, the ECO revision's differences and the dense part's pins, supply feeds and views |
| [doc/design_review.rst](doc/design_review.rst) | Review findings (DR, SR, ER, RR, PR, MR, GR, DD) and their cover |
| [doc/verification.rst](doc/verification.rst) | Testbench, runs and results |
| [doc/model_check.rst](doc/model_check.rst) | Model checking of the L1 link and the issue pipeline |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| [runs/](runs/) | Run table, sign-off figures and a record of each deciding run |
