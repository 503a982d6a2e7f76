Extraction in its own session and weak drivers (runs 41 to 44)
===============================================================

Run 39 left the eco2 top open on setup (-19.5 ps at SS), on 16 routing rule
items and 7 DRC items in the spine, and on four wires missing from its GDS.
This record covers the cause of the markers and four ECO stages of eco2 on
the same patch, runs 41 to 44.

Cause of the markers
--------------------

We compared the routed wires of ``_00024_`` and ``_00025_``, a pair that
sign-off named at 252.06, 51.47 um, between the base top and run 39. The
patch did not change their pins, and their paths are the same. In the base
each wire ends with the router's patch shapes, for example::

    NEW M3 ( 252117 51615 ) RECT ( -9 -23 9 0 )
    NEW M2 ( 252477 49635 ) RECT ( -23 -9 0 9 )

In run 39 the same wires are written as one path from pin to pin, with no
``RECT``. The stage's only step that touches every net is the in-session
``extract_parasitics`` before the threshold swaps. We read the base top's
database, ran ``extract_parasitics`` and wrote the DEF, and ``_00024_`` came
out exactly as in run 39. The extractor orders every wire of the block for
itself and drops the patch shapes, which the router had added for minimum
area and via enclosure. That gives the Min_Area markers on M2, the V1.M2.EN.2
enclosure markers and, by the changed shapes, the corner spacing markers.
The router's own last pass saw none, since it ran before the extraction.
The closure ECO and the partition's stage extract nothing in their session
and pass.

Fix
---

- The top's revision stage writes its routed database to a copy and runs
  ``extract_parasitics`` on it in a session of its own
  (``flow/visor_fcp/rev_extract.tcl``). The stage then reads the SPEF as
  before, and its own wires keep the router's shapes.
- Runs 42 and 43 also tried buffers beside weak drivers on the placement
  estimate, and run 44 on the extraction, as below.

Runs
----

Runs 42 to 44 ran side by side, each in its own checkout and its own copy
of the build folder. Run 44's databases were then copied into the main
build folder, whose stage keys match their files, before its ``signoff
run``. Run 41 stopped in its timing repair with a Tcl error, since its
script was edited while it ran. It gave no result.

