.. ===========================================================================
.. t03_clock_root.rst: core_clk insertion on the routed 1.4 base
.. ===========================================================================

=============================================
t03: core_clk insertion on the routed 1.4 base
=============================================

The first routed base of release 1.4 (the flow of run t02, trial 4, to
GDS at 8 threads, commit 196037f) met timing at both grades, but the
project's clock tree check read 361.5 ps of ``core_clk`` insertion at SS,
against the limit of 350 ps (release 1.3: 336.0 ps):

.. code-block:: text

   corner  clock     sinks  min ps  max ps  skew ps  limit   verdict
   slow    core_clk  21012   289.2   361.5     72.3  350/80  FAIL
           latest   u_tracker.g_slot[7].offset_q[4]$_DFF_P_/CLK
   typical core_clk  21012   225.5   275.6     50.1  350/80  ok
   fast    core_clk  21012   192.1   231.0     38.9  350/80  ok

The latest sink lies behind a tracker slot's clock gate. Its clock path,
without derates, has ten stages and 330 ps: the builder's root was a BUFx4
(33 ps, 49 ps edge into 15 fF), two BUFx8 trunk stages took 48 and 52 ps
behind that slow edge, two leaf stages, the gate, and three stages of the
gated branch.

Trials
======

Each trial ran from the clock tree stage on the same placement. The
results are given in the following table.

===== ============================================ ========================================
Trial Change                                       ``core_clk`` at SS (min, max, skew)
===== ============================================ ========================================
0     Release 1.3 settings                         289.2, 361.5, 72.3 ps (FAIL)
1     No tree waits for a later one for hold       289.2, 361.5, 72.3 ps; the wait was the
      (``-no_tree_balance``)                       ``axil_clk`` tree's, which then needed 12
                                                   buffers and stood 17 ps early
2     Slew aim 60 ps instead of 55 ps              282.7, 342.1, 59.4 ps
3     BUFx16f at the root (``-root_buf``)          277.3, 333.7, 56.4 ps
===== ============================================ ========================================

Trial 3 is the flow of release 1.4. It keeps the slew aim that holds the
clock pins under the sign-off's 60 ps at typical, and changes no other
stage. On its routed base the flow reads +14.9 ps of setup at 900 MHz and
+0.8 ps of hold, the global route's overflow is 347 tracks and the final
DEF's channel density is 0.681 at 162.16 um. The ECO stages on this base
touch 196 nets, as on the base of trial 0.
