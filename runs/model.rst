Cancellation runs
=================

The design is built at ``TAPS = 20`` since the first synthesis, but the
reference model still defaulted to 16 taps, so the cancellation and slip
figures of the specification described a filter that is no longer built. The
model now takes its default from the size of the RTL package (20), and its
self-test fails when the two differ. The slip run, which always used 16 taps,
now runs at the chosen size as well.

Both runs use seed 1, ``mu`` = 6 and the receive clocks 2.6 ppm off the fixed
ratio, with 20,000 samples per chain and the last 10,000 measured::

   python3 model/cancellation.py
   python3 model/cancellation.py --slip

::

   cancellation, TAPS = 20, mu = 6, 20000 samples per chain, rx period 2.0345 ns, last 10000 samples measured
    tone MHz  chain 0  chain 1  chain 2  chain 3    worst
       100.0     44.8     44.8     44.9     45.0     44.8
       250.0     26.2     26.4     26.0     25.6     25.6
       266.7     25.4     25.4     25.3     25.4     25.3
       400.0     35.6     35.6     35.6     35.6     35.6
   run time 8.9 s

   slip, TAPS = 20, 400 MHz, rx clock 10.0 ppm slow, mu = 6, slips at samples [212294, 312220]
   cancellation before the slip 32.4 dB
   back within 3 dB of the level before the slip after 1568 samples
   run time 34.4 s

Worst chain and slip figures, before (16 taps) and after (20 taps):

=============================== ========= =========
figure                          TAPS = 16 TAPS = 20
=============================== ========= =========
100 MHz                         45.6 dB   44.8 dB
250 MHz                         20.0 dB   25.6 dB
266.7 MHz                       23.7 dB   25.3 dB
400 MHz                         35.1 dB   35.6 dB
cancellation before the slip    33.1 dB   32.4 dB
worst residual after the slip   +4.4 dB   +4.3 dB
above the spur after the slip   160       128 samples
back within 3 dB                1,024     1,568 samples
=============================== ========= =========

The longer filter gains 5.6 dB at 250 MHz, where the images of the
interpolated reference lie closest to the tone, and loses 0.8 dB at 100 MHz.
After a slip it takes about half as long again to come back within 3 dB.
``--taps 12`` gives 41.4, 15.3, 22.1 and 26.7 dB for the four tones.

The vectors in ``tests/cases`` were written again by
``python3 model/write_vectors.py`` and are identical to the stored ones, at
all three sizes, since the arithmetic did not change. The bench's own model
passed against them (``make bench-model``: 982 reference samples and 600
slots at each size). ``python3 model/selftest.py`` passes, and a copy of the
model with any one of its constants moved by one fails it.

Not checked here: the RTL against the model at ``TAPS = 20``, which is the
testbench's part, and the cancellation with the weights adapting in the RTL
rather than in the model.

Rate steering
-------------

The forwarded receive clocks run a few ppm off the fixed ratio of 768 samples
in 3,125 ``clk_core`` cycles, so at the fixed rate every chain's staging slips
one reference sample every ``10^6 / x`` samples for an offset of x ppm, and a
converged chain leaves the spur above its uncancelled level after each slip.
The generator's rate is now steered by a proportional and integral loop to
the takes of one chain, and the staging reads ``P`` through a register stage
of its own, which moves ``q_0`` to ``P`` sampled at A - 4 and ``L`` to A - 1.

The self-test's expected values moved with the staging's stage: the first
references of the 5.7% slow stream at ``D`` = 16 are 8, 9, 10 (were 9, 10,
11), because ``P`` one edge earlier has not yet counted the instant of edge
101, and its slips are at samples 51, 64, 77, 104 and 117 (were 64, 77, 91
and 117), because the lower ``q_0`` leaves ``L`` one higher from the start.
The reference of the single word written at 119.5 ns stays 13. The self-test
gained checks of the steering (listed in the specification, Reference model
and cancellation) and still fails on a copy of the model with any one of its
38 constants moved by one. The fixed-rate cancellation table is unchanged.
The fixed-rate slip run moved its first slip from sample 212,294 to 237,261
and its return within 3 dB from 1,568 to 1,696 samples, with 32.4 dB before
the slip as before::

   python3 model/selftest.py            selftest: 0 failed (1.5 s)
   python3 model/cancellation.py        table unchanged (8.7 s)
   python3 model/cancellation.py --slip

   slip, TAPS = 20, 400 MHz, rx clock 10.0 ppm slow, mu = 6, slips at samples [237261]
   cancellation before the slip 32.4 dB
   back within 3 dB of the level before the slip after 1696 samples
   run time 30.9 s

