First full pass of fcp_bank
===========================

We took the partition from placement through the clock tree, routing, fill,
GDS and its three timing views, and ran ``signoff run signoff/fcp_bank.toml``
in full on the result (``build/signoff/fcp_bank``). The routed database has no
router or DRC violation and passes LVS. The verdict was SIGNOFF FAIL.

Clock tree
----------

The first trial tree put the port registers at the late end of the tree and
the six memory clock gates on a macro tree of their own, so the memories were
clocked about 140 ps early and every ``lk_key`` input collected nine hold
buffers. The tree is now built of BUFx12 with clusters of at most 20 sinks
within 25 um. The gates come off the root before the tree, are sized up from
ICGx1 to ICGx4 (ICGx1 took over 200 ps at SS to drive a macro clock pin), and
after the tree each hangs through its own BUFx12 at the level of the register
tree that puts its memory nearest the mean arrival at both corners.

=====================================  ============  ===========
item                                   first trial   this pass
=====================================  ============  ===========
port registers against mean arrival    up to +69 ps  within 19 ps
register skew at FF                    55 ps         27 ps
memory clocks against mean arrival     -140 ps       -25 to +22 ps
setup / hold after the tree            -35.0 / +6.0  +6.3 / +10.0
hold buffers                           5,274         3,472 at the end
=====================================  ============  ===========

Stage times at 4 threads (8 for detailed routing): synthesis to placement 19
minutes, tree 6, global route 9.4 with no overflow, detailed route 42.7 with no
violation, final report 6, GDS 1.5, views 7, sign-off 25.

Sign-off result
---------------

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 4 pins over; worst place5645/A 0.3272 ns (at most 0.32)
         fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[1], ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002717 ns, u_lookup_queue.count[1]$_SDFFE_PN0P_/QN
              to u_lookup_queue.head[30]$_DFFE_PP_/D; 4 of 11068 endpoints miss
   FAIL  gatesim      0 of 4 items passed
         fail synth/test=workload: fails from seed2: fcp_window.sv:239: Assertion failed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

==============  =====================================  ================
class           result                                 limit
==============  =====================================  ================
setup           -2.7 ps at SS, 4 endpoints, TNS -8.4   0
hold            +7.6 ps at FF                          0
transition      4 pins, worst 327.2 ps                 320 ps
capacitance     none                                   Liberty
DRC             0 (21,736 markers of stock rules)      no new rule
antenna         not applicable, ASAP7 has no rules
IR drop         VSS 0.633%, VDD within                 0.6%
density         not checked by the configuration
mutants         50% overall, 55% control               85% and 70%
gatesim         every run, at a random start           pass
record          no row in ``runs/signoff.csv``         within 2%
==============  =====================================  ================

Other figures of the run: 29,603 placed cells, 4,136 um2 of cells, 44.7%
utilization, 41.3 mW on the workload, clock latency 273 ps and skew 59 ps,
line coverage 97.1% and branch coverage 96.8%.

Causes and fixes
----------------

* The setup miss is an 85-fanout select from the lookup queue's count. The
  flow now repairs with a 15 ps setup margin and a 10% slew margin, which also
  covers the four slow buffers.
* The scan outputs came straight from the last flop of each chain. The stitch
  script now buffers every scan output.
* The VSS drop peaks at the row ends beside the memory halos. M5 straps at
  2.7 um instead of 5.4 um read 0.338% (VSS) and 0.238% (VDD) on a copy of the
  routed database with only the grid rebuilt, so that figure is an estimate.
* The partition's bench ran only two of the twelve runs of the top's bench,
  which left the LRU and sweep mutants alive. It now runs all twelve.
* Every gatesim run failed on an RTL assertion of the top that fires at a
  random start before the reset has acted. The bench must give both resets a
  falling edge before the first clock edge.

These fixes were not yet rebuilt and signed off when this record was written.
The routed picture is ``fcp_bank_routed.png``.
