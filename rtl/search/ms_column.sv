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

  // FIRST LEVEL OF THE TREE
  logic [7:0][8:0] pair_sum;
  logic [7:0][8:0] pair_sum_5;
  logic            sum_clk;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      pair_sum[h] = {1'b0, difference[2*h]} + {1'b0, difference[2*h + 1]};
    end
  end

  me_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sample_4),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    pair_sum_5 <= pair_sum;
  end

  // ACCUMULATOR
  // One sum runs over the upper rows and then the lower rows. The first
  // lower row moves the upper sum aside.
  logic [11:0] row_sum;
  logic [14:0] total;
  logic [14:0] upper;
  logic        total_clk;
  logic        upper_clk;

  always_comb begin
    row_sum = '0;
    for (int h = 0; h < 8; h++) begin
      row_sum = row_sum + {3'b000, pair_sum_5[h]};
    end
  end

  me_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (accumulate_5),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  me_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (accumulate_5 & first_5 & ~upper_5),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= (first_5 ? 15'd0 : total) + {3'b000, row_sum};
  end

  always_ff @(posedge upper_clk) begin
    upper <= total;
  end

  // HAND-OVER REGISTER
  // Loaded the cycle after the last row, before the next block's first row
  // reaches the accumulator. A refinement of the upper rows alone leaves its
  // sum in the lower half.
  logic handover_clk;

  me_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (handover_6),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    upper_sum <= upper;
    lower_sum <= total;
  end

endmodule
