Visor-FCP specification
=======================

Visor-FCP is the receive flow-context prefetch engine of the DPU. For every
packet header from the receive parser it looks up the flow's context ID in a
hashed table, pins that context in the context cache before processing needs
it, and hands the descriptor to processing in arrival order. It takes one
header per cycle at 1.0625 GHz, which is 1,062.5 M lookups/s against the
595 Mpps of 400GbE at 64 bytes. The DPU has two engines, one per port.

The ports, fields, registers and the rules seen at them are in the interface
note, *Visor-FCP interface*. This note is the plan behind them. Every size in
it is an estimate until trial synthesis.

Design
------

The block has two levels. Four copies of one hardened bank partition,
``fcp_bank`` (``u_bank0`` to ``u_bank3``), hold the table with its queues,
arbiter, compare, insert path and replacement bits. The top, ``visor_fcp``,
holds everything that is shared, from intake and hashing to the pin tracker,
the reorder window and the configuration ring.

The partition has a parameter ``WAYS``, planned at 2, which may become 1 or 3
after trial synthesis. Its default value is the one built, because a hardened
block is instantiated without overrides.

Header flow
~~~~~~~~~~~

Cycle 1 is the cycle after the edge that accepts a header. In cycle k the
register named in the row holds the header or its result.

=====  =====  ================================================================
cycle  where  work
=====  =====  ================================================================
1      top    intake register, window slot allocated, descriptor written to
              window memories A and B
2, 3   top    keyed hash of the key in two stages
4      top    broadcast register drives the lookup bus of all four banks
5      bank   port register, request queue bypass, arbiter, set address to
              the memories
6      bank   memory read, partial compare beside each memory pair
7      bank   way merge, context select, replacement update
8      bank   response register drives ``rsp_*``, and the top registers it
9      top    in-order stage pops the response of the next slot, and its
              context is compared with the tracker entries
10     top    pin tracker corrects the registered match, counts and allocates
11     top    request register drives ``ccr_*``
=====  =====  ================================================================

A header without contention reaches its pin-and-prefetch request in 11 cycles,
against the specification's limit of 12. The bench measures this figure as
``bench_pin_latency_cycles``.

Normal operation
----------------

Intake and hash
~~~~~~~~~~~~~~~

``hdr_data`` goes straight into the intake register. ``hdr_ready`` comes from
a flop, so intake keeps a skid register for the header that can arrive in the
cycle after a stall is decided. Intake stops when the window lacks room for
the headers already in the hash pipeline, when the broadcast stalls, and
during reset, sweep, settings reload and flush.

The hash is the keyed hash of the interface note (section "Lookup and hash").
We compute crc[21:0] of the key from the initial value 0 and multiply it by the
seed's Toeplitz matrix. The frozen RTL started the CRC from the seed instead.
The CRC is linear in its start value, so every seed moved all keys by the same
XOR constant, and a group of flows that collided in one set collided under
every seed (review case C6). With the matrix, two keys whose crc[21:0] differ
collide under a random seed with a chance of 2^-10.

Each CRC bit is an XOR of a fixed set of key bits, so the hash is two register
stages of XOR trees. The first reduces each 40-bit slice of the key to a
22-bit partial CRC, which takes 176 flops in each unit. The second XORs the
eight partial CRCs and forms each hash bit as the parity of crc[21:0] under one
row of the matrix. The seed changes only in a flush, so the second stage reads
the core's seed register directly. A lookup that the flush holds in the first
stage is hashed under the new seed when it moves on, and one held in the
second stage or the skid keeps the old seed's bank and set. The bank compares
the whole key, so such a lookup can only miss or hit on its own key. In a
generic Yosys synthesis of the hash unit alone the change adds 86 flops and
about 1,300 logic cells to each unit. Inserts have their own copy of the hash,
so they never take a slot from headers.

The reference model checks the hash statistically. Over 4,096 random keys and
two random seeds of rank 10, it counts the pairs of keys that collide under
both seeds and allows the expected count plus six standard deviations, both
derived from the pairs that collide under the first seed. It also requires the
reset seed to reach all 1,024 bank-and-set values with 16,384 random keys.

==============================  ============  ============
figure                          keyed hash    frozen hash
==============================  ============  ============
pairs colliding, first seed     8,083         8,278
shared by both seeds            10            8,278
expected and bound              10.9 and 40   11.1 and 41
reset seed reaches              1,024 values  1,024 values
==============================  ============  ============

``make model`` runs this test on the keyed hash, and ``make model-fault``
passes only when the same test rejects the frozen hash.

Broadcast and credits
~~~~~~~~~~~~~~~~~~~~~

The broadcast register drives ``lk_key``, ``lk_set`` and ``lk_slot`` to all
four banks and raises ``lk_valid`` only for the addressed bank. It also tells
the in-order stage which bank each slot went to. The insert broadcast works in
the same way on the ``ins_*`` bus.

The top holds credits for each bank, so no queue in a bank can overflow and a
bank needs no ready signal.

* Eight lookup credits cover the bank's request queue (8 entries), its
  pipeline and the top's response FIFO for that bank (8 entries). A credit is
  taken at the broadcast register and returned when the in-order stage pops
  the response. That loop is shorter than eight cycles, so one flow can run
  into one bank at one header per cycle.
* Two insert credits cover the bank's insert queue (2 entries). The bank
  returns one with ``rsp_insert_credit`` when an insert leaves that queue.

The broadcast stalls, and intake with it, when the addressed bank has no
credit or its ``sts_sweeping`` is 1.

Bank pipeline
~~~~~~~~~~~~~

Every partition input goes straight into a port register and every output
comes from a flop. Since the top registers both sides too, every path across
the boundary is flop to flop.

A lookup bypasses the request queue when the queue is empty. The arbiter gives
the memories to the sweep first, then to lookups, then to the insert in
flight, and the set address reaches the memories in cycle 5. In cycle 6 every
way and slice of the set is read, with 218 ps from clock to output (240 ps
with the 10% derate on a typical-only view). Each slice of each way is
compared with the key next to its own memory, and only the partial match bits,
the parity results and the context travel on to the merge. The 768 read bits
therefore never meet in one place. A way hits when it is valid, all three
partial compares match and its parity is good. A bank returns its lookups in
the order they arrived, each with its slot.

Memory layout
~~~~~~~~~~~~~

Each way of a set is one 128-bit word at address = set in each of three
``fakeram_256x128`` memories, so a bank holds ``3 * WAYS`` macros (six at two
ways, 24 in the block).

=====  =======  ====================================================
slice  bits     content
=====  =======  ====================================================
0      127:0    key[127:0]
1      127:0    key[255:128]
2      63:0     key[319:256]
2      83:64    context[19:0]
2      84       valid
2      85       parity[0], the XOR of key[127:0]
2      86       parity[1], the XOR of key[255:128]
2      87       parity[2], the XOR of key[319:256], context and valid
2      127:88   zero
=====  =======  ====================================================

A stored parity bit equals the XOR of its field, so the all-zero word that the
sweep writes checks good. Parity injection inverts parity[0].

Insert path and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An insert takes only slots that no sweep or lookup wants, and it needs two. In
the first it reads the set and compares every way with its key. In the second
it writes the three words of one way, chosen in this order:

#. the way that holds the key (valid, parity good),
#. else the lowest-numbered invalid way,
#. else the lowest-numbered way that fails its parity check,
#. else the least recently used way.

