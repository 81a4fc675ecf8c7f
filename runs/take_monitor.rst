Take monitor, and the checks of the flow and CI
================================================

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

Layouts and sign-off
--------------------

The change adds ``fresh``, ``early`` and ``check`` to each chain's monitor,
12 flops at every top, and leaves the chains alone. The tops of 1.2, 2.0 and
2.1 were laid out anew. Release 1.2's top, until then a metal-only ECO of
1.1's routed top, is now laid out by the flow of release 1.0 from the 1.2
copy, around the main build's chain (``make eco12-layouts``).

Run r29, ``make signoff`` of commit 6377268, was stopped once CI showed that
the pin placer had put 174 pins of the new 2.0 top elsewhere than r26 had,
so that 2.1, which keeps 2.0's pins from a table, no longer matched it; 170
pins of the new 1.2 top had moved from 1.0's as well. From commit 1ae203a
the 1.2 and 2.0 tops place every signal pin from a table of their released
floorplans, as 2.1 did: 1.0's top, made by ``make synth place`` at commit
9222f91 and ``d21/scripts/pin_table.py`` (``eco12/flow.patch``), and 2.0's
table that 2.1 already held (``d16/flow.patch``). The first layout of 1.2
without the table had flat setup at SS of -8.7 ps before the take monitor's
change and +11.9 ps after it.

Run r30, a clean ``make signoff`` of commit 1ae203a from an empty build
folder (about 80 minutes beside CI), gave:

==================  ==================  ==========================================================
configuration       verdict             notes
==================  ==================  ==========================================================
``spc_chain``       PASS, 27 checks     figures as r28
``spc_top_eco12``   PASS, 29 checks     setup +11.9 ps SS, hold +10.2 ps FF, drop 0.42%,
                                        182.2 mW
``spc_chain16``     PASS, 27 checks     figures as r28
``spc_top16``       PASS, 29 checks     setup +35.9 ps, hold +15.3 ps, 153.1 mW
``spc_chain21``     OPEN, 26 passed     ``power_mw`` 7.406 mW against 6.2 (listed), figures as r28
``spc_top21``       OPEN, 27 passed     ``power_mw`` 150.6 mW against 145.8 and ``levels`` (listed)
==================  ==================  ==========================================================

Every project measurement of the three tops passed (slack, lanes, clock,
Gray pointers, SLVT share, floorplan), as did the scan shift of the final
netlists (1.2: 6 of 6 chain and 28 of 28 top chains; 2.0 and 2.1 the same
counts with 29 top chains), the four-state runs, the register runs, the
proofs of the routed netlists against the RTL (EQUIVALENT at every level),
the staging assertions of 2.0 and 2.1 seen to fire (3 of 3 forced cases
each), 2.1's gating cases (46 of 46), the lockstep bench (35 of 35) and the
pin comparison of 2.1 against 2.0.
``make signoff`` failed only on 2.1's logic power, 34.38 mW against 29.5
(34.52 in r28), which stays open.

.. list-table:: Flat figures of r30 (``make measure`` of each release)
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
     - 2.1
   * - setup, func SS (ps)
     - +16.7
     - +24.2
     - +18.3
   * - hold, FF, both modes (ps)
     - +11.3
     - +15.5
     - +13.3
   * - ``clk_core`` insertion (ps)
     - 362.8 to 439.2
     - 335.0 to 413.0
     - 351.3 to 426.8
   * - ``clk_core`` skew (ps)
     - 76.4
     - 78.0
     - 75.5
   * - lane offset, data minus clock (ps)
     - -28.2 to -8.2
     - -31.0 to -1.3
     - -50.0 to -12.3
   * - Gray pointer skew (ps)
     - 20.2
     - 13.1
     - 6.1
   * - ``clk_core`` scan chains of the top
     - 644, 644, 643
     - 483, 483, 483, 482
     - 486, 486, 485, 485

The hand-off views of the three releases, written on the r30 build at
commit 8cf527e (run h5: ``make eco12-handoff``, ``d16-handoff`` and
``d21-handoff``), hold 24, 26 and 26 files by their manifests, and every arc
of each top's Liberty lies within 10 ps or 5% of flat timing at SS, TT and
FF, with each self-test catching its damaged arc. The 2.1 top's LEF has its
330 pins and outline as 2.0's.

Mutants
-------

Sign-off's mutant check passed at every level of r30. Two survivors touch
the new logic, and neither can change an output:

