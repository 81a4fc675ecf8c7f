module weight_pipe #(
  parameter int TAPS = spc_pkg::TAPS
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [3:0]                fifo_count,
  input  logic                      fifo_ready,
  input  logic [3:0]                agc_set,
  input  logic                      ctrl_enable,
  input  logic                      ctrl_adapt,
  input  logic [3:0]                ctrl_mu,
  output logic                      take,
  output logic                      waited,
  output logic                      pop,
  output logic                      sample_load,

  output logic [1:0]                phase,
  output logic [1:0]                lms_offset,
  output logic                      fir_enable,
  output logic                      lms_enable,
  output logic [3:0]                lms_mu,
  output logic [64*(TAPS/4)-1:0]    weight,
  input  logic [64*(TAPS/4)-1:0]    updated,

  output logic                      port_free,
  output logic                      clear_busy,
  input  logic                      clear_start,
  input  logic                      access_read,
  input  logic                      access_write,
  input  logic [2:0]                access_sram,
  input  logic [5:0]                access_word,
  input  logic                      access_half,
  input  logic [31:0]               access_data,

  output logic [TAPS/4-1:0]         wt_ren,
  output logic [6*(TAPS/4)-1:0]     wt_raddr,
  input  logic [64*(TAPS/4)-1:0]    wt_rdata,
  output logic [TAPS/4-1:0]         wt_wen,
  output logic [6*(TAPS/4)-1:0]     wt_waddr,
  output logic [64*(TAPS/4)-1:0]    wt_wdata,
  output logic [2*(TAPS/4)-1:0]     wt_wmask
);

  localparam int NW = TAPS / 4;

  // slot grid, phase 3 is the cycle before edge A
  logic slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign slot_start = (phase == 2'd3);

  // slot decision
  // a claim is held from A to its pop at A+7, so the next slot's decision
  // counts it against the occupancy and one word is never claimed twice
  logic claim;
  logic claim_cur;
  logic claim_prev;

  assign claim = fifo_ready & (fifo_count > {3'd0, claim_cur});

  always_ff @(posedge clk) begin
    if (rst | ~fifo_ready) begin
      claim_cur <= 1'b0;
      claim_prev <= 1'b0;
    end else if (slot_start) begin
      claim_cur <= claim;
      claim_prev <= claim_cur;
    end else if (phase == 2'd2) begin
      claim_prev <= 1'b0;
    end
  end

  // wait of the word that the next slot claims: an unclaimed word already in
  // the FIFO in the second cycle of the slot has waited three cycles or more
  // when the slot claims it. claim_prev is still counted then, because its
  // word is popped at the end of the third cycle
  logic [1:0] claimed;

  assign claimed = {1'b0, claim_cur} + {1'b0, claim_prev};

  always_ff @(posedge clk) begin
    if (rst) begin
      waited <= 1'b0;
    end else if (phase == 2'd1) begin
      waited <= fifo_ready & (fifo_count > {2'd0, claimed});
    end
  end

  // slot context, loaded at A
  logic [3:0] set_cur;
  logic [3:0] set_prev;
  logic       enabled_cur;
  logic       enabled_prev;
  logic       update_cur;
  logic       update_prev;
  logic       take_cur;
  logic [1:0] takes;
  logic [3:0] mu_cur;
  logic       gave_output;

  assign take = slot_start & claim & ctrl_enable;
  assign pop = claim_prev & fifo_ready & (phase == 2'd2);
  assign sample_load = pop & enabled_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      gave_output <= 1'b0;
    end else begin
      gave_output <= sample_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_cur <= '0;
      set_prev <= '0;
      enabled_cur <= 1'b0;
      enabled_prev <= 1'b0;
      update_cur <= 1'b0;
      update_prev <= 1'b0;
      take_cur <= 1'b0;
      takes <= '0;
      mu_cur <= '0;
    end else if (slot_start) begin
      set_cur <= agc_set;
      set_prev <= set_cur;
      enabled_cur <= ctrl_enable;
      enabled_prev <= enabled_cur;
      update_cur <= gave_output & ctrl_adapt & ctrl_enable & (set_prev == agc_set);
      update_prev <= update_cur;
      take_cur <= take;
      takes <= {1'b0, take_cur} + {1'b0, take};
      mu_cur <= ctrl_mu;
    end
  end

  // mu held for the shifts at A+2 to A+5
  always_ff @(posedge clk) begin
    if (rst) begin
      lms_mu <= '0;
    end else if (phase == 2'd0) begin
      lms_mu <= mu_cur;
    end
  end

  // the update reference of group 0 is taken at A from the window before
  // that edge's shift, so only the previous slot's take offsets it
  assign lms_offset = slot_start ? {1'b0, take_cur} : takes;

  assign fir_enable = enabled_cur | enabled_prev;
  assign lms_enable = update_cur | update_prev | (slot_start & ctrl_enable & ctrl_adapt);
  assign port_free = ~ctrl_enable & ~enabled_cur & ~enabled_prev;

  // clear engine
  logic [5:0] clear_addr;
  logic       clear_last;
  logic       clear_write;

  assign clear_write = clear_busy & port_free & ~clear_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_last <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_last <= 1'b0;
      clear_addr <= '0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 6'd1;
      clear_last <= (clear_addr == 6'd63);
    end else if (clear_last) begin
      clear_busy <= 1'b0;
      clear_last <= 1'b0;
    end
  end

  // read port
  logic [NW-1:0] ren_next;
  logic [5:0]    raddr_next;
  logic          pipe_read;
  logic          read_done;

  assign pipe_read = slot_start ? ctrl_enable : enabled_cur;
  assign raddr_next = port_free ? access_word : {(slot_start ? agc_set : set_cur), phase + 2'd1};

  always_comb begin
    for (int s = 0; s < NW; s++) begin
      ren_next[s] = pipe_read | (access_read & (access_sram == 3'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_ren <= '0;
      read_done <= 1'b0;
    end else begin
      wt_ren <= ren_next;
      read_done <= |wt_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (|ren_next) begin
      wt_raddr <= {NW{raddr_next}};
    end
  end

  // read data
  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    weight <= wt_rdata;
  end

  // write port
  // group g of a slot is written at A+4+g, so groups 2 and 3 use the
  // context of the slot before the one now starting
  logic [NW-1:0]      wen_next;
  logic [5:0]         waddr_next;
  logic [64*NW-1:0]   wdata_next;
  logic [2*NW-1:0]    wmask_next;
  logic               pipe_write;
  logic               write_clk;

  assign pipe_write = phase[1] ? update_cur : update_prev;

  always_comb begin
    for (int s = 0; s < NW; s++) begin
      wen_next[s] = pipe_write | clear_write | (access_write & (access_sram == 3'(s)));
    end
    if (!port_free) begin
      waddr_next = {(phase[1] ? set_cur : set_prev), phase + 2'd2};
      wdata_next = updated;
      wmask_next = '1;
    end else if (clear_busy) begin
      waddr_next = clear_addr;
      wdata_next = '0;
      wmask_next = '1;
    end else begin
      waddr_next = access_word;
      wdata_next = {(2*NW){access_data}};
      wmask_next = {NW{access_half, ~access_half}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_wen <= '0;
    end else begin
      wt_wen <= wen_next;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (|wen_next),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wt_waddr <= {NW{waddr_next}};
    wt_wdata <= wdata_next;
    wt_wmask <= wmask_next;
  end

  // latency checks
  // read to write-back is 3 cycles (limit 7), and a sample's pop to the
  // last write-back its error drives is 8 cycles (limit 11)
  for (genvar s = 0; s < NW; s++) begin : g_latency
    assert property (@(posedge clk) disable iff (rst)
      wt_wen[s] && $past(!port_free) |->
        $past(wt_ren[s], 3) && $past(wt_raddr[6*s +: 6], 3) == wt_waddr[6*s +: 6]);
  end

  assert property (@(posedge clk) disable iff (rst)
    wt_wen[0] && $past(!port_free) && wt_waddr[1:0] == 2'd3 |-> $past(sample_load, 8));

  assert property (@(posedge clk) disable iff (rst)
    pop |-> fifo_count != 4'd0);

endmodule
