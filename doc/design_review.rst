Visor-FCP design review
=======================

Before design work began, the plan went through three review passes, each
given only the requirements and the plan. Each pass worked concrete cases
through the design for one kind of failure: ordinary operation, then limits,
errors and mode changes, then the area, pin, timing and power budgets. The
passes showed thirteen faults, R1 to R13. All of them are fixed in the plan
except R13, which stays open as a known risk.

No timing fault was shown. The bank cycles with the derated memory read, the
port budgets, the tracker loop, the window release loop and the broadcast were
checked by arithmetic and fit the period with margin. Timing is judged again
at trial placement.

Cases C1 to C5 were found later by reading the plan against the interface
note. No run was made for them. Their fixes are part of the design described
in *Visor-FCP specification* and *Visor-FCP interface*.

A row is closed once the run that covers it has passed. Bench runs are named
by their plusargs, and runs of the flow by their number in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - state
   * - R1
     - With the tracker full, or one flow hashing to one bank, lookups keep
       coming with no back-pressure on ``lk_*``. A bank queue overflows, a slot
       never gets its response and the in-order stage hangs. A registered
       insert ready lets up to four inserts reach a full queue.
     - high
     - The top holds credits for each bank, eight for lookups (request queue,
       pipeline and response FIFO) and two for inserts (insert queue, returned
       by the bank). Broadcast and intake stall at zero credit.
     - ``+test=tracker_full``
     - closed, passes
   * - R2
     - With mostly new contexts every header costs a pin and later a release,
       two requests on a port that carries one per cycle, so intake falls to
       half rate.
     - high
     - An entry at count 0 stays pinned and is released only when it is
       reused. The specification states that at most half of the headers may
       start a new pin, and the workload states its own share.
     - ``+test=workload`` (``bench_lookup_mlps`` with its new-pin share),
       ``+test=new_contexts``
     - closed, 1,062.2 M lookups/s at 8.4% new pins
   * - R3
     - Two inserts to one set on consecutive cycles both see the same invalid
       way, and the second overwrites the first. A duplicate insert can land in
       both ways.
     - high
     - One insert in flight per bank, with its read, compare and write kept
       together.
     - ``+test=inserts``
     - closed, passes
   * - R4
     - An insert waiting for a busy bank holds ``upd_ready`` low and blocks
       every unpin behind it, so the tracker fills and intake stops.
     - medium
     - The update stream is split by operation into an insert queue and an
       unpin queue right after the input register.
     - ``+test=update_split``
     - closed, passes
   * - R5
     - A core reset alone empties the tracker without releases, resets the
       credit count while credits are in flight and drops acknowledges, so a
       late acknowledge can mark a new entry.
     - high
     - The cache's channel for the engine is reset by the same ``rst_n``.
       Acknowledges and credit pulses during reset are ignored, and the
       credits restart as in C1.
     - ``+test=core_reset`` (mid-traffic with pins outstanding, and a header
       in the first cycle after reset)
     - closed, passes
   * - R6
     - A seed change in traffic, or a ring reset followed by any write, leaves
       entries stored under the old seed that hit again with stale contexts.
     - high
     - Settings cross to the core one register at a time. A new seed takes
       effect only through a flush with the valid sweep.
     - ``+test=seed_ring_reset``
     - closed, passes
   * - R7
     - A parity error in one way turns every lookup of the set into a miss,
       and the bad way is never replaced.
     - medium
     - Parity for each way. A failing way drops out of the compare and an
       insert replaces it when no way of the set is empty. A ring register
       injects an error.
     - ``+test=parity``
     - closed, passes
   * - R8
     - A duplicate or stray unpin frees an entry that a window slot still
       points to, so a descriptor is released as pinned on another context's
       acknowledge.
     - high
     - An unpin that matches no acknowledged entry with a count above 0 is
       dropped and counted. The head check compares contexts.
     - ``+test=stray_updates``
     - closed, passes
   * - R9
     - The first die (475 x 237 um) does not hold the stated partitions, spine
       and channel, and the top's share was taken from the die less the
       partitions.
     - high
     - The die is derived from the partition outline, the spine width and the
       channel width.
     - floorplan check in CI, level check on the routed partition
     - closed, the floorplan checks pass in CI, and the routed partition's
       outline is 236.3 x 123.15 um (run 3d)
   * - R10
     - About 416 and 391 wires turn in the two halves of a 12 um channel, which
       has about 328 usable tracks.
     - high
     - Every wide-port pin sits on the north edge over the spine, on M3, M5 and
       M7, with the buses down the spine. The channel, about 6 um, carries only
       west-edge and east-edge signals.
     - global-route overflow map of the top
     - closed, with the memories 24 um down, HB delay cells for hold and
       M3 to M7 derated 0.15, the global route has no overflow and the
       detailed route no violation (runs 7a and 8). Runs 6a to 6c overflowed
       under the north pins
   * - R11
     - At about 1.8 W/mm2 the top's share of 1.5% of the drop is below what a
       fuller grid reached, while the partitions need far less. Ungated memory
       clocks add 2.86 mW per macro.
     - high
     - 0.6% for each partition and 2.4% for the top, memory clocks gated by
       access, feed points stated in the integration notes.
     - IR-drop sign-off runs of both levels
     - closed, the partition passes with VSS 0.348% and VDD 0.221% (run 3d)
       and the routed top with VDD 2.07% and VSS 1.97% (run 11 after its
       ECO, record 12), fed at the chip grid's crossings with every M7
       strap, 21.6 um apart, with the row under the north pins empty and
       the spine's M5 straps at 5.4 um. Run 8 read 14.8% and 11.1% with
       the feed points first stated
   * - R12
     - The partitions were sized at exactly 46% before scan, the clock tree,
       repair and the hold buffers on memory inputs, which add 2 to 5 points.
     - medium
     - Both levels are sized for their routed cell area.
     - utilization script on the routed partition
     - closed, 44.7% routed (run 3d)
   * - R13
     - With the spine set by the 948 north pins, the top lands near 42%, below
       its 48%.
     - medium
     - None yet. Trial placement and the measured area set the spine, and a
       shortfall that remains is listed with its cause.
     - utilization script on the routed top
     - open, 49.08% routed at a 43.64 um spine (run 11 after its ECO),
       over the 48% by the hold cells and repairs after placement (47.2%
       placed). Run 8 routed at 48.72% and run 7a at 49.73%
   * - C1
     - Credits that the cache grants while the engine is still in reset are
       ignored and lost, so the engine could wait for requests it may never
       send.
     - high
     - The engine leaves reset with eight request credits, and the cache grants
       none at start.
     - ``+test=core_reset``
     - closed, passes
   * - C2
     - A packet count without a bound wraps, and a context still in use looks
       free and is released.
     - high
     - The count is 8 bits, and the in-order stage stalls at 255 until an
       unpin of that context.
     - ``+test=count_limit``
     - closed, passes
   * - C3
     - Idle pinned entries count as taken, so the later tracker threshold would
       send new contexts unpinned while entries could be reused.
     - medium
     - An entry is free when it is empty or at count 0. An empty entry is
       taken first, and an entry at count 0 is reused, release first, once all
       48 are in use. Reusing count-0 entries ahead of empty ones was tried
       first and made each new context release an idle one (711 pins for 48
       contexts in ``+test=update_split``), which defeats the lazy release. The
       threshold change will take an empty entry only while at least the
       threshold number of entries are empty.
     - ``+test=new_contexts``, ``+test=latency``
     - closed for the base design, the threshold rule awaits its change
   * - C4
     - After a core reset alone, old unpins and old cache locks corrupt the new
       pin state.
     - high
     - The cache channel and processing are reset by the same ``rst_n``, as
       the integration notes require.
     - integration rule, no test
     - open, an integration rule with no test
   * - C5
     - Settings in the core are undefined after a core reset alone.
     - medium
     - The ring sends all settings again after every core reset, and intake
       waits for them.
     - ``+test=core_reset``
     - closed, passes
   * - C6
     - The seed does not change which keys collide. The CRC is linear in its
       start value, so under any seed every key's bank and set move by the
       same XOR constant, and a group of flows that collides in one set
       collides under every seed.
     - medium
     - The CRC no longer takes the seed. Bank and set are the product of the
       seed's 10 x 22 Toeplitz matrix and ``crc[21:0]``, so two keys whose
       CRC bits differ collide with a chance of 2^-10 over the seeds.
     - ``make model`` (collision test, and its failure on the old hash in
       ``make model-fault``), ``+test=core_reset`` phase 5
     - closed, two seeds share 10 colliding pairs of 4,096 keys against a
       bound of 40, where the old hash shares all 8,278
   * - C7
     - A ``SEED`` written after a ring reset was lost while the core still held
       a setting from before the reset. The settings sink acknowledged the old
       word, and the reset source took that as the acknowledge of its new one.
     - high
     - The sink delivers a word whose request fell before it was taken, and
       does not acknowledge it.
     - ``+test=seed_ring_reset`` (phase 3)
     - closed, passes
   * - C8
     - The pin latency measured 12 cycles against the plan's 11, so a pin that
       follows a release took 13.
     - medium
     - A response for the slot that the in-order stage waits for goes straight
       to the tracker input when its bank queue is empty.
     - ``+test=latency``
     - closed, 11 cycles
   * - C9
     - With the tracker stalled, intake stops once a bank's lookup credits run
       out, about 14 headers after the stall, not when the window is full.
     - low
     - The interface states it. Responses wait in the top's queues, which the
       credits cover.
     - ``+test=tracker_full``
     - closed, passes
   * - C10
     - The top's cells came to 7,170 um2 with scan, about 2.5 times the
       estimate. At the plan's 32 um spine the placed top reached 64% and
       missed setup by 152 ps.
     - high
     - The partition is sized to 46% of its routed cells and memories, and
       the spine takes what the 2:1 die and a channel of at most 12 um leave,
       50.92 um with an 11.88 um channel. The outline arithmetic was checked
       in the review of the changes for closure below.
     - top level check on the routed top
     - closed, the routed top of run 16 passes the level check at 47.89%
       and the partition of run 15 at 46.41%

