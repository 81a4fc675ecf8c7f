Release 1.1: ECO of the held frequency on the routed top
========================================================

The held-frequency change of release 1.1 (Bampton-SPC specification, Held
frequency) was made on the routed top of release 1.0 (run r21, commit
e34396d) by the scripted stages of ``make eco-top``: ``cones``, ``edit``,
``route``, ``repair`` and ``final``. The chains were not touched, and the ECO
reads their released views. The stages were worked out on the r21 build in
runs e1 and e2. Run r23, a clean ``make signoff`` of commit e25bfca on an
empty build folder, rebuilt release 1.0 and then the ECO to the DEF files of
e2, byte for byte, and gave SIGNOFF PASS at all three configurations. The
figures below are from r23 and equal those of e2.

::

   SIGNOFF PASS spc_chain: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS spc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The build folder of r23 lay outside the project's parent folder, so the
locked limits were compared in the release run below and not in r23. The
whole of r23 took 61 minutes on 15 cores.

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
Repair added 423 cells in the edit stage and 38 more in two rounds on the
extracted wires (a third was taken back). Detailed routing on the 2,112
changed nets left no router markers.

After the repair of the edit stage, 30 groups of spare cells were placed on
a grid of 32 by 16 um, at the points with no macro within 3 um, and
legalized with every other cell locked. A group has one ``SDFHx1``, two
``NAND2xp5``, two ``NOR2xp33``, two ``INVx2``, one ``AO22x1`` (the kit has
no mux cell) and the ``TIELOx1`` that ties all their inputs: 270 cells. Their
list with places is ``spares.txt`` of the edit stage and goes into the
hand-off. Fourteen groups lie in two rows near y = 105 and 114 um east of
x = 190 um, the others in the channels between the weight SRAMs and in the
logic west of x = 150 um (Bampton-SPC integration notes, Spare cells).
The spare flops' tied clock pins are listed under ``[frozen]`` as added
sinks.

=========================  ==========  ==========
figure                     1.0 (r21)   1.1 (e2)
=========================  ==========  ==========
cells added                            1,879
of them spare cells                    270
cells removed                          282
cells resized                          0
cells moved                            0
nets rerouted                          2,811
logic cells (synthesis)    6,930       7,869
cell area (um2)            1,939.8     2,151.4
utilization                50.6%       51.0%
wire length (um)           226,292     240,254
=========================  ==========  ==========

Equivalence
-----------

Sign-off proved the 1.1 synthesis equal to the patched RTL (``rtl``: 165
outputs, 2,008 registers, 4,507 macro inputs) and the ECO's final netlist
equal to that synthesis (``equiv``, the same counts), each with ``scan_en``
at 0 and the scan outputs left out. ``make eco-equiv`` proves the final
netlist equal to the patched RTL in one step, with the chains compared at
their pins, and ends ``EQUIVALENT`` in a few seconds on the build of r23.
With the D input of ``u_rate_loop.held[9]`` joined to its own output in a
copy of the netlist it ended ``NOT-EQUIVALENT`` at ``reg_rdata[9]``. The
target joined ``make eco-checks`` after r23. Run r24, a clean ``make
signoff`` of commit f953929, ran it and passed, with SIGNOFF PASS at all
three configurations and the same DEF files as r23.

Timing and power
----------------

Worst slack by sign-off (ps), mode and corner:

=======  ======  ================  ================
mode     corner  1.0 setup/hold    1.1 setup/hold
=======  ======  ================  ================
func     SS      +30.6 / +31.7     +0.5 / +13.6
func     TT      +101.2 / +19.2    +101.2 / +12.2
func     FF      +104.6 / +9.8     +104.6 / +8.5
shift    SS      +648 / +31.7      +648.2 / +13.6
shift    TT      +769 / +19.2      +768.6 / +12.2
shift    FF      +833 / +9.8       +832.6 / +8.5
=======  ======  ================  ================

The worst setup path of 1.1 runs from ``u_rate_loop.correction[0]`` through a
repair buffer of the ECO and the reference generator's adder into
``u_ref_gen.accumulator[26]``. The new rate adder loads ``correction`` as
well, and the buffer that separates the two loads sits on the released path.
The worst hold path is new, from ``u_rate_loop.window_sum[0]`` to the scan
input of ``u_rate_loop.held[9]``. Static drop at the top stays 0.42%
(sign-off), and the power at the workload rises from 181.8 to 182.2 mW.
Sign-off's skew of the top's own registers rose from 33.0 to 49.3 ps and
their latency from 421 to 427 ps.

