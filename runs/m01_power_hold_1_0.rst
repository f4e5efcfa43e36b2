.. ===========================================================================
.. m01_power_hold_1_0.rst: power by group and hold paths of release 1.0
.. ===========================================================================

====================================================
m01: power by group and hold paths of release 1.0
====================================================

Release 1.0 signs off at 114.5 mW on the workload at TT and carries 18,220
hold buffers. This record splits both figures on the 1.0 databases, before
any change: the sign-off's per-instance power table by cell group, and the
routed hold paths through every hold buffer at FF. Nothing was rebuilt.
``scripts/power_groups.py`` read the sign-off's ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json`` with the routed DEF of 1.0,
and ``scripts/hold_paths.tcl`` ran in OpenROAD on the routed DEF with the FF
Liberty (BC NLDM cells and both memory views), the sign-off's FF SPEF and
the functional constraints, with propagated clocks.

Power by group
==============

The sign-off command sums the timer's internal, switching and leakage power
of every instance and adds ``power.macro_mw`` of the limits to each memory
copy (2.0 mW per 64x256, 0.8 mW per 32x46). The memory clock pins are
separated out with the views' internal energy of 1.345 pJ per edge and the
1.6e9 edges per second that the workload gives every memory clock pin,
because the memories' clocks are not gated. The groups use the placed
breakdown's classification, and their total equals the sign-off's
``power_mw`` to the microwatt. The following table gives the result in mW.

=============================== ====== ======== ========= ======= ======= =======
Group                           Cells  Internal Switching Leakage Assumed Total
=============================== ====== ======== ========= ======= ======= =======
Queue SRAMs, clock pins         4      8.608    0         0       0       8.608
Queue SRAMs, other pins         4      0.013    0.108     0.516   8.000   8.637
Lane banks, clock pins          16     68.864   0         0       0       68.864
Lane banks, other pins          16     0.050    0.019     2.062   12.800  14.932
Clock network                   1,283  1.051    2.114     0.043   0       3.208
Registers                       21,044 5.363    0.430     0.007   0       5.799
Combinational logic             42,075 0.538    1.234     0.036   0       1.808
Hold buffers                    18,220 0.719    0.233     0.002   0       0.955
Port buffers                    2,911  0.113    0.221     0.001   0       0.336
Other repair buffers            6,527  0.150    1.200     0.032   0       1.382
Ties and taps                   6,184  0        0         0       0       0
Total                                  85.469   5.560     2.699   20.800  114.529
=============================== ====== ======== ========= ======= ======= =======

The memories take 101.04 mW, and 77.47 mW of that is the clock pins. The
hold buffers take 0.955 mW: 0.181 on SRAM pins, 0.181 on scan-in pins,
0.564 on input-port paths and 0.028 between registers. The groups were
found as follows:

- Memories by LEF class BLOCK and master. Clock pins are the Liberty pins
  with ``clock : true``, at the mean rise and fall energy times half the
  pin's transition rate each; the rest of the reported power is the other
  pins' and leakage.
- Clock network: buffers that drive nets of ``USE CLOCK`` and cells with a
  ``GCLK`` pin. Registers: cells with ``CLK`` and no ``GCLK``.
- Combinational logic: netlist cells, and ``remap``/``clone`` cells of timing
  repair.
- Hold, port and other repair buffers by the names the repair gives them,
  the hold buffers classed by the endpoints they serve, as in the placed
  breakdown.
- Ties and taps by LEF class. Fill and decap cells report no power.

Hold paths by class
===================

The flow repaired hold before routing to a slack of 12 ps over the 8 ps
hold uncertainty (28 ps between the clocks). For every endpoint, the worst
routed FF path through any hold buffer was taken and classed in the placed
breakdown's order (SRAM pin, scan-in pin, input port, register). The
following table gives the medians per class in ps, with the buffer counts
of ``make placed_breakdown`` on 1.0. Buffer delay is the cell's, A to Y.

============ ======= ========= ======== ======= ===== ======= ======= =========
Class        Buffers Endpoints Buffers  Buffer  Hold  Capture Data    Slack
                               per end  delay   req.  latency start   worst/med
============ ======= ========= ======== ======= ===== ======= ======= =========
SRAM pins    2,561   1,332     2 (1-4)  18.1    50.0  193.9   208.7   10.9/31.7
Scan-in      9,197   8,573     1 (1-3)  15.5    9.9   191.6   202.7   9.1/22.8
Input ports  6,204   2,669     3 (1-6)  15.2    8.0   190.4   165.9   13.1/30.8
Register     258     1,104     2 (1-4)  15.0    6.0   197.0   202.7   16.2/162.8
============ ======= ========= ======== ======= ===== ======= ======= =========