Run 42 (6 threads) added one rule before routing. A base buffer that a cell
of the smallest drive (x1 or less) feeds over more than 30 um, on a path
under 40 ps on the estimate, moves next to that cell, within the bound. The
source was run 39's worst path, where an AOI21x1 drove 17.5 fF over 75 um to
``place8851`` at 190 ps of slew. In a trial on run 39's database and
sign-off extraction, with the placement estimate on the nets of the moved
cells, moving five such buffers took setup from -19.5 to -8.9 ps, and one
more buffer after ``_78110_`` took it to +0.2 ps. Run 42 moved eight buffers, the bound's last free cells, and routed
with no antenna round. Its ``signoff run`` passed routing, DRC and LVS,
failing only on the three pending rows that asked to be removed::

    FAIL  routing      6 of 7 items passed
          fail pending/rules/*: nothing fails under the pending row ...: remove the row
    FAIL  lvs          7 of 8 items passed
          fail pending/gds/wires: nothing fails under the pending row ...: remove the row
    FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row ...: remove the row

Setup came to -10.0 ps after the threshold swaps, at ``ccr_data[14]``,
whose path ends with an AOI21x1 driving five loads 22 um away.

Run 43 (3 threads) widened the rule to any weak driver whose loads all
stand 20 um or more away, with a new buffer beside it where its load is not
a lone base buffer. On the estimate it chose five new buffers and three
moves, and left out two of the five buffers of the trial. It ended at
-15.3 ps on exactly those paths (``ccr_data[3]``, ``ccr_data[16]``,
``entries[*][16]``).

Run 44 (6 threads) chooses on the extraction. After the first routed
extraction and the threshold swaps, the stage takes the weak drivers of the
failing paths, worst first, while two cells of the bound stay free, moves or
adds their buffers, legalizes only those cells, routes their nets again,
extracts once more in its own session and swaps again. The swap loop runs up
to ten rounds, since run 42's sixth round still gained 2.4 ps. Its first
extraction and swaps read as run 39's, -19.5 ps. Seven drivers qualified,
and all seven were taken::

    rev_patch: place8851 moves next to _78447_, -19.5 ps on the extraction
    rev_patch: place8844 moves next to _78675_, -19.1 ps on the extraction
    rev_patch: place8847 moves next to _78590_, -9.7 ps on the extraction
    rev_patch: place8858 moves next to _78020_, -9.0 ps on the extraction
    rev_patch: weak_buffer_0 drives _40387_ for _78103_, -2.8 ps on the extraction
    rev_patch: weak_buffer_1 drives _40394_ for _78110_, -2.8 ps on the extraction
    rev_patch: place8842 moves next to _78717_, -2.1 ps on the extraction
    rev_patch: swap round 1, 11 cells faster, setup 1.9 ps

The second route and extraction read -0.7 ps, and one round of 11 swaps
brought the stage to +1.9 ps at ``ccr_data[19]``. The stage took 60
minutes, its report, function check and GDS 15 more. ``make eco-count``
counts 385 added, 5 moved and 7 resized cells, 397 of 400, with 376
threshold swaps, and the function check passes on the final database
(``PATCH CHECK PASS``).

Its ``signoff run`` (8 jobs) passed every check that applies::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS visor_fcp_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS is +2.2 ps at ``ccr_data[19]`` and hold at FF +4.0 ps. Flat
timing with the partitions' netlists passes with +2.2 ps of setup and
+2.4 ps of hold in mode func, and +741.0 ps and +4.6 ps in mode shift. The
chain trace and the shift simulation of the top pass (48 chains, 1,322
cycles). The level check fails on utilization alone, at 48.14%. ``make
handoff REV=eco2`` was built from this run, and ``make top-rev-routed-image
REV=eco2`` drew ``runs/visor_fcp_eco2_routed_44.png``.

==============================  ============  ============  ============
figure                          run 39        run 42        run 44
==============================  ============  ============  ============
buffers beside weak drivers     none          8 moved       5 moved, 2 added
chosen on                                     estimate      extraction
setup on the first extraction   -33.9 ps      -29.4 ps      -33.9 ps
setup after the stage           -19.5 ps      -10.0 ps      +1.9 ps
setup in ``signoff run``        -19.5 ps      -9.7 ps       +2.2 ps
hold in ``signoff run``         +4.2 ps       +4.2 ps       +4.0 ps
routing rule items failing      16 of 21      0             0
DRC items failing               7 of 9        0             0
wires missing from the GDS      4             0             0
counted cells                   390           398           397
utilization (level check)       48.14%        48.14%        48.14%
==============================  ============  ============  ============

What failed or was not checked
------------------------------

- An allocation decision a cycle earlier in the revision's RTL, the step
  that record 19 named, was not built. Sign-off's equivalence compares the
  netlist with the RTL at every register, so a register that stands for
  ``take_empty`` would need the patched base logic to agree with the
  revision also in states that the count excludes, such as that register
  at 1 with every entry valid. The base's merged victim logic gives no such
  agreement by its structure, and the generator and the revision's RTL would
  both have to change. We reasoned this from the patch and did not try it.
- A trial that kept the base's NOR3 and added an OR2 with the register's
  inverted output in place of the primed OA31 and inverter read -27.0 ps on
  run 39's extraction, since the register's output then drove one more load.
- Run 44 keeps +2.2 ps of setup and three cells of the bound. Its stage
  read -2.6 ps of hold at FF on its own extraction, and the swap loop found
  no cell to slow within its setup floor. Sign-off read +4.0 ps there.
- Utilization stays over 48%. The patch adds 44.8 um2 of cells net, 8.0 um2
  of it in the 22 new registers, to a top region that the base fills to
  47.89%, which leaves 20 um2 under 48%. The buffers of run 44 keep or add
  area. No attempt was made to shrink the patch.
