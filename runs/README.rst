Placement runs
==============

Each level is placed from its synthesized netlist by ``make place`` (chain,
then top) on 8 threads with the placer's default seed. A run repeats exactly:
the same netlists and scripts give the same DEF. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional-mode constraints and ideal clocks,
after global placement and design repair. Hold is shown for information only,
since no hold repair runs before the clock tree. Nothing is routed yet, so
there is no DRC count.

The area is the placed cell area that the router reports (cells, taps and, at
the top, the chains and SRAMs) with its share of the core.

Runs
----

=====  =====  =====================  ==========  ==========  ========  ========  ===  ==================
run    level  stage reached          WNS (ns)    TNS (ns)    hold      overflow  DRC  area
=====  =====  =====================  ==========  ==========  ========  ========  ===  ==================
r01    chain  floorplan, grid fails  \-          \-          \-        \-        \-   \-
r02    top    floorplan, grid fails  \-          \-          \-        \-        \-   \-
r03    chain  global placement       +0.022      0           -0.007    0.0996    \-   2,051 um2, 54%
r03    top    global placement       -0.024      -0.051      +0.014    0.0958    \-   21,640 um2, 46%
r04    chain  global placement       +0.030      0           -0.007    0.0988    \-   2,051 um2, 54%
r04    top    global placement       -0.076      -0.262      +0.033    0.0990    \-   21,643 um2, 46%
r05    chain  global placement       +0.023      0           -0.007    0.0984    \-   2,051 um2, 54%
r05    top    global placement       -0.016      -0.016      +0.010    0.0937    \-   21,640 um2, 46%
r06    chain  global placement       +0.023      0           -0.007    0.0984    \-   2,051 um2, 54%
r06    top    global placement       -0.073      -0.073      +0.010    0.0953    \-   21,639 um2, 46%
r07    chain  global placement       +0.040      0           -0.007    0.0984    \-   2,055 um2, 54%
r07    top    global placement       +0.035      0           +0.010    0.0986    \-   21,651 um2, 46%
r08    chain  global placement       +0.031      0           -0.007    0.0997    \-   2,051 um2, 55%
r08    top    global placement       +0.075      0           +0.025    0.0953    \-   21,558 um2, 46%
r09    chain  global placement       +0.031      0           -0.007    0.0997    \-   2,051 um2, 55%
r09    top    global placement       +0.052      0           +0.012    0.0982    \-   21,620 um2, 46%
r10    chain  sign-off, 7 fail       +0.011      0           +0.007    0         0    2,596 um2, 57%
r11    chain  sign-off, 6 fail       +0.011      0           +0.013    0         0    2,680 um2, 58%
r12    chain  sign-off, 6 fail       +0.011      0           +0.013    0         0    2,680 um2, 58%
r13    chain  sign-off, 20 pass      +0.011      0           +0.013    0         0    2,680 um2, 58%
r14    top    tree, hold fails       -0.297      -3.491      -0.314    \-        \-   \-
r15    top    sign-off, 6 fail       -0.015      -0.015      +0.011    0         0    26,156 um2, 50%
r16    top    sign-off, slack open   -0.045      -0.074      +0.011    0         0    26,295 um2, 50%
r17    chain  sign-off, PASS         +0.011      0           +0.013    0         0    2,661 um2, 58%
r17    top    sign-off, 2 fail       -0.107      -0.604      +0.012    0         0    26,328 um2, 50%
r19    chain  sign-off, PASS         \-          \-          \-        \-        \-   \-
r19    top    sign-off, stale rows   \-          \-          \-        \-        \-   \-
r20    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r20    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r21    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r21    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
e1     top    ECO sign-off, 2 fail   -0.011      -0.057      +0.010    0         0    26,942 um2, 51%
e2     top    ECO sign-off, 2 fail   -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
r22    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r22    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r23    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r23    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r23    eco    ECO sign-off, PASS     -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
r24    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r24    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r24    eco    ECO sign-off, PASS     -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
m1     eco12  ECO sign-off, PASS     -0.015      -0.060      +0.009    0         0    26,970 um2, 51%
r25    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r25    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r25    eco    ECO sign-off, PASS     -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
r25    eco12  ECO sign-off, PASS     -0.015      -0.060      +0.009    0         0    26,970 um2, 51%
r26    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r26    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r26    eco    ECO sign-off, PASS     -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
r26    eco12  ECO sign-off, PASS     -0.015      -0.060      +0.009    0         0    26,970 um2, 51%
r26    ch16   sign-off, PASS         +0.018      0           +0.016    0         0    2,191 um2, 58%
r26    top16  sign-off, PASS         +0.034      0           +0.015    0         0    2,077 um2, 46% [1]_
r27    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r27    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r27    eco    ECO sign-off, PASS     -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
r27    eco12  ECO sign-off, PASS     -0.015      -0.060      +0.009    0         0    26,970 um2, 51%
r27    ch16   sign-off, PASS         +0.018      0           +0.016    0         0    2,191 um2, 58%
r27    top16  sign-off, PASS         +0.034      0           +0.015    0         0    2,077 um2, 46% [1]_
r28    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r28    top    sign-off, PASS         +0.020      0           +0.010    0         0    26,759 um2, 51%
r28    eco    ECO sign-off, PASS     -0.015      -0.100      +0.009    0         0    26,970 um2, 51%
r28    eco12  ECO sign-off, PASS     -0.015      -0.060      +0.009    0         0    26,970 um2, 51%
r28    ch16   sign-off, PASS         +0.018      0           +0.016    0         0    2,191 um2, 58%
r28    top16  sign-off, PASS         +0.034      0           +0.015    0         0    2,077 um2, 46% [1]_
r28    ch21   sign-off, OPEN         +0.013      0           +0.016    0         0    2,153 um2, 57%
r28    top21  sign-off, OPEN         +0.020      0           +0.015    0         0    2,167 um2, 46% [1]_
r30    chain  sign-off, PASS         +0.004      0           +0.013    0         0    2,683 um2, 58%
r30    eco12  sign-off, PASS         +0.010      0           +0.011    0         0    26,981 um2, 51%
r30    ch16   sign-off, PASS         +0.018      0           +0.016    0         0    2,191 um2, 58%
r30    top16  sign-off, PASS         +0.031      0           +0.015    0         0    2,090 um2, 46% [1]_
r30    ch21   sign-off, OPEN         +0.013      0           +0.016    0         0    2,153 um2, 57%
r30    top21  sign-off, OPEN         +0.041      0           +0.014    0         0    2,160 um2, 46% [1]_
r33    chain  sign-off, PASS         +0.015      0           +0.013    0         0    2,684 um2, 58%
r33    eco12  sign-off, PASS         +0.016      0           +0.010    0         0    27,068 um2, 51%
r34    eco12  sign-off, PASS         +0.009      0           +0.011    0         0    27,068 um2, 51%
r33    ch16   sign-off, PASS         +0.028      0           +0.016    0         0    2,208 um2, 58%
r33    top16  sign-off, PASS         +0.016      0           +0.014    0         0    2,120 um2, 46% [1]_
r33    ch21   sign-off, OPEN         +0.026      0           +0.015    0         0    2,156 um2, 57%
r33    top21  sign-off, OPEN         +0.014      0           +0.015    0         0    2,188 um2, 46% [1]_
r36    chain  sign-off, PASS         +0.015      0           +0.013    0         0    2,684 um2, 58%
r36    eco12  sign-off, PASS         +0.033      0           +0.010    0         0    26,967 um2, 51%
r37    eco12  sign-off, PASS         +0.039      0           +0.008    0         0    26,972 um2, 51%
r36    ch16   sign-off, PASS         +0.028      0           +0.016    0         0    2,225 um2, 58%
r36    top16  sign-off, PASS         +0.019      0           +0.015    0         0    22,864 um2, 46% [1]_
r36    ch21   sign-off, OPEN         +0.026      0           +0.015    0         0    2,173 um2, 57%
r36    top21  sign-off, OPEN         +0.038      0           +0.013    0         0    22,929 um2, 46% [1]_
=====  =====  =====================  ==========  ==========  ========  ========  ===  ==================

