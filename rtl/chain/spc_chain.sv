module spc_chain #(
  parameter int TAPS = spc_pkg::TAPS,
  localparam int NW = TAPS / 4
) (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 rx_fclk,
  input  logic                 rx_rst_n,
  input  logic [5:0]           rx_data,
  input  logic                 rx_frame,
  input  logic [3:0]           agc_set,
  input  logic [7:0]           ref_sample,
  output logic                 ref_take,
  output logic                 ref_waited,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q,
  output logic                 out_valid,
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [9:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic                 chain_enable,
  output logic [9:0]           ref_delay,
  input  logic                 ref_slip,
  output logic [NW-1:0]        wt_ren,
  output logic [6*NW-1:0]      wt_raddr,
  input  logic [64*NW-1:0]     wt_rdata,
  output logic [NW-1:0]        wt_wen,
  output logic [6*NW-1:0]      wt_waddr,
  output logic [64*NW-1:0]     wt_wdata,
  output logic [2*NW-1:0]      wt_wmask,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic rx_rst;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_rx_reset (
    .clk         (rx_fclk),
    .rst_n_async (rx_rst_n),
    .rst         (rx_rst)
  );

  // receive path
  logic [23:0] rx_word;
  logic        rx_word_valid;
  logic [23:0] fifo_data;
  logic [3:0]  fifo_count;
  logic        fifo_ready;
  logic [15:0] drops;
  logic        pop;

  rx_capture u_rx_capture (
    .clk        (rx_fclk),
    .rst        (rx_rst),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .word       (rx_word),
    .word_valid (rx_word_valid)
  );

  rx_fifo u_rx_fifo (
    .wclk   (rx_fclk),
    .wrst   (rx_rst),
    .wdata  (rx_word),
    .wvalid (rx_word_valid),
    .rclk   (clk_core),
    .rrst   (core_rst),
    .pop    (pop),
    .rdata  (fifo_data),
    .count  (fifo_count),
    .ready  (fifo_ready),
    .drops  (drops)
  );

  // configuration
  logic        ctrl_adapt;
  logic [3:0]  ctrl_mu;
  logic        port_free;
  logic        clear_busy;
  logic        clear_start;
  logic        access_read;
  logic        access_write;
  logic [2:0]  access_sram;
  logic [5:0]  access_word;
  logic        access_half;
  logic [31:0] access_data;
  logic [64*NW-1:0] weight;

  chain_regs #(
    .TAPS (TAPS)
  ) u_chain_regs (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .chain_enable (chain_enable),
    .ctrl_adapt   (ctrl_adapt),
    .ctrl_mu      (ctrl_mu),
    .ref_delay    (ref_delay),
    .ref_slip     (ref_slip),
    .drops        (drops),
    .port_free    (port_free),
    .clear_busy   (clear_busy),
    .clear_start  (clear_start),
    .access_read  (access_read),
    .access_write (access_write),
    .access_sram  (access_sram),
    .access_word  (access_word),
    .access_half  (access_half),
    .access_data  (access_data),
    .weight       (weight)
  );

  // slot control and weight ports
  logic                     take;
  logic                     waited;
  logic                     sample_load;
  logic [1:0]               phase;
  logic [1:0]               lms_offset;
  logic                     fir_enable;
  logic                     lms_enable;
  logic signed [7:0]        error_i;
  logic signed [7:0]        error_q;
  logic [3:0]               lms_mu;
  logic [64*NW-1:0]         updated;

  weight_pipe #(
    .TAPS (TAPS)
  ) u_weight_pipe (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .fifo_count   (fifo_count),
    .fifo_ready   (fifo_ready),
    .agc_set      (agc_set),
    .ctrl_enable  (chain_enable),
    .ctrl_adapt   (ctrl_adapt),
    .ctrl_mu      (ctrl_mu),
    .take         (take),
    .waited       (waited),
    .pop          (pop),
    .sample_load  (sample_load),
    .phase        (phase),
    .lms_offset   (lms_offset),
    .fir_enable   (fir_enable),
    .lms_enable   (lms_enable),
    .lms_mu       (lms_mu),
    .weight       (weight),
    .updated      (updated),
    .port_free    (port_free),
    .clear_busy   (clear_busy),
    .clear_start  (clear_start),
    .access_read  (access_read),
    .access_write (access_write),
    .access_sram  (access_sram),
    .access_word  (access_word),
    .access_half  (access_half),
    .access_data  (access_data),
    .wt_ren       (wt_ren),
    .wt_raddr     (wt_raddr),
    .wt_rdata     (wt_rdata),
    .wt_wen       (wt_wen),
    .wt_waddr     (wt_waddr),
    .wt_wdata     (wt_wdata),
    .wt_wmask     (wt_wmask)
  );

  // reference window
  logic [(TAPS+2)*12-1:0] window;

  ref_window #(
    .TAPS (TAPS)
  ) u_ref_window (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .take       (take),
    .waited     (waited),
    .ref_sample (ref_sample),
    .ref_take   (ref_take),
    .ref_waited (ref_waited),
    .window     (window)
  );

  // filter and update lanes, one per weight SRAM
  logic [26*NW-1:0] acc_i;
  logic [26*NW-1:0] acc_q;

  for (genvar s = 0; s < NW; s++) begin : g_lane
    fir_lane #(
      .TAPS (TAPS),
      .LANE (s)
    ) u_fir_lane (
      .clk      (clk_core),
      .scan_en  (scan_en),
      .enable   (fir_enable),
      .phase    (phase),
      .ref_take (ref_take),
      .window   (window),
      .coeff_i  (weight[64*s+16 +: 16]),
      .coeff_q  (weight[64*s+48 +: 16]),
      .acc_i    (acc_i[26*s +: 26]),
      .acc_q    (acc_q[26*s +: 26])
    );

    lms_lane #(
      .TAPS (TAPS),
      .LANE (s)
    ) u_lms_lane (
      .clk      (clk_core),
      .scan_en  (scan_en),
      .enable   (lms_enable),
      .phase    (phase),
      .offset   (lms_offset),
      .window   (window),
      .error_i  (error_i),
      .error_q  (error_q),
      .mu       (lms_mu),
      .weight   (weight[64*s +: 64]),
      .updated  (updated[64*s +: 64])
    );
  end

  // output
  canceller #(
    .TAPS (TAPS)
  ) u_canceller (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .load      (sample_load),
    .sample    (fifo_data),
    .acc_i     (acc_i),
    .acc_q     (acc_q),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_valid (out_valid),
    .error_i   (error_i),
    .error_q   (error_q)
  );

endmodule
