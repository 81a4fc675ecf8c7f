Bampton-SPC integration notes
=============================

``spc_top`` is a hardened block of 390.096 x 138.51 um in ASAP7 that contains
four copies of the hardened receive chain (``spc_chain``, instances
``u_chain0`` to ``u_chain3``), 20 weight SRAMs and the delay-line SRAM. It
routes on M1 to M7 and is supplied through M7 straps. These notes give what
the chip needs to place, supply, clock, reset, test and time the block. The
function and the registers are specified in the Bampton-SPC specification and
the Bampton-SPC interface.

These notes describe release 1.0, signed off at both levels in run r21
(commit e34396d). Figures marked r21 come from that run's sign-off, views and
hand-over reports (``runs/signoff.rst``, ``runs/handoff.rst``,
``runs/handoff_lanes.rst``, ``runs/handoff_clock.rst``). Nothing is left
open; the limits of what was checked are listed under `Known limits`_.


Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the databases
and sign-off results that ``make signoff`` left in ``build/``, and rebuilds
neither. A manifest (``build/handoff/manifest.txt``) holds one line a file
with its path, level, corner or mode, commit and SHA-256. The GDS, the chain's
LEF and the chain's Liberty must be the files that sign-off judged, and the
manifest is not written otherwise.

.. list-table:: ``build/handoff/spc_top``
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``spc_top.gds``
     - the finished layout with the four chains merged
   * - ``spc_top.lef``
     - abstract: pins, M7 supply straps, every layer from M1 to M7 blocked
       over the whole outline
   * - ``spc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, functional mode
   * - ``spc_top.v``
     - the finished netlist without fill and tap cells, which instantiates
       ``spc_chain``, ``fakeregfile_64x64`` and ``fakeram7_256x32``
   * - ``spc_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - sign-off's parasitics of the top level
   * - ``spc_top_func_slow.sdc`` and the five others
     - the constraints of each mode and corner as sign-off read them back
       after applying them

.. list-table:: ``build/handoff/spc_chain``
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``spc_chain.gds``, ``spc_chain.lef``
     - layout and abstract of the chain, as merged into the top
   * - ``spc_chain_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the chain's timing views, with which the top was built and signed off
   * - ``spc_chain.v``
     - the chain's finished netlist without fill and tap cells
   * - ``spc_chain_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the chain's parasitics, read once for each copy
       (``read_spef -path u_chain<c>``)

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics. They are given once a corner to match the chip's file
lists. The SDC files of one mode differ between corners only in the register
clock pin that each port budget counts from (see `Port timing`_).

The kit's SRAMs have no layout. ``fakeregfile_64x64`` and ``fakeram7_256x32``
stand in the GDS as empty cells, so the chip's DRC and LVS see them as black
boxes.


Pins
----

All signal pins are on the north, south and west edges, on M5 (north and
south) and M4 (west). Positions are the pin centres in um from the block's
lower left corner, x along the north and south edges and y along the west
edge, as placed in r21.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - ports
     - edge
     - layer
     - position (r21)
   * - ``clk_core``, ``core_rst_n``
     - north
     - M5
     - x 195.036 and 196.956, the centre of the edge
   * - ``out_i<c>``, ``out_q<c>``, ``out_valid<c>``, ``agc_set<c>``
     - north
     - M5
     - above chain c: x 29.7 to 40.3 (c = 0), 128.7 to 139.4, 227.5 to
       238.4, 324.2 to 337.3
   * - ``rx_data<c>``, ``rx_frame<c>``, ``rx_fclk<c>``, ``rx_rst_n<c>``
     - south
     - M5
     - under chain c's receive pins: x 40.9 to 58.2 (c = 0), 139.8 to
       157.1, 238.8 to 256.0, 337.7 to 355.0, with ``rx_fclk<c>`` among the
       lanes
   * - ``scan_in[6c+5:6c]``, ``scan_out[6c+5:6c]``
     - south
     - M5
     - under chain c, west of its receive ports, each ``scan_out`` beside its
       ``scan_in``: x 26.5 to 37.1 (c = 0), 125.4 to 136.0, 224.4 to 234.9,
       323.3 to 333.9
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4
     - y 60.8 to 68.5
   * - ``scan_in[27:24]``, ``scan_out[27:24]``, ``scan_mode``
     - west
     - M4
     - y 68.6 to 71.3
   * - ``scan_en``
     - west
     - M4
     - y 100.6
   * - ``agg_in``
     - west
     - M4
     - y 105.1

The receive ports of chain c stand directly under the chain, each with its
port buffer in the band of rows below it, and the lanes and ``rx_fclk<c>``
are matched from these pins (Bampton-SPC specification, Clocking). The
receive window of 180 ps either side of each edge must hold at these pins, so
the chip's wiring from the pads to them is part of the transceiver's share of
the UI. Measured flat in r21 with sign-off's parasitics
(``runs/handoff_lanes.rst``), the data of every lane of every chain copy
reach its capture flops 10.0 to 30.1 ps ahead of the forwarded clock at SS
and FF (limit 0 to 60 ps ahead), with a spread of 1.1 ps at most within a
chain and a forwarded-clock insertion of 154.4 ps at SS (limit 200 ps).


Power
-----

The block has one supply, ``VDD`` and ``VSS``, on vertical M7 straps from
y 1.071 to 137.439 um: 36 straps of each net at a pitch of 10.8 um, and 17
more of each over the SRAMs that no strap of the pitch crosses, 53 of each in
all.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - width
     - pitch
     - first strap (left edge)
     - straps
   * - ``VSS``
     - M7
     - 0.544 um
     - 10.8 um
     - x 3.296 um
     - 36 and 17
   * - ``VDD``
     - M7
     - 0.544 um
     - 10.8 um
     - x 3.936 um
     - 36 and 17

