Visor-FCP integration notes
===========================

Visor-FCP is delivered as one hardened block, ``visor_fcp``, with the four
bank partitions ``u_bank0`` to ``u_bank3`` (the hardened ``fcp_bank``) inside
it. The block is built on ASAP7 for 1.0625 GHz, uses the layers M1 to M7, and
its die measures 511.92 x 255.96 um (run 47). These notes state what the chip
around the block must provide and what it receives. The ports, fields and
registers are specified in *Visor-FCP interface*, and the design behind them
in *Visor-FCP specification*. Runs are numbered as in the runs table
(``runs/runs.rst``).

Two engines
-----------

The DPU has two engines, one for each 400GbE port, and both are instances of
the same block and views. Each engine has its own parser, its own processing
ports, its own channel to the context cache and its own place on the
configuration ring. Both read the same ``IDENT``, so software tells them apart
by their position on the ring. The two engines may share ``rst_n`` or have one
each, but the cache channel and the processing side of an engine always follow
that engine's ``rst_n``.

Clocks
------

==============  ========================================  ======  =====
port            source                                    func    shift
==============  ========================================  ======  =====
``clk``         DPU core clock                            941 ps  10 ns
``ring_clk``    clock of the chip's configuration ring    8 ns    10 ns
==============  ========================================  ======  =====

The two clocks are asynchronous, and the engine needs no phase relation
between them. Inside the block only the settings, status and reload
handshakes cross between them, through two-flop synchronizers.

The constraints are ``constraints/visor_fcp_func.sdc`` and
``constraints/visor_fcp_shift.sdc`` for the block and
``constraints/fcp_bank.sdc`` for the partition. Both clocks carry 28 ps of
setup and 8 ps of hold uncertainty and a derate of 5% either way. The window
and table memories have only a typical timing view, so their own delays are
derated by 10% either way. The port budgets of the interface note (section
"Top-level ports") count from the mean arrival of ``clk`` at the engine's
registers, with every input driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF. The chip's tree must balance the engine's insertion delay
against the registers of the parser, of processing and of the context cache.

These figures of the engine's own tree come from ``make top-clock-report``
(run 47) and ``make bank-clock-report`` (run 15):

=======================================  ====================================
figure                                   value
=======================================  ====================================
insertion at the top's registers, SS     up to 453.3 ps
skew over the top's registers            55.6 ps at SS, 38.4 ps at FF
arrival at the four partition clock      within 2.1 ps of each other
pins
insertion inside a partition, SS         306.9 ps, with 71.9 ps of skew
=======================================  ====================================

The SDC bounds the paths between the two clocks, and those from the reset
pins to their synchronizers, by a maximum delay of one core period (941 ps)
that ignores clock latency, and removes only their hold checks. In mode func
the scan pins are static and are bounded the same way.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-flop synchronizer
(``fcp_reset_sync``), so the domain leaves reset on the second edge of its
clock after the pin rises, and the partitions one core edge later. Either
reset may be asserted at any time and released in any relation to its clock.
Every other register resets synchronously, since the ASAP7 scan flops have no
reset pin, so both clocks must run while their resets are low. In the
testbench a core reset in traffic lasts 200 ``clk`` cycles and a ring reset
five ``ring_clk`` cycles. Shorter resets were not simulated.

While a reset is low no port of its domain takes a transfer. The interface
note gives the details (section "Resets").

* During a core reset ``hdr_ready``, ``upd_ready``, ``dsc_valid`` and
  ``ccr_valid`` are 0, and ``ccr_credit`` and ``cca_valid`` are ignored.
* After its release every bank clears its 256 sets and the ring sends
  ``SEED`` and ``CONTROL`` to the core again. ``hdr_ready`` and ``upd_ready``
  rise once both have finished, about 300 cycles later. The testbench
  offers a header and an update in the first cycle that each is 1.
* During a ring reset ``ring_out_valid`` is 0 and bytes on ``ring_in_*`` are
  ignored. A frame whose first byte arrives at the third rising edge of
  ``ring_clk`` after the release, or later, is taken.
* A ring reset alone leaves the core running with the settings it has.

Neighbours after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone loses every pin and every count without sending
releases. The context cache's channel for this engine and processing must
therefore be reset by the same ``rst_n``.

