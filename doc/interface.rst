Bampton-SPC interface
=====================

Bampton-SPC is seen from outside through the ports of ``spc_top``: four
receive interfaces, four cleaned sample streams with their weight-set selects,
the aggressor reference, a register port and scan. This document gives their
timing and behaviour, the register map, and the outcome of every pair of
requests that can meet on one address or resource. The function and the
arithmetic are given in the Bampton-SPC specification.


Top-level ports
---------------

.. list-table:: ``spc_top``
   :header-rows: 1
   :widths: 22 6 7 16 49

   * - port
     - dir
     - width
     - clock
     - notes
   * - ``clk_core``
     - in
     - 1
     -
     - 1.000 GHz, north edge, centre
   * - ``core_rst_n``
     - in
     - 1
     - async
     - design reset, active low, at least 32 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     - 250 MHz, west edge
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - active low, at least 32 ns
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - in
     - 1
     -
     - forwarded clock of chain c, 491.52 MHz, south edge under chain c
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - async
     - active low, at least 32 ns
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 6
     - ``rx_fclk<c>``, both edges
     - receive lanes
   * - ``rx_frame0`` .. ``rx_frame3``
     - in
     - 1
     - ``rx_fclk<c>``, both edges
     - high in UI0 of every word
   * - ``out_i0`` .. ``out_i3``, ``out_q0`` .. ``out_q3``
     - out
     - 16
     - ``clk_core``
     - cleaned samples, registered at the top, north edge
   * - ``out_valid0`` .. ``out_valid3``
     - out
     - 1
     - ``clk_core``
     - one cycle per cleaned sample
   * - ``agc_set0`` .. ``agc_set3``
     - in
     - 4
     - ``clk_core``
     - weight-set select of chain c, registered at the top
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - register port, west edge
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     -
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - one-cycle pulse per transfer
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - valid with ``reg_ack`` on a read
   * - ``agg_in``
     - in
     - 1
     - async
     - aggressor's divided clock, sampled as data, west edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - 0 in mode ``func``, 1 in mode ``shift``, west edge; while shifting,
       every input other than the clocks, the resets, ``scan_en``,
       ``scan_mode`` and ``scan_in`` is held constant
   * - ``scan_in``
     - in
     - 28
     -
     - ``[6c+5:6c]`` to chain c, on the south edge under chain c, west of
       its receive ports; ``[27:24]`` to the top's own chains, west edge
   * - ``scan_out``
     - out
     - 28
     -
     - same split and edges as ``scan_in``, each beside its ``scan_in``;
       stitched after placement (0 in RTL)

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - ports
     - budget
     - reference
   * - ``agc_set<c>``
     - input delay 400 ps
     - mean ``clk_core`` arrival at the registers
   * - ``out_i<c>``, ``out_q<c>``, ``out_valid<c>``
     - output delay 450 ps
     - mean ``clk_core`` arrival at the registers
   * - register port
     - 2.0 ns in and out
     - mean ``cfg_clk`` arrival at the registers
   * - ``rx_data<c>``, ``rx_frame<c>``
     - input delay 0.180 ns min, 0.837 ns max, on each edge
     - ``rx_fclk<c>`` at its pin


Chain partition ports
---------------------

