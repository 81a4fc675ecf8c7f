Function runs
=============

The function checks of sign-off (lock, design, bench, coverage and mutants)
and gate-level simulation were run at both levels at ``TAPS = 20``. The
results below come from commit ``5f43276``::

   signoff run signoff/spc_top.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/function-top
   signoff run signoff/spc_chain.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/function-chain
   signoff run signoff/spc_top.toml -j 3 --only gatesim --out build/signoff/gatesim-top
   signoff run signoff/spc_chain.toml -j 3 --only gatesim --out build/signoff/gatesim-chain

Random starts
-------------

``make bench`` runs ``reset_random`` again from three random starts of every
register (Verilator, ``+verilator+rand+reset+2``). Two of them failed::

   seed 2     4.700 ns ERROR reg_ack with no request
   seed 3  2206.000 ns ERROR chain 0: output 00d0 ff2d at slot 2197 while none is expected

Both faults were in the testbench. At 4.7 ns the cfg reset had not yet reached
``reg_ack``, which still held its start value, and the master counted that
acknowledge. Every later acknowledge then ran one ahead of the requests. The
master now checks the port only after the first cfg reset has ended.

The second fault came from the reset in the middle of the run. It fell exactly
on a ``clk_core`` edge at 2204.5 ns, and the run switched every chain to "no
output expected" at once. The slot that started at cycle 2197 was still in
flight, and its output, registered at the top one edge later, is correct,
because a core reset reaches the top's output registers only at the third
edge after the pin falls. Checking that output also used up the model's first
take, so that every output after the next enable was compared with the wrong
reference sample. Seed 2 failed the same way at 2198 ns. Seed 1 passed only
because no output was in flight within three edges of its reset.

Outputs in flight are now checked against the model as it stood before the
reset, and the model is reset one edge after the reset has reached the
outputs. An output registered later than the third edge is an error in every
run, where the window was 16 cycles before. ``reset_random`` places its resets
between ``clk_core`` edges, so that the design and the reference generator's
model take them at the same edge.

No fault was found in the RTL, which is unchanged. Every run of the testbench
passes from all ones and from random starts 1 to 40, so no register that reset
leaves alone reached an output in these runs.

Sign-off verdicts
-----------------

======== ========= ======================================================
Level    Check     Result
======== ========= ======================================================
top      lock      pass
top      design    pass, 14 of 14
top      bench     pass, 20 of 20 (12 runs)
top      coverage  pass
top      mutants   pass
top      gatesim   pass, 24 of 24
chain    lock      pass
chain    design    fail, 14 of 15: ``pending/bench/parameters``
chain    bench     pass, 16 of 16, through the top's testbench
chain    coverage  pass
chain    mutants   pass
chain    gatesim   pass, 24 of 24
======== ========= ======================================================

The chain's design check fails only because the row
``spc_chain:design:bench/parameters`` in ``signoff/pending`` no longer covers a
failure. The row must be removed. The design descriptions now name
``rtl/spc_pkg.sv``, which also settles the reason given for ``spc_chain:rtl:run``.

Coverage
--------

========= ==================== ====================
Level     Lines                Branches
========= ==================== ====================
top       99.6 % (686 of 689)  99.3 % (274 of 276)
chain     100 % (408 of 408)   99.4 % (155 of 156)
========= ==================== ====================

Two points are not reached, and no input reaches them:

- ``reg_port.sv:112`` to ``114``, the default arm of the cfg state machine,
  whose state code ``2'b11`` is never assigned.
- ``chain_regs.sv:139``, a weight access in ``WAIT`` while ``port_free`` is
  low. The weight pipe frees its port within two slots of a disable, but the
  next transfer through the register port arrives about 28 cycles later.

Mutants
-------

======== ============ ================ ================ ===============
Level    Commit       All              Control          Survivors
======== ============ ================ ================ ===============
top      ``1bf65c6``  28 of 30         18 of 20         21, 22, 91, 100
top      ``5f43276``  29 of 30         20 of 20         22
chain    ``5f43276``  28 of 30         19 of 20         8, 9, 107
chain    ``fb24883``  29 of 30         19 of 20         9, 107
======== ============ ================ ================ ===============

The chain's draw is the same before and after, since only the testbench
changed. Three of the top's survivors are now caught. Each new test was first
run against a copy of the RTL with the change.

- 21, the slip rule of chain 3's staging with bit 4 of ``L`` stuck at 0
  (``delay_line.sv:200``). ``fifo_edge`` sends its lone words in pairs after
  an enable, the second 62 to 82 cycles after the first, so that ``L`` is 14
  to 19 samples at the take, and compares ``SLIPS`` with the model
  (``SLIPS 2 after lone samples, model 6``).
