// Aligner from the four bank words to the pixels of one token.
module ms_aligner
  import me_pkg::*;
#(
  parameter int PIXELS = 16 + COLUMNS - 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [3:0][63:0]      bank_data,
  input  logic [4:0]            shift_3,
  input  logic                  sample_3,
  output logic [8*PIXELS-1:0]   aligned,
  output logic [8*PIXELS-1:0]   line_4
);

  // Pixel q of the token is pixel (q + shift) mod 32 of the banks in order
  logic [511:0] doubled;
  logic [511:0] rotated;

  assign doubled = {bank_data, bank_data};
  assign rotated = doubled >> {shift_3, 3'b000};
  assign aligned = rotated[8*PIXELS-1:0];

  // LINE REGISTER
  logic line_clk;

  me_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (sample_3),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_4 <= aligned;
  end

endmodule
