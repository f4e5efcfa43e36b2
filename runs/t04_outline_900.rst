.. ===========================================================================
.. t04_outline_900.rst: the released outline at the 900 MHz grade
.. ===========================================================================

=================================================
t04: the released outline at the 900 MHz grade
=================================================

The first clean build of release 1.4 (commit a004096) synthesized against
the 900 MHz constraints and failed the sign-off's goal on the die:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 45395 (at most 45070)
   SIGNOFF FAIL gsu (not signed off): 27 passed; failed: goals

The outline is sized from the synthesized area at 46% starting
utilization. Synthesis against the faster clock gave 64,079 cells and
17,938 um2, 1.2% more than at 800 MHz, and the outline grew with it. Run t01
had already shown that the released netlist closes the grade in the layout,
so synthesis keeps the 800 MHz constraints (``gsu_synth.sdc``) and the
layout flow alone runs at 900 MHz.

The clean build of release 1.4 (commit 02453c6, 8 threads) then gave the
following figures before sign-off.

===================================== ================================
Figure                                Value
===================================== ================================
Synthesized cells, area               63,332, 17,879 um2
Die                                   298.08 x 151.20 um (45,070 um2)
Placed channel density                0.627 at 138.16 um
Global-route overflow                 503 tracks (limit 427)
Flow setup at 900 MHz, final          +14.1 ps
``core_clk`` at SS (clock tree check) 276.5 to 345.8 ps, skew 69.3 ps
``axil_clk`` at SS                    344.3 to 345.8 ps
===================================== ================================

The global route's overflow misses the release's limit of 427 tracks. Of
its 503 tracks, 169 lie over queue SRAM 1 (118 horizontal, M6 over the
macro), 98 and 78 in the vertical channels beside the queue SRAM pairs
(M3, M5) and 46 in the queue region above them, all on the queue's read
and write data. Detailed routing closes it
without violations. On earlier placements of this release the figure read
318 to 347 tracks at 7 threads and 1,563 at 8 threads, so it depends on the
router's thread count at its stop as well as on the placement. No attempt
to lower it was made in this release.

Run t06 later found that the thread count moves none of these figures.
The 1,563 came from a clean build of commit 0949e92 whose router ended its
extra rounds early, and the figures of 318 to 347 from tree stages run
again in used build folders, which started from the reordered chain list
of the run before.
