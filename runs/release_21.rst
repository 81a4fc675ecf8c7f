Release 2.1: power recovery of the 16-tap derivative
====================================================

Release 2.1 cuts the power of release 2.0 with the same outline, pins,
scan ports, power grid, function and targets, so that a chip built with the
views of 2.0 can take those of 2.1 in their place (Bampton-SPC
specification, Release 2.1). ``make d21-src`` applies ``d21/*.patch`` to a
copy of the 2.0 sources, and the release's own targets build both levels in
that copy with a build folder of their own, on six threads a stage. Its
figures come from run r28, a clean ``make signoff`` of commit c82d4de from an
empty build folder, unless a row names a trial. The baseline is the power
record of release 2.0 (rows B1 to B213, run r27).

Where the power goes
--------------------

Sign-off's power check of 2.0 at the workload (TT) gives the block 153.2 mW:
31.0 mW in the four chains, 5.9 mW in the top's own cells, 91.3 mW in the
SRAM stand-ins and 25.0 mW of SRAM allowance. The logic, chains and top
cells, is 36.9 mW, and the aim of 2.1 is 29.5 mW or less.

In the chain (B1, 7.74 mW), 62% is the clocking of its 2,482 flops and their
tree. The filter and update lanes, the weight read register and the
write-back register, some 1,550 flops, are clocked in 93 to 98% of the
cycles, because the chain reads, filters and updates one weight group in
every cycle, four groups a sample slot, and the workload fills 231 of the 250
slots a microsecond. Gates can only close for the rest: 1,384 flops load a
new value in fewer than a quarter of the cycles, but 900 of them already sat
behind gates, and the 483 that did not drew 0.42 mW. At the top (B3,
5.9 mW), 1,378 of the 2,008 flops loaded that rarely and sat behind no gate,
and the clock tree drew 2.1 mW.

The SRAM stand-ins' Liberty charges 1.345 pJ on every edge of each clock
pin, whatever the enables, and 0.013 pJ a transition of their other inputs.
A weight SRAM draws 5.4 mW and the delay-line SRAM 2.7 mW, and only a clock
that does not toggle lowers that.

Changes and trials
------------------

The gating plan was reviewed before its RTL (Bampton-SPC design review,
Release 2.1: the gating plan), and the RTL was written to it: clock gates on
the registers that hold, each with an assertion, and narrower registers where
a register's width bought no timing. Each trial was built from synthesis to
GDS in a build folder of its own and judged by sign-off's power and timing
checks of the chain with the figures of power by kind, and from t3a on by
the whole sign-off of both levels and ``make d21-measure``. The chain carries
80% of the logic power, so the trials act on it first.

.. list-table:: Trials on the chain (power at the workload, TT, mW; slack at SS and FF)
   :header-rows: 1
   :widths: 6 40 9 9 9 9 18

   * - trial
     - change
     - chain
     - clock tree
     - sequential
     - combina-tional
     - setup / hold (ps)
   * - r27
     - release 2.0
     - 7.742
     - 1.188
     - 3.619
     - 2.935
     - +21.8 / +16.0
   * - t1
     - gates on the chain's held registers on the core side: slot context,
       clear engine, write mask, status group, core-side drop count
       (baseline rows of the chain's low-load flops)
     - 7.671
     - 1.230
     - 3.496
     - 2.945
     - +28.5 / +15.0
   * - t2
     - t1 with gates on the receive side: each FIFO word, the write-side drop
       count, the capture's half word and word
     - 7.424
     - 1.087
     - 3.407
     - 2.929
     - not timed
   * - t3
     - t2 with the update lanes' step registers trimmed to a delayed
       product and mu, and the canceller's operand hold
     - 7.251
     - 1.094
     - 3.079
     - 3.078
     - +15.9 / +16.3
   * - t3a
     - t3 without the receive-side gates (RTL frozen at aa285fe), with size
       recovery, both levels built and signed off
     - 7.449
     - 1.080
     - 3.208
     - 3.160
     - +15.9 / +15.4
   * - t4
     - t3a with one product register per filter lane (9e917ca)
     - 7.356
     - 1.084
     - 3.011
     - 3.262
     - +19.1 / +14.6
   * - r28
     - t4 with 2.0's pins and the lane settings of t6 (a07b1f2)
     - 7.406
     - 1.112
     - 3.012
     - 3.282
     - +16.6 / +15.9

The receive side of t2 saved 0.25 mW a chain, the most of any gate, and was
taken out again: the tree builder balanced the gated branches of
``rx_fclk`` against its capture flops, which then got their clock 60 ps
later, at up to 209.3 ps against the limit of 200 ps for the chain alone.
The trimmed lanes of t3 (112 and then 128 flops fewer a chain) cut the
sequential power most, and their wider logic in front of fewer registers
raised the combinational power by 0.2 to 0.3 mW, as did the SLVT cells that
synthesis took to meet the clock (20.4% of the chain's cells, against 8.7%).

At the top, t3a cut the top's own cells from 5.93 to 4.66 mW with 49 gates,
and r28 read 4.90 mW. A fifth attempt, the top's rebuffered SRAM and chain
buses (1.25 mW in 1,696 buffers on 1,285 nets in 2.0), was not made: the
buffers serve the read path's timing.

The first build of both levels (t3a) moved 720 of the chain's 738 pins and
234 of the top's 330: the pin placer follows the netlist. From a07b1f2 every
signal pin is placed from tables made of 2.0's floorplans
(``d21/scripts/pin_table.py``), and ``make d21-pins`` finds the pins, their
layers and shapes, the outline and the supply pins of both levels equal to
2.0's. The check failed on a copy of 2.0's chain LEF with ``rx_frame`` moved
by one track (1 difference) and on the first build (720).

Clock trees
-----------

The clock trees of both levels were traced from their ports in the routed
netlists, and the power of every traced cell was taken from sign-off's
instance table at the workload (``make d21-clock-trees``, run c1 on the
build of r28, whose 2.0 layouts are those of r27). Levels count the buffers
and clock gates from the port to a sink, with the buffers alone in
parentheses. A leaf net drives sinks directly, and its load is the number of
sinks on it (least, mean and most over the tree's leaf nets). Every clock
buffer and gate is of the RVT library (``_R``).

=====  ============================  =======  =============================================================================  =====  ===========  ==============  ======  ==========
level  clock                         release  buffers by cell                                                                gates  levels       leaf loads      sinks   mW
=====  ============================  =======  =============================================================================  =====  ===========  ==============  ======  ==========
chain  ``clk_core``                  2.0      58 BUFx12, 45 BUFx8, 16 BUFx4 (119)                                            16     5 (4-5)      10 / 26.1 / 43  2165    1.088
chain  ``clk_core``                  2.1      25 BUFx12, 97 BUFx8, 43 BUFx4 (165)                                            21     4-5 (3-5)    4 / 16.6 / 32   1925    1.017
chain  ``rx_fclk``                   2.0      5 BUFx12, 18 BUFx8 (23)                                                        0      3 (3)        7 / 17.6 / 22   317     0.100
chain  ``rx_fclk``                   2.1      16 BUFx12 (16)                                                                 0      3 (3)        7 / 24.4 / 27   317     0.095
top    ``clk_core``                  2.0      2 BUFx16f, 164 BUFx12f, 26 BUFx8, 6 BUFx6f, 50 BUFx4, 1 BUFx2 (249)            18     4-12 (4-12)  1 / 17.3 / 41   1956    2.082
top    ``clk_core``                  2.1      2 BUFx16f, 124 BUFx12f, 89 BUFx8, 5 BUFx6f, 112 BUFx4, 2 BUFx3, 2 BUFx2 (336)  67     4-12 (4-11)  1 / 11.8 / 35   1967    1.861
top    ``cfg_clk``                   2.0      7 BUFx12f (7)                                                                  0      3 (3)        13 / 17.8 / 25  89      0.021
top    ``cfg_clk``                   2.1      2 BUFx12f, 8 BUFx8 (10)                                                        0      3 (3)        4 / 11.1 / 16   89      0.023
top    ``rx_fclk0`` to ``rx_fclk3``  both     1 BUFx4 each                                                                   0      1 (1)        1 / 1 / 1       1 each  0.002 each
=====  ============================  =======  =============================================================================  =====  ===========  ==============  ======  ==========

The traced cells sum to 1.188 and 1.112 mW in the chain and to 2.109 and
1.891 mW in the top (2.0 and 2.1), the clock-tree figures of the power report
to within 0.01%. The top's leaf loads include 37 nets of one sink each, which
are the leads to the 33 SRAM clock pins and the four chains' ``clk_core``
pins in both releases.

The gates reduced the load of the top's ungated tree. In 2.1, 1,545 of the
1,930 flops on the top's ``clk_core`` sit behind a gate (2.0: 568 of 1,919), and
the flop leaf nets outside the gates carry 4 to 21 sinks, 9.0 on average, on
43 nets (2.0: 14 to 41, 29.4, on 46 nets). That part of the tree kept nearly
as many buffers (211 against 202) but with smaller cells: 88 BUFx12f against
130, with 41 BUFx8 and 71 BUFx4 in place of 15 and 48. The 49 new gates
brought 75 buffers of their own behind them, so the top's tree grew from 249
to 336 buffers while its BUFx12f fell from 164 to 124 (171 to 126 with
``cfg_clk``) and its power from 2.082 to 1.861 mW. Its levels are
unchanged at 4 to 12, and the deepest buffer path is one shorter.

In the chain, the ``clk_core`` buffers became smaller and more numerous. Of
the 46 added buffers, 9 sit behind the five new gates (101 flops), 11 are
ahead of the gates, and 26 are behind the sixteen gates that 2.0 already
had. Those sixteen gates drive fewer flops than in 2.0 (1,687 against
1,935), yet their flops are spread over 97 leaf nets instead of 72. Every
leaf net behind a gate now carries 6 to 32 sinks, 17.0 on average (2.0: 10 to
43, 26.9, with 18 nets above 32), so the rise in the count comes mostly from
smaller leaf clusters and only in part from the new gated branches. BUFx12
fell from 58 to 25, BUFx8 rose from 45 to 97 and BUFx4 from 16 to 43. The
tree's power fell from 1.088 to 1.017 mW and its levels from 5 to 4 or 5.
The chain's ungated ``rx_fclk`` tree went the other way, to 16 BUFx12 from 5
BUFx12 and 18 BUFx8 with larger leaf loads, and the top's ungated ``cfg_clk``
tree to 10 buffers, 8 of them BUFx8, from 7 BUFx12f. The reports do not
show why the trees were clustered differently.

Lanes
-----

In 2.0 the flat lanes led ``rx_fclk`` by 1.3 ps at the least. The lanes lie
latest at FF and earliest at SS, and one RVT delay buffer is 28 ps at SS and
17 ps at FF, too coarse for the window. From t5 each lane's RVT buffers are
made LVT one at a time until the later transition leads by 19 ps at FF at
placement, unless the earlier one would then lead by more than 51 ps at SS.

.. list-table:: Lane offsets, data minus clock (ps; window -60 to 0, aim -50 to -10)
   :header-rows: 1

   * - trial
     - lanes
     - chain alone
     - flat
   * - r27
     - LVT skew gate, three RVT buffers
     - -24.0 to -5.7
     - -31.0 to -1.3
   * - t3a
     - one of three buffers LVT
     - -32.8 to -9.0
     - -39.8 to -10.1
   * - t5
     - three LVT buffers; hold repair put a buffer on the top's port net
     - -37.9 to -9.3
     - up to +4.6, failed
   * - t5, top again
     - the top's receive port nets kept from repair
     - -37.9 to -9.3
     - -44.3 to -10.4
   * - t6, r28
     - SLVT skew gate, three LVT buffers
     - -42.8 to -11.2
     - -49.9 to -12.3

The spread of a chain's lanes is 1.3 ps at the most, and the forwarded clock
reaches the capture flops in 134.5 ps alone and 173.8 ps flat (limit 200).
The window holds the lanes with 0.1 ps to spare at its early edge (flat, SS)
and 1.2 ps at its late edge (chain alone, FF): the lanes' own spread over the
corners, some 38 ps, nearly fills the 40 ps that the aim leaves.

Run r28
-------

r28 is a clean ``make signoff`` of c82d4de from an empty build folder. Every
layout of 1.0 to 2.0 was rebuilt beside 2.1, and sign-off passed at all six
of their levels. ``spc_chain21`` ended SIGNOFF OPEN with 25 checks passed
and ``spc_top21`` SIGNOFF OPEN with 26, both open only on the pending rows of
their ``power_mw`` goals and, at the top, on the level check that the chain's
open run leaves open. The target failed only on ``make d21-power``, whose
logic power of 34.524 mW is 5.024 mW over its limit. Worst slack in ps, by
sign-off:

==========  ======  ====================  ====================
mode        corner  chain, setup / hold   top, setup / hold
==========  ======  ====================  ====================
func        SS      +16.6 / +37.7         +22.1 / +39.3
func        TT      +112.5 / +24.4        +109.9 / +23.2
func        FF      +111.2 / +15.9        +109.5 / +14.2
shift       SS      +640.9 / +37.7        +701.5 / +39.3
shift       TT      +696.9 / +24.4        +802.9 / +23.2
shift       FF      +724.3 / +15.9        +857.3 / +14.2
==========  ======  ====================  ====================

Flat timing (``make d21-measure``) reads setup +18.3 ps at SS and hold
+15.1 ps at FF in both modes, ``clk_core`` from 351.4 to 427.7 ps with a
skew of 76.2 ps (2.0: 69.0), and Gray pointer skew 6.1 ps. The top's
``clk_core`` tree reached 89.0 to 91.5 ps of flat skew in t3a and t5,
because its 67 gates widen the top's register tree (the tree builder's own
skew 37.5 ps, against 21.9 ps in 2.0), and 76.2 ps in t6 and r28. Static IR
drop is 0.64% in the chain and 0.41% at the top. The top's ``clk_core``
flops form chains of 483, 483, 482 and 482 and the chain's of 385 (five)
and 317 (``rx_fclk``). The scan shift passed through every chain (29 of 29),
as did the four-state run, the register runs at 12, 16 and 20 taps, the
weight read-back bench and the forced staging cases (3 of 3). The routed
netlists of both levels are proved equal to the 2.1 RTL
(``make d21-equiv``).

Function
--------

``make d21-lockstep`` runs the 2.0 and the 2.1 RTL from one stimulus under
every run of the locked benches, reset_random from eight random starts, the
steering bench, the weight read-back bench and three runs that rewrite each
chain's step size at random while it adapts, and compares every output,
``reg_rdata`` included, at every clock's edges: 35 of 35 pass. It failed on
a gate with a broken enable (26 runs), on a gate without its reset term (32
runs, while the benches themselves passed), and on a lane that shifts by
the live step size (the three step-size runs). ``make d21-gate-fire`` forces
each new gate's enable, and the canceller's operand hold, low in the cycle
in which its registers load, in the first instance of chain 0 and the last
of chain 3, and drops the reset term of three gates from random starts: 46
of 46 cases end in a failure of the named assertion.

Sign-off's mutants of 2.1 left four survivors in the chain and four at the
top, against the bars of 85% and 70% (93.3% and 90%, 90% and 95%):

- chain 9 and 108 are 2.0's 9 and 107: 9 drives ``ref_take`` high in the
  chain's reset, which the delay line never sees, and 108 also reads the
  SRAM at a weight write, whose read data are replaced before any use;
- top 23 is 2.0's 22, which needs a lag of 16 or more, beyond the bound; 24
  opens the pack gate between strobes, where it loads the same sample, as
  2.0's 23 moved that load by a cycle; 26 holds the slip count's top bit,
  which needs 32,768 slips;
- chain 104 drops the status gate's reset term. The locked bench starts
  from a zero state, where that changes nothing, and the lockstep bench
  catches it from random starts (5 runs fail on ``status_holds``);
- chain 10 clocks the write-mask gate on the falling edge, and top 24 opens
  the pack gate when the strobe is low. Both load the same values half a
  cycle or one cycle later, which the lockstep bench does not see either
  (35 of 35 pass): they change timing, not function;
- top 102 opens the integrator's gate in more cycles, which changes only
  power, since every register keeps its own load condition.

Lag-bound proof
---------------

Run f1 proved the staging lag bound of 14 on 2.1's delay line with the
model checker, for chain 3 (the chain with the longest wait for its read),
with the rate loop's envelope as an assumption as on 2.0. 2.1 gates the
staging registers themselves, so the clock gate is modelled as the library
cell: a latch that takes the enable (or scan enable) while the clock is low,
ANDed with the clock. The run uses the checker's multiclock mode, with the
clock toggling at every step and the inputs changing only as it rises, as
registers of the clock would drive them. The recipe refuses the run if the
gate module no longer wraps that cell. The proof also covers chain 3's own
gating assertions (15 assertions in all). Holding the index gate of a chain
shut after reset breaks the bound at step 21, and the old stand-in, which
passes the clock ungated, missed that fault over 48 steps.

.. list-table:: Lag-bound proofs (run f1, 30-minute time-out)
   :header-rows: 1

   * - target
     - delay line and method
     - result
     - time
   * - ``d21-formal-lag``
     - 2.0, chain 3, k-induction, depth 12
     - proven (induction closes at 7 cycles)
     - 253 s
   * - ``d21-formal-lag21``
     - 2.1, chain 3, k-induction over half-cycle steps, depth 24
     - proven (induction closes at 13 steps)
     - 193 s
   * - ``d21-formal-lag21-fire``
     - 2.1, index gate held shut
     - fails as it must, ``staging_lag_bound`` at step 21
     - 2 s
   * - ``d21-formal-lag-short``
     - 2.0, four chains, k-induction, depth 7
     - open: base case passed, induction step not finished
     - time-out
   * - ``d21-formal-lag21-all``
     - 2.1, four chains, k-induction, depth 13
     - open: base case passed, induction step not finished
     - time-out
   * - ``d21-formal-lag-pdr``
     - 2.0, four chains, property-directed reachability
     - open: 12 of 24 properties proven, the lag sums and the bound open,
       frame 27
     - time-out
   * - ``d21-formal-lag21-pdr``
     - 2.1, four chains, property-directed reachability
     - open: 39 of 57 proven, the lag sums, the bound and three gating
       assertions open, frame 36
     - time-out

Run f2 gave the four open runs 150 minutes each (``D21_FORMAL_TIMEOUT=9000``)
and stopped them after 87, when they had stopped converging. Both
k-induction runs were still waiting for the solver in their induction step
after an hour. Property-directed reachability had proven 12 of 24
properties on 2.0 (frame 30), all in its first minute, and 41 of 57 on 2.1
(frame 48), the last of them 53 minutes in. The lag sums and the bound
remain open on both.

The proofs of 2.1's chain 3 and its failing case run in CI.

Hand-off views
--------------

Run h4 wrote the hand-off views of 2.1 on the build of r28 with ``make
d21-handoff`` (commit 103b6c9): a manifest of 26 files, the spare lists of
both levels (28 groups of 252 cells in the chain, 36 of 324 at the top, each
with its place), and the top's LEF, whose pins equal those of 2.0's hand-off
LEF. The top's Liberty lies within 10 ps or 5% of flat timing at every
corner, and the self-test caught the damaged arc:

=======  ============  ============  ============  ============
corner   setup         output early  output late   hold
=======  ============  ============  ============  ============
slow     -2.3 ps       -14.6 ps      -15.1 ps      +2.4 ps
typical  -1.6 ps       -10.5 ps      -11.1 ps      +1.6 ps
fast     -1.0 ps       -10.2 ps      -10.8 ps      +1.2 ps
=======  ============  ============  ============  ============

Chain views against release 2.0
-------------------------------

The chain of release 2.1 was laid out again, so its timing views differ
from those of 2.0 in almost every table. Each table of a view is written
with indices fitted to its own layout, and the tables of the two releases
therefore do not line up entry by entry. ``make d21-views-compare`` pairs
every arc of the two views and reads both tables by bilinear interpolation
inside the overlap of their index ranges, and never beyond either range. On
the views of run r28 (run v1, on the build of r28), 4,574 of the 4,584 tables differ by more than 1 ps at
SS and 4,568 at FF, and the capacitance of 734 of the 736 pins changed at
SS. The figures below are at the smallest slew and load that both tables
cover, new minus old. Setup is read at SS and hold at FF, as in the
release's targets.

The timer setting with which 2.1's views are written explains eight tables
only. Written as sign-off's timer reads it, the chain of 2.0 asks 15.3 ps
less setup on ``ref_slip`` and up to 5.8 ps less hold on ``ref_sample[2]``,
``[4]`` and ``[6]`` at SS, and 7.5 and 2.6 ps less at FF
(``make d21-views-compare-probe`` on the views of
``make d16-chain-views-probe``). Every other change comes from the layout
of 2.1.

The receive lanes change as 2.1 intended. Each of the seven lanes
(``rx_data[5:0]`` and ``rx_frame``) has an SLVT skew gate in place of 2.0's
LVT one and its three delay buffers made LVT, so the data reaches the
capture flops earlier. The lanes ask 15.1 to 24.0 ps more hold and 17.8 to
25.7 ps less setup at SS, and 3.9 to 9.5 ps more hold and 5.1 to 8.0 ps
less setup at FF. ``rx_rst_n``, which has no lane, moves by less than
0.5 ps. The clock tree path of ``rx_fclk`` is 3.0 to 3.6 ps shorter at SS.

Nearly every output of the chain switches earlier after the clock, by up to
57.9 ps at SS and 26.1 ps at FF (``ref_delay``). In 2.1 the port buffers are
SLVT (403 of the 404 output buffers, against 398 RVT and 6 LVT in 2.0), and
the output transitions at the largest load of the tables (92.16 fF) are up
to 218 ps shorter at SS, while at the smallest load they move by less than
4 ps. The earlier outputs leave the top more setup slack and less hold
slack. ``wt_wmask`` is the exception, at 5.7 to 42.0 ps later at SS. On the
inputs, the setup that ``ref_slip``, ``core_rst_n`` and ``cfg_we`` ask grows
by 38 to 53 ps at SS, and most configuration inputs ask less hold at FF.
These changes were not traced to cells by a project command. Two were
read from the final netlists of r27 and r28. ``wt_wmask`` has a gate of its
own in 2.1, whose branch reaches its 32 registers through two BUFx4, where
2.0's shared write gate fed them from BUFx12. ``scan_en`` asks 18.8 fF in
place of 9.1 fF because its port feeds seven repair buffers and inverters
(one BUFx8) and a flop, against six in 2.0, none larger than BUFx5.

.. list-table:: Chain views of 2.1 against 2.0 (run r28, ``make d21-views-compare``), ps, new minus old at the smallest slew and load
   :header-rows: 1

   * - interface and tables
     - SS
     - FF
     - for the top
   * - receive lanes, hold (28)
     - +15.1 to +24.0
     - +3.9 to +9.5
     - more hold asked
   * - receive lanes, setup (28)
     - -25.7 to -17.8
     - -8.0 to -5.1
     - less setup asked
   * - ``rx_fclk`` minimum period (2)
     - -110.8
     - -48.0
     - less asked
   * - reference, ``ref_slip`` setup (2)
     - +48.0 to +52.6
     - +24.8 to +26.2
     - more setup asked
   * - reference outputs, late and early (44)
     - -57.9 to +4.3
     - -26.1 to +1.6
     - more setup slack, less hold slack
   * - weight SRAM outputs but ``wt_wmask`` (1,248)
     - -47.1 to +8.9
     - -19.8 to +4.2
     - mostly more setup slack, less hold slack
   * - ``wt_wmask`` (32)
     - +4.6 to +42.0
     - +2.1 to +16.5
     - less setup slack, more hold slack
   * - ``wt_rdata`` setup and hold (1,024)
     - setup -13.9 to +30.0
     - hold -21.0 to +2.5
     - mixed at SS, less hold asked at FF
   * - configuration inputs, setup and hold (176)
     - setup -25.1 to +39.8
     - hold -17.3 to +10.2
     - mostly more setup and less hold asked
   * - configuration, ``out_*`` and ``chain_enable`` outputs (268)
     - -48.6 to -2.6
     - -20.9 to -1.3
     - more setup slack, less hold slack
   * - ``core_rst_n`` setup (2)
     - +43.5 to +48.5
     - +20.1 to +20.9
     - more setup asked
   * - scan, ``scan_in`` and ``scan_out`` (48)
     - -29.6 to +43.2
     - -19.2 to +23.6
     - mixed
   * - output transitions (1,616)
     - -3.7 to +1.3
     - -0.8 to +1.1
     - none at small loads

Power with steering on
----------------------

The workload runs with steering off. ``make power-steer`` simulates the
routed netlists of both levels under the steering bench (``+test=lock
+ppm=200``, 21,403.5 ns from 29,000 ns, after lock) and computes the power
at TT with sign-off's parasitics, loads and drivers; the same method on the
workload reads within 0.6% of sign-off for both releases.

.. list-table:: Power by the project's run (mW, TT)
   :header-rows: 1

   * - group
     - 2.0, workload
     - 2.1, workload
     - 2.0, steering on
     - 2.1, steering on
   * - chain 0
     - 7.742
     - 7.405
     - 7.688
     - 7.358
   * - top's own cells
     - 5.946
     - 4.929
     - 6.726
     - 6.015
   * - logic (four chains and top cells)
     - 36.732
     - 34.384
     - 37.613
     - 35.596
   * - block
     - 152.987
     - 150.642
     - 153.867
     - 151.852

With steering on the rate loop's averager and integrator load at the take
rate and in lock every cycle, so the top's saving falls from 1.02 to
0.71 mW, and the logic saving from 2.35 to 2.02 mW. 2.1 claims the smaller,
5.4% of the logic power.

Size recovery
-------------

Run p1 separated the power of the chain's size-recovery stage. ``make
d21-power-recovery`` runs the workload by the project's power method twice
on the build of r28, with the chain's netlist, layout and the flow's own
parasitics taken before the stage (its last repair round) and after it, with the top's netlist and sign-off's
parasitics unchanged in both. The stage made 1,251 cells smaller and saved
0.084 mW a chain (chain 0 read 7.573 and 7.489 mW, 1.1%), nearly all of it
internal power (4.578 to 4.469 mW), with 0.029 mW more switching power and
0.004 mW less leakage. Over the four chains that is 0.33 of the 34.7 mW of
logic power by this method. The flow's parasitics read 0.084 mW higher for
the chain than sign-off's, which the difference between the runs does not
depend on. The script that takes the difference refuses a table without
its closing ``POWER PASS`` or without a group's row, and did so on a cut
copy of the table.

SRAM clocks
-----------

The SRAM stand-ins are typical-only views whose every clock edge costs
1.345 pJ on each clock pin (2.69 mW a pin at 1 GHz). At the workload the
weight SRAMs read in 95.8 to 97.7% of the cycles and write in 92.9%, and the
delay-line SRAM is enabled in 30.4%. Gates that stopped the SRAM clocks in
the other cycles would save an estimated 4.5 mW on the 16 weight SRAMs and
1.9 mW on the delay-line SRAM, 6.3 of their 91.3 mW. 2.1 does not gate them:
a gate would sit inside the 40 to 80 ps by which each weight SRAM's clock
leads its chain's interface flops, and the estimate rests on stand-ins
without characterized power.

Still open
----------

- The logic power aim of 29.5 mW and both ``power_mw`` goals.
- The size-recovery stage made 1,251 of the chain's cells smaller in r28
  (0.3% of area), giving up 5.4 ps of setup by the flow's own timing
  (+18.3 to +12.9 ps, +16.6 ps by sign-off), and saved 0.084 mW a chain
  (run p1). On 2.0's routed chain it changed no cell.
- The lag bound's proof covers chain 3 of the delay lines of 2.0 and 2.1,
  with the rate loop's envelope assumed. The four-chain proofs did not
  complete in 30 minutes, by k-induction or by property-directed
  reachability (run f1), nor in 87 minutes (run f2).
- The lanes are within the aim by 0.1 and 1.2 ps at its two edges.