.. [1] The top's share counts its macros, as for release 1.0.

WNS, TNS and hold are the worst over all clocks of the level. The build of
r19 was not kept, so its flow figures are not given; its sign-off figures
equal those of r20 and r21 (``signoff.rst``). The figures of
each clock of the current run (r09) are in `Current placement`_.

From r10 the chain is routed, and its rows give the flow's own figures of the
finished layout with propagated clocks and extracted wires: WNS and TNS at SS,
hold the worst of SS and FF. Overflow there is that of global routing beyond
the real capacity, DRC the routing markers. The functional mode met setup and
hold at every corner in sign-off too. r13 passed every check of the timing,
layout, logic and decks groups (`chain_backend.rst`_).

From r14 the top's rows are read the same way. The top is timed with the
chain's routed views. In r16 every check of the timing, layout, logic and
decks groups passed but slack, whose misses lie in the constraints and are
listed as open (`top_backend.rst`_).

===  ===============================================================  =====================
run  what changed                                                     record
===  ===============================================================  =====================
r01  chain grid with M4 straps between the rails                      `chain_grid.rst`_
r02  top with the row halo of the macros above and below              `band_rows.rst`_
r03  first placement of the synthesized netlists, scan by rows        `scan_order.rst`_
r04  scan by columns, each chain from south to north                  `scan_order.rst`_
r05  scan by columns, each chain down and back up its column          `scan_order.rst`_
r06  select registers joined to the output stage regions              `setup_repair.rst`_
r07  setup repair after placement                                     `setup_repair.rst`_
r08  chain outline with the tap count that tapcell gives              below
r09  west region for ref_gen, reg_port and the delay line's logic     below
r10  chain clock trees, delay-matched lanes, routing and GDS          `chain_backend.rst`_
r11  chain port buffers, hold margin 12 ps, two delay buffers a lane  `chain_backend.rst`_
r12  chain flow on OpenROAD's commands alone                          `chain_backend.rst`_
r13  r12 signed off with the corrected shift-mode constraints         `chain_backend.rst`_
r14  top clock tree on every sink group, placed chain's view          `top_backend.rst`_
r15  top trunk, SRAMs on the M4 tracks, routed with the chain's GDS   `top_backend.rst`_
r16  top clock plan from flat arrivals, ECO round, M6 straps          `top_backend.rst`_
r17  both levels rebuilt from a clean checkout by make signoff        `signoff.rst`_
r18  top: staging by each chain, straps over every SRAM row, pads,    `top_closure.rst`_
     scan ports below each chain, shift lanes held, pinned threads