- 91, the fill count of chain 1's staging with bit 1 stuck at 1
  (``delay_line.sv:293``). ``reference`` adds twelve rounds in which ``D``
  rises by 16 just before the enable, so that the index steps four words back
  past the words held. The first outputs after the enable show the wrong word.
- 100, ``CTRL.mu`` of chain 2 loaded by every control write
  (``chain_regs.sv:185``). ``access`` writes ``DELAY`` with ``CTRL`` at adapt
  and mu 9, then reads ``CTRL`` back.

The remaining survivors can't be reached by a test of this design:

- Top 22, the packing clock gate of the delay line enabled by the inverted
  sample strobe (``delay_line.sv:43``). ``sample`` and ``sample_count`` hold
  between strobes, so the gated register writes the same sample one cycle
  later, at least three cycles before the word is formed.
- Chain 9, ``ref_take`` reset to 1 (``ref_window.sv:50``). It is high from
  the edge after the chain's core reset acts until the edge after it ends.
  The top's delay line takes its reset one edge later than the chain and
  keeps it one edge longer, so the staging never sees the pulse, and the
  filter lanes use ``ref_take`` only in slots that give an output. A bench of
  the chain alone would see it at the port.
- Chain 107, a weight write that also reads the SRAM (``chain_regs.sv:111``).
  The state machine gives the write priority, and the read data are replaced
  by the next read before any slot or register read uses them.
- Chain 8, the frame in UI3 ignored when a word is completed
  (``rx_capture.sv:40``), survived until the interface document stated the
  frame rule. The frame cases of ``fifo_edge`` catch it since commit
  fb24883.

