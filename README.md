# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 at 800 MHz,
with 63,312 synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken
bits, status and event counters. It is delivered in two revisions: the base,
with a pool of spare cells, and the ECO revision, which makes two late
changes on those spares in metal only (ECO A, a scatter's line request waits
for two credits; ECO B, a sticky status bit for a gather that faults above
its first active element).

![Layout of the release 1.3 base, run s09: macros, pins, clock trees, the placement regions and the spare clusters](doc/gsu_layout.png)

The layout above is the release 1.3 base (run s09): four queue SRAMs in
facing pairs along the south edge, sixteen lane banks across the middle, the
L1 pins on the north edge and the clock trees from the south end of the east
edge. The large boxes are the placement regions: each half's lanes, the
operation queue low and wide in the west middle band, the issue loop beside
it, the tracker at the east end of the south band and the registers at the
east edge. The small boxes are the 117 clusters of spare cells, one on each
point of a 20 um grid and three larger ones in the issue, tracker and east
edge regions. The ECO revision reconnects 75 of the spares and changes
only metal and via layers.

## Releases

Release 1.3 puts a pool of 3,828 spare cells into the base and makes the
ECO revision in metal only, on those spares: both changes add, remove,
move and resize no cell, and route again only the 195 nets that they
touch, with every other wire held. It keeps the function, frozen RTL, pins,
outline, macros and their places, clocks, constraints, limits and testbench
of release 1.2. The west queue pair's read registers get a placement
region above the pair's pin channel, which takes most of the global
route's overflow off SRAM 1, and every input port keeps a buffer after the
tree stage's hold repair. Release 1.3 is commit ce2bea1 in RTL, patches,
scripts and sign-off configurations; the commits after it change documents
and run records. Its figures come from one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of that commit with an empty build
folder, placed beside the locked limits so that the command's lock check
ran (runs s09 and s10), and from `signoff run --release` on both
configurations of the same build.

Release 1.2 is commit 0a9542d (runs s07 and s08), release 1.1 commit
f93e3fd (runs s05 and s06) and release 1.0 commit fe8ecb4 (runs s03 and
s04); their ECO stages add new cells. Each is rebuilt and signed off again
by `make signoff` in a clean checkout of its commit.

## Targets and results

Sign-off figures come from the sign-off command's runs named in each column;
the rest from the project's own checks on the same build. Power figures rest
on the SRAMs' typical-only views and the limits' assumed macro powers, so
they are estimates.

| Target | Limit | Base 1.2 (s07) | Base 1.3 (s09) | ECO 1.2 (s08) | ECO 1.3 (s10) |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +66.4 ps | +47.3 ps | +57.3 ps | +36.3 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +5.0 ps | +3.8 ps | +5.0 ps | +3.0 ps |
| ECO A's cost in setup against its base | <= 20 ps | | | none on its paths (+146.7 ps) | none on its paths (+115.4 ps) |
| `core_clk` insertion / skew (SS), memory pins and spare flops among the sinks | <= 350 ps / 80 ps | 342 / 30 ps | 336 / 38 ps | 342 / 30 ps | 336 / 38 ps |
| `axil_clk` insertion / skew (SS) | <= 420 ps / 80 ps | 331 / 2 ps | 321 / 3 ps | 331 / 2 ps | 322 / 3 ps |
| Power on the workload, TT | <= 70 mW | 45.4 mW | 45.6 mW | 45.4 mW | 45.6 mW |
| Hold buffers | <= 9,110 | 4,054 | 3,925 | 4,054 (none added) | 3,925 (none added) |
| Placed cells without taps, spares counted | < 93,024 | 78,934 | 82,663 | 78,969 | 82,663 |
| Cell area without macros | none | 13,280 um2 | 13,638 um2 | 13,283 um2 | 13,638 um2 |
| Spare pool: cells / area | <= 3% of the cell area | none | 3,828 / 330.6 um2 (2.42%) | none | 75 used |
| Farthest free point from a spare cluster | about 15 um | | 14.4 um | | |
| Global-route overflow | <= 427 tracks (1.3) | 427 tracks | 312 tracks | n/a | n/a (held routing) |
| Routed wire length | none | 992 mm | 995 mm | 993 mm | 996 mm |
| Cells added / removed / resized / moved by the ECOs | 1.3: 0 / 0 / 0 / 0 | | | 39 / 4 / 0 / 0 | 0 / 0 / 0 / 0 |
| Spares used by the ECOs | < 150 | | | | 75 (A 2, B 73) |
| Nets routed again by the ECOs | nets the patches touch | | | n/a | 195 of 195 |
| Supply wiring, clock tree, scan chains of the ECO revision | unchanged | | | chain 1 grew by one flop | unchanged |
| Port budgets, clock slew, capacitance | sign-off limits | met | met | met | met |
| SLVT share of cells | <= 25% | 5.70% | 5.79% | 5.69% | 5.79% |
| Outline: die area, starting utilization 2:1 | <= 45,070 um2, 46% | 45,069.7 um2, 46.04% | same | same | same |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail (estimate) | <= 3% | 0.53% | 0.63% | 0.53% | 0.63% |
| Line rate / first request | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Equivalence of the final netlist | proved | proved | proved | proved | proved |
| Channel density, worst vertical cut, placed DEF | <= 0.70 | 0.662 | 0.655 | | |
| Channel density, worst vertical cut, final DEF | <= 0.70 | 0.681 | 0.670 | 0.681 | 0.670 |
| Scan shift through 17 chains | no mismatch | 21,040 flops | 21,174 flops | 21,041 flops | 21,174 flops |
| Memory clock pulses on the workload | each pin exactly in its enabled cycles | 36 pins | 36 pins | 36 pins | 36 pins |
| Mutants caught (sign-off bars 26/30, 14/20) | | 30 / 19 | 30 / 19 | 30 / 19 | 30 / 19 |
| Verdict of the sign-off command | SIGNOFF PASS | PASS | PASS | PASS | PASS |