The chip's grid lands on these straps from M8, with V7 vias at every crossing
of an M8 strap of the same net. Inside, the top's M7 straps feed its M6 and
M5 straps, and the top's M6 straps land on each chain's M5 straps.

The static drop is at most 2% per rail from the block's supply pins to any
cell, shared between the levels because their drops add: the chain holds
1.2% from its M5 straps and the top 0.8% from its M7 straps. Sign-off feeds
the top's grid at every point of its M7 straps, so the top's share assumes
``VDD`` and ``VSS`` at their nominal values along the whole length of every
strap. The chip's own drop down to the M7 straps lies outside the block's 2%,
and its M8 straps must stand close enough that the drop along an M7 strap
between two of them stays inside the chip's share. In r21 the chain drops
0.51% and the top 0.42% (``VSS``; 0.42% on ``VDD``), at the SRAM rows of
chain 0.

Sign-off put the power at the workload (TT, activity of the workload run) at
181.8 mW in r21. Its report counts each SRAM twice over: once with the
internal power that the SRAMs' Liberty views state, and once more with the
allowance of the specification's limits (1.5 mW a weight SRAM, 1.0 mW the
delay line), which sign-off adds on top of the views. The groups below are
summed from the instance table of that run's power check.

.. list-table:: Power at the workload, r21
   :header-rows: 1

   * - group
     - power
   * - top logic, clock tree and fill (cells of ``spc_top``)
     - 5.6 mW
   * - four chains, each at its own run's 7.98 mW
     - 31.9 mW
   * - 20 weight SRAMs, Liberty views (5.5 mW each, 107.6 mW of it internal)
     - 110.4 mW
   * - delay-line SRAM, Liberty view
     - 2.8 mW
   * - SRAM allowance of the specification's limits (20 x 1.5 + 1.0)
     - 31.0 mW
   * - total
     - 181.8 mW

The 176.2 mW that the report gives as macro power is the chains, the SRAM
views and the allowance together (31.9 + 113.3 + 31.0 mW). The SRAM views are
typical-only stand-ins, so both SRAM figures are estimates, and they differ by
a factor of 3.6. With one SRAM figure the block draws 68.5 mW (allowance) or
150.8 mW (views). The chip should budget 182 mW for the block until
characterized SRAM views replace the stand-ins, because that is the largest
reading and the static drop above was signed off at that total. The drop
figures therefore rest on the larger total and are conservative by the same
margin. Release 1.1 adds 0.4 mW of top logic (182.2 mW in r23, with the same
static drop of 0.42%), so the budget for 1.1 is 183 mW.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 26 14 16

   * - clock
     - port, edge
     - frequency
     - source
     - uncertainty setup / hold
     - logic
   * - ``clk_core``
     - north, centre
     - 1.000 GHz
     - the chip's PLL
     - 30 / 8 ps
     - the top, the core side of every chain, 21 SRAMs
   * - ``rx_fclk<c>``
     - south, under chain c
     - 491.52 MHz
     - forwarded by the transceiver with the lanes of chain c
     - 60 / 8 ps
     - capture, deserializer and FIFO write side of chain c
   * - ``cfg_clk``
     - west
     - 250 MHz
     - the control subsystem
     - 100 / 8 ps
     - the cfg side of the register port

The three families are asynchronous to each other inside the block, and every
crossing is synchronized. In mode ``shift`` every clock runs at 10 ns.

``clk_core`` reaches every flop and SRAM clock pin of the block within 595 ps
of its pin at SS, with a skew of at most 100 ps across all of them, so that
the channelizer and the AGC can be aligned to it. Measured flat in r21
(``runs/handoff_clock.rst``) the insertion is 364.2 to 443.5 ps and the skew
79.3 ps. The top's flops see the clock 411.4 to 443.5 ps after the pin at SS,
and sign-off put the mean arrival at the top's port registers, which launch
``out_*`` and take ``agc_set<c>``, at 421 ps, within 18 ps of each of them.
The timing views give the insertion as the clock tree paths of
``clk_core``.

.. list-table:: ``clk_core`` clock tree paths of the views, nominal (r21)
   :header-rows: 1

   * - corner
     - least
     - greatest
   * - SS
     - 297.2 ps
     - 426.4 ps
   * - TT
     - 215.6 ps
     - 304.2 ps
   * - FF
     - 165.1 ps
     - 235.4 ps

The views count these paths from the edge at the pin, and they grow with the
clock's transition there. The flat figures above count from the input of the
``BUFx4_ASAP7_75t_R`` that the constraints put on the pin, so they include
that buffer.


Forwarded clocks and rate steering
----------------------------------

Each chain takes one reference sample for every receive sample, while the
reference is generated in ``clk_core`` time at the nominal ratio of 768
samples in 3,125 cycles (245.76 Msps, which is ``rx_fclk<c>``/2). Rate
steering moves the generator's rate to follow the takes of one chain, the
source, so that the staging stops slipping (Bampton-SPC specification, Rate
steering). It assumes the following of the chip's clocks:

* The four forwarded clocks have one frequency, from the transceiver's
  synthesizer, with phases that are unrelated. A chain whose clock differs
  from the source's still slips and counts its slips.
* The ratio of the receive sample rate (half that frequency) to
  ``clk_core`` is within 100 ppm of the nominal 768/3,125 either way. The
  steering range is 200 ppm either way, so it covers that offset with
  margin.

