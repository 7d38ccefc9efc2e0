// One candidate column with upper and lower 16x8 sums.
module ms_column (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [127:0]  pred,
  input  logic [127:0]  current,
  input  logic          sample_4,
  input  logic          accumulate_5,
  input  logic          upper_5,
  input  logic          first_5,
  input  logic          handover_6,
  output logic [14:0]   upper_sum,
  output logic [14:0]   lower_sum
);

  // ABSOLUTE DIFFERENCES
  logic [15:0][7:0] difference;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [8:0] signed_difference;

      signed_difference = {1'b0, pred[8*j +: 8]} - {1'b0, current[8*j +: 8]};
      difference[j] = signed_difference[8] ? 8'(-signed_difference[7:0]) : signed_difference[7:0];
    end
  end

  // FIRST LEVELS OF THE TREE
  logic [1:0][10:0] half_sum;
  logic [1:0][10:0] half_sum_5;
  logic             sum_clk;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = '0;
      for (int j = 0; j < 8; j++) begin
        half_sum[h] = half_sum[h] + {3'b000, difference[8*h + j]};
      end
    end
  end

  me_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sample_4),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    half_sum_5 <= half_sum;
  end

  // ACCUMULATORS
  logic [11:0] row_sum;
  logic [14:0] upper;
  logic [14:0] lower;
  logic        upper_clk;
  logic        lower_clk;

  assign row_sum = {1'b0, half_sum_5[0]} + {1'b0, half_sum_5[1]};

  me_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (accumulate_5 & upper_5),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  me_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (accumulate_5 & ~upper_5),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper <= (first_5 ? 15'd0 : upper) + {3'b000, row_sum};
  end

  always_ff @(posedge lower_clk) begin
    lower <= (first_5 ? 15'd0 : lower) + {3'b000, row_sum};
  end

  // HAND-OVER REGISTER
  // Loaded the cycle after the last row, while the next block's first row
  // only overwrites the upper sum.
  logic handover_clk;

  me_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (handover_6),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    upper_sum <= upper;
    lower_sum <= lower;
  end

endmodule
