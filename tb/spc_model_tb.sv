module spc_model_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import spc_tb_pkg::*;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s", text);
  endfunction

  // the vectors give the sample where it is registered, two edges after its instant
  task automatic check_reference(string path);
    reference_model generator;
    int file;
    int edge_index;
    int level;
    string field;
    int sample;
    int expected;
    int due [int];
    int samples;

    generator = new(AGG_STAGES);
    samples = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fscanf(file, "%d %d %s", edge_index, level, field) == 3) begin
      if (generator.advance(0, level[0], sample)) due[edge_index + 2] = sample;
      if (field == "-") begin
        if (due.exists(edge_index)) fail($sformatf("%s: edge %0d registers %0d, the vectors none", path, edge_index, due[edge_index]));
      end else begin
        void'($sscanf(field, "%d", expected));
        samples++;
        if (!due.exists(edge_index)) fail($sformatf("%s: edge %0d registers no sample, the vectors %0d", path, edge_index, expected));
        else if (due[edge_index] != expected) fail($sformatf("%s: edge %0d registers %0d, the vectors %0d", path, edge_index, due[edge_index], expected));
      end
    end
    $fclose(file);
    $display("%s: %0d samples compared", path, samples);
  endtask

  task automatic check_chain(string path, int taps);
    chain_model model;
    int file;
    string line;
    string kind;
    int slot_index;
    int set;
    int tap;
    int carried;
    int di;
    int dq;
    int reference;
    int cancelled;
    int enable;
    int adapt;
    int mu;
    int valid;
    int out_i;
    int out_q;
    int e_i;
    int e_q;
    int writes;
    int wi;
    int wq;
    longint model_out_i;
    longint model_out_q;
    longint model_e_i;
    longint model_e_q;
    bit written;
    bit take;
    int slots;

    model = new(0, taps);
    slots = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fgets(line, file)) begin
      void'($sscanf(line, "%s", kind));
      if (kind == "weight") begin
        void'($sscanf(line, "%s %d %d %d %d", kind, set, tap, wi, wq));
        model.set_weight(set, tap, 0, wi);
        model.set_weight(set, tap, 1, wq);
      end else if (kind == "slot") begin
        void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", kind, slot_index, set, carried, di, dq,
                      reference, cancelled, enable, adapt, mu, valid, out_i, out_q, e_i, e_q, writes));
        model.enable = enable[0];
        model.adapt = adapt[0];
        model.mu = mu;
        take = carried[0] && enable[0];
        model.slot(take, take && !cancelled[0], set, reference, di, dq, model_out_i, model_out_q, model_e_i, model_e_q, written);
        slots++;
        if ((take && !cancelled[0]) != valid[0]) fail($sformatf("%s: slot %0d output %0d, the vectors %0d", path, slot_index, take && !cancelled[0], valid));
        if (valid != 0 && (model_out_i != out_i || model_out_q != out_q || model_e_i != e_i || model_e_q != e_q)) begin
          fail($sformatf("%s: slot %0d output (%0d, %0d) error (%0d, %0d), the vectors (%0d, %0d) (%0d, %0d)", path, slot_index,
                         model_out_i, model_out_q, model_e_i, model_e_q, out_i, out_q, e_i, e_q));
        end
        if ((written ? taps : 0) != writes) fail($sformatf("%s: slot %0d writes %0d words, the vectors %0d", path, slot_index, written ? taps : 0, writes));
      end else if (kind == "final") begin
        void'($sscanf(line, "%s %d %d %d %d", kind, set, tap, wi, wq));
        if (model.get_weight(set, tap, 0) !== wi || model.get_weight(set, tap, 1) !== wq) begin
          fail($sformatf("%s: set %0d tap %0d ends at (%0d, %0d), the vectors (%0d, %0d)", path, set, tap,
                         $signed(model.get_weight(set, tap, 0)), $signed(model.get_weight(set, tap, 1)), wi, wq));
        end
      end
    end
    $fclose(file);
    $display("%s: %0d slots compared", path, slots);
  endtask

  // steered generator and rate loop, driven edge by edge from the vectors; the
  // staging register is formed here as the delay line forms it
  logic               clk = 0;
  logic               rst = 1;
  logic               agg_in = 0;
  logic               steer_enable = 0;
  logic [3:0]         steer_kp = 4'd4;
  logic [3:0]         steer_ki = 4'd11;
  logic [3:0]         chain_enabled = '0;
  logic [3:0]         chain_running = '0;
  logic [3:0]         ref_take = '0;
  logic [3:0]         lost_word = '0;
  logic signed [14:0] frequency;
  logic signed [25:0] correction;
  logic               sample_strobe;
  logic [7:0]         sample;
  logic [9:0]         sample_count;
  logic [11:0]        sample_phase;
  logic               history_full;
  logic [1:0]         source;
  logic               active;
  logic               averaging;
  logic               lock;
  logic [9:0]         stage_count;
  logic [11:0]        stage_phase;
  logic [3:0]         take_valid;
  logic [3:0][9:0]    take_count;
  logic [3:0][11:0]   take_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= '0;
      stage_phase <= '0;
    end else begin
      stage_count <= sample_count;
      stage_phase <= sample_phase;
    end
  end

  always_comb begin
    take_valid = ref_take;
    for (int c = 0; c < 4; c++) begin
      take_count[c] = stage_count;
      take_phase[c] = stage_phase;
    end
  end

  ref_gen u_ref_gen (
    .clk           (clk),
    .rst           (rst),
    .agg_in        (agg_in),
    .frequency     (frequency),
    .correction    (correction),
    .sample_strobe (sample_strobe),
    .sample        (sample),
    .sample_count  (sample_count),
    .sample_phase  (sample_phase),
    .history_full  (history_full)
  );

  rate_loop u_rate_loop (
    .clk           (clk),
    .rst           (rst),
    .steer_enable  (steer_enable),
    .steer_kp      (steer_kp),
    .steer_ki      (steer_ki),
    .chain_enabled (chain_enabled),
    .chain_running (chain_running),
    .take_valid    (take_valid),
    .take_count    (take_count),
    .take_phase    (take_phase),
    .lost_word     (lost_word),
    .frequency     (frequency),
    .correction    (correction),
    .source        (source),
    .active        (active),
    .averaging     (averaging),
    .lock          (lock)
  );

  // one record per edge: the inputs as seen at the edge, then the outputs after it
  task automatic check_rate_loop(string path);
    int file;
    int edge_index;
    int level;
    logic [3:0] enable_bits;
    logic [3:0] take_bits;
    logic [3:0] lost_bits;
    logic [3:0] stopped_bits;
    int enable;
    int kp;
    int ki;
    int freq;
    int corr;
    int state;
    int chain;
    int locked;
    int phase;
    int count;
    string field;
    int expected_sample;
    int phase_history [$];
    int got_state;
    int expected_phase;
    int edges;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end

    rst = 1;
    repeat (4) begin
      #0.5 clk = 1;
      #0.5 clk = 0;
    end
    rst = 0;

    edges = 0;
    while ($fscanf(file, "%d %d %b %b %b %b %d %d %d %d %d %d %d %d %d %d %s", edge_index, level, enable_bits,
                   take_bits, lost_bits, stopped_bits, enable, kp, ki, freq, corr, state, chain, locked, phase,
                   count, field) == 17) begin
      agg_in = level[0];
      chain_enabled = enable_bits;
      ref_take = take_bits;
      lost_word = lost_bits;
      chain_running = ~stopped_bits;
      steer_enable = enable[0];
      steer_kp = kp[3:0];
      steer_ki = ki[3:0];
      #0.5 clk = 1;
      #0.25;

      edges++;
      got_state = active ? (averaging ? 1 : 2) : 0;
      phase_history.push_back(phase);
      if (frequency != freq) fail($sformatf("%s: edge %0d F %0d, the vectors %0d", path, edge_index, frequency, freq));
      if (correction != corr) fail($sformatf("%s: edge %0d corr %0d, the vectors %0d", path, edge_index, correction, corr));
      if (got_state != state) fail($sformatf("%s: edge %0d state %0d, the vectors %0d", path, edge_index, got_state, state));
      if (source != chain) fail($sformatf("%s: edge %0d source %0d, the vectors %0d", path, edge_index, source, chain));
      if (lock != locked) fail($sformatf("%s: edge %0d lock %0d, the vectors %0d", path, edge_index, lock, locked));
      if (sample_count != count) fail($sformatf("%s: edge %0d P %0d, the vectors %0d", path, edge_index, sample_count, count));
      expected_phase = phase_history.size() > 2 ? phase_history.pop_front() : 0;
      if (sample_phase != expected_phase) begin
        fail($sformatf("%s: edge %0d ph_d2 %0d, the vectors %0d", path, edge_index, sample_phase, expected_phase));
      end
      if (field == "-") begin
        if (sample_strobe) fail($sformatf("%s: edge %0d registers %0d, the vectors none", path, edge_index, $signed(sample)));
      end else begin
        void'($sscanf(field, "%d", expected_sample));
        if (!sample_strobe) fail($sformatf("%s: edge %0d registers no sample, the vectors %0d", path, edge_index, expected_sample));
        else if ($signed(sample) != expected_sample) fail($sformatf("%s: edge %0d registers %0d, the vectors %0d", path, edge_index, $signed(sample), expected_sample));
      end
      #0.25 clk = 0;
    end
    $fclose(file);
    $display("%s: %0d edges compared", path, edges);
  endtask

  initial begin
    check_reference("tests/cases/ref_gen.txt");
    check_chain("tests/cases/chain_slots_taps12.txt", 12);
    check_chain("tests/cases/chain_slots_taps16.txt", 16);
    check_chain("tests/cases/chain_slots_taps20.txt", 20);
    check_rate_loop("tests/cases/rate_loop.txt");
    $display("model check: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
