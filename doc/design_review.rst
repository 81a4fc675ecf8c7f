Bampton-SPC design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through the plan and reported only faults they
could show. The plan was then changed as the table says. Three further cases
came from a later reading of the plan and are settled the same way. The
testbench runs named in the last column are those of the project's testbench,
and the layout checks are those of sign-off and of the project's lane,
insertion and skew scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The reference advanced once per 4.000 ns slot while samples arrive
       every 4.069 ns, so a sample met a reference 0 to 4 ns away, wrapping
       every 59 slots. The best fixed 16-tap filter leaves a 100 MHz spur at
       -3.7 dB and cancels nothing at 250 MHz.
     - high
     - The reference generator produces exactly 245.76 Msps by a phase
       accumulator (768 per 3,125 cycles). A chain takes one reference sample
       per sample it takes from the FIFO.
     - model cancellation figures; ``spur_100``, ``spur_250``, ``spur_267``,
       ``spur_400``
   * - R2
     - A third-order CIC decimator makes the reference zero at 250 MHz and
       attenuates 200 and 400 MHz by 36 dB and 266.7 MHz by 69 dB.
     - high
     - No decimating filter. Each reference sample is interpolated between
       the two 1 GS/s samples around its instant.
     - as R1
   * - R3
     - A core reset alone with write pointer 13 and read pointer 12 clears
       the read side only. After release the reader sees up to 15 words in
       an 8-word store and outputs stale and repeated samples.
     - high
     - Either side's reset empties both sides of the FIFO, and neither side
       restarts until both are out of reset. Words arriving meanwhile are
       dropped and counted.
     - ``resets``, ``reset_sweep``, ``reset_random``, ``fifo_edge``
   * - R4
     - With tap ``4g + s`` and ``TAPS`` = 20, taps 4, 8 and 12 are held twice
       and 17 to 19 nowhere. ``TAPS`` = 12 loses taps 3, 7 and 11. At
       ``NW`` = 5 the weights overflow a 2-bit SRAM field.
     - medium
     - Tap ``NW*g + s`` at address ``{set, g}``. The 12-bit register address
       has a 3-bit SRAM field, with control pages at SRAM codes 5 to 7.
     - ``sets`` and ``access`` at ``TAPS`` = 20, ``taps12`` and ``taps16``
       (outside sign-off, each compiled with its own package)
   * - R5
     - The core side raises the acknowledge and its synchronized reset clears
       it and the read data two cycles later, while the cfg side may be
       sampling the read data. A read completes with reset data.
     - medium
     - No transfer completes while the core side is in reset. Acknowledge and
       read data have no reset and are cleared only through the handshake.
     - ``resets``, ``reset_sweep``, ``access``
   * - R6
     - With the weight SRAM clocks matched to the chain flops, the inputs of
       about 1,300 SRAM pins fail hold at FF by 3 to 13 ps (50 ps SRAM hold
       against 45 to 57 ps of clock-to-output and buffer).
     - medium
     - The weight SRAMs are clocked 40 to 80 ps early, within the insertion
       and skew limits. Rows beside the SRAM pin edges are kept free for
       repair buffers.
     - sign-off slack, hold at FF; the flat timing script; the insertion and
       skew script
   * - R7
     - A lane offset of +60 ps leaves 0 to -5 ps of setup at SS.
     - medium
     - Lanes are matched with data about 30 ps ahead of the clock, every lane
       between -60 and 0 ps on both edges, with a spread of 30 ps at most.
     - the lane script (each lane, both edges, SS and FF); sign-off slack on
       the receive ports
   * - R8
     - The top's estimate of 16,000 cells is about three times its units
       (5,000 to 6,000 cells).
     - medium
     - None to the design. The first synthesis counted the top at about
       4,000 cells (a quarter of the estimate) and the design at 54,163 cells
       at ``TAPS`` = 16 against the planned 112,000. The design is built at
       ``TAPS`` = 20, the accepted size nearest the plan (66,079 cells), and
       the specification's sizes are corrected from the counts. Nothing is
       added to reach a size.
     - the cell counts in the run record First synthesis
   * - R9
     - With the chains flush on the south edge, the 36 receive port buffers
       would sit in the channels up to 48 um aside, costing the forwarded
       clock about 55 ps.
     - medium
     - A band of four top rows along the south edge under the chains holds
       the buffers under their pins.
     - sign-off electrical; the lane script
   * - R10
     - A tree that meets 100 ps of flat skew can still leave port registers
       60 ps from their clock's mean arrival, outside sign-off's window.
     - low
     - Port registers at each level, the chain's weight-interface flops
       included, are held within the window.
     - sign-off clocks at both levels
   * - C1
     - One word in the FIFO: slot m claims it at A and pops it at A + 7, and
       slot m + 1 at A + 4 sees the same occupancy. When the stream then stops
       or a reset empties the FIFO, the word is claimed twice.
     - high
     - A slot claims a sample only when the occupancy exceeds the claims not
       yet popped. A reset that empties the FIFO cancels the outstanding
       claims.
     - ``fifo_edge``, ``resets``, ``reset_random``
   * - C2
     - A converged chain on a 400 MHz tone with the receive clock 10 ppm off
       the fixed ratio slips every 100,000 samples. Each slip is a 226 degree
       phase step, and the spur after it stays above the uncancelled level
       (by up to 4.3 dB at ``TAPS`` = 20) for about 130 samples.
     - medium
     - At first none: the design kept the fixed rate and counted slips in
       ``SLIPS``. After RTL freeze the generator's rate is steered from one
       chain (row A1).
     - model slip figure; ``reference`` and ``sets`` (slips counted against
       the bench's model)
   * - C3
     - A register write is acknowledged after a core reset that erased it.
     - medium
     - The core side marks a request that is up during its reset. The cfg
       side withdraws the request when it sees the mark and issues it again
       after the reset. Only the reissued request is acknowledged.
     - ``resets``, ``reset_sweep``, ``reset_random``
   * - Q1
     - A delay under about 8 samples reads a word of the delay line that is
       not yet written.
     - medium
     - ``DELAY`` is limited to 16 to 1,000 samples. Other values are refused
       with an access error. With the write schedule and staging as built
       the need is about 11 samples, so 16 leaves 5 samples of margin.
     - ``reference`` (delays 16 to 1,000), ``access``

Changes after RTL freeze
------------------------

The first full layout of both levels left four faults that lie in the
architecture. The plan was amended, and the amendment was reviewed by a
reader who had the requirements, the amended plan and the specification's
sections on the reference path. Rows A1 to A4 are the faults of the first
layout, R11 to R14 the findings of that review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - With the forwarded clocks 10 ppm off the fixed ratio of 768 in
       3,125, every chain slips one reference sample about every 100,000
       samples, and a converged chain leaves the spur above its uncancelled
       level after each slip (row C2).
     - high
     - The generator's increment is steered to ``768 + F`` by a
       proportional-integral loop on the takes of one source chain. ``F``
       has a resolution of 0.0199 ppm and a range of +/-325 ppm.
     - model figures with steering at 0, +/-10 and +/-100 ppm (no slip in
       10^6 samples at +/-10 ppm); steering bench ``lock``, ``past``
   * - A2
     - In r17 the staging of chain 3 subtracted its delay from the sample
       count in one cycle across about 300 um from the generator, and missed
       setup at SS by 105 ps.
     - high
     - The count and phase reach each chain's staging through a register
       stage placed in that chain's column. The target moves one edge older,
       inside the delay range.
     - sign-off slack, setup at SS; ``reference`` (first take and slip
       edges)
   * - A3
     - The functional-mode paths from the west-edge ``scan_in`` ports to the
       falling-edge head flops of chains 2 and 3 missed setup flat.
     - medium
     - The scan ports of each chain's scan chains are on the south edge under
       that chain, beside its receive ports. The top's own scan ports stay
       on the west edge.
     - the placement check (pin sides); the flat timing script
   * - A4
     - In scan shift the lanes' input delay of 0 at the pin met the 51 ps
       capture hold of the chain's view and missed hold by 40 ps at 28 lane
       endpoints.
     - medium
     - The test protocol holds every input other than the clocks, resets,
       ``scan_en``, ``scan_mode`` and ``scan_in`` at a constant value in
       shift, and the shift-mode constraints express it.
     - sign-off slack, hold in shift at SS, TT and FF
   * - R11
     - Four chains converged at 400 MHz with the loop locked on chain 0.
       Chain 0 is disabled for a weight access, chain 1 becomes the source,
       and its next single error (say +1.9 ns, anywhere in the 59-slot
       sawtooth) becomes the set point. The common reference moves by up to
       2 ns and cancellation falls to about 26 dB for tens of microseconds.
     - high
     - On a change of source ``F`` holds while the new source's error is
       averaged over 3,072 takes, a whole period of the take pattern, and
       that average is the set point. The source is kept until it stops, and
       a lower-numbered chain enabled later does not take it back.
     - model figure of the spur over the 1,000 samples after a change of
       source; steering bench ``source``
   * - R12
     - The source loses one word to a spoiled frame without a reset. A single
       missing take looks like the empty slot that comes once in 59, so the
       error steps by one sample and stays, which moves every chain's
       reference by 226 degrees at 400 MHz.
     - medium
     - A take monitor in every chain marks an empty slot within 52 slots of
       the last regular one, or a second empty slot in a row, as a lost word.
       Lost words are added to the loop's take count, advance that chain's
       staging by one sample and are counted in ``LOST``. Words dropped at a
       full FIFO leave no empty slot and are corrected by slips.
     - model lost-word figures; steering bench ``lost``; ``fifo_edge``
   * - R13
     - The sample count counts an instant two edges after the accumulator
       wraps for it, so a count and fraction taken at one edge are one
       sample low in 49% of edges, adding a square wave at 4.24 MHz to the
       error.
     - medium
     - The accumulator's integer phase is delayed by the same two edges as
       the count, and the pair passes the register stage together.
     - the model's self-test (the mispaired count is seen to step back); the
       RTL assertion that the formed count never steps back
   * - R14
     - With ``F`` itself as the integrator at 0.04 ppm steps and the gains
       that the jitter budget allows, the integrator never moves for the
       errors of a locked loop. After a core reset at 100 ppm ``F`` stays 0,
       and when the source stops every chain slips every 41 us.
     - medium
     - The integrator has 12 bits below ``F`` and ``F`` is its rounded upper
       part. When the source stops ``F`` holds, and the first slip at
       100 ppm comes after about 97 ms.
     - model figures of ``F`` after lock at +/-10 and +/-100 ppm and of the
       hold; steering bench ``hold``

Later reviews
-------------

A review of release 1.0 found three faults. Each row gives the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The top's own testbench never enabled steering, so at the release bars
       three mutants of the rate loop and the generator (11, 94, 98) survived
       and branch coverage was 93.5%.
     - medium
     - A steering phase at the fast gains runs after ``reset_random`` in the
       top's testbench: offsets of both signs, a change of source on a stop,
       ``STEER.enable`` written 0 and 1, and a core reset. Closed.
     - own-bench coverage and mutants (Function record, Steering in the top's
       testbench): lines 99.7%, branches 99.4%, mutants 28 of 30 and 20 of
       20, with 11, 94 and 98 caught; for 1.1 the release run of sign-off on
       the build of r23 (Release record, Release 1.1), with the design's own
       bench alone: lines 97.1%, branches 96.5%, 28 of 30 and 20 of 20
   * - L2
     - Mutant 22 (chain 3's lag bit 4 at 0 between strobes) has no catching
       test, and whether a lag of 16 to 18 samples can occur is not settled.
     - low
     - Closed. The lag that decides a take is at most 14 samples, derived by
       hand in the specification (Sizes and margins, Staging lag), so the
       mutant changes no output. The earlier bound near 2 was wrong: a chain
       that stops and restarts every 17 slots moves its index one sample a
       slot. The bound is not checked by a tool, and it shows that a delay
       near 1,000 with a lag above about 7 can read a word being overwritten,
       which stays a listed limit.
     - derivation (Bampton-SPC specification, Staging lag); probe runs at
       the top reaching a lag of 5 within the specification and 9 outside it
       (Function record, Mutant 22)
   * - L3
     - The integration notes explained the power as the SRAMs' allowance,
       whose figures add to 62.9 mW, not to the 176.2 mW of macro power that
       sign-off reports.
     - low
     - The notes give the breakdown from sign-off's instance table: sign-off
       adds the allowance on top of the SRAM views' own power. They state the
       budget for the chip and that the drop rests on the larger total.
       Closed.
     - power check of runs r21 and r23 (Bampton-SPC integration notes,
       Power)

A review of release 1.1 found four faults, which release 1.2 takes up.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The flow's flat estimate put 1.1's ``clk_core`` skew at 107 ps and
       the project's measurement at 99.1 ps, and the release was held to the
       smaller, 0.8 ps under the limit.
     - medium
     - The flow's estimate carries the 5% derate of the setup checks, which
       is no property of the tree, and the router's own extraction. The
       measurement is right for the requirement and reads 2 ps more than
       sign-off's parasitics, so the releases are held to it. Release 1.2
       measures 93.6 ps (flow 99.8 ps). Closed.
     - record of ``clk_core`` skew of release 1.1; Release 1.2: metal-only
       ECO of the top, run m1
   * - M2
     - The lag bound of 14 was derived by hand and checked by no tool, and
       the delay range now rests on it.
     - medium
     - A checker in the 1.2 testbench asserts the bound at every take and
       that no presented word is being overwritten, in every run of the
       checker targets, each assertion seen to fire once. Sign-off's
       flattened bench cannot build it, so it runs in make and CI. No
       stimulus has reached a lag above 3, so the bound itself is still
       proven by hand only.
     - Function runs of release 1.2 (``make eco12-bench-staging``,
       ``eco12-bench-steer-staging``, ``eco12-staging-fire``)
   * - M3
     - 1.1 took setup at SS from +30.6 to +0.5 ps and the flat skew margin
       from 17.4 to 0.8 ps, and left chain 25 at 765 flops. The worst path
       launched from one of the latest leaves.
     - medium
     - Release 1.2 moves 32 clock sinks off the late leaves under a timing
       guard and re-stitches the chains to 640, 640 and 639. Setup is +5.7 ps
       (aim 10) and skew 93.6 ps (aim 90), limited by the common-path credit
       of the averager's adder paths. The chain length stays open.
     - sign-off of the 1.2 top and ``make eco12-measure`` (Release 1.2:
       metal-only ECO of the top, run m1)
   * - M4
     - The flat timing measurement's table of worst slack between registers
       of one clock took the first path group's path: +112.0 ps for
       ``clk_core`` at func SS in 1.1, an input port's path, while the worst
       register path was +4.2 ps.
     - low
     - The table takes the worst path from a register to a register of each
       clock, and fails where a clock reaches no register or has no such
       path. The record quoting the old figures was corrected. Closed.
     - Layout measurements, Slack between registers of one clock

A review of release 1.2 found six faults, which release 2.0 takes up on new
base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - The delay-range compare of 1.2 sits on the register port's crossing
       into ``clk_core`` and its 1 ns budget: a 21-gate tree, and the worst
       setup in mode ``shift`` at SS fell from +648.2 to +148.1 ps.
     - medium
     - The chain's own range check refuses ``DELAY`` above 989, in
       ``clk_core``, and the top's mark is gone. The crossing's worst path,
       ``u_reg_port.hold_addr[11]`` to ``transfer_addr[11]``, has +648.6 ps
       again. Closed.
     - sign-off of ``spc_top16`` (Release 2.0: the 16-tap derivative, run
       r26); the bench's register runs, 989 taken and 990 and 1,000 refused
   * - N2
     - The staging checker of 1.2 ran in make targets and CI only, not in
       sign-off's bench, and no stimulus within the specification reached a
       lag above 3.
     - medium
     - The lag bound and the overwrite check are assertions of the delay
       line, checked in every run of sign-off's bench, and each failed once
       on a forced case. The simulator reads ``$past`` inside a generate loop
       from the first chain, which also left the assertion of 1.0 to 1.2
       checking chains 1 to 3 against chain 0; the assertions now read
       registers of their own. The bound itself is still proven by hand
       only.
     - sign-off of ``spc_top16`` and ``spc_chain16`` (r26);
       ``make d16-staging-fire``
   * - N3
     - 1.2 missed its aims of +10 ps of setup at SS (+5.7) and 90 ps of flat
       skew (93.6), because the averager's registers of 1.1 hung on the late
       leaves of the rate loop's branch.
     - medium
     - The averager is in the netlist from the first placement, so the tree
       is built and its leaves balanced with its registers. Flat skew 69.0 ps
       (aim 85), setup +40.9 ps at the top and +24.2 ps flat. The top's worst
       path launches at 435.3 ps and is captured at 369.7 ps with 31.4 ps of
       common-path credit. Closed.
     - ``make d16-measure`` and sign-off of ``spc_top16`` (r26)
   * - N4
     - The top's ``clk_core`` scan chains hold 640 flops against 600.
     - low
     - Four chains of 480, 480, 480 and 479 on ``scan_in/out[24]`` to
       ``[26]`` and the new ``[28]``. Closed for 2.0; the rows of 1.1 and 1.2
       stay pending for those releases.
     - ``make d16-scan-shift`` (29 of 29) and ``make d16-check-place`` (r26)
   * - N5
     - The chain, placed four times, has no spare cells, so no metal-only
       change can reach it.
     - low
     - 28 spare groups over the chain's core on a 7 x 4 grid (252 cells,
       24.9 um2, 0.65% of its core, planned into the outline) and 36 in the
       top's free rows, each listed with its place in the hand-off. Closed.
     - Release 2.0: the 16-tap derivative (r26); ``make d16-handoff``
   * - N6
     - The chain's smallest margin in 1.0 was hold in mode ``shift`` at FF,
       +6.1 ps.
     - low
     - Repair margins of 15 ps for hold and 10 ps for setup in the chain,
       and the lanes built ahead of repair and kept from it. The chain holds
       +16.0 ps in both modes at FF, and the flat design +14.1 ps. Closed.
     - sign-off of ``spc_chain16`` and ``make d16-measure`` (r26)

Release 2.1: the gating plan
----------------------------

Release 2.1 recovers power from release 2.0 at the same outline, pins,
function and targets (Bampton-SPC specification, Release 2.1). In sign-off's
power check of 2.0 at the workload, 62% of the chain's 7.74 mW is the clocking
of its flops and their tree, and most of the top's 2,008 flops are clocked in
every cycle although few of them load a new value. The plan changes the clock
structure at both levels, so it was reviewed before its RTL.

The plan keeps every register and the pipeline as they are, except where a
register is replaced by a narrower one of the same timing, and puts the
registers that hold behind clock gates that close in the cycles where they
hold:

- Each gate is the kit's ICG through ``clock_gate``, with its test enable on
  ``scan_en``, so every gate is transparent in scan shift.
- A gate's enable is the OR of every condition under which a register behind
  it may take a new value, the synchronous reset included, because the chain
  and the top reset behind their gates. Registers on one gate keep their own
  load conditions as data enables.
- A gate serves enough flops to pay for its own clock power, about eight.
- Synchronizers, the register port's crossing registers and the SRAM
  interface registers keep their clocks.
- Every gate has an assertion in the RTL, active during reset, that a gated
  register would not have taken a new value, and each assertion is seen to
  fail on a forced bad enable.
- Timing of the data paths is kept. An enable is timed against the gate's
  setup at the clock's launch at the gate.

The review of this plan found five faults, P1 to P5. Four findings of the
review of release 2.0, S1 to S4, are taken up in the same release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A clock gate without its reset term passes the function checks. A
       lockstep run that starts both releases from one power-up reset shows
       no difference, and an assertion disabled during reset never fires.
     - high
     - The lockstep bench also runs the reset runs of the locked bench,
       with resets in mid-traffic, from random register start states. The
       gating assertions stay active during reset, and one forced case drops
       a gate's reset term.
     - ``make d21-lockstep`` (35 of 35 runs, eight of them reset runs from
       random starts) and ``make d21-gate-fire`` (46 of 46 cases, three of
       them a gate without its reset term), runs of r28
   * - P2
     - A forced case in lane 0 says nothing of lanes 1 to 3, because the
       simulator gives ``$past`` inside a generate loop the first instance's
       value.
     - medium
     - The assertions keep earlier values in registers of their own, and the
       forced cases run in the first instance of chain 0 and in the last
       instance of chain 3.
     - ``make d21-gate-fire`` (r28): each case in chain 0's first and chain
       3's last instance
   * - P3
     - The power figure can fall with no design change: a new configuration
       could change the run's window, a clock's rate or the loads, and the
       workload runs with steering off, so gating the idle rate loop would
       count a saving that a steered receiver never sees.
     - high
     - The 2.1 configurations keep 2.0's power settings, loads, drivers and
       workload length. A second power run with steering on, by the same
       method, is reported beside sign-off's, and a saving is claimed only as
       far as it holds there.
     - ``spc_chain21`` and ``spc_top21`` include the locked limits and keep
       2.0's power settings; ``make power-steer`` of both releases (release
       record of 2.1, Power with steering on)
   * - P4
     - The top's goal can be met by the SRAM stand-ins alone, whose Liberty
       charges energy on every clock edge. A gate on their clock would also
       eat the 40 to 80 ps early clock that their hold relies on.
     - high
     - The logic aim is summed from the instance table without the SRAMs.
       The SRAM figure is reported apart as an estimate, and the early clock
       window is kept.
     - ``make d21-power`` (logic power from the instance tables) and the
       SRAM estimate of the release record of 2.1
   * - P5
     - Post-route downsizing called an ECO.
     - low
     - The downsizing is a stage of 2.1's own flow, judged by 2.1's own
       configurations.
     - the chain's size-recovery stage (``recover-chain`` of the 2.1 copy,
       run r28)
   * - S1
     - The chain's views with which the 2.0 top was built and signed off
       were written under the router timer's default, up to 15.3 ps more
       setup on ``ref_slip`` and 5.8 ps more hold on ``ref_sample`` than the
       chain needs.
     - low
     - The chain's views of 2.1 are written with the timer reading the
       layout as sign-off's does, from the first top build.
     - views of ``spc_chain21`` in r28, against 2.0's by ``make
       d21-views-compare`` and ``make d21-views-compare-probe`` (run v1):
       the timer setting moves 8 tables, by up to 15.3 ps at SS, and 2.1's
       layout the rest
   * - S2
     - The flat lanes lead the forwarded clock by only 1.3 ps at the least
       at SS, at the edge of the window of -60 to 0 ps.
     - medium
     - Each lane's skew gate is SLVT and its delay buffers LVT, as far as an
       aim at FF and a floor at SS allow, and the top's receive port nets are
       kept from hold repair, so that every lane lies 10 ps or more inside
       the window at every corner, alone and flat.
     - ``make d21-measure`` (r28)
   * - S3
     - The staging lag bound of 14 is proven by hand only.
     - medium
     - A formal proof of the bound with a model checker, and a proof that
       does not complete stays open with the depth it reached.
     - ``make d21-formal-lag`` and ``make d21-formal-lag21`` (run f1, and
       runs f3 and f4 on the mended take monitor of T1): proven by
       k-induction for chain 3 of the delay lines of 2.0 and 2.1, with the
       rate loop's envelope assumed and 2.1's gates modelled as the library
       cell; open for the four chains after 87 minutes (run f2)
   * - S4
     - The chain clocks 2,482 flops through 16 gates, and clocking is 62% of
       its power.
     - medium
     - The gating plan above, and the narrower registers of the lanes.
     - sign-off's power check of ``spc_chain21`` and ``spc_top21`` (r28);
       the aim of 29.5 mW is missed

