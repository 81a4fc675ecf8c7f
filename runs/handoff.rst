Hand-over views of r17
======================

``make handoff`` wrote the views of both levels from a copy of the finished
databases and sign-off results of run r17, with the constraints of commit
ede98ef from which r17 was built, and ``make handoff-reports`` wrote the two
hand-over reports from the same views::

  make handoff BUILD=<copy of r17> HANDOFF_COMMIT=ede98ef
  make handoff-reports BUILD=<copy of r17> HANDOFF_COMMIT=ede98ef HANDOFF_RUN=r17

On 3 threads the views, the manifest and the comparison of the views with
flat timing took 4 min 47 s, and the reports 7 min 45 s. The design is not
signed off (``runs/signoff.rst``), so these views serve integration trials
and the proof of the scripts, and will be written again from the final run.

Views
-----

=================================  ======================  ===============================
file                               bytes                   notes
=================================  ======================  ===============================
``spc_top/spc_top.gds``            103,913,934             chains merged, SRAM cells empty
``spc_top/spc_top.lef``            53,323                  M1 to M7 blocked, supply on M7
``spc_top/spc_top_slow.lib``       875,164
``spc_top/spc_top_typical.lib``    878,940
``spc_top/spc_top_fast.lib``       875,893
``spc_top/spc_top.v``              1,365,672               without fill and taps
``spc_top/spc_top_<c>.spef``       42,066,365 each         three, the same parasitics
``spc_top/spc_top_func_<c>.sdc``   153,263 to 163,491      three, one a corner
``spc_top/spc_top_shift_<c>.sdc``  147,083 to 157,311      three, one a corner
``spc_chain/spc_chain.gds``        24,169,978
``spc_chain/spc_chain.lef``        135,540
``spc_chain/spc_chain_<c>.lib``    2,329,694 to 2,395,446  three, from the chain's flow
``spc_chain/spc_chain.v``          2,071,795               without fill and taps
``spc_chain/spc_chain_<c>.spef``   26,705,494 each         three, the same parasitics
``manifest.txt``                   2,774                   24 files
=================================  ======================  ===============================

The manifest holds the 24 files at commit ede98ef. The top's GDS and the
chain's GDS, LEF and Liberty have the digests that sign-off recorded for
them, and the top's constraints of ede98ef are the file that sign-off read.

Views against flat timing
-------------------------

Every arc of the three views lies within the bound (the larger of 10 ps and
5% of the arc) of flat timing of the same port paths, with both levels'
netlists and sign-off's parasitics, at ideal port transitions and 10 fF:

::

  slow: every arc within 10 ps or 5% of flat timing
  typical: every arc within 10 ps or 5% of flat timing
  fast: every arc within 10 ps or 5% of flat timing

======  ==============  ==============  ================  ================
corner  setup, 306      hold, 292       clock-to-output   clock-to-output
        arcs            arcs            early, 386        late, 386
======  ==============  ==============  ================  ================
SS      +5.2 ps         +7.8 ps         -13.1 ps          +14.3 ps
        ``scan_in[5]``  ``reg_req``     ``out_i1[7]``     ``scan_out[0]``
TT      +3.3 ps         +4.9 ps         -9.0 ps           -9.4 ps
FF      +2.0 ps         +3.5 ps         -7.9 ps           -8.3 ps
======  ==============  ==============  ================  ================

The self-test shifted the ``setup_rising`` arc of ``rx_data1[2]`` to
``rx_fclk1`` by 50 ps in a copy of the slow view, and the check failed on it
alone::

  damaged: setup_rising rx_data1[2] rx_fclk1, 128 values shifted by 50
  FAIL slow setup_rising rx_data1[2] rx_fclk1 fall: view 83.4 ps, flat 32.4 ps, +51.0 ps against 10.0 ps
  FAIL slow setup_rising rx_data1[2] rx_fclk1 rise: view 76.6 ps, flat 25.5 ps, +51.0 ps against 10.0 ps
  self-test: the damaged arc was caught

The first comparison read the setup of ``agc_set0[0]`` as 6.7 ps in the view
against -28.3 ps flat, and its clock-to-output as 668 ps against 708 ps. The
views' checks carry the constraints' 5% OCV derate (flat timing with the
derate gives +6.65 ps), while their delays are nominal (674 ps flat without
the derate). The comparison therefore applies the derate to the views'
delays, and the integration notes tell the chip to derate the block's delays
as any cell's. With the derate the clock tree paths of ``clk_core`` equal the
flat insertion at every corner (291.7 to 441.8 ps against 291.7 to 441.8 ps
at SS).

The largest differences are the clock-to-output of the cleaned samples, up to
13 ps early in the view at SS, where the model counts the output wire inside
the block apart from the external load. Every session warned that the model
leaves out exceptions with ``-through`` or ``-to`` points. Those of the top
bound its internal crossings between ``cfg_clk`` and ``clk_core``, and no port
arc differs for them.

Reports
-------

``runs/handoff_lanes.rst`` and ``runs/handoff_clock.rst`` meet every limit:

================================  =======================  ==============
figure                            worst (r17)              limit
================================  =======================  ==============
lane skew, chain alone            -50.1 to -33.6 ps (SS)   -60 to 0 ps
lane skew, flat                   -33.5 to -0.5 ps (SS)    -60 to 0 ps
lane spread                       1.6 ps (``u_chain3``)    30 ps
forwarded-clock insertion         154.9 ps flat (SS)       200 ps
lane capture slack, setup / hold  +82.5 / +87.5 ps         0 ps
``clk_core`` insertion            457.2 ps (top flops)     595 ps
``clk_core`` skew                 96.8 ps                  100 ps
================================  =======================  ==============

Against the figures of ``make measure`` in r17 the flat lanes read -0.5 ps
instead of +1.3 ps, and ``clk_core`` 457.2 and 96.8 ps instead of 451.9 and
99.1 ps. One lane session with the netlists and constraints of these reports
and the parasitics of ``make measure`` gave +1.3 ps again, so the parasitics
alone make the difference. The measurements extract their own without via
resistance (the kit's LEF gives the cut layers none), while sign-off sets the
resistance of each cut layer before it extracts. The pending row ``lanes``
stands on the measurement's figure, and with sign-off's parasitics the same
lanes meet the limit by 0.5 ps.

Not checked
-----------

- The views are of the design before rate steering (commit 1937c8c). They
  have no ``STEER`` register and carry the r17 misses of ``signoff/pending``.
- The comparison reads each table at one point (ideal transitions, 10 fF),
  and the Liberty of the shift mode is not written. The relative part of the
  bound would let 50 ps pass on the scan outputs of the eastern chains, whose
  clock-to-output exceeds 1 ns at SS.
- The reports cover SS and FF, as the limits ask, and not TT.
- The abstract was not checked against the GDS, and no chip-level DRC or LVS
  was run with the views.
