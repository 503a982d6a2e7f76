Closure of the mended top (run 47)
==================================

Run 46 laid out the mended top from synthesis and missed sign-off by
12.6 ps of setup and 0.2 ps of hold (record 21). Run 47 keeps run 46's
synthesis, floorplan, placement and clock tree, and redoes the global
route, the detailed route and the closure ECO with three changes to the
flow. It gives ``SIGNOFF PASS``.

Causes
------

The insert broadcast's worst path in run 46 ran from ``insert_hold`` through
a chain of six placement buffers, each with 22 to 60 loads, to the select of
the ``ins_key`` registers. The global route's estimate read it at +31.5 ps
and the extraction of the same route at -52.5 ps. Nearly all of the
difference sat in the wires between the buffers (35.8 ps estimated against
67.7 ps extracted into ``place11744``, 62.9 ps against 98.3 ps into
``place11736``), while the nets' capacitance agreed within 2%. The
detailed route reaches each load on a longer path than the global route's
tree, so the estimate's resistance to a far load was too low.

We compared the wire delay at every load pin of the nets over 15 um,
48,000 pins, between the global route's estimate and the extraction of
run 46. The least-squares slope was 1.35 over all pins, 1.46 on nets of 20
loads or more and 1.15 on nets over 120 um. The repair after the global
route therefore worked on paths that looked 30 to 80 ps better than they
were, and left the closure ECO to find them on the extraction.

The ECO's detailed route stopped on a pin without an access point
(DRT-1231) in both runs, and the route that ran again in the same session
then held a constant count of markers for 60 passes that took no CPU time,
387 in run 46 and 109 in run 47. The two rounds that destroy and reroute
the nets in the markers came back to the same count. A fresh session's
``drt::check_drc`` over the spine reads 533 markers on run 47's ECO
database and 530 on its base database, which the router had finished with
none, all of them kinds that the base shares (end-of-line keep-out,
spacing, corner spacing, minimum width) and no short. Sign-off's DRC and
LVS pass. We take the stuck markers to belong to the router's state after
the failed attempt, not to the layout.

Changes
-------

- The global route stage takes the fitted layer and via resistance times
  1.4 for its estimate (``flow/visor_fcp/pre_global_route.tcl``), and
  ``make wire-delay-top`` compares the estimate with the extraction load
  by load.
- The ECO's last hold step also takes endpoints under 3 ps, since run 46's
  sign-off read ``cca_data[16]`` 1.5 ps worse than the ECO's estimate. In
  run 47 no endpoint qualified.
- The routed ECO database is kept as ``6_1_eco.odb``, and a stage of its
  own (``flow/visor_fcp/eco_swap.tcl``) extracts it and repairs the misses
  under 2 ps by threshold swaps alone, launching flops included. The swaps
  keep every footprint and wire, so nothing is routed again.

Run 47
------

The global route's repair started from -113.6 ps on the scaled estimate
(run 46: -74.3 ps) and ended at -11.7 ps at ``ccr_data[10]``, after 50
buffers, 588 resized cells and 181 hold buffers. The detailed route took
49 minutes at 12 threads and ended with no violation. The extraction then
read 0.98 times the estimate (``make wire-delay-top``).

.. code-block:: text

   extraction against estimate
   all                           47907 pins  sum ratio 1.03  slope 0.98
   span 120 to 10000 um           1317 pins  sum ratio 0.89  slope 0.85
   20 to 10000 loads             23935 pins  sum ratio 1.08  slope 1.07

The closure ECO started from -20.2 ps at ``ccr_data[10]`` with five other
endpoints below zero, added 216 cells, resized 8 and swapped 3, and read
-1.8 ps on its estimate. Its route hit DRT-1231 once, on
``u_broadcast.lk_key[114]``'s scan enable, and the stage took 57 minutes
at 12 route threads. On the flow's extraction one endpoint missed,
``ccr_data[10]`` at -2.6 ps, on a path from the tracker's ``entry_valid``
whose cells were all SLVT already and whose capture clock arrives 72 ps
before its launch clock. The swap stage gave the two launching flops
``entry_valid[4]`` and ``entry_valid[0]`` SLVT and read +3.1 ps.

=================================  ===============  ===============
figure                             run 46           run 47
=================================  ===============  ===============
global route, after its repair     +2.2 ps          -11.7 ps
setup before the ECO, extraction   -52.5 ps         -20.2 ps
setup TNS before the ECO           -1,278 ps        -47.3 ps
hold at FF before the ECO          -18.8 ps         -22.3 ps
cells added by the closure ECO     290              216
threshold swaps after the route    none             2 flops
setup at sign-off (SS)             -12.6 ps         +3.4 ps
hold at sign-off (FF)              -0.2 ps          +0.4 ps
utilization (level check)          47.43%           47.52%
=================================  ===============  ===============

