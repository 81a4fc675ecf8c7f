module reg_port #(
  parameter int TAPS = spc_pkg::TAPS
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk_core,
  input  logic         core_rst,
  output logic [3:0]   chain_req,
  output logic         chain_we,
  output logic [9:0]   chain_addr,
  output logic [31:0]  chain_wdata,
  input  logic [3:0]   chain_ack,
  input  logic [127:0] chain_rdata,
  output logic         steer_enable,
  output logic [3:0]   steer_kp,
  output logic [3:0]   steer_ki,
  input  logic [14:0]  loop_frequency,
  input  logic [1:0]   loop_source,
  input  logic         loop_active,
  input  logic         loop_averaging,
  input  logic         loop_lock,
  output logic [3:0]   lost_clear,
  input  logic [63:0]  lost_count
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4301;

  // handshake synchronizers
  // none is reset, so neither reset alone changes the levels the other side sees
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_cfg;
  logic core_reset_cfg;
  logic request_reset;
  logic request_reset_cfg;

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk      (clk_core),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_core)
  );

  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_cfg)
  );

  sync_bit #(.STAGES(2)) u_core_reset_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (core_rst),
    .sync_out (core_reset_cfg)
  );

  sync_bit #(.STAGES(2)) u_request_reset_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (request_reset),
    .sync_out (request_reset_cfg)
  );

  // cfg side
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WITHDRAW
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        accept;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_data;

  // the hold registers load only on a real accept, so they are steady for
  // at least one cfg cycle after the request falls
  assign accept = (cfg_state == IDLE) & reg_req & ~cfg_rst & ~acknowledge_cfg & ~core_reset_cfg & ~request_reset_cfg;

  // a core reset that met the request wins over an acknowledge seen in the
  // same cycle, so the transfer is issued again and takes effect after the reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (cfg_state)
        IDLE: begin
          if (accept) begin
            request <= 1'b1;
            cfg_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (request_reset_cfg) begin
            request <= 1'b0;
            cfg_state <= WITHDRAW;
          end else if (acknowledge_cfg) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            cfg_state <= IDLE;
          end
        end
        WITHDRAW: begin
          if (~acknowledge_cfg & ~core_reset_cfg & ~request_reset_cfg) begin
            request <= 1'b1;
            cfg_state <= REQUEST;
          end
        end
        default: begin
          request <= 1'b0;
          cfg_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else if ((cfg_state == REQUEST) & acknowledge_cfg & ~request_reset_cfg) begin
      reg_rdata <= read_data;
    end
  end

  // core side control
  logic       busy;
  logic       issue;
  logic       waiting;
  logic       cancelled;
  logic       start;
  logic       finish;
  logic       complete;
  logic [1:0] chain_index;
  logic       local_access;

  logic        transfer_we;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_wdata;

  assign start = request_core & ~acknowledge & ~busy & ~request_reset & ~core_rst;
  assign chain_index = transfer_addr[11:10];
  assign local_access = (transfer_addr[9:7] == 3'd5) | (transfer_addr[9:7] == 3'd6);
  assign finish = (issue & local_access) | (waiting & chain_ack[chain_index]);
  assign complete = finish & request_core & ~cancelled & ~core_rst;

  // a request that is up during a core reset is marked and no longer served.
  // the mark stays until the cfg side has withdrawn the request, so that side
  // sees even a short reset, and a request that arrived after the reset is
  // neither withdrawn nor served twice
  always_ff @(posedge clk_core) begin
    if (core_rst & request_core) begin
      request_reset <= 1'b1;
    end else if (~request_core) begin
      request_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      busy <= 1'b0;
      issue <= 1'b0;
      waiting <= 1'b0;
      cancelled <= 1'b0;
      chain_req <= 4'd0;
    end else begin
      issue <= start;
      chain_req <= 4'd0;
      if (start) begin
        busy <= 1'b1;
        cancelled <= 1'b0;
      end else begin
        if (finish) begin
          busy <= 1'b0;
        end
        if (busy & ~request_core) begin
          cancelled <= 1'b1;
        end
      end
      if (issue & ~local_access) begin
        chain_req[chain_index] <= 1'b1;
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  // transfer capture
  // the hold registers stay steady while the request is up and are taken one
  // core cycle after the synchronized request
  always_ff @(posedge clk_core) begin
    if (start) begin
      transfer_we <= hold_we;
      transfer_addr <= hold_addr;
      transfer_wdata <= hold_wdata;
    end
  end

  assign chain_we = transfer_we;
  assign chain_addr = transfer_addr[9:0];
  assign chain_wdata = transfer_wdata;

  // local registers
  logic        id_select;
  logic        taps_select;
  logic        steer_select;
  logic        frequency_select;
  logic        loop_select;
  logic        scratch_select;
  logic        lost_select;
  logic [31:0] scratch;
  logic [31:0] local_data;

  assign id_select = (transfer_addr == {2'd0, 3'd5, 6'd0, 1'b0});
  assign taps_select = (transfer_addr == {2'd0, 3'd5, 6'd0, 1'b1});
  assign steer_select = (transfer_addr == {2'd0, 3'd5, 6'd1, 1'b0});
  assign frequency_select = (transfer_addr == {2'd0, 3'd5, 6'd1, 1'b1});
  assign loop_select = (transfer_addr == {2'd0, 3'd5, 6'd2, 1'b0});
  assign scratch_select = (transfer_addr == {2'd0, 3'd6, 6'd0, 1'b0});
  assign lost_select = (transfer_addr[9:0] == {3'd6, 6'd1, 1'b0});

  always_comb begin
    local_data = 32'd0;
    if (id_select) begin
      local_data = ID_VALUE;
    end else if (taps_select) begin
      local_data = 32'(TAPS);
    end else if (steer_select) begin
      local_data = {20'd0, steer_ki, steer_kp, 3'd0, steer_enable};
    end else if (frequency_select) begin
      local_data = {{17{loop_frequency[14]}}, loop_frequency};
    end else if (loop_select) begin
      local_data = {27'd0, loop_lock, loop_averaging, loop_active, loop_source};
    end else if (scratch_select) begin
      local_data = scratch;
    end else if (lost_select) begin
      local_data = {16'd0, lost_count[16 * chain_index +: 16]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      scratch <= 32'd0;
    end else if (issue & scratch_select & transfer_we) begin
      scratch <= transfer_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      steer_enable <= 1'b0;
      steer_kp     <= 4'd4;
      steer_ki     <= 4'd11;
    end else if (issue & steer_select & transfer_we) begin
      steer_enable <= transfer_wdata[0];
      steer_kp     <= transfer_wdata[7:4];
      steer_ki     <= transfer_wdata[11:8];
    end
  end

  // LOST of the addressed chain, cleared at the decode edge
  for (genvar c = 0; c < 4; c++) begin : gen_lost_clear
    assign lost_clear[c] = issue & lost_select & transfer_we & (chain_index == 2'(c));
  end

  // acknowledge and read data
  // neither is reset. the acknowledge falls only with the request, and the
  // read data change only as it rises
  always_ff @(posedge clk_core) begin
    acknowledge <= request_core & (acknowledge | complete);
  end

  always_ff @(posedge clk_core) begin
    if (complete) begin
      if (local_access) begin
        read_data <= local_data;
      end else begin
        read_data <= chain_rdata[32 * chain_index +: 32];
      end
    end
  end

endmodule
