module staging_proof #(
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

  staging_env #(
    .SURPLUS_MAX (SURPLUS_MAX),
    .DEFICIT_MAX (DEFICIT_MAX),
    .CHAINS      (CHAINS),
    .DELAY_RULE  (DELAY_RULE)
  ) u_env (
    .clk          (clk),
    .instant      (instant),
    .sample       (sample),
    .sample_phase (sample_phase),
    .ram_rdata    (ram_rdata),
    .chain_enable (chain_enable),
    .ref_delay    (ref_delay),
    .ref_take     (ref_take),
    .ref_waited   (ref_waited),
    .lost_clear   (lost_clear)
  );

  // Invariants that carry the lag from take to take. The lag
  // L = P - D - index - 1 is read with the current P, two edges before the
  // take at slot phase 0 that it decides. Every edge adds at most 1 to
  // 4 * P - surplus and at least 1006 to 4096 * P + deficit, so while the
  // index moves one sample a slot the upper sum rises by at most 4 and the
  // lower sum falls by at most 72 a slot. A skip takes 4 off the upper sum
  // and a repeat adds at least 4024 to the lower. With a surplus of 46 the
  // upper limit of 12 gives L <= 14, and with a deficit of 22 samples the
  // lower limit at 16 empty slots gives L >= -24.
  for (genvar c = 0; c < 4; c++) begin : gen_chain
    logic              decision;
    logic              on_path;
    logic              locked_seen;
    logic              regular_seen;
    logic [9:0]        lag_wrapped;
    logic signed [9:0] lag;
    logic signed [15:0] upper;
    logic signed [23:0] lower;
    logic signed [23:0] lower_floor;

    assign decision = (u_env.slot_phase[c] == 2'd2) && !u_env.rst;
    assign lag_wrapped = u_env.sample_count - u_env.ref_delay[c] - u_env.u_line.gen_stage[c].index - 10'd1;
    assign lag = $signed(lag_wrapped);
    assign upper = 16'(4 * lag) - 16'($signed({9'd0, u_env.surplus}));
    assign lower = 24'(4096 * lag) + 24'($signed({4'd0, u_env.deficit}));
    assign lower_floor = -24'sd8264 - 24'sd72 * $signed({19'd0, u_env.u_line.gen_stage[c].run});

    // the index is still on its path while enabled and locked an edge ago
    always_ff @(posedge clk) begin
      locked_seen <= u_env.u_line.gen_stage[c].locked;
    end

    assign on_path = locked_seen && u_env.u_line.gen_stage[c].enabled;

    // the one regular slot of a gap leaves the index where it is and so
    // adds a sample to the lag
    always_ff @(posedge clk) begin
      if (u_env.rst || ref_take[c] || !u_env.u_line.gen_stage[c].enabled) begin
        regular_seen <= 1'b0;
      end else if (u_env.u_line.gen_stage[c].empty_slot && u_env.u_line.gen_stage[c].regular) begin
        regular_seen <= 1'b1;
      end
    end

    always_comb begin
      if (CHAINS[c] && !u_env.rst) begin
        // take monitor on the slot grid
        monitor_on_grid: assert (!u_env.u_line.gen_stage[c].running
                || ((u_env.u_line.gen_stage[c].gap[1:0] + 2'd1 == u_env.slot_phase[c])
                    && (u_env.u_line.gen_stage[c].run == 5'(u_env.u_line.gen_stage[c].gap[5:2]))
                    && !u_env.u_line.gen_stage[c].gap[6]));
        run_bounded: assert (u_env.u_line.gen_stage[c].run <= 5'd16);
        regular_once: assert (!regular_seen || (u_env.u_line.gen_stage[c].run != 5'd0));

        // the slot taken as regular is the monitor's own flag, and only a
        // take that did not wait can have one after it
        taken_regular: assert (!u_env.u_line.gen_stage[c].running
                || (u_env.u_line.gen_stage[c].taken == regular_seen));
        taken_low: assert (!u_env.u_line.gen_stage[c].taken || u_env.u_line.gen_stage[c].last_low);

        // a regular slot clears space, which then counts the later empty
        // slots of the gap alongside run and so stays below 52
        regular_space: assert (!regular_seen || !u_env.u_line.gen_stage[c].running
                || (u_env.u_line.gen_stage[c].space < 6'(u_env.u_line.gen_stage[c].run)));

        // lag sums at the decision. a slot taken as regular left the index
        // where a lost word would have moved it, one sample of lag above the
        // floor of its run, which a take that finds it lost moves back
        if (decision && on_path) begin
          lag_upper_sum: assert (upper <= 16'sd8 + (regular_seen ? 16'sd4 : 16'sd0));
          lag_lower_sum: assert (lower >= lower_floor + (regular_seen ? 24'sd4096 : 24'sd0));
        end
      end
    end
  end

endmodule
