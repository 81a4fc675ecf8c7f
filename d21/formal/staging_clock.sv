module staging_clock #(
  parameter int SURPLUS_MAX = 46,
  parameter int DEFICIT_MAX = 22,
  parameter logic [3:0] CHAINS = 4'b1111,
  parameter bit DELAY_RULE = 1'b1
) (
  input  logic             step,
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

  staging_proof #(
    .SURPLUS_MAX (SURPLUS_MAX),
    .DEFICIT_MAX (DEFICIT_MAX),
    .CHAINS      (CHAINS),
    .DELAY_RULE  (DELAY_RULE)
  ) u_proof (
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

  // The script turns the flops on step into flops of the model checker's
  // own step, so that clk_past and inputs_past hold the values of the last
  // step.
  logic         clk_past = 1'b1;
  logic [108:0] inputs;
  logic [108:0] inputs_past;

  assign inputs = {instant, sample, sample_phase, ram_rdata, chain_enable, ref_delay, ref_take, ref_waited, lost_clear};

  always_ff @(posedge step) begin
    clk_past    <= clk;
    inputs_past <= inputs;
  end

  // The inputs may change only in the step in which clk rises, as if
  // registers of clk drove them. Every enable of a gate is then steady while
  // its latch is open, and the checks see one set of inputs in both halves
  // of a cycle.
  always_comb begin
    assume (clk != clk_past);
    assume (clk || (inputs == inputs_past));
  end

endmodule
