Top closure (r18)
=================

Run r18 takes the top of r17 from its synthesized netlist (TAPS 20, 4,039
cells, commit ede98ef's RTL) and the chain's routed views of r17 to a routed
GDS again, with eight changes to the top's scripts and constraints. Each
stage of the top's back end took 10 to 19 s on eight threads. The sign-off
figures come from ``signoff run signoff/spc_top.toml --only timing`` and
``--only ir`` on the finished layout, the clock figures from ``make flat-top``
and from ``make measure`` (clock-core and flat-timing).

=====================================  ===============  ===============
figure                                 r17              r18
=====================================  ===============  ===============
setup, func SS / TT / FF (ps)          -105 / +96 /     +81 / +96 /
                                       +104             +104
hold, func SS / TT / FF (ps)           +41 / +23 / +12  +41 / +24 / +13
setup, shift SS / TT / FF (ps)         +620 / +750 /    +643 / +766 /
                                       +818             +830
hold, shift SS / TT / FF (ps)          -40 / -38 / -33  +41 / +24 / +13
static drop VDD / VSS                  0.801% / 0.725%  0.419% / 0.425%
clk_core flat skew, measure / flat     99.1 / 102.0 ps  70.0 / 77.4 ps
clk_core flat insertion, measure /     451.9 / 478.7    423.3 / 451.4
flat                                   ps               ps
weight SRAM lead, measure / flat (ps)  46 to 70 /       49 to 66 /
                                       57 to 74         53 to 70
flat timing, func SS worst setup       -92.7 ps         +24.0 ps
router markers                         0                0
=====================================  ===============  ===============

Every item of sign-off's timing and ir checks passed. The only failures left
in those runs are the rows of ``signoff/pending`` for setup/func/SS,
hold/shift at every corner and drop/VDD, under which nothing fails any more.

Reproducibility
---------------

The step-by-step top of r16 and the clean rebuild r17 had the same scripts,
the same chain views (equal checksums of the LEF and the three Liberty
files) and the same chain placement, but not the same top netlist. r16's was
synthesized before the constraints gave ``core_rst_n`` and ``agg_in`` a bound
of one period plus their port budget (1,500 ps in place of 1,000 ps), and was
not made again afterwards. Synthesis of the frozen RTL gives r16's netlist
exactly with the constraints of that time and r17's with the committed ones.
The two differ in the order of the inputs of one gate on ``agg_in``::

  <     .A(_01259_),
  <     .B(agg_in)
  ---
  >     .A(agg_in),
  >     .B(_01259_)

Timing-driven global placement diverged from its 20th iteration, and with it
every stage after. The staging path of chain 3 lies within 50 ps of the
period in either placement, so r16's +11 ps and r17's -47 ps before the ECO
round are both chance.

r16's top ran on six threads and r17's on eight. r17's placement, clock
tree, route and ECO round were run again on six and eight threads and gave
the same DEF each time, so the thread count does not change the result.

=============  ==========  ==========  ==========  ==========
stage          r17         r17 again,  r17 again,  r16
                           8 threads   6 threads
=============  ==========  ==========  ==========  ==========
netlist        f8cb2252    f8cb2252    f8cb2252    567414be
place.def      b12005d3    b12005d3    b12005d3    3c5ec0b4
cts.def        7763be41    7763be41    7763be41    b6459db4
route.def      dbd88cbe    dbd88cbe    dbd88cbe    0ca27235
eco.def        caa1c350    caa1c350    caa1c350    \-
=============  ==========  ==========  ==========  ==========

Every stage of the top now runs on ``TOP_THREADS`` (8), whatever
``FLOW_THREADS`` says, and writes ``inputs.txt`` beside its outputs with the
thread count and the checksums of its netlist or input DEF, the chain views,
the constraints and the settings. A back-end stage stops when the constraints
are not those that the floorplan was made with, which is how r16 was built.

The ECO round lost 60 ps in r17 because of its own rule, not the reroute: it
sized every repeater within 40 ps of a setup miss up to BUFx12f, and on the
staging path that put nine BUFx12f inputs behind FAx1 adders, whose outputs
slowed by 5 to 10 ps each::

  route  rebuffer4280  BUFx2_ASAP7_75t_L   slack -47 ps (flow)
  eco    rebuffer4280  BUFx12f_ASAP7_75t_L slack -107 ps (flow)

The rule served the scan wires from the west edge to chain 3, which the
scan ports under each chain have removed, and it is gone. The round now
measures worst setup slack and its total at SS and worst hold slack at SS and
FF before and after, and keeps its result only if none of them is worse by
more than 0.1 ps and the router leaves no marker. Otherwise it copies its
input database, netlist and parasitics to its outputs.

=================  =================  ===================  ============
round              before             after                result
=================  =================  ===================  ============
r17                -47 ps, -0.165 ns  -107 ps, -0.604 ns   kept
r17, new round     -47.4 ps           -47.4 ps             kept
r18                +53.8 ps           +53.8 ps, hold       kept
                                      +11.8 to +13.4 ps
r18, RTL 1937c8c   +43.1 ps           +42.9 ps             reverted
=================  =================  ===================  ============

Looking for the cause of r17's clock figures, a second source of spread
showed: the design repair on global routes. Over every net it buffered 662
to 9,837 nets that met their limits (one slew violation in all), and in the
worst case its congestion moved the west half of the clock trunk by 30 ps
and left 42 router markers after 17 minutes of detailed routing. The repair
on global routes is now held to the nets of ``scan_en`` and ``scan_mode``,
for which it was put there (77 buffers in r18).

Staging placement
-----------------

``regions_top.tcl`` now puts every cell of ``u_delay_line.gen_stage[c]`` in a
strip along the south of the north area, in chain c's column, sized from the
staging's cells at 25% (10 rows in r18, 14 with the RTL of 1937c8c, whose
stage register of the count and phase falls in the same scope). The west
region keeps the rest of ``ref_gen``, ``reg_port``, the delay line and
``rate_loop`` above the strip.