Lookups may take slots between the read and the write. An insert leaves the
queue only when its write is granted, so one insert is in flight in a bank at
a time. Two inserts to one set therefore never pick the same way, and one key
never lands in both. A sweep sends an insert in flight back to its read.

The replacement bits are flops. At two ways one bit per set (256 x 1) names the
least recently used way, and at three ways each set keeps a true LRU order. A
lookup hit and an insert write both make that way the most recently used.

Response collection and in-order stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers each bank's ``rsp_*`` into that bank's response FIFO of
eight entries {hit, context, slot, parity error}. A table of 128 x 2 bits,
written at the broadcast, holds the bank of each slot. The in-order stage
follows the slots in arrival order and pops the FIFO of the next slot's bank
once its head carries the slot. It keeps that bank in a register, which it
loads a cycle ahead from the table at the slot that comes next, or from the
broadcast when that slot is written in the same cycle. A response for the slot that
the stage waits for goes straight to the tracker input when its FIFO is empty,
which keeps the pin latency at 11 cycles. Banks may return one response
each per cycle, since an insert can delay a lookup, while the in-order stage
handles one slot per cycle. It stalls when the tracker stalls or when the
request queue of the cache channel lacks room for two requests.

Pin tracker
~~~~~~~~~~~

The tracker holds 48 entries of {valid, context[19:0], count[7:0],
acknowledged} and takes one slot per cycle. A miss passes through without
touching it. A hit on a context that has an entry adds one to its count, and a
hit on a new context allocates an entry with count 1, not yet acknowledged.

The match, count update and same-context bypass form one single-cycle loop, so
the next slot sees this cycle's update and back-to-back packets of one flow
cost one pin. Nothing else is placed in this loop. In the same cycle the
tracker matches the registered acknowledge and one unpin. The outcome of each
combination is in the interface note (sections "Pins, counts and releases"
and "Where requests meet").

The compare of a context with the 48 entries runs one cycle ahead, in the
in-order stage's cycle. We moved it there after the setup report of run 11,
which missed by 59.5 ps at SS in 512 endpoints on paths from the in-order
stage's context register through the 48-entry compare, the hit decision and
the victim's write enables.

The in-order stage offers ``next_context``, the context that its tracker
register loads on its next accept. It comes from the skid register, the head
of the next slot's response FIFO or the arriving response, so it depends on
registered state alone. The tracker compares it with the entries as they
stand. Three registers load on the stage's accept, when its tracker register
is empty or not stalled, and hold otherwise.

================  ====  ==================================================
register          bits  loaded on accept with
================  ====  ==================================================
``early_match``   48    the compare of ``next_context`` with the valid
                        entries
``last_victim``   48    the entry allocated in this cycle, one-hot, or none
``same_context``  1     whether ``next_context`` equals the current
                        ``track_context``
================  ====  ==================================================

In the tracker cycle the match is ``early_match`` with the last victim taken
out, and that victim matches when ``same_context`` is set. This is one AND-OR
level behind flops. A core reset clears ``early_match`` and
``last_victim`` together with the valid bits.

Holding the match on a stall is exact. Entry contexts and valid bits change
only at an allocation, and a stall excludes allocation, so the held match
still describes the entries, and the stall never reaches the compare's
input. Counts, acknowledges and unpins leave the match alone, so a count at
255, which stalls, and an acknowledge or unpin in the same cycle behave as
before. For back-to-back packets of one flow the second packet's match is
taken before the first packet's allocation, and ``same_context`` gives it the
new entry. The pin latency stays at 11 cycles, and at 12 for a pin behind
its own release.

A sequential miter proves the tracker equivalent at its ports, in every cycle,
to the tracker of the RTL freeze, with both fed by one model of the in-order
register that loads a free candidate on accept. ``make formal-miter`` proves
it at 16 entries and ``make formal-miter-full`` at 48, and ``make
formal-miter-fault`` shows the miter failing on a tracker without the
same-context bypass.

Release is lazy. An entry whose count falls to 0 stays pinned and can still be
matched, so a flow that returns soon costs no request. An entry is free when it
is empty or at count 0. A new context takes the lowest-numbered empty entry
while there is one, and only when all 48 entries are in use the lowest-numbered
entry at count 0. Taking an entry at count 0 sends a release of its old context
and then the pin of the new one, on consecutive requests. With no free entry
the in-order stage stalls until an unpin brings a count to 0.

We first reused entries at count 0 ahead of empty ones, so that the later
tracker threshold would see idle entries as free. In the bench that made every
new context release an idle one, and 48 contexts cost 711 pins in one run,
which defeats the lazy release. The threshold change will instead take an empty
entry only while at least the threshold number of entries are empty.

The count is 8 bits. Processing may hold many pinned descriptors of one flow,
and a count that wrapped would release a context still in use. A hit that
would take a count past 255 therefore stalls the in-order stage until an unpin
of that context arrives.

Context-cache channel
~~~~~~~~~~~~~~~~~~~~~

The tracker pushes up to two requests per cycle (release, then pin) into a
request queue of at least four entries, which is bypassed when empty to keep
the 11-cycle latency. One request per cycle leaves through the ``ccr_*``
output register while the credit counter is above 0. The counter is eight when
the engine leaves reset, rises by one in every cycle in which the registered
``ccr_credit`` is 1 and falls by one for each request sent. It never exceeds
eight. The cache
grants no credits at start, so none can be lost while the engine is still in
reset. ``cca_*`` is registered on input and then matched by the tracker.

Reorder window
~~~~~~~~~~~~~~

The window has 128 slots in three ``fakeregfile_128x64`` two-port memories.
Memories A and B hold descriptor[63:0] and descriptor[127:64] and are written
at allocation. Memory C holds {context, hit, entry index} and is written in
order by the tracker stage.

The head is released once the tracker stage has passed it and either it is a
miss or its entry is acknowledged. The head check compares the context in
memory C with the entry's context before it trusts the acknowledged bit, so a
descriptor is never released as pinned on another context's acknowledge. Reads
are registered, so the window reads ahead of the head, and an output skid
register drives ``dsc_*`` from flops at one descriptor per cycle. A slot is
freed when its descriptor leaves.

At one header per cycle the window covers a pin that is acknowledged up to
about 110 cycles after its request. This estimate follows from the cycle
table.

Update split
~~~~~~~~~~~~

``upd_data`` goes into an input register and is split by operation right after
it. Inserts enter the insert queue and unpins the unpin queue, and other codes
are dropped and counted, so an unpin passes an insert that waits for a bank.
Unpins go to the tracker one per cycle and are always taken. Inserts pass the
second hash unit and the insert broadcast register, which sends one when the
addressed bank has an insert credit. ``upd_ready`` comes from a flop and falls
when the queue of either operation could overflow in the next cycle.

Special cases
-------------

Resets
~~~~~~

Each domain has its own reset port, asserted asynchronously and released
through a two-flop synchronizer. Every other register has a synchronous reset,
because the ASAP7 scan flops have no reset pin. The partitions take the core
reset as a registered input from the top, so it reaches their registers two
edges after the top's. The top's registers therefore stay in reset for one
edge after the synchronizer releases, which keeps even a pulse that no edge
of ``clk`` samples over the first edge of the partitions' reset, so no
response from before the reset is captured. A flag register clears only at
the next edge, so ``hdr_ready``, ``upd_ready``, ``dsc_valid`` and ``ccr_valid``
are gated with the core synchronizer's output and ``ring_out_valid`` with the
ring's, and all five fall as the reset is asserted. What each reset does at
the ports is in the interface note (section "Resets").

