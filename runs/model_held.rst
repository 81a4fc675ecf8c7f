Held frequency: the model of release 1.1 and the hold study
===========================================================

The reference model of release 1.1 gains the held frequency of the rate loop
as the RTL patch defines it (``eco/rtl.patch``, ``rate_loop.sv`` and
``reg_port.sv`` in ``build/eco/src``). All of it is in ``eco/model.patch``,
made with ``diff -ruN`` against the released ``model/`` and ``tests/``:

* ``spc_model.py``: ``SteeringBlock`` keeps ``rate`` (``F + corr`` registered
  every edge), the window count and sum, ``settled``, the window total, the
  rounded value, ``held`` and ``held_valid``. Each follows the RTL's register
  from the values before the edge. Outside RUN with ``held_valid`` the
  integrator takes ``held * 4096``, and that takes priority over the 1.0
  update. STEER bit 12 is ``hold_fast`` (``STEER_MASK`` = ``0x1FF1``), and
  ``steer_word(enable, kp, ki, hold_fast=0)`` and ``steer_fields`` (now four
  fields) carry it. ``hold_word`` and the register map's ``HOLD`` at
  ``0x285`` give ``held`` sign-extended to 16 bits and ``held_valid`` in
  bit 16, and writes to it are ignored. The trace has two more columns,
  ``held`` and ``held_valid``. New constants: ``HOLD_WINDOW_BITS`` = 21,
  ``HOLD_FAST_WINDOW_BITS`` = 13 and ``HOLD_FAST_BIT`` = 12. The RTL's
  widths (``rate`` 27, sums 48 and ``rounded`` 36 bits) hold every value
  that can occur, so the model keeps these as plain integers.
* ``selftest.py``: STEER keeps ``0x1FF1``. New checks cover ``HOLD`` (reset,
  sign extension, ignored writes, chain field, core reset) and the window
  end at ``2^21`` and at ``2^13``, including a longer window under
  ``hold_fast`` that ends at ``count[12:0]`` = ``2^13 - 1``. They also cover
  rounding half up on both signs, the clamp at +/-16383, and ``held`` two
  edges after the window. A fast-gain run checks the first ``held_valid``
  at lock + 2 x 8192 + 2 and ``held`` equal to the rounded mean of the
  generator's ``F + corr`` over windows 2 and 3. In the same run ``F`` equals
  ``held`` two edges after ``STEER.enable`` is cleared. With no ``held``
  yet, a stop keeps ``I`` and ``F`` as in 1.0, and a 2^21-edge run gives no
  ``held``.
* ``write_vectors.py``: the new vector file ``tests/cases/rate_loop_held.txt``
  (format below). The record writer is shared, and the five released vector
  files come out byte-identical.
* ``steering.py``: the hold study ``--held``, described below. The lag
  search of ``hold_point`` has moved into ``first_held_slip``, which takes an
  optional horizon. ``python3 model/steering.py hold`` gives the same output
  as the released model, apart from the run time. Stopping at 600 us, before
  any ``held``, it still shows the 1.0 figure.

Model: the patch of this release (``eco/model.patch``, sha256
``31b5e5aa...d917e9``) on the released model (``model/`` and ``tests/`` of
release 1.0, 2f039d0, last changed at d7806d9). The runs used the copy that
``make eco-src`` wrote with the three patches present at the time
(``model.patch``, ``model_window.patch`` and ``rtl.patch``). The model files
were the same before and after both runs (sha256 compared).

Bit-exact with the RTL
----------------------

A scratch Verilator bench, adapted from ``check_rate_loop`` of
``tb/spc_model_tb.sv`` and not part of the project, drove the patched
``rate_loop``, ``ref_gen`` and ``sync_bit`` of ``build/eco/src``. On top of
the 1.0 checks it wired ``steer_hold_fast`` and compared ``held`` and
``held_valid`` at every edge:

* ``tests/cases/rate_loop_held.txt``: 92,000 edges compared, 0 errors
* ``tests/cases/rate_loop.txt``: 48,000 edges compared, 0 errors (``held_valid``
  stays 0)
* a scratch file of 4,460,000 edges at the default gains, -100 ppm and
  ``hold_fast`` = 0 (``held`` = -5033 from edge 4,294,416, then
  ``STEER.enable`` cleared at 4,450,000): 0 errors. This covers the
  2^21-edge window, the shift by 21 and rounding bit 20

