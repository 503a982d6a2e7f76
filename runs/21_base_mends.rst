Mended base RTL and its new layout (runs 45 and 46)
===================================================

Five faults of the signed-off base (design review D1 to D5) were mended in
the top's RTL at commits 10a8e9a and 10984c2. The partition's RTL did not
change. This record covers the bench and proofs on the mended RTL, the
rebuild of the partition, and the first layout of the mended top.

Causes and mends
----------------

- D1. The flush's drain waited for every lookup credit. A credit returns
  only when the in-order stage pops, which can wait for an unpin, and an
  unpin can stand behind inserts that the flush holds in the insert queue.
  The broadcast now counts the lookups of each bank that have no captured
  response, and the drain ends once those counts, the intake, the hash
  units and the broadcast are empty and every insert credit is back.
- D2. The ready and valid flags are registers with a synchronous reset, so
  they were still 1 at the first edge after their reset fell. Each is now
  ANDed with its domain's synchronizer output.
- D3. A pulse that no edge samples held the top in reset for two edges, and
  the partitions, whose reset comes through two registers, for the two edges
  after. The top's registers now stay in reset one edge longer.
- D4 and D5. The ring side of the reload and of the status transfer never
  saw a short core reset. ``rst_n`` now resets them through a synchronizer
  of its own on ``ring_clk``.

Bench and proofs
----------------

Each new test fails on the RTL of commit b6225cd and passes on the mended
RTL, in the base, ``eco1`` and ``eco2`` benches. The tests are played inside
existing runs, since the design check allows twelve runs.

