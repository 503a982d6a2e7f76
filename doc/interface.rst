Visor-FCP interface
===================

Visor-FCP is the receive flow-context prefetch engine of the DPU. It takes one
packet header per cycle from the receive parser, looks up the flow's context in
a hashed two-way table held in four bank partitions, pins that context in the
context cache, and hands every descriptor to processing in arrival order. This
note states what is seen at the ports and in the registers of the top level
``visor_fcp`` and of the bank partition ``fcp_bank``. A testbench is written
from it, and every rule that such a bench checks is given here once.

All core ports are sampled and driven on the rising edge of ``clk``. A transfer
on a valid/ready port happens at an edge where both valid and ready are 1.
Before its transfer a source may change its data or withdraw valid. A
cycle is one period of ``clk``, and "accepted at edge n" means that the transfer
happened at edge n.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - west
     - 
     - core clock, 941 ps (1.0625 GHz)
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - west
     - 
     - configuration ring clock, 8 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - async
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - west
     - 
     - 0 in functional operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - west
     - 
     - scan shift enable
   * - ``scan_in``
     - in
     - 48
     - west
     - 
     - scan chain inputs (bits 15:0 top level, 8n+23:8n+16 partition ``u_bankn``)
   * - ``scan_out``
     - out
     - 48
     - west
     - 
     - scan chain outputs, same numbering
   * - ``hdr_valid``
     - in
     - 1
     - north
     - clk
     - header valid
   * - ``hdr_data``
     - in
     - 448
     - north
     - clk
     - header, layout below
   * - ``hdr_ready``
     - out
     - 1
     - north
     - clk
     - the engine can take a header
   * - ``upd_valid``
     - in
     - 1
     - north
     - clk
     - update valid
   * - ``upd_data``
     - in
     - 344
     - north
     - clk
     - insert or unpin, layout below
   * - ``upd_ready``
     - out
     - 1
     - north
     - clk
     - the engine can take an update
   * - ``dsc_valid``
     - out
     - 1
     - north
     - clk
     - descriptor valid
   * - ``dsc_data``
     - out
     - 150
     - north
     - clk
     - descriptor with lookup result, layout below
   * - ``dsc_ready``
     - in
     - 1
     - north
     - clk
     - processing takes the descriptor
   * - ``ccr_valid``
     - out
     - 1
     - east
     - clk
     - context-cache request valid
   * - ``ccr_data``
     - out
     - 22
     - east
     - clk
     - request, layout below
   * - ``ccr_credit``
     - in
     - 1
     - east
     - clk
     - returns one request credit in each cycle at 1
   * - ``cca_valid``
     - in
     - 1
     - east
     - clk
     - context-cache acknowledge valid
   * - ``cca_data``
     - in
     - 20
     - east
     - clk
     - acknowledged context ID
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ring_clk
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - west
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - west
     - ring_clk
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - west
     - ring_clk
     - ring byte

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
The external delay budget of an interface applies to all of its signals in both
directions.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay in mode func
     - external delay in mode shift
   * - ``hdr_*``
     - 425 ps
     - 4 ns
   * - ``upd_*``, ``dsc_*``
     - 470 ps
     - 4 ns
   * - ``ccr_*``, ``cca_*``
     - 515 ps
     - 4 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 3.2 ns (40% of 8 ns)
     - 4 ns
   * - ``test_mode``, ``scan_*``
     - static
     - 4 ns (40% of 10 ns)

Field layouts
-------------

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - field
   * - ``hdr_data``
     - 319:0
     - flow key (IPv6 5-tuple and a 24-bit virtual port, opaque to the engine)
   * - 
     - 447:320
     - descriptor, carried to ``dsc_data`` unchanged
   * - ``upd_data``
     - 319:0
     - flow key (insert only)
   * - 
     - 339:320
     - context ID
   * - 
     - 343:340
     - operation: 4'h1 insert, 4'h2 unpin, any other code is dropped and counted
   * - ``dsc_data``
     - 127:0
     - descriptor
   * - 
     - 147:128
     - context ID of the hit, 0 on a miss
   * - 
     - 148
     - hit
   * - 
     - 149
     - pinned: the context is pinned in the context cache for this descriptor,
       0 on a miss and on a hit that passed unpinned (revision eco2)
   * - ``ccr_data``
     - 19:0
     - context ID
   * - 
     - 21:20
     - operation: 2'b01 pin and prefetch, 2'b10 release
   * - ``cca_data``
     - 19:0
     - context ID whose pin the cache acknowledges