* The cache drops every lock that it holds for this engine and every request
  of this engine still in its queue, and grants no credit while the engine is
  in reset.
* Processing discards every descriptor that it holds from this engine and
  every update that it has not yet sent. It sends no unpin for a descriptor
  received before the reset.
* The parser holds its headers until ``hdr_ready`` rises, about 300 cycles
  after the release.

Context cache
-------------

The engine leaves reset holding eight request credits, and the cache grants
none at start, so no credit can be lost while the engine is in reset. The
cache must meet these obligations on its channel for this engine.

* It has room for eight requests.
* It returns one credit for each request that it takes off its queue, and
  never brings the engine above eight credits. Every cycle in which
  ``ccr_credit`` is 1 returns one credit.
* It acknowledges each pin-and-prefetch exactly once, with the context on
  ``cca_data`` for one cycle, once the line is locked. Acknowledges may come
  in any order. A release is not acknowledged.
* It keeps a line locked from the pin until the release of that context. The
  base revision and eco1 can hold up to 48 lines, and eco2 at most 49 - T
  (see "Revisions").

The engine sends at most one request per cycle. It keeps one header per
cycle only while at most half of the headers start a new pin, while credits
return at the rate of requests and while acknowledges return within about
110 cycles of their requests, an estimate from the specification's cycle
table.

Processing
----------

Processing takes descriptors on ``dsc_*`` and returns inserts and unpins on
``upd_*``, both by the valid/ready rule of the interface note. It may hold
``dsc_ready`` low for any time.

* It sends exactly one unpin for each descriptor that it received with pinned
  1, and none for any other descriptor.
* It sends an insert for a key that it has resolved after a miss. After a seed
  change the table is empty, so keys must be inserted again.
* It is reset with the engine, as stated under "Resets".

An unpin that the engine cannot match is dropped and counted in ``DROPPED``.
An extra unpin for a context whose count is still above 0 cannot be told apart
from a legal one, so the first obligation must hold.

Parser
------

The parser drives ``hdr_*`` by the valid/ready rule of the interface note.
``hdr_ready`` may fall in any cycle. It stays low during a core reset and the
300 cycles after it, and during a flush after a seed change. A flush lasts
about 300 cycles (an estimate), during which about 170 minimum-size packets
arrive at 400GbE that the parser must hold or drop.

Configuration ring
------------------

The engine is one segment of the chip's register ring, entered on
``ring_in_*`` and left on ``ring_out_*`` on the west edge. The frame format and
the register table are in the interface note (section "Configuration ring").
The engine holds six register nodes, so a frame leaves it six ``ring_clk``
cycles after it arrived. A frame for register r of this engine must reach it
with a hop count of r, so the ring master adds the number of nodes ahead of
the engine. Every revision keeps the six nodes and their latency.

Pins and placement
------------------

========  =====  ==================================================
edge      pins   ports
========  =====  ==================================================
north     948    ``hdr_*``, ``upd_*``, ``dsc_*``, in the recorded order
east      45     ``ccr_*``, ``cca_*``
west      120    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
                 ``ring_in_*``, ``ring_out_*``, ``test_mode``,
                 ``scan_en``, ``scan_in``, ``scan_out``
south     0
========  =====  ==================================================

The parser and the processing cluster abut the north edge, and both place
their pins in the order of *Visor-FCP pin order*, which ``make pin-order``
writes from the routed top. The block is placed so that the context cache
lies east of it and the clock, ring and test signals come from the west.

The ECOs keep the top's pins and their order. Each revision's hand-off
carries its own record, written from that revision's routed top, and ``make
handoff`` fails when any pin of it differs in edge, layer or position from
the base's record.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's top level carries straps
on M7, 0.544 um wide at a pitch of 10.8 um for each net, over the whole die,
and uses no layer above M7. The partitions are fed inside the block, over
their M6 pins. The static drop limit of 3% per rail is shared out, 0.6% to
each partition and 2.4% to the top, and the top's share counts from its feed
points.

