.. ===========================================================================
.. r02_grt_bank_access.rst: lane bank pins off the M4 tracks
.. ===========================================================================

===================================
r02: lane bank pins off the tracks
===================================

Global routing stopped at pin access on the first real layout.

Cause
=====

The floorplan put the lane banks on the row grid (0.27 um) and placed them
exactly there. The banks' pins are M4 bars 0.096 um apart, and with the bank
at a row boundary that is no multiple of the M4 pitch (0.048 um, offset 0.012)
no pin lies on a track.

::

    [ERROR DRT-0073] No access point for u_bank_0.u_ram/rdata_out[0] (fakeregfile_32x46).
    1970 pins have none ... 1970 pins of blocks lie on no track of their layer

The queue SRAMs sit on the core's lower edge at 2.16 um, which is on both
grids, and had no such fault.

Fix
===

The banks are now placed on a 2.16 um grid, where rows and M4 tracks meet
(commit 81fb705). Global routing then ran through (r03).

=============== ============== ==============
Figure          r02            r03
=============== ============== ==============
Pins without    1,970          0
access
Stage reached   global route   global route,
                (failed)       done
=============== ============== ==============