Normal operation
----------------

Lookup and hash
~~~~~~~~~~~~~~~

The bank and set of a key come from a keyed hash in two steps. A CRC-32 with
the polynomial 0x04C11DB7 is computed over the key, most significant key bit
first, from the initial value 0 and with no final inversion. Its low 22 bits
are then multiplied over GF(2) by the 10 x 22 Toeplitz matrix T(``SEED``), in
which row r, column c holds bit r - c + 21 of ``SEED``. Bit 31 is not used::

    crc = 0
    for i in 319 down to 0:
        feedback = crc[31] xor key[i]
        crc = (crc << 1) mod 2**32
        if feedback: crc = crc xor 0x04C11DB7
    for r in 0 to 9:
        hash[r] = xor over c in 0 to 21 of (SEED[r - c + 21] and crc[c])
    bank = hash[1:0]
    set  = hash[9:2]

Two keys whose crc[21:0] differ collide (same bank and set) under a randomly
drawn seed with a chance of 2^-10, so a new seed separates flows that collided
under the old one. At the reset value 0x00200000 the matrix is the identity
and the hash is crc[9:0].

Each bank holds 256 sets of two ways. A way stores the full 320-bit key and a
20-bit context ID, so a lookup hits only on an exact key match.

Descriptors
~~~~~~~~~~~

Every accepted header produces exactly one descriptor on ``dsc_*``, in the
order the headers were accepted.

* A miss is released with hit 0, pinned 0 and context 0, as soon as every
  earlier descriptor has been released.
* A hit is released with hit 1, its context and pinned 1, once every earlier
  descriptor has been released and the context cache has acknowledged the pin
  of its context.
