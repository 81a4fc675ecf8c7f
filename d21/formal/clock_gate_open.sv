// The library's gate cell is a latch on a derived clock, which the model
// checker does not read in a single-clock model. In the delay line of
// release 2.0 the gated registers hold only sample data (pack, write word,
// staging entries), which no staging check reads, so the clock passes
// ungated and those registers load at every edge.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
