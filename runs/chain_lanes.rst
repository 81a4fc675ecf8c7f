Receive lanes across the top's lane path
========================================

Each of the chain's seven receive lanes feeds a rising-edge and a
falling-edge capture flop, and its data path is matched to ``rx_fclk`` so
that data reaches both flops ahead of the clock. In r17 every lane had two
BUFx2 delay buffers ahead of its port buffer. The chain alone read -48 to
-20 ps, but flat, with the chain inside the top, the rising-edge capture saw
falling data up to 1.3 ps after the clock at SS in all four copies (28
items of ``make measure``).

This run rebuilt the chain from r17's synthesized netlist with a skew gate
in every lane and a fixed outline, and measured it alone and inside r17's
top. The top was not rebuilt: its final DEF and netlist are those of r17,
extracted against the new chain's LEF, which is unchanged.

Cause
-----

At the top each lane runs from its port through a BUFx4 port buffer in the
band and a BUFx2 to the chain's pin. The BUFx2 (``hold3429`` to
``hold3456``, one a lane) were put in by the top's hold repair at global
routing. They stand in the band's second row (y = 1.89 um), over their port
buffers (y = 1.35 um). ``rx_fclk<c>`` has the BUFx4 alone. The 28 lanes
agree within 0.4 ps, so one line stands for all (nominal late arrival at
the chain's first cell from the top's port, the port's driving cell
included, ps):

======  =====  =====================  =================  ===============  ==========
corner  edge   data, port buffer out  BUFx2 (hold)       data at chain    ``rx_fclk``
======  =====  =====================  =================  ===============  ==========
SS      rise   33.0 to 33.1           25.1 to 25.4       58.2 to 58.6     43.7
SS      fall   39.9 to 40.0           29.0 to 29.3       69.0 to 69.3     49.9
FF      rise   17.0 to 17.1           12.4 to 12.5       29.5 to 29.6     22.8
FF      fall   18.1                   13.0 to 13.1       31.1 to 31.3     23.6
======  =====  =====================  =================  ===============  ==========

At the chain's pins, falling data thus trail the rising clock by 25.3 to
25.7 ps at SS, against 14.5 to 14.9 ps for rising data. The BUFx2 delays
the data alone, and every buffer falls later than it rises (6.9 ps in the
BUFx4 and 3.9 ps in the BUFx2 on the data, 6.2 ps on the clock). Inside the
chain the two BUFx2 delay buffers of r17 added 8.6 ps more to falling data.
The rising-edge capture compares falling data with the rising clock, where
all of this adds up.

Fix in the chain
----------------

Each lane now passes a skew gate between its delay buffer and its port
buffer: an AND3x1 of the LVT library with inputs B and C tied to a TIEHI
cell of its own. Its output rises later than it falls, where a buffer's
falls later. On the cells alone (driven by a BUFx2, loaded by a BUFx3,
nominal, ps):

===============  ==========  ==========  ==========  ==========
cell             SS rise     SS fall     FF rise     FF fall
===============  ==========  ==========  ==========  ==========
BUFx2, RVT       23.5        26.9        11.8        12.3
AND3x1, LVT, A   24.9        17.0        13.3        8.7
===============  ==========  ==========  ==========  ==========

The lane step places the gate first, then adds BUFx2 at the pin until the
later data transition leads the clock by ``LANE_AIM`` at SS. The aim went
from 42 to 58 ps at placement, which gives one BUFx2 a lane (-58.8 to
-59.8 ps at placement, against about -84 ps without it and a threshold
of -72 ps). The first cell at each port is still a buffer, as sign-off's port
buffer check asks.

The aim lies between the two views, since the top's BUFx2 makes flat timing
read 16 to 34 ps later than the chain alone at SS. It can't lie lower at
FF: the chain's tightest hold is the shift-mode check at the lane capture
flops, whose data start at the clock's mean arrival with no delay, and it
moves with the FF data delay.

Outline
-------

The outline is now set in the settings as a core of 88.56 x 51.84 um and a
margin of 1.08 um (die 90.72 x 54.0 um, 4,898.9 um2). The floorplan stage
fails when the die is over 4,900 um2, when the core is not a whole number of
0.432 um and of rows, or when the netlist needs more core than it has by the
sum that sized it, at 58%::

  outline: 2927 flops, cells 2237.7 um2, scan 213.4, taps 19.7, repair 179.0
  outline: core 88.560 x 51.840 um, die 90.720 x 54.000 um, 4569 um2 of core needed at 58%

