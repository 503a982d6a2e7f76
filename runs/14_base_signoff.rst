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
``runs/fcp_bank_routed.png`` now shows run 15's ECO database.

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
planted fault. The chain trace passes with the top's 16 chains (at most 545 flops) and the
partitions' 32 traced through them, 29,275 flops in all, the shift
simulation passes on all 48 chains, and ``make pin-order`` passes on
1,113 pins and wrote ``doc/pin_order.rst`` again for the closure outline.

Second ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The ECO ran again on run 16's routed database with the slew step. It gave
``place10788`` a BUFx4 and otherwise made the same repairs as the first.

.. code-block:: text

   ECO slew: place10788 BUFx2_ASAP7_75t_L replaced by BUFx4_ASAP7_75t_L
   ECO cells added 469, resized 3, threshold swapped 21, moved 0, removed 0, nets rerouted 961
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 0 nets left in violation markers

=================================  ===========  ===========
sign-off figure                    first ECO    second ECO
=================================  ===========  ===========
setup at SS                        +0.3 ps      +1.0 ps
hold at FF                         +3.9 ps      +3.6 ps
pins over the slew limit           1            0
``signoff run``                    FAIL         SIGNOFF PASS
=================================  ===========  ===========

The second ECO's sign-off ran with ``--record``, which wrote the top's rows
of ``runs/signoff.csv``. The worst setup endpoints at SS lie on the tracker's paths into the cache
channel and the window's prefetch slot, from +1.0 ps to +2.3 ps, and flat
timing passes in both modes (func +1.0 ps at SS and +2.4 ps at FF, shift
+740.7 ps and +3.8 ps). The top's clock tree has up to 571.0 ps of insertion
and 145.5 ps of skew over its registers at SS (``make top-clock-report``),
and reaches the four partitions' clock pins within 1.5 ps of each other.
``runs/visor_fcp_routed.png`` shows this database, and
``runs/visor_fcp_congestion_16.png`` the global route of run 16's placement
(no overflow, 35.93% of the tracks).

Ten worst paths
---------------

The top's paths come from flat timing of run 16's second ECO in mode func
(``make top-flat``, clock ``clk``), the partition's from its sign-off
netlist and extraction alone (``make bank-paths``). The columns are required
time, arrival and slack in ps.

Top, setup at SS:

.. code-block:: text

   u_order.u_cache_channel.ccr_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1322.21 1321.21    1.01 (MET)
   u_order.u_window.prefetch_slot[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1322.71 1321.36    1.35 (MET)
   u_order.u_cache_channel.entries[3][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1317.46 1315.20    2.26 (MET)
   u_order.u_cache_channel.entries[2][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1317.88 1315.59    2.29 (MET)
   u_order.u_pin_tracker.early_match[40]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1319.08 1316.31    2.77 (MET)
   u_order.u_window.u_lookup.u_read_clock_gate.u_icg/ENA (ICGx4_ASAP7_75t_L) 1266.28 1262.30    3.98 (MET)
   u_order.u_pin_tracker.early_match[8]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1340.42 1335.26    5.16 (MET)
   u_order.u_pin_tracker.early_match[25]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1339.66 1332.55    7.11 (MET)
   u_order.u_cache_channel.entries[0][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1322.75 1315.33    7.42 (MET)
   u_order.u_pin_tracker.early_match[30]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1331.77 1324.27    7.50 (MET)

Top, hold at FF:

.. code-block:: text

   u_bank3/g_way[1].u_slice2.u_sram.u_ram/wd_in[78] (fakeram_256x128)  332.70  335.09    2.40 (MET)
   u_bank0/g_way[1].u_slice2.u_sram.u_ram/wd_in[78] (fakeram_256x128)  331.79  334.19    2.40 (MET)
   u_bank1/g_way[1].u_slice2.u_sram.u_ram/wd_in[78] (fakeram_256x128)  332.39  334.79    2.40 (MET)
   u_bank2/g_way[1].u_slice2.u_sram.u_ram/wd_in[78] (fakeram_256x128)  333.27  335.67    2.40 (MET)
   u_intake.skid_key[186]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  325.09  328.67    3.58 (MET)
   u_response_capture.bank_parity_errors[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  312.98  318.34    5.37 (MET)
   u_response_capture.bank_parity_errors[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  309.04  314.41    5.37 (MET)
   u_bank0/u_lookup_queue.g_entry[6].value[236]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  309.03  315.64    6.61 (MET)
   u_bank1/u_lookup_queue.g_entry[6].value[236]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  309.63  316.24    6.61 (MET)
   u_bank3/u_lookup_queue.g_entry[6].value[236]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  309.93  316.54    6.61 (MET)

Partition, setup at SS:

.. code-block:: text

   u_lookup_queue.g_entry[4].value[293]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1151.97 1127.53   24.44 (MET)
   u_lookup_queue.g_entry[4].value[299]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1151.74 1126.12   25.63 (MET)
   u_lookup_queue.g_entry[4].value[289]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1151.94 1125.90   26.04 (MET)
   u_lookup_queue.g_entry[4].value[287]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1151.95 1125.45   26.50 (MET)
   u_lookup_queue.g_entry[6].value[291]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1152.38 1125.39   26.99 (MET)
   u_lookup_queue.g_entry[6].value[296]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1159.66 1131.30   28.36 (MET)
   u_lookup_queue.g_entry[6].value[301]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1159.19 1130.57   28.63 (MET)
   u_lookup_queue.g_entry[5].value[295]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1158.80 1129.67   29.14 (MET)
   u_lookup_queue.g_entry[6].value[295]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1160.60 1131.12   29.47 (MET)
   u_lookup_queue.g_entry[5].value[299]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1158.94 1129.34   29.59 (MET)

Partition, hold at FF:

.. code-block:: text

   g_way[1].u_slice2.u_sram.u_ram/wd_in[78] (fakeram_256x128)  219.81  222.20    2.40 (MET)
   lookup_slot[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  216.27  221.63    5.36 (MET)
   lookup_key[93]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  212.44  217.86    5.43 (MET)
   insert_key[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  200.32  205.83    5.51 (MET)
   lookup_key[125]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  210.63  216.14    5.51 (MET)
   lookup_key[120]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  211.76  217.33    5.57 (MET)
   lookup_key[108]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  191.81  197.39    5.59 (MET)
   lookup_key[222]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  199.29  204.92    5.63 (MET)
   lookup_key[266]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  200.65  206.29    5.64 (MET)
   lookup_key[244]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  202.26  207.94    5.69 (MET)

Not run or open
---------------

- A whole ``make signoff`` from a clean checkout was not run. Run 15 reused
  run 12's routed partition from the build cache, and run 16 was built stage
  by stage.
- The ECO stage's rounds for leftover route markers ran only in a separate
  session on run 14's database. Run 16's ECO route was clean in its first
  route, so the rounds were not exercised inside the stage.
- The partition keeps +2.4 ps of hold at one memory data input, under the
  5 ps asked for inside it. The top passes setup by 1.0 ps.
- The congestion picture is the global route of run 16's placed top
  (``make top-congestion``), not the flow's own global route after the tree.
