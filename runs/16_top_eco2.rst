Tracker threshold on the routed visor_fcp (eco2)
================================================

The second functional ECO takes the tracker threshold of the specification's
"Tracker threshold (eco2)" into the routed top of the base revision, the
second closure ECO's database of run 16. The partitions do not change in
this revision, so their base database and views serve. The change is meant
to be a scripted stage on the routed top with the clock tree and every
placed cell frozen, at most 400 instances added or moved.

This record covers the tools of the partition's ECO taken to the top and
where they stopped (runs 20 to 24), and the structural patch that replaced
them, with its ECO stage on the routed top (runs 30 to 33).

Stages
------

``flow/visor_fcp_rev.mk`` gives the top the partition's revision stages,
each with a stage key, for ``REV=eco2``:

=====================  ==========================================================
target                 what it does
=====================  ==========================================================
``top-rev-synth``      the patched RTL copy synthesized with the top's settings,
                       the partition a black box from its slow Liberty, in the
                       flow variant ``eco2``
``top-rev-diff``       ``flow/eco/changed_registers.py`` against the base
                       netlist, with its proof
``top-rev-patch``      ``flow/eco/patch.py`` against the top's final database
                       (run 16), with its proof by ABC's ``cec``
``top-rev-eco``        ``flow/visor_fcp/rev_patch.tcl`` on the routed top, the
                       flow's final report, and ``top-rev-check``
``top-rev-gds``        the revision's GDS with the partitions' base GDS
``top-rev-check``      the final database simulated against the revision
``top-rev-count``      ``make eco-count`` with the stage's change list
=====================  ==========================================================

The revision's RTL copy is written beside the old one and replaces it only
when its content differs, so that a sign-off run reading it can go on while
a stage starts.

Synthesis
---------

``make top-rev-synth REV=eco2`` took 1 min 34 s. The revision's netlist
holds 21 registers that the base lacks: the six threshold bits in
``u_control``, the six bits of the empty-entry count, ``head_pinned``,
``stage_pinned`` and bit 27 of ``lookup_write_data`` in the window, and the
six stored bits 13:8 of ring node 2, which the new write mask keeps.

Changed registers
-----------------

The first comparison, as the partition's tools stood, read 82 changed
endpoints, 29 new and 8 removed registers, and its proof failed::

    changed 82, new 29, removed 8
    proof: the 12040 points that the simulation found equal are NOT equivalent by ABC's cec
    CHANGED REGISTERS FAIL

Three faults of the tools lay behind this.

- Eight registers of the control's recoded state machine have no name in
  either netlist and are numbered in the order that synthesis made them
  (``_87441_`` to ``_87448_`` in the base, ``_88047_`` to ``_88054_`` in the
  revision). With ``--pair-anonymous`` each revision register takes the name
  of the base register of the same rank, and the removed registers go.
- The tracker's conditions span all 48 entries. Uniform random values never
  fill the tracker or leave it without a match, so the threshold's effect on
  a nearly full tracker went unseen. With ``--weighted`` each group of 128
  patterns gives each family of cut points its own chance of a one (1/64,
  1/8, 1/2, 7/8 or 63/64), drawn from its name.
- ABC's counterexample for the first failing point is now added to the
  patterns (``--learn``) and the comparison runs again. ABC lists only the
  inputs of the first network's cone, so a pattern takes 16 columns, and one
  that comes back takes four times as many.

With all three, the learned patterns raised the changed endpoints from 88
to 1,329 (45 patterns) and then 1,569 (63 patterns), while the proof still
found equal-looking points that differ::

    proof: the 10561 points that the simulation found equal are NOT equivalent by ABC's cec
    proof: each of the 1569 changed points differs on a simulated pattern
    CHANGED REGISTERS FAIL

These rounds ran as direct calls of ``flow/eco/changed_registers.py`` with
the stage's options, each starting from the last one's patterns, and the 63
patterns were then put in the stage's work folder, where ``top-rev-diff``
and ``top-rev-patch`` read them. Each new pattern shows one more tracker entry taken as the victim below the
threshold, so the comparison closes only after some hundred rounds of about
40 s. Its proof stays open, and ``top-rev-diff`` fails.