The chip grid must bring each net down on M8 straps that run east to west
over the die at most 21.6 um apart, the first 10.8 um above the south edge,
and join every M7 strap of the same net that they cross. The M7 straps of
``VSS`` are centred at 2.0 + 10.8 k um and those of ``VDD`` at
3.088 + 10.8 k um from the west edge, for k = 0 to 47. On the 255.96 um high
die that gives twelve M8 rows at 10.8 + 21.6 j um (j = 0 to 11) and
576 crossings a net. ``scripts/feed_points.py`` writes these crossings into
``signoff/visor_fcp.feeds.toml`` (``make feed-points``), and the top's
sign-off takes them as its feed points.

===============================  ==========================================  ===
figure                           value                                       run
===============================  ==========================================  ===
static drop, top (worst rail)    2.07% of 2.4%                               47
static drop, partition           0.347% of 0.6%                              15
power at the workload, TT, func  213.3 mW (estimate)                         47
the same, partitions and         184.9 mW                                    16
memories
===============================  ==========================================  ===

The drop along the M7 straps between two feed points grows with the square of
their distance. An earlier, sparser assumption (one connection on every fourth
M7 strap at six heights 43.2 um apart) left the top at 14.8% of drop (run 8,
record 10). A chip grid with fewer or farther crossings must therefore be
checked again.

Scan
----

For scan test ``test_mode`` is 1, both clocks run at 10 ns and both resets are
held high during shift. The 48 chains on ``scan_in`` and ``scan_out`` stay
inside one level and one clock domain, so they need no lockup latches.

==============  ===========  ============  =============  ===
bits            level        clock         flops a chain  run
==============  ===========  ============  =============  ===
14:0            top          ``clk``       at most 545    16
15              top          ``ring_clk``  at most 545    16
8n+23:8n+16     ``u_bankn``  ``clk``       at most 645    15
==============  ===========  ============  =============  ===

The flop counts come from the chain traces of the final netlists.

Revisions
---------

Each revision is the base RTL with one patch from ``eco/``, made as an ECO on
the routed base databases with the clock tree, the placement and the pins
frozen. The two revisions differ from the base at the ports as follows.

==========  =========================  =========================================
revision    changed level              seen at the ports and registers
==========  =========================  =========================================
base        none                       as in the interface note
eco1        all four partitions        a waiting insert gets a bound under a
                                       lookup flood, registers unchanged
eco2        top                        ``CONTROL`` bits 13:8 hold the tracker
                                       threshold, and a hit can be released
                                       with pinned 0
==========  =========================  =========================================

Arbiter aging (eco1)
~~~~~~~~~~~~~~~~~~~~

In the base revision an insert can wait without bound while lookups keep its
bank busy (interface note, section "Where requests meet"). In eco1 each bank
counts the cycles that the insert at the head of its insert queue has waited,
and at 16 the insert takes the next memory slots for its read and its write
ahead of waiting lookups. With lookups asking for every slot, its write is
granted 19 cycles after it reached the head. At the ports a header accepted
32 or more cycles after an insert sees it, even under a flood of its bank
(specification, section "Arbiter aging runs").

A sustained flood into one bank with inserts queued behind it then keeps 16
lookups in every 20 cycles in that bank, so headers that all go to that bank
are taken at no more than that rate while inserts wait there. The registers
are unchanged. The bound of 19 cycles from the head to the write still awaits
the approval of the processing cluster's owner.

Tracker threshold (eco2)
~~~~~~~~~~~~~~~~~~~~~~~~

eco2 adds the threshold T, ``CONTROL.PIN_THRESHOLD`` in bits 13:8, which
resets to 0 (interface note, section "Tracker threshold"). In the base
revision these bits read 0 and a write to them changes nothing.

* A new context takes an empty entry only while at least T entries are empty,
  otherwise an entry at count 0 behind its release. With none at count 0 and
  T above 0 its hit passes unpinned. It is released in order without waiting
  for an acknowledge, with hit 1, its context and pinned 0
  (``dsc_data[149]``), and no request is sent. Processing sends no unpin for
  such a descriptor.
* At T = 0 the revision behaves as the base.
* The cache never holds more than 49 - T lines for the engine (48 for T up
  to 1), so T = 17 fits a cache that locks 32.
* A write of ``CONTROL`` sets every field, so a write of all ones sets T to
  63, and a write that arms ``PARITY_INJECT`` must carry the current T.
