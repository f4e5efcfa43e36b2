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

![Layout of the release 1.4 base, commit 02453c6: macros, pins, clock trees, the placement regions and the spare clusters](doc/gsu_layout.png)

The layout above is the release 1.4 base (clean build of commit 02453c6): four queue SRAMs in
facing pairs along the south edge, sixteen lane banks across the middle, the
L1 pins on the north edge and the clock trees from the south end of the east
edge. The large boxes are the placement regions, the small ones the 117
clusters of spare cells. The ECO revision reconnects spares of this pool and
changes only metal and via layers.

## Releases

Release 1.4 adds the 900 MHz grade. The constraints of both grades come
from one source (`flow/constraints/gsu_common.sdc`), in which each neighbour
keeps its 800 MHz share of the cycle; the layout flow runs at 900 MHz and
synthesis at 800 MHz, which keeps the released outline. Function, pins,
outline, macros, clock structure, modes, scan, the spare pool and the
metal-only ECO revision are those of release 1.3. The layout changes are
three (runs t01 to t04): the core reset synchronizer's second stage is
clocked one tree buffer early for the AXI4-Lite readies' half-period path,
global placement no longer weights nets by timing (placed channel density
0.686 with the weights at 900 MHz), and the clock tree has a BUFx16f at its
root (`core_clk` insertion 361.5 to 333.7 ps on one base). ECO B's cones are
placed as groups, take their reset from a branch outside every output's
fan-in, and their held route keeps off the tracks beside clock wires (run
e05). Release 1.4 is commit 02453c6 in RTL, patches, scripts and sign-off
configurations; the commits after it change documents and run records.

Release 1.3 is commit ce2bea1 (runs s09 and s10), release 1.2 commit
0a9542d (runs s07 and s08), release 1.1 commit f93e3fd (runs s05 and s06)
and release 1.0 commit fe8ecb4 (runs s03 and s04). Each is rebuilt and
signed off again by `make signoff` in a clean checkout of its commit.

## Targets and results

The figures of release 1.4 come from the clean build of commit 02453c6
(`make signoff SIGNOFF_FLAGS=--record` in a fresh clone beside the locked
limits): the base's recorded sign-off runs at 800 MHz (s11, `signoff/gsu.toml`)
and 900 MHz (s12, `signoff/gsu_900.toml`) and the project's own checks on the
same build. Layout figures are the same at both grades. Power and IR drop rest on the
SRAMs' typical-only views and assumed macro powers, so they are estimates.

| Target | Limit | 1.3 base (s09) | 1.3 ECO (s10) | 1.4 base, 800 MHz (s11) | 1.4 base, 900 MHz (s12) |
|---|---|---|---|---|---|
| Setup, SS, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +47.3 ps | +36.3 ps | +79.3 ps | +33.9 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +3.8 ps | +3.0 ps | +4.2 ps | +4.2 ps |
| Power on the workload (estimate) | <= 70 mW | 45.6 mW | 45.6 mW | 45.9 mW | 51.3 mW |
| Static IR drop per rail (estimate) | <= 3% | 0.63% | 0.63% | 0.59% | 0.67% |
| `core_clk` insertion / skew (SS), memory pins and spare flops among the sinks | <= 350 ps / 80 ps | 336 / 38 ps | 336 / 38 ps | 345.8 / 69.3 ps | 345.8 / 69.3 ps |
| `axil_clk` insertion (SS) | <= 420 ps | 321 ps | 322 ps | 345.8 ps | 345.8 ps |
| Hold buffers | <= 9,110 | 3,925 | 3,925 | 4,211 | 4,211 |
| Placed cells without taps, spares counted | < 93,024 | 82,663 | 82,663 | 82,376 | 82,376 |
| Spare pool | <= 3% of cell area, ~15 um | 3,828, 2.42%, 14.4 um | 75 used | 3,828 spares | 3,828 spares |
| Global-route overflow | <= 427 tracks | 312 | held routing | 503 (missed, run t04) | 503 (missed, run t04) |
| Channel density, placed DEF | <= 0.66 (1.4) | 0.655 | | 0.627 at 138.16 um | 0.627 at 138.16 um |
| Channel density, final DEF | <= 0.70 | 0.670 | 0.670 | 0.663 at 138.16 um | 0.663 at 138.16 um |
| SLVT share of cells | <= 25% | 5.79% | 5.79% | 7.13% | 7.13% |
| Die area, starting utilization 2:1 | <= 45,070 um2, 46% | 45,069.7 um2 | same | 45,069.7 um2 | 45,069.7 um2 |
| ECO revision nets routed again / touched, goal | equal | | 195 / 195 | 184 touched, goal 196 (stale, see below) | 184 touched, goal 196 (stale, see below) |
| Line rate / first request | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 (bench at 1.25 ns) | 100% / 5 (bench at 1.111 ns) |
| Verdict of the sign-off command (recorded run) | SIGNOFF PASS | PASS | PASS | PASS (28 passed) | PASS (28 passed) |