The steering figures come from one command, seed 1, three processes, the
receive clocks x ppm fast against ``clk_core``, run at commit 4b135f8, whose
model is that of the RTL freeze at d7806d9; a second run gave the same output
line for line::

   python3 model/steering.py

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - run time
   * - cancellation, four tones at 0, +10, -10, +100, -100 and +11.5 ppm
     - 60,000 samples per chain, the last 10,000 measured
     - 171.6 s
   * - slips, +10 and -10 ppm, steering on and off
     - 10^6 samples per chain, staging only
     - 58.0 s
   * - lock time and ``F`` after lock
     - ``STEER.enable`` at edge 2,000, 200,000 samples
     - 35.1 s
   * - jitter at the default and fast gains
     - 200,000 samples, instants after edge 400,000
     - 125.2 s
   * - change of source
     - chain 0 disabled after 60,000 of 80,000 samples
     - 28.0 s
   * - hold after the source stops
     - 600 us steered, then the held rate to the first slip
     - 3.2 s
   * - take monitor on clean and lossy streams
     - 100,000 samples per chain, one word in 500 dropped
     - 8.5 s
   * - lost words of the source
     - 15 words dropped 20,000 samples apart
     - 15.3 s

The whole run took 445 s on this machine, with a sign-off run sharing its
cores. Excerpts::

   cancellation with steering, default gains, TAPS = 20, mu = 6, 60000 samples per chain, last 10000 measured
    tone MHz     ppm  chain 0  chain 1  chain 2  chain 3    worst  slips  lock us
       400.0    +0.0     36.6     36.6     36.7     36.7     36.6      0     25.6
       400.0  +100.0     36.6     36.6     36.6     36.6     36.6      0    100.6
       400.0  -100.0     36.6     36.6     36.6     36.6     36.6      0    100.6
       400.0   +11.5     36.7     36.6     36.6     36.7     36.6      0     25.6

   staging slips over 1000000 samples per chain, D = 64
      ppm  steering  chain    takes  slips  after lock  lost/stop first slips
    +10.0        on      0  1000014      0           0          0 []
    +10.0       off      0  1000014      8           -          0 [204171, 304041, 403853]
    -10.0        on      2  1000013      0           0          0 []
    -10.0       off      1  1000014      9           -          0 [171475, 271343, 371269]

   lock: STEER.enable written at edge 2000 with every chain running; F over edges 400000 to the end (200000 samples)
       ppm  kp  ki  lock us   F ideal    F mean   F min   F max  slips
    +100.0   4  11    112.5    5033.2    5032.1    5028    5039      0
    -100.0   4  11    100.0   -5033.2   -5034.1   -5038   -5028      0
    +100.0   0   3     25.0    5033.2    5033.3    4124    6563      0

   reference instants after edge 400000 against their straight line, ps; fast: less a 256-sample moving average; r: as the interpolator sees them
       ppm  kp  ki  instants     rms     p-p    fast       r
     +10.0   4  11    101857    8.48    33.8    1.51    8.49
    +100.0   4  11    101849    1.65     6.9    1.53    1.71
     +11.0   4  11    101858    1.66     6.7    1.51    1.75
     +11.5   4  11    101857   18.96    67.9    1.54   18.96
    -136.0   4  11    101872    7.21    28.2    1.52    7.22
    +100.0   0   3    101849   26.81   101.4   24.98   26.79

   400.0 MHz +10.0 ppm: idle source 0 at 0.000 us, average source 1 at 0.001 us, run source 1 at 12.500 us; reference offset moved +41.62 ps
      chain 1: cancellation 36.6 dB in the 1000 samples before, 36.5 dB in the 1000 after, 36.6 dB in the next 1000; slips 0

   +100.0 ppm: F held 5030, ideal 5033.16, I/4096 5030.42, rate error -0.0629 ppm
      chain 1: first slip 96.6 ms after the stop (L = -3)

   take monitor: four clean streams of 100000 samples, then one word in 500 dropped
       ppm  apart min  apart max  regular  lost clean  dropped   lost   late  late slots  slips
    -200.0         58         59     6980           0      784    784     71           1      0
    +200.0         59         60     6816           0      784    784     95           1      0

   lost words of the source: 15 words of chain 0 dropped 20000 samples apart after edge 300000; reference instants against the same run without drops, ps
   +10.0 ppm: 14 found at their slot, largest move 0.31 ps; 1 found late [(1, 1.13)]; slips of chain 0: 0
   -100.0 ppm: 14 found at their slot, largest move 0.39 ps; 1 found late [(1, 1.04)]; slips of chain 0: 0

