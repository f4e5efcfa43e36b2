# Figurehead-GSU

Figurehead-GSU is the vector gather/scatter unit of one core of an
out-of-order server CPU. It takes gathers and scatters from the vector
scheduler, forms sixteen element addresses, groups the elements that share a
64-byte line, sends one line request a cycle to the L1 data cache, steers the
returned lines into sixteen lane result banks and writes finished gathers back
to the register file. The block `gsu` is hardened flat in ASAP7 with 63,403
synthesized cells, 20 SRAMs and an AXI4-Lite port for chicken bits, status
and event counters. The base holds a pool of spare cells, and the ECO
revision makes two late changes on them in metal only (ECO A, a scatter's
line request waits for two credits, and ECO B, a sticky status bit for a
gather that faults above its first active element). One netlist is laid out
as two parts: the 2:1 part (45,070 um2, binned at 800 and 900 MHz from one
set of masks) and the dense part (the 3:2 slot of at most 40,500 um2 of a
dense-server core, binned at 800 MHz).

Current release: 1.7, commit 4922e76, whose layouts and sign-off
configurations are those of commit 2501893, on whose build the figures
below were made. It
mends a lost request cycle behind one-cycle holds of the lane stage, lays
out both parts again with that mend, holds the block's share of the
IR-drop limit by a sign-off goal and narrows the timing views' waiver to
pessimism.

![The bases of the 2:1 part and the dense part at release 1.7 (commit 2501893), at one scale](doc/gsu_parts.png)

Bases of the 2:1 part (left) and the dense part (right) at release 1.7,
from `make picture` on the release build of commit 2501893, set side by
side at 0.4 um a pixel by `scripts/layout_pair.py` (`make layout-pair`).

## Targets and results

All figures are release 1.7's, from one build of commit 2501893 with
both parts and both revisions (sign-off runs s27 to s32 with the release
bars, view checks v02). Where the 2:1 part's grades differ, the 800 MHz
figure comes first. Power and IR drop rest on typical-only SRAM views, so
they are estimates. Each release's figures are in
[doc/release_notes.rst](doc/release_notes.rst).

| Target | Limit | 2:1 base (s27, s28) | 2:1 ECO (s29, s30) | Dense base (s31) | Dense ECO (s32) |
|---|---|---|---|---|---|
| Setup slack, SS, OCV 5%, 35 ps uncertainty, both modes, 800 / 900 MHz | >= 0 | +93.3 / +65.3 ps | +92.6 / +64.6 ps | +44.9 ps | +38.0 ps |
| Hold slack, FF, 8 ps uncertainty, both modes | >= 0 | +4.9 ps | +4.9 ps | +3.6 ps | +3.5 ps |
| Port budgets of the grade | met | met | met | met | met |
| Power on the workload, 800 / 900 MHz | <= 70 mW | 45.9 / 51.3 mW | 45.9 / 51.3 mW | 45.7 mW | 45.7 mW |
| Static IR drop, 800 / 900 MHz | <= 2.0% (goal; limit 3%) | 0.51% / 0.56% | 0.51% / 0.56% | 0.74% | 0.74% |
| `core_clk` insertion / skew (SS) | <= 350 ps / 80 ps | 348.9 / 49.7 ps | 349.0 / 49.6 ps | 335.1 / 59.4 ps | 335.2 / 59.3 ps |
| `axil_clk` insertion (SS) | <= 420 ps | 350.2 ps | 350.4 ps | 322.6 ps | 322.9 ps |
| SLVT share of cells | <= 25% | 10.12% | 10.12% | 7.53% | 7.53% |
| Hold buffers | <= 9,110 | 3,789 | 3,789 | 3,524 | 3,524 |
| Placed cells without taps, spares counted | < 93,024 | 82,935 | 82,935 | 81,779 | 81,779 |
| Spare cells | <= 3% of cell area, ~15 um apart | 3,828 | 68 used | 3,208 | 69 used |
| Die | 2:1 part <= 45,070 um2, dense part 3:2 within 1% and <= 40,500 um2 | 45,069.7 um2 | same | 40,422.8 um2, 1.500:1 | same |
| Global-route overflow, first route | <= 427 tracks | 413 | held routing | 343 | held routing |
| Channel density, placed / final DEF | <= 0.66 / 0.70 | **0.674 / 0.705, missed** | **0.707 final, missed** | 0.650 / 0.682 | 0.682 final |
| Line rate / first request | 100% / <= 6 cycles | 100% / 5 | 100% / 5 | 100% / 5 | 100% / 5 |
| Run `rate`: one line request a cycle in each stream | met | met | met | met | met |
| Equivalence, DRC, LVS, routing | clean | clean | clean | clean | clean |
| ECO cells changed / nets routed again, goal | 0 / equal, no clock net | | 0 / 176, goal 176 | | 0 / 173, goal 173 |
| ECO A's setup cost against its base | <= 20 ps | | 17.9 ps at 900 MHz | | 0.0 ps |
| Sign-off command with `--release` | SIGNOFF PASS | PASS (s27, s28) | PASS (s29, s30) | PASS (s31) | PASS (s32) |
| Timing views against flat timing, each port group, mode, grade and corner (v02) | within 5 ps; a listed group to its limit, pessimistic only | PASS; `sch_` input setup +0.2 ps | PASS; +0.1 ps | PASS; `sch_` input setup -5.1 ps, listed | PASS; -5.0 ps, listed |
| View netlist, parasitics and constraints against the final database (v02) | within 0.5 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| Abstract against final DEF and GDS; chain and spare lists against the final netlist and DEF (v02) | exact | PASS | PASS | PASS | PASS |

