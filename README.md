# Visor-FCP

Visor-FCP is the receive flow-context prefetch engine of a 400GbE DPU. It takes
one packet header per cycle at 1.0625 GHz, looks up the flow's context in a
hashed two-way table spread over four bank partitions, pins that context in the
context cache ahead of processing, and hands every descriptor to processing in
arrival order. The block is built on ASAP7 as four hardened copies of the bank
partition `fcp_bank` and the top `visor_fcp`, with 27 SRAM macros.

![routed fcp_bank](runs/fcp_bank_routed.png)

*The routed partition (run 3b): six table memories in three slice pairs along
the north edge, the port column on the west edge.*

The design is **not signed off**. The partition is routed and has had one full
`signoff` run, with the failures listed below. The top is placed on the
partition's views. The top's clock tree and routing, its full `signoff` run and
RTL freeze are the next work.

## Targets and results

Run numbers refer to `runs/runs.rst`; the figures were made on the commits
named there.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate | at least 1,060 M lookups/s | 1,062.2 (8.4% new pins) | 5, bench `test=workload` |
| pin latency | at most 12 cycles | 11 (12 behind a release) | 5, bench `test=latency` |
| core clock, partition | 941 ps at SS with OCV | setup -3.1 ps routed, hold +0.9 ps | 3c |
| core clock, top | 941 ps at SS with OCV | setup -2.1 ps placed, ideal clock | 4e |
| utilization, partition | 46% | 44.7% routed | 3b |
| utilization, top | 48% | 47.5% placed with a 43.64 um spine | 4e |
| outline | 2:1 | 2.0 (516.2 x 258.1 um) | 4e |
| channel between partition rows | at most 12 um | 11.74 um | 4e |
| routing layers | partitions M1-M6, top M1-M7 | partition routed within M1-M6 | 3b |
| SLVT share | at most 32% | partition 12.6%, top 8.7% | 2b, 4e |
| static IR drop | 0.6% partition, 2.4% top | partition VSS 0.348%, VDD 0.221%; top not run | 3c |
| scan chains | at most 800 flops | partition 8 chains of at most 645, top 16 of at most 527 | 2b, 4e |
| instances | about 24,000 per partition, 18,000 top | 29,603 placed per partition, 51,770 top | 3b, 4e |
| mutants | 85% and 70% | top 30/30 and 19/20, partition 90% and 95% | 5, 3c |
| coverage | 90% lines and branches | 100% and 100% | 5 |

## What is open

- Partition sign-off (run 3c, record 06): setup misses by 3.1 ps on three
  endpoints of the lookup queue head, and one net of 100 loads breaks the
  slew limit (29 pins at FF, worst 331 ps). IR, scan buffers, mutants and the
  partition's gate-level runs now pass. Hold is +0.9 ps at FF.
- The top's gate-level runs will fail from random starts, because assertions
  in the partition's RTL sample its registered reset before a reset has
  reached it while the partition runs as RTL under the top.
- The top's spine is 43.64 um instead of the plan's 32 um, since the top's
  cells are about 2.5 times the estimate (review case C10). This change of the
  floorplan has had no review of its own.
- The top's flow loses the flop-named crossing exceptions after the scan swap,
  so its own repair chases false paths between `clk` and `ring_clk`.
- The seed does not change which keys collide, since the CRC is linear in its
  start value (review case C6).
- The partition's `rsp_parity_error` flag is registered at the top but read
  by nothing.
- Not run yet: the top's clock tree, routing and full `signoff` run, flat
  timing across both levels (`scripts/flat_timing.tcl` is written), the scan
  shift simulation, the top's IR drop, and the two functional changes.

`signoff/pending` lists the open sign-off items with their figures. The
design review table is `doc/design_review.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level bench and the memory models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the four-state reset check and its planted fault |
| `formal/` | SymbiYosys proof of the pin tracker |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks per level, and make rules |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplans, flat timing, CI steps) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and layout pictures |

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
| `make ci` | the test command: everything CI runs, 22 minutes at 8 threads on a clean clone |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | `signoff` design and bench checks at the top, all twelve runs |
| `make mutants`, `make coverage` | the bench against drawn mutants, and its coverage |
| `make formal`, `make formal-full` | the pin tracker's proof at 16 and at 48 entries |
| `make xcheck`, `make xcheck-fault` | the four-state reset check, and the same check on a planted fault |
| `make bank-place`, `make top-place` | each level through detailed placement |
| `make bank-views` | the partition to GDS, with LEF, Liberty per corner, netlist, SPEF and SDC |
| `make bank-floorplan-check`, `make top-check` | the floorplan and scan checks of each placed level |
| `make bank-early`, `make top-early` | `signoff run --early` on each placed level |
| `make top-trial-floorplan` | the top's floorplan on views of the placed partition, as CI runs it |

Every stage keys its stamp on a hash of its inputs, so a fresh checkout
rebuilds only what changed. `THREADS` sets the thread count of every flow step
(default 4, 8 for the partition's detailed route). The partition takes about
90 minutes to GDS at these counts, and its full `signoff` run about 25.

## Test command

`make ci`, which `.ci/run` calls on a clean clone. It runs `signoff lock`,
lint, the model's self-test, the check of the generated cases, the tracker's
proof, the four-state reset check and its fault, `signoff run` with lock,
design, bench, coverage and mutants at the top, and the partition's flow
through placement with its floorplan check, its planted bad floorplan and
`signoff run --early`, then the top's floorplan on the placed partition's
views with its check and `signoff run --early`. It closes with a line
`N passed, N failed`.