Steering is off after reset, and the generator then runs at the fixed nominal
rate. Software enables it through the ``STEER`` register (Bampton-SPC
interface, Register port), and the loop then takes its source among the
chains that run. With steering on, the reference model saw no slip in 10^6
samples of each chain at +/-10 ppm and locked within 112.5 us from +/-100 ppm
at the default gains; the steering testbench locked within 25.4 us at the
fast gains from +200 and -100 ppm and held cancellation within the model's
bound (Bampton-SPC specification, Sizes and margins). With steering off, or
with a chain's clock off the source's, a chain slips one reference sample
every ``10^6 / x`` samples at an offset of x ppm and counts its slips
(Bampton-SPC specification, Slips).


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - clocks that must run
     - clears
   * - ``core_rst_n``
     - ``clk_core``
     - every ``clk_core`` register of the top and the chains, and through the
       FIFO coupling the write side of every capture FIFO
   * - ``rx_rst_n<c>``
     - ``rx_fclk<c>``
     - chain c's receive side and ``DROPS``, and through the coupling the read
       side of its FIFO
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the cfg side of the register port

Every reset is active low and asynchronous at the pin, and is synchronized
into each clock that uses it. Assertion and release both act through the
synchronizer, so the clocks in the table must run while a reset is low. Each
reset must be held low for at least 32 ns (Bampton-SPC specification,
Minimum length). The resets may be released in any order. A capture FIFO
restarts only when both its sides are out of reset, and the register port
holds a transfer that meets a core reset and issues it again afterwards.

The weights in the SRAMs are kept across every reset and are unknown after
power-up. After power-up the resets are asserted with the clocks running,
then released, and each chain's weights are cleared (``CTRL.clear``) or
written before the chain is enabled.


Test
----

Sign-off times two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
0. In ``shift`` both are 1 and every clock runs at 10 ns (100 MHz). In shift
the tester holds every input other than the clocks, the resets, ``scan_en``,
``scan_mode`` and ``scan_in`` at a constant value. A capture cycle with
``scan_mode`` at 1 and ``scan_en`` at 0 is not a mode of sign-off, so it is
not timed.

The block has 28 scan chains, each within one clock domain. The six of
chain c have their ports on the south edge under it, the top's four on the
west edge (see `Pins`_).

.. list-table:: Scan chains (r21)
   :header-rows: 1
   :widths: 22 20 14 12 32

   * - ports
     - clock
     - flops
     - inverted
     - notes
   * - ``scan_in/out[6c]``
     - ``rx_fclk<c>``
     - 317
     - yes
     - chain c's receive side, 7 falling-edge flops, the first of them at
       ``scan_in``
   * - ``scan_in/out[6c+1]`` to ``[6c+5]``
     - ``clk_core``
     - 522 each
     - no
     - chain c's core side
   * - ``scan_in/out[24]`` to ``[26]``
     - ``clk_core``
     - 577 each
     - yes
     - the top's core logic; in release 1.1 chain 25 holds 765 flops, with
       the 188 new flops of the held frequency ahead of its last flop
   * - ``scan_in/out[27]``
     - ``cfg_clk``
     - 89
     - yes
     - the cfg side of the register port

The scan flops have an inverted output only, so a chain of odd length returns
the complement of what was shifted in. The scan shift simulation checks every
chain with data applied 2.5 ns into each cycle, every clock rising at 5 ns and
``scan_out`` read at 9 ns. A chain of L flops then returns a bit L - 1 cycles
after it went in, or L cycles when all its flops are falling-edge flops.


Port timing
-----------

The port budgets of the constraints count from the clock's mean arrival at
the block's registers (the constraints name one register clock pin near the
mean at each corner), except for the receive lanes, which count from
``rx_fclk<c>`` at its pin. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 10 fF.

.. list-table:: Budgets in mode ``func``
   :header-rows: 1
   :widths: 38 18 22 22

   * - ports
     - clock
     - max
     - min
   * - ``rx_data<c>``, ``rx_frame<c>``
     - ``rx_fclk<c>``, both edges
     - 837 ps input delay
     - 180 ps input delay
   * - ``agc_set<c>``
     - ``clk_core``
     - 400 ps input delay
     - 0
   * - ``out_i<c>``, ``out_q<c>``, ``out_valid<c>``
     - ``clk_core``
     - 450 ps output delay
     - 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2.0 ns input delay
     - 0
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 2.0 ns output delay
     - 0
   * - ``core_rst_n``, ``agg_in``, ``scan_en``, ``scan_mode``, the
       ``clk_core`` chains' scan ports
     - ``clk_core``
     - 500 ps
     - 0
   * - ``rx_rst_n<c>``, ``scan_in/out[6c]``
     - ``rx_fclk<c>``
     - 500 ps
     - 0
   * - ``cfg_rst_n``, ``scan_in/out[27]``
     - ``cfg_clk``
     - 500 ps
     - 0

In mode ``shift`` every port has 2.0 ns and 0. The asynchronous inputs are
bounded as well, from the pin and without the clock's latency:
``core_rst_n`` and ``agg_in`` to 1.5 ns (a ``clk_core`` period and their port
budget), ``rx_rst_n<c>`` to 2.0345 ns and ``cfg_rst_n`` to 4.0 ns. Their hold
is not timed.

The views limit the transition at every input to 306 to 320 ps and the load
of every output to 92 fF or more (r21). The lanes of the receive interface are
valid from 180 ps before to 180 ps after each edge of ``rx_fclk<c>`` at the
pins (Bampton-SPC interface, Receive interface).

