// Two-flop sampler of a reset that asserts asynchronously, so that it asserts and releases on clk edges
module reset_sample (
  input  logic clk,
  input  logic reset_in,
  output logic reset
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= reset_in;
    stage_2 <= stage_1;
  end

  assign reset = stage_2;

endmodule
