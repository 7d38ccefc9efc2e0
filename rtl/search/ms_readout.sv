// Readout row register on the partition's pins.
module ms_readout (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           readout_3,
  input  logic [143:0]   aligned,
  output logic           pred_valid,
  output logic [143:0]   pred_data
);

  logic row_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= readout_3;
    end
  end

  me_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (readout_3),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    pred_data <= aligned;
  end

endmodule
