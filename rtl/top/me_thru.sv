// Three-stage pass-through of the first-field reconstruction bus.
module me_thru (
  input  logic         clk,
  input  logic [143:0] thru_in,
  output logic [143:0] thru_out
);

  logic [143:0] stage_west;
  logic [143:0] stage_middle;

  // No reset: the stages belong to the first-field encoder's pipeline
  always_ff @(posedge clk) begin
    stage_west <= thru_in;
    stage_middle <= stage_west;
    thru_out <= stage_middle;
  end

endmodule
