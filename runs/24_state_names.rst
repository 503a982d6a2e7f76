Named state registers, and the top of run 49
============================================

Run 48's top passed sign-off's slack check but failed its ``rtl`` check on
3,206 registers (record 23). We took the control's recoded state machine
for the cause, turned Yosys's FSM recoding off and laid out the top again
from synthesis (run 49). The RTL did not change. Run 49 gives ``SIGNOFF
PASS``, but its ``eco1`` sign-off then showed that the ``rtl`` check's
verdict is not repeatable on the same files, so the recoding is not shown
to have been the cause.

Run 48's failure
----------------

Yosys's FSM pass extracts the control's four-state sequence
(``u_control.state``, two bits in the RTL) and encodes it anew. In run 47's
synthesized netlist, which we kept, it became four one-hot flops named
``u_control.state[0]`` to ``[3]``, and two flops that the sequence's
registered outputs feed were left without a name. Six more unnamed flops
copy the window's ``check_entry`` address for its memory. Run 48's netlist
held the same eight unnamed flops, driven by the same net numbers.

Run 48's ``rtl`` check reported 812 registers of the RTL and 130 of the
final netlist without a partner. On the RTL side these included the
control's ``drained``, ``ins_sweep``, ``intake_enable`` and
``update_enable``, and the registers that it found different included
``new_seed``, ``seed`` and ``sweep_seen``, all of which read the state.
Since commit d372318 the broadcast's lookup path reads the state too,
through ``lookup_stop``, and its differences reached the partitions'
``lk_valid`` and ``ins_valid`` inputs and from there most of the top. Run
47's top, with the same recoding, had passed the same check.

Change
------

The top's synthesis now runs with ``SYNTH_ARGS = -noabc -nofsm``
(``flow/visor_fcp/config.mk``), so every state machine keeps its RTL
encoding and its register names, and run 49's netlist holds
``u_control.state[1:0]``. The six address copies remain unnamed.
The check takes them as merged copies, and ``flow/eco/name_states.py``
still pairs them for the revisions by their next state and loads. We keep
the setting, since sign-off's help advises registers that keep their
names.

Before the layout we ran ``signoff run --only rtl`` on the synthesized
netlist of the new setting (its ``1_synth.odb``), in a scratch folder. It
passed in 297 s, with 45 of 31,354 compare points of the hash's bank and
set resting on 20,000 random cycles, and failed only on the pending row of
run 48, which then had nothing left to hold.

The check is not repeatable
---------------------------

The ``eco1`` top is the base top of run 49 on the ``eco1`` partition's
views, and its top-level RTL is the base's, since the ``eco1`` patch
changes only ``fcp_bank.sv`` and ``fcp_bank_arbiter.sv``, which are a
macro at this level. Its first full ``signoff run`` failed the ``rtl``
check with run 48's counts, to the register, while the base's full run had
passed it on the same netlist. We ran the check again with ``--only rtl``
on both configurations, and then the whole ``eco1`` run again, on the same
files. All three passed.

==============================  ============  ==========================
run of the ``rtl`` check        registers     result
==============================  ============  ==========================
run 48 base, full run           8,535         3,206 differ, 812 unpaired
run 49 synthesis, ``--only``    9,335         pass, 45 on random cycles
run 49 base, full run           9,335         pass, 44 on random cycles
run 49 eco1, first full run     8,533         3,206 differ, 812 unpaired
run 49 base, ``--only``         9,335         pass, 44 on random cycles
run 49 eco1, ``--only``         9,335         pass, 44 on random cycles
run 49 eco1, second full run    9,335         pass, 44 on random cycles
==============================  ============  ==========================

The failing runs read about 800 fewer registers, and their differences
follow from the registers left without a partner. We did not look into
the check itself. Run 48's failure may well have been the same effect,
and not the recoding. Any later ``rtl`` failure with these counts should be
read against this table, since a failing run of ``make signoff`` cannot
tell the two apart.

Run 49
------

Run 49 takes the top from synthesis to GDS on run 45's partition views, at
8 threads and 12 for the detailed route, in 2 hours. The global
route's repair ended at +25.0 ps of setup, its margin, and +2.3 ps of hold
at the cache acknowledge inputs, with no overflow. The detailed route took
53 minutes and ended with no violation.

The closure ECO started from +0.3 ps of setup and -17.5 ps of hold at SS
and -25.9 ps at FF on the extraction. It added 222 cells, resized 1 and
swapped 1, and its route ended clean in four passes, with no DRT-1231 this
time. The swap stage's extraction read setup met, so it made no setup
swap. Its hold pass crashed OpenSTA again (``Path::vertex``, signal 11), so
the setup-swapped database stands, with -2.8 ps of hold at
``acknowledge_context[14]`` on the flow's own timing of both corners.

.. code-block:: text

   ECO cells added 222, resized 1, threshold swapped 1, moved 0, removed 1, nets rerouted 451
   ECO route: 0 nets left in violation markers
   ECO threshold swaps on the extraction: 0 for setup
   ECO swap: the hold pass stopped (child killed: segmentation violation),
   so no hold swap was made and the setup-swapped database stands

