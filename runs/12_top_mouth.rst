Top route at the channel's mouth and the first top ECO (runs 10 and 11)
=======================================================================

Runs 10 and 11 rebuild the top from synthesis to find and remove the global
route overflow of run 9. Run 10 was built from commit 6da53d0 and run 11
from 62098b9, both at 8 threads on the partition's final views of run 3d.
Slacks are the flow's, at SS (setup) and FF (hold), with estimated
parasitics.

Cause and fix
-------------

Run 9 kept 56 gcells of overflow after 30 iterations of its global route,
all where the channel meets the spine beside the eastern partitions'
corner pins. On run 10's tree database 429 nets cross that mouth between the spine and the
channel's eastern part, where the cache channel and part of the spine's
logic stand. Run 9 had set the M5 straps of the spine and the channel at
2.7 um, and we took their via stacks in the channel for the cause. Run 10
therefore kept 2.7 um in the spine only and put the channel back at 5.4 um.
It overflowed at the same corner, in 306 gcells after five iterations and
248 after ten, and we stopped it.

To tell the straps from the placement, we took the spine's added straps and
their vias out of a copy of run 10's tree database (10,928 shapes) and
routed it globally again with the flow's settings. It still overflowed in
287 gcells after five iterations and 245 after fifteen, at the same corner.
The straps' own shapes therefore do not fill those gcells. Run 10's
placement does, and it was made on the denser grid.

Run 11 sets the spine's M5 straps back at the partitions' 5.4 um, as run 8
had them (``flow/visor_fcp/pdn.tcl``), and keeps every other change of runs
9 and 10. Its global route had 6 gcells of overflow after five iterations,
all beside the window memories, and none after seven. We have not found how
the denser grid moved the placement. Its straps leave the placer's
congestion model fewer tracks in the spine, and run 9's route was 7% longer
than run 11's.

.. code-block:: text

   run 9   Total  2737879  1063182  38.83%  6 / 2 / 56
   run 11  Total  2802612   997389  35.59%  0 / 0 / 0
   run 11  [INFO GRT-0018] Total wirelength: 672612 um

Run 10 also brought the cache channel's hold budget in the flow from 20 ps
to 10 ps tighter than sign-off's (``constraints/visor_fcp_func.sdc``). With
20 ps each acknowledge input of run 9 took two HB4 cells and missed setup
by 9 ps after the tree.

===========================  ===========  ===========  ===========
figure                       run 9        run 10       run 11
===========================  ===========  ===========  ===========
spine M5 pitch               2.7 um       2.7 um       5.4 um
channel M5 pitch             2.7 um       5.4 um       5.4 um
cells, placed                51,184       51,253       50,898
setup, placed                -5.6 ps      -4.4 ps      -1.6 ps
setup after the tree         -12.2 ps     -11.8 ps     +9.8 ps
hold after the tree          -6.9 ps      +4.0 ps      +3.7 ps
tree repair                  1,158 s      2,262 s      135 s
utilization after the tree   48.8%        48.9%        48.6%
overflow, 5 iterations       not kept     306          6
overflow, end                56 (30)      stopped      0 (7)
global-route usage           38.83%       not reached  35.59%
===========================  ===========  ===========  ===========

After its global route, run 11's repair found 117 slew misses at 80% of
the limit and mended them with 15 buffers and 14 resizes, then reached
+25.1 ps of setup, its target, with 73 buffers, 500 resizes and 251 hold
cells, in 11.5 minutes for the whole stage.

Detailed route and ECO
----------------------

Detailed routing of run 11 went from 23,690 violations after its first pass
to none after its 32nd, in 44 minutes on 12 threads. The final report's
extraction then read setup at -57.5 ps and hold at -3.4 ps, against the
flow's +25.1 ps and +3.7 ps, so once more the extraction reads about 80 ps
worse than the global route's estimate.

The ECO stage (``make top-eco``) ran for the first time on a routed top. It
repaired slew at 90% of the limit, setup in the worst fifth of 852 missing
endpoints, and hold, added 436 cells, resized 46, swapped the threshold of
95, moved none, rerouted 1,001 nets (4,432 violations after the first pass,
none after the seventh) and found no antenna violation. Its own timing after
the repairs read +3.2 ps and +8.0 ps.

Sign-off
--------

