Function runs of release 1.2
============================

Release 1.2 ends the ``DELAY`` range at 989 (``DELAY_MAX``) in place of
1,000, because the staging lag that decides a take reaches 14 samples
(Bampton-SPC specification, Sizes and margins, Delay range and Staging lag).
The testbench of the 1.2 copy comes from the 1.1 copy by ``eco12/tb.patch``.
It changes the register runs of the top bench for the new range and adds a
checker of the staging, which watches the delay line at its ports in both
benches. All runs below are of the 1.2 copy with the model, RTL and testbench
patches applied, unless the 1.1 tree is named.

Register runs
-------------

``spc_tb_pkg`` gives ``DELAY_MIN`` (16) and ``DELAY_MAX`` (989). The
``access`` run now writes, on every chain while it is disabled,
``DELAY_MAX``, ``DELAY_MAX + 1`` and 1,000, and reads ``DELAY`` and
``STATUS`` after each. ``DELAY_MAX`` must be taken with ``STATUS`` at 0. The
other two must leave ``DELAY`` at ``DELAY_MAX`` and set
``STATUS.access_error``, which is then cleared. The runs that wrote 1,000 and
expected it to be taken were changed as follows.

============== =========================================== ===================================
Run            Write in 1.1                                Write in 1.2
============== =========================================== ===================================
``access``     DELAY 1,000 on every chain, with CTRL kept  ``DELAY_MAX``
``access``     DELAY 1,000 on chain 2, read back as 1,000  ``DELAY_MAX``, read back as such
``reference``  start delay 1,000 on all four chains        ``DELAY_MAX``
``reference``  round 1 of the enables at 1,000             ``DELAY_MAX``
``reference``  rounds 3 to 5 drawn from 16 to 1,000        drawn from 16 to ``DELAY_MAX``
============== =========================================== ===================================

The write of 1,001 on chain 2 stays, since it is refused in both releases.
The draw in ``reference`` now covers a shorter range, so its random delays
differ from those of 1.1.

The new reads fail on 1.1, as they must. The 1.1 tree (the 1.1 copy with the
1.2 testbench, made by ``make eco12-staging-fire``) gave in ``access``::

   10124.700 ns ERROR DELAY after a write of 990: read 000003de at 00000381, expected 000003dd
   10152.700 ns ERROR STATUS.access_error after DELAY 990: read 00000000 at 00000382, expected 00000002
   10236.700 ns ERROR DELAY after a write of 1000: read 000003e8 at 00000381, expected 000003dd

Staging checker
---------------

``tb/spc_staging_check.sv`` is bound into ``delay_line`` and reads only its
ports: ``P`` and the samples as the generator gives them, the writes to the
delay-line SRAM, the delays, the enables, the takes, the lost words and the
presented samples. It follows each chain's index by the rules of the
specification (Delay line and staging). The first take after an enable, or
after a gap of more than 17 slots, gets ``q_0 = P - D`` with ``P`` as sampled
at A - 4. Later takes get ``q_k + 1 + s``, and a lost word adds one. The delay
line registers a take at A + 1, so the checker looks five and two edges back
for ``P``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - assertion
     - rule at every take of every chain
   * - ``staging_lag_bound``
     - ``L = (P - D) - (q_k + 1)``, with ``P`` as sampled at A - 1, lies in
       -24 to 14
   * - ``word_not_overwritten``
     - the word of ``q_k`` (when ``q_k`` is 0 or more) is at most 252 words
       behind the count of words written up to the take
   * - ``presented_sample``
     - the sample shown at A is the one that the generator gave as sample
       ``q_k``, or 0 below index 0

The word rule is the read rule of the specification (Sizes and margins, Delay
range), taken at the take rather than at the read. The write count can only
have grown since the read, so the check is the stricter of the two. It holds
whenever ``D + L + 1 <= 1,008``. The third assertion keeps the checker's
index honest: a wrong index shows as a wrong sample within a few takes.

The checker is not part of sign-off's copy of the bench. Sign-off's bench
must not reach inside the design, and its mutant harness flattens the design,
so a checker bound to ``delay_line`` cannot be built there. A check from the
ports alone would need a model of the steered generator and the rate loop,
exact to the edge, which the steering bench does not have. The testbench's
file lists take it through ``BENCH_CHECKS``, which only the targets below set:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - runs
   * - ``make eco12-bench-staging``
     - the top bench's 16 runs with the checker
   * - ``make eco12-bench-steer-staging``
     - the steering bench's 9 runs with the checker
   * - ``make eco12-staging-fire``
     - the three runs that show each check failing once

Seen to fail
------------

No stimulus reached a lag above 3 (see Lag stimulus below), so the word check
was made to fail on a forced case. ``tb/spc_delay_force.sv``, which only
``make eco12-staging-fire`` compiles, forces chain 3's delay at the delay line
to the value of ``+force_delay``, past what any ``DELAY`` write can give. The
lag bound is lowered by ``+staging_lag_limit``. The commands were::

   make eco12-staging-fire ECO12_DIR=build/eco12-tb ECO_DIR=build/eco12-tb/eco11

