.. ===========================================================================
.. e04_metal_eco_1_3.rst: ECO A and ECO B in metal only on the 1.3 base
.. ===========================================================================

==========================================================
e04: metal-only ECO stages on the 1.3 base (trial)
==========================================================

The base of release 1.3 is accepted only when metal-only trials of both
changes on its final database meet their targets (design review MR-4).
This run makes ECO A and ECO B on the spare cells of the release base of
run r20 with ``make eco`` and judges the revision with the sign-off
command and the project's checks. The clean-checkout runs s09 and s10
repeat it.

Patches on the pool's kinds
===========================

Each patch was synthesized with every standard cell barred but the pool's
kinds. The sizes are given in the following table beside those of
release 1.2, where the stages added cells of any kind.

================================== ================================ ===================
Patch                              Pool's kinds (1.3)               1.2 (new cells)
================================== ================================ ===================
ECO A: gate on the request ID flag AOI21, INV (2 cells)             AO21, BUFx4 (2)
ECO B: cones of the two sticky     27 AND2, 9 INV, 3 OR2, 3 NOR2,   30 cells, 4 removed
bits and the STATUS clear pulse    2 NAND2, one each of OAI22,
                                   OAI21, AOI21, HB2, BUFx4 (49)
ECO B: read data terms             9 AND2, 2 NOR2, 2 OR2, 1 NAND2   6
                                   (14)
ECO B: sticky flop                 the spare SDFHx1 nearest the     1 new flop
                                   existing sticky flop
ECO B: drive                       9 BUFx4                          none
================================== ================================ ===================

ECO A's patch module takes the scatter flag from the inverter that the
base already has on ``cur_scatter_q``'s QN, so the gate has two stages on
every path. A first trial that inverted the flag with a spare, and took
the three cells from two clusters 20 um apart, missed setup by 22.7 ps on
the issue loop (``cur_scatter_q`` to ``rid_next_q[0]``, 141 ps in the three
gates). ECO A now takes its cells from the one cluster nearest the issue
condition (``spare_g07_03``, 5.9 um from the centre of its pins).

A second trial passed setup but failed the slew limit on four pins
(0.382 ns against 0.32 ns): ECO B's cone gates stand near the registers
that they read and feed, which lie far apart, and a spare AND2 or the
sticky flop's QN drove nets of 80 to 120 um. A touched net that reaches a
spare more than 40 um from its driver now takes the free spare BUFx4
nearest the driver, which drives the far spare loads (nine nets of ECO B).

Results
=======

The figures of the trial are given in the following table beside the base
(sign-off trials of the same build).

===================================== ================= =====================
Figure                                Base 1.3          ECO revision 1.3
===================================== ================= =====================
Cells added, removed, resized, moved  n/a               0, 0, 0, 0
                                                        (fill included)
Spares used (limit 150)               n/a               75 (A 2, B 73)
Nets the patches touch                n/a               195 (193 routed again,
                                                        2 removed)
Nets routed again (sign-off)          n/a               195, goal 195 met
Setup, SS, both modes                 +47.3 ps          +36.3 ps
Worst path through ECO A's gate       n/a               +115.4 ps
Hold, FF, both modes                  +3.8 ps           +3.0 ps
``core_clk`` insertion / skew, SS     336.0 / 37.6 ps   336.1 / 37.6 ps
``axil_clk`` insertion / skew, SS     321.4 / 2.8 ps    322.1 / 2.7 ps
Channel density, final DEF            0.670 at 170.16   0.670 at 170.16 um
                                      um (2,685 nets)   (2,686 nets)
Power on the workload (estimate)      45.6 mW           45.6 mW
Sign-off verdict (without --record)   all checks pass   all checks pass but
                                      but record        record
===================================== ================= =====================

ECO A costs no setup: every path through its gate keeps at least
+115.4 ps, against the base's worst +47.3 ps. The revision's worst path is
the half-period path from the core reset synchronizer to ``axil_wready``,
11.0 ps below the base: ECO B's cones take the synchronizer's output as
their synchronous reset, which raised that net's load from 2.4 to 5.1 fF
and its delay by 9 ps. Hold at the fast corner fell by 0.8 ps on input
port paths whose wiring is unchanged; the mean clock arrival at the
registers, from which the port budgets count, is 1.1 ps later with the new
wires beside the clock nets.

The only failure of the sign-off command was its record check, because
``runs/signoff.csv`` still held the 1.2 cell area (13,280 um2 against
13,638); the release run records the new figures.

Layers and nets
===============

``scripts/metal_diff.py`` compared the revision's final DEF with the
base's. Every cell and filler is in its place at its size, the special
wiring of VDD and VSS is equal word for word, no clock net changed, and
195 signal nets changed, each of them in the patches' lists. The metal
and via layers with changed wiring are given in the following table, with
the number of nets changed on each.

====== ===== ====== =====
Layer  Nets  Via    Nets
====== ===== ====== =====
M1     195   VIA12  193
M2     195   VIA23  167
M3     191   VIA34  167
M4     173   VIA45  151
M5     151   VIA56  57
M6     57    VIA67  21
M7     21
====== ===== ====== =====

M1 changes at the pins of the reconnected spares and loads. M8 and M9 and
their vias do not change. The scratch sessions held 84,282 and 84,175 nets
as special wiring and routed ECO A's 8 nets and ECO B's 185 with no
violation and no antenna fault. The scan chains, the chain order and the
clock tree are the base's.

What was not checked
====================

The patch cells were assigned by distance; no second assignment was tried
to win back the 11 ps of the reset synchronizer's path, which the revision
does not need. Glitch power is not in the power figure.
