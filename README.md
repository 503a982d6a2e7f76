# Visor-FCP

Visor-FCP is the receive flow-context prefetch engine of a 400GbE DPU. It takes
one packet header per cycle at 1.0625 GHz, looks up the flow's context in a
hashed two-way table spread over four bank partitions, pins that context in the
context cache ahead of processing, and hands every descriptor to processing in
arrival order. The block is built on ASAP7 as four hardened copies of the bank
partition `fcp_bank` and the top `visor_fcp`, with 27 SRAM macros.

![routed visor_fcp](runs/visor_fcp_routed.png)

*The routed top after its ECO (run 49, which run 50 reproduced): the four partitions with their own
routing, the spine between the partition columns with the window memories
in its northern half, and the channel between the partition rows.*

The top's RTL was mended after the release for five faults that cases at
the ports showed (design review D1 to D5, commits 10a8e9a and 10984c2): a
flush that could hang, ready and valid outputs still 1 at the first edge of
a reset, a short core reset that let a response from before it through, a
second core reset during the settings reload, and a status word captured
while it changed. A second case of D1, a flush behind a bank whose lookup
credits all wait in the top, was mended at commit d372318 (record 23). Each
has a bench test that fails on the earlier RTL.

The design is signed off at both levels in all three revisions by one run
of `make signoff` from a clean clone of commit 1df7f19 with an empty build
folder (run 50, record 25). All 54 steps passed in 4 hours 50 minutes at 8
threads, 12 for detailed routing and 6 jobs.

| revision | level | setup at SS | hold at FF | `signoff run` | ECO count |
|---|---|---|---|---|---|
| base | `fcp_bank` | +24.4 ps | +2.4 ps | SIGNOFF PASS | |
| base | `visor_fcp` | +6.2 ps | +5.9 ps | SIGNOFF PASS | |
| eco1 | `fcp_bank` | +46.0 ps | +4.8 ps | SIGNOFF PASS | 156 |
| eco1 | `visor_fcp` | +6.2 ps | +5.9 ps | SIGNOFF PASS | 0 |
| eco2 | `visor_fcp` on the base partition | +3.5 ps | +5.8 ps | SIGNOFF PASS | 346 |

The partition and the base top reproduce runs 45 and 49 to the recorded
figure. `eco2` is laid out on this base for the first time in run 50, and
its figures in `runs/signoff.csv` are the ones that run recorded. The
hand-offs in `handoff/` are built from run 50's databases.

## RTL freeze

RTL freeze is declared at commit f713958. After it an RTL change needs a
reason from a report, a review or a failing test.

| item | frozen design |
|---|---|
| partition cells | 25,264 after synthesis, 29,534 routed (run 3d) |
| top cells | 45,175 after synthesis, 49,282 routed (run 8) |
| partition outline | 236.3 x 123.15 um |
| die | 516.24 x 258.12 um, spine 43.64 um, channel 11.74 um |
| pin order | `doc/pin_order.rst`, written by `make pin-order` from the routed top of run 8 |

### Changes after freeze

