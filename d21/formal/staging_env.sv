module staging_env #(
  parameter int SURPLUS_MAX = 46,
  parameter int DEFICIT_MAX = 22,
  parameter logic [3:0] CHAINS = 4'b1111,
  parameter bit DELAY_RULE = 1'b1
) (
  input  logic             clk,
  input  logic             instant,
  input  logic [7:0]       sample,
  input  logic [11:0]      sample_phase,
  input  logic [31:0]      ram_rdata,
  input  logic [3:0]       chain_enable,
  input  logic [3:0][9:0]  ref_delay,
  input  logic [3:0]       ref_take,
  input  logic [3:0]       ref_waited,
  input  logic [3:0]       lost_clear
);

  // reset for the first two edges
  logic [1:0] reset_count = '0;
  logic       rst;

  assign rst = (reset_count < 2'd2);

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  // reference generator outputs
  logic       sample_strobe;
  logic [9:0] sample_count;
  logic       history_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_strobe <= 1'b0;
      sample_count  <= '0;
      history_full  <= 1'b0;
    end else begin
      sample_strobe <= instant;
      if (instant) begin
        sample_count <= sample_count + 10'd1;
        if (sample_count == 10'd1023) begin
          history_full <= 1'b1;
        end
      end
    end
  end

  delay_line u_line (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .sample_strobe (sample_strobe),
    .sample        (sample),
    .sample_count  (sample_count),
    .sample_phase  (sample_phase),
    .history_full  (history_full),
    .ram_ce        (),
    .ram_we        (),
    .ram_addr      (),
    .ram_wdata     (),
    .ram_rdata     (ram_rdata),
    .chain_enable  (chain_enable),
    .ref_delay     (ref_delay),
    .ref_take      (ref_take),
    .ref_waited    (ref_waited),
    .ref_sample    (),
    .ref_slip      (),
    .chain_enabled (),
    .chain_running (),
    .take_valid    (),
    .take_count    (),
    .take_phase    (),
    .lost_word     (),
    .lost_clear    (lost_clear),
    .lost_count    ()
  );

  // instants 3 to 5 edges apart: a step is 768 phase units within 0.25 for
  // F, and a correction of at most 147 comes once in four edges (Reference
  // generator, and Sizes and margins, Staging lag)
  logic [2:0] since_instant;

  always_ff @(posedge clk) begin
    if (rst || instant) begin
      since_instant <= '0;
    end else if (since_instant != 3'd7) begin
      since_instant <= since_instant + 3'd1;
    end
  end

  always_comb begin
    assume (!(rst && instant));
    assume (!instant || (since_instant >= 3'd2));
    assume (rst || instant || (since_instant < 3'd4));
  end

  // The loop is replaced by its envelope. Over any E edges 4 * dP - E stays
  // at most 46, because dP - N < 1 + Z(t2) - Z(t1) and Z(t*) - Z(t1) < 10.75
  // (Sizes and margins, Staging lag). The surplus is the largest such sum
  // that ends at this edge, in quarter samples.
  logic [6:0] surplus;

  always_ff @(posedge clk) begin
    if (rst) begin
      surplus <= '0;
    end else if (instant) begin
      surplus <= surplus + 7'd3;
    end else if (surplus != '0) begin
      surplus <= surplus - 7'd1;
    end
  end

  always_comb begin
    assume (surplus <= 7'(SURPLUS_MAX));
  end

  // Below, P may fall up to DEFICIT_MAX samples behind 1006/4096 sample an
  // edge, just under the slowest fixed rate of 0.24568. The specification
  // gives only the resulting lag of -24, and 22 is the largest deficit for
  // which the lag sums still keep it.
  logic [19:0] deficit;

  always_ff @(posedge clk) begin
    if (rst) begin
      deficit <= '0;
    end else if (instant) begin
      deficit <= (deficit > 20'd3090) ? deficit - 20'd3090 : '0;
    end else begin
      deficit <= deficit + 20'd1006;
    end
  end

  always_comb begin
    assume (deficit <= 20'(DEFICIT_MAX * 4096));
  end

  // chain side of each staging
  logic [3:0][1:0] slot_phase;
  logic [3:0]      enable_seen;
  logic [3:0][9:0] delay_seen;
  logic [3:0]      written;
  logic [3:0][2:0] since_write;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      slot_phase[c] <= slot_phase[c] + 2'd1;
      if (rst || written[c]) begin
        since_write[c] <= '0;
      end else if (since_write[c] != 3'd7) begin
        since_write[c] <= since_write[c] + 3'd1;
      end
    end
    enable_seen <= chain_enable;
    delay_seen  <= ref_delay;
  end

  for (genvar c = 0; c < 4; c++) begin : gen_chain
    assign written[c] = (chain_enable[c] != enable_seen[c]) || (ref_delay[c] != delay_seen[c]);

    always_comb begin
      // chains left out are held disabled
      assume (CHAINS[c] || !chain_enable[c]);

      // enable and delay reset in the chain (chain_regs)
      assume (!rst || (!chain_enable[c] && (ref_delay[c] == 10'd64)));

      // one take a slot at edge A, registered from take = slot_start &
      // claim & ctrl_enable (weight_pipe, ref_window; Core slot pipeline)
      assume (!ref_take[c] || (slot_phase[c] == 2'd0));
      assume (!ref_take[c] || (!rst && enable_seen[c]));

      // no rule on ref_waited: the monitor reads it at every take, and any
      // value leaves at most one regular slot in a gap

      // DELAY 16 to 989, written only while the chain is disabled
      // (Delay line and staging; chain_regs delay_error)
      assume ((ref_delay[c] >= 10'd16) && (ref_delay[c] <= 10'd989));
      assume (!DELAY_RULE || (ref_delay[c] == delay_seen[c]) || (!chain_enable[c] && !enable_seen[c]));

      // transfers are serialized and each waits for its acknowledge through
      // two cfg_clk stages, so register writes to a chain, and the first
      // after the core reset, lie 8 or more edges apart (Bampton-SPC
      // interface, Register port)
      assume (!written[c] || (!rst && (since_write[c] == 3'd7)));
    end
  end

endmodule
