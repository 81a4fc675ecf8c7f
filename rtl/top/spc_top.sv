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
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out
);

  localparam int TAPS = spc_pkg::TAPS;
  localparam int NW = TAPS / 4;

  logic                  core_rst;
  logic                  cfg_rst;
  logic                  ref_rst;
  logic                  line_rst;
  logic                  loop_rst;
  logic [3:0]            out_rst;
  logic                  sample_strobe;
  logic [7:0]            sample;
  logic [9:0]            sample_count;
  logic [11:0]           sample_phase;
  logic                  history_full;
  logic                  ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_addr;
  logic [31:0]           ram_wdata;
  logic [31:0]           ram_rdata;
  logic [3:0]            chain_enable;
  logic [3:0][9:0]       ref_delay;
  logic [3:0]            ref_take;
  logic [3:0]            ref_waited;
  logic [3:0][7:0]       ref_sample;
  logic [3:0]            ref_slip;
  logic [3:0]            chain_enabled;
  logic [3:0]            chain_running;
  logic [3:0]            take_valid;
  logic [3:0][9:0]       take_count;
  logic [3:0][11:0]      take_phase;
  logic [3:0]            lost_word;
  logic [3:0]            lost_clear;
  logic [3:0][15:0]      lost_count;
  logic                  steer_enable;
  logic [3:0]            steer_kp;
  logic [3:0]            steer_ki;
  logic signed [14:0]    frequency;
  logic signed [25:0]    correction;
  logic [1:0]            loop_source;
  logic                  loop_active;
  logic                  loop_averaging;
  logic                  loop_lock;
  logic [3:0]            chain_req;
  logic                  chain_we;
  logic [9:0]            chain_addr;
  logic [31:0]           chain_wdata;
  logic [3:0]            chain_ack;
  logic [127:0]          chain_rdata;
  logic [3:0][15:0]      chain_out_i;
  logic [3:0][15:0]      chain_out_q;
  logic [3:0]            chain_out_valid;
  logic [3:0][3:0]       chain_agc_set;
  logic [3:0][NW-1:0]    wt_ren;
  logic [3:0][6*NW-1:0]  wt_raddr;
  logic [3:0][64*NW-1:0] wt_rdata;
  logic [3:0][NW-1:0]    wt_wen;
  logic [3:0][6*NW-1:0]  wt_waddr;
  logic [3:0][64*NW-1:0] wt_wdata;
  logic [3:0][2*NW-1:0]  wt_wmask;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] chain_scan_out;

  // resets
  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // each block gets its own copy of the core reset, so that no reset net
  // spans the top at 1 GHz
  always_ff @(posedge clk_core) begin
    ref_rst  <= core_rst;
    line_rst <= core_rst;
    loop_rst <= core_rst;
    out_rst  <= {4{core_rst}};
  end

  // reference path
  ref_gen u_ref_gen (
    .clk           (clk_core),
    .rst           (ref_rst),
    .agg_in        (agg_in),
    .frequency     (frequency),
    .correction    (correction),
    .sample_strobe (sample_strobe),
    .sample        (sample),
    .sample_count  (sample_count),
    .sample_phase  (sample_phase),
    .history_full  (history_full)
  );

  delay_line u_delay_line (
    .clk           (clk_core),
    .rst           (line_rst),
    .scan_en       (scan_en),
    .sample_strobe (sample_strobe),
    .sample        (sample),
    .sample_count  (sample_count),
    .sample_phase  (sample_phase),
    .history_full  (history_full),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .chain_enable  (chain_enable),
    .ref_delay     (ref_delay),
    .ref_take      (ref_take),
    .ref_waited    (ref_waited),
    .ref_sample    (ref_sample),
    .ref_slip      (ref_slip),
    .chain_enabled (chain_enabled),
    .chain_running (chain_running),
    .take_valid    (take_valid),
    .take_count    (take_count),
    .take_phase    (take_phase),
    .lost_word     (lost_word),
    .lost_clear    (lost_clear),
    .lost_count    (lost_count)
  );

  // rate steering
  rate_loop u_rate_loop (
    .clk           (clk_core),
    .rst           (loop_rst),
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
    .source        (loop_source),
    .active        (loop_active),
    .averaging     (loop_averaging),
    .lock          (loop_lock)
  );

  delay_ram u_dram (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // register port
  reg_port #(
    .TAPS (TAPS)
  ) u_reg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .chain_req      (chain_req),
    .chain_we       (chain_we),
    .chain_addr     (chain_addr),
    .chain_wdata    (chain_wdata),
    .chain_ack      (chain_ack),
    .chain_rdata    (chain_rdata),
    .steer_enable   (steer_enable),
    .steer_kp       (steer_kp),
    .steer_ki       (steer_ki),
    .loop_frequency (frequency),
    .loop_source    (loop_source),
    .loop_active    (loop_active),
    .loop_averaging (loop_averaging),
    .loop_lock      (loop_lock),
    .lost_clear     (lost_clear),
    .lost_count     (lost_count)
  );

  // output and select registers
  out_stage u_out0 (
    .clk             (clk_core),
    .rst             (out_rst[0]),
    .chain_out_i     (chain_out_i[0]),
    .chain_out_q     (chain_out_q[0]),
    .chain_out_valid (chain_out_valid[0]),
    .agc_set_pin     (agc_set0),
    .out_i           (out_i0),
    .out_q           (out_q0),
    .out_valid       (out_valid0),
    .agc_set         (chain_agc_set[0])
  );

  out_stage u_out1 (
    .clk             (clk_core),
    .rst             (out_rst[1]),
    .chain_out_i     (chain_out_i[1]),
    .chain_out_q     (chain_out_q[1]),
    .chain_out_valid (chain_out_valid[1]),
    .agc_set_pin     (agc_set1),
    .out_i           (out_i1),
    .out_q           (out_q1),
    .out_valid       (out_valid1),
    .agc_set         (chain_agc_set[1])
  );

  out_stage u_out2 (
    .clk             (clk_core),
    .rst             (out_rst[2]),
    .chain_out_i     (chain_out_i[2]),
    .chain_out_q     (chain_out_q[2]),
    .chain_out_valid (chain_out_valid[2]),
    .agc_set_pin     (agc_set2),
    .out_i           (out_i2),
    .out_q           (out_q2),
    .out_valid       (out_valid2),
    .agc_set         (chain_agc_set[2])
  );

  out_stage u_out3 (
    .clk             (clk_core),
    .rst             (out_rst[3]),
    .chain_out_i     (chain_out_i[3]),
    .chain_out_q     (chain_out_q[3]),
    .chain_out_valid (chain_out_valid[3]),
    .agc_set_pin     (agc_set3),
    .out_i           (out_i3),
    .out_q           (out_q3),
    .out_valid       (out_valid3),
    .agc_set         (chain_agc_set[3])
  );

  // chains
  spc_chain u_chain0 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rx_fclk      (rx_fclk0),
    .rx_rst_n     (rx_rst_n0),
    .rx_data      (rx_data0),
    .rx_frame     (rx_frame0),
    .agc_set      (chain_agc_set[0]),
    .ref_sample   (ref_sample[0]),
    .ref_take     (ref_take[0]),
    .ref_waited   (ref_waited[0]),
    .out_i        (chain_out_i[0]),
    .out_q        (chain_out_q[0]),
    .out_valid    (chain_out_valid[0]),
    .cfg_req      (chain_req[0]),
    .cfg_we       (chain_we),
    .cfg_addr     (chain_addr),
    .cfg_wdata    (chain_wdata),
    .cfg_ack      (chain_ack[0]),
    .cfg_rdata    (chain_rdata[31:0]),
    .chain_enable (chain_enable[0]),
    .ref_delay    (ref_delay[0]),
    .ref_slip     (ref_slip[0]),
    .wt_ren       (wt_ren[0]),
    .wt_raddr     (wt_raddr[0]),
    .wt_rdata     (wt_rdata[0]),
    .wt_wen       (wt_wen[0]),
    .wt_waddr     (wt_waddr[0]),
    .wt_wdata     (wt_wdata[0]),
    .wt_wmask     (wt_wmask[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (chain_scan_out[5:0])
  );

  spc_chain u_chain1 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rx_fclk      (rx_fclk1),
    .rx_rst_n     (rx_rst_n1),
    .rx_data      (rx_data1),
    .rx_frame     (rx_frame1),
    .agc_set      (chain_agc_set[1]),
    .ref_sample   (ref_sample[1]),
    .ref_take     (ref_take[1]),
    .ref_waited   (ref_waited[1]),
    .out_i        (chain_out_i[1]),
    .out_q        (chain_out_q[1]),
    .out_valid    (chain_out_valid[1]),
    .cfg_req      (chain_req[1]),
    .cfg_we       (chain_we),
    .cfg_addr     (chain_addr),
    .cfg_wdata    (chain_wdata),
    .cfg_ack      (chain_ack[1]),
    .cfg_rdata    (chain_rdata[63:32]),
    .chain_enable (chain_enable[1]),
    .ref_delay    (ref_delay[1]),
    .ref_slip     (ref_slip[1]),
    .wt_ren       (wt_ren[1]),
    .wt_raddr     (wt_raddr[1]),
    .wt_rdata     (wt_rdata[1]),
    .wt_wen       (wt_wen[1]),
    .wt_waddr     (wt_waddr[1]),
    .wt_wdata     (wt_wdata[1]),
    .wt_wmask     (wt_wmask[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (chain_scan_out[11:6])
  );

  spc_chain u_chain2 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rx_fclk      (rx_fclk2),
    .rx_rst_n     (rx_rst_n2),
    .rx_data      (rx_data2),
    .rx_frame     (rx_frame2),
    .agc_set      (chain_agc_set[2]),
    .ref_sample   (ref_sample[2]),
    .ref_take     (ref_take[2]),
    .ref_waited   (ref_waited[2]),
    .out_i        (chain_out_i[2]),
    .out_q        (chain_out_q[2]),
    .out_valid    (chain_out_valid[2]),
    .cfg_req      (chain_req[2]),
    .cfg_we       (chain_we),
    .cfg_addr     (chain_addr),
    .cfg_wdata    (chain_wdata),
    .cfg_ack      (chain_ack[2]),
    .cfg_rdata    (chain_rdata[95:64]),
    .chain_enable (chain_enable[2]),
    .ref_delay    (ref_delay[2]),
    .ref_slip     (ref_slip[2]),
    .wt_ren       (wt_ren[2]),
    .wt_raddr     (wt_raddr[2]),
    .wt_rdata     (wt_rdata[2]),
    .wt_wen       (wt_wen[2]),
    .wt_waddr     (wt_waddr[2]),
    .wt_wdata     (wt_wdata[2]),
    .wt_wmask     (wt_wmask[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (chain_scan_out[17:12])
  );

  spc_chain u_chain3 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rx_fclk      (rx_fclk3),
    .rx_rst_n     (rx_rst_n3),
    .rx_data      (rx_data3),
    .rx_frame     (rx_frame3),
    .agc_set      (chain_agc_set[3]),
    .ref_sample   (ref_sample[3]),
    .ref_take     (ref_take[3]),
    .ref_waited   (ref_waited[3]),
    .out_i        (chain_out_i[3]),
    .out_q        (chain_out_q[3]),
    .out_valid    (chain_out_valid[3]),
    .cfg_req      (chain_req[3]),
    .cfg_we       (chain_we),
    .cfg_addr     (chain_addr),
    .cfg_wdata    (chain_wdata),
    .cfg_ack      (chain_ack[3]),
    .cfg_rdata    (chain_rdata[127:96]),
    .chain_enable (chain_enable[3]),
    .ref_delay    (ref_delay[3]),
    .ref_slip     (ref_slip[3]),
    .wt_ren       (wt_ren[3]),
    .wt_raddr     (wt_raddr[3]),
    .wt_rdata     (wt_rdata[3]),
    .wt_wen       (wt_wen[3]),
    .wt_waddr     (wt_waddr[3]),
    .wt_wdata     (wt_wdata[3]),
    .wt_wmask     (wt_wmask[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (chain_scan_out[23:18])
  );

  // weight SRAMs, wired straight to the chain pins
  for (genvar c = 0; c < 4; c++) begin : g_chain
    for (genvar s = 0; s < NW; s++) begin : g_wram
      weight_ram u_wram (
        .clk   (clk_core),
        .ren   (wt_ren[c][s]),
        .raddr (wt_raddr[c][6*s +: 6]),
        .rdata (wt_rdata[c][64*s +: 64]),
        .wen   (wt_wen[c][s]),
        .waddr (wt_waddr[c][6*s +: 6]),
        .wdata (wt_wdata[c][64*s +: 64]),
        .wmask (wt_wmask[c][2*s +: 2])
      );
    end
  end

  // the top's own scan chains are stitched after placement
  assign top_scan_in = scan_in[27:24];
  assign scan_out = {4'b0, chain_scan_out};

endmodule
