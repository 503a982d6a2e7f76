Runs
====

One row for each run that decided something. Slacks are at the slow corner
(setup) and the fast corner (hold), with 5% OCV and the specification's
uncertainty. Before the clock tree they use ideal clocks, so hold there is
before repair.

====  =========  ======================  ========  ===========  =========  ========  =====  ===========  ======
run   level      stage reached           WNS (ps)  TNS (ps)     hold (ps)  overflow  DRC    area (um2)   record
====  =========  ======================  ========  ===========  =========  ========  =====  ===========  ======
1     fcp_bank   synthesis, WAYS 1 to 3                                                     2,296-2,930  01
2a    fcp_bank   placement               -0.1      -0.1         -5.5       0                3,909        02
2b    fcp_bank   placement               +30.0     0            -6.4                        3,905        02
3a    fcp_bank   clock tree (trial)      -35.0     -891.5       +6.0                                     03
3b    fcp_bank   routed, signed off      -2.7      -8.4         +7.6       0         0      4,136        03
3c    fcp_bank   rebuilt, signed off     -3.1                   +0.9       0         0                   06
3d    fcp_bank   ECO, SIGNOFF PASS       +22.5     0            +6.4       0         0      4,134        07
4a    visor_fcp  placement, 32.84 spine  -152.2    -131,139     -13.6                                    04
4b    visor_fcp  placement, 40.4 spine   -2.6      -19.2        -16.0      10,160                        04
4c    visor_fcp  placement, 42.56 spine  +2.2      0            -15.1                       6,500        04
4d    visor_fcp  placement with scan     -1.4      -3.3         -10.8      25                 7,170        04
4e    visor_fcp  placement, 43.64 spine  -2.1      -8.6         -11.2                         7,167        04
5     visor_fcp  bench, mutants, proofs                                                                  05
6a    visor_fcp  global route, stopped   +0.1      0            +8.6       ~12,000                         08
6b    visor_fcp  global route, stopped   -4.2      -4.2         +9.9       7,005                           08
6c    visor_fcp  global route, stopped   -8.9      -182.1       +9.3       2,064                           08
6d    visor_fcp  placement, failed                                                                       08
6e    visor_fcp  global route (trial)    -9.5      -399.8       -6.7       112                             08
7a    visor_fcp  routed, full sign-off   -68.2     -32,480      -29.3      0         0      7,537        09
8     visor_fcp  rebuilt, full sign-off  -54.5     -12,990      -7.9       0         0      7,366        10
9a    visor_fcp  placement, M6 2.7 um    -474.1    -424,185     -14.7                       7,640        11
9     visor_fcp  global route, stopped   -12.2     -91.3        -6.9       56               7,388        11
10    visor_fcp  global route, stopped   -11.8     -25.3        +4.0       248              7,394        12
11    visor_fcp  ECO, full sign-off      -59.5     -8,852       +6.9       0         0      7,428        12
12    fcp_bank   4th ECO, sign-off open  +26.6     0            -0.7       0         0      4,165        13
13    visor_fcp  global route, stopped   -20.9                  +4.0       2,790                7,978        13
14    visor_fcp  ECO, not signed off     -20.3     -546         -14.1      0         0      7,986        13
15    fcp_bank   5th ECO, SIGNOFF PASS   +24.4     0            +2.4       0         0      4,175        14
16    visor_fcp  2nd ECO, SIGNOFF PASS   +1.0      0            +3.6       0         0      7,922        14
17    fcp_bank   eco1 ECO, cell moved    +10.7     0            +5.6       0         0                   15
18    fcp_bank   eco1 ECO, equiv fails   +10.2     0            +5.1       0         0      4,191        15
19    visor_fcp  eco1, no cell changed   +1.0      0            +3.6       0                7,922        15
20    visor_fcp  eco2 patch, stopped                                                                     16
21    visor_fcp  eco2 patch 4,248 cells                                                                  16
22    visor_fcp  eco2 patch 3,080 cells                                                                  16
23    visor_fcp  eco2 bench, mutants                                                                     16
24    visor_fcp  eco2 patch 2,543 cells                                                                  16
25    both       make signoff, clean     +1.0      0            +3.6       0         0      7,922        17
26    fcp_bank   eco1 patch, copies                                                                  15
27    fcp_bank   eco1 ECO, setup fails   -135.6    -6,053       +5.4       0         0      4,192        15
28    fcp_bank   eco1 ECO, SIGNOFF OPEN  +37.8     0            +5.2       0         0      4,193        15
30    visor_fcp  eco2 ECO, stopped       -422.7                                                          16
31    visor_fcp  eco2 ECO, stopped       -143.7                                                          16
32    visor_fcp  eco2 ECO, stopped       -55.8                                                           16
33    visor_fcp  eco2 ECO, sign-off      -45.0     -2,173       +4.2       0         fails  7,964        16
34    both       make signoff, new host  +1.0      0            +3.6       0         0      7,922        17
35    fcp_bank   eco1 ECO, leaf spacing  -142.2    -522         +4.0       0         0      4,193        18
36    fcp_bank   eco1 ECO, local nets    -122.0    -401                    0         0                   18
37    visor_fcp  eco2 ECO, stopped       -41.5     -2,299                                     8,067        16
38    fcp_bank   eco1 ECO, SIGNOFF PASS  +46.0     0            +4.8       0         0      4,194        19
39    visor_fcp  eco2 ECO, sign-off      -19.5     -182                    0                8,067        19
40    visor_fcp  eco1, SIGNOFF PASS      +1.0      0            +3.6       0         0      7,922        19
41    visor_fcp  eco2 ECO, stopped                                                               20
42    visor_fcp  eco2 ECO, sign-off      -9.7      -10.4        +4.2       0         0      8,067        20
43    visor_fcp  eco2 ECO, on estimate   -15.3     -84.7                   0                             20
44    visor_fcp  eco2 ECO, SIGNOFF PASS  +2.2      0            +4.0       0         0      8,068        20
45    fcp_bank   rebuilt, SIGNOFF PASS   +24.4     0            +2.4       0         0      4,175        21
46    visor_fcp  mended RTL, sign-off    -12.6     -171.5       -0.2       0         387    7,836        21
47    visor_fcp  reroute, SIGNOFF PASS   +3.4      0            +0.4       0         109    7,853        22
48    visor_fcp  flush mend, sign-off    +4.9      0            +6.7       0         131    7,965        23
49    visor_fcp  -nofsm, SIGNOFF PASS    +6.2      0            +5.9       0         0      7,848        24
50a   fcp_bank   make signoff, PASS      +24.4     0            +2.4       0         0      4,175        25
50b   visor_fcp  make signoff, PASS      +6.2      0            +5.9       0         0      7,848        25
50c   visor_fcp  eco2 ECO, SIGNOFF PASS  +3.5      0            +5.8       0         0      7,888        25
====  =========  ======================  ========  ===========  =========  ========  =====  ===========  ======

