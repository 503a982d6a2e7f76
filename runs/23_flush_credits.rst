Flush behind a bank out of credits, and the top of run 48
=========================================================

A seed change could still hang the engine after the mend of review D1
(record 21), in a case that the interface note had described as a stop
until a core reset. We mended it in the top's RTL, laid out the top again
from synthesis (run 48) and made the revisions again on it. The
partition's RTL did not change, so its layout of run 45 stands.

Cause
-----

The case is a hit that waits in the in-order stage for an unpin, eight
lookups of one bank right behind it, and a ninth lookup of that bank in the
broadcast's skid register, waiting for a credit. The eight credits come
back only as the in-order stage pops the responses behind the stalled hit.
A seed write then starts a flush, which stops the insert queue's dequeue.
When processing offers three or more inserts ahead of its unpins, the
insert queue fills, ``upd_ready`` falls and the unpins wait behind the
inserts. The drain waited for the skid to empty, so it waited on the
unpin that the flush itself held back.

The mend of record 21 had removed the drain's wait for every lookup
credit, which was one path of the same loop. The skid was the other.

Fix
---

- The broadcast reports ``lookup_waiting`` when the skid holds a lookup
  with no credit for its bank. Once the banks hold no lookup, every missing
  credit is held by a response in the top, so the drain ends without that
  lookup and the headers held behind it (``rtl/fcp_control.sv``).
- From the drain's end until the sweep is over, ``lookup_stop`` keeps the
  broadcast from sending a lookup, since a credit may come back in that
  time. An assertion in ``rtl/fcp_broadcast.sv`` checks that no lookup
  reaches a bank while sends are stopped.
- The held lookups go to their banks after the flush, with the bank and set
  of either seed. The bank compares the whole key, so they can only miss or
  hit on their own key.

The partition sees the same sweep rule as before: no lookup from the
``ins_sweep`` pulse until its sweep ends. ``make formal-bank-queue`` and
``make formal-bank-queue-eco1`` were run again on the mended tree and pass.

Tests
-----

``+test=seed_flush_credits`` fills the tracker, stalls a hit, sends ten
misses of one other bank behind it and writes a new seed. Processing then
offers 3, 4 or 6 inserts ahead of the 48 unpins, 500 ns or 50 ns after the
frame, six rounds in all. Each round must take every update, release every
descriptor, end the flush and find the inserted keys under the new seed.
On commit 53683fd all six rounds stop in base and eco2, for example:

.. code-block:: text

   3 inserts 500 ns after the SEED frame: engine stopped after the SEED
   write, 0 of 48 unpins and 3 of 3 inserts taken and 0 of 11 descriptors
   behind the full tracker released in 4001 cycles

On the mended RTL all rounds pass in both revisions. With the updates at
50 ns the unpins wait behind the full insert queue until the flush ends,
and with them at 500 ns the flush is already over, so both orders occur.

Phase 3 of the case ``seed_ring_reset`` had relied on the old hold in the
drain. Its last two headers behind a stalled hit are now looked up after
the flush and miss, where the case wanted a hit. The case now allows either
outcome for the headers behind that hit, as the interface note does.

Run 48
------

Run 48 takes the top from synthesis to GDS on run 45's partition views,
at 8 threads and 12 for the detailed route. The global route's repair
ended at -17.9 ps, at the enable of the descriptor memory's read clock
gate (``u_descriptor_low.u_read_clock_gate``), on the scaled estimate of
record 22. The detailed route took 56 minutes and ended with no violation.

The closure ECO started from -20.7 ps of setup at the tracker's
``early_match`` registers and, on the flow's own timing, -21.7 ps of hold at
the cache acknowledge inputs into ``acknowledge_context``. It added 241
cells, resized 11 and swapped 7. Its route hit DRT-1231 on the scan enable
of ``u_broadcast.lk_key[122]`` and then held 131 markers, as in run 47.

The first attempt stopped in the round that reroutes the nets in those
markers: the marker report, read as a Tcl list, loses the backslashes of a
bus bit's escaped brackets, so ``findNet`` found no ``lk_key[258]`` and the
stage stopped on a NULL net. The round now puts the escapes back and counts
any name that it still does not find. In the second attempt, with the same
repairs, both rounds found all 82 nets and the count stayed at 131.

