Release 1.0
===========

Release 1.0 is the design of commit e34396d, signed off in run r21
(``runs/signoff.rst``). Its release runs of sign-off read the build of r21
from a checkout of commit c5935c4, which adds only records and documents to
e34396d, each level in a run and a folder of its own::

  signoff run signoff/spc_chain.toml --release --out build/release/spc_chain
  signoff run signoff/spc_top.toml --release --out build/release/spc_top

Verdicts
--------

::

  SIGNOFF PASS spc_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The chain's run took 9 min 21 s and the top's 16 min 39 s. Both compared
their figures with ``runs/signoff.csv`` (``record``, 18 of 18 items each) and
the project's copies of the locked limits (``lock``), and nothing was open.

What the release bars change
----------------------------

At a release only the design's own testbench counts for coverage and
mutants; the steering bench (``tb/spc_steer_tb.sv``) does not. The top's own
bench never enables steering, so the rate loop's logic is reached less:

===========================  ======================  ======================  =====
top, own bench only          r21 (both benches)      release                 bar
===========================  ======================  ======================  =====
lines                        99.7%                   95.6% (822 of 860)      90%
branches                     99.4%                   93.5% (329 of 352)      90%
mutants, all                 28 of 30                27 of 30                26
mutants, control             20 of 20                18 of 20                14
===========================  ======================  ======================  =====

The survivors at the release are those of r21 (22 and 23 at the top,
``runs/function.rst``) and three in the steering logic that only the
steering bench catches: 11, bit 14 of ``F`` stuck at 0 in the generator's
step; 94, the loop's take condition inverted; 98, the loop's IDLE test
inverted in the choice of the source. The chain's figures are those of r21
(100% and 99.4%, 29 of 30 and 19 of 20).

Rebuilding
----------

``make signoff`` followed by ``make handoff HANDOFF_COMMIT=e34396d`` from a
clean checkout of the release rebuilds the layouts, sign-off, measurements,
views and checks. r19, r20 and r21, three clean rebuilds of the same RTL and
scripts, gave the same sign-off figures, and the views of r20 and r21 were
equal in size and in their comparison with flat timing.

Release 1.1
-----------

Release 1.1 is the ECO'd top of run r23, a clean ``make signoff`` of commit
e25bfca (``runs/eco.rst``), which also gave SIGNOFF PASS for release 1.0's
two levels. Its release run read the build of r23 from a checkout with the
locked limits beside it::

  signoff run signoff/spc_top_eco.toml --release --out build/release/spc_top_eco

::

  SIGNOFF PASS spc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

It took 9 min 53 s, compared 18 of 18 recorded figures, passed ``lock`` and
``frozen``, and no check was open. The project's own row on the length of
the top's chain 25 stays in ``signoff/pending``, since sign-off does not
judge scan chains. With the design's own testbench alone the
ECO'd top reached 97.1% of lines and 96.5% of branches, and caught 28 of 30
mutants and 20 of 20 in control logic. The survivors are 22 and 23, which
change no output (``runs/function.rst``).

Release 1.2
-----------

Release 1.2 is the metal-only ECO of run r25, a clean ``make signoff`` of
commit 0a7d277 (``runs/eco12.rst``), which also gave SIGNOFF PASS for the
levels of releases 1.0 and 1.1. Its release run read the build of r25 from a
checkout with the locked limits beside it::

  signoff run signoff/spc_top_eco12.toml --release --out build/release/spc_top_eco12

::

  SIGNOFF PASS spc_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults

It took 9 min 46 s, compared 18 of 18 recorded figures, passed ``lock`` and
``frozen`` (base layers, with the 32 re-hung registers as exceptions), and
no check was open. The project's row on the length of the top's
``clk_core`` chains stays in ``signoff/pending``, since sign-off does not
judge scan chains. With the design's own testbench alone the 1.2 top reached
97.1% of lines and 96.5% of branches, 93.3% of mutants and 100% in control
logic. The survivors are 22 and 23, as in 1.1.

Release 2.0
-----------

Release 2.0 is the 16-tap derivative of run r26, a clean ``make signoff`` of
commit 081c0e5 (``runs/release_20.rst``), which also gave SIGNOFF PASS for
the levels of releases 1.0 to 1.2. The release runs of both levels read the
build of r26 from a checkout with the locked limits beside it, one after the
other::

  signoff run signoff/spc_chain16.toml --release --out build/signoff/release_chain16
  signoff run signoff/spc_top16.toml --release --out build/signoff/release_top16

::

  SIGNOFF PASS spc_chain16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS spc_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``lock`` and compared 18 of 18 recorded figures, and no check
