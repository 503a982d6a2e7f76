Top placement and the width of the spine
========================================

The plan sized the spine at about 32 um from the 948 north pins, on an
estimate of 18,000 instances and 2,840 um2 of cells for the top. Synthesis of
``visor_fcp`` gave 43,582 cells at first and 51,766 placed cells with scan,
7,170 um2 of cells and 843 um2 of window memories. The pin tracker alone is
about 14,000 cells (48 entries, each matched against a hit, an acknowledge and
an unpin in one cycle), and the two hash units, the insert queue and the
broadcast registers about 3,000 to 4,500 each. At the plan's spine the top
could not hold them.

The partitions were placed as hardened blocks on views written from the
partition's clock-tree database for the first three rows, and from its routed
database for the last. All figures are at the slow corner with 5% OCV and
28 ps uncertainty after placement repair, with ideal clocks.

=====================  ===============  ==========  ================  ==============
spine / channel (um)   die (um)         top util.   setup WNS / TNS   floorplan check
=====================  ===============  ==========  ================  ==============
32.84 / 6.36 (plan)    505.4 x 252.7    64.0%       -152.2 / -131 ns  fail (util)
40.4 / 10.15           513.0 x 256.5    48.8%       -2.6 / -19.2 ps   fail (util)
42.56 / 11.21          515.2 x 257.6    45.1%       +2.2 / 0          pass
42.56 / 11.21, scan    515.2 x 257.6    49.2%       -1.4 / -3.3 ps    fail (util)
43.64 / 11.74, scan    516.2 x 258.1    47.5%       -2.1 / -8.6 ps    pass
=====================  ===============  ==========  ================  ==============

The worst path of the last row runs from the tracker input register
``u_in_order.track_context[17]`` through the tracker's context compare to the
cache channel's ``ccr_data[11]``, 24 cells. Global routing of that placement
had an overflow of 25 (M2 11, M6 8, M4 4, M3 2) at 38% usage, against 10,160
at the 40.4 um spine before the window memories and buses moved.

Scan added about 3.3 points of utilization. The spine now defaults to 43.5 um,
which the outline script rounds to 43.64 um with an 11.74 um channel, under
the 12 um limit. The last row is that placement: 51,770 cells, 47.5% of the
16,850 um2 top region, 8.7% SLVT, and 16 chains that hold all 8,376 scan
flops. Its worst paths end at the cache channel's request queue and at the
read enable of a window memory:

.. code-block:: text

   u_order.u_window.u_lookup.u_regfile/ren_in       863.00  865.07   -2.07 (VIOLATED)
   u_order.u_cache_channel.entries[0][9]$_DFFE_PP_/D 890.02  892.05   -2.04 (VIOLATED)
   FLOORPLAN PASS
   note: spine 43.640 um, channel 11.736 um
   note: 16 chains hold 8376 of 8376 scan flops

The 12 um channel caps the spine near 44 um, so the clock tree and the hold
buffers of the next pass must fit in what is left.

The flow's own report of the last row said -140.3 ps, because the scan swap
recreates every flop and the flow's working SDC loses the exceptions that
name flops (the crossings between ``clk`` and ``ring_clk``). Placement repair
then worked on false paths. The figures above come from a fresh STA session
that read the committed SDC. Reading the SDC again inside the flow's session
crashed OpenROAD (signal 11 in ``PathDelay::mergeable``). Rereading it in a
fresh session before global placement is the next fix.

``signoff run --early`` on the placed top gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing. The pictures are
``visor_fcp_placed.png`` (placement density) and ``visor_fcp_congestion.png``
(global-route congestion). Clock tree, routing, flat timing and IR drop were
not run at the top.
