// Half-pel interpolation of the eight neighbours and the column inputs.
module ms_interp
  import me_pkg::*;
#(
  parameter int PIXELS = 16 + COLUMNS - 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [8*PIXELS-1:0]         aligned,
  input  logic [8*PIXELS-1:0]         line_4,
  input  logic                        refine_3,
  input  logic                        refine_4,
  input  logic [127:0]                current_4,
  input  logic [127:0]                previous_4,
  output logic [COLUMNS-1:0][127:0]   column_pred,
  output logic [COLUMNS-1:0][127:0]   column_current
);

  // NEIGHBOUR PIXELS
  // Sums of this refine line and the one before, 18 pixels from bx - 1
  logic [17:0][8:0] vertical_sum;
  logic [16:0][7:0] diagonal;
  logic [15:0][7:0] vertical;
  logic [16:0][7:0] horizontal;

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      vertical_sum[j] = {1'b0, aligned[8*j +: 8]} + {1'b0, line_4[8*j +: 8]};
    end

    for (int j = 0; j < 17; j++) begin
      logic [9:0] four;
      logic [8:0] pixels;

      four = {1'b0, vertical_sum[j]} + {1'b0, vertical_sum[j+1]} + 10'd2;
      diagonal[j] = four[9:2];
      pixels = {1'b0, aligned[8*j +: 8]} + {1'b0, aligned[8*(j+1) +: 8]} + 9'd1;
      horizontal[j] = pixels[8:1];
    end

    for (int j = 0; j < 16; j++) begin
      logic [8:0] two;

      two = vertical_sum[j+1] + 9'd1;
      vertical[j] = two[8:1];
    end
  end

  // NEIGHBOUR REGISTERS
  logic [16:0][7:0] diagonal_4;
  logic [15:0][7:0] vertical_4;
  logic [16:0][7:0] horizontal_4;
  logic             neighbour_clk;

  me_clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (refine_3),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    diagonal_4 <= diagonal;
    vertical_4 <= vertical;
    horizontal_4 <= horizontal;
  end

  // COLUMN INPUTS
  // Neighbour n goes to column n, in the order (hy, hx) of the refinement.
  // Rows below the best lag one token, so they take the row before.
  logic [7:0][127:0] neighbour;

  assign neighbour[0] = diagonal_4[15:0];
  assign neighbour[1] = vertical_4;
  assign neighbour[2] = diagonal_4[16:1];
  assign neighbour[3] = horizontal_4[15:0];
  assign neighbour[4] = horizontal_4[16:1];
  assign neighbour[5] = diagonal_4[15:0];
  assign neighbour[6] = vertical_4;
  assign neighbour[7] = diagonal_4[16:1];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (c < 8) begin : g_neighbour
      assign column_pred[c] = refine_4 ? neighbour[c] : line_4[8*c +: 128];
    end else begin : g_search
      assign column_pred[c] = line_4[8*c +: 128];
    end

    if (c >= 5 && c < 8) begin : g_below
      assign column_current[c] = refine_4 ? previous_4 : current_4;
    end else begin : g_level
      assign column_current[c] = current_4;
    end
  end

endmodule
