// Field edge and range test of one half-pel vector.
module ms_mask
  import me_pkg::*;
(
  input  logic [6:0]  vector_x,
  input  logic [6:0]  vector_y,
  input  logic [6:0]  mbx,
  input  logic [5:0]  mby,
  input  logic [6:0]  width,
  input  logic [5:0]  height,
  output logic        in_field,
  output logic        in_range
);

  // FIELD EDGES
  // The block reads pixels x0 + ix to x0 + ix + 15 + fx, likewise in y
  logic signed [12:0] left;
  logic signed [12:0] right;
  logic signed [12:0] right_limit;
  logic signed [11:0] top;
  logic signed [11:0] bottom;
  logic signed [11:0] bottom_limit;

  assign left = $signed({2'b00, mbx, 4'b0000}) + 13'(signed'(vector_x[6:1]));
  assign right = left + $signed({12'd0, vector_x[0]});
  assign right_limit = $signed({2'b00, width - 7'd1, 4'b0000});
  assign top = $signed({2'b00, mby, 4'b0000}) + 12'(signed'(vector_y[6:1]));
  assign bottom = top + $signed({11'd0, vector_y[0]});
  assign bottom_limit = $signed({2'b00, height - 6'd1, 4'b0000});

  assign in_field = (left >= 0) & (right <= right_limit) & (top >= 0) & (bottom <= bottom_limit);

  // SEARCH RANGE
  assign in_range = ($signed(vector_x) >= 7'(-4 * COLUMNS)) & ($signed(vector_x) <= 7'(4 * COLUMNS - 2))
                  & ($signed(vector_y) >= -7'sd32) & ($signed(vector_y) <= 7'sd32);

endmodule
