Layout measurements
===================

Sign-off judges each level on its own and leaves out the figures that only
the whole design shows: the receive lanes against their forwarded clock, the
``clk_core`` tree across both levels, flat slack, the skew of the capture
FIFO's Gray pointers, the SLVT share and the floorplan. The project measures
these with its own scripts in ``scripts/measure``, which make runs once
sign-off has run. Each target fails when a figure is over its limit, and also when an
input file, a tool or a section of the figures is missing or a line can't be
read.

Targets
-------

``make measure`` runs every target below and ends with ``N passed, N
failed``. The limits are those of the Bampton-SPC specification (Clocking,
Floorplan) and of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - target
     - measured
     - limit
   * - ``lanes``
     - for the seven lanes of each chain and both capture edges, at SS and
       FF: data arrival at the capture flop's D minus clock arrival at its
       CLK, both from the pins; setup and hold with the input window of the
       SDC; forwarded-clock insertion. On the chain alone and flat for each
       copy
     - offset -60 to 0 ps, spread 30 ps per chain and edge, insertion
       200 ps, slack 0
   * - ``clock-core``
     - ``clk_core`` from the top's pin to every flop and every SRAM clock
       pin, flat at SS; each weight SRAM's lead on its chain's interface
       flops. The chain alone first
     - insertion 595 ps, skew 100 ps, SRAM lead 40 to 80 ps
   * - ``flat-timing``
     - worst setup and hold slack, flat, at SS and FF, in ``func`` and
       ``shift``, with the top's SDC. For information, the same between
       registers of each clock
     - slack 0, none for the figures of each clock
   * - ``gray-skew``
     - for each Gray pointer of the capture FIFO (write, read, drop count):
       spread of the arrival at the first synchronizer stages, and slack
       against the 800 ps bound
     - skew 800 ps, slack 0
   * - ``slvt``
     - SLVT cells over all standard cells of each level's netlist, fill and
       taps left out
     - 35%
   * - ``floorplan``
     - chain utilization (cells and taps over the core), channels between
       the chains, weight SRAM orientation and pin edges as placed
     - channel 0 to 10 um, R0 or MY in facing pairs

``make measure-selftest`` runs the targets on damaged copies of their inputs
in ``build/measure/selftest`` and requires each to fail with the figure or
file named.

Method
------

Parasitics are extracted from each level's DEF by OpenROAD's
``extract_parasitics`` with the platform's ``rcx_patterns.rules``. ASAP7 has
one rule set, so the same SPEF serves both corners. A DEF without signal
wires is refused, unless ``MEASURE_FROM=place``, which estimates the placed
layouts' nets from Steiner trees. That mode only serves to work on the
scripts before routing, and its figures are not recorded.

Timing runs in OpenSTA (``sta``), one session for each corner and mode, with
the SS or FF libraries of all three threshold voltages and the SRAMs' typical
views. The chain alone reads its own SDC. The flat sessions link the top's
netlist with the chain's netlist for ``u_chain0`` to ``u_chain3``, read the
top's SPEF and the chain's SPEF once for each copy (``read_spef -path``), and
read the top's SDC. The mode is passed as ``::spc_mode``. Clocks are
propagated.

Lane offsets and both clock insertions are nominal. The SDC's derates are
removed and the lanes are launched at their pins with no input delay on
either edge, so an offset is the difference of two delays from the pins.
Each lane and edge gives four offsets: rising and falling data, each with the
late and the early arrival against the clock's arrival of the same kind. The
spread is taken over the lanes for each of the four. Lane slack, Gray skew
and flat slack are taken with the SDC as read.

Slack between registers of one clock is searched from the clock pins of the
flops and SRAMs that the clock reaches (``all_registers -clock``) to their
data pins, and the worst path over every path group is taken for setup and
for hold. Ports are left out, although their delays are timed against the
clock. A session fails when a clock reaches no register, when no path is
found between its registers, or when the path found belongs to another
clock.

A weight SRAM's lead is the arrival at its interface flops less the arrival
at its ``rclk`` or ``wclk``. The interface flops are the chain's flops in the
fan-in of its ``wt_*`` outputs and in the fan-out of ``wt_rdata``. Both the
earliest and the latest of them must lie 40 to 80 ps after the SRAM.