Liberty views
~~~~~~~~~~~~~

The views hold, for the functional mode, a setup arc of every input against
its clock and a hold arc of every synchronous input, early and late
clock-to-output arcs of every output, the clock tree paths and pulse widths of
every clock, and the least period of ``clk_core`` and ``cfg_clk``. They are
written from sign-off's constraints and parasitics, one corner a session,
without the constraints' driving cells, which the timing model would add to
every arc. The timer that writes them reads the layout as sign-off's timer
does: the inputs of a gate that carry one signal are timed one input at a
time. ``scan_en`` and ``scan_mode`` have no arcs, since the mode holds
them constant.

The setup and hold arcs carry the 5% OCV derate of the constraints, because
they are formed from the derated delays of the paths inside the block. The
delays (clock-to-output and clock tree paths) are nominal. The chip's timing
must therefore apply its OCV derate to the block's delays as to any cell,
and leave the checks as they stand.

The model drops timing exceptions that name ``-through`` or ``-to`` points.
The top's exceptions of that kind bound its internal crossings between
``cfg_clk`` and ``clk_core`` and reach no port.

Each view is compared with flat timing of the finished layout at the same
port paths, with the netlists and parasitics of both levels and the chain's
parasitics read for every copy, at ideal port transitions and a 10 fF load.
A view passes when every arc lies within the larger of 10 ps and 5% of the
arc of the flat figure. The 10 ps applies to the checks, which are up to a
few hundred picoseconds long and whose error comes straight off the chip's
slack at the port. It equals the hold margin to which the top's flow repairs,
so a port that the chip closes with the view and that margin also holds
flat. The 5% applies to the delays, 200 ps to 1.2 ns long, whose error grows
with their wires and loads. It is the OCV derate that the constraints apply
to each side of a path, the accuracy to which the chip's timing takes any
delay. Note that the relative part lets an error of up to about 50 ps pass
on the scan outputs, whose clock-to-output in the functional mode exceeds
1 ns at SS.

.. list-table:: Views against flat timing, largest difference by arc (release 1.0, run h1 on the build of r26)
   :header-rows: 1

   * - corner
     - setup (306 arcs)
     - hold (292)
     - clock-to-output, early (386)
     - clock-to-output, late (386)
   * - SS
     - +2.5 ps
     - -2.0 ps
     - +15.9 ps
     - +19.2 ps
   * - TT
     - +1.7 ps
     - -1.3 ps
     - +9.1 ps
     - +10.9 ps
   * - FF
     - +1.1 ps
     - +0.9 ps
     - -8.0 ps
     - -8.5 ps

The largest differences in the clock-to-output lie on the scan outputs at SS
and TT (``scan_out[0]`` and ``scan_out[18]`` against the falling edge of the
forwarded clock, within 5% of arcs over 300 ps long), and at FF on the cleaned
samples (``out_i0[13]``), which the view gives 8 ps earlier than flat timing
because the model counts the output wire inside the block apart from the
external load. The chip should keep that margin on ``out_*``. The setup and
hold arcs, which come straight off the chip's slack, lie within 2.5 ps. The
views of r21 were written with the timer's default, which times the inputs
of a gate that carry one signal as switching together; their hold arcs then
lay up to 7.9 ps (``reg_req``, SS) above flat timing, and the other columns
were the same. Releases 1.1 and 1.2 give the same figures within 0.1 ps
(run h1).


SRAM views
----------

The kit's ``fakeregfile_64x64`` (weights) and ``fakeram7_256x32`` (delay line)
have a typical view only, which every corner takes with a derate of 10% on
each side. Every figure that rests on them is an estimate: the timing of the
paths into and out of the SRAMs at SS and FF, the SRAM clock lead, the hold
repair at their inputs, the power and the drop at the SRAM rows. Their clock
pins are counted in the ``clk_core`` insertion above.


Spare cells (release 1.1)
-------------------------

The ECO of release 1.1, which is no longer delivered, left 30 groups of spare cells in the top's free
rows for later metal-only changes. A group holds one scan flop
(``SDFHx1``), two ``NAND2xp5``, two ``NOR2xp33``, two ``INVx2`` and one
``AO22x1``, all RVT, and one ``TIELOx1`` that drives every input of the
group. ASAP7 has no 2:1 mux cell, so the ``AO22x1`` with one of the
inverters on the select serves as a mux. The flop's clock, data, scan input
and scan enable are tied low as well, so it holds no state and is no sink of
a clock tree. A change connects a spare by taking its input off the tie net
and its output to the new load.

The groups lie on a grid of 32 by 16 um over the core, at points with no
macro within 3 um, and were then legalized among the placed cells.
Fourteen groups lie in two rows near y = 105 and y = 114 um east of
x = 190 um. The other sixteen lie in the channels between the weight SRAMs
and in the logic west of x = 150 um, where legalization moved some of them
up to 13 um from their grid points. Each cell is named ``spare_<group>_<kind>`` (``kind`` is ``flop``,
``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``,
``mux`` or ``tie``), and ``spc_top_spares.txt`` in the hand-off lists every
cell with its master and place.

Release 1.2
-----------