The swap stage's extraction read -21.1 ps at the same clock gate enables of
the descriptor memories, where the ECO's estimate had read them met, and
-2.4 ps of hold at FF. Nine rounds of setup swaps on 27 cells brought setup
to +3.6 ps. The hold pass then crashed OpenSTA, first in the same session
(an assertion on its edge table) and then in a fresh session on the swapped
database (a segmentation fault in ``Path::vertex`` on the first hold path
search). The stage now runs the hold pass in a session of its own and,
when that session stops, keeps the setup-swapped database, says so in its
log and leaves hold to sign-off. No hold swap was made in run 48.

.. code-block:: text

   ECO swap round 1: 3 cells faster, setup -14.8 ps
   ECO swap round 2: 6 cells faster, setup -2.6 ps
   ECO swap round 9: 2 cells faster, setup 3.6 ps
   ECO threshold swaps on the extraction: 27 for setup
   ECO swap: the hold pass stopped (child killed: segmentation violation),
   so no hold swap was made and the setup-swapped database stands

Sign-off of run 48
------------------

The full ``signoff run`` of the top took 60 minutes at 6 jobs, beside the
eco1 and eco2 stages, and ends in ``SIGNOFF FAIL`` on two checks. Its slack
check passes, and so do DRC, LVS, routing, power, IR drop, gate-level
simulation, mutants and the rest.

.. code-block:: text

   FAIL  rtl     fail registers: 3206 of 8535 registers' next states differ
                 from the RTL: u_broadcast.issue_valid,
                 u_broadcast.lookup_credits[0], ...
                 note: 812 registers of the RTL have no partner
                 note: 130 registers of the final netlist have no partner
   FAIL  levels  fail fcp_bank: build/signoff/fcp_bank/report.json says
                 PASS, but changed since: rtl/fcp_hash.sv, ...
   SIGNOFF FAIL visor_fcp (not signed off): 27 passed; failed: rtl, levels

The ``levels`` failure is expected: the partition's sign-off report hashes
the whole RTL, so the partition's run has to be repeated on its unchanged
database. The ``rtl`` failure is not understood. The ``equiv`` check, which
compares the synthesized netlist with the final one, passes, and the synthesis
stamp shows that the netlist comes from the committed RTL. Run 47's top, with
the same eight unnamed registers of the control's recoded state machine in
its synthesized netlist, passed the same check. Among the points that differ
are registers whose next state now reads the control's state through
``lookup_stop``, such as ``issue_valid`` and the lookup credits, but also
registers that the change does not reach, such as ``new_seed``. The same
run's gate-level simulation passes all twelve bench runs, the new flush test
included, on both the synthesized and the final netlist, so the bench sees
no difference in behaviour. A next-state compare that cannot pair the
recoded state registers would read differences in states that the design
never reaches, and the next step is to keep the control's state register
out of the recoding and synthesize again. We did not go further in this
run.

========================  ==========  ==========
figure                    run 47      run 48
========================  ==========  ==========
setup at SS, sign-off     +3.4 ps     +4.9 ps
hold at FF, sign-off      +0.4 ps     +6.7 ps
flat timing, func         +3.4, +2.4  +3.7, +2.4
flat timing, shift        +671.7      +719.0, +6.6
utilization               47.52%      47.58%
SLVT share, top / block   7.35/10.84  6.51/10.58
clock insertion, SS       453.3 ps    491.3 ps
register skew, SS / FF    55.6/38.4   76.3/65.1
partition clock pins      2.1 ps      3.7 ps
sign-off verdict          PASS        FAIL (rtl, levels)
========================  ==========  ==========

The flat timing, level check, chain trace, shift simulation and clock
report are ``make top-flat``, ``top-level-check``, ``scan-chains-top``,
``scan-shift-top`` and ``top-clock-report`` on run 48's final database.
The run's figures were not kept in ``runs/signoff.csv``, which holds those
of the last passing run.

Revisions
---------

``make top-eco1-gds`` made eco1 on run 48, and its top's sign-off run was
still running when this record was written. ``make top-rev-patch REV=eco2``
gives ``PATCH PASS`` on run 48's final base with 323 cells added, 53
removed and 2 learned patterns. The eco2 ECO stage was stopped in its
detailed route to give the sign-off runs the machine. Neither revision is
signed off on run 48.

Not done
--------

- The cause of the ``rtl`` failure, and the top's sign-off on run 48.
- The partition's sign-off runs again on the current tree.
- eco2's ECO stage, sign-off and checks on run 48, and eco1's checks.
- ``make signoff`` from a clean checkout, now in four branches.