.. list-table:: ``spc_chain``
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - notes
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1
     - raw reset, synchronized in the chain
   * - ``rx_fclk``, ``rx_rst_n``
     - in
     - 1
     - raw reset, synchronized in the chain
   * - ``rx_data``
     - in
     - 6
     -
   * - ``rx_frame``
     - in
     - 1
     -
   * - ``agc_set``
     - in
     - 4
     - from the top's input register
   * - ``ref_sample``
     - in
     - 8
     - signed, from the top's staging
   * - ``ref_take``
     - out
     - 1
     - high for one cycle after each take
   * - ``ref_waited``
     - out
     - 1
     - high with ``ref_take`` when the taken word waited three cycles or more
       in the FIFO (Bampton-SPC specification, Take monitor)
   * - ``out_i``, ``out_q``
     - out
     - 16
     - registered at A + 8
   * - ``out_valid``
     - out
     - 1
     -
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request pulse from ``reg_port``
   * - ``cfg_we``
     - in
     - 1
     -
   * - ``cfg_addr``
     - in
     - 10
     - ``{sram[2:0], word[5:0], half}``
   * - ``cfg_wdata``
     - in
     - 32
     -
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse, exactly one per ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - valid with ``cfg_ack``
   * - ``chain_enable``
     - out
     - 1
     - ``CTRL.enable``, to the staging
   * - ``ref_delay``
     - out
     - 10
     - ``DELAY``, to the staging
   * - ``ref_slip``
     - in
     - 1
     - one-cycle pulse per slip
   * - ``wt_ren``
     - out
     - ``NW``
     - bit s for SRAM s
   * - ``wt_raddr``
     - out
     - ``6*NW``
     - ``[6s+5:6s]``
   * - ``wt_rdata``
     - in
     - ``64*NW``
     - ``[64s+63:64s]``
   * - ``wt_wen``
     - out
     - ``NW``
     -
   * - ``wt_waddr``
     - out
     - ``6*NW``
     -
   * - ``wt_wdata``
     - out
     - ``64*NW``
     -
   * - ``wt_wmask``
     - out
     - ``2*NW``
     - ``[2s]`` I half, ``[2s+1]`` Q half
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 6
     - ``[0]`` ``rx_fclk`` chain, ``[5:1]`` ``clk_core`` chains
   * - ``scan_out``
     - out
     - 6
     - 0 in RTL

``NW`` is ``TAPS/4``, which is 5 at the design's ``TAPS`` of 20. Every output
of the partition is driven straight from a flop.


Receive interface
-----------------

The interface is DDR and center-aligned: every rising and every falling edge of
``rx_fclk<c>`` lies in the middle of one UI of 1.017 ns. Data and frame are
valid from 180 ps before to 180 ps after each edge at the pin, which gives input
delays of 0.180 ns (min) and 0.837 ns (max, the UI less 180 ps) on each edge.
Every lane and the frame are captured by one rising-edge and one falling-edge
flop.

A word is 24 bits over 4 UI, UI0 to UI3. UI0 always falls on a rising edge, and
``rx_frame`` is high in UI0 and low in UI1 to UI3.

.. list-table::
   :header-rows: 1

   * - UI
     - edge
     - ``rx_data[5:0]``
     - ``rx_frame``
   * - UI0
     - rising
     - ``word[23:18]``
     - 1
   * - UI1
     - falling
     - ``word[17:12]``
     - 0
   * - UI2
     - rising
     - ``word[11:6]``
     - 0
   * - UI3
     - falling
     - ``word[5:0]``
     - 0

``rx_data[5]`` is the most significant bit of each group. ``I = word[23:12]``
and ``Q = word[11:0]``, both 12-bit two's complement. A word starts at a
rising edge with ``rx_frame`` high, followed by a falling edge with it low. A
partial word is discarded, and not written, when ``rx_frame`` is high in UI2 or
UI3; a frame high in UI2 and low in UI3 starts the next word there. A word whose
first UI is seen without frame alignment is not written. Discarded partial
words are not counted in ``DROPS``.


Cleaned samples
---------------

``out_valid<c>`` is high for one ``clk_core`` cycle per cleaned sample, with
``out_i<c>`` and ``out_q<c>`` valid in the same cycle. Samples leave in the
order in which they arrived. For the slot that starts at edge A the port
``out_valid<c>`` is high in the cycle after A + 9. Consecutive samples are
4 cycles apart, with a gap of 8 cycles about once in 59 slots. The delay from
the receive pins to the output depends on the phase of the clocks and is not
fixed.

``agc_set<c>`` is registered at the top, and the chain samples the registered
value at A. The slot that starts at A therefore uses the set present at the pin
at edge A - 1.

