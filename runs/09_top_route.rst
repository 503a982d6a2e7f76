First routed top (run 7a)
=========================

Run 7a is the first top that routes. It takes run 6c's placement, builds the
clock tree with the hold settings of the trial 6e, now committed, routes
globally with less derating on M3 to M7, and routes in detail without a
violation. It was built from commit 4e3029c, whose RTL is that of 98cfd75.
Its full ``signoff run`` is the first at the top. It fails, and
this record gives the causes. All slacks are at SS (setup) and FF (hold) with
5% OCV and the specification's uncertainty.

Cause and fix
-------------

Run 6c's global route overflowed under the north pins, where 2,045 of its
3,748 BUFx2 hold buffers stood. The platform's list of unused cells bars
every ``*xp*`` cell, and with them the HB delay cells. From the clock tree
on, the top now frees HB1xp67 to HB4xp67 for hold repair and repairs hold to
a margin of 4 ps instead of 10 (``TOP_BACKEND_DONT_USE`` in
``flow/visor_fcp.mk``, ``HOLD_SLACK_MARGIN`` in ``flow/visor_fcp/backend.mk``).
These are the settings of trial 6e, whose tree and repair we took over as the
top's base build, since the committed settings now say the same.

Trial 6e still overflowed in 112 gcells after ten iterations, now in the
spine between the partitions' facing edges and mostly on M4 at their
insert-key pins, while the top used 42% of the derated tracks. The platform
derates every layer by a quarter. We derate M3 to M7 by 0.15 and keep M2 at
0.25, just before the global route (``flow/visor_fcp/pre_global_route.tcl``),
since the placer reads the setting too.

.. code-block:: text

   run 6e, M2 to M7 at 0.25, 10 extra iterations
   Total          2556432       1067903           41.77%             5 /  7 / 112
   run 7a, M3 to M7 at 0.15, 9 extra iterations
   Total          2802535       1044765           37.28%             0 /  0 /  0

The flow's repair after the global route ended at -21.8 ps of setup and
-5.8 ps of hold, and added 215 hold cells. Detailed routing went from 16,882
violations after its first pass to none after its 26th, in 2 h 43 min on
8 threads, with 607,000 um of wire and 617,647 vias.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 16882 violations.
   [INFO DRT-0195] Start 26th stubborn tiles iteration.
       Completing 100% with 0 violations.

======================  ================  ==================
figure                  run 6c            run 7a
======================  ================  ==================
hold cells after tree   3,748 BUFx2       1,194 HB4xp67
global-route overflow   2,064, stopped    0
setup after tree        -8.9 ps           -9.5 ps
setup, routed           not routed        -68.2 ps
hold, routed            not routed        -29.3 ps
DRC after routing       not routed        0
======================  ================  ==================

What the sign-off run found
---------------------------

The run took 65 minutes at 8 jobs, over an hour of it in the DRC deck. It
ended ``SIGNOFF FAIL visor_fcp (not signed off): 22 passed; failed: rtl,
crossings, ir, slack, clocks, electrical, levels, record``.

==============  =====================================================
check           result on run 7a
==============  =====================================================
slack           setup -68.2 ps at SS, hold -29.3 ps at FF, shift hold
                -100 ps at SS
clocks          27 port registers beyond 47.1 ps of the mean arrival
electrical      slew over 320 ps at 63 pins, four scan inputs unbuffered
ir              VDD 13.9%, VSS 11.1% against 2.4%
crossings       entries named old registers, passes with the new names
rtl             1,110 registers differ from the RTL (see below)
levels          partition run recorded before an RTL edit
record          no row for the top in ``runs/signoff.csv``
drc, lvs        pass (the deck ran on 271 of 1,352 windows)
routing, grid   pass
bench, gatesim  pass, on the RTL and on the routed netlist
==============  =====================================================

Setup misses by 68.2 ps at SS in 1,148 of 19,747 endpoints, nearly all
from the in-order stage's slot register to its response queues:

.. code-block:: text

   fail setup/func/SS: -0.068235 ns (at least 0), u_order.u_in_order.order_slot[1]$_SDFF_PN0_/QN
        to u_order.u_in_order.g_bank[1].u_response_queue.g_entry[2].value[12]$_DFFE_PP_/D;
        1148 of 19747 endpoints miss, by 32.48 ns in all

The path takes 921 ps from the launching clock pin, against 889 ps that the
period leaves after uncertainty and setup time, so it misses by 32 ps with an
ideal clock. Its capture register is clocked 74 ps ahead of its launch
register, which makes the rest. The logic is the read of the 128-entry slot
to bank table at the registered slot, then the pop decision and the queues'
shift. This calls for an RTL change: the in-order stage now reads the table
a cycle ahead and keeps the next slot's bank in a register (commit
d2af7f3), which no layout has yet.

