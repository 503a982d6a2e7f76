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
on the fitted estimate. Its RTL is unchanged. Its first ECO failed sign-off
on slew (22 pins up to 340.9 ps at SS on the lookup queue's wide select
nets, which the ECO had buffered at a 10% margin from 395 ps) and on hold
(-4.5 ps from ``scan_in[2]`` and -3.6 ps at a memory data input). Sign-off
reads hold at the input ports up to 12.5 ps worse than the flow, since their
budget counts from the tree's mean arrival, which each extraction places
differently. The ECO was rerun four times on the same routed database:

=====================================  ==============  ==============
partition ECO                          slew at SS      hold at FF
=====================================  ==============  ==============
1: slew 90%, hold margin 8 ps          341 ps, 22 pins -4.5 ps, 3
2: hold margin 20 ps                   stopped, about 4,000 cells added
3: slew 70%, buffers at scan inputs    passes          -3.2 ps, 4
4: buffers at input ports and memory   passes          -0.7 ps, 3
   inputs under 15 ps (129 cells)
=====================================  ==============  ==============

===========================  ===========  ============
figure                       run 3d       run 12
===========================  ===========  ============
outline                      236.3 x      230.5 x
                             123.15 um    122.04 um
utilization, routed          44.7%        46.37%
setup at sign-off            +22.5 ps     +26.6 ps
hold at sign-off             +6.4 ps      -0.7 ps
SLVT share                   12.6%        12.43%
===========================  ===========  ============

The full ``signoff run`` after the fourth ECO is ``SIGNOFF FAIL`` on the
record of figures (``runs/signoff.csv`` still held run 3d's outline, now
updated) and open on hold, -0.7 ps at ``lk_key[250]`` into
``lookup_key[250]`` in 3 of 11,068 endpoints. Every other check passes,
DRC, LVS, equivalence, the RTL match, IR drop, slew and mutants among them.
``make bank-level-check`` passes (46.37%), and so do the chain trace and the
shift simulation of its netlist.

The partition's final database was lost after its sign-off. The top's make,
started before the fourth ECO's script was saved, had keyed that stage on
the third version, and a later make saw the stage as out of date and
cleared its results. The views of the fourth ECO at four threads were put
back from the hand-off copy. A clean make rebuilds the partition from the
committed files.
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

Top without the region (run 14)
-------------------------------

Run 14 is the top with the keyed hash, the early tracker match and no
region, on the fitted estimate, placed from commit 7fcaf84 and built from 214433b on at 8
threads on the partition views of run 12's first ECO, with its own ECO on the
fourth ECO's views. The global route had no overflow (33.36% of the derated
tracks) and the detailed route ended with no violation.

===============================  ===========  ===========
figure                           run 11       run 14
===============================  ===========  ===========
setup, placed (estimate)         -1.6 ps      -0.8 ps
setup after the tree             +9.8 ps      -1.9 ps
setup after the global route     +25.1 ps     +14.3 ps
setup, flow's extraction         -57.5 ps     -20.3 ps
setup TNS, flow's extraction     -11,748 ps   -546 ps
utilization before the ECO       48.6%        47.7%
===============================  ===========  ===========

The gap between the last estimate and the extraction fell from 83 ps to
35 ps. The worst endpoints after routing are the ``ccr_data`` registers and
the insert queue's first entry, -20.3 ps. The ECO stage estimated +10.0 ps
and +5.3 ps of hold at 47.9% after its repairs (414 cells added, 911 nets
rerouted). Its detailed route then stopped at 412 violations, unchanged
over its last passes, so run 14's ECO database is not clean, and its
extraction had not finished when the session ended.

Not run on run 14 in this session: the top's full ``signoff run``, flat
timing, the top's level and scan checks, its clock report, the pin-order
record and its picture.
