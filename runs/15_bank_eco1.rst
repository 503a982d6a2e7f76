Arbiter aging on the routed fcp_bank (eco1)
===========================================

The first functional ECO takes the arbiter aging of the specification's
"Arbiter aging (eco1)" into the signed-off partition of the base revision,
run 15's database (its fifth ECO on run 12's routed database). The clock
tree and every placed cell stay where they are, and the change is a scripted
stage on that database. Runs 17 and 18 are the partition's ECO stage, and
run 19 the top of eco1 on run 18's views. Runs 26 to 29 take the revision's
own cones for the six registers that run 18's equivalence left undecided.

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

Patch
-----

``make bank-rev-patch REV=eco1`` writes the patch against the routed base
(``flow/eco/patch.py``). It cofactors the revision at the new wait-count
flops, substitutes base nets that already compute what each changed sink
needs, and copies only the small cones that no base net holds.

.. code-block:: text

   patch: 5 new registers: u_arbiter.insert_wait[0] ... u_arbiter.insert_wait[4]
   patch: 0 sinks differ after the substitutions
   patch: 2 cells of the base drive nothing and are removed
   cells added 119, removed 2, rewired 773, rounds 0
   PATCH PASS

Four of the new flops hang on the existing leaf ``clknet_leaf_104_clk`` and
one on ``clknet_leaf_79_clk``. They join chains 4 and 5, which grow from 645
to 646 and 649 flops.

ECO stage
---------

``make bank-rev-eco REV=eco1`` applies the patch to run 15's routed database
in the flow variant ``eco1`` (``flow/fcp_bank/rev_eco.tcl``). The new cells
are legalized with two free sites on either side while every base cell stays
locked, the patched nets are repaired for slew, setup (60 ps margin on the
placement estimate) and hold, and the touched nets are routed again.

Run 17 was the first run of this stage. It left two faults.

- The detailed route stopped at 264 markers in 87 nets, and a second route
  of those nets came back to the same 264.
- The frozen check of sign-off found a moved base cell. The repair had
  widened ``place5541`` from BUFx2 to BUFx3 into its neighbour, and the
  legalization, which left resized cells free, moved it one site.

The markers did not lie in the written database. We read the layout under
each marker with odb and compared it with run 15's database. 258 of the 264
markers name a net that has no shape at the marker in the written database,
and for 92 of them that net's base wire lay there before the ECO. The
router keeps the base's routed wires, moves some of them, and keeps
reporting markers against their old places. Markers that name ECO nets
show the same thing, such as the short of ``eco1_net_71`` at
(25.609, 41.148) on M2, where that net's M2 wire runs 72 nm higher. The 54
V5 markers over the memories name cuts that the database does not hold. From the fifth pass on
the router changed nothing and spent no time on them. Sign-off's routing
check of run 17's database, which runs the checker afresh on the written
wires, found no violation, no open and no short.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 264.
   rev_eco: 87 nets in violations after the detailed route
   PASS  routing      6 of 6 items passed, 321 s
   fail placement: 3 changes: _39231_ (removed), _42961_ (removed),
        place5541 (was 26.298 51.3 R0, is 26.244 51.3 R0)

So neither more room around the new cells nor a wider window of destroyed
wires would have changed the result, and no long net had to leave V5. The
stage now keeps every base cell locked, resized or not. A base cell that the
repair widens into a neighbour keeps its base footprint at the new threshold
voltage, which was ``place5541`` (BUFx2_ASAP7_75t_SL). The second route is
gone, and the stage ends with sign-off's routing check of its final
database (``make bank-rev-route-check``) in place of the router's count.
The route may restart up to five times on a pin without an access point,
since run 17 stopped twice so (DRT-1231), on the scan inputs of
``u_lookup_queue.g_entry[7].value[73]`` and ``g_entry[5].value[73]``, far
from the patch.

Run 18 is the stage again with these changes, at three route threads. It
took 115 minutes: 10 for the patch, 96 for the stage, 3 for the final report
and GDS, 4 for the routing check and 3 for the patch check. The route
stopped on the same two pins before it ran through, and each restart cost
about 28 minutes. The router again ended
at 264 markers, and sign-off's routing check passed.