========================================  ==============  ==============
staging (flow, SS, extracted)             r17             r18
========================================  ==============  ==============
chain 3's staging cells, x                97 to 188 um    298 to 355 um
``sample_count`` to ``gen_stage[3]``      -107 ps         +168 ps
``gen_stage[3].head`` to ``ram_addr``     -10 ps          +188 ps
``gen_stage[0].head`` to ``ram_addr``     -52 ps          +161 ps
``stored_words`` to ``ram_addr``          -54 ps          +202 ps
========================================  ==============  ==============

The same scripts on the RTL of 1937c8c (7,245 cells) put chain 3's stage
registers at x 300 to 312 um, and sign-off's timing check passed on that
layout too: setup +49 ps at SS (from ``gen_stage[0].snapshot_count`` to
``rate_loop``), hold +11 ps at FF, in both modes.

Static drop
-----------

The drop was over 4 mV at every weight SRAM of every chain, not only
chain 0's, and highest at the clock buffers of the SRAM branches in the rows
between SRAM pin edges. Those rows are 5.9 um long and one pair of the core's
M5 straps crossed each, so a BUFx12f at the far end drew its current through
3.7 um of M1 and M2 rail. Three additions to the grid, each over every
chain's SRAM row and found by query on the SRAMs and rows:

- the SRAMs' own M5 straps at 1.08 um (from 2.16 um), for twice the vias
  into their M4 supply stripes,
- a pair of M7 straps over the middle of every SRAM that has none of the
  core grid's within 1.28 um of it (18 of 21),
- M5 strap pairs over the short rows beside the SRAMs until no point is more
  than 1.35 um from one (46 pairs over 16 rows).

=================================  ==============  ==============
drop at sign-off's workload        r17             r18
=================================  ==============  ==============
VDD                                0.801%,         0.419%,
                                   5.61 mV         2.93 mV
VSS                                0.725%,         0.425%,
                                   5.07 mV         2.97 mV
worst instance                     SRAM branch     SRAM 2 of
                                   clock buffer,   chain 0
                                   chain 0
=================================  ==============  ==============

Each SRAM draws 7.0 mW in sign-off's power run, so the drop would still be
under 0.8% at 1.9 times that.

Clock
-----

The flat skew ran from the earliest weight SRAMs to the latest registers of
the top, and both came from the padding. A BUFx2 pad adds 20 to 25 ps, and a
branch stopped up to 20 ps short of its target, so chain 2's SRAMs sat 8 ps
below theirs. The register tree also gained only 26 ps from the placement's
estimate to routing, against 33 ps for the trunk, which left the top's
registers 7 to 10 ps after the chains' flops.

Padding now tries five pad cells (BUFx2, BUFx3, BUFx4, BUFx6f and BUFx12f,
20 to 34 ps each) for the last pad and the one before it, which brings every
branch within 3 ps of its target in the estimate. After global routing the
route stage sizes every pad again against the same targets with the global
routes' parasitics, which are within a few ps of the routed ones. Each
chain's SRAMs now aim at their own chain's pin rather than chain 0's.

