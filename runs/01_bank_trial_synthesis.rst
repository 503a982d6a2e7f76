Bank trial synthesis and the choice of WAYS
===========================================

We synthesized ``fcp_bank`` for each accepted way count to set the default of
``WAYS``, since a hardened partition is built without overrides. These runs
used Yosys with ``read_slang``, ``synth -flatten`` and ``abc -D 900`` on the
SS RVT and LVT libraries, with ``fakeram_256x128`` as a black box. Cell counts
include the memories and their clock gates.

=====  ======  =====  ====================  ================
WAYS   cells   flops  memories, gates       cell area (um2)
=====  ======  =====  ====================  ================
1      14,760  4,847  3, 3                  2,296
2      16,864  5,157  6, 6                  2,555
3      19,716  5,702  9, 9                  2,930
=====  ======  =====  ====================  ================

The partition's own flow maps without the second ABC pass, with an empty adder
map and three threshold flavours, and gives more cells for the same RTL:

.. code-block:: text

   fcp_bank, WAYS 2:  25,264 cells   11,613 um2 with the memories
   after placement:   29,333 cells, 3,905 um2 of cells, 5,157 flops

The estimate is about 24,000 placed instances for each partition. WAYS 2
comes to 25,264 cells at synthesis and 29,333 placed, and WAYS 3 would add
three memories to every bank and about 3,000 cells, so we keep WAYS 2, the
planned value, with its 27 macros in all. Placed instances count taps, hold
and repair buffers, which the estimate may not have included.

Half of the bank's flops (2,680) sit in the request queue, which holds lookups
only while an insert takes the memory from a lookup. In the base design
lookups always win, so the queue only ever bypasses. Its non-bypass path is reached only
through the other instances of the same FIFO module in the top. The queue stays
for the first functional change, which lets a waiting insert take a slot.

Not run: WAYS 1 and 3 through the partition flow.
