Held frequency: window of the mean
==================================

The reference model's loop was run at the default gains from a core reset
with all four chains receiving at 0, +/-10 and +/-100 ppm, and the mean of
``F + corr`` (and of ``F`` alone) against the ideal ``F`` was taken over
consecutive windows of ``2^20``, ``2^21`` and ``2^22`` edges from the first
lock. The study is ``model/held_window.py`` of the release 1.1 patch
(``eco/model_window.patch``), run in the patched copy of the sources::

   make eco-src
   cd build/eco/src/model && python3 held_window.py     # 12,000,000 edges, seed 11

.. list-table:: Error of the mean against the ideal ``F``, LSB (seed 11)
   :header-rows: 1

   * - offset
     - window
     - ``F + corr``, first window
     - ``F + corr``, later windows (worst)
     - ``F`` alone, later windows (mean)
   * - 0
     - ``2^20`` / ``2^21`` / ``2^22``
     - -0.04 / -0.04 / -0.00
     - 0.11 / 0.04 / 0.02
     - -0.99
   * - +10 ppm
     - ``2^20`` / ``2^21`` / ``2^22``
     - +7.02 / +2.98 / +1.57
     - 1.06 / 0.48 / 0.09
     - -0.98
   * - -10 ppm
     - ``2^20`` / ``2^21`` / ``2^22``
     - -6.05 / -2.94 / -1.48
     - 0.22 / 0.04 / 0.02
     - -0.98
   * - +100 ppm
     - ``2^20`` / ``2^21`` / ``2^22``
     - +6.89 / +3.51 / +1.73
     - 0.19 / 0.13 / 0.05
     - -0.98
   * - -100 ppm
     - ``2^20`` / ``2^21`` / ``2^22``
     - +0.19 / +0.19 / +0.05
     - 0.21 / 0.13 / 0.00
     - -0.98

``F`` alone sits one LSB low at every offset, because the integrator's shift
rounds towards minus infinity and the proportional path carries the
difference in ``corr``. The mean of ``F + corr`` has no such offset. The first
window after lock is off by up to 7 LSB while the loop still rings, so the
design discards it. The +10 ppm case is the worst of the later windows, from
the slow wander near +11.5 ppm. At ``2^21`` edges its worst window is 0.48
LSB off in this run, so the rounded mean stays within one LSB of the ideal
value; the held-frequency table of the release (``runs/model_held.rst``)
gives the figures over eight starts per offset.