* A written T reaches the core within 1 us of its frame. Raising it releases
  no line, so the locked lines fall to 49 - T only after the next core
  reset, and software writes T before traffic starts.
* A core reset keeps the ring's T, which its reload brings back. A ring reset
  returns the ring's copy to 0 and leaves the core's as it is.

Hand-off
--------

``make handoff REV=base``, ``REV=eco1`` or ``REV=eco2`` builds the hand-off
folder ``build/handoff/REV`` from the committed files and the revision's
final databases, and runs no flow stage. The partition of eco2 is the base
partition, and the top of eco1 is the base top timed again with the eco1
partitions.

=========================  ==================================================
file                       contents
=========================  ==================================================
``visor_fcp.gds``          layout of the whole block, the partitions' own
                           layout merged in
``fcp_bank.gds``           layout of the partition
``visor_fcp.v``            netlist of the top, written from its final
                           database without fill, tap and decap cells, with
                           the partitions as ``fcp_bank`` instances
``fcp_bank.v``             netlist of the partition, written the same way
``visor_fcp.spef``         the flow's extraction of the routed top, without
                           the nets inside the partitions
``fcp_bank.spef``          the flow's extraction of the routed partition
``fcp_bank.lef``           abstract of the partition
``fcp_bank_slow.lib``,     timing model of the partition at SS, TT and FF
``fcp_bank_typ.lib``,
``fcp_bank_fast.lib``
``visor_fcp_func.sdc``,    constraints of each mode as the sign-off
``visor_fcp_shift.sdc``    configuration of the level names them
``fcp_bank_func.sdc``,
``fcp_bank_shift.sdc``
``pin_order.rst``          pin-order record from the revision's routed top
``MANIFEST.sha256``        size and SHA-256 checksum of every other file
=========================  ==================================================

The rule fails, and writes nothing, when a revision's databases or views are
missing, when a sign-off configuration does not judge the same database or
names other than one SDC file for a mode, when the top's configuration reads
the partition's views from another folder, or when the pin-order record
differs from the base's in pins. For the base revision the folder holds
15 files and 336,219,870 bytes.

The netlists (``gzip -n -9``), the pin-order record and the manifest are
committed in ``handoff/REV``. The manifest's first line names the script that
wrote it. ``make handoff-check REV=...`` compares a built folder with the
committed manifest, the committed netlists and the committed record, and
fails on any missing, extra or changed file. Inside a received folder,
``sha256sum -c MANIFEST.sha256`` checks the same checksums. The GDS files
carry the date of their writing, so a GDS written again from the same
database gets another checksum.

A flat timing run of the block reads both netlists and both extractions, the
partition's once for each instance, as ``make top-flat`` does. The hand-off's
SPEF files are the flow's single extraction of each level, while the sign-off
runs extract each corner themselves. The partition's SDC is one file for both
modes and takes its mode from ``SIGNOFF_MODE``. The SDC files of both levels
count their port budgets through the mean-arrival helper of the installed
``signoff`` command (``source /opt/signoff/sdc.tcl``), so a chip's timing tool
needs that file or its own equivalent of ``at_mean_arrival``.

Known limitations
-----------------

The README lists everything that is open (section "What is open"). These
points concern integration.

* The hand-offs of all three revisions are built and committed from the
  signed-off databases of one ``make signoff`` run from a clean checkout
  (run 50, record 25). eco2 uses the base partition.
* The top passes setup at sign-off by 6.2 ps, from ``entry_valid[1]`` in
  the tracker to ``ccr_data[19]``, and eco2 by 3.5 ps. The partition keeps
  +2.4 ps of hold at one memory data input (run 50).
* The memories are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64``
  abstracts. Their cells are empty in both GDS files, so the chip must put
  real memories in their place, and every timing and power figure that
  includes them rests on a typical-only model and is an estimate.
* The hand-off has no abstract or timing model of the top itself, only its
  netlist, extraction and constraints.
* The M8 grid above is an assumption of these notes. Chip integration has to
  confirm that its grid can give it.
* ``make signoff`` from a clean clone (run 25) rebuilt both levels into the
  same final netlists as runs 15 and 16 and reproduced their sign-off.
