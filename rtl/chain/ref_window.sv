module ref_window #(
  parameter int TAPS = spc_pkg::TAPS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  take,
  input  logic                  waited,
  input  logic [7:0]            ref_sample,
  output logic                  ref_take,
  output logic                  ref_waited,
  output logic [(TAPS+2)*12-1:0] window
);

  localparam int DEPTH = TAPS + 2;

  // samples are kept as radix-4 Booth digits ({neg, two, one} per digit,
  // digit 0 in the low bits), so the encoders sit on the input path rather
  // than in front of the multipliers
  function automatic logic [11:0] booth_digits(input logic [7:0] value);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j+2] = bits[2*j+2];
    end
    return digits;
  endfunction

  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // newest sample in window[11:0]
  always_ff @(posedge window_clk) begin
    if (rst) begin
      window <= '0;
    end else begin
      window <= {window[(DEPTH-1)*12-1:0], booth_digits(ref_sample)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_take   <= 1'b0;
      ref_waited <= 1'b0;
    end else begin
      ref_take   <= take;
      ref_waited <= take & waited;
    end
  end

endmodule
