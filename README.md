# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 at 800 MHz,
with 63,312 synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken
bits, status and event counters. It is delivered in two revisions: the base,
and the ECO revision, which adds two late changes to the routed base (ECO A,
a scatter's line request waits for two credits; ECO B, a sticky status bit
for a gather that faults above its first active element).

![Layout of the release 1.1 base, run s05: macros, pins and clock trees](doc/gsu_layout.png)

The layout above is the release 1.1 base (run s05): four queue SRAMs in
facing pairs along the south edge, sixteen lane banks across the middle, the
L1 pins on the north edge and the clock trees from the south end of the east
edge. The ECO revision adds 39 cells to it and removes 7.

## Releases

Release 1.1 recovers power and area in both revisions with the function,
pins, outline, floorplan, limits and testbench of release 1.0. Each memory
clock pin is gated by its port's enable, which takes the workload power from
114.5 to 45.5 mW, and the hold buffers are repaired at their causes (chain
order after the clock tree, the kit's delay cells, a hold repair on the
routed design), which takes them from 18,220 to 4,898 and the placed cells
from 93,024 to 79,650. Release 1.1 is commit f93e3fd in RTL, patches,
scripts and sign-off configurations; the commits after it change documents,
run records and the reason text of `signoff/pending`, and `make signoff` in
a clean checkout rebuilds it. Its figures come from commit eafc0ae for the base
(run s05) and commit f93e3fd for the ECO revision (run s06), each built from
a clean checkout with an empty build folder. The release bars (`signoff
run --release`) then passed on both configurations on the same build: the
base with 28 checks passed and the ECO revision with 29, each with its
record within 2% (runs s05 and s06).

Release 1.0 is commit fe8ecb4. Its RTL, patches, scripts and sign-off
configurations are those of commit 04b2224; the commits after it change only
documents. It is rebuilt and signed off again by `make signoff` in a clean
checkout of that commit, and its figures are those of runs s03 and s04.

## Targets and results

Sign-off figures come from the sign-off command's runs named in each column;
the rest from the project's own checks on the same build. Power figures rest
on the SRAMs' typical-only views and the limits' assumed macro powers, so
they are estimates.

| Target | Limit | Base 1.0 (s03) | Base 1.1 (s05) | ECO 1.0 (s04) | ECO 1.1 (s06) |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +54.8 ps | +64.7 ps | +45.9 ps | +1.0 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +8.8 ps | +1.6 ps | +8.7 ps | +1.6 ps |
| `core_clk` insertion / skew (SS), memory pins among the sinks in 1.1 | <= 350 ps / 80 ps | 319 / 43 ps | 342 / 45 ps | 319 / 43 ps | 342 / 45 ps |
| `axil_clk` insertion / skew (SS) | <= 420 ps / 80 ps | 304 / 3 ps | 314 / 3 ps | 304 / 3 ps | 314 / 3 ps |
| Power on the workload, TT (goal of release 1.1) | <= 70 mW | 114.5 mW | 45.5 mW | 114.5 mW | 45.5 mW |
| Hold buffers (release 1.1) | <= 9,110 | 18,220 | 4,898 | 18,220 | 4,895 (e02) |
| Placed cells without taps (release 1.1) | < 93,024 | 93,024 | 79,650 | 93,060 | 79,682 |
| Cell area without macros | none | 14,466 um2 | 13,456 um2 | 14,469 um2 | 13,459 um2 |
| Port budgets, clock slew, capacitance | sign-off limits | met | met | met | met |
| SLVT share of cells | <= 25% | 6.83% | 5.28% | 6.83% | 5.28% |
| Outline: die area (goal) | <= 45,070 um2 | 45,069.7 um2 | 45,069.7 um2 | same | same |
| Starting utilization, 2:1 outline | 46% | 46.04% | 46.04% | same | same |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail (estimate) | <= 3% | 1.89% | 0.57% | 1.89% | 0.57% |
| Line rate / first request | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 |
| Cells added / instances moved per ECO | < 150 / <= 1% | | | A 1 / 0; B 40 / 0 | A 2 / 0; B 37 (7 removed) / 0 |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Equivalence of the final netlist | proved | proved | proved | proved | proved |
| Channel density, worst vertical cut (base placed DEF, ECO final DEF) | <= 0.70 | 0.658 | **0.765, miss** | 0.668 | **0.804, miss** |
| Scan shift through 17 chains | no mismatch | 21,040 flops | 21,040 flops | 21,041 flops | 21,041 flops |
| Memory clock pulses on the workload | each pin exactly in its enabled cycles | | 36 pins | | 36 pins |
| Mutants caught (sign-off bars 26/30, 14/20) | | 30 / 19 | 30 / 19 | 30 / 19 | 30 / 19 |
| Verdict of the sign-off command | SIGNOFF PASS | PASS | PASS | PASS | PASS |