The bench failed on copies of the vectors with ``held``, ``held_valid`` or
``F`` (at two edges) moved by one. ``make bench-model`` in
``build/eco/src`` (the unpatched SV bench, existing vectors) passes.
``python3 model/selftest.py``: 0 failed. For the constant sweep, each
integer constant of ``spc_model.py`` was moved by +1 and by -1, and the
self-test was run on each copy. All 41 constants fail the self-test at +1,
and so do the three new ones and ``STEER_MASK`` at -1. Three copies pass at
-1: ``FIRST_INDEX_EDGE``, ``COUNT_BITS`` and ``IDLE``. The released model
(38 constants) has the same three survivors, so ``runs/model.rst``'s "any
one of its 38 constants moved by one" holds for +1 only.

Vector case ``rate_loop_held.txt``
----------------------------------

There is one record per edge, 92,000 records, driven from the same reset as
``rate_loop.txt``. The first 17 fields are exactly those of
``rate_loop.txt``: edge, agg level, enables, takes, lost and stopped before
the edge, ``STEER`` enable, kp and ki, then ``F``, ``corr``, state, source,
lock, ph, ``P`` mod 1024 and the sample (or ``-``) after the edge. Three
fields follow: ``hold_fast`` (STEER bit 12 as seen at the edge, an input),
then ``held`` (signed decimal) and ``held_valid`` after the edge. The case
uses chains 0 and 1 at +170 ppm and the fast gains, with ``hold_fast`` = 1
from edge 100:

* lock at 25,098; the first window is discarded; ``held_valid`` from 41,484
  (``held`` 8767), then 8511 at 49,676
* ``hold_fast`` = 0 from 50,500 to 57,999: the window passes ``2^13`` and
  ends at ``count`` = ``0x3FFF``, so ``held`` = 16383 (clamped) at 66,060;
  the next window gives 8067 at 74,252
* ``STEER.enable`` = 0 at 75,000: idle, and ``F`` = 8067 from 75,002
* ``STEER.enable`` = 1 at 76,000: AVERAGE with ``F`` = 8067, RUN at 88,502.
  Chain 0's stream ends, so the loop is idle at 91,653 and averages chain 1
  from 91,654, with ``F`` back to 8067 at 91,655

The ``hold_fast`` change while the loop is enabled tests the RTL's
``count[12:0]`` comparison and the clamp. ``doc/interface.rst`` asks that
``hold_fast`` be changed only while ``STEER.enable`` is 0, so this part is
outside normal use.

Hold study
----------

This is the hold after lock at the default gains with the 2^21-edge window,
at 0, +/-10 and +/-100 ppm, for seeds 1 to 8 (eight random starts of the
four streams). The loop steers from edge 0. At the stop, chain 0's stream
stops and ``STEER.enable`` is cleared, as in ``hold_point``. The run goes
2,000 edges further, and then ``held_instants`` and the lag search give
the first slip of chains 1 to 3, searched up to 10 s. Each of the 40 cases
was run with the stop at edge 5,500,000, which is lock (at most 113 us)
plus two windows (4.19 ms) plus margin. The 1.0 figure is the same run up
to the stop, continued with ``held_valid`` and the averager's pending
results cleared. With ``held_valid`` at 0 that is the 1.0 loop, and the
run up to the stop matches 1.0 as long as the loop never leaves RUN after
its first ``held``. The study checks this in every run, and none left RUN.
As a cross-check, the released model (``/work/main/model``), run in one
piece on the same streams for +10 ppm, seed 1, holds ``F`` = 499 with
``I`` = 2,043,257, the same as the 1.0 column. The command (two runs, each
with the whole study, 40 x 3 stops, 12 processes)::

   make eco-src
   cd build/eco/src && python3 model/steering.py --held --jobs 12