* ``'~fresh & ~check'`` stuck at 1 in ``late_lost`` of chain 0 (1.2: 103,
  2.0: 104). ``early`` is never set together with ``fresh`` or ``check``:
  the slot that sets ``early`` clears ``fresh``, a fresh start clears
  ``early`` and ``check``, and ``check`` is set only by a regular slot, which
  clears ``early``. The lag-bound proof holds both as invariants
  (``fresh_first``, ``check_alone``) for chain 3, whose logic is that of
  chain 0, so the term is 1 whenever ``early`` is.
* ``enabled`` stuck at 0 in the disable branch of chain 1's ``check``
  (2.1: 99). ``check`` acts only on an empty slot of a running chain, and the
  first take after a disable finds ``space`` at 63 and clears ``check``.

The other survivors are those of r26 and r28 under new numbers (1.2: 22 and
23; 2.0: 12, 22 and 23 at the top, 9 and 107 in the chain; 2.1: 23, 24, 26
and 104 at the top, 9, 10, 104 and 108 in the chain, with 2 and 12 of the
chain hung).

Checks of the flow and CI
-------------------------

The top's route and finish stages stop on any router marker, before they
write their database, as the chain's finish does. ``make markers-selftest``
runs both stages' marker lines on a report with one marker and on an empty
one: on the scripts of commit 65ca649 both went on past the marker, and from
e4a0d39 both stop on it and go on with none. Every top of r30 was routed
with 0 markers.

The scan shift reads the final netlists of each level, and a top's run the
chain's final netlist inside it. ``make scan-shift-selftest`` cuts one scan
connection at a hold buffer that only the final netlist has, in each level:
the shift passes on the untouched final netlists, fails on the cut ones and
passes on the placed netlists with the same cuts, which the script of
65ca649 read. On the r30 build:

=======  ========================  ===========================================
release  untouched final           cut final netlists
=======  ========================  ===========================================
1.2      chain 6 of 6, top 28      chain: chain 5 fails (114 of 200 bits); top:
         of 28                     chains 5, 11, 17 and 23 inside the chains
                                   and the top's 24 fail
2.0      chain 6 of 6, top 29      chain 4 fails; top: 4, 10, 16, 22 and 25
         of 29
2.1      chain 6 of 6, top 29      chain 4 fails; top: 4, 10, 16, 22 and 26
         of 29
=======  ========================  ===========================================

CI (``make ci``) now also runs the early sign-off of both placed levels of
2.0 and 2.1 and of the placed 1.2 top, the equivalence of the placed chains
of 2.0 and 2.1 with their RTL, and ``make ci-levels-selftest``, in which a
reset stage misnamed in 2.0's chain constraints and a request synchronizer
misnamed in 2.1's top constraints fail the early run, and a changed 2.1
chain RTL fails the equivalence (NOT-EQUIVALENT). Two gaps remain: the
sign-off of the 2.0 and 2.1 chains reads the crossings file of the sources'
flow folder, which their patches do not change today, and the early run does
not judge a configuration's ``[[crossing]]`` entries, which only the whole
sign-off checks. CI of commit 1ae203a passed 57 of 57 steps in 63 minutes
beside r30.

Rebuild r31 and the release runs
--------------------------------

Run r31 is a clean ``make signoff SIGNOFF_ARGS=--record`` of commit 4d07b94,
which adds only records and documents to 1ae203a, from an empty build folder
on a new machine (84 minutes beside CI). It gave the verdicts of r30 at every
level, and ``--record`` wrote ``runs/signoff.csv`` byte for byte as r30 had
left it, so every recorded sign-off figure is r30's. ``make signoff`` again
failed only on 2.1's logic power (``make d21-power``: 34.380 mW against
29.5). CI of 4d07b94 on a clean clone with an empty HOME passed 57 of 57
steps in 66 minutes beside r31.

The release runs of sign-off read the r31 build from the same checkout, with
the locked limits beside it, one level at a time, the tops first::

  signoff run signoff/spc_top_eco12.toml --release --out build/release/spc_top_eco12
  signoff run signoff/spc_top16.toml --release --out build/release/spc_top16
  signoff run signoff/spc_top21.toml --release --out build/release/spc_top21
  signoff run signoff/spc_chain.toml --release --out build/release/spc_chain
  signoff run signoff/spc_chain16.toml --release --out build/release/spc_chain16
  signoff run signoff/spc_chain21.toml --release --out build/release/spc_chain21

