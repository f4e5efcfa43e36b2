.. ===========================================================================
.. e06_eco_a_release_1_7.rst: ECO A on the bases of release 1.7
.. ===========================================================================

=================================================
e06: ECO A on the bases of release 1.7
=================================================

Release 1.7 lays out both parts again with the line-rate mend of the
operation queue, and ECO A and ECO B are applied to the new bases by the
same stage scripts. On the new 2:1 base, ECO A as released cost 61.1 ps of
setup at 900 MHz against the 20 ps that the design specification allows
(``make eco-a-cost``: SS, the flow's extraction, the base's worst slack less
the worst path through the nets that the stage touched).

Cause
=====

The worst path through the touched nets started at the scatter flag. The
gate took it from the inverter that the base already has on the flop's QN,
an INVx1 whose net runs to four loads over some 60 um, so the flag reached
the AOI21 with a 163 ps edge, and the AOI21 and inverter added two more
stages before the issue condition. From there the path runs through the
lane stage's room to the input stage's shift select and its fanout tree to
``first_index_q``. In the base that end keeps +135.2 ps.

::

    0.0  327.9 ^ u_issue.cur_scatter_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  100.9  428.8 v u_issue.cur_scatter_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   80.6  509.4 ^ _069067_/Y (INVx1_ASAP7_75t_SL)            slew 163.3
   43.2  552.6 v spare_g07_04_AOI21x1_2196/Y (AOI21x1_ASAP7_75t_R)
   39.0  591.6 ^ spare_g07_04_INVx1_2187/Y (INVx1_ASAP7_75t_R)
  ...
        1340.1   data arrival time, slack 6.2 (MET) at u_op_queue.first_index_q[160]$_DFF_P_/D

Attempts
========

Each attempt reran the ECO stages on the same base and measured the cost
as above. The results are given in the following table.

=== ================================================= ============ ==========
No. ECO A gate                                        Worst        Cost, ps
                                                      through, ps
=== ================================================= ============ ==========
1   AOI21 and inverter, scatter flag from the base's  +6.2         61.1
    inverter (as released)
2   The same, scatter flag from a spare inverter      +28.4        38.9
    beside the flop
3   The same, scatter flag from a spare inverter of   +22.0        45.3
    the gate's cluster (the QN drives 7.3 fF)
4   One OAI21, scatter flag straight from the QN,     +45.2        22.1
    flag and credit inverted by spares of the cluster
5   As 4, credit inverter beside its flop, driving    +17.9        49.4
    20 um
6   As 4, the credit on the OAI21's A2 pin            +49.4        17.9
=== ================================================= ============ ==========

The OAI21 removes two stages from the scatter flag, which then arrives
early, and leaves the credit as the last input (``credit_q[1]`` QN 128.8 ps,
inverter 40.9 ps, gate 44.1 ps in attempt 4). The A2 input sits nearer the
output and switched it 4.2 ps sooner. The next ends through the touched
nets keep +60.2 ps (``slot_free_q``) and +60.9 ps (``first_data_q``).
Attempt 6 is the released script (``flow/eco_a.tcl``,
``eco/eco_a_gate.sv``). Synthesis maps the patch module to the single
OAI21, and the stage moves the credit onto A2.

On the dense part the same script costs nothing: the worst path through
the touched nets keeps +123.3 ps at ``u_issue.rid_next_q[3]`` against the
base's +48.8 ps at 800 MHz. The stage uses three spares on each part (was
two), and the nets that the revision routes again are 178 on the 2:1 part
and 173 on the dense part, which the ECO revisions' goals now hold.

Not checked here: the sign-off's own extraction of these paths, which the
release runs give (run record s27 to s32).
