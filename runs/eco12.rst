Release 1.2: metal-only ECO of the top
======================================

Release 1.2 changes the routed top of release 1.1 in metal only. Every cell
of 1.1, its spare cells and fill included, is the same cell in the same
place. Only wires, vias and the connections of spare cells change. The
change has three parts: the ``DELAY`` range ends at 989 (Bampton-SPC
specification, Sizes and margins, Delay range), clock sinks of the late
``clk_core`` leaves move to other leaves, and the three ``clk_core`` scan
chains of the top are re-stitched to equal lengths. The RTL patch is
``eco12/rtl.patch`` on the 1.1 copy, and ``make eco12-top`` builds the
layout from 1.1's final database in four stages (``eco12/backend.mk``).

The run recorded here is m1, on the build of r24 with the scripts of commit
0a7d277. Sign-off of the 1.2 configuration (``signoff/spc_top_eco12.toml``)
gave SIGNOFF PASS with 30 checks, among them ``frozen`` with
``base_layers``, and the figures below come from m1 unless a row names
another run. Run r25, a clean ``make signoff`` of 0a7d277 that took 91
minutes, rebuilt every level and both ECOs with DEF files identical to those
of r24 and m1, gave SIGNOFF PASS for all four configurations, and repeated
every figure below.

The delay-range check
---------------------

The top's register port compares the held address and data of a transfer
with ``DELAY`` and 989 and sets bits 5:3 of the data as it takes it into
``transfer_wdata``, so that the chain's own range check refuses the write.
The comparison is built from the 1.1 spares nearest the hold registers, as
a tree of NAND2 and NOR2 gates in which each gate is the free spare nearest
the gate that it drives. Only the hold registers' own nets reach far. A
spare inverter drives the result to three spare AO22 cells, one for each of
bits 3 to 5, which OR it, gated by the transfer's ``start``, into the
capture mux of ``transfer_wdata``.

The first tree took each gate from the spares nearest its inputs. Its gates
lay in six groups up to 45 um apart, and its NOR2 gates (xp33) drove those
wires with slews up to 466 ps: the path from ``hold_addr[3]`` missed its 1 ns
budget by 74 ps. Taken from the parent's side, the tree closes that path
with 148 ps to spare in sign-off (the worst path of shift mode at SS).

The one-step proof (``make eco12-equiv``) found the routed 1.2 netlist equal
to the 1.2 RTL. Sign-off's ``rtl`` and ``equiv`` checks passed against the
1.2 synthesis (``make eco12-synth``).

Clock sinks
-----------

In 1.1 the new registers of the held-frequency averager went onto the late
leaves of the rate loop's branch (leaves 79 to 92), raising them from 12 to
16 sinks to 21 to 28 and the latest flat arrival from 438.4 to 456.9 ps.
The clock stage of 1.2 moves sinks between existing leaves only. Each move
is kept only where a guard holds on the 947 endpoints whose setup slack lay
under 60 ps or whose hold slack lay under 25 ps. The guard predicts the
routed slack as 1.1's routed slack plus the change of the placement
estimate, and it allows no endpoint under -10 ps of setup or 8.5 ps of hold
(the flow's own figures), or under its 1.1 slack where that is lower. A scan
input that the hold stage can delay has a floor of 2 ps. First
``u_rate_loop.correction[0]`` and ``u_rate_loop.rate[0]``, which launch the
worst paths of 1.1, go to a leaf about 8 and 13 ps earlier. Then the latest
leaf gives up a register, the farthest from its buffer first, to a leaf at
least 6 ps earlier, for as long as the guard allows. That moved 32 registers
(listed as exceptions to the frozen clock tree in the 1.2 configuration).

What bound the moves was the setup of the averager's adders and the hold of
a few scan inputs. The adders' registers (``rate``, ``window_sum``,
``window_total``) share the late branch, and their paths of about 930 ps
keep 43 ps of common-path credit only while both ends stay on it. Moving
them to another branch cost up to 17 ps of that credit. The scan input of
``u_rate_loop.held[9]`` comes from ``window_sum[0]``, whose output is on the
adders' critical path and has no buffered copy, and no spare pair lies
within 20 um. It stopped 20 of the last moves.

Trials on the way, each routed and read by the flow's timing (flat skew
estimate with the 5% derate) and by sign-off's slack check:

=========================================================  ==========  ==========  ==========
trial                                                      setup (ps)  hold (ps)   flow skew
=========================================================  ==========  ==========  ==========
1.1                                                        +0.5        +8.5        106.1
every 1.1 register to the leaf nearest the median arrival  \-          \-          94.8
the same, kept to limits of slack on each register alone   +7.0        -4.5        94.8
registers other than the adders' only, margin 30 ps        -0.1        +8.4        102.7
guarded moves, hold floor 8 ps                             +6.5        +6.4        97.0
guarded moves, hold floor 8.5 ps (m1)                      +5.7        +9.0        99.8
=========================================================  ==========  ==========  ==========