The project's flat measurement of ``clk_core`` (``make eco-measure``) gave
insertion 357.6 to 456.9 ps and skew 99.2 ps, against 355.9 to 438.4 ps and
82.6 ps in r21 and the limit of 100 ps. The new sinks sit on late leaves, so
the margin on skew is now 0.8 ps. All six measurements pass on the ECO'd
layout (lanes, ``clk_core``, flat timing, Gray skew, SLVT, floorplan). Flat
timing across the top and the four chains gave func setup +4.2 ps at SS and
+103.3 ps at FF, hold +12.7 ps at SS and +7.5 ps at FF, and shift setup
+632.5 ps at SS (1.0: +16.8, +103.3, +31.3, +10.6 and +632.5). The top's
SLVT share is 10.2% (8.6% in 1.0). The scan shift simulation passes through
all 28 chains of the ECO's netlist, and the four-state run of the patched RTL
passes.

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
- Run e1 (the same stages without spare cells, at commit 14d72c5) failed
  sign-off on ``mutants``: the steering bench read the rate loop's registers
  by hierarchical name for its reference of the averager, and sign-off's
  mutant harness flattens the design, so the bench did not build. The bench
  now reads HOLD, FREQ and LOOP through the register port and judges the held
  value against the ideal ratio, and the bit-exact reference moved to a
  checker that only ``make eco-bench-steer`` binds into the bench. Sign-off's
  own bench is therefore no longer bit-exact (see Open).
- The spare cells, placed before the repair rounds on extracted wires, took
  room that those rounds had used in e1: the last setup slack at SS fell from
  +2.2 ps (e1) to +0.5 ps (e2), on the same path. Leaving out grid points
  where cells cover more than 60% of a 12 um square removed no point, so the
  filter changed nothing, and the spares were kept where they are.

Release run
-----------

The release run of sign-off read the build of r23 from a checkout with the
locked limits beside it::

   signoff run signoff/spc_top_eco.toml --release --out build/release/spc_top_eco
   SIGNOFF PASS spc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

It took 9 min 53 s, compared the figures with ``runs/signoff.csv`` (18 of
18) and passed ``lock``. At the release only the design's own testbench
counts, which since 1.0 has a steering phase:

===========================  ===================  ===================  =====
ECO'd top                    r23 (both benches)   release              bar
===========================  ===================  ===================  =====
lines                        99.0%                97.1% (886 of 912)   90%
branches                     98.7%                96.5% (362 of 375)   90%
mutants, all                 28 of 30             28 of 30             26
mutants, control             20 of 20             20 of 20             14
===========================  ===================  ===================  =====

The two survivors are 22 and 23 at the top, which change no output
(Bampton-SPC function record, Mutant 22 and Survivors at the release (r21)).
The held-frequency figure is not a goal of the configuration. The testbench's
hold run uses the short window of ``STEER.hold_fast`` (2^13 edges), because a
window of 2^21 edges takes 2.1 ms of simulated time, so its held ``F`` is not
the figure that the 1-LSB target is about. That figure comes from the model
(0.68 LSB, ``runs/model_held.rst``), and the testbench checks the held value
bit-exactly against its own averager in ``make eco-bench-steer``.

Hand-off views
--------------

``make eco-handoff HANDOFF_COMMIT=e25bfca`` wrote the views of 1.1 from the
build of r23, with the ECO'd top in place of the released one, and checked
them. The manifest holds 25 files at commit e25bfca: the 24 views of the
release targets and the spare cell list ``spc_top_spares.txt``. The views
of the chain are those of release 1.0. Every arc of the top's three Liberty
views lies within the bound of flat timing::

   slow: every arc within 10 ps or 5% of flat timing
   typical: every arc within 10 ps or 5% of flat timing
   fast: every arc within 10 ps or 5% of flat timing

======  ==============  ==============  ==================  ==================
corner  setup, 306      hold, 292       clock-to-output     clock-to-output
        arcs            arcs            early, 386          late, 386
======  ==============  ==============  ==================  ==================
SS      +2.5 ps         +7.9 ps         +15.9 ps            +19.2 ps
TT      +1.7 ps         +5.2 ps         +9.1 ps             +10.9 ps
FF      +1.0 ps         +3.7 ps         -8.0 ps             -8.5 ps
======  ==============  ==============  ==================  ==================

The port arcs are those of 1.0 within 0.1 ps, since the ECO changed no port
path, and the ``clk_core`` tree paths of the views equal flat insertion
(298.8 to 446.9 ps at SS). The self-test shifted one arc by 50 ps and the
check failed on it alone.

Open
----

- The top's chain 25 holds 765 flops, over the limit of 600 of the plan and
  the flow, and the top's ``clk_core`` chains are no longer balanced (577,
  577 and 765). The 188 new flops are scan flops in ``clk_core``, and the
  three ``clk_core`` chains could not take them under 600 (1,919 flops in
  three) without a new chain and new scan ports, which the frozen ports
  exclude. The scan shift simulation passes through all 28 chains of the
  ECO's netlist, chain 25 in 764 cycles.
- Sign-off's steering bench judges the held value against the ideal ratio
  within a tolerance, not bit-exactly, because the mutant harness cannot
  build the checker that reads the rate loop by name. The bit-exact check
  runs in ``make eco-bench-steer`` and in CI.
- Setup at SS has 0.5 ps of margin by sign-off, and ``clk_core`` skew in the
  project's flat measurement 0.8 ps.

.. image:: spc_top_eco_final.png
   :alt: the ECO'd top of run e2, drawn from its final DEF by make picture-stage
