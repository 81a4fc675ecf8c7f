Release 1.1: ECO of the held frequency on the routed top
========================================================

The held-frequency change of release 1.1 (Bampton-SPC specification, Held
frequency) was made on the routed top of release 1.0 (run r21, commit
e34396d) by the scripted stages of ``make eco-top``: ``cones``, ``edit``,
``route``, ``repair`` and ``final``. The chains were not touched, and the ECO
reads their released views. The figures below are from run e1, the ECO
stages on the r21 build at commit 14d72c5, and from sign-off's whole run of
``signoff/spc_top_eco.toml --record`` on that layout.

Sign-off of the ECO'd top (e1) gave SIGNOFF FAIL with 28 checks passed
(timing, frozen, equiv, rtl, drc, lvs, ir, bench, coverage and the rest) and
two failed. ``mutants`` could not build the steering bench, because the bench
reads the rate loop's registers by hierarchical name for its reference of the
averager and the mutant harness flattens the design. ``levels`` found no run
of the chain's own sign-off matched to its GDS in this build folder, which
was copied from r21. Both stand in ``signoff/pending``. The record of the
run's figures went into ``runs/signoff.csv``::

   SIGNOFF FAIL spc_top_eco (not signed off): 28 passed; failed: mutants, levels

Patch
-----

Synthesis of the patched RTL restructured logic well outside the change, so
the cones of 1.0 and 1.1 were compared endpoint by endpoint, and every cone
whose structure differed was checked for equal function against the
released layout's cone by SAT:

==========================================  =========
endpoints                                   count
==========================================  =========
register, macro and output inputs, 1.0      6,451
the same, 1.1                               6,639
new (the averager's 187 flops, STEER bit)   188
restructured only, released logic kept      712
changed function, cone copied from 1.1      45
==========================================  =========

The 45 changed cones are the integrator's 28 inputs, where the held value is
loaded, and 17 of the register port's read data. Where a net of the new cone
was found equal to a released net (by simulation, then proved), the released
net was reused: 342 nets. The patch made 1,148 cells (188 scan flops among
them) and 1,160 nets, and swept 282 released cells that drove only the
replaced cones (121 of them repair buffers).

Layout
------

Every released cell was locked while the new cells were legalized, and none
moved. The new flops hang on 16 ``clk_core`` leaf nets whose arrival lies
within 25 ps of the registers' mean (at most 28 pins a leaf, 40 um at most
from the leaf's driver), their scan enables on 19 ``scan_en`` nets, and the
188 flops were stitched into the top's chain 25 ahead of its last flop.
Repair added 423 cells in three rounds (a fourth was taken back). Detailed
routing on the 2,082 changed nets left no router markers.

=========================  ==========  ==========
figure                     1.0 (r21)   1.1 (e1)
=========================  ==========  ==========
cells added                            1,607
cells removed                          282
cells resized                          0
cells moved                            0
nets rerouted                          2,757
logic cells                6,930       7,869
cell area (um2)            1,939.8     2,124.6
utilization                50.6%       51.0%
wire length (um)           226,292     239,979
=========================  ==========  ==========

Timing and power
----------------

Worst slack by sign-off (ps), mode and corner:

=======  ======  =============  =============
mode     corner  1.0 setup/hold 1.1 setup/hold
=======  ======  =============  =============
func     SS      +30.6 / +31.7  +2.2 / +14.8
func     TT      +101.2 / +19.2 +101.2 / +13.3
func     FF      +104.6 / +9.8  +104.6 / +9.4
shift    SS      +648 / +31.7   +648.2 / +14.8
shift    TT      +769 / +19.2   +768.6 / +13.3
shift    FF      +833 / +9.8    +832.6 / +9.4
=======  ======  =============  =============

The worst setup path of 1.1 runs from ``STEER.ki`` through the integrator's
shift and adder into ``u_rate_loop.integral``, the cone that now also loads
the held value. Static drop at the top stays 0.42% (sign-off), and the power
at the workload rises from 181.8 to 182.2 mW. Sign-off's skew of the top's
own registers rose from 33.0 to 49.1 ps and their latency from 421 to 427 ps.

The project's flat measurement of ``clk_core`` (``make eco-measure``) gave
insertion 357.5 to 456.6 ps and skew 99.1 ps, against 355.9 to 438.4 ps and
82.6 ps in r21 and the limit of 100 ps. The new sinks sit on late leaves, so
the margin on skew is now 0.9 ps. All six measurements pass on the ECO'd
layout (lanes, ``clk_core``, flat timing, Gray skew, SLVT, floorplan). Flat
timing across the top and the four chains: func setup +5.9 ps at SS and
+103.3 ps at FF, hold +13.8 ps at SS and +8.2 ps at FF; shift setup +632.5 ps
at SS (1.0: +16.8, +103.3, +31.3, +10.6 and +632.5). The top's SLVT share is
10.4% (8.6% in 1.0).

Steps that failed on the way
----------------------------

- The first patch copied every cone that synthesis had restructured, and
  placed the integrator's rebuilt adder freely: setup -628 ps after the
  patch, -403 ps after repair. Keeping the released logic of every cone proved
  equal, and reusing released nets inside the changed cones, brought the patch
  to -214 ps, -31 ps after repair and +2.2 ps at sign-off after the repair
  rounds on extracted wires.
- The flow's own flat estimate put ``clk_core`` skew at 107 ps after the
  ECO. The project's measurement, which is the one held to the limit, gave
  99.1 ps.

Open
----

- The top's chain 25 holds 765 flops, over the flow's length limit of 600
  that the placement check holds. The three ``clk_core`` chains of the top
  had 577 flops each, so the 188 new flops cannot fit under 600 without a new
  chain and new scan ports, which the frozen ports exclude. The scan shift
  simulation passes through all 28 chains of the ECO's netlist, chain 25 in
  764 cycles.
- The ECO ran on the r21 build, not yet inside a clean ``make signoff``, and
  the release run of sign-off and the hand-off views of 1.1 are not made.
- The router-specific commands of the ECO scripts were moved into hooks
  after e1 and have not been run since. The steering bench's two new runs
  (``unlocked``, ``settling``) pass in ``make eco-bench-steer`` but are not
  yet in the ECO's sign-off configuration.

.. image:: spc_top_eco_final.png
   :alt: the ECO'd top of run e1, drawn from its final DEF by make picture-stage
