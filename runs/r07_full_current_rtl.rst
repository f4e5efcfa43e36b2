.. ===========================================================================
.. r07_full_current_rtl.rst: full run on the RTL of commit 7600707
.. ===========================================================================

==========================================
r07: full run with the settings of r06
==========================================

The RTL had moved on since r06 (response, tracker and issue changes), so the
whole flow ran again from synthesis with the settings of r06. The CI variant
of the same RTL, through global placement, passed the placement check and was
proved equivalent to the RTL with its scan chains stitched, registers free
and ``scan_en`` held at 0::

    check_placed: PASS 3_3_place_gp, 20 macros, constraints of 3 files

Results
=======

The figures of each stage are listed in the following table, at the flow's
slow and fast corners.

==================== ============ ============ ============ ===========
Stage                Setup WNS    Setup TNS    Hold WNS     Cells
==================== ============ ============ ============ ===========
Detailed placement   +54.4 ps     0            (ideal)      79,147
Final report         +21.4 ps     0            +1.8 ps      97,246
==================== ============ ============ ============ ===========

::

    [INFO CTS-0901]  Latency 292.2 - 320.7 ps, skew 28.6 ps (core_clk)
    [INFO CTS-0901]  Latency 261.8 - 263.1 ps, skew 1.3 ps (axil_clk)
    clock: 2 buffers ahead of the axil_clk tree, core_clk leads by -2.0 ps
    [INFO RSZ-0032] Inserted 14347 hold buffers.

Global routing left 265 overflowing tracks, which detailed routing cleared
to no violation. Placement utilization was 48.2%.

Open: 14,347 hold buffers (about 15% of the cells), most on input ports whose
registers lie late on the tree against a minimum input delay of 0 at the mean
arrival, on the SRAM inputs (50 ps hold in their Liberty, plus 10%), and on
scan paths.