After the releases: the take monitor
------------------------------------

A review of the staging's take monitor against the interface's rows on lost
words and receive resets found two faults in every delivered release. Both
are fixed in the sources, and with them in releases 1.2, 2.0 and 2.1
(Bampton-SPC specification, table Changes after release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - A run of lost words that holds the regular empty slot after its first
       slot, which a receive reset of the minimum length or a short stream
       pause gives, counts one lost word too many, and a lost word just after
       a start or a restart is taken for the regular slot. The pairing of
       reference and samples then stays one sample off with no slip, and on
       the loop's source the error moves the reference of every chain.
     - high
     - A regular slot is the one at which ``space`` reaches 52, wherever it
       falls in its run; a stop keeps the reference for 31 slots after the
       last take; the first regular slot within 7 slots of a start without a
       reference is checked by the next one (``early``, ``check``). One case
       of a single lost word stayed open, and T3 closes it. T6 to T8 replace
       the rule.
     - ``make bench-staging`` on the sources and the 1.2, 2.0 and 2.1 copies
       (six runs, all failing before the change), the rate-loop vectors of
       the reference model, ``make d21-formal-lag21``
   * - T2
     - ``taken_word_loaded`` of releases 1.0 to 1.2 fails in chains 1 to 3
       when one chain's ``DELAY`` is written while the others take, because
       the simulator gives ``$past`` inside a generate loop the first
       chain's value.
     - medium
     - The assertion reads a register of its own, as in release 2.0. No
       netlist changes.
     - ``make bench-staging`` (run ``delay_write``) on the sources and the
       1.2 copy


The wait of the start word
--------------------------

The open case of T1 needs information that only the chain has. The chain now
tells the top, with each take, whether the taken word waited three cycles or
more in its FIFO (``ref_waited``, a new partition pin), and the take monitor
uses it at a start without a reference in place of ``early`` and ``check``
(Bampton-SPC specification, Take monitor and Lost words). A new partition
pin changes the architecture, so the faults of the change and of the case it
closes are kept here as for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T3
     - A chain starts without a reference one slot after a regular empty
       slot, the word after its first take is lost, and the receive clock is
       fast enough that the next regular slot comes 60 slots after the last.
       The lost word and the true regular slot lie 58 slots apart, so both
       are taken as regular, ``LOST`` is one short and the pairing stays one
       sample off until the chain stops.
     - high
     - A start whose word waited three cycles or more lies at least 28 slots
       before the regular slot, so the empty slots among its first 16 are
       lost words (``space`` starts at 36). Any other start takes its first
       empty slot as regular (``space`` starts at 52), and its regular slot
       comes within 30 slots, before a second one could. The index moves on
       at most 42 slots late and is never left off. T6 to T8 replace the
       start rule.
     - ``make bench-staging`` runs ``start_wait`` (fails before the change),
       ``start_lost`` and ``wait_bound`` on the sources and the 1.2, 2.0
       and 2.1 copies; ``make d21-formal-lag`` and ``d21-formal-lag21``
   * - T4
     - The new pin moves pins of the chain: the pin placer follows the
       netlist, and 2.1 must keep the pins of 2.0.
     - medium
     - The chain of 2.0 places every signal pin from a table of its first
       layout, with ``ref_waited`` two M3 tracks east of ``ref_take``, and
       2.1 takes the same table. Release 1.2's chain places its pins as
       before, because no later release keeps them.
     - ``make d21-pin-tables``, ``d21-pins``; CI's pin comparison at
       placement
   * - T5
     - The locked benches call their take monitor without the chain's
       ``ref_waited``, so they cannot tell which reading of a start holds. In
       ``fifo_edge`` a spoiled frame falls within 16 slots of a start whose
       word waited, and a monitor that reads every start as one whose word
       did not wait expects ``LOST`` one short there.
     - low
     - The package's monitor reads such starts as ones whose word did not
       wait, and gives ``LOST`` slack wherever the other reading would count
       otherwise, until no empty slot 17 to 59 slots after the start rules it
       out. The locked benches then pass, with some of their ``LOST`` windows
       wider than before (a listed weakness). The staging bench passes the pin
       and checks every start exactly.
     - ``make bench``, ``make bench-staging`` (``start_lost``,
       ``wait_bound``)


The wait at every take
----------------------

The take monitor of T1 and T3 still drew its reference from the run before a
stop, and an empty slot taken as regular reset ``space`` whether it was the
regular slot or a lost word. The monitor now reads ``ref_waited`` at every
take: after a take whose word waited every empty slot of the run is a lost
word, and a slot taken as regular is checked by the take that ends its run,
since only a regular slot raises the wait (Bampton-SPC specification, Take
monitor and Lost words).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T6
     - A stream pause of 14 to 20 samples whose run takes a lost word for the
       regular slot and stops the chain. The restart kept ``space``, so the
       true regular slot after it was counted as a lost word, and every later
       output was paired with the reference sample next to its own.
     - high
     - A stop, a disable and a late move set ``space`` to 52, so the first
       empty slot after a take whose word did not wait is taken as regular,
       and a slot taken as regular is checked by the next take.
     - ``make bench-staging`` (``pause_keep``, ``pauses``)
   * - T7
     - A pause of 26 samples lets the regular slot pass while the chain is
       stopped, and a word lost just after the restart is taken as regular.
       The lost word was never counted.
     - high
     - After the restart's take, whose word waited, every empty slot of the
       run is a lost word.
     - ``make bench-staging`` (``pause_pass``, ``pauses``)
   * - T8
     - Lost words about one regular period apart, each 6 slots earlier in the
       period. Once one was taken as regular, ``space`` counted from it, the
       next one was taken as regular too, and after some periods a lost word
       was never counted.
     - high
     - The take that ends the run of a lost word taken as regular finds it
       lost, since its word did not wait. It counts the word, moves on by it
       with its step, decided on the lag less one, and sets ``space`` to 52.
     - ``make bench-staging`` (``lost_period``); the reference model's
       vectors; ``make d21-formal-lag`` and ``d21-formal-lag21``
   * - T9
     - A pause of exactly 16 samples: the 16th empty slot stopped the chain,
       but the index still held its old value for the take in the next slot,
       so that take did not restart at ``P - D``, and every later output
       stayed one sample off.
     - high
     - The 16th empty slot unlocks the index at its own edge, as a disable
       does.
     - ``make bench-staging`` (``pauses``)
   * - T10
     - The take that finds a lost word late presents its sample before the
       move, one sample before its own.
     - low
     - None: the wait of that take is known only at the take. Only that one
       output of the run is paired off, and the move comes at most 15 slots
       after the word's slot.
     - ``make bench-staging`` (counts such outputs and allows no other)
   * - T11
     - The locked benches call the package's take monitor without
       ``ref_waited``, so they cannot tell which slot taken as regular the
       take that ends its run finds lost.
     - low
     - Without the pin the monitor keeps every reading of the unseen waits
       that a stream between 0.5% slow and 0.5% fast allows, counts from one
       and gives ``LOST`` slack for the others: about one more a start and a
       stop, so some windows are wider than before (after 18 enables of
       ``reference`` 31 to 71 where they were 38 to 46). It assumes that a
       burst or a full FIFO, after which the waits are unknown, is followed
       within 32 slots by a run of at least three empty slots. The staging
       bench passes the pin and checks every output exactly.
     - ``make bench``, ``bench-steer``; ``make bench-staging``