Sign-off
--------

The full ``signoff run`` of the top took 60 minutes at 6 jobs, beside the
eco1 top's stage and sign-off, and gives ``SIGNOFF PASS``. Setup passes
by +6.2 ps at SS, from the tracker's ``entry_valid[1]`` to the cache
channel's ``ccr_data[19]``, and hold by +5.9 ps at FF, from the input
``hdr_data[214]`` to the intake's ``skid_key[214]``. The ``rtl`` check took
46 minutes and leaves 44 compare points of the insert hash's bank and set
to the random cycles.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 2737 s
   PASS  drc          3 of 3 items passed, 3597 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS visor_fcp: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

==========================  ==============  ==============
figure                      run 48          run 49
==========================  ==============  ==============
setup at SS, sign-off       +4.9 ps         +6.2 ps
hold at FF, sign-off        +6.7 ps         +5.9 ps
flat timing, func           +3.7, +2.4      +6.2, +2.4
flat timing, shift          +719.0, +6.6    +640.6, +6.6
utilization                 47.58%          47.50%
SLVT share, top / block     6.51/10.58      7.13/10.77
clock insertion, SS         491.3 ps        467.8 ps
register skew, SS / FF      76.3/65.1       46.2/41.9
partition clock pins, SS    3.7 ps          0.8 ps
sign-off verdict            FAIL            PASS
==========================  ==============  ==============

The flat timing, level check, chain trace, shift simulation and clock
report are ``make top-flat``, ``top-level-check``, ``scan-chains-top``,
``scan-shift-top`` and ``top-clock-report`` on run 49's final database, each
with its case where it has one, and all pass.

The partition did not change. Its sign-off runs were repeated on the
current tree, since each hashes the whole RTL: ``make bank-signoff`` gives
``SIGNOFF PASS`` (setup +24.4 ps, hold +2.4 ps) and ``make bank-rev-signoff
REV=eco1`` gives ``SIGNOFF PASS`` (setup +46.0 ps, hold +4.8 ps), as in
run 45.

Revisions
---------

``make top-eco1-gds`` made ``eco1`` on run 49 in 23 minutes, and its
second full ``signoff run`` gives ``SIGNOFF PASS`` (setup +6.2 ps at SS,
hold +5.9 ps at FF, the base's figures, since no path of the top changes).
``make rev-top-flat REV=eco1`` reads +6.2 ps and +8.0 ps in functional
mode, and the ``eco1`` level check, chain trace, shift simulation, count
(0 cells), pin order and their cases pass.

The ``eco2`` patch generator did not converge on run 49's base. Its
structural steps left 295 sinks differing and its requests added 836 to
891 cells a try. Two structures of this base were new to it. The
complement of ``any_empty`` comes from an AND2 of two NORs, for which the
general enable variant built the wrong function, so that
``victim_available`` read 1 with every entry valid. The stall reads the
room behind an OR with ``found``, one cell further back than the generator
looked. With both handled, the stall's loads tried again once the head
check settles, and entry 0's allocate pin gated by ``take_empty``, ``make
top-rev-patch REV=eco2`` gives ``PATCH PASS`` with 292 cells added and 40
removed, proved by ABC's ``cec`` at 12,118 points. Run 47's base still
passes, with 317 cells.

.. code-block:: text

   threshold: 13 sinks left for the requests
   cells added 292, removed 40, rewired 167, patterns learned 2
   PATCH PASS

The revision's stage (``make top-rev-gds REV=eco2``) then placed the patch
on run 49's routed top at 4 threads and 6 for its routes. Its first route
ended clean, and its extraction read -14.6 ps of setup, which 83
threshold swaps did not move, and -2.9 ps of hold, with 54 of the 400
changes left for buffers beside weak drivers. The stage moved two and
routed again, clean, and its own timing then read +3.0 ps of setup at SS
and -2.9 ps of hold at FF. The next path report crashed OpenSTA in
``Path::vertex`` (signal 11), the crash of the closure ECO's hold pass, so
the stage wrote no database and ``eco2`` has no layout on run 49 yet. The
stage's reports after its last route need the same guard as the swap
stage, a session of their own with the database written first.

.. code-block:: text

   rev_patch: 2 buffers moved and 0 added beside weak drivers, of 2
   candidates and 54 changes allowed
   rev_patch: 0 nets left in violation markers
   setup_wns_slow   3.0
   hold_wns_fast    -2.9
   Signal 11 received
   2# sta::Path::vertex(sta::StaState const*) const

Not done
--------

- ``eco2``'s stage on run 49, which the OpenSTA crash stopped before it
  wrote its database, and then its sign-off, checks, count and frozen
  exceptions (``make top-rev-frozen-list REV=eco2``).
- ``make signoff`` from a clean checkout, which is to build and sign off
  all three revisions in one run.
- The cause of the ``rtl`` check's varying verdict, which we take to lie
  in the check, since the same files gave both verdicts, and which we did
  not look into.
- The closure ECO's hold swaps, which the OpenSTA crash stopped again.