Run 1 took 296.8 s and run 2 took 303.4 s, on a machine shared with other
jobs. The outputs are equal line for line apart from the run-time line.
Stop at edge 5,500,000, with both versions (``LSB`` is ``F`` held less
``spc.ideal_freq``; ``slip ms`` is the first slip of chains 1 to 3 after
the stop; ``>10000`` means none within 10 s; ``slips`` counts those before
the stop)::

   stop at edge 5500000
       ppm seed  lock us   F ideal  F 1.1 valid     LSB  slip ms  F 1.0     LSB  slip ms slips
      +0.0    1     25.6      0.00      0     1   +0.00   >10000     -1   -1.00    338.0     0
      +0.0    2     25.6      0.00      0     1   +0.00   >10000      3   +3.00    137.7     0
      +0.0    3     25.6      0.00      0     1   +0.00   >10000     -3   -3.00    102.6     0
      +0.0    4     25.6      0.00      0     1   +0.00   >10000     -1   -1.00    343.7     0
      +0.0    5     25.6      0.00      0     1   +0.00   >10000      0   +0.00   >10000     0
      +0.0    6     25.6      0.00      0     1   +0.00   >10000      0   +0.00   >10000     0
      +0.0    7     25.6      0.00      0     1   +0.00   >10000     -3   -3.00    100.9     0
      +0.0    8     25.6      0.00      0     1   +0.00   >10000      4   +4.00    102.2     0
     +10.0    1     25.6    503.32    503     1   -0.32   1351.6    499   -4.32     99.1     0
     +10.0    2     25.6    503.32    503     1   -0.32   1031.9    492  -11.32     28.9     0
     +10.0    3     25.6    503.32    504     1   +0.68    688.9    503   -0.32   1035.6     0
     +10.0    4     25.6    503.32    503     1   -0.32    937.9    489  -14.32     20.8     0
     +10.0    5     25.6    503.32    504     1   +0.68    557.0    489  -14.32     20.4     0
     +10.0    6     25.6    503.32    503     1   -0.32    949.3    487  -16.32     18.4     0
     +10.0    7     25.6    503.32    504     1   +0.68    601.3    520  +16.68     24.7     0
     +10.0    8     25.6    503.32    503     1   -0.32    966.4    486  -17.32     17.7     0
     -10.0    1     25.6   -503.32   -503     1   +0.32   1096.3   -504   -0.68    442.5     0
     -10.0    2     25.6   -503.32   -503     1   +0.32   1454.1   -505   -1.68    193.5     0
     -10.0    3     25.6   -503.32   -503     1   +0.32   1233.5   -502   +1.32    296.6     0
     -10.0    4     25.6   -503.32   -503     1   +0.32   1108.0   -505   -1.68    190.3     0
     -10.0    5     25.6   -503.32   -503     1   +0.32   1147.3   -508   -4.68     71.9     0
     -10.0    6     25.6   -503.32   -503     1   +0.32   1224.2   -503   +0.32   1224.2     0
     -10.0    7     25.6   -503.32   -503     1   +0.32   1371.6   -506   -2.68    136.7     0
     -10.0    8     25.6   -503.32   -503     1   +0.32   1131.9   -505   -1.68    217.5     0
    +100.0    1    100.6   5033.16   5033     1   -0.16   1856.2   5033   -0.16   1856.2     0
    +100.0    2    100.6   5033.16   5033     1   -0.16   1709.2   5029   -4.16     67.6     0
    +100.0    3    100.6   5033.16   5033     1   -0.16   2150.3   5037   +3.84    115.7     0
    +100.0    4    100.6   5033.16   5033     1   -0.16   2287.9   5037   +3.84    101.5     0
    +100.0    5    100.6   5033.16   5033     1   -0.16   1934.4   5034   +0.84    449.8     0
    +100.0    6    113.1   5033.16   5033     1   -0.16   2240.1   5033   -0.16   2240.1     0
    +100.0    7    100.6   5033.16   5033     1   -0.16   1852.1   5036   +2.84    139.4     0
    +100.0    8    100.6   5033.16   5033     1   -0.16   1601.4   5031   -2.16    121.9     0
    -100.0    1    100.6  -5033.16  -5033     1   +0.16   2060.2  -5035   -1.84    190.9     0
    -100.0    2    100.6  -5033.16  -5033     1   +0.16   2242.1  -5033   +0.16   2242.1     0
    -100.0    3    100.6  -5033.16  -5033     1   +0.16   2041.1  -5035   -1.84    190.2     0
    -100.0    4    100.6  -5033.16  -5033     1   +0.16   1814.2  -5034   -0.84    469.1     0
    -100.0    5    100.6  -5033.16  -5033     1   +0.16   2053.5  -5033   +0.16   2053.5     0
    -100.0    6    100.6  -5033.16  -5033     1   +0.16   2249.1  -5035   -1.84    217.5     0
    -100.0    7    113.1  -5033.16  -5033     1   +0.16   1873.6  -5037   -3.84    106.1     0
    -100.0    8    113.1  -5033.16  -5033     1   +0.16   1779.1  -5037   -3.84    104.5     0
       ppm  valid  worst LSB 1.1  first slip ms 1.1  worst LSB 1.0  first slip ms 1.0
      +0.0    8/8          +0.00             >10000          +4.00              100.9
     +10.0    8/8          +0.68              557.0         -17.32               17.7
     -10.0    8/8          +0.32             1096.3          -4.68               71.9
    +100.0    8/8          -0.16             1601.4          -4.16               67.6
    -100.0    8/8          +0.16             1779.1          -3.84              104.5