.. code-block:: text

   rev_eco: worst setup slack -92.9 ps, hold 2.4 ps before timing repair
   rev_eco: place5541 BUFx3_ASAP7_75t_SL overlaps its neighbour, takes BUFx2_ASAP7_75t_SL
   rev_eco: cells added 135, resized 22, moved 0, removed 2, nets rerouted 262
   PASS  routing      6 of 6 items passed, 238 s
   check: 0 sinks differ, 0 missing, 6064 compared
   PATCH CHECK PASS

===================================  ===============  ===============
figure                               run 17           run 18
===================================  ===============  ===============
cells added                          135              135
base cells moved (sign-off frozen)   1                0
setup, placement estimate            +61.5 ps         +61.5 ps
hold, placement estimate             +8.0 ps          +8.0 ps
router's last markers                264              264
sign-off routing check               0 violations     0 violations
setup, flow's extraction (SS)        +10.7 ps         +9.6 ps
hold, flow's extraction (FF)         +5.6 ps          +5.6 ps
===================================  ===============  ===============

``make bank-rev-check REV=eco1`` simulates the final database against the
revision's netlist at every register, macro pin and port and passes, and
``make bank-rev-check-case REV=eco1`` runs the same check on run 15's
database, which fails with 3,787 sinks different and the five wait-count
registers missing, as it must.

ECO count
---------

The stage's change list of run 18 had two writing faults, which the count
rejected: the stage's own rows followed the patch's last row on the same
line (``_42961_`` and ``load_slew9932``), and 21 threshold swaps were listed
as resizes. We corrected that list by the same rule as the stage's listing
was then changed to, and the count passes.

.. code-block:: text

   change        logic  physical  counted
   added           135       260      135
   removed           2       164
   moved             0         0        0
   resized           1       115        1
   swapped          21        52
   unchanged    29,955    71,303

   counted   added + moved + resized of logic = 136, bound 400
   ECO COUNT PASS

The 773 rows of rewired instances change connections alone. ``eco_count.py``
now takes them and fails a rewired row that names an instance the revision
does not hold.

Sign-off of the partition (run 18)
----------------------------------

``signoff/fcp_bank_eco1.toml`` now keeps the clock tree and the placement
of run 15 frozen, with the five wait-count flops and the two removed cells
as its only exceptions. The full run took 23 minutes and 57 seconds at
``-j 3`` and failed on equivalence alone.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 76 s
           note: clock_tree: frozen.except allows 5 changes
           note: placement: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 407 s
   PASS  routing      6 of 6 items passed, 579 s
   ERROR equiv        5 of 6 items passed, 830 s
           error registers: 6 of 5168 registers' next states are undecided: g_way[1].u_slice0.result[1],
           g_way[1].u_slice1.result[1], u_insert_queue.g_entry[1].value[0], u_insert_queue.g_entry[1].value[2],
           u_insert_queue.head[0] and 1 more
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1430 s
   SIGNOFF FAIL fcp_bank_eco1 (not signed off): 27 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

=============================  ===================  ===================
figure                         run 15 (base)        run 18 (eco1)
=============================  ===================  ===================
setup at sign-off (SS)         +24.4 ps             +10.2 ps
hold at sign-off (FF)          +2.4 ps              +5.1 ps
utilization (level check)      46.41%               46.47%
SLVT share                     12.37%               12.45%
static IR drop, VDD            0.347%               0.348%
mutants, all and control       90% and 95%          93.3% and 95%
=============================  ===================  ===================

The worst setup path is new, from ``u_arbiter.insert_wait[4]`` into
``slice1_key[93]`` (+10.2 ps), and the worst hold path is the input port
``ins_key[50]`` into ``insert_key[50]`` (+5.1 ps at FF). So the partition
now keeps the 5 ps of hold inside it that flat timing needs. Bench,
coverage (190 of 190 lines, 71 of 71 branches), the RTL match, gate-level
simulation, DRC, LVS, IR drop and power pass.

