Bank placement at 941 ps
========================

The first placement of ``fcp_bank`` (``make bank-place``, 4 threads) met setup
with no margin. Its five worst paths all started at one flop,
``sts_sweeping``, which Yosys had merged with the internal sweep state. That
flop selected the 320-bit compare key and the memory address through a chain
of six buffers:

.. code-block:: text

   sts_sweeping$_SDFF_PN1_/QN  71.6 | BUFx5 fo18 130.4 | BUFx3 fo27 270.1
   BUFx5 fo46 380.4 | BUFx2 fo16 482.8 | BUFx5 fo36 566.8 | BUFx3 fo28 688.1
   AOI22 806.1 | slice0_key[38]$_DFF_P_/D 885.1, required 885.0, slack -0.1

The compare key only matters for lookups and inserts, so the RTL now selects
it by the lookup request instead of the grant, and the sweep state no longer
reaches the 320-bit multiplexer. The worst path then moved to the lookup
queue's head register, still behind the sweep flop, with 30 ps to spare.

========================  ==========  =========
slow corner, ideal clock  before      after
========================  ==========  =========
setup WNS                 -0.1 ps     +30.0 ps
setup TNS                 -0.1 ps     0
hold WNS (fast)           -5.5 ps     -6.4 ps
cells                     28,334      29,333
utilization               43.6%       43.5%
SLVT share                6.3%        12.6%
trial global route        0 overflow  not rerun
========================  ==========  =========

.. code-block:: text

   STAGE placement
   core_area_um2    28322
   flops            5157
   cell_area_um2    3905
   macro_area_um2   8427
   utilization_pct  43.5

The layout picture is ``fcp_bank_placed.png``: the six memories stand along
the north edge in three pairs, the port column runs down the west edge, and
the compare logic of each slice sits in the channel of its pair.

Hold is repaired only after the clock tree, so the fast-corner hold misses
here are expected. ``signoff run --early`` on the first placed database gave
SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions passing.
Congestion was measured on the first placement only.