## What is closed and what is open

The sign-off command gives SIGNOFF PASS on both revisions of release 1.1:
the base in run s05 (27 checks passed) and the ECO revision in run s06 (28
passed), each with `--record` from a clean checkout, and `runs/signoff.csv`
holds their figures. The targets of release 1.1 are met: power on the
workload 45.5 mW in both revisions against 70 mW, 4,898 hold buffers against
9,110, 79,650 placed cells against 93,024, hold at least 0 at FF in both
modes, clock insertion and skew with the 36 memory pins among the sinks
within 350 ps and 80 ps. The ECO stages add 2 and 37 cells and move none.

The design is not fully signed off by the project's own rule, because one
of its own checks misses: channel density on the placed base (0.765 against
0.70) and on the ECO revision's final DEF (0.804). Every other project check
passes on both revisions: scan shift through all 17 chains, the memory clock
check, the four-state reset check, clock insertion and skew at three
corners, SLVT share, floorplan and utilization, the counter carry bench and
the ECO instance checks. The miss stands in `signoff/pending`.

Still open, or listed as weaknesses:

- The channel-density check of the placed base misses its limit in release
  1.1 (0.765 against 0.70 at the cut at 144.16 um; 0.658 in 1.0). The same
  flow on the 1.0 RTL gives 0.658 again, so the new netlist's placement
  carries the extra nets; the router finishes with 0 violations. It stands
  in `signoff/pending` (run r18), and no placement fix was tried.
- The hold slack of release 1.1 is thin (+1.6 ps at FF in the base), because
  the routed hold repair aims at 5 ps by the flow's own reading, which the
  sign-off reads about 3 ps lower.
- ECO A costs 63.7 ps of setup on the 1.1 base, which leaves the ECO
  revision +1.0 ps on the path from `credit_q[1]` through the gate to
  `slot_free_q[0]`, because the credit flop stands far from the issue
  condition (runs e02, s06); the next paths have +30 ps.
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
| `make signoff` | Both revisions from a clean checkout to GDS and views, the sign-off command on each configuration and the project's own checks on each; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make finish`, `make views` | Base GDS; its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chain order) in `build/flow/views/` |
| `make eco`, `make eco-views` | ECO stages A and B on the base's routed database; the ECO revision's views in `build/flow/views_eco/` |
| `make eco-src`, `eco-synth` | The patched copy of RTL, bench and model in `build/eco/src`, and its synthesis |
| `make eco-diff`, `eco-checks` | Instances added, removed and moved by each ECO stage; the own checks on the ECO revision |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | One stage each, saved as a database and a DEF; a stage is redone when the content of its inputs changes |
| `make bench`, `bench-carry` | The base testbench's nine runs in Verilator, and the counter carry bench |
| `make model` | The Murphi models of the L1 link and the issue pipeline (outside CI) |
| `make checks`, `placed_breakdown` | The project's own checks on the routed base; the placed design by kind |
| `make power_groups`, `hold_paths`, `memory_timing`, `input_registers` | Measurements: sign-off power by group, hold paths by class, the gated memory clocks' timing, room for an earlier clock at input registers |

The sign-off configurations are `signoff/gsu.toml` (base) and
`signoff/gsu_eco.toml` (ECO revision, with its frozen table against the
base's final DEF); both include the locked `signoff/gsu.limits.toml`. The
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
| [doc/design_review.rst](doc/design_review.rst) | Review findings (DR, SR, ER) and their cover |
| [doc/verification.rst](doc/verification.rst) | Testbench, runs and results |
| [doc/model_check.rst](doc/model_check.rst) | Model checking of the L1 link and the issue pipeline |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| [runs/](runs/) | Run table, sign-off figures and a record of each deciding run |