With a core of 88.56 x 40.5 um the stage stops with ``FLOW-FAIL: the
netlist needs 4561 um2 of core at 58% utilization, the fixed core of 88.56 x
40.50 um has 3587 um2``. On r17's netlist the floorplan and placement DEFs
are those of r17.

Results
-------

Offsets are data at D less clock at CLK, nominal, in ps, the least and the
greatest of the four (late and early, rising and falling data). Flat
figures are the widest over the four copies, which differ by 0.2 ps at most.

=======  ====  ==========  ================  ================  ================  ================
corner   edge  lane        chain r17         chain now         flat r17          flat now
=======  ====  ==========  ================  ================  ================  ================
SS       rise  rx_data[0]  -45.8 to -32.5    -46.1 to -38.5    -22.2 to +0.6     -18.4 to -8.9
SS       rise  rx_data[1]  -45.2 to -32.1    -46.2 to -38.5    -21.3 to +1.3     -18.3 to -8.8
SS       rise  rx_data[2]  -45.9 to -32.6    -46.4 to -38.7    -22.3 to +0.6     -18.7 to -9.1
SS       rise  rx_data[3]  -46.4 to -33.0    -47.0 to -39.4    -22.7 to +0.2     -19.4 to -9.7
SS       rise  rx_data[4]  -46.3 to -33.0    -46.8 to -39.1    -22.7 to +0.2     -19.2 to -9.6
SS       rise  rx_data[5]  -46.4 to -33.0    -46.9 to -39.2    -22.8 to +0.1     -19.3 to -9.7
SS       rise  rx_frame    -45.8 to -32.5    -46.4 to -38.8    -22.1 to +0.7     -18.7 to -9.2
SS       fall  rx_data[0]  -48.1 to -36.4    -48.6 to -42.4    -31.4 to -10.1    -27.5 to -19.7
SS       fall  rx_data[1]  -47.3 to -35.8    -48.5 to -42.3    -30.3 to -9.3     -27.3 to -19.5
SS       fall  rx_data[2]  -47.8 to -36.1    -48.4 to -42.3    -31.1 to -9.8     -27.5 to -19.6
SS       fall  rx_data[3]  -48.3 to -36.5    -49.0 to -43.0    -31.4 to -10.1    -28.2 to -20.2
SS       fall  rx_data[4]  -48.2 to -36.5    -48.9 to -42.7    -31.4 to -10.2    -28.0 to -20.1
SS       fall  rx_data[5]  -48.3 to -36.6    -49.0 to -42.9    -31.5 to -10.2    -28.1 to -20.2
SS       fall  rx_frame    -48.4 to -36.7    -49.1 to -43.0    -31.5 to -10.3    -28.2 to -20.3
FF       rise  rx_data[0]  -23.7 to -20.4    -25.2 to -19.5    -12.2 to -7.5     -12.1 to -8.2
FF       rise  rx_data[1]  -23.5 to -20.2    -25.4 to -19.6    -11.9 to -7.3     -12.1 to -8.2
FF       rise  rx_data[2]  -23.9 to -20.6    -25.5 to -19.7    -12.4 to -7.7     -12.4 to -8.4
FF       rise  rx_data[3]  -24.2 to -20.8    -25.9 to -20.1    -12.7 to -7.9     -12.8 to -8.8
FF       rise  rx_data[4]  -24.2 to -20.8    -25.9 to -20.0    -12.7 to -8.0     -12.7 to -8.7
FF       rise  rx_data[5]  -24.3 to -20.9    -25.9 to -20.1    -12.7 to -8.0     -12.8 to -8.8
FF       rise  rx_frame    -23.6 to -20.3    -25.3 to -19.5    -12.0 to -7.4     -12.1 to -8.3
FF       fall  rx_data[0]  -22.7 to -19.8    -24.3 to -18.9    -12.3 to -8.0     -12.2 to -8.6
FF       fall  rx_data[1]  -22.4 to -19.5    -24.3 to -18.9    -11.8 to -7.6     -12.1 to -8.6
FF       fall  rx_data[2]  -22.5 to -19.6    -24.1 to -18.7    -12.0 to -7.7     -12.1 to -8.5
FF       fall  rx_data[3]  -22.8 to -19.8    -24.5 to -19.1    -12.3 to -8.0     -12.4 to -8.9
FF       fall  rx_data[4]  -22.8 to -19.8    -24.5 to -19.0    -12.3 to -8.0     -12.4 to -8.8
FF       fall  rx_data[5]  -22.9 to -19.9    -24.5 to -19.1    -12.4 to -8.1     -12.4 to -8.9
FF       fall  rx_frame    -22.9 to -20.0    -24.6 to -19.2    -12.4 to -8.1     -12.5 to -9.0
=======  ====  ==========  ================  ================  ================  ================