Review of the changes for closure and the ECO plans
---------------------------------------------------

After the first full pass the plan gained the changes for closure and the
plans of both functional changes. One more review pass, given the
requirements, the plan and the design as it stood, worked cases through
them. It showed five faults, RF1 to RF5, all fixed before the changes were
made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - status
   * - RF1
     - ``SEED`` reset to all ones makes the Toeplitz matrix rank 1, so every
       key lands in bank 0 set 0 or bank 3 set 255 after a core reset, and
       the table shrinks from 2,048 ways to 4.
     - high
     - ``SEED`` resets to 0x00200000, the identity matrix, so the hash at
       reset is ``crc[9:0]``. The interface note warns that a seed of rank
       below 10 crowds the table.
     - ``make model`` (spread of the reset seed), ``+test=core_reset``
       phase 5
     - closed, the reset seed reaches all 1,024 bank and set values and
       phase 5 hits in all four banks
   * - RF2
     - A register between the tracker and ``ccr_*`` puts every steady-state
       pin at cycle 13, and holds a release and pin pair that the queue's
       room check cannot see, so two new contexts at zero credits overwrite
       queue entries.
     - high
     - The path from the tracker to ``ccr_*`` stays one cycle. The output
       registers and the credit count stand in the tracker's placement
       region, and the 398 ps output budget carries the wire to the east
       edge.
     - ``+test=tracker_full`` phase 3, ``+test=new_contexts`` phase 2,
       routed setup of the ``ccr_*`` outputs
     - bench passes (12 cycles behind a release); the ``ccr_*`` paths pass
       at sign-off of run 16 (+1.0 ps at ``ccr_data[1]``), with the
       placement region off since run 13
   * - RF3
     - Recomputing the early match from the held context on a stall puts the
       stall back in front of the compare, so most of the 939 ps path
       remains.
     - high
     - The match register holds on a stall, enabled by the in-order stage's
       accept, and only a candidate from registered state is compared.
     - sequential miter against the frozen tracker, routed setup at SS
     - closed, the miter is proven at 16 and 48 entries and run 16 passes
       setup at SS at sign-off and in flat timing
   * - RF4
     - With arbiter aging an insert read can be granted while a lookup
       waits, but the compare key still follows the lookup, so the insert
       misses its stored key and writes a second copy. Clearing the count at
       the read grant lets the write wait another 16 cycles.
     - high
     - The compare key follows ``lookup_request && !insert_aged`` with
       ``insert_aged`` from a flop, inside the patch, and the count clears at
       the write grant.
     - directed ``eco1`` runs with the insert's key already stored and with
       a key in the flood's set
     - closed, the directed ``eco1`` runs (case ``eco1_aging``) pass on the
       ``eco1`` RTL, and ``eco1`` gives ``SIGNOFF PASS`` at both levels with
       its bench and equivalence (runs 38 and 40)
   * - RF5
     - A threshold compared with entries that are empty or at count 0 bounds
       nothing under lazy release, so a cache that locks 32 lines never
       acknowledges a pin and the window head hangs. A seventh ring node
       changes the ring's hop latency.
     - high
     - Free means empty. A new context takes an empty entry only while at
       least the threshold number are empty, else reuses an entry at count 0
       with its release first, else passes unpinned. The threshold rides in
       spare ``CONTROL`` bits.
     - directed ``eco2`` runs at thresholds 0, 17 and 48, a threshold
       written in traffic, a cache that locks at most 32 lines
     - the directed runs (case ``eco2_threshold``) pass on the ``eco2`` RTL
       and fail on the base RTL and on eleven seeded faults, and the ``eco2``
       mutants pass, and ``eco2`` gives ``SIGNOFF PASS`` at the top with
       its bench and equivalence and 346 counted cells on the mended
       base (run 50, record 25); closed

