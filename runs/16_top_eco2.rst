Tracker threshold on the routed visor_fcp (eco2)
================================================

The second functional ECO takes the tracker threshold of the specification's
"Tracker threshold (eco2)" into the routed top of the base revision, the
second closure ECO's database of run 16. The partitions do not change in
this revision, so their base database and views serve. The change is meant
to be a scripted stage on the routed top with the clock tree and every
placed cell frozen, at most 400 instances added or moved.

This record covers the tools of the partition's ECO taken to the top, and
where they stopped. The revision has no routed database yet, so it is not
signed off.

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
setup at SS (ps)        +1.0           not routed
hold at FF (ps)         +3.6           not routed
======================  =============  ============

Not run
-------

- The ECO stage on the routed top (``make top-rev-eco REV=eco2``), its GDS,
  ``top-rev-check``, ``top-rev-count`` (``make eco-count``), the full
  ``signoff run signoff/visor_fcp_eco2.toml``, flat timing, the top's level
  check, the chain trace and the shift simulation, and the routed picture:
  each needs the revision's routed database, and no patch within the bound
  and proved equivalent exists. The ``[frozen]`` section of
  ``signoff/visor_fcp_eco2.toml`` has an empty except list until the stage
  names its new flops and removed cells.
- The stage script ``flow/visor_fcp/rev_patch.tcl`` has not run, so its
  repair on the extraction and its routing rounds are untried.