was open. With the design's own testbench alone, the locked testbench of
release 1.2 at ``TAPS = 16``, the top reached 97.2% of lines and 96.5% of
branches and caught 27 of 30 mutants and 20 of 20 in control logic; the chain
100% and 99.4%, 28 of 30 and 19 of 20. The survivors of the top are 22 and 23
as in 1.1, and 12, a weight bit of chain 1 in a filter lane's multiplicand
select. Those of the chain are 9 (the reset value of ``ref_take`` in the
reference window), 17 (a bit of the SRAM select of a register access) and
107 (``request_we`` held at 0 in the register block's write decode).

A new bench answers 17 (run h2): ``tb/spc_weight_order_tb.sv``, added by
``d16/tb.patch`` and run by ``make d16-bench-order``, reads each ordered pair
of a chain's weight SRAMs at two different words in turn and then reads
random words back in a shuffled order. Mutant 17 gives SRAM 0's read enable
to SRAM 1 and takes SRAM 1's own away, so a read of SRAM 1 returns the word
that SRAM 1 read last. The register bench of every tap reads SRAM 0 and
then SRAM 1 at the same word, which hides it, and the design's bench did not
catch it either. Both 2.0
configurations list the new bench as an extra bench (two seeds), and a
sign-off of the chain's function checks at 0679483 caught 17 with it
(``spc_weight_order_tb.seed=1``)::

  signoff run signoff/spc_chain16.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/h2_chain16
  mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
  mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The top's figures stay 27 of 30 and 20 of 20 with it. An extra bench does not
count at a release, so 17 stays a survivor of the release run, which judges
the locked bench alone. The bench failed on a copy of the RTL with the
mutant written in by hand (41 errors in 192 weight reads, seed 1) and
passes on the design (``make d16-bench-order``, 2 of 2).

The other survivors change no output of the block, for reasons read from the
RTL and not checked by a tool:

- Top 12 inverts bit 10 of chain 1's weight where Booth digit 0 of a
  reference sample selects the plain multiplicand (digit +1 or -1). That
  digit is bit 0 of the sample, and every reference sample is even: the
  generator forms it as 64, -64, 2a - 64 or 64 - 2a, the delay line stores
  and presents its bytes unchanged, and a sample before the first one stored
  is presented as 0. The arm is never taken.
- Top 22 and 23 are those of release 1.1 (``runs/function.rst``): 22 needs a
  staging lag of 16 or more, which the bound of 14 excludes and the
  ``staging_lag_bound`` assertion checks at every take; 23 moves the packing
  register's load one cycle later, three or more cycles before the word is
  formed.
- Chain 9 and 107 are those of release 1.0 (``runs/function.rst``): 9 drives
  ``ref_take`` high while the chain is in reset, and the top's delay line,
  whose reset starts one edge later and ends one edge later, never sees the
  pulse; the filter lanes use ``ref_take`` only in slots that give an
  output. 107
  also reads the SRAM at a weight write, and the read data are replaced
  before any slot or register read uses them.


Release 2.1
-----------

Release 2.1 is the power recovery of run r28, a clean ``make signoff`` of
commit c82d4de (``runs/release_21.rst``). The release runs of both levels
read the build of r28 from a checkout of commit cbf2c2e, which adds records
and documents to c82d4de, with the locked limits beside it, one after the
other::

  signoff run signoff/spc_chain21.toml --release --out build/release/spc_chain21
  signoff run signoff/spc_top21.toml --release --out build/release/spc_top21

::

  SIGNOFF FAIL spc_chain21 (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL spc_top21 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may be open, so the pending rows of the ``power_mw``
goals (7.406 mW against 6.2, and 150.78 mW against 145.8) fail both runs, and
the top's level check fails on the chain's failed run. Every other check
passed, ``lock`` and ``record`` (18 of 18 figures each) included. With the
design's own testbench alone the chain reached 100% of lines and 98.3% of
branches and caught 27 of 30 mutants and 18 of 20 in control logic; the top
97.0% and 92.9%, 27 of 30 and 19 of 20. The survivors are those of the
function checks of r28 (``runs/release_21.rst``, Function) and, in the chain,
18: a bit of the SRAM select of a register access, the kind of 2.0's 17,
which the weight read-back bench catches as an extra bench, and extra
benches do not count at a release.

Releases 1.2, 2.0 and 2.1 on run r31
------------------------------------

The take monitor's change of commit 788e52f laid the tops of all three
releases out anew, so every delivered level had its release run again on
the build of r31, a clean ``make signoff`` of commit 4d07b94 whose sign-off
figures equal those of r30 (``runs/take_monitor.rst``, Rebuild r31 and the
release runs). 1.2 and 2.0 passed at both levels (30 checks at each top, 28
at each chain), and 2.1 failed at both on its ``power_mw`` goals alone, and at
the top on the level check that its open chain leaves open. Every run passed
``lock`` and ``record``. The sections above stay the records of the layouts
before the change.