Release 1.2 keeps the ports, pins, outline and power grid of release 1.0,
and both its chain and its top are laid out anew from its own sources, which
carry the held-frequency averager of 1.1, the delay range of 1.2 and the
mended take monitor with the chain's ``ref_waited`` (Bampton-SPC
specification, table Changes after release 1.0). The chain's new pin lies
inside the top and changes none of the top's pins. Every
signal pin is placed from a table of release 1.0's top, so a chip built with
the views of 1.1 or of the metal-only 1.2 takes the new views in their
place. The integrator sees three differences from release 1.1. A ``DELAY``
write above 989 is refused (see Known limits). The top's ``clk_core`` scan
chains ``scan_in/out[24]`` to ``[26]`` hold 647, 646 and 646 flops (run
r36), so a test program must shift 647 cycles on each. The new layout holds no spare
cells: the spare groups of 1.1 (above) and the list of the spares that the
metal-only 1.2 used belong to the earlier layouts, so a later metal-only
change of 1.2 needs a layout with spares first. The chip should keep the
power budget of release 1.1.

Release 2.0
-----------

Release 2.0 is the design of release 1.2 at ``TAPS = 16``, laid out again at
both levels (``make d16-layouts``). Its clocks, resets, port budgets and modes are
those of release 1.2, and its function differs only in the number of taps. The
ports and registers that change are given in the Bampton-SPC interface,
Release 2.0. The figures of this section come from run r26, a clean ``make signoff`` of
commit 081c0e5: the layout, the measurements of ``make d16-measure`` on it,
the sign-off of both levels, which passed at both, and the hand-off views of
``make d16-handoff``.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The chain keeps the width of release 1.0, so the top keeps its columns and
its receive pins, and only the chain's height is sized again. Its core is
sized from the synthesized netlist at 16 taps (1,807.1 um\ :sup:`2` of cells,
2,482 flops) at 58% utilization as in release 1.0 (Bampton-SPC
specification, Sizes and margins, Chain outline), with the spare cells as a
fifth term::

   core area = (A_cells + A_scan + A_taps + A_repair + A_spare) / 0.58
             = (1,807.1 + 180.9 + 16.4 + 144.6 + 24.9) / 0.58 = 3,748 um2

The height is the least multiple of 2.16 um (8 rows) that holds this area at
the width of 88.56 um, so that the chain's north pins meet the top's M4 tracks
as in release 1.0. That gives 160 rows and a core of 88.56 x 43.2 um, which the
finished chain fills to 57.7% with cells and taps. With the margin of 1.08 um
the chain is 90.72 x 45.36 um, 8.64 um lower than in release 1.x. The top is
lower by the same amount.

.. list-table:: Outlines of release 2.0
   :header-rows: 1
   :widths: 16 36 26 22

   * - level
     - outline
     - core
     - releases 1.x
   * - ``spc_chain``
     - 90.72 x 45.36 um (4,115.1 um\ :sup:`2`)
     - 88.56 x 43.2 um, 160 rows
     - 90.72 x 54.0 um
   * - ``spc_top``
     - 390.096 x 129.87 um (50,661.8 um\ :sup:`2`)
     - 387.504 x 127.71 um
     - 390.096 x 138.51 um

The chains stand in a row on the south edge, chain c at x = 1.296 + 98.928c
and y = 2.43 um in orientation R0, with channels of 8.208 um. The 16 weight
SRAMs stand in one row at y = 52.128 um, four above each chain in two pairs
(SRAMs 0 and 1, 2 and 3), each pair centred over one half of its chain. The
two SRAMs of a pair face their pin edges across a channel of 10 um, SRAMs 0
and 2 flipped (MY) with their pins east. Over chain 0 they stand at x =
10.638, 28.998, 55.998 and 74.358 um, and over chain c 98.928c um further
east. The delay-line SRAM stands in the west above them, at x = 3.296 and
y = 84.528 um (MY). The top's M6 straps keep the places that release 1.0 gave
them relative to the chains' north edges, which moves their offset from the
core's south edge to 2.673 um (``PDN_M6_OFFSET``).

Pin positions
~~~~~~~~~~~~~

All signal pins stay on the north, south and west edges, on M5 (north and
south) and M4 (west). The south pins keep their places of release 1.x. The
north pins lie on the lowered north edge, and the pins of the west edge are
placed again. Positions are pin centres in um from the block's lower left
corner, as placed by ``make d16-top``.

.. list-table:: Pins of release 2.0
   :header-rows: 1
   :widths: 34 10 8 48

   * - ports
     - edge
     - layer
     - position
   * - ``clk_core``, ``core_rst_n``
     - north
     - M5
     - x 195.036 and 196.956, as in release 1.x
   * - ``out_i<c>``, ``out_q<c>``, ``out_valid<c>``, ``agc_set<c>``
     - north
     - M5
     - above chain c: x 33.0 to 47.5 (c = 0), 132.1 to 146.0, 231.0 to
       244.9, 329.6 to 343.9
   * - ``rx_data<c>``, ``rx_frame<c>``, ``rx_fclk<c>``, ``rx_rst_n<c>``
     - south
     - M5
     - as in release 1.x, with ``rx_fclk<c>`` at x 46.668 + 98.928c
   * - ``scan_in[6c+5:6c]``, ``scan_out[6c+5:6c]``
     - south
     - M5
     - as in release 1.x
   * - ``scan_mode``
     - west
     - M4
     - y 52.1
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4
     - y 52.2 to 59.9
   * - ``scan_in[28:24]``
     - west
     - M4
     - y 60.0 to 60.4
   * - ``scan_out[28:24]``
     - west
     - M4
     - y 68.1 to 68.5
   * - ``scan_en``
     - west
     - M4
     - y 85.8
   * - ``agg_in``
     - west
     - M4
     - y 93.6