Every hold buffer is a BUFx2 (13,495) or a BUFx4 (4,725), since the kit's
HB delay cells were not allowed. The following table gives the library
delay of single cells at FF, each driven by a BUFx2 and loaded with a BUFx2
input and 1 fF (1.58 fF), in ps.

========= ============ ============
Cell      Rise (min)   Fall (min)
========= ============ ============
BUFx2     12.8         13.3
BUFx4     16.6         17.6
HB1xp67   16.2         16.3
HB2xp67   23.6         25.7
HB3xp67   31.8         36.4
HB4xp67   40.8         48.3
========= ============ ============

In every class the launching register's clock arrives at about 160 to
168 ps and the capturing pin's at 190 to 204 ps. Part of this spread is the
0.95 and 1.05 derates on a 180 ps tree, of which the clock reconvergence
pessimism gives back 9.1 ps; the rest is skew between leaves.

SRAM input pins
---------------

The memory views require 50 ps of hold at every input, against 3 to 10 ps
at a flop, and the driving registers (``first_index_q``, ``first_data_q``,
``r2_data_q``) sit on leaves about 35 ps earlier than the memory clock pins.
The data must arrive about 85 ps after the launching clock pin, clock-to-Q
gives about 45 ps, and the repair adds the rest and its 12 ps margin with
two buffers per pin. The worst path::

     162.69  162.69   clock network delay (propagated)
      45.69  208.38 v u_op_queue.first_index_q[499]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      38.50  257.89 ^ hold17027/Y (BUFx4_ASAP7_75t_R)
     198.82  198.82   clock network delay (propagated)
      -9.09  197.73   clock reconvergence pessimism
      50.00  247.73   library hold time
              10.89   slack (MET)

Scan-in pins
------------

Each ``SI`` pin is driven straight from the previous flop's ``QN``, so only
clock-to-Q (about 38 ps) stands against the hold time, uncertainty, margin
and the skew between neighbouring flops of a chain, which is as large as
42 ps because the chains were ordered before the tree. One buffer per pin
covers 7,963 of 8,573 endpoints. The worst path runs
``u_tracker.g_slot[19].static_q[3]`` (launch 162.1 ps) to
``g_slot[18].static_q[2]/SI`` (capture 203.8 ps) over one BUFx4 of
19.7 ps, at 9.1 ps of slack.

Input ports
-----------

The minimum input delay is 0 at the mean clock arrival, which the
constraints take from a reference register (165.9 ps for ``core_clk``,
171.7 ps for ``axil_clk`` at FF). The input registers sit on leaves about
25 ps later, so the repair fills the skew, hold time, uncertainty and
margin, about 50 ps, with three buffers per port bit. The worst path::

     171.68  171.68   clock network delay (propagated)
       1.16  172.85 v axil_araddr[5] (in)
      11.60  207.68 v hold21033/Y (BUFx2_ASAP7_75t_R)
      11.41  219.10 v hold21034/Y (BUFx2_ASAP7_75t_R)
     193.21  193.21   clock network delay (propagated)
              13.10   slack (MET)

Register to register
--------------------

The 258 buffers of this class stand on direct flop-to-flop paths such as
``u_response.rsp_data_q`` to ``r1_data_q`` (launch 163.2 ps, capture
199.9 ps, one BUFx2 of 13.6 ps, 16.2 ps slack). The other register
endpoints behind hold buffers have large slack because they share a
buffered net with an SRAM pin (``first_index_q`` to the lane line
registers).

Not checked
===========

- The scan-in class was measured in functional mode, where the timer checks
  ``SI`` through its unconditioned hold arc, as the flow's repair did with
  ``scan_en`` free. The shift-mode run on the same DEF found only 53 ``SI``
  endpoints behind hold buffers, while the sign-off's shift report times
  ``SI`` paths. The cause was not found.
- Slow-corner setup of the same paths, and whether fewer buffers would hold
  at FF, were not examined. Hold paths are the worst per endpoint through
  any hold buffer, so an endpoint that a buffer serves only through a side
  branch is counted in its own class.
- The memory clock-pin energy is flat in both views (1.345 pJ at every
  slew), and the memory figures rest on those typical-only views, so they
  are estimates.