Of the partition's mutants in the lookup request queue, mutant 3
(``'!pop'`` inverted in the count of ``u_lookup_queue``) is caught, by the run
``test=tracker_full``. Mutants 21 (bit 328 of ``g_entry[5].value``) and 34
(the load select of ``g_entry[5]``) survive, as the specification expects
while the queue holds at most five lookups. The sixth survivor of the draw
is mutant 108 on ``rsp_parity_error``, which nothing at the top reads.

Equivalence
~~~~~~~~~~~

Six registers stay undecided. Their next states come from base nets that
the patch substitutes, so their cones in the final netlist share little
with those of the resynthesized revision, and the SAT effort of the check
(two rounds up to 50,000 conflicts) runs out. We gave ABC's fraig sign-off's
own miter of these six points (``equiv/abc.aig``) at 1,000,000 conflicts,
and it gave no answer in 15 minutes. The project's own proof of
``flow/eco/changed_registers.py``, ABC's cec of the register-cut views of
the final netlist and the revision, gave none in 31 minutes and was
stopped. The simulation of the final database
against the revision at every register, macro pin and port
(``make bank-rev-check``) finds no difference, and the RTL match passes with
12 of its 16,383 points, the same kinds of register, resting on 64 random
runs of 20,000 cycles without a difference. Neither is a proof. The miss stands in ``signoff/pending``. The next step is
to copy the revision's cones of these six registers into the patch instead
of substituting base nets, which a new run of the stage needs.

Top of eco1 (run 19)
--------------------

The eco1 patch changes only the partitions, so the top keeps the base's
netlist. ``make top-eco1-gds`` takes run 16's routed top into the top's flow
variant ``eco1`` with run 18's views (``flow/visor_fcp/rev_eco.tcl``). The
revision's abstract equals the base's byte for byte, so the database keeps
its macro. Only the paths that start at a partition or end at one of its
inputs can change with the new timing views. The stage times them on the
top's own extraction, and stops if any of them, or any slew or capacitance
limit, fails.

.. code-block:: text

   rev_eco: paths at the partitions: setup 333.5 ps at SS, hold 9.6 ps at FF; 0 slew and 0 capacitance violations
   rev_eco: the revision's views break nothing, so no cell changes

The rest of the top reads on the flow's extraction as it did for the base
(setup -0.3 ps at ``prefetch_slot[1]`` and hold -1.2 ps at
``acknowledge_context[13]``, both inside the top), which sign-off passed at
+1.0 ps and +3.6 ps in run 16, so the stage leaves it alone. The stage and
its GDS merge with run 18's partition GDS took 5 minutes at one thread.
The top's netlist and DEF equal run 16's, and ``make eco-count`` of the two
DEFs counts 0 added, moved or resized of 400 (``ECO COUNT PASS``).

``signoff/visor_fcp_eco1.toml`` now holds the layout sections of the base
top with the eco1 views, and a frozen netlist, clock tree, placement, pins
and pin order. Its start is run 16's DEF, since sign-off refuses the final
database itself as the start, and with a DEF start the outline is left to
the level check, because a DEF holds no core area.

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

The base's level checks, chain traces and shift simulations run on the
revision's files through ``make rev-bank-level-check``, ``rev-scan-bank``,
``rev-top-level-check``, ``rev-scan-top`` and ``rev-top-flat`` with
``REV=eco1``, each in a folder of its own.

- The partition's level check passes at 46.47% (cells 4,294 um2, memories
  8,427 um2, core 27,377 um2) with 12.45% SLVT and signal wires on M2 to M6.
- The partition's chain trace passes with eight chains of 642 to 649 flops,
  and the shift simulation passes on all eight in 1,330 cycles.
- The top's level check passes at 47.89%, with 4.99% SLVT at the top and
  10.15% over the whole block, and channels of 11.88 um.
- The top's chain trace passes with 48 chains and 29,295 flops, traced
  through the eco1 partitions, and the shift simulation passes on all 48.
- Each ``-case`` run (``rev-bank-level-check-case``, ``rev-scan-bank-case``,
  ``rev-top-level-check-case``, ``rev-scan-top-case``) rejects its planted
  faults on the eco1 files, as it must.