Measured flat by ``make d16-measure``, the data of every lane of every chain
copy reach their capture flops 1.3 to 31.0 ps ahead of the forwarded clock at
SS and FF (limit 0 to 60 ps ahead), with a spread of 4.8 ps at most within a
chain and a forwarded-clock insertion of 176.1 ps at most at SS (limit
200 ps). The chain alone reads 5.7 to 24.0 ps ahead.

Scan
~~~~

The block has 29 scan chains. The top's 1,919 ``clk_core`` flops are split
over four chains, and every chain lies within the flow's limit of 600 flops.
The lengths come from the stitching reports of ``make d16-top``.

.. list-table:: Scan chains of release 2.0
   :header-rows: 1
   :widths: 22 20 14 12 32

   * - ports
     - clock
     - flops
     - inverted
     - notes
   * - ``scan_in/out[6c]``
     - ``rx_fclk<c>``
     - 317
     - yes
     - chain c's receive side, 7 falling-edge flops, as in release 1.x
   * - ``scan_in/out[6c+1]`` to ``[6c+5]``
     - ``clk_core``
     - 433 each
     - yes
     - chain c's core side
   * - ``scan_in/out[24]`` to ``[26]``
     - ``clk_core``
     - 485 each
     - no
     - the top's core logic
   * - ``scan_in/out[28]``
     - ``clk_core``
     - 484
     - yes
     - the top's core logic
   * - ``scan_in/out[27]``
     - ``cfg_clk``
     - 89
     - yes
     - the cfg side of the register port

``scan_in/out[28]`` has the budgets of the other ``clk_core`` scan ports
(see `Port timing`_). A test program sized for release 1.2 must add the new
chain and can shorten the top's shift from 647 to 485 cycles (run r36).

Spare cells
~~~~~~~~~~~

Both levels of release 2.0 hold groups of spare cells, placed at the first
placement and fixed before the last global placement, so that the logic
settles around them. A group holds the cells of a group of release 1.1 (see
`Spare cells (release 1.1)`_), each named ``spare_<group>_<kind>``. Every
input of a spare, the flop's clock among them, is tied low, so a spare holds
no state and is no sink of a clock tree. The chain's groups stand in each of
its four copies (``u_chain0`` to ``u_chain3``), so a later metal-only change
can also reach the chains, which had no spares in release 1.x.

.. list-table:: Spare cells of release 2.0 (``make d16-top``)
   :header-rows: 1
   :widths: 14 10 38 12 26

   * - level
     - groups
     - grid
     - cells
     - area
   * - ``spc_chain``
     - 28
     - 7 x 4 points at a pitch of 12.65 x 10.8 um over the core
     - 252
     - 24.9 um\ :sup:`2`, planned into the outline
   * - ``spc_top``
     - 36
     - 32 x 16 um over the free rows
     - 324
     - 32.0 um\ :sup:`2`

In the chain the spares are about 2% of the synthesized cells and 0.7% of
the core. In the top a grid point is left out when a macro or hard blockage
lies within 3 um or the placed cells cover more than 60% of a square of 12 um
about it, which left 60 points out. A group that falls in one of the top's
regions (the output stages, the staging strips and the west logic) joins it.
The top's groups lie in three rows above the weight SRAMs, near y = 88, 105
and 120 um, from x = 17 to 369 um.

The tie cell of each group and its net are kept from repair, so the one tie
cell drives every input of its group. Legalization moved no spare cell more
than 2.1 um from the place where the first placement fixed it. The hand-off
lists every spare cell of the finished layout with its master, place and
orientation (``spc_chain_spares.txt`` and ``spc_top_spares.txt``). A change
connects a spare as in release 1.1, by taking its input off the tie net.

Supply
~~~~~~

The block keeps one supply on vertical M7 straps of the width, pitch and
first strap of release 1.x. They run from y 1.071 to 128.799 um, 36 of each
net at the pitch of 10.8 um and 13 more of each over the SRAMs that no strap
of the pitch crosses, 49 of each in all. The chip's grid lands on them as in
release 1.x (see `Power`_). In sign-off the chain drops 0.63% from its M5
straps, within its share of 1.2%, at the output buffers along its north edge.
The top drops 0.41% on ``VSS`` and 0.39% on ``VDD`` from its M7 straps,
within its share of 0.8%, at weight SRAM 3 of chain 1.

Sign-off put the power at the workload (TT, activity of the workload run) at
153.2 mW. As in release 1.x, its report counts each SRAM with the internal
power of its Liberty view and once more with the allowance of the
specification's limits. The groups below are summed from the instance table
of the power check.

.. list-table:: Power at the workload, release 2.0 (``make d16-signoff``)
   :header-rows: 1

   * - group
     - power
   * - top logic, clock tree and fill (cells of ``spc_top``)
     - 5.9 mW
   * - four chains, each at its own run's 7.74 mW
     - 31.0 mW
   * - 16 weight SRAMs, Liberty views (5.5 mW each, 86.1 mW of it internal)
     - 88.4 mW
   * - delay-line SRAM, Liberty view
     - 2.8 mW
   * - SRAM allowance of the specification's limits (16 x 1.5 + 1.0)
     - 25.0 mW
   * - total
     - 153.2 mW

With one SRAM figure the block draws 61.9 mW (allowance) or 128.1 mW (views).
As for release 1.x, the chip should budget the largest reading, 153 mW, until
characterized SRAM views replace the stand-ins, because the static drop was
signed off at that total.

Clocks and timing
~~~~~~~~~~~~~~~~~

