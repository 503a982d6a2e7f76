Clock leaf spacing in the eco1 partition (runs 35 and 36)
=========================================================

Run 28, the eco1 partition with copied cones, signed off OPEN on one clock
pin: ``slice2_word[45]$_SDFF_PP0_/CLK`` reached 60.011 ps of slew at TT
against the limit of 60 ps. Its leaf ``clknet_leaf_126_clk`` kept the base's
wires and sinks, but the nets that the stage routed again beside it raised
its extracted load from 15.24 fF to 15.87 fF. This record covers the two
ECO stages that keep such nets away from the leaf, on run 34's rebuilt
base, which equals run 15's.

Cause and fix
-------------

The base's clock leaves were read at SS and TT on run 34's partition, with
the flow's extraction and only register pins counted. Leaf 126 is the
slowest by far, 64.2 ps at SS and 58.2 ps at TT, where the next leaf reads
50.4 ps at SS. It spans 28 um by 8 um of flops, so a long wire feeds few
pins far apart.

The partition's ECO stage now boxes each leaf whose slowest register pin
reads 60 ps or more at SS before the edits, 2 um around its pins, and every
net that it routes again and that reaches into such a box takes a
non-default rule of twice the minimum spacing on M2 to M6
(``BANK_REV_CLOCK_SLEW_NEAR`` in ``flow/fcp_bank_rev.mk``). Only leaf 126
qualifies on the base.

Run 35
------

Run 35 spaced 22 of the 1,241 nets that the stage routed again, among them
ten nets of 125 to 145 um that cross the partition. The leaf's load fell to
15.43 fF and no clock pin is over its limit (58.1 ps at TT), so sign-off
found nothing under the pending row. Setup and slew failed instead::

    FAIL  electrical   fail slew/func/SS: 58 pins over; worst _41767_/A 0.418 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.14222 ns (at least 0), u_insert_queue.count[0]$_SDFFE_PN0P_/QN
                         to g_way[1].u_slice0.u_sram.u_clock_gate.u_icg/ENA; 11 of 11078 endpoints miss, by 0.5222 ns in all
    FAIL  clocks       fail pending/slew/*/TT: nothing fails under the pending row fcp_bank_eco1:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL fcp_bank_eco1 (not signed off): 26 passed; failed: slack, clocks, electrical

The slow pins hang on ``net5750``, which the base buffer ``place5751``
(BUFx3) drives and which the patch extends to the reused cell ``_40633_``,
130 um away. The stage's repair before routing was the same as run 28's,
cell for cell (151 added, 64 resized), so the difference lies in the
route. We took the ten long spaced nets, each of which blocks the tracks
beside it across the partition, as the cause, but did not read the route of
``net5750`` itself. Run 36 spaces only nets with a half perimeter of 40 um or
less.

Run 36
------

Run 36 spaced 10 of the 1,241 nets, all of them local. Its stage took 68
minutes at 5 threads, its route passed sign-off's routing check and the
patched database matched the revision (``check: 0 sinks differ``). Its
``signoff run`` passed the clock checks, and failed on setup and slew in
the same way as run 35, on another base buffer's net that the patch extends
(``net5780``, driven by ``place5781``, to the reused ``_40667_``)::

    FAIL  electrical   fail slew/func/SS: 65 pins over; worst _41887_/A 0.41 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.12198 ns (at least 0), u_insert_queue.count[0]$_SDFFE_PN0P_/QN
                         to g_way[1].u_slice0.u_sram.u_clock_gate.u_icg/ENA; 8 of 11078 endpoints miss, by 0.4008 ns in all
    PASS  clocks       10 of 10 items passed, 255 s

We stopped the run there. The long spaced nets were therefore not the
cause. Run 28 took the same patch and the same repair before routing, and
passed setup (+37.8 ps) and slew, so these nets lie close to their limit
and their routed slew depends on the route around them.

A repair on the routed revision's extraction was tried next, as a stage on
run 36's database: extraction, ``repair_design`` and ``repair_timing``
(33 cells added, 8 resized, setup met by 20.0 ps on that extraction), then
the route of the 84 changed nets. The detailed router stopped in its
connectivity check (``checkConnectivity break, net rsp_parity_error``,
after "pin not visited" errors on most nets) and crashed. The script was not
kept, and run 36's database was restored.

==============================  ============  ============  ============
figure                          run 28        run 35        run 36
==============================  ============  ============  ============
nets spaced beside leaf 126     none          22            10
leaf 126 load (flow's SPEF)     15.87 fF      15.43 fF      not read
worst clock-pin slew at TT      60.011 ps     58.1 ps       pass
setup at SS                     +37.8 ps      -142.2 ps     -122.0 ps
pins over the slew limit (SS)   0             58            65
hold at FF                      +5.2 ps       +4.0 ps       not read
verdict                         OPEN          FAIL          FAIL, stopped
==============================  ============  ============  ============

What remains
------------

- The partition of eco1 fails setup and slew on rewired base nets whose
  routed slew the placement estimate does not foresee. The next step is a
  repair on the routed revision's extraction inside the ECO stage, as the
  top's stage does, with the guides of the routed database kept for the
  router.
- Run 35's hold at FF is +4.0 ps, under the 5 ps that the partition keeps
  inside for the difference between flat and hardened timing.
- ``runs/signoff.csv`` holds run 35's figures for ``fcp_bank_eco1``, the
  last run made with ``--record``.
- The top of eco1 was not run again, since its level check reads the
  partition's sign-off.