Cell areas leave out the memories (8,427 um2 in a partition, 843 um2 at the
top) and the partitions. Run 3b is the partition's first full ``signoff run``,
and its failing items are listed by class in record 03. Run 3d is the
partition's ECO and its passing sign-off run, whose figures stand in
``runs/signoff.csv``. For runs 6a to 6c the slacks are those after the clock
tree and its repair, with estimated parasitics, and the overflow is the
global route's count of gcells over capacity when the run stopped (6a after
15 extra iterations, 6b after 5, 6c after 10). Run 7a's slacks come from its
full ``signoff run`` on the routed top, and its DRC count from the detailed
router. Run 8 is the top rebuilt from synthesis on the frozen RTL, with its
slacks from its full ``signoff run`` and its area from ``make top-level-check``.
Run 9's slacks and area are the flow's after the clock tree, with the hold
budget at the context-cache inputs 20 ps tighter than sign-off's.
Run 10's slacks and area are the flow's after the clock tree, and its
overflow the global route's after ten iterations. Run 11's slacks come from
its full ``signoff run`` after the first ECO, its area from
``make top-level-check``, and its DRC count from the detailed router.


Run 12 is the partition at its closure outline, with the slacks of its full
``signoff run`` after the fourth ECO. Run 13's slacks are the flow's after
the tree, and its overflow the global route's after 20 iterations. Run 14's
slacks are the flow's extraction of the routed top before its ECO, and its
area the flow's figure before the ECO.
Run 15 is the partition's fifth ECO on run 12's routed database, and run 16
the top rebuilt from synthesis on run 15's views, with its second ECO. Both
give ``SIGNOFF PASS``, and their slacks, areas and DRC counts come from
those full ``signoff run`` results.
Runs 17 and 18 are the eco1 ECO stage on run 15's database. Run 17's slacks
are the flow's extraction, and its DRC count that of sign-off's routing
check, since its router reported 264 markers on shapes that the database no
longer held; it moved one base cell. Run 18's slacks, area and DRC count come
from its full ``signoff run``, which fails on equivalence alone. Run 19 is
the top of eco1, run 16's routed top on run 18's views with no cell changed.
Its setup slack is that of flat timing, its hold that of its sign-off run's
slack check, and its area run 16's. Its full ``signoff run`` passes 28
checks and fails on its level check, which reads the partition's failed
run, and on its record check, since it ran without ``--record``.

