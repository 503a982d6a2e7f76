Bench, mutants, coverage and proofs
===================================

The bench has twelve runs (``design.json``), written from the interface note.
All twelve pass on the RTL of this record's commit, in about 2.7 s of
simulation together.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 98 (control): rtl/fcp_handshake_sink.sv:31: capture inverted
   figures: bench_lookup_mlps=1062.2 bench_pin_latency_cycles=11

The workload measures headers 2,000 to 9,999 (7,999 headers in 8,000 cycles)
with about 8.4% of headers starting a new pin.

What the bench found
--------------------

* The tracker first reused entries at count 0 ahead of empty ones. In
  ``test=update_split`` 48 contexts then cost 711 pins and 670 releases. The
  tracker now takes an empty entry first (review case C3).
* The pin latency was 12 cycles, and 13 for a pin that follows a release. A
  response for the next slot now bypasses its empty queue, which gives 11 and
  12 (C8).
* A ``SEED`` written after a ring reset was lost while the core still held an
  older setting, because the settings sink acknowledged the old word (C7,
  ``test=seed_ring_reset`` phase 3). The sink no longer acknowledges a word
  whose request fell.
* ``PARITY_ERRORS`` stopped counting a way-0 error once way 1 held a valid
  entry (``test=parity``), and ``upd_ready`` dropped for a cycle with a single
  insert waiting (``test=update_split``). Both were fixed in the RTL of the
  trial netlist.

=======================================  ===========  ===========  =========
figure                                   first run    now          bar
=======================================  ===========  ===========  =========
mutants at the top, all modules          29 of 30     30 of 30     26 of 30
mutants at the top, control logic        14 of 20     19 of 20     14 of 20
mutants of the partition, all modules    15 of 30     27 of 30     26 of 30
mutants of the partition, control        11 of 20     19 of 20     14 of 20
line coverage at the top                 not run      100% (720)   90%
branch coverage at the top               not run      100% (300)   90%
pin latency (cycles)                     12           11           12
lookup rate (M lookups/s)                1062.1       1062.2       1060
=======================================  ===========  ===========  =========

The five LRU survivors of the first run at the top were caught by LRU checks
under the interface's rule for an idle bank. The partition's first mutant run
used a bench list of two runs only. The survivors that remain:

* Survivor 98 at the top inverts the capture condition of the settings sink, so
  it loads its word in every cycle but the capture. The source holds the word
  from request to acknowledge, so only a ring reset while a word waits in the
  crossing could show it, and the interface does not say what happens to that
  word.
* Survivors 3, 21 and 34 of the partition sit in its lookup request queue,
  which lookups only ever bypass in the base design.
* Survivor 107 of the partition sticks ``rsp_parity_error``. The top registers
  that flag but never reads it, so no top port shows it. This is a weakness of
  the top, listed in the README.

The pin tracker's proof (``make formal``) passes by k-induction at 16 entries
in 24 s, and at the built 48 entries in 1,226 s (``make formal-full``). The
four-state reset check (``make xcheck``) passes with 727 core and 85 ring
edges checked, and fails on the planted missing reset of ``dsc_valid``.

Not run: gate-level simulation at the top. The partition's assertions sample
their registered reset, which holds its random start value for the first two
edges, so they fire from a random start while the bank runs as RTL under the
top's netlist. Qualifying them by the partition's reset port is the fix.