A core reset alone empties every core queue, the tracker and the window, sets
the request credits to eight, and makes every bank clear its 256 sets, one set
per cycle. At the same time the core asks the ring domain to send ``SEED`` and
``CONTROL`` again, and intake waits until both the sweep and this reload have
finished. A seed received during the reload is taken directly, since the sweep
clears the table anyway. ``rst_n`` also resets the ring side of the reload and
of the status transfer, through a synchronizer of its own on ``ring_clk``. A
reload under way then ends, so the core's request after the release starts a
new one and the core never takes the acknowledge of a reload whose words it
dropped in reset. The status sink stays in reset until two ``ring_clk`` edges
after the release, so it never captures a word that the core's status source
changed while ``ring_clk`` could not see its request fall. ``PARITY_INJECT`` is a pulse sent once, so a reload
never arms it again. Pins and counts are lost without releases, so the cache
channel for this engine and processing are reset by the same ``rst_n``, as
*Visor-FCP integration notes* requires.

A ring reset alone returns the ring registers to their defaults while the core
keeps running with the settings it has. Settings cross only after a ring write
or on a reload, so a ring reset never pushes defaults into the core. The data
register of a transfer has no reset, and after a reset the sending side waits
for the acknowledge to fall before it starts again. A reset during a transfer
therefore either lets the value that was sent arrive or stops the transfer,
and never delivers a default.

Flush on seed change
~~~~~~~~~~~~~~~~~~~~

A new seed takes effect only through a flush, in the steps of the interface
note (section "Seed change and flush"). The control stops intake and the
insert dequeue, and waits until the insert hash unit and the broadcast's
insert skid are empty, every lookup sent has its response captured at the top
and every insert credit is back. An insert stays in its bank's queue until its
write is granted, so with every insert credit back no insert is in flight. The
broadcast counts the lookups of each bank that have no response yet.

On the lookup side the drain also waits for the intake, the lookup hash unit
and the lookup skid to empty, unless the skid holds a lookup with no credit
for its bank. With the banks empty, each missing credit is then held by a
response in the top, which may wait in the in-order stage for an unpin behind
an insert that the flush holds. The drain ends without that lookup, and from
the next cycle the broadcast sends no lookup until the sweep is over. The
held lookup and the headers behind it go to their banks after the flush.

The control then pulses ``ins_sweep`` to every bank and waits to see
``sts_sweeping`` high and then low from all four, since the flag reaches the
top some cycles after the pulse. Only then does it take the new seed and open
intake. The update port follows the rule of the interface note during the
flush, and the window keeps running throughout.

Parity errors and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A way that fails its parity check takes no part in the compare, so the other
way of the set can still hit. An insert into the set replaces it when no way of
the set is empty. Each valid way that fails on a read, by a
lookup or an insert, adds one to its bank's counter, and the top sums the four
counters into ``PARITY_ERRORS``. A write of 1 to ``CONTROL.PARITY_INJECT``
marks the next insert taken from the insert queue, which the bank stores with
parity[0] inverted. The bench creates errors this way without reaching inside
the design.

Back-pressure
~~~~~~~~~~~~~

Back-pressure moves upstream one queue at a time, and no queue overflows.
``dsc_ready`` at 0 fills the window and stops intake. A lack of request
credits, a full tracker or a count at 255 stalls the in-order stage, the
response FIFOs fill, lookup credits run out and the broadcast stalls.

Lookups always win a bank's memories in the base design. A lookup flood into
one bank can hold that bank's inserts until the insert queue fills and
``upd_ready`` falls, which holds unpins too. Once the tracker waits for those
unpins, the flood stalls on credits, the inserts drain and traffic resumes. The first prepared change bounds this
wait.

New-pin bound
-------------

Pins and releases share one credited request port that carries one request per
cycle. A new context that reuses an entry at count 0 costs two requests, a
release and a pin. The engine therefore keeps one header per cycle only while
at most half of the headers start a new pin, and while the cache returns
credits and acknowledges at that rate. The workload run states its share of
new pins next to its ``bench_lookup_mlps`` figure, whose goal is 1,060.

Status and ring
---------------

The configuration ring is a chain of six register nodes, one ``ring_clk``
stage each. Frames and registers are in the interface
note (section "Configuration ring"). Settings cross to the core one register at
a time after each write, and the core sends its counters and state back the
same way, one register after another, without pause.

Verification
------------

The self-checking testbench sees only the top's ports. It replays cases that
``model/generate_cases.py`` writes from the reference model, and its runs are
named by their plusargs, as in *Visor-FCP design review*. Keys are chosen
through the model's own hash, so a change of the hash only needs the cases to
be generated again. Three phases cover the pin latency behind a release, the
request port at zero credits and the reset seed.

* ``+test=tracker_full``, phase 3. All 48 entries are in use and at count 0
  when twelve new contexts arrive one at a time on idle banks. Each pin must
  be the request right after the release of the reused entry's old context.
  The run reports the worst latency of these pins as ``pin_latency_cycles``,
  which must stay within the specification's limit. Together with
  ``+test=latency`` the figure reads 11 at its lowest and 12 at its highest.
* ``+test=new_contexts``, phases 1 and 2. Phase 1 fills the tracker. In
  phase 2 the cache holds back its credits while 40 new contexts arrive back
  to back, each costing a release and a pin. Once the eight credits in hand
  are spent, the bench checks that exactly the descriptors whose pins went
  out have left and that no further request was sent. The cache then returns
  one credit every five cycles, so every request leaves at zero credits while
  release and pin pairs wait in the queue. Every request must arrive exactly
  once and in the model's order, no descriptor may leave before its
  acknowledge, and intake must resume until every header has left.
* ``+test=core_reset``, phase 5. A ring reset returns ``SEED`` to its reset
  value, and a core reset then loads it into the core. Sixteen keys for each
  bank, each in a set of its own under that seed, are inserted and looked up,
  and every lookup must hit with its own context. The generator stops when
  the seed can't place that many keys in every bank, so a reset seed that
  crowds the table never yields a case.

Clocking
--------

======  ============  =======================  ======  ======================
clock   port          func                     shift   tree
======  ============  =======================  ======  ======================
core    ``clk``       941 ps (1.0625 GHz)      10 ns   whole die, partitions
ring    ``ring_clk``  8 ns, asynchronous       10 ns   top only, west side
======  ============  =======================  ======  ======================

There are two modes, ``func`` and ``shift``, and capture is not a separate
mode. Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
The uncertainty is 28 ps for setup and 8 ps for hold. We plan about 800 ps of
logic and wire for each register-to-register path, and at most 32% of the
instances may be SLVT.

The core clock enters on the west edge, runs along the horizontal channel to a
root at the die centre and branches to the four partition clock pins and the
top's registers. The top's tree balances its leaves against the insertion
delay that each partition's timing model gives at its ``clk`` pin, so the
paths across the boundary see little skew. Memory clock pins join the register
tree through their clock gates.

Every memory clock is gated, because the macros' Liberty charges a full clock
edge of power in every cycle. The three macros of one way in a bank share one
gate, opened by that way's access enable, and ``ce_in`` follows the same
enable. Each window memory has one gate on ``wclk`` and one on ``rclk``.
``test_mode`` forces every gate open.