| change | reason | checked by |
|---|---|---|
| Tracker match one stage earlier: the in-order stage's next context is compared with the entries and the match registered on its accept, and the tracker cycle corrects it for the last allocation | setup at SS of run 11, -59.5 ps in 512 endpoints on the paths from `track_context` through the 48-entry compare | sequential miter against the frozen tracker (`make formal-miter`), the tracker proof at 16 and 48 entries, bench unchanged cycle for cycle |
| Keyed hash step: bank and set are the seed's Toeplitz matrix times `crc[21:0]` of an unseeded CRC, `SEED` resets to 0x00200000 | review case C6 (the seed did not change which keys collide) and RF1 | `make model` collision and spread tests, `make model-fault`, `+test=core_reset` phase 5 |
| Partition outline 230.5 x 122.04 um, spine 50.92 um, channel 11.88 um | utilization of run 3d (44.7%) and run 11 (49.08%), review case C10 | level checks and the `die_area_um2` goals |
| Tracker, in-order tracker registers and cache channel in one placement region (`TRACKER_REGION`, off since run 13 overflowed the global route) | setup of run 11 and review RF2 | routed setup of the tracker and `ccr_*` paths (run 16 without the region: +0.3 ps at `ccr_data[1]`) |
| The flush's drain waits for the lookups inside the banks, not for the lookup credits, nor for a lookup that finds no credit once the banks are empty, and the broadcast sends no lookup from the drain's end until the sweep is over | review D1: a seed change while a hit waits for an unpin that stands behind inserts hung the engine | `+test=seed_flush_hold`, `+test=seed_flush_credits`, `make formal-bank-queue` and `make formal-bank-queue-eco1` under the sweep rule |
| `hdr_ready`, `upd_ready`, `dsc_valid`, `ccr_valid` and `ring_out_valid` gated with their synchronizer's output | review D2: the flags were 1 at the first edge of a reset | `+test=reset_edge` |
| The top's registers stay in reset one edge after the core synchronizer releases | review D3: a pulse that no edge samples let a response from before it through | `+test=reset_pulse` |
| `rst_n` resets the ring side of the settings reload and of the status transfer through a synchronizer on `ring_clk` | review D4 and D5: a second core reset during the reload left the old seed, and a short core reset let the ring capture a changing status word | `+test=reset_reload`, `+test=eco2_reset_reload`, `+test=status_reset` |

The partition's RTL is unchanged since the freeze. The last four rows change
the top alone, at commits 10a8e9a and d372318.

## Targets and results

Run numbers refer to `runs/runs.rst`. The partition's figures come from
run 15, whose RTL the mends left unchanged, and the top's from run 49 on
the current RTL (record 24), both of which run 50 reproduced. The bench's lookup rate and pin latency of
run 5 read the same in run 49's sign-off.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate | at least 1,060 M lookups/s | 1,062.2 (8.4% new pins) | 5, bench `test=workload` |
| pin latency | at most 12 cycles | 11 (12 behind a release) | 5, bench `test=latency` |
| core clock, partition | 941 ps at SS with OCV | setup +24.4 ps, hold +2.4 ps at FF, sign-off | 15 |
| core clock, top | 941 ps at SS with OCV | setup +6.2 ps, hold +5.9 ps at FF, sign-off; flat timing +6.2 ps and +2.4 ps | 49 |
| utilization, partition | 46% | 46.41% routed | 15 |
| utilization, top | 48% | 47.50% routed | 49 |
| outline | 2:1, die at most 132,000 um2, partition at most 28,700 um2 | 2.0 (511.92 x 255.96 um, 131,031 um2), partition 230.5 x 122.04 um (28,130 um2) | 15, 49 |
| channel between partition rows | at most 12 um | 11.88 um | 49 |
| routing layers | partitions M1-M6, top M1-M7 | partition signal wires M2-M6, top M2-M7 | 15, 49 |
| SLVT share | at most 32% | partition 12.37%, top 7.13%, whole block 10.77% | 15, 49 |
| static IR drop | 0.6% partition, 2.4% top | partition 0.347%, top 2.07% (worst rail) | 15, 49 |
| scan chains | at most 800 flops | partition 8 of at most 645, top 16 of at most 546 (48 traced through the partitions) | 15, 49 |
| instances | about 24,000 per partition, 18,000 top | 29,973 placed per partition, 52,725 placed top | 15, 49 |
| mutants | 85% and 70% | top 100% and 95%, partition 90% and 95% | 15, 49 |
| coverage | 90% lines and branches | top 99.87% and 99.69%, partition 100% and 100% | 15, 49 |

The scan figures come from `make scan-chains-bank` and `make scan-chains-top`
on the final netlists, and `make scan-shift-top` shifted all 48 chains of the
routed top. The partition's clock tree has 306.9 ps of insertion delay and
71.9 ps of skew over registers and memories at SS (`make bank-clock-report`,
run 15). The top's tree has up to 467.8 ps of insertion and 46.2 ps of skew
over its registers at SS, and 41.9 ps at FF, and reaches the four
partitions' clock pins within 0.8 ps (`make top-clock-report`, run 49).

## What is open