The clocks keep their names, pins, frequencies, uncertainties and limits (see
`Clocks`_). ``clk_core`` clocks 17 SRAMs in place of 21. The flat figures
below come from ``make d16-measure``. Sign-off (``make d16-signoff``) times
the chain alone and the top with the chain's timing views.

.. list-table:: Clock and timing figures of release 2.0
   :header-rows: 1
   :widths: 40 20 24 16

   * - figure
     - flat
     - sign-off, top / chain
     - limit
   * - ``clk_core`` insertion, SS
     - 347.7 to 416.7 ps
     -
     - 595 ps
   * - ``clk_core`` skew, SS
     - 69.0 ps
     -
     - 100 ps
   * - weight SRAM clock ahead of the chain's interface flops
     - 49.4 to 63.5 ps
     -
     - 40 to 80 ps
   * - setup, mode ``func``, SS
     - +24.2 ps
     - +40.9 / +21.8 ps
     - above 0
   * - hold, mode ``func``, FF
     - +14.1 ps
     - +14.7 / +16.0 ps
     - above 0
   * - hold, mode ``shift``, FF
     - +14.1 ps
     - +14.7 / +16.0 ps
     - above 0

Sign-off put the mean ``clk_core`` arrival at the top's port registers at
400 ps at SS, with every port register within 11.0 ps of it.

Timing views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make d16-handoff`` writes the top's views as those of release 1.0 are
written (see `Liberty views`_), and compares them with flat timing of the
finished layout. On the build of r26 (run h1) every arc of the three views
lies within the bound:

.. list-table:: Views of release 2.0 against flat timing, largest difference by arc (run h1)
   :header-rows: 1

   * - corner
     - setup (308 arcs)
     - hold (294)
     - clock-to-output, early (388)
     - clock-to-output, late (388)
   * - SS
     - -3.4 ps
     - +3.5 ps
     - -14.4 ps
     - -15.5 ps
   * - TT
     - -2.3 ps
     - +2.4 ps
     - -13.5 ps
     - -14.4 ps
   * - FF
     - -1.6 ps
     - +2.0 ps
     - -13.2 ps
     - -14.3 ps

The largest clock-to-output differences lie on ``out_q0[3]``, within 5% of
its arc. The views written under the timer's default in r26 asked 10.7 to
16.6 ps more hold than flat timing on ``reg_we`` and seven ``reg_wdata``
bits at SS and TT, through an ``AO32x1`` whose ``A2`` and ``A3`` share one
net, and failed the bound there.

The chain's views in the hand-off are those with which the top was built and
signed off, and they were written under the timer's default. Written as
sign-off's timer reads the chain (``make d16-chain-views-probe``, run h1),
eight of their 4,584 tables move by more than 1 ps, all toward less
pessimism: the setup arcs of ``ref_slip`` by up to 15.3 ps at SS (10.0 at
TT, 7.5 at FF) and the hold arcs of ``ref_sample[2]``, ``[4]`` and ``[6]``
by up to 5.8 ps at SS. The chain's views therefore ask the chip for up to
that much more than the chain needs on those inputs. The chain views of
release 1.0, which 1.1 and 1.2 keep, ask up to 13.5 ps more hold on
``ref_slip`` at SS, and a ``rx_fclk`` least period 6.5 ps longer (``make
chain-views-probe``, run h3).

Changes from release 1.x
~~~~~~~~~~~~~~~~~~~~~~~~

The chip must take the following into account when it moves from release 1.x
to release 2.0:

* The outline is 390.096 x 129.87 um, 8.64 um lower, with the north pins on
  the lowered edge, the output and select pins of each column placed again,
  and every west pin placed again. The south pins keep their places.
* The M7 straps end at y 128.799 um, and there are 49 of each net in place of
  53. The power budget is 153 mW in place of the 183 mW of releases 1.1 and
  1.2.
* ``scan_in`` and ``scan_out`` are 29 bits wide. Bit [28] is a fourth
  ``clk_core`` chain of the top on the west edge, and the ``clk_core``
  chains of both levels have new lengths (see `Scan`_).
* Software finds ``TAPS`` at 16 and writes 16 taps a set into ``sram`` 0 to 3.
  ``sram`` 4 reads 0.
* ``DELAY`` keeps the range of 16 to 989, and the chain's own range check now
  refuses a value out of range.
* Spare cells stand at both levels, in the chains as well as in the top.
* A chip simulation of the RTL also judges the staging assertions of the
  Bampton-SPC interface, Release 2.0.

Release 2.1
-----------

Release 2.1 is a drop-in replacement for release 2.0. Its outline, pins,
power grid, scan ports, clocks, resets, port budgets, modes and function are
those of release 2.0, and its registers read and write the same values in
the same cycles. ``make d21-pins`` finds every pin of both levels, with its
layer and shape, the outline and the supply pins equal to those of 2.0, and
``make d21-lockstep`` finds every output equal, cycle by cycle, over the
locked benches. A chip built with the views of 2.0 takes those of 2.1 in
their place, and its floorplan, grid and routing do not change. The figures
of this section come from run r28, a clean ``make signoff`` of commit
c82d4de, and its hand-off views from ``make d21-handoff`` on that build. Both
levels were laid out again in run r33 with the chain's ``ref_waited``, the
top again in run r36 with the take monitor of commit 6de2d95, and the README
gives the figures of r36.

The release adds clock gates, which are transparent in scan shift, and
narrows some of the chain's pipeline registers. The chip's scan patterns
change with them: the chain's ``clk_core`` scan chains hold 385 or 386 flops
(2.0: 433 or 434), and the top's 488, 488, 487 and 487 (485, 485, 485 and
484; run r36).
The ``cfg_clk`` and ``rx_fclk`` chains are as in 2.0.