Only the settings transfer crosses between the domains. Its request and
acknowledge bits pass two-flop synchronizers, and its data is held stable while
the request is up, which makes the data bus a qualified crossing. Gates and
synchronizers are instances of wrapper modules. The SDC bounds every crossing
path and the asynchronous reset inputs by a maximum delay of one core period
(941 ps), ignoring clock latency, and removes only their hold checks.

Floorplan
---------

The die is a 2:1 rectangle. The four partitions sit in two rows and two columns
around a vertical spine, the top's own region, and a horizontal channel
separates the rows. The derivation counts 0.09 um2 per logic cell and 0.36 um2
per scan flop, and sizes both levels for their routed cell area.

Partition outline
~~~~~~~~~~~~~~~~~

* The cells come to 3,650 um2 after synthesis. Scan, the clock tree and repair
  grow them by 24% to 4,530 um2.
* Hold buffers on the 828 memory inputs, about five each at 0.073 um2, add
  300 um2, so the routed cells come to about 4,830 um2.
* Six macros of 16.72 x 84.0 um add 8,427 um2.
* At 46% the core is (4,830 + 8,427) / 0.46 = 28,800 um2.

Die
~~~

The die is W = 2w + spine wide and H = 2h + channel high, where w x h is the
partition outline. W = 2H then gives w = 2h + channel - spine / 2.

* The spine is set by the 948 north pins at two-track pitch on M3, M5 and M7
  (0.072, 0.096 and 0.128 um). That is 32.1 pin slots per um, so the pins need
  29.5 um, and with spare slots the spine is about 32 um.
* The channel carries only the west-edge signals (about 104 wires) and the
  east-edge signals (about 45) on M4 and M6, so it is about 6 um wide, within
  the limit of 12 um. We apply that limit to the channel between the rows. The
  spine is a placement region of the top, with its own logic and memories.
* Then w = 2h - 10 um, and w x h = 28,800 um2 gives a partition of about
  235 x 122.6 um and a die of about 502 x 251 um (126,100 um2).
* The top region is 10,860 um2. The top's cells (2,840 um2 after synthesis)
  grow by 24% and by hold buffers on the window memories to about 3,600 um2.
  With 843 um2 of macros the top lands near 41%, below its 48%.

The pin slots, not the top's cells, set the spine. A narrower spine would put
pins over the partitions and overflow the channel, so trial placement and the
measured top area decide the spine, and a shortfall that remains is listed
with its cause. The floorplan script snaps every outline to the row and site
grid.

Outline for closure
~~~~~~~~~~~~~~~~~~~

The first full pass measured what the derivation above estimated, and the
outline now follows the measured areas.

* The routed partition of run 3d holds 4,237 um2 of cells and 8,427 um2 of
  memories, 12,664 um2 in all. At 46% its core would be 27,530 um2. We take
  444 rows and 4,229 sites, a core of 228.366 x 119.88 um (27,376 um2, 46.3%)
  and an outline of 230.5 x 122.04 um (28,130 um2).
* The top needs about 8,500 um2 of cells and memories once the keyed hash and
  the early match are in (8,270 um2 routed in run 11). At 48% that is a region
  of 17,700 um2.
* With w = 230.5 um and h = 122.04 um, W = 2H gives a spine of
  2 x channel + 27.16 um. A channel of 11.88 um, the largest that keeps the
  die height on an even number of rows within 12 um, gives a spine of
  50.92 um and a die of 511.92 x 255.96 um (131,031 um2).
* The top's region is then 131,031 - 4 x 28,130 = 18,510 um2, so the top lands
  near 46% with room for its repairs.

Placement
~~~~~~~~~

In its own frame the partition has its port edge on the west side, with the
lookup, response and clock pins at the south end. The copies face the spine so
that these pins lie at the corner nearest the die centre.

============  ==========  ===========  =========
instance      quadrant    orientation  port edge
============  ==========  ===========  =========
``u_bank0``   north-west  MY           east
``u_bank1``   north-east  R0           west
``u_bank2``   south-west  R180         east
``u_bank3``   south-east  MX           west
============  ==========  ===========  =========

The hash units, broadcast registers, response FIFOs, tracker and clock root
sit at the die centre. The tracker's loop, the in-order stage's tracker
registers and the cache channel with its ``ccr_*`` registers form one
cluster of about 14,800 cells (2,077 um2), found from their registers back to
other registers. The flow can hold the cluster in a placement region of the
spine's east half under the lookup memory (``TRACKER_REGION``). Against the
spine's east edge that region overflowed the global route beside the east
partitions' lookup and insert pins (run 13), so it is off, and the placer
keeps the cluster together by timing alone. The wide-port wires run down the spine on the vertical layers
and on M7 over the partitions' inner edges. The north pin order follows the
destination of each bus and is recorded at RTL freeze.

Inside a partition the six memories stand in one row as three pairs, one pair
for each slice, with the pair of slice 2 nearest the port edge. The macros have
their pins on the west side, so way 0 of a pair is placed MY with its pins
facing east and way 1 R0 with its pins facing west. The compare logic and the
memory input flops of the slice sit in the channel between them, which starts
at 10 um and is set at trial placement. The row lies against the edge away
from the die centre. The queues, arbiter, replacement bits and merge sit in a
column along the port edge.

The three window memories (8.36 x 33.6 um) stand in the spine's northern
part, the two descriptor halves side by side and the lookup memory under the
high half. Every macro blocks M1 to M4, so other wires cross the window
memories on M5 and M7 and the bank memories on M5 and M6. The M3 wires of the
north pins above the window memories must turn around them, so the memories
stand 24 um below the north edge. With 4 um the top's global route overflowed
in about 12,000 gcells under the pins (record 08).

Power grid and IR drop
----------------------

The partitions use M1 to M6, with straps on M5 at a 2.7 um pitch and on M6
at 5.4 um, and their supply pins on M6. The top uses M1 to M7. Its M7 straps,
0.544 um wide at a 10.8 um pitch for each net, cover the whole die and join
the partitions' M6 straps. The spine and the channel carry M5 and M6 straps
at 5.4 um. Runs 9 and 10 set the spine's M5 straps at 2.7 um, since the
spine's cells draw more than twice the partitions' current density, but
their via stacks took the horizontal tracks where the channel meets the spine
beside the eastern partitions' corner pins, and the global route overflowed
there (record 12). The top is fed on M7 where the
chip grid's M8 straps cross its M7 straps (see the integration notes,
section "Power").

The top cell row and the row below it stay empty. The north pins reach
0.192 um into the die, and the strap vias next to them are dropped, so the
VDD rail of the second row kept a single via stack across the spine.

The drops of the two levels add, so the static limit of 3% per rail is shared
out. Each partition gets 0.6%, since it is fed over all of its M6 pins and its
paths are short. The top gets 2.4%, since it carries the whole block's current
from its feed points. The analysis adds 3.5 mW for each 256x128 macro (21 mW
per partition) and 2.0 mW for each 128x64 macro (6 mW in the top) to their
Liberty power. The plan estimates up to 1.8 W/mm2 over the die, about 230 mW
in all.

Scan
----

Every flop outside the reset synchronizers is a scan flop on a chain of at
most 800 flops. A chain stays inside one level and one clock domain, so no
lockup latches are needed. Each partition brings its eight chains out as
ports, and the top joins them straight to its own scan ports. The numbering
is in the interface note (section "Top-level ports").

