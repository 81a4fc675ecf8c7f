// Takes the place of spc_top in the benches. Release 2.1 drives the pins,
// and release 2.0 runs beside it on the same inputs as the reference.
module spc_top (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rx_fclk0,
  input  logic        rx_fclk1,
  input  logic        rx_fclk2,
  input  logic        rx_fclk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [5:0]  rx_data0,
  input  logic [5:0]  rx_data1,
  input  logic [5:0]  rx_data2,
  input  logic [5:0]  rx_data3,
  input  logic        rx_frame0,
  input  logic        rx_frame1,
  input  logic        rx_frame2,
  input  logic        rx_frame3,
  output logic [15:0] out_i0,
  output logic [15:0] out_i1,
  output logic [15:0] out_i2,
  output logic [15:0] out_i3,
  output logic [15:0] out_q0,
  output logic [15:0] out_q1,
  output logic [15:0] out_q2,
  output logic [15:0] out_q3,
  output logic        out_valid0,
  output logic        out_valid1,
  output logic        out_valid2,
  output logic        out_valid3,
  input  logic [3:0]  agc_set0,
  input  logic [3:0]  agc_set1,
  input  logic [3:0]  agc_set2,
  input  logic [3:0]  agc_set3,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        agg_in,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [28:0] scan_in,
  output logic [28:0] scan_out
);

  logic [15:0] old_out_i0;
  logic [15:0] old_out_i1;
  logic [15:0] old_out_i2;
  logic [15:0] old_out_i3;
  logic [15:0] old_out_q0;
  logic [15:0] old_out_q1;
  logic [15:0] old_out_q2;
  logic [15:0] old_out_q3;
  logic        old_out_valid0;
  logic        old_out_valid1;
  logic        old_out_valid2;
  logic        old_out_valid3;
  logic        old_reg_ack;
  logic [31:0] old_reg_rdata;
  logic [28:0] old_scan_out;

  v21_spc_top u_new (.*);

  v20_spc_top u_old (
    .*,
    .out_i0     (old_out_i0),
    .out_i1     (old_out_i1),
    .out_i2     (old_out_i2),
    .out_i3     (old_out_i3),
    .out_q0     (old_out_q0),
    .out_q1     (old_out_q1),
    .out_q2     (old_out_q2),
    .out_q3     (old_out_q3),
    .out_valid0 (old_out_valid0),
    .out_valid1 (old_out_valid1),
    .out_valid2 (old_out_valid2),
    .out_valid3 (old_out_valid3),
    .reg_ack    (old_reg_ack),
    .reg_rdata  (old_reg_rdata),
    .scan_out   (old_scan_out)
  );

  // arming
  // Both releases start from their own random state, so nothing is compared
  // until every reset pin has been low and all of them have risen again.
  // Later resets are compared through.
  logic [5:0] reset_pins;
  logic [5:0] reset_seen = '0;
  bit armed = 0;
  realtime armed_at = 0.0;

  assign reset_pins = {core_rst_n, cfg_rst_n, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  always @(reset_pins) begin
    reset_seen = reset_seen | ~reset_pins;
    if (!armed && &reset_seen && &reset_pins) begin
      armed = 1;
      armed_at = $realtime;
    end
  end

  // The design's own assertions are held off until every reset pin has been
  // low for six clk_core edges, as spc_tb and spc_steer_tb do themselves,
  // because from a random start they would fire before the reset has acted.
  int reset_edges = 0;
  bit asserting = 0;

  initial $assertoff;

  always @(posedge clk_core) begin
    if (!asserting) begin
      reset_edges = ~|reset_pins ? reset_edges + 1 : 0;
      if (reset_edges >= 6 || armed) begin
        $asserton;
        asserting = 1;
      end
    end
  end

  // comparison
  int compares = 0;
  int mismatches = 0;
  int reported = 0;
  int report_limit = 20;
  int mismatches_by_output [string];

  initial void'($value$plusargs("lockstep_report=%d", report_limit));

  function automatic void check(string clock, string name, logic [31:0] old_value, logic [31:0] new_value);
    if (new_value !== old_value) begin
      mismatches++;
      if (mismatches_by_output.exists(name)) mismatches_by_output[name]++;
      else mismatches_by_output[name] = 1;
      if (reported < report_limit) begin
        reported++;
        $error("LOCKSTEP mismatch %s at %0t, on the fall of %s: 2.0 %h, 2.1 %h", name, $realtime, clock, old_value,
               new_value);
      end
    end
  endfunction

  function automatic void compare(string clock);
    if (!armed) return;
    compares++;
    check(clock, "out_i0", 32'(old_out_i0), 32'(out_i0));
    check(clock, "out_i1", 32'(old_out_i1), 32'(out_i1));
    check(clock, "out_i2", 32'(old_out_i2), 32'(out_i2));
    check(clock, "out_i3", 32'(old_out_i3), 32'(out_i3));
    check(clock, "out_q0", 32'(old_out_q0), 32'(out_q0));
    check(clock, "out_q1", 32'(old_out_q1), 32'(out_q1));
    check(clock, "out_q2", 32'(old_out_q2), 32'(out_q2));
    check(clock, "out_q3", 32'(old_out_q3), 32'(out_q3));
    check(clock, "out_valid0", 32'(old_out_valid0), 32'(out_valid0));
    check(clock, "out_valid1", 32'(old_out_valid1), 32'(out_valid1));
    check(clock, "out_valid2", 32'(old_out_valid2), 32'(out_valid2));
    check(clock, "out_valid3", 32'(old_out_valid3), 32'(out_valid3));
    check(clock, "reg_ack", 32'(old_reg_ack), 32'(reg_ack));
    check(clock, "reg_rdata", old_reg_rdata, reg_rdata);
    check(clock, "scan_out", 32'(old_scan_out), 32'(scan_out));
  endfunction

  // Every output is registered, so each is sampled at the falling edge
  // that follows the rising edge it is judged on.
  always @(negedge clk_core) compare("clk_core");
  always @(negedge cfg_clk) compare("cfg_clk");
  always @(negedge rx_fclk0) compare("rx_fclk0");
  always @(negedge rx_fclk1) compare("rx_fclk1");
  always @(negedge rx_fclk2) compare("rx_fclk2");
  always @(negedge rx_fclk3) compare("rx_fclk3");

  final begin
    foreach (mismatches_by_output[name]) begin
      $display("LOCKSTEP %s: %0d mismatches", name, mismatches_by_output[name]);
    end
    if (armed) $display("LOCKSTEP %0d mismatches in %0d compares from %0t", mismatches, compares, armed_at);
    else $display("LOCKSTEP never armed: the resets were not all applied");
  end

endmodule