The top's SDC bounds no crossing inside a chain, so the flat Gray-skew run
reports the skew alone and the 800 ps bound is judged on the chain.

Inputs
------

=========================  ==============================================
variable                   default
=========================  ==============================================
``MEASURE_CHAIN_DEF``      ``build/spc_chain/final/final.def``
``MEASURE_CHAIN_NETLIST``  ``build/spc_chain/final/final.v``
``MEASURE_TOP_DEF``        ``build/spc_top/final/final.def``
``MEASURE_TOP_NETLIST``    ``build/spc_top/final/final.v``
``MEASURE_CHAIN_LEF``      ``build/spc_chain/views/spc_chain.lef``
``MEASURE_CHAIN_SDC``      ``flow/constraints/spc_chain.sdc``
``MEASURE_TOP_SDC``        ``flow/constraints/spc_top.sdc``
``MEASURE_CHAIN_SPEF``     extracted into ``MEASURE_OUT``
``MEASURE_TOP_SPEF``       extracted into ``MEASURE_OUT``
``MEASURE_OUT``            ``build/measure/final``
``MEASURE_STA``            ``sta``
``MEASURE_JOBS``           2 sessions at a time
=========================  ==============================================

A SPEF in ``MEASURE_OUT`` is extracted again whenever its DEF is newer. A
SPEF named by its variable elsewhere is read as it is. The sessions always
run again. Figures, logs and tables stay in ``MEASURE_OUT``.

Run of 24 December 00:01
------------------------

The back end was being rerun while this was measured, so the final files
were copied to ``build/measure/snapshot2`` first and measured there:

=================  ========================================================
input              source
=================  ========================================================
chain layout       ``build/spc_chain/final`` of 23:51, views of 23:52
top layout         ``build/spc_top/final`` of 23:54, built from the working
                   tree on commit 4747d45 with top back-end changes not yet
                   committed
