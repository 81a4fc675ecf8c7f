module spc_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import spc_tb_pkg::*;

  localparam int TAPS = spc_pkg::TAPS;
  localparam int CHAINS = 4;
  localparam int SENT_MAX = 1 << 17;
  localparam real RESET_NS = 32.0;
  localparam real PI = 3.14159265358979;
  localparam real WATCHDOG_NS = 100_000.0;
  localparam real SPUR_MARGIN_DB = 6.0;
  localparam real RX_UI_NS = 2.0345 / 2.0;
  localparam real SWEEP_STEP_NS = 0.45;

  localparam int MODE_OFF = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_TAG = 2;

  localparam int STIM_TAG = 0;
  localparam int STIM_TONE = 1;
  localparam int STIM_NUMBERED = 2;

  // clocks and resets
  real core_period = 1.0;
  real cfg_period = 4.0;
  real rx_ui [CHAINS] = '{default: RX_UI_NS};

  logic clk_core = 0;
  logic cfg_clk = 0;
  logic [CHAINS-1:0] rx_fclk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [CHAINS-1:0] rx_rst_n = '0;

  logic [5:0] rx_data [CHAINS];
  logic [CHAINS-1:0] rx_frame = '0;
  logic [3:0] agc_set [CHAINS];
  logic agg_in = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [27:0] scan_in = '0;
  wire [27:0] scan_out;

  wire [15:0] out_i [CHAINS];
  wire [15:0] out_q [CHAINS];
  wire [CHAINS-1:0] out_valid;

  wire reg_req;
  wire reg_we;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  spc_top dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .rx_fclk0   (rx_fclk[0]),
    .rx_fclk1   (rx_fclk[1]),
    .rx_fclk2   (rx_fclk[2]),
    .rx_fclk3   (rx_fclk[3]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data0   (rx_data[0]),
    .rx_data1   (rx_data[1]),
    .rx_data2   (rx_data[2]),
    .rx_data3   (rx_data[3]),
    .rx_frame0  (rx_frame[0]),
    .rx_frame1  (rx_frame[1]),
    .rx_frame2  (rx_frame[2]),
    .rx_frame3  (rx_frame[3]),
    .out_i0     (out_i[0]),
    .out_i1     (out_i[1]),
    .out_i2     (out_i[2]),
    .out_i3     (out_i[3]),
    .out_q0     (out_q[0]),
    .out_q1     (out_q[1]),
    .out_q2     (out_q[2]),
    .out_q3     (out_q[3]),
    .out_valid0 (out_valid[0]),
    .out_valid1 (out_valid[1]),
    .out_valid2 (out_valid[2]),
    .out_valid3 (out_valid[3]),
    .agc_set0   (agc_set[0]),
    .agc_set1   (agc_set[1]),
    .agc_set2   (agc_set[2]),
    .agc_set3   (agc_set[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .agg_in     (agg_in),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  spc_reg_master master (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // errors
  int errors = 0;
  bit verbose = $test$plusargs("verbose");

  // no output is judged before the first reset has acted
  bit outputs_armed = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s", $realtime, text);
  endfunction

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // receive streams
  int stim_kind [CHAINS] = '{default: STIM_TAG};
  real tone_amplitude [CHAINS] = '{default: 0.0};
  real tone_phase [CHAINS] = '{default: 0.0};
  real wanted_amplitude = 10.0;
  real wanted_mhz = 7.31;
  real agg_mhz = 0.0;

  bit stream_on [CHAINS] = '{default: 0};
  int stream_left [CHAINS] = '{default: -1};
  int sent_count [CHAINS] = '{default: 0};
  int sent_i [CHAINS][SENT_MAX];
  int sent_q [CHAINS][SENT_MAX];
  realtime sent_time [CHAINS][SENT_MAX];
  bit word_toggle [CHAINS] = '{default: 0};

  // spoiled frames, sent once just before the next word
  localparam int SPOIL_NONE = 0;
  localparam int SPOIL_UI3 = 1;
  localparam int SPOIL_UI2 = 2;
  localparam int SPOIL_UI2_UI3 = 3;
  localparam int SPOIL_FALLING = 4;
  localparam int SPOIL_UI0_UI1 = 5;

  int spoil [CHAINS] = '{default: SPOIL_NONE};
  int spoiled_count [CHAINS] = '{default: 0};

  function automatic int clamp12(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return rounded;
  endfunction

  function automatic void make_sample(int c, int n, realtime t, output int di, output int dq);
    real theta;
    real wanted;
    if (stim_kind[c] == STIM_TAG) begin
      di = int'(sign12(n & 12'hfff));
      dq = int'(sign12((n >> 12) & 12'hfff));
    end else if (stim_kind[c] == STIM_NUMBERED) begin
      theta = 2.0 * PI * agg_mhz * 1.0e-3 * t + tone_phase[c];
      di = int'(sign12(n & 12'hfff));
      dq = clamp12(tone_amplitude[c] * $sin(theta));
    end else begin
      theta = 2.0 * PI * agg_mhz * 1.0e-3 * t + tone_phase[c];
      wanted = 2.0 * PI * wanted_mhz * 1.0e-3 * t;

      di = clamp12(tone_amplitude[c] * $cos(theta) + wanted_amplitude * $cos(wanted));
      dq = clamp12(tone_amplitude[c] * $sin(theta) + wanted_amplitude * $sin(wanted));
    end
  endfunction

  task automatic send_ui(int c, bit frame, logic [5:0] data);
    rx_frame[c] = frame;
    rx_data[c] = data;
    #(rx_ui[c] / 2.0);
    rx_fclk[c] = ~rx_fclk[c];
    #(rx_ui[c] / 2.0);
  endtask

  // A spoiled frame carries the bits of the last sample sent, so that a word written from it
  // shows up as that sample a second time. Every kind takes an even number of UI, which keeps
  // the next word's UI0 on a rising edge.
  task automatic send_spoiled(int c, int kind);
    logic [23:0] word;
    logic [3:0] frame;
    int last;
    last = sent_count[c] - 1;
    word = last >= 0 ? {sent_i[c][last][11:0], sent_q[c][last][11:0]} : 24'($urandom);
    frame = kind == SPOIL_UI3 ? 4'b1001 : kind == SPOIL_UI2_UI3 ? 4'b1101 : kind == SPOIL_UI0_UI1 ? 4'b0011 : 4'b0001;
    spoiled_count[c]++;

    // the word that starts at UI2 is the next one sent
    if (kind == SPOIL_UI2) begin
      send_ui(c, 1, word[23:18]);
      send_ui(c, 0, word[17:12]);
      return;
    end

    // framed on a falling edge, between two idle UI
    if (kind == SPOIL_FALLING) send_ui(c, 0, 6'($urandom));
    for (int ui = 0; ui < 4; ui++) send_ui(c, frame[ui], word[23 - 6 * ui -: 6]);
    if (kind == SPOIL_FALLING) send_ui(c, 0, 6'($urandom));
  endtask

  for (genvar c = 0; c < CHAINS; c++) begin : g_rx
    initial begin
      logic [23:0] word;
      bit has_word;
      int di;
      int dq;
      rx_data[c] = '0;
      #(0.113 + 0.517 * c);
      forever begin
        has_word = stream_on[c] && stream_left[c] != 0 && sent_count[c] < SENT_MAX;
        if (has_word && spoil[c] != SPOIL_NONE) begin
          send_spoiled(c, spoil[c]);
          spoil[c] = SPOIL_NONE;
        end
        if (has_word) begin
          make_sample(c, sent_count[c], $realtime + rx_ui[c] / 2.0, di, dq);
          sent_i[c][sent_count[c]] = di;
          sent_q[c][sent_count[c]] = dq;
          sent_time[c][sent_count[c]] = $realtime + rx_ui[c] / 2.0;
          sent_count[c]++;
          if (stream_left[c] > 0) stream_left[c]--;
          word = {di[11:0], dq[11:0]};
          word_toggle[c] = ~word_toggle[c];
        end
        for (int ui = 0; ui < 4; ui++) send_ui(c, has_word && ui == 0, has_word ? word[23 - 6 * ui -: 6] : 6'($urandom));
      end
    end
  end

  // aggressor, placed off the clk_core edges; +agg_off holds it low to separate the reference
  // generator from the rest when looking for a disagreement
  bit agg_off = $test$plusargs("agg_off");

  initial begin
    #0.3;
    forever begin
      if (agg_mhz > 0.0 && !agg_off) begin
        #(500.0 / agg_mhz);
        agg_in = ~agg_in;
      end else begin
        #1.0;
      end
    end
  end

  // weight-set select
  int set_mode = 0;
  int set_hold [CHAINS] = '{default: 0};

  initial begin
    foreach (agc_set[c]) agc_set[c] = '0;
  end

  always @(negedge clk_core) begin
    if (set_mode == 1) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (set_hold[c] == 0) begin
          agc_set[c] = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'($urandom_range(0, 2));
          set_hold[c] = $urandom_range(0, 9);
        end else begin
          set_hold[c]--;
        end
      end
    end
  end

  // reference generator as specified, run beside the design
  longint cycle = 0;
  longint first_active = 0;
  logic [7:0] model_rst_stage = '1;
  reference_model reference_generator;
  longint p_count = 0;
  longint p_history [HISTORY];
  int ref_value [HISTORY];
  logic [3:0] set_history [CHAINS][HISTORY];

  // the staging's edges and the synchronizer's depth may be changed to locate a disagreement
  int q0_edge = Q0_EDGE;
  int slip_edge = SLIP_EDGE;
  int agg_depth = AGG_STAGES;
  int reset_depth = TOP_RST_STAGES;

  // checking state per chain
  chain_model model [CHAINS];
  take_monitor monitor [CHAINS];
  int mode [CHAINS] = '{default: MODE_OFF};
  bit origin_known [CHAINS] = '{default: 0};
  longint origin [CHAINS] = '{default: 0};
  bit grid_hold [CHAINS] = '{default: 0};
  int expect_next [CHAINS] = '{default: 0};
  bit resync [CHAINS] = '{default: 0};
  int last_tag [CHAINS] = '{default: -1};
  bit loss_ok [CHAINS] = '{default: 0};
  int lost [CHAINS] = '{default: 0};
  longint next_q [CHAINS] = '{default: 0};
  int model_slips [CHAINS] = '{default: 0};
  int outputs [CHAINS] = '{default: 0};
  realtime first_out [CHAINS] = '{default: 0.0};
  realtime last_out [CHAINS] = '{default: 0.0};
  int stale_tag [CHAINS] = '{default: -1};
  realtime stale_after [CHAINS] = '{default: 0.0};
  realtime quiet_from [CHAINS] = '{default: -1.0};
  realtime quiet_to [CHAINS] = '{default: -1.0};

  // spur measurement over the output index window [spur_from, spur_to)
  int spur_from = 0;
  int spur_to = 0;
  real in_re [CHAINS] = '{default: 0.0};
  real in_im [CHAINS] = '{default: 0.0};
  real out_re [CHAINS] = '{default: 0.0};
  real out_im [CHAINS] = '{default: 0.0};
  real residual [CHAINS] = '{default: 0.0};
  int spur_count [CHAINS] = '{default: 0};

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      model[c] = new(c, TAPS);
      monitor[c] = new();
    end
  end

  function automatic void check_output(int c, longint slot_start, logic [15:0] oi, logic [15:0] oq);
    int di;
    int dq;
    int n;
    int tag;
    longint q;
    longint target;
    longint slip;
    longint expect_i;
    longint expect_q;
    longint reference;
    int set;
    real theta;
    longint error_i;
    longint error_q;
    bit written;

    set = int'(set_history[c][(slot_start - 1) % HISTORY]);
    di = 0;
    dq = 0;
    n = -1;
    monitor[c].take();

    // after an enable while samples flow, the first output names its sample on the I rail
    if (mode[c] == MODE_EXACT && resync[c]) begin
      for (int k = expect_next[c]; k < sent_count[c]; k++) begin
        if (oi[3:0] == 0 && sent_i[c][k] == int'($signed(oi[15:4]))) begin
          expect_next[c] = k;
          break;
        end
      end
      resync[c] = 0;
    end

    if (mode[c] == MODE_EXACT) begin
      if (expect_next[c] >= sent_count[c]) begin
        fail($sformatf("chain %0d: output %h %h at slot %0d with no sample left to give it", c, oi, oq, slot_start));
      end else begin
        n = expect_next[c];
        expect_next[c]++;
      end
    end else if (mode[c] == MODE_TAG) begin
      if (oi[3:0] != 0 || oq[3:0] != 0 || $isunknown({oi, oq})) begin
        fail($sformatf("chain %0d: output %h %h at slot %0d is no sample times 16", c, oi, oq, slot_start));
      end else begin
        tag = {oq[15:4], oi[15:4]};
        if (tag >= sent_count[c]) begin
          fail($sformatf("chain %0d: output %h %h carries sample %0d, never sent", c, oi, oq, tag));
        end else if (tag <= last_tag[c]) begin
          fail($sformatf("chain %0d: sample %0d output after sample %0d", c, tag, last_tag[c]));
        end else begin
          if (tag != last_tag[c] + 1) begin
            if (!loss_ok[c]) begin
              fail($sformatf("chain %0d: samples %0d to %0d lost", c, last_tag[c] + 1, tag - 1));
            end
            lost[c] += tag - last_tag[c] - 1;
          end
          if (tag <= stale_tag[c] && $realtime > stale_after[c]) begin
            fail($sformatf("chain %0d: sample %0d, sent before the reset, output after it", c, tag));
          end
          n = tag;
          last_tag[c] = tag;
        end
      end
    end else begin
      fail($sformatf("chain %0d: output %h %h at slot %0d while none is expected", c, oi, oq, slot_start));
    end

    if (n >= 0) begin
      di = sent_i[c][n];
      dq = sent_q[c][n];
    end

    if (model[c].first_take) begin
      q = p_history[(slot_start + q0_edge) % HISTORY] - model[c].delay;
      model[c].first_take = 0;
    end else begin
      q = next_q[c];
    end
    target = p_history[(slot_start + slip_edge) % HISTORY] - model[c].delay;
    slip = target - (q + 1);
    next_q[c] = q + 1 + (slip > 2 ? 1 : slip < -2 ? -1 : 0);
    if (slip > 2 || slip < -2) model_slips[c]++;

    // samples below index 0 are presented as 0
    if (q < 0) begin
      reference = 0;
    end else if (q >= p_count || q < p_count - HISTORY + 16) begin
      if (mode[c] == MODE_EXACT) fail($sformatf("chain %0d: reference sample %0d is not in the delay line (P = %0d)", c, q, p_count));
      reference = 0;
    end else begin
      reference = ref_value[q % HISTORY];
    end

    model[c].slot(1, 1, set, reference, di, dq, expect_i, expect_q, error_i, error_q, written);

    if (n >= 0 && (oi !== expect_i[15:0] || oq !== expect_q[15:0])) begin
      fail($sformatf("chain %0d: slot at cycle %0d, sample %0d (%0d, %0d), set %0d, reference %0d (%0d): output (%0d, %0d), model (%0d, %0d)",
                     c, slot_start, n, di, dq, set, q, reference, $signed(oi), $signed(oq), expect_i, expect_q));
    end

    outputs[c]++;
    if (outputs[c] == 1) first_out[c] = $realtime;
    last_out[c] = $realtime;

    if (n >= 0 && outputs[c] > spur_from && outputs[c] <= spur_to) begin
      theta = -2.0 * PI * agg_mhz * 1.0e-3 * sent_time[c][n];
      in_re[c] += di * $cos(theta) - dq * $sin(theta);
      in_im[c] += di * $sin(theta) + dq * $cos(theta);
      out_re[c] += ($signed(oi) * $cos(theta) - $signed(oq) * $sin(theta)) / 16.0;
      out_im[c] += ($signed(oi) * $sin(theta) + $signed(oq) * $cos(theta)) / 16.0;
      theta = 2.0 * PI * wanted_mhz * 1.0e-3 * sent_time[c][n];
      residual[c] += ($signed(oi) / 16.0 - wanted_amplitude * $cos(theta)) ** 2
                   + ($signed(oq) / 16.0 - wanted_amplitude * $sin(theta)) ** 2;
      spur_count[c]++;
    end
  endfunction

  always @(posedge clk_core) begin
    bit rst;
    int sample;

    cycle++;

    rst = model_rst_stage[reset_depth-1];
    if (reference_generator.advance(rst, agg_in, sample)) ref_value[p_count % HISTORY] = sample;
    p_count = reference_generator.count;
    if (model_rst_stage[CORE_RST_STAGES-1] && !model_rst_stage[CORE_RST_STAGES-2]) first_active = cycle + 1;
    model_rst_stage = {model_rst_stage[6:0], ~core_rst_n};
    p_history[cycle % HISTORY] = p_count;
    for (int c = 0; c < CHAINS; c++) set_history[c][cycle % HISTORY] = agc_set[c];
  end

  // outputs are sampled on the falling edge after the rising edge (cycle) that registered them
  always @(negedge clk_core) begin
    longint slot_start;
    longint unused_i;
    longint unused_q;
    longint unused_e_i;
    longint unused_e_q;
    bit unused_written;
    bit stopped;
    realtime edge_time;

    edge_time = $realtime - core_period / 2.0;
    for (int c = 0; c < CHAINS && outputs_armed; c++) begin
      if (out_valid[c] === 1'b1) begin
        if (quiet_from[c] >= 0.0 && edge_time > quiet_from[c] && (quiet_to[c] < 0.0 || edge_time < quiet_to[c])) begin
          fail($sformatf("chain %0d: output while the chain is in reset", c));
        end
      end

      if (grid_hold[c]) begin
        if (out_valid[c] === 1'b1) check_output(c, cycle - OUT_EDGE, out_i[c], out_q[c]);
      end else if (origin_known[c]) begin
        slot_start = cycle - OUT_EDGE;
        if ((slot_start - origin[c]) % SLOT == 0) begin
          if (out_valid[c] === 1'b1) begin
            check_output(c, slot_start, out_i[c], out_q[c]);
          end else begin
            model[c].slot(0, 0, int'(set_history[c][(slot_start - 1) % HISTORY]), 0, 0, 0, unused_i, unused_q,
                          unused_e_i, unused_e_q, unused_written);

            // a lost word moves the staging on by one sample, and a stop restarts it at P - D
            if (monitor[c].empty(stopped)) next_q[c]++;
            if (stopped) model[c].first_take = 1;
          end
        end else if (out_valid[c] === 1'b1) begin
          fail($sformatf("chain %0d: output at cycle %0d is off the slot grid (slots start at %0d mod 4)", c, slot_start, origin[c] % SLOT));
        end
      end else if (out_valid[c] === 1'b1) begin
        origin[c] = cycle - OUT_EDGE;
        origin_known[c] = 1;
        if ((origin[c] - first_active) % SLOT != 0) begin
          fail($sformatf("chain %0d: slots start at %0d, not on the grid from the reset release at %0d", c, origin[c], first_active));
        end
        check_output(c, origin[c], out_i[c], out_q[c]);
      end
    end
  end

  // four-state check of the control outputs
  bit x_armed = 0;
  bit x_reset = 0;

  always @(negedge clk_core) begin
    if (x_armed && $isunknown({out_valid, scan_out})) fail($sformatf("control output unknown: out_valid %b scan_out %h", out_valid, scan_out));
  end

  always @(negedge cfg_clk) begin
    if (x_armed && $isunknown(reg_ack)) fail("reg_ack unknown");
  end

  // no transfer completes while the core side or the cfg side is in reset
  realtime core_low_since = 0.0;
  realtime cfg_low_since = 0.0;

  always @(negedge core_rst_n) core_low_since = $realtime;
  always @(negedge cfg_rst_n) cfg_low_since = $realtime;

  always @(negedge cfg_clk) begin
    if (x_armed && reg_ack === 1'b1 && core_rst_n === 1'b0 && $realtime - core_low_since > ACK_GRACE_NS) begin
      fail($sformatf("reg_ack %0.1f ns into a core reset", $realtime - core_low_since));
    end
    if (x_armed && reg_ack === 1'b1 && cfg_rst_n === 1'b0 && $realtime - cfg_low_since > 3.0 * cfg_period) begin
      fail($sformatf("reg_ack %0.1f ns into a cfg reset", $realtime - cfg_low_since));
    end
  end

  // register access at the port
  task automatic reg_write(int addr, logic [31:0] value, bit now = 0);
    master.write(12'(addr), value, now);
  endtask

  task automatic reg_read(int addr, output logic [31:0] value, input bit now = 0);
    master.read(12'(addr), value, now);
  endtask

  task automatic reg_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    master.read(12'(addr), value);
    if (value !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, value, addr, expected));
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_word(int c);
    bit start;
    start = word_toggle[c];
    wait (word_toggle[c] != start);
  endtask

  // An enable reaches the model before the write, because the first output can come before the
  // acknowledge. Empty slots seen while a disable is under way may fall after its decode, so the
  // lost words found then are open.
  task automatic set_control(int c, bit enable, bit adapt, int mu);
    bit disabling;
    disabling = model[c].enable && !enable;
    if (enable && !model[c].enable) model[c].set_control(enable, adapt, mu);
    if (disabling) monitor[c].doubt = 1;
    reg_write(ctrl_address(c), ctrl_word(enable, adapt, 0, mu));
    model[c].set_control(enable, adapt, mu);
    if (disabling) begin
      monitor[c].reset();
      monitor[c].doubt = 0;
    end
  endtask

  // LOST against the bench's count. The bench classifies a slot OUT_EDGE cycles after the design,
  // so the count before the read is a lower bound and the count once the slots up to the
  // acknowledge are known an upper one.
  task automatic check_lost(int c, string what);
    logic [31:0] value;
    int low;
    int high;
    low = monitor[c].expected() - monitor[c].slack;
    reg_read(lost_address(c), value);
    wait_core(OUT_EDGE + SLOT + 2);
    high = monitor[c].expected() + monitor[c].slack;
    if (verbose || monitor[c].slack > 0) begin
      $display("chain %0d: %s: LOST %0d, bench %0d to %0d", c, what, value, low, high);
    end
    if (value[31:16] !== 0 || int'(value[15:0]) < low || int'(value[15:0]) > high) begin
      fail($sformatf("chain %0d: %s: LOST %0d, the bench counted %0d to %0d lost words", c, what, value, low, high));
    end
  endtask

  // any write clears LOST; a word lost meanwhile may count before or after the clear
  task automatic clear_lost(int c);
    int earlier;
    earlier = monitor[c].lost;
    reg_write(lost_address(c), 32'h0000_0001);
    wait_core(OUT_EDGE + SLOT + 2);
    monitor[c].lost -= earlier;
    monitor[c].slack = monitor[c].lost;
  endtask

  for (genvar c = 0; c < CHAINS; c++) begin : g_lost_slack
    always @(negedge rx_rst_n[c]) monitor[c].receive_reset();
  end

  task automatic set_delay(int c, int delay);
    reg_write(delay_address(c), delay);
    model[c].delay = delay;
  endtask

  task automatic clear_weights(int c);
    logic [31:0] value;
    int polls;
    reg_write(ctrl_address(c), ctrl_word(0, 0, 1, 0));
    polls = 0;
    do begin
      reg_read(ctrl_address(c), value);
      polls++;
    end while (value[2] === 1'b1 && polls < 50);
    if (value[2] !== 1'b0) fail($sformatf("chain %0d: CTRL.clear still %b after %0d reads", c, value[2], polls));
    model[c].clear_weights();
    model[c].set_control(0, 0, 0);
  endtask

  // resets
  // Slots in flight still give their outputs until the reset reaches the top's output
  // registers, up to the third clk_core edge after the pin falls, so the models are reset
  // only after that. An output registered later is an output in reset. A fall exactly on
  // an edge may be taken at that edge or the next, and the later one is allowed.
  task automatic core_reset_begin();
    core_rst_n = 0;
    for (int c = 0; c < CHAINS; c++) begin
      origin_known[c] = 0;
      grid_hold[c] = 1;
      stale_tag[c] = sent_count[c] - 1;
      stale_after[c] = $realtime + 16.0 * core_period;
      quiet_from[c] = $realtime + (TOP_RST_STAGES + 0.01) * core_period;
      quiet_to[c] = -1.0;
      if (mode[c] == MODE_TAG) loss_ok[c] = 1;
    end
    fork
      begin
        #((TOP_RST_STAGES + 1) * core_period);
        for (int c = 0; c < CHAINS; c++) begin
          model[c].core_reset();
          monitor[c].reset();
          monitor[c].clear_count();
        end
      end
    join_none
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    for (int c = 0; c < CHAINS; c++) quiet_to[c] = $realtime + core_period;
  endtask

  // the grid is learned again from the next output once the reset has settled
  task automatic regrid();
    for (int c = 0; c < CHAINS; c++) begin
      grid_hold[c] = 0;
      origin_known[c] = 0;
      quiet_from[c] = -1.0;
    end
  endtask

  task automatic initial_resets();
    realtime start;
    start = $realtime;
    core_rst_n = x_reset ? 1'bx : 1'b0;
    cfg_rst_n = x_reset ? 1'bx : 1'b0;
    rx_rst_n = x_reset ? 'x : '0;
    wait_core(6);
    $asserton;
    outputs_armed = 1;
    #(RESET_NS + 8.0 - ($realtime - start));
    cfg_rst_n = 1;
    #0.9;
    rx_rst_n = '1;
    #1.3;
    core_rst_n = 1;
    wait_core(8);
    x_armed = 1;
  endtask

  task automatic wait_reference(int delay);
    while (p_count < delay + 40) wait_core(16);
  endtask

  // a chain ready for traffic: weights zero, delay set, enabled
  task automatic bring_up(int c, bit adapt, int mu, int delay = 64);
    clear_weights(c);
    if (delay != 64) set_delay(c, delay);
    model[c].delay = delay;
    wait_reference(delay);
    set_control(c, 1, adapt, mu);
  endtask

  task automatic start_exact(int c, int count = -1);
    expect_next[c] = sent_count[c];
    mode[c] = MODE_EXACT;
    stream_left[c] = count;
    stream_on[c] = 1;
  endtask

  task automatic start_tag(int c);
    last_tag[c] = sent_count[c] - 1;
    mode[c] = MODE_TAG;
    stim_kind[c] = STIM_TAG;
    loss_ok[c] = 0;
    stream_left[c] = -1;
    stream_on[c] = 1;
  endtask

  task automatic stop_streams();
    for (int c = 0; c < CHAINS; c++) stream_on[c] = 0;
    wait_core(200);
  endtask

  // every sample sent must have come out by now
  task automatic check_drained(int c);
    if (mode[c] == MODE_EXACT && expect_next[c] != sent_count[c]) begin
      fail($sformatf("chain %0d: %0d of %0d samples never output", c, sent_count[c] - expect_next[c], sent_count[c]));
    end
    if (mode[c] == MODE_TAG && !loss_ok[c] && last_tag[c] != sent_count[c] - 1) begin
      fail($sformatf("chain %0d: last sample output is %0d, last sent %0d", c, last_tag[c], sent_count[c] - 1));
    end
  endtask

  task automatic wait_outputs(int c, int count);
    int limit;
    limit = 0;
    while (outputs[c] < count && limit < 100000) begin
      wait_core(4);
      limit++;
    end
  endtask

  // runs
  string test_name = "workload";
  int seed = 1;

  // one coefficient of 64 on tap 0 (I) and tap 1 (Q) makes out = 16 d - win, so every output
  // shows a reference sample. The chains start with D = 1000 before P reaches it, so the first
  // samples are below index 0, and two receive clocks run slow and two fast, so every staging slips
  task automatic test_reference();
    int delays [CHAINS] = '{1000, 1000, 1000, 1000};
    real detune [CHAINS] = '{1.005, 0.996, 0.995, 0.997};
    int enables = 0;
    logic [31:0] value;
    agg_mhz = 1000.0 / 3.75;
    for (int c = 0; c < CHAINS; c++) rx_ui[c] = RX_UI_NS * detune[c];
    initial_resets();
    for (int c = 0; c < CHAINS; c++) begin
      clear_weights(c);
      reg_write(weight_address(c, TAPS, 0, 0, 0), 32'd64 << 16);
      model[c].set_weight(0, 0, 0, 32'd64 << 16);
      reg_write(weight_address(c, TAPS, 1, 0, 1), 32'd64 << 16);
      model[c].set_weight(0, 1, 1, 32'd64 << 16);
      set_delay(c, delays[c]);
      reg_expect(delay_address(c), delays[c], "DELAY");
      stim_kind[c] = STIM_TONE;
      tone_amplitude[c] = 30.0;
      tone_phase[c] = 0.5 * c;
    end
    for (int c = 0; c < CHAINS; c++) begin
      set_control(c, 1, 0, 0);
      start_exact(c, 1200);
    end
    for (int c = 0; c < CHAINS; c++) wait_outputs(c, 1200);
    stop_streams();
    for (int c = 0; c < CHAINS; c++) check_drained(c);

    // enables and disables while samples flow, with the reference on the Q rail alone: the
    // first output after each enable shows q_0
    for (int c = 0; c < CHAINS; c++) begin
      set_control(c, 0, 0, 0);
      reg_write(weight_address(c, TAPS, 0, 0, 0), 0);
      model[c].set_weight(0, 0, 0, 0);
      reg_write(weight_address(c, TAPS, 1, 0, 1), 0);
      model[c].set_weight(0, 1, 1, 0);
      reg_write(weight_address(c, TAPS, 0, 0, 1), 32'd64 << 16);
      model[c].set_weight(0, 0, 1, 32'd64 << 16);
      stim_kind[c] = STIM_NUMBERED;
      expect_next[c] = sent_count[c];
      stream_left[c] = -1;
      stream_on[c] = 1;
    end
    // From round 6 on D rises by 16 a round, so that just before the enable the staging's
    // index steps four words back, past the words that it holds.
    for (int round = 0; round < 18; round++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (round > 0) set_delay(c, round == 1 ? 1000 : round == 2 ? 16 : round < 6 ? $urandom_range(16, 1000) : 200 + 16 * (round - 6));
        model[c].first_take = 1;
        resync[c] = 1;
        model[c].enable = 1;
        reg_write(ctrl_address(c), ctrl_word(1, 0, 0, 0));
      end
      enables += CHAINS;
      wait_core($urandom_range(100, 300));
      for (int c = 0; c < CHAINS; c++) set_control(c, 0, 0, 0);
      wait_core($urandom_range(40, 150));
    end
    stop_streams();
    for (int c = 0; c < CHAINS; c++) begin
      mode[c] = MODE_OFF;
      reg_read(slips_address(c), value);
      $display("chain %0d: DELAY %0d then %0d, SLIPS %0d, model %0d", c, delays[c], model[c].delay, value, model_slips[c]);
      if (value !== model_slips[c]) fail($sformatf("chain %0d: SLIPS %0d, model %0d", c, value, model_slips[c]));
    end
    for (int c = 0; c < CHAINS; c++) if (model_slips[c] == 0) fail($sformatf("no slip on chain %0d", c));
  endtask

  task automatic test_workload();
    real msps;
    real msps_min;
    agg_mhz = 100.0;
    initial_resets();
    for (int c = 0; c < CHAINS; c++) begin
      stim_kind[c] = STIM_TONE;
      tone_amplitude[c] = 60.0 + 20.0 * c;
      tone_phase[c] = 0.9 * c;
      bring_up(c, 1, 4);
    end
    for (int c = 0; c < CHAINS; c++) start_exact(c);
    for (int c = 0; c < CHAINS; c++) begin
      while (outputs[c] == 0 || last_out[c] - first_out[c] < 20100.0) wait_core(64);
    end
    stop_streams();
    msps_min = 1.0e9;
    for (int c = 0; c < CHAINS; c++) begin
      check_drained(c);
      msps = (outputs[c] - 1) / (last_out[c] - first_out[c]) * 1000.0;
      $display("chain %0d: %0d outputs over %0.1f ns, %0.3f Msps, %0d slips in the model", c, outputs[c],
               last_out[c] - first_out[c], msps, model_slips[c]);
      if (msps < msps_min) msps_min = msps;
    end
    $display("FIGURE msps_min %0.3f", msps_min);
    if (msps_min < 245.6) fail($sformatf("sustained rate %0.3f Msps", msps_min));
  endtask

  // the bound is the model's cancellation figure for this aggressor at the built TAPS (worst
  // chain, 20,000 samples, mu = 6) less a margin for the shorter run
  task automatic test_spur(real mhz, real model_db);
    real spur_db;
    real cancel_db;
    real power_in;
    real power_out;
    real worst_spur;
    real worst_cancel;
    agg_mhz = mhz;
    initial_resets();
    for (int c = 0; c < CHAINS; c++) begin
      stim_kind[c] = STIM_TONE;
      tone_amplitude[c] = 100.0 - 10.0 * c;
      tone_phase[c] = 1.7 * c;
      bring_up(c, 1, 6, 64 + 40 * c);
    end
    spur_from = 900;
    spur_to = 1400;
    for (int c = 0; c < CHAINS; c++) start_exact(c, 1400);
    for (int c = 0; c < CHAINS; c++) wait_outputs(c, 1400);
    stop_streams();
    worst_spur = -1000.0;
    worst_cancel = 1000.0;
    for (int c = 0; c < CHAINS; c++) begin
      check_drained(c);
      power_in = (in_re[c] ** 2 + in_im[c] ** 2) / (spur_count[c] ** 2);
      power_out = (out_re[c] ** 2 + out_im[c] ** 2) / (spur_count[c] ** 2);
      spur_db = 10.0 * $log10((power_out + 1.0e-9) / power_in);
      cancel_db = 10.0 * $log10(tone_amplitude[c] ** 2 / (residual[c] / spur_count[c]));
      $display("chain %0d: spur at %0.1f MHz %0.1f dB after convergence, cancellation %0.1f dB (outputs %0d to %0d)",
               c, mhz, spur_db, cancel_db, spur_from, spur_to);
      if (spur_db > worst_spur) worst_spur = spur_db;
      if (cancel_db < worst_cancel) worst_cancel = cancel_db;
    end
    $display("FIGURE spur_db %0.1f", worst_spur);
    $display("FIGURE cancellation_db %0.1f", worst_cancel);
    if (worst_spur > -20.0) fail($sformatf("spur at %0.1f MHz only %0.1f dB down", mhz, -worst_spur));
    if (worst_cancel < model_db - SPUR_MARGIN_DB) begin
      fail($sformatf("cancellation at %0.1f MHz %0.1f dB, model %0.1f dB", mhz, worst_cancel, model_db));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int drops;
    int earlier;
    int lost_before [CHAINS];
    realtime assert_time;
    realtime ack;
    logic [31:0] scratch;
    int sent_before [CHAINS];
    int sent_during [CHAINS];
    initial_resets();
    for (int c = 0; c < CHAINS; c++) begin
      bring_up(c, 0, 0);
      start_tag(c);
    end
    reg_write(reg_address(0, SRAM_SCRATCH, 0, 0), 32'h1234_5678);
    wait_core(600);

    // core reset alone
    for (int c = 0; c < CHAINS; c++) sent_before[c] = sent_count[c];
    core_reset_begin();
    #(RESET_NS);
    core_reset_end();
    for (int c = 0; c < CHAINS; c++) sent_during[c] = sent_count[c] - sent_before[c];
    reg_write(reg_address(0, SRAM_SCRATCH, 0, 0), 32'hc0de_0001, 1);
    regrid();
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(drops_address(c), value);
      drops = int'(value[15:0]);
      $display("chain %0d: DROPS %0d after the core reset, %0d words sent during it", c, drops, sent_during[c]);
      if (drops == 0 || drops > sent_during[c] + 8) fail($sformatf("chain %0d: DROPS %0d after a core reset", c, drops));
      set_control(c, 1, 0, 0);
    end
    reg_expect(reg_address(0, SRAM_SCRATCH, 0, 0), 32'hc0de_0001, "SCRATCH written in the first cycle after a core reset");
    for (int c = 0; c < CHAINS; c++) begin
      earlier = outputs[c];
      wait_outputs(c, earlier + 20);
      loss_ok[c] = 0;
    end
    wait_core(200);

    // core reset alone, with a write pending across it
    fork
      begin
        reg_write(reg_address(0, SRAM_SCRATCH, 0, 0), 32'hc0de_0002);
      end
      begin
        #(1.25 * cfg_period);
        core_reset_begin();
        assert_time = $realtime;
        #(RESET_NS);
        core_reset_end();
      end
    join
    ack = master.ack_time;
    wait_core(8);
    regrid();
    reg_read(reg_address(0, SRAM_SCRATCH, 0, 0), scratch);
    if (ack > assert_time + ACK_GRACE_NS && scratch !== 32'hc0de_0002) begin
      fail($sformatf("SCRATCH %h after a write acknowledged %0.1f ns after the core reset started", scratch, ack - assert_time));
    end
    if (ack < assert_time + ACK_GRACE_NS && scratch !== 0) fail($sformatf("SCRATCH %h kept through a core reset", scratch));
    for (int c = 0; c < CHAINS; c++) set_control(c, 1, 0, 0);
    for (int c = 0; c < CHAINS; c++) begin
      wait_outputs(c, outputs[c] + 20);
      loss_ok[c] = 0;
    end
    wait_core(200);

    // cfg reset alone: traffic goes on without a gap
    cfg_rst_n = 0;
    #(RESET_NS);
    cfg_rst_n = 1;
    reg_read(reg_address(0, SRAM_SCRATCH, 0, 0), value, 1);
    if (value !== scratch) fail($sformatf("SCRATCH read %h in the first cycle after a cfg reset, was %h", value, scratch));
    wait_core(200);

    // each receive reset alone
    for (int c = 0; c < CHAINS; c++) begin
      for (int other = 0; other < CHAINS; other++) lost_before[other] = lost[other];
      loss_ok[c] = 1;
      stale_tag[c] = sent_count[c] - 1;
      stale_after[c] = $realtime + 24.0;
      fork
        begin
          rx_rst_n[c] = 0;
          #(RESET_NS);
          rx_rst_n[c] = 1;
        end
        begin
          #2.0;
          reg_read(drops_address(c), value);
          if (value !== 0) fail($sformatf("chain %0d: DROPS %0d during its receive reset", c, value));
        end
      join
      reg_read(drops_address(c), value, 1);
      $display("chain %0d: DROPS %0d read in the first cycle after its receive reset", c, value[15:0]);
      if (value[15:0] > 4) fail($sformatf("chain %0d: DROPS %0d right after its receive reset", c, value[15:0]));
      earlier = outputs[c];
      wait_outputs(c, earlier + 20);
      loss_ok[c] = 0;
      for (int other = 0; other < CHAINS; other++) begin
        if (other != c && lost[other] != lost_before[other]) fail($sformatf("chain %0d lost samples in the receive reset of chain %0d", other, c));
      end
    end

    stop_streams();
    for (int c = 0; c < CHAINS; c++) check_drained(c);
  endtask

  // a reset asserted at each point of a register transfer, then of a FIFO pointer transfer
  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] written;
    realtime assert_time;
    realtime release_time;
    realtime ack;
    bit cfg_kind;
    initial_resets();
    for (int c = 0; c < CHAINS; c++) clear_weights(c);
    scratch = 0;

    // kind 0: core reset across a SCRATCH write, 1: cfg reset across it, 2: core reset across an
    // ID read, 3: core reset across a DELAY write of chain 1, 4: cfg reset across a CTRL write of
    // chain 2 that a clear holds; the chain accesses keep the core side busy while the request falls
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 64; offset++) begin
        written = kind == 3 ? 100 + offset : {8'(kind), 8'(offset), 16'h5a5a};
        cfg_kind = kind == 1 || kind == 4;
        if (kind == 4) reg_write(ctrl_address(2), ctrl_word(0, 0, 1, 0));
        @(posedge cfg_clk);
        fork
          begin
            case (kind)
              0, 1: master.write(reg_address(0, SRAM_SCRATCH, 0, 0), written);
              2: master.read(reg_address(0, SRAM_ID, 0, 0), value);
              3: master.write(delay_address(1), written);
              default: master.write(ctrl_address(2), ctrl_word(0, 1, 0, offset % 15 + 1));
            endcase
          end
          begin
            #(offset * SWEEP_STEP_NS + 0.1);
            assert_time = $realtime;
            if (cfg_kind) cfg_rst_n = 0;
            else core_reset_begin();
            #(RESET_NS);
            release_time = $realtime;
            if (cfg_kind) cfg_rst_n = 1;
            else core_reset_end();
          end
        join
        ack = master.ack_time;
        if (kind == 2 && value !== ID_VALUE) fail($sformatf("ID read %h across a core reset at offset %0d", value, offset));
        if (!cfg_kind) begin
          regrid();
          if (master.last_aborted) fail("register transfer aborted by a core reset");
          if (ack > assert_time + ACK_GRACE_NS && ack < release_time + 2.0) begin
            fail($sformatf("register transfer acknowledged at %0t inside the core reset (%0t to %0t)", ack, assert_time, release_time));
          end
        end

        // first cycle after the release for the cfg reset, next cycle after the held transfer otherwise
        master.read(reg_address(0, SRAM_ID, 0, 0), value, cfg_kind);
        if (value !== ID_VALUE) fail($sformatf("ID read %h in the first transfer after a reset at offset %0d", value, offset));
        if (kind == 3) reg_read(delay_address(1), value);
        else reg_read(reg_address(0, SRAM_SCRATCH, 0, 0), value);
        if (verbose) $display("reset kind %0d at %0.2f ns: acknowledge %0.1f ns after it, read back %h", kind,
                              offset * SWEEP_STEP_NS + 0.1, ack - assert_time, value);
        case (kind)
          0: begin
            if (ack < assert_time && value !== 0) fail($sformatf("SCRATCH %h after a write acknowledged before the core reset", value));
            if (ack > assert_time + ACK_GRACE_NS && value !== written) fail($sformatf("SCRATCH %h after a write acknowledged after the core reset, written %h", value, written));
            if (value !== 0 && value !== written) fail($sformatf("SCRATCH %h across a core reset, written %h", value, written));
          end
          1: begin
            if (value !== scratch && value !== written) fail($sformatf("SCRATCH %h after a cfg reset, was %h, written %h", value, scratch, written));
          end
          3: begin
            if (ack < assert_time && value !== 64) fail($sformatf("DELAY %0d after a write acknowledged before the core reset", value));
            if (ack > assert_time + ACK_GRACE_NS && value !== written) fail($sformatf("DELAY %0d after a write acknowledged after the core reset, written %0d", value, written));
            if (value !== 64 && value !== written) fail($sformatf("DELAY %0d across a core reset, written %0d", value, written));
          end
          4: begin
            if (value !== scratch) fail($sformatf("SCRATCH %h after a cfg reset, was %h", value, scratch));
            wait_core(80);
            reg_read(ctrl_address(2), value);
            if (value !== 0 && value !== ctrl_word(0, 1, 0, offset % 15 + 1)) begin
              fail($sformatf("CTRL %h after a cfg reset across a held write of %h", value, ctrl_word(0, 1, 0, offset % 15 + 1)));
            end
            reg_write(ctrl_address(2), 0);
          end
          default: begin
            if (value !== 0) fail($sformatf("SCRATCH %h kept through a core reset", value));
          end
        endcase
        if (kind < 3) scratch = value;
      end
    end

    // FIFO pointer transfers: receive and core resets placed every 0.5 ns over 24 ns from a word's start
    for (int c = 0; c < CHAINS; c++) begin
      bring_up(c, 0, 0);
      start_tag(c);
    end
    wait_core(400);
    for (int step = 0; step < 96; step++) begin
      int c;
      c = (step / 2) % CHAINS;
      wait_word(c);
      #(0.5 * (step / 2));
      if (step % 2 == 0) begin
        loss_ok[c] = 1;
        stale_tag[c] = sent_count[c] - 1;
        stale_after[c] = $realtime + 24.0;
        rx_rst_n[c] = 0;
        #(RESET_NS);
        rx_rst_n[c] = 1;
        wait_outputs(c, outputs[c] + 8);
        loss_ok[c] = 0;
      end else begin
        core_reset_begin();
        #(RESET_NS);
        core_reset_end();
        wait_core(8);
        regrid();
        for (int chain = 0; chain < CHAINS; chain++) set_control(chain, 1, 0, 0);
        for (int chain = 0; chain < CHAINS; chain++) begin
          wait_outputs(chain, outputs[chain] + 8);
          loss_ok[chain] = 0;
        end
      end
    end
    stop_streams();
    for (int c = 0; c < CHAINS; c++) check_drained(c);
  endtask

  // all resets together from whatever state the simulator starts in
  task automatic test_reset_random();
    int when;
    realtime start;
    initial_resets();
    agg_mhz = 266.667;
    for (int c = 0; c < CHAINS; c++) begin
      stim_kind[c] = STIM_TONE;
      tone_amplitude[c] = 80.0;
      tone_phase[c] = 0.4 * c;
      bring_up(c, 1, 4);
      start_exact(c);
    end
    for (int c = 0; c < CHAINS; c++) wait_outputs(c, 300);

    // the resets fall and rise between clk_core edges, so that the design and the
    // reference model take them at the same edge
    when = $urandom_range(0, 400);
    wait_core(when);
    #(0.3 * core_period);
    start = $realtime;
    core_reset_begin();
    cfg_rst_n = 0;
    rx_rst_n = '0;
    for (int c = 0; c < CHAINS; c++) stream_on[c] = 0;
    #((TOP_RST_STAGES + 1) * core_period);
    for (int c = 0; c < CHAINS; c++) mode[c] = MODE_OFF;
    #(RESET_NS - ($realtime - start));
    core_reset_end();
    cfg_rst_n = 1;
    rx_rst_n = '1;
    wait_core(200);
    regrid();
    for (int c = 0; c < CHAINS; c++) begin
      bring_up(c, 1, 4);
      start_exact(c);
    end
    for (int c = 0; c < CHAINS; c++) wait_outputs(c, outputs[c] + 300);
    stop_streams();
    for (int c = 0; c < CHAINS; c++) check_drained(c);
  endtask

  task automatic write_random_weights(int c, int set);
    logic [31:0] value;
    for (int t = 0; t < TAPS; t++) begin
      for (int half = 0; half < 2; half++) begin
        value = 32'($signed(28'($urandom)));
        reg_write(weight_address(c, TAPS, t, set, half), value);
        model[c].set_weight(set, t, half, value);
      end
    end
  endtask

  // coefficients at the rails (I at the top and Q at the bottom, or swapped), so outputs, errors
  // and accumulators saturate
  task automatic write_rail_weights(int c, int set, bit swapped);
    logic [31:0] top;
    logic [31:0] bottom;
    for (int t = 0; t < TAPS; t++) begin
      top = 32'h7fff_0000 | 32'($urandom_range(0, 16'hffff));
      bottom = 32'h8000_0000 | 32'($urandom_range(0, 16'hffff));
      reg_write(weight_address(c, TAPS, t, set, 0), swapped ? bottom : top);
      model[c].set_weight(set, t, 0, swapped ? bottom : top);
      reg_write(weight_address(c, TAPS, t, set, 1), swapped ? top : bottom);
      model[c].set_weight(set, t, 1, swapped ? top : bottom);
    end
  endtask

  // chains 2 and 3 adapt with mu = 15 from the rails; chain 3 runs its receive clock 0.5% slow, so its
  // staging slips every 200 samples or so
  task automatic test_sets();
    logic [31:0] value;
    agg_mhz = 100.0;
    rx_ui[3] = RX_UI_NS * 1.005;
    initial_resets();
    for (int c = 0; c < CHAINS; c++) clear_weights(c);
    for (int c = 0; c < CHAINS; c++) begin
      write_random_weights(c, 0);
      if (c < 2) write_random_weights(c, 1);
      write_random_weights(c, 2);
    end
    write_rail_weights(2, 1, 0);
    write_rail_weights(3, 1, 1);
    set_mode = 1;
    for (int c = 0; c < CHAINS; c++) begin
      stim_kind[c] = STIM_TONE;
      tone_amplitude[c] = 90.0;
      tone_phase[c] = 0.3 + c;
      model[c].delay = 64;
      wait_reference(64);
      set_control(c, 1, 1, c >= 2 ? 15 : 4);
      start_exact(c);
    end
    for (int c = 0; c < CHAINS; c++) wait_outputs(c, 1500);
    stop_streams();
    for (int c = 0; c < CHAINS; c++) begin
      check_drained(c);
      reg_read(slips_address(c), value);
      $display("chain %0d: SLIPS %0d, model %0d, %0d updates, %0d skipped for a set change", c, value,
               model_slips[c], model[c].updates, model[c].set_skips);
      if (model[c].set_skips == 0) fail($sformatf("chain %0d: no update skipped for a set change", c));
      if (value !== model_slips[c]) fail($sformatf("chain %0d: SLIPS %0d, model %0d", c, value, model_slips[c]));
    end
    if (model_slips[3] == 0) fail("no slip on chain 3");
    reg_write(slips_address(3), 32'h1);
    reg_expect(slips_address(3), 0, "SLIPS after a write");
  endtask

  task automatic test_access();
    logic [31:0] value;
    logic [31:0] expected;
    int tap;
    int set;
    int half;
    agg_mhz = 400.0;
    initial_resets();

    // identification and scratch
    reg_expect(reg_address(0, SRAM_ID, 0, 0), ID_VALUE, "ID");
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(reg_address(c, SRAM_ID, 0, 1), c == 0 ? TAPS : 0, "TAPS");
      reg_expect(reg_address(c, SRAM_ID, 0, 0), c == 0 ? ID_VALUE : 0, "ID");
    end
    reg_expect(reg_address(0, SRAM_SCRATCH, 0, 0), 0, "SCRATCH after reset");
    reg_write(reg_address(0, SRAM_SCRATCH, 0, 0), 32'ha5a5_5a5a);
    reg_expect(reg_address(0, SRAM_SCRATCH, 0, 0), 32'ha5a5_5a5a, "SCRATCH");
    reg_write(reg_address(0, SRAM_SCRATCH, 0, 0), 32'h5a5a_a5a5);
    reg_expect(reg_address(0, SRAM_SCRATCH, 0, 0), 32'h5a5a_a5a5, "SCRATCH");
    reg_write(reg_address(1, SRAM_SCRATCH, 0, 0), 32'hffff_ffff);
    reg_expect(reg_address(1, SRAM_SCRATCH, 0, 0), 0, "SCRATCH of chain field 1");
    reg_write(reg_address(0, SRAM_ID, 0, 0), 32'h0);
    reg_expect(reg_address(0, SRAM_ID, 0, 0), ID_VALUE, "ID after a write");

    // steering registers: the loop stays off here, so the reference keeps its fixed rate
    reg_expect(steer_address(), STEER_RESET, "STEER after reset");
    reg_expect(freq_address(), 0, "FREQ after reset");
    reg_expect(loop_address(), 0, "LOOP after reset");
    reg_write(freq_address(), 32'h0000_1234);
    reg_expect(freq_address(), 0, "FREQ after a write");
    reg_write(loop_address(), 32'h0000_001f);
    reg_expect(loop_address(), 0, "LOOP after a write");
    reg_write(steer_address(), 32'hffff_fffe);
    reg_expect(steer_address(), STEER_MASK & 32'hffff_fffe, "STEER with every bit but enable written");
    reg_write(steer_address(), STEER_RESET);
    reg_expect(steer_address(), STEER_RESET, "STEER written back");
    for (int c = 0; c < CHAINS; c++) reg_expect(lost_address(c), 0, "LOST after reset");

    // reset values of the chain pages
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(ctrl_address(c), 0, "CTRL after reset");
      reg_expect(delay_address(c), 64, "DELAY after reset");
      reg_expect(status_address(c), 0, "STATUS after reset");
      reg_expect(slips_address(c), 0, "SLIPS after reset");
      reg_expect(drops_address(c), 0, "DROPS after reset");
    end

    // clear, and a weight access while it runs
    reg_write(ctrl_address(1), ctrl_word(0, 0, 1, 0));
    reg_expect(weight_address(1, TAPS, 3, 0, 0), 0, "weight read during a clear");
    reg_expect(status_address(1), 32'h2, "STATUS.access_error after an access during a clear");
    reg_write(status_address(1), 32'h2);
    reg_write(ctrl_address(2), ctrl_word(0, 0, 1, 0));
    reg_write(ctrl_address(2), ctrl_word(0, 1, 0, 9));
    reg_expect(ctrl_address(2), ctrl_word(0, 1, 0, 9), "CTRL written during a clear");
    reg_write(ctrl_address(2), 0);
    for (int c = 0; c < CHAINS; c++) clear_weights(c);
    reg_expect(status_address(1), 32'h0, "STATUS after write 1 to clear");

    // weights while stopped
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < 24; i++) begin
        tap = $urandom_range(0, TAPS - 1);
        set = $urandom_range(0, 15);
        half = $urandom_range(0, 1);
        value = 32'($signed(24'($urandom)));
        reg_write(weight_address(c, TAPS, tap, set, half), value);
        model[c].set_weight(set, tap, half, value);
      end
      for (int i = 0; i < 12; i++) begin
        tap = $urandom_range(0, TAPS - 1);
        set = $urandom_range(0, 15);
        half = $urandom_range(0, 1);
        reg_expect(weight_address(c, TAPS, tap, set, half), model[c].get_weight(set, tap, half), "weight");
      end
      for (tap = 0; tap < TAPS; tap++) begin
        reg_expect(weight_address(c, TAPS, tap, 0, 0), model[c].get_weight(0, tap, 0), "weight of set 0");
      end
      reg_expect(status_address(c), 0, "STATUS after weight access while stopped");
    end

    // DELAY writes leave CTRL alone
    for (int c = 0; c < CHAINS; c++) begin
      reg_write(ctrl_address(c), ctrl_word(0, 1, 0, 9));
      reg_write(delay_address(c), 1000);
      reg_write(delay_address(c), 64);
      reg_expect(ctrl_address(c), ctrl_word(0, 1, 0, 9), "CTRL after DELAY writes");
      reg_write(ctrl_address(c), 0);
    end

    // delay range while stopped
    reg_write(delay_address(2), 15);
    reg_expect(delay_address(2), 64, "DELAY after a write of 15");
    reg_expect(status_address(2), 32'h2, "STATUS.access_error after DELAY 15");
    reg_write(status_address(2), 32'h2);
    reg_write(delay_address(2), 1001);
    reg_expect(delay_address(2), 64, "DELAY after a write of 1001");
    reg_expect(status_address(2), 32'h2, "STATUS.access_error after DELAY 1001");
    reg_write(status_address(2), 32'h2);
    reg_write(delay_address(2), 1000);
    reg_expect(delay_address(2), 1000, "DELAY 1000");
    reg_write(delay_address(2), 16);
    reg_expect(delay_address(2), 16, "DELAY 16");
    set_delay(2, 16);
    reg_expect(status_address(2), 0, "STATUS after valid DELAY writes");

    // traffic with the written weights
    for (int c = 0; c < CHAINS; c++) begin
      stim_kind[c] = STIM_TONE;
      tone_amplitude[c] = 70.0;
      tone_phase[c] = 2.0 * c;
      wait_reference(model[c].delay);
      set_control(c, 1, 1, 3);
      start_exact(c);
    end
    reg_expect(ctrl_address(0), ctrl_word(1, 1, 0, 3), "CTRL while running");

    // weight, delay and clear while running
    for (int c = 0; c < CHAINS; c++) begin
      reg_write(weight_address(c, TAPS, 5, 0, 1), 32'h7fff_0000);
      reg_expect(status_address(c), 32'h2, "STATUS.access_error after a weight write while running");
      reg_write(status_address(c), 32'h2);
      reg_expect(weight_address(c, TAPS, 5, 0, 1), 0, "weight read while running");
      reg_expect(status_address(c), 32'h2, "STATUS.access_error after a weight read while running");
      reg_write(status_address(c), 32'h2);
      reg_write(delay_address(c), 100);
      reg_expect(delay_address(c), model[c].delay, "DELAY after a write while running");
      reg_expect(status_address(c), 32'h2, "STATUS.access_error after a DELAY write while running");
      reg_write(status_address(c), 32'h2);
      reg_write(ctrl_address(c), ctrl_word(1, 1, 1, 3));
      reg_expect(status_address(c), 32'h2, "STATUS.access_error after clear with enable");
      reg_expect(ctrl_address(c), ctrl_word(1, 1, 0, 3), "CTRL after clear with enable");
      reg_write(status_address(c), 32'h1);
      reg_expect(status_address(c), 32'h2, "STATUS after writing 1 to dropped only");
      reg_write(status_address(c), 32'h3);
      reg_expect(status_address(c), 32'h0, "STATUS after write 1 to clear");
      reg_expect(ctrl_address(c), ctrl_word(1, 1, 0, 3), "CTRL after writes to the other registers");
    end

    // unmapped addresses read 0, ignore writes and set no error
    for (int c = 0; c < CHAINS; c++) begin
      for (int sram = TAPS / 4; sram < SRAM_ID; sram++) begin
        reg_write(reg_address(c, sram, 3, 0), 32'hdead_beef);
        reg_expect(reg_address(c, sram, 3, 0), 0, "unmapped SRAM code");
      end
      reg_write(reg_address(c, SRAM_ID, 3, 0), 32'hdead_beef);
      reg_expect(reg_address(c, SRAM_ID, 3, 0), 0, "unmapped word of page 5");
      for (int word = 1; word <= 2 && c > 0; word++) begin
        for (int half = 0; half < 2; half++) begin
          reg_write(reg_address(c, SRAM_ID, word, half), 32'hffff_ffff);
          reg_expect(reg_address(c, SRAM_ID, word, half), 0, "steering address with a chain field other than 0");
        end
      end
      reg_write(reg_address(c, SRAM_SCRATCH, 1, 1), 32'hdead_beef);
      reg_expect(reg_address(c, SRAM_SCRATCH, 1, 1), 0, "unmapped half beside LOST");
      reg_write(reg_address(c, SRAM_SCRATCH, 0, 1), 32'hdead_beef);
      reg_expect(reg_address(c, SRAM_SCRATCH, 0, 1), 0, "unmapped half of page 6");
      reg_write(reg_address(c, SRAM_CONTROL, 2, 1), 32'hdead_beef);
      reg_expect(reg_address(c, SRAM_CONTROL, 2, 1), 0, "unmapped word of page 7");
      reg_write(reg_address(c, SRAM_CONTROL, 63, 1), 32'hdead_beef);
      reg_expect(reg_address(c, SRAM_CONTROL, 63, 1), 0, "last word of page 7");
      reg_write(drops_address(c), 32'hffff);
      reg_expect(drops_address(c), 0, "DROPS after a write");
      reg_write(slips_address(c), 0);
      reg_expect(slips_address(c), 0, "SLIPS after a write");
      reg_expect(status_address(c), 0, "STATUS after unmapped accesses");
      reg_expect(ctrl_address(c), ctrl_word(1, 1, 0, 3), "CTRL after unmapped accesses");
    end

    for (int c = 0; c < CHAINS; c++) wait_outputs(c, 600);
    stop_streams();
    for (int c = 0; c < CHAINS; c++) check_drained(c);

    // stopped again: the weights are the model's, CTRL.clear leaves zeros
    for (int c = 0; c < CHAINS; c++) begin
      set_control(c, 0, 0, 0);
      for (tap = 0; tap < TAPS; tap++) begin
        reg_expect(weight_address(c, TAPS, tap, 0, 1), model[c].get_weight(0, tap, 1), "weight after adaptation");
      end
    end
    clear_weights(3);
    for (tap = 0; tap < TAPS; tap++) begin
      reg_expect(weight_address(3, TAPS, tap, 0, 1), 0, "weight after CTRL.clear");
    end
  endtask

  task automatic test_fifo_edge();
    logic [31:0] value;
    int previous;
    int drops_before [CHAINS];
    initial_resets();
    for (int c = 0; c < CHAINS; c++) begin
      bring_up(c, 0, 0);
      mode[c] = MODE_TAG;
      stim_kind[c] = STIM_TAG;
      last_tag[c] = -1;
    end

    // one word, then the stream stops: exactly that word comes out. The words go in pairs
    // after an enable, the second 62 to 82 cycles after the first, when L has grown to 14 to
    // 19 samples, and SLIPS must then agree with the model
    for (int c = 0; c < CHAINS; c++) begin
      for (int pair = 0; pair < 6; pair++) begin
        if (pair > 0) begin
          set_control(c, 0, 0, 0);
          set_control(c, 1, 0, 0);
        end
        for (int i = 0; i < 2; i++) begin
          stream_left[c] = 1;
          stream_on[c] = 1;
          wait_core(i == 0 ? 62 + 4 * pair : 60);
          stream_on[c] = 0;
          if (last_tag[c] != sent_count[c] - 1) fail($sformatf("chain %0d: lone sample %0d not output", c, sent_count[c] - 1));
        end
        wait_core(40);
      end
      reg_read(slips_address(c), value);
      if (value !== model_slips[c]) fail($sformatf("chain %0d: SLIPS %0d after lone samples, model %0d", c, value, model_slips[c]));
      check_lost(c, "after lone samples");
    end

    // one word, then a receive reset empties the FIFO at a later point each time
    for (int step = 0; step < 16; step++) begin
      int c;
      c = step % CHAINS;
      loss_ok[c] = 1;
      stale_tag[c] = sent_count[c] - 1 + 1;
      stream_left[c] = 1;
      stream_on[c] = 1;
      wait_word(c);
      stream_on[c] = 0;
      stale_after[c] = $realtime + 4.0 + 0.75 * step + 24.0;
      #(4.0 + 0.75 * step);
      rx_rst_n[c] = 0;
      #(RESET_NS);
      rx_rst_n[c] = 1;
      wait_core(80);
      loss_ok[c] = 0;
    end

    // a burst then idle: the last word is not held back
    for (int c = 0; c < CHAINS; c++) begin
      last_tag[c] = sent_count[c] - 1;
      stream_left[c] = 9;
      stream_on[c] = 1;
    end
    wait_core(200);
    for (int c = 0; c < CHAINS; c++) begin
      stream_on[c] = 0;
      check_drained(c);
    end

    // spoiled frames between the words of a running stream: none gives a word, and the
    // words around them come out in order
    for (int c = 0; c < CHAINS; c++) begin
      check_lost(c, "after receive resets and a burst");
      clear_lost(c);
      reg_write(slips_address(c), 0);
      model_slips[c] = 0;
      reg_read(drops_address(c), value);
      drops_before[c] = int'(value[15:0]);
      last_tag[c] = sent_count[c] - 1;
      loss_ok[c] = 0;
      stream_left[c] = -1;
      stream_on[c] = 1;
    end
    for (int round = 0; round < 4; round++) begin
      for (int kind = SPOIL_UI3; kind <= SPOIL_UI0_UI1; kind++) begin
        for (int c = 0; c < CHAINS; c++) spoil[c] = kind;
        for (int c = 0; c < CHAINS; c++) wait (spoil[c] == SPOIL_NONE);
        wait_core($urandom_range(0, 24));
      end
    end
    wait_core(20);
    for (int c = 0; c < CHAINS; c++) stream_on[c] = 0;
    wait_core(200);

    // DROPS is shown but not judged here, because the interface does not say whether a
    // discarded word is counted
    for (int c = 0; c < CHAINS; c++) begin
      check_drained(c);
      reg_read(drops_address(c), value);
      $display("chain %0d: %0d spoiled frames, last sample out %0d of %0d sent, DROPS %0d to %0d, %0d lost words", c,
               spoiled_count[c], last_tag[c], sent_count[c] - 1, drops_before[c], value[15:0], monitor[c].lost);
      check_lost(c, "after spoiled frames");
      reg_read(slips_address(c), value);
      if (value !== model_slips[c]) fail($sformatf("chain %0d: SLIPS %0d after spoiled frames, model %0d", c, value, model_slips[c]));
    end

    // overflow on every chain: the forwarded clocks run at 1.5 ns for a while. Each chain is
    // enabled again first, so that its staging restarts from q_0 and the slips that the drops
    // cause can be counted against the model
    for (int c = 0; c < CHAINS; c++) begin
      set_control(c, 0, 0, 0);
      set_control(c, 1, 0, 0);
      reg_write(slips_address(c), 0);
      reg_write(status_address(c), 32'h3);
      model_slips[c] = 0;
      reg_read(drops_address(c), value);
      drops_before[c] = int'(value[15:0]);
      lost[c] = 0;
      loss_ok[c] = 1;
      last_tag[c] = sent_count[c] - 1;
      stream_left[c] = -1;
      stream_on[c] = 1;
      rx_ui[c] = 0.75;
    end
    previous = 0;
    for (int i = 0; i < 40; i++) begin
      reg_read(drops_address(i % CHAINS), value);
      if (i % CHAINS == 1) begin
        if (value[15:0] < previous) fail($sformatf("DROPS read %0d after %0d while words were dropped", value[15:0], previous));
        previous = value[15:0];
      end
    end
    for (int c = 0; c < CHAINS; c++) rx_ui[c] = RX_UI_NS;
    wait_core(200);
    for (int c = 0; c < CHAINS; c++) stream_on[c] = 0;
    wait_core(200);
    for (int c = 0; c < CHAINS; c++) begin
      check_drained(c);
      reg_read(drops_address(c), value);
      $display("chain %0d: %0d samples lost in overflow, DROPS rose by %0d, %0d slips", c, lost[c],
               int'(value[15:0]) - drops_before[c], model_slips[c]);
      if (lost[c] == 0) fail($sformatf("chain %0d: overflow lost no sample", c));
      if (lost[c] != int'(value[15:0]) - drops_before[c]) begin
        fail($sformatf("chain %0d: %0d samples lost, DROPS rose by %0d", c, lost[c], int'(value[15:0]) - drops_before[c]));
      end
      reg_expect(status_address(c), 32'h1, "STATUS.dropped after overflow");
      reg_write(status_address(c), 32'h1);
      reg_expect(status_address(c), 32'h0, "STATUS after write 1 to clear");
      reg_read(slips_address(c), value);
      if (value !== model_slips[c]) fail($sformatf("chain %0d: SLIPS %0d after overflow, model %0d", c, value, model_slips[c]));
      if (model_slips[c] == 0) fail($sformatf("chain %0d: overflow gave no slip", c));
      check_lost(c, "after overflow");
    end
    // DROPS saturates: the forwarded clocks run at 125 ps, far beyond the interface, only to
    // reach 65,535 drops within the run's time
    for (int c = 0; c < CHAINS; c++) begin
      lost[c] = 0;
      loss_ok[c] = 1;
      last_tag[c] = sent_count[c] - 1;
      stream_on[c] = 1;
      rx_ui[c] = 0.0625;
    end
    while (lost[0] < 66000 || lost[1] < 66000 || lost[2] < 66000 || lost[3] < 66000) wait_core(100);
    for (int c = 0; c < CHAINS; c++) rx_ui[c] = RX_UI_NS;
    wait_core(100);
    for (int c = 0; c < CHAINS; c++) stream_on[c] = 0;
    wait_core(200);
    for (int c = 0; c < CHAINS; c++) begin
      check_drained(c);
      reg_read(drops_address(c), value);
      $display("chain %0d: %0d samples lost at 125 ps, DROPS %0d", c, lost[c], value);
      if (lost[c] < 65535 - drops_before[c] || value !== 32'hffff) fail($sformatf("chain %0d: DROPS %0d after %0d drops", c, value, lost[c]));
    end

    rx_rst_n[1] = 0;
    #(RESET_NS);
    rx_rst_n[1] = 1;
    wait_core(40);
    reg_expect(drops_address(1), 0, "DROPS after the receive reset");
  endtask

  // rate steering
  localparam real STEER_NS = 90_000.0;
  localparam real LOCK_LIMIT_NS = 45_000.0;
  localparam real AVERAGE_NS = AVERAGE_TAKES * 3125.0 / 768.0;
  localparam int FAST_KP = 0;
  localparam int FAST_KI = 3;
  localparam int FREQ_READS = 32;
  localparam real FREQ_READ_TOLERANCE = 2000.0;
  localparam real FREQ_MEAN_TOLERANCE = 300.0;

  bit steer_after = $test$plusargs("steer");

  function automatic real steer_ui(real ppm);
    return RX_NOMINAL_NS / 2.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic read_loop(output logic [31:0] value);
    reg_read(loop_address(), value);
    if (value[31:5] !== '0) fail($sformatf("LOOP %h sets a bit that is not a field", value));
  endtask

  task automatic read_freq(output int f);
    logic [31:0] value;
    reg_read(freq_address(), value);
    f = int'($signed(value));
    if (value[31:14] != '0 && value[31:14] != '1) fail($sformatf("FREQ %h is no sign-extended 15-bit value", value));
    if (f > FREQ_LIMIT || f < -FREQ_LIMIT) fail($sformatf("FREQ %0d beyond its range", f));
  endtask

  // LOOP every 250 ns until lock. The source must stay active throughout, averaging must be
  // seen, and lock may not come before a whole block of averaging and one block of RUN.
  task automatic wait_lock(int source, output real lock_ns);
    logic [31:0] value;
    realtime start;
    bit averaged;
    start = $realtime;
    averaged = 0;
    lock_ns = -1.0;
    while ($realtime - start < LOCK_LIMIT_NS && lock_ns < 0.0) begin
      read_loop(value);
      if (value[1:0] != 2'(source) || value[2] !== 1'b1) begin
        fail($sformatf("LOOP %h while locking, expected source %0d active", value, source));
        return;
      end
      if (value[3] && value[4]) fail($sformatf("LOOP %h: lock while averaging", value));
      if (value[3]) averaged = 1;
      if (value[4]) lock_ns = $realtime - start;
      wait_core(250);
    end
    if (lock_ns < 0.0) begin
      fail($sformatf("chain %0d: no lock within %0.0f ns", source, LOCK_LIMIT_NS));
    end else begin
      $display("chain %0d: lock %0.1f us after the source was chosen", source, lock_ns / 1000.0);
      if (!averaged) fail($sformatf("chain %0d: locked with no averaging seen", source));
      if (lock_ns < 2.0 * AVERAGE_NS - 1000.0) fail($sformatf("chain %0d: lock after %0.1f us, before two blocks of takes", source, lock_ns / 1000.0));
    end
  endtask

  task automatic judge_freq(real ppm, string what);
    real ideal;
    real mean;
    int low;
    int high;
    int f;
    ideal = ppm / FREQ_LSB_PPM;
    mean = 0.0;
    low = 1 << 20;
    high = -(1 << 20);
    for (int i = 0; i < FREQ_READS; i++) begin
      read_freq(f);
      mean += f;
      if (f < low) low = f;
      if (f > high) high = f;
      wait_core(100);
    end
    mean /= FREQ_READS;
    $display("%s: FREQ mean %0.1f, reads %0d to %0d, ideal %0.1f at %0.1f ppm", what, mean, low, high, ideal, ppm);
    if (low < ideal - FREQ_READ_TOLERANCE || high > ideal + FREQ_READ_TOLERANCE) begin
      fail($sformatf("%s: FREQ read %0d to %0d, ideal %0.1f +/- %0.0f", what, low, high, ideal, FREQ_READ_TOLERANCE));
    end
    if (mean < ideal - FREQ_MEAN_TOLERANCE || mean > ideal + FREQ_MEAN_TOLERANCE) begin
      fail($sformatf("%s: FREQ mean %0.1f, ideal %0.1f +/- %0.0f", what, mean, ideal, FREQ_MEAN_TOLERANCE));
    end
  endtask

  task automatic expect_freq_held(int held, int reads, string what);
    int f;
    for (int i = 0; i < reads; i++) begin
      read_freq(f);
      if (f != held) fail($sformatf("FREQ %0d %s, held %0d", f, what, held));
      wait_core(100);
    end
  endtask

  // A core reset like that of reset_random, with every register and the loop back at reset.
  task automatic steer_reset();
    realtime start;
    #(0.3 * core_period);
    start = $realtime;
    core_reset_begin();
    cfg_rst_n = 0;
    rx_rst_n = '0;
    for (int c = 0; c < CHAINS; c++) stream_on[c] = 0;
    #((TOP_RST_STAGES + 1) * core_period);
    for (int c = 0; c < CHAINS; c++) mode[c] = MODE_OFF;
    #(RESET_NS - ($realtime - start));
    core_reset_end();
    cfg_rst_n = 1;
    rx_rst_n = '1;
    wait_core(200);
    regrid();
  endtask

  // Chain 0 receives 150 ppm fast and chain 1 120 ppm slow, with zero weights so that every
  // output is its own sample. The loop locks on chain 0, whose stream then stops, so that the
  // loop falls back to IDLE and locks again on chain 1 with the opposite sign of F.
  task automatic test_steer();
    real offset [2] = '{150.0, -120.0};
    real lock_ns;
    logic [31:0] value;
    int held;
    int f;

    // registers at reset
    if (test_name == "steer") initial_resets();
    else steer_reset();
    reg_expect(steer_address(), STEER_RESET, "STEER after reset");
    reg_expect(freq_address(), 0, "FREQ after reset");
    reg_expect(loop_address(), 0, "LOOP after reset");

    // streams at both offsets
    for (int c = 0; c < 2; c++) begin
      rx_ui[c] = steer_ui(offset[c]);
      clear_weights(c);
      set_control(c, 1, 0, 0);
      start_tag(c);
    end
    wait_outputs(0, 40);
    wait_outputs(1, 40);
    expect_freq_held(0, 2, "with steering off");
    reg_expect(loop_address(), 0, "LOOP with steering off");

    // lock on chain 0
    reg_write(steer_address(), steer_word(1, FAST_KP, FAST_KI));
    reg_expect(steer_address(), steer_word(1, FAST_KP, FAST_KI), "STEER at the fast gains");
    wait_lock(0, lock_ns);
    judge_freq(offset[0], "chain 0 as source");

    // FREQ and LOOP are read-only
    reg_write(freq_address(), 32'd12288);
    reg_write(loop_address(), 32'h0000_001d);
    read_loop(value);
    if (value !== loop_word(0, 1, 0, 1)) fail($sformatf("LOOP %h after writes to FREQ and LOOP, expected %h", value, loop_word(0, 1, 0, 1)));
    reg_expect(steer_address(), steer_word(1, FAST_KP, FAST_KI), "STEER after writes to FREQ and LOOP");

    // the source's stream stops: IDLE for one edge, then chain 1 with F held
    stream_on[0] = 0;
    wait_core(SLOT * STOP_RUN + 100);
    read_freq(held);
    read_loop(value);
    if (value[1:0] != 2'd1 || value[2] !== 1'b1 || value[3] !== 1'b1 || value[4] !== 1'b0) begin
      fail($sformatf("LOOP %h after the source stopped, expected chain 1 averaging", value));
    end
    if (held < offset[0] / FREQ_LSB_PPM - FREQ_READ_TOLERANCE) fail($sformatf("FREQ %0d after the source stopped", held));
    expect_freq_held(held, 8, "while averaging chain 1");
    wait_lock(1, lock_ns);
    judge_freq(offset[1], "chain 1 as source");

    // chain 0 back: the loop keeps chain 1
    stream_on[0] = 1;
    wait_outputs(0, outputs[0] + 200);
    read_loop(value);
    if (value[1:0] != 2'd1 || value[2] !== 1'b1) fail($sformatf("LOOP %h after chain 0 came back, source 1 expected", value));

    // steering off holds F; on again picks chain 0, the lowest that is eligible
    reg_write(steer_address(), steer_word(0, FAST_KP, FAST_KI));
    read_loop(value);
    if (value[4:2] !== 3'b000) fail($sformatf("LOOP %h with steering off", value));
    read_freq(held);
    if (held > 0) fail($sformatf("FREQ %0d held after locking at %0.0f ppm", held, offset[1]));
    expect_freq_held(held, 8, "with steering off");
    reg_write(steer_address(), steer_word(1, FAST_KP, FAST_KI));
    read_loop(value);
    if (value !== loop_word(0, 1, 1, 0)) fail($sformatf("LOOP %h with steering on again, expected %h", value, loop_word(0, 1, 1, 0)));
    expect_freq_held(held, 4, "while averaging chain 0");

    // a core reset clears the loop and STEER
    stop_streams();
    for (int c = 0; c < 2; c++) check_drained(c);
    steer_reset();
    reg_expect(steer_address(), STEER_RESET, "STEER after a core reset");
    reg_expect(freq_address(), 0, "FREQ after a core reset");
    reg_expect(loop_address(), 0, "LOOP after a core reset");
    for (int c = 0; c < 2; c++) rx_ui[c] = RX_UI_NS;
  endtask

  // test selection and watchdog
  // the design's own assertions judge nothing before reset has acted, since a
  // random start leaves their history in any state
  initial begin
    $assertoff;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    x_reset = $test$plusargs("x_reset");
    void'($value$plusargs("q0_edge=%d", q0_edge));
    void'($value$plusargs("slip_edge=%d", slip_edge));
    void'($value$plusargs("agg_stages=%d", agg_depth));
    void'($value$plusargs("reset_stages=%d", reset_depth));
    reference_generator = new(agg_depth);

    case (test_name)
      "workload": test_workload();
      "spur_100": test_spur(100.0, model_cancellation(TAPS, 100.0));
      "spur_250": test_spur(250.0, model_cancellation(TAPS, 250.0));
      "spur_267": test_spur(1000.0 / 3.75, model_cancellation(TAPS, 1000.0 / 3.75));
      "spur_400": test_spur(400.0, model_cancellation(TAPS, 400.0));
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "sets": test_sets();
      "access": test_access();
      "fifo_edge": test_fifo_edge();
      "reference": test_reference();
      "steer": test_steer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (steer_after && test_name != "steer") test_steer();
    for (int c = 0; c < CHAINS; c++) check_lost(c, "end of the run");
    finish_run();
  end

  task automatic finish_run();
    errors += master.errors;
    $display("%s: %0d errors, %0d register transfers, outputs %0d %0d %0d %0d", test_name, errors, master.transfers,
             outputs[0], outputs[1], outputs[2], outputs[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real limit_ns;
    limit_ns = WATCHDOG_NS + (steer_after || $test$plusargs("test=steer") ? STEER_NS : 0.0);
    #(limit_ns);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, limit_ns));
    finish_run();
  end

endmodule
