Sign-off of the base revision with two-length records
=====================================================

The base layout of commit fcc32bf was built from an empty build folder with
``make gds VARIANT=base THREADS=8`` (03:48 to 04:04), from the netlist of the
ring schedule of run record "Records of two lengths". Its flow figures after
the ECO stage are +13.7 ps of setup at SS and +9.1 ps of hold, with no
global-route overflow and no router violation.

First run
---------

``make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6`` started the sign-off
command (``--record``, ``-j 6``) at 04:04. Other jobs ran beside it: the
short layout, a second run of the command's timing checks on the short
layout, and the clock report of the base with its three corners side by
side (about 5 GB each). The command passed 13 checks and left size open on
its row, and then, at about 05:28, after the DRC check, the kernel's
out-of-memory killer stopped its main process at 23.6 GB:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  size         1 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  bench        17 of 17 items passed, 245 s
   PASS  placement    4 of 4 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  crossings    3 of 3 items passed, 1557 s
   PASS  mutants      2 of 2 items passed, 2500 s
   PASS  rtl          7 of 7 items passed, 2911 s
   PASS  lvs          7 of 7 items passed, 4340 s
   PASS  drc          3 of 3 items passed, 4948 s
   Killed

The run gave no verdict, so it counts as failed. The RTL check left 315 of
166,200 compare points to 20,000 random cycles. The make target went on to
the project's checks, which were stopped once the command was started again.
The command was then started again with only CI's run beside it, and the
short layout's timing checks were stopped at 06:27 to leave it room.

Second run
----------

``signoff run signoff/lce.toml -D variant=base -j 6 --out
build/signoff/lce-base --record``, the command line of ``make signoff``,
started at 05:44 on the same layout.

It left no recorded verdict. The session that ran it ended before its
verdict was read, and the build folder that held its log was not kept, so
the run counts as failed. The base layout of commit fcc32bf has no whole
sign-off on record.
