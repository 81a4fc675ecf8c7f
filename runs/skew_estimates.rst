clk_core skew of release 1.1: the flow's estimate and the measurement
=====================================================================

The ECO'd top of release 1.1 has two flat figures for ``clk_core`` skew. The
flow's own estimate, printed by the layout stages, was 107 ps in run e1, and
the project's measurement (``make eco-measure``), which is held to the limit
of 100 ps, was 99.1 ps (Release 1.1: ECO of the held frequency on the routed
top, Steps that failed on the way). The build of e1 no longer exists. Every
figure below comes from the build of run r24, whose ECO'd layout equals that
of e2 and r23. On it the flow's estimate is 106.1 ps and the measurement
99.2 ps, the figure that the README gives. The two differ by the derates and
the parasitics that they read, not by their sinks.

::

   final stage, clock_plan.txt    flat clk_core insertion 486.0 ps, skew 106.1 ps (limits 595 and 100)
   route stage, clock_plan.txt    flat clk_core insertion 485.8 ps, skew 105.9 ps (limits 595 and 100)
   flat_clock_top.tcl             flat clk_core insertion 486.1 ps, skew 106.1 ps over 12380 pins
   make eco-measure, clock-core   all        12400   357.6   456.9    99.2

The requirement is the skew across every flop and SRAM clock pin of
``clk_core``, flat at the slow corner (Bampton-SPC specification, Clocking).
The right figure for 1.1 is 97.2 ps. It is the measurement's method on the
parasitics that sign-off extracts. The measurement leaves out the via
resistance, so its figure is 2.0 ps high. The flow's figure is 8.9 ps high and
must not be held to the limit.

The three methods
-----------------

The flow estimates the skew twice. The layout stages (route, repair, final)
end with a clock plan in the router's session, with the chain as its timing
view. ``flow/scripts/flat_clock_top.tcl`` (``make flat-top``) times both levels
flat. The make target writes into the release's final folder, so the script
was run by hand on the r24 netlists and SPEF files with its report elsewhere.
``scripts/measure/clock_core.tcl`` is the measurement.

==========================  ========================  ========================  ========================
item                        clock plan (stages)       flat script               measurement
==========================  ========================  ========================  ========================
top flops (1.0: 1,731)      1,919                     1,919                     1,919
chain flops                 chain pin + view's clock  4 x 2,610, flat           4 x 2,610, flat
                            tree path + 20 ps
weight SRAMs                rclk and wclk, 40 pins    rclk only, 20 pins        rclk and wclk, 40 pins
delay-line SRAM             clk                       clk                       clk
clock gates, spare flops    not counted               not counted               not counted
top parasitics              router's extraction       router's extraction       OpenROAD, no via R
chain parasitics            none (view)               router's extraction       OpenROAD, no via R
derates                     5% late, from the SDC     5% late, from the SDC     removed
corner, arrival             SS, late rise             SS, late rise             SS, late rise
==========================  ========================  ========================  ========================

The sink sets agree where it matters. No method counts the clock pins of the
90 clock gates (18 at the top, 18 in each chain), whose arrivals of 285 to
348 ps are not flop or SRAM pins. The 30 spare flops have their clock pins on
a tie cell and are not reached by ``clk_core``. The netlists contain no
latch. The flat script takes only ``rclk`` of each weight SRAM, because
``all_registers`` returns one clock pin for each register cell. The plan puts
chain 0's flops at 432.9 to 464.3 ps on 1.1 from the view, where flat timing
gives 412.9 to 430.5 ps nominal and 440.0 to 459.6 ps derated. Neither of
these differences reaches an extreme sink of 1.1, and the plan and the flat
script agree.

