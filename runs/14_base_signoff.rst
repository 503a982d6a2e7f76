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