r19  clean rebuild of 69859cd (rate steering, RTL frozen at d7806d9)  `signoff.rst`_
r20  clean rebuild of 4b135f8, pending list emptied                   `signoff.rst`_
r21  clean rebuild of e34396d, the release: PASS at both levels       `signoff.rst`_
e1   release 1.1 ECO on the r21 build (14d72c5): 2 checks fail        `eco.rst`_
e2   e1 with spare cells and the port-only steering bench             `eco.rst`_
r22  clean rebuild of b1fd3aa: PASS at both 1.0 levels; the machine   `eco.rst`_
     stopped during the ECO's sign-off
r23  clean rebuild of e25bfca, 1.0 and 1.1: PASS at all three,        `eco.rst`_
     release run of 1.1 PASS, 1.1 hand-off views
r24  clean rebuild of f953929 with the ECO's equivalence proof: PASS  `eco.rst`_
     at all three, the same DEF files as r23
m1   release 1.2 metal-only ECO on the r24 build (0a7d277): PASS,     `eco12.rst`_
     30 checks, 1.2 hand-off views
r25  clean rebuild of 0a7d277, 1.0, 1.1 and 1.2: PASS at all four,    `eco12.rst`_
     the same DEF files as r24 and m1, release run of 1.2 PASS
d1   release 2.0 (TAPS 16) on its own copy: 158 rows, markers at the  `release_20.rst`_
     chains' north pins
d2   160 rows, M6 straps kept against the chains' edges: routed       `release_20.rst`_
     clean, chain setup +13.6 ps
d3   chain repair margins: PASS at both 2.0 levels                    `release_20.rst`_
d4   spare ties kept, top hold margin 15 ps: one lane 21 ps off       `release_20.rst`_
d5   lanes kept from repair, variants: chain alone 60 to 69 ps ahead  `release_20.rst`_
d6   top lanes kept too, two delay buffers: flat 3 ps behind          `release_20.rst`_
d7   LVT skew gate, three delay buffers: every measurement passes     `release_20.rst`_
r26  clean rebuild of 081c0e5, 1.0, 1.1, 1.2 and 2.0: PASS at all     `release_20.rst`_
     six, the 1.x DEF files as r25, 2.0 as d7
h1   hand-off views of every release on the r26 build, the timer as   `handoff.rst`_
     sign-off's (1e003bf): every Liberty check passes, 2.0 included
h2   2.0 function checks at 0679483 with the weight read-back bench:   `release.rst`_
     chain mutant 17 caught, 29 of 30
