Model runs at TAPS = 16
=======================

Release 2.0 is built at ``TAPS = 16``, with four weight SRAMs a chain, from
the sources of release 1.2. These are the reference model's figures at that
size, with the 20-tap figures of release 1.2 beside them. The model is that
of release 1.2 (``model/`` with ``eco/model.patch``,
``eco/model_window.patch`` and ``eco12/model.patch``) with its size set to
16 by ``d16/model.patch``.

The model's size
----------------

The model does not read ``TAPS`` from the RTL package. Its size is the
constant ``TAPS`` in ``model/spc_model.py``, and the self-test compares that
constant with ``rtl/spc_pkg.sv``. A copy of ``build/eco12/src`` with the
package alone at 16 fails the self-test (``FAIL TAPS of the RTL package: got
16, expected 20``), and ``cancellation.py`` and ``steering.py`` still print
the 20-tap figures there. The derivative's patch of the model
(``d16/model.patch``) therefore sets the constant to 16 and the self-test's
two default-size expectations to ``(16, 4, 18, 16)`` and 16, and with it the
self-test passes (``selftest: 0 failed``). ``cancellation.py --taps 16`` on
the copy with the package alone gave the same output as the derivative's
model, and ``model/write_vectors.py`` writes ``tests/cases`` identical to
those of release 1.2, because the vectors set their sizes themselves.

Commands
--------

Seed 1 and ``mu`` = 6 throughout. The figures are those of the following
commands, run in the derivative's copy (``d16/model.patch``). A second run
there after the copy was made by ``make d16-src`` printed the same output,
apart from the run times::

   make d16-src
   cd build/d16/src
   python3 model/selftest.py
   python3 model/cancellation.py
   python3 model/cancellation.py --slip
   python3 model/steering.py --jobs 4

