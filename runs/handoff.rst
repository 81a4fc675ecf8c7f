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

Views with the timer as sign-off's (h1)
---------------------------------------

The views of r21 were written with the router's timer at its default, which
times the inputs of a gate that carry one signal (an ``AO32x1`` with ``A2``
and ``A3`` on one net) as switching together. Sign-off's timer and the flat
timing of the check time them one input at a time. On release 2.0's top
that difference made the register port's falling hold arcs 14.3 to 16.6 ps
more pessimistic than flat timing at SS, and the check failed there (r26,
``runs/release_20.rst``). From commit 1e003bf the view script has the timer
read such gates as sign-off's does (``tools/README.rst``, Timing views).

Run h1 wrote the views of every release again with that setting, on the build
of r26, whose 1.x DEF files are those of r25 (about 5 minutes each on 4
threads, 1.0 beside 1.1 then 1.2, and 2.0 before them)::

  make handoff          # 1.0, 24 files at 1e003bf
  make eco-handoff      # 1.1, 25 files
  make eco12-handoff    # 1.2, 25 files
  make d16-handoff      # 2.0, 26 files

Every arc of every view lies within the bound, and the self-test caught the
damaged arc in each. Largest difference of the view from flat timing, by
arc:

=======  ======  ==============  ===============  ==================  ==================
release  corner  setup           hold             clock-to-output     clock-to-output
                                                  early               late
=======  ======  ==============  ===============  ==================  ==================
1.0      SS      +2.5 ps         -2.0 ps          +15.9 ps            +19.2 ps
1.0      TT      +1.7 ps         -1.3 ps          +9.1 ps             +10.9 ps
1.0      FF      +1.1 ps         +0.9 ps          -8.0 ps             -8.5 ps
1.1      SS      +2.5 ps         -2.0 ps          +15.9 ps            +19.2 ps
1.1      TT      +1.7 ps         -1.2 ps          +9.1 ps             +10.9 ps
1.1      FF      +1.0 ps         +0.9 ps          -8.0 ps             -8.5 ps
1.2      SS      +2.5 ps         -2.0 ps          +15.9 ps            +19.2 ps
1.2      TT      +1.7 ps         -1.2 ps          +9.1 ps             +10.9 ps
1.2      FF      +1.0 ps         +0.8 ps          -8.1 ps             -8.6 ps
2.0      SS      -3.4 ps         +3.5 ps          -14.4 ps            -15.5 ps
2.0      TT      -2.3 ps         +2.4 ps          -13.5 ps            -14.4 ps
2.0      FF      -1.6 ps         +2.0 ps          -13.2 ps            -14.3 ps
=======  ======  ==============  ===============  ==================  ==================

Against r21, only the hold arcs of 1.0 moved: their largest difference was
+7.9 ps (``reg_req``, SS), +5.2 ps (TT) and +3.7 ps (FF), and is now within
2.0 ps. The setup and output arcs are those of r21. In 2.0 the arcs that
failed in r26 now read::

  reg_we         cfg_clk   hold_rising          fall      28.4      28.4     -0.0    10.0
  reg_wdata[1]   cfg_clk   hold_rising          fall      18.5      18.5     -0.1    10.0

(view, flat, difference and bound in ps, SS), and the setup arcs of the
register port, which lay up to 5.9 ps over flat timing in r26, are within
0.1 ps.

The chain's views are not written again by these targets: they are the views
with which the top was built and signed off, written under the timer's
default. ``make d16-chain-views-probe`` writes the 2.0 chain's views as
sign-off's timer reads the chain, in a folder of their own, and lists the
tables that differ from those views by more than 1 ps at their first entry.
In h1 eight of 4,584 tables did at each corner, all of them toward less
pessimism::

  slow:
  ref_slip         clk_core   setup_rising           fall_constraint    112.22    96.93  -15.29     15.30
  ref_sample[2]    clk_core   hold_rising            rise_constraint    107.54   101.73   -5.81      5.82
  ...
  8 tables differ by more than 1.0 ps; the largest difference anywhere is 15.30 ps

(before, after, difference at the first entry and largest over the table, in
ps). At TT the largest is 10.0 ps and at FF 7.5 ps, on the same arc. The
chain's views ask up to that much more than the chain needs on ``ref_slip``
and three ``ref_sample`` bits, and the top was signed off with them. The
probe's comparison failed on a copy of a view with one related pin renamed
and on a view without arcs.

Run h3, ``make chain-views-probe`` at cfb5478 on the r26 build, did the same
for the chain of release 1.0, whose views 1.1 and 1.2 keep: 7 of 5,480
tables differ by more than 1 ps at SS, and 6 at TT and FF, all toward less
pessimism::

  slow:
  ref_slip         clk_core   hold_rising            rise_constraint    117.97   104.43  -13.54     13.55
  rx_fclk          rx_fclk    minimum_period         fall_constraint    848.24   841.75   -6.48      6.48
  rx_fclk          rx_fclk    minimum_period         rise_constraint    848.24   841.75   -6.48      6.48
  ref_slip         clk_core   setup_rising           rise_constraint    141.69   135.67   -6.02      6.02
  agc_set[2]       clk_core   hold_rising            rise_constraint    106.42   100.82   -5.60      5.60
  ref_slip         clk_core   setup_rising           fall_constraint    120.89   115.67   -5.22      5.22
  ref_slip         clk_core   hold_rising            fall_constraint     98.78    95.17   -3.61      3.61
  7 tables differ by more than 1.0 ps; the largest difference anywhere is 13.55 ps

At TT the largest is 9.8 ps and at FF 7.8 ps, on the hold of ``ref_slip``.
The same target at cfb5478 in the 2.0 copy (``make d16-chain-views-probe``)
gave the figures of h1 again.

Not checked
-----------

- The comparison reads each table at one point (ideal transitions, 10 fF),
  and the Liberty of the shift mode is not written. The relative part of the
  bound lets up to about 50 ps pass on the scan outputs, whose clock-to-output
  exceeds 1 ns at SS.
- The reports cover SS and FF, as the limits ask, and not TT.
- The abstract was not checked against the GDS, and no chip-level DRC or LVS
  was run with the views.
