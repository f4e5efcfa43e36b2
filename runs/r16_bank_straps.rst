.. ===========================================================================
.. r16_bank_straps.rst: M7 straps over the lane banks, hold margin 12 ps
.. ===========================================================================

==================================================
r16: M7 straps over the lane banks, hold margin 12
==================================================

Sign-off on the layout of r09 found a static drop of 6.27% on VDD and 5.02%
on VSS, against 3%. Every cell saw about 7 mV at most, while the sixteen lane
banks saw 35 to 44 mV at their supply pins. Sign-off gives each bank 5.2 mW
(its Liberty power at the workload's activity plus the 0.8 mW of the
specification), so about 7.5 mA flows into each bank. Its current map showed
the whole of it taken through the two core M6 straps over the bank, fed
sideways from the nearest core M7 strap, 6 to 12 um away: 3.7 mA in each
strap over 5.8 um of 0.288 um M6 alone cost about 28 mV. The M5 straps and
the M4 vias of the macro grid were not the limit.

The banks now have a macro grid of their own. Besides the M5 straps to
their M4 bars, it holds M7 straps of 0.288 um at a 1.35 um pitch over each
bank, joined to the M6 straps below and to the M8 mesh above, so the current
comes straight down. The queue SRAMs keep their M5 grid: they dropped 3 mV.
Wide or dense M6 over the banks also worked (9.8 mV) but takes horizontal
tracks at the cuts through the bank row, which the channel-density check
counts, so it was not used.

The same run, from commit d36529c with the two changes of 25d064c and
6b9972f in the working tree, raised the flow's hold margin from 5 to 12 ps, because sign-off
missed hold by 2 to 7 ps on scan inputs into SI pins at the typical and fast
corners, and added a step after the tree that buffers any clock gate still
driving registers directly. In this tree all 160 gates already drove a
buffer, so the step added none.

Results
=======

The drop was first judged on the placed database of r15 with sign-off's
sheet and via resistances and r09's instance powers (worst pin of a bank):

======================= ============ ============
Grid                    VDD          VSS
======================= ============ ============
r15 grid                44.1 mV      36.0 mV
M7 over all macros      14.5 mV      9.0 mV
M6 and M7 over banks    9.8 mV       5.6 mV
M7 over banks (chosen)  12.0 mV      8.0 mV
======================= ============ ============

The full sign-off run on r15 confirmed the old grid's figures (6.26% on VDD
at ``u_bank_0``, 5.02% on VSS at ``u_bank_15``). Sign-off
(``--only ir,power,grid``) on the routed r16 layout gave a drop of
1.88% (13.2 mV) on VDD at ``u_bank_4`` and 1.00% (7.0 mV) on VSS at
``u_bank_14``, with 114.5 mW in all; the grid check passed.

==================== ============ ============
Figure               r15          r16
==================== ============ ============
IR drop VDD          6.26%        1.88%
IR drop VSS          5.02%        1.00%
Setup WNS (final)    +28.4 ps     +19.2 ps
Hold WNS (final)     +3.1 ps      +4.4 ps
Overflow (global)    221          221
Router violations    0            0
Cells                94,593       98,499
Cell area            14,289 um2   14,595 um2
core_clk insertion   288.3-321.0  310.6-345.3
(slow, extracted)    ps           ps
==================== ============ ============

The 3,900 added cells are mostly hold buffers of the larger margin. The
channel-density check still read 0.719 at the cut through queue SRAM 1,
which run r17 takes up.