``make measure``'s lanes target passed at both levels (``lanes: every figure
within its limit``, twice). The spread is 1.2 ps at most, and the forwarded
clock reaches the capture flops at 112.9 ps in the chain alone and 152.2 ps
flat. Lane setup slack is 87.5 ps or more and hold 91.9 ps or more, flat or
alone.

Sign-off timing of the chain (``--only timing``) passed all 8 checks::

  figures: period_ns=1 setup_slack_ns=0.013662 hold_slack_ns=0.006062 timed_endpoints=12712

==========================  =========  =========
figure (ps)                 r17        now
==========================  =========  =========
setup, func SS / TT / FF    21 / 117   14 / 121
                            / 119      / 119
hold, func SS / TT / FF     33 / 21    33 / 21
                            / 13       / 12
setup, shift SS             623        632
hold, shift SS / TT / FF    32 / 17    23 / 11
                            / 10       / 6
clk_core latency, skew      213, 14    212, 16
port skew                   7          9
==========================  =========  =========

The worst shift-mode hold at FF is the lanes' (``rx_data[5]`` to
``rise_capture[5]``, 6.1 ps), 3.5 ps below r17, because the skew gate
falls faster than the BUFx2 it replaced. In shift the capture flops take
their scan input, so this check guards no data. The setup loss at SS lies
inside the FIR lanes (``g_lane[2].u_fir_lane.restart`` to ``acc_q[25]``),
where the router's wires changed. The routed netlist is equal to the RTL
(``make equiv-chain``, scan_en at 0).

The top's lane path
-------------------

The top's lanes need no hold buffer. With the 28 BUFx2 at zero delay, their
wires kept, the lanes keep 75.7 ps of hold at SS and 128.0 ps at FF at the
chain's pins in the top's own timing with r17's views, and 77.6 ps and
129.7 ps with this run's, against the top's margin of 10 ps. The exact
change is at the top: remove ``hold3429`` to ``hold3456``, so that each lane
net runs from its BUFx4 in the band straight to the chain's pin as
``rx_fclk<c>`` does, and keep the nets between the receive port buffers and
the chains (``rx_data<c>_<i>__buffered*``, ``rx_frame<c>_buffered*``) out of
the hold repair at global routing and in the ECO stage, for example by
``set_dont_touch`` ahead of ``repair_timing -hold``. The same what-if, flat:

======  ===============================  ===============================
corner  r17 chain, top without BUFx2     this chain, top without BUFx2
======  ===============================  ===============================
SS      -56.7 to -27.4                   -53.4 to -37.5
FF      -25.1 to -20.1                   -25.8 to -20.3
======  ===============================  ===============================

Without the BUFx2 the chain alone and flat agree within 9 ps, and
``LANE_AIM`` should then come down to put both near -30 ps. The top's
shift-mode hold at the lanes (pending) grows by the BUFx2's 25 ps unless
that mode stops timing the lanes. The chain's new views lower the largest
lane hold requirement at the pins (rising data against the falling clock,
at 5 ps slews) from 69.9 to 67.4 ps at SS and from 33.8 to 31.9 ps at FF.

Not checked
-----------

- Sign-off ran the timing group alone. The layout, logic and decks groups
  and the function checks were not run on this layout.
- The top was neither rebuilt nor signed off with the new views.
- TT is not part of the lane measurement.

Commands
--------

With r17's top copied to ``$BUILD/spc_top/final``::

  make BUILD=$BUILD FLOW_THREADS=4 CHAIN_BACKEND_THREADS=4 backend-chain
  make BUILD=$BUILD MEASURE_OUT=$BUILD/measure/lanes lanes
  make BUILD=$BUILD equiv-chain EQUIV_CHAIN_NETLIST=$BUILD/spc_chain/final/final.v
  signoff run signoff/spc_chain.toml --only timing -j 4 --out $BUILD/signoff/timing

The back end from the floorplan took 80 s on 4 threads, the lane measurement
3 min and sign-off's timing group 4 min.
