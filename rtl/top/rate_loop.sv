module rate_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               steer_enable,
  input  logic [3:0]         steer_kp,
  input  logic [3:0]         steer_ki,
  input  logic [3:0]         chain_enabled,
  input  logic [3:0]         chain_running,
  input  logic [3:0]         take_valid,
  input  logic [3:0][9:0]    take_count,
  input  logic [3:0][11:0]   take_phase,
  input  logic [3:0]         lost_word,
  output logic signed [14:0] frequency,
  output logic signed [25:0] correction,
  output logic [1:0]         source,
  output logic               active,
  output logic               averaging,
  output logic               lock
);

  localparam logic [11:0]        LastTake = 12'd3071;
  localparam logic signed [28:0] LockLimit = 29'sd600000;
  localparam logic signed [28:0] LockInside = 29'sd599999;
  localparam logic signed [29:0] IntegralHigh = 30'sd67104768;
  localparam logic signed [29:0] IntegralOver = 30'sd67104769;
  localparam logic signed [29:0] IntegralLow = -30'sd67104768;

  typedef enum logic [1:0] {
    IDLE,
    AVERAGE,
    RUN
  } loop_state_t;

  loop_state_t state;
  logic [3:0]  eligible;
  logic [1:0]  lowest;
  logic        leave;
  logic        take;
  logic        lost;
  logic [9:0]  count_taken;
  logic [11:0] phase_taken;
  logic        first;
  logic [9:0]  take_total;
  logic [9:0]  take_expected;
  logic [9:0]  distance;
  logic        in_range;
  logic [3:0]  digit;

  logic signed [16:0] take_error;
  logic signed [16:0] error;
  logic               error_valid;
  logic [11:0]        block_count;
  logic signed [27:0] block_sum;
  logic signed [27:0] block_next;
  logic signed [27:0] set_point;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] block_above;
  logic signed [28:0] block_below;
  logic signed [29:0] integral_above;
  logic signed [29:0] integral_below;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [28:0] steer_error;
  logic               steer_valid;
  logic signed [27:0] integral;
  logic signed [28:0] integral_step;
  logic signed [27:0] integral_sum;

  // source selection
  assign eligible = chain_enabled & chain_running;

  always_comb begin
    lowest = 2'd3;
    for (int c = 3; c >= 0; c--) begin
      if (eligible[c]) begin
        lowest = 2'(c);
      end
    end
  end

  // the source's stage register is captured here at its take, so that the
  // select and the wire from the chain's column take one cycle and the
  // take-count subtraction and the error's adders the next
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      lost <= 1'b0;
    end else begin
      take <= (state != IDLE) & take_valid[source];
      lost <= (state != IDLE) & lost_word[source];
    end
  end

  always_ff @(posedge clk) begin
    count_taken <= take_count[source];
    phase_taken <= take_phase[source];
  end

  // error of a take against the take count, e = d * 3125 + phase
  assign take_expected = first ? count_taken : take_total;
  assign distance = count_taken - take_expected;
  assign in_range = (distance[9:3] == 7'd0) | (distance[9:3] == 7'h7f);
  assign digit = distance[3:0];

  assign take_error = 17'(phase_taken)
                    + (digit[0] ? 17'sd3125 : 17'sd0)
                    + (digit[1] ? 17'sd6250 : 17'sd0)
                    + (digit[2] ? 17'sd12500 : 17'sd0)
                    - (digit[3] ? 17'sd25000 : 17'sd0);

  // back to IDLE when steering is off, the source stops or a take is out of range
  assign leave = (state != IDLE) & (~steer_enable | ~eligible[source] | (take & ~in_range));

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      source      <= '0;
      first       <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      error_valid <= 1'b0;
      if (state == IDLE) begin
        if (steer_enable & (|eligible)) begin
          state  <= AVERAGE;
          source <= lowest;
          first  <= 1'b1;
        end
      end else if (leave) begin
        state <= IDLE;
      end else begin
        if (take) begin
          first       <= 1'b0;
          error_valid <= 1'b1;
        end
        if ((state == AVERAGE) & error_valid & (block_count == LastTake)) begin
          state <= RUN;
        end
      end
    end
  end

  // take count Tc, one more for every take or lost word of the source
  always_ff @(posedge clk) begin
    if (take) begin
      take_total <= take_expected + 10'd1;
    end else if (lost) begin
      take_total <= take_total + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      error <= take_error;
    end
  end

  // 3,072-take sums: the set point in AVERAGE, the lock test in RUN
  // the block is in lock when |S + e - S0| < 600000, tested as two sums
  assign block_next = block_sum + 28'(error);
  assign block_above = 29'(block_sum) + 29'(error) - 29'(set_point) - LockLimit;
  assign block_below = 29'(block_sum) + 29'(error) - 29'(set_point) + LockInside;

  always_ff @(posedge clk) begin
    if ((state == IDLE) | (error_valid & (block_count == LastTake))) begin
      block_sum   <= '0;
      block_count <= '0;
    end else if (error_valid) begin
      block_sum   <= block_next;
      block_count <= block_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == AVERAGE) & error_valid & (block_count == LastTake)) begin
      set_point <= block_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
    end else if ((state == IDLE) | leave) begin
      lock <= 1'b0;
    end else if ((state == RUN) & error_valid & (block_count == LastTake)) begin
      lock <= block_above[28] & ~block_below[28];
    end
  end

  // eps = S0 - 3072 * e, positive when the reference lags the takes
  always_ff @(posedge clk) begin
    if (error_valid) begin
      steer_error <= 29'(set_point) - (29'(error) <<< 11) - (29'(error) <<< 10);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= (state == RUN) & ~leave & error_valid;
    end
  end

  // integrator, 12 bits below F, clamped by two sums beside its own, and the
  // one-edge proportional correction
  assign integral_step = steer_error >>> steer_ki;
  assign integral_sum = integral + 28'(integral_step);
  assign integral_above = 30'(integral) + 30'(integral_step) - IntegralOver;
  assign integral_below = 30'(integral) + 30'(integral_step) - IntegralLow;

  always_ff @(posedge clk) begin
    if (rst) begin
      integral   <= '0;
      correction <= '0;
    end else begin
      correction <= '0;
      if ((state == RUN) & ~leave & steer_valid) begin
        correction <= 26'((steer_error >>> 4) >>> steer_kp);
        if (~integral_above[29]) begin
          integral <= 28'(IntegralHigh);
        end else if (integral_below[29]) begin
          integral <= 28'(IntegralLow);
        end else begin
          integral <= 28'(integral_sum);
        end
      end
    end
  end

  // F = (I + 2048) >>> 12
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
    end else begin
      frequency <= 15'((integral + 28'sd2048) >>> 12);
    end
  end

  assign active = (state != IDLE);
  assign averaging = (state == AVERAGE);

  // not judged while the reset is unknown, as in a four-state simulation
  // before the reset synchronizer has seen two edges
  frequency_in_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) frequency != 15'sh4000
  );

  correction_only_in_run: assert property (
    @(posedge clk) disable iff (rst) (state != RUN) |-> (correction == 26'sd0)
  );

endmodule