=======================  ==============================================================
test                     on the RTL of b6225cd
=======================  ==============================================================
``seed_flush_hold``      deadlock after the SEED write, 0 of 48 unpins taken after 6,001 cycles
``reset_edge``           ``hdr_ready`` and ``upd_ready`` 1 at edge 1 after ``rst_n`` fell
``reset_pulse``          ``hdr_ready`` 1 at the edge after the pulse, then "insert credit returned above 2"
``reset_reload``         "hit f13eb where miss was due": the core kept its old seed
``status_reset``         "word changed 0.362 ns before its capture" (the sink's own check)
=======================  ==============================================================

.. code-block:: text

   PASS  bench        16 of 16 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 465 s
         note: survivor 97 (control): rtl/fcp_handshake_sink.sv:31: ... capture inverted

Survivor 97 is survivor 98 of record 05 under a new number. The partition's
queue proof for ``eco1`` (``make formal-bank-queue-eco1``) takes the new
sweep rule, that every lookup sent has its response out, and passes by
k-induction and PDR, and its fault and mutant runs behave as before. The
four-state reset check passes. CI on a clean clone of commit 10984c2 gave
28 passed, 0 failed in 21 minutes.

The drain still needs a lookup credit for a header that has not reached its
bank. Where every credit of that bank is held by responses behind a hit
that waits for an unpin, and more than three inserts stand before that
unpin, the flush waits for ever. We found this by reasoning. No test runs
it, and the interface note states it.

Partition, run 45
-----------------

The partition was rebuilt from an empty build folder on a replaced machine
with ``make bank-eco-views THREADS=8`` (55 minutes) and its ``eco1`` stage
with ``make bank-rev-views REV=eco1 THREADS=6`` (60 minutes, beside the top).
Both full sign-off runs reproduce runs 15 and 38.

.. code-block:: text

   SIGNOFF PASS fcp_bank: 29 passed ... setup_slack_ns=0.024442 hold_slack_ns=0.002395
   SIGNOFF PASS fcp_bank_eco1: 30 passed ... setup_slack_ns=0.045952 hold_slack_ns=0.004842

Top, run 46
-----------

``make top-eco-gds THREADS=8`` took the mended top from synthesis to its
routed database in 32 minutes of placement, tree and global route and
another 50 of detailed route. The global route had no overflow and +2.2 ps
of setup after its repair, and the detailed route ended with no violation.
On the extraction the closure ECO started from -52.5 ps of setup, at the
insert broadcast register (``u_broadcast.ins_key[161]``), and -18.8 ps of
hold at the cache channel's acknowledge register. It added 290 cells,
resized 9 and swapped 36, which read -4.5 ps of setup and +1.3 ps of hold
on the placement estimate.

Its detailed route stopped twice on pins without an access point
(DRT-1231), on nets that the ECO had not touched, and passed at the third
attempt. It then stalled at 387 violations for 64 iterations, and each of
the two rounds that destroy and reroute the 120 nets in the markers came
back to the same 387. The markers are shorts, metal spacing and end-of-line
rules on M2 and M3, nearly all in the spine between x = 250 and 280 um and
y = 60 and 130 um, where the insert broadcast and the hash units sit.

=================================  ===============  ===============
figure                             run 16           run 46
=================================  ===============  ===============
setup, flow's extraction           -6.7 ps          -52.5 ps
hold at FF, flow's extraction      -9.5 ps          -18.8 ps
cells added by the closure ECO     469              290
route violations after the ECO     0                387
=================================  ===============  ===============

In the runs table the DRC column of run 46 gives the router's markers. The
picture ``runs/visor_fcp_routed_46.png`` shows run 46 after its
closure ECO, drawn by ``flow/common/routed_image.py`` from its GDS.

Sign-off of run 46
~~~~~~~~~~~~~~~~~~

``make top-signoff JOBS=12`` read run 46 after its closure ECO. Setup
misses on the tracker's early match, and hold by a fraction of a picosecond
at one input port's first flop. Routing, DRC, LVS, IR, crossings,
equivalence, the bench on the netlist and the other checks pass. The DRC
deck ran on 271 of the die's 1,352 windows and reported none of the
router's 387 markers, and LVS, which traces the metal, found no short. The
levels check failed only because the partition's run was older than a
later edit of a bench file, and the record check because run 46's figures
differ from run 16's (508 excepted endpoints against 500). The partition's
full run, repeated on the tree of commit 31d939f, gives ``SIGNOFF PASS``
again with the same figures.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.01264 ns (at least 0), u_order.u_in_order.order_bank[1]$_DFF_P_/QN
              to u_order.u_pin_tracker.early_match[23]$_SDFFE_PP0P_/D; 46 of 20322 endpoints miss, by 0.1715 ns in all
         fail hold/func/FF: -0.000195 ns (at least 0), cca_data[16] to
              u_order.u_cache_channel.acknowledge_context[16]$_DFF_P_/D; 1 of 20268 endpoints miss
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed

=================================  ===============  ===============
sign-off figure                    run 16           run 46
=================================  ===============  ===============
setup at SS                        +1.0 ps          -12.6 ps
setup TNS at SS                    0                -171.5 ps
hold at FF                         +3.6 ps          -0.2 ps
=================================  ===============  ===============

Flat timing of run 46 with the partitions' netlists and extractions
(``make top-flat``) fails setup with the same -12.6 ps and passes hold.

.. code-block:: text

   FAIL flat func slow: worst max slack -12.6 ps
   PASS flat func fast: worst min slack 2.4 ps
   PASS flat shift slow: worst max slack 670.9 ps
   PASS flat shift fast: worst min slack 6.6 ps

The level check (``make top-level-check``) passes on run 46 with 47.43%
utilization, against run 16's 47.89%, since its closure ECO added 290 cells
where run 16's added 469.

.. code-block:: text

   PASS utilization          47.43% (cells 7937 um2, macros 843 um2, core 131031 um2 less partitions 112521 um2), limit 48.0%
   PASS slvt_share           top 6.89% SLVT of 52674 cells (SL 3630, L 15101, R 33943), limit 32.0%

The chain trace (``make scan-chains-top``) and the shift simulation
(``make scan-shift-top``) pass on run 46's final netlist.

.. code-block:: text

   48 chains, 29291 flops on chains, 8663 scan flops in this netlist, 6 flops without scan, 6 synchronizer first stages on the chains
   SCAN CHAINS PASS
   SCAN SHIFT PASS: 48 chains, 1322 cycles

The six flops without scan are the two stages of each of the three reset
synchronizers, of which the one for ``rst_n`` on ``ring_clk`` is new.

Not run
-------

The clock-tree reports were not run on run 46, and
neither were the ``eco1`` top and the ``eco2`` stage, since their start is
the base top's final database.
