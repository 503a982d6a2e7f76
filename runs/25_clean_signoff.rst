make signoff from a clean checkout (run 50)
============================================

Run 50 is one ``make signoff`` from a clean clone of commit 1df7f19 with an
empty build folder, on the current RTL. It builds the partition, the top
and both revisions, runs the full ``signoff run`` of each level and
revision, and runs the project's checks on those databases. It ended with
54 steps passed and none failed, in 4 hours 50 minutes.

.. code-block:: text

   make signoff THREADS=8 ROUTE_THREADS=12 JOBS=6 RECORD=visor_fcp_eco2
   54 passed, 0 failed

After the run, ``make handoff`` built the hand-off of each revision from
its databases, and each ended with ``HANDOFF CHECK PASS``. The
partition's netlist came out as committed before, and the top's netlists,
pin-order records and manifests are the new ones in ``handoff/``.

Changes before the run
----------------------

``eco2``'s stage on run 49 routed its patch clean but wrote no database,
since OpenSTA crashed in the path report that followed its last route
(record 24). The stage (``flow/visor_fcp/rev_patch.tcl``) now writes the
routed, filled database, its constraints and its change list first. The
extraction of the last route, its reports and its threshold swaps then run
in a session of their own (``flow/visor_fcp/rev_timing.tcl``), which
renames its database over the stage's only once it has written it. If that
session stops, the stage's database stands without those swaps and
sign-off judges it. The swap procedures moved to
``flow/visor_fcp/rev_swaps.tcl``, which both sessions source.

The recorded figures of ``eco2`` in ``runs/signoff.csv`` were run 44's, on
the base before the mends, and its wire length lies 3.6% from run 50's
``eco2``, beyond the 2% of sign-off's ``record`` check.
``make signoff`` now takes ``RECORD``, the configurations whose run writes
its figures with ``--record``. Only ``visor_fcp_eco2`` recorded in run 50.
Every other run compared its figures with the committed file.

The frozen exceptions of ``signoff/visor_fcp_eco2.toml`` come from the
stage's change list. ``make signoff`` now writes them
(``top-rev-frozen-list``) between the stage and its sign-off run, in place
of checking a list written by an earlier stage. The committed list is the
one that run 50 wrote.

The comment on ``-nofsm`` in ``flow/visor_fcp/config.mk`` was corrected to
what record 24 found.

Results
-------

========  =========  ==========  =========  =========  ============  ==============  ==========
revision  level      setup (ps)  hold (ps)  ECO count  layout (min)  sign-off (min)  reproduces
========  =========  ==========  =========  =========  ============  ==============  ==========
base      fcp_bank   +24.4       +2.4                  50            14              run 45
base      visor_fcp  +6.2        +5.9                  100           56              run 49
eco1      fcp_bank   +46.0       +4.8       156        67            17              run 45
eco1      visor_fcp  +6.2        +5.9       0          6             56              run 49
eco2      visor_fcp  +3.5        +5.8       346        78            40              new
========  =========  ==========  =========  =========  ============  ==============  ==========

Setup is at SS and hold at FF, from each level's full ``signoff run``. The
times are wall-clock minutes with the branches running side by side.

The partition reproduced run 45, and so run 15, to the recorded figure, and
its ``eco1`` stage run 38. The top reproduced run 49 (setup +6.2 ps from
the tracker's ``entry_valid[1]`` to ``ccr_data[19]``, hold +5.9 ps from
``hdr_data[214]`` into the intake's skid, 7,848.15 um2 of cells, 578,461 um
of wire), and so did ``eco1`` at the top. Each of these runs passed sign-off's
``record`` check against the committed figures.

``eco1``'s top passed sign-off's ``rtl`` check at its first full run this
time. Run 49's first ``eco1`` run had failed it with run 48's counts on the
same netlist (record 24).

The eco2 stage
--------------

The structural patch gave ``PATCH PASS`` with 292 cells added, as in
record 24. The stage's first route and extraction, its 83 threshold swaps
and its two buffers moved beside weak drivers repeated run 49's attempt, to
the picosecond. Its timing session then read +3.0 ps of setup at SS and
-3.2 ps of hold at FF on the extraction of the last route, and aborted in
OpenSTA on its first search for hold paths. The stage's database stood.

.. code-block:: text

   rev_patch: final cells added 341, resized 3, threshold swapped 94, moved 2, removed 42, nets rerouted 705
   STAGE rev_routed_last
   setup_wns_slow   3.0
   hold_wns_fast    -3.2
   /usr/include/c++/14/bits/stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...
   Signal 6 received
   rev_patch: the timing session of the last route stopped (child killed: SIGABRT), so the routed database stands without its swaps

The stage changed 346 cells that count against the bound of 400 (341
added, 2 moved, 3 resized), and its change list of 482 rows also holds 94
threshold swaps and 42 removed cells. ``top-rev-frozen-list`` wrote the
frozen exceptions from it, and sign-off's ``frozen`` check passed with
them. The ``signoff run`` then gave ``SIGNOFF PASS`` with ``--record``, so
its ``record`` check read N/A. Its worst setup path runs from the tracker's
``entry_valid[0]`` to ``ccr_data[15]`` (+3.5 ps at SS), and its worst hold
path is the base's, ``hdr_data[214]`` into the intake's skid (+5.8 ps at
FF). Sign-off's ``rtl`` check proved 9,315 of 9,357 registers' next states
and passed.

The project's checks passed on it. The level check read 47.71% of
utilization against the 48% limit, 7.50% SLVT at the top and 10.88% over
the block, so the pending row of run 44's 48.14% goes. Flat timing read
+3.5 ps and +2.4 ps in the functional mode and +640.2 ps and +6.6 ps in
shift, and the chain trace, shift simulation, pin order and function
check passed with their cases.

.. code-block:: text

   counted   added + moved + resized of logic = 346, bound 400
   PASS utilization          47.71% (cells 7989 um2, macros 843 um2, core 131031 um2 less partitions 112521 um2), limit 48.0%
   SIGNOFF PASS visor_fcp_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  =================  =================
``eco2`` top           run 44 (old RTL)   run 50
=====================  =================  =================
base run               16                 49
setup at SS            +2.2 ps            +3.5 ps
hold at FF             +4.0 ps            +5.8 ps
ECO count              397                346
utilization            48.14%             47.71%
cell area              7,966.99 um2       7,887.98 um2
wire length            603,319 um         581,863 um
=====================  =================  =================

.. image:: visor_fcp_eco2_routed.png

``make top-rev-routed-image REV=eco2`` drew the routed ``eco2`` top of run
50 above. Run 44's picture is ``runs/visor_fcp_eco2_routed_44.png``.

Not done
--------

- The timing session after ``eco2``'s last route and the closure ECO's
  hold swaps, which OpenSTA's abort stopped. Hold rests on sign-off alone
  there, and the abort was not reduced to a case.
- The cause of the ``rtl`` check's varying verdict in record 24, which run
  50 did not show.
- ``make top-rev-diff REV=eco2``, which was not run on this base.