Eight chains hold the partition's 5,157 flops in chains of at most 645. The
top has 8,380 flops, more than eight chains can hold, so it has fifteen chains
in the ``clk`` domain and one in the ``ring_clk`` domain on bits 15:0. During shift both clocks
run at 10 ns, ``test_mode`` is 1 and both resets are held high. The flops of
the reset synchronizers have an asynchronous clear and no scan form in the
kit, so they stay off the chains, and no chain ends on the first stage of a
synchronizer. A shift simulation passes data through every chain.

Verification
------------

Lookup request queue
~~~~~~~~~~~~~~~~~~~~

In the base revision the partition's lookup request queue never holds an
entry. A lookup takes the memories in the cycle that its port register holds
it unless the sweep has them, and the top sends no lookup into a sweep. ``make
formal-bank-queue`` proves this for ``fcp_bank`` from reset, once by
k-induction and once by PDR. It checks that the queue's count stays 0 and that
the queue is never pushed or popped.

Every input of the partition is free in the proof except ``lk_valid``, which
is held low while ``sts_sweeping`` is 1 and in the cycle after an
``ins_sweep`` pulse. A lookup in that cycle meets the sweep in the bank while
``sts_sweeping`` is still 0. The top keeps the rule, because its flush sends
no lookup from the end of its drain, when every response is in, until the
sweep is over (see "Flush on seed change"). The
six memories and their clock gates are cut, so their read data is free in
every cycle, which only widens what the bank can do. ``make
formal-bank-queue-fault`` lets an insert win over a lookup in a copy of the
arbiter and passes only when the proof fails there. PDR then reports a trace
from reset that puts a lookup in the queue at cycle 260, right after the reset
sweep.

Three mutants of the partition's mutant draw survive in this queue. Each acts
only through a push, a pop or a stored entry, and the bank uses the queue's
head only while the queue holds an entry, so all three are unreachable in the
base revision.

======  ===========================================  ===============================
mutant  change in ``u_lookup_queue``                 shows only when
======  ===========================================  ===============================
3       ``!pop`` inverted in the count update        a push occurs
21      bit 328 of entry 5 inverted on its hold      entry 5 holds a lookup
        path
34      entry 5 loaded at count 7 instead of 6 on    a push and a pop meet at
        a push with a pop                            count 6 or 7
======  ===========================================  ===============================

The first functional change, arbiter aging, lets an aged insert take a slot
while a lookup waits, as the fault run does. The queue then holds entries and
this proof no longer applies, so the eco1 revision has a proof of its own.

Lookup request queue in eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the eco1 revision a partition's lookup request queue holds at most five
lookups. ``make formal-bank-queue-eco1`` proves this for ``fcp_bank`` on the
RTL copy that ``make rev-rtl REV=eco1`` writes, from reset, once by
k-induction at depth 12 and once by PDR. The memories are cut as in the base
proof. The inputs are free except for the rules below, and the top keeps each
of them.

.. list-table::
   :header-rows: 1

   * - rule in the proof
     - kept at the top by
   * - ``rst_n`` is 0 in the first cycle
     - the proof's start, as in the base proof
   * - no ``lk_valid`` while ``sts_sweeping`` is 1 or in the cycle after an
       ``ins_sweep`` pulse
     - the rule of the base proof
   * - ``lk_valid`` only while fewer than eight lookups sent lack their
       credit, where a credit is back three cycles after its response at
       ``rsp_valid``
     - the broadcast's eight lookup credits for the bank. The response capture
       registers the response, the in-order stage registers the credit that it
       returns, and the broadcast may spend a credit in the cycle of its
       return, so three cycles is the earliest.
   * - ``ins_valid`` only while fewer than two inserts sent lack their credit,
       where a credit is back three cycles after its ``rsp_insert_credit``
       pulse
     - the broadcast's two insert credits for the bank. The response capture
       registers the pulse, and the broadcast spends only what its registered
       count holds.
   * - ``ins_sweep`` only while every lookup sent has its response out at
       ``rsp_valid``, and with no ``lk_valid`` in that cycle
     - the flush, which sends no lookup from the end of its drain, when every
       response is in, until the sweep is over (see "Flush on seed change")

Both credit counts restart with the partition's reset. After that reset the
sweep keeps every lookup out, so the top's own reset of its credits needs no
rule of its own.

The proof also checks that each count equals the lookups or inserts held
between the partition's port register and the credit's return, that neither
count exceeds its credits, that no lookup is out during a sweep, that
``sts_sweeping`` equals the sweep state, and four properties of the insert
sequence, among them that an insert compares only while its read is in flight.
k-induction needs these. Without them it starts from an aged insert that
compares with no read in flight and keeps lookups off for ever. With them it
closes at depth 7.

The bound comes from the credits. At one lookup per cycle a credit returns to
the broadcast seven cycles after it was spent, so one of the eight is spare
and one lookup can wait in the queue. An aged insert keeps lookups off for
four slots (its read, the two cycles of its compare and its write) while
lookups keep arriving. In the last of those slots the three lookups granted
just before the read still hold their credits on the way back, so the port
register and the queue hold at most five lookups between them.

``make formal-bank-queue-eco1-fault`` lowers the bound to four and passes only
when PDR finds a trace. PDR reports one from reset that queues five lookups
after about 280 cycles, so the bound is exact. In that trace an insert that
aged during the reset sweep holds back the first lookups of a flood at one
lookup per cycle, the flood then keeps one lookup waiting, and the next insert
ages 16 cycles after the first one's write and adds four more.

Mutant 34 changes the load of entry 5 only on a push and a pop at count 6 or 7.
Mutant 21 inverts a bit of entry 5 only in a cycle without a pop while that
entry holds a lookup, which needs six lookups queued in a slot that an aged
insert keeps. Under the bound neither is reached, so both mutants are
unreachable in eco1. Mutant 3 miscounts every push, and eco1 pushes.

``make formal-bank-queue-eco1-mutants`` proves this for each mutant. A copy of
the queue with the mutant follows the bank's own pushes, pops and data, and the
proof checks that its count always equals the bank's and that its head equals
the bank's head while the queue holds an entry. The bank reads nothing else of
the queue, so where both hold the mutant changes no output of the partition.
The rules on the inputs are those above. The check passes for mutants 21 and 34
by k-induction at depth 12. For mutant 3 PDR finds a different count at the
first push after the reset sweep, which is the check's own fault run.

With more lookup credits than the top holds, the same check shows mutants 34
and 21. ``make formal-bank-queue-eco1-credits`` runs mutant 34 at nine credits
and mutant 21 at ten, and passes only when PDR finds each. At nine credits two
lookups wait in a flood, so six are queued when the aged insert's write ends
the block and the next push meets a pop at count 6. Mutant 21 is run at ten,
because it needs six lookups waiting through a slot that the insert keeps, and
at nine the queue reaches six only as the block ends.

==========================================  ===================================  ========
run                                         result                               time
==========================================  ===================================  ========
``make formal-bank-queue-eco1``             k-induction PASS, PDR PASS           15 s
``make formal-bank-queue-eco1-fault``       PDR FAIL at step 282, as needed      34 s
``make formal-bank-queue-eco1-mutants``     21 and 34 PASS, 3 FAIL at step 260   4.8 min
``make formal-bank-queue-eco1-credits``     34 FAIL at step 283, 21 FAIL at      72 min
                                            step 304, as needed
==========================================  ===================================  ========

PDR's traces and times vary a little from run to run (the fault run has also
failed at step 283 and mutant 3 at step 261).

