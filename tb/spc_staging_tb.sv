module spc_staging_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import spc_tb_pkg::*;

  localparam int TAPS = spc_pkg::TAPS;
  localparam int CHAINS = 4;
  localparam int CYCLES = 1 << 18;
  localparam int SAMPLES = 1 << 16;
  localparam int WORDS = 1 << 16;
  localparam real RESET_NS = 32.0;
  localparam real WATCHDOG_NS = 150_000.0;
  localparam real LONG_WATCHDOG_NS = 600_000.0;
  localparam real PAUSES_WATCHDOG_NS = 1_500_000.0;
  localparam int FAST_KP = 0;
  localparam int FAST_KI = 3;
  localparam int PERIOD_SLOTS = 59;
  localparam int LATE_LIMIT = 58;
  localparam int CORRECTION_LIMIT = 42;
  localparam int WAITED_LEAST = 17;
  localparam int PLAIN_GREATEST = 44;
  localparam int SETTLED_SLOTS = 300;
  localparam real INSTANT_TOLERANCE_NS = 1.0;
  localparam int DELAY_WRITTEN = 784;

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

  wire [15:0] out_i [CHAINS];
  wire [15:0] out_q [CHAINS];
  wire [CHAINS-1:0] out_valid;

  wire reg_req;
  wire reg_we;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // the scan ports differ in width between releases and stay idle here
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
    .scan_in    ('0),
    .scan_out   ()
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
  string test_name = "run_hold";
  realtime watchdog_ns = WATCHDOG_NS;
  int seed = 1;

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

  // Random aggressor bits, so that neighbouring reference samples rarely agree and a reference
  // one sample away from the right one shows in almost every output.
  initial begin
    #0.3;
    forever begin
      #1.37;
      agg_in = 1'($urandom);
    end
  end

  // Receive streams on a grid of word slots at the nominal rate. Word k of chain c carries k on
  // I and 0 on Q. A dropped word keeps its place on the grid with rx_frame low in its UI0, so
  // it is never written. A run may change a chain's rate while its stream pauses, and words
  // from rx_first on then follow the new UI.
  real rx_ui [CHAINS] = '{default: RX_NOMINAL_NS / 2.0};
  realtime rx_origin [CHAINS] = '{0.113, 0.701, 1.431, 2.303};
  longint rx_first [CHAINS] = '{default: 0};
  real rx_ui_before [CHAINS] = '{default: RX_NOMINAL_NS / 2.0};
  realtime rx_origin_before [CHAINS] = '{0.113, 0.701, 1.431, 2.303};
  longint rx_first_before [CHAINS] = '{default: 0};
  real rx_ppm [CHAINS] = '{default: 0.0};
  longint send_from [CHAINS] = '{default: 0};
  longint send_until [CHAINS] = '{default: 0};
  bit drop [CHAINS][WORDS];
  longint word_now [CHAINS] = '{default: 0};
  int dropped [CHAINS] = '{default: 0};

  function automatic real word_ui(int c, longint k);
    return k < rx_first[c] ? rx_ui_before[c] : rx_ui[c];
  endfunction

  function automatic realtime word_time(int c, longint k);
    if (k < rx_first[c]) return rx_origin_before[c] + 4.0 * (k - rx_first_before[c]) * rx_ui_before[c];
    return rx_origin[c] + 4.0 * (k - rx_first[c]) * rx_ui[c];
  endfunction

  function automatic bit word_sent(int c, longint k);
    return k >= send_from[c] && (send_until[c] < 0 || k < send_until[c]);
  endfunction

  task automatic send_word(int c, longint k, logic [23:0] word, bit framed);
    realtime start;
    for (int ui = 0; ui < 4; ui++) begin
      start = word_time(c, k) + ui * word_ui(c, k);
      #(start - $realtime);
      rx_frame[c] = framed && ui == 0;
      rx_data[c] = word[23 - 6 * ui -: 6];
      #(start + word_ui(c, k) / 2.0 - $realtime);
      rx_fclk[c] = ~rx_fclk[c];
    end
  endtask

  for (genvar c = 0; c < CHAINS; c++) begin : g_rx
    initial begin
      longint k;
      bit framed;
      rx_data[c] = '0;
      k = 0;
      forever begin
        word_now[c] = k;
        framed = word_sent(c, k) && !drop[c][k % WORDS];
        if (word_sent(c, k) && drop[c][k % WORDS]) dropped[c]++;
        drop[c][k % WORDS] = 0;
        send_word(c, k, framed ? {k[11:0], 12'd0} : 24'($urandom), framed);
        k++;
      end
    end
  end

  // stream control: words from the next one on, or none after the next one
  task automatic stream_start(int c, longint from = -1);
    send_from[c] = from < 0 ? word_now[c] + 1 : from;
    send_until[c] = -1;
  endtask

  task automatic stream_pause(int c);
    send_until[c] = word_now[c] + 1;
  endtask

  // clk_core edges, the reference as the generator forms it, and the takes of each chain
  longint cycle = 0;
  realtime edge_time [CYCLES];
  longint produced [CYCLES];
  bit took [CHAINS][CYCLES];
  bit waited [CHAINS][CYCLES];
  int ref_value [SAMPLES];
  realtime ref_time [SAMPLES];
  longint ref_count = 0;
  bit counting = 0;

  // ref_waited of each chain, where the tree's chain has the pin (the make file defines
  // REF_WAITED then); a chain without it behaves as if the pin were low
  bit waited_inverted = $test$plusargs("waited_inverted");
  wire [CHAINS-1:0] ref_waited;

`ifdef REF_WAITED
  assign ref_waited = {dut.u_chain3.ref_waited, dut.u_chain2.ref_waited, dut.u_chain1.ref_waited, dut.u_chain0.ref_waited};
  localparam bit WAITED_PIN = 1;
`else
  assign ref_waited = '0;
  localparam bit WAITED_PIN = 0;
`endif

  function automatic realtime edge_at(longint x);
    return edge_time[cycle % CYCLES] + (x - cycle) * core_period;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    edge_time[cycle % CYCLES] = $realtime;
  end

  // Every sample is stored under its index from reset, with its instant: the phase of the
  // accumulator after the edge that found it, two edges before the strobe.
  always @(negedge clk_core) begin
    int x;
    x = int'(cycle % CYCLES);
    if (counting && dut.sample_strobe === 1'b1) begin
      ref_value[ref_count % SAMPLES] = int'($signed(dut.sample));
      ref_time[ref_count % SAMPLES] = edge_time[x] - (2.0 + dut.sample_phase / 768.0) * core_period;
      ref_count++;
      if (ref_count[9:0] !== dut.sample_count) fail($sformatf("sample count %0d, the bench counted %0d", dut.sample_count, ref_count));
    end
    produced[x] = ref_count;
    for (int c = 0; c < CHAINS; c++) begin
      took[c][x] = dut.ref_take[c] === 1'b1;
      waited[c][x] = (ref_waited[c] === 1'b1) ^ waited_inverted;
    end
    for (int c = 0; c < CHAINS && counting; c++) slot_step(c);
  end

  // Slots as the outputs show them. Each output names its word on I, and its Q is minus the
  // reference sample that its take presented (one weight of 64 on tap 0, Q half).
  typedef struct packed {
    longint slot;
    longint sample;
    longint index;
    int value;
    bit start;
    bit waited;
    bit late;
    bit [4:0] fits;
  } take_record;

  typedef struct packed {
    longint first;
    int length;
  } run_record;

  take_record records [CHAINS][$];
  run_record runs [CHAINS][$];
  longint cancelled [CHAINS][$];
  take_monitor monitor [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      monitor[c] = new();
      monitor[c].sees_waited = 1;
    end
  end

  bit origin_known [CHAINS] = '{default: 0};
  longint origin [CHAINS];
  int delay [CHAINS] = '{default: 64};
  bit live [CHAINS] = '{default: 0};
  bit start_due [CHAINS] = '{default: 0};
  int idle [CHAINS] = '{default: 0};
  longint idle_first [CHAINS];
  longint offset [CHAINS] = '{default: 0};
  longint last_sample [CHAINS] = '{default: -1};
  int outputs [CHAINS] = '{default: 0};
  int starts [CHAINS] = '{default: 0};

  // pairing judged at every output unless the run has opened a window for it. The output of a
  // take that moves on by a lost word late is paired with the reference sample one before its
  // own, and it alone may be.
  bit strict [CHAINS] = '{default: 1};
  int mispaired [CHAINS] = '{default: 0};
  int late_outputs [CHAINS] = '{default: 0};

  // claim latency of each chain, as an interval learned from its outputs
  bit calibrate [CHAINS] = '{default: 0};
  real latency_low [CHAINS] = '{default: -1.0e9};
  real latency_high [CHAINS] = '{default: 1.0e9};
  int calibrated [CHAINS] = '{default: 0};

  // a receive clock ppm faster than nominal from two words ahead on
  function automatic void set_rate(int c, real ppm);
    longint k;
    k = word_now[c] + 2;
    rx_origin_before[c] = rx_origin[c];
    rx_first_before[c] = rx_first[c];
    rx_ui_before[c] = rx_ui[c];
    rx_origin[c] = word_time(c, k);
    rx_first[c] = k;
    rx_ui[c] = RX_NOMINAL_NS / 2.0 / (1.0 + ppm * 1.0e-6);
    rx_ppm[c] = ppm;

    // part of the claim latency is counted in UIs, so the learned interval opens up again
    latency_low[c] -= 0.01;
    latency_high[c] += 0.01;
  endfunction

  function automatic string pairing_text(bit [4:0] fits);
    if (fits[3] && fits[1]) return "the reference one sample before or after its own";
    if (fits[3]) return "the reference one sample after its own";
    if (fits[1]) return "the reference one sample before its own";
    if (fits[4]) return "the reference two samples after its own";
    if (fits[0]) return "the reference two samples before its own";
    return "a reference not within two samples of its own";
  endfunction

  function automatic bit [4:0] fits_at(longint index, int value);
    bit [4:0] fits;
    longint q;
    for (int d = -2; d <= 2; d++) begin
      q = index + d;
      fits[d + 2] = q >= 0 && q < ref_count && q >= ref_count - SAMPLES && ref_value[q % SAMPLES] == value;
    end
    return fits;
  endfunction

  function automatic void close_idle(int c);
    run_record run;
    if (idle[c] == 0) return;
    run.first = idle_first[c];
    run.length = idle[c];
    runs[c].push_back(run);
    idle[c] = 0;
  endfunction

  function automatic void carried(int c, longint a, logic [15:0] oi, logic [15:0] oq);
    take_record entry;
    longint base;
    longint n;
    real phase;

    if (oi[3:0] != 0 || $isunknown({oi, oq})) begin
      fail($sformatf("chain %0d: output %h %h at slot %0d names no word", c, oi, oq, a));
      return;
    end
    base = word_now[c] - 1;
    n = base - ((base - longint'(oi[15:4])) & 4095);
    if (n <= last_sample[c]) fail($sformatf("chain %0d: word %0d output after word %0d", c, n, last_sample[c]));
    close_idle(c);

    // a start takes q_0 = P - D with P as staged at edge A - 4, which holds P after edge A - 5
    entry.start = start_due[c];
    if (start_due[c]) begin
      offset[c] = produced[(a - 5) % CYCLES] - delay[c] - n;
      start_due[c] = 0;
      starts[c]++;
    end
    entry.slot = a;
    entry.waited = waited[c][a % CYCLES];
    entry.late = monitor[c].late;
    entry.sample = n;
    entry.index = n + offset[c];
    entry.value = -int'($signed(oq));
    entry.fits = fits_at(entry.index, entry.value);
    records[c].push_back(entry);

    if (entry.late) late_outputs[c]++;
    if (!entry.fits[2] && strict[c] && !(entry.late && entry.fits[1])) begin
      mispaired[c]++;
      if (mispaired[c] <= 3) begin
        fail($sformatf("chain %0d: word %0d at slot %0d took %s (own index %0d)", c, n, a, pairing_text(entry.fits), entry.index));
      end
    end

    // the word is claimed at the first slot at least the latency after its UI0
    if (calibrate[c]) begin
      phase = edge_at(a) - word_time(c, n);
      if (phase - 4.0 * core_period > latency_low[c]) latency_low[c] = phase - 4.0 * core_period;
      if (phase < latency_high[c]) latency_high[c] = phase;
      calibrated[c]++;
      if (latency_low[c] >= latency_high[c]) begin
        fail($sformatf("chain %0d: claims follow no single latency (%0.3f to %0.3f ns)", c, latency_low[c], latency_high[c]));
        calibrate[c] = 0;
      end
    end

    last_sample[c] = n;
    outputs[c]++;
    live[c] = 1;
  endfunction

  function automatic void slot_step(int c);
    longint a;
    bit valid;
    bit stopped;
    a = cycle - OUT_EDGE;
    valid = out_valid[c] === 1'b1;
    if (!origin_known[c]) begin
      if (!valid) return;
      origin[c] = a;
      origin_known[c] = 1;
    end
    if ((a - origin[c]) % SLOT != 0) begin
      if (valid) fail($sformatf("chain %0d: output at slot %0d is off the slot grid", c, a));
      return;
    end

    if (valid || took[c][a % CYCLES]) monitor[c].take(waited[c][a % CYCLES]);
    else void'(monitor[c].empty(stopped));

    if (valid) begin
      if (!took[c][a % CYCLES]) fail($sformatf("chain %0d: output of slot %0d without a take", c, a));
      carried(c, a, out_i[c], out_q[c]);
    end else if (took[c][a % CYCLES]) begin
      // a claim that a reset cancelled took its reference
      close_idle(c);
      cancelled[c].push_back(a);
      live[c] = 1;
    end else if (live[c]) begin
      if (idle[c] == 0) idle_first[c] = a;
      idle[c]++;
      if (idle[c] == STOP_RUN) start_due[c] = 1;
    end
  endfunction

  // slot prediction from the claim latency: the slot that word k of chain c is claimed in
  function automatic longint claim_slot(int c, longint k, real latency);
    real t;
    longint slots;
    t = word_time(c, k) + latency - edge_at(origin[c]);
    slots = longint'($ceil(t / (SLOT * core_period)));
    return origin[c] + SLOT * slots;
  endfunction

  function automatic bit claim_certain(int c, longint k);
    return claim_slot(c, k, latency_low[c] + 0.001) == claim_slot(c, k, latency_high[c]);
  endfunction

  function automatic longint predicted_slot(int c, longint k);
    return claim_slot(c, k, (latency_low[c] + latency_high[c]) / 2.0);
  endfunction

  // the first word whose claim is due after slot a
  function automatic longint word_after(int c, longint a);
    longint k;
    k = rx_first[c] + longint'($floor((edge_at(a) - latency_high[c] - rx_origin[c]) / (4.0 * rx_ui[c]))) - 2;
    while (k > 0 && predicted_slot(c, k - 1) > a) k--;
    while (predicted_slot(c, k) <= a) k++;
    return k;
  endfunction

  // the first regular empty slot after slot a of a stream without gaps
  function automatic longint regular_after(int c, longint a);
    longint k;
    k = word_after(c, a);
    if (predicted_slot(c, k) > a + SLOT) return a + SLOT;
    while (predicted_slot(c, k + 1) == predicted_slot(c, k) + SLOT) k++;
    return predicted_slot(c, k) + SLOT;
  endfunction

  // a regular slot at least lead slots ahead whose predecessor lies one period before it,
  // and so does that one's (gaps is 1 or 2), with certain claims of every word around it
  function automatic longint aim_regular(int c, int lead, int gaps);
    longint r [3];
    longint k;
    bit good;
    r[0] = regular_after(c, cycle + SLOT * lead - SLOT * PERIOD_SLOTS * gaps);
    for (int tries = 0; tries < 200; tries++) begin
      r[1] = regular_after(c, r[0]);
      r[2] = gaps == 2 ? regular_after(c, r[1]) : r[1];
      good = r[1] - r[0] == SLOT * PERIOD_SLOTS && r[2] - r[1] == (gaps == 2 ? SLOT * PERIOD_SLOTS : 0)
             && r[2] > cycle + SLOT * lead;
      k = word_after(c, r[2] - SLOT * 24);
      for (int i = 0; i < 36 && good; i++) good = claim_certain(c, k + i);
      if (good) return r[2];
      r[0] = r[1];
    end
    fail($sformatf("chain %0d: no regular slot found to aim at", c));
    return -1;
  endfunction

  // the words that a stream without gaps would have claimed in slots from .. to (inclusive)
  task automatic drop_claimed(int c, longint from, longint to, output int count);
    longint k;
    k = word_after(c, from - SLOT);
    count = 0;
    while (predicted_slot(c, k) <= to) begin
      if (k <= word_now[c] + 1) fail($sformatf("chain %0d: word %0d aimed at too late", c, k));
      drop[c][k % WORDS] = 1;
      count++;
      k++;
    end
  endtask

  // count words from the one that a stream without gaps would claim at slot from
  task automatic drop_words(int c, longint from, int count, output longint first);
    first = word_after(c, from - SLOT);
    for (longint k = first; k < first + count; k++) begin
      if (k <= word_now[c] + 1) fail($sformatf("chain %0d: word %0d aimed at too late", c, k));
      drop[c][k % WORDS] = 1;
    end
  endtask

  // register access, one transfer at a time for chains run side by side
  bit reg_busy = 0;

  task automatic reg_write(int addr, logic [31:0] value);
    while (reg_busy) @(negedge cfg_clk);
    reg_busy = 1;
    master.write(12'(addr), value);
    reg_busy = 0;
  endtask

  task automatic reg_read(int addr, output logic [31:0] value);
    while (reg_busy) @(negedge cfg_clk);
    reg_busy = 1;
    master.read(12'(addr), value);
    reg_busy = 0;
  endtask

  task automatic reg_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, value, addr, expected));
  endtask

  task automatic read_count(logic [11:0] addr, output int count);
    logic [31:0] value;
    reg_read(addr, value);
    count = int'(value[15:0]);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_slot(longint a);
    while (cycle < a) @(posedge clk_core);
  endtask

  task automatic wait_outputs(int c, int count);
    realtime limit;
    limit = $realtime + 20_000.0;
    while (outputs[c] < count && $realtime < limit) wait_core(16);
    if (outputs[c] < count) fail($sformatf("chain %0d: %0d outputs, %0d expected", c, outputs[c], count));
  endtask

  // chain control; the first output may come before the acknowledge of an enable
  task automatic set_enable(int c, bit enable);
    if (enable) begin
      start_due[c] = 1;
      reg_write(ctrl_address(c), ctrl_word(1, 0, 0, 0));
    end else begin
      reg_write(ctrl_address(c), ctrl_word(0, 0, 0, 0));
      wait_core(4 * SLOT + OUT_EDGE);
      close_idle(c);
      live[c] = 0;
      start_due[c] = 0;
    end
  endtask

  task automatic set_delay(int c, int value);
    reg_write(delay_address(c), value);
    delay[c] = value;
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

  // reset, then every chain cleared with the reference on Q, enabled and receiving
  task automatic bring_up(int delay_step);
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = '0;
    wait_core(6);
    $asserton;
    #(RESET_NS + 2.0);
    cfg_rst_n = 1;
    #0.9;
    rx_rst_n = '1;
    #1.3;
    core_rst_n = 1;
    wait_core(3);
    counting = 1;
    for (int c = 0; c < CHAINS; c++) begin
      clear_weights(c);
      reg_write(weight_address(c, TAPS, 0, 0, 1), 32'd64 << 16);
      set_delay(c, 64 + delay_step * c);
    end
    while (ref_count < 64 + delay_step * CHAINS + 100) wait_core(16);
    for (int c = 0; c < CHAINS; c++) begin
      set_enable(c, 1);
      calibrate[c] = 1;
      stream_start(c);
    end
    for (int c = 0; c < CHAINS; c++) wait_outputs(c, 300);
  endtask

  // words lost and claims cancelled between the outputs around slots from .. to
  task automatic missing_words(int c, longint from, longint to, output int missing, output int claims);
    take_record earlier;
    take_record later;
    bit found;
    earlier = '0;
    later = '0;
    found = 0;
    for (int i = 0; i < records[c].size(); i++) begin
      if (records[c][i].slot < from) earlier = records[c][i];
      else if (records[c][i].slot > to && !found) begin
        later = records[c][i];
        found = 1;
      end
    end
    claims = 0;
    for (int i = 0; i < cancelled[c].size(); i++) if (cancelled[c][i] > earlier.slot && cancelled[c][i] < later.slot) claims++;
    missing = found ? int'(later.sample - earlier.sample - 1) : -1;
  endtask

  // the run of empty slots that starts within the slots from .. to
  function automatic int run_at(int c, longint from, longint to, output run_record found);
    int count;
    count = 0;
    for (int i = 0; i < runs[c].size(); i++) begin
      if (runs[c][i].first >= from && runs[c][i].first <= to) begin
        if (count == 0) found = runs[c][i];
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_count(string what, int c, int got, int expected);
    if (got != expected) fail($sformatf("chain %0d: %s %0d, expected %0d", c, what, got, expected));
  endtask

  task automatic expect_slips(int slips [CHAINS], string what);
    int now;
    for (int c = 0; c < CHAINS; c++) begin
      read_count(slips_address(c), now);
      if (now != slips[c]) fail($sformatf("chain %0d: SLIPS %0d %s, was %0d", c, now, what, slips[c]));
    end
  endtask

  task automatic read_slips(output int slips [CHAINS]);
    for (int c = 0; c < CHAINS; c++) read_count(slips_address(c), slips[c]);
  endtask

  task automatic pairing_summary();
    int right;
    for (int c = 0; c < CHAINS; c++) begin
      right = 0;
      for (int i = 0; i < records[c].size(); i++) right += records[c][i].fits[2];
      $display("chain %0d: %0d outputs, %0d with their own reference, %0d mispaired, %0d moved on late, %0d starts, %0d words dropped",
               c, records[c].size(), right, mispaired[c], late_outputs[c], starts[c], dropped[c]);
    end
  endtask

  // runs

  // 13 words lost just before a regular slot R whose two predecessors came 59 slots apart, so
  // that slots R - 13 to R are empty and R is the regular one among them
  task automatic test_run_hold();
    int c;
    int count;
    int lost_before;
    int lost_after;
    int slips [CHAINS];
    longint regular;
    longint next_regular;
    run_record run;
    c = 0;
    bring_up(0);
    read_slips(slips);
    read_count(lost_address(c), lost_before);
    regular = aim_regular(c, 60, 2);
    drop_claimed(c, regular - SLOT * 13, regular - SLOT, count);
    $display("chain %0d: %0d words dropped before regular slot %0d", c, count, regular);
    expect_count("words aimed before the regular slot", c, count, 13);
    wait_slot(regular + SLOT * (2 * PERIOD_SLOTS + 20) + OUT_EDGE);
    read_count(lost_address(c), lost_after);

    if (run_at(c, regular - SLOT * 20, regular, run) != 1) begin
      fail($sformatf("chain %0d: no single run of empty slots before slot %0d", c, regular));
    end else begin
      $display("chain %0d: empty slots %0d to %0d (%0d), regular slot %0d", c, run.first, run.first + SLOT * (run.length - 1),
               run.length, regular);
      if (run.first != regular - SLOT * 13 || run.length != 14) fail($sformatf("chain %0d: aim missed", c));
    end
    next_regular = regular_after(c, regular);
    if (run_at(c, regular + SLOT, next_regular, run) != 1 || run.first != next_regular || run.length != 1) begin
      fail($sformatf("chain %0d: the next regular slot %0d is not a lone empty slot", c, next_regular));
    end
    $display("chain %0d: LOST %0d to %0d", c, lost_before, lost_after);
    $display("FIGURE lost_words %0d", lost_after - lost_before);
    expect_count("LOST rose by", c, lost_after - lost_before, 13);
    expect_slips(slips, "across the lost words");
  endtask

  // A receive reset of 32 ns, started a few slots before chain 1's next regular slot, so that
  // the words it loses leave a run of empty slots around that slot. LOST must count exactly
  // the words that left an empty slot, and the pairing must hold.
  task automatic test_receive_reset();
    int c;
    int leads [6] = '{10, 11, 12, 10, 11, 12};
    int held;
    bit holds;
    int missing;
    int claims;
    int lost_before;
    int lost_after;
    int slips [CHAINS];
    longint regular;
    run_record run;
    c = 1;
    bring_up(40);
    read_slips(slips);
    held = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      read_count(lost_address(c), lost_before);
      regular = regular_after(c, cycle + SLOT * (leads[attempt] + 30));
      calibrate[c] = 0;
      wait_slot(regular - SLOT * leads[attempt]);
      #(0.3 * core_period);
      rx_rst_n[c] = 0;
      #(RESET_NS);
      rx_rst_n[c] = 1;
      wait_slot(regular + SLOT * 100);
      read_count(lost_address(c), lost_after);

      if (run_at(c, regular - SLOT * (leads[attempt] + 4), regular + SLOT * 20, run) != 1) begin
        fail($sformatf("chain %0d: no single run of empty slots around the receive reset before slot %0d", c, regular));
        continue;
      end
      missing_words(c, run.first, run.first + SLOT * (run.length - 1), missing, claims);
      $display("chain %0d: reset %0d slots before regular slot %0d: %0d empty slots from slot %0d, %0d words missing, %0d claims cancelled, LOST +%0d",
               c, leads[attempt], regular, run.length, run.first, missing, claims, lost_after - lost_before);
      if (run.length >= STOP_RUN) fail($sformatf("chain %0d: the receive reset stopped the chain", c));
      holds = run.first <= regular && regular < run.first + SLOT * run.length;
      if (holds && regular != run.first) held++;
      if (run.length - (missing - claims) != holds) begin
        fail($sformatf("chain %0d: %0d empty slots for %0d lost words", c, run.length, missing - claims));
      end
      expect_count("LOST rose by", c, lost_after - lost_before, missing - claims);
    end
    $display("chain %0d: %0d of 6 receive resets left a run holding the regular slot after its first slot", c, held);
    $display("FIGURE held_runs %0d", held);
    if (held < 3) fail($sformatf("chain %0d: only %0d receive resets left a run holding the regular slot", c, held));
    expect_slips(slips, "across the receive resets");
  endtask

  // The reference instant of each chain against its own words: the mean of the instant of the
  // paired reference sample less the word's UI0 over the outputs in the slots from .. to.
  function automatic real instant_lead(int c, longint from, longint to, output int count);
    real sum;
    sum = 0.0;
    count = 0;
    for (int i = 0; i < records[c].size(); i++) begin
      if (records[c][i].slot >= from && records[c][i].slot <= to) begin
        sum += ref_time[records[c][i].index % SAMPLES] - word_time(c, records[c][i].sample);
        count++;
      end
    end
    return count == 0 ? 0.0 : sum / count;
  endfunction

  // the offset of chain c, taken again from the values of its outputs since slot from
  task automatic realign(int c, longint from);
    int hits [5];
    int total;
    int best;
    foreach (hits[d]) hits[d] = 0;
    total = 0;
    for (int i = 0; i < records[c].size(); i++) begin
      if (records[c][i].slot >= from) begin
        for (int d = 0; d < 5; d++) hits[d] += records[c][i].fits[d];
        total++;
      end
    end
    best = 2;
    for (int d = 0; d < 5; d++) if (hits[d] > hits[best]) best = d;
    if (total < 32 || hits[best] != total) begin
      fail($sformatf("chain %0d: no single pairing over %0d outputs after lock", c, total));
    end else if (best != 2) begin
      $display("chain %0d: pairing moved by %0d before lock", c, best - 2);
    end
    offset[c] += best - 2;
    strict[c] = 1;
  endtask

  // The source, chain 0, loses runs of 12 words just before a regular slot while the loop is
  // locked at kp 0, ki 3. The other chains' reference instants must stay where they were.
  task automatic test_source();
    int count;
    int lost_before;
    int lost_after;
    int slips [CHAINS];
    int samples;
    real instant_before [CHAINS];
    real instant_after [CHAINS];
    real shift;
    real moved;
    realtime start;
    logic [31:0] value;
    longint regular;
    longint mark;
    run_record run;
    bring_up(40);
    for (int c = 0; c < CHAINS; c++) strict[c] = 0;
    reg_write(steer_address(), steer_word(1, FAST_KP, FAST_KI));
    start = $realtime;
    do begin
      #500.0;
      reg_read(loop_address(), value);
    end while (value[4] !== 1'b1 && $realtime - start < 60_000.0);
    if (value !== loop_word(0, 1, 0, 1)) begin
      fail($sformatf("LOOP %h, no lock on chain 0 within %0.0f ns", value, $realtime - start));
      return;
    end
    $display("lock on chain 0 %0.1f us after STEER was written", ($realtime - start) / 1000.0);
    mark = cycle;
    wait_core(2000);
    for (int c = 0; c < CHAINS; c++) realign(c, mark);
    read_slips(slips);
    read_count(lost_address(0), lost_before);
    mark = cycle;
    wait_core(2000);
    for (int c = 1; c < CHAINS; c++) instant_before[c] = instant_lead(c, mark, cycle, samples);

    for (int round = 0; round < 3; round++) begin
      regular = aim_regular(0, 40, 1);
      drop_claimed(0, regular - SLOT * 12, regular - SLOT, count);
      expect_count("words aimed before the regular slot", 0, count, 12);
      wait_slot(regular + SLOT * 40);
      if (run_at(0, regular - SLOT * 20, regular, run) != 1 || run.first != regular - SLOT * 12 || run.length != 13) begin
        fail($sformatf("chain 0: aim missed at regular slot %0d", regular));
      end
      wait_core(1500);
    end
    wait_core(6000);
    mark = cycle;
    wait_core(2000);
    read_count(lost_address(0), lost_after);
    $display("chain 0: LOST %0d to %0d over three runs of 12 lost words", lost_before, lost_after);
    expect_count("LOST rose by", 0, lost_after - lost_before, 36);
    moved = 0.0;
    for (int c = 1; c < CHAINS; c++) begin
      instant_after[c] = instant_lead(c, mark, cycle, samples);
      shift = instant_after[c] - instant_before[c];
      $display("chain %0d: reference instant %0.3f ns from its words before the lost words, %0.3f ns after (%0d outputs)",
               c, instant_before[c], instant_after[c], samples);
      if (shift > moved || -shift > moved) moved = shift > 0.0 ? shift : -shift;
      if (shift > INSTANT_TOLERANCE_NS || shift < -INSTANT_TOLERANCE_NS) begin
        fail($sformatf("chain %0d: reference instant moved by %0.3f ns against its own words", c, shift));
      end
    end
    $display("FIGURE instant_move_ns %0.3f", moved);
    reg_read(loop_address(), value);
    if (value[3:0] !== loop_word(0, 1, 0, 0)) fail($sformatf("LOOP %h after the lost words, chain 0 no longer steered", value));
    expect_slips(slips, "across the source's lost words");
  endtask

  // 17 words missing from slot R - 14 on, with regular slot R among them, so that the chain
  // stops at R + 1 and the next word restarts it at R + 4. The word after that (slot R + 5) is
  // lost within 31 slots of the last take, so the reference is kept.
  task automatic test_restart();
    int c;
    int count;
    int lost_before;
    int lost_after;
    int slips [CHAINS];
    int first_starts;
    longint regular;
    run_record run;
    c = 1;
    bring_up(40);
    read_slips(slips);
    for (int attempt = 0; attempt < 2; attempt++) begin
      read_count(lost_address(c), lost_before);
      first_starts = starts[c];
      regular = aim_regular(c, 60, 1);
      drop_claimed(c, regular - SLOT * 14, regular - SLOT, count);
      expect_count("words aimed before the regular slot", c, count, 14);
      drop_claimed(c, regular + SLOT, regular + SLOT * 3, count);
      expect_count("words aimed after the regular slot", c, count, 3);
      drop_claimed(c, regular + SLOT * 5, regular + SLOT * 5, count);
      expect_count("words aimed after the restart", c, count, 1);
      wait_slot(regular + SLOT * (2 * PERIOD_SLOTS + 20) + OUT_EDGE);
      read_count(lost_address(c), lost_after);

      if (run_at(c, regular - SLOT * 20, regular, run) != 1 || run.first != regular - SLOT * 14 || run.length != 18) begin
        fail($sformatf("chain %0d: aim missed, no run of 18 empty slots from slot %0d", c, regular - SLOT * 14));
      end
      if (run_at(c, regular + SLOT * 5, regular + SLOT * 5, run) != 1 || run.length != 1) begin
        fail($sformatf("chain %0d: slot %0d not a lone empty slot", c, regular + SLOT * 5));
      end
      if (starts[c] != first_starts + 1) fail($sformatf("chain %0d: %0d restarts, one expected", c, starts[c] - first_starts));
      for (int i = 0; i < records[c].size(); i++) begin
        if (records[c][i].start && records[c][i].slot > regular && records[c][i].slot != regular + SLOT * 4) begin
          fail($sformatf("chain %0d: restart at slot %0d, expected slot %0d", c, records[c][i].slot, regular + SLOT * 4));
        end
      end

      // the stopped run counts its 16 empty slots less the regular one, and R + 5 one more
      $display("chain %0d: stop and restart around regular slot %0d, LOST %0d to %0d", c, regular, lost_before, lost_after);
      expect_count("LOST rose by", c, lost_after - lost_before, 16);
    end
    expect_slips(slips, "across the restarts");
  endtask

  // Chain 2 is enabled while its stream pauses, and the stream starts again three slots after
  // a regular slot. A word is lost right after the start, and in a second round 20 slots after
  // it. The index may move late, but at the next regular slot at the latest, within 58 slots
  // of the start.
  task automatic test_enable();
    int c;
    int positions [2] = '{1, 20};
    int lost_before;
    int lost_after;
    int slips [CHAINS];
    int behind;
    int late;
    longint regular;
    longint next_regular;
    longint first;
    longint start_slot;
    longint last_behind;
    longint correction;
    take_record entry;
    run_record run;
    c = 2;
    bring_up(40);
    read_slips(slips);
    for (int round = 0; round < 2; round++) begin
      set_enable(c, 0);
      stream_pause(c);
      wait_core(200);
      read_count(lost_address(c), lost_before);
      strict[c] = 0;
      set_enable(c, 1);

      // the stream starts with the word claimed three slots after a regular slot
      regular = regular_after(c, cycle + SLOT * 60);
      first = word_after(c, regular + SLOT * 2);
      start_slot = predicted_slot(c, first);
      next_regular = regular_after(c, start_slot);
      drop[c][(first + positions[round]) % WORDS] = 1;
      stream_start(c, first);
      wait_slot(next_regular + SLOT * (PERIOD_SLOTS + 20) + OUT_EDGE);
      read_count(lost_address(c), lost_after);

      if (next_regular - start_slot < SLOT * 53 || next_regular - start_slot > SLOT * LATE_LIMIT) begin
        fail($sformatf("chain %0d: aim missed, regular slot %0d slots after the start", c, (next_regular - start_slot) / SLOT));
      end
      if (run_at(c, start_slot, start_slot + SLOT * positions[round], run) != 1 || run.first != start_slot + SLOT * positions[round]
          || run.length != 1) begin
        fail($sformatf("chain %0d: slot %0d not a lone empty slot", c, start_slot + SLOT * positions[round]));
      end
      if (run_at(c, next_regular - SLOT, next_regular, run) != 1 || run.first != next_regular || run.length != 1) begin
        fail($sformatf("chain %0d: regular slot %0d not a lone empty slot", c, next_regular));
      end

      behind = 0;
      late = 0;
      last_behind = -1;
      for (int i = 0; i < records[c].size(); i++) begin
        entry = records[c][i];
        if (entry.slot < start_slot) continue;
        if (entry.slot == start_slot && (!entry.start || entry.sample != first)) begin
          fail($sformatf("chain %0d: slot %0d did not start with word %0d", c, start_slot, first));
        end
        if (entry.fits[2]) continue;
        if (!entry.fits[1]) begin
          fail($sformatf("chain %0d: word %0d at slot %0d took %s", c, entry.sample, entry.slot, pairing_text(entry.fits)));
        end else begin
          behind++;
          last_behind = entry.slot;
        end
      end

      // the index moves at the first empty slot after the last output one sample behind
      correction = start_slot;
      if (last_behind >= 0) begin
        correction = -1;
        for (int i = 0; i < runs[c].size() && correction < 0; i++) if (runs[c][i].first > last_behind) correction = runs[c][i].first;
      end
      late = correction < 0 ? -1 : int'((correction - start_slot) / SLOT);
      $display("chain %0d: start at slot %0d, word lost %0d slots later, regular slot %0d slots after the start; %0d outputs one sample behind, %s",
               c, start_slot, positions[round], (next_regular - start_slot) / SLOT, behind,
               correction < 0 ? "the index did not move" : $sformatf("the index moved %0d slots after the start", late));
      $display("FIGURE late_slots_%0d %0d", positions[round], late);
      if (correction < 0) begin
        fail($sformatf("chain %0d: outputs one sample behind up to %0d slots after the start", c, (last_behind - start_slot) / SLOT));
      end else if (late > LATE_LIMIT || correction > next_regular) begin
        fail($sformatf("chain %0d: the index moved %0d slots after the start, after the regular slot or later than %0d", c, late,
                       LATE_LIMIT));
      end
      expect_count("LOST rose by", c, lost_after - lost_before, 1);
      strict[c] = 1;
    end
    expect_slips(slips, "across the enables");
  endtask

  // Chain 0 is disabled, its DELAY written to 784 and the chain enabled again while chains
  // 1 to 3 keep taking. No assertion of the design may fail.
  task automatic test_delay_write();
    int earlier [CHAINS];
    logic [31:0] value;
    bring_up(0);
    while (ref_count < 1100) wait_core(64);
    for (int c = 0; c < CHAINS; c++) earlier[c] = outputs[c];
    set_enable(0, 0);
    set_delay(0, DELAY_WRITTEN);
    set_enable(0, 1);
    wait_core(3000);
    reg_expect(delay_address(0), DELAY_WRITTEN, "DELAY of chain 0");
    reg_read(status_address(0), value);
    if (value[1] !== 1'b0) fail($sformatf("chain 0: STATUS %h, access error after the DELAY write", value));
    for (int c = 1; c < CHAINS; c++) begin
      $display("chain %0d: %0d outputs across the DELAY write of chain 0", c, outputs[c] - earlier[c]);
      if (outputs[c] - earlier[c] < 700) fail($sformatf("chain %0d: %0d outputs across the DELAY write", c, outputs[c] - earlier[c]));
    end
    if (starts[0] != 2) fail($sformatf("chain 0: %0d starts, two expected", starts[0]));
  endtask

  // starts without a reference

  int rates_ppm [5] = '{-200, -50, 0, 50, 200};
  int series_starts [CHAINS] = '{default: 0};
  int series_waited [CHAINS] = '{default: 0};
  int series_dropped [CHAINS] = '{default: 0};
  int series_behind [CHAINS] = '{default: 0};
  int series_span [CHAINS] = '{default: -1};
  int waited_least [CHAINS] = '{default: 1000};
  int waited_greatest [CHAINS] = '{default: -1};
  int plain_least [CHAINS] = '{default: 1000};
  int plain_greatest [CHAINS] = '{default: -1};

  function automatic longint later_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic string choose(bit which, string chosen, string other);
    return which ? chosen : other;
  endfunction

  // Chain c loses its reference: disabled with its stream paused, or stopped by a pause of its
  // stream. Returns the earliest slot that a start may be aimed at, 40 slots after the last
  // take for a stop, since the reference is kept for 31 slots.
  task automatic drop_reference(int c, bit by_disable, output longint earliest);
    realtime limit;
    if (by_disable) begin
      set_enable(c, 0);
      stream_pause(c);
      wait_core(100);
      monitor[c].reset();
      earliest = cycle;
    end else begin
      stream_pause(c);
      limit = $realtime + 1_000.0;
      while (!start_due[c] && $realtime < limit) wait_core(SLOT);
      if (!start_due[c]) fail($sformatf("chain %0d: no stop after its stream paused", c));
      earliest = records[c][$].slot + SLOT * 40;
    end
  endtask

  // A start with word first, judged from the words that the bench dropped. An output may take
  // the reference one sample before its own only after a lost word, until the next run of
  // empty slots that holds more slots than dropped words, and for at most CORRECTION_LIMIT
  // slots after the last lost word ahead of the first such output. Returns the start's slot
  // and take, the outputs one sample behind, their greatest span from that lost word and the
  // distance of the first empty slot that no dropped word explains (-1 when it was not found
  // or shared a run with lost words).
  task automatic judge_start(int c, longint first, int horizon, output longint start_slot, output bit start_waited,
                             output int behind, output int span, output int regular);
    int i;
    int empties;
    int missing;
    int mistakes;
    longint last_slot;
    longint last_lost;
    longint behind_from;
    take_record previous;
    take_record entry;
    behind = 0;
    span = -1;
    regular = -1;
    start_slot = -1;
    start_waited = 0;
    mistakes = 0;

    i = records[c].size() - 1;
    while (i >= 0 && records[c][i].sample > first) i--;
    if (i < 0 || records[c][i].sample != first || !records[c][i].start) begin
      fail($sformatf("chain %0d: no start with word %0d", c, first));
      return;
    end
    previous = records[c][i];
    start_slot = previous.slot;
    start_waited = previous.waited;
    last_slot = start_slot + SLOT * horizon;
    if (!previous.fits[2]) fail($sformatf("chain %0d: start word %0d at slot %0d took %s", c, first, start_slot, pairing_text(previous.fits)));

    last_lost = -1;
    behind_from = -1;
    for (i = i + 1; i < records[c].size() && records[c][i].slot <= last_slot; i++) begin
      entry = records[c][i];
      empties = int'((entry.slot - previous.slot) / SLOT) - 1;
      missing = int'(entry.sample - previous.sample) - 1;
      if (missing > empties) begin
        fail($sformatf("chain %0d: %0d words missing in %0d empty slots before slot %0d", c, missing, empties, entry.slot));
      end else if (empties > missing) begin
        if (regular == -1) regular = missing == 0 ? int'((previous.slot - start_slot) / SLOT) + 1 : -2;
        last_lost = -1;
        behind_from = -1;
      end else if (missing > 0) begin
        last_lost = previous.slot + SLOT;
      end

      if (!entry.fits[2]) begin
        if (behind_from < 0) behind_from = last_lost;
        if (entry.fits[1] && behind_from >= 0 && entry.slot - behind_from <= SLOT * CORRECTION_LIMIT) begin
          behind++;
          if ((entry.slot - behind_from) / SLOT > span) span = int'((entry.slot - behind_from) / SLOT);
        end else begin
          mistakes++;
          if (mistakes <= 2) begin
            fail($sformatf("chain %0d: word %0d at slot %0d, %0d slots after the start, took %s%s", c, entry.sample, entry.slot,
                           (entry.slot - start_slot) / SLOT, pairing_text(entry.fits),
                           behind_from < 0 ? "" : $sformatf(" %0d slots after a lost word", (entry.slot - behind_from) / SLOT)));
          end
        end
      end
      previous = entry;
    end
    if (previous.slot < last_slot - SLOT * 4) fail($sformatf("chain %0d: outputs end at slot %0d, before slot %0d", c, previous.slot, last_slot));
    if (mistakes > 2) fail($sformatf("chain %0d: %0d outputs mispaired after the start at slot %0d", c, mistakes, start_slot));
    if (regular == -2) regular = -1;
  endtask

  // a regular slot at or after slot from whose successor comes spacing slots later, with certain
  // claims of the words around both
  function automatic longint aim_spacing(int c, longint from, int spacing);
    longint r [2];
    longint k;
    bit good;
    r[0] = regular_after(c, from - SLOT);
    for (int tries = 0; tries < 400; tries++) begin
      r[1] = regular_after(c, r[0]);
      good = r[1] - r[0] == SLOT * spacing;
      for (int s = 0; s < 2 && good; s++) begin
        k = word_after(c, r[s] - SLOT * 4);
        for (int i = 0; i < 8 && good; i++) good = claim_certain(c, k + i);
      end
      if (good) return r[0];
      r[0] = r[1];
    end
    fail($sformatf("chain %0d: no regular slot followed by another %0d slots later", c, spacing));
    return -1;
  endfunction

  // Chain 2 at +50 ppm, where regular slots come 59 and 60 slots apart, starts without a
  // reference one slot after a regular slot whose successor comes 60 slots later, so that its
  // start word waited, and the word after the start word is lost. The lost word's slot and the
  // next regular slot are then 58 slots apart. Twice after an enable, twice after a stop.
  task automatic test_start_wait();
    int c;
    int lost_before;
    int lost_after;
    int counted_before;
    int slips [CHAINS];
    int behind;
    int span;
    int distance;
    int behind_total;
    int waited_total;
    bit by_disable;
    bit start_waited;
    longint earliest;
    longint regular;
    longint next_regular;
    longint first;
    longint start_slot;
    run_record run;
    c = 2;
    set_rate(c, 50.0);
    bring_up(40);

    // the word after a regular slot that its successor follows 60 slots later is claimed
    // within 0.01 ns of its slot edge, so the claim latency must be known closer than that
    while (latency_high[c] - latency_low[c] > 0.004 && cycle < 60_000) wait_core(1000);
    for (int i = 0; i < CHAINS; i++) strict[i] = i != c;
    read_slips(slips);
    behind_total = 0;
    waited_total = 0;
    for (int part = 0; part < 4; part++) begin
      by_disable = part % 2 == 0;
      drop_reference(c, by_disable, earliest);
      read_count(lost_address(c), lost_before);
      counted_before = monitor[c].lost;
      if (by_disable) set_enable(c, 1);

      regular = aim_spacing(c, later_of(earliest, cycle + SLOT * 24), PERIOD_SLOTS + 1);
      if (regular < 0) return;
      first = word_after(c, regular);
      next_regular = regular_after(c, regular);
      drop[c][(first + 1) % WORDS] = 1;
      stream_start(c, first);
      wait_slot(regular + SLOT * (PERIOD_SLOTS + CORRECTION_LIMIT + SETTLED_SLOTS + 8) + OUT_EDGE);
      read_count(lost_address(c), lost_after);

      judge_start(c, first, PERIOD_SLOTS + CORRECTION_LIMIT + SETTLED_SLOTS, start_slot, start_waited, behind, span, distance);
      $display("chain %0d: start after %s at slot %0d, one slot after regular slot %0d, next regular slot %0d slots later, start word %s; %0d outputs one sample behind, first regular slot %0d slots after the start, LOST +%0d",
               c, choose(by_disable, "an enable", "a stop"), start_slot, regular, (next_regular - regular) / SLOT,
               choose(start_waited, "waited", "did not wait"), behind, distance, lost_after - lost_before);
      if (start_slot != regular + SLOT) fail($sformatf("chain %0d: aim missed, start at slot %0d", c, start_slot));
      if (run_at(c, regular + SLOT * 2, regular + SLOT * 2, run) != 1 || run.length != 1) begin
        fail($sformatf("chain %0d: slot %0d not a lone empty slot", c, regular + SLOT * 2));
      end
      if (distance != PERIOD_SLOTS) fail($sformatf("chain %0d: first regular slot %0d slots after the start, %0d aimed at", c, distance, PERIOD_SLOTS));
      if (WAITED_PIN && !start_waited) fail($sformatf("chain %0d: start word at slot %0d did not wait", c, start_slot));
      if (behind > 0) fail($sformatf("chain %0d: %0d outputs one sample behind after a start that waited", c, behind));
      expect_count("LOST rose by", c, lost_after - lost_before, 1);
      expect_count("take monitor counted", c, monitor[c].lost - counted_before, 1);
      behind_total += behind;
      waited_total += start_waited;
    end
    if (!WAITED_PIN) $display("no ref_waited pin in this tree, every start read as one that did not wait");
    $display("FIGURE waited_starts %0d", waited_total);
    $display("FIGURE behind_outputs %0d", behind_total);
    expect_slips(slips, "across the starts");
  endtask

  // starts of chain c at random slots, alternating between an enable and a stop, each followed
  // by lost words at random places within its first 60 slots when lost is set
  task automatic start_series(int c, int count, bit change_rate, int lost_most);
    int lost_before;
    int lost_after;
    int counted_before;
    int drops;
    int offsets [$];
    int offset_slot;
    bit fresh;
    int behind;
    int span;
    int distance;
    bit start_waited;
    longint earliest;
    longint first;
    longint start_slot;
    int horizon;
    horizon = lost_most > 0 ? 60 + CORRECTION_LIMIT + SETTLED_SLOTS : 2 * PERIOD_SLOTS;
    for (int n = 0; n < count; n++) begin
      drop_reference(c, n % 2 == 0, earliest);
      if (change_rate) set_rate(c, rates_ppm[(n / 2 + c) % 5]);
      read_count(lost_address(c), lost_before);
      counted_before = monitor[c].lost;
      if (n % 2 == 0) set_enable(c, 1);

      first = word_after(c, later_of(earliest, cycle + SLOT * 24)) + $urandom_range(0, PERIOD_SLOTS - 1);
      drops = lost_most > 0 ? $urandom_range(1, lost_most) : 0;
      offsets.delete();
      while (offsets.size() < drops) begin
        offset_slot = $urandom_range(1, 58);
        fresh = 1;
        foreach (offsets[i]) fresh &= offsets[i] != offset_slot;
        if (fresh) offsets.push_back(offset_slot);
      end
      foreach (offsets[i]) drop[c][(first + offsets[i]) % WORDS] = 1;
      stream_start(c, first);
      wait_slot(predicted_slot(c, first) + SLOT * (horizon + 8) + OUT_EDGE);
      read_count(lost_address(c), lost_after);

      judge_start(c, first, horizon, start_slot, start_waited, behind, span, distance);
      if (verbose || lost_after - lost_before != drops) begin
        $display("chain %0d: start %0d at %0d ppm after %s at slot %0d, %s, words %p lost, first regular slot %0d slots after it, %0d outputs behind, LOST +%0d",
                 c, n, int'(rx_ppm[c]), choose(n % 2 == 0, "an enable", "a stop"), start_slot, choose(start_waited, "waited", "did not wait"),
                 offsets, distance, behind, lost_after - lost_before);
      end
      expect_count("LOST rose by", c, lost_after - lost_before, drops);
      expect_count("take monitor counted", c, monitor[c].lost - counted_before, drops);
      series_starts[c]++;
      series_waited[c] += start_waited;
      series_dropped[c] += drops;
      series_behind[c] += behind;
      if (span > series_span[c]) series_span[c] = span;

      // the premise of the rule, when no word was lost ahead of the first regular slot
      if (lost_most == 0) begin
        if (distance < 0) begin
          fail($sformatf("chain %0d: no regular slot within %0d slots of the start at slot %0d", c, horizon, start_slot));
        end else if (start_waited) begin
          if (distance < waited_least[c]) waited_least[c] = distance;
          if (distance > waited_greatest[c]) waited_greatest[c] = distance;
          if (distance < WAITED_LEAST) begin
            fail($sformatf("chain %0d: regular slot %0d slots after a start that waited, at %0d ppm", c, distance, int'(rx_ppm[c])));
          end
        end else begin
          if (distance < plain_least[c]) plain_least[c] = distance;
          if (distance > plain_greatest[c]) plain_greatest[c] = distance;
          if (distance > PLAIN_GREATEST) begin
            fail($sformatf("chain %0d: regular slot %0d slots after a start that did not wait, at %0d ppm", c, distance, int'(rx_ppm[c])));
          end
        end
      end
    end
  endtask

  function automatic int sum_of(int values [CHAINS]);
    int total;
    total = 0;
    foreach (values[c]) total += values[c];
    return total;
  endfunction

  // Every chain starts 45 times without a reference at random slots, at -200, -50, 0, +50 and
  // +200 ppm in turn, each start followed by one to three lost words within its first 60 slots.
  task automatic test_start_lost();
    int slips [CHAINS];
    int span;
    bring_up(40);
    for (int c = 0; c < CHAINS; c++) strict[c] = 0;
    read_slips(slips);
    fork
      start_series(0, 45, 1, 3);
      start_series(1, 45, 1, 3);
      start_series(2, 45, 1, 3);
      start_series(3, 45, 1, 3);
    join
    span = -1;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d starts, %0d of them waited, %0d words lost, %0d outputs one sample behind, for at most %0d slots",
               c, series_starts[c], series_waited[c], series_dropped[c], series_behind[c], series_span[c]);
      if (series_span[c] > span) span = series_span[c];
    end
    $display("FIGURE starts %0d", sum_of(series_starts));
    $display("FIGURE waited_starts %0d", sum_of(series_waited));
    $display("FIGURE lost_words %0d", sum_of(series_dropped));
    $display("FIGURE behind_outputs %0d", sum_of(series_behind));
    $display("FIGURE behind_span_slots %0d", span);
    expect_slips(slips, "across the starts");
  endtask

  // The premise of the rule: over random starts without a reference at -200, 0, +50 and +200 ppm
  // (chains 0 to 3) and no lost words, the first regular slot comes at least 17 slots after a
  // start whose word waited, and at most 44 slots after one that did not wait.
  task automatic test_wait_bound();
    int slips [CHAINS];
    int least [2];
    int greatest [2];
    int counted [2];
    if (!WAITED_PIN) fail("no ref_waited pin in this tree, the bound cannot be checked");
    set_rate(0, -200.0);
    set_rate(1, 0.0);
    set_rate(2, 50.0);
    set_rate(3, 200.0);
    bring_up(40);
    for (int c = 0; c < CHAINS; c++) strict[c] = 0;
    read_slips(slips);
    fork
      start_series(0, 64, 0, 0);
      start_series(1, 64, 0, 0);
      start_series(2, 64, 0, 0);
      start_series(3, 64, 0, 0);
    join
    least = '{1000, 1000};
    greatest = '{-1, -1};
    counted = '{0, 0};
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d at %0d ppm: %0d starts waited, regular slot %0d to %0d slots after them; %0d did not, %0d to %0d slots",
               c, int'(rx_ppm[c]), series_waited[c], waited_least[c], waited_greatest[c], series_starts[c] - series_waited[c],
               plain_least[c], plain_greatest[c]);
      counted[1] += series_waited[c];
      counted[0] += series_starts[c] - series_waited[c];
      if (waited_least[c] < least[1]) least[1] = waited_least[c];
      if (waited_greatest[c] > greatest[1]) greatest[1] = waited_greatest[c];
      if (plain_least[c] < least[0]) least[0] = plain_least[c];
      if (plain_greatest[c] > greatest[0]) greatest[0] = plain_greatest[c];
    end
    if (counted[1] < 20 || counted[0] < 20) fail($sformatf("only %0d starts that waited and %0d that did not", counted[1], counted[0]));
    $display("FIGURE waited_starts %0d", counted[1]);
    $display("FIGURE waited_least_slots %0d", least[1]);
    $display("FIGURE waited_greatest_slots %0d", greatest[1]);
    $display("FIGURE plain_starts %0d", counted[0]);
    $display("FIGURE plain_least_slots %0d", least[0]);
    $display("FIGURE plain_greatest_slots %0d", greatest[0]);
    expect_slips(slips, "across the starts");
  endtask

  // lost words after the mended rule

  // LOST and the take monitor's count since lost_before and counted_before, against the count
  // that the rule gives
  task automatic expect_lost(int c, int lost_before, int counted_before, int expected);
    int lost_after;
    read_count(lost_address(c), lost_after);
    wait_core(OUT_EDGE + SLOT);
    expect_count("LOST rose by", c, lost_after - lost_before, expected);
    expect_count("take monitor counted", c, monitor[c].lost - counted_before, expected);
  endtask

  function automatic int take_at(int c, longint a);
    for (int i = records[c].size() - 1; i >= 0; i--) if (records[c][i].slot == a) return i;
    return -1;
  endfunction

  // A pause of 17 samples whose first empty slot has space 37, 38, 39 and 40 in turn, in the
  // period that ends at regular slot R. The empty slot with space 52 is taken as regular, the
  // 16th stops the chain and the stream comes back a few slots before R, which must be taken
  // as regular again. LOST rises by the 16 empty slots before the stop less the regular one.
  task automatic test_pause_keep();
    int c;
    int lost_before;
    int counted_before;
    int first_starts;
    int slips [CHAINS];
    longint regular;
    longint first;
    longint word;
    run_record run;
    c = 0;
    bring_up(0);
    read_slips(slips);
    for (int space = 37; space <= 40; space++) begin
      read_count(lost_address(c), lost_before);
      wait_core(OUT_EDGE + SLOT);
      counted_before = monitor[c].lost;
      first_starts = starts[c];
      regular = aim_regular(c, PERIOD_SLOTS + 12, 1);
      if (regular < 0) return;
      first = regular - SLOT * (PERIOD_SLOTS - 1 - space);
      drop_words(c, first, 17, word);
      wait_slot(regular + SLOT * (PERIOD_SLOTS + 20) + OUT_EDGE);

      if (run_at(c, regular - SLOT * PERIOD_SLOTS, first - SLOT, run) != 1 || run.first != regular - SLOT * PERIOD_SLOTS
          || run.length != 1) begin
        fail($sformatf("chain %0d: slot %0d before the pause is not the only empty slot of its period", c, regular - SLOT * PERIOD_SLOTS));
      end
      if (run_at(c, first, regular - SLOT, run) != 1 || run.first != first || run.length != 17) begin
        fail($sformatf("chain %0d: aim missed, no run of 17 empty slots from slot %0d", c, first));
      end
      if (run_at(c, regular, regular, run) != 1 || run.length != 1) begin
        fail($sformatf("chain %0d: regular slot %0d not a lone empty slot", c, regular));
      end
      if (starts[c] != first_starts + 1 || take_at(c, first + SLOT * 17) < 0 || !records[c][take_at(c, first + SLOT * 17)].start) begin
        fail($sformatf("chain %0d: no single restart at slot %0d", c, first + SLOT * 17));
      end
      $display("chain %0d: pause of 17 samples from slot %0d (space %0d), restart at slot %0d, regular slot %0d", c, first, space,
               first + SLOT * 17, regular);
      expect_lost(c, lost_before, counted_before, STOP_RUN - 1);
    end
    $display("FIGURE lost_words %0d", monitor[c].lost);
    expect_slips(slips, "across the pauses");
  endtask

  // A pause of 26 samples over slots R - 24 to R + 2 around regular slot R. The 16th empty
  // slot stops the chain, R passes while it is stopped, and the stream comes back at R + 3
  // with a word that waited. The next word is sent with rx_frame low in its UI0, so slot R + 4
  // is empty after a take that waited and is a lost word. LOST rises by 17.
  task automatic test_pause_pass();
    int c;
    int count;
    int lost_before;
    int counted_before;
    int slips [CHAINS];
    int restart;
    longint regular;
    longint next_regular;
    run_record run;
    c = 1;
    bring_up(0);
    read_slips(slips);
    for (int round = 0; round < 2; round++) begin
      read_count(lost_address(c), lost_before);
      wait_core(OUT_EDGE + SLOT);
      counted_before = monitor[c].lost;
      regular = aim_regular(c, 40, 1);
      if (regular < 0) return;
      drop_claimed(c, regular - SLOT * 24, regular + SLOT * 2, count);
      expect_count("words aimed around the regular slot", c, count, 26);
      drop_claimed(c, regular + SLOT * 4, regular + SLOT * 4, count);
      expect_count("words aimed after the restart", c, count, 1);
      next_regular = regular_after(c, regular);
      wait_slot(next_regular + SLOT * 20 + OUT_EDGE);

      if (run_at(c, regular - SLOT * 30, regular, run) != 1 || run.first != regular - SLOT * 24 || run.length != 27) begin
        fail($sformatf("chain %0d: aim missed, no run of 27 empty slots from slot %0d", c, regular - SLOT * 24));
      end
      restart = take_at(c, regular + SLOT * 3);
      if (restart < 0 || !records[c][restart].start) begin
        fail($sformatf("chain %0d: no restart at slot %0d", c, regular + SLOT * 3));
      end else if (!records[c][restart].waited) begin
        fail($sformatf("chain %0d: the word of the restart at slot %0d did not wait", c, regular + SLOT * 3));
      end
      if (run_at(c, regular + SLOT * 4, regular + SLOT * 4, run) != 1 || run.length != 1) begin
        fail($sformatf("chain %0d: slot %0d not a lone empty slot", c, regular + SLOT * 4));
      end
      if (run_at(c, regular + SLOT * 5, next_regular, run) != 1 || run.first != next_regular || run.length != 1) begin
        fail($sformatf("chain %0d: the next regular slot %0d is not a lone empty slot", c, next_regular));
      end
      $display("chain %0d: pause of 26 samples around regular slot %0d, restart at slot %0d, lost word at slot %0d", c, regular,
               regular + SLOT * 3, regular + SLOT * 4);
      expect_lost(c, lost_before, counted_before, STOP_RUN + 1);
    end
    $display("FIGURE lost_words %0d", monitor[c].lost);
    expect_slips(slips, "across the pauses");
  endtask

  // One frame in every 52 sent with rx_frame low in its UI0, 14 times in a row, so that each
  // lost word comes 53 or 54 slots after the one before and six slots earlier in each regular
  // period. Rounds start at six places in the period. LOST rises by 14 in each round.
  task automatic test_lost_period();
    int c;
    int offsets [6] = '{2, 12, 22, 32, 42, 52};
    int lost_before;
    int counted_before;
    int dropped_before;
    int late_before;
    int late_total;
    int slips [CHAINS];
    longint regular;
    longint first;
    c = 2;
    bring_up(0);
    read_slips(slips);
    late_total = 0;
    for (int round = 0; round < 6; round++) begin
      read_count(lost_address(c), lost_before);
      wait_core(OUT_EDGE + SLOT);
      counted_before = monitor[c].lost;
      dropped_before = dropped[c];
      late_before = late_outputs[c];
      regular = aim_regular(c, 20, 1);
      if (regular < 0) return;
      first = word_after(c, regular + SLOT * (offsets[round] - 1));
      for (int i = 0; i < 14; i++) begin
        if (first + 52 * i <= word_now[c] + 1) fail($sformatf("chain %0d: word %0d aimed at too late", c, first + 52 * i));
        drop[c][(first + 52 * i) % WORDS] = 1;
      end
      wait_slot(predicted_slot(c, first + 52 * 13) + SLOT * (PERIOD_SLOTS + 20) + OUT_EDGE);

      expect_count("words dropped", c, dropped[c] - dropped_before, 14);
      $display("chain %0d: 14 lost words from slot %0d, %0d slots after regular slot %0d; %0d outputs moved on late", c,
               predicted_slot(c, first), offsets[round], regular, late_outputs[c] - late_before);
      late_total += late_outputs[c] - late_before;
      expect_lost(c, lost_before, counted_before, 14);
    end
    $display("FIGURE lost_words %0d", monitor[c].lost);
    $display("FIGURE late_outputs %0d", late_total);
    if (late_total == 0) fail($sformatf("chain %0d: no lost word was taken as regular, so no take moved on late", c));
    expect_slips(slips, "across the lost words");
  endtask

  // Stream pauses of 1 to 40 samples, each length started at every slot of a regular period
  // (slot j after the regular slot, j = 59 being the next regular slot itself), the lengths
  // spread over the four chains. Each pause is judged from the pairing of every output and
  // from LOST against the take monitor's count, which is the length itself for a pause that
  // does not stop the chain.
  bit pause_cover [41][PERIOD_SLOTS + 1];
  int pause_count [CHAINS] = '{default: 0};
  int pause_stops [CHAINS] = '{default: 0};
  int pause_words [CHAINS] = '{default: 0};
  int pause_lost [CHAINS] = '{default: 0};

  // the run of empty slots that holds slot a
  function automatic bit run_holding(int c, longint a, output run_record found);
    for (int i = runs[c].size() - 1; i >= 0; i--) begin
      if (runs[c][i].first <= a && a < runs[c][i].first + SLOT * runs[c][i].length) begin
        found = runs[c][i];
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic pause_series(int c);
    int lost_before;
    int lost_after;
    int counted;
    longint regular;
    longint start;
    longint previous;
    longint word;
    run_record leading;
    run_record run;
    for (int length = c + 1; length <= 40; length += CHAINS) begin
      for (int j = 1; j <= PERIOD_SLOTS; j++) begin
        read_count(lost_address(c), lost_before);
        wait_core(OUT_EDGE + SLOT);
        counted = monitor[c].lost;
        regular = aim_regular(c, PERIOD_SLOTS - j + 12, 1);
        if (regular < 0) return;
        start = regular - SLOT * (PERIOD_SLOTS - j);
        drop_words(c, start, length, word);
        wait_slot(start + SLOT * (length + PERIOD_SLOTS + 20) + OUT_EDGE);
        read_count(lost_address(c), lost_after);
        wait_core(OUT_EDGE + SLOT);
        counted = monitor[c].lost - counted;

        // the pause that starts right after a regular slot joins its run
        previous = regular - SLOT * PERIOD_SLOTS;
        if (!run_holding(c, previous, leading) || leading.first != previous || (j > 1 && leading.length != 1)
            || !run_holding(c, start, run) || run.first != (j > 1 ? start : previous) || run.length < length) begin
          fail($sformatf("chain %0d: aim missed, pause of %0d samples not from slot %0d, %0d slots after a regular slot", c,
                         length, start, j));
          continue;
        end
        if (verbose) begin
          $display("chain %0d: pause of %0d samples from slot %0d, %0d slots after regular slot %0d: %0d empty slots, LOST +%0d",
                   c, length, start, j, previous, run.length, lost_after - lost_before);
        end
        pause_cover[length][j] = 1;
        pause_count[c]++;
        pause_words[c] += length;
        pause_lost[c] += counted;
        if (run.length >= STOP_RUN) pause_stops[c]++;
        if (lost_after - lost_before != counted || (run.length < STOP_RUN && counted != length)) begin
          fail($sformatf("chain %0d: pause of %0d samples %0d slots after regular slot %0d, %0d empty slots: LOST +%0d, take monitor %0d",
                         c, length, j, regular - SLOT * PERIOD_SLOTS, run.length, lost_after - lost_before, counted));
        end
      end
    end
  endtask

  task automatic test_pauses();
    int slips [CHAINS];
    int reached;
    bring_up(40);
    read_slips(slips);
    fork
      pause_series(0);
      pause_series(1);
      pause_series(2);
      pause_series(3);
    join
    for (int length = 1; length <= 40; length++) begin
      reached = 0;
      for (int j = 1; j <= PERIOD_SLOTS; j++) reached += pause_cover[length][j];
      $display("pauses of %0d samples: %0d of %0d start slots", length, reached, PERIOD_SLOTS);
      if (reached != PERIOD_SLOTS) fail($sformatf("pauses of %0d samples reached %0d of %0d start slots", length, reached, PERIOD_SLOTS));
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d pauses, %0d of them stopped the chain, %0d samples missing, %0d lost words counted, %0d outputs moved on late",
               c, pause_count[c], pause_stops[c], pause_words[c], pause_lost[c], late_outputs[c]);
    end
    $display("FIGURE pauses %0d", sum_of(pause_count));
    $display("FIGURE stopped %0d", sum_of(pause_stops));
    $display("FIGURE lost_words %0d", sum_of(pause_lost));
    $display("FIGURE late_outputs %0d", sum_of(late_outputs));
    expect_slips(slips, "across the pauses");
  endtask

  // Late takes at every phase of the generator's P count against the chain's slots. Each round
  // stops the chain by a pause of its stream, moves the stream later by 7/24 of a word while
  // it pauses, and starts it again at a different place in the regular period. A word is then
  // dropped 3 to 5 slots before a regular slot, so that its empty slot is taken as regular and
  // the take after it moves the index on late. SLIPS must rise by exactly the slips that the
  // rule gives on the lags of the bench's own indices, and the late takes must reach every
  // phase of P and the lags -2 and -1 just after P moved.
  localparam int LATE_ROUNDS = 24;
  localparam int LATE_AGES = 5;
  localparam int LATE_LAGS = 7;

  int late_cover [LATE_AGES][LATE_LAGS];
  int late_found [CHAINS] = '{default: 0};
  int late_missed [CHAINS] = '{default: 0};
  int slips_given [CHAINS] = '{default: 0};

  // the stream of chain c later by shift from two words ahead on, while it pauses
  function automatic void delay_stream(int c, real shift);
    longint k;
    k = word_now[c] + 2;
    rx_origin_before[c] = rx_origin[c];
    rx_first_before[c] = rx_first[c];
    rx_ui_before[c] = rx_ui[c];
    rx_origin[c] = word_time(c, k) + shift;
    rx_first[c] = k;
  endfunction

  // edges from the last move of P to edge A - 2, so 0 when P as sampled at A - 1 has just moved
  function automatic int count_age(longint a);
    int age;
    age = 0;
    while (age < LATE_AGES - 1 && produced[(a - 2 - age) % CYCLES] == produced[(a - 3 - age) % CYCLES]) age++;
    return age;
  endfunction

  // the lag that the slip rule of the take at slot a decides on, for a take whose own sample is
  // index: L = (P - D) - (q + 1) with P as sampled at A - 1, or L - 1 for a late take, which is
  // presented q = index - 1
  function automatic longint decided_lag(int c, longint a, longint index);
    return produced[(a - 2) % CYCLES] - delay[c] - index - 1;
  endfunction

  task automatic late_series(int c);
    int lost_before;
    int counted_before;
    int round_records;
    int entry;
    int age;
    longint lag;
    longint earliest;
    longint first;
    longint start_slot;
    longint regular;
    longint dropped_slot;
    longint word;
    for (int round = 0; round < LATE_ROUNDS; round++) begin
      drop_reference(c, 0, earliest);
      round_records = records[c].size();
      delay_stream(c, 4.0 * rx_ui[c] * 7.0 / 24.0);
      first = word_after(c, later_of(earliest, cycle + SLOT * 24)) + (round * 13 + c * 7) % PERIOD_SLOTS;
      stream_start(c, first);
      start_slot = predicted_slot(c, first);
      wait_slot(start_slot + SLOT * 8 + OUT_EDGE);

      read_count(lost_address(c), lost_before);
      wait_core(OUT_EDGE + SLOT);
      counted_before = monitor[c].lost;
      regular = aim_regular(c, PERIOD_SLOTS + 12, 1);
      if (regular < 0) return;

      // a period can be 58 slots and the aim one slot off, so the drop keeps clear of both ends
      dropped_slot = regular - SLOT * (3 + (round + c) % 3);
      drop_words(c, dropped_slot, 1, word);
      wait_slot(regular + SLOT * 20 + OUT_EDGE);
      expect_lost(c, lost_before, counted_before, 1);

      entry = take_at(c, dropped_slot + SLOT);
      if (entry < 0 || !records[c][entry].late || !records[c][entry].fits[1] || records[c][entry].sample != word + 1) begin
        late_missed[c]++;
        fail($sformatf("chain %0d: word %0d dropped at slot %0d, %0d slots before regular slot %0d, no late move at the next take",
                       c, word, dropped_slot, (regular - dropped_slot) / SLOT, regular));
        continue;
      end
      age = count_age(records[c][entry].slot);
      lag = decided_lag(c, records[c][entry].slot, records[c][entry].index);
      if (lag >= -3 && lag <= 3) late_cover[age][lag + 3]++;
      late_found[c]++;
      if (verbose) begin
        $display("chain %0d: round %0d, start at slot %0d, word %0d lost at slot %0d, late take at slot %0d: P moved %0d edges before A - 2, lag %0d",
                 c, round, start_slot, word, dropped_slot, records[c][entry].slot, age, lag);
      end

      // slips that the rule gives over the takes of the round
      for (int i = round_records; i < records[c].size(); i++) begin
        lag = decided_lag(c, records[c][i].slot, records[c][i].index);
        if (lag > 2 || lag < -2) slips_given[c]++;
      end
    end
  endtask

  task automatic test_late_phases();
    int slips [CHAINS];
    int now;
    int ages;
    int near;
    string line;
    bring_up(0);
    read_slips(slips);
    fork
      late_series(0);
      late_series(1);
      late_series(2);
      late_series(3);
    join

    $display("late takes by edges since P moved (rows) and decided lag -3 to 3 (columns)");
    ages = 0;
    for (int age = 0; age < LATE_AGES; age++) begin
      line = "";
      for (int lag = 0; lag < LATE_LAGS; lag++) line = {line, $sformatf(" %4d", late_cover[age][lag])};
      $display("  %0d: %s", age, line);
      if (age < LATE_AGES - 1 && late_cover[age][2] + late_cover[age][3] > 0) ages++;
    end
    near = late_cover[0][1] + late_cover[0][2];
    for (int c = 0; c < CHAINS; c++) begin
      read_count(slips_address(c), now);
      $display("chain %0d: %0d late takes, %0d drops without one, SLIPS +%0d, %0d slips given by the rule", c, late_found[c],
               late_missed[c], now - slips[c], slips_given[c]);
      if (now - slips[c] != slips_given[c]) begin
        fail($sformatf("chain %0d: SLIPS rose by %0d, the slip rule gives %0d", c, now - slips[c], slips_given[c]));
      end
    end
    $display("FIGURE late_takes %0d", sum_of(late_found));
    $display("FIGURE late_phases %0d", ages);
    $display("FIGURE late_after_move %0d", near);
    $display("FIGURE slips %0d", sum_of(slips_given));
    if (ages < LATE_AGES - 1) fail($sformatf("late takes with a lag of -1 or 0 at %0d of %0d phases of P", ages, LATE_AGES - 1));
    if (near < 4) fail($sformatf("only %0d late takes decided on a lag of -2 or -1 just after P moved", near));
  endtask

  // test selection and watchdog; the design's assertions judge nothing before reset
  initial begin
    $assertoff;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "run_hold": test_run_hold();
      "receive_reset": test_receive_reset();
      "source": test_source();
      "restart": test_restart();
      "enable": test_enable();
      "delay_write": test_delay_write();
      "start_wait": test_start_wait();
      "start_lost": begin
        watchdog_ns = LONG_WATCHDOG_NS;
        test_start_lost();
      end
      "wait_bound": begin
        watchdog_ns = LONG_WATCHDOG_NS;
        test_wait_bound();
      end
      "pause_keep": test_pause_keep();
      "pause_pass": test_pause_pass();
      "lost_period": test_lost_period();
      "pauses": begin
        watchdog_ns = PAUSES_WATCHDOG_NS;
        test_pauses();
      end
      "late_phases": test_late_phases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    pairing_summary();
    for (int c = 0; c < CHAINS; c++) begin
      if (mispaired[c] > 0) fail($sformatf("chain %0d: %0d outputs took a reference other than their own", c, mispaired[c]));
      if (verbose) begin
        $display("chain %0d: claim latency %0.3f to %0.3f ns from %0d outputs", c, latency_low[c], latency_high[c], calibrated[c]);
      end
    end
    errors += master.errors;
    $display("%s: %0d errors, %0d register transfers, outputs %0d %0d %0d %0d", test_name, errors, master.transfers,
             outputs[0], outputs[1], outputs[2], outputs[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1.0;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
