module spc_mu_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import spc_tb_pkg::*;

  localparam int TAPS = spc_pkg::TAPS;
  localparam int CHAINS = 4;
  localparam int SETS_READ = 3;
  localparam int MU_WRITES_MIN = 10;
  localparam real PI = 3.14159265358979;
  localparam real RESET_NS = 32.0;
  localparam real UI_NS = RX_NOMINAL_NS / 2.0;
  localparam real AGG_MHZ = 100.0;
  localparam real WANTED_MHZ = 7.31;
  localparam real WANTED_AMPLITUDE = 10.0;
  localparam real WATCHDOG_NS = 100_000.0;

  // clocks and resets
  real core_period = 1.0;
  real run_ns = 20_000.0;

  // cfg_clk runs 0.3% slow, so that CTRL writes reach the chains at every
  // phase of the slot grid and not at one fixed phase for the whole run
  real cfg_period = 4.012;
  real rx_ui [CHAINS] = '{UI_NS, UI_NS, UI_NS, UI_NS * 1.005};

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
  wire [28:0] scan_out;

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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (29'd0),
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

  int errors = 0;
  int seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%t ERROR %s", $realtime, text);
  endfunction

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

  // aggressor
  initial begin
    #0.3;
    forever begin
      #(500.0 / AGG_MHZ);
      agg_in = ~agg_in;
    end
  end

  // receive streams, a tone at the aggressor's frequency over a weak wanted one
  real tone_amplitude [CHAINS] = '{60.0, 80.0, 100.0, 120.0};
  real tone_phase [CHAINS] = '{0.0, 0.9, 1.8, 2.7};
  bit streaming [CHAINS] = '{default: 0};
  int words_sent [CHAINS] = '{default: 0};

  function automatic int clamp12(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return rounded;
  endfunction

  function automatic logic [23:0] tone_word(int c, realtime t);
    real theta;
    real wanted;
    int di;
    int dq;
    theta = 2.0 * PI * AGG_MHZ * 1.0e-3 * t + tone_phase[c];
    wanted = 2.0 * PI * WANTED_MHZ * 1.0e-3 * t;
    di = clamp12(tone_amplitude[c] * $cos(theta) + WANTED_AMPLITUDE * $cos(wanted));
    dq = clamp12(tone_amplitude[c] * $sin(theta) + WANTED_AMPLITUDE * $sin(wanted));
    return {di[11:0], dq[11:0]};
  endfunction

  for (genvar c = 0; c < CHAINS; c++) begin : g_rx
    initial begin
      logic [23:0] word;
      bit framed;
      rx_data[c] = '0;
      #(0.113 + 0.517 * c);
      forever begin
        framed = streaming[c];
        if (framed) begin
          word = tone_word(c, $realtime + rx_ui[c] / 2.0);
          words_sent[c]++;
        end
        for (int ui = 0; ui < 4; ui++) begin
          rx_frame[c] = framed && ui == 0;
          rx_data[c] = framed ? word[23 - 6 * ui -: 6] : 6'($urandom);
          #(rx_ui[c] / 2.0);
          rx_fclk[c] = ~rx_fclk[c];
          #(rx_ui[c] / 2.0);
        end
      end
    end
  end

  // weight-set select
  // Each chain holds a set for 0.2 to 1.5 us so that it adapts, then
  // changes it every few clk_core edges for a while as spc_tb's sets run does.
  function automatic logic [3:0] random_set();
    return ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'($urandom_range(0, 2));
  endfunction

  for (genvar c = 0; c < CHAINS; c++) begin : g_set
    initial begin
      int burst;
      agc_set[c] = '0;
      wait (streaming[c]);
      forever begin
        repeat ($urandom_range(200, 1500)) @(negedge clk_core);
        burst = $urandom_range(20, 200);
        while (burst > 0) begin
          agc_set[c] = random_set();
          for (int hold = $urandom_range(1, 10); hold > 0 && burst > 0; hold--) begin
            @(negedge clk_core);
            burst--;
          end
        end
        agc_set[c] = 4'($urandom_range(0, 2));
      end
    end
  end

  // outputs
  int outputs [CHAINS] = '{default: 0};

  always @(negedge clk_core) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (core_rst_n === 1'b1 && out_valid[c] === 1'b1) outputs[c]++;
    end
  end

  // register port, shared by the chains' CTRL writers
  bit port_busy = 0;

  task automatic claim_port();
    while (port_busy) @(negedge cfg_clk);
    port_busy = 1;
  endtask

  task automatic clear_weights(int c);
    logic [31:0] value;
    int polls;
    master.write(ctrl_address(c), ctrl_word(0, 0, 1, 0));
    polls = 0;
    do begin
      master.read(ctrl_address(c), value);
      polls++;
    end while (value[2] === 1'b1 && polls < 50);
    if (value[2] !== 1'b0) fail($sformatf("chain %0d: CTRL.clear still %b after %0d reads", c, value[2], polls));
  endtask

  // weights as written, by register address; a cleared word is 0
  logic [31:0] written [logic [11:0]];

  function automatic logic [31:0] expected_weight(logic [11:0] addr);
    return written.exists(addr) ? written[addr] : 32'd0;
  endfunction

  task automatic write_random_weights(int c, int set);
    logic [11:0] addr;
    logic [31:0] value;
    for (int t = 0; t < TAPS; t++) begin
      for (int half = 0; half < 2; half++) begin
        addr = weight_address(c, TAPS, t, set, half);
        value = 32'($signed(28'($urandom)));
        master.write(addr, value);
        written[addr] = value;
      end
    end
  endtask

  // mu changes
  int mu [CHAINS] = '{default: 0};
  int mu_writes [CHAINS] = '{default: 0};
  bit switching = 0;

  task automatic write_ctrl(int c, bit enable, bit adapt, int new_mu);
    logic [31:0] value;
    master.write(ctrl_address(c), ctrl_word(enable, adapt, 0, new_mu));
    master.read(ctrl_address(c), value);
    if (value !== ctrl_word(enable, adapt, 0, new_mu)) begin
      fail($sformatf("chain %0d: CTRL read %h after writing %h", c, value, ctrl_word(enable, adapt, 0, new_mu)));
    end
    mu[c] = new_mu;
  endtask

  for (genvar c = 0; c < CHAINS; c++) begin : g_mu
    initial begin
      wait (switching);
      forever begin
        #(1.0 * $urandom_range(150, 600));
        if (!switching) break;
        claim_port();
        write_ctrl(c, 1, 1, (mu[c] + $urandom_range(1, 15)) % 16);
        mu_writes[c]++;
        port_busy = 0;
      end
    end
  end

  // run
  initial begin
    realtime start;
    logic [11:0] addr;
    logic [31:0] value;
    int changed;

    $assertoff;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_ns=%f", run_ns));
    void'($urandom(seed));
    foreach (agc_set[c]) agc_set[c] = '0;

    // resets
    start = $realtime;
    repeat (6) @(posedge clk_core);
    $asserton;
    #(RESET_NS + 8.0 - ($realtime - start));
    cfg_rst_n = 1;
    #0.9;
    rx_rst_n = '1;
    #1.3;
    core_rst_n = 1;
    repeat (8) @(posedge clk_core);

    // weights: set 0 cleared, sets 1 and 2 random
    for (int c = 0; c < CHAINS; c++) begin
      clear_weights(c);
      write_random_weights(c, 1);
      write_random_weights(c, 2);
    end

    // every chain adapting, then mu rewritten at random times
    for (int c = 0; c < CHAINS; c++) write_ctrl(c, 1, 1, $urandom_range(0, 15));
    for (int c = 0; c < CHAINS; c++) streaming[c] = 1;
    switching = 1;
    #(run_ns);
    switching = 0;
    claim_port();
    for (int c = 0; c < CHAINS; c++) streaming[c] = 0;
    repeat (200) @(posedge clk_core);

    // weight read-back with the chains stopped, so that the lockstep sees every word
    for (int c = 0; c < CHAINS; c++) write_ctrl(c, 0, 0, mu[c]);
    for (int c = 0; c < CHAINS; c++) begin
      changed = 0;
      for (int set = 0; set < SETS_READ; set++) begin
        for (int t = 0; t < TAPS; t++) begin
          for (int half = 0; half < 2; half++) begin
            addr = weight_address(c, TAPS, t, set, half);
            master.read(addr, value);
            if (value !== expected_weight(addr)) changed++;
          end
        end
      end

      $display("chain %0d: %0d outputs, %0d mu writes, %0d of %0d weights moved in sets 0 to %0d", c, outputs[c],
               mu_writes[c], changed, SETS_READ * TAPS * 2, SETS_READ - 1);
      if (outputs[c] == 0) fail($sformatf("chain %0d: no output", c));
      if (mu_writes[c] < MU_WRITES_MIN) fail($sformatf("chain %0d: %0d mu writes", c, mu_writes[c]));
      if (changed == 0) fail($sformatf("chain %0d: no weight moved", c));
    end
    port_busy = 0;
    finish_run();
  end

  task automatic finish_run();
    errors += master.errors;
    $display("mu_switch, seed %0d: %0d errors, %0d register transfers", seed, errors, master.transfers);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