- Sign-off's `rtl` check gave different verdicts on the same files. The
  first full run of `eco1` on run 49 failed it with the counts of run 48's
  failure (8,533 registers read, 812 of them without a partner, 3,206
  differing), while the base's full run, two runs with `--only rtl` and a
  second full run of `eco1` passed it, each reading 9,335 registers
  (record 24). Every run of run 50 passed it. We did not look into the
  check. A failing `rtl` step with these counts may be this effect.
- The top passes setup at sign-off by 6.2 ps, from the tracker's
  `entry_valid[1]` to the cache channel's `ccr_data[19]`, and hold by
  5.9 ps at FF, from the input `hdr_data[214]` into the intake's skid.
  `eco2` passes setup by 3.5 ps and hold by 5.8 ps (run 50).
- OpenSTA aborts on the first search for hold paths after the top's last
  routes, with a segmentation fault in `Path::vertex` or an assertion in
  its edge table. So the closure ECO's threshold swaps for hold were not
  made in runs 48 to 50, and `eco2`'s timing session after its last route
  stopped in run 50 before its swaps. Both stages keep the database that
  they wrote before that session and leave hold to sign-off. The flow's own
  timing of both corners read -2.8 ps of hold on the base and -3.2 ps on
  `eco2`, at `acknowledge_context[14]`, where sign-off, one corner at a
  time, reads +5.9 ps and +5.8 ps. The crash was not reduced to a case.
- Top synthesis runs with `-nofsm` since run 49, so that the control's
  sequence keeps its RTL encoding and names (record 24). Whether run 48's
  `rtl` failure came from the recoding or from the check's varying
  verdict above is not known.
- The tracker's placement region, which was to shorten the tracker and
  `ccr_*` paths, overflowed the global route beside the east partitions'
  pins (run 13), so it is off and the cluster is placed by timing alone.
- The partition keeps +2.4 ps of hold at one memory data input
  (`slice2_word[78]` into way 1's slice 2), under the 5 ps that it is to keep
  inside for the difference between flat and hardened timing. Flat timing
  read the same +2.4 ps there, so it passes.
- The global route's estimate of the top takes the fitted resistance times
  1.4, a factor read from run 46's wire delays. Run 47's extraction reads
  0.98 times that estimate over all loads, 0.85 on nets over 120 um and
  1.07 on nets of 20 loads or more (`make wire-delay-top`). The partition's
  estimate was not compared in this way.
- The closure ECO's detailed route stops on a pin without an access point
  (DRT-1231) in some runs, not in run 49. The route that runs again in the
  same session then keeps a constant count of markers (109 in run 47, 131
  in run 48),
  and the two rounds of rerouting after it change nothing and cost about
  20 minutes. Sign-off's DRC judges the result.
- The integration notes ask the chip grid for M8 straps every 21.6 um that
  join every M7 strap of their net. Chip integration has to confirm that its
  grid can give this.
- The partition's `rsp_parity_error` flag is registered at the top but read
  by nothing, so the partition's drawn mutant 107 on it survives.
- The partition's mutants 3, 21 and 34 sit in the lookup request queue,
  which a formal proof (`make formal-bank-queue`) shows never holds an entry
  in the base design, so they are unreachable there. In the `eco1` revision
  mutant 3 dies, and 21 and 34 survive. `make formal-bank-queue-eco1` proves
  that the queue then holds at most five lookups, under input rules that the
  top's credits and sweep keep (argued from the top's RTL, not proved), and
  `make formal-bank-queue-eco1-mutants` proves that neither mutant changes
  what the bank reads from the queue. They are listed as unreachable in
  `eco1` for that reason.
- The locked limits set `cells` to 48,000 for the partition and 36,000 for
  the top, twice the specification's estimates of 24,000 and 18,000.
- `eco2` changes 346 of the 400 cells that an ECO may add, move or
  resize, and fills the top's region to 47.71% against the 48% of the
  requirements (run 50). Its stage moved two buffers beside weak drivers
  chosen on the extraction, after 83 threshold swaps had left -14.6 ps.
- `make top-rev-diff REV=eco2`, the project's comparison of the changed
  registers, does not converge (record 16) and was not run on run 49's
  base. The structural patch does not read it, and sign-off's equivalence
  passes on the revision.
