Visor-FCP integration notes
===========================

Visor-FCP is delivered as one hardened block, ``visor_fcp``, with the four
bank partitions inside it. These notes state what the chip around it must
provide. The ports, fields and rules at the ports are in *Visor-FCP
interface*, and the design behind them in *Visor-FCP specification*.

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

==============  =========================================  ========================
port            source                                     func
==============  =========================================  ========================
``clk``         DPU core clock                             941 ps (1.0625 GHz)
``ring_clk``    clock of the chip's configuration ring     8 ns (125 MHz)
==============  =========================================  ========================

The two clocks are asynchronous, and the engine needs no phase relation between
them. In scan shift both are driven at 10 ns. The port budgets of the interface
note count from the mean arrival of ``clk`` at the engine's port registers. The
engine's Liberty view gives that insertion delay at its ``clk`` pin, and the
chip's tree must balance it against the registers of the parser, processing and
the context cache.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be
asserted at any time and released in any relation to its clock, since the
engine synchronizes the release. Both clocks must run while their resets are
low, because every register other than the synchronizers resets synchronously,
and each reset must stay low for at least eight cycles of its clock. The ring
may be reset alone, which leaves the core running with its settings.

A core reset alone loses every pin and every count without sending releases.
The context cache's channel for this engine and processing must therefore be
reset by the same ``rst_n``.

* The cache drops every lock that it holds for this engine and every request
  of this engine still in its queue.
* Processing discards every descriptor that it holds from this engine and
  every update that it has not yet sent.

After a core reset ``hdr_ready`` and ``upd_ready`` stay low for about 300
cycles while the table is cleared and the settings are loaded again.

Context cache
-------------

The cache must meet these obligations on its channel for this engine.

* It has room for eight requests and grants no credits at start, since the
  engine leaves reset holding eight.
* It returns one credit, with a one-cycle ``ccr_credit`` pulse, for each
  request that it takes off its queue, and never more than the engine has
  sent.
* It acknowledges each pin-and-prefetch exactly once, with the context on
  ``cca_data``, once the line is locked. Acknowledges may come in any order.
  A release is not acknowledged.
* It keeps a line locked from the pin until the release of that context.

The engine keeps one header per cycle only while acknowledges return within
about 110 cycles of their requests, an estimate from the specification's cycle
table, and while credits return at the rate of requests.

Processing
----------

Processing takes descriptors on ``dsc_*`` and returns inserts and unpins on
``upd_*``, both by the valid/ready rule of the interface note. It may hold
``dsc_ready`` low for any time.

* It sends exactly one unpin for each descriptor that it received with pinned
  1, and none for any other descriptor.
* It sends an insert for a key that it has resolved after a miss. After a seed
  change the table is empty, so keys must be inserted again.
* It is reset with the engine, as stated under Resets.

An unpin that the engine cannot match is dropped and counted in ``DROPPED``.
An extra unpin for a context whose count is still above 0 cannot be told apart
from a legal one, so the obligation above must hold.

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
with a hop count of r, so the ring master adds the number of nodes ahead of the
engine. The revision with the tracker threshold keeps the six nodes and their
latency, since the threshold rides in spare bits of ``CONTROL``.

Pins and placement
------------------

========  ==================================================================
edge      ports
========  ==================================================================
north     ``hdr_*``, ``upd_*``, ``dsc_*`` (948 pins), in the recorded order
east      ``ccr_*``, ``cca_*``
west      ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
          ``ring_out_*``, ``test_mode``, ``scan_en``, ``scan_in``,
          ``scan_out``
south     none
========  ==================================================================

The parser and the processing cluster abut the north edge. The order of the
north pins is recorded at RTL freeze and delivered with every revision, and
both neighbours place their pins in that order. The block is placed so that
the context cache lies east of it and the clock, ring and test signals come
from the west.

For scan test ``test_mode`` is 1, both resets are held high during shift, and
the 48 chains on ``scan_in`` and ``scan_out`` hold at most 800 flops each.
Bits 14:0 are chains of the ``clk`` domain at the top level, bit 15 the
top's ``ring_clk`` chain, and bits 8n+23:8n+16 the chains of ``u_bankn``.

Power
-----

The engine's top level carries straps on M7 over the whole die and uses no
layer above M7. The chip grid must connect to these straps at points spread
over the die, not only at its edges, because the engine's share of the static
drop, 2.4% at its top level and 0.6% in each partition, counts from those
connection points. The partitions are fed inside the block, over their M6
pins. The supply nets are ``VDD`` and ``VSS``.

The chip grid must bring each net down on M8 straps that run east to west
over the die at most 21.6 um apart, the first 10.8 um above the south edge,
and join every M7 strap of the same net that they cross. The M7 straps of
VSS are centred at 2.0 + 10.8 k um and those of VDD at 3.088 + 10.8 k um from
the west edge, for k = 0 to 47. The sign-off of the top takes these 576
crossings a net as its feed points (``signoff/visor_fcp.feeds.toml``, written
by ``make feed-points``). A chip grid with fewer or farther crossings must be
checked again.

An earlier assumption, one connection on every fourth M7 strap at six
heights 43.2 um apart, left the top at 14.8% of drop (record 10). The drop
along the M7 straps between such points grows with the square of their
distance, so the top cannot meet its 2.4% on so sparse a feed.

Hand-off views
--------------

Every view is built by make from a checkout, for the base revision and for
each revision with a functional change.

=========  ==================================================
view       contents
=========  ==================================================
GDS        layout of the whole block
LEF        abstract with pins, obstructions and supply pins
Liberty    timing model, one file per corner (SS, TT and FF)
netlist    Verilog netlist after routing
SPEF       parasitics of the routed layout
SDC        constraints at the boundary, one file per mode
=========  ==================================================

For the partition ``make bank-views`` builds all of them into
``build/fcp_bank/views/``. The same set for the top, with the pin-order
record, follows once the top is routed.
