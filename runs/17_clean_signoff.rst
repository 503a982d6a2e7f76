make signoff from a clean clone (run 25)
========================================

Run 25 is ``make signoff THREADS=8 JOBS=8`` in a fresh clone of commit
4bcea32 with an empty build folder. It rebuilds both levels from the
committed files, through the partition's closure ECO and views and the top's
closure ECO and GDS, runs the full ``signoff run`` of each level and then the
project's checks with their planted faults (``scripts/signoff.sh``).

Result
------

Both levels came out as the databases of runs 15 and 16. The final netlists
of the partition and of the top equal those of runs 15 and 16 byte for byte.
The synthesized netlists differ only in their ``src`` attributes, which hold
the checkout's path, and the SPEF files in their headers. Both
``signoff run`` results repeat the figures of runs 15 and 16.

.. code-block:: text

   SIGNOFF PASS fcp_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS visor_fcp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat func slow: worst max slack 1.0 ps
   PASS flat func fast: worst min slack 2.4 ps
   LEVEL CHECK PASS fcp_bank .../fcp_bank/eco/6_final.odb
   20 passed, 1 failed

==============================  ==========  ==============================
step                            time        result
==============================  ==========  ==============================
partition to its views          63 min      PASS
top to its final GDS            124 min     PASS
partition ``signoff run``       11 min      SIGNOFF PASS, step FAIL
top ``signoff run``             39 min      SIGNOFF PASS
project's checks and cases      17 min      16 of 16 PASS
whole run                       255 min     20 passed, 1 failed
==============================  ==========  ==============================

==================  ===============  ===============
figure              runs 15 and 16   run 25
==================  ===============  ===============
partition setup     +24.4 ps         +24.4 ps
partition hold      +2.4 ps          +2.4 ps
top setup           +1.0 ps          +1.0 ps
top hold            +3.6 ps          +3.6 ps
flat func, SS / FF  +1.0 / +2.4 ps   +1.0 / +2.4 ps
==================  ===============  ===============

The failed step
---------------

The step ``bank-signoff`` failed although its ``signoff run`` ended in
``SIGNOFF PASS``. The target pipes the run into ``tee
build/signoff/fcp_bank.log``, and in an empty build folder ``tee`` opened
that file before the run had made ``build/signoff``, so the log was lost and
the verdict's ``grep`` failed. Both sign-off targets now make the folder
first (commit 69c87bb). ``make bank-signoff JOBS=4`` then ran again on run
25's build, gave ``SIGNOFF PASS`` with the same figures, and the step passed
(19 minutes).

Later commits change no input of the base's stages. At the final commit,
``make -n bank-eco-views top-eco-gds`` in run 25's build folder finds
nothing to rebuild.

What was not checked
--------------------

The clone stood without the locked limits beside it, so both runs read
``lock`` as not applicable. CI compares the lock on every run. The stage
keys hash the synthesized netlist, which names the checkout's path, so a
checkout at another path rebuilds every stage after synthesis.

make signoff on a new build machine (run 34)
--------------------------------------------

Run 34 is ``make signoff THREADS=8 JOBS=8`` at commit a6814a1 on a machine
that had been replaced, in a checkout laid anew with an empty build folder.
The commit holds the closure's files unchanged since run 25 and the ECO
work of the revisions. Every step passed, in 225 minutes.

.. code-block:: text

   PASS bank-layout (3338 s)
   PASS top-layout (6560 s)
   PASS bank-signoff (566 s)
   PASS top-signoff (2054 s)
   SIGNOFF PASS fcp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS visor_fcp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func slow: worst max slack 1.0 ps
   PASS flat func fast: worst min slack 2.4 ps
   21 passed, 0 failed

==============================  ==========  ==========
step                            run 25      run 34
==============================  ==========  ==========
partition to its views          63 min      56 min
top to its final GDS            124 min     109 min
partition ``signoff run``       11 min      9 min
top ``signoff run``             39 min      34 min
project's checks and cases      17 min      17 min
whole run                       255 min     225 min
==============================  ==========  ==========

The figures repeat runs 15, 16 and 25: partition setup +24.4 ps and hold
+2.4 ps, top setup +1.0 ps and hold +3.6 ps, flat timing +1.0 ps and
+2.4 ps. Both ``signoff run`` results read the lock this time and passed it.

``make handoff REV=base`` on run 34's build wrote netlists, LEF, Liberty,
SDC and pin-order record equal byte for byte to those committed in
``handoff/base``. The checksums of both GDS files and both SPEF files
changed. Each carries the date on which it was written (the GDS library
record and the SPEF ``*DATE`` line). The earlier files are not on this
machine, so we did not compare the rest of their contents. The manifest
is committed again with the new checksums.

Later commits change no input of the base's stages. At commit 22d7a11,
``make -n bank-eco-views top-eco-gds`` in run 34's build folder lists only
the copy of the partition's views, and no stage.