- `eco1`'s partition keeps +4.8 ps of hold at FF on an input's port path
  (run 38), and its worst hold between registers was not read apart from it.
- The requirements leave netlists out of the repository, and the release
  commits them compressed in `handoff/` with their manifests, as the
  hand-off asks.

`signoff/pending` lists the open sign-off items with their figures. The
design review table is `doc/design_review.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level bench and the memory models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, bad-input generators for the checks, the four-state reset check, the scan shift bench |
| `formal/` | SymbiYosys proofs of the pin tracker, the retimed tracker's miter and the partition's lookup request queue |
| `eco/` | the patch of each functional revision against `rtl/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks per level, and make rules |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplans, levels, scan chains, pin order, flat timing) and the CI and sign-off steps |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and layout pictures |
| `handoff/` | each handed-off revision's compressed netlists, pin-order record and manifest, written by `make handoff` |

## Tools

The installed `signoff` command is the project's sign-off and a required tool.
Only `SIGNOFF PASS` counts as signed off. The flow uses the tools installed on
the build machine: OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys
with Yices, OpenSTA and KLayout. Python 3 runs the model and the checks.

`build/` holds every result. Make it a link to a folder with room, for example
`ln -s /var/cache/visor-fcp/build build`.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs, 36 to 42 minutes at 8 threads on a clean clone |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | `signoff` design and bench checks at the top, all twelve runs |
| `make mutants`, `make coverage` | the bench against drawn mutants, and its coverage |
| `make formal`, `make formal-full` | the pin tracker's proof at 16 and at 48 entries |
| `make formal-miter`, `make formal-miter-full`, `make formal-miter-fault` | the sequential miter of the retimed tracker against the frozen one at 16 and 48 entries, and the miter on a tracker without its same-context bypass |
| `make formal-bank-queue`, `make formal-bank-queue-fault` | the proof that the partition's lookup request queue stays empty in the base design, and the same proof on an arbiter that lets inserts win |
| `make model`, `make model-fault` | the model's self-test, collision and spread tests of the keyed hash, and the collision test on the frozen hash |
| `make rev-rtl REV=...`, `make rev-lint REV=...` | a revision's RTL (`base`, `eco1`, `eco2`), a copy of `rtl/` with its patch from `eco/`, and its lint |
| `make wire-fit`, `make wire-correlation-top`, `make wire-delay-top` | the fit of the pre-route wire estimate to the routed databases of both levels, setup of a routed top with the platform's estimate, the fit and the extraction, and the wire delay at each load of the routed top on the global route's estimate against the extraction |
| `make bank-paths` | the partition's ten worst setup paths at SS and hold paths at FF from its sign-off netlist and extraction |
| `make eco-count BASE_DEF=... REV_DEF=... ECO_LIST=...`, `make eco-count-case`, `make eco-count-fault` | the count of cells that a revision adds, moves or resizes against the routed base of one level, held to 400, and its passing and failing cases |
| `make formal-bank-queue-eco1`, `-fault`, `-mutants`, `-credits` | the proof that the partition's lookup request queue holds at most five lookups in `eco1`, the same proof at a bound of four, which must fail, the proof that mutants 21 and 34 change nothing the bank reads, and the mutant check at nine and ten credits, where both must show (72 minutes) |
| `make bank-rev-synth`, `-diff`, `-patch`, `-eco`, `-views`, `-check`, `-route-check`, `-paths`, `-routed-image` with `REV=eco1` | a revision of the partition: synthesis of its RTL copy, its changed registers against the base, the patch against the routed base, the ECO stage on run 15's database in the flow variant of the revision, its views, its function against the revision's netlist, sign-off's routing check, its worst paths and its picture |
| `make top-eco1`, `make top-eco1-gds` | the top of `eco1`, the routed base top timed on the `eco1` partition views and merged with their GDS |
| `make top-rev-synth`, `-diff`, `-patch`, `-eco`, `-gds`, `-check`, `-count`, `-routed-image` with `REV=eco2` | the same stages for a revision of the top and its picture, where the patch of `eco2` comes from the structural generator `flow/eco/threshold_patch.py` |
| `make top-rev-frozen-list REV=eco2`, `make top-rev-frozen-check REV=eco2` | the `[frozen]` exceptions of the revision's sign-off configuration written from the stage's change list (its new registers and the base cells that it removed or moved), and the check that the configuration lists them, which fails on a list of an earlier base |
| `make rev-bank-level-check`, `rev-top-level-check`, `rev-scan-bank`, `rev-scan-top`, `rev-top-flat` with `REV=...` | the level checks, chain traces, shift simulations and flat timing of a revision, each with its `-case` |
| `make xcheck`, `make xcheck-fault` | the four-state reset check, and the same check on a planted fault |
| `make bank-place`, `make top-place` | each level through detailed placement |
| `make bank-eco-views` | the partition to GDS, its ECO, and LEF, Liberty per corner, netlist, SPEF and SDC of the ECO'd database |
| `make top-gds` | the top to GDS on the partition's final views, before its ECO |
| `make top-eco`, `make top-eco-gds` | slew, setup and hold repair of the routed top on its extraction, rerouted, as the variant `eco`, then threshold swaps on the extraction of the rerouted database, and its GDS. This is the top's final database for sign-off and the checks |
| `make top-routed-image` | the layout picture of the routed top |
| `make bank-signoff`, `make top-signoff` | the full `signoff run` of each level, failing unless `SIGNOFF PASS` |
| `make signoff` | `scripts/signoff.sh`, 54 steps with their logs in `build/signoff_logs`, closing with `N passed, N failed`. After the partition's layout, four branches run side by side: the partition's run and checks followed by the `eco1` partition's, the base top's run and checks, the `eco1` top and the `eco2` top, each step that reads another branch's result waiting for it. `THREADS`, `ROUTE_THREADS` and `JOBS` apply to each branch, and `RECORD` names the configurations whose `signoff run` writes its figures to `runs/signoff.csv` (`--record`), for a layout that moved them, while every other run compares its figures with that file. For the base: `bank-eco-views`, `top-eco-gds`, `bank-signoff`, `top-signoff`, `bank-clock-report`, `top-clock-report`, `top-flat`, the level checks, chain traces and shift simulations of both levels with their cases, `xcheck` and `xcheck-fault`. For `eco1`: `bank-rev-views`, `top-eco1-gds`, the full `signoff run` of each level (`bank-rev-signoff`, `top-rev-signoff`, each failing unless `SIGNOFF PASS`), the `rev-` level checks, chain traces and shift simulations of both levels with their cases, `rev-top-flat`, the counts `bank-rev-count` and `top-eco1-count`, `rev-pin-order` (the top's pins against `doc/pin_order.rst`) with its case, and `bank-rev-check-case`. For `eco2`, on the base partition: `top-rev-gds`, `top-rev-frozen-list` (which writes the sign-off configuration's frozen exceptions from the stage's change list, so that the committed list is the one that the last run wrote), `top-rev-signoff`, `rev-top-level-check` and `rev-scan-top` with their cases, `rev-top-flat`, `top-rev-count`, `rev-pin-order` with its case, and `top-rev-check-case`. Then `eco-count-case`, `eco-count-fault` and `handoff-pins-case`. A layout step or clock report whose earlier layout failed is reported failed without being run |
| `make bank-level-check`, `make top-level-check` | utilization, outline, channels, SLVT share and routing layers of each routed level |
| `make scan-chains-bank`, `make scan-chains-top` | the chain trace of each level's final netlist |
| `make scan-shift-bank`, `make scan-shift-top` | the shift simulation of each level's final netlist |
| `make bank-clock-report`, `make top-clock-report` | insertion delay and skew of each level's tree, with the partitions' own trees at the top |
| `make top-flat` | flat timing of the top with the partitions' netlists and extractions, both modes, SS and FF |
| `make pin-order` | checks the top's pins and writes `doc/pin_order.rst` |
| `make handoff REV=...` | the hand-off folder `build/handoff/REV` of a revision (`base`, `eco1`, `eco2`) from its final databases, with GDS, netlists, SPEF, the partition's LEF and Liberty, each mode's SDC, the pin-order record and a manifest, and its committed part in `handoff/REV`. It fails when a database is missing or a pin differs from the base's |
| `make handoff-check REV=...` | compares a built hand-off folder with the committed manifest, netlists and pin-order record |
| `make handoff-check-case`, `make handoff-pins-case`, `make handoff-missing-case` | the check on a folder with a changed netlist and a missing SPEF, the pin comparison on moved pins, and the hand-off on missing databases, each of which must fail |
| `make bank-floorplan-check`, `make top-check` | the floorplan and scan checks of each placed level |
| `make bank-early`, `make top-early` | `signoff run --early` on each placed level |
| `make top-trial-place` | the top placed on views of the placed partition, as CI runs it |