Flat timing on the sign-off netlists and extractions of runs 18 and 19
passes in both modes.

=======  ======  ===========  =============================================
mode     corner  worst slack  endpoint
=======  ======  ===========  =============================================
func     SS      +1.0 ps      ``u_order.u_cache_channel.ccr_data[1]``
func     FF      +4.5 ps      ``u_intake.skid_key[186]``
shift    SS      +740.7 ps
shift    FF      +3.6 ps      ``u_intake.skid_key[186]``
=======  ======  ===========  =============================================

The worst hold endpoints in flat timing are the top's own, so the
partition's paths read at least +4.5 ps there.

What failed or was not run
--------------------------

- Run 18's full sign-off of the partition fails on equivalence, with six
  registers undecided (``signoff/pending``). Its frozen, slack, routing, DRC,
  LVS, bench, coverage, mutants and RTL checks pass.
- The top's level check cannot pass while the partition's run fails, so the
  top of eco1 is not signed off either (``signoff/pending``).
- The full ``signoff run`` of the top (run 19) at ``-j 3`` stopped in its
  DRC when its process was stopped. Run again at ``-j 14`` without
  ``--record``, it took 22 minutes, passed 28 checks and ended in
  ``SIGNOFF FAIL``, open on its level check and failed on its record check,
  since ``runs/signoff.csv`` holds no row for it. A first start of the run
  was stopped because its frozen check refused run 16's database as the
  start.

  .. code-block:: text

     SIGNOFF FAIL visor_fcp_eco1 (not signed off): 28 passed; failed: record; open: levels; not applicable: lock, antenna, rebuilt, faults

- ``lock`` reads N/A in both runs, since they ran from a worktree with no
  ``../shared/lock``. The two locked limits files equal the project's copies.
- The list fix in ``rev_eco.tcl`` came after run 18, so ``make bank-rev-eco
  REV=eco1`` rebuilds the partition's stage once.
- The partition's mutants 21 and 34 survive. ``make
  formal-bank-queue-eco1`` proves the bound of five queued lookups that
  keeps them unreachable, and ``make formal-bank-queue-eco1-mutants`` proves
  that neither changes what the bank reads.

Copied cones (runs 26 to 29)
----------------------------

The six registers that run 18's equivalence left undecided all hold a
parity. ``g_way[1].u_slice0.result[1]`` and ``g_way[1].u_slice1.result[1]``
take the parity of the 128 bits that their memory reads. The insert queue's
``g_entry[1].value[0]`` and ``value[2]`` and ``head[0]`` and ``head[2]``
load bits 0 and 2 of the insert parity, formed before the queue over 128
key bits and over the upper 64 key bits with the context. Synthesis of the
revision built these XOR trees from other pairs of inputs than the base's
synthesis did. A proof that matches two netlists node by node then has
nothing to match inside a tree, and a 128-input parity built two ways is
beyond the SAT effort of the check. The patch itself was right, as the
random runs had found.

Patch (run 26)
~~~~~~~~~~~~~~

The patch generator now copies the revision's own cone for registers named
in ``eco/eco1/copy_registers.txt``, which ``make bank-rev-patch`` reads.
Every net of both netlists gets a structure: a cut point by its name, or a
cell's truth table over the structures of its inputs, with the input phases
folded in, the inputs sorted and the output phase taken out. Buffers,
inverters, drive strength and threshold voltage leave a structure unchanged.
The copy walks the revision's cone back from the register's data pin and
stops at registers, ports, macro pins and every net whose structure some net
of the patched base already has. Every other cell is copied, so each copied
cell has its twin in the revision and the check proves the cone one cell at
a time.

The trees share little with the base's, so the copies need 408 cells, which
with the rest of the patch is over the bound of 400. The copies leave the
base's own trees without a load, 395 cells of the same kinds. A copied cell
therefore takes the place of a removed base cell of the same function, the
one nearest to its estimated place first, and keeps that cell's name, master
and place. It is rewired and not added or moved, and the change list names
it with the register whose cone it serves.

