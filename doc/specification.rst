Bampton-SPC specification
=========================

Bampton-SPC removes the harmonics and sidebands of the LPDDR and display clocks
from the four receive chains of the modem before channelization. The aggressor's
divided clock enters as asynchronous data and is turned into a reference at the
receive sample rate. Each chain filters that reference with a complex adaptive
FIR filter, subtracts the result from its receive samples and adapts the filter
by LMS from an 8-bit error.

The design is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It contains
four hardened chain partitions (``spc_chain``, instances ``u_chain0`` to
``u_chain3``) under the top level (``spc_top``), 21 SRAMs and three clock
families. The ports and registers are specified in the Bampton-SPC interface
document.

The RTL was first frozen at commit 397429b, the sizing to ``TAPS = 20``. A
later RTL change needs a reason from a report, a review or a failing test, and
is recorded with it. The changes after that freeze, all in the top level, are:

.. list-table:: RTL changes after the first freeze
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - rate steering of the reference generator from one source chain, with
       the ``STEER``, ``FREQ`` and ``LOOP`` registers (commit 1937c8c)
     - design review C2 and the review of the amended plan, R11 to R14: a
       chain slips every ``10^6 / x`` samples at an offset of x ppm, and the
       spur after a slip stays above its uncancelled level
   * - a register stage of the sample count and phase by each chain's
       staging (commit 1937c8c)
     - sign-off of run r17, setup in mode ``func`` at SS: -105 ps from
       ``u_ref_gen.sample_count`` to ``u_delay_line.gen_stage[3].target``
   * - take monitors that count lost words in ``LOST`` and realign each
       staging (commit 1937c8c)
     - design review R12
   * - the source's register stage captured by the rate loop at the take, in
       place of a snapshot in every chain's staging, before the error is
       formed (commits d2ff478 and d7806d9)
     - sign-off of the top on the RTL of 1937c8c, setup in mode ``func`` at SS:
       -17 ps from ``u_rate_loop.source`` to ``u_rate_loop.error``; and the
       placement check of the top's scan chains, 608 ``clk_core`` flops a
       chain against the limit of 600 with a second register of the snapshot
   * - the assertions ``formed_count_forward`` (``ref_gen``) and
       ``frequency_in_range`` (``rate_loop``) judged only while the reset is
       known (commit eeb7398); no logic changed, and the synthesized netlists of
       both levels are equal to those of d7806d9
     - the register runs at ``TAPS`` 12, 16 and 20 in the four-state
       simulator (run r20): both assertions fired at the first two
       ``clk_core`` edges, while the reset synchronizer's output was still
       unknown

The RTL is frozen again at commit eeb7398. The outline did not change.

Release 1.0 is the design of commit e34396d. Releases 1.1 and 1.2 were made
as ECOs on its routed top: each RTL change is a patch that the build applies
to a copy of the sources. A change that every release needs is made in the
sources themselves.

.. list-table:: Changes after release 1.0
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - release 1.1: the held ``F`` is the mean of ``F + corr`` over a window
       of locked edges, with ``STEER.hold_fast`` and the ``HOLD`` register
       (see Held frequency)
     - the hold after a stopped source ended in a slip 50 to 260 ms later,
       because the held value carried the loop's lock dither (Slips and hold
       time)
   * - release 1.1: 30 groups of spare cells in the top's free rows, each a
       scan flop, two NAND2, two NOR2, two inverters and an AO22 with all
       inputs tied low (Bampton-SPC integration notes, Spare cells)
     - the ECO changes the base layers anyway, and spares allow later fixes in
       metal only
   * - release 1.1: the top's scan chain 25 (``scan_in/out[25]``) holds
       765 flops, over the flow's chain length limit of 600
     - the 188 new flops are scan flops in ``clk_core``, and the three
       ``clk_core`` chains of the top held 577 each, so they cannot fit under
       600 without a new chain and new scan ports, which the frozen ports
       exclude. The limit stays, and the miss is listed as open.
   * - release 1.2: the ``DELAY`` range ends at 989 in place of 1,000. The
       top's register port marks a ``DELAY`` write above 989 so that the
       chain's own range check refuses it (Sizes and margins, Delay range).
     - the staging lag that decides a take reaches 14 samples (Staging lag),
       and at a delay near 1,000 a lag of 8 or more can present a word that
       is being overwritten
   * - release 1.2: a metal-only ECO of the routed top of release 1.1, on its
       spare cells, with the chain's layout unchanged
     - the chain's layout, shared by the four instances, has no spare cells
   * - the sources of every release: the take monitor finds the regular slot
       wherever it falls in a run of empty slots, keeps its reference across
       a stop, and checks the first regular slot after a start without one
       (commit 788e52f; Take monitor, Lost words)
     - the staging bench of commit 1caac41: a run of lost words that held
       the regular slot, a receive reset of the minimum length, the locked
       source with such runs, and a lost word after a restart or an enable
       each moved the pairing of reference and samples by one sample for good
   * - the sources of releases 1.0 to 1.2: the delay line's assertion
       ``taken_word_loaded`` reads a register of its own, as in release 2.0
       (commit 788e52f); no netlist changes
     - the staging bench's run ``delay_write``: with ``DELAY`` written to one
       chain while the others take, the assertion failed in chains 1 to 3 in
       the simulator of sign-off's bench, which gives ``$past`` inside a
       generate loop the first chain's value
   * - release 1.2: its top laid out anew from its sources by the flow of
       release 1.0, around the chain of release 1.0, in place of the ECOs
     - the take monitor's change reaches the top's base layers (four chains,
       12 new flops). Releases 1.0 and 1.1, which are no longer delivered,
       keep the layouts and ECO scripts of commit 9222f91
   * - the sources of every release: the chain raises ``ref_waited`` with a
       take whose word waited three cycles or more in its FIFO, and the take
       monitor sets ``space`` from it at a start without a reference, in
       place of ``early`` and ``check`` (commit 95b66c7; Take monitor, Lost
       words)
     - the staging bench of commit 74b2871: a chain started one slot after
       a regular empty slot at +50 ppm, with the word after its first take
       lost, counted no lost word and kept the pairing one sample off until
       its next start (run ``start_wait``), and 11 of 180 such starts of run
       ``start_lost`` did the same
   * - releases 1.2, 2.0 and 2.1: both levels laid out anew, the chain of 2.0
       and 2.1 with its signal pins from a table of its first layout and
       ``ref_waited`` added (commit d4e8b50)
     - the new partition pin changes the chain's netlist, and the pin placer
       follows the netlist
   * - the sources of every release: the take monitor reads ``ref_waited``
       at every take, checks each slot taken as regular by the take that
       ends its run, and keeps no reference across a stop (commit ef906c5;
       Take monitor, Lost words)
     - the staging bench's runs ``pause_keep``, ``pause_pass``,
       ``lost_period`` and ``pauses``: a stream pause that stopped the chain
       after a lost word was taken as regular, a pause that let the regular
       slot pass while the chain was stopped, and lost words about one
       regular period apart each left the pairing one sample off for good
   * - the sources of every release: the 16th empty slot of a run unlocks
       the staging's index at its own edge, so that a take in the next slot
       restarts at ``q_0 = P - D`` (commit 6de2d95; Delay line and staging)
     - the staging bench's run ``pauses``: after a pause of exactly 16
       samples the take in the slot after the stop presented a sample from
       the old index, and every later output stayed one sample off
   * - releases 1.2, 2.0 and 2.1: the tops laid out anew, with the top's
       synthesis at high effort; the chains' sources and settings are those
       of run r33
     - the change reaches the top's base layers alone. At the default effort
       the 2.0 top's rate loop came out 56 ps slower by synthesis's estimate,
       and its layout missed setup by 79 ps

The RTL change of release 1.1 (``eco/rtl.patch``) is frozen at commit
351f471. Its ports and outline are those of release 1.0. The RTL change of
release 1.2 (``eco12/rtl.patch``) is applied after that of release 1.1 and
touches only the top's register port. It is frozen at commit cf0b930. Its
ports and outline are those of release 1.0. The sources, and with them the RTL
of releases 1.2, 2.0 and 2.1, were frozen again at commit 95b66c7, and the
top's delay line changed at commits ef906c5 and 6de2d95, for the reasons
given in the table. They are frozen at 6de2d95. The chain has one port more than in
release 1.0 (``ref_waited``), and the outlines did not change.

Release 2.0 is a derivative at ``TAPS = 16`` with 17 SRAMs, on new base
layers at both levels. What it changes, and its freeze, are given in Release
2.0 at the end of this specification.


Function
--------

Every chain receives 24-bit samples (12-bit I and Q) over a DDR lane interface
at 245.76 Msps, forwarded with its own clock ``rx_fclk<c>``. An asynchronous
FIFO brings the samples into ``clk_core``. The core side works in slots of four
``clk_core`` cycles (250 Msps), so a slot is available for every sample and
about one slot in 59 stays empty.

The top generates one reference stream in the ``clk_core`` domain at the
receive sample rate, steered to the samples of one chain, and stores it in a
delay line of 1,024 samples. Each chain reads the reference at its own
programmed delay and takes one reference sample for every receive sample it
processes. Each chain holds ``TAPS`` complex weights for each of 16 weight
sets, selected per slot by ``agc_set<c>``.

``TAPS`` is 20 in the design as built, so a chain has ``NW = TAPS/4 = 5``
weight SRAMs and the top holds 20 weight SRAMs and the delay-line SRAM. The
value is set once in the RTL package ``spc_pkg`` and is not overridden at any
instance. The throughput does not depend on ``TAPS``.

The plan had 16 taps, which gave too few cells. The first synthesis counted
54,163 cells at ``TAPS = 16`` against the planned 112,000, and 66,079 at
``TAPS = 20`` (run record First synthesis). Of the accepted sizes 12, 16 and
20, 20 is the one nearest the plan, and it also cancels the spurs near
250 MHz best (see Reference model and cancellation). The sizes 12 and 16 are
run outside sign-off by compiling the design with another package.


Units
-----

.. list-table:: Chain partition (``spc_chain``)
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``rx_capture``
     - seven lanes, each captured by a rising-edge and a falling-edge flop.
       The deserializer aligns to ``rx_frame`` and forms one 24-bit word every
       4 UI.
   * - ``rx_fifo``
     - asynchronous FIFO of 8 words of 24 bits with 4-bit Gray pointers, write
       side in ``rx_fclk``, read side in ``clk_core``, reset coupling of the
       two sides and the drop counter
   * - ``ref_window``
     - ``TAPS + 2`` signed 8-bit reference samples, shifted once per take
       and held as radix-4 Booth digits (12 bits a sample) for the
       multipliers
   * - ``weight_pipe``
     - slot grid and claim decision, SRAM read and write sequencing, read-data
       and write-data registers, weight clear and register access to the
       weights
   * - ``fir_lane`` (``NW``)
     - products and partial sums of the filter for the taps of one SRAM
   * - ``lms_lane`` (``NW``)
     - update products for the taps of one SRAM, shift by ``mu`` and 32-bit
       saturating add
   * - ``canceller``
     - subtraction, rounding and saturation to the 16-bit output and the
       8-bit error
   * - ``chain_regs``
     - chain control, status and counters on the configuration bus

.. list-table:: Top level (``spc_top``)
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``ref_gen``
     - three-flop synchronizer on ``agg_in``, steered phase accumulator and
       interpolation to the receive sample rate, sample counter ``P`` and
       its paired phase
   * - ``rate_loop``
     - take errors of the source chain, set point, proportional and integral
       steering (``F``, ``corr``) and lock
   * - ``delay_line``
     - packing into 32-bit words, the delay-line SRAM schedule, and per chain
       the register stage of ``P``, the staging, the take monitor and the
       lost-word counter
   * - ``reg_port``
     - ``cfg_clk`` register port, four-phase handshake into ``clk_core``,
       decode and configuration bus to the chains
   * - ``out_stage``
     - output registers for ``out_*`` and input registers for ``agc_set*``
   * - ``weight_ram``
     - wrapper of ``fakeregfile_64x64``, both clocks on ``clk_core``
       (instances ``g_chain[c].g_wram[s].u_wram``)
   * - ``delay_ram``
     - wrapper of ``fakeram7_256x32`` (instance ``u_dram``)


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup / hold
     - logic
   * - ``clk_core``
     - 1.000 ns
     - 30 / 8 ps
     - top, core side of every chain, 21 SRAMs
   * - ``rx_fclk<c>``
     - 2.0345 ns (491.52 MHz)
     - 60 / 8 ps
     - capture, deserializer and FIFO write side of chain c
   * - ``cfg_clk``
     - 4.000 ns
     - 100 / 8 ps
     - cfg side of the register port

