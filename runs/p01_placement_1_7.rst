.. ===========================================================================
.. p01_placement_1_7.rst: placement trials of the 2:1 part on the netlist of release 1.7
.. ===========================================================================

===================================================================
p01: placement trials of the 2:1 part on the netlist of release 1.7
===================================================================

The 2:1 part of release 1.7 misses the channel-density targets of the
design specification: 0.674 at the vertical cut at 160.16 um on the placed
DEF (limit 0.66) and 0.705 and 0.707 on the final DEFs of the base and the
ECO revision (limit 0.70). This record reads the cause on the placed DEF,
lists every placement setting that was tried against it and what each gave,
and states why none was adopted.

All trials start from the synthesized netlist and floorplan of release 1.7
(commit 2501893; the netlist differs from release 1.4's by the line-rate mend
of the operation queue) and redo global placement alone, at 8 threads, with
the channel-density check (``scripts/channel_density.py``, limit 0.66) on the
placed DEF. The flow's global placement is ``flow/place_global.tcl``: a
first placement inside the floorplan's regions, then an incremental,
routability-driven placement with the regions removed. A trial at 8 threads
repeats the release's placed DEF byte for byte, and the release 1.4 netlist
(rebuilt from commit f4a5535) gives the same placed DEF at 4 and 8 threads.

Cause
=====

Nets across the cut at 160.16 um, by the units of their sources and loads
(``scripts/cut_units.py``), on the placed DEFs of the two netlists with the
same flow:

=========================================== ============= =============
Sources > loads                             Release 1.4   Release 1.7
                                            netlist       netlist
=========================================== ============= =============
response > response (line bits)             491           543
issue_sets > request (mirror crossbar)      529           521
issue+issue_sets > request                  230           253
lane > issue_sets+matrix                    174           182
response+tracker_offsets > response         60            153
issue_sets > issue_sets+request             83            147
input > lane                                114           123
other                                       809           781
Total                                       2,490 (0.621) 2,703 (0.674)
=========================================== ============= =============

The rise lies in the two crossbars of the north band. On the release 1.7
netlist, 678 cells of the west half's north band stand east of 152 um after
the second placement, against 262 on the release 1.4 netlist; between 150
and 170 um the north band holds 1,050 cells of the element crossbar's
select trees (``response+tracker_offsets > response``) against 382, where
release 1.4 kept the mirror crossbar.

The difference comes from the netlist, not from the placer's spread: the
release 1.4 netlist stays at 0.619 to 0.625 under the perturbations below
that move the release 1.7 netlist between 0.660 and 0.685 (memory clock
gates fixed before placement 0.622, target density 0.60 0.619, centre
column at 30% 0.625). Synthesis of the mended RTL maps the crossbars
otherwise, although the RTL differs only in the operation queue: the
issue sets' registers that feed both their own next state and the mirror
crossbar drive 5.23 loads a net (3.56 before), over a mean span of 55.5 um
(39.7 um), and the element crossbar's select-tree nets span 3.5 um on
average (3.1 um), 19,704 um of wire against 17,640 um. The region script
puts logic by the registers it connects, so its assignment follows the new
structure, and the placed cuts from 144 to 172 um carry 100 to 270 more
nets, while the cuts west of 128 um and east of 180 um stay at 0.41 to
0.59.

Trials
======

Each setting below was chosen for a cause read off the density map or the
cut counts, and judged at global placement. Figures are the worst vertical
cut of the placed DEF (its position) and the centre cut at 149.04 um, whose
3,745 usable tracks allow 2,471 nets.

=== ===================================================== =================== =======
No. Setting and reason                                    Worst cut           Centre
=== ===================================================== =================== =======
0   As released (target density 0.62, centre bank         0.674 (160.16)      0.641
    column at 35%, free strip of the north band 16 um)
1   Target density 0.56, 0.58, 0.60, 0.64, 0.66: the      0.665, 0.671,       0.629 to
    columns from 156 to 172 um stand at the 0.62 ceiling  0.665, 0.685, 0.682 0.654
2   Centre bank column at 25%, 45%, 60%: the cells it     0.673, 0.676,       0.625 to
    pushes out pile up at its east edge                   0.685 (150.16)      0.662
3   Shoulders beside the centre column at 40% to 55%,     0.662 to 0.670      0.658 to
    8 to 16 um wide, east or both sides, with the column                      0.663
    at 30% or 35%: spread that pile