==========================  ==============  ==============
flat at SS (``flat-top``)   r17             r18
==========================  ==============  ==============
top registers               427.3 to 478.7  419.2 to 451.2
chain flops                 438.0 to 463.8  432.5 to 451.4
weight SRAMs                376.7 to 397.2  376.7 to 384.9
delay-line SRAM             378.9           374.0
insertion, skew             478.7, 102.0    451.4, 77.4
SRAM lead per chain         56.7 to 74.4    53.0 to 70.1
==========================  ==============  ==============

``make measure`` (its own extraction of both levels) reads 353.3 to 423.3 ps
and a skew of 70.0 ps (r17: 99.1 ps), with every weight SRAM 49.4 to 65.8 ps
ahead of its chain's interface flops.

Scan ports
----------

Each chain's scan ports (``scan_in`` and ``scan_out`` bits 6c to 6c+5) now
stand on the south edge west of its receive ports, 3.84 um from the last lane
at a pitch of 0.96 um, each ``scan_out`` beside its ``scan_in``. The top's own
ports (bits 24 to 27), ``scan_en`` and ``scan_mode`` stay on the west edge.
The placement check holds each chain's scan ports under that chain.

=================================================  ========  ========
path                                               r17       r18
=================================================  ========  ========
``u_chain3/scan_out[5]`` to ``scan_out[23]``,      +21 ps    +116 ps
sign-off func SS (worst output setup)                        (chain 0)
same path, flow after routing                      -47 ps    +89 ps
flat timing, func SS worst setup                   -92.7 ps  +24.0 ps
flat timing, clk_core alone                        +22.6 ps  +184.7 ps
=================================================  ========  ========

Receive lanes in scan shift
---------------------------

In scan shift the tester holds every input other than the clocks, resets,
``scan_en``, ``scan_mode`` and ``scan_in`` constant. The shift-mode
constraints say so for the lanes with ``set_case_analysis 0`` on every
``rx_data<c>`` and ``rx_frame<c>``, in shift alone, with the reason as a
comment. The input delays stay (``-min 0``, ``-max 2000`` against
``rx_fclk<c>``), and no false path is written. Sign-off took that form:

::

  PASS  constrained  19 of 19 items passed
  PASS  sdc          25 of 25 items passed
  PASS  exceptions   3 of 3 items passed
        exceptions=17 (16 in r17)

and hold in shift at SS, TT and FF is that of the functional mode. On the
layout of r17 alone the change gave +40.5, +22.8 and +11.7 ps.

Outline
-------

``flow/spc_top.mk`` gives the chain as 90.72 x 54.0 um and the die as
390.096 x 138.51 um, with the limit of 54,050 um2. The floorplan derives the
pitch (98.928 um), the channels (8.208 um) and the rows from them, and stops
when the chain's view differs from the outline, the pitch or core leaves the
site and row grid, a channel falls outside 8 to 10 um, the stack of band,
chains, SRAMs and delay-line SRAM needs more height, an SRAM leaves its chain's
column or the area is over the limit::

  DIE_HEIGHT=135.0   FLOW-FAIL: the outline does not fit: the stack needs a core top of 137.430 um, the outline gives 133.920
  CHAIN_WIDTH=92.0   FLOW-FAIL: the chain's view is 90.720 x 54.000 um, the outline has 92.000 x 54.000
  DIE_WIDTH=392.688  FLOW-FAIL: the outline does not fit: die area 54391.2 um2 over 54050

Measurements and what is open
-----------------------------

``make measure`` on r18 ended with ``5 passed, 1 failed`` (r17: 4 and 2).
Flat timing, clock-core, Gray skew, SLVT share (top 8.6%) and floorplan
pass. The lanes fail as in r17: flat at SS the rising-edge capture of every
chain sees falling data up to 1.3 ps after the clock, at 28 lanes, which the
chain's lane match answers, not the top.

DRC, LVS, power and the function checks were not run on r18, only the timing
and ir groups of sign-off. The chain's views are those of r17. The RTL of
1937c8c went through the back end and sign-off's timing check, but not the
ir check or ``make measure``.

A rebuild of r18 from its netlist and the chain's views of r17, in a fresh
folder with the final scripts, gave the same DEF at every stage (final.def
6626d859).