## What is closed and what is open

Release 1.7 is not signed off. Every configuration of both parts,
revisions and grades gave SIGNOFF PASS with the release bars on one build
(the 2:1 ECO revision at 900 MHz once its record of the new slack was
written, run s30), and the view checks passed on both revisions of both parts,
but the project's channel density check fails on the 2:1 part: its new
placement reads 0.674 at the cut at 160.16 um (limit 0.66) and its final
DEFs 0.705 and 0.707 (limit 0.70). Both rows stand in `signoff/pending`,
and the layout is released from this routed database. The placement
settings tried on the mended netlist (run record p01) did not meet the
targets: synthesis of the mended RTL maps the crossbars with wider nets,
which put 100 to 270 more nets across each cut from 144 to 172 um than
release 1.4's netlist, and no setting moved the worst cut by more than the
placement's own spread of about 0.005. The one setting that read 0.660
placed raised the first global route's overflow to 481 tracks (limit 427),
and its neighbours and its trial with the memory gates fixed read 0.664 to
0.672, so it was not adopted. Closing the targets needs a change of the
netlist and a new layout of both parts. Closed in release 1.7:

- A stream of operations issues one line request a cycle behind a one-cycle hold of the lane stage (an operation of two requests, or an empty operation's completion grant), which cost a cycle before; the locked run `rate` passes on the RTL and on both netlists of both revisions (LR-1).
- The block's static IR drop is held to its 2.0% share by a sign-off goal in every configuration (LR-2): 0.51% on the 2:1 part and 0.74% on the dense part.
- The timing views' waiver of the `sch_` inputs covers pessimism alone, and a view that reads optimistic there fails (VR-6).
- ECO A, applied again on the new 2:1 base, costs 17.9 ps of setup at 900 MHz (61.1 ps with its earlier gate, EA-1).
- A clean build of the release commit gives the final DEFs of both revisions of both parts byte for byte.
- Since the release (commit 426d225), empty operations and credit, request ID and slot stalls at the line rate are run by the project's line-rate bench on the RTL of both revisions (one request a cycle, one more cycle for each empty operation, and a one-cycle stall costs one cycle); it fails on the RTL before the mend (verification notes, section 14.1).

Open, or listed as weaknesses (release notes, sections 6.8, 7.3 and 8.3):

- The 2:1 part's channel density: 0.674 placed and 0.705 / 0.707 final at the cuts east of the centre line, against 0.66 and 0.70 (release 1.4's placement gave 0.621 and 0.667). Eight kinds of placement setting were tried (run record p01); the mended netlist's crossbars, not the placement, set the figure, and the remedy held in reserve by the design specification (the issue selection split by half) or a mapping of the crossbars with release 1.4's fanout would change the netlist of both parts.
- `core_clk` insertion on the 2:1 part is 348.9 ps, 1.1 ps inside its limit.
- The line-rate bench measures on the unit, not from the documents, the hold at which a stall starts to cost; its request ID sweep and its single empty operations pass on the RTL before the mend too, and it offers 32-bit gathers alone on the RTL alone.
- The timing views read the `sch_` inputs' setup up to 5.1 ps pessimistic on the dense part, since Liberty holds a port's long wire as one pin capacitance (VR-5).
- The abstract obstructs M1 to M9 over the whole block, so the parent routes round it on every layer.
- In shift, an open STA of the netlist leaves the registers behind the clock gates untimed; the sign-off times them.
- The dense part's cut through the west pair keeps 0.010 of margin placed (0.650 against 0.66) and 0.018 final (0.682 against 0.70).
- The readies' half-period path keeps +8.7 ps (dense, 800 MHz) and +26.3 ps (2:1, 900 MHz) with the flow's extraction, and hold keeps +3.6 ps (dense).
- The routed hold repair reads -15.0 ps at the output `axil_awready`, which the sign-off does not see, so it always runs its three rounds.
- ECO A's cost is 17.9 ps of the 20 ps allowed on the 2:1 part.
- The recount of the 2:1 part's cut profiles (DD-1) read the dense part's west cuts some 0.1 low.
- The router may end its extra rounds early without a message ([tools/README.rst](tools/README.rst) section 8), and `--cluster-choice drive` models the ECO stage's spare rules a second time in Python.
- The dense part holds 3,208 spares against the 2:1 part's 3,828.
- The `l1_rsp_` earlier clock is not built, one carry mutant survives the mutant check, the SRAM views are typical only, metastability is not simulated and the Murphi models are cut down.