The clocks are asynchronous to each other. No clock is divided. In mode ``func``
``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` every clock runs at
10 ns with ``scan_en`` and ``scan_mode`` at 1. Resets are synchronized into
each clock by ``reset_sync`` and used synchronously, because the kit's scan
flops have no asynchronous reset.


Core slot pipeline
------------------

A slot is four ``clk_core`` cycles on a free-running grid. The grid starts at
the chain's core reset release: the first edge at which the chain's logic is
out of reset is edge A of slot 0. Slot m starts at edge A.

At A the chain decides whether slot m carries a sample. It claims one when the
FIFO's occupancy, as seen in the core domain, exceeds the number of claims not
yet popped, and both sides of the FIFO are out of reset and restarted. A claim
stays outstanding from A to its pop at A + 7, so at A at most one earlier claim
(that of slot m-1) is outstanding. A word is therefore never claimed twice, even
when the FIFO holds a single word and the stream stops, or a reset empties the
FIFO. A reset that empties the FIFO cancels every outstanding claim.

A word can be claimed at the first slot boundary at least 4 ``clk_core`` edges
after the first edge that follows its write. The word is written at the third
rising edge of ``rx_fclk<c>`` after the falling edge that captures its UI3,
five half periods (about 5.1 ns) later. The write pointer passes two
synchronizer stages and one further register, and the occupancy is registered
once more.

.. list-table:: Slot m, group g = 0 to 3
   :header-rows: 1
   :widths: 14 86

   * - edge
     - action
   * - A
     - claim decision, ``set_m`` sampled from the registered ``agc_set``,
       reference take (window shift and ``ref_take`` registered)
   * - A + g
     - read address ``{set_m, g}`` to every weight SRAM
   * - A + 1 + g
     - SRAM read
   * - A + 2 + g
     - read data registered
   * - A + 3 + g
     - filter products registered, updated weight registered on the
       write-data flops
   * - A + 4 + g
     - SRAM write of the updated weight (when the update applies), partial
       sum accumulated
   * - A + 7
     - sample popped from the FIFO, ``y_m`` complete
   * - A + 8
     - ``out_i``, ``out_q``, ``out_valid`` and ``e_m`` registered in the chain
   * - A + 9
     - ``out_*`` registered at the top (``out_valid<c>`` high in the cycle
       after A + 9)

A carried slot takes its reference sample at A when the chain is enabled. While
``CTRL.enable`` is 0 a carried slot still pops its sample but takes no
reference, gives no output and writes no weight. An outstanding claim that a
reset cancels gives no output, so no later update is driven by it. The
reference sample that it took stays taken. After a receive reset alone, the
update applied within a cancelled slot (driven by the error of slot m-2)
proceeds. A core reset discards every pending update.

Slot m reads group g at A + 1 + g. Slot m-1 writes the same group at A + g, one
cycle earlier, so every read sees every earlier write and no bypass is needed.


Arithmetic
----------

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - format
   * - receive sample ``d = (di, dq)``
     - 12-bit two's complement each
   * - reference sample, window entry ``win[t]``
     - signed 8 bits, -64 to 64
   * - weight accumulators ``wi``, ``wq``
     - 32-bit signed (SRAM bits [31:0] and [63:32])
   * - coefficients ``ci``, ``cq``
     - ``wi[31:16]``, ``wq[31:16]``, signed 16 bits
   * - filter sums ``yi``, ``yq``
     - 27-bit signed, exact
   * - outputs ``out_i``, ``out_q``
     - signed 16 bits, four fraction bits below the sample's LSB
   * - errors ``e_i``, ``e_q``
     - signed 8 bits, -128 to 127, in units of the sample's LSB
   * - step ``mu``
     - 0 to 15

The window is ``win[0..TAPS+1]`` with ``win[0]`` the newest sample taken. At a
take the window shifts by one and ``win[0]`` receives ``ref_sample``. The
window keeps its entries while the chain is disabled or stopped, and only the
core reset clears it.

The filter of slot m uses the weights read in slot m for ``set_m`` and the
window as it stands after the take of slot m::

   yi = sum over t = 0 .. TAPS-1 of ci[t] * win[t]
   yq = sum over t = 0 .. TAPS-1 of cq[t] * win[t]

   out_i = sat16((di <<< 4) - ((yi + 32) >>> 6))
   e_i   = sat8(((di <<< 4) - ((yi + 32) >>> 6) + 8) >>> 4)

and likewise for Q. The error is taken from the difference before it is
saturated to 16 bits. Shifts are arithmetic and round towards minus infinity.

The update applied in slot m writes back the words read in slot m. It applies
when slot m-2 carried a sample that gave an output, ``CTRL.adapt`` and
``CTRL.enable`` are 1 at A of slot m, and ``set_(m-2) = set_m``. With k the
number of reference takes in slots m-1 and m (0 to 2)::

   wi[t] <= sat32(wi[t] + ((e_i(m-2) * win[t + k]) <<< mu))
   wq[t] <= sat32(wq[t] + ((e_q(m-2) * win[t + k]) <<< mu))

``win[t + k]`` is the window entry that stood at ``win[t]`` for sample m-2. The
product is 15 bits signed, and a shift by up to 15 stays within 31 bits. A
change of weight set drops at most two updates.


Reference generator
-------------------

``agg_in`` passes a three-flop synchronizer (``sync_bit`` with 3 stages). At
every ``clk_core`` edge the synchronizer's output gives ``s_cur = +1`` when it
is 1 and -1 otherwise, and ``s_prev`` is the value one edge earlier. Both are
-1 at reset.

A phase unit is 1/768 of a ``clk_core`` cycle, and a sample period is 3,125
phase units at the nominal rate. The phase accumulator ``acc`` (28 bits, 0 at
reset) holds the integer phase ``ph = acc[27:16]`` (0 to 3,124) and 16
fraction bits. At every edge it adds::

   step = 768 * 2^16 + F + corr

with the steering word ``F`` and the correction ``corr`` as registered before
the edge (see Rate steering). When ``acc + step`` reaches ``3125 * 2^16`` or
more, ``acc`` becomes ``acc + step - 3125 * 2^16`` and a reference instant
occurs with ``r = ph`` of the new ``acc``. Otherwise ``acc`` becomes
``acc + step``. The instant lies about ``r/768`` of a cycle before the edge, so
the sample is interpolated between the two 1 GS/s values around it::

   a      = (min(r, 768) * 85) >> 10        (0 to 63)
   sample = s_prev * a + s_cur * (64 - a)   (-64 to 64)

``r`` is at most 767 at the nominal step and 768 with a positive ``F``. It
exceeds 768 only when ``corr`` is larger than one phase unit, which the fast
gains can give (see Steering word and accumulator), and such an instant is
interpolated as ``r = 768``.

With ``F`` and ``corr`` at 0 the generator gives exactly 768 samples in every
3,125 cycles (245.76 Msps) and is identical to the generator before steering.
The sample of an instant found at edge n is registered at edge n + 2, and the
sample counter ``P`` (10 bits, the samples produced since reset, modulo 1,024)
counts it at the same edge. Edge 0 of the generator is its first active edge.
The top's blocks take the core reset through one register more than the
chains, so edge 0 of the generator falls one edge after edge A of the chains'
slot 0 (when the synchronizers of the top and the chain resolve the release at
the same edge).

The generator registers ``ph`` twice more, as ``ph_d1`` and ``ph_d2``, so that
after edge n the pair of ``P`` and ``ph_d2`` describes edge n - 2. ``P``
counts the instants up to that edge and ``ph_d2`` is the phase after it. The
pair forms the count ``X = P + ph_d2 / 3125`` samples, which never steps back
from one edge to the next (apart from the wrap of ``P``). ``P`` with ``ph``
itself would step back after every instant, because ``ph`` falls at the
instant two edges before ``P`` counts it.

Two choices of the generator follow from the receive path:

* The reference runs at the receive sample rate, and a chain takes one
  reference sample for every receive sample. A reference paired with samples by
  slot time instead (one per 4.000 ns slot against one sample per 4.069 ns)
  meets each sample 0 to 4 ns away from its own time, wrapping every 59 slots.
  A fixed 16-tap filter then leaves a 100 MHz spur at -3.7 dB and cancels
  nothing at 250 MHz.
* There is no decimating filter, so the aggressor's tones keep their level and
  alias as they do in the receive samples. A third-order CIC decimator would
  make the reference zero at 250 MHz (four consecutive 1 GS/s samples sum to
  zero) and attenuate 200 and 400 MHz by 36 dB and 266.7 MHz by 69 dB.

The linear interpolation leaves images of every tone at 1 GHz minus the tone,
attenuated by the interpolator's sinc-squared response. Near 250 MHz such an
image folds to within 10 MHz of the tone at 245.76 Msps, which limits the
cancellation there (see the cancellation figures below).


Rate steering
-------------

The forwarded receive clocks come from one transceiver synthesizer (one
frequency, unrelated phases) and ``clk_core`` from another PLL. Their ratio
can be up to 100 ppm off the nominal 768 samples in 3,125 cycles, and at a
fixed rate every chain's staging would slip one sample every ``10^6 / x``
samples for an offset of x ppm (see Slips). The rate loop (``rate_loop``)
therefore steers the generator to the takes of one chain, the source. The other
chains receive at the same rate and follow with it.

At the edge T at which the staging registers a take of the source, the loop
registers the source's register stage (see Delay line and staging), the count
``snap_count`` and phase ``snap_phase`` of edge T - 4, with a valid flag, when
its state is not IDLE. The selection and the wire from the chain's column take
that cycle, and the subtraction and the error's adders the next, because the
two do not fit one cycle together at the slow corner. The source's lost-word
flag passes the same kind of register. The loop keeps a 10-bit take count
``Tc`` of the source. For each take of the source, at T + 1::

   d  = signed10(snap_count - Tc)       (Tc taken as snap_count at the first take)
   e  = d * 3125 + snap_phase           (phase units, 17 bits)
   Tc = Tc + 1                          (snap_count + 1 at the first take)

A lost word of the source (see Take monitor) adds one to ``Tc``, so that ``e``
keeps its value across it. ``e`` is the generator's count at the take less the
source's count of samples, in phase units and up to a constant. Takes fall on
4 ns slot boundaries while samples arrive every 4.069 ns, so ``e`` carries a
sawtooth of about one sample peak to peak with a period of 59 slots. At the
nominal ratio the take pattern repeats exactly every 3,072 takes (3,125 slots,
12.5 us).

.. list-table:: Loop states
   :header-rows: 1
   :widths: 14 86

   * - state
     - action
   * - IDLE
     - ``F`` and ``I`` hold, ``corr`` is 0. When ``STEER.enable`` is 1 and a
       chain is eligible (enabled and running), the lowest-numbered eligible
       chain becomes the source, and the state is AVERAGE.
   * - AVERAGE
     - ``F`` and ``I`` hold, ``corr`` is 0. The first take of the source sets
       ``Tc``. The sum of ``e`` over 3,072 takes becomes the set point ``S0``
       (28 bits), and the state is RUN.
   * - RUN
     - for every take ``eps = S0 - 3072 * e`` (29 bits), and the integrator
       ``I`` and ``corr`` are updated from ``eps``. Every 3,072 takes the
       block sum ``S`` of ``e`` gives ``lock = |S - S0| < 600000`` (the block
       mean within 1/16 sample of the set point).

AVERAGE and RUN return to IDLE at the edge that sees ``STEER.enable`` at 0,
the source disabled or stopped, or a take with ``d`` outside -8 to 7. That
edge changes nothing else and clears ``lock``. A new source is chosen in IDLE
one edge later, so a lower-numbered chain that is enabled while the source
runs never takes the source back.

The update in RUN is::

   I    = clamp(I + (eps >>> STEER.ki), -16383 * 4096, 16383 * 4096)   (28 bits)
   corr = eps >>> (4 + STEER.kp)                                      (26 bits, one edge)
   F    = (I + 2048) >>> 12                                           (15 bits, every edge)

``eps`` is positive when the reference has fallen behind the takes, and a
positive ``F`` speeds the reference up. Shifts are arithmetic and round
towards minus infinity.

.. list-table:: Edges of a take of the source
   :header-rows: 1
   :widths: 14 86

   * - edge
     - action
   * - T
     - take registered by the staging, the source's register stage
       registered in the loop when the state is not IDLE
   * - T + 1
     - ``d``, ``e`` and ``Tc`` registered, or IDLE for a take out of range
   * - T + 2
     - ``S`` in AVERAGE (``S0`` at the 3,072nd take), or ``eps`` and the block
       sum in RUN, with ``lock`` at the end of a block
   * - T + 3
     - ``I`` and ``corr`` registered in RUN
   * - T + 4
     - ``corr`` in the step of ``acc``, ``F`` registered from the new ``I``,
       ``corr`` back to 0
   * - T + 5
     - the new ``F`` in the step of ``acc``

The registers ``STEER`` (enable, ``kp``, ``ki``), ``FREQ`` (``F``), ``LOOP``
(source, active, averaging, lock) and ``LOST`` (per chain) are given in the
Bampton-SPC interface, Register port. ``STEER`` resets to enable 0, ``kp`` 4
and ``ki`` 11, so the design runs at the fixed rate until steering is enabled.
The fast setting ``kp`` 0 and ``ki`` 3 serves the testbench. The sizes, gains
and the figures of the loop are derived under Sizes and margins.


Delay line and staging
----------------------

The delay line (``u_dram``, ``fakeram7_256x32``) stores the reference samples
four to a word. Sample ``4j + i`` occupies bits ``[8i+7:8i]`` of word
``j mod 256``, so the line holds the last 1,024 samples. A word is complete at
most once in 16 cycles, because four samples take at least 16.3 cycles at the
nominal rate and 16.2 at the highest rate that ``F`` allows.

The SRAM runs on a fixed 16-cycle frame counted from reset. A complete word is
written in frame cycle 0, so it waits up to 15 cycles. Chain c may read one word
in every frame cycle other than 0 whose number is ``c + 1`` modulo 4 (chain 0
in cycles 1, 5, 9 and 13, chain 3 in cycles 4, 8 and 12), so the four chains
never meet. The SRAM's inputs are registered, and a word read lands in the
staging two edges after the read is issued. Each staging holds up to four
words around its next sample, one of them behind it because the first take can
step back. It reads a word only when that word has been written.

Each chain's staging takes ``P``, ``ph_d2`` and the history flag through a
register stage of its own (``stage_count``, ``stage_phase``), placed in the
chain's column. The stage is the only copy of ``P`` that the staging reads.
The staging presents ``ref_sample`` ``q_k`` for the chain's k-th take after
enabling. Samples below index 0, before ``P`` first reaches ``D``, are
presented as 0.

* While the chain is disabled or stopped, the staging tracks the target
  ``P - D``. The first take after enabling, or after a stop, at edge A gets
  ``q_0 = P - D`` with ``P`` as sampled at edge A - 4, the value that a
  register clocked at that edge captures (``P`` after edge A - 5).
* After take k, ``q_(k+1) = q_k + 1 + s``. With
  ``L = (P - D) - (q_k + 1)`` and ``P`` as sampled at edge A - 1 (``P`` after
  edge A - 2), ``s`` is +1 (one sample skipped) when ``L > 2``, -1 (one sample
  repeated) when ``L < -2`` and 0 otherwise. The staging applies it at A + 1.
* Every ``s`` other than 0 is a slip. ``ref_slip`` is high in the cycle after
  A + 1, and the chain's ``SLIPS`` register counts it at A + 2.
* A lost word found by the take monitor at an empty slot at edge E moves the
  index on by one sample at E + 1. One found at take k moves it with the
  take: ``q_(k+1) = q_k + 2 + s``, with ``s`` decided on ``L - 1``. Neither
  is a slip.

The staging registers the take at A + 1, so on the generator's edges a take
of the chain at A is seen by the take monitor and the rate loop at edge
T = A + 1.

``D`` is the ``DELAY`` register (reset value 64). It can only change while the
chain is disabled. Its range is 16 to 989 samples from release 1.2, and 16
to 1,000 in releases 1.0 and 1.1 (see Sizes and margins, Delay range).

Take monitor
~~~~~~~~~~~~

A chain claims no slot for a word that never reached its FIFO, so a lost word
shows as one more empty slot than the sample rate gives. The monitor of each
chain classifies every empty slot while the chain runs. A chain runs from its
first take after enabling until it is disabled or stopped. Its slot boundaries
fall 4, 8 and up to 124 edges after its last take.

.. list-table:: Take monitor of chain c
   :header-rows: 1
   :widths: 16 84

   * - register
     - rule
   * - ``gap``
     - edges since the last take, 0 at a take, counting up to 127 and holding
   * - ``run``
     - empty slots since the last take (0 to 16)
   * - ``space``
     - slots since the last empty slot taken as regular, saturating at 63.
       It is 52 at reset, while the chain is disabled, after a stop and
       after a late move
   * - ``running``
     - set at a take, cleared while disabled and at a stop
   * - ``last_low``
     - ``ref_waited`` was low with the last take
   * - ``taken``
     - an empty slot of the current run was taken as regular

A slot boundary is an edge without a take at which ``gap + 1`` (its value
before the edge) is a multiple of 4 from 4 to 124, while the chain is enabled.
While the chain runs, a boundary is an empty slot. The empty slot is taken as
regular when ``last_low`` is 1 and ``space`` is at least 52: ``space``
becomes 0 and ``taken`` is set. Every other empty slot is a lost word, for
which ``lost`` is high for one edge, the index moves on by one sample at the
next edge and ``space`` counts up. Every empty slot adds one to ``run``, and
at the 16th the chain is stopped and ``space`` set to 52.

A take sets ``run`` and ``taken`` to 0 and ``last_low`` to the inverse of
``ref_waited``. When ``taken`` is set, the chain runs and ``ref_waited`` is
low with the take, the slot taken as regular was a lost word (see Lost
words). The take then counts it (``lost`` high for one edge), moves the index
on by it together with its own step, and sets ``space`` to 52. Its slip rule
decides on ``L - 1``, the lag that the index would have had if the word had
moved it at its own slot, and the take itself is presented before the move.
Any other take adds one to ``space``.

The chain raises ``ref_waited`` with ``ref_take`` when the word of the take was
already in its FIFO, and not yet claimed, in the second cycle of the slot
(edge A - 3), so it waited three cycles or more before its claim at A. The
register ``waited`` of ``weight_pipe`` compares the FIFO count with the claims
not yet popped at that edge.

``LOST`` counts the lost words of the chain (16 bits, saturating, cleared by
any write). A stream that stops leaves 16 empty slots before the stop. All 16
are counted as lost words, less one when one of them is taken as regular.
Words lost while the chain is stopped are not counted, because the staging
restarts at ``P - D``.

Slips
~~~~~

The staging follows ``P``, which counts the generator's instants, while the
chain takes references at its receive sample rate. When the loop runs, the
generator follows the source's takes. Every chain on the same transceiver
synthesizer then keeps a constant lag apart from the sawtooth of its own take
pattern, and no chain slips (none in 10^6 samples of each chain at +10 and
-10 ppm, see Sizes and margins, Slips and hold time).

At the fixed rate (steering off or not yet running) and for a chain whose
clock differs from the source's, a relative offset of x ppm drifts the staging
by one sample every ``10^6 / x`` samples (about 4 ms at 1 ppm). The first slip
comes after two to three samples of drift, and then one slip follows every
``10^6 / x`` samples. Every slip moves the reference by one sample against the
receive samples, and the converged filter then shifts the phase of every tone
by ``360 * f / 245.76 MHz`` degrees (226 degrees at 400 MHz, 146 degrees at
100 MHz). For steps beyond 60 degrees the spur right after the slip is larger
than without cancellation, until the LMS loop converges again (see Reference
model and cancellation). The ``SLIPS`` register counts the slips, and lost
words are not counted there.


Weight layout
-------------

SRAM s of chain c (``g_chain[c].g_wram[s].u_wram`` at the top, s = 0 to
``NW-1``) holds taps
``NW*g + s`` for g = 0 to 3 at address ``{set[3:0], g[1:0]}``. Each 64-bit word
holds the I accumulator in bits [31:0] and the Q accumulator in bits [63:32].
Every SRAM serves one tap per cycle, so a slot reads and writes every tap once.
With ``TAPS = 20`` SRAM 0 holds taps 0, 5, 10 and 15, and SRAM 4 holds taps
4, 9, 14 and 19. At ``TAPS = 16`` SRAM 0 holds taps 0, 4, 8 and 12, and at
``TAPS = 12`` taps 0, 3, 6 and 9.

The weight SRAM wrapper drives ``wmask_in[31:0]`` from mask bit 0 (I half) and
``wmask_in[63:32]`` from mask bit 1 (Q half). Weights are unknown after power-up
and are kept across every reset. They are set by register writes or by
``CTRL.clear``.


Capture FIFO
------------

``rx_capture`` forms a word from UI0 to UI3, with UI0 on a rising edge of
``rx_fclk`` and ``rx_frame`` high in UI0 only. A word starts at a rising edge
with the frame high and the next falling edge with it low. A frame high in UI2
or UI3 discards the partial word, and a frame high in UI2 and low in UI3
starts the next word there. Discarded partial words are not counted. The FIFO holds 8 words. A word that
arrives while the FIFO is full, or while either side is in reset or not yet
restarted, is dropped and counted in ``DROPS``.

Either side's reset empties the FIFO on both sides. Each side raises a flag in
its own reset and keeps it until the other side has echoed it, so a reset of
any length is seen on both sides. A side runs again only when its own flag, its
echo and the other side's flag are all low, which means that neither side
restarts until both are out of reset.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - every ``clk_core`` register of the top and the chains: ``CTRL``,
       ``DELAY``, ``SCRATCH``, ``STATUS``, ``SLIPS``, ``STEER``, ``LOST``, the
       window, the slot grid, ``ref_gen`` (``acc``, ``P``), the rate loop, the
       delay line's schedule, staging and take monitors, the output and
       select registers. Through the FIFO coupling the write side of every
       capture FIFO is emptied as well. Weights in SRAM are kept.
   * - ``rx_rst_n<c>``
     - chain c's ``rx_fclk`` logic and ``DROPS``, and through the coupling
       the read side of its FIFO. Outstanding claims of chain c are
       cancelled.
   * - ``cfg_rst_n``
     - the ``cfg_clk`` side of ``reg_port``

Each level synchronizes each reset into each clock domain that uses it with
``reset_sync`` (two flops, assertion and release both synchronous): the core
and cfg resets at the top, the core and rx resets in every chain. The
synchronized reset rises after the second edge at which the pin is seen low, so
the registers are cleared at the third. It falls after the second edge at which
the pin is seen high, so the first active edge is the third (one edge later
when the first flop resolves late). The top's blocks (reference generator,
delay line, output stages) each take a registered copy of the top's core
reset, so their first active edge is the fourth. The rate loop takes its own
copy as well, so it starts at the generator's edge 0. The chains' slot grid and
the top's register port use the synchronized reset directly.

Further synchronizers that resets pass through:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - stages
   * - FIFO reset flag and echo, each way
     - ``rx_fclk<c>`` / ``clk_core``
     - ``clk_core`` / ``rx_fclk<c>``
     - 2
   * - top's synchronized core reset, and the register port's mark of a
       request met by it
     - ``clk_core``
     - ``cfg_clk``
     - 2
   * - request and acknowledge of the register port
     - ``cfg_clk`` / ``clk_core``
     - ``clk_core`` / ``cfg_clk``
     - 2
   * - ``agg_in``
     - asynchronous
     - ``clk_core``
     - 3

The flag, echo and handshake synchronizers have no reset, so each always shows
the other side's present state.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 32 ns. A level crossing into a clock
domain is certain to be caught by a two-flop synchronizer when it lasts one
period of that clock plus the flop's window, and the length is sized at two
periods of the slowest clock that must see each reset directly:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - reset
     - slowest clock that must see it
     - two periods
   * - ``cfg_rst_n``
     - ``cfg_clk`` (cfg side of the register port)
     - 8 ns
   * - ``rx_rst_n<c>``
     - ``rx_fclk<c>`` (rx side, FIFO write side)
     - 4.1 ns
   * - ``core_rst_n``
     - ``clk_core`` (top and chains)
     - 2 ns

The other domains see a reset through flags that are held until they have
answered, so they need no further length:

* The FIFO coupling raises a flag in the reset domain and holds it until the
  other side has echoed it.
* The register port marks a request that is up at the core side during a core
  reset and holds the mark until the cfg side has withdrawn the request.
* Every synchronous pipeline clears in one cycle of the synchronized reset.

The longest is 8 ns, so 32 ns leaves a factor of 4 of margin.

Register port across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No transfer completes while the core side is in reset. The core side's
acknowledge and read data have no reset and are cleared only through the
handshake. A request that is up at the core side during a core reset is marked
there and is no longer served. The mark is held until the request falls, so the
cfg side sees even the shortest core reset.

When the cfg side sees the mark (through two ``cfg_clk`` stages) while its
request is pending, it withdraws the request, waits until the acknowledge, the
mark and the core reset (synchronized into ``cfg_clk``) are all low, and issues
the transfer again. Only the acknowledge of the reissued request completes the
transfer, so a write that a core reset erased is written again after the reset.
An acknowledge seen before the mark means that the transfer completed before
the reset. When both are seen in the same ``cfg_clk`` cycle, the mark wins and
the transfer is issued again. The cfg side accepts no new request while it sees
the core reset or the mark.

A ``cfg_rst_n`` alone returns the cfg side to idle with ``reg_ack`` and
``reg_rdata`` at 0 and abandons a pending transfer. The core side ends its part
through the handshake when it sees the request fall. An abandoned write may or
may not have taken effect, so the master repeats it after the reset. The cfg
side accepts a new request once the acknowledge of the abandoned transfer, if
any, has fallen.


Floorplan
---------

The die is 390.1 x 138.5 um (2.8:1), and each chain is 90.72 x 54.0 um (both
derived under Sizes and margins). The four chains sit in a row, in chain order
from west to east, just above a band of four top rows along the south edge of
the core. The band holds the 36 receive port buffers directly under their
pins. The channels between chains are 8.2 um wide and at most 10 um.

Chain c's receive ports sit on the die's south edge directly under the chain's
own receive pins, with equal wire lengths across the seven lanes and the
forwarded clock. Above each chain its five weight SRAMs stand in one row,
orientation R0 or MY only, as two pairs and one single SRAM, each group centred
in a third of the chain's width. The two SRAMs of a pair (SRAMs 0 and 1, 2 and
3) face their pin edges across a shared vertical channel of 10 um, and SRAM 4
has a channel of its own on its west side. The channel carries the SRAM
wires south to the chain's north edge, where the weight pins lie under their
SRAMs. Rows beside each pin edge stay free for repair buffers.

The chain's other core-domain pins (clock, reset, reference, select, outputs,
configuration, scan) lie on its north edge between the SRAM groups. The delay
line's SRAM and logic, ``ref_gen``, ``rate_loop`` and ``reg_port`` sit in the
west of the top area next to their pins. Each chain's staging, with its
register stage of the count and phase, sits in a strip along the south of the
north area in that chain's column, so that the long wires from ``ref_gen`` end
on a register by the chain. The ``out_stage`` registers sit under the north
pins of their chain's column. Outputs, ``agc_set`` and ``clk_core`` are on the
north edge, the register port and ``agg_in`` on the west edge. The scan ports
of each chain's scan chains sit on the south edge under that chain, west of its
receive ports, and the top's own scan ports, ``scan_en`` and ``scan_mode`` on
the west edge.

Chains route signals on M1 to M5 and build their grid up to M5. The top routes
on M1 to M7, with M6 and M7 straps over everything and M5 straps across the
SRAMs' M4 supply stripes.


Clocking
--------

``clk_core`` enters at the centre of the north edge. A top trunk reaches the four
chain clock pins with equal delay, and the top's flops hang from it with a delay
that matches the chains' internal insertion. Insertion is at most 595 ps from
the pin to every flop and SRAM clock pin at the slow corner, and the skew across
all of them is at most 100 ps, both measured flat.

Each weight SRAM is clocked 40 to 80 ps ahead of its chain's interface flops.
The SRAM inputs need 50 ps of hold, and the chain flop's clock-to-output plus
its port buffer is only 45 to 57 ps at FF, while the setup paths into the SRAMs
have over 500 ps to spare. The early clock stays within the insertion and skew
limits. At each level the registers on port paths stay within sign-off's
window around their clock's mean arrival (5% of the period or 30 ps).

``rx_fclk<c>`` has its own tree inside chain c, with at most 200 ps to every
capture flop. The lane data paths are delay-matched to it with data arriving
about 30 ps before the clock: every lane lies between -60 and 0 ps on both
edges, with a spread of at most 30 ps per chain. A lane at +60 ps would leave
no setup margin at SS, so the limit of 60 ps is met from its early side.


Sizes and margins
-----------------

Latency
~~~~~~~

A weight's read (A + 1 + g) to its write-back (A + 4 + g) is 3 cycles, against
a limit of 7. A sample's FIFO read (A + 7 of slot m) to the last write-back
driven by its error (group 3 of slot m + 2, edge A + 15) is 8 cycles, against a
limit of 11. Both are checked by assertions in the RTL. A stage added on the
read-to-write path that makes it 4 cycles or more would need a bypass from the
write pipeline.

Throughput
~~~~~~~~~~

A chain offers 250 Msps of slots against 245.76 Msps of samples, so 1.7% of the
slots stay empty in steady state (one in 59). The chain keeps up with a receive
clock up to 1.7% fast.

FIFO depth
~~~~~~~~~~

From the writer's view a word occupies the FIFO from its write until the
returned read pointer shows it popped:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - write pointer registered and two ``clk_core`` stages, one more register
     - up to 5 ns
   * - wait for the next slot boundary
     - up to 4 ns
   * - claim to pop (A to A + 7)
     - 7 ns
   * - read pointer registered, two ``rx_fclk`` stages and one more register,
       with a cycle of phase
     - up to 8.1 ns

The total is at most about 24 ns, or 5.9 sample periods of 4.069 ns, so the
writer sees at most 6 words in the FIFO in steady state. The two further words
cover a claim delayed by a slot and the phase of the write against the slot
grid. A FIFO of 8 words therefore drops nothing at the nominal rate.

Cell count
~~~~~~~~~~

The plan estimated 24,000 cells per chain and 16,000 at the top, 112,000 in
all. The first synthesis counted far fewer at every accepted size (run record
First synthesis, before scan, clock trees and repair):

.. list-table:: Cells after the first synthesis
   :header-rows: 1

   * - ``TAPS``
     - chain
     - top
     - four chains and the top
   * - 12
     - 10,218
     - 4,033
     - 44,905
   * - 16
     - 12,516
     - 4,099
     - 54,163
   * - 20
     - 15,510
     - 4,039
     - 66,079
   * - plan
     - 24,000
     - 16,000
     - 112,000

At the planned 16 taps the chain came to about half of its estimate and the
top's units to about a quarter of theirs. ``TAPS = 20`` is the accepted size
nearest the plan and is the one built. A chain has 15,510 cells (2,927 flops,
2,237.7 um\ :sup:`2`) and the top 4,039 cells (1,307 flops). The planned
sizes are corrected from these counts, and nothing is added to reach a size.

The rate steering, the staging's register stage and the take monitors (RTL
frozen again at d7806d9) brought the top to 6,935 cells with 1,820 flops,
besides its 21 SRAMs and four chains; the chain is unchanged (run r20,
synthesis).

Chain outline
~~~~~~~~~~~~~

The chain's core is sized from its synthesized netlist at 58% utilization::

   core area = (A_cells + A_scan + A_taps + A_repair) / 0.58
             = (2,237.7 + 213.4 + 21.1 + 179.0) / 0.58 = 4,571 um2

``A_scan`` is 0.0729 um\ :sup:`2` for each of the 2,927 flops, the difference
between a scan flop and a plain one. ``A_taps`` is a tap cell at each row end
and one every 50 um of row. ``A_repair`` is 8% of the cell area, for placement
repair, the ``scan_en`` tree and the hold buffers at the SRAM ports. At an
aspect of 0.583, with the width rounded up to 0.432 um (sites and M5 tracks)
and the height to whole rows, the core is 88.56 x 51.84 um (192 rows), and
with a margin of 1.08 um the chain's outline is 90.72 x 54.0 um. The chain is
wide and low because the top places four in a row, each under its own SRAMs
and receive lanes.

The outline was fixed at this size when the RTL was frozen, and the layout
scripts give it as numbers. The floorplan stops when a netlist needs more core
than 58% utilization allows, so that a later change cannot move the outline.
The chain's die area is 4,899 um\ :sup:`2`, against a limit of 4,900.

Die
~~~

Across, the die holds the four chains at a pitch of 98.928 um (chain and
8 um channel, rounded up to 0.432 um so that every chain sits on the row sites
and the M5 tracks), which leaves channels of 8.208 um, and margins of
1.296 um::

   width  = 1.296 + 4 * 90.72 + 3 * 8.208 + 1.296 = 390.1 um

Up, from south to north, it holds the margin (1.08), the band of four rows and
one cut row (1.35), the chain (54.0), a gap for the buffers on the SRAM wires
(4.32), the weight SRAMs (28.0), a gap (4.32), the delay-line SRAM (42.0) and
the north margins (3.24). Each step is rounded up to the 0.27 um row grid,
which gives 138.5 um. The height is set by the two rows of SRAMs above the
chains rather than by the chains.
The die is fixed at 390.096 x 138.51 um (54,032 um\ :sup:`2`, against a limit
of 54,050) in the layout scripts.

Timing views
~~~~~~~~~~~~

The top's Liberty views are written from the finished layout, one corner to a
session, with the timer reading the layout as sign-off's timer does: the
inputs of a gate that carry one signal are timed one input at a time, not as
switching together. At each corner every port arc of a view (input setup and hold,
output delay and clock-to-output) must agree with flat timing of the same path
through both levels within the larger of 10 ps and 5% of the arc. 10 ps is
the top's hold-repair margin, and 5% is the derate that the constraints put on
each side of a path.

Loop stability and step size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error of slot m is first applied in slot m + 2 and first reaches the filter
in slot m + 3, so the loop delay is three slots. For one eigenmode of the
reference the weights obey ``w(m+1) = w(m) - g * w(m-2) + ...``, with the
characteristic equation ``z^3 - z^2 + g = 0``, which is stable for
``0 < g < 2 sin(pi/10) = 0.618``.

With the error in units of the sample's LSB, the coefficient taken from bits
[31:16] and the output scaled by 1/1024, the loop gain is
``g = 2^(mu - 26) * lambda``, where ``lambda`` is an eigenvalue of the window's
correlation matrix. The largest eigenvalue is at most the trace,
``TAPS * 64^2 = 81,920`` (about ``2^16.3``) for ``TAPS = 20``, so
``g <= 2^(mu - 9.7)`` and every ``mu`` up to 8 is stable for any reference.
For a single aggressor tone the largest eigenvalue is about half the trace, so
``mu = 9`` is stable and ``mu = 10`` lies just beyond the limit
(``g`` = 0.625).

The mean square of a reference sample is about ``64^2 * (1 - 4f/3 GHz)``,
because a fraction ``2f / 1 GHz`` of the samples fall on an edge of the
aggressor and take a value between -64 and 64. For a 400 MHz aggressor the loop
time constant is about ``2^(11.8 - mu)`` slots (3,500 slots at ``mu = 0``, 55
slots at ``mu = 6``). A small ``mu`` tracks a drifting phase poorly: with the
receive clock 2.6 ppm off the fixed ratio the 400 MHz spur moves by
``2.6e-5`` rad per sample, which leaves about -27 dB of tracking error at
``mu = 1``. A large ``mu`` adds noise: the excess error power is about
``2^(mu - 27)`` times the trace, relative to the noise at the error (16% at
``mu = 8`` for a full-scale reference). The useful range is
``mu`` = 4 to 8.


Steering word and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One LSB of ``F`` adds ``2^-16`` phase unit per edge, which is
``2^-16 / 768 = 1.99e-8`` of the rate (0.0199 ppm). The specified steering
range of +/-200 ppm needs ``F`` = +/-10,066, and 15 bits give +/-16,383
(+/-325.5 ppm), which leaves room for the loop's overshoot while it acquires.
``-16,384`` never occurs, because ``I`` is clamped. The other widths follow
from the ranges of the loop:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - quantity
     - bits
     - range
   * - ``acc``
     - 28
     - 12 integer bits for 0 to 3,124 and 16 fraction bits, so that one LSB of
       ``F`` is a fraction of a phase unit. ``acc + step`` needs 29 bits
       before the wrap.
   * - ``e``
     - 17
     - ``d`` of -8 to 7 gives -25,000 to 24,999
   * - ``S``, ``S0``
     - 28
     - 3,072 takes of at most 25,000 in magnitude, 76.8 M
   * - ``eps``
     - 29
     - ``S0 - 3072 * e``, at most 153.6 M in magnitude
   * - ``I``
     - 28
     - clamped to +/-16,383 * 4,096, with 12 bits below ``F``'s LSB
   * - ``corr``
     - 26
     - ``eps >>> 4`` at ``kp`` 0 is at most 9.6 M in magnitude
   * - ``Tc``, ``d``
     - 10
     - as ``P``, so that a lag of up to 7 samples wraps correctly
   * - take counter of a block
     - 12
     - 0 to 3,071

The integrator keeps 12 bits below ``F``, so that an error too small to move
``F`` by one LSB per take still accumulates, and ``F`` is rounded to nearest
from it. The mean of ``F`` after lock is then within about one LSB of its ideal
value, ``768 * 2^16 * x * 10^-6`` for an offset of x ppm (see Lock time).

A correction of more than one phase unit (``|corr| >= 2^16``) moves an instant
by a whole phase unit at once and can give ``r`` above 768. At the default
``kp`` of 4 this needs an error of more than about one sample, and the
largest ``corr`` (0.6 M, 9 phase units) gives ``r`` of at most 777. At ``kp``
0 ``r`` can reach 914. The interpolator takes every ``r`` above 768 as 768,
which keeps ``a`` within 6 bits. In the runs of the record ``r`` reached 768
at the default gains and 771 at the fast gains.

Loop gains
~~~~~~~~~~

A phase error of ``D`` phase units of the reference against the source gives
``eps = 3072 * D`` per take (4.069 ns). The correction moves ``acc`` once by
``3072 * D / 2^(20 + kp)`` phase units, and the integrator changes ``F`` by
``3072 * D / 2^(12 + ki)`` LSB, which adds ``F * 4.069 / 2^16`` phase units
per take. The loop is therefore of second order with, per take::

   Kp = 3072 / 2^(20 + kp)
   Ki = 12500 / 2^(28 + ki)
   fn = sqrt(Ki) / (2 * pi * 4.069 ns)
   zeta = Kp / (2 * sqrt(Ki))

.. list-table::
   :header-rows: 1

   * - setting
     - ``kp``
     - ``ki``
     - ``Kp``
     - ``Ki``
     - natural frequency
     - damping
     - time constant ``1 / (zeta * wn)``
   * - default
     - 4
     - 11
     - 1.83e-4
     - 2.27e-8
     - 5.90 kHz
     - 0.61
     - 44.4 us
   * - fast
     - 0
     - 3
     - 2.93e-3
     - 5.82e-6
     - 94.4 kHz
     - 0.61
     - 2.78 us

The damping does not depend on the setting as long as ``ki - 2 * kp`` stays
at 3. From the stage register's edge T - 4 to the correction at T + 4 the
loop is delayed by 8 edges, two takes, which is small against ``1 / wn`` (6,600 takes
at the default and 415 at the fast setting).

Added jitter
~~~~~~~~~~~~

The sawtooth of ``e`` (one sample peak to peak, period 59 slots, a
fundamental of 0.92 ns rms at 4.2 MHz) reaches the reference mainly through
``corr``. The loop passes it with a gain of about ``Kp / (2 * pi * 53 / 3072)``,
1.7e-3 at the default and 2.7e-2 at the fast setting, which gives 1.55 ps and
24.8 ps rms. The reference instants were measured against their straight line
over 100,000 samples after the loop settled. The part faster than a
256-sample moving average matches this estimate at every offset from -200 to
+200 ppm (run record Cancellation runs, Rate steering):

.. list-table:: Deviation of the reference instants from a straight line, ps
   :header-rows: 1

   * - offset
     - default, rms
     - default, peak to peak
     - default, fast part rms
     - fast gains, rms
   * - 0 ppm
     - 1.78
     - 7.7
     - 1.52
     - 29.5
   * - +10 ppm
     - 8.48
     - 33.8
     - 1.51
     - 33.5
   * - -10 ppm
     - 1.72
     - 7.6
     - 1.54
     - 26.9
   * - +100 ppm
     - 1.65
     - 6.9
     - 1.53
     - 26.8
   * - -100 ppm
     - 1.66
     - 6.7
     - 1.53
     - 26.5
   * - +200 ppm
     - 1.82
     - 8.9
     - 1.54
     - 26.9
   * - -200 ppm
     - 1.78
     - 8.6
     - 1.52
     - 26.0
   * - +10.5 ppm
     - 16.71
     - 64.4
     - 1.52
     - 33.0
   * - +11.5 ppm
     - 18.96
     - 67.9
     - 1.54
     - 33.4
   * - -136 ppm
     - 7.21
     - 28.2
     - 1.52
     - 27.9

The slower part is a wander of the reference that the takes alias from the
sawtooth. Near an offset at which the take pattern has a short period (58
takes at +11.0 ppm, 115 takes at -136 ppm) the alias falls inside the loop's
bandwidth, and the reference follows it by up to 1/58 of a sample (70 ps)
peak to peak. At the offset itself the alias is constant and the wander
vanishes (1.66 ps rms at +11.0 ppm). The wander is slower than the loop's
natural frequency, and the LMS loop follows it: at +11.5 ppm the worst chain
cancels every tone within 0.5 dB of its figure at 0 ppm (see Reference model
and cancellation).

Lock time
~~~~~~~~~

The lock time runs from the write of ``STEER.enable`` with every chain
running to the first rise of ``LOOP.lock``. It is at least 25 us, the 12.5 us
of averaging and one block of 3,072 takes. At +/-100 ppm the reference drifts
by 0.31 sample during the averaging, because ``F`` still holds its value, and
the loop removes the resulting error with its time constant of 44 us. No chain
slipped while the loop acquired in any of the runs.

.. list-table:: Lock and ``F`` after lock (run record Cancellation runs, Rate steering)
   :header-rows: 1

   * - offset
     - gains
     - lock time
     - ideal ``F``
     - mean ``F``
     - ``F`` range
   * - +100 ppm
     - default
     - 112.5 us
     - 5,033.2
     - 5,032.1
     - 5,028 to 5,039
   * - -100 ppm
     - default
     - 100.0 us
     - -5,033.2
     - -5,034.1
     - -5,038 to -5,028
   * - +10 ppm
     - default
     - 25.0 us
     - 503.3
     - 502.8
     - 485 to 532
   * - -10 ppm
     - default
     - 25.0 us
     - -503.3
     - -504.3
     - -508 to -497
   * - +100 ppm
     - fast
     - 25.0 us
     - 5,033.2
     - 5,033.3
     - 4,124 to 6,563
   * - -100 ppm
     - fast
     - 25.0 us
     - -5,033.2
     - -5,032.9
     - -5,909 to -3,562

``F`` was taken from 400 us after the start to the end of the run (about
400 us). Its range is the sawtooth and the wander that the integrator passes,
about +/-5 LSB at the default gains, -18 to +29 LSB near +11 ppm and up to
about 1,500 LSB at the fast gains.

Slips and hold time
~~~~~~~~~~~~~~~~~~~

With the loop running, no chain slipped in 10^6 samples of each of the four
chains at +10 and -10 ppm. The same streams at the fixed rate gave 8 or 9
slips per chain, the first after 171,475 to 255,983 samples and then one every
about 99,900 samples (run record Cancellation runs, Rate steering).

``F`` holds while the loop is in IDLE or AVERAGE. Its resolution limits the
rate error to half an LSB (0.0099 ppm), which takes 2 samples of drift, the
margin of the slip rule, in ``2 * 10^8`` samples (0.82 s). ``F`` holds the
value of the edge at which the source stopped, and within the range of the
lock table. The hold was measured with the source (chain 0) stopping and
``STEER.enable`` cleared at the same edge, so that the loop stays in IDLE
while chains 1 to 3 keep receiving:

.. list-table:: First slip with ``F`` held
   :header-rows: 1

   * - offset
     - ``F`` held
     - ideal ``F``
     - rate error
     - first slip of chains 1 to 3
   * - +100 ppm
     - 5,030
     - 5,033.2
     - -0.063 ppm
     - 96.6 ms
   * - -100 ppm
     - -5,035
     - -5,033.2
     - -0.036 ppm
     - 191.0 ms
   * - +10 ppm
     - 495
     - 503.3
     - -0.165 ppm
     - 51.5 ms

A change of source holds ``F`` for the 12.5 us of averaging only, in which
the reference moves by at most about 2 ps at these errors.

Held frequency
~~~~~~~~~~~~~~

From release 1.1 the loop holds a mean rate instead of the last ``F``. The
generator's rate offset at an edge is ``F + corr``, and only the sum of the two
follows the receive rate. The mean of ``F`` alone sits about one LSB below the
ideal ratio once the loop has settled, at every offset: the integrator's shift
rounds towards minus infinity, so ``I`` settles where ``eps`` is positive on
average, and the proportional path then carries about +1 LSB a cycle in
``corr``. The reference model, run at the default gains from lock with the
mean taken over windows of ``2^N`` edges, gave these errors of the mean of
``F + corr`` against the ideal ``F`` (run record Held frequency: window of the
mean, one start per offset):

.. list-table:: Error of the mean of ``F + corr``, LSB
   :header-rows: 1

   * - window
     - later windows, worst over 0, +/-10, +/-100 ppm
     - first window after lock
   * - ``2^20`` edges (1.05 ms)
     - 1.06 (at +10 ppm)
     - up to 7.0
   * - ``2^21`` edges (2.10 ms)
     - 0.48 (at +10 ppm)
     - up to 3.5
   * - ``2^22`` edges (4.19 ms)
     - 0.09
     - up to 1.7

The loop still rings when ``lock`` first rises, so the first window after lock
is discarded. Near +11.5 ppm the slow wander of the error (Added jitter)
reaches the mean of a short window. A window of ``2^21`` edges keeps the mean
within half an LSB there, so the rounded value stays within one LSB of the
ideal ratio, and the first held value comes 4.2 ms after lock. Over eight
random starts at each of 0, +/-10 and +/-100 ppm the held ``F`` was within
0.68 LSB of the ideal value, and the first slip came 557 ms or more after the
stop (run record Held frequency). ``2^22`` edges would give more margin at
+10 ppm for twice the wait.

The averager works on every ``clk_core`` edge:

* ``rate = F + corr`` is registered (27 bits, since ``|F| <= 16383`` and
  ``corr`` has 26 bits).
* An edge counts while the loop is in RUN with ``lock`` at 1 and does not
  leave RUN at that edge. Any other edge clears the window count, the sum and
  the flag ``settled``.
* A window is ``2^21`` counted edges in a row (``2^13`` with
  ``STEER.hold_fast``). The sum of ``rate`` over a window needs 48 bits
  (``2^21 * 2^26``). At the last edge of a window the count and the sum start
  again, and ``settled`` is set. A window that ends with ``settled`` already
  set gives its total ``T``. The first window after the loop has been out of
  lock is discarded.
* The held value is ``H = clamp((T >>> 21) + T[20], -16383, 16383)``, the mean
  rounded half upwards (``T >>> 13`` and ``T[12]`` with ``STEER.hold_fast``),
  registered two edges after the window's last edge, when ``HOLD.valid`` is
  set.
* While the loop is not in RUN and ``HOLD.valid`` is 1, ``I`` takes ``H *
  4096`` at every edge, so ``F`` equals ``H`` one edge later. This covers IDLE
  (no eligible source, ``STEER.enable`` at 0, a take out of range) and AVERAGE
  (while a new source's error is averaged). In RUN the integrator starts from
  that value.

``H`` and ``HOLD.valid`` are cleared only by the core reset. A loop that was
never locked, or that has not completed a window after the discarded one,
leaves ``HOLD.valid`` at 0, and ``F`` then holds its last value exactly as in
release 1.0. A loop that stops after a short lock keeps the held value of an
earlier lock, which measured the same receive rate. ``STEER.hold_fast``
selects ``2^13`` edges (8.2 us), which serves testbenches as the fast gains
do. It should be changed only with steering off, because the window end and
the rounding read it at different edges. ``HOLD`` reads ``H`` and
``HOLD.valid`` (Bampton-SPC interface, Register port).

Set point and change of source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set point is the sum of ``e`` over the first 3,072 takes of a source,
which is a whole take pattern at the nominal ratio. Its sawtooth sums to the
same value over any whole pattern, so the loop holds the reference where it
stood when the source was chosen, whatever the phase of the source's own
clock. A set point taken from a single take would move the reference by up to
half a sample at every change of source.

The source is chosen only in IDLE, as the lowest-numbered eligible chain, and
is kept until it is disabled or stopped, until ``STEER.enable`` is cleared or
until a take falls out of range. The loop leaves at the first edge that sees
the source ineligible, chooses the next source one edge later and averages for
12.5 us with ``F`` held before it steers again. In the run record, with
chain 0 disabled after 60,000 samples, chain 1 took over 1 ns later and ran
12.5 us later:

.. list-table:: Change of source, cancellation of chains 1 to 3 (``mu`` = 6)
   :header-rows: 1

   * - tone, offset
     - 1,000 samples before
     - 1,000 samples after
     - next 1,000 samples
     - reference offset moved
   * - 400 MHz, +10 ppm
     - 36.6 dB
     - 36.5 dB
     - 36.6 dB
     - +41.6 ps
   * - 400 MHz, -100 ppm
     - 36.7 to 36.8 dB
     - 37.1 to 37.2 dB
     - 37.0 dB
     - +4.1 ps
   * - 100 MHz, +10 ppm
     - 45.2 to 45.5 dB
     - 45.2 to 45.6 dB
     - 45.9 to 46.2 dB
     - -39.5 ps
   * - 100 MHz, -100 ppm
     - 45.6 dB
     - 45.5 to 45.7 dB
     - 45.8 to 46.1 dB
     - -1.4 ps

The offset moved is the difference of straight lines fitted to the instants
over 100 us before the change and 100 us after the new source ran. At
+10 ppm it lies within the slow wander of the reference there (34 ps peak to
peak), which the new set point takes at the value it has during its
averaging. No chain slipped.

Lost words
~~~~~~~~~~

Between regular empty slots each word is claimed about 0.068 ns closer to its
arrival than the one before (0.068 to 0.070 ns over +/-200 ppm), since a slot
is 4 ns and a sample 4.069 ns. The regular empty slot comes where this wait
would fall below the shortest that a claim allows, and the word after it
waits nearly 4 ns longer. A lost word does not change the wait of the words
around it, because the next word keeps its place on the arrival grid. In
cycles counted from the FIFO count, the wait runs from 7 down to 4 over a
period, so ``ref_waited`` (a wait of 6 or 7) is high for the first 28 to 30
takes after a regular slot and low for the rest. Two facts follow, whatever
words are lost:

* After a take whose word waited, the next regular slot is at least 28 slots
  away (more than 2 ns of wait), so every empty slot of its run, which stops
  the chain at 16, is a lost word.
* Only a regular slot raises the wait. A run that follows a take whose word
  did not wait holds the regular slot exactly when the take that ends it has
  ``ref_waited`` high.

Over +/-200 ppm regular empty slots come 58 to 60 slots apart. While the
chain runs, the slot taken as regular in a run that holds the regular slot
is the first at which ``space`` reaches 52, which is that slot or one before
it in the run, so ``space`` is at least 58 at the next regular slot, and the
threshold of 52 leaves 6 slots of margin. After a start, a stop or a late move
``space`` is 52, so the next empty slot after a take whose word did not wait
is taken as regular. Every regular slot is therefore taken as regular, and a
run that holds one reaches a ``space`` of 52 at exactly one of its slots,
wherever the regular slot lies in the run.

A lost word taken as regular is found by the take that ends its run, whose
word did not wait. That take counts it and moves the index on by it, and
decides its slip as if the word had moved the index at its own slot. So
every lost word moves the staging on by exactly one sample and is counted
once, and a restart at ``P - D`` is followed by exactly the moves of the words
lost after it. Such a word is moved at most 15 slots late, and the one take
that ends its run is presented the reference sample one before its own. From
the next take on the pairing is right. In a running stream these are the lost
words in the last 6 or 7 slots before a regular slot. After a start, a stop
or a late move they are the lost words that come after a take whose word did
not wait and ahead of the next regular slot.

In silicon a synchronizer that resolves one cycle late can only lower the
wait by one cycle. The word after a regular slot then still waits 6 cycles,
and a word that waited keeps the regular slot at least 27 slots away, so both
facts hold. The staging bench checks the distance from every start to the
next regular slot against ``ref_waited`` in its ``wait_bound`` run, and the
pairing of every output in the runs of the checks of the flow and CI, Staging
bench.

The rule holds for receive clocks down to about 2,300 ppm slow, where regular
empty slots come 52 slots apart. A slower stream (the testbench runs one 0.5%
slow, with regular empty slots about 46 slots apart) has every second regular
empty slot counted as a lost word. Its staging then moves ahead, and the slip
rule brings it back, so such a stream slips about twice as often as at a fixed
rate. This lies far outside the 100 ppm that the steering assumes. Dropped
words at a full FIFO leave no empty slot, because every slot takes a word while
the FIFO is full, so they are corrected by slips as before.

.. list-table:: Take monitor, four streams of 100,000 samples each (run record Cancellation runs, Rate steering)
   :header-rows: 1

   * - offset
     - slots from one regular slot to the next
     - lost words, clean streams
     - dropped words
     - lost words found
     - found by the next take
     - slips
   * - -200 ppm
     - 58 to 59
     - 0
     - 784
     - 784
     - 71, one slot late
     - 0
   * - -100 ppm
     - 58 to 59
     - 0
     - 784
     - 784
     - 79, one slot late
     - 0
   * - 0 ppm
     - 58 to 59
     - 0
     - 784
     - 784
     - 80, one slot late
     - 0
   * - +11 ppm
     - 58 to 59
     - 0
     - 784
     - 784
     - 81, one slot late
     - 0
   * - +100 ppm
     - 59 to 60
     - 0
     - 784
     - 784
     - 86, one slot late
     - 0
   * - +200 ppm
     - 59 to 60
     - 0
     - 784
     - 784
     - 95, one slot late
     - 0

A lost word of the source adds one to ``Tc``, so it does not reach the loop
as a step of one sample. Against the same run without the loss, a lost word
found at its own slot moved the reference by at most 0.4 ps, and one found by
the next take by 1.1 ps.

Delay range
~~~~~~~~~~~

The lower bound comes from the write schedule. A take can need a sample up to
one ahead of ``P - D``. That sample's word is complete up to 3 samples later,
waits up to 17 cycles to be written, up to 4 cycles for the chain's next read
cycle, and 3 cycles to be read and presented, which is 24 cycles or about 6
samples. With the two edges of the counter's latency and the staging's own
registers, a delay under about 11 samples can present a word that was not yet
read. The register stage of ``P`` makes the target one edge older, so the
newest sample that a take can need comes a quarter of a sample earlier. The
steering changes the rate by at most 325 ppm, and a correction moves an
instant by less than one cycle. A lost word moves the index to where it would
have been without the loss, which the slip rule already bounds. The range
therefore still starts at 16, which leaves just over 5 samples of margin. The
staging asserts that the word of every take was loaded.

The upper bound keeps every word that the staging reads within the part of
the line that its read check accepts. The check takes a word as written when
its address less the write count, modulo 256, is 4 or more. The four
addresses from the write count on, among them the one that is written next,
are therefore held back, and a read is good only while its word lies at most
252 words (1,008 samples) behind the write count. A word 253 to 256 words
back is never read, and one further back reads as the word that overwrote it.

The staging reads only the word of its index and the two words after it. The
word that it keeps behind the index was read before the index left it. The
oldest read is that of the index word after a flush, when a take moves the
index outside the held words. After take k the index is
``q_(k+1) = q_k + 1 + s = P - D - L + s``, with ``P`` as sampled at edge A - 1,
and a lag of 3 or more gives ``s = +1``. A take that moves on by a lost word
late leaves the index where a take decided on ``L - 1`` would, and the sample
that it presents, one before its own, lies in a word that the staging holds.
The index changes at A + 1 and the
flush reloads the head at A + 2. The read is issued in the chain's next read
cycle. The longest wait is that of chain 3, whose flush in frame cycle 12
leaves the read to frame cycle 4, 8 cycles later. The write count at that
read covers the words complete by the frame cycle 0 before it, with ``P`` as
sampled at edge A + 6. Over those 7 edges ``P`` moves on by at most 2 samples
(0.246 sample an edge and two corrections of at most 0.047). With the worst
alignment of ``P`` to the words, every read is therefore good when::

   D + L + 1 <= 1,008

The terms add up to the 1,024 samples of the line as follows.

.. list-table:: Upper bound of the delay range, in samples
   :header-rows: 1
   :widths: 60 20 20

   * - term
     - release 1.0
     - release 1.2
   * - addresses held back by the read check (4 words)
     - 16
     - 16
   * - ``P`` moving on up to the write before the read
     - 2
     - 2
   * - skip of the take (``s = +1``)
     - -1
     - -1
   * - lag ``L``
     - 3
     - 14
   * - upper bound of ``D``
     - 1,000
     - 989
   * - spare
     - 4
     - 4

Release 1.0 sized the bound for a lag of 3, which leaves one word to spare.
The lag that decides a take reaches 14 samples (see Staging lag), so release
1.2 ends the range at 989, with the same spare of one word. At 1,000 the rule
leaves room for a lag of 7.

Release 1.2 changes the top in metal only, so it keeps the bound in the top's
register port. When the port takes a transfer from its hold registers into
``clk_core``, a ``DELAY`` write of a value (``[9:0]``) above 989 is taken
with bits 5:3 set. A value from 990 to 1,000 then becomes 1,016 or more, and
a larger value stays above 1,000, so the chain's own range check drops the
write and sets ``STATUS.access_error`` as for any other value out of range.
This holds for any upper bound of 960 or more, because every value from 961
to 1,023 has bits 9:6 set and becomes at least 1,016. The port also marks the
write data of a ``DELAY`` read, which is harmless because the chain ignores
the write data of a read, and no register of the top itself lies at the
address of ``DELAY``, so the mark never reaches one. The comparison works on
the hold registers, whose paths into the transfer registers have a budget of
1 ns, so that the mark adds nothing to the paths from the transfer registers
to the chains. The chain's layout, which the four
instances share, has no spare cells and is not touched. A base-layer
revision of the chain would move the bound into its own range check
(``delay_error`` in its register block), with 989 in place of 1,000, and drop
the mark in the port.

Staging lag
~~~~~~~~~~~

The slip rule acts only at takes, while ``P`` and the lost words move the lag
``L`` between them. The largest lag that can decide a take is 14 samples, at
every chain and for any streams, register writes and state of the loop. The
bound follows from the rules of the staging, the take monitor and the loop
alone, so it holds at any offset between the receive clocks and in release
1.1, whose held ``F`` keeps the range of ``F``.

Let take k of a chain come at edge A_k, n_k slots after take k - 1, with
``L_k`` the lag that decides it and ``s_k`` its step. A gap holds at most one
empty slot taken as regular that leaves the index where it is, because
``space`` stays below 52 for the rest of the gap after one, and every other
empty slot moves the index on by one sample before the next take. When the
take finds the slot taken as regular to be a lost word, it decides on the lag
less one, as if the word had moved the index, and moves on by it with its
step, so the lag that decides it is that of a gap without a regular slot.
While the chain stays enabled, with gaps of at most 16 slots, the lag of the
next take is::

   L_(k+1) = L_k + dP_k - n_k - s_k + r_(k+1)

where ``dP_k`` counts the instants found at edges A_k - 3 to A_(k+1) - 4 and
``r_(k+1)`` is 1 when the gap held a slot taken as regular that the take
keeps as regular. A gap of 17 slots or more (the 16th empty slot stops the
chain) or a new enable restarts the staging from ``P - D``, with a lag of 0 or
-1, which is no skip.

For a take b, let a be the last take of the same run of the staging whose
step is not a skip. Then ``L_a - s_a`` is at most 2, every take between them
skips, and each gap holds at most one regular slot, so the sum of the rule
over the N slots from a to b gives::

   L_b <= 3 + (dP - N)

with ``dP`` the instants over the same 4N edges.

The generator adds ``768 * 2^16 + F + corr`` per edge against a wrap of
``M = 3125 * 2^16``, so ``dP - N < 1 + Z(t2) - Z(t1)``, where ``Z`` is the sum
over the edges of ``(768 * 2^16 + F + corr) / M - 1/4``, in samples. Since
``|F| <= 16,383``, every edge lowers ``Z`` by 0.00416 to 0.00432 apart from
its correction. A correction is 0 outside RUN, comes at most once in four
edges (at T + 4 of a take of the source), and lies within +/-0.0469 sample.
For a positive ``eps`` it is at most ``eps / 16``.

The take count ties ``Z`` to the error. Between two takes of the source,
``Tc`` grows by the slots between them less the regular slot among them. For
takes i and j of one averaging and RUN, with ``e`` in samples,
``Z(T_j - 4) - Z(T_i - 4) = e_j - e_i - R`` to within 0.001 sample, where
``R`` (at least 0) counts the regular slots of the source between them. ``e``
lies within -8 to +8 samples, and ``S0 / 3072`` below 8.

Let ``Z`` reach its largest value over the edges from t1 to t2 at t*. Unless
t* lies within four edges of t1, ``Z`` rose over the four edges up to t*, so
t* carries a correction of at least ``4 * 0.00416 = 0.01664`` sample. That
needs ``eps`` of at least 54.5 M, and so an error of at most 7,250 phase units
(2.32 samples) at its take j. The eight edges from ``T_j - 4`` to t* add at
most 0.06 sample (two corrections). With i the last take of the source whose
edge ``T_i - 4`` is at or before t1, the edges from there to t1 (at most 63,
with two corrections) lower ``Z`` by at most 0.37, and ``e_i`` is at least -8
samples::

   Z(t*) - Z(t1) <= 0.06 + (2.32 + 8) + 0.37 < 10.75

When t1 lies before the averaging that led to t*, the 3,072 takes of that
averaging lower ``Z`` by more than 51 samples, more than any RUN raises it.
``dP - N`` is an integer, so it is at most 11, and ``L_b`` is at most 14. The
same sums taken the other way round keep ``L`` above -25, so the 10-bit lag
never wraps. That bound uses the repeats, gaps of at most 16 slots and at
most one regular slot of the source in 53.

A take after the 16th empty slot restarts at ``P - D``, so no staging keeps
its index across a stop, and the bound of 14 holds with room to spare.

From release 1.2 the upper bound of the delay range leaves room for this
bound with one word to spare (see Delay range). Releases 1.0 and 1.1 accept a
delay of up to 1,000, where a lag of 8 or more can present a word that is
being overwritten. Such a lag needs a chain there that stops after 16 empty
slots and takes again four edges later, over and over, during a deep
transient of the error, and runs with streams within this specification
reached 5 (Bampton-SPC function record, Mutant 22). It is a listed limit of
release 1.1.

The model checker proves the bound for chain 3 of the delay lines of
releases 2.0 and 2.1, with the take monitor of Take monitor and
``ref_waited`` free (run f7, ``make d21-formal-lag`` and ``make
d21-formal-lag21``). In place of the rate loop it assumes the envelope
that the argument above gives the reference: at most 46 quarter samples
ahead of one sample a slot, and at most 22 samples behind the slowest fixed
rate, with instants 3 to 5 edges apart. It models 2.1's clock gates as the
library cell. The proof for all four chains at once has not completed.

Steering across resets and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - effect
   * - ``core_rst_n``
     - the loop to IDLE with ``F``, ``I``, ``corr`` and ``lock`` at 0 and
       source 0, ``acc`` and ``P`` to 0, ``STEER`` to its reset value
       (enable 0), ``LOST`` to 0 and every take monitor to ``space`` 52 and
       stopped. The generator runs at the fixed rate until steering is
       enabled again.
   * - ``cfg_rst_n``
     - no effect on the loop, which lies in ``clk_core``. A write to
       ``STEER`` that the reset abandons may or may not have taken effect.
   * - ``rx_rst_n<c>``
     - the emptied FIFO and the words dropped around the reset show to chain
       c's monitor as lost words, or as a stop after 16 empty slots. As
       source, chain c keeps its ``Tc`` across lost words, and a stop returns
       the loop to IDLE, which chooses the next source with ``F`` held. The
       staging of chain c moves on by one sample for each lost word, and
       after a stop starts again at ``P - D``.
   * - ``STEER.enable`` written 0
     - IDLE at the next edge, ``F`` and ``I`` hold, ``lock`` falls
   * - ``STEER.enable`` written 1
     - a source is chosen in IDLE, averaged for 12.5 us and steered
   * - ``STEER.kp`` or ``ki`` written
     - the new gain applies from the next update of ``I`` and ``corr``, at
       T + 3 of the next take of the source
   * - ``CTRL.enable`` of the source written 0
     - the source is no longer eligible, and the loop changes source as above
   * - ``CTRL.enable`` of another chain written 1
     - nothing, the source is kept
   * - ``FREQ``, ``LOOP`` written
     - ignored
   * - ``LOST`` written
     - cleared


Reference model and cancellation
--------------------------------

The Python model in ``model/`` follows this specification bit for bit for the
steered reference generator, the rate loop, the take monitors, the staging
(with the edges of ``P`` given above) and the chain's slot pipeline. It
abstracts the FIFO timing to the order of samples: a word is claimed at the
first slot boundary at least 4 ``clk_core`` edges after the first edge
following its write, and never in a slot that an earlier word claimed. Its
time axis counts the generator's edges, so the chains' slot grid starts at
edge -1 and the staging registers the take of a slot starting at A at edge
A + 1, a multiple of 4. The first two tables below run with steering off and
the receive clocks 2.6 ppm off the fixed ratio.

.. list-table:: Cancellation at ``TAPS = 20``, ``python3 model/cancellation.py`` (``mu`` = 6)
   :header-rows: 1

   * - aggressor
     - chain 0
     - chain 1
     - chain 2
     - chain 3
     - worst
   * - 100 MHz
     - 44.8 dB
     - 44.8 dB
     - 44.9 dB
     - 45.0 dB
     - 44.8 dB
   * - 250 MHz
     - 26.2 dB
     - 26.4 dB
     - 26.0 dB
     - 25.6 dB
     - 25.6 dB
   * - 266.7 MHz
     - 25.4 dB
     - 25.4 dB
     - 25.3 dB
     - 25.4 dB
     - 25.3 dB
   * - 400 MHz
     - 35.6 dB
     - 35.6 dB
     - 35.6 dB
     - 35.6 dB
     - 35.6 dB

Each chain sees the aggressor's fundamental at 256 LSB per rail with its own
random coupling and a small I/Q imbalance, a wanted tone of 16 LSB at 13.1 MHz
and 2 LSB rms of noise per rail. The receive clocks have a period of 2.0345 ns
(2.6 ppm off the fixed ratio) and a random phase. The chains start from zero
weights with ``D`` = 64, and the figure is the spur power over the power of the
residual (output less wanted signal and noise) in the last 10,000 of 20,000
samples. The run takes about 10 s (run record Cancellation runs).

The figures at 250 and 266.7 MHz are limited by the images of the interpolated
reference (see Reference generator), which fold to within 10 to 25 MHz of the
tone and which a short filter cannot separate from it. The other sizes, run
with ``--taps``, show how the length of the filter sets these figures:

.. list-table:: Worst chain at each size (same run, ``mu`` = 6)
   :header-rows: 1

   * - aggressor
     - ``TAPS = 12``
     - ``TAPS = 16``
     - ``TAPS = 20``
   * - 100 MHz
     - 41.4 dB
     - 45.6 dB
     - 44.8 dB
   * - 250 MHz
     - 15.3 dB
     - 20.0 dB
     - 25.6 dB
   * - 266.7 MHz
     - 22.1 dB
     - 23.7 dB
     - 25.3 dB
   * - 400 MHz
     - 26.7 dB
     - 35.1 dB
     - 35.6 dB

The residual after one slip at the fixed rate, the reason for the rate
steering, is measured by ``python3 model/cancellation.py --slip``: a 400 MHz
aggressor, the receive clock 10 ppm slow, steering off, ``mu`` = 6,
``TAPS = 20``. The first slip comes after 237,261 samples, with 32.4 dB of
cancellation before it. The run takes about 31 s (run record Cancellation
runs, Rate steering).

.. list-table:: Residual after the first slip, 400 MHz
   :header-rows: 1

   * - samples after the slip
     - residual relative to the spur
   * - 0 to 31
     - +2.5 dB
   * - 32 to 63
     - +4.3 dB
   * - 64 to 95
     - +3.1 dB
   * - 96 to 127
     - +1.6 dB
   * - 128 to 159
     - -0.2 dB
   * - 160 to 191
     - -2.1 dB
   * - 192 to 223
     - -4.3 dB
   * - 224 to 255
     - -7.0 dB

The spur is worse than without cancellation for about 130 samples (0.53 us)
and is back within 3 dB of its level before the slip after 1,696 samples
(6.9 us). At 10 ppm this repeats every 100,000 samples (0.41 ms). With the
steering running no chain slips (see Sizes and margins, Slips and hold time).

``python3 model/steering.py`` runs the four chains with the rate loop at the
default gains and measures the figures of the loop given under Sizes and
margins. Its cancellation run steers from edge 0, runs 60,000 samples per
chain and measures the last 10,000, after the loop has locked. The receive
clocks are x ppm fast against ``clk_core``'s fixed ratio, and the +11.5 ppm
column shows the slow wander of the reference (see Added jitter). The
cancellation part took 172 s and all the figures of the loop 445 s on three
processes, on a machine that a sign-off run shared (run record Cancellation
runs, Rate steering).

.. list-table:: Cancellation with steering, worst chain (``mu`` = 6, ``TAPS = 20``)
   :header-rows: 1

   * - aggressor
     - 0 ppm
     - +10 ppm
     - -10 ppm
     - +100 ppm
     - -100 ppm
     - +11.5 ppm
   * - 100 MHz
     - 45.3 dB
     - 45.2 dB
     - 45.4 dB
     - 45.2 dB
     - 45.5 dB
     - 45.2 dB
   * - 250 MHz
     - 26.3 dB
     - 26.5 dB
     - 27.0 dB
     - 26.2 dB
     - 26.5 dB
     - 26.7 dB
   * - 266.7 MHz
     - 25.7 dB
     - 25.8 dB
     - 25.8 dB
     - 25.8 dB
     - 25.5 dB
     - 25.8 dB
   * - 400 MHz
     - 36.6 dB
     - 36.7 dB
     - 36.6 dB
     - 36.6 dB
     - 36.6 dB
     - 36.6 dB

No chain slipped in these runs. They measure later than the fixed-rate table
(samples 50,000 to 60,000 against 10,000 to 20,000), after the filter has
converged further, so the worst chains of the two tables differ by up to
1.4 dB.

The model's per-slot interface (``Chain.step``) takes the weight set, whether
the slot carries a sample, the sample, the staging's reference sample and
whether a reset cancelled the slot. It returns the output, the error, the take
and the weight writes of the slot, and can be driven from the slot pattern
that the RTL shows on ``ref_take``. ``slot_compute`` is the same step without
state: the words read for the set, the window after the take, the sample (or
none), the error of slot m-2 (or none) and k give the filter sums, the output,
the error and the words written back. ``Staging`` and ``counter_at`` give
``q_k`` and the slips from the take edges, with ``P`` of the fixed rate or of
a steered run. ``SteeringBlock`` runs the steered generator, the staging's
register stage, the take monitors and the rate loop edge by edge from the
``agg_in`` levels, the chains' enables and takes and the ``STEER`` writes, and
gives ``P`` at every edge, the instants with their ``r``, the lost words,
stops and loop states, and a trace of every edge on request.
``RegisterMap`` gives the register map and its rules at transfer level, with a
core reset either meeting a pending transfer (the transfer takes effect after
the reset) or following its acknowledge (the transfer is lost with the
reset).

The model is built for ``TAPS = 20`` unless a size is given (``Chain(taps)``,
``RegisterMap(taps)``, ``--taps``). ``python3 model/selftest.py`` checks the
arithmetic, the reference generator, the staging, the claims, the register
rules and the tap layout against hand-computed values, and fails when the
model's default differs from the ``TAPS`` of the RTL package. For the steering
it checks that the generator with ``F`` at 0 matches the fixed-rate one, that
``P + ph_d2 / 3125`` never steps back while the loop corrects at the fast
gains and that ``P + ph / 3125`` does, the edges from a take to ``corr`` and
``F``, the lost words and the stop of a stream that ends, the take monitor on
streams at -200, 0 and +200 ppm (no lost word on a clean stream, one for every
dropped word) and the lock on a constant offset of 50 ppm.

``python3 model/write_vectors.py`` writes the vectors in ``tests/cases/``, one
record per line with fields separated by spaces:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - records
   * - ``ref_gen.txt``
     - ``edge level sample``: the ``agg_in`` level captured by the first
       synchronizer flop at ``clk_core`` edge ``edge`` (edge 0 is the first
       edge out of reset), and the reference sample registered at that edge
       (``-`` when none). ``P`` counts up at the same edge.
   * - ``chain_slots_taps<N>.txt``, N = 12, 16, 20
     - ``weight set tap wi wq``: weights before the first slot (all other
       weights 0). ``slot m set carried di dq ref cancelled enable adapt mu
       valid out_i out_q e_i e_q writes``: the inputs of slot m as taken at
       its edge A, and its output, error and number of weight words written.
       ``final set tap wi wq``: weights after the last slot.
   * - ``rate_loop.txt``
     - ``edge level enable take lost stopped steer kp ki F corr state source
       lock ph P sample``, one per ``clk_core`` edge of the generator. The
       inputs are as seen at the edge: the ``agg_in`` level of the first
       synchronizer flop, and as four bits (chain 3 first) the chains'
       enables, the takes that the staging registers, the monitors' lost
       words and stopped flags, then ``STEER``'s fields. The outputs are
       after the edge: ``F``, ``corr``, the state (0 IDLE, 1 AVERAGE, 2
       RUN), the source, ``lock``, ``ph``, ``P`` and the registered sample
       (``-`` when none). The register stage that a take captures is formed from ``P`` and
       ``ph_d2`` as the staging forms it.

The chain vectors cover empty slots, two set changes, a cancelled slot,
``adapt`` off and on, ``mu`` of 3, 7 and 15, and saturation of the output,
the error and the accumulators. The rate loop vectors run 48,000 edges at
120 ppm and the fast gains: averaging and lock with chain 1 as source, a
change of ``ki`` while running, chain 0 enabled under source 1 without taking
it, chain 1 disabled and chain 0 taking over, a stream of chain 3 that stops
with its lost words, lost words of chain 2 and of the source, and
``STEER.enable`` cleared and set again. Four starts without a reference test
the take monitor's start rule: two of chain 3 whose words waited, one with
lost words 5 and 16 slots after the start and one with a lost word 17 slots
after it, one of chain 3 whose word did not wait, with a lost word 3 slots
after the start, and one of chain 0 one slot after a regular slot, whose next
regular slot comes 60 slots after the last, with the word after its first
take lost. The vectors carry no waited bit, so the bench compares the rate
loop with these cases and the model alone checks the monitor on them. They
contain no take out of range.


Release 2.0
-----------

Release 2.0 is the block at ``TAPS = 16`` for a lower-cost receiver, the size
that the hand-off sheet planned. Its function is that of release 1.2 (the
held frequency of 1.1 and the delay range of 1.2) with four weight SRAMs a
chain, and its throughput is unchanged. Both levels have new base layers, so
the derivative also takes the fixes that the 1.x line could make only in metal
or not at all. Its sources are those of release 1.2 with the patches in
``d16/``, which ``make d16-src`` applies to a copy with a build folder of its
own. Releases 1.0 to 1.2 are unchanged and are still built beside it.

.. list-table:: What release 2.0 changes
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - ``TAPS`` is 16: four weight SRAMs a chain, 16 in all, and the
       delay-line SRAM, 17 SRAMs. The ``TAPS`` register reads 16, and the
       weight map holds SRAMs 0 to 3 of each chain.
     - the derivative's size. The model cancels less at 250 and 266.7 MHz
       than at 20 taps (Model runs at TAPS = 16).
   * - ``DELAY`` above 989 is refused by the chain's own range check
       (``delay_error`` of its register block), as a value below 16 is. The
       top's register port passes ``DELAY`` writes unchanged.
     - the lag bound of Delay range. The mark of release 1.2 sat on the
       register port's crossing into ``clk_core``, where it took the worst
       setup in mode ``shift`` at SS from +648.2 to +148.1 ps.
   * - the staging lag bound and the check that a taken word is not being
       overwritten are assertions of the delay line (Staging assertions)
     - every run of sign-off's own bench then checks them, where release
       1.2 checked them in a separate checker of its make targets
   * - scan ports ``scan_in`` and ``scan_out`` are ``[28:0]``. The top's
       ``clk_core`` flops form four chains on ``[24]``, ``[25]``, ``[26]``
       and ``[28]``, within one flop of each other, and ``[27]`` keeps the
       ``cfg_clk`` chain.
     - the top's 1,919 ``clk_core`` flops fit under the chain limit of 600
       only in four chains
   * - spare cell groups at both levels from the first placement (Spare
       cells)
     - the chain had none, so no metal-only change could reach it
   * - repair margins of 10 ps for setup and 15 ps for hold in the chain,
       and 15 ps for hold in the top
     - the margins of release 1.0 as aims: +15 ps of setup at SS and +10 ps
       of hold at FF in both modes, at each level and flat
   * - every receive lane is built before timing repair and kept from it, at
       both levels, with three delay buffers in the chain
     - repair added a buffer to some lanes and not others, which moved one
       lane 21 ps from its neighbours

The RTL of release 2.0 (``d16/rtl.patch``, applied after the patches of
releases 1.1 and 1.2) was frozen at commit 697646e and takes the take
monitor of the sources from commits 788e52f and 95b66c7 (table Changes after
release 1.0, at the start of this specification). Its outline and layout
settings are frozen at commit 081c0e5, and its chain's signal pins come from a
table of that layout from commit d4e8b50.

Staging assertions
~~~~~~~~~~~~~~~~~~

The delay line checks every take of chain c at edge A with three assertions:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - assertion
     - holds at every take
   * - ``taken_word_loaded``
     - the word of the taken sample was loaded two edges before A
   * - ``staging_lag_bound``
     - the lag of edge A - 1, with the staged strobe that the slip rule adds,
       lies from -24 to 14 samples (Staging lag)
   * - ``word_not_overwritten``
     - the word of the taken sample (``shown_prev``) lies 1 to 252 words
       behind the write count, modulo 256

The modulo is exact while the lag bound holds, because a delay of at most 989
and a lag of at most 14 keep the taken word less than 256 words behind.
The values that the assertions read from earlier edges are held in registers
of their own, since the simulator gives ``$past`` inside a generate loop the
value of the first chain. The assertions of releases 1.0 to 1.2
(``taken_word_loaded``) therefore checked chains 1 to 3 against chain 0. The
registers drive no logic and are not in the netlists. ``make
d16-staging-fire`` shows each new assertion failing once on a forced case
that no register write can make: chain 3's staging held at a delay of 1,012
fails ``word_not_overwritten``, and its delay stepped down by 20 samples while
it takes fails ``staging_lag_bound``. The same run at a delay of 989 passes.

Outline at 16 taps
~~~~~~~~~~~~~~~~~~

The derivative's first synthesis counted 12,395 cells a chain (2,482 flops)
and 7,932 at the top (2,008 flops), besides its 17 SRAMs and four chains,
57,500 cells or so in all. These are its planned sizes, in place of the
24,000 and 16,000 of the plan, whose doubled figures stay as the locked
bounds of the size check.

The chain's core is sized from its synthesized netlist at ``TAPS = 16``
(12,395 cells, 2,482 flops, 1,807.1 um\ :sup:`2`) with the sum of Chain
outline and the spare groups::

   core area = (A_cells + A_scan + A_taps + A_repair + A_spares) / 0.58
             = (1,807.1 + 180.9 + 16.4 + 144.6 + 24.9) / 0.58 = 3,748 um2

The width stays 88.56 um, so that the top keeps its columns, channels and
pins. The height is the least that holds the area and is a whole number of
2.16 um (8 rows and 45 M4 pitches), as 51.84 um was, so that the chain's
north edge meets the top's M4 tracks as in release 1.0. With 158 rows the
router left shorts at every chain's north pins. The core is 88.56 x 43.2 um
(160 rows), which plans 56.8%, and the chain's outline is 90.72 x 45.36 um,
4,115.1 um\ :sup:`2`.

The top is the die of release 1.0 with the chains 8.64 um lower. Across it is
390.096 um as before. Up it holds the margin (1.08), the band and cut row
(1.35), the chain (45.36), the gap (4.32), the weight SRAMs (28.0), the gap
(4.32), the delay-line SRAM (42.0) and the north margins (3.24), each step
rounded up to the rows, which gives 129.87 um. The die is 390.096 x 129.87 um
(50,661.8 um\ :sup:`2`, about 3.0:1). Each chain's four weight SRAMs stand
above it in two pairs, each pair facing a channel of 10 um. The top's M6
straps keep their places against everything from the chains' north edges up,
which the shorter chains move by 8.64 um, a multiple of neither 2.7 um nor
5.4 um: their offset is 2.673 um in place of 0.513 um.

Both outlines are goals of the derivative's sign-off (``die_area_um2`` at most
4,116 and 50,662 um\ :sup:`2`), under the locked bounds of 4,900 and 54,050.

Spare cells
~~~~~~~~~~~

Each spare group holds the kinds of release 1.1: one scan flop
(``SDFHx1``), two ``NAND2xp5``, two ``NOR2xp33``, two ``INVx2``, one
``AO22x1`` and the ``TIELOx1`` that drives every input of the group and the
flop's clock. The tie cell and its net are kept from repair, which would
otherwise give every input a tie cell of its own. The groups are fixed on
legal sites after the scan chains are stitched and before the last global
placement, so that the logic settles around them, and are legalized with it.
A group that falls inside a region of the top joins that region.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - grid
     - groups
   * - chain
     - 7 x 4 points, 12.65 x 10.8 um apart, over the whole core
     - 28 groups, 252 cells, 24.9 um\ :sup:`2`: 2.0% of the chain's cells
       and 0.65% of its core, planned into the outline
   * - top
     - 32 x 16 um, none within 3 um of a macro or where placed cells cover
       more than 60% of a 12 um square
     - 36 groups, 324 cells, 32.0 um\ :sup:`2`


Release 2.1
-----------

Release 2.1 is the power recovery of release 2.0: the same outline, pins,
scan ports, power grid, function and targets, with less power, so that a chip
built with the views of 2.0 can take those of 2.1 in their place. Its sources
are those of release 2.0 with the patches in ``d21/``, which ``make d21-src``
applies to a copy with a build folder of its own. Releases 1.0 to 2.0 are
unchanged and are still built beside it. The baseline that every change acts
on is the power of 2.0 in sign-off's instance tables of run r27, numbered B1
to B213 in the power record of release 2.0.

.. list-table:: What release 2.1 changes
   :header-rows: 1
   :widths: 45 35 20

   * - change
     - reason
     - baseline
   * - clock gates on the chain's held registers: the slot context of the
       weight pipe (``set_cur`` to ``mu_cur``, loaded at each slot start),
       its clear engine, ``wt_wmask`` apart from the write data, the status
       group of the register block (``drops_seen``, ``slips`` and the status
       flags) and the FIFO's core-side drop count
     - registers clocked in every cycle that load a new value at most once
       a slot
     - low-load flops of the chain behind no gate
   * - the update lanes' 32-bit step registers replaced by a one-cycle copy
       of the 16-bit product and of mu, with the shift after them
     - 112 flops fewer a chain, each clocked in 95% of the cycles
     - ``step_i``, ``step_q`` (0.52 mW a chain)
   * - the canceller's four residue sums see zeros outside the cycle in
       which ``valid`` loads its result registers (operand hold)
     - the sums follow the accumulators in every cycle, and their result is
       taken one cycle in four
     - the chain's flat logic
   * - clock gates on the top's held registers: the reference generator's
       sample, the delay line's write count and each chain's staging (count,
       target, index, shown sample, take monitor, head, lost words), the
       output stages, the scratch register and the rate loop's averager,
       integrator and held value, 49 gates in all
     - 1,378 of the top's 2,008 flops loaded in fewer than a quarter of the
       cycles and sat behind no gate. Every enable is the register's own
       event, so the gates also close with steering on wherever a register
       is idle
     - the top's low-load flops
   * - the chain's views written with the timer reading the layout as
       sign-off's does
     - the views of 2.0 were up to 15.3 ps more pessimistic than the chain
       (Bampton-SPC design review, Release 2.1: the gating plan, S1)
     - none
   * - each receive lane's skew gate is SLVT and its delay buffers LVT,
       as far as an aim at FF and a floor at SS allow, and the top's receive
       port nets are kept from hold repair
     - the flat lanes of 2.0 led ``rx_fclk`` by only 1.3 ps at the least
       (Bampton-SPC design review, Release 2.1: the gating plan, S2)
     - none
   * - every signal pin of both levels is placed where the floorplans of
       release 2.0 put it, from tables made of those floorplans
     - the pin placer follows the netlist: the first build of 2.1 moved 720
       of the chain's pins and 234 of the top's
     - none
   * - a size-recovery stage after the chain's last repair round
     - cells on paths with slack are made smaller. In run r28 it made 1,251
       cells smaller and saved 0.084 mW a chain (run p1)
     - the chain's flat logic
   * - each filter lane's product is one 24-bit register per I and Q, the
       sum of its two Booth pairs with the high pair shifted by 4, in place
       of four 20-bit registers
     - 128 flops fewer a chain. The accumulate stage adds one operand fewer
     - ``low_i`` to ``high_q`` (0.55 mW a chain)

The receive-side FIFO and capture registers were tried behind gates and left
out: their gates made ``rx_fclk`` reach the capture flops 60 ps later, at up
to 209 ps against the limit of 200 (release record of 2.1, trial t2).

The RTL of release 2.1 (``d21/rtl.patch``, applied after the patches of
release 2.0) was frozen at commit aa285fe and changed once after, at commit
9e917ca: the merged product registers of the filter lanes, for the power
that the layout of trial t4 reported (the chain at 7.356 mW against 7.449,
with setup at SS of +19.1 ps against +15.9) and with the lockstep bench
passing. It takes the take monitor of the sources from commits 788e52f and
95b66c7, with the monitor's registers behind their clock gate. Its outline
is that of release 2.0, and its pins and layout settings are frozen at commit
a07b1f2, which puts every signal pin where the floorplans of release 2.0 put
it and moves the lanes further ahead of ``rx_fclk`` (release record of 2.1,
trials t5 and t6). From commit d4e8b50 the chain's pins come from the table
of release 2.0, which adds ``ref_waited``.

Clock gates
~~~~~~~~~~~

Every new gate is the kit's ICG through ``clock_gate``, with its test enable
on ``scan_en``, so that every gate is transparent in scan shift. A gate's
enable is the OR of every condition under which a register behind it may take
a new value, and includes the synchronous reset, because the chain and the
top reset behind their gates. Registers on one gate keep their own load
conditions as data enables, so each register loads exactly the values of
release 2.0. Where a register has no event of its own, the enable is the
compare of its next and present values, which is exact from any start state.
Synchronizers, the register port's crossing registers, the SRAM interface
registers and the receive side keep their clocks.

Each gate has an assertion in the RTL, clocked by the free-running clock and
active during reset, that a register behind the closed gate would not have
taken a new value (``!enable |-> next === present``). The assertions are
disabled only while the reset itself is unknown, and keep every earlier value
that they read in registers of their own. ``make d21-gate-fire`` forces each
enable low at a cycle in which its registers load, in the first instance of
chain 0 and in the last instance of chain 3, and drops the reset term of a
gate from a random register start. Each case must end in a failure of the
named assertion.

Power of release 2.1
~~~~~~~~~~~~~~~~~~~~

The aim was a logic power, the four chains and the top's own cells summed
from sign-off's instance tables at the workload, of 29.5 mW or less, 20%
under the 36.9 mW of release 2.0. Run r28 gives 34.5 mW: the chain 7.41 mW
(2.0: 7.74) and the top's own cells 4.90 mW (5.93). With the SRAM stand-ins
(91.3 mW) and their allowance (25.0 mW) the block reads 150.8 mW (153.2).
With steering on, by the project's own run of the routed netlists, the logic
reads 35.6 mW against 2.0's 37.6 mW, so the release claims a saving of 2.0
mW, 5.4%. The aim is missed. The filter and update lanes, the weight read
register and the write-back register are clocked in 93 to 98% of the cycles
at the workload, because the chain reads, filters and updates one weight
group in every cycle, and after the gates and the narrower registers of this
release they still hold most of the chain's clock power.