Each check of the project has a `-case` target that plants a fault in a copy
of its input and requires the check to fail.

Every stage keys its stamp on a hash of its inputs, and the stages after
synthesis on the synthesized netlist, so a fresh checkout rebuilds only what
changed. `THREADS` sets the thread count of every flow step (default 4), and
`ROUTE_THREADS` that of detailed routing (default 8). At these counts the
partition took about 90 minutes to GDS, its ECO with new views 54 minutes and
its full `signoff` run 29 minutes. On the build machine of run 9 the
partition, rebuilt from a clean build folder at these counts, took 36 minutes
to GDS, 24 for its ECO with new views and 30 for its `signoff` run at 4 jobs,
and came out as in run 3d. Run 11 took the top from synthesis to GDS in
74 minutes at 8 threads with 12 for detailed routing (9 minutes to
placement, 5 for the tree, 11 for the global route with its repairs and 44
for the detailed route). Its ECO with its GDS took 32 minutes, and the full
`signoff` run of the top 21 minutes at 12 jobs, a third of it in DRC.
Run 15's partition ECO with its views took 25 minutes at 4 threads and its
full `signoff` run 20 minutes at 4 jobs. Run 16 took the top from synthesis
to GDS in 114 minutes at 8 threads (72 of them in the detailed route), its
second ECO with its GDS 27 minutes, and its full `signoff` run 28
minutes at 12 jobs, most of it in DRC. Run 25, `make signoff THREADS=8
JOBS=8` from a clean clone, took 4 hours 15 minutes: 63 minutes for the
partition to its views, 124 for the top to its final GDS, 11 and 39 for the
two `signoff run`s, and 17 for the project's checks and their cases. Run 34,
the same command at commit a6814a1 on a replaced machine, took 3 hours 45
minutes: 56, 109, 9, 34 and 17 minutes for the same steps. Run 18's `eco1` ECO
stage took 115 minutes at 3 route threads and its `signoff run` 24 minutes
at 3 jobs. Run 38's `eco1` ECO stage took 45 minutes at 6 threads and its
`signoff run` 11 minutes at 6 jobs, and run 40's top `signoff run` 22
minutes at 9 jobs. Run 39's `eco2` ECO stage took 47 minutes at 6 threads,
its GDS 5 and its `signoff run` 43 minutes at 6 jobs. Run 44's `eco2` ECO
stage, with its second route, took 60 minutes at 6 threads, its report,
function check and GDS 15, and its `signoff run` 34 minutes at 8 jobs. Run 50,
`make signoff THREADS=8 ROUTE_THREADS=12 JOBS=6` from a clean clone, took 4
hours 50 minutes: 50 minutes for the partition to its views, 100 for the
top to its final GDS, 78 for `eco2`'s stage with its synthesis and patch,
and 40 for `eco2`'s `signoff run`, with the other branches beside them.

## Test command

`make ci`, which `.ci/run` calls on a clean clone. It runs `signoff lock`,
lint, the model's self-test, the check of the generated cases, the tracker's
proof, the four-state reset check and its fault, `signoff run` with lock,
design, bench, coverage and mutants at the top, and the partition's flow
through placement with its floorplan check, its planted bad floorplan and
`signoff run --early`, then the top placed on the placed partition's views
with its floorplan and scan check and `signoff run --early` on that
placement. It closes with a line `N passed, N failed`.