No output is given while the chain is disabled, for a sample that a reset
cancelled, or for a sample dropped at the FIFO.


Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until the cycle in which ``reg_ack`` is high. ``reg_ack``
is high for exactly one cycle per transfer, and on a read ``reg_rdata`` is valid
in that cycle. The port ignores ``reg_req`` in the cycle after ``reg_ack``, so
the master may drop ``reg_req`` then or present the next transfer from that
cycle on. Transfers are serialized, one at a time.

The latency from request to acknowledge is not fixed. It contains two
``clk_core`` synchronizer stages for the request, the chain's decode (and, for a
weight, the SRAM access), and two ``cfg_clk`` stages for the acknowledge.
Requests are ignored while the cfg side is in reset and are held, not
completed, while the core side is in reset.

Address ``reg_addr[11:0] = {chain[11:10], sram[9:7], word[6:1], half[0]}``.

.. list-table:: Register map (per chain, chain field ``c``)
   :header-rows: 1
   :widths: 10 12 6 36 20 16

   * - sram
     - word
     - half
     - register
     - access
     - reset
   * - 0 .. ``NW-1``
     - ``{set[3:0], g[1:0]}``
     - 0 / 1
     - weight of tap ``NW*g + sram`` in set ``set``: I / Q accumulator, 32-bit
       signed
     - RW while disabled
     - kept, unknown at power-up
   * - 5
     - 0
     - 0
     - ``ID`` = ``32'h5350_4301`` (chain field 0, other chains read 0)
     - RO
     -
   * - 5
     - 0
     - 1
     - ``TAPS`` as built, 20 (chain field 0, other chains read 0)
     - RO
     -
   * - 5
     - 1
     - 0
     - ``STEER``: [0] enable, [7:4] kp, [11:8] ki of the rate loop, and from
       release 1.1 [12] hold_fast (chain field 0 only)
     - RW
     - ``32'h0000_0B40`` (kp 4, ki 11)
   * - 5
     - 1
     - 1
     - ``FREQ``: ``F``, the rate offset of the reference generator, signed
       15 bits sign-extended to 32 (chain field 0 only)
     - RO
     - 0
   * - 5
     - 2
     - 0
     - ``LOOP``: [1:0] source, [2] active, [3] averaging, [4] lock (chain
       field 0 only)
     - RO
     - 0
   * - 5
     - 2
     - 1
     - ``HOLD`` (release 1.1): [15:0] the held ``F``, signed 15 bits
       sign-extended to 16, [16] valid (chain field 0 only)
     - RO
     - 0
   * - 6
     - 0
     - 0
     - ``SCRATCH``, 32 bits (chain field 0 only)
     - RW
     - 0
   * - 6
     - 1
     - 0
     - ``LOST``: [15:0] lost words of chain c, saturating
     - any write clears
     - 0
   * - 7
     - 0
     - 0
     - ``CTRL``: [0] enable, [1] adapt, [2] clear, [7:4] mu
     - RW
     - 0
   * - 7
     - 0
     - 1
     - ``DELAY``: [9:0] reference delay D in samples, 16 .. 989
     - RW while disabled
     - 64
   * - 7
     - 1
     - 0
     - ``STATUS``: [0] dropped, [1] access error, both sticky
     - write 1 to clear
     - 0
   * - 7
     - 1
     - 1
     - ``SLIPS``: [15:0] slip count, saturating
     - any write clears
     - 0
   * - 7
     - 2
     - 0
     - ``DROPS``: [15:0] samples dropped, saturating
     - RO, cleared by ``rx_rst_n<c>``
     - 0

Bits not listed read 0. Any other address reads 0 and ignores writes, without an
error. ``CTRL.clear`` reads 1 from the edge after the decode of the write that
starts a clear, through the wait for the slots already started and the 64
write cycles, and 0 from the edge after the last SRAM write. Bit 3 of ``CTRL``
reads 0. The registers of ``sram`` 7 are reset by ``core_rst_n``, and so are
``SCRATCH``, ``STEER``, ``FREQ``, ``LOOP`` and ``LOST``. ``DROPS`` is kept in
the receive domain and reads 0 while the receive side of the chain is in
reset.

