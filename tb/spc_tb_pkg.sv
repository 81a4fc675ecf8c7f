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
  // while enabled, an empty slot per slot of the grid without one. Lost words found while the
  // outcome at the pins is open (doubt set) count in slack as well.
  class take_monitor;

    localparam int WAITED_SPACE = 36;
    localparam int WAITED_FIRST = 17;
    localparam int WAITED_LAST = 59;
    localparam int REFERENCE_SLOTS = 31;

    bit running;
    int run;
    int space;
    int idle;
    int lost;
    int slack;
    int stops;
    bit doubt;

    // set by a bench that passes the chain's ref_waited with each take
    bit sees_waited;

    // the other reading of a start whose wait was not seen, as one that waited: its space, its
    // count less this reading's, the slack given for it, the slots since the start, and
    // whether an empty slot came where its regular slot must lie
    bit other_open;
    int other_space;
    int other_lead;
    int other_slack;
    int other_age;
    bit other_placed;

    function new();
      reset();
      clear_count();
      stops = 0;
      doubt = 0;
      sees_waited = 0;
    endfunction

    function void reset();
      running = 0;
      run = 0;
      space = SPACE_LIMIT;
      idle = 0;
      other_open = 0;
    endfunction

    function void clear_count();
      lost = 0;
      slack = 0;
    endfunction

    // A start without a reference takes its first empty slot as regular, unless its word waited
    // three cycles or more in the FIFO (ref_waited), which puts the regular slot at least 28
    // slots away, so an empty slot among its first 16 slots is a lost word. Without sees_waited
    // a start is read as one that did not wait, and wherever the other reading counts
    // differently, slack takes up the difference.
    function void take(bit waited = 0);
      if (!running && space == SPACE_LIMIT) begin
        space = waited ? WAITED_SPACE : REGULAR_SPACE;
        other_open = !sees_waited;
        other_space = WAITED_SPACE;
        other_lead = 0;
        other_slack = 0;
        other_age = 0;
        other_placed = 0;
      end else begin
        if (space < SPACE_LIMIT) space++;
        if (other_space < SPACE_LIMIT) other_space++;
        other_age++;
      end
      running = 1;
      run = 0;
      idle = 0;
      settle_other();
    endfunction

    // returns 1 for a lost word; stopped tells that this slot stopped the chain
    function bit empty(output bit stopped);
      bit word_lost;
      bit other_lost;
      stopped = 0;
      idle++;

      // a stopped chain keeps its reference for 31 slots after its last take
      if (!running) begin
        if (space < SPACE_LIMIT) space++;
        if (idle >= REFERENCE_SLOTS) space = SPACE_LIMIT;
        if (other_space < SPACE_LIMIT) other_space++;
        if (idle >= REFERENCE_SLOTS) other_open = 0;
        return 0;
      end

      word_lost = space < REGULAR_SPACE;
      if (word_lost) begin
        space++;
        lost++;
        if (doubt) slack++;
      end else begin
        space = 0;
      end

      if (other_open) begin
        other_age++;
        other_placed |= other_age >= WAITED_FIRST && other_age <= WAITED_LAST;
        other_lost = other_space < REGULAR_SPACE;
        other_space = other_lost ? other_space + 1 : 0;
        other_lead += int'(other_lost) - int'(word_lost);
        if (other_lead > other_slack || -other_lead > other_slack) begin
          other_slack++;
          slack++;
        end
        if (other_space == space) other_open = 0;
      end
      settle_other();

      run++;
      if (run == STOP_RUN) begin
        running = 0;
        stops++;
        stopped = 1;
      end
      return word_lost;
    endfunction

    // A start that waited has its regular slot 17 to 59 slots after it, at up to +200 ppm. With
    // no empty slot there the other reading is ruled out, and the slack it took is given back.
    function void settle_other();
      if (other_open && other_age >= WAITED_LAST && !other_placed) begin
        slack = slack > other_slack ? slack - other_slack : 0;
        other_open = 0;
      end
    endfunction

    // A claim that a receive reset cancels took its reference but gives no output, so its take
    // is not seen. While the chain runs, up to two such takes move the count by at most three.
    // On a stopped chain one such take restarts it, and it then counts up to 16 lost words.
    function void receive_reset();
      slack += running ? 3 : STOP_RUN;
    endfunction

    // LOST as the register shows it
    function int expected();
      return lost > 65535 ? 65535 : lost;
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