.. list-table:: Held ``F`` at the stop after lock and two windows, eight starts per offset
   :header-rows: 1

   * - offset
     - ``held_valid``
     - worst error, 1.1
     - first slip, 1.1
     - worst error, 1.0
     - first slip, 1.0
   * - 0
     - 8/8
     - 0.00 LSB
     - none in 10 s
     - +4.00 LSB
     - 100.9 ms
   * - +10 ppm
     - 8/8
     - +0.68 LSB
     - 557.0 ms
     - -17.32 LSB
     - 17.7 ms
   * - -10 ppm
     - 8/8
     - +0.32 LSB
     - 1,096.3 ms
     - -4.68 LSB
     - 71.9 ms
   * - +100 ppm
     - 8/8
     - -0.16 LSB
     - 1,601.4 ms
     - -4.16 LSB
     - 67.6 ms
   * - -100 ppm
     - 8/8
     - +0.16 LSB
     - 1,779.1 ms
     - -3.84 LSB
     - 104.5 ms

Target met: ``held`` is within one LSB of the ideal value in all 40 cases,
because it is the nearest ``F`` every time. The value is 503 or 504 at
+10 ppm and exactly the nearest integer at the other offsets (0, -503,
+/-5033). The first slip is 557 ms or later (target 0.4 s). At 0 ppm,
``held`` = 0 is the exact rate, so no chain slips. In 1.0, the same runs
hold ``F`` up to 17.3 LSB off, and the first slip comes after 17.7 ms. With
the averager the worst first slip is 31 times later.

Corner cases for the specification, from the same runs and the same output:

* Stop before the first lock (edge 20,000, in RUN, before the first lock
  decision at 25.6 us or later): ``held_valid`` is 0 in all 40 cases. ``F``
  and the first slip equal the 1.0 version row by row, and ``F`` is the
  loop's unsettled value (27 to 46 at +10 ppm, about 400 at +100 ppm). The
  first slip comes after 0.0 to 428 ms.
* Stop after lock but within the first two windows (edge 3,000,000: after
  the first window, which ends by 2.21 ms, and before the second, which
  ends at 4.22 ms or later): ``held_valid`` is 0 in all 40 cases. ``F`` and
  the first slip equal 1.0 row by row. The worst errors are +4.00, +26.68,
  -4.68, -4.16 and +3.16 LSB at 0, +10, -10, +100 and -100 ppm, and the
  earliest first slips come after 100.9, 12.7, 64.6, 73.2 and 92.6 ms. This
  is the window in which the first, still-ringing window is discarded and
  the hold is no better than 1.0.

Failed or open
--------------

Nothing failed. Open items and limits:

* The SV side of ``rate_loop_held.txt`` is not written (another person's
  part). The scratch bench above is not part of the project. With a
  20-field ``$sscanf`` format, Verilator returns -1 (not 17) on a
  ``rate_loop.txt`` line.
* Slips are searched to 10 s only. Beyond about 10 s the float arrival
  times of the lag search lose precision near slot boundaries.
* The margin at +10 ppm is the smallest: 0.68 LSB gives 557 ms.
  ``runs/model_window.rst`` puts its worst later window at 0.48 LSB, so a
  held value of up to about 1 LSB off, with a first slip near 0.4 s, is
  possible there. It was not seen in these 8 starts.
* The 1.0 column comes from the patched model with ``held_valid`` cleared at
  the stop. The released model was run for one case only (+10 ppm, seed 1).