Rules of the registers:

* A weight read or write while ``CTRL.enable`` is 1 or a clear runs is refused:
  a write is dropped, a read returns 0 and ``STATUS.access_error`` is set. The
  transfer still completes.
* A ``DELAY`` write takes its value from bits ``[9:0]`` and ignores bits
  ``[31:10]`` (``32'h464`` is taken as 100). It is dropped and sets
  ``STATUS.access_error`` while enabled or when that value lies outside
  16 to 989. Releases 1.0 and 1.1 accept values up to 1,000 (Bampton-SPC
  specification, Sizes and margins, Delay range).
* Writing ``CTRL`` with clear = 1 and enable = 0 starts a clear, which writes
  zero to every weight word of every SRAM of the chain (64 cycles, all SRAMs in
  parallel). Writing clear = 1 together with enable = 1 is an access error, and
  the write is dropped.
* ``STATUS.dropped`` is set whenever ``DROPS`` increases. A core reset clears
  it, and an increase of ``DROPS`` during the core reset does not set it.
* ``STEER`` and ``LOST`` writes take effect at the transfer's decode in
  ``clk_core``, and reads of ``FREQ``, ``LOOP`` and ``LOST`` return the value
  at the decode. Writes to ``FREQ`` and ``LOOP`` are ignored.
* ``STEER.enable`` = 1 starts the rate loop. It chooses the lowest-numbered
  chain that is enabled and running as its source, averages 3,072 takes of that
  chain and then steers the reference to it (Bampton-SPC specification, Rate
  steering). ``LOOP.active`` is 1 while it averages or steers,
  ``LOOP.averaging`` while it averages, and ``LOOP.lock`` once a block of
  3,072 takes has kept its mean within 1/16 sample of the set point.
  ``LOOP.source`` keeps the last source while the loop is idle.
* ``FREQ`` is in units of 2^-16 phase unit per cycle, 0.0199 ppm of the
  reference rate, and lies within -16,383 to 16,383 (about +/-325 ppm). In
  release 1.0 it holds its value whenever the loop is idle.
* From release 1.1, ``HOLD`` gives the mean of ``F + corr`` over the last
  window of ``2^21`` locked ``clk_core`` edges (``2^13`` with
  ``STEER.hold_fast`` = 1), rounded to the nearest ``F``, once the loop has
  been in lock for two windows. The first window after lock is discarded. While
  ``HOLD.valid`` is 1 and the loop is not steering (idle, or averaging a new
  source), ``FREQ`` takes the value of ``HOLD`` two edges after the edge at
  which the loop leaves RUN. With ``HOLD.valid`` at 0, ``FREQ`` holds as in release 1.0.
  ``HOLD`` is cleared only by the core reset, and writes to it are ignored.
  ``STEER.hold_fast`` should be changed only while ``STEER.enable`` is 0
  (Bampton-SPC specification, Held frequency).
* ``LOST`` counts the words of chain c that its take monitor finds to be
  lost, each once. A stream that stops leaves 15 or 16 of them before the
  chain stops.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - weight access while the chain runs
     - refused as above (write dropped, read 0, ``STATUS.access_error``).
       ``CTRL.enable`` is taken at the transfer's decode.
   * - weight access just after the chain is disabled
     - accepted. The access waits until the slots already started have
       finished with the SRAMs (at most 8 cycles), then completes.
   * - weight access while a clear runs
     - refused as above
   * - ``CTRL`` write while a clear runs
     - held until the clear ends, then applied, and acknowledged then
   * - ``CTRL`` write with clear = 1 and enable = 0 while the chain runs
     - accepted: the chain is disabled and the clear starts once the slots
       already started have finished with the SRAMs
   * - clear = 1 with enable = 1
     - access error, write dropped, the chain keeps its state
   * - ``DELAY`` write while samples flow
     - refused while enabled (access error). While disabled it is accepted,
       and the staging tracks the new target ``P - D`` within two cycles.
       Samples that arrive while disabled are popped without output.
   * - ``agc_set`` change while samples flow
     - a slot uses the set present at the pin at its edge A - 1. After a
       change the updates of two slots are skipped, because their error comes
       from the other set. No error is flagged.
   * - ``CTRL.adapt`` or ``mu`` change while running
     - taken at A of each slot, for the update applied in that slot
   * - enable while samples flow
     - the first slot that carries a sample after enabling takes ``q_0 = P - D``
       and gives the first output. The first update follows two slots later.
   * - disable while samples flow
     - slots whose edge A came before the write give their output. Updates
       applied after the write are skipped, including those driven by these
       outputs. Later slots pop their samples without output.
   * - FIFO overflow
     - the arriving word is dropped and ``DROPS`` counts it. The reference is
       paired by count, so each dropped word moves the pairing by one sample,
       like a slip. Every slot takes a word while the FIFO is full, so no
       empty slot marks the drop, and ``LOST`` does not count it. The staging
       sees it as one sample of drift and corrects it only when ``L`` goes
       beyond 2.
   * - word lost ahead of the FIFO while the chain runs (a spoiled frame,
       the words around a receive reset)
     - the chain finds one empty slot more than the sample rate gives.
       ``LOST`` counts it, and the staging moves on by one sample, without a
       slip, so the pairing stays right. After a take whose word waited three
       cycles or more in the FIFO (``ref_waited``), every empty slot of the run
       is a lost word, counted at its own slot. After a take whose word did
       not wait, the empty slot at which 52 slots have passed since the last
       regular one is taken as the regular slot. When the take that ends the
       run did not wait either, that slot was a lost word: the take counts it
       and moves on by it, at most 15 slots late, and only that take is
       paired with the reference sample one before its own (Bampton-SPC
       specification, Lost words).
   * - stream pause while the chain runs
     - shorter than 16 slots: every empty slot of the pause but a regular
       one counts as a lost word and moves the staging on by one sample, at
       its slot or with the take that ends the pause, as above. At 16 empty slots in a row the chain
       stops. The staging then tracks ``P - D`` again, and the next take
       restarts at ``q_0 = P - D`` as after an enable. The take monitor then
       takes the first empty slot after a take whose word did not wait as
       the regular slot, as after an enable.
   * - ``STEER.enable`` written 0 while the loop runs
     - idle at the next edge. ``FREQ`` holds, so the reference keeps the rate
       it had, and ``LOOP.lock`` falls. From release 1.1, ``FREQ`` takes
       ``HOLD`` instead while ``HOLD.valid`` is 1.
   * - ``STEER.kp`` or ``ki`` changed while the loop runs
     - the new gain applies from the next take of the source (its update,
       three edges after the take is registered)
   * - source chain disabled or stopped while the loop runs
     - idle at the next edge with ``FREQ`` held (``HOLD`` from release 1.1,
       while ``HOLD.valid`` is 1). One edge later the loop
       chooses the lowest-numbered chain that is enabled and running, and
       averages it again before it steers.
   * - slip
     - ``ref_slip`` pulses, ``SLIPS`` increments. Outputs continue without a
       gap.
   * - ``STATUS`` write 1 to clear in the cycle of a new drop or error
     - the bit stays set
   * - ``SLIPS`` write in the cycle of a slip
     - the count is cleared and the slip counted, so ``SLIPS`` reads 1
   * - ``LOST`` write in the cycle of a new lost word
     - the count is cleared and the lost word counted, so ``LOST`` reads 1
   * - ``DROPS`` read while words are dropped
     - returns a count that the receive side held, never a mixture of two
       (Gray code across the clocks)
   * - register access during a core reset
     - held. The core side marks a request that is up during its reset, and
       the cfg side withdraws it on seeing the mark and issues it again once
       the core side is out of reset. Only the reissued request is
       acknowledged. A write that the reset erased is therefore written again.
   * - acknowledge and the mark of a core reset seen in the same ``cfg_clk``
       cycle
     - the mark wins: the transfer is issued again after the reset and
       acknowledged once
   * - register access during a cfg reset
     - ignored. A transfer pending when the cfg reset starts is abandoned with
       ``reg_ack`` and ``reg_rdata`` at 0, and a write may or may not have
       taken effect.
   * - register access during an rx reset
     - unaffected, ``DROPS`` reads 0
   * - access in the first cycle after a reset
     - after ``cfg_rst_n``: accepted in the first cycle the cfg side is out of
       reset, unless an acknowledge of an abandoned transfer is still high, in
       which case the request waits for it to fall. After ``core_rst_n``: held
       until the cfg side sees the core reset and any mark low, then
       accepted.
   * - core or rx reset while samples flow
     - the FIFO is emptied on both sides. Claimed samples not yet popped are
       cancelled (no output, no update driven by them). Neither side restarts
       until both are out of reset. Words arriving meanwhile are dropped and
       counted. After a receive reset alone, the chain's take monitor counts
       the missing words as lost words, or stops the chain after 16 empty
       slots.
   * - weight read and write of one address at one edge
     - never happens in the slot pipeline (a slot reads group g at A + 1 + g
       and the previous slot wrote it at A + g). The SRAM model returns the
       old word.
   * - transfers to different chains or registers
     - serialized in the order in which the master issues them. Between the
       chains there is no other ordering: each chain applies its own writes
       at its own decode, and the order in which chains act is free.
   * - ``SLIPS``, ``DROPS`` or ``LOST`` read at the edge of a new slip, drop
       or lost word
     - the order is free: the read returns the count before or after it
   * - ``agc_set`` changes on several chains at one edge
     - independent, each chain follows its own select
   * - weight access from the register port and from the pipeline at one edge
     - cannot meet: the port accesses the weights only while the pipeline
       is idle


Release 2.0
-----------

Release 2.0 is the design of release 1.2 built at ``TAPS = 16``. A chain has
``NW = 4`` weight SRAMs, and the top holds 16 weight SRAMs and the delay-line
SRAM, 17 in all. The registers and behaviour added in releases 1.1 and 1.2
are kept, among them ``HOLD``, ``STEER.hold_fast`` and the ``DELAY`` range of
16 to 989. Where the sections above give 20 taps, five weight SRAMs or 28 scan
ports, they describe releases 1.0 to 1.2. This section gives what release 2.0
changes, and everything else holds for it as stated above.

Scan ports
~~~~~~~~~~

Only the scan ports of ``spc_top`` change. A fourth ``clk_core`` chain of the
top is added on the new bit [28], so bit [27] keeps the ``cfg_clk`` chain of
releases 1.x.

.. list-table:: ``spc_top`` ports changed in release 2.0
   :header-rows: 1
   :widths: 22 6 7 16 49

   * - port
     - dir
     - width
     - clock
     - notes
   * - ``scan_in``
     - in
     - 29
     -
     - ``[6c+5:6c]`` to chain c, on the south edge under chain c, west of
       its receive ports. ``[28:24]`` to the top's own chains, west edge
   * - ``scan_out``
     - out
     - 29
     -
     - same split and edges as ``scan_in``, stitched after placement (0 in
       RTL)

.. list-table:: Scan port bits in release 2.0
   :header-rows: 1
   :widths: 28 18 54

   * - bits
     - clock
     - chain
   * - ``[6c]``
     - ``rx_fclk<c>``
     - receive side of chain c
   * - ``[6c+5:6c+1]``
     - ``clk_core``
     - core side of chain c
   * - ``[26:24]``, ``[28]``
     - ``clk_core``
     - the top's core logic
   * - ``[27]``
     - ``cfg_clk``
     - the cfg side of the register port

Weight ports of the chain
~~~~~~~~~~~~~~~~~~~~~~~~~

The weight ports of ``spc_chain`` carry ``NW = 4`` groups, one for each SRAM
s from 0 to 3. The other ports of the partition keep their widths.

.. list-table:: ``spc_chain`` weight ports at ``NW = 4``
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - notes
   * - ``wt_ren``
     - out
     - 4
     - bit s for SRAM s
   * - ``wt_raddr``
     - out
     - 24
     - ``[6s+5:6s]``
   * - ``wt_rdata``
     - in
     - 256
     - ``[64s+63:64s]``
   * - ``wt_wen``
     - out
     - 4
     -
   * - ``wt_waddr``
     - out
     - 24
     -
   * - ``wt_wdata``
     - out
     - 256
     -
   * - ``wt_wmask``
     - out
     - 8
     - ``[2s]`` I half, ``[2s+1]`` Q half

Registers at 16 taps
~~~~~~~~~~~~~~~~~~~~

``TAPS`` reads 16 in chain field 0, and the other chains read 0. ``ID`` keeps
the value ``32'h5350_4301``, so software tells release 2.0 from releases
1.x by ``TAPS``.

The weights of chain c lie in ``sram`` 0 to 3, and SRAM s holds tap
``4g + s`` of each set at word ``{set[3:0], g[1:0]}`` (Bampton-SPC
specification, Weight layout). ``sram`` 4 no longer holds weights. It reads 0
and ignores writes without an error, also while the chain runs. ``CTRL.clear``
clears the four SRAMs in parallel in 64 cycles.

.. list-table:: Weight address map at 16 taps (per chain, chain field ``c``)
   :header-rows: 1
   :widths: 10 12 6 36 20 16

   * - sram
     - word
     - half
     - register
     - access
     - reset
   * - 0 .. 3
     - ``{set[3:0], g[1:0]}``
     - 0 / 1
     - weight of tap ``4*g + sram`` in set ``set``: I / Q accumulator, 32-bit
       signed
     - RW while disabled
     - kept, unknown at power-up
   * - 4
     - any
     - any
     - none, reads 0
     - writes ignored
     -

.. list-table:: Taps of each weight SRAM at 16 taps
   :header-rows: 1

   * - sram
     - taps
   * - 0
     - 0, 4, 8, 12
   * - 1
     - 1, 5, 9, 13
   * - 2
     - 2, 6, 10, 14
   * - 3
     - 3, 7, 11, 15

For example, the Q accumulator of tap 13 in set 2 of chain 1 lies in
``sram`` 1 at g = 3, which gives ``reg_addr = {2'd1, 3'd1, 4'd2, 2'd3, 1'b1}``
= ``12'h497``.

Delay range
~~~~~~~~~~~

``DELAY`` keeps the range of release 1.2, 16 to 989 samples, and the reset
value 64. The chain's own range check (``delay_error`` in ``u_chain_regs``)
compares the written value with both bounds at the transfer's decode in
``clk_core``. A write outside the range, or while ``CTRL.enable`` is 1, is
dropped and sets ``STATUS.access_error``, and the transfer still completes.
The top's register port passes the write data to the chains unchanged,
because the marking gates of release 1.2 are removed. Software sees the same
outcome as in release 1.2.

The RTL holds three assertions of the staging, judged at every take of every
chain in simulation. They are not part of the synthesized netlist.

.. list-table:: Staging assertions (``delay_line``)
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - rule at a take
   * - ``taken_word_loaded``
     - the word of the taken sample was loaded when the sample was shown
   * - ``staging_lag_bound``
     - the lag that decides the take lies within -24 to 14 samples
       (Bampton-SPC specification, Sizes and margins, Staging lag)
   * - ``word_not_overwritten``
     - the word of a taken sample at index 0 or above lies 1 to 252 words
       behind the write count (Bampton-SPC specification, Sizes and margins,
       Delay range)

``staging_lag_bound`` fails when the staging delay of chain 3 is stepped down
by 20 samples while the chain takes, and ``word_not_overwritten`` fails when
that staging is forced to a delay of 1,012. No register write can make either
case, and the same run at a delay of 989 passes (``make d16-staging-fire``).
