# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 at 800 MHz,
with 63,322 synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken
bits, status and event counters. It is delivered in two revisions: the base,
and the ECO revision, which adds two late changes to the routed base (ECO A,
a scatter's line request waits for two credits; ECO B, a sticky status bit
for a gather that faults above its first active element).

![Layout of the base, run r17: macros, pins and clock trees](doc/gsu_layout.png)

The layout above is the base (run r17): four queue SRAMs in facing pairs
along the south edge, sixteen lane banks across the middle, the L1 pins on
the north edge and the clock trees from the south end of the east edge. The
ECO revision adds 41 cells to it and removes 5.

## Release 1.0

Release 1.0 is commit fe8ecb4. Its RTL, patches, scripts and sign-off
configurations are those of commit 04b2224; the commits after it change only
documents. It is rebuilt and signed off again by `make signoff` in a clean
checkout of that commit. The figures below come from two recorded sign-off
runs from clean checkouts, s03 for the base (commit a234faf) and s04 for the
ECO revision (commit cf5812a), and `signoff run --release` then passed on
each configuration: the base at commit cf5812a (its configuration, RTL,
bench and flow are unchanged up to 04b2224) and the ECO revision at commit
04b2224. Every rebuild gave the databases of runs r17 and e01 bit for bit.

## Targets and results

Sign-off figures come from the sign-off command's runs named in each column;
the rest from the project's own checks in the same runs.

| Target | Limit | Base (s03) | ECO revision (s04) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +54.8 ps | +45.9 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +8.8 ps | +8.7 ps |
| `core_clk` insertion delay / skew (SS) | <= 350 ps / 80 ps | 319 ps / 43 ps | 319 ps / 43 ps |
| `axil_clk` insertion delay / skew (SS) | <= 420 ps / 80 ps | 304 ps / 3 ps | 304 ps / 3 ps |
| Port budgets, clock slew, capacitance | sign-off limits | met | met |
| SLVT share of cells | <= 25% | 6.83% | 6.83% |
| Outline: die area (goal) | <= 45,070 um2 | 45,069.7 um2, core 293.76 x 146.88 um | same outline |
| Starting utilization, 2:1 outline | 46% | 46.04% (floorplan from the frozen netlist) | same floorplan |
| Placed utilization (measurement) | none | 52.09% with taps (r17) | 52.10% (sign-off) |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail (estimate) | <= 3% | 1.89% | 1.89% |
| Line rate, sustained workload | 100% | 100% | 100% |
| First request after an idle accept | <= 6 cycles | 5 cycles | 5 cycles |
| Planned size | about 50,000 cells (estimate), corrected to the frozen netlist's 63,322 | 63,322 synthesized, 93,024 placed | 63,657 synthesized from the patched RTL, 93,060 placed |
| Cells added / instances moved per ECO | < 150 / <= 1% | | ECO A 1 / 0; ECO B 40 (5 removed) / 0 |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations |
| Equivalence of the final netlist | proved | proved to the RTL | proved to the patched RTL |
| Channel density, worst vertical cut | <= 0.70 | 0.658 | 0.668 (final DEF) |
| Scan shift through 17 chains | no mismatch | 21,040 flops, none | 21,041 flops, none |
| Mutants caught (sign-off bars 26/30, 14/20) | | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## What is closed and what is open

Both revisions are signed off. The base ended in SIGNOFF PASS in run s03
(27 checks passed) and the ECO revision in run s04 (28 passed), each built
from a clean checkout with every project check passing in the same pass:
scan shift through all 17 chains, the four-state reset check, clock
insertion and skew at three corners, SLVT share, floorplan and utilization,
channel density, and for the ECO revision the instance check of each stage.
The release runs passed on both configurations (SIGNOFF PASS with the
release bars, the recorded figures within 2%). Both revisions are proved
equivalent to their own RTL by the sign-off command's equivalence and RTL
checks. No sign-off item is pending, so `signoff/pending` does not exist.

The late changes are ECO stages on the base's routed database
(`flow/eco_a.tcl`, `flow/eco_b.tcl`), with the RTL, bench and model changes
as patches in `eco/` that `make` applies to a copy. ECO A adds one cell and
ECO B forty (five dead gates removed); no placed instance moved; pins,
SRAMs, clock tree and power grid are unchanged, and the new flop joined an
existing clock leaf and scan chain. The run records are in `runs/`
(e01 for the stages, s03 and s04 for the sign-off runs).

Still open, or listed as weaknesses:

- One mutant survives in the sign-off command's check: the capture of a
  counter's bits 47 to 32 at a read of EVENT_n_LO, which needs a count above
  2**32. `make bench-carry` presets a counter below the carry through the RTL
  hierarchy and kills it, but the command's mutant runs flatten the
  hierarchy and cannot use that bench.
- The power, the IR drop and the SRAM path delays rest on the SRAMs'
  typical-only Liberty views and assumed macro powers, so they are estimates.
- The equivalence checker named in `tools/README.rst` leaves the routed ECO
  netlist undecided (it proves the routed base); the sign-off command's
  equivalence and RTL checks prove both.
- The simulators model no metastability, so the edge-3 case of a metastable
  reset synchronizer is not simulated; the Murphi models are cut down (two
  lanes, two tags in the pipeline model, at most three credits); the AXI
  readies' core-reset gating is a half-period path that depends on the reset
  synchronizer sitting near the east edge.
- The ECO bench does not cover a clear of both STATUS bits meeting a
  faulting scatter in the same cycle, nor `rst_axil_n` falling inside the
  clear's own `clk_axil` cycle.
- The placed design holds 18,220 hold buffers, half of them on scan-in
  pins; the design specification, section 11, breaks them down as the start
  of an area recovery after the release.
- The routed ECO revision moves setup slack from +54.8 to +45.9 ps, because
  ECO A's gate lies on issue-loop paths; it stays positive at every corner.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's function checks on both revisions (lock,
design description, bench, and for the base coverage and mutants), the
counter carry bench, the flow through global placement with its placement
checks and the equivalence proof of the placed netlist, the sign-off
command's early run on the placed design, and the floorplan check.

Other targets:

| Target | Does |
|---|---|
| `make signoff` | Both revisions from a clean checkout to GDS and views, the sign-off command on each configuration and the project's own checks on each; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make finish`, `make views` | Base GDS; its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/flow/views/` |
| `make eco`, `make eco-views` | ECO stages A and B on the base's routed database; the ECO revision's views in `build/flow/views_eco/` |
| `make eco-src`, `eco-synth` | The patched copy of RTL, bench and model in `build/eco/src`, and its synthesis |
| `make eco-diff`, `eco-checks` | Instances added, removed and moved by each ECO stage; the own checks on the ECO revision |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | One stage each, saved as a database and a DEF; a stage is redone when the content of its inputs changes |
| `make bench`, `bench-carry` | The base testbench's nine runs in Verilator, and the counter carry bench |
| `make model` | The Murphi models of the L1 link and the issue pipeline (outside CI) |
| `make checks`, `placed_breakdown` | The project's own checks on the routed base; the placed design by kind |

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