.. code-block:: text

   patch: copy: g_way[1].u_slice0.result[1] takes the revision's cone, 63 cells copied
   patch: copy: g_way[1].u_slice1.result[1] takes the revision's cone, 126 cells copied
   patch: copy: u_insert_queue.g_entry[1].value[0] takes the revision's cone, 125 cells copied
   patch: copy: u_insert_queue.g_entry[1].value[2] takes the revision's cone, 77 cells copied
   patch: copy: u_insert_queue.head[0] takes the revision's cone, 10 cells copied
   patch: copy: u_insert_queue.head[2] takes the revision's cone, 7 cells copied
   patch: 395 cells of the base drive nothing and are removed
   patch: reuse: 394 new cells take the place of removed base cells of their function,
          median 13.7 um and at most 125.6 um from their estimate, 1 removed cells left
   cells added 125, removed 1, rewired 1177, rounds 0
   proof: the patched netlist is equivalent to the revision at 6056 points by ABC's cec
   PATCH PASS

The head registers need few cells of their own because they share the trees
of ``g_entry[1]``. The generator had also lost run 18's substitutions: the
bounds that the top's eco2 search added after run 18 left 377 sinks to the
requests and 1,356 added cells. The partition's rule therefore holds each
new register alone before its bus and searches each group without bounds
(``--hold-alone-first --full-search``), which gives run 18's substitutions
again with 0 sinks left. The rule now also runs the generator's proof, which
took 3 s. The whole patch step took 9 minutes and 18 seconds.

Before the stage we applied the patch to run 15's database without
legalization or routing and ran sign-off's equivalence alone on it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 35 s

The proof was also seen to fail on a bad input. In its view of the patched
netlist we changed one copied cell of the cone of ``g_entry[1].value[2]``
(``_40394_``) from XNOR2 to XOR2, and ABC's cec reported ``Verification
failed for at least 1 outputs: d.u_insert_queue.g_entry[1].value[2].D``,
while the unchanged view passed in 3 s.

ECO stage (runs 27 and 28)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 27 was ``make bank-rev-eco REV=eco1`` with this patch, at six threads.
It took 62 minutes, with the route started again on the same two scan inputs
as in run 18. The router ended at 662 markers, and sign-off's routing check
and the patch check passed. Its full ``signoff run`` passed equivalence, but
failed on setup and slew.

.. code-block:: text

   rev_eco: worst setup slack -85.4 ps, hold 2.4 ps before timing repair
   rev_eco: cells added 147, resized 71, moved 0, removed 1, nets rerouted 1269
   FAIL  electrical   7 of 13 items passed, 122 s
           fail slew/func/SS: 75 pins over; worst _44012_/A 0.4312 ns (at most 0.32), _44012_/B 0.4255 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 123 s
           fail setup/func/SS: -0.13564 ns (at least 0), insert_key[70]$_DFF_P_/QN to u_insert_queue.head[0]$_DFFE_PP_/D;
           296 of 11078 endpoints miss, by 6.053 ns in all

A reused cell stands where the base's tree had a cell, so a base net that now
feeds one can run much farther than before. On the worst path the base buffer
``place5763`` drives 50.9 fF, mostly wire to the reused ``_44012_``, whose
input slew reaches 431 ps. The stage had read the base's extraction for
every base net, so its repair saw the old, short wires of these nets and
left them alone. The stage now leaves each base net whose pins the patch
changed out of the base's extraction, and such a net takes the placement
estimate like the patch's own nets.

Run 28 is the stage again with that change. It left 577 of 577 rewired base
nets out of the extraction, and its repair then met setup on the placement
estimate by 59.8 ps. The route started again three times, on the two scan
inputs of the lookup queue and on the scan input of ``slice1_key[121]``, and
the stage took 82 minutes.

.. code-block:: text

   rev_eco: 577 of 577 rewired base nets left out of the base's extraction
   rev_eco: worst setup slack -85.4 ps, hold 2.4 ps before timing repair
   rev_eco: cells added 151, resized 64, moved 0, removed 1, nets rerouted 1241
   [INFO DRT-0199]   Number of violations = 1284.
   PASS  routing      6 of 6 items passed, 221 s
   check: 0 sinks differ, 0 missing, 6064 compared
   PATCH CHECK PASS