h3   chain views of 1.0 and 2.0 as sign-off's timer reads the chain:   `handoff.rst`_
     up to 13.5 and 15.3 ps less pessimistic, nothing optimistic
r27  clean rebuild of 7a763ad: PASS at all six, every DEF file as     `release_20.rst`_
     r26, the hand-off targets and probes as h1 and h3
t1   2.1 chain, gates on the core side's held registers: 7.671 mW      `release_21.rst`_
t2   receive-side gates too: 7.424 mW, capture clock 209 ps (200)     `release_21.rst`_
t3   lanes' step registers trimmed, canceller hold: 7.251 mW           `release_21.rst`_
t3a  2.1 at aa285fe, both levels: chain 7.449 mW, 720 pins moved       `release_21.rst`_
t4   one product register a filter lane: 7.356 mW, setup +19.1 ps     `release_21.rst`_
t5   2.0's pins, LVT lane buffers, top port nets kept: lanes -9.3 ps  `release_21.rst`_
t6   SLVT lane skew gate: lanes -42.8 to -11.2 and -49.9 to -12.3 ps  `release_21.rst`_
r28  clean rebuild of c82d4de: PASS at 1.x and 2.0 (DEF files as      `release_21.rst`_
     r27), OPEN at 2.1 on its power goals, logic 34.5 mW (36.9)
h4   hand-off views of 2.1 on the r28 build (103b6c9): every Liberty  `release_21.rst`_
     check passes, pins as 2.0's
v1   chain views of 2.1 against 2.0's by interpolation on the r28     `release_21.rst`_
     build: the timer setting moves 8 tables, the layout the rest
p1   the chain's size recovery on the r28 build: 0.084 mW a chain     `release_21.rst`_
     saved by the project's power run
f1   lag bound proven for chain 3 of 2.0's and 2.1's delay lines;     `release_21.rst`_
     four chains open after 30 minutes
f2   four-chain lag proofs given 150 minutes, stopped after 87        `release_21.rst`_
     without converging
c1   clock trees of 2.0 and 2.1 traced from the ports: buffers by     `release_21.rst`_
     size, gates, levels, leaf loads and clock power
k1   staging bench on the sources of 1caac41 and 788e52f: 6 runs       `take_monitor.rst`_
     fail before the take monitor change, 6 pass after
f3   lag bound on the mended monitor: 2.1 chain 3 proven (6 min),      `take_monitor.rst`_
     2.0 chain 3 undecided after 30 min
f4   2.0 chain 3 with 3 hours allowed: proven in 45 min                `take_monitor.rst`_
r29  make signoff of 6377268, tops of 1.2, 2.0 and 2.1 anew: stopped   `take_monitor.rst`_
     once CI showed the pin placer had moved 1.2's and 2.0's pins
r30  clean rebuild of 1ae203a, pins of 1.2 and 2.0 from tables: PASS   `take_monitor.rst`_
     at 1.2 and 2.0, OPEN at 2.1 on its power goals
h5   hand-off views of 1.2, 2.0 and 2.1 on the r30 build (8cf527e):    `take_monitor.rst`_
     every Liberty check passes, 2.1's pins as 2.0's
r31  clean rebuild of 4d07b94 on a new machine: verdicts of r30,       `take_monitor.rst`_
     ``runs/signoff.csv`` unchanged
rl1  release runs of the six delivered levels on the r31 build: PASS   `take_monitor.rst`_
     at 1.2 and 2.0, FAIL at 2.1 on its power goals alone
k2   staging bench on the sources of 74b2871 and 95b66c7: 3 new runs   `take_monitor.rst`_
     fail before the chain's ref_waited, 9 of 9 pass after
f5   lag bound on the monitor of 95b66c7: 2.1 chain 3 proven           `take_monitor.rst`_
     (12.5 min), 2.0 chain 3 proven (14 min)
r32  clean make signoff of d4e8b50: 2.0 chain over its slew limit on  `take_monitor.rst`_
     the scan_en tree, 1.2 top setup -22.7 ps
r33  clean make signoff of 4d5af1a: PASS at 1.2 and 2.0, OPEN at 2.1  `take_monitor.rst`_
     on its power goals; the 1.2 top's SRAM clock lead 34.4 ps
r34  the 1.2 top laid out again on the r33 build at 609bf9d, SRAM     `take_monitor.rst`_
     branches at their own skew bound: PASS, all measurements pass