.. list-table:: Timing and clocks of release 2.1 against 2.0 (flat, SS unless named)
   :header-rows: 1

   * - figure
     - 2.0 (r26)
     - 2.1 (r28)
   * - setup, func SS: chain / top / flat
     - +21.8 / +40.9 / +24.2 ps
     - +16.6 / +22.1 / +18.3 ps
   * - hold, FF, both modes: chain / top / flat
     - +16.0 / +14.7 / +14.1 ps
     - +15.9 / +14.2 / +15.1 ps
   * - ``clk_core`` insertion, pin to flops and SRAMs
     - 347.7 to 416.7 ps
     - 351.4 to 427.7 ps
   * - ``clk_core`` skew
     - 69.0 ps
     - 76.2 ps
   * - lanes, data minus ``rx_fclk``: chain alone / flat
     - -24.0 to -5.7 / -31.0 to -1.3 ps
     - -42.8 to -11.2 / -49.9 to -12.3 ps
   * - ``rx_fclk`` insertion at the capture flops, flat
     - 176.1 ps
     - 173.8 ps

The chain's timing views of 2.1 are written with the timer reading the layout
as sign-off's does, from the first build of the top, so the top was built and
signed off with them. On the chain of 2.0 that setting took up to 15.3 ps of
pessimism out of the setup arcs of ``ref_slip`` (run h3). The views of 2.1
and 2.0 cannot be compared table by table, since the writer sizes each
table's indices to its own layout. The top's hand-off views are written and
checked against flat timing as those of 2.0.

Power of release 2.1
~~~~~~~~~~~~~~~~~~~~

Sign-off put the power at the workload (TT, activity of the workload run)
at 150.8 mW, against 153.2 mW for release 2.0. The SRAM stand-ins and the
allowance are those of 2.0, since their views and the specification's figures
are unchanged.

.. list-table:: Power at the workload, release 2.1 (``make d21-signoff``, r28)
   :header-rows: 1

   * - group
     - 2.0
     - 2.1
   * - top logic, clock tree and fill (cells of ``spc_top``)
     - 5.9 mW
     - 4.9 mW
   * - four chains, each at its own run's power
     - 31.0 mW
     - 29.6 mW
   * - 16 weight SRAMs and the delay-line SRAM, Liberty views
     - 91.3 mW
     - 91.3 mW
   * - SRAM allowance of the specification's limits (16 x 1.5 + 1.0)
     - 25.0 mW
     - 25.0 mW
   * - total
     - 153.2 mW
     - 150.8 mW

With the rate loop steering, the project's own power run of the routed
netlists reads the block at 151.9 mW and its logic at 35.6 mW (2.0: 153.9
and 37.6 mW), and the chip should budget the larger figures. As for release
2.0, the budget should hold the largest reading, 152 mW, until characterized
SRAM views replace the stand-ins. The static drop was signed off at the
workload's total: 0.64% in the chain, within its share of 1.2%, and 0.41% at
the top, within its share of 0.8%.

Known limits
------------

Release 1.0 is signed off at both levels in r21. For release 1.1, chain 25
of the top holds 765 flops against the flow's limit of 600 (see `Spare cells
(release 1.1)`_ for the ECO's other figures), and in release 1.2 the three
``clk_core`` chains hold 647, 646 and 646, which ``signoff/pending`` lists. What the checks leave out, and limits of the design:

- The SRAM views are typical only (see `SRAM views`_).
- ASAP7 has no antenna rules, so no antenna check ran. Sign-off's DRC ran on
  a drawn share of the top's windows (112 of 560), and its LVS traced the
  GDS's metal to the cells' pins without extracting devices; the SRAMs are
  black boxes.
- The views hold the functional mode only; shift timing rests on sign-off
  of the flat layout. They were compared with flat timing at one point of
  each table (ideal transitions, 10 fF).
- The chain's hold in mode ``shift`` at FF has 6.1 ps of margin alone and
  10.6 ps flat in the top.
- The abstract was not checked against the GDS, and no chip-level DRC or LVS
  was run with the views.
- In release 1.1, a ``DELAY`` near 1,000 leaves room for a staging lag of
  about 7 samples, and the lag at a take can reach 14 in a chain that stops
  and restarts every 17 slots during a deep transient of the rate loop. The
  chain may then present a reference word that is being overwritten
  (Bampton-SPC specification, Staging lag). A delay of about 990 or less
  leaves room for the bound. Release 1.2 closes this limit. Its register port
  refuses a ``DELAY`` write above 989 as one out of range (the write is
  dropped and ``STATUS.access_error`` is set), and 989 leaves room for a lag
  of 14 with one word to spare (Bampton-SPC specification, Sizes and
  margins, Delay range). Software that wrote a larger delay must use 989 or
  less.
- The delay line writes one word in 16 cycles. Under receive clocks 2% fast,
  outside the specification, the steered reference completed words faster
  and a word was dropped in simulation (Function runs of
  release 1.2). No run within the specification has shown it.
- The chain's Liberty views of release 2.0 ask up to 15.3 ps more setup on
  ``ref_slip`` and 5.8 ps more hold on three ``ref_sample`` bits than the
  chain needs (SS, run h1; see `Timing views of release 2.0`_). They are
  conservative, and the top was signed off with them.
- In release 2.0 the flat lanes lead the forwarded clock by 1.3 ps at the
  least (SS), inside the limit with little room.
