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

  // Search groups start on a half word when C is a multiple of four, so only
  // the 18 pixels of refine and readout rows need the single-pixel steps.
  localparam int FINE = (COLUMNS % 4 == 0) ? 18 : PIXELS;

  // Pixel q of the token is pixel (q + shift) mod 32 of the banks in order
  logic [31:0][7:0]     bank_pixels;
  logic [PIXELS+2:0][7:0] coarse;
  logic [PIXELS-1:0][7:0] fine;

  assign bank_pixels = bank_data;

  // STEPS OF FOUR PIXELS
  always_comb begin
    for (int q = 0; q < PIXELS + 3; q++) begin
      logic [4:0] source;

      source = 5'(q) + {shift_3[4:2], 2'b00};
      coarse[q] = bank_pixels[source];
    end
  end

  // SINGLE PIXELS
  always_comb begin
    for (int q = 0; q < PIXELS; q++) begin
      if (q < FINE) begin
        fine[q] = coarse[q + int'(shift_3[1:0])];
      end else begin
        fine[q] = coarse[q];
      end
    end
  end

  assign aligned = fine;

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