Survivors at the release (r21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL frozen at e34396d sign-off drew again at the top, since the rate
steering added modules, and caught 28 of 30 (20 of 20 in control logic, two
others proved equivalent, two set aside). The chain's draw and survivors
(9 and 107) are those above. The top's survivors:

- 23, the packing clock gate of the delay line enabled by the inverted
  sample strobe (``delay_line.sv:52``), the former survivor 22 above.
- 22, chain 3's slip rule between strobes with bit 4 of the lag stuck at 0
  (``delay_line.sv:239``, ``lag > 2``). It changes the staging only at a
  take with a lag of 16 to 18 samples, and the lag that decides a take is at
  most 14 (`Mutant 22`_), so it changes no output.

Gate-level simulation
---------------------

Every run passes on the synthesized netlist and on the final netlist, from
random starts 1 to 3 and from all ones, at both levels (96 runs each). At the
top the chains run as their RTL, and at the chain level all four chains are
netlists under the top's RTL. The final netlists were exported from the DEF
files as they stood during the runs: the top's of 00:07 with the chain's views
of 23:52, and the chain's of 23:51.

======== =========== =========== ==================== ==========
Level    Synthesized Final       Slowest run          Check
======== =========== =========== ==================== ==========
top      39 s        94 s        fifo_edge, 11.5 s    114 s
chain    65 s        205 s       fifo_edge, 23.5 s    189 s
======== =========== =========== ==================== ==========

The times are the simulators' own, summed over the 48 runs of each netlist.
The receive clocks at 125 ps in ``fifo_edge`` stay, since the slowest run
still takes under half a minute.

Run times
---------

========================================= ==========
Run                                       Time
========================================= ==========
testbench in sign-off, 12 runs            7.3 s
``make bench``, 12 runs and 3 seeds       10.8 s
function sign-off, top                    5 min 17 s
function sign-off, chain                  3 min 21 s
gate-level simulation, top                1 min 57 s
gate-level simulation, chain              3 min 11 s
========================================= ==========

The testbench times are the simulator's own. ``fifo_edge`` takes most of them
(5.3 s of 10.8 s), because its receive clocks run at 125 ps until ``DROPS``
saturates.

Open points
-----------

- The netlists were taken while the layouts were still being worked on, so
  gate-level simulation must be repeated on the final layouts.

Steering in the top's testbench
-------------------------------

The top's own testbench never enabled steering, so at the release bars three
mutants of the rate loop and the reference generator survived (11, 94 and 98)
and branch coverage stood at 93.5 %. The testbench now has a steering phase
at the fast gains (``STEER`` kp 0, ki 3). Chain 0 receives 150 ppm fast and
chain 1 120 ppm slow, both with zero weights, so that every output is its own
sample. The phase checks these points against the specification:

- ``STEER``, ``FREQ`` and ``LOOP`` at their reset values, and ``FREQ`` at 0
  while steering is off.
- Lock on chain 0 after averaging was seen and not before two blocks of takes,
  and ``FREQ`` within 2,000 LSB of the ideal on every read and within 300 LSB
  on the mean of 32 reads.
- Writes to ``FREQ`` and ``LOOP`` ignored.
- After chain 0's stream stops, chain 1 averaging with ``F`` held, then lock
  with the negative ``F`` of -120 ppm.
- Chain 0 back while chain 1 is the source, with the source kept.
- ``STEER.enable`` written 0 holds ``F`` and clears active and lock. Written
  1 again, it chooses chain 0, the lowest eligible chain.
- A core reset returns ``STEER``, ``FREQ`` and ``LOOP`` to reset.

Sign-off allows twelve runs at most, and ``design.json`` already had twelve.
The phase therefore runs after ``reset_random`` in the same run (option
``+steer``), and starts with a core, cfg and receive reset of its own. It can
also run alone as ``+test=steer``, which ``make bench`` runs besides
``reset_random``. The run takes 1.7 s, with locks 25.2 us and 24.1 us after the
source was chosen::

   chain 0 as source: FREQ mean 7639.1, reads 6874 to 9182, ideal 7549.7 at 150.0 ppm
   chain 1 as source: FREQ mean -5964.6, reads -6917 to -4706, ideal -6039.8 at -120.0 ppm

``--release`` refuses ``--only``, and without it the steering bench would count
as well. The figures after the change were therefore taken with a copy of
``signoff/spc_top.toml`` that lacks the ``[[extra_bench]]`` entry, so that
only the top's own testbench counts, as at a release::

   signoff run <copy of spc_top.toml without extra_bench> -j 4 --only design,bench,coverage,mutants --out build/signoff/review_release

The figures before are those of the release run r21.

================== ====================== ========================
Figure             Release r21            With the steering phase
================== ====================== ========================
lines              95.6 % (822 of 860)    99.7 % (857 of 860)
branches           93.5 % (329 of 352)    99.4 % (350 of 352)
mutants, all       27 of 30               28 of 30
mutants, control   18 of 20               20 of 20
survivors          11, 22, 23, 94, 98     22, 23
simulation time    16.5 s                 12.4 s
================== ====================== ========================

Mutants 11, 94 and 98 are caught by ``test=reset_random,steer``. The points
still not covered are the two described under Coverage above.

Mutant 22
~~~~~~~~~

Mutant 22 sets bit 4 of chain 3's lag to 0 in the slip rule between strobes
(``delay_line.sv:239``, ``lag > 10'd2``). It changes the staging only at a
take decided by a lag of 16 to 18 samples. Such a lag cannot occur, so the
mutant changes no output and no test can catch it. It stays a survivor in
sign-off's count, whose own proof of equal outputs does not reach it.

The bound is derived by hand in the specification (Sizes and margins,
Staging lag) and was not checked by a tool. Between two takes the lag follows
``L(k+1) = L(k) + dP(k) - n(k) - s(k) + r(k+1)``, so over a run of skips it
rises at most 3 samples more than the reference's instants exceed the slots.
The reference runs ahead of the slots only through the loop's correction,
which needs the error far below the set point, and the error's range of -8 to
+8 samples limits that excess to 11 samples. The lag that decides a take is
therefore at most 14, for any streams, register writes and receive clock
offsets, in releases 1.0 and 1.1. A slower chain 3 does not raise it, because
a slot is four ``clk_core`` cycles whatever the chain's clock.

An earlier argument that bounded the lag near 2 was wrong: a chain that stops
after 16 empty slots and takes again four edges later moves its index one
sample a slot even with a skip at every take. A unit-level run of the loop's
transient in that cycle reached a lag of 12, within the bound.

A copy of the steering testbench with a probe on chain 3's staging, outside
the project's benches, checked the lag rule at each of 123,244 takes without
a miss and drove the case at the top:

===========================================================  ===========
stimulus                                                     largest lag
===========================================================  ===========
17-slot stop and restart cycle, loop locked on chain 0,      3
chain 3 at -100 and -2,000 ppm, gains 15 then 0
source pauses that raise the set point to 4.6 samples and    5
take the error to -7.8, then ``kp`` and ``ki`` 0
the same with the source's clock 2% fast after averaging     9
(outside the specification)
===========================================================  ===========

With the mutation applied by hand, the last run gave the same output as the
design. Each run took 1 to 2 s in Verilator. The bound exposes a limit of the
delay range (Bampton-SPC specification, Staging lag).