The full ``signoff run`` on the ECO database took 21 minutes at 12 jobs and
ended ``SIGNOFF OPEN visor_fcp (not signed off): 28 passed; open: slack,
electrical``. DRC (on the deck's 271 drawn windows), LVS, equivalence, the
``rtl`` match, IR drop, the clock checks and hold pass.

.. code-block:: text

   fail setup/func/SS: -0.059452 ns (at least 0), u_order.u_in_order.track_context[18]$_DFFE_PP_/QN
        to u_order.u_pin_tracker.entry_context[15][0]$_DFFE_PP_/D; 512 of 19751 endpoints miss, by 8.852 ns in all
   fail slew/func/SS: 6 pins over; worst place10190/Y 0.3275 ns (at most 0.32)
   pass drop/VDD: 2.0676 % (at most 2.4), 14.5 mV at u_bank3 (398.092, 61.815)
   pass drop/VSS: 1.9701 % (at most 2.4), 13.8 mV at u_bank3 (398.092, 62.199)
   pass port_skew/func/SS/clk: 0.023765 ns (at most 0.04705)
   pass slew/func/TT: 35.91 ps (at most 60)

The drop is that of run 9's quickly routed tree, to the tenth of a
millivolt, since the worst node on each net is still the centre of
``u_bank3``. The spine at 5.4 um therefore does not set the margin.

=======================  ================  =======================
item                     run 8             run 11 with its ECO
=======================  ================  =======================
setup at SS              -54.5 ps, 686     -59.5 ps, 512 endpoints
hold at FF               -7.9 ps           +6.9 ps
slew over 320 ps at SS   92 pins           6 pins
clock slew at TT         92.9 ps           35.9 ps
IR drop, VDD and VSS     14.8%, 11.1%      2.07%, 1.97%
DRC, LVS                 pass              pass
verdict                  FAIL              OPEN
=======================  ================  =======================

Flat timing (``make top-flat``) on this run reads -59.5 ps of setup at SS
in the functional mode, the same path, and passes the other three: hold
+4.6 ps at FF in both modes and shift setup +741.0 ps. The level check
fails on utilization at 49.08% against 48%, and passes outline, channels
(11.736 um), SLVT share (8.07% at the top, 11.23% over the whole block) and
routing layers. The chain trace passes with 48 chains.

Why the ECO missed
------------------

The worst path runs from the in-order stage's ``track_context`` through
three placement buffers that spread it over the pin tracker, an XOR and OR
compare, a chain of AND gates and a second buffer tree, 939 ps from clock
to data pin in a 941 ps cycle. Its nets carry 32 to 43% more wire
capacitance in the extraction than in the placement estimate (20.5 fF
against 15.6 fF on the first buffer's net). The ECO times the nets that it
changes with that estimate, so a resized driver made its net look lighter
than it is. We timed the ECO database with its extraction and with the
estimate at scaled capacitance.

=============================  ============  ============
parasitics on the ECO result   worst setup   total
=============================  ============  ============
extraction                     -59.5 ps      -8,852 ps
estimate, as the platform      -4.4 ps       -4.4 ps
estimate, capacitance x 1.35   -56.3 ps      -5,839 ps
=============================  ============  ============

A second ECO from the same routed database estimated with 1.4 times the
platform's wire capacitance and repaired slew at 80% of the limit and setup
at every missing endpoint. That repair stalled at -10.4 ps on a window
memory's clock gate and then stopped with ``GRT-0703`` in the incremental
route. With the worst fifth of the endpoints again, it read -23.1 ps after
its repairs, added 656 cells, resized 212 and rerouted 1,721 nets, and its
route ended with one violation after 50 passes. The flow's extraction of
that database read far worse than the first ECO's:

.. code-block:: text

   worst slack max -121.7
   tns max -85218.8
   _51786_/B    320.00  381.09  -61.09 (VIOLATED)

We did not sign it off, and ``flow/visor_fcp/eco.tcl`` is back at the first
ECO's settings, so that ``make top-eco-gds`` rebuilds the signed-off
database. The larger patch rerouted more nets around the new buffers, and
the scaled estimate still did not foresee their routed length.

What failed or was not run
--------------------------

- Run 10 was stopped in its global route and has no detailed route.
- The flow's estimates before routing use the platform's wire capacitance,
  so placement, the tree and the global route still close setup about
  80 ps short of the extraction. We have not changed them, since that
  changes every stage of the top.
- The worst paths have 939 ps of logic and wire in a 941 ps cycle. An ECO
  can take tens of picoseconds from them, and a path that keeps missing
  calls for a register in the in-order match, which is an RTL change after
  freeze.
- Utilization stays over 48% (review case R13).
- The second ECO made setup worse and was taken back. We have not found a
  setting of the ECO that closes setup on run 11.
- At the stop, the build folder held the second ECO's database. The first
  ECO's sign-off report is the one recorded here.
- The top's clock report, shift simulation and pin-order check were not run
  on run 11. Their figures in the README are run 8's.
- The README's layout picture is run 11's database before the ECO, drawn
  from its GDS. The ECO's cells are not in it.
