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
4a    visor_fcp  placement, 32.84 spine  -152.2    -131,139     -13.6                                    04
4b    visor_fcp  placement, 40.4 spine   -2.6      -19.2        -16.0      10,160                        04
4c    visor_fcp  placement, 42.56 spine  +2.2      0            -15.1                       6,500        04
4d    visor_fcp  placement with scan     -1.4      -3.3         -10.8      25                 7,170        04
4e    visor_fcp  placement, 43.64 spine  -2.1      -8.6         -11.2                         7,167        04
5     visor_fcp  bench, mutants, proofs                                                                  05
====  =========  ======================  ========  ===========  =========  ========  =====  ===========  ======

Cell areas leave out the memories (8,427 um2 in a partition, 843 um2 at the
top) and the partitions. Run 3b is the partition's first full ``signoff run``,
and its failing items are listed by class in record 03.