Faults found in the signed-off base
-----------------------------------

After the release, cases worked through the interface note at the ports of
the signed-off base showed five faults, D1 to D5. Each was mended in the RTL
of the base, so both revisions take the mend through their patches, and each
has a bench test that fails on the earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - status
   * - D1
     - A seed change while a hit waits for an unpin and processing offers
       inserts before its unpins. The drain waited for every lookup credit,
       the credits waited for the in-order stage, and the unpins waited
       behind the stopped insert queue, so the engine hung.
     - high
     - The drain waits only until every lookup sent has its response
       captured at the top and every insert credit is back. It does not wait
       for a lookup that finds no credit for its bank once the banks are
       empty, since those credits are held by responses in the top. The
       broadcast sends no lookup from the drain's end until the sweep is
       over, and the held lookup goes to its bank after the flush.
     - ``+test=seed_flush_hold``, ``+test=seed_flush_credits``, the
       partition's queue proofs under the sweep rule
     - mended in the RTL, bench and proof pass
   * - D2
     - ``hdr_ready``, ``upd_ready``, ``dsc_valid``, ``ccr_valid`` and
       ``ring_out_valid`` were still 1 at the first edge after their reset
       fell, since their registers clear only at that edge.
     - medium
     - Each flag is ANDed with its domain's synchronizer output.
     - ``+test=reset_edge``
     - mended in the RTL, bench passes
   * - D3
     - A core reset pulse that no edge samples gave the top two edges of
       reset and the partitions two edges later, so a response from before
       the pulse was captured after it.
     - high
     - The top's registers stay in reset for one edge after the synchronizer
       releases.
     - ``+test=reset_pulse``
     - mended in the RTL, bench passes
   * - D4
     - A second core reset during the settings reload. The ring's reload ran
       on, and the core took its acknowledge after dropping its words in
       reset, so the core kept its old seed.
     - high
     - ``rst_n`` also resets the ring side's reload state, through a
       synchronizer of its own on ``ring_clk``.
     - ``+test=reset_reload``, ``+test=eco2_reset_reload``
     - mended in the RTL, bench passes
   * - D5
     - After a core reset of a few cycles the status source raised a new
       request before ``ring_clk`` saw the low, and the ring captured a word
       less than one core period after it changed.
     - medium
     - The ring's status sink is held in reset by the same synchronizer
       until two ``ring_clk`` edges after the release. The sink reports in
       simulation any word captured less than 0.941 ns after it changed.
     - ``+test=status_reset``
     - mended in the RTL

The layouts of run 50 carry all five mends, and its one ``make signoff`` run
signs off the base, ``eco1`` and ``eco2`` at both levels (record 25).