::

  SIGNOFF PASS spc_top_eco12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS spc_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL spc_top21 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS spc_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS spc_chain16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL spc_chain21 (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The runs took 5 to 13 minutes each. Every run passed ``lock`` and
``record`` (18 of 18 items). Release 2.1 failed on its ``power_mw`` goals
alone, which are open (7.406 mW against 6.2 and 150.64 mW against 145.8), and
its top also on the level check, which reads the chain's open sign-off. With
the design's own testbench alone:

=========  ===================  ==================  ========  ========  ===================
level      lines                branches            mutants   control   survivors
=========  ===================  ==================  ========  ========  ===================
1.2 top    97.2% (909 of 935)   96.6% (368 of 381)  28 of 30  19 of 20  22, 23, 103
2.0 top    97.2% (910 of 936)   96.6% (368 of 381)  27 of 30  19 of 20  12, 22, 23, 104
2.1 top    97.0% (977 of 1007)  93.0% (386 of 415)  27 of 30  18 of 20  23, 24, 26, 99, 104
1.2 chain  100% (408 of 408)    99.4% (155 of 156)  29 of 30  19 of 20  9, 107
2.0 chain  100% (408 of 408)    99.4% (155 of 156)  28 of 30  19 of 20  9, 17, 107
2.1 chain  100% (441 of 441)    98.3% (173 of 176)  27 of 30  18 of 20  9, 10, 18, 104, 108
=========  ===================  ==================  ========  ========  ===================

The tops' survivors are those of r30's function checks (Mutants, above). The
chains' figures and survivors are those of their release runs on r21, r26
and r28 (``runs/release.rst``), as their layouts are.

The wait of the start word
--------------------------

One case stayed open after commit 788e52f. A chain that starts without a
reference one slot after a regular empty slot, loses the word after its
first take, and receives more than about 15 ppm fast, so that the next
regular slot comes 60 slots after the last, has the lost word and the true
regular slot 58 slots apart. Both were taken as regular, ``LOST`` was one
short and the pairing stayed one sample off until the chain stopped. The
empty slots alone cannot tell the two readings apart in a bounded time.

From commit 95b66c7 each chain raises ``ref_waited`` with a take whose word
waited three cycles or more in its FIFO, and a start without a reference
sets ``space`` to 36 after such a word and to 52 after any other, in place of
``early`` and ``check`` (Bampton-SPC specification, Take monitor and Lost
words). The new port is placed two M3 tracks east of ``ref_take`` on the 2.0
and 2.1 chains, whose pins now come from a table of 2.0's first layout
(commit d4e8b50), and the chain's constraints give it the output delay of
``ref_take``.

Staging bench
~~~~~~~~~~~~~

Three runs were added at commit 74b2871. ``start_wait`` starts chain 2 at
+50 ppm one slot after a regular slot, after an enable and after a stop of
more than 31 slots, with the word after its first take lost. ``start_lost``
makes 180 starts without a reference at -200 to +200 ppm, with lost words in
their first 60 slots. ``wait_bound`` measures, from the words that the bench
sent, the distance from each start to its first regular slot against the
chain's ``ref_waited``.

.. list-table:: Staging bench on the sources before and after the change (run k2)
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - sources of 74b2871
     - sources of 95b66c7
   * - the six runs of 1caac41
     - PASS
     - PASS
   * - ``start_wait``
     - FAIL: ``LOST`` +0 for one lost word in every part, and 260 to 280
       outputs a part one sample behind past the bound, until the next start
     - PASS: 4 of 4 starts waited, ``LOST`` +1 each, no output behind
   * - ``start_lost``
     - FAIL: 11 of 180 starts behind past the bound, 5 ``LOST`` mismatches
     - PASS: 180 starts (96 waited), 355 lost words, outputs behind for at
       most 38 slots
   * - ``wait_bound``
     - FAIL: the chain has no ``ref_waited``
     - PASS: first regular slot 30 to 59 slots after a start whose word
       waited (126 starts), 1 to 29 after one whose word did not (130)

The copies of 1.2, 2.0 and 2.1 give the same nine results with the same
figures, and ``make bench-staging-wait-bound-inverted`` fails the bound as
it must (a regular slot 12 slots after a start that waited, at -200 ppm).
The locked benches call the package's monitor without the pin. In
``fifo_edge`` a spoiled frame falls within 16 slots of a start whose word
waited, and a monitor that reads every start as one whose word did not wait
read ``LOST`` 34 where the chain counted 35. The monitor therefore gives
``LOST`` slack wherever the other reading would count otherwise, until no
empty slot 17 to 59 slots after the start rules it out. ``make bench`` then
passes 16 of 16 and ``bench-steer`` 7 of 7, with some of their ``LOST``
windows wider than before: "after lone samples" from exact to +/-6, and the
receive resets' windows by 8 on each side (design review T5).

Reference model and proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the waited bit of each claim from its stream, with
the FIFO count showing a word three edges after the first core edge that
samples its write. Its claims and waited bits match a simulation of
``rx_fifo`` and ``weight_pipe`` alone for every word of ten streams (about
4,000 words each) but 45 written exactly on a core edge, which the simulator
samples one edge later. Four new rate-loop cases cover the rule, and the
model with 36 changed to 52 fails four self-test checks and stops the
vector writer. ``python3 model/steering.py monitor lost`` gives the figures
of the specification's table unchanged, since its lost words lie far from
any start.

=========================================  =========================================================
run                                        result
=========================================  =========================================================
f5, 2.1 chain 3 (``d21-formal-lag21``)     proven by k-induction at depth 24 in 12.5 minutes, with
                                           ``ref_waited`` free
f5, 2.1 failing case (``-fire``)           ``staging_lag_bound`` fails at step 21, as it must
f5, 2.0 chain 3 (``d21-formal-lag``)       proven by k-induction at depth 12 in 14 minutes
f5, 2.0 failing case (``-fire``)           ``staging_lag_bound`` fails at step 12, as it must
=========================================  =========================================================

The invariants lose ``fresh_first`` and ``check_alone``, and the one on
``space`` after a regular slot in a gap is tightened to ``space < run``.

Layouts r32 and r33
~~~~~~~~~~~~~~~~~~~

Run r32, a clean ``make signoff SIGNOFF_ARGS=--record`` of commit d4e8b50
(85 minutes), laid out every chain and top of 1.2, 2.0 and 2.1 anew. It
gave SIGNOFF PASS for ``spc_chain`` and OPEN for ``spc_chain21`` and
``spc_top21`` on the power goals, and failed two levels:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst rebuffer115/A 0.362 ns (at most 0.32)
  SIGNOFF FAIL spc_chain16 (not signed off): 26 passed; failed: electrical
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.022712 ns (at least 0), u_rate_loop.correction[1]$_SDFF_PP0_/QN
        to u_ref_gen.accumulator[18]$_SDFF_PP0_/D; 16 of 8484 endpoints miss
  SIGNOFF FAIL spc_top_eco12 (not signed off): 28 passed; failed: slack

``spc_top16`` failed only on the level check, which reads the chain's
verdict. The 2.0 chain's placement repair had left an INVx1 in the
``scan_en`` tree driving nine inverters, 23.7 fF with the routed wire. Case
analysis holds ``scan_en`` and ``scan_mode`` in both modes, so the flow's
timer gave the tree no slew and saw nothing, while sign-off judges every pin.
With the case lifted the flow reads the same 10 pins at 366 ps. From commit
ccc00d3 (with 2.0's patch made again at 4d5af1a) the chain's ECO stage counts these pins with the case lifted,
repairs them on the routed wires (``repair_design`` with the case lifted
added one buffer on this chain) and fails when one is still over. A first
version that repaired the tree with the case held changed nothing, and the
end check failed the stage on it.

On the 1.2 top the routed clock tree put the rate loop's ``correction`` and
``frequency`` registers at 452 ps and the generator's accumulator, which
they feed, at 379 ps, and the path of 919 ps through the three-operand adder
missed by 28 ps in the flow. The ECO round found nothing to gain and was
taken back. The tree builder's report showed that its reserve for skew on
purpose took up the limit of 20 ps, and named 54 ps as the bound that leaves
room (``tools/README.rst``). From commit 9eba514 the 1.2 top builds its
trees with that bound, which on r32's placement left setup +16.0 ps and hold
+10.4 ps at sign-off. The same bound on the 2.0 and 2.1 tops raised their
flat skew by the flow's estimate from 76 to 95 ps and from 85 to 91 ps with
no gain in setup, so they keep 20 ps.

Three survivors of sign-off's mutant check in r33 touch the new logic, and
each leaves ``ref_waited`` low at every take: 8 in each chain (``take``
stuck at 0 in ``take & waited``) and, at the tops of 2.0 and 2.1, 94 and 97
(``phase == 2'd1`` stuck at 0, so ``waited`` never loads). The locked
benches, which sign-off's check runs, read every start as one whose word
did not wait. The staging bench's ``start_wait`` fails on both, in a copy of
the sources with each change made by hand (``make
bench-staging-start-wait STAGING_TREE=...``: word 2986, 44 slots after the
start, took the reference one sample off, 43 slots after a lost word).

Run r33, a clean ``make signoff SIGNOFF_ARGS=--record`` of commit 4d5af1a
(96 minutes beside CI), passed the 2.0 chain's electrical check (the ECO
stage counted the same 10 pins and added one buffer) and the 1.2 top's
setup, and gave:

==================  ==================  ==========================================================
configuration       verdict             notes
==================  ==================  ==========================================================
``spc_chain``       PASS, 27 checks     setup +14.5 ps SS, hold +13.0 ps FF, 8.01 mW
``spc_top_eco12``   PASS, 29 checks     setup +16.0 ps, hold +10.4 ps, but see below
``spc_chain16``     PASS, 27 checks     setup +27.9 ps, hold +15.7 ps, 7.91 mW
``spc_top16``       PASS, 29 checks     setup +16.2 ps, hold +13.8 ps, 153.9 mW
``spc_chain21``     OPEN, 26 passed     ``power_mw`` 7.460 mW against 6.2 (listed)
``spc_top21``       OPEN, 27 passed     ``power_mw`` 150.9 mW against 145.8 and ``levels`` (listed)
==================  ==================  ==========================================================

``make signoff`` failed on 2.1's logic power (34.64 mW against 29.5, which
stays open) and on the 1.2 top's clock measurement::

  FAIL SRAM 1_1 rclk lead (least) = 37.5 ps, under 40 ps
  FAIL SRAM 1_2 wclk lead (least) = 34.4 ps, under 40 ps

The bound of 54 ps had reached the top's SRAM branches as well, and chain
1's weight SRAMs had their clocks 16 ps apart. From commit 609bf9d the SRAM
branches of every top take a bound of their own, 20 ps as before. Run r34
laid out the 1.2 top again on the r33 build from its clock-tree stage
(``make eco12-layouts``; the main chain, remade by the same target, equals
r33's byte for byte), then ran its sign-off with ``--record``, its
measurements, the scan shift of the final netlists (6 of 6 and 28 of 28
chains), the four-state run and the equivalence of the routed top. The 2.0
and 2.1 tops build clock trees equal to r33's byte for byte with the new
script, so they were not laid out again. The target also ran the main chain's
stages again; its DEF equals r33's byte for byte, but its GDS was written
anew, and the top's level check compares the chain's GDS with the one that
the chain's own run judged, so the chain's sign-off ran again before the
top's. Both passed (27 and 29 checks): the 1.2 top has setup +9.3 ps at SS
and hold +10.9 ps at FF by sign-off, 0.7 ps short of the setup aim of
+10 ps, a drop of 0.42% and 182.2 mW at the workload.

.. list-table:: Flat figures of r33 and r34 (``make measure`` of each release)
   :header-rows: 1

   * - figure
     - 1.2 (r34)
     - 2.0 (r33)
     - 2.1 (r33)
   * - setup, func SS (ps)
     - +12.3
     - +21.2
     - +18.4
   * - hold, FF, both modes (ps)
     - +11.2
     - +15.0
     - +14.3
   * - ``clk_core`` insertion (ps)
     - 369.7 to 448.9
     - 336.7 to 414.0
     - 329.8 to 407.0
   * - ``clk_core`` skew (ps)
     - 79.2
     - 77.3
     - 77.1
   * - weight SRAM clock lead (ps)
     - 44.4 to 62.8
     - 47.6 to 64.9
     - 50.1 to 67.0
   * - lane offset, data minus clock (ps)
     - -41.4 to -8.1
     - -30.0 to -3.6
     - -45.6 to -11.8
   * - Gray pointer skew (ps)
     - 7.0
     - 63.6
     - 6.9
   * - ``clk_core`` scan chains of the top
     - 640, 640, 639
     - 480, 480, 480, 479
     - 483, 483, 482, 482

CI of commit 4d5af1a on a clean clone with an empty HOME passed 58 of 58
steps in 81 minutes beside r33. The hand-off views of 2.0 and 2.1, written
on the r33 build at commit 609bf9d (run h6: ``make d16-handoff`` and
``d21-handoff``), hold 26 files each by their manifests, every arc of each
top's Liberty lies within 10 ps or 5% of flat timing at SS, TT and FF with
each self-test catching its damaged arc, and the 2.1 top's LEF has its 330
pins and outline as 2.0's. The 1.2 views, written after r34
(``make eco12-handoff``), hold 24 files by their manifest, with every arc of
the top's Liberty within the bound at the three corners and the self-test
catching its damaged arc.

Release runs rl2
~~~~~~~~~~~~~~~~

The release runs of sign-off read the r33 build, the 1.2 top and chain of
r34, with the locked limits beside it, one level at a time, with the
commands of rl1. The runs of the 1.2 top and chain were made again after
r34, since the chain's files had been written anew during the first run of
the chain::

  SIGNOFF PASS spc_top_eco12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS spc_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL spc_top21 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS spc_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS spc_chain16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL spc_chain21 (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

With the design's own testbench alone:

=========  ===================  ==================  ========  ========  ===================
level      lines                branches            mutants   control   survivors
=========  ===================  ==================  ========  ========  ===================
1.2 top    97.2% (901 of 927)   96.6% (372 of 385)  28 of 30  19 of 20  22, 23, 94
2.0 top    97.2% (902 of 928)   96.6% (372 of 385)  27 of 30  19 of 20  12, 22, 23, 94
2.1 top    97.0% (969 of 999)   93.1% (390 of 419)  27 of 30  18 of 20  23, 24, 26, 97, 104
1.2 chain  100% (415 of 415)    99.4% (158 of 159)  29 of 30  19 of 20  8, 106
2.0 chain  100% (415 of 415)    99.4% (158 of 159)  28 of 30  19 of 20  8, 17, 106
2.1 chain  100% (448 of 448)    98.3% (176 of 179)  27 of 30  18 of 20  8, 10, 18, 103, 107
=========  ===================  ==================  ========  ========  ===================

The survivors of the new logic are those described above (8, 94 and 97).
The others are those of r30 and rl1 under new numbers.

The wait at every take
----------------------

The monitor of 95b66c7 still kept ``space`` across a stop, and an empty slot
taken as regular set ``space`` to 0 whether it was the regular slot or a lost
word. Three kinds of input left every later output one sample off with no
slip counted: a stream pause that stopped the chain after a lost word had
been taken as regular (the true regular slot after the restart was then
counted as lost), a pause that let the regular slot pass while the chain was
stopped (a word lost just after the restart was taken as regular), and lost
words about one regular period apart, each 6 slots earlier in the period,
which moved the anchor of ``space`` a period at a time until one was never
counted.

From commit ef906c5 the monitor reads ``ref_waited`` at every take. A word
that waited lies within 28 to 30 takes after a regular slot, and only a
regular slot raises the wait again, so after a take whose word waited every
empty slot of the run is a lost word, and a slot taken as regular after a
take whose word did not wait is confirmed by the take that ends its run only
if that take waited. Otherwise the take counts the lost word, moves on by it
with its step decided on the lag less one, and sets ``space`` to 52; a stop
and a disable do the same. Each chain's monitor gains ``last_low``,
``taken``, ``move`` and the two late slip decisions (20 flops in the top).
The reference model, its rate-loop vectors (four records of chain 3 change:
the lost word after a start whose word waited, 17 slots after it, is now
counted at its own slot, and the one after a start whose word did not wait is
counted by the next take), and the model patches of 1.1, 1.2 and 2.0 follow.

Staging bench
~~~~~~~~~~~~~

Four runs were added at commit 78cc079, each judged from the pairing of every
output with its reference sample. Strict pairing allows one exception, the
output of a take that moves on by a lost word late, which may carry the
reference sample one before its own; the bench counts those outputs.
``pause_keep`` makes a 17-sample pause whose first empty slot has ``space``
37, 38, 39 and 40 in turn. ``pause_pass`` makes a 26-sample pause over the
regular slot and then loses the word after the restart. ``lost_period``
loses one frame in 52, 14 times in a row, from six phases of the period.
``pauses`` makes every pause of 1 to 40 samples at every start slot of a
period on the four chains (2,360 pauses, every length at 59 of 59 start
slots). The runs on the old RTL used the new package.

.. list-table:: New staging runs (run k3)
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - ef3c690
     - ef906c5
     - 6de2d95
   * - ``pause_keep``
     - FAIL: word 635 took the reference one sample after its own, ``LOST``
       +16 for 15
     - PASS
     - PASS, 60 lost words
   * - ``pause_pass``
     - FAIL: one sample before its own, ``LOST`` +16 for 17
     - PASS
     - PASS, 34 lost words
   * - ``lost_period``
     - FAIL: one sample before its own, ``LOST`` +13 for 14
     - PASS, 8 late outputs
     - PASS, 84 lost words, 8 late outputs
   * - ``pauses``
     - FAIL: one sample before its own, ``LOST`` +16 where the rule gives 15
     - FAIL: after a 16-sample pause chain 3 restarted from its old index,
       670 outputs one sample off, 3 slips
     - PASS, 30,105 lost words, 75 late outputs

The failure of ``pauses`` on ef906c5 lay in the staging, not in the monitor.
The 16th empty slot stopped the chain at edge E, ``locked`` fell at E + 1 and
the index followed ``P - D`` from E + 2, too late for a take in the next slot,
which presents the index of E + 1. From commit 6de2d95 the 16th empty slot
unlocks the index at its own edge, as a disable does. All 13 staging runs
pass on the sources and on the 1.2, 2.0 and 2.1 copies of 6de2d95 (1.9
minutes for the 13 runs), ``make bench-staging-wait-bound-inverted`` still
fails its bound, and ``make bench`` passes 16 of 16, ``bench-steer`` 7 of 7
and ``bench-model`` its vectors.

The package's monitor follows the rule exactly where the bench passes
``ref_waited``. Driven from the design's takes and waits inside copies of the
locked benches, its count matched the design's ``lost_word`` pulses in all
16 runs of ``spc_tb`` and 7 of the steering bench. Without the pin it keeps
the readings of the unseen waits that a stream between 0.5% slow and 0.5%
fast allows and gives ``LOST`` slack for the others, so the locked benches'
windows are wider than before (design review T11): after 18 enables of
``reference`` 31 to 71 where they were 38 to 46, after lone samples of
``fifo_edge`` 173 to 195 where they were 179 to 191, and after overflow 47
to 55 for a count of 51, where the old package expected 50 exactly.

Proofs
~~~~~~

With the new monitor the k-induction of the lag bound failed at once on the
lower sum: a state in which a slot had been taken as regular, with the sum
just above the floor of its run, let a late move take it below. A slot taken
as regular leaves the index one sample behind the run's lost words, so the
invariant now asks the lower sum to clear the floor by that sample while one
is held, and two invariants tie ``taken`` to the proof's own record of the
regular slot and to ``last_low``. ``ref_waited`` stays free.

=========================================  =========================================================
run                                        result
=========================================  =========================================================
f6, 2.0 chain 3 (``d21-formal-lag``)       ef906c5: proven by k-induction at depth 12 in 11.9 minutes
f6, 2.1 chain 3 (``d21-formal-lag21``)     ef906c5: proven by k-induction at depth 24 in 17.1 minutes
f7, 2.0 chain 3                            6de2d95: proven at depth 12 in 24.1 minutes (beside CI
                                           and sign-off)
f7, 2.1 chain 3                            6de2d95: proven at depth 24 in 37.8 minutes (beside CI
                                           and sign-off)
f7, 2.0 failing case (``-fire``)           ``staging_lag_bound`` fails at step 12, as it must
f7, 2.1 failing case (``-fire``)           ``staging_lag_bound`` fails at step 21, as it must
=========================================  =========================================================

The proofs of all four chains at once were not run again.

Synthesis and layouts
~~~~~~~~~~~~~~~~~~~~~

The new logic changed the draw of the top's synthesis at its default
effort. The 2.0 top came out at -105.8 ps by synthesis's estimate (-49.5 ps
before), with the rate loop's sums and comparisons mapped as long chains,
and its layout missed setup in the flow by 79 ps on the path from
``u_rate_loop.frequency[0]`` to ``u_ref_gen.accumulator[26]``, with the
launch clock 77 ps after the capture. The tree bound of 54 ps that the 1.2
top takes left -81 ps. From commit 6844ccd the tops synthesize at high
effort, which also builds at medium and keeps the better by its own rating
of period and area; the chain keeps medium, so its netlist does not change.

==========  ============  ============  ============  ======================
top         ef906c5,      ef906c5,      6de2d95,      flow's final, 6de2d95
            medium (ps)   high (ps)     high (ps)     setup / hold (ps)
==========  ============  ============  ============  ======================
1.2         -49.4         -52.0         -66.2         +21 / +10
2.0         -105.8        -62.0         -53.3         +12 / +15
2.1         -52.7         -36.0         -57.4         +31 / +15
==========  ============  ============  ============  ======================

The first three columns are synthesis's estimates of the worst slack, the
last the flow's own setup at SS and hold at FF for ``clk_core``. The chains'
DEF files are byte-identical to those laid out at 6844ccd.

Sign-off r36 and r37
~~~~~~~~~~~~~~~~~~~~

Run r35, ``make signoff`` on the layouts of 6844ccd, was stopped once the
staging bench's ``pauses`` had found the restart fault. Run r36 laid out the
levels of 6de2d95 in the same build folder, which had started empty at
6844ccd, by the layout targets of ``make signoff`` (4 minutes; the chains'
inputs did not change, and their DEF files stayed as they were), and then
ran ``make signoff SIGNOFF_ARGS=--record`` on it (about 120 minutes beside
CI and the proofs)::

  SIGNOFF PASS spc_chain16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN spc_chain21 (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spc_chain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spc_top16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN spc_top21 (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS spc_top_eco12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` failed on two project checks. ``make d21-power`` read the
logic power of 2.1 at 34.612 mW against 29.5 (open, as before). The flat
clock measurement of the 1.2 top failed::

  level      sinks     min     max    skew
  spc_top     1980   358.8   461.5   102.7
  all        12428   358.8   461.5   102.7
  FAIL clk_core skew = 102.7 ps, over 100 ps

The 1.2 top's register tree still took the bound of 54 ps that had mended
its setup at medium effort. At high effort a trial layout with 20 ps met
setup in the flow at +29 ps and passed every project measurement (flat skew
87.3 ps), so from commit 4918c4a that top takes 20 ps. Run r37 made
``make eco12-layouts`` and ``make eco12-checks SIGNOFF_ARGS=--record`` on the
r36 build. Its DEF is byte-identical to the trial's, whose six project
measurements passed (flat skew 87.3 ps, flat setup +17.5 ps and hold +9.2
ps, SRAM leads 44.5 to 65.3 ps)::

  SIGNOFF PASS spc_top_eco12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


=====================  ==========  ==========  ==========  ==========  ==========
level                  setup (ps)  hold (ps)   power (mW)  flat skew   run
=====================  ==========  ==========  ==========  ==========  ==========
1.2 chain              +14.5       +13.0       8.01        \-          r36
1.2 top                +38.6       +8.5        182.36      87.3        r37
2.0 chain              +27.9       +15.7       7.91        \-          r36
2.0 top                +18.7       +14.9       154.0       71.7        r36
2.1 chain              +25.7       +14.7       7.46        \-          r36
2.1 top                +38.4       +13.0       150.88      82.0        r36
=====================  ==========  ==========  ==========  ==========  ==========

Sign-off's mutant check kept one survivor in the new logic at the 1.2, 2.0
and 2.1 tops (21, 21 and 22): ``skip_late``'s sign bit stuck at 1, which
skips at a late take decided on a lag of -1 or -2 right after ``P`` moved.
The locked benches never reach that case, and neither did the staging
bench's runs, since each chain's stream keeps one phase against the
generator. The run ``late_phases`` (commit f83eebb) moves each paused stream
7/24 of a word a round over 24 rounds on four chains, 96 late takes of which
10 are the mutant's case. It passes on the sources and the three copies and
fails on a copy with the mutant made by hand (SLIPS +2 to +4 where the rule
gives none, 56 to 78 outputs a chain one sample after their own). No
survivor of r36 leaves ``ref_waited`` low, as 8 of every chain and 94 and
97 of the tops did in r33.

CI of a570643 on a clean clone with an empty HOME ran 58 steps beside r36
and the proofs: 54 passed, and four failed when the disk filled
(``OSError: [Errno 28] No space left on device``). Those four (``early-top``,
``place12``, ``early-top12``, ``levels-selftest``) passed when run again in
the same clone with the same environment once space was freed.

The hand-off views of 2.0 and 2.1 (run h7, ``make d16-handoff`` and
``d21-handoff`` on the r36 build) hold 26 files each by their manifests, and
every arc of each top's Liberty lies within 10 ps or 5% of flat timing at
SS, TT and FF, each self-test catching its damaged arc; the 2.1 top's LEF has its 330
pins and outline as 2.0's. The chains' netlists, LEFs and Liberty views are
byte-identical to those of h6. Their SPEF and GDS files differ: the 2.0
chain's slow SPEF in its date line alone, and the GDS files were not
examined. The 1.2 views were not written again from r37's layout.