The take monitor and lost-word figures above are those of ``python3
model/steering.py monitor lost`` at commit ef906c5, whose monitor reads
``ref_waited`` at every take (8.1 and 13.7 s). A lost word taken as regular
is now found by the take that ends its run, one slot later here, where it
was found at the next regular slot, up to 7 slots later. The other figures
come from streams without lost words and were not made again; on such
streams both rules take exactly the regular slots as regular (0 lost words
on the clean streams above).

.. list-table:: Fixed rate against steering (default gains)
   :header-rows: 1

   * - figure
     - fixed rate
     - steered
   * - slips per chain in 10^6 samples, +/-10 ppm
     - 8 or 9
     - 0
   * - first slip, +/-10 ppm
     - 171,475 to 255,983 samples
     - none
   * - 400 MHz cancellation at +/-100 ppm
     - slips every 10,000 samples
     - 36.6 dB
   * - lock time from +/-100 ppm
     - none
     - 100.0 and 112.5 us
   * - reference jitter, part faster than 256 samples
     - 0
     - 1.51 to 1.56 ps rms
   * - first slip after the source stops, +100 ppm
     - 10,000 samples
     - 96.6 ms

Findings. The estimate of 1.6 ps of added jitter from the 59-slot sawtooth
holds for the fast part only. Measured as the deviation from a straight line, the
reference wanders slowly near offsets where the take pattern has a short
period, up to 18.96 ps rms (67.9 ps peak to peak) at +11.5 ppm and 7.2 ps at
-136 ppm, because the takes alias the sawtooth into the loop's bandwidth. The
chains follow this wander: the worst chain's cancellation at +11.5 ppm
matches 0 ppm within 0.5 dB at every tone. ``r`` exceeds 768 when ``corr``
exceeds a phase unit, which the fast gains give (771 seen here), and ``r``
above 768 is interpolated as 768 in the model as in the RTL. ``F`` held
at a stop keeps the dither it had in lock (2 to 8 LSB off its ideal value in
these runs), so the hold lasts 50 to 260 ms rather than the 0.8 s that half
an LSB would give. A stream that stops is counted as 15 or 16 lost words
before its stop.

The vectors of the steered generator and the rate loop were written by
``python3 model/write_vectors.py`` (``tests/cases/rate_loop.txt``, 48,000
edges, the other vector files identical to the stored ones). The unit bench
``spc_model_tb`` drove ``ref_gen`` and ``rate_loop`` from them and compared
every edge, with the bench's file list extended by ``sync_bit``, ``ref_gen``
and ``rate_loop``::

   tests/cases/rate_loop.txt: 48000 edges compared
   model check: 0 errors
   BENCH PASS

The bench was seen to fail on a copy of the vectors with ``corr`` at edge
25,199 and ``F`` at edge 42,600 moved by one. Not checked here: a take out of
range in the RTL (none in the vectors), the staging's register stage, take
monitor and lost-word realignment in the RTL (the steering testbench's part),
and the hold and wander figures in the RTL.
