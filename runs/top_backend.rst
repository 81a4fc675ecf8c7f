Top back end (r14 to r16)
=========================

The top is taken from the placed DEF to a routed GDS by ``make final-top``
(clock trees, routing, the ECO round, the finished layout and the GDS), with
the chain's routed views of ``build/spc_chain/views``. Each stage takes under
40 s on six threads. Sign-off without the decks is ``make signoff-top``
(about 6 minutes, the decks 12 more), and the flat clock measure is
``make flat-top``.

Clock tree
----------

The first tree (r14) was built in one call on every group of sinks with the
placed chain's view, whose clocks are ideal. Two things went wrong. The
register tree's gated branches were built apart from the rest and not
balanced, so the top's registers spread from 460 to 640 ps. The chain's view
gave its outputs no insertion, so hold repair saw the chain outputs 215 ps
early and put in 3,297 buffers::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
  inserting 3297 buffers

From r15 the tree builder balances the top's registers from the pin on its
own, with the chain pins and the SRAM clock pins taken off the net. The trunk
to the chain pins (root, centre, a node a pair of chains, a driver a chain)
and the SRAM branches are placed by the stage, and each branch is padded to
its target. The chain's routed view holds the clock tree paths (186 to 215 ps
at SS), and flat timing puts the chain's flops about 20 ps later than that,
which the settings add.

Routing
-------

The first detailed route stopped with no access to 2,779 SRAM pins::

  [ERROR DRT-0073] No access point for g_chain\[0\].g_wram\[0\].u_wram.u_sram/rdata_out[0]
  (fakeregfile_64x64). 2779 pins have none

The floorplan puts the SRAMs on the row grid (y 60.75 um), which leaves
their M4 pins 18 nm off the 48 nm track grid. The clock-tree stage now moves
each SRAM up by less than one track pitch and builds the power grid again,
supply pins included (with the old pins left in place, the router reported 72
``Port Not Drawn`` markers on the M7 straps). The floorplan's placement
blockages covered taps under the SRAM halos, which failed the placement
check, so they are removed before fill.

Sign-off items
--------------

================================  ===========================================  ===================================
item                              cause                                        fix
================================  ===========================================  ===================================
rtl, structure                    trunk cells and their nets had one name      nets named ``*_net``
electrical slew                   scan_mode, 320 um to four chains, 0.70 ns    repair with the case lifted, at the
                                                                               tree and again on global routes
electrical port_buffers           repair took out 20 port buffers              a kept buffer at every port
flat skew                         top registers 15 ps late, skew 104.6 ps      pads stop short of their target
setup scan_in                     scan_in[21] to chain 3, -31 ps               ECO sizes the repeaters up
ir drop/VDD, drop/VSS             1.09% at the weight SRAMs (0.8% allowed),    M6 straps between the core grid's
                                  through the M5 straps of their macro grid
================================  ===========================================  ===================================

Results
-------

=====  =========================  ==============  ==============  ==============  ==================
run    change                     flat insertion  flat skew       SRAM lead       sign-off
=====  =========================  ==============  ==============  ==============  ==================
r15    own trunk, first route     458.1 ps        99.2 ps         \-              6 fail
r16    flat offset, pads, ECO,    467.9 ps        90.1 ps         54 to 76 ps     slack open, 18 pass
       M6 straps
=====  =========================  ==============  ==============  ==============  ==================

Flat figures are from both routed levels with their parasitics at SS (11,679
flop and SRAM clock pins), against limits of 595 ps and 100 ps. The SRAM lead
runs from each chain's SRAMs to the 720 weight-pipe flops that drive or
capture them. Of the six failures of r15, rtl, power, ir and macros came from
the design description, which lacked the RTL package, and crossings from the
configuration. The 20 ps offset alone gave 104.6 ps of skew at first, since
a pad too many put the top's registers 15 ps after the chains. The drop at
the weight SRAMs showed once the power check could run, and the extra M6
straps took it from 1.09% to 0.75% with everything else unchanged.

Sign-off's figures of r16 (the top's own registers, the chains by their
views):

========================  ====================================
figure                    value
========================  ====================================
setup slack, func         +0.011 ns SS, +0.096 TT, +0.104 FF
hold slack, func          +0.037 ns SS, +0.021 TT, +0.010 FF
hold slack, shift         -0.040 ns SS, -0.038 TT, -0.033 FF
clk_core latency, skew    408 ps, 31 ps at SS
port register skew        16 ps
clock slew                29 ps
static drop               0.750% (5.3 mV)
power                     180.5 mW, 176.2 mW of it in the macros
wire                      215 mm on M2 to M7
========================  ====================================

The clk_core arrivals of r16 at SS, flat:

===============  ==========  ==========  ==========
group            min (ps)    mean (ps)   max (ps)
===============  ==========  ==========  ==========
top registers    419.4       441.2       458.2
chain 0 flops    447.6       455.7       464.9
chain 1 flops    450.6       458.7       467.9
chain 2 flops    440.2       448.3       457.5
chain 3 flops    441.8       449.9       459.1
chain 0 SRAMs    395.2       397.8       399.0
chain 1 SRAMs    396.3       399.8       403.2
chain 2 SRAMs    377.8       378.9       379.5
chain 3 SRAMs    381.7       382.2       382.6
delay-line SRAM  379.9       379.9       379.9
===============  ==========  ==========  ==========

The trunk (root, centre, pair node, chain driver) reaches the chain pins at
227 to 238 ps. The western pair is 10 ps later than the eastern one after
routing, although both halves are drawn alike. The top's registers lie within
20 ps of their mean.

The flow's own figures of r16 at SS and FF, extracted wires:

==========  ======  ==========  ==========  ==========
clock       corner  WNS (ns)    TNS (ns)    hold (ns)
==========  ======  ==========  ==========  ==========
clk_core    SS      -0.045      -0.074      +0.035
clk_core    FF      +0.168      0           +0.011
rx_fclk<c>  SS      +0.081      0           +0.099
rx_fclk<c>  FF      +0.104      0           +0.139
cfg_clk     SS      +1.242      0           +0.053
cfg_clk     FF      +1.579      0           +0.019
==========  ======  ==========  ==========  ==========

clk_core's miss at SS lies on the scan outputs of chains 2 and 3 in the
functional mode, which the flow times 30 to 50 ps worse than sign-off does.
Sign-off meets setup at every corner.

Open items
----------

Up to r16 the functional mode's setup failed on ``core_rst_n`` and ``agg_in``
by up to 0.10 ns, because their 500 ps input delay counted from the register
nearest the mean clock arrival and kept its 440 ps of latency under the bound
of one period. The constraints now add a period to that bound, and the last
run of r16 meets setup at every corner.

Shift mode's hold fails at the chains' receive lanes by up to 40 ps: the
input delay is 0 at the pin, and the chain's view asks 51 ps of hold against
its own ``rx_fclk`` insertion. The lanes are matched to the forwarded clock,
so the top adds no delay there.

Global routing ends with one to five gcell edges over the adjusted capacity,
each with free tracks, at the chain's north edge under the SRAMs. Detailed
routing leaves no marker, and DRC and LVS pass (DRC on 112 of the die's 560
windows, drawn by sign-off). The bench was not run at this level. Repeated
runs of the flow differ by a few ps and a few dozen ECO cells where the
constraints or the chain's views have changed in between, so the figures
above are those of the last run, which sign-off judged.
