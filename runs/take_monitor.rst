Take monitor: lost words around the regular slot and after a start
===================================================================

The take monitor of each chain's staging took an empty slot as regular only
when it was the first of its run, and the first empty slot after any start
as regular. A run of lost words that held the regular slot after its first
slot was therefore counted one word too many, and a lost word just after a
start or a restart was taken for the regular slot and never counted. Either
way the staging's index moved one sample away from the samples for good,
with no slip to bring it back (Bampton-SPC specification, Delay line and
staging, Take monitor and Lost words, give the rule that replaces it). The
same cause left the rate loop's count of the source one too high, so that the
loop moved the reference of every chain by a sample.

Commit 788e52f mends the rule in the sources, and with them in releases 1.2,
2.0 and 2.1 (``d16/rtl.patch`` and ``d21/rtl.patch`` carry the same monitor,
2.1's behind its clock gate). The same commit registers the value that the
delay line's assertion ``taken_word_loaded`` reads in releases 1.0 to 1.2,
as release 2.0 already did: the simulator of sign-off's bench gives ``$past``
inside a generate loop the first chain's value, so the assertion failed in
chains 1 to 3 when one chain's ``DELAY`` was written while the others took.

Staging bench
-------------

``make bench-staging`` (``tb/spc_staging_tb.sv``, commit 1caac41) judges the
pairing of every output with its reference sample from the words that the
bench sends and drops, with no model of the take monitor: each word carries
its number, and the output shows the reference sample that its take
presented. The same bench ran on the sources of 1caac41 and of 788e52f.

.. list-table:: Staging bench, before and after the change
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - sources of 1caac41
     - sources of 788e52f
   * - ``run_hold``
     - FAIL: word 634 took the reference one sample after its own;
       ``LOST`` rose by 14 for 13 lost words
     - PASS, ``LOST`` +13
   * - ``receive_reset``
     - FAIL: word 744 took the reference one sample after its own
     - PASS, all 6 resets held the regular slot in their run
   * - ``source``
     - FAIL: chains 1 to 3 moved 12.3 ns (3 samples) against their own
       samples, with a slip each
     - PASS, moved 0.022 ns
   * - ``restart``
     - FAIL: word 1966 took the reference one sample before its own
     - PASS
   * - ``enable``
     - FAIL: outputs one sample behind up to 138 slots after the start
     - PASS, index corrected 56 slots after the start in both rounds
   * - ``delay_write``
     - FAIL: ``taken_word_loaded`` failed in ``gen_stage[1]``
     - PASS

On the copies of 788e52f (``STAGING_TREE=build/eco12/src``, ``d16/src`` and
``d21/src``) all six runs pass. On the copies of 1caac41, ``delay_write``
fails on the 1.2 copy and passes on 2.0 and 2.1, whose assertions already
read registers of their own.

The other benches, on 788e52f: ``make bench`` 16 of 16, ``bench-steer`` 7 of
7, ``bench-model`` 1 of 1 (the reference model's rate-loop vectors, with new
cases for a run that holds the regular slot, a stop and restart, a lost word
after a start and the ``check`` rule), ``bench-taps``, ``four-state``, the
1.1, 1.2, 2.0 and 2.1 copies' benches, forced staging and gating cases and
the lockstep bench all passed. Sign-off's function checks of the sources'
top (lock, design, bench, coverage, mutants) passed, with line and branch
coverage at 99.7% and 99.4% as before.

Reference model
---------------

``python3 model/steering.py monitor lost`` on the mended model gives the
figures of the take monitor table of the specification (Lost words) and of
the lost words of the source unchanged: 784 of 784 dropped words found at
every offset, 71 to 95 found late by at most 6 or 7 slots, no slip, and
moves of 0.31 and 0.61 ps for words found at their slot.

Lag-bound proof
---------------

The proof's invariants follow the new registers: a regular slot that counts
a late lost word moves the index like a lost word, space stays below 52 for
the rest of a gap after a regular slot, ``fresh`` sees no empty slot yet, and
``check`` is never set with ``early`` or after a regular slot of its gap.

=========================================  =========================================================
run                                        result
=========================================  =========================================================
f3, 2.1 chain 3 (``d21-formal-lag21``)     proven by k-induction in 6 minutes
f3, 2.1 failing case (``-fire``)           ``staging_lag_bound`` fails at step 21, as it must
f3, 2.0 chain 3 (``d21-formal-lag``)       stopped undecided at the target's 30 minutes, the
                                           induction step waiting on the solver; property-directed
                                           reachability was stopped after 30 minutes too
f4, 2.0 chain 3, 3 hours allowed           proven by k-induction in 45 minutes (2,232 s of process
                                           time, beside other runs); the target now allows 90
=========================================  =========================================================

Before the invariants named the new registers, both k-induction runs failed
in the induction step on states that no run reaches, with ``fresh``,
``early`` and ``check`` set together.
