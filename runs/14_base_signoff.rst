Sign-off of the base revision (runs 15 and 16)
==============================================

Run 15 is the partition's fifth ECO on run 12's routed database, and run 16
the top rebuilt from synthesis on run 15's views. Slacks are at SS (setup)
and FF (hold).

Partition (run 15)
------------------

Run 12's fourth ECO left three hold misses of -0.7 ps at sign-off, all from
``lk_key`` input ports into the first flops of the lookup request. Sign-off
times an input port from the clock arrival at one flop near the tree's mean,
which its own extraction picks. In run 12 that flop was clocked 33 ps before
the capturing ``lookup_key`` flops, so each input path needs about 47 ps of
delay at FF. The flow picks its own reference on its own extraction. The
fourth ECO put a BUFx2 at the data pin of every input endpoint under 15 ps in
the flow's timing, and these three still missed at sign-off. The fifth ECO
raises that threshold to 22 ps for the input ports and keeps 15 ps at the
memories' data inputs, which passed.

.. code-block:: text

   ECO hold cells at port and memory inputs: 272, 0 left for lack of setup slack
   ECO cells added 467, resized 12, moved 0, removed 0, nets rerouted 929
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS fcp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ===============  ===============
figure                             run 12, 4th ECO  run 15, 5th ECO
=================================  ===============  ===============
BUFx2 at port and memory inputs    129              272
cells added by the ECO             324              467
setup at sign-off (SS)             +26.6 ps         +24.4 ps
hold at sign-off (FF)              -0.7 ps, 3       +2.4 ps
utilization (level check)          46.37%           46.41%
SLVT share                         12.43%           12.37%
``signoff run``                    open on hold     SIGNOFF PASS
=================================  ===============  ===============

The full ``signoff run`` took 19 minutes and 40 seconds at ``-j 4``. The
worst setup endpoints are the lookup queue's entries 4 to 6 (+24.4 ps), and
the worst hold endpoint is a memory data input, ``slice2_word[78]`` into
``g_way[1].u_slice2.u_sram.u_ram`` (+2.4 ps), followed by input ports at
+5.4 ps (``make bank-paths``). That memory input is under the 5 ps of hold
that the partition is to keep inside for flat timing.

``make bank-level-check`` passes at 46.41% (cells 4,278 um2, memories
8,427 um2, core 27,377 um2) with 12.37% SLVT. The chain trace passes with
eight chains of 642 to 645 flops, and the shift simulation passes on all
eight. Its bad case for the chain trace had stopped on run 15's netlist,
which starts chain 1 at ``rsp_parity_error$_SDFF_PN0_``, a plain name that
the netlist writes escaped. The case generator now looks for both forms, and
the case fails as it must. ``make bank-clock-report`` reads 306.9 ps of
insertion and 71.9 ps of skew at SS over 5,163 sinks.

Top (run 16)
------------

Run 16 is the top rebuilt from synthesis at 8 threads on run 15's views,
from commit bbdd03e with the flow of run 14 and no placement region. The
global route had no overflow (33.51% of the derated tracks), and the
detailed route ended with no violation after 72 minutes.

===============================  ===========  ===========
figure                           run 14       run 16
===============================  ===========  ===========
setup, placed (estimate)         -0.8 ps      -4.6 ps
setup after the tree             -1.9 ps      +10.1 ps
setup after the global route     +14.3 ps     +8.5 ps
setup, flow's extraction         -20.3 ps     -6.7 ps
setup TNS, flow's extraction     -546 ps      -21.6 ps
hold at FF, flow's extraction    -14.1 ps     -9.5 ps
utilization before the ECO       47.7%        47.6%
===============================  ===========  ===========

ECO route
~~~~~~~~~

Run 14's ECO route had stopped at 412 violations, unchanged over its last
sixty passes, which took no time. Most of its markers lay between the rerouted
nets and the supply rails and stacks (M1 to M4), and some beside the clock
trunks. With the wires of the 292 signal and clock nets named in the
markers destroyed and routed again from new guides in a separate session,
the same database routed with no violation in 22 minutes at 8 threads. The ECO stage now does the same for up
to two rounds when its first route leaves markers. Run 16's ECO route ended
clean in its first route, so the rounds did not run.

The ECO stage also repairs every endpoint under its 10 ps setup margin, not
only the worst fifth. Run 16's ECO found 40 such endpoints, added 469 cells
(hold buffers for the most part), resized 2, changed the threshold of 21 and
rerouted 959 nets. Its estimate read +5.3 ps of setup and +4.1 ps of hold at
47.9%.

Sign-off of the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 126 s
           fail slew/func/SS: 1 pins over; worst place10788/Y 0.3267 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 130 s
           fail pending/setup/func/SS: nothing fails under the pending row visor_fcp:slack:setup/func/SS: remove the row
   PASS  drc          3 of 3 items passed, 1697 s
   SIGNOFF FAIL visor_fcp (not signed off): 27 passed; failed: slack, electrical, record

Setup passes at +0.3 ps (``entry_valid[1]`` of the tracker into
``ccr_data[1]``), followed by ``prefetch_slot[1]`` at +1.3 ps and the cache
channel's ``entries[2][0]`` and ``entries[3][0]`` at +1.5 ps. Hold passes at
+3.9 ps. DRC, LVS, equivalence, the RTL match, IR drop, mutants, bench and
coverage pass. The one slew miss is ``place10788``, a BUFx2 that carries
``ins_key[91]`` from the spine to both southern partitions. The flow's
extraction read it the same (326.7 ps) before and after the ECO's
``repair_design``, which left it alone while it buffered the 34 other pins
over the limit. The ECO stage now gives each driver still over the limit
after its repairs a cell of at least twice its drive, and the ECO ran again
on the same routed database.

Flat timing on this run's netlists and extractions passes in both modes:

=======  ======  ===========  =============================================
mode     corner  worst slack  endpoint
=======  ======  ===========  =============================================
func     SS      +0.3 ps      ``u_order.u_cache_channel.ccr_data[1]``
func     FF      +2.4 ps      ``u_bank*/g_way[1].u_slice2.u_sram.u_ram/wd_in[78]``
shift    SS      +740.7 ps
shift    FF      +3.8 ps
=======  ======  ===========  =============================================

The worst hold endpoint in flat timing is the partition's own memory input,
at the same +2.4 ps as in the partition's sign-off, so flat timing read no
loss inside the partition here. The partition keeps less than the 5 ps of
hold inside it that the plan asks for at that memory input.

``make top-level-check`` passes at 47.89% (cells 8,023 um2, memories
843 um2, core less partitions 18,510 um2), with 4.99% SLVT at the top and
10.09% over the whole block, and ``make top-level-check-case`` rejects every
planted fault. The chain trace passes with 48 chains and 29,275 flops, the
shift simulation passes on all 48 chains, and ``make pin-order`` passes on
1,113 pins and wrote ``doc/pin_order.rst`` again for the closure outline.