The 20-tap column comes from the same commands in an unchanged copy of
``build/eco12/src``. Its output agrees with the excerpts and tables of
"Cancellation runs" (fixed-rate table, slip run of the rate steering
section, and every steering excerpt) apart from the run times.
``steering.py --held`` was not run. The held-frequency study uses the
steering block and the staging only, with no chain, so it does not depend
on ``TAPS`` (see "Held frequency: the model of release 1.1 and the hold
study").

Output at 16 taps
-----------------

Fixed rate, with the receive clocks 2.6 ppm off the fixed ratio::

   cancellation, TAPS = 16, mu = 6, 20000 samples per chain, rx period 2.0345 ns, last 10000 samples measured
    tone MHz  chain 0  chain 1  chain 2  chain 3    worst
       100.0     45.6     45.6     45.6     45.9     45.6
       250.0     20.2     20.7     20.6     20.0     20.0
       266.7     23.7     23.9     24.1     24.0     23.7
       400.0     35.1     35.1     35.1     35.2     35.1
   run time 6.6 s

   slip, TAPS = 16, 400 MHz, rx clock 10.0 ppm slow, mu = 6, slips at samples [237261]
   cancellation before the slip 33.1 dB
    samples after  residual dBc
                0           3.1
               32           4.4
               64           3.5
               96           2.3
              128           1.1
              160          -0.3
   back within 3 dB of the level before the slip after 1120 samples
   run time 25.2 s

Steered, default gains, the receive clocks x ppm fast against ``clk_core``::

   cancellation with steering, default gains, TAPS = 16, mu = 6, 60000 samples per chain, last 10000 measured
    tone MHz     ppm  chain 0  chain 1  chain 2  chain 3    worst  slips  lock us
       100.0    +0.0     45.7     46.0     45.9     46.1     45.7      0     25.6
       100.0   +10.0     45.7     45.8     46.0     45.6     45.6      0     25.6
       100.0   -10.0     46.0     46.1     46.0     45.8     45.8      0     25.6
       100.0  +100.0     46.1     45.9     45.9     45.8     45.8      0    100.6
       100.0  -100.0     46.1     46.0     46.0     46.0     46.0      0    100.6
       100.0   +11.5     45.6     45.7     45.9     45.8     45.6      0     25.6
       250.0    +0.0     22.8     22.3     20.7     21.6     20.7      0     25.6
       250.0   +10.0     22.0     20.9     21.3     22.8     20.9      0     25.6
       250.0   -10.0     22.6     21.3     22.1     22.0     21.3      0     25.6
       250.0  +100.0     20.5     21.3     21.7     21.0     20.5      0    100.6
       250.0  -100.0     21.2     21.1     21.3     21.9     21.1      0    100.6
       250.0   +11.5     20.8     21.5     22.3     22.2     20.8      0     25.6
       266.7    +0.0     23.7     24.2     24.0     24.1     23.7      0     25.6
       266.7   +10.0     24.0     24.0     24.2     23.9     23.9      0     25.6
       266.7   -10.0     24.0     24.2     24.0     23.9     23.9      0     25.6
       266.7  +100.0     24.0     24.2     23.9     24.2     23.9      0    100.6
       266.7  -100.0     23.7     23.7     23.8     24.0     23.7      0    113.1
       266.7   +11.5     24.0     23.9     23.9     24.2     23.9      0     25.6
       400.0    +0.0     35.1     35.2     35.4     35.3     35.1      0     25.6
       400.0   +10.0     35.3     35.2     35.3     35.2     35.2      0     25.6
       400.0   -10.0     35.4     35.3     35.1     35.3     35.1      0     25.6
       400.0  +100.0     35.4     35.5     35.4     35.6     35.4      0    100.6
       400.0  -100.0     35.4     35.3     35.2     35.4     35.2      0    100.6
       400.0   +11.5     35.4     35.3     35.2     35.4     35.2      0     25.6

   lock: STEER.enable written at edge 2000 with every chain running; F over edges 400000 to the end (200000 samples)
       ppm  kp  ki  lock us   F ideal    F mean   F min   F max  slips
    +100.0   4  11    112.5    5033.2    5032.1    5028    5039      0
    -100.0   4  11    100.0   -5033.2   -5034.1   -5038   -5028      0
    +100.0   0   3     25.0    5033.2    5033.3    4124    6563      0
    -100.0   0   3     25.0   -5033.2   -5032.9   -5909   -3562      0
     +10.0   4  11     25.0     503.3     502.8     485     532      0
     -10.0   4  11     25.0    -503.3    -504.3    -508    -497      0

   400.0 MHz +10.0 ppm: idle source 0 at 0.000 us, average source 1 at 0.001 us, run source 1 at 12.500 us; reference offset moved +41.62 ps
      chain 1: cancellation 35.2 dB in the 1000 samples before, 35.2 dB in the 1000 after, 35.3 dB in the next 1000; slips 0

The slips, jitter, hold, take monitor and lost-word figures are identical at
16 and 20 taps, line for line. They use the staging and the steering block
only, and neither depends on ``TAPS``. The lock times and ``F`` above are
the same at both sizes as well.

16 taps against 20 taps
-----------------------

Worst chain in dB, at the fixed rate (the receive clocks 2.6 ppm off the
fixed ratio) and steered at the default gains:

========  ===========  ===========
tone MHz  fixed, 16    fixed, 20
========  ===========  ===========
100       45.6         44.8
250       20.0         25.6
266.7     23.7         25.3
400       35.1         35.6
========  ===========  ===========

========  =====  ======  =====  =====  ======  ======  =====
tone MHz  TAPS   0 ppm   +10    -10    +100    -100    +11.5
========  =====  ======  =====  =====  ======  ======  =====
100       16     45.7    45.6   45.8   45.8    46.0    45.6
100       20     45.3    45.2   45.4   45.2    45.5    45.2
250       16     20.7    20.9   21.3   20.5    21.1    20.8
250       20     26.3    26.5   27.0   26.2    26.5    26.7
266.7     16     23.7    23.9   23.9   23.9    23.7    23.9
266.7     20     25.7    25.8   25.8   25.8    25.5    25.8
400       16     35.1    35.2   35.1   35.4    35.2    35.2
400       20     36.6    36.7   36.6   36.6    36.6    36.6
========  =====  ======  =====  =====  ======  ======  =====

=================================================  ==================  ==================
figure                                             TAPS = 16           TAPS = 20
=================================================  ==================  ==================
lock from +100 ppm, default / fast gains           112.5 / 25.0 us     112.5 / 25.0 us
lock from -100 ppm, default / fast gains           100.0 / 25.0 us     100.0 / 25.0 us
lock, steering from edge 0, +/-100 ppm             100.6 to 113.1 us   100.6 to 113.1 us
slips in 10^6 samples, +/-10 ppm, steered          0                   0
slips in 10^6 samples, +/-10 ppm, fixed rate       8 or 9 a chain      8 or 9 a chain
slips in the steered cancellation runs             0                   0
fixed-rate slip run, first slip                    sample 237,261      sample 237,261
cancellation before the slip                       33.1 dB             32.4 dB
worst residual after the slip                      +4.4 dBc            +4.3 dBc
above the spur after the slip                      160 samples         128 samples
back within 3 dB                                   1,120 samples       1,696 samples
change of source, 400 MHz, +10 ppm, chains 1 to 3  35.2 to 35.3 dB     36.5 to 36.6 dB
change of source, 100 MHz, +10 ppm, chains 1 to 3  45.6 to 46.9 dB     45.2 to 46.2 dB
=================================================  ==================  ==================

The shorter filter loses 5.6 dB at 250 MHz (5.4 to 5.9 dB steered), where
the images of the interpolated reference lie closest to the tone. It loses
1.6 dB at 266.7 MHz (1.8 to 2.0 dB steered) and 0.5 dB at 400 MHz at the
fixed rate. Steered, the loss at 400 MHz is 1.2 to 1.5 dB, because 20 taps
gain about 1 dB there from steering and 16 taps only 0.0 to 0.3 dB. At
100 MHz the 16-tap filter is 0.8 dB better at the fixed rate and 0.4 to
0.6 dB better steered, which is consistent with the smaller LMS
misadjustment of fewer weights. After a slip, 16 taps come back within
3 dB in 1,120 samples against 1,696. The fixed-rate figures are those that "Cancellation runs"
gives for 16 taps before the default moved to 20. The return after the slip
took 1,024 samples there and takes 1,120 now. The 20-tap return moved in
the same way (1,568 to 1,696 samples) with the staging's own register of
``P`` in the rate steering change.

Testbench bounds
----------------

The chip-level testbench fails a spur test when the worst chain's
cancellation lies more than 6 dB (``SPUR_MARGIN_DB``) below the model's
figure for the tone at the built ``TAPS``. The figure is taken from a table
in the testbench package. The steering testbench runs at 100 MHz with the
same margin. Its bound is the table's figure, degraded by the reference's
timing jitter (26 ps at the fast gains, 0 ps with ``F`` held), less 6 dB.
The table's 16-tap entries are the model's 16-tap fixed-rate figures
rounded to 0.1 dB, so the bounds lie 6.0 dB below the model, to within the
rounding. Unrounded figures are from the same runs.

========  =============  ==========  ===========  ============  ==================  ===========
tone MHz  model, fixed   table       bound        model less    model, steered      steered
          rate, 16 taps  (16 taps)   (16 taps)    bound         worst over ppm      less bound
========  =============  ==========  ===========  ============  ==================  ===========
100       45.566 dB      45.6 dB     39.6 dB      5.97 dB       45.602 dB           6.00 dB
250       20.018 dB      20.0 dB     14.0 dB      6.02 dB       20.546 dB           6.55 dB
266.7     23.684 dB      23.7 dB     17.7 dB      5.98 dB       23.691 dB           5.99 dB
400       35.083 dB      35.1 dB     29.1 dB      5.98 dB       35.068 dB           5.97 dB
========  =============  ==========  ===========  ============  ==================  ===========

The steering testbench's bounds at 16 taps are 29.3 dB locked at the fast
gains and 39.6 dB with ``F`` held, against 45.6 to 46.0 dB from the model
steered at 100 MHz (29.2 and 38.8 dB at 20 taps). Every bound at 16 taps
lies below the model's figures with the testbench's margin, less at most
0.03 dB of rounding in the table. The 20-tap entries behave in the same
way (25.6 dB in the table against 25.553 dB at 250 MHz, 5.95 dB). The
testbench was not run at 16 taps here.

Run times
---------

Each command ran alone, the steering run with four processes.

=====================================  =========  =========
command                                TAPS = 16  TAPS = 20
=====================================  =========  =========
``selftest.py``                        1.6 s      1.9 s
``cancellation.py``                    6.6 s      7.2 s
``cancellation.py --slip``             25.2 s     28.9 s
``steering.py --jobs 4``, whole run    133.8 s    129.9 s
of which cancellation                  36.5 s     41.6 s
of which slips                         14.3 s     14.6 s
of which lock                          11.6 s     9.6 s
of which jitter                        43.8 s     39.2 s
of which change of source              7.8 s      8.4 s
of which hold                          3.2 s      2.1 s
of which take monitor                  6.2 s      4.7 s
of which lost words                    10.0 s     9.1 s
=====================================  =========  =========

Open
----

* ``steering.py --held`` was not run at 16 taps. It does not depend on
  ``TAPS``.
* The figures above come from the model alone. The RTL at 16 taps runs the
  testbench of release 1.2 in the derivative's sign-off (Release 2.0: the
  16-tap derivative).
