Second full pass of fcp_bank
============================

We rebuilt the partition from synthesis with the fixes of record 03 (a 15 ps
setup and 10% slew margin in repair, a buffer on every scan output, M5 straps
at 2.7 um) and the partition bench's full list of twelve runs, then ran
``signoff run signoff/fcp_bank.toml`` in full again. The verdict is SIGNOFF
FAIL on setup and slew.

==============  =============================  ==================================
class           first pass (3b)                second pass (3c)
==============  =============================  ==================================
setup, SS       -2.7 ps, 4 endpoints           -3.1 ps, 3 endpoints (head[29:31])
hold, FF        +7.6 ps                        +0.9 ps
slew, SS        4 pins, worst 327.2 ps         4 pins, worst 320.3 ps
slew, FF        none                           29 pins, worst 331.3 ps
port buffers    6 scan outputs                 none
DRC, routing    0                              0
IR drop         VSS 0.633%                     VSS 0.348%, VDD 0.221%
mutants         50% and 55%                    90% and 95%
gatesim         every run fails                24 of 24 pass
==============  =============================  ==================================

The flow's own setup slack was +8.5 ps after placement, +21.7 ps after global
route and -3.15 ps after detailed route, which cost this path 25 ps. The path
is one decode of the lookup queue's count that selects the 335-bit head
through four buffers:

.. code-block:: text

   u_lookup_queue.count[1] QN | AND3 | NAND2 | place4920 BUFx2 fo14
   place4919 BUFx10 fo94 | place4918 BUFx10 fo39 (172 ps) | wire9248 BUFx16f fo64
   head[31] D  arrival 1152.1 ps, required 1149.0 ps

Sizing ``place4920`` to BUFx6f on the routed database, with its parasitics
kept, read +22.7 ps and no negative slack, but that was not rerouted. An ECO
of it stopped in detailed routing with DRT-1231 on the untouched ``scan_en``
net and was not finished. All slew misses sit on one net, a BUFx10 driving
100 AO21 inputs, which no driver size fixes because the wire dominates. The
net has to be split before routing, by a fanout limit in the flow's SDC or a
split step. A registered one-hot select of the queue head would remove the
setup path in the RTL.

Unjudged DRC markers of stock rules rose from 21,736 in 13 rules to 33,850 in
14, mostly V4.M5.AUX.2 beside the denser straps. Hold at FF is now +0.9 ps,
less than the 4 to 6 ps that flat timing is known to take from a block.