``signoff run signoff/fcp_bank_eco1.toml --only mutants`` draws the same three
mutants under the same numbers on the eco1 RTL and runs them under the eco1
bench.

======  ===================================  =====================================
mutant  eco1 verdict                         reason
======  ===================================  =====================================
3       caught by ``+test=tracker_full``     the queue is pushed
21      survives, unreachable                entry 5 never holds a lookup
34      survives, unreachable                the count never reaches 6
======  ===================================  =====================================

The run passes both bars, with 28 of 30 caught in the whole draw (93.3%) and
19 of 20 in control logic (95%).

Arbiter aging runs
~~~~~~~~~~~~~~~~~~

The bench of the eco1 revision is the base bench, run by
``signoff/visor_fcp_eco1.toml`` on the RTL copy that ``make rev-rtl REV=eco1``
writes. Its case ``eco1_aging`` takes the place of ``update_split``, because a
bench has at most twelve runs, and it begins with the commands of
``update_split`` unchanged. The case language already expresses a lookup flood,
an insert taken after a given header and the outcome that each header must
see, so the bench itself needs no patch and the base bench can replay the
case.

The case floods each bank in turn, three times, each time with an insert
waiting in that bank:

* the insert's key is stored, and the flood looks up the other key of its set
* the insert's key is stored alone in its set, and the flood hits other sets
* a new key goes into the set of the flood's key, whose other way is empty

Until the insert is aged the flood looks up keys other than the insert's, so
an aged insert read that compared a waiting lookup's key would store a second
copy of the insert's key or overwrite the flood key's way. Six more inserts
into other sets of the bank follow the first at once, so an insert waits at
the head of the bank's insert queue through the whole flood.

An insert into an idle bank takes effect within 16 cycles of the edge that
accepts it. Under a flood, aging moves its write from cycle 3 to cycle 19 after
it reaches the head, and a later header reaches the bank no earlier than it
would in an idle bank. A header accepted 32 or more cycles after the insert
must therefore see it. The reference model's arbiter option for aging gives
this figure, and the generator turns it into header positions. The insert is
taken in the cycle after the header before it, since ``upd_ready`` is 1 while
no insert waits, and headers are taken at most one per cycle, so the 33rd
header after that one comes at least 32 cycles after the insert. From there on
every other header looks up the insert's key and must return its new context.

After each flood, spaced lookups must return the new context and the flood
key's own, and an eviction test then makes the insert's key least recent and
inserts a third key into the set, after which the insert's key must miss, so
no second copy of it survives. Every header's descriptor is checked in order
with its hit and context, and the bank's assertions stay on.

==========================================  ===================================
RTL                                         ``+test=eco1_aging``
==========================================  ===================================
eco1                                        passes
base                                        fails at the first lookup of the
                                            insert's key after the bound, which
                                            returns the old context
eco1 with the compare key selected by       fails in each of the three kinds
``lookup_request`` alone, bank              of flood, each run alone, at the
assertions removed                          ports
==========================================  ===================================

These floods fill a bank's lookup queue up to the bound of five that the
proof in "Lookup request queue in eco1" sets. A probe of the queue's count,
added to a scratch copy of the eco1 RTL, showed five in every bank in
``eco1_aging`` and five in ``u_bank0`` in ``tracker_full``.

Tracker threshold runs
~~~~~~~~~~~~~~~~~~~~~~

The bench of the eco2 revision is the base bench, run by
``signoff/visor_fcp_eco2.toml`` on the RTL copy that ``make rev-rtl REV=eco2``
writes. Ten of its runs replay the base cases, which leave the threshold at 0.
The other two come from the reference model with its threshold option.

The ``ring`` and ``parity`` cases write all ones to ``CONTROL`` above
``PARITY_INJECT``. That write is legal in both revisions, and in eco2 it sets
T to 63. We keep the write and let the model describe each revision, rather
than choose a value that leaves bits 13:8 at 0. Such a value would no longer
show in the base that the spare bits read 0, nor in eco2 that a write of all
ones stores the field and acts on the tracker. The generator therefore writes
an eco2 form of both cases from the same scenarios and seeds. Where the base
form expects ``CONTROL`` to read 0, the eco2 form expects 0x3F00, and from the
write on the bench checks the tracker at T = 63.

* ``eco2_parity`` takes the place of ``parity``. After the write its last two
  new contexts must reuse entries at count 0, each behind its release, while
  44 entries are still empty.
* ``eco2_threshold`` takes the place of ``ring``, because a bench has at most
  twelve runs. It begins with the commands of ``ring`` in their eco2 form and
  then runs the directed phases below.

The bench learns the threshold from the case. The generator follows every
``CONTROL`` write and every core reset of the eco2 model with a command that
gives the bench the core's T. After a write the value is marked as on its way
until the setting has surely crossed, and until then the bench accepts the
behaviour of the old or the new T. The bench's tracker checks see each
descriptor in release order and now read as follows:

* A pin into an empty entry needs at least T entries empty, and the reuse of
  an entry at count 0 needs fewer than T empty or none.
* A hit released with pinned 0 needs T above 0, fewer than T entries empty, no
  entry for its context and no entry surely at count 0. It must cost no
  request, and processing sends no unpin for it.
* A release must be of an entry at count 0, as in the base bench, so no
  context is released while a descriptor uses it.
* A pin must not bring the cache above a number of locked lines that the case
  sets, 48 unless stated.

======  =====================================================================
phase   directed check in ``eco2_threshold``
======  =====================================================================
10      T = 63 from the ring's write. 32 hits on 24 new contexts all pass
        unpinned, no request is sent, and the cache may lock no line.
11      T written back to 0. 48 contexts fill the tracker with unpins held,
        and a flood then stops at its first new context, as in the base
        design. The released count must equal the model's.
12      T = 17 is written and a core reset follows, whose reload must bring T
        back. A ring reset then returns ``CONTROL`` to 0 while the core keeps
        17. The cache locks at most 32 lines. 32 new contexts, one at a time,
        take empty entries, and 8 more reuse the lowest entries at count 0.
        Every request must be the model's.
13      With unpins held, all 32 taken entries stay in use while 1,500
        headers arrive, half of them on new contexts. Every header must
        leave, and the 1,399 headers of the measured window must be taken at
        no less than 0.998 per cycle (1,060 M lookups/s).
14      T = 48 from a core reset, with the cache locking at most one line.
        800 headers on 16 contexts, unpinned after 2 to 20 cycles, take one
        entry and then reuse it at count 0 or pass unpinned.
15      T = 0 from a core reset. 48 contexts are held and a flood stops at
        its first new context. T = 17 written while the flood waits must
        release every header. T = 0 written during hits on held contexts
        stops the next new context again.
======  =====================================================================

On the eco2 RTL all twelve runs pass. Phase 12 gives a pin latency of 11
cycles into an empty entry and 12 behind a release, within the limit of 12,
and phase 13 takes its window at 1.0000 headers per cycle (1,062.5 M
lookups/s). In phase 14, 11 of the 800 headers cost a pin (one into the empty
entry and ten behind a release) and 731 pass unpinned. The base runs on eco2
keep the base figures, ``bench_lookup_mlps`` at 1,062.2 and
``bench_pin_latency_cycles`` at 11, at most 12.

We ran both eco2 cases on the base RTL and on scratch copies of the eco2 RTL
with one fault each, and ``eco2_threshold`` fails on every one of them. To see
each check fail where it is meant to, we also wrote the directed phases as
scratch cases of their own with the same generator functions (phase 10 after a
write of 63, phases 12 and 13 together) and ran each alone. The table gives
the errors that name the fault.