constraints        ``flow/constraints/*.sdc`` at commit 4747d45
parasitics         extracted from both DEFs as described above
=================  ========================================================

::

  make MEASURE_OUT=build/measure/snapshot2/out MEASURE_CHAIN_DEF=... measure

with every input variable pointed at the copy. It ended with ``4 passed, 2
failed``: lanes and flat-timing failed.

Lanes
~~~~~

The chain alone meets every lane limit. Flat, the rising-edge capture fails
at SS in all four chains alike: falling data arrive up to 1.3 ps after the
clock (early arrivals, 28 items). The top's lane path delays falling data
about 10 ps more than rising data: ``u_chain0``'s ``rx_data[0]`` has late
offsets of -22.2 and -3.4 ps, against -45.8 and -37.2 ps on the chain alone.
The offsets drift towards the clock while the lanes stay matched to each
other.
Offsets are in ps over all lanes and all four kinds, insertion is the
largest, slack the least.

=====  ======  =====  ===============  =========  ======  =====  =====
level  corner  edge   offsets          insertion  spread  setup  hold
=====  ======  =====  ===============  =========  ======  =====  =====
chain  SS      rise   -46.4 to -32.1   111.5      1.2     119.7  113.6
chain  SS      fall   -48.4 to -35.8   113.5      1.1     113.8  89.4
chain  FF      rise   -24.3 to -20.2   58.2       0.8     120.1  138.6
chain  FF      fall   -22.9 to -19.5   56.8       0.5     117.4  133.5
flat   SS      rise   -22.8 to +1.3    144.0      1.6     84.1   141.4
flat   SS      fall   -31.5 to -9.3    152.7      1.3     80.9   100.2
flat   FF      rise   -12.7 to -7.3    75.1       0.8     105.9  148.9
flat   FF      fall   -12.4 to -7.6    74.7       0.6     102.6  141.2
=====  ======  =====  ===============  =========  ======  =====  =====

::

  u_chain0  slow   rise  rx_data[0]    -22.2    -3.4   -18.7     0.6  143.5    84.8   142.2
  FAIL u_chain0 slow rise rx_data[0] early fall offset = 0.6 ps, outside -60 to 0 ps

The four chains differ by less than 0.5 ps. The design aims at about
-30 ps, so the top's lane path needs about 25 ps less delay for falling data,
or the same more on the forwarded clock.

clk_core
~~~~~~~~

Flat at SS the tree passes: 435.2 ps of insertion and 83.8 ps of skew over
11,658 flops and the 41 clock pins of the 21 SRAMs. Every weight SRAM leads
its chain's interface flops by 49.8 to 71.3 ps.

==========  =====  =========  =========  ======
sinks       count  least      most       skew
==========  =====  =========  =========  ======
spc_top     1259   351.4      424.5      73.2
u_chain0    2610   418.3      434.1      15.7
u_chain1    2610   419.4      435.2      15.8
u_chain2    2610   409.6      425.4      15.8
u_chain3    2610   411.7      427.4      15.8
all         11699  351.4      435.2      83.8
==========  =====  =========  =========  ======

The ``spc_top`` line holds the top's own flops and the SRAM pins, which are
the earliest sinks (351.4 to 375.0 ps). On the chain alone, from its own pin, the tree
gives 210.0 to 225.8 ps (15.8 ps of skew), and its 720 interface flops lie
within 215.4 to 223.1 ps. The measurement of 23:28's top had SRAM 2_0's
``wclk`` 39.9 ps ahead of its chain's earliest interface flop, 0.1 ps short of
the 40 ps, which the 23:54 top no longer shows.

Flat slack
~~~~~~~~~~

Flat timing fails in every mode and corner but one, and every failing path
crosses between clocks inside a chain or comes from ``core_rst_n``. The top's
SDC has no exception for the chains' own crossings, so the FIFO's flags,
Gray pointers and head word are timed there as synchronous paths between
``rx_fclk<c>`` and ``clk_core``:

::

  Startpoint: u_chain1/u_rx_fifo.u_write_flag_sync.stage[1]$_DFF_P_
  Endpoint: u_chain1/u_rx_fifo.u_write_echo_sync.stage[0]$_DFF_P_
         -605.9   slack (VIOLATED)

The hold misses are the same crossings (``drop_gray`` into its synchronizer).
The ``core_rst_n`` bound of ``set_max_delay 1000 -ignore_clock_latency``
misses by 216.6 ps at SS because its input delay of 500 ps counts from the
reference pin's clock arrival (442.7 ps), which the bound does not remove:

::

   500.0  942.7 v input external delay
  ...
  1183.7   data arrival time
  1000.0 1000.0   max_delay
  -216.6   slack (VIOLATED)

=====  ======  ======  ======
mode   corner  setup   hold
=====  ======  ======  ======
func   SS      -605.9  -239.5
func   FF      -337.4  -143.2
shift  SS      +639.0  -239.5
shift  FF      +826.7  -143.2
=====  ======  ======  ======

This run also listed a worst slack within each clock. The script took it
from the first path group that the timer returned, not from the worst path
between registers (see `Slack between registers of one clock`_). At
``clk_core`` that was the ``core_rst_n`` bound above, -216.6 ps at func SS.
Those figures are withdrawn. The layout of this run was not kept, so they
were not remeasured. The figures of the r24 build are given in that section.

Gray pointers
~~~~~~~~~~~~~

The bits of each pointer arrive within 23.4 ps of each other, far inside
800 ps, and the longest crossing leaves 623.6 ps against its 800 ps bound.

=====  ======  =======  ====  ======================  ====  =====
level  corner  pointer  bits  arrival (ps)            skew  slack
=====  ======  =======  ====  ======================  ====  =====
chain  SS      write    4     243.2 to 249.2          6.0   635.1
chain  SS      read     4     337.6 to 339.9          2.3   655.4
chain  SS      drop     16    229.2 to 252.6          23.4  623.6
chain  FF      write    4     117.0 to 120.3          3.3   722.5
chain  FF      read     4     171.2 to 171.6          0.4   732.1
chain  FF      drop     16    111.6 to 121.7          10.1  719.3
=====  ======  =======  ====  ======================  ====  =====

Flat, from the top's pins at SS, the four copies give the same skews (at most
23.5 ps, on the drop count). The arrivals grow by the top's share of the
clocks: 277 to 283 ps for the write pointer and 547 to 560 ps for the read
pointer.

SLVT share
~~~~~~~~~~

=========  ======  ======  =====  =====  ======
level      cells   RVT     LVT    SLVT   SLVT
=========  ======  ======  =====  =====  ======
spc_chain  17,875  12,744  2,630  2,501  14.0%
spc_top    11,347  9,296   1,150  901    7.9%
=========  ======  ======  =====  =====  ======

The top's count leaves out its 21 SRAMs and four chains, and neither count
holds fill or taps.

Floorplan
~~~~~~~~~

The chain's core is 88.56 x 51.84 um (4,591.0 um\ :sup:`2`) and holds
2,660.6 um\ :sup:`2` of cells and 19.7 um\ :sup:`2` of taps, a utilization
of 58.4% after the tree, repair and routing. The specification gives 58% as
the starting figure and no upper limit, so this is reported only.

The chains stand in one row at y = 2.430 um with three channels of
8.208 um. Every weight SRAM stands above its own chain, R0 or MY. SRAMs 0
and 1, and 2 and 3, of each chain face each other across a 10.000 um
channel, and SRAM 4 (R0) faces west across a channel of 17.722 um.


Top after its ECO round
~~~~~~~~~~~~~~~~~~~~~~~

The top of 00:32, after its ECO round (commit d7ae763), was measured the same
way with the same chain (``build/measure/snapshot3``). It also ended with
``4 passed, 2 failed``. The lane figures did not change (flat SS rising edge
-22.8 to +1.3 ps). ``clk_core`` reached 436.8 ps with 83.8 ps of skew, and the
SRAM leads lie within 47.2 to 70.9 ps. Flat slack moved by under 2 ps (func
SS -607.7 / -241.3 ps). The top has 11,731 standard cells, 7.9% of them SLVT.

Damaged inputs
--------------

``make measure-selftest`` was run on the same copies and ended with ``every
damaged input was caught``. The damaged copies lie in
``build/measure/selftest``, and the build's own files were left as they were.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - damage
     - target
     - failure
   * - chain netlist missing
     - lanes
     - ``MEASURE-FAIL: build/measure/selftest/spc_chain.v is missing (CHAIN_NETLIST)``
   * - timer missing (``MEASURE_STA`` names no program)
     - lanes
     - ``lanes: session ended with 127``
   * - ``rx_data[0]`` wire at 100 times its R and C
     - lanes
     - ``FAIL chain slow rise rx_data[0] late rise offset = 72.0 ps, outside -60 to 0 ps``
   * - figures without ``rx_frame``'s fall edge, first line cut short
     - lanes (reader)
     - ``can't be parsed`` and ``FAIL chain slow fall: no figures for rx_frame``
   * - top's ``clk_core`` net at 30 times its R and C
     - clock-core
     - ``FAIL clk_core insertion = 5051.5 ps, over 595 ps``
   * - ``clk_core`` at 500 ps in a copy of the top's SDC
     - flat-timing
     - ``FAIL func slow worst setup slack = -716.6 ps, under 0 ps``
   * - one write pointer bit's wire at 300 times its R and C
     - gray-skew
     - ``FAIL chain slow write Gray skew = 905.3 ps, over 800 ps``
   * - every RVT cell of the chain netlist renamed SLVT
     - slvt
     - ``FAIL spc_chain: SLVT share 85.3%, over 35%``
   * - top DEF missing
     - floorplan
     - ``FAIL build/measure/selftest/spc_top.def is missing``
   * - ``u_chain1`` moved 5 um east, SRAM 2_1 turned S
     - floorplan
     - ``FAIL channel between u_chain0 and u_chain1 = 13.208 um, outside 0 to 10 um`` and ``FAIL SRAM 2_1 is placed S, not N or FN``

The flat-timing case proves little, because that target already fails on
the real constraints (-605.9 ps). It only shows that the figure follows the
SDC.

Slack between registers of one clock
------------------------------------

Beside the worst slack that is judged, the flat sessions list the worst
setup and hold slack between registers of each clock. Up to and including
run r24 the script took the first path that ``find_timing_paths -from CLOCK
-to CLOCK`` returned. That command gives the worst path of each path group,
and it counts a port whose input delay refers to the clock as launched by
that clock. The first path was therefore that of the first path group, which
can start at a port and need not be the worst. On the ECO'd top at func SS
it was the ``core_rst_n`` bound into a chain's reset synchronizer, in the
``path delay`` group, while the worst ``clk_core`` path between registers
leaves 4.2 ps. The log of the old script's session shows both:

::

  Startpoint: core_rst_n (input port clocked by clk_core)
  Endpoint: u_chain0/u_core_reset.stage[0]$_DFF_P_
  ...
  Path Group: path delay
  ...
          112.0   slack (MET)
  ...
  Startpoint: u_rate_loop.correction[0]$_SDFF_PP0_
  ...
  Endpoint: u_ref_gen.accumulator[26]$_SDFF_PP0_
  ...
  Path Group: clk_core
  ...
            4.2   slack (MET)

The script now searches from the clock pins of the clock's registers to
their data pins, sorted by slack over every path group, as described in
`Method`_. The session log gives the full ``report_checks`` path over the
same pins after each figure. In all 48 figures of each release the two
agree, and every path starts at a register. The reader of the figures now
fails when a clock lacks its setup or hold figure in any mode and corner.
The figures remain for information and have no limit.

Both releases were remeasured by the corrected flat timing measurement on
the r24 build, 1.1 on the SPEFs extracted for the old script's run and 1.0
on a new extraction of its top:

::

  make flat-timing MEASURE_TOP_DEF=build/eco/spc_top/final/final.def \
    MEASURE_TOP_NETLIST=build/eco/spc_top/final/final.v \
    MEASURE_CHAIN_SPEF=build/measure-flat/eco-old/spc_chain.spef \
    MEASURE_TOP_SPEF=build/measure-flat/eco-old/spc_top.spef \
    MEASURE_OUT=build/measure-flat/eco MEASURE_JOBS=2
  make flat-timing MEASURE_CHAIN_SPEF=build/measure-flat/eco-old/spc_chain.spef \
    MEASURE_OUT=build/measure-flat/final MEASURE_JOBS=2

Both ended with ``slack: every figure within its limit``, with the judged
worst slack unchanged (func SS setup +4.2 ps and hold +12.7 ps in 1.1, +16.8
ps and +31.3 ps in 1.0). The old script on the ECO'd top
(``build/measure-flat/eco-old``) gave figures equal line for line to those
of r24's ``make eco-measure``. The 1.0 figures before the correction are
those of r24's ``make measure``. The ``rx_fclk<c>`` rows give the least of
the four clocks, which differ by 0.1 ps at most. Slack is in ps.

Release 1.1, the ECO'd top:

=====  ======  ==============  ============  ===========  ===========  ==========
mode   corner  clock           setup before  setup after  hold before  hold after
=====  ======  ==============  ============  ===========  ===========  ==========
func   SS      ``clk_core``    +112.0        +4.2         +12.7        +12.7
func   SS      ``rx_fclk<c>``  +1,258.2      +729.8       +51.4        +51.4
func   SS      ``cfg_clk``     +3,220.1      +3,155.6     +49.7        +58.5
func   FF      ``clk_core``    +548.2        +416.4       +7.5         +7.5
func   FF      ``rx_fclk<c>``  +1,397.9      +855.5       +17.0        +17.0
func   FF      ``cfg_clk``     +3,357.0      +3,538.1     +16.0        +19.7
shift  SS      ``clk_core``    +9,107.7      +9,004.2     +12.7        +12.7
shift  SS      ``rx_fclk<c>``  +7,723.7      +4,712.6     +51.4        +51.4
shift  SS      ``cfg_clk``     +7,720.1      +9,155.6     +49.7        +58.5
shift  FF      ``clk_core``    +9,547.8      +9,416.4     +7.5         +7.5
shift  FF      ``rx_fclk<c>``  +7,863.4      +4,838.2     +17.0        +17.0
shift  FF      ``cfg_clk``     +7,857.0      +9,538.1     +16.0        +19.7
=====  ======  ==============  ============  ===========  ===========  ==========

Release 1.0 gives the same ``rx_fclk<c>`` figures and ``cfg_clk`` figures
within 0.2 ps. Its ``clk_core`` figures are:

=====  ======  ============  ===========  ===========  ==========
mode   corner  setup before  setup after  hold before  hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      +112.0        +16.8        +31.3        +31.3
func   FF      +547.8        +427.7       +10.6        +10.6
shift  SS      +9,110.8      +9,034.0     +31.3        +31.3
shift  FF      +9,548.7      +9,427.7     +10.6        +10.6
=====  ======  ============  ===========  ===========  ==========

The worst ``clk_core`` setup path of 1.1 is the worst setup path of the
whole top (Release 1.1: ECO of the held frequency on the routed top, Timing
and power), and that of 1.0 runs inside ``u_chain1`` into
``g_lane[2].u_fir_lane.acc_q[25]``. Hold between registers of ``clk_core``
and ``rx_fclk<c>`` was already right, because the first path group held the
worst hold path. The ``rx_fclk<c>`` setup figure falls to the half-cycle
path from a falling-edge capture flop to its retiming flop
(``u_rx_capture.fall_capture[4]`` into ``fall_retimed[4]``). At func SS the
old figures of ``rx_fclk<c>`` and ``cfg_clk`` came from ports: the
``rx_rst_n<c>`` and ``cfg_rst_n`` bounds for setup, and ``scan_in[27]`` for
the hold of ``cfg_clk``. In shift the old ``cfg_clk`` figures lay below
every path between its registers.

Damaged inputs of these figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case ran one session or the reader by hand on 1.1's inputs, in
``build/measure-flat/selftest``, and failed as shown:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - damage
     - step
     - failure
   * - copy of the top's SDC with ``set_false_path -from [get_clocks
       cfg_clk] -to [get_clocks cfg_clk]``
     - session, func SS
     - ``MEASURE-FAIL: no setup path between registers of cfg_clk in func at slow``
   * - copy of the top's SDC with a clock ``idle_clk`` on ``agg_in``
     - session, func SS
     - ``MEASURE-FAIL: idle_clk reaches no register in func at slow``
   * - 1.1 figures without the shift FF hold line of ``rx_fclk2``
     - reader
     - ``FAIL no hold slack between registers of rx_fclk2 in shift at fast``
   * - 1.1 figures without any line between registers
     - reader
     - ``FAIL no slack between registers of one clock``

These cases are not part of ``make measure-selftest``. The failure on a path
of another clock was never reached, since no register here has two clocks.
The old script's two shift sessions on the ECO'd top were run by hand from
the script of commit a352aed, with the environment that the make recipe
gives, because the first attempt read the script while it was being changed.

Open points
-----------

- Flat lanes at SS fail on the rising edge by up to 1.3 ps, from the top's
  lane buffering (see Lanes). The chain alone passes with 32 ps to spare.
- Flat timing can't pass with the top's SDC as it stands. Either that SDC
  repeats the chains' crossing exceptions for each ``u_chain<c>``, or the
  flat sessions read the chain's exceptions for each copy. The
  ``core_rst_n`` bound needs its input delay taken from the clock's source
  rather than from the reference pin, or a bound that allows for it.
- Lane offsets and clock insertions are nominal, with the SDC's derates
  removed. Lane slack and Gray skew carry them.
- Both corners read the same SPEF, and the SRAMs have a typical view only.
  The SRAM leads are therefore estimates in their cell delays' share.
- The flat Gray run judges skew only. The 800 ps bound is judged on the chain
  alone, where its SDC sets it.
- The chain's utilization and the odd SRAM's 17.7 um channel have no limit
  and are reported only.
- ``make measure`` reads the build's final files in place and takes about
  20 minutes on one session at a time. While the back end runs beside it,
  copy the inputs first, as for this run. The targets are not yet called from
  the sign-off targets of the back end.
- The top layout measured here came from back-end scripts that were not yet
  committed.
- The damaged inputs of the figures between registers of one clock were run
  by hand and are not yet part of ``make measure-selftest``.