Four base buffers that the repair widened into their neighbours kept their
footprints (``place4690``, ``place5541``, ``place5544`` and ``place4711``), as
the stage does since run 18.

ECO count
~~~~~~~~~

.. code-block:: text

   change        logic  physical  counted
   added           151       315      151
   removed           1       196
   moved             0         0        0
   resized           1       137        1
   swapped          63       114
   unchanged    29,914    71,187

   counted   added + moved + resized of logic = 152, bound 400
   list      build/fcp_bank/results/asap7/fcp_bank/eco1/changes.csv, 1,393 rows for 216 changed logic instances
   ECO COUNT PASS

The 1,177 rewired rows include the 394 base cells that carry copied cells.
They change connections alone and are not counted.

Sign-off of the partition (run 28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fcp_bank_eco1.toml -j 6 --record --out
build/signoff/fcp_bank_eco1`` took 13 minutes and 19 seconds. The frozen
exceptions now name one removed cell (``_42961_``), since ``_39231_`` carries
a copied cell. Equivalence passes, and so do the 26 other checks. The run
is open on one clock pin.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 118 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 222 s
   OPEN  clocks       8 of 10 items passed, 402 s
           fail slew/func/TT: 60.011 ps (at most 60), slice2_word[45]$_SDFF_PP0_/CLK; 1 of 5162 pins over
   SIGNOFF OPEN fcp_bank_eco1 (not signed off): 27 passed; open: clocks; not applicable: lock, antenna,
   rebuilt, levels, faults, record

The leaf ``clknet_leaf_126_clk`` that drives this pin keeps the base's wires
and sinks, as the DEFs show, but its extracted load grew from 15.24 fF to
15.87 fF (the flow's extraction) beside the nets that the stage routed
again. Run 27 of the same patch read 59.6 ps on its worst clock pin. The
miss of 0.011 ps stands in ``signoff/pending`` with its figure. A first
start of run 28's sign-off failed on equivalence only because the pending
row of run 18 was still listed, and was stopped.

====================================  ==============  ==============  ==============
figure                                run 18          run 27          run 28
====================================  ==============  ==============  ==============
cells added, counted against 400      135, 136        147, 148        151, 152
base cells rewired                    773             1,177           1,177
equivalence                           6 undecided     pass            pass, 222 s
setup at sign-off (SS)                +10.2 ps        -135.6 ps       +37.8 ps
hold at sign-off (FF)                 +5.1 ps         +5.4 ps         +5.2 ps
slew limit (SS)                       pass            75 pins over    pass
worst clock-pin slew (TT)             pass            59.6 ps         60.011 ps
wire length                           259,665 um      273,105 um      267,320 um
cell area                             4,190.7 um2     4,191.8 um2     4,193.1 um2
sign-off verdict                      FAIL            FAIL            OPEN
====================================  ==============  ==============  ==============

Run 27's count comes from its change list, since its DEF was replaced by run
28's before ``make eco-count`` ran. The worst setup path of run 28 runs from
``sts_sweeping`` into ``u_lookup_queue.head[59]`` (+37.8 ps), and the worst
hold path from the input ``ins_key[285]`` into ``insert_key[285]`` (+5.2 ps at
FF), so the partition keeps its 5 ps of hold. Bench, coverage (100% of lines
and branches), mutants (93.3% and 95%), gate-level simulation, the RTL
match, DRC, LVS, IR drop (0.349%) and power (41.36 mW) pass.

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

- ``make rev-bank-level-check REV=eco1`` passes at 46.47% (cells 4,296 um2,
  memories 8,427 um2, core 27,377 um2) with 12.61% SLVT and signal wires on
  M2 to M6.
- ``make rev-scan-bank REV=eco1`` passes: eight chains of 642 to 648 flops,
  and the shift simulation on all eight in 1,328 cycles.
- ``make rev-bank-level-check-case`` and ``make rev-scan-bank-case`` with
  ``REV=eco1`` reject their planted faults, as they must.
- ``make bank-rev-routed-image REV=eco1`` gives ``runs/fcp_bank_eco1_routed.png``.