Release 1.6's layouts, with ECO A's earlier gate, are rebuilt from commit
f4a5535.

## Building and testing

The test command, which CI runs through `.ci/run`, is `make test` (1,366 s
on commit 62d1775). It runs the sign-off command's function checks on both
revisions, the counter carry bench and the line-rate bench with its bad
input, then for each part the flow through global placement with its
placement checks, the equivalence proof, the early sign-off runs, the
floorplan check and the memory clock check with its bad case.

`make signoff` builds both revisions of one part (`PART=gsu`, the default,
or `PART=gsu_dense`) from a clean checkout to GDS and views, then runs the
sign-off command on each of the part's configurations with the project's
own checks, the view checks included. One sign-off run at 8 threads peaks
at 24.8 GiB resident in its first minutes (run m05), so two runs started
together exceed the build machine's 47 GiB. The defaults therefore run one
sign-off at a time at 8 threads (`SIGNOFF_RUNS=1`, `SIGNOFF_THREADS=8`); a
second run fits beside the first once it is past its peak, about 8 minutes
in. The other targets are in the release notes, section 6.9.

## Tools

The build needs the sign-off command `signoff` (version 1.6d), whose verdict
SIGNOFF PASS alone counts as signed off; OpenROAD-flow-scripts with the ASAP7
platform; Verilator; Python 3; patch; rumur for `make model`; and ImageMagick
for `make layout-pair`. Synthesis, the router, the simulator and the
equivalence checker, their versions and the step each runs are given in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): design specification (pipeline, units, memories, clocks, resets, floorplan, power, budgets, scan, size, freeze, late changes, the dense part in section 12.9).
- [doc/interface.rst](doc/interface.rst): interface specification, with ports, registers, reset rules, ordering outcomes and the ECO revision's differences.
- [doc/integration.rst](doc/integration.rst): integration notes, the hand-off views with their checks and use, the ECO revision's differences and the dense part's pins and supply feeds.
- [doc/design_review.rst](doc/design_review.rst): review findings (DR, SR, ER, RR, PR, MR, GR, DD, VR) and their cover.
- [doc/verification.rst](doc/verification.rst): testbench, runs and results.
- [doc/model_check.rst](doc/model_check.rst): model checking of the L1 link and the issue pipeline.
- [doc/checks.rst](doc/checks.rst): the project's own checks, the view checks among them.
- [doc/release_notes.rst](doc/release_notes.rst): each release's commit, runs, changes, figures and open items.
- [runs/](runs/): run table, sign-off figures and a record of each deciding run.