* In revision eco2 a hit that passes the pin table unpinned (section "Tracker
  threshold") is released with hit 1, its context and pinned 0, as soon as
  every earlier descriptor has been released.

``dsc_valid`` and ``dsc_data`` stay unchanged while ``dsc_valid`` is 1 and
``dsc_ready`` is 0. Processing may hold ``dsc_ready`` low for any time. At most
128 headers are inside the engine at once (the reorder window). ``hdr_ready``
falls when the window is full and whenever an internal queue cannot take the
next header, and the parser may see it low in any cycle.

Pins, counts and releases
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps a table of 48 pinned contexts, each with a count of the pinned
descriptors that are in the engine or held by processing.

* A hit whose context has no entry takes one. The engine sends
  pin-and-prefetch for that context on ``ccr_*``. The entry's count is 1.
* A hit whose context has an entry adds one to the count and sends nothing, so
  back-to-back packets of one flow cost one pin. This holds from the very next
  header: the second of two consecutive hits on a new context sees the first
  one's entry.
* A valid unpin on ``upd_*`` subtracts one from the count of its context's
  entry.
* An entry whose count is 0 stays pinned and can be matched again.
* A new context takes an empty entry while there is one. Only when all 48
  entries are in use does it take an entry whose count is 0. The engine then
  sends release for the entry's old context first and pin-and-prefetch for the
  new one on the next request. Among several candidates the lowest-numbered
  entry is taken.
* With no entry empty or at count 0, the release of descriptors stops at that
  hit until an unpin brings a count to 0. Headers are still accepted until the
  window is full or the lookup credits of a bank run out, since responses wait
  in the top for that hit (at least 14 headers after the stalled hit are
  taken).
* A count never exceeds 255. A hit that would take a count past 255 waits, as
  above, until an unpin of that context arrives.

An unpin is valid only when its context has an entry that the cache has
acknowledged and whose count is above 0. Any other unpin is dropped and counted
in ``DROPPED``. Processing must send exactly one unpin for each descriptor that
it received with pinned 1, and none for others.

Tracker threshold
~~~~~~~~~~~~~~~~~

Revision eco2 adds a threshold T, ``CONTROL.PIN_THRESHOLD``. An entry is
empty when no context has taken it since the last core reset. A hit whose
context has no entry takes the lowest-numbered empty entry only while at
least T entries are empty, and otherwise the lowest-numbered entry at count 0,
with its release first. With no entry at count 0 and T above 0 the hit passes
unpinned: it takes no entry, sends no request and is released as a descriptor
with pinned 0. At T = 0 it waits as described above, which is the base
behaviour. At most 49 - T entries are taken between two core resets (48 for T
up to 1, none from 49 on), and entries taken before a threshold write stay
taken.

A written T reaches the core like the other settings, within 1 us of its
frame, and until then a new context may be handled under the old or the new
value. A core reset keeps the ring's T, which its reload brings back. A ring
reset returns the ring's copy to 0 and leaves the core's T as it is.

Context-cache channel
~~~~~~~~~~~~~~~~~~~~~

The engine sends at most one request per cycle, and only while it holds a
request credit. It holds eight credits when it leaves reset and receives none
at start-up: the cache must have room for eight requests, and returns one
credit for each request it has taken off its queue. Every cycle in which
``ccr_credit`` is 1 returns one credit, and the credits returned must never
bring the engine above eight.

The cache acknowledges each pin-and-prefetch exactly once, with the pinned
context on ``cca_data`` for one cycle, once the line is locked. Acknowledges
may come in any order and at any later time. A release is not acknowledged. An
acknowledge whose context has no entry waiting for one is ignored and counted
in ``DROPPED``.

Each new pin can cost two requests, a release and a pin, so the engine keeps one
header per cycle only while at most half of the headers start a new pin, and
while the cache returns credits at that rate.

Inserts
~~~~~~~

An insert (operation 4'h1) stores its key with its context ID. It goes to the
bank and set that the same hash gives for its key.

* If the set holds the key, that way's context is replaced.
* Otherwise an empty way is filled, else a way with a parity error, else the
  way least recently used. A lookup hit and an insert both make a way the most
  recently used.
* Inserts of one bank take effect one at a time in the order they were
  accepted. Two inserts of one key therefore end with the later context.

Unpins (operation 4'h2) use only the context field. Inserts and unpins are split
into separate queues right after the port, so an unpin never waits behind an
insert. The insert queue holds two inserts and the unpin queue is never full,
since the pin table takes one unpin in every cycle. ``upd_ready`` comes from a
register. It falls when the insert queue could not take an insert accepted in
the next cycle, and stays 1 while no insert waits. Unpins never lower it.

With its bank otherwise idle, an insert takes effect within 16 cycles of the
edge that accepts it.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - condition
   * - lookup rate
     - one header per cycle, 1,062.5 M lookups/s
     - at most half of the headers start a new pin, processing takes one
       descriptor per cycle, credits and acknowledges keep up
   * - pin latency
     - at most 12 cycles from the edge that accepts a header to the edge at
       which ``ccr_valid`` carries its pin
     - no contention: idle banks, an empty tracker entry and a request credit.
       A pin that reuses an entry at count 0 follows its release on the
       request port and comes one cycle later.
   * - one-flow run
     - one header per cycle
     - every header on one key, hence one bank

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - header and insert of the same key
     - The order is free. A lookup sees either the table before the insert or
       after it, and once a lookup of a key has seen an insert every later one
       sees it. In the base design an insert can wait without bound while
       lookups keep its bank busy.
   * - two inserts to one set
     - Both take effect, one after the other, so they never pick the same way.
   * - insert to a full set
     - The least recently used way is replaced. Recency is kept for each set.
       While the lookups and inserts of a set reach the bank at least 16
       cycles apart, and no insert of that bank waits behind lookups, recency
       follows the order in which the engine accepted them. Under load the
       order inside the bank decides, so a bench may then only expect the key
       just inserted to hit.
   * - hit and unpin of one context in one cycle
     - Both take effect. The count is unchanged. At count 255 the hit waits
       one cycle.
   * - hit on a new context and unpin that frees an entry
     - The hit may use the freed entry only in a later cycle.
   * - acknowledge and unpin of one context in one cycle
     - The pin table takes an acknowledge at the first edge after the edge
       that carries it, and an unpin at the second edge after the edge that
       accepts it when the unpin queue is empty. Where both reach it at one
       edge, the acknowledge takes effect and the unpin is dropped, since the
       entry was not yet acknowledged.
   * - pin and release sharing one entry
     - The release of the old context always goes out before the pin of the
       new one.

Configuration ring
------------------

The ring carries frames of five bytes, one byte per ``ring_clk`` cycle on
consecutive cycles with ``ring_in_valid`` at 1. Frames may follow each other
without a gap, and any number of idle cycles may separate them. A byte that
arrives with ``ring_in_valid`` at 0 is ignored, and a frame cut short by an
idle cycle is lost.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7:6
     - operation: 2'b00 read, 2'b01 write, 2'b10 read done, 2'b11 write done
   * - 0
     - 5:0
     - hop count
   * - 1 to 4
     - 
     - data, most significant byte first

The engine is a chain of register nodes, one register each, every one a
``ring_clk`` stage. A node passes a done frame unchanged. It decrements the hop
count of a frame whose count is above 0. A frame that reaches a node with a
count of 0 addresses that node: a write loads the data into the register, a
read replaces the data with the register's value, and the node sets bit 7 to
mark the frame done. A write frame keeps its data, and a write to a read-only
register changes nothing but is marked done as well. A byte sampled on
``ring_in_*`` at one edge is sampled on ``ring_out_*`` by the next block six
``ring_clk`` edges later, whether or not its frame was for this engine, so
further blocks can follow on the same ring. A frame whose count is 6 or more
leaves with its count reduced by six.

.. list-table::
   :header-rows: 1

   * - hop
     - register
     - access
     - reset value
     - fields
   * - 0
     - ``IDENT``
     - read
     - 0x46435001
     - engine identity
   * - 1
     - ``SEED``
     - read, write
     - 0x00200000
     - 30:0 hash matrix (section "Lookup and hash"), 31 stored and read
       back, unused by the hash
   * - 2
     - ``CONTROL``
     - read, write
     - 0x00000000
     - bit 0 ``PARITY_INJECT``: writing 1 stores the next insert with a parity
       error. The bit reads 0. In revision eco2 bits 13:8 hold
       ``PIN_THRESHOLD``, the tracker threshold T (section "Tracker
       threshold"), which a write stores and a read returns, so every write
       sets both fields and a write of all ones sets T to 63. In the base
       revision bits 13:8 read 0 and a write to them changes nothing. Other
       bits read 0 in both revisions.
   * - 3
     - ``PARITY_ERRORS``
     - read
     - 0
     - 15:0 parity errors of all four banks, wrapping
   * - 4
     - ``DROPPED``
     - read
     - 0
     - 15:0 dropped unpins, 23:16 ignored acknowledges, 31:24 updates with an
       unknown operation, each wrapping
   * - 5
     - ``STATE``
     - read
     - 0
     - bit 0 settings loaded, bit 1 sweep or flush in progress, 13:8 tracker
       entries that are empty or at count 0

The settings (``SEED`` and ``CONTROL``) cross to the core one register at a time
after each ring write, through a request and acknowledge handshake. The status
registers (3 to 5) are copies of core counters and states that the core sends
back the same way, one after another, without pause. A setting reaches the core
within 1 us of the frame that writes it, unless a flush that waits for its
drain holds it, and each status register is at most 1 us old when read. After
a ring reset a status register reads 0 until the core's next copy of it
arrives, within 1 us of the release.

Choosing a seed
~~~~~~~~~~~~~~~

Software must write a seed whose matrix has rank 10 over GF(2). At a lower
rank k only 2^k of the 1,024 bank-and-set values occur, so the table crowds
into fewer sets and keys evict each other.

* All ones gives rank 1. Every key lands in bank 0 set 0 or in bank 3 set 255,
  so the whole table holds four keys.
* All zeros gives rank 0 and puts every key in bank 0 set 0.
* 0xAAAAAAAA (rank 2) and 0xCCCCCCCC (rank 3) are as bad.

The engine does not check the rank. Few random seeds fall short (17 of
200,000 drawn with the reference model), so software draws a random seed,
computes the rank of its matrix and draws again if the rank is below 10.

Seed change and flush
~~~~~~~~~~~~~~~~~~~~~

A write of ``SEED`` with a value that differs from the core's current seed
starts a flush, even when only bit 31 differs.

1. ``hdr_ready`` falls and no further insert is taken from the insert queue.
2. Every insert taken before step 1 is written, and every header accepted
   before step 1 is looked up in its bank. The one exception is a header whose
   bank has no lookup credit left once the banks hold no lookup. Its credits
   are then held by responses that wait in the top, for example behind a hit
   that waits for an unpin, so that header and those behind it are looked up
   after the flush.
3. Every bank clears all 256 sets, one set per cycle.
4. The core takes the new seed and ``hdr_ready`` rises again.

Headers accepted before step 1 use the old seed, and later headers and inserts
the new one. A header held over the flush in step 2 is looked up in the
cleared table, under the bank and set of either seed, so it misses unless its
key has been inserted again. The table is empty after a flush, so processing
must insert keys again. Pinned contexts, counts and the window are not
affected, and descriptors keep being released.

The update port keeps running during the flush with one exception. An insert
that meets a full insert queue holds ``upd_ready`` at 0, and the updates
behind it, until the flush ends. The cache's acknowledges are taken
throughout. The flush waits for nothing that processing or the cache sends, so it ends however long
processing holds its descriptors and whatever it offers.

Parity
~~~~~~

Every way carries parity. A way with a parity error never hits, so the other
way of the set can still hit, and an insert replaces it when no way of the
set is empty. Each read of a valid way with an error adds one to
``PARITY_ERRORS``. Writing 1 to ``CONTROL.PARITY_INJECT`` makes the next
insert taken from the insert queue be stored with an error in its way, which a
bench can use to test these rules.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - ring domain
   * - ``rst_n`` low
     - ``hdr_ready``, ``upd_ready``, ``dsc_valid`` and ``ccr_valid`` are 0.
       Every queue, the window, the pin table and the counters are emptied.
       ``ccr_credit`` and ``cca_valid`` are ignored.
     - The ring keeps its registers and passes frames. A settings reload or
       status transfer under way is abandoned.
   * - ``rst_n`` released
     - Request credits are eight. Every bank clears its 256 sets. The ring
       sends all current settings to the core again. ``hdr_ready`` and
       ``upd_ready`` rise once both have finished, about 300 cycles later.
     - 
   * - ``ring_rst_n`` low
     - Unaffected. The core keeps the settings it has.
     - Every register returns to its reset value. Frames inside the ring are
       lost and ``ring_out_valid`` is 0. Bytes on ``ring_in_*`` are ignored.
   * - ``ring_rst_n`` released
     - 
     - A frame whose first byte arrives at the third rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises, or later, is taken.

A core reset pulse of any width acts in full, even one that no edge of ``clk``
samples, and a second core reset during the reload starts the reload again.

A ring reset never pushes its reset values into the core. They reach it only
by a later ring write, or by a later core reset. A core reset alone loses every
pin and every count without sending releases. So the context cache's channel
for this engine and processing must be reset by the same ``rst_n``: the cache
then drops all locks that it holds for this engine, and processing discards
every descriptor that it holds from the engine and every update not yet sent.

Bank partition ports
--------------------

The top and ``fcp_bank`` register every partition port on both sides, so each
path across the boundary is flop to flop. ``rst_n`` of the partition is a
synchronous reset that the top drives from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains of the partition
   * - ``lk_valid``, ``lk_key``, ``lk_set``, ``lk_slot``
     - in
     - 1, 320, 8, 7
     - lookup
   * - ``ins_valid``, ``ins_key``, ``ins_set``, ``ins_context``
     - in
     - 1, 320, 8, 20
     - insert
   * - ``ins_parity_inject``
     - in
     - 1
     - store this insert with a parity error
   * - ``ins_sweep``
     - in
     - 1
     - pulse: clear all sets
   * - ``rsp_valid``, ``rsp_hit``, ``rsp_context``, ``rsp_slot``
     - out
     - 1, 1, 20, 7
     - lookup response, in the order of the lookups
   * - ``rsp_parity_error``
     - out
     - 1
     - a valid way of the set failed its parity check
   * - ``rsp_insert_credit``
     - out
     - 1
     - pulse: an insert has left the insert queue
   * - ``sts_parity_errors``
     - out
     - 16
     - parity errors of this bank, wrapping
   * - ``sts_sweeping``
     - out
     - 1
     - 1 in reset and while the sets are being cleared

The top holds eight lookup credits and two insert credits for each bank, so no
queue of a bank can overflow. It sends no lookup or insert to a bank whose
``sts_sweeping`` is 1.
