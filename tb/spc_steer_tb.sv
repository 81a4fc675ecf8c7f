module spc_steer_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import spc_tb_pkg::*;

  localparam int TAPS = spc_pkg::TAPS;
  localparam int CHAINS = 4;
  localparam int CYCLES = 1 << 18;
  localparam real RESET_NS = 32.0;
  localparam real PI = 3.14159265358979;
  localparam real WATCHDOG_NS = 250_000.0;
  localparam real SPUR_MARGIN_DB = 6.0;
  localparam real AGG_MHZ = 100.0;
  localparam real TONE = 100.0;
  localparam int MU = 6;
  localparam int FAST_KP = 0;
  localparam int FAST_KI = 3;
  localparam int BURST_WORDS = 24;

  // The take times form a sawtooth of one slot that repeats every 59 slots, and the
  // proportional step passes it on to the reference. At the default gains that adds 1.6 ps rms,
  // and at kp 0 the step is 16 times larger.
  localparam real FAST_JITTER_PS = 26.0;

  // At kp 0, ki 3 the integrator sums the sawtooth (3,125 phase units over 59 takes, at
  // 3,072 / 2^3 / 2^12 LSB of F per phase unit and take) into a ripple of about +/-1,100 LSB.
  // A single read of FREQ must lie within 2,000 LSB of the ideal F, and the mean of 32 reads
  // spread over 40 us within 300 LSB.
  localparam real FREQ_READ_TOLERANCE = 2000.0;
  localparam real FREQ_MEAN_TOLERANCE = 300.0;

  // clocks and resets
  real core_period = 1.0;
  real cfg_period = 4.0;

  logic clk_core = 0;
  logic cfg_clk = 0;
  logic [CHAINS-1:0] rx_fclk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [CHAINS-1:0] rx_rst_n = '0;

  logic [5:0] rx_data [CHAINS];
  logic [CHAINS-1:0] rx_frame = '0;
  logic [3:0] agc_set [CHAINS] = '{default: '0};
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
  string test_name = "lock";
  real ppm = 0.0;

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

  // aggressor, placed off the clk_core edges
  initial begin
    longint toggles;
    toggles = 0;
    forever begin
      toggles++;
      #(0.3 + toggles * 500.0 / AGG_MHZ - $realtime);
      agg_in = ~agg_in;
    end
  end

  // Receive streams on a grid of word slots, each UI placed from the stream's start so that the
  // offset holds exactly. A spoiled frame takes the place of one word. A burst sends words at
  // twice the rate, two to a word slot, and then leaves as many slots idle, so the samples keep
  // their places on the grid and only their delivery comes early.
  real rx_ui = RX_NOMINAL_NS / 2.0;
  realtime rx_origin [CHAINS];
  real tone_phase [CHAINS];
  bit stream_on [CHAINS] = '{default: 0};
  int spoil_request [CHAINS] = '{default: 0};
  int burst_request [CHAINS] = '{default: 0};
  int sent [CHAINS] = '{default: 0};

  function automatic int clamp12(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return rounded;
  endfunction

  // the sample of word slot k, taken at the middle of its UI0 on the grid
  function automatic logic [23:0] grid_sample(int c, longint k);
    real theta;
    int di;
    int dq;
    theta = 2.0 * PI * AGG_MHZ * 1.0e-3 * (rx_origin[c] + (4 * k + 0.5) * rx_ui) + tone_phase[c];
    di = clamp12(TONE * $cos(theta));
    dq = clamp12(TONE * $sin(theta));
    return {di[11:0], dq[11:0]};
  endfunction

  // one UI from half-UI position h of the grid, width 1 (burst) or 2 half-UIs
  task automatic send_ui(int c, longint h, int width, bit frame, logic [5:0] data);
    realtime start;
    start = rx_origin[c] + h * rx_ui / 2.0;
    #(start - $realtime);
    rx_frame[c] = frame;
    rx_data[c] = data;
    #(start + width * rx_ui / 4.0 - $realtime);
    rx_fclk[c] = ~rx_fclk[c];
  endtask

  task automatic send_word(int c, longint h, int width, logic [23:0] word, logic [3:0] frame);
    for (int ui = 0; ui < 4; ui++) send_ui(c, h + ui * width, width, frame[ui], word[23 - 6 * ui -: 6]);
  endtask

  for (genvar c = 0; c < CHAINS; c++) begin : g_rx
    initial begin
      longint k;
      int burst;
      rx_data[c] = '0;
      wait (rx_origin[c] > 0.0);
      k = 0;
      forever begin
        if (!stream_on[c]) begin
          send_word(c, 8 * k, 2, 24'($urandom), 4'b0000);
          k++;
        end else if (spoil_request[c] > 0) begin
          send_word(c, 8 * k, 2, 24'($urandom), 4'b1001);
          spoil_request[c]--;
          k++;
        end else if (burst_request[c] > 0) begin
          burst = burst_request[c];
          burst_request[c] = 0;
          for (int j = 0; j < burst; j++) begin
            send_word(c, 8 * k + 4 * j, 1, grid_sample(c, k + j), 4'b0001);
            sent[c]++;
          end
          for (int j = burst / 2; j < burst; j++) send_word(c, 8 * (k + j), 2, 24'($urandom), 4'b0000);
          k += burst;
        end else begin
          send_word(c, 8 * k, 2, grid_sample(c, k), 4'b0001);
          sent[c]++;
          k++;
        end
      end
    end
  end

  // slots as the outputs show them
  longint cycle = 0;
  bit outputs_armed = 0;
  bit grid_hold = 0;
  bit origin_known [CHAINS] = '{default: 0};
  longint origin [CHAINS];
  int outputs [CHAINS] = '{default: 0};
  int takes_upto [CHAINS][CYCLES];
  take_monitor monitor [CHAINS];

  // cancellation over a window of outputs
  bit measuring [CHAINS] = '{default: 0};
  real power [CHAINS] = '{default: 0.0};
  int power_count [CHAINS] = '{default: 0};

  initial begin
    for (int c = 0; c < CHAINS; c++) monitor[c] = new();
  end

  always @(posedge clk_core) cycle++;

  always @(negedge clk_core) begin
    longint slot_start;
    bit valid;
    bit stopped;
    slot_start = cycle - OUT_EDGE;
    for (int c = 0; c < CHAINS && outputs_armed; c++) begin
      valid = out_valid[c] === 1'b1;
      if (valid && $isunknown({out_i[c], out_q[c]})) fail($sformatf("chain %0d: output unknown", c));
      if (valid) begin
        if (origin_known[c] && (slot_start - origin[c]) % SLOT != 0) begin
          fail($sformatf("chain %0d: output at cycle %0d is off the slot grid", c, slot_start));
        end
        if (!origin_known[c] && !grid_hold) begin
          origin[c] = slot_start;
          origin_known[c] = 1;
        end
        monitor[c].take();
        outputs[c]++;
        if (measuring[c]) begin
          power[c] += ($itor($signed(out_i[c])) ** 2 + $itor($signed(out_q[c])) ** 2) / 256.0;
          power_count[c]++;
        end
      end else if (origin_known[c] && !grid_hold && (slot_start - origin[c]) % SLOT == 0) begin
        void'(monitor[c].empty(stopped));
      end
      if (slot_start >= 0) takes_upto[c][slot_start % CYCLES] = outputs[c];
    end
  end

  // register access
  task automatic reg_write(int addr, logic [31:0] value);
    master.write(12'(addr), value);
  endtask

  task automatic reg_read(int addr, output logic [31:0] value);
    master.read(12'(addr), value);
  endtask

  task automatic reg_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    master.read(12'(addr), value);
    if (value !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, value, addr, expected));
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // reads of FREQ, with the cycles that bound their decode
  longint read_from;
  longint read_to;

  task automatic read_freq(output int f);
    logic [31:0] value;
    read_from = cycle;
    reg_read(freq_address(), value);
    read_to = cycle;
    f = int'($signed(value));
    if (value[31:14] != '0 && value[31:14] != '1) fail($sformatf("FREQ %h is no sign-extended 15-bit value", value));
    if (f > FREQ_LIMIT || f < -FREQ_LIMIT) fail($sformatf("FREQ %0d beyond its range", f));
  endtask

  task automatic read_loop(output logic [31:0] value);
    read_from = cycle;
    reg_read(loop_address(), value);
    read_to = cycle;
    if (value[31:5] !== '0) fail($sformatf("LOOP %h sets a bit that is not a field", value));
  endtask

  task automatic expect_loop(int source, bit active, bit averaging, bit lock, string what);
    logic [31:0] value;
    read_loop(value);
    if (value !== loop_word(source, active, averaging, lock)) begin
      fail($sformatf("%s: LOOP %h (source %0d, active %b, averaging %b, lock %b), expected %h", what, value,
                     value[1:0], value[2], value[3], value[4], loop_word(source, active, averaging, lock)));
    end
  endtask

  task automatic read_slips(output int slips [CHAINS]);
    logic [31:0] value;
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(slips_address(c), value);
      slips[c] = int'(value[15:0]);
    end
  endtask

  task automatic expect_slips(int slips [CHAINS], string what);
    int now [CHAINS];
    read_slips(now);
    for (int c = 0; c < CHAINS; c++) begin
      if (now[c] != slips[c]) fail($sformatf("chain %0d: SLIPS %0d %s, was %0d", c, now[c], what, slips[c]));
    end
  endtask

  // LOST against the bench's count, which knows a slot OUT_EDGE cycles after the design does
  task automatic check_lost(int c, string what);
    logic [31:0] value;
    int low;
    int high;
    low = monitor[c].expected() - monitor[c].slack;
    reg_read(lost_address(c), value);
    wait_core(OUT_EDGE + SLOT + 2);
    high = monitor[c].expected() + monitor[c].slack;
    $display("chain %0d: LOST %0d %s, bench %0d to %0d", c, value, what, low, high);
    if (value[31:16] !== 0 || int'(value[15:0]) < low || int'(value[15:0]) > high) begin
      fail($sformatf("chain %0d: LOST %0d %s, the bench counted %0d to %0d", c, value, what, low, high));
    end
  endtask

  // resets
  task automatic initial_resets();
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = '0;
    wait_core(6);
    $asserton;
    outputs_armed = 1;
    #(RESET_NS + 2.0);
    cfg_rst_n = 1;
    #0.9;
    rx_rst_n = '1;
    #1.3;
    core_rst_n = 1;
    wait_core(8);
  endtask

  // A core reset disables every chain and clears the loop and the counters. The slots in flight
  // still give their outputs, so the grid is learned again only afterwards.
  task automatic core_reset();
    grid_hold = 1;
    core_rst_n = 0;
    #((TOP_RST_STAGES + 1) * core_period);
    for (int c = 0; c < CHAINS; c++) begin
      monitor[c].reset();
      monitor[c].clear_count();
    end
    #(RESET_NS - (TOP_RST_STAGES + 1) * core_period);
    core_rst_n = 1;
    wait_core(40);
    for (int c = 0; c < CHAINS; c++) origin_known[c] = 0;
    grid_hold = 0;
  endtask

  // chain control
  task automatic set_enable(int c, bit enable);
    if (!enable) monitor[c].doubt = 1;
    reg_write(ctrl_address(c), ctrl_word(enable, 1, 0, MU));
    if (!enable) begin
      monitor[c].reset();
      monitor[c].doubt = 0;
    end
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
  endtask

  // every chain cleared, delayed by 64 + 40c, adapting and streaming at the offset
  task automatic bring_up();
    initial_resets();
    for (int c = 0; c < CHAINS; c++) begin
      clear_weights(c);
      reg_write(delay_address(c), 64 + 40 * c);
      set_enable(c, 1);
      stream_on[c] = 1;
    end
  endtask

  // the steering's enable window, for the length of the averaging
  longint steer_from;
  longint steer_to;

  task automatic steer(bit enable, int kp, int ki);
    steer_from = cycle;
    reg_write(steer_address(), steer_word(enable, kp, ki));
    steer_to = cycle;
  endtask

  // takes of chain c in slots that start at or before cycle x
  function automatic int takes_at(int c, longint x);
    return takes_upto[c][x % CYCLES];
  endfunction

  // The averaging starts a few edges after the decode of the write that starts it, somewhere in
  // [from, to], and ends about three edges after the source's 3,072nd take from then on. A read
  // decoded in [r0, r1] may show averaging only if fewer takes than that lie between the
  // latest start and r0, and its end only if as many lie between the earliest start and r1.
  // A slot of margin on each side keeps the edges of the decode out of the judgement.
  task automatic check_average_length(int source, longint from, longint to, longint last_average, longint first_run);
    int low;
    int high;
    low = -1;
    high = -1;
    wait_core(OUT_EDGE + 8);
    if (last_average >= 0) begin
      low = takes_at(source, last_average - 2 * SLOT) - takes_at(source, to + SLOT);
      if (low >= AVERAGE_TAKES) fail($sformatf("averaging still shown %0d takes of chain %0d after it began", low, source));
    end
    if (first_run >= 0) begin
      high = takes_at(source, first_run + SLOT) - takes_at(source, from - SLOT);
      if (high < AVERAGE_TAKES) fail($sformatf("averaging over after %0d takes of chain %0d", high, source));
    end
    if (verbose) $display("averaging on chain %0d: fewer than %0d takes at the last read showing it, %0d at the first not",
                          source, low + 1, high);
  endtask

  // LOOP polled every 500 ns until lock, and back to back around the end of the averaging,
  // checking source, averaging and its length
  task automatic wait_lock(int source, real limit_ns, longint from, longint to, output real lock_ns);
    logic [31:0] value;
    realtime start;
    longint last_average;
    longint first_run;
    int first;
    int left;
    start = $realtime;
    last_average = -1;
    first_run = -1;
    lock_ns = -1.0;
    first = takes_at(source, from - SLOT);
    while ($realtime - start < limit_ns) begin
      left = AVERAGE_TAKES - (outputs[source] - first);
      if (first_run >= 0 || left < -40) wait_ns(500.0);
      else if (left > 40) wait_ns(left > 160 ? 500.0 : SLOT * (left - 30));
      read_loop(value);
      if (value[1:0] != source[1:0] || value[2] !== 1'b1) begin
        fail($sformatf("LOOP %h while locking, expected source %0d active", value, source));
      end
      if (value[3] && value[4]) fail($sformatf("LOOP %h: lock while averaging", value));
      if (value[3] && first_run >= 0) fail($sformatf("LOOP %h: averaging again", value));
      if (value[3]) last_average = read_from;
      if (!value[3] && first_run < 0) first_run = read_to;
      if (value[4]) begin
        lock_ns = $realtime - start;
        break;
      end
    end
    check_average_length(source, from, to, last_average, first_run);
    if (lock_ns < 0.0) fail($sformatf("no lock within %0.0f ns", limit_ns));
  endtask

  // steering on at kp 0, ki 3 with chain 0 as source, then lock within 45 us
  real lock_ns;

  task automatic lock_on_chain_0();
    steer(1, FAST_KP, FAST_KI);
    wait_lock(0, 45_000.0, steer_from, steer_to, lock_ns);
    $display("lock %0.1f us after STEER was written", lock_ns / 1000.0);
  endtask

  function automatic real ideal_freq();
    return ppm / FREQ_LSB_PPM;
  endfunction

  // cancellation
  function automatic real bound_db(real jitter_ps);
    return jitter_cancellation(model_cancellation(TAPS, AGG_MHZ), AGG_MHZ, jitter_ps) - SPUR_MARGIN_DB;
  endfunction

  task automatic measure_start(int c);
    power[c] = 0.0;
    power_count[c] = 0;
    measuring[c] = 1;
  endtask

  function automatic real measure_stop(int c);
    measuring[c] = 0;
    if (power_count[c] == 0) return -1000.0;
    return 10.0 * $log10(TONE ** 2 / (power[c] / power_count[c] + 1.0e-12));
  endfunction

  real worst_db [CHAINS] = '{default: 1000.0};

  task automatic judge(int c, real db, real bound, string what);
    $display("chain %0d: cancellation %0.1f dB over %0d outputs %s (bound %0.1f dB)", c, db, power_count[c], what, bound);
    if (db < worst_db[c]) worst_db[c] = db;
    if (db < bound) fail($sformatf("chain %0d: cancellation %0.1f dB %s, bound %0.1f dB", c, db, what, bound));
  endtask

  // outputs of every chain in the mask over at least count outputs each
  task automatic measure(int mask, int count, real bound, string what);
    int start [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      if (mask[c]) measure_start(c);
      start[c] = outputs[c];
    end
    for (int c = 0; c < CHAINS; c++) begin
      while (mask[c] && outputs[c] < start[c] + count) wait_core(16);
    end
    for (int c = 0; c < CHAINS; c++) if (mask[c]) judge(c, measure_stop(c), bound, what);
  endtask

  // FREQ read n times spaced by gap_ns; returns mean, lowest and highest
  task automatic sample_freq(int n, real gap_ns, output real mean, output int low, output int high);
    int f;
    mean = 0.0;
    low = 1 << 20;
    high = -(1 << 20);
    for (int i = 0; i < n; i++) begin
      read_freq(f);
      mean += f;
      if (f < low) low = f;
      if (f > high) high = f;
      if (gap_ns > 0.0) wait_ns(gap_ns);
    end
    mean /= n;
  endtask

  task automatic judge_freq(real mean, int low, int high);
    real ideal;
    ideal = ideal_freq();
    $display("FREQ mean %0.1f, reads %0d to %0d, ideal %0.1f at %0.1f ppm", mean, low, high, ideal, ppm);
    if (low < ideal - FREQ_READ_TOLERANCE || high > ideal + FREQ_READ_TOLERANCE) begin
      fail($sformatf("FREQ read %0d to %0d, ideal %0.1f +/- %0.0f", low, high, ideal, FREQ_READ_TOLERANCE));
    end
    if (mean < ideal - FREQ_MEAN_TOLERANCE || mean > ideal + FREQ_MEAN_TOLERANCE) begin
      fail($sformatf("FREQ mean %0.1f, ideal %0.1f +/- %0.0f", mean, ideal, FREQ_MEAN_TOLERANCE));
    end
  endtask

  // every read of FREQ must show the held value
  task automatic expect_freq_held(int held, int n, real gap_ns, string what);
    int f;
    for (int i = 0; i < n; i++) begin
      read_freq(f);
      if (f != held) fail($sformatf("FREQ %0d %s, held %0d", f, what, held));
      wait_ns(gap_ns);
    end
  endtask

  // runs

  // Lock and hold at an offset within the range. At 200 ppm the fixed rate slips about every
  // 20 us, so the 62 us after lock would see three slips without steering.
  task automatic test_lock();
    int slips [CHAINS];
    real mean;
    int low;
    int high;
    real window_ns;
    realtime start;
    bring_up();
    wait_ns(2000.0);
    lock_on_chain_0();
    read_slips(slips);
    window_ns = ppm > 150.0 || ppm < -150.0 ? 62_000.0 : 41_000.0;
    start = $realtime;
    fork
      begin
        sample_freq(32, window_ns / 32.0 - 40.0, mean, low, high);
      end
      begin
        while ($realtime - start < window_ns - 8000.0) measure(4'b1111, 2000, bound_db(FAST_JITTER_PS), "while locked");
      end
    join
    judge_freq(mean, low, high);
    expect_loop(0, 1, 0, 1, "after the window");
    expect_slips(slips, "after the window");
    $display("SLIPS at lock %0d %0d %0d %0d, none over %0.0f us after it", slips[0], slips[1], slips[2], slips[3],
             ($realtime - start) / 1000.0);
    for (int c = 0; c < CHAINS; c++) check_lost(c, "while locked");
  endtask

  // Past the range F stays at or near +16383 (325.5 ppm). At kp 0 the proportional step
  // carries the rest with a static phase offset of about a sixth of a sample, so no chain
  // slips. At kp 15 it cannot, and every chain drifts by the remainder and slips once per
  // sample of drift, until the take count runs more than 8 samples from its start and the
  // loop averages again.
  task automatic test_past();
    int slips [CHAINS];
    int after [CHAINS];
    int f;
    real mean;
    int low;
    int high;
    real drift;
    real rate;
    real again;
    real half;
    realtime start;
    realtime first_slip [CHAINS];
    logic [31:0] value;
    bring_up();
    wait_ns(2000.0);
    steer(1, FAST_KP, FAST_KI);
    do begin
      wait_ns(500.0);
      read_loop(value);
    end while (value[3] === 1'b1 && $realtime < 30_000.0);
    if (value !== loop_word(0, 1, 0, 0)) fail($sformatf("LOOP %h after averaging at %0.0f ppm", value, ppm));
    wait_ns(4000.0);

    // kp 0: no slip
    read_slips(slips);
    sample_freq(30, 1000.0, mean, low, high);
    $display("FREQ at kp %0d, ki %0d: mean %0.1f, reads %0d to %0d", FAST_KP, FAST_KI, mean, low, high);
    if (low < FREQ_LIMIT - 2.0 * FREQ_READ_TOLERANCE) fail($sformatf("FREQ down to %0d at %0.0f ppm", low, ppm));
    expect_slips(slips, "at kp 0 past the range");

    // the offset that carries the rest, about 500 phase units, keeps the lock off
    expect_loop(0, 1, 0, 0, "at kp 0 past the range");

    // kp 15: F pinned at the limit; from its first slip on, each chain slips once per sample
    // of drift at the rate that F leaves
    steer(1, 15, FAST_KI);
    start = $realtime;
    rate = (1.0 + ppm * 1.0e-6) / (1.0 + FREQ_LIMIT * FREQ_LSB_PPM * 1.0e-6) - 1.0;
    for (int c = 0; c < CHAINS; c++) first_slip[c] = -1.0;
    while ($realtime - start < 50_000.0) begin
      wait_ns(1000.0);
      read_slips(after);
      for (int c = 0; c < CHAINS; c++) if (after[c] != slips[c] && first_slip[c] < 0.0) first_slip[c] = $realtime;
      if ($realtime - start < 10_000.0) continue;
      read_freq(f);
      if (f != FREQ_LIMIT) fail($sformatf("FREQ %0d at %0.0f ppm and kp 15, expected the limit %0d", f, ppm, FREQ_LIMIT));
      read_loop(value);
      if (value !== loop_word(0, 1, 0, 0)) fail($sformatf("LOOP %h while the chains drift", value));
    end
    read_slips(after);
    for (int c = 0; c < CHAINS; c++) begin
      drift = first_slip[c] < 0.0 ? 0.0 : ($realtime - first_slip[c]) * 1.0e-3 * 245.76 * rate;
      $display("chain %0d: %0d slips over %0.1f us at kp 15, the first %0.1f us after the switch, then a drift of %0.2f samples",
               c, after[c] - slips[c], ($realtime - start) / 1000.0, (first_slip[c] - start) / 1000.0, drift);
      if (first_slip[c] < 0.0) fail($sformatf("chain %0d: no slip at kp 15 past the range", c));
      else if (after[c] - slips[c] < $floor(drift) || after[c] - slips[c] > $floor(drift) + 2) begin
        fail($sformatf("chain %0d: %0d slips, the first followed by a drift of %0.2f samples", c, after[c] - slips[c], drift));
      end
    end

    // The averaged phase lies half the averaging's drift below the start, and the loop holds it
    // until the switch, so with the sawtooth's half sample the count leaves the range after
    // 7.5 to 8.5 samples less that half, and a little earlier while F had not yet pinned.
    do begin
      wait_ns(1000.0);
      read_loop(value);
    end while (value[3] !== 1'b1 && $realtime - start < 160_000.0);
    again = ($realtime - start) * 1.0e-3 * 245.76 * rate;
    $display("averaging again %0.1f us after kp 15, at a drift of %0.2f samples", ($realtime - start) / 1000.0, again);
    if (value !== loop_word(0, 1, 1, 0)) fail($sformatf("LOOP %h when the take count left the range", value));
    half = ppm * 1.0e-6 * AVERAGE_TAKES / 2.0;
    if (again < 6.5 - half || again > 9.0 - half) begin
      fail($sformatf("averaging again at a drift of %0.2f samples, expected %0.2f to %0.2f", again, 6.5 - half, 9.0 - half));
    end
    read_freq(f);
    if (f != FREQ_LIMIT) fail($sformatf("FREQ %0d while averaging again, held at %0d", f, FREQ_LIMIT));
  endtask

  // Source changes at 100 ppm: chain 0 disabled, chain 0 back, the source's receive side held
  // in reset, every chain disabled. F holds whenever no source is in RUN.
  task automatic test_source();
    int slips [CHAINS];
    int held;
    logic [31:0] value;
    longint from;
    longint to;
    bring_up();
    wait_ns(2000.0);
    lock_on_chain_0();
    read_slips(slips);

    fork
      begin
        repeat (10) measure(4'b1110, 1000, bound_db(FAST_JITTER_PS), "across the source changes");
      end
      begin
        // chain 0 disabled: chain 1 averages with F held
        from = cycle;
        set_enable(0, 0);
        to = cycle;
        wait_ns(200.0);
        read_freq(held);
        expect_loop(1, 1, 1, 0, "after the source was disabled");
        expect_freq_held(held, 8, 1000.0, "while chain 1 averages");
        wait_lock(1, 30_000.0, from, to, lock_ns);
        $display("chain 1 locked %0.1f us after chain 0 was disabled", lock_ns / 1000.0);

        // chain 0 enabled again: it runs, but the source stays
        set_enable(0, 1);
        for (int i = 0; i < 8; i++) begin
          wait_ns(1000.0);
          read_loop(value);
          if (value[1:0] != 2'd1 || value[2] !== 1'b1) fail($sformatf("LOOP %h after chain 0 came back, source 1 expected", value));
        end
        if (!monitor[0].running) fail("chain 0 not running after it was enabled again");
      end
    join

    // the source's receive side held in reset for 300 ns: it stops after 16 empty slots
    rx_rst_n[1] = 0;
    monitor[1].receive_reset();
    wait_ns(300.0);
    rx_rst_n[1] = 1;
    wait_ns(200.0);
    read_freq(held);
    expect_loop(0, 1, 1, 0, "after the source's receive reset");
    fork
      expect_freq_held(held, 5, 1000.0, "while chain 0 averages");
      repeat (2) measure(4'b1101, 1000, bound_db(FAST_JITTER_PS), "across the receive reset of chain 1");
    join
    check_lost(1, "after its receive reset");
    if (monitor[1].stops == 0) fail("chain 1 did not stop in its receive reset");

    // every chain disabled in order: the source moves to the next each time and then to none
    for (int c = 0; c < CHAINS; c++) set_enable(c, 0);
    wait_ns(200.0);
    expect_loop(3, 0, 0, 0, "with every chain disabled");
    expect_freq_held(held, 4, 500.0, "with every chain disabled");
    expect_slips(slips, "through the source changes");
    for (int c = 0; c < CHAINS; c++) if (c != 1) check_lost(c, "through the source changes");
  endtask

  // Lost words while locked at -150 ppm: a spoiled frame, then a burst that overflows the
  // FIFO, first on the source and then on another chain. Each spoiled frame comes while the
  // chain's last regular empty slot is recent, so its empty slot counts as lost at once.
  task automatic test_lost();
    int slips [CHAINS];
    int lost [CHAINS];
    int drops;
    logic [31:0] value;
    int order [4] = '{0, 2, 0, 3};
    int mask;
    int c;
    string event_name;
    bring_up();
    wait_ns(2000.0);
    lock_on_chain_0();
    read_slips(slips);
    for (int i = 0; i < 4; i++) begin
      c = order[i];
      mask = 4'b1111 & ~(1 << c);
      if (i < 2) event_name = "spoiled frame";
      else event_name = "FIFO drop";
      for (int chain = 0; chain < CHAINS; chain++) lost[chain] = monitor[chain].lost;
      fork
        repeat (3) measure(mask, 1000, bound_db(FAST_JITTER_PS), {"across a ", event_name});
        begin
          wait_ns(1500.0);
          if (i < 2) begin
            while (monitor[c].space < 8 || monitor[c].space > 40) wait_core(4);
            spoil_request[c] = 1;
          end else begin
            burst_request[c] = BURST_WORDS;
          end
          wait_ns(200.0);

          // the chain's own outputs once the words around the event are through
          repeat (i < 2 ? 20 : 600) @(posedge out_valid[c]);
          measure(1 << c, 1500, bound_db(FAST_JITTER_PS), {"after its ", event_name});
        end
      join
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != c && monitor[chain].lost != lost[chain]) fail($sformatf("chain %0d lost words in an event of chain %0d", chain, c));
      end
      $display("chain %0d: %0d lost words in the %s", c, monitor[c].lost - lost[c], event_name);
      if (monitor[c].lost == lost[c]) fail($sformatf("chain %0d: no lost word in the event", c));
      check_lost(c, {"after a ", event_name});
      expect_loop(0, 1, 0, 1, "after the lost words");
      expect_slips(slips, "after the lost words");
    end

    // a whole block of takes after the last event
    wait_ns(13_000.0);
    expect_loop(0, 1, 0, 1, "a block after the lost words");
    expect_slips(slips, "a block after the lost words");

    // every word sent is either output or dropped
    for (int chain = 0; chain < CHAINS; chain++) stream_on[chain] = 0;
    wait_ns(400.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_read(drops_address(chain), value);
      drops = int'(value[15:0]);
      $display("chain %0d: %0d sent, %0d output, DROPS %0d", chain, sent[chain], outputs[chain], drops);
      if (drops != sent[chain] - outputs[chain]) fail($sformatf("chain %0d: DROPS %0d, %0d words not output", chain, drops, sent[chain] - outputs[chain]));
      if ((chain == 0 || chain == 3) && drops == 0) fail($sformatf("chain %0d: the burst dropped no word", chain));
      check_lost(chain, "after the streams stopped");
    end
  endtask

  // At 100 ppm the fixed rate slips every 40.7 us. After lock the loop is switched off and F
  // must hold for 82 us without a slip. Then chain 0 is source alone and its stream stops, so
  // F holds with no source, and chain 2 takes over once it is enabled.
  task automatic test_hold();
    int slips [CHAINS];
    int held;
    realtime start;
    logic [31:0] value;
    bring_up();
    wait_ns(2000.0);
    lock_on_chain_0();
    read_slips(slips);

    steer(0, FAST_KP, FAST_KI);
    wait_ns(100.0);
    expect_loop(0, 0, 0, 0, "with the steering off");
    read_freq(held);
    start = $realtime;
    fork
      expect_freq_held(held, 40, 2000.0, "with the steering off");
      while ($realtime - start < 74_000.0) measure(4'b1111, 2000, bound_db(0.0), "with F held");
    join
    expect_slips(slips, "with F held");
    $display("F held at %0d (ideal %0.1f) for %0.1f us without a slip", held, ideal_freq(), ($realtime - start) / 1000.0);

    // chain 0 alone, then its stream stops
    for (int c = 1; c < CHAINS; c++) set_enable(c, 0);
    steer(1, FAST_KP, FAST_KI);
    wait_ns(200.0);
    expect_loop(0, 1, 1, 0, "with chain 0 alone");
    expect_freq_held(held, 4, 2500.0, "while chain 0 averages");
    do begin
      wait_ns(500.0);
      read_loop(value);
    end while (value[3] === 1'b1 && $realtime - start < 120_000.0);
    wait_ns(3000.0);
    stream_on[0] = 0;
    wait_ns(300.0);
    if (monitor[0].running) fail("chain 0 still running after its stream stopped");
    expect_loop(0, 0, 0, 0, "after the source's stream stopped");
    read_freq(held);
    expect_freq_held(held, 5, 1000.0, "with no source");

    // chain 2 enabled while its words arrive, then chain 0's stream back
    set_enable(2, 1);
    wait_ns(200.0);
    expect_loop(2, 1, 1, 0, "after chain 2 was enabled");
    stream_on[0] = 1;
    expect_freq_held(held, 6, 1000.0, "while chain 2 averages");
    expect_loop(2, 1, 1, 0, "after chain 0's stream came back");
    if (!monitor[0].running) fail("chain 0 not running after its stream came back");
    expect_slips(slips, "after the stream stop");
    check_lost(0, "after its stream stopped");
  endtask

  // registers around the loop
  task automatic test_registers();
    logic [31:0] value;
    real mean;
    int low;
    int high;
    initial_resets();

    // reset values; the steering registers exist at chain field 0 alone
    reg_expect(steer_address(), STEER_RESET, "STEER after reset");
    reg_expect(freq_address(), 0, "FREQ after reset");
    reg_expect(loop_address(), 0, "LOOP after reset");
    for (int c = 0; c < CHAINS; c++) reg_expect(lost_address(c), 0, "LOST after reset");
    for (int c = 1; c < CHAINS; c++) begin
      reg_expect(reg_address(c, SRAM_ID, 1, 0), 0, "STEER address with another chain field");
      reg_expect(reg_address(c, SRAM_ID, 1, 1), 0, "FREQ address with another chain field");
      reg_expect(reg_address(c, SRAM_ID, 2, 0), 0, "LOOP address with another chain field");
    end
    reg_write(steer_address(), 32'hffff_fffe);
    reg_expect(steer_address(), STEER_MASK & 32'hffff_fffe, "STEER with every bit but enable written");
    reg_write(freq_address(), 32'h0000_1555);
    reg_expect(freq_address(), 0, "FREQ after a write");
    reg_write(loop_address(), 32'h0000_001f);
    reg_expect(loop_address(), 0, "LOOP after a write");
    reg_expect(steer_address(), STEER_MASK & 32'hffff_fffe, "STEER after writes to FREQ and LOOP");
    reg_write(steer_address(), STEER_RESET);

    // streams, lock, and writes to the read-only registers while locked
    for (int c = 0; c < CHAINS; c++) begin
      clear_weights(c);
      set_enable(c, 1);
      stream_on[c] = 1;
    end
    wait_ns(2000.0);
    lock_on_chain_0();
    reg_expect(steer_address(), steer_word(1, FAST_KP, FAST_KI), "STEER while running");
    reg_write(freq_address(), 32'h0000_3000);
    reg_write(loop_address(), 32'h0000_0000);
    sample_freq(8, 200.0, mean, low, high);
    if (low < ideal_freq() - FREQ_READ_TOLERANCE || high > ideal_freq() + FREQ_READ_TOLERANCE) begin
      fail($sformatf("FREQ %0d to %0d after a write of 12288, ideal %0.1f", low, high, ideal_freq()));
    end
    expect_loop(0, 1, 0, 1, "after writes to FREQ and LOOP");

    // LOST counts the 16 empty slots after a stream stops, and any write clears it
    stream_on[3] = 0;
    wait_ns(400.0);
    check_lost(3, "after its stream stopped");
    if (monitor[3].lost < STOP_RUN - 1) fail($sformatf("chain 3: %0d lost words after its stream stopped", monitor[3].lost));
    reg_write(lost_address(3), 32'hffff_ffff);
    monitor[3].clear_count();
    reg_expect(lost_address(3), 0, "LOST after a write of all ones");
    reg_write(lost_address(2), 32'h0000_0000);
    reg_expect(lost_address(2), 0, "LOST after a write of zero");
    stream_on[3] = 1;

    // core reset while locked
    expect_loop(0, 1, 0, 1, "before the core reset");
    core_reset();
    reg_expect(steer_address(), STEER_RESET, "STEER after a core reset");
    reg_expect(freq_address(), 0, "FREQ after a core reset");
    reg_expect(loop_address(), 0, "LOOP after a core reset");
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(lost_address(c), 0, "LOST after a core reset");
      reg_expect(slips_address(c), 0, "SLIPS after a core reset");
      reg_expect(ctrl_address(c), 0, "CTRL after a core reset");
    end

    // kp and ki written while the loop runs: the ripple of F stops without a new averaging
    for (int c = 0; c < CHAINS; c++) set_enable(c, 1);
    wait_ns(1000.0);
    steer(1, FAST_KP, FAST_KI);
    do begin
      wait_ns(500.0);
      read_loop(value);
    end while (value[3] === 1'b1 && $realtime < 100_000.0);
    wait_ns(2000.0);
    sample_freq(16, 40.0, mean, low, high);
    $display("FREQ at kp %0d, ki %0d: %0d to %0d", FAST_KP, FAST_KI, low, high);
    if (high - low < 300) fail($sformatf("FREQ %0d to %0d at kp 0, ki 3, where its ripple is far larger", low, high));
    steer(1, 15, 15);
    reg_expect(steer_address(), steer_word(1, 15, 15), "STEER written while running");
    sample_freq(16, 40.0, mean, low, high);
    $display("FREQ at kp 15, ki 15: %0d to %0d", low, high);
    if (high - low > 16) fail($sformatf("FREQ %0d to %0d after ki 15 was written", low, high));
    read_loop(value);
    if (value[3] !== 1'b0 || value[2] !== 1'b1 || value[1:0] != 2'd0) fail($sformatf("LOOP %h after a gain write", value));
  endtask

  // test selection and watchdog. The forwarded clocks run from the start, so that the receive
  // side sees its reset, and the design's own assertions judge nothing before reset has acted.
  initial begin
    $assertoff;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ppm=%f", ppm));
    rx_ui = RX_NOMINAL_NS / 2.0 / (1.0 + ppm * 1.0e-6);
    for (int c = 0; c < CHAINS; c++) begin
      tone_phase[c] = 1.7 * c;
      rx_origin[c] = 0.113 + 0.517 * c + 0.071 * c * c;
    end
    case (test_name)
      "lock": test_lock();
      "past": test_past();
      "source": test_source();
      "lost": test_lost();
      "hold": test_hold();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    errors += master.errors;
    $display("%s at %0.1f ppm: %0d errors, %0d register transfers, outputs %0d %0d %0d %0d", test_name, ppm, errors,
             master.transfers, outputs[0], outputs[1], outputs[2], outputs[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

endmodule