## What is closed and what is open

The sign-off command gives SIGNOFF PASS on both revisions of release 1.3
from one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
ce2bea1 beside the locked limits: the base in run s09 (28 checks passed,
the lock check among them) and the ECO revision in run s10 (29 passed,
with its frozen table of the base's layers and 195 of 195 nets routed
again). Each passed again with the release bars (`signoff run --release`) on the same build (base: 29 passed; ECO revision: 30 passed; each record within 2%, 20 of 20). `runs/signoff.csv` holds their figures, `signoff
lock` passes in the project checkout, and CI (`.ci/run`) passes in about 13
minutes. Every project check passes on both revisions: channel density on
the placed and the final DEF, the spare pool, the metal-only comparisons,
scan shift through all 17 chains, the memory clock check, the four-state
reset check, clock insertion and skew at three corners, SLVT share,
floorplan and utilization, the counter carry bench and the placed
breakdown. The design is therefore signed off by the command and by the
project's own checks, and no row stands in `signoff/pending`.

Every target of release 1.3 is met: the pool within 2.42% of the cell
area, both changes in metal only on 75 spares with the clock tree and the
chains unchanged, ECO A without setup cost, setup and hold positive in both
modes on both revisions, channel density 0.655 and 0.670 on the base's
placed and final DEFs and 0.670 on the ECO revision's, power 45.6 mW,
3,925 hold buffers, 82,663 placed cells, clock insertion and skew within
350 ps and 80 ps with the 36 memory pins and 132 spare flops among the
`core_clk` sinks, and global-route overflow 312 tracks against 427.

The frozen table of the ECO revision up to release 1.2 held only the
ports, pins, pin order, outline and clock tree (the run record s08 also
named the SRAMs, the power grid and the placement, which its keep list did
not name; ECO B of 1.2 removed four cells). Since release 1.3 the table
also holds the base's layers (every cell in its place at its size, fill
and SRAMs included), and the project's `metal_diff` shows the supply nets'
special wiring equal in both DEFs and lists the metal and via layers that
changed: M1 to M7 and VIA12 to VIA67, on the 195 touched nets only
(run e04).

Still open, or listed as weaknesses:

- ECO B's cones take the core reset synchronizer's output as their
  synchronous reset, which adds load to that net and lowers the revision's
  worst setup, on the half-period path to `axil_wready`, by 11.0 ps to
  +36.3 ps. The new wires beside the clock nets move the mean clock arrival
  by 1.1 ps, and hold on input-port paths falls from +3.8 to +3.0 ps (run
  e04).
- The patch cells are assigned to spares by distance; ECO B's cone gates
  stand near the registers that they connect, which lie far apart, so nine
  of its nets need a spare BUFx4 for drive.
- Base setup fell from +66.4 to +47.3 ps with the new placement of the
  queue's read path; every corner stays positive.
- The spare pool is 4.63% of the placed cells (plan: about 2%), because
  every gate input has its own tie within four inputs; its area share is
  2.42%.
- The global route's overflow depends on the router's thread count at its
  stop (425 tracks at 4 threads, 487 at 8 on one placement, record m03);
  the release figure is the flow's, at 8 threads.
- An earlier clock at the `l1_rsp_` registers, which have the setup room
  and, for 399 of them, 20 ps of hold slack on the paths that they launch,
  was measured and not built (run r18).
- One mutant survives in the sign-off command's check: the capture of a
  counter's bits 47 to 32 at a read of EVENT_n_LO, which needs a count above
  2**32. `make bench-carry` presets a counter below the carry through the RTL
  hierarchy and kills it, but the command's mutant runs flatten the
  hierarchy and cannot use that bench.
- The power, the IR drop and the SRAM path delays rest on the SRAMs'
  typical-only Liberty views and assumed macro powers, so they are estimates.
- The equivalence checker named in `tools/README.rst` left the routed ECO
  netlist of release 1.0 undecided; the sign-off command's equivalence and
  RTL checks prove both revisions.
- The simulators model no metastability, so the edge-3 case of a metastable
  reset synchronizer is not simulated; the Murphi models are cut down (two
  lanes, two tags in the pipeline model, at most three credits); the AXI
  readies' core-reset gating is a half-period path that depends on the reset
  synchronizer sitting near the east edge.
- The ECO bench does not cover a clear of both STATUS bits meeting a
  faulting scatter in the same cycle, nor `rst_axil_n` falling inside the
  clear's own `clk_axil` cycle.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's function checks on both revisions (lock,
design description, bench, and for the base coverage and mutants), the
counter carry bench, the flow through global placement with its placement
checks and the equivalence proof of the placed netlist, the sign-off
command's early run on the placed design, the floorplan check, and the
memory clock check on the placed netlist with its bad case (about 13
minutes in all).

Other targets:

| Target | Does |
|---|---|
| `make signoff` | Both revisions from a clean checkout to GDS and views, then the sign-off command and the project's own checks on the two side by side; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make finish`, `make views` | Base GDS; its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chain order, spare-cell list) in `build/flow/views/` |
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
`signoff/gsu_eco.toml` (ECO revision, with its frozen table of the base's
layers, ports, pins, pin order, outline and clock tree against the base's
final DEF); both include the locked `signoff/gsu.limits.toml`. The
ECO patches are in `eco/`.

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