The tree itself is the second cause. The project's clock report of the
routed top reads 111 ps of skew over the top's registers at FF and 136 ps at
SS, with insertion delays from 291 to 402 ps at FF. Some leaves hang behind
wire buffers that repair put on the clock nets. The three acknowledge
registers that hold repair could not mend sit on such a leaf, 109 ps after
the mean arrival at which their port budget counts. A smaller hold miss at
the credit input may have the same cause, but we have not traced it. The sign-off run's clock check finds 27
of 1,316 port registers further from the mean arrival than 5% of the period:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.08865 ns (at most 0.04705),
        u_update_split.update_key[266]$_DFF_P_/CLK at 0.5883, mean 0.4997;
        27 of 1316 port registers over

Hold in shift mode misses by up to 100 ps at the scan inputs, since the flow
repairs hold with the functional constraints only, where the scan inputs are
held. Four scan inputs reach their first flop with no buffer. Slew misses
the SDC's 320 ps at 63 pins at SS, mostly scan outputs and wide-port input
registers.

Static IR drop reads 13.9% on VDD and 11.1% on VSS against the top's 2.4%:

.. code-block:: text

   fail drop/VDD: 13.948 % (at most 2.4), 97.6 mV at input713 (237.735, 257.85)
   fail drop/VSS: 11.105 % (at most 2.4), 77.7 mV at u_order.u_window.u_descriptor_high.u_regfile (271.76, 217.104)

We read the voltage map of the run in 20 um tiles. The drop covers the
spine's northern half (x 240 to 280 um, y 140 to 258 um) at 40 to 70 mV on
average, and the partitions' area stays low. The top's own power is
41.5 mW, of which the three window memories draw 13.7 mW from their Liberty
views, all inside that area. The spine's grid there is as planned (M5 and M6
straps every 5.4 um, four M7 straps of each net), but the chip's feed points
meet the spine only on one M7 strap of each net, at x = 240.7 um for VDD and
239.6 um for VSS, every 43.2 um. The current of the memories and of the
spine's registers reaches them sideways on M5 and M6. This reading points at
the grid over the spine, a stronger M7 and M6 there, but no trial has tested
it, and the memories' power is an estimate.

The top's utilization, by the project's level check, is 49.73% against its
48%: 7,537 um2 of cells and 843 um2 of memories over 16,851 um2 of core
outside the partitions. The hold cells and the repairs after placement added
the 1.8 points.

The crossing entries of the top named the settings ring's handshake
registers by names from an earlier RTL. The run listed their crossings as
unlisted, and the entries now name the handshake source and sink registers.
A run of ``crossings`` alone then passed.

We changed ``rtl/fcp_in_order.sv`` while the run was going, and the ``rtl``
check read the RTL after the change. A run of ``rtl`` alone on the commit
before the change, on the same database, failed in the same way, so the
failure is the layout's own and not the edit's:

.. code-block:: text

   fail registers: 1110 of 9101 registers' next states differ from the RTL:
        u_order.u_pin_tracker.entry_count[1][0], ... and 1105 more
   note: 1 registers of the RTL have no partner: insert_enable
   note: 18 registers of the final netlist have no partner: _81597_, _81598_,
        u_order.u_pin_tracker.entry_count[0][10], ... and 13 more

The equivalence of the routed netlist with the synthesized one passes, so
the difference lies between the RTL and synthesis. The unpartnered names
(an eight-bit count with a bit 10, and a control register that synthesis may
have merged with an equal one) suggest that registers are paired wrongly
rather than built wrongly, but we have not found the cause. The ``levels``
check failed because the partition's passing run is recorded against the RTL
files before the edit. Editing an input of a running sign-off run was a
mistake, and the next full run starts from an unchanged checkout.

Flat timing
-----------

``make top-flat`` linked the top with the four partitions' final netlists and
extractions from their sign-off runs:

.. code-block:: text

   FAIL flat func slow: worst max slack -68.2 ps
   FAIL flat func fast: worst min slack -54.5 ps
   PASS flat shift slow: worst max slack 752.6 ps
   FAIL flat shift fast: worst min slack -102.7 ps

The setup paths are the top's own. Hold is 25 ps worse than in the top's
run at the acknowledge input registers, since the mean clock arrival that
the port budgets count from now takes in the partitions' registers too. No
path inside a partition is among the twenty worst hold paths.

Not run or not finished
-----------------------

- The top's ECO stage (``make top-eco``) ran on this database. Its report
  before the edits read -68.2 ps of setup at SS and -29.0 ps of hold at FF,
  as the sign-off run did. It fixed 202 slew misses (52 cells resized, 23
  buffers) and then took 280 iterations of setup repair to reach -63.8 ps
  (best -61.0 ps) in about 20 minutes. We stopped it there, since repair
  cannot mend a path that is too long with an ideal clock, so the stage has
  not run through and its hold and routing steps have not run on a routed
  top.
- The gate-level and shift runs of the routed top: ``make scan-shift-top``
  passed 48 of 48 chains in 1,322 cycles, and the sign-off run's gate-level
  check passed on the routed netlist.

The picture ``visor_fcp_routed.png`` shows the routed top with the four
partitions' own routing from their GDS.