====================================== ======= ==================================
Run                                    Tree    Outcome
====================================== ======= ==================================
``test=lock,ppm=200,force_delay=1012`` 1.1     ``word_not_overwritten`` fails
``test=lock,ppm=200,force_delay=989``  1.2     passes
``test=lag,ppm=0,staging_lag_limit=2`` 1.2     ``staging_lag_bound`` fails
====================================== ======= ==================================

The lines that failed::

   [4178.000 ns] %Error: spc_staging_check.sv:97: Assertion failed in spc_steer_tb.dut.u_delay_line.staging_check...word_not_overwritten:
      staging check: chain 3 shows sample 1 from a word 253 words behind the write count (D 1012, lag 0)
   [30522.000 ns] %Error: spc_staging_check.sv:91: Assertion failed in spc_steer_tb.dut.u_delay_line.staging_check...staging_lag_bound:
      staging check: chain 3 take at edge 30477 decided by a lag of 3 samples (D 989)

The simulator gave the same failures from the same runs
(``BENCH_ENGINE=sim``), the first at sample 1 of chain 3 and at edge 30,477.
In the forced run the presented samples were still right, because each word
had been read before the write that replaced it, so ``presented_sample`` did
not fail there. It failed while the checker was written, when the checker
still took ``P`` one edge late, and again in the lag stimulus below.

Lag stimulus
------------

``+test=lag`` of the steering bench is outside the specification. It locks
on chain 0, sets the gains to 15, moves every receive clock 2% fast for
``+fall_ns`` (1,500 ns unless given), so that the reference falls behind the
source, then returns the clocks to their rate and sets ``kp`` and ``ki`` to 0.
Chain 3 receives one word in 16, so that it stops and takes again, at
``+delay`` (``DELAY_MAX`` unless given). The aim was a lag above the 7 that a
delay of 1,000 leaves. It did not get there: chain 3 reached a lag of 3.

================================ ==== =========== ==============================
Run                              Tree Largest lag Outcome
================================ ==== =========== ==============================
``delay=1000``                   1.1  3           passes
``delay=1000,fall_ns=1700``      1.1  3           passes
``delay=1000,fall_ns=2000``      1.1  \-          loop leaves RUN, bench fails
``fall_ns=1500``                 1.2  3           passes
``fall_ns=1850``                 1.2  3           ``presented_sample`` fails
================================ ==== =========== ==============================

The run at 1,850 ns fails on both trees::

   [30654.000 ns] %Error: spc_staging_check.sv:102: Assertion failed in ...presented_sample:
      staging check: chain 0 shows c0 for sample 7460, which the delay line was given as 40

Here the checker's index and the staging's agree, but the delay line holds
the wrong samples. Prints in a copy of the checker showed that the delay
line's write at 30,430.5 ns put word 1,866 at address 73, which belongs to
word 1,865, so word 1,865 was never written. The write frame takes one word
in 16 cycles, and the specification sizes it for a word at most once in 16.2
cycles at the highest rate that ``F`` allows. With the source taking a word
in every slot and the corrections at ``kp`` 0, the reference ran at a sample
a slot or faster, which points to two words completing within one frame and
the first being lost. The stimulus is outside the specification, but the
bound on the lag (Bampton-SPC specification, Sizes and margins, Staging lag)
counts on the correction running the reference faster than one sample a slot
within it. The run stays in the bench as it is, and the case is open.

Results
-------

The 1.2 copy, with ``ECO12_DIR=build/eco12-tb ECO_DIR=build/eco12-tb/eco11``
on every call. Times are whole make calls, compile included.

=================================== ================== ====== ======= ==========
Target                              Bench              Runs   Passed  Time
=================================== ================== ====== ======= ==========
``make eco12-bench``                top                16     16      68 s
``make eco12-bench-steer``          steering           9      9       68 s
``make eco12-bench-staging``        top, checker       16     16      56 s
``make eco12-bench-steer-staging``  steering, checker  9      9       67 s
``make eco12-staging-fire``         steering, checker  3      3       109 s
=================================== ================== ====== ======= ==========

The nine steering runs are those of sign-off's extra bench: ``lock`` at +200
and -100 ppm, ``past`` at 800, ``source`` at 100, ``lost`` at -150, ``hold``
at 100, ``unlocked`` at 150, ``settling`` at -200 and ``registers`` at 50.
With the checker, the largest lag was 3 (chain 1 in the top bench's
``steer`` run), and at most 2 in the nine steering runs. The same 16 and 9 runs with the checker also pass in
the simulator (``BENCH_ENGINE=sim``, 7.9 s and 8.9 s). The 1.1 copy's
sources are unchanged.

Open points
-----------

- No stimulus within or outside the specification reached a lag above 3 at
  the top, so the word check failed only on a forced delay, and no run has
  come near the bound of 14.
- The delay line can lose a word when the reference runs at a sample a slot
  or faster (Lag stimulus). Whether a stimulus within the specification gets
  there was not checked.
- Sign-off's own runs of the benches do not include the checker, for the
  reason given above.
- Gate-level simulation, coverage and mutants of the 1.2 copy run in
  sign-off of the 1.2 top (run m1, Release 1.2: metal-only ECO of the top),
  all passing: lines 97.1% and branches 96.5% by the design's own bench
  alone, mutants 93.3% of all and 100% of control, with survivors 22 (chain
  3's lag bit 4 stuck at 0, which acts only at a lag of 16 to 18) and 23
  (the pack gate's inverted strobe) as in 1.1.
