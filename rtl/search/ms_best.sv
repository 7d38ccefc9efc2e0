// Best-candidate unit with one serial lane each for 16x16, upper and lower 16x8.
module ms_best
  import me_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       half,
  input  logic [6:0]                 mbx,
  input  logic [5:0]                 mby,
  input  logic [6:0]                 width,
  input  logic [5:0]                 height,

  // First search token of a macroblock
  input  logic                       first,

  // HAND-OVER
  input  logic                       handover_6,
  input  logic                       block_refine,
  input  logic                       block_group,
  input  logic [5:0]                 block_vpos,
  input  logic [1:0]                 block_lane,
  input  logic [COLUMNS-1:0][14:0]   upper_sum,
  input  logic [COLUMNS-1:0][14:0]   lower_sum,

  // LANES
  output logic [2:0]                 best_ok,
  output logic [2:0][6:0]            best_x,
  output logic [2:0][6:0]            best_y,
  output logic [2:0][15:0]           best_cost,
  output logic                       best_valid
);

  // STREAM
  // The columns are judged one per cycle, column 0 first
  logic       busy;
  logic [3:0] index;
  logic       stream_refine;
  logic       stream_group;
  logic [5:0] stream_vpos;
  logic [1:0] stream_lane;
  logic [6:0] centre_x;
  logic [6:0] centre_y;
  logic       stream_end;

  assign stream_end = stream_refine ? (index == 4'd7) : (index == 4'(COLUMNS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= '0;
    end else if (handover_6) begin
      busy <= 1'b1;
      index <= '0;
    end else if (busy) begin
      busy <= ~stream_end;
      index <= index + 4'd1;
    end
  end

  // Refinement neighbours are taken around the lane's integer best
  always_ff @(posedge clk) begin
    if (handover_6) begin
      stream_refine <= block_refine;
      stream_group <= block_group;
      stream_vpos <= block_vpos;
      stream_lane <= block_lane;
      centre_x <= block_lane[1] ? best_x[2] : (block_lane[0] ? best_x[1] : best_x[0]);
      centre_y <= block_lane[1] ? best_y[2] : (block_lane[0] ? best_y[1] : best_y[0]);
    end
  end

  // CANDIDATE VECTOR
  logic [6:0] search_x;
  logic [6:0] search_y;
  logic [1:0] step_x;
  logic [1:0] step_y;
  logic [6:0] vector_x;
  logic [6:0] vector_y;

  // dx = base + g C + c, with base -2C on the left half
  always_comb begin
    logic [6:0] column_x;

    if (half) begin
      column_x = stream_group ? 7'(COLUMNS) : 7'd0;
    end else begin
      column_x = stream_group ? 7'(-COLUMNS) : 7'(-2 * COLUMNS);
    end
    column_x = column_x + {3'b000, index};
    search_x = {column_x[5:0], 1'b0};
    search_y = {stream_vpos - 6'd16, 1'b0};
  end

  // Neighbours in the order (hy, hx) = (-1,-1), (-1,0), (-1,1), (0,-1), (0,1), (1,-1), (1,0), (1,1)
  always_comb begin
    case (index[2:0])
      3'd0: begin step_x = 2'b11; step_y = 2'b11; end
      3'd1: begin step_x = 2'b00; step_y = 2'b11; end
      3'd2: begin step_x = 2'b01; step_y = 2'b11; end
      3'd3: begin step_x = 2'b11; step_y = 2'b00; end
      3'd4: begin step_x = 2'b01; step_y = 2'b00; end
      3'd5: begin step_x = 2'b11; step_y = 2'b01; end
      3'd6: begin step_x = 2'b00; step_y = 2'b01; end
      default: begin step_x = 2'b01; step_y = 2'b01; end
    endcase
  end

  assign vector_x = stream_refine ? centre_x + {{5{step_x[1]}}, step_x} : search_x;
  assign vector_y = stream_refine ? centre_y + {{5{step_y[1]}}, step_y} : search_y;

  // ROOM TO THE FIELD EDGES
  // Taken from the descriptor, which holds for at least six cycles after
  // the first search token before the first hand-over.
  logic signed [7:0] room_left;
  logic signed [7:0] room_right;
  logic signed [7:0] room_top;
  logic signed [7:0] room_bottom;
  logic signed [7:0] columns_right;
  logic signed [7:0] rows_below;

  assign columns_right = $signed({1'b0, width}) - 8'sd1 - $signed({1'b0, mbx});
  assign rows_below = $signed({2'b00, height}) - 8'sd1 - $signed({2'b00, mby});

  always_ff @(posedge clk) begin
    room_left <= (mbx >= 7'd4) ? 8'sd64 : $signed({2'b00, mbx[1:0], 4'b0000});
    room_top <= (mby >= 6'd4) ? 8'sd64 : $signed({2'b00, mby[1:0], 4'b0000});

    if (columns_right < 0) begin
      room_right <= -8'sd1;
    end else if (columns_right >= 8'sd4) begin
      room_right <= 8'sd64;
    end else begin
      room_right <= $signed({2'b00, columns_right[1:0], 4'b0000});
    end

    if (rows_below < 0) begin
      room_bottom <= -8'sd1;
    end else if (rows_below >= 8'sd4) begin
      room_bottom <= 8'sd64;
    end else begin
      room_bottom <= $signed({2'b00, rows_below[1:0], 4'b0000});
    end
  end

  // MASK
  logic in_field;
  logic in_range;

  ms_mask u_mask (
    .vector_x    (vector_x),
    .vector_y    (vector_y),
    .room_left   (room_left),
    .room_right  (room_right),
    .room_top    (room_top),
    .room_bottom (room_bottom),
    .in_field    (in_field),
    .in_range    (in_range)
  );

  // CANDIDATE REGISTER
  logic [2:0]  lane_valid;
  logic [14:0] upper;
  logic [14:0] lower;
  logic [2:0]  candidate_valid;
  logic [6:0]  candidate_x;
  logic [6:0]  candidate_y;
  logic [2:0][15:0] candidate_cost;
  logic        candidate_final;

  // Indexes past the last column never reach a lane
  always_comb begin
    upper = upper_sum[0];
    lower = lower_sum[0];
    for (int c = 1; c < COLUMNS; c++) begin
      if (index == 4'(c)) begin
        upper = upper_sum[c];
        lower = lower_sum[c];
      end
    end
  end

  // The refinement of lane 1 sums its rows in the lower half
  logic upper_only;

  assign upper_only = stream_refine & (stream_lane == 2'd1);

  // A lane with no integer best takes no neighbour
  always_comb begin
    if (stream_refine) begin
      for (int n = 0; n < 3; n++) begin
        lane_valid[n] = (stream_lane == 2'(n)) & in_field & in_range & best_ok[n];
      end
    end else begin
      lane_valid = {3{in_field}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_final <= 1'b0;
    end else begin
      candidate_valid <= busy ? lane_valid : 3'b000;
      candidate_final <= busy & stream_refine & (stream_lane == 2'd2) & stream_end;
    end
  end

  logic candidate_clk;

  me_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_x <= vector_x;
    candidate_y <= vector_y;
    candidate_cost[0] <= {1'b0, upper} + {1'b0, lower};
    candidate_cost[1] <= {1'b0, upper_only ? lower : upper};
    candidate_cost[2] <= {1'b0, lower};
  end

  // LANES
  // A candidate replaces the best only at a strictly lower cost, so the
  // first in scan order stays on a tie.
  for (genvar n = 0; n < 3; n++) begin : g_lane
    logic take;

    assign take = candidate_valid[n] & (~best_ok[n] | (candidate_cost[n] < best_cost[n]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best_ok[n] <= 1'b0;
        best_x[n] <= '0;
        best_y[n] <= '0;
        best_cost[n] <= '0;
      end else if (first) begin
        best_ok[n] <= 1'b0;
        best_x[n] <= '0;
        best_y[n] <= '0;
        best_cost[n] <= '0;
      end else if (take) begin
        best_ok[n] <= 1'b1;
        best_x[n] <= candidate_x;
        best_y[n] <= candidate_y;
        best_cost[n] <= candidate_cost[n];
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= candidate_final;
    end
  end

  // Hand-overs come at least 16 cycles apart and a stream takes 12
  property stream_free;
    @(posedge clk) disable iff (!rst_n)
      handover_6 |-> ~busy;
  endproperty

  assert property (stream_free);

endmodule
