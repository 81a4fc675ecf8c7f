Hand-over views of r21
======================

``make handoff`` wrote the views of both levels from the finished databases
and sign-off results of run r21 (``runs/signoff.rst``), with the constraints
of commit e34396d from which r21 was built, and ``make handoff-reports``
wrote the two hand-over reports from the same views::

  make handoff HANDOFF_COMMIT=e34396d
  make handoff-reports HANDOFF_COMMIT=e34396d HANDOFF_RUN=r21

On 3 threads the views, the manifest and the comparison of the views with
flat timing took 8 min 53 s, and the reports about 15 minutes, each while a
sign-off run shared the machine. The same targets on the build of r20, made
from the same RTL and scripts, gave the same views, checks and reports.

Views
-----

=================================  ======================  ===============================
file                               bytes                   notes
=================================  ======================  ===============================
``spc_top/spc_top.gds``            108,021,706             chains merged, SRAM cells empty
``spc_top/spc_top.lef``            54,908                  M1 to M7 blocked, supply on M7
``spc_top/spc_top_slow.lib``       878,472
``spc_top/spc_top_typical.lib``    879,808
``spc_top/spc_top_fast.lib``       874,541
``spc_top/spc_top.v``              1,705,172               without fill and taps
``spc_top/spc_top_<c>.spef``       43,256,366 each         three, the same parasitics
``spc_top/spc_top_func_<c>.sdc``   154,615 to 163,887      three, one a corner
``spc_top/spc_top_shift_<c>.sdc``  149,715 to 158,987      three, one a corner
``spc_chain/spc_chain.gds``        24,083,592
``spc_chain/spc_chain.lef``        135,540
``spc_chain/spc_chain_<c>.lib``    2,333,159 to 2,398,514  three, from the chain's flow
``spc_chain/spc_chain.v``          2,072,137               without fill and taps
``spc_chain/spc_chain_<c>.spef``   26,661,161 each         three, the same parasitics
``manifest.txt``                   2,774                   24 files
=================================  ======================  ===============================

The manifest holds the 24 files at commit e34396d. The top's GDS and the
chain's GDS, LEF and Liberty have the digests that sign-off recorded for
them, and the top's constraints of e34396d are the file that sign-off read.
Each view was written in a session of its own corner, from the sign-off
constraints less their driving cells.

Views against flat timing
-------------------------

Every arc of the three views lies within the bound (the larger of 10 ps and
5% of the arc, Bampton-SPC specification, Timing views) of flat timing of the
same port paths, with both levels' netlists and sign-off's parasitics, at
ideal port transitions and 10 fF:

::

  slow: every arc within 10 ps or 5% of flat timing
  typical: every arc within 10 ps or 5% of flat timing
  fast: every arc within 10 ps or 5% of flat timing

======  ==============  ==============  ==================  ==================
corner  setup, 306      hold, 292       clock-to-output     clock-to-output
        arcs            arcs            early, 386          late, 386
======  ==============  ==============  ==================  ==================
SS      +2.5 ps         +7.9 ps         +15.9 ps            +19.2 ps
        ``scan_in[5]``  ``reg_req``     ``scan_out[0]``     ``scan_out[18]``
TT      +1.7 ps         +5.2 ps         +9.1 ps             +10.9 ps
FF      +1.1 ps         +3.7 ps         -8.0 ps             -8.5 ps
                                        ``out_i0[13]``      ``out_i0[13]``
======  ==============  ==============  ==================  ==================

The largest differences at SS and TT lie on scan outputs against the falling
edge of a forwarded clock, arcs of over 300 ps that pass on the 5% part of
the bound. The ``clk_core`` clock tree paths of the views equal flat
insertion within 2.1 ps at every corner (297.2 to 426.4 ps at SS). Every
session warned that the model leaves out exceptions with ``-through`` or
``-to`` points; those of the top bound its internal crossings between
``cfg_clk`` and ``clk_core``, and no port arc differs for them.

The self-test shifted the ``setup_rising`` arc of ``rx_data1[2]`` to
``rx_fclk1`` by 50 ps in a copy of the slow view, and the check failed on it
alone::

  damaged: setup_rising rx_data1[2] rx_fclk1, 128 values shifted by 50
  FAIL slow setup_rising rx_data1[2] rx_fclk1 fall: view 73.7 ps, flat 23.1 ps, +50.6 ps against 10.0 ps
  FAIL slow setup_rising rx_data1[2] rx_fclk1 rise: view 80.3 ps, flat 29.6 ps, +50.8 ps against 10.0 ps
  self-test: the damaged arc was caught

Reports
-------

``runs/handoff_lanes.rst`` and ``runs/handoff_clock.rst`` meet every limit:

================================  =========================  ==============
figure                            worst (r21)                limit
================================  =========================  ==============
lane skew, chain alone            -50.8 to -40.0 ps (SS)     -60 to 0 ps
lane skew, flat                   -30.1 to -10.0 ps          -60 to 0 ps
lane spread                       1.1 ps                     30 ps
forwarded-clock insertion         154.4 ps flat (SS)         200 ps
lane capture slack, setup / hold  +89.5 / +90.0 ps           0 ps
``clk_core`` insertion            443.5 ps (top flops)       595 ps
``clk_core`` skew                 79.3 ps                    100 ps
================================  =========================  ==============

The measurements of ``make measure`` in r21 read the flat lanes -28.2 to
-8.2 ps and ``clk_core`` 438.4 and 82.6 ps. They extract their own
parasitics without via resistance (the kit's LEF gives the cut layers none),
while the reports use sign-off's, which set the resistance of each cut layer.

Not checked
-----------

- The comparison reads each table at one point (ideal transitions, 10 fF),
  and the Liberty of the shift mode is not written. The relative part of the
  bound lets up to about 50 ps pass on the scan outputs, whose clock-to-output
  exceeds 1 ns at SS.
- The reports cover SS and FF, as the limits ask, and not TT.
- The abstract was not checked against the GDS, and no chip-level DRC or LVS
  was run with the views.
