// Field edge and range test of one half-pel vector.
module ms_mask
  import me_pkg::*;
(
  input  logic [6:0]         vector_x,
  input  logic [6:0]         vector_y,

  // Room from the block to each field edge, in pixels, at most 64
  input  logic signed [7:0]  room_left,
  input  logic signed [7:0]  room_right,
  input  logic signed [7:0]  room_top,
  input  logic signed [7:0]  room_bottom,

  output logic               in_field,
  output logic               in_range
);

  // FIELD EDGES
  // The block reads pixels x0 + ix to x0 + ix + 15 + fx, likewise in y
  logic signed [7:0] step_x;
  logic signed [7:0] step_y;
  logic signed [7:0] reach_x;
  logic signed [7:0] reach_y;

  assign step_x = 8'(signed'(vector_x[6:1]));
  assign step_y = 8'(signed'(vector_y[6:1]));
  assign reach_x = step_x + $signed({7'd0, vector_x[0]});
  assign reach_y = step_y + $signed({7'd0, vector_y[0]});

  assign in_field = (step_x >= -room_left) & (reach_x <= room_right) & (step_y >= -room_top) & (reach_y <= room_bottom);

  // SEARCH RANGE
  assign in_range = ($signed(vector_x) >= 7'(-4 * COLUMNS)) & ($signed(vector_x) <= 7'(4 * COLUMNS - 2))
                  & ($signed(vector_y) >= -7'sd32) & ($signed(vector_y) <= 7'sd32);

endmodule
