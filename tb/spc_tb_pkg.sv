package spc_tb_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  // pipeline and synchronizer constants of the specification
  localparam int OUT_EDGE = 9;        // edge that registers out_valid<c> at the top, counted from A
  localparam int CORE_RST_STAGES = 2; // the chains' reset synchronizer, which starts the slot grid
  localparam int TOP_RST_STAGES = 3;  // the top's blocks take a registered copy of the synchronized reset
  localparam int AGG_STAGES = 3;
  // P counts a sample two edges after its instant, and the staging reads it through a register
  // of its own at A - 4 for q_0 and at A - 1 for L, so q_0 and L use the instants up to edges
  // A - 7 and A - 4
  localparam int Q0_EDGE = -7;
  localparam int SLIP_EDGE = -4;

  // an acknowledge up to 20 ns after the core reset pin falls may still close a transfer completed
  // before it: two core edges to the core's reset, three cfg edges until the cfg side acts on it,
  // one for reg_ack and half a cycle to the falling edge where the bench samples it
  localparam real ACK_GRACE_NS = 20.0;

  localparam int SLOT = 4;
  localparam int HISTORY = 1 << 16;

  localparam logic [31:0] ID_VALUE = 32'h5350_4301;

  // take monitor and rate loop
  localparam int REGULAR_SPACE = 52;
  localparam int SPACE_LIMIT = 63;
  localparam int STOP_RUN = 16;
  localparam int AVERAGE_TAKES = 3072;
  localparam int FREQ_LIMIT = 16383;
  localparam real FREQ_LSB_PPM = 1.0e6 / (768.0 * 65536.0);
  localparam logic [31:0] STEER_RESET = 32'h0000_0b40;
  localparam logic [31:0] STEER_MASK = 32'h0000_0ff1;
  localparam real RX_NOMINAL_NS = 3125.0 / 1536.0;

  // register map
  localparam int SRAM_ID = 5;
  localparam int SRAM_SCRATCH = 6;
  localparam int SRAM_CONTROL = 7;

  function automatic logic [11:0] reg_address(int chain, int sram, int word, int half);
    return {chain[1:0], sram[2:0], word[5:0], half[0]};
  endfunction

  function automatic logic [11:0] weight_address(int chain, int taps, int tap, int set, int half);
    int nw;
    nw = taps / 4;
    return reg_address(chain, tap % nw, set * 4 + tap / nw, half);
  endfunction

  function automatic logic [11:0] ctrl_address(int chain);
    return reg_address(chain, SRAM_CONTROL, 0, 0);
  endfunction

  function automatic logic [11:0] delay_address(int chain);
    return reg_address(chain, SRAM_CONTROL, 0, 1);
  endfunction

  function automatic logic [11:0] status_address(int chain);
    return reg_address(chain, SRAM_CONTROL, 1, 0);
  endfunction

  function automatic logic [11:0] slips_address(int chain);
    return reg_address(chain, SRAM_CONTROL, 1, 1);
  endfunction

  function automatic logic [11:0] drops_address(int chain);
    return reg_address(chain, SRAM_CONTROL, 2, 0);
  endfunction

  function automatic logic [31:0] ctrl_word(bit enable, bit adapt, bit clear, int mu);
    return {24'd0, mu[3:0], 1'b0, clear, adapt, enable};
  endfunction

  function automatic logic [11:0] steer_address();
    return reg_address(0, SRAM_ID, 1, 0);
  endfunction

  function automatic logic [11:0] freq_address();
    return reg_address(0, SRAM_ID, 1, 1);
  endfunction

  function automatic logic [11:0] loop_address();
    return reg_address(0, SRAM_ID, 2, 0);
  endfunction

  function automatic logic [11:0] lost_address(int chain);
    return reg_address(chain, SRAM_SCRATCH, 1, 0);
  endfunction

  function automatic logic [31:0] steer_word(bit enable, int kp, int ki);
    return {20'd0, ki[3:0], kp[3:0], 3'd0, enable};
  endfunction

  function automatic logic [31:0] loop_word(int source, bit active, bit averaging, bit lock);
    return {27'd0, lock, averaging, active, source[1:0]};
  endfunction

  // cancellation of the reference model at each accepted TAPS (worst chain, 20,000 samples, mu = 6)
  function automatic real model_cancellation(int taps, real mhz);
    if (mhz < 175.0) return taps == 12 ? 41.4 : taps == 16 ? 45.6 : 44.8;
    if (mhz < 260.0) return taps == 12 ? 15.3 : taps == 16 ? 20.0 : 25.6;
    if (mhz < 300.0) return taps == 12 ? 22.1 : taps == 16 ? 23.7 : 25.3;
    return taps == 12 ? 26.7 : taps == 16 ? 35.1 : 35.6;
  endfunction

  // cancellation left by a reference whose timing wanders by jitter_ps rms
  function automatic real jitter_cancellation(real model_db, real mhz, real jitter_ps);
    real phase;
    phase = 2.0 * 3.14159265358979 * mhz * jitter_ps * 1.0e-6;
    return -10.0 * $log10(10.0 ** (-model_db / 10.0) + phase * phase);
  endfunction

  // saturation
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sign12(int value);
    logic [11:0] bits;
    bits = value[11:0];
    return longint'($signed(bits));
  endfunction

  // take monitor of one chain's staging, driven by the slots in order: a take per carried slot
  // while enabled, an empty slot per slot of the grid without one. With sees_waited the bench
  // passes the chain's ref_waited with each take, and the monitor follows the design exactly.
  // Without it the monitor follows every reading of the unseen waits that the stream allows,
  // counts from one of them, and slack covers the others.
  class take_monitor;

    // Regular slots come 45 to 83 slots apart from a stream 0.5% slow to 0.5% fast. After a
    // regular slot the wait falls by a slot's worth in one period and is high for about the
    // first half of it. Once two regular slots are placed, the next comes within two slots of
    // the same period, waits are high for at least a quarter of it and low after half of it
    // (a synchronizer that resolves late only lowers ref_waited), and the regular slot comes
    // within 3/4 of a period of the first take that did not wait.
    localparam int WAITED_MOST = 44;
    localparam int LOW_MOST = 64;
    localparam int PERIOD_LEAST = 40;
    localparam int PERIOD_MOST = 86;
    localparam int PERIOD_SPREAD = 2;
    localparam int WAITED_USUAL = 30;
    localparam int BURST_RUN = 3;
    localparam int BURST_SLOTS = 32;
    localparam int READINGS_MOST = 64;

    typedef struct {
      int space;
      bit last_low;
      bit taken;
      bit late;
      bit moved;
      bit anchored;
      int phase;
      int period;
      int lead_in;
      bit started;
      bit after_regular;
      bit dropped;
      int drop_age;
      bit burst;
      int count;
      int low;
      int high;
      bit chosen;
    } reading_t;

    reading_t readings [$];
    reading_t stepped [$];

    bit running;
    int run;
    int space;
    int lost;
    int slack;
    int stops;
    bit doubt;

    // set by a bench that passes the chain's ref_waited with each take
    bit sees_waited;

    // the last take moved the index on by a lost word of its run as well (late), so its output
    // is paired with the reference sample one before its own
    bit late;

    // a late move of the chosen reading, which a bench without sees_waited learns from the next
    // empty slot, since such a bench moves its own index only there
    bit owed;

    // slack held for the readings, the rest of slack, and both fields as last left
    int spread;
    int outside;
    int lost_left;
    int slack_left;

    function new();
      stops = 0;
      doubt = 0;
      sees_waited = 0;
      clear_count();
      reset();
    endfunction

    // disable and reset: space 52 and the readings merged into one, which counts from the
    // middle of their counts
    function void reset();
      reading_t merged;
      notice_edits();
      merged = loosened(merged);
      merged.space = REGULAR_SPACE;
      merged.last_low = 0;
      merged.taken = 0;
      merged.late = 0;
      merged.moved = 0;
      merged.low = 0;
      merged.high = 0;
      merged.chosen = 1;
      foreach (readings[i]) begin
        if (readings[i].low < merged.low) merged.low = readings[i].low;
        if (readings[i].high > merged.high) merged.high = readings[i].high;
      end
      merged.count = (merged.low + merged.high) >>> 1;
      readings.delete();
      readings.push_back(merged);
      running = 0;
      run = 0;
      late = 0;
      owed = 0;
      settle();
    endfunction

    function void clear_count();
      foreach (readings[i]) begin
        readings[i].count = 0;
        readings[i].low = 0;
        readings[i].high = 0;
      end
      lost = 0;
      slack = 0;
      outside = 0;
      spread = 0;
      lost_left = 0;
      slack_left = 0;
    endfunction

    function void take(bit waited = 0);
      bit starting;
      starting = !running;
      notice_edits();
      step_take(waited, starting);
      if (stepped.size() == 0) begin
        foreach (readings[i]) readings[i] = loosened(readings[i]);
        step_take(waited, starting);
      end
      readings = stepped;
      running = 1;
      run = 0;
      settle();
      late = readings[0].late;
      if (late && !sees_waited) owed = 1;
    endfunction

    // returns 1 for a slot that moves the index on at its own slot (a lost word); stopped tells
    // that this slot stopped the chain. Where the readings differ, the chosen one answers, and
    // without sees_waited a late move of the last take is returned here as well.
    function bit empty(output bit stopped);
      bit stop;
      bit moved;
      stopped = 0;
      notice_edits();
      if (!running) return 0;

      run++;
      stop = run == STOP_RUN;
      step_empty(stop);
      if (stepped.size() == 0) begin
        foreach (readings[i]) readings[i] = loosened(readings[i]);
        step_empty(stop);
      end
      moved = stepped[0].moved;
      foreach (stepped[i]) if (stepped[i].chosen) moved = stepped[i].moved;
      moved |= owed;
      owed = 0;

      readings = stepped;
      if (stop) begin
        running = 0;
        stops++;
        stopped = 1;
      end
      settle();
      return moved;
    endfunction

    // A claim that a receive reset cancels took its reference but gives no output, so its take
    // is not seen. While the chain runs, up to two such takes move the count by at most three.
    // On a stopped chain one such take restarts it, and it then counts up to 16 lost words.
    // The wait of the words after the reset is not known either.
    function void receive_reset();
      notice_edits();
      outside += running ? 3 : STOP_RUN;
      foreach (readings[i]) readings[i] = loosened(readings[i]);
      settle();
    endfunction

    // LOST as the register shows it
    function int expected();
      return lost > 65535 ? 65535 : lost;
    endfunction

    // nothing known of the stream's wait
    function reading_t loosened(reading_t r);
      r.anchored = 0;
      r.phase = 0;
      r.period = 0;
      r.lead_in = 0;
      r.started = 0;
      r.after_regular = 0;
      r.dropped = 0;
      r.drop_age = 0;
      r.burst = 0;
      return r;
    endfunction

    // bounds in slots after the last regular slot that a reading placed
    function int waited_most(reading_t r);
      if (r.period > 0) return r.period / 2 + 2;
      return WAITED_MOST;
    endfunction

    function int waited_least(reading_t r);
      if (r.period > 0) return r.period / 4 - 1;
      return 0;
    endfunction

    function int low_most(reading_t r);
      if (r.period > 0) return (3 * r.period) / 4 + 2;
      return LOW_MOST;
    endfunction

    function int regular_least(reading_t r);
      if (!r.anchored) return 0;
      if (r.period - PERIOD_SPREAD > PERIOD_LEAST) return r.period - PERIOD_SPREAD;
      return PERIOD_LEAST;
    endfunction

    function int regular_most(reading_t r);
      if (r.period > 0) return r.period + PERIOD_SPREAD;
      return PERIOD_MOST;
    endfunction

    // one slot on; a reading whose regular slot is overdue is ruled out
    function bit aged(inout reading_t r);
      if (r.phase <= PERIOD_MOST) r.phase++;
      if (r.dropped) r.drop_age++;
      if (r.dropped && r.drop_age > low_most(r)) return 0;
      if (r.burst && r.phase > BURST_SLOTS) return 0;
      return !(r.anchored && r.phase > regular_most(r));
    endfunction

    function void count_one(inout reading_t r);
      r.count++;
      r.low++;
      r.high++;
    endfunction

    // The wait shrinks from slot to slot and only a regular slot raises it: the take after a
    // regular slot waited, once a take did not wait none does until the next regular slot,
    // and the wait is high early in the period and low late in it. A take that waits against
    // this (a burst or a full FIFO) must be followed within BURST_SLOTS slots by a run of
    // BURST_RUN empty slots or more, after which the wait is unknown.
    function void step_take(bit waited, bit starting);
      reading_t r;
      reading_t c;
      bit allowed [2];
      bit usual;
      stepped.delete();
      foreach (readings[i]) begin
        r = readings[i];
        if (!sees_waited) begin
          if (starting) begin
            r = loosened(r);
            r.started = 1;
          end else if (run > 0 && r.burst) begin
            if (run < BURST_RUN) continue;
            r = loosened(r);
          end
        end

        if (sees_waited) begin
          allowed = '{!waited, waited};
          usual = waited;
        end else if (r.after_regular || (r.anchored && !r.dropped && r.phase <= waited_least(r))) begin
          allowed = '{0, 1};
          usual = 1;
        end else if (r.dropped || r.phase > waited_most(r)) begin
          allowed = '{1, 0};
          usual = 0;
        end else begin
          allowed = '{1, 1};
          usual = r.anchored && r.phase <= (r.period > 0 ? r.period / 2 : WAITED_USUAL);
        end

        for (int w = 0; w < 2; w++) begin
          if (!allowed[w] && (sees_waited || w == 0)) continue;
          c = r;
          c.chosen = r.chosen && allowed[w] && w == int'(usual);
          c.late = running && r.taken && w == 0;
          if (c.late) count_one(c);
          if (c.late) c.space = REGULAR_SPACE;
          else if (c.space < SPACE_LIMIT) c.space++;
          c.last_low = w == 0;
          c.taken = 0;
          c.moved = 0;
          if (!sees_waited) begin
            c.after_regular = 0;
            if (!allowed[w]) begin
              c = loosened(c);
              c.burst = 1;
            end else if (w == 0 && !c.dropped) begin
              c.dropped = 1;
              c.drop_age = 0;
            end
            if (!aged(c)) continue;
          end
          stepped.push_back(c);
        end
      end
    endfunction

    // an empty slot can be the regular one only where the last take did not wait, and only
    // about a period after the last regular one
    function void step_empty(bit stop);
      reading_t r;
      reading_t c;
      bit regular;
      bit placed;
      stepped.delete();
      foreach (readings[i]) begin
        r = readings[i];
        regular = r.last_low && r.space >= REGULAR_SPACE;
        r.moved = !regular;
        if (!regular) count_one(r);
        if (stop) r.space = REGULAR_SPACE;
        else if (regular) begin
          r.space = 0;
          r.taken = 1;
        end else if (r.space < SPACE_LIMIT) r.space++;

        if (sees_waited) begin
          stepped.push_back(r);
          continue;
        end

        placed = r.last_low && r.phase >= regular_least(r) && (!r.anchored || r.phase <= PERIOD_MOST);
        for (int p = 0; p < 2; p++) begin
          if (p == 1 && !placed) continue;
          c = r;
          c.chosen = r.chosen && p == int'(placed);
          if (p == 1) begin
            // after a start the regular slot one period before the first one placed was seen
            // as an empty slot too, unless the start came within a period of it
            if (r.anchored && r.period == 0 && r.lead_in > r.phase + PERIOD_SPREAD) continue;
            if (!r.anchored) c.lead_in = r.started ? r.phase : 0;
            c.period = r.anchored ? r.phase : 0;
            c.anchored = 1;
            c.phase = 0;
            c.after_regular = 1;
            c.dropped = 0;
            c.drop_age = 0;
          end
          if (!aged(c)) continue;
          stepped.push_back(c);
        end
      end
    endfunction

    // a write of lost or slack by the bench (its LOST clear) starts the counts afresh
    function void notice_edits();
      if (lost != lost_left || slack != slack_left) begin
        foreach (readings[i]) begin
          readings[i].count = 0;
          readings[i].low = 0;
          readings[i].high = 0;
        end
        outside = slack;
        spread = 0;
      end
    endfunction

    function bit same_state(reading_t a, reading_t b);
      return a.space == b.space && a.last_low == b.last_low && a.taken == b.taken && a.anchored == b.anchored
             && (a.phase == b.phase || !a.anchored) && a.period == b.period && a.lead_in == b.lead_in && a.started == b.started
             && a.after_regular == b.after_regular
             && a.dropped == b.dropped && a.burst == b.burst;
    endfunction

    // a later drop of the wait allows all that an earlier one does, and so does a later start
    // of a reading that knows no regular slot, so the latest is kept
    function void merge();
      reading_t kept [$];
      bit found;
      foreach (readings[i]) begin
        found = 0;
        foreach (kept[k]) begin
          if (!found && same_state(kept[k], readings[i])) begin
            found = 1;
            if (readings[i].chosen && !kept[k].chosen) begin
              kept[k].chosen = 1;
              kept[k].count = readings[i].count;
              kept[k].late = readings[i].late;
            end
            if (readings[i].low < kept[k].low) kept[k].low = readings[i].low;
            if (readings[i].high > kept[k].high) kept[k].high = readings[i].high;
            if (readings[i].drop_age < kept[k].drop_age) kept[k].drop_age = readings[i].drop_age;
            if (readings[i].phase < kept[k].phase) kept[k].phase = readings[i].phase;
          end
        end
        if (!found) kept.push_back(readings[i]);
      end
      readings = kept;
    endfunction

    function int magnitude(int value);
      return value < 0 ? -value : value;
    endfunction

    // readings of one state merged, the chosen one first, lost counted from it, slack set
    function void settle();
      int best;
      int shift;
      reading_t first;
      merge();

      // too many readings: the wait is taken as unknown, which only widens them
      if (readings.size() > READINGS_MOST) begin
        foreach (readings[i]) readings[i] = loosened(readings[i]);
        merge();
      end

      // when the chosen reading was ruled out, the one nearest its count, bursts last
      best = -1;
      foreach (readings[k]) if (readings[k].chosen) best = k;
      if (best < 0) begin
        foreach (readings[k]) begin
          if (best < 0 || readings[k].burst < readings[best].burst
              || (readings[k].burst == readings[best].burst && magnitude(readings[k].count) < magnitude(readings[best].count))) begin
            best = k;
          end
        end
        readings[best].chosen = 1;
      end
      first = readings[best];
      readings.delete(best);
      readings.push_front(first);

      shift = first.count;
      lost += shift;
      if (doubt && shift > 0) outside += shift;
      spread = 0;
      foreach (readings[i]) begin
        readings[i].count -= shift;
        readings[i].low -= shift;
        readings[i].high -= shift;
        if (-readings[i].low > spread) spread = -readings[i].low;
        if (readings[i].high > spread) spread = readings[i].high;
      end
      slack = outside + spread;
      space = first.space;
      lost_left = lost;
      slack_left = slack;
    endfunction

  endclass

  // reference generator, one call per clk_core edge with the reset as its logic sees it and the
  // level that the first synchronizer flop captures
  class reference_model;

    int depth;
    bit stage [8];
    bit previous;
    int phase;
    longint count;

    function new(int synchronizer_depth);
      depth = synchronizer_depth;
      foreach (stage[i]) stage[i] = 0;
      previous = 0;
      phase = 0;
      count = 0;
    endfunction

    function bit advance(bit rst, bit level, output int sample);
      int s_current;
      int s_previous;
      int a;
      bit instant;
      s_current = stage[depth-1] ? 1 : -1;
      s_previous = previous ? 1 : -1;
      instant = 0;
      sample = 0;
      if (rst) begin
        phase = 0;
        count = 0;
      end else begin
        phase += 768;
        if (phase >= 3125) begin
          phase -= 3125;
          a = (phase * 85) >> 10;
          sample = s_previous * a + s_current * (64 - a);
          count++;
          instant = 1;
        end
      end
      previous = rst ? 0 : stage[depth-1];
      for (int i = 7; i > 0; i--) stage[i] = rst ? 0 : stage[i-1];
      stage[0] = rst ? 0 : level;
      return instant;
    endfunction

  endclass

  // one chain of the slot pipeline, advanced one slot at a time in slot order
  class chain_model;

    int chain;
    int taps;

    longint weight_i[16][];
    longint weight_q[16][];
    bit weights_known;

    longint window[];

    bit enable;
    bit adapt;
    int mu;
    int delay;

    // the two slots before this one, index 0 the newer
    bit took[2];
    bit gave_output[2];
    int set_of[2];
    longint error_i[2];
    longint error_q[2];

    bit first_take;
    longint takes;
    int updates;
    int set_skips;

    function new(int chain_index, int tap_count);
      chain = chain_index;
      taps = tap_count;
      foreach (weight_i[s]) begin
        weight_i[s] = new[taps];
        weight_q[s] = new[taps];
      end
      window = new[taps + 2];
      weights_known = 0;
      updates = 0;
      set_skips = 0;
      delay = 64;
      mu = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (window[t]) window[t] = 0;
      enable = 0;
      adapt = 0;
      mu = 0;
      delay = 64;
      forget_slots();
      first_take = 1;
      takes = 0;
    endfunction

    function void forget_slots();
      foreach (took[i]) begin
        took[i] = 0;
        gave_output[i] = 0;
        set_of[i] = 0;
        error_i[i] = 0;
        error_q[i] = 0;
      end
    endfunction

    function void clear_weights();
      for (int s = 0; s < 16; s++) begin
        for (int t = 0; t < taps; t++) begin
          weight_i[s][t] = 0;
          weight_q[s][t] = 0;
        end
      end
      weights_known = 1;
    endfunction

    function void set_weight(int set, int tap, int half, logic [31:0] value);
      if (half == 0) weight_i[set][tap] = longint'($signed(value));
      else weight_q[set][tap] = longint'($signed(value));
    endfunction

    function logic [31:0] get_weight(int set, int tap, int half);
      return half == 0 ? weight_i[set][tap][31:0] : weight_q[set][tap][31:0];
    endfunction

    function void set_control(bit new_enable, bit new_adapt, int new_mu);
      if (new_enable && !enable) first_take = 1;
      enable = new_enable;
      adapt = new_adapt;
      mu = new_mu;
    endfunction

    // one slot: take says the window advanced, output that the slot gave an output (a take that a
    // reset cancelled gives none); returns the output, the error and whether weights were written
    function void slot(bit take, bit output_given, int set, longint reference, longint sample_i, longint sample_q,
                       output longint out_i, output longint out_q, output longint e_i, output longint e_q,
                       output bit written);
      longint sum_i;
      longint sum_q;
      longint wide_i;
      longint wide_q;
      int k;

      out_i = 0;
      out_q = 0;
      e_i = 0;
      e_q = 0;
      written = 0;

      if (take) begin
        for (int t = taps + 1; t > 0; t--) window[t] = window[t - 1];
        window[0] = reference;
        takes++;
      end

      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < taps; t++) begin
        sum_i += (weight_i[set][t] >>> 16) * window[t];
        sum_q += (weight_q[set][t] >>> 16) * window[t];
      end

      // the error comes from the difference before its saturation to 16 bits
      if (output_given) begin
        wide_i = (sample_i <<< 4) - ((sum_i + 32) >>> 6);
        wide_q = (sample_q <<< 4) - ((sum_q + 32) >>> 6);
        out_i = saturate(wide_i, 16);
        out_q = saturate(wide_q, 16);
        e_i = saturate((wide_i + 8) >>> 4, 8);
        e_q = saturate((wide_q + 8) >>> 4, 8);
      end

      if (gave_output[1] && adapt && enable && set_of[1] != set) set_skips++;
      if (gave_output[1] && adapt && enable && set_of[1] == set) begin
        updates++;
        written = 1;
        k = int'(took[0]) + int'(take);
        for (int t = 0; t < taps; t++) begin
          weight_i[set][t] = saturate(weight_i[set][t] + ((error_i[1] * window[t + k]) <<< mu), 32);
          weight_q[set][t] = saturate(weight_q[set][t] + ((error_q[1] * window[t + k]) <<< mu), 32);
        end
      end

      took[1] = took[0];
      gave_output[1] = gave_output[0];
      set_of[1] = set_of[0];
      error_i[1] = error_i[0];
      error_q[1] = error_q[0];
      took[0] = take;
      gave_output[0] = output_given;
      set_of[0] = set;
      error_i[0] = e_i;
      error_q[0] = e_q;
    endfunction

  endclass

endpackage
