.. ===========================================================================
.. r17_west_pair_flush.rst: west queue SRAM pair flush with the core edge
.. ===========================================================================

==============================================
r17: west queue SRAM pair flush with the edge
==============================================

The channel-density check read 0.719 on the placed design of r16 (0.720 in
r15), at the vertical cuts from 88 to 94 um. There the nets crossing rise
from about 1,960 at 86 um to 2,350 at 90 um, almost all of them between cells
of the north band and the lane bank band at the boundary of lanes 4 and 5,
and queue SRAM 1, which ended at 95.7 um, takes 976 M4 tracks from those
cuts, leaving only M6 over its 46.8 um height. The west pair stood 8 um from
the core's west edge, which left a strip of short rows there and pushed
SRAM 1 under that wiring. A second cut, through the bank pair of lanes 7 and
8 at the centre line, read 0.703.

The west pair is now flush with the core's west edge, so SRAM 1 ends at
87.7 um, with the 19 um pin channel kept. The east pair keeps its 8 um from
the east edge, because the clock pins enter at the south end of that edge
and r12 lost 18 ps of insertion with a pair beside them. Nothing else
changed from r16.

Results
=======

The channel-density check on the placed design of r17::

    worst vertical cut at 100.16 um: 2637 nets, 4008 usable tracks, ratio 0.658 (ok); centre 2085 / 4008 = 0.520
    worst horizontal cut at 46.16 um: 3817 nets, 9991 usable tracks, ratio 0.382 (ok)
    channel_density: PASS (limit 0.70)

The clock-tree check on the final DEF and SPEF put ``core_clk`` at 276.2 to
319.2 ps at the slow corner (skew 43.0 ps), 215.9 to 245.4 ps typical and
176.9 to 208.4 ps fast; ``axil_clk`` at 301.5 to 304.2 ps slow.
Sign-off (``--only ir,power,grid,slack,clocks,electrical``) passed the
grid, slack, electrical, power and drop checks. Its timing tables put the
worst clock-pin slew at 41.5 ps typical and 55.7 ps slow, against 60 ps and
the Liberty limit of 320 ps, and no pin over its capacitance limit. Its worst setup slack at
SS was +162.5 ps, its worst hold slack +10.6 ps at FF and +23.7 ps at TT,
in both modes. The drop was 1.89% (13.2 mV at ``u_bank_4``) on VDD and
0.99% (7.0 mV at ``u_bank_14``) on VSS.

The figures before and after are compared in the following table.

===================== ============ ============
Figure                r16          r17
===================== ============ ============
Worst cut ratio       0.719        0.658
Centre cut ratio      0.658        0.520
Overflow (global)     221          184
Setup WNS (final)     +19.2 ps     +22.6 ps
Hold WNS (final)      +4.4 ps      +2.2 ps
Router violations     0            0
Cells                 98,499       98,244
Cell area             14,595 um2   14,618 um2
core_clk insertion    310.6-345.3  276.2-319.2
(slow, extracted)     ps           ps
IR drop VDD / VSS     1.88/1.00%   1.89/0.99%
===================== ============ ============

Not checked in this run: DRC and LVS by sign-off, equivalence of the final
netlist and the scan shift simulation, which the full sign-off run covers.