Runs 20 to 22 and 24 are the patch generator on the eco2 revision against
run 16's routed top: the grouped search, stopped after 45 groups, the greedy
searches by net and by function, whose patches added 4,248 and 3,080 cells
against the bound of 400 and failed their proofs, and the search from
substitutions read from the RTL change, whose patch added 2,543 cells. No
eco2 database was routed. Run 23 is the eco2 bench, coverage and mutants,
which pass.

Runs 30 to 33 are the structural patch of eco2 (``make top-rev-patch
REV=eco2``, 326, 327, 290 and 290 cells, each proved equivalent to the
revision by ABC) and the ECO stage on run 16's routed top. Runs 30 to 32
were stopped once their cause was read: the first before its repair, on
the estimate, the other two on the extraction after their first route. Run 33
routed with 391 counted cells of the 400 allowed, and its sign-off fails on
setup, equivalence, the RTL match, crossings, routing, DRC, LVS and the
level check (record 16).

Run 25 is ``make signoff`` from a clean clone of commit 4bcea32 at 8 threads
and 8 jobs. It rebuilt both levels from the committed files into the same
final netlists as runs 15 and 16, byte for byte, and its slacks are those of
its top ``signoff run``, equal to run 16's.

Run 26 is the eco1 patch with the revision's own cones for the six
registers that run 18's equivalence left undecided, checked by sign-off's
equivalence on the patched database before routing. Runs 27 and 28 are the
ECO stage with that patch, and their slacks, areas and DRC counts come from
their full ``signoff run``. Run 27 failed on setup and slew, and run 28,
whose repair estimated the rewired base nets, is open on one clock pin.

