module ref_gen (
  input  logic               clk,
  input  logic               rst,
  input  logic               agg_in,
  input  logic signed [14:0] frequency,
  input  logic signed [25:0] correction,
  output logic               sample_strobe,
  output logic [7:0]         sample,
  output logic [9:0]         sample_count,
  output logic [11:0]        sample_phase,
  output logic               history_full
);

  // the accumulator holds 12 integer and 16 fraction bits of a phase unit.
  // each edge adds 768 * 2^16 + frequency + correction and wraps at 3125 * 2^16
  localparam logic [27:0] StepBase = 28'(768 * 65536);
  localparam logic [28:0] WrapBase = 29'(-2357 * 65536);
  localparam logic [9:0]  LastRemainder = 10'd768;

  logic        agg_level;
  logic [2:0]  level;
  logic [27:0] accumulator;
  logic [28:0] accumulator_wide;
  logic [28:0] frequency_wide;
  logic [28:0] correction_wide;
  logic [28:0] partial_sum;
  logic [28:0] partial_carry;
  logic [27:0] advanced;
  logic [28:0] wrapped;
  logic        instant;
  logic [11:0] phase_delayed;
  logic        hit_1;
  logic [9:0]  remainder_1;
  logic        hit_2;
  logic [5:0]  weight;
  logic [5:0]  weight_2;
  logic [7:0]  twice_weight;
  logic [7:0]  mixed;

  // aggressor synchronizer
  sync_bit #(
    .STAGES (3)
  ) u_agg_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (agg_in),
    .sync_out (agg_level)
  );

  // synchronizer output at the last three edges, newest in bit 0
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else begin
      level <= {level[1:0], agg_level};
    end
  end

  // phase accumulator
  // accumulator, frequency and correction pass one carry-save stage ahead of
  // the carry chain, because this recurrence cannot take a register
  assign frequency_wide = 29'(frequency);
  assign correction_wide = 29'(correction);
  assign accumulator_wide = {1'b0, accumulator};
  assign partial_sum = accumulator_wide ^ frequency_wide ^ correction_wide;
  assign partial_carry = {(accumulator_wide[27:0] & frequency_wide[27:0]) | (accumulator_wide[27:0] & correction_wide[27:0]) | (frequency_wide[27:0] & correction_wide[27:0]), 1'b0};
  assign advanced = partial_sum[27:0] + partial_carry[27:0] + StepBase;
  assign wrapped = partial_sum + partial_carry + WrapBase;
  assign instant = ~wrapped[28];

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (instant) begin
      accumulator <= wrapped[27:0];
    end else begin
      accumulator <= advanced;
    end
  end

  // stage 1: instant found, r = new integer phase
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_1       <= 1'b0;
      remainder_1 <= '0;
    end else begin
      hit_1       <= instant;
      remainder_1 <= wrapped[25:16];
    end
  end

  // stage 2: a = (r * 85) >> 10
  // r passes 768 only under a large correction; it is taken as 768 then
  always_comb begin
    if (remainder_1 > LastRemainder) begin
      weight = 6'd63;
    end else begin
      weight = 6'(({remainder_1, 6'd0} + {2'd0, remainder_1, 4'd0} + {4'd0, remainder_1, 2'd0} + {6'd0, remainder_1}) >> 10);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_2 <= '0;
      hit_2    <= 1'b0;
    end else begin
      weight_2 <= weight;
      hit_2    <= hit_1;
    end
  end

  // stage 3: s_prev * a + s_cur * (64 - a), where the instant's s_cur has
  // moved to level[1] by now
  assign twice_weight = {1'b0, weight_2, 1'b0};

  always_comb begin
    case (level[2:1])
      2'b11:   mixed = 8'sd64;
      2'b00:   mixed = -8'sd64;
      2'b10:   mixed = twice_weight - 8'd64;
      default: mixed = 8'd64 - twice_weight;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_strobe <= 1'b0;
      sample        <= '0;
    end else begin
      sample_strobe <= hit_2;
      if (hit_2) begin
        sample <= mixed;
      end
    end
  end

  // sample count P
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
      history_full <= 1'b0;
    end else if (hit_2) begin
      sample_count <= sample_count + 10'd1;
      if (sample_count == 10'd1023) begin
        history_full <= 1'b1;
      end
    end
  end

  // integer phase two edges late, so that it pairs with the P of its edge
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_delayed <= '0;
      sample_phase  <= '0;
    end else begin
      phase_delayed <= accumulator[27:16];
      sample_phase  <= phase_delayed;
    end
  end

  // P and its phase, read as one number of samples, never step back but at
  // the wrap of P; not judged while the reset is unknown, before the reset
  // synchronizer has seen two edges in a four-state simulation
  formed_count_forward: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ((sample_count == $past(sample_count)) & (sample_phase >= $past(sample_phase)))
    | (sample_count == $past(sample_count) + 10'd1)
  );

endmodule
