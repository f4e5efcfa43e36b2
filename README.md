# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 at 800 MHz,
with 63,000 synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken bits
and event counters.

![Layout of run r17: macros, pins and clock trees](doc/gsu_layout.png)

The layout above is run r17: four queue SRAMs in facing pairs along the south
edge, sixteen lane banks across the middle, the L1 pins on the north edge and
the clock trees from the south end of the east edge.

## Targets and results

The figures below come from commit c06950b (layout of run r17, RTL frozen at
commit 71be070). Sign-off figures are from the full sign-off run s02 on that
layout; the rest are from the project's own checks on the same files, and the
bench figures from the same run's RTL simulation.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, OCV 5%, 35 ps uncertainty, both modes | slack >= 0 | +54.8 ps (SS), +92.0 ps (TT), +109.5 ps (FF) | met |
| Hold at FF and TT, 8 ps uncertainty, both modes | slack >= 0 | +8.8 ps (FF), +17.8 ps (TT), +24.5 ps (SS) | met |
| `core_clk` insertion delay, worst corner (SS) | <= 350 ps | 319 ps | met |
| `axil_clk` insertion delay (SS) | <= 420 ps | 304 ps | met |
| Clock skew (SS, `core_clk` / `axil_clk`) | <= 80 ps | 43 ps / 3 ps | met |
| Port budgets, clock slew, capacitance | sign-off limits | all within; clock-pin slew 41.5 ps (TT, limit 60), port register skew 19.5 ps | met |
| SLVT share of cells | <= 25% | 6.8% | met |
| Starting utilization, 2:1 outline | 46% | 47.9%, core 293.8 x 146.9 um | met |
| Signal routing layers | M1 to M7 | M2 to M7, supply straps up to M9 | met |
| Static IR drop per rail | <= 3% | 1.89% (13.2 mV, VDD at a lane bank), estimate | met |
| Line rate, sustained workload | 100% | 100% | met |
| First request after an idle accept | <= 6 cycles | 5 cycles | met |
| Planned size | about 50,000 cells | 63,322 synthesized, 93,024 placed | over estimate |
| DRC, LVS, routing, antennas | clean | 0 router violations, DRC and LVS clean; the kit has no antenna rules | met |
| Equivalence, netlist to RTL | proved | proved (final to synthesized, final to RTL) | met |
| Channel density, worst vertical cut | <= 0.70 | 0.658 | met |
| Scan shift through 17 chains | no mismatch | 21,040 flops, none | met |

## What is closed and what is open

The base revision is signed off: the full sign-off run s02 on the layout of
run r17 ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and every project check passed
on the same files. Its figures are recorded in `runs/signoff.csv`, and
`runs/s02_signoff_r17.rst` holds the report's lines.

Still open:

- The two late changes of the specification (ECO A, the credit reservation
  for gathers, and ECO B, the sticky fault-order status bit) are not yet
  implemented. The base keeps the room that the plan gives them: the credit
  counter's second thermometer bit is a flop beside the issue condition, and
  STATUS bit 2 is reserved.
- The size is over the plan's estimate of about 50,000 cells (63,322
  synthesized, 93,024 placed with scan, clock tree and about 15,000 hold
  buffers by the counts of runs r15 and r16), inside the limit of 100,000;
  the counts by unit are in the design specification, section 11.
- The power, the IR drop and the SRAM path delays rest on the SRAMs'
  typical-only Liberty views and assumed macro powers, so they are estimates.
- One mutant survives: the capture of a counter's bits 47 to 32, which no
  short run can reach (above 2**32 events).

No sign-off item is pending, so `signoff/pending` does not exist.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's function checks (lock, design description,
bench, coverage, mutants), the flow through global placement with its
placement checks and the equivalence proof of the placed netlist, the
sign-off command's early run on the placed design, and the floorplan check.
It takes about 7 minutes on 8 cores.

Other targets:

| Target | Does |
|---|---|
| `make signoff` | Builds from a clean checkout to GDS, runs the sign-off command on every check and the project's own checks |
| `make finish`, `make views` | GDS; hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | One stage each, saved as a database and a DEF; a stage is redone when the content of its inputs changes |
| `make bench` | The testbench's nine runs in Verilator |
| `make model` | The Murphi models of the L1 link and the issue pipeline (outside CI) |
| `make checks` | The project's own checks on the routed design |

## Tools

The build needs the sign-off command `signoff` (version 1.6d), whose verdict
SIGNOFF PASS alone counts as signed off; OpenROAD-flow-scripts with the ASAP7
platform; Verilator; Python 3; and rumur for `make model`. Synthesis, the
router, the simulator and the equivalence checker, their versions and the
step each runs are given in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Design specification: pipeline, units, memories, clocks, resets, floorplan, power, budgets, scan, size, freeze |
| [doc/interface.rst](doc/interface.rst) | Interface specification: ports, registers, reset rules and ordering outcomes |
| [doc/integration.rst](doc/integration.rst) | Integration notes |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and their cover |
| [doc/verification.rst](doc/verification.rst) | Testbench, runs and results |
| [doc/model_check.rst](doc/model_check.rst) | Model checking of the L1 link and the issue pipeline |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| [runs/](runs/) | Run table and a record of each deciding run |