Patch
-----

The patch depends only on the synthesis and reads the learned patterns, since
its own proof compares every register, macro pin and port of the patched
netlist with the revision. The scan chains of bits 47:16, which enter the
partitions, are now left to the partitions in the chain count. Memory
outputs may carry a patched function (bit 27 of the lookup memory's read
data feeds ``head_pinned``). The cofactor holds each bus of new registers
whole before each bit alone, which found the threshold at 0 and left 80
endpoints that need new logic, where holding bit by bit stopped at three
threshold bits and left 232.

Three searches for the substitutions were tried on the same patterns (63),
each followed by the requests of the partition's generator for the sinks
that were still wrong, and a fourth takes its substitutions from the RTL
change (see the next section). None came near the bound:

=========================================  ================  =============  ==============
search                                     sinks right by    cells added    proof by cec
                                           substitution      (removed)
=========================================  ================  =============  ==============
by groups of sinks that share nets         stopped after 45  not reached    not reached
(the partition's)                          groups
greedy, one net a round, 8 rounds          570 of 1,789      4,248 (1,427)  NOT equivalent
greedy, all nets of one function, the      1,326 of 1,789    3,080 (1,123)  NOT equivalent
disjoint best choices a round, 12 rounds
substitutions read from the RTL change     1,111 of 1,789    2,543 (1,403)  not run
(``flow/eco/threshold_search.py``)
=========================================  ================  =============  ==============

The greedy search by net ran as ``make top-rev-patch REV=eco2``, the other
two as direct calls of ``flow/eco/patch.py`` with the stage's options. The
first search split the 1,329 changed sinks into hundreds of groups of
one to three sinks at about 10 s a group, and was stopped. In the second, the
tracker's victim logic needed a new function for each entry, so one net a
round fixed a few dozen sinks at a time. The third takes every copy of a
signal at once (buffer trees and logic duplicated for load) and several
choices a round, and fixed 1,326 sinks with 222 substituted nets, but the
copies and the requests for the other 463 sinks still cost 3,080 cells.
Both finished patches failed their proof at the same point::

    cells added 3080, removed 1123, rewired 2375, rounds 1
    3080 cells added, over 400
    proof: the patched netlist is NOT equivalent to the revision at 12103 points by ABC's cec
    PATCH FAIL
    Verification failed for at least 1 outputs:  d.u_order.u_pin_tracker.early_match[2].D

The early match of the next context depends on which entry the tracker
allocates, so it is one more case that the 63 patterns do not show. The
revision cannot go onto the routed top with these tools as they stand.

Substitutions read from the RTL change
--------------------------------------

In the tracker the revision differs from the base only through
``take_empty = any_empty && enough_empty`` in place of ``any_empty``, the
stall of a new context that finds no entry, ``done_pinned`` and the new
registers. A fourth search, ``flow/eco/threshold_search.py``, builds those
substitutions directly on the base netlist of run 16 and leaves the rest to
the generator's requests. It ran twice as a direct call with the stage's
libraries and the 63 learned patterns, on one core, in 3 min 57 s and, with
the cell split below, 3 min 52 s.

- ``enough_empty`` is copied from the revision's cells, 40 cells.
- The base computes ``any_empty`` in five nets (``_21692_`` and its buffers)
  and its complement in four, but synthesis also folded the empty-entry
  search into each entry's victim logic, so substituting those nets alone
  left 1,578 sinks wrong in an earlier trial. Instead, every net computed from the 48
  ``entry_valid`` registers alone is taken as the empty side (562 nets), and
  its 141 pins that read one entry take that entry seen valid below the
  threshold, one AND2 or NAND2 per entry and polarity. The same holds for any
  value of ``entry_zero``, since ``reusable`` already ANDs ``entry_valid``.
  This left 1,417 sinks wrong, at 113 cells.
- Of the 509 pins that read one entry in cells that also read other state,
  83 improved the simulated result when rewired alone (three rounds), which
  left 913 sinks wrong. Trying every subset of the pins of a cell together
  with the mixed cells that feed it (381 clusters of up to six pins) improved
  none. Splitting each of these cells, with a copy whose pins of one entry
  see it valid below the threshold and each load of the cell tried on the
  copy, moved two loads and left the 913 sinks wrong.
- The stall: ``unpinned && threshold_on`` is built (49 cells, most of them
  the copy of ``unpinned``), and the ten base nets whose gating by it helped
  most are gated, one at a time, which left 715 sinks wrong.
- Two pins of ``head_hit`` in the head check take ``head_pinned``, which
  left 678.

The generator's requests for these 678 sinks then added most of the cells.
Without a cofactor they took as the revision's part of a base net any
revision net with the same value wherever no sink differs. Of the 678 sinks,
320 are bits of ``entry_context``, 126 of ``entry_count``, 80 of the cache
channel's entries, 20 of ``ccr_data``, 18 of ``head_context`` and 17 of
``last_victim``::

    threshold: request round 1 for 678 sinks, 2730 cells added, {'built from the revision': 298,
      'driver rewired': 727, 'existing net': 52, 'driver copied': 122}
    threshold: 2543 cells added, 1403 removed, 0 sinks differ (1404 with the split)
    THRESHOLD SEARCH FAIL

The victim logic of 16 entries (0, 1, 3, 4, 5, 9, 12, 14, 18, 19, 20, 23, 29,
31, 32 and 39) stays wrong below the threshold. In entry 1, for example, the
enable ``_60074_`` reads the OA21 ``_54442_``, which reads entry 0's
``entry_valid`` beside the OR3 ``_54441_`` that reads ``any_empty``. Such a
cell seems to serve both sides of the victim choice through more than one
level of logic, since splitting single cells did not help. We did not trace
which side each of its inputs serves. The proof was not run on this patch,
since it is over the bound. The search is not a make rule, because it does
not reach a patch that the stage could take.

Structural patch
----------------

The searches above work net by net and cannot see why the victim logic is
wrong below the threshold. ``flow/eco/threshold_patch.py`` starts from the
RTL instead. The base chooses its victim from ``entry_valid`` and
``entry_zero`` alone, so the revision's choice is the base's choice seen
through primed registers::

    valid' = valid | !enough_empty        zero' = zero & valid

Below the threshold every entry reads as valid, so no empty entry is
taken, and only valid entries at count 0 are reusable. The base's own cells
then compute the revision's victim, victim_available and reuse, and the
patch leaves them in place.

The generator works in these steps, each checked by simulation against the
revision's netlist at every register, macro pin and port.

- The victim nets are found by their simulated values (the one-hot victim
  of each entry, victim_available, reuse and any_empty), 93 nets, and the
  607 cells behind them up to the registers are the victim logic.
- Those cells fall into three kinds by their values: searches over ranges
  of ``entry_valid`` (217), searches over ranges of reusable entries (104),
  and the cells that choose between them (286). A search over reusable
  entries needs no change, since valid' & zero' = valid & zero.
- Each pin of a choosing cell that reads an entry's register takes the
  primed literal, one AND, NAND, OR or NOR per entry and polarity. Each
  pin that reads a range of ``entry_valid`` takes the range seen full below
  the threshold, one cell per range (93 pins, 33 cells). The release
  context's select outside the cone, on its way to the cache channel, does
  the same.
- ``any_empty`` becomes ``take_empty`` in the two cells that make it: the
  OR3 takes the enable as an OA31, and the NOR3 of its complement becomes
  an OA31 with an inverter. The longest search of the tracker thus gains at
  most one cell.
- The stall of a new context with no entry holds only at threshold 0. Each
  base cell that ORs !victim_available into cannot-allocate gets a copy, an
  AO221 beside a NAND3 that gives victim_available itself. Its loads move to
  the copy where the simulated result improves (22 loads, those of the
  stall), and the allocation keeps the base cell.
- The head check reads ``head_pinned`` (two pins).
- Primed literals that the simulated result does not need go back to
  their registers (34 of 121). A proof that then fails teaches the patterns
  the case, and the patch is built again.
- The generator's requests, new registers and sweep of the partition's ECO
  finish the rest: 17 sinks of the ring's and the settings' read-back of
  the threshold, the window and one ``entry_valid``.

ABC's ``cec`` then proves the patched netlist equivalent to the revision at
all 12,103 registers, macro pins and ports. The first builds failed that
proof at ring ``write_data[11]`` and ``[12]``, whose request had taken a
base net that matched only on the simulated patterns, and at cases of the
dropped literals. Each failure added its counterexample to the patterns
(seven in all), and ``make top-rev-patch REV=eco2`` now starts from the
learned patterns and passes on its first build::

    cells added 290, removed 41, rewired 182, patterns learned 0
        51 victim choice sees the entry valid below the threshold
        42 function of 17 changed sinks (...)
        36 victim choice sees count 0 of valid entries only
        34 range of entry_valid seen full below the threshold
        19 enough_empty of the revision
         7 a new context with no entry passes unpinned above threshold 0
         3 any_empty of the base becomes take_empty
    proof: the patched netlist is equivalent to the revision at 12103 points by ABC's cec
    PATCH PASS

The 290 cells include the 21 new registers and their next-state logic.
The 41 removed base cells are the two that made ``any_empty`` and 39 that
drive nothing after the patch.

ECO stage on the routed top
---------------------------

``make top-rev-eco REV=eco2`` runs ``flow/visor_fcp/rev_patch.tcl`` on run
16's routed top in the flow variant ``eco2``: the patch, legalization of the
new cells only, repairs, an incremental global route and a detailed route
of the changed nets, the extraction, and a second repair and route where
the extraction misses timing. Every base cell is locked around the placer,
and a base cell that a repair widened into its neighbour keeps its
footprint and takes only the faster threshold voltage. Four trials ran, at
8 and then 10 threads. The first three were stopped once their cause was
read, and each fix went into the next.

===  ====================================  ===========  ===========  ====================  ===========
run  patch and stage                       setup        setup after  cells added, resized  setup on the
                                           before       repair at    (threshold swaps)     extraction
                                           repair       placement
===  ====================================  ===========  ===========  ====================  ===========
30   every entry pin of the victim logic   -422.7 ps    not run      326 by the patch      not routed
     primed (326 cells)
31   choosing cells only, any_empty's      -289.7 ps    -3.5 ps      415, 33 (36)          -143.7 ps
     cells take the enable (327)
32   literals dropped (290), rewired base  -232.4 ps    -10.0 ps     363, 14 (100)         -55.8 ps
     nets re-estimated, slew to the limit
33   strong primed cells among their       -374.9 ps    -2.5 ps      382, 9 (59)           -45.0 ps
     loads
===  ====================================  ===========  ===========  ====================  ===========

- Run 30 primed every pin, and its worst path ran from ``pin_threshold``
  through the five cells of ``enough_empty`` and one AND2 driving 92
  primed literals (149 ps) into the tracker's longest search. The
  ``enough_empty`` compare arrives about 300 ps after the entry registers,
  so no primed cell may stand on that search. Run 31 primes only the
  choosing cells and the ranges they read, and gives ``any_empty`` the
  enable where it is made.
- Run 31's repairs at placement came to 448 bounded cells, 40 of them
  buffers on base nets under the old 20% slew margin. Its extraction read
  -143.7 ps where the placement estimate had read -3.5 ps: the base nets
  whose pins the patch had changed kept their old, shorter extraction in
  the repair, and the OAI31xp67 that made !take_empty drove its long net at
  118 ps of slew. Run 32 estimates those nets from placement (328 nets),
  repairs slew and capacitance to the limits alone, makes !take_empty from
  an OA31 and an inverter, and drops the primed literals that the result
  does not need.
- Run 32's extraction read -55.8 ps at ``ccr_data[1]``: a primed literal,
  an xp5 NAND placed at the mean of everything its register's net touches,
  drove a long wire at 188 ps of slew. The repair on the extraction reached
  -12.7 ps at three endpoints after 69 resizes and 11 buffers and was
  stopped. Run 33 gives the primed literals and ranges strong SLVT cells
  and places each among its own loads.

- Run 33 ran through. Its placement read -2.5 ps after 359 cells, its
  first extraction -69.6 ps, and its repair on the extraction added 23
  cells and resized 9 before the second route. The final extraction reads
  -45.0 ps of setup at SS at ``ccr_data[1]`` and -1.6 ps of hold at FF::

      rev_patch: final cells added 382, resized 9, threshold swapped 59, moved 0, removed 43, nets rerouted 792

  The worst path still starts at a threshold register. ``pin_threshold[0]``
  hangs on a clock leaf that arrives at 481.7 ps, 16 ps after the
  ``entry_valid`` registers, the five cells of ``enough_empty`` and its
  buffer tree take 230 ps, and the primed literal that it reaches joins the
  release context's select about 300 ps after the entry registers would.
  The release select from there to ``ccr_data`` is the base's, which had
  1.0 ps to spare.

``make top-rev-count REV=eco2`` counts the routed revision against run 16::

    change        logic  physical  counted
    added           382       613      382
    removed          43       408
    moved             0         0        0
    resized           9       336        9
    swapped          59       133
    counted   added + moved + resized of logic = 391, bound 400
    ECO COUNT PASS

The stage routes clean (0 markers after each route), and the frozen check
of sign-off passes with the 21 new registers and the 43 removed base cells
as exceptions. Run 33's primed NANDs and NORs are x1p5 cells, which the
top's flow lists as don't-use. The route took them without a marker, but the
next run should take the x2 cells instead.

The next step is to take ``enough_empty`` off the tracker's paths: a
register for it, loaded one cycle ahead from the next count and the next
threshold, in the revision's RTL, and the new registers on the tracker's
own clock leaves. That changes the revision, and its bench, coverage and
mutants run again.

Sign-off of run 33
------------------

``signoff run signoff/visor_fcp_eco2.toml -j 10 --record`` on run 33's
database ends ``SIGNOFF FAIL``. Bench, coverage, mutants, gate-level
simulation, frozen tree and placement, IR drop, clocks, constraints and
the electrical rules pass. Eight checks fail::

    FAIL  crossings    fail unlisted/func: 60 crossings with no [[crossing]] entry:
                         u_ring.g_node[1].u_node.out_valid (ring_clk) to u_ring.g_node[2].u_node.stored[9] (clk), ...
    FAIL  slack        fail setup/func/SS: -0.04503 ns (at least 0), u_control.pin_threshold[0]$_SDFFE_PN0P_/QN
                         to u_order.u_cache_channel.ccr_data[1]$_DFFE_PP_/D; 127 of 20332 endpoints miss, by 2.173 ns in all
    FAIL  equiv        fail registers: 76 of 8709 registers' next states differ from the synthesised netlist
                       fail clocks: 6 of 8672 registers' clocks and edges differ from the synthesised netlist
                       fail macros: 3 of 3242 macro inputs differ from the synthesised netlist
    FAIL  rtl          fail registers: 3 of 9393 registers' next states differ from the RTL:
                         u_control.ins_sweep, u_control.intake_enable, u_control.update_enable
                       fail clocks: 6 of 9354 registers' clocks and edges differ from the RTL
    FAIL  lvs          fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
    FAIL  routing      16 of 21 rule items fail, 11,177 Min_Area markers on M2 among them
    FAIL  drc          2 of 9 items passed: gds/wires as in lvs, rule/M2.S.6 563, rule/M3.S.6 3514, ...
    FAIL  levels       fail fcp_bank: no run of its own has judged this GDS
    SIGNOFF FAIL visor_fcp_eco2 (not signed off): 21 passed; failed: equiv, rtl, crossings, routing, drc, lvs, slack, levels

What these show:

- The generator hangs each new register on the clock leaf of the nearest
  base register, whatever its clock. The six stored bits 13:8 of ring node
  2 belong to ``ring_clk`` and landed on ``clk`` leaves, which equivalence,
  the RTL match and the crossings all report. The partition has one clock,
  so eco1 did not meet this.
- The control's state machine has eight registers without names, numbered
  as synthesis made them (``_87441_`` to ``_87448_`` in the base,
  ``_88047_`` to ``_88054_`` in the revision). The generator and its proof
  pair them by rank, sign-off pairs only three of them, and the RTL match
  finds three of the control's outputs wrong. The pairing by rank is
  therefore not a safe assumption here, and the ABC proof of the patch rests
  on it. We did not trace which pairs differ.
- The setup miss is the arrival of ``enough_empty`` described above. Hold
  passes with +4.2 ps.
- The level check of sign-off asks for a run of the partition that judged
  its GDS, and this build holds none; the base's run 15 judged the same GDS
  in its own build.
- The router reported no marker after either route, but sign-off's routing
  check and the layout deck find thousands in the spine where the stage rerouted 792 nets, and
  five wires are missing from the GDS. We have not read them yet.

The project's own checks on run 33: ``make top-rev-check REV=eco2``
passes (0 of 12,151 sinks differ from the revision's netlist, with the
control's registers paired by rank), ``make rev-scan-top REV=eco2`` passes
the shift simulation, and ``make rev-top-level-check REV=eco2`` fails on the
top's utilization alone (48.12% against 48.0%, base 47.89%). Flat timing of
eco2 was not run.

Checks of the tools
-------------------

``make top-rev-check-case REV=eco2`` runs the final-database check on the
routed base, which must fail, and it did::

    check: 1789 sinks differ, 21 missing, 12151 compared
    PATCH CHECK FAIL
    top-rev-check-case: the check failed on the routed base, as it should

Function of the revision
------------------------

The eco2 bench, coverage and mutants ran with ``signoff run
signoff/visor_fcp_eco2.toml --only lock,design,bench,mutants -j 1`` and
``--only lock,design,bench,coverage -j 2``. The mutants had not run on this
revision before::

    PASS  bench        16 of 16 items passed, 271 s
    PASS  mutants      2 of 2 items passed, 1385 s
    PASS  coverage     3 of 3 items passed, 54 s
    figures: bench_lookup_mlps=1062.2 bench_pin_latency_cycles=11

All 30 mutants were caught, and 19 of 20 in control logic. The survivor
inverts ``u_settings.u_settings_sink.capture`` in the settings handshake,
which the base design shares.

======================  =============  ============
figure                  base (run 16)  eco2
======================  =============  ============
``lookup_mlps``         1,062.2        1,062.2
``pin_latency_cycles``  11             11
setup at SS (ps)        +1.0           -45.0 (run 33)
hold at FF (ps)         +3.6           +4.2 (run 33)
======================  =============  ============

Registered threshold compare (run 37)
-------------------------------------

Run 33's sign-off asked for four changes, and run 37 takes all of them.

- The revision registers its threshold compare. ``enough_empty`` is now a
  flop loaded from the count and the threshold of the next cycle, with the
  allocation of an empty entry as the last term of its next state, and an
  assertion ties it to ``empty_entries >= pin_threshold`` in every cycle
  (``eco/eco2/rtl.patch``). The revision's function at its ports is
  unchanged. The bench with coverage passes (16 of 16 runs, 100% of lines
  and 99.7% of branches) and so do the mutants (all caught, 19 of 20 in
  control logic, the same survivor as before). The bench fails, as it
  must, on the assertion when the register resets to 0 and when its next
  state leaves out the allocation term.
- ``make top-rev-synth`` names the unnamed registers of the recoded state
  machines after the base's (``flow/eco/name_states.py``). The search from
  the pairing by rank found no swap with fewer differing bits. The
  control's two registers match exactly under it, and the window's six
  match wherever ``head_pinned`` equals ``head_hit``, as a separate
  simulation with those registers held equal showed. Every later step and
  sign-off now pair them by name.
- The generator hangs each new register on the leaf of the nearest base
  register with the same clock root. The ring's six stored bits now take
  ``clknet_leaf_6_ring_clk``, and the 16 other registers ``clk`` leaves.
- The primed NANDs and NORs are x2 cells, since x1p5 is on the top's
  don't-use list.

The generator finds the polarity of the new register from the revision
itself, as the output at which the revision's tracker matches the base's
(0 differing bits at output 0, 16,828 at output 1). Its first form read the
kit flop's QN output as the register's value, inverted the threshold, and
so added 27 differing sinks when the literals were primed, on a trial
against run 34's placed top. Without learned patterns, the trials dropped
all 121 primed literals, because the weighted values never reached the
states in which they matter.

``make top-rev-diff REV=eco2`` learned its 40 patterns again (24 minutes)
and fails as before (pending row). With them the patch passes on the routed
base of run 34::

    cells added 319, removed 41, rewired 184, patterns learned 5
        51 victim choice sees the entry valid below the threshold
        42 function of 17 changed sinks (...)
        41 next state of new register u_order.u_window.lookup_write_data[27]
        36 victim choice sees count 0 of valid entries only
        34 range of entry_valid seen full below the threshold
        10 next state of new register u_order.u_pin_tracker.enough_empty
    proof: the patched netlist is equivalent to the revision at 12104 points by ABC's cec
    PATCH PASS

The option ``--victim-patterns`` adds patterns that make each entry the
lowest empty or reusable one below the threshold. On the placed base it
dropped as many literals as the learned patterns alone (39 of 121), so
``make`` does not use it.

``make top-rev-gds REV=eco2 THREADS=3 ROUTE_THREADS=3`` then took the patch
onto run 34's routed top. Registering the compare took most of the miss
off the placement: the patch read -155.7 ps before its repair, where run 33
read -374.9 ps, and its repair at placement reached -0.8 ps with 380 cells
added, 7 resized and 20 swapped in threshold::

    rev_patch: 429 of 429 rewired base nets left out of the base's extraction
    rev_patch: worst setup slack -155.7 ps, hold -4.3 ps before timing repair
    rev_patch: patch cells added 380, resized 7, threshold swapped 20, moved 0, removed 43, nets rerouted 855
    rev_patch: 0 nets left in violation markers

The first extraction after the route read -41.5 ps at SS (207 endpoints,
-2.30 ns in all) and a top utilization of 48.1%. The threshold registers
are off the worst paths now. They run from the entry registers through the
primed literals into the base's allocation paths, ``ccr_data[1]`` (-41.5
ps), ``entry_context[19][*]`` (-30.8 ps) and the cache channel's entries
(-30.2 ps), which had 1.0 ps to spare in the base. Each primed literal is
one cell in series on those paths.

The repair on that extraction then stopped the stage::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_order.u_pin_tracker.entry_zero[27]$_SDFFE_PP0P_/QN' and net '_00665_'
      at grid (252225, 58425): found route to 2 pins, expected 3

``_00665_`` is a base net whose pins the patch changed, and its global
route holds one pin fewer than the net. Run 33 passed the same step. Run
37 has no final database, so it has no sign-off, count or check, and the
fixes for the clocks, the state registers and the don't-use cells are not
yet judged by sign-off.

==================================  ==============  ==============
figure                              run 33          run 37
==================================  ==============  ==============
patch cells                         290             319
setup before the repair             -374.9 ps       -155.7 ps
setup at placement after repair     -2.5 ps         -0.8 ps
cells added at placement            359             380, 7 resized
setup on the first extraction       -69.6 ps        -41.5 ps
worst path starts at                pin_threshold   entry registers
routed result                       -45.0 ps        stopped (RSZ-0074)
==================================  ==============  ==============

Not run
-------

- Sign-off, flat timing, the count, the level check, the chain trace and
  the shift simulation of run 37, whose stage stopped in its repair on the
  extraction.
- The next run needs the repair on the extraction to rebuild the global
  routes of the nets that the patch changed, and a way to win back the
  cell that each primed literal puts on the base's allocation paths.
