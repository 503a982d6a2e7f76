Closure of the base revision (runs 12 to 14)
============================================

These runs take the changes for closure into the build: the fitted wire
estimate, the partition at 46% of its routed area, the top's keyed hash and
early tracker match, and a placement region for the tracker. Slacks are at
SS (setup) and FF (hold).

Wire estimate
-------------

The flow's estimates before routing used the platform's values, a single
0.173 fF/um and 0.032 kohm/um for every signal wire. ``scripts/fit_wire_rc.py``
reads each level's routed DEF and the flow's extraction of it, and the
placement estimate of the same database written with unit capacitance in one
direction at a time, which gives each net's Steiner length by direction. It
fits the capacitance and resistance of each layer to the routed lengths, and
the placement estimate's capacitance by direction to the Steiner lengths.
The resistance of the placement estimate is one value, fitted on nets of
50 um and more. ``make wire-fit`` writes ``flow/LEVEL/wire_rc.tcl`` from the
partition of run 3d and the top of run 11, and ``flow/common/parasitics.tcl``
sources it in every stage.

.. code-block:: text

   fcp_bank placement estimate: horizontal 0.18659 fF/um, vertical 0.15072 fF/um, 0.034307 kohm/um
   visor_fcp placement estimate: horizontal 0.18737 fF/um, vertical 0.22382 fF/um, 0.025211 kohm/um
   visor_fcp capacitance, placement fit: total 116116.5 against 114977.6 (+1.0%)
   visor_fcp M3 0.20194 fF/um, M5 0.21600 fF/um, M7 0.20899 fF/um

The top's long vertical wires in the spine carry 29% more capacitance than
the platform's figure, while the partition's are close to it. On run 11's
routed top, ``make wire-correlation-top`` reads:

=====================================  ===========  ============
estimate on run 11's routed top        setup WNS    setup TNS
=====================================  ===========  ============
placement estimate, platform values    +13.7 ps     0
placement estimate, fitted values      -17.2 ps     -46.6 ps
flow's extraction                      -57.5 ps     -11,747.9 ps
=====================================  ===========  ============

The fit closes 31 ps of the 71 ps gap. The rest lies on a few long nets of
the worst paths, whose resistance the placement estimate cannot see (vias,
and detours around the window memories). The flow's own detailed placement
step sourced the platform's values after loading the design, so
``place_repair.tcl`` sets the fitted values again before its repair. The
partition's placement repair of run 12 still ran on the platform's values,
since its hook was changed only after it.

Partition (run 12)
------------------

The partition is rebuilt at 230.5 x 122.04 um (28,130 um2, core 27,376 um2)
on the fitted estimate. Its RTL is unchanged.

===========================  ===========  ============
figure                       run 3d       run 12
===========================  ===========  ============
outline                      236.3 x      230.5 x
                             123.15 um    122.04 um
utilization, after its ECO   44.7%        46.3%
setup at sign-off            +22.5 ps     +15.2 ps
hold at sign-off             +6.4 ps      -4.5 ps
slew over 320 ps at SS       0 pins       22 pins, 340.9 ps
===========================  ===========  ============

The full ``signoff run`` of run 12 failed on three items: slew (22 pins up to
340.9 ps at SS on the lookup queue's wide select nets, which the ECO had
buffered at a 10% margin from 395 ps), hold (-4.5 ps from ``scan_in[2]`` and
-3.6 ps at a memory data input) and the record of figures. A second ECO with
a 20 ps hold margin added about 4,000 cells and was stopped. The third
repairs slew at 70% of the limit, keeps the 8 ps hold margin and adds one
buffer at each scan input's first flop with less than 15 ps of hold.

Top placement region (run 13)
-----------------------------

Run 13 kept the tracker's cluster (14,795 cells, 2,077 um2 once found from
the tracker's, the cache channel's and the in-order stage's registers back to
other registers) in a region of the spine's east half at 75%, from the lookup
memory down to y = 68 um, against the spine's east edge. Placement read
-9.3 ps and the tree -20.9 ps on the fitted estimate, but the global route
overflowed beside the region, over the east partitions' edge where their
lookup and insert pins stand (x 280 to 300 um, y 80 to 160 um).

.. code-block:: text

   congestion after 20 iterations: 1,261 gcells, overflow 2,790
   congestion after 25 iterations: 8,524 gcells, overflow 10,143

We stopped it. The region took the space in which the broadcast registers'
wires reach those pins. Two placement trials had failed before it in the
detailed placer, which keeps every non-member out of a region, so repair
buffers that the resizer had put on the cluster's nets inside it could not be
legalized. Run 13 therefore released the region before legalization. The
region is off by default (``TRACKER_REGION``), and placing the cluster
away from the partitions' pins is open.