==============================  ============================================
RTL                             errors
==============================  ============================================
eco2                            none, both cases pass
base                            ``eco2_threshold``: ``CONTROL`` reads 0 where
                                0x3F00 is due. Alone, phase 10 fails on a pin
                                at a lock limit of 0, phase 12 on a pin into
                                empty entry 32 with 16 empty at T = 17 and on
                                a 33rd locked line, and phase 15 keeps the
                                flood stalled after T = 17 is written.
                                ``eco2_parity``: a pin into an empty entry
                                with 44 empty at T = 63.
threshold off, so a new         phases 12 and 13: 72 of 1,572
context waits where it should   descriptors released, then a window rate of
pass unpinned                   0.767 per cycle
empty entries taken down to     phases 12 and 13: a pin where the model's
T - 1                           release was due, a pin into empty entry 32
                                with 16 empty at T = 17, a 33rd locked line
empty entries taken only above  phases 12 and 13: entry 0 reused while 17
T                               entries were empty at T = 17
count-0 test dropped from       every phase but 10: a release before the
reuse                           released context's pin was acknowledged
an acknowledged entry at count  phases 12 and 13: release of a context with 1
1 taken as reusable             pinned descriptor
reuse never taken               phases 12 and 13: released unpinned while
                                entry 0 was at count 0
unpinned pass at T = 0          phase 11: released unpinned with 0
                                entries empty at T = 0
known context passed unpinned   phase 11: released unpinned on a
when no entry is free           context that holds an entry
pinned bit of memory C set on   phase 10: the drain fails with 32
every hit                       headers left in the window
threshold not taken from the    phases 12 and 13: a pin into empty entry 32
reload after a core reset       with 16 empty at T = 17
threshold taken only from the   phase 15: the flood stays stalled
reload                          after T = 17 is written
==============================  ============================================

The faults were edits of ``fcp_pin_tracker.sv`` and ``fcp_control.sv`` in a
copy of ``build/rev/eco2/rtl``, and neither they nor the scratch cases are
kept. The signoff coverage run of the eco2 RTL with these twelve runs reaches
100% of lines and 326 of 327 branches.

Prepared changes
----------------

Two functional changes follow netlist freeze, each with at most 400 instances
added or moved in each partition and at the top. The bank arbiter and the pin
tracker are separate small modules with free space around them, and nearby
clock leaves keep spare fanout for new flops. The tracker threshold of the
second change rides in spare bits of the existing ``CONTROL`` register, so the
ring keeps its six nodes and its hop latency, and it is compared with the
tracker's empty entries alone.

Each revision is the frozen RTL with one patch, ``eco/REV/rtl.patch``.
``make rev-rtl REV=eco1`` copies ``rtl/`` to ``build/rev/eco1/rtl`` and
applies the patch there without fuzz, so ``rtl/`` itself never changes, and
``make rev-lint REV=eco1`` lints the copy.

Arbiter aging (eco1)
~~~~~~~~~~~~~~~~~~~~

In the base design a lookup flood into one bank can hold that bank's insert
for as long as the flood lasts. The first change bounds the wait in all four
partitions.

Each bank arbiter keeps a 5-bit wait count for the insert at the head of the
insert queue. The count is 0 in the insert's first cycle at the head, grows by
one in every later cycle until it reaches 16, and clears when the insert's
write is granted. Below 16 lookups win every slot they ask for, as in the base
design. At 16 the insert is aged and takes the next slot for its read and then
for its write, ahead of waiting lookups. A sweep still comes first.

The count does not clear at the read, so a flood cannot hold the write for
another 16 cycles after it. The bound therefore runs from the insert's arrival
at the head to its write. With lookups asking for every slot, the events fall
in these cycles, counted from the insert's first cycle at the head:

=============================  =====
event                          cycle
=============================  =====
read granted                   16
write granted                  19
``rsp_insert_credit`` is 1     20
next insert at the head        20
=============================  =====

An aged insert read can now be granted while a lookup waits, so the key that
the slices compare follows the granted operation. The select is
``lookup_request && !insert_aged``, where ``insert_aged`` is the count's top
bit and comes straight from a flop, which keeps the select of the 320-bit
multiplexer short. Selecting by ``lookup_request`` alone would compare an aged
insert with the lookup's key, and the insert would then store a second copy of
its key or overwrite a way that holds a key of the flood's set.

Because the select does not look at the grant, an aged insert also keeps
lookups off in the two cycles between its read and its write, and those two
slots stay idle. A sustained flood into one bank with inserts queued behind it
therefore keeps 16 lookups in every 20 cycles. Two assertions in the bank
check that every granted lookup and every granted insert read registers its
own key.

A lookup that an aged insert holds back waits in the bank's lookup queue. The
eight lookup credits of a bank cover every lookup from the broadcast register
to the in-order stage's pop, so at most eight are ever inside the bank and the
queue of eight entries holds them all. The credits and the queue stay as they
are.

The change adds the count's five flops and the aging logic to each partition.
In a quick Yosys mapping to the kit's cells the arbiter grows from 4 to 27
cells, and the partition's generic gate count from 12,580 to 12,597, far
within the 400 instances that the change may add or move. The bound of 19
cycles from the head to the write still awaits the approval of the processing
cluster's owner.

Tracker threshold (eco2)
~~~~~~~~~~~~~~~~~~~~~~~~

The next stepping of the context cache locks fewer lines, while the base
tracker keeps up to 48 of them and stalls the in-order stage when no entry is
at count 0. The second change bounds the locked lines by a 6-bit threshold T,
``CONTROL.PIN_THRESHOLD`` in bits 13:8, which resets to 0.

Free entries are the empty ones, those not taken since the last core reset.
They hold no locked line. A hit whose context has no entry is handled as
follows:

* While at least T entries are empty, it takes the lowest empty entry.
* Otherwise it takes the lowest entry at count 0, with the release of its old
  context first, as in the base design.
* With no entry at count 0 it passes unpinned when T is above 0. It takes no
  entry and sends no request, and the window releases it without waiting for
  an acknowledge, with hit 1, its context and pinned 0. At T = 0 it waits as
  in the base design, so at T = 0 the revision behaves as the base.

An entry at count above 0 is never taken, so no context is released while a
descriptor uses it. Entries become empty again only at a core reset, so at
most 49 - T entries are ever taken (48 for T up to 1, none from 49 on). A
release reaches the cache ahead of the pin that reuses its entry, so the cache
never holds more than 49 - T lines for the engine. At T = 17 that is 32.

The threshold is compared with a registered count of the empty entries, which
is 48 after reset and falls by one with each allocation of an empty entry. The
result of the compare is itself a register, ``enough_empty``, loaded from the
count and the threshold that the next cycle holds, so the victim choice reads
a flop instead of the compare. An assertion ties it to the count in every
cycle. The tracker's loop gains only the choice between waiting and passing
unpinned. Memory C of the window gains
a pinned bit next to the hit bit, and the head waits for an acknowledge only
when that bit is 1. The ring stores the field in its ``CONTROL`` node, and the
core takes its copy from the ``CONTROL`` transfer like ``PARITY_INJECT``,
also with the reload after a core reset. A ring reset alone leaves the core's
copy as it is.