Every method takes the late arrival at both extreme sinks. The common trunk
cancels, and no clock reconvergence credit applies. Without derates
the early and the late arrival at one pin still differ by 10 to 22 ps,
because the Liberty's pin capacitance has a least and a greatest value
(10.42 and 11.20 fF on the port's net). The early arrivals enter no skew
figure.

Extreme sinks
-------------

Arrivals (ps, early / late) of the sinks that are earliest or latest in some
method, on the 1.1 layout:

==============================================  =============  =============  =============
sink                                            measurement    flat script    sign-off's RC
==============================================  =============  =============  =============
``g_chain[3].g_wram[4].u_wram.u_sram/rclk``     343.1 / 357.6  329.4 / 380.1  350.7 / 366.1
``g_chain[3].g_wram[1].u_wram.u_sram/rclk``     343.6 / 358.1  329.3 / 379.9  350.9 / 366.1
``g_chain[3].g_wram[1].u_wram.u_sram/wclk``     343.4 / 357.9  329.3 / 379.9  350.9 / 366.1
``u_rate_loop.window_total[39]$_DFFE_PP_/CLK``  439.4 / 456.9  422.5 / 486.1  445.1 / 463.2
skew, latest less earliest late arrival         99.2           106.1          97.2
==============================================  =============  =============  =============

The latest sink is the same in every method. It is a flop of the 1.1
averager on ``clkbuf_leaf_92_clk_core``, and the clock path reports the
following at its pin::

   26   21.53   53.77   52.03  448.12 ^ clkbuf_leaf_92_clk_core/Y (BUFx8_ASAP7_75t_R)
                58.87    8.75  456.87 ^ u_rate_loop.window_total[39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The earliest is a weight SRAM of chain 3 at the end of the ``clk_sram3``
branch. With the router's wires, SRAM 3_1 comes 0.2 ps ahead of SRAM 3_4.

Cause
-----

Each difference was taken alone by timing the measurement's session with
the derates kept or removed and with the SPEF files of each extraction:

================================  =========  ===========  ===========
parasitics                        derates    1.0 (ps)     1.1 (ps)
================================  =========  ===========  ===========
OpenROAD, no via R (measurement)  removed    82.6         99.2
OpenROAD, no via R                5%         86.7         104.2
router's extraction               removed    84.3         101.1
router's extraction (flow)        5%         88.5         106.1
sign-off's (with via R)           removed    79.3         97.2
sign-off's                        5%                      102.0
================================  =========  ===========  ===========

The clock plan of the final stage gives 88.4 ps on 1.0 and 106.1 ps on 1.1.

The derates add 5.0 ps on 1.1. The constraints scale every late delay by
1.05, and the skew grows by 5% of itself. That derate is a margin of the setup
and hold checks and describes no difference between two branches of the
tree. The layout measurements and the hand-off clock report take the clock
arrivals nominal as well.

The router's own extraction adds 1.9 ps. Its clock nets carry 1,041 fF against
986 fF in OpenROAD's extraction of the same DEF. That delays the latest sink
by 6.0 ps and the earliest by 4.2 ps.

The measurement's extraction (``scripts/measure/parasitics.tcl``) sets no via
resistance, because the kit's technology LEF gives the cut layers none.
Sign-off sets the platform's values on the cut layers (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) before it extracts.
The capacitance of both SPEF files is the same (38.575 pF at the top), and
the summed resistance of the 345 clock nets is 133 kohm without the vias and
266 kohm with them. The vias delay the SRAM branches by 8.5 ps and the late
top leaf by 6.3 ps. The skew falls by 2.0 ps on 1.1 and 3.3 ps on 1.0. The
hand-off clock report of r21 (clk_core insertion at the top), which reads
sign-off's parasitics, gave 79.3 ps on 1.0, while the measurement gave
82.6 ps. The README quotes both.

Which figure holds
------------------

The measurement's method is right for the requirement. It counts every flop
and SRAM clock pin, times both levels flat at SS and takes nominal late
arrivals. It is short of the requirement only in its parasitics, which leave
out the via resistance that sign-off includes. The flow's estimate is wrong
for this limit in two ways. It carries the OCV derate of the constraints, and
it reads the router's extraction rather than sign-off's. The plan also takes
the chain's flops from the view with a fixed 20 ps, which is a target for
building the tree and not a figure of the layout.

==========================  ===========  ===========
figure                      1.0 (ps)     1.1 (ps)
==========================  ===========  ===========
flow, clock plan            88.4         106.1
flow, flat script           88.5         106.1
measurement, as it is       82.6         99.2
measurement with via R      79.3         97.2
limit                       100          100
==========================  ===========  ===========

1.1 meets the limit with 2.8 ps of margin, not 0.8 ps.

Proposed fix
------------

The missing parasitics come from the extraction and not from
``scripts/measure/clock_core.tcl``, which needs no change. The smallest fix
is three lines and a comment in ``scripts/measure/parasitics.tcl``, after
``read_def``::

   # cut layer resistance of the platform (ohms), which the tech LEF lacks
   foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
     [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }

A copy of the script with these lines was run on the chain's DEF and on both
tops. Each SPEF equals sign-off's SS SPEF of the same level line for line
after the header. ``make clock-core`` on them, with ``MEASURE_TOP_SPEF`` and
``MEASURE_CHAIN_SPEF`` pointing at the copies and ``MEASURE_OUT`` outside
``build/measure``, passed on both layouts. The 1.1 run was::

   make clock-core MEASURE_TOP_DEF=build/eco/spc_top/final/final.def \
       MEASURE_TOP_NETLIST=build/eco/spc_top/final/final.v MEASURE_OUT=build/skew/measure/eco \
       MEASURE_TOP_SPEF=build/skew/vias/eco/spc_top.spef \
       MEASURE_CHAIN_SPEF=build/skew/vias/final/spc_chain.spef

===================  ===========  ===========  ==================  ===============
layout               insertion    skew         chain alone         SRAM lead
===================  ===========  ===========  ==================  ===============
1.0 (r24 build)      443.5 ps     79.3 ps      212.1 to 229.6 ps   44.1 to 65.2 ps
1.1 (r24 build)      463.2 ps     97.2 ps      212.1 to 229.6 ps   43.6 to 65.1 ps
===================  ===========  ===========  ==================  ===============

On a copy of the 1.1 SPEF with ``clknet_leaf_92_clk_core`` three times
slower in R and C, the same target failed::

   all        12400   366.1   515.2   149.1
   FAIL clk_core skew = 149.1 ps, over 100 ps
   clock: 1 failed

The fix was not applied. The parasitics script serves every measurement.
The lanes, flat timing and Gray skew would all move, and their recorded
figures would need a new run. The method section of the layout measurement
record would need the same sentence. The flow scripts were not changed.

Not checked
-----------

- The e1 figures (107 and 99.1 ps) were not reproduced, because e1's layout
  was not kept. The same methods on the r24 build give 106.1 and 99.2 ps.
- Only the ``clock-core`` measurement was run with the via resistance. The
  other five measurements were not.
- The fast corner and shift mode were not timed. The requirement names the
  slow corner only.
