Sign-off of the clean rebuild (r21)
===================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt both levels from a clean
checkout of commit e34396d (synthesis, placement, the chain's back end and
views, then the top's back end with those views), ran the whole sign-off of
the chain and then of the top, and then the project's own measurements, the
scan shift simulation, the four-state simulation and the register runs at
TAPS 12, 16 and 20. The whole target took 54 minutes on the machine of 15
cores. ``runs/signoff.csv`` holds the figures that this run recorded.

Verdicts
--------

::

  SIGNOFF PASS spc_chain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off, and ``signoff/pending`` is empty. The lock check passed at
both levels. ``record``
does not apply to a run that records; the release runs (``runs/release.rst``)
compare their figures with the ones recorded here.

Figures
-------

=========================  ==============  ==============
figure                     spc_chain       spc_top
=========================  ==============  ==============
die (um)                   90.72 x 54.00   390.10 x 138.51
die area (um2)             4,898.9         54,032
utilization                58.4%           51%
synthesized cells          15,510          6,935
setup, func SS / TT / FF   +13.7 / +120.5  +30.6 / +101.2
(ps)                       / +118.9        / +104.6
hold, func SS / TT / FF    +33.2 / +20.7   +31.7 / +19.2
(ps)                       / +12.5         / +9.8
setup, shift SS / TT / FF  +632 / +692 /   +648 / +769 /
(ps)                       +722            +833
hold, shift SS / TT / FF   +22.7 / +11.0   +31.7 / +19.2
(ps)                       / +6.1          / +9.8
clk_core mean arrival, SS  212 ps          421 ps
clock skew (own level)     16 ps           33 ps
port skew                  9 ps            18 ps
clock slew at typical      27 ps           25 ps
power at the workload      8.0 mW          181.8 mW
static IR drop             0.51% (1.2%)    0.42% (0.8%)
router markers             0               0
DRC, LVS                   pass            pass
=========================  ==============  ==============

The worst paths: at the chain, setup from a filter lane's restart flag to its
accumulator (SS) and hold in shift at FF on the lane ``rx_data[5]`` into its
rising-edge capture flop; at the top, setup from the rate loop's correction
to the generator's accumulator (SS) and hold at FF within the register port.
The least ``clk_core`` period at a chain's pin leaves 3.7 ps at SS.

The testbench passed every run on the RTL, the synthesized and the final
netlists of both levels (gatesim, 24 of 24 items each), with 100% of lines
and 99.4% of branches at the chain and 99.7% and 99.4% at the top (95.6% and
93.5% by the top's own bench alone). Mutants were caught at 29 of 30 and 19
of 20 (control) at the chain, 28 of 30 and 20 of 20 at the top. The workload
ran every chain at 245.73 Msps.

Project measurements
--------------------

``make measure`` ended with ``6 passed, 0 failed``:

=============  ===================================================  ============
target         figure                                               limit
=============  ===================================================  ============
clock-core     flat insertion 355.9 to 438.4 ps over 12,212 pins,   595 ps,
               skew 82.6 ps; chains 17.6 ps each; every weight      100 ps,
               SRAM 46.7 to 64.0 ps ahead of its chain's            40 to 80 ps
               interface flops
lanes          chain alone: every lane -49.1 to -38.5 ps at SS,     -60 to 0 ps,
               -25.9 to -18.7 ps at FF, spread 1.0 ps, forwarded    30 ps,
               clock 112.9 ps; flat: -28.2 to -8.8 ps at SS, -12.8  200 ps
               to -8.2 ps at FF, spread 1.2 ps, forwarded clock
               152.2 ps
flat-timing    func SS setup +16.8 ps, hold +31.3; func FF hold     0 ps
               +10.6; shift SS setup +632.5; shift FF hold +10.6
gray-skew      20.2 ps at most, 632.5 ps of slack on the 800 ps     800 ps
               bound
slvt           chain 13.8%, top 8.6%                                35%
floorplan      chain 58.4%, channels 8.208 um, SRAMs N and FN in    10 um
               facing pairs (10 um), odd SRAM own channel
=============  ===================================================  ============

The scan shift simulation passed every chain (6 at the chain, 28 at the
top), the four-state simulation passed and caught unknown resets, and the
register runs at TAPS 12, 16 and 20 passed.

Runs on the way
---------------

- r19, a clean run of 69859cd (the RTL frozen at d7806d9): every check of
  sign-off passed at both levels, with the same figures as r21, but the top
  failed on its stale rows of ``signoff/pending`` and on ``record``, since
  ``runs/signoff.csv`` still held r17.
- r20, a clean run of 4b135f8 (the pending list emptied): SIGNOFF PASS at
  both levels and every measurement passed, but the register runs at TAPS 12,
  16 and 20 failed in the four-state simulator::

    FAIL  taps12: ERROR: rtl/top/ref_gen.sv:163: [ProcAssertFail] concurrent assertion failed
    ERROR: rtl/top/rate_loop.sv:241: [ProcAssertFail] concurrent assertion failed
           Time: 500000  Scope: spc_taps_tb.dut.u_rate_loop.frequency_in_range

  Both assertions fired at the first two ``clk_core`` edges, while the reset
  synchronizer's output was still unknown, and ``disable iff`` does not act on
  an unknown. Commit eeb7398 judges them only while the reset is known; the
  synthesized netlists of both levels stayed equal, and the count assertion
  still fails on a generator whose phase is not paired with its count (first
  at 50.5 ns, after reset).

r19, r20 and r21 gave the same sign-off figures (setup and hold of both
levels to the picosecond, power, drop), from the same committed scripts on
pinned thread counts.

Burn-down by class
------------------

=========================================  =================  ===============  ================================
class                                      r17                r21              record of the fix
=========================================  =================  ===============  ================================
top setup, func SS                         -105 ps            +30.6 ps         ``top_closure.rst``, Staging
                                                                               placement; the specification's
                                                                               RTL changes
top hold, shift SS / TT / FF               -40 / -38 / -33    +31.7 / +19.2 /  ``top_closure.rst``, Receive
                                                              +9.8             lanes in scan shift
top static drop, VDD                       0.801%             0.419%           ``top_closure.rst``, Static drop
lanes flat, SS (measure)                   up to +1.3 ps      -28.2 to -8.8    ``chain_lanes.rst``
flat timing, func SS setup                 -92.7 ps           +16.8 ps         ``top_closure.rst``, Scan ports
clk_core flat skew (measure)               99.1 ps            82.6 ps          ``top_closure.rst``, Clock
clk_core flat insertion (measure)          451.9 ps           438.4 ps         ``top_closure.rst``, Clock
reproducibility                            r16 and r17 apart  r19 = r20 = r21  ``top_closure.rst``,
                                                                               Reproducibility
outline (die area, chain / top)            4,899 / 54,032     4,898.9 /        ``top_closure.rst``, Outline
                                                              54,032
=========================================  =================  ===============  ================================
