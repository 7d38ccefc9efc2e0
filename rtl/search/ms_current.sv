// Current macroblock row register and its copies for the columns.
module ms_current (
  input  logic           clk,
  input  logic           scan_en,
  input  logic [127:0]   row_data,
  input  logic           row_load_2,
  input  logic           sample_3,
  input  logic           refine_4,
  output logic [127:0]   current_4,
  output logic [127:0]   previous_4
);

  logic [127:0] row_3;
  logic         row_clk;
  logic         current_clk;
  logic         previous_clk;

  // PIN REGISTER
  me_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load_2),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_3 <= row_data;
  end

  // COLUMN STAGE
  me_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (sample_3),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_4 <= row_3;
  end

  // Row of the refine token before, for the neighbours below the best
  me_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (refine_4),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_4 <= current_4;
  end

endmodule
