.. ===========================================================================
.. m05_signoff_memory.rst: peak memory of a sign-off run and a flow build
.. ===========================================================================

===================================================
m05: peak memory of a sign-off run and a flow build
===================================================

In the release pass of release 1.4, run s14 was ended by the kernel for
lack of memory while it ran beside run s13, both at 7 threads. This run
measures one sign-off run and one flow build alone, so that the defaults of
``make signoff`` can be set from figures.

``scripts/peak_memory.py`` runs a command and samples the resident memory
of its whole process tree every 2 s. It measured:

- the sign-off command on the derivative base (``signoff run
  signoff/gsu_dense.toml -j 8``, attempt t3 of run d01, 37.2 minutes);
- the layout flow of the derivative from the floorplan to the final
  database (``make PART=gsu_dense NUM_CORES=8 finish``, attempt g of run
  d01, 7.9 minutes; the synthesis was reused).

The sign-off run's peak by minute is given in the following table.

======== ======= ======== ======= ======== =======
Minute   GiB     Minute   GiB     Minute   GiB
======== ======= ======== ======= ======== =======
0        8.0     6        12.4    12       19.1
1        14.7    7        15.5    13       19.3
2        21.8    8        16.3    16       14.5
3        24.8    9        14.3    19 to 34 11.2 to 11.3
4        23.8    10       14.8    35 to 37 9.1
5        16.9    11       15.0
======== ======= ======== ======= ======== =======

The run peaks at 24.8 GiB 3.1 minutes after its start, while its first
checks (equivalence, LVS, the gate-level benches) run side by side, and
holds some 11 GiB through its long timing checks. The flow build peaks at
2.2 GiB. Two runs started together reach about 50 GiB together, more than
the build machine's 47 GiB, which is what ended run s14.

``make signoff`` therefore runs one sign-off at a time at 8 threads by
default (``SIGNOFF_RUNS=1``, ``SIGNOFF_THREADS=8``). Two runs fit side by
side only when the second starts after the first has passed its peak
(about 8 minutes), as the release passes of releases 1.4 and 1.5 did by
hand, 15 minutes apart. The sign-off run of the measurement failed only its
record item, because the derivative had no recorded run yet; its other 28
checks passed.

Not measured: a sign-off run at another thread count, and synthesis.
