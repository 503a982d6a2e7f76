Arbiter aging on the routed fcp_bank (eco1)
===========================================

The first functional ECO takes the arbiter aging of the specification's
"Arbiter aging (eco1)" into the routed partition of the base revision, the
closure ECO's database of run 12. The clock tree and every placed cell stay
where they are, and the change is a scripted stage on that database.

Changed registers
-----------------

``make bank-rev-synth REV=eco1`` synthesizes the patched RTL copy with the
partition's own settings in the flow variant ``eco1``. ``make bank-rev-diff
REV=eco1`` then compares it with the base netlist (``flow/eco/changed_registers.py``).
Both netlists are simulated with 2,048 random patterns at the same cut
points, named after the register, macro pin or port, and every endpoint is
compared: the next state of each register, each macro and clock gate input,
and each output port. A difference found so is a real one, since the
patterns are values of the cut points themselves. Registers match by name
without the flop type that Yosys appends, which the change alters for the
new flops.

Synthesis restructured the whole partition around the change, so the two
netlists share few gates: 20,081 cells in the base and 20,735 in the
revision, with 654 more AND2 and 725 fewer INV cells. The change itself
reaches 3,787 of the 6,059 endpoints, because every grant feeds the lookup
and insert queues, the memory address and enables, and the compare key.

========  =====  ==========  ===========  ===========================================
kind      sinks  cone cells  not in base  family
========  =====  ==========  ===========  ===========================================
changed   2345   10,289      9,713        ``u_lookup_queue.g_entry[*].value[*]``
changed   335    1,894       1,505        ``u_lookup_queue.head[*]``
changed   4      43          27           ``u_lookup_queue.count[*]``
changed   351    1,140       981          ``u_insert_queue.g_entry[*].value[*]``
changed   351    2,285       1,805        ``u_insert_queue.head[*]``
changed   2      31          13           ``u_insert_queue.count[*]``
changed   320    1,793       1,047        ``slice0_key``, ``slice1_key``, ``slice2_key``
changed   48     204         135          memory ``addr_in``
changed   12     108         30           memory ``ce_in`` and ``we_in``
changed   6      57          15           clock gate ``ENA``
changed   8      68          45           ``g_pairwise_lru.read_set[*]``
changed   5      87          18           ``insert_comparing``, ``insert_writing``,
                                          ``read_insert``, ``read_lookup``,
                                          ``rsp_insert_credit``
new       5      33          20           ``u_arbiter.insert_wait[*]``
========  =====  ==========  ===========  ===========================================

A cone counts the revision's cells from the endpoints of one family back to
registers, macros and ports, and "not in base" those whose function no net of
the base computes. Rows that join several families add their counts, so a
shared cell counts more than once. Copying the changed cones would still add
well over 10,000 cells, against the 400 that the change may add or move, so
the patch is not built that way.
