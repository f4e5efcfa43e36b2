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

![Layout of the release 1.2 base, run s07: macros, pins, clock trees and the shaded placement regions](doc/gsu_layout.png)

The layout above is the release 1.2 base (run s07): four queue SRAMs in
facing pairs along the south edge, sixteen lane banks across the middle, the
L1 pins on the north edge and the clock trees from the south end of the east
edge. The shaded boxes are the placement regions: each half's lanes, the
operation queue low and wide in the west middle band, the issue loop beside
it, the tracker at the east end of the south band and the registers at the
east edge; the unshaded strip in the north band is left to logic that
serves both halves. The ECO revision adds 39 cells to it and removes 4.

## Releases

Release 1.2 closes the channel density of both revisions with the function,
pins, outline, macros and their places, clocks, constraints, netlist and
testbench of release 1.1. The standard cells are placed first inside the
floorplan's regions and then again freely from there, the column of the two
centre lane banks is held to a lower density, and the scan chains are
stitched after placement; the channel-density check counts a cut that runs
between two abutting macros as blocked, and runs on the final DEF as well.
The routed hold repair now extracts as sign-off does. Release 1.2 is commit
0a9542d in RTL, patches, scripts and sign-off configurations; the commits
after it change documents and run records. Its figures come from a clean
checkout of commit 1b9e28d with an empty build folder, in which the base
was built and signed off (run s07); the ECO stages were then fixed in
0a9542d (a scan path through a hold buffer, run e03), which changes nothing
of the base's build, and the ECO revision was rebuilt and signed off in the
same clone at that commit (run s08).

Release 1.1 is commit f93e3fd (figures from runs s05 and s06) and release
1.0 is commit fe8ecb4 (runs s03 and s04). Each is rebuilt and signed off
again by `make signoff` in a clean checkout of its commit.

## Targets and results

Sign-off figures come from the sign-off command's runs named in each column;
the rest from the project's own checks on the same build. Power figures rest
on the SRAMs' typical-only views and the limits' assumed macro powers, so
they are estimates. Release 1.0's figures are in runs s03 and s04.

| Target | Limit | Base 1.1 (s05) | Base 1.2 (s07) | ECO 1.1 (s06) | ECO 1.2 (s08) |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +64.7 ps | +66.4 ps | +1.0 ps | +57.3 ps |
| Hold, FF, 8 ps uncertainty, both modes | slack >= 0 | +1.6 ps | +5.0 ps | +1.6 ps | +5.0 ps |
| ECO A's cost in setup against its base (goal of release 1.2) | <= 20 ps | | | 63.7 ps | none on its paths; revision 9.1 ps below the base (e03) |
| `core_clk` insertion / skew (SS), memory pins among the sinks | <= 350 ps / 80 ps | 342 / 45 ps | 342 / 30 ps | 342 / 45 ps | 342 / 30 ps |
| `axil_clk` insertion / skew (SS) | <= 420 ps / 80 ps | 314 / 3 ps | 331 / 2 ps | 314 / 3 ps | 331 / 2 ps |
| Power on the workload, TT | <= 70 mW | 45.5 mW | 45.4 mW | 45.5 mW | 45.4 mW |
| Hold buffers | <= 9,110 | 4,898 | 4,054 | 4,895 (e02) | 4,054 (none added) |
| Placed cells without taps | < 93,024 | 79,650 | 78,934 | 79,682 | 78,969 |
| Cell area without macros | none | 13,456 um2 | 13,280 um2 | 13,459 um2 | 13,283 um2 |
| Global-route overflow / routed wire length | none | 276 tracks / 996 mm | 427 tracks / 992 mm | n/a / 998 mm | n/a / 993 mm |
| Port budgets, clock slew, capacitance | sign-off limits | met | met | met | met |
| SLVT share of cells | <= 25% | 5.28% | 5.70% | 5.28% | 5.69% |
| Outline: die area, starting utilization 2:1 | <= 45,070 um2, 46% | 45,069.7 um2, 46.04% | same | same | same |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail (estimate) | <= 3% | 0.57% | 0.53% | 0.57% | 0.53% |
| Line rate / first request | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 |
| Cells added / instances moved per ECO | < 150 / <= 1% | | | A 2 / 0; B 37 (7 removed) / 0 | A 2 / 0; B 37 (4 removed) / 0 |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Equivalence of the final netlist | proved | proved | proved | proved | proved |
| Channel density, worst vertical cut, placed DEF | <= 0.70 | **0.765, miss** | 0.662 | | |
| Channel density, worst vertical cut, final DEF | <= 0.70 | **0.803, miss** | 0.681 | **0.804, miss** | 0.681 |
| Scan shift through 17 chains | no mismatch | 21,040 flops | 21,040 flops | 21,041 flops | 21,041 flops |
| Memory clock pulses on the workload | each pin exactly in its enabled cycles | 36 pins | 36 pins | 36 pins | 36 pins |
| Mutants caught (sign-off bars 26/30, 14/20) | | 30 / 19 | 30 / 19 | 30 / 19 | 30 / 19 |
| Verdict of the sign-off command | SIGNOFF PASS | PASS | PASS | PASS | PASS |

## What is closed and what is open

The sign-off command gives SIGNOFF PASS on both revisions of release 1.2:
the base in run s07 (27 checks passed) and the ECO revision in run s08
(28 passed), each with `--record` from a clean checkout, and each
again with the release bars (`signoff run --release`) on the same build
(base: 28 passed; ECO revision: 29 passed; each record within 2%, 20 of
20). `runs/signoff.csv` holds their figures, and CI (`.ci/run`) passes in
15 minutes. Every project check passes on both revisions: channel density on the placed and the final
DEF, scan shift through all 17 chains, the memory clock check, the
four-state reset check, clock insertion and skew at three corners, SLVT
share, floorplan and utilization, the counter carry bench and the ECO
instance checks. The design is therefore signed off by the command and by
the project's own checks, and no row stands in `signoff/pending`.

Every target of release 1.2 is met: channel density 0.662 on the base's
placed DEF and 0.681 on both final DEFs against 0.70 (1.1: 0.765, 0.803 and
0.804), power 45.4 mW against 70 mW, 4,054 hold buffers against 9,110,
78,934 placed cells against 93,024, clock insertion and skew with the 36
memory pins among the sinks within 350 ps and 80 ps, hold at least 0 in
both modes, and ECO A's cost in setup within 20 ps.

Still open, or listed as weaknesses:

- The placement of the base reads 0.662 at the cut at 184.16 um, 8 nets
  over the 0.66 at which a placement was to be accepted to leave room for
  the rise to the final DEF. The measured rise of this flow there is 71
  nets, and the final DEFs of both revisions read 0.681 (run r19). The
  placement with the memory clock gates fixed beside their macros reads
  0.636.
- Global-route overflow rose from 276 to 427 tracks with the new placement;
  the router still finishes with 0 violations and 0.5% less wire (run r19).
- The ECO revision's first pass broke chain 7 in scan shift: ECO A had moved
  a hold buffer on the chain's path onto its gated net. The ECO stage now
  leaves loads that lead only to scan inputs alone (runs e03, s08). The
  sign-off command traces no chain, so only the project's scan shift saw it.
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
| [doc/design_review.rst](doc/design_review.rst) | Review findings (DR, SR, ER, RR, PR) and their cover |
| [doc/verification.rst](doc/verification.rst) | Testbench, runs and results |
| [doc/model_check.rst](doc/model_check.rst) | Model checking of the L1 link and the issue pipeline |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| [runs/](runs/) | Run table, sign-off figures and a record of each deciding run |
