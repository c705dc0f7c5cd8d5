// Reset synchronizer: asserts as soon as reset_n falls, releases on the second clk edge after it rises
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b1;
      stage_2 <= 1'b1;
    end else begin
      stage_1 <= 1'b0;
      stage_2 <= stage_1;
    end
  end

  assign reset = stage_2;

endmodule