Setup and hold are sign-off's worst at SS and FF. The first trial moved the
``rate`` registers 50 ps ahead of ``frequency[0]``, which feeds them, and
setup missed by 47 ps in the flow. The project's measurement gave 91.1 ps of
skew for the trial with the hold floor of 8 ps, which missed the hold aim,
and 93.6 ps for m1.

Loads behind a pair of spare inverters
--------------------------------------

The 1.1 logic that reads ``u_rate_loop.correction[0]`` hangs on the output of
the buffer that drives the released adder (``rebuffer6443``). Moving those
two loads behind a pair of spare inverters, and in another trial onto the
register's own output, made the released path 23 ps worse in the flow, and
the path to ``rate[25]`` 62 ps worse, because the nearest free spares lay
75 um away and the register's output then drove that wire. Neither was
kept. The clock move of the register serves that path instead.

Hold repair and scan
--------------------

After routing, the hold stage delays every scan input with less than 10 ps
of hold slack at FF in the flow's timing. Three took a buffered copy of
their own net, and five a pair of spare inverting gates near the register
that drives them (an inverter, or a NAND2 or NOR2 with its inputs joined).
Only spares within 20 um of that register are used, or within 80 um where
its output has 60 ps of setup slack, since a farther pair puts its wire on
that register's output: a first hold stage with no such limit took
``u_rate_loop.rate[0]``'s output to a pair 100 um away, and setup fell by
90 ps. ``u_rate_loop.held[9]`` is left at +9.3 ps in the flow.

The edit stage traces the three ``clk_core`` chains from their ``scan_in``
ports and moves runs of flops from the longest chain into the others, each
run the one that adds the least scan wire where it goes, until they are
within one flop.

=========  ========  ========
chain      1.1       1.2
=========  ========  ========
24         577       640
25         765       640
26         577       639
27 (cfg)   89        89
=========  ========  ========

The scan shift simulation passed through all 28 chains of the 1.2 netlist
(``make eco12-scan-shift``). The chains still exceed the limit of 600,
because the 1,919 ``clk_core`` flops need a fourth chain and new scan ports,
which the frozen ports exclude (``signoff/pending``).

Spares
------

=======================  =====  ============  ============  =====
kind                     1.1    delay range   hold delay    left
=======================  =====  ============  ============  =====
NAND2xp5                 60     7             3             50
NOR2xp33                 60     11            3             46
INVx2                    60     1             4             55
AO22x1                   30     3             0             27
SDFHx1                   30     0             0             30
TIELOx1                  30     \-            \-            30
=======================  =====  ============  ============  =====

The spares used lie in groups 0, 1, 3, 4, 6, 7, 10, 18 and 19. The
hand-off spare list (``make eco12-handoff``) marks each with its use.

Figures
-------

Sign-off, worst slack in ps:

=====  ======  ===============  ===============
mode   corner  setup 1.1, 1.2   hold 1.1, 1.2
=====  ======  ===============  ===============
func   SS      +0.5, +5.7       +13.6, +15.5
func   TT      +101.2, +101.2   +12.2, +13.2
func   FF      +104.6, +104.6   +8.5, +9.0
shift  SS      +648.2, +148.1   +13.6, +15.5
shift  TT      +768.6, +456.0   +12.2, +13.2
shift  FF      +832.6, +621.5   +8.5, +9.0
=====  ======  ===============  ===============

The setup of shift mode is now that of the new compare path (above). The
project's measurements (``make eco12-measure``) passed every limit:

===========================================  ===============  ===============
figure                                       1.1 (r24)        1.2 (m1)
===========================================  ===============  ===============
flat setup, func SS                          +4.2 ps          +9.9 ps
flat hold, func FF                           +7.5 ps          +7.7 ps
flat setup, shift SS                         +632.5 ps        +151.5 ps
``clk_core`` insertion, flat                 357.6-456.9 ps   357.8-451.4 ps
``clk_core`` skew, flat (measurement)        99.2 ps          93.6 ps
``clk_core`` skew, flow's estimate           106.1 ps         99.8 ps
static IR drop, top                          0.42%            0.42%
cells added, removed, moved, resized         \-               0, 0, 0, 0
nets rerouted (sign-off)                     \-               418
===========================================  ===============  ===============

The flow's estimate carries the 5% derate of the setup checks and the
router's own extraction, and the measurement is the figure held to the limit
(record of ``clk_core`` skew of release 1.1). The hand-off views of 1.2 (25
files, manifest at 0a7d277) have a Liberty within 10 ps or 5% of flat timing at SS, TT and FF,
and the check caught its damaged arc. The four-state run of the 1.2 RTL
passed.

Not met
-------

- Setup at SS is +5.7 ps by sign-off against the aim of +10 ps, and +9.9 ps
  flat. Moving more of the averager's registers off the late branch lost
  more common-path credit than it gained.
- Flat ``clk_core`` skew is 93.6 ps against the aim of 90 ps. 91.1 ps was
  reached only with hold at +6.4 ps.
- Flat hold at FF is +7.7 ps, while sign-off's is +9.0 ps.
- The chains hold 640, 640 and 639 flops against 600.
