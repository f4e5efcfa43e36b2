.. ===========================================================================
.. r01_cts_clock_nets.rst: clock trunk built by hand with a net list
.. ===========================================================================

=====================================
r01: clock trunk with a list of nets
=====================================

The first tree on the real RTL had a trunk of two BUFx12 cells inserted by
hand, from the clock pin at the south-east corner to the middle of the core,
and the tree builder was given the trunk's output net and ``clk_axil`` as the
nets to build on.

Cause
=====

With a list of nets the builder builds trees only on the nets named. The 160
clock gates of the design drive nets that were not named, so every register
behind a gate hung on one unbuffered net. Timing repair after the tree then
reported the following.

::

    final | 837 | 19448 | 597 | 0 | 4 | -0.4% | -5752.876 | -38701301.2 | 40043 | u_op_queue.u_first_gate.u_icg/ENA
    [INFO RSZ-0046] Found 59607 endpoints with hold violations.
    [WARNING RSZ-9497] 2872 endpoints miss hold by more than 200 buffers give

Fix
===

The hand-built trunk was dropped, and the tree is built from the clock pins
with the builder's own trunk (run r03). A trunk of our own would have to list
every clock gate's output net, and the builder does not balance gated branches
listed so.

=============== ============== ==============
Figure          r01            r03
=============== ============== ==============
Setup WNS       -5,760 ps      -76.5 ps (CTS)
Hold WNS        -6,541 ps      +1.5 ps (CTS)
=============== ============== ==============

The run was stopped during hold repair, so no later stage was reached.