4   Routability aim of the second placement 0.9, 0.8,     0.671, 0.671, 0.663 0.645 to
    0.7 (default 1.0): swell cells at the hot cuts                            0.649
5   Slower growth of the density weight (largest step     0.679; 1.00 did not 0.649
    1.02 and 1.00, default 1.05): shorter wires           converge (overflow
                                                          0.376 at 3,000
                                                          iterations)
6   Free strip of the north band 7.5, 8, 8.5, 10, 12,     0.671, **0.660**,   0.649 to
    24, 32 um: the half regions' edge at 157 um fell on   0.664, 0.662,       0.658
    the hot cut                                           0.671, 0.671, 0.675
7   West half's north-band cells held west of the centre  0.773 to 0.790      0.746 to
    line (-4, 0, +4 um) in the second placement: the                          0.786
    drift found above
8   Tracker region at the west end of the south band,     0.773 (138.16)      0.700
    where the band is empty west of 144 um
9   Settings 0, 1 (0.56), 4 (0.7) and both, each at strip 0.660 to 0.674;     0.641 to
    widths 7.5, 8, 8.5, 10 and 16 um, to tell a setting's 0.665 to 0.672;     0.658
    effect from the placement's spread                    0.663 to 0.671;
                                                          0.662 to 0.666
=== ===================================================== =================== =======

Holding the regions into the second placement (7) keeps every other cell
out of them and crowds the centre; the tracker at the west end (8) pulls
its slots' wiring across the centre. In the grid of trial 9 no setting moved
the worst cut by more than the spread of about 0.005 that a 0.5 um change
of the strip gives; the mean stays near 0.666.

The one setting that met 0.66
=============================

The 8 um strip (commit 145e2f6) gave 0.660 (2,471 nets at 150.16 um) and was
laid out in full, in a trial build and again in a clean clone of that
commit, with the same final DEF:

================================== =============== ======================
Figure                             Release 1.7     8 um strip
================================== =============== ======================
Channel density, placed            0.674           0.660 at 150.16 um
Channel density, final base / ECO  0.705 / 0.707   0.695 / 0.697 at 160.16
First global route's overflow      413 tracks      **481 tracks** (target
                                                   at most 427)
Flow's worst setup, 900 MHz flow   +26.0 ps        +2.8 ps
constraints
ECO A's cost, 900 MHz              17.9 ps         0.0 ps
Nets routed again by the ECOs      176             175
Memory clock gates fixed before    not run         0.672
placement
================================== =============== ======================

The overflow rose over queue SRAM 1 (133 tracks against 83) and in the
queue region (78 against 58), on the write and read data of the west queue
pair, not at the centre (``scripts/congestion_map.py``). The neighbouring
widths of 7.5, 8.5 and 10 um read 0.664 to 0.671, and the placement with the
memory clock gates fixed read 0.672, where the design review's finding
PR-6 asks both placements of the release netlist, with the gates free and
fixed, to hold the limit. The setting was therefore not adopted and was reverted (commit
e20feba). No sign-off run was made on it; a record run was started and
stopped before its first timing check.

Result
======

The release 1.7 layout stands. The channel-density targets of the 2:1 part
stay missed, with the best figures of that layout: 0.674 placed, 0.705 and
0.707 final. What limits them is the structure of the synthesized crossbars
of the mended netlist, which puts about 150 to 270 more nets across each
cut from 144 to 172 um than release 1.4's netlist did, more than any
placement setting removed. A remedy works on the netlist: the issue
selection split by half, which the design specification holds in reserve
for a placed count that still misses, or a mapping of the crossbars that
keeps the release 1.4 fanout. Either changes the netlist of both parts and
needs both laid out and signed off again. The split's saving is only
estimated here, not placed: it would leave about 42 line-address nets
across the centre, and the cut at 160.16 um carries 182 nets from the lanes
to the issue sets and matrix, so it could remove some 140 nets there (about
0.035 of the ratio).

How it was run
==============

The trials ran in a clone of commit 54211e9 with the placement script and
region script opened to settings by environment, on a copy of the release
build up to the floorplan; only ``3_3_place_gp`` was redone. The 8 um
strip ran to the final DEFs of both revisions. The release 1.4 netlist was
synthesized and placed in a clone of commit f4a5535. Not run: detailed
routing or sign-off of any other trial, and global route of any trial
other than the 8 um strip.