A threshold written in traffic takes effect at its transfer. Raising it stops
further empty entries from being taken, but it releases no line, so the locked
lines fall to 49 - T only after the next core reset. Software therefore writes
the threshold before traffic starts. A write of ``CONTROL`` sets every field,
so a write that arms ``PARITY_INJECT`` carries the current threshold too.

The change adds 22 flops at the top: six for the count of empty entries, one
for its compare with the threshold, six for the core's copy, six in the ring
node and three for the pinned bit in the window. In a quick Yosys mapping to the kit's cells, module by module, the
tracker's new decision logic with its count takes 54 cells against 7 for the
logic it replaces, the ring grows by 41 cells, the core control by 27 and the
window by 5, about 120 cells in all. A mapping of the whole top instead
differs from the base by 754 cells, because the mapper restructures the
tracker (alone it maps to 119 fewer cells with the change), so the change must
be made on the frozen netlist rather than by a new synthesis.

The base bench's ring and parity runs write all ones to the bits of
``CONTROL`` above ``PARITY_INJECT`` and expect them to read 0 and to change
nothing, so both fail on this revision, where that write sets T to 63. The
bench of this revision runs their eco2 forms instead (see "Tracker threshold
runs").

Counting the changed cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision is held to the bound of 400 instances level by level, against
the routed base of the same level. The four partitions are one hardened block,
so the count of ``fcp_bank`` holds for each of them, and the top's DEF holds
each partition as a single instance. ``scripts/eco_count.py`` reads the
``COMPONENTS`` section of the base DEF and of the revision DEF and matches the
instances by name::

   make eco-count BASE_DEF=<base DEF> REV_DEF=<revision DEF> ECO_LIST=<change list>

A master's footprint is its name without the threshold suffix (``_R``, ``_L``
or ``_SL``), so a threshold swap keeps the footprint and a change of drive or
function does not. Filler, tap and decap cells (``FILLER*``, ``TAPCELL*`` and
``DECAP*``) carry no logic and are placed again after every ECO, so they are
counted in a column of their own (physical) and never against the bound. Every
instance falls in one row of this table:

==========  =================================================  ==============
change      instance                                           against bound
==========  =================================================  ==============
added       in the revision only                               yes
resized     in both, with masters of different footprints      yes
moved       in both, same footprint, other location or         yes
            orientation
swapped     in both, same place, other threshold suffix        no
removed     in the base only                                   no
unchanged   in both, same master and place                     no
==========  =================================================  ==============

A cell that was resized and moved counts once, as resized, and a swapped cell
that moved counts as moved. The check fails when added, resized and moved
instances together exceed the bound (``BOUND``, default 400).

The ECO stage writes a change list in CSV with the columns instance, change
and reason, where the change is one of the rows above. With ``ECO_LIST`` given,
every changed instance other than fill, tap and decap needs a row with a change
that it shows and a reason that is not empty, and every row must name an
instance that really changed in that way. The check also fails on a file that
cannot be read, on a missing ``COMPONENTS`` section, on a section that holds
another number of components than it declares, and on counts that do not add up
to each file's components. It ends with ``ECO COUNT PASS`` or ``ECO COUNT
FAIL`` and the first reason.

``make eco-count-case`` runs a small generated partition at exactly 400
(397 added, 2 moved and 1 resized, with fill, swaps and a removed cell beside
them) and passes. ``make eco-count-fault`` passes only when the check fails on
401 added cells, on a list without one added cell, on a row that names an
unchanged cell, on a row without a reason, on a DEF without ``COMPONENTS`` and
on a wrong declared count, each with its own reason. CI runs both. The
generator is ``tests/cases/eco_count_cases.py``, and it writes its DEF and
list files into ``build/eco_count/cases``.

The timing ECO that ends the closure of each level is not a functional change,
but its databases are the nearest example at full size. Counted against the
routed base that each was made from (the partition's ECO of run 15 and the
top's of run 14), both exceed 400, and the check fails on
them as it should. Most of the added cells are hold buffers (326 of 467 in the
partition, 389 of 414 at the top), and the rest come from the slew, wire and
setup repairs.

=========  ===============  ==================  =========  ============
change     partition logic  partition physical  top logic  top physical
=========  ===============  ==================  =========  ============
added      467              1,523               414        654
resized    12               171                 10         246
moved      0                0                   0          0
swapped    0                46                  30         61
removed    0                1,599               1          800
counted    479                                  424
=========  ===============  ==================  =========  ============

Sizes
-----

The estimates come from the plan and the derivation above. The measured
column names the run of ``runs/runs.rst`` that gave each figure. Figures that
rest on the memories' typical-only views are estimates too.

==================================  ==================  ============================
item                                estimate            measured
==================================  ==================  ============================
partition cells after synthesis     3,650 um2           3,400 um2, 25,264 cells (1)
partition instances                 24,000              29,603 placed and routed (3b)
partition cells routed              4,830 um2           4,136 um2 (3b)
partition macros                    6, 8,427 um2        6, 8,427 um2
partition core                      28,800 um2 at 46%   28,322 um2, 44.7% (3b)
partition outline                   235 x 122.6 um      236.3 x 123.15 um
top instances                       18,000              51,770 placed with scan (4e)
top cells after placement           3,600 um2           7,167 um2 (4e)
top macros                          3, 843 um2          3, 843 um2
spine and channel                   32 and 6 um         43.64 and 11.74 um (4e)
die                                 502 x 251 um        516.2 x 258.1 um (4e)
top utilization                     41%                 47.5% (4e)
==================================  ==================  ============================

The top is far above its estimate. The pin tracker alone takes about 14,000
cells, since each of its 48 entries matches a hit, an acknowledge and an
unpin in one cycle, and the two hash units, the insert queue and the broadcast
registers take 3,000 to 4,500 each. The spine was therefore widened from the
32 um that the pins need to what the top's cells need, and it now defaults to
43.5 um, which the outline rounds to 43.64 um with a channel of 11.74 um,
still within 12 um. At the plan's spine the placed top reached 64% and missed
setup by 152 ps.

RTL freeze
----------

We declare RTL freeze at commit f713958. The top's routed pass on the RTL
before it (run 7a) called for two last changes, the in-order stage's bank read
a cycle ahead and the removal of two register forms that synthesis renamed,
and run 8 is the routed top built from the frozen RTL. From here on an RTL
change needs a reason from a report, a review or a failing test, and the two
functional changes follow as ECOs on the frozen database.

==========================  ==================================================
item                        frozen design
==========================  ==================================================
RTL                         commit f713958
partition cells             25,264 after synthesis, 29,534 routed (run 3d)
top cells                   45,175 after synthesis, 49,282 routed (run 8)
partition outline           236.3 x 123.15 um, core 234.144 x 120.96 um
die                         516.24 x 258.12 um, spine 43.64 um, channel
                            11.74 um
north pins                  948 wide-port pins on M3, M5 and M7 over the spine
==========================  ==================================================

The partition's RTL did not change in the last edits, so run 3d stands for
it, and its full ``signoff`` run passes again on the frozen commit.

*Visor-FCP pin order* records the place and layer of every pin of the top by
interface, and the partition that each wide-port pin serves. ``make
pin-order`` writes it from the top's database and fails on a wide-port pin off
the north edge or on two pins on one track. The pins are placed at the
floorplan and do not move after it. The record is written from the routed top
of run 8. Its positions and layers equal those of run 7a. Only the partition
named for some key bits changed, since those bits reach all four partitions
and the record names the nearest.