Runs 35 and 36 are the eco1 ECO stage on run 34's partition with the nets
near the slowest clock leaf spaced, their slacks from their ``signoff run``
(run 36's stopped after its setup and slew checks failed). Run 37 is the
eco2 patch with the registered threshold compare on run 34's top, stopped
by its repair on the first extraction, whose slacks and area it shows.

Run 38 is the eco1 ECO stage with the patch's new loads of long base nets
moved to their buffers' inputs, and run 40 the top of eco1 on its views.
Both slacks, areas and DRC counts come from their full ``signoff run``.
Run 39 is the eco2 ECO stage with the same change and threshold swaps on
its first extraction, and its slacks and area are the stage's after the
swaps.

Runs 41 to 44 are the eco2 ECO stage with the extraction in a session of
its own (record 20). Run 41 stopped when its script was edited during the
run. Run 42 moved eight buffers beside weak drivers chosen on the placement
estimate, and its slacks come from a ``signoff run`` in a work folder of its
own, which failed there only on its level and record checks, since that
folder held no sign-off run of the partition. Run 43 chose on the estimate
with new buffers too, and its slacks and area are the stage's after the
swaps. Run 44 chose on the extraction and routed again, and its slacks,
area and DRC count come from its full ``signoff run``.

Run 34 is ``make signoff`` at commit a6814a1 on a replaced build machine
with an empty build folder, and its slacks are those of its top ``signoff
run``, equal to run 16's.

Runs 45 to 47 are on the mended RTL (record 21 and 22). Run 45 is the
partition rebuilt from an empty build folder, with the figures of its full
``signoff run``. Run 46 is the top from synthesis, whose slacks, area and
DRC count come from its full ``signoff run`` and its router. Run 47 keeps
run 46's placement and tree and redoes its routes and closure ECO, and its
slacks and area come from its full ``signoff run``. The DRC columns of
runs 46 and 47 give the markers that the ECO's router held after a failed
attempt, which sign-off's DRC did not read.

Run 48 is the top from synthesis on the RTL of commit d372318, which mends
the flush behind a bank out of credits (record 23). Its slacks and area come
from its full ``signoff run``, which fails on the ``rtl`` and ``levels``
checks, and its DRC count, like those of runs 46 and 47, from the ECO's
router.

Run 49 is the top from synthesis on the same RTL with Yosys's FSM recoding
off (record 24). Its slacks and area come from its full ``signoff run``,
which passes, and its ECO's router ended with no marker.

Run 50 is ``make signoff`` from a clean clone of commit 1df7f19 with an
empty build folder (record 25). Run 50a is its partition and 50b its top,
which reproduce runs 45 and 49, and 50c its ``eco2`` top. Their slacks and
areas come from the full ``signoff run`` of each, whose DRC passed.

Revisions
---------

Each revision's sign-off runs, the commit whose files built their databases,
and the ECO's count of added, moved and resized instances by level
(``make eco-count``, bound 400).

========  =========  ====  =======  ============================  ==========
revision  level      run   commit   ``signoff run``               ECO count
========  =========  ====  =======  ============================  ==========
base      fcp_bank   15    c81bcc5  SIGNOFF PASS
base      visor_fcp  16    c81bcc5  SIGNOFF PASS
base      both       25    4bcea32  SIGNOFF PASS at both levels
base      both       34    a6814a1  SIGNOFF PASS at both levels
base      visor_fcp  47    aced8c8  SIGNOFF PASS
base      visor_fcp  49    f252440  SIGNOFF PASS
base      both       50    1df7f19  SIGNOFF PASS at both levels
eco1      fcp_bank   18    b88a9ce  SIGNOFF FAIL on equiv         136
eco1      fcp_bank   28    f1afb29  SIGNOFF OPEN on a clock pin   152
eco1      fcp_bank   35    a2186af  SIGNOFF FAIL, slack and slew  152
eco1      fcp_bank   36    02e889b  stopped, slack and slew       152
eco1      fcp_bank   38    49b9c66  SIGNOFF PASS                  156
eco1      fcp_bank   45    aced8c8  SIGNOFF PASS                  156
eco1      fcp_bank   50    1df7f19  SIGNOFF PASS                  156
eco1      visor_fcp  19    3d6e5eb  SIGNOFF FAIL on levels        0
eco1      visor_fcp  40    3ea66a3  SIGNOFF PASS                  0
eco1      visor_fcp  47    aced8c8  SIGNOFF PASS                  0
eco1      visor_fcp  49    f252440  SIGNOFF PASS, second run      0
eco1      visor_fcp  50    1df7f19  SIGNOFF PASS                  0
eco2      fcp_bank   15    c81bcc5  the base's run                0
eco2      visor_fcp  33    81867b9  SIGNOFF FAIL, eight checks     391
eco2      visor_fcp  37    8979114  none, stage stopped
eco2      visor_fcp  39    3ea66a3  SIGNOFF FAIL, four open       390
eco2      visor_fcp  44    ee93da2  SIGNOFF PASS                  397
eco2      fcp_bank   50    1df7f19  the base's run                0
eco2      visor_fcp  50    1df7f19  SIGNOFF PASS                  346
========  =========  ====  =======  ============================  ==========

The base's own closure ECOs are not counted against the bound, since they
are not functional changes. The eco2 partition is the base partition, so its
sign-off is run 15's.