h6   hand-off views of 2.0 and 2.1 on the r33 build and of 1.2 on     `take_monitor.rst`_
     r34's (609bf9d): every Liberty check passes
rl2  release runs of the delivered levels on the r33 build, with      `take_monitor.rst`_
     1.2's top of r34: PASS at 1.2 and 2.0, FAIL at 2.1 on power
k3   staging bench: 4 runs on pauses and lost words fail on ef3c690,  `take_monitor.rst`_
     ``pauses`` also on ef906c5; 13 of 13 pass on 6de2d95
f6   lag bound on the monitor of ef906c5: 2.0 and 2.1 chain 3 proven   `take_monitor.rst`_
f7   lag bound on 6de2d95: 2.0 and 2.1 chain 3 proven, failing cases   `take_monitor.rst`_
     fail
r35  make signoff on the layouts of 6844ccd: stopped for the restart   `take_monitor.rst`_
     fault
r36  layouts and make signoff of 6de2d95: PASS at 1.2 and 2.0, OPEN    `take_monitor.rst`_
     at 2.1 on power; 1.2 top's flat skew 102.7 ps
r37  the 1.2 top at 20 ps of tree bound on the r36 build (4918c4a):    `take_monitor.rst`_
     PASS, every project measurement passes (flat skew 87.3 ps)
h7   hand-off views of 2.0 and 2.1 on the r36 build: every Liberty     `take_monitor.rst`_
     check passes
===  ===============================================================  =====================

Current placement
-----------------

Netlists at ``TAPS = 20`` (r17): the chain has 15,510 cells (2,927 flops),
the top 4,014 cells (1,307 flops) with four chains, 20 weight SRAMs and the
delay-line SRAM. Figures after global placement and repair, ideal clocks, SS.

=====  =========  ==========  ==========  ==========
level  clock      WNS (ns)    TNS (ns)    hold (ns)
=====  =========  ==========  ==========  ==========
chain  clk_core   +0.034      0           -0.009
chain  rx_fclk    +0.077      0           +0.060
top    clk_core   +0.019      0           +0.006
top    rx_fclk0   +0.036      0           +0.190
top    rx_fclk1   +0.036      0           +0.190
top    rx_fclk2   +0.036      0           +0.190
top    rx_fclk3   +0.036      0           +0.190
top    cfg_clk    +1.213      0           +0.059
=====  =========  ==========  ==========  ==========

The top's timing uses the chain's timing view written after its global
placement, so it is an estimate until the chain has a clock tree.

The placed chain netlist (``build/spc_chain/place/netlist.v``, after
scan swap, stitch and repair) was proven equal to the chain RTL by
``make equiv-chain``, with scan_en held at 0 and the scan outputs left out.

===================  ==================  =======================
level                outline (um)        run time (s)
===================  ==================  =======================
chain                90.720 x 54.000     1 floorplan, 5 place
top                  390.096 x 138.510   1 floorplan, 8 place
===================  ==================  =======================

Up to r07 the outline counted one tap every 25 um of each row (25.4 um2 of
taps, 174 rows); tapcell put in 612 taps and endcaps (17.7 um2), so r08 counts
one tap every 50 um and an endcap at each row end (18.2 um2), and the chain
lost one row (49.14 to 48.87 um).

Up to r08 the reference generator, the register port and the delay line's
logic were placed freely and spread over the two western columns from the
chains' tops to the SRAM row (reg_port at y 51 to 72 um). r09 keeps their
1,167 cells in a region beside the delay-line SRAM, in the southern half of
the north area over the two western columns, and moves the output stages to
the northern half, under their pins. The top's worst slack went from +0.075
to +0.052 ns.

Pictures of both levels: ``spc_chain_place.png`` and ``spc_top_place.png``.

.. _chain_grid.rst: chain_grid.rst
.. _band_rows.rst: band_rows.rst
.. _scan_order.rst: scan_order.rst
.. _setup_repair.rst: setup_repair.rst
.. _chain_backend.rst: chain_backend.rst
.. _top_backend.rst: top_backend.rst
.. _signoff.rst: signoff.rst
.. _top_closure.rst: top_closure.rst
.. _eco.rst: eco.rst
.. _eco12.rst: eco12.rst
.. _release_20.rst: release_20.rst
.. _handoff.rst: handoff.rst
.. _release.rst: release.rst
.. _release_21.rst: release_21.rst
.. _take_monitor.rst: take_monitor.rst
