Release 2.0: the 16-tap derivative
==================================

Release 2.0 builds the block at ``TAPS = 16`` from the sources of release
1.2, with four weight SRAMs a chain and 17 SRAMs in all, on new base layers at
both levels (Bampton-SPC specification, Release 2.0). ``make d16-src``
applies ``d16/*.patch`` to a copy of the 1.2 sources, and the release's own
targets build both levels in that copy with a build folder of their own, on
six threads a stage. Its figures come from run r26, a clean ``make signoff``
of commit 081c0e5 from an empty build folder, which repeated the last trial
(d7) exactly, and the hand-off views from run h1 on that build.

Synthesis
---------

=========  ======  =====  =================  ===========  ==============
level      cells   flops  area (um2)         SLVT share   after layout
=========  ======  =====  =================  ===========  ==============
spc_chain  12,395  2,482  1,807.1            12.7%        14,788 cells
spc_top    7,932   2,008  5,181.1 [1]_       7.5%         15,838 cells
=========  ======  =====  =================  ===========  ==============

.. [1] Of which 4,096.4 um2 are the 16 weight SRAMs and the delay-line SRAM.

The chain has 2,482 flops against 2,927 at 20 taps, and 12,395 cells
against 15,510. The top's count includes the averager of release 1.1 and no
mark of release 1.2. After layout the cells count the scan flops, the clock
trees, repair and the spare groups, without fill and taps. Four chains and
the top come to 57,457 cells.

Outline
-------

The chain's core is sized at 58% from the synthesized netlist::

   (1,807.1 + 180.9 + 16.4 + 144.6 + 24.9) / 0.58 = 3,748 um2

for cells, scan, taps, the repair allowance and the spare groups. At the
width of release 1.0 (88.56 um) the least height that holds it on the 2.16 um
grid is 43.2 um, 160 rows, so the chain is 90.72 x 45.36 um (4,115.1 um2) and
the top 390.096 x 129.87 um (50,661.8 um2). The derivation is in the
Bampton-SPC specification, Release 2.0, Outline at 16 taps. At r26 the chain
holds 2,190.8 um2 of cells and taps, 57.7% of its core, and the top's core
is 46.1% full with its macros.

Trials
------

The trials ran on the derivative's copy in a build folder of their own, each
from the stage that its change touched, with the top rebuilt whenever the
chain changed. Each was judged by the router's marker count, the flow's
slack, ``make d16-measure`` and, from d2, sign-off of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - trial
     - change
     - result
   * - d1
     - first layout: chain core 88.56 x 42.66 um (158 rows), top
       390.096 x 129.33 um
     - 64 router markers at the top, M5 shorts at every chain's north pins:
       the chain's north edge lay 6 nm above an M4 track of the top, where
       release 1.0's lay 18 nm above one
   * - d2
     - chain height a multiple of 2.16 um (160 rows), top 129.87 um; the
       top's M6 straps shifted to keep 1.0's places against the chains'
       north edges
     - with the core grid's straps alone moved, 232 markers on M6 and V6 at
       the chains' north edges, where a strap of the second M6 set covered
       the track on which the pins' wires turn; with both sets moved, 0.
       Sign-off: chain setup +13.6 ps, hold +12.0 ps. Flat: setup +15.7 ps,
       hold +10.8 ps at FF, ``clk_core`` skew 75.6 ps
   * - d3
     - chain repaired 10 ps clear for setup and 15 ps for hold
     - SIGNOFF PASS at both levels: chain setup +35.7 ps, hold +15.8 ps
       (func, FF) and +10.9 ps (shift, FF, ``rx_frame`` to its rising-edge
       flop); top setup +32.5 ps, hold +10.0 ps. Flat: setup +35.1 ps, hold
       +10.7 ps on the top's own scan paths, skew 74.1 ps. The spare groups'
       single tie cells had become 12 a group in placement repair, and the
       Liberty check of the hand-off views found the slow hold arcs of
       ``reg_wdata`` 15.9 ps over flat timing (bound 10 ps)
   * - d4
     - spare tie cells and nets kept from repair; the top repaired 15 ps clear
       for hold
     - one tie cell a group. Flat setup +27.5 ps, hold +14.7 ps, skew
       71.3 ps. The chain alone failed the lanes: hold repair had put a
       BUFx2 ahead of the skew gate of six lanes and not ``rx_frame``, which
       lay 21 to 28 ps from its neighbours
   * - d5
     - every net of the chain's lanes kept from repair, with one, then two
       delay buffers and an LVT or RVT skew gate, then the lanes built before
       repair; the top's spare groups kept out of its regions, then made
       members of them
     - one buffer: the chain alone 60 to 69 ps ahead at SS in every variant
       (limit 60). Two buffers with the LVT gate: the flat design 7 ps
       behind at SS (limit 0). Kept out of the regions, only 6 of the top's
       groups found room; as members, 36
   * - d6
     - the top's lanes kept from repair too (hold repair had put a BUFx4 on
       each, for misses that no corner shows alone); RVT gate, two buffers
     - chain alone 26 to 42 ps ahead at SS; flat 14 ps ahead to 3.3 ps
       behind at SS
   * - d7
     - LVT skew gate, aim 36 ps
     - three delay buffers a lane. Every measurement passes: chain alone 6 to
       24 ps ahead, flat 1 to 31 ps ahead. Flat setup +24.2 ps, hold
       +14.1 ps in both modes, ``clk_core`` skew 69.0 ps

Run r26
-------

Sign-off passed at both levels (SIGNOFF PASS spc_chain16, 26 checks, and
spc_top16, 28 checks; the lock check had no lock to compare in the clean
checkout). The top's ``levels`` check read the chain's run. Worst slack in
ps, by sign-off:

==========  ======  ====================  ====================
mode        corner  chain, setup / hold   top, setup / hold
==========  ======  ====================  ====================
func        SS      +21.8 / +37.3         +40.9 / +39.6
func        TT      +98.0 / +24.7         +95.8 / +24.4
func        FF      +103.3 / +16.0        +101.5 / +14.7
shift       SS      +640.9 / +37.3        +648.6 / +39.6
shift       TT      +696.7 / +24.7        +766.7 / +24.4
shift       FF      +724.7 / +16.0        +831.0 / +14.7
==========  ======  ====================  ====================

The chain's worst setup path is a filter lane's accumulator
(``g_lane[2].u_fir_lane.low_i[0]`` to ``acc_i[25]``), as in release 1.0. The
top's is the rate loop's ``frequency[1]`` to the generator's
``accumulator[24]``: launched at 435.3 ps and captured at 369.7 ps at SS
(late and early, with the 5% derate), with 31.4 ps of common-path credit. Its
worst hold paths are scan paths of the register port and the generator.

The crossing of the register port into ``clk_core`` is again the worst path
in mode ``shift`` at SS: ``u_reg_port.hold_addr[11]`` to
``transfer_addr[11]`` at +648.6 ps, against +148.1 ps through the 21 gates of
release 1.2's mark and +648.2 ps in release 1.1.

``make d16-measure`` on the routed layouts (flat through both levels, each
chain with its own parasitics):

=========================================  ================  ===========================
figure                                     limit or aim      r26
=========================================  ================  ===========================
setup, func SS, flat                       +15 ps aim        +24.2 ps (a chain's filter
                                                             lane, launched 421.4 ps and
                                                             captured 361.2 ps, 51.4 ps
                                                             of common-path credit)
hold, FF, flat, func and shift             +10 ps aim        +14.1 ps and +14.1 ps
setup, shift SS, flat                      0                 +641.0 ps
``clk_core`` insertion, flat, every flop   595 ps            347.7 to 416.7 ps
and SRAM
``clk_core`` skew, flat                    85 ps aim,        69.0 ps
                                           100 ps limit
``clk_core`` inside a chain                                  211.1 to 226.2 ps, 15.1 ps
weight SRAM clock lead                     40 to 80 ps       49.4 to 63.5 ps
lane offset, chain alone                   -60 to 0 ps       -24.0 to -5.7 ps
lane offset, flat                          -60 to 0 ps       -31.0 to -1.3 ps
lane spread                                30 ps             4.8 ps
forwarded-clock insertion                  200 ps            136.9 ps alone, 176.1 flat
Gray pointer skew                          800 ps            13.1 ps
SLVT share                                 35%               chain 8.7%, top 9.9%
chain utilization                          58%               57.7% (cells and taps)
channels                                   10 um             8.208 um
=========================================  ================  ===========================

Every measurement passed (6 of 6), and so did the placement and scan checks
(``make d16-check-place``, 75 of 75).

Clock tree
~~~~~~~~~~

The top's tree is that of release 1.0 (root at the pin, a trunk to a node a
chain pair and a driver a chain pin), built with the averager of release 1.1
in the netlist from the first placement, so that the builder balances the
leaves with its registers on them. The chains' insertion was taken as
220.5 ps, and the pads brought the top's registers to 426.1 ps at the
routed estimate and the SRAM groups to 364.8 to 367.5 ps. Flat, the top's
registers arrive at 347.7 to 416.7 ps and the chains' flops at 396.1 to
412.6 ps. Release 1.2 read 357.8 to 451.4 ps and 93.6 ps of skew, with the
averager hung on the late leaves of 1.0's tree.

Scan
~~~~

The chain holds five ``clk_core`` chains of 433 flops and one ``rx_fclk``
chain of 317. The top holds four ``clk_core`` chains of 480, 480, 480 and 479
flops on ``scan_in/out[24]``, ``[25]``, ``[26]`` and ``[28]``, and the
``cfg_clk`` chain of 89 on ``[27]``. The shift simulation passed through every
chain of both netlists (``make d16-scan-shift``: 6 of 6 in the chain, 29 of
29 in the top).

Spares
~~~~~~

28 groups in the chain (252 cells, 24.9 um2, 2.0% of its synthesized cells,
0.65% of its core) and 36 in the top (324 cells, 32.0 um2). The hand-off
lists every spare cell with its master and place.

Power and IR
~~~~~~~~~~~~

Sign-off put the chain at 7.74 mW and the top at 153.2 mW at the workload
(TT). Of the top's figure, 147.2 mW is macro power: the four chains at
31.0 mW, the SRAMs' Liberty stand-ins at 91.2 mW and the SRAM allowance of
25.0 mW (16 x 1.5 + 1.0) that sign-off adds on top of them. The top's own
cells draw 5.9 mW. Static drop: chain 0.63% (limit 1.2%), top 0.42% on VSS
and 0.39% on VDD (limit 0.8%).

Function
~~~~~~~~

Sign-off's own bench of release 1.2, unchanged, ran on the derivative at
both levels with the staging assertions in the RTL. Its 12 runs passed at
both levels, and with the 9 runs of the steering bench, which count for
coverage and mutants, the top reached 99.0% of lines and
98.7% of branches at the top (100% and 99.4% in the chain), mutants 27 of 30
and 20 of 20 in control at the top (28 of 30 and 19 of 20 in the chain), and
every gate-level run passed from every start. The register runs at every
accepted size passed (``make d16-bench-taps``, 3 of 3), as did the
four-state run (2 of 2), and the routed netlists of both levels were proved
equal to the derivative's RTL (``make d16-equiv``). ``make
d16-staging-fire`` saw ``word_not_overwritten`` fail at a forced delay of
1,012 and ``staging_lag_bound`` fail on a forced step of 20 samples, and the
run at 989 passed.

Hand-off
~~~~~~~~

``make d16-handoff`` on the build of r26 (``HANDOFF_COMMIT=081c0e5``)
wrote the views of both levels, the spare list of each level from its
finished layout (252 and 324 cells, none more than 2.1 um from the place
where the first placement fixed it) and the manifest: 26 files at 081c0e5,
the GDS, chain LEF and chain Liberty being the very files that sign-off of
``spc_top16`` judged. The top's Liberty against flat timing at its ports::

   slow: 8 arcs differ from flat timing by more than the bound
     hold            294    +16.6 ps  reg_wdata[15] cfg_clk fall
   typical: 6 arcs differ from flat timing by more than the bound
     hold            294    +11.4 ps  reg_wdata[15] cfg_clk fall
   fast: every arc within 10 ps or 5% of flat timing
   self-test: the damaged arc was caught

The arcs that failed are hold arcs of ``reg_we`` and ``reg_wdata`` against
``cfg_clk``, where the view asked for 10.7 to 16.6 ps more hold than flat
timing gives. Setup arcs lay within +5.9 ps and output arcs within 15.5 ps
(5% of the arc). Trial d3, with the top's hold margin of 10 ps, showed the
same arcs at +15.9 ps, so the top's larger hold margin was not the cause.

The cause is the timer that writes the views. The failing arcs run through
an ``AO32x1`` whose ``A2`` and ``A3`` share one net (``_13829_`` for
``reg_wdata[1]``). The router's timer, at its default, times such inputs as
switching together, and gave its falling output 21.0 ps where sign-off's
timer and the check's flat timing give 34.7 ps (same input slew of 21.1 ps
and load, in path reports of the slow session of each on the build of r26,
part of run h1); the view's early data path was 14.3 ps shorter, and asked that
much more hold. The rising output differs by 0.1 ps. In a one-gate design at
SS the router's timer gave 22.1 ps for that fall and 36.5 ps with the inputs
timed one at a time, as OpenROAD, which sign-off runs, and sta gave
(``tools/README.rst``, Timing views). From commit 1e003bf the views are
written with the timer reading the layout as sign-off's does.

Run h1, ``make d16-handoff`` at 1e003bf on the build of r26 (the layouts
and sign-off results of r26, unchanged)::

   slow: every arc within 10 ps or 5% of flat timing
     setup           308     -3.4 ps  scan_in[10] clk_core fall
     hold            294     +3.5 ps  scan_in[4] clk_core fall
   typical: every arc within 10 ps or 5% of flat timing
   fast: every arc within 10 ps or 5% of flat timing
   self-test: the damaged arc was caught

with the manifest of 26 files at 1e003bf and the same spare lists. The arcs
that failed now lie within 0.1 ps of flat timing, and the register port's
setup arcs too. Output arcs lie within 15.5 ps (``out_q0[3]``, 5% of the
arc). The table of every release's views in h1 is in the hand-off record
(``runs/handoff.rst``).

The chain's views in the hand-off are those with which the top was built and
signed off, written under the timer's default. ``make
d16-chain-views-probe`` (h1) wrote them as sign-off's timer reads the chain:
eight of 4,584 tables move by more than 1 ps, all toward less pessimism, by
up to 15.3 ps (setup of ``ref_slip``, SS) and 5.8 ps (hold of
``ref_sample[2]``, SS). The chain's views therefore ask the chip for up to
that much more than the chain needs on those inputs; they were kept, since
they are the views that sign-off of ``spc_top16`` judged.

Run r27
-------

A clean ``make signoff`` of commit 7a763ad from an empty build folder took
96 minutes and gave SIGNOFF PASS at all six levels: ``spc_chain`` (27
checks), ``spc_top`` (29), ``spc_top_eco`` (30), ``spc_top_eco12`` (30),
``spc_chain16`` (27) and ``spc_top16`` (29). The ``record`` check, which
compares sign-off's figures with ``runs/signoff.csv``, now passes at every
level. Every project measurement, placement and scan check, scan shift,
four-state run, register run and proof passed. The six DEF files are byte
for byte those of r26, and every sign-off figure equals r26's except the
mutant score of ``spc_chain16`` (93.3% to 96.7%), which the weight read-back
bench raises (run h2). On the build of r27 ``make handoff``, ``make
eco-handoff``, ``make eco12-handoff`` and ``make d16-handoff`` (manifests at
7a763ad) and both chain-view probes gave the figures of h1 and h3 again.

Open
----

- The chain's views ask up to 15.3 ps more setup and 5.8 ps more hold than
  the chain needs on four inputs (above). They err on the safe side.
- The lag bound of 14 is proven by hand only. The assertions check it at
  every take of every run of sign-off's bench, and hold.
- The flat lanes lead the forwarded clock by 1.3 ps at the least at SS.
- Mutant survivors with the design's own testbench, at the release bars
  (Release record, Release 2.0): 12, 22 and 23 at the top, and 9, 17 and
  107 in the chain. 22 and 23 are those of release 1.1, 9 and 107 those of
  release 1.0. A probe with the register bench of every tap (``spc_taps_tb``)
  added as an extra bench of both configurations caught none of them, so it
  was not added. The weight read-back bench of run h2
  (``spc_weight_order_tb``, an extra bench of both 2.0 configurations)
  catches 17, but extra benches do not count at a release. 12, 22, 23, 9
  and 107 change no output, by reasons read from the RTL (Release record,
  Release 2.0) and not checked by a tool.
- Sign-off's DRC ran on 104 of the top's 520 windows, a drawn share as for
  release 1.0.