## What is closed and what is open

Release 1.4 is signed off for the base at both grades and not for the ECO
revision. On the clean build of commit 02453c6 the sign-off command gave
SIGNOFF PASS on the base at 800 MHz (run s11, 28 checks passed, the lock
check among them) and at 900 MHz (run s12, 28 passed), each with `--record`
(`runs/signoff.csv`), and the project's checks passed on the base (channel
density placed and final, floorplan, clock tree at three corners and at
both grades, SLVT share, scan shift, four-state reset, memory clock, spare
pool). The ECO revision's two recorded runs had not ended at landing, and
no run with the release bars (`--release`) was made.

Closed in this release:

- Both grades' constraints from one source, four sign-off configurations on
  one build, the 900 MHz early run in CI and the views per mode and grade.
- The 900 MHz grade's paths were read by class before any change (run t01):
  one class failed, the half-period path from the core reset synchronizer
  to the AXI4-Lite readies (-0.7 ps at global route); the issue loop kept
  +175 ps. Fixed in the layout alone (runs t02, t03): no RTL, macro or pin
  changed and no stage was added.
- A new placed DEF at 0.66 or below (0.627), `core_clk` insertion within
  350 ps (345.8 ps), the released outline (45,069.7 um2; run t04).
- The ECO bench's two meeting cases (a clear of both STATUS bits with a
  faulting scatter in either cycle of the clear, and `rst_axil_n` falling
  in the clear's own `clk_axil` cycle) are specified in the interface
  specification and pass in the ECO revision's bench.
- ECO B's cones as groups with their reset off the readies' path, held
  routes off the clock wires' neighbouring tracks, and the touched count
  held to the goal by `make eco-diff` (run e05, on the 1.3 base: drive
  buffers 9 to 3, setup back to the base's, hold +3.0 to +3.8 ps).

Open, or listed as weaknesses:

- The ECO revision's recorded runs at both grades and all four release-bar
  runs of release 1.4 were not completed (above). The dev build's runs at 800 and 900 MHz were lost to
  the kernel's memory limit when more than two sign-off runs overlapped;
  two runs of seven threads each use up to 44 GB.
- Global-route overflow 503 tracks against 427 (run t04): over queue
  SRAM 1 on M6 and in the channels beside the queue SRAM pairs on M3 and
  M5. It depends on the router's thread count at its stop (1,563 tracks at
  8 threads and 347 at 7 on one placement). Detailed routing is clean.
- The ECO stages on the final base touch 184 nets; the goal `nets_rerouted`
  typed in `signoff/gsu_eco_revision.toml` is 196 (the count on an earlier
  base of this release), so `make eco-diff` fails on the release build until
  the goal is typed again.
- ECO A's cost at 900 MHz was measured on an earlier base of this release
  with the sign-off's parasitics: its path from `cur_scatter_q` to the
  tracker's slot-free flags kept +29.1 ps against the base's worst +45.5 ps,
  a cost of 16.4 ps against the limit of 20 ps. It is not measured on the
  release build.
- The held route's filter of violations against the clock strips takes
  some 15 minutes on the base's 484,655 held-wire violations.
- `core_clk` insertion keeps 4.2 ps to its limit, and the readies' path a
  few tens of picoseconds at 900 MHz; both rest on clock tree placement
  that is not fixed by script.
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
(about 18 minutes in all).

Other targets:

| Target | Does |
|---|---|
| `make signoff` | Both revisions from a clean checkout to GDS and views, then the sign-off command on four configurations (each revision at 800 and 900 MHz), `SIGNOFF_RUNS` side by side with `SIGNOFF_THREADS` threads each, and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make path-classes` | Setup endpoints of a saved stage by path class at a grade's constraints (`CLASS_STAGE`, `CLASS_SDC`) |
| `make finish`, `make views` | Base GDS; its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade, scan chain order, spare-cell list) in `build/flow/views/` |
| `make eco`, `make eco-views` | ECO stages A and B in metal only on the base's spares, each routed with every other wire held; the ECO revision's views in `build/flow/views_eco/` |
| `make eco-src`, `eco-synth` | The patched copy of RTL, bench and model in `build/eco/src`, and its synthesis |
| `make eco-diff`, `eco-checks` | Cells, supply wiring, clock nets, nets and layers changed by each ECO stage; the own checks on the ECO revision |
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