Sign-off
~~~~~~~~

The first full run on the swapped database failed only on the two pending
rows of run 46, which no longer matched a miss, and wrote the top's
figures into ``runs/signoff.csv`` with ``--record``. With the rows removed
the full run passes.

.. code-block:: text

   SIGNOFF PASS visor_fcp

The worst setup endpoint at SS is ``ccr_data[10]`` at +3.4 ps. The worst
hold endpoint at FF is the input ``cca_data[16]`` into the cache channel's
``acknowledge_context[16]`` at +0.4 ps. The flow's own timing of the same
database reads -10.1 ps there, so the flow's port budget for hold at this
input is not sign-off's, and the ECO's hold repair worked from the wrong
figure on it.

Flat timing with the partitions' netlists and extractions (``make
top-flat``) passes in both modes. Its worst hold at FF is the partition's
memory input of run 15, and it does not read the +0.4 ps at ``cca_data[16]``
as the worst.

.. code-block:: text

   PASS flat func slow: worst max slack 3.4 ps
   PASS flat func fast: worst min slack 2.4 ps
   PASS flat shift slow: worst max slack 671.7 ps
   PASS flat shift fast: worst min slack 6.6 ps

Checks on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS utilization          47.52% (cells 7954 um2, macros 843 um2, core 131031 um2 less partitions 112521 um2), limit 48.0%
   PASS slvt_share           top 7.35% SLVT of 52788 cells (SL 3878, L 15034, R 33876), limit 32.0%
   48 chains, 29291 flops on chains, 8663 scan flops in this netlist, 6 flops without scan, 6 synchronizer first stages on the chains
   SCAN CHAINS PASS
   SCAN SHIFT PASS

``make top-clock-report`` reads 453.3 ps of insertion and 55.6 ps of skew
over the top's registers at SS, and the four partitions' clock pins within
2.1 ps of each other.

The picture ``runs/visor_fcp_routed.png`` now shows run 47 after its
closure ECO. In the runs table the DRC column of run 47 gives the router's
109 stuck markers, and its area is sign-off's cell area.

Revisions on run 47
-------------------

``make top-eco1-gds`` timed run 47 on the ``eco1`` partition's views (run
38's stage, rebuilt in run 45) and changed no cell.

.. code-block:: text

   rev_eco: paths at the partitions: setup 345.7 ps at SS, hold 30.6 ps at FF; 0 slew and 0 capacitance violations
   rev_eco: the revision's views break nothing, so no cell changes

The ``eco1`` partition's full run, repeated on the current tree, passes
again, and so does the top's full run on the ``eco1`` database, whose
figures are recorded in ``runs/signoff.csv``. The top's level check (47.52%),
chain trace, shift simulation, ECO count (0 of 400) and pin order pass on
it.

.. code-block:: text

   SIGNOFF PASS fcp_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS visor_fcp_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's ECO count of ``eco1`` is 156 of 400, as in run 38, and flat
timing of ``eco1`` (``make rev-top-flat REV=eco1``) passes.

.. code-block:: text

   PASS flat func slow: worst max slack 3.4 ps
   PASS flat func fast: worst min slack 6.5 ps
   PASS flat shift slow: worst max slack 671.7 ps
   PASS flat shift fast: worst min slack 8.0 ps

``eco2``'s structural patch (``make top-rev-patch REV=eco2``) did not build
on run 47. The generator rewires the cell that makes the tracker's
``any_empty`` so that it takes the revision's enable, and it knew only an
OR3 or a NOR3 there. In run 47 the complement comes from a NOR2
(``_57063_``), so we added the two-input cases (an OA21 for an OR2, an
OAI21 for a NOR2). The patch then built, but its proof failed after the
eight learned patterns that the stage allows (not equivalent at 12,122
points by ABC's cec). A run by hand with up to 30 learned patterns was
stopped after 16, since the sinks that differed from the revision before
each round of requests grew from 87 to 696 instead of falling. The
generator's search does not converge on this base, and ``eco2`` was not
laid out again.

Not run
-------

``eco2`` was not laid out on run 47, so its sign-off, level check, chain
trace, flat timing and count were not run, and its frozen list in
``signoff/visor_fcp_eco2.toml`` still names cells of run 44. ``make signoff``
was not run from a clean checkout. The hand-offs were not written again.
