// Token pin register, descriptor, decode and the control pipeline behind it.
module ms_token
  import me_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PINS
  input  logic        strap_field,
  input  logic        strap_half,
  input  logic        tok_valid,
  input  logic [1:0]  tok_kind,
  input  logic        tok_pair,
  input  logic        tok_first,
  input  logic        tok_group,
  input  logic [5:0]  tok_vpos,
  input  logic [4:0]  tok_row,
  input  logic [1:0]  tok_lane,
  input  logic [6:0]  tok_mbx,
  input  logic [5:0]  tok_mby,
  input  logic [6:0]  tok_width,
  input  logic [5:0]  tok_height,
  input  logic [2:0]  tok_off,
  input  logic [11:0] tok_rx_a,
  input  logic [5:0]  tok_rl_a,
  input  logic [11:0] tok_rx_b,
  input  logic [5:0]  tok_rl_b,
  input  logic [2:0]  tok_roff,

  // STRAPS AND DESCRIPTOR
  output logic        field,
  output logic        half,
  output logic [6:0]  mbx,
  output logic [5:0]  mby,
  output logic [6:0]  width,
  output logic [5:0]  height,
  output logic [2:0]  offset,

  // FIRST STAGE
  output logic        pause,
  output logic        pair,
  output logic        search,
  output logic        search_read,
  output logic        refine,
  output logic        readout,
  output logic        first,
  output logic        group,
  output logic [5:0]  vpos,
  output logic [4:0]  row,
  output logic [1:0]  lane,
  output logic [11:0] region_x,
  output logic [5:0]  region_line,
  output logic [2:0]  region_offset,

  // LATER STAGES
  output logic        read_2,
  output logic        row_load_2,
  output logic        sample_3,
  output logic        refine_3,
  output logic        readout_3,
  output logic        sample_4,
  output logic        refine_4,
  output logic        accumulate_a_5,
  output logic        upper_a_5,
  output logic        first_a_5,
  output logic        accumulate_b_5,
  output logic        upper_b_5,
  output logic        first_b_5,
  output logic        handover_6,

  // Candidate block of the latest last row, held until the next one
  output logic        block_refine,
  output logic        block_group,
  output logic [5:0]  block_vpos,
  output logic [1:0]  block_lane
);

  // PIN REGISTERS
  logic        valid_q;
  logic [1:0]  kind_q;
  logic        pair_q;
  logic        first_q;
  logic        group_q;
  logic [5:0]  vpos_q;
  logic [4:0]  row_q;
  logic [1:0]  lane_q;
  logic        descriptor_clk;
  logic        region_clk;
  logic [11:0] rx_a_q;
  logic [5:0]  rl_a_q;
  logic [11:0] rx_b_q;
  logic [5:0]  rl_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= tok_kind;
    pair_q <= tok_pair;
    first_q <= tok_first;
    group_q <= tok_group;
    vpos_q <= tok_vpos;
    row_q <= tok_row;
    lane_q <= tok_lane;
    field <= strap_field;
    half <= strap_half;
  end

  // The descriptor and region fields load straight from their pins
  me_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (tok_valid & (tok_kind == TOK_SEARCH) & tok_first),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    mbx <= tok_mbx;
    mby <= tok_mby;
    width <= tok_width;
    height <= tok_height;
    offset <= tok_off;
  end

  me_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (tok_valid & (tok_kind == TOK_READOUT)),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    rx_a_q <= tok_rx_a;
    rl_a_q <= tok_rl_a;
    rx_b_q <= tok_rx_b;
    rl_b_q <= tok_rl_b;
    region_offset <= tok_roff;
  end

  // DECODE
  assign pause = valid_q & (kind_q == TOK_PAUSE);
  assign search = valid_q & (kind_q == TOK_SEARCH);
  assign refine = valid_q & (kind_q == TOK_REFINE);
  assign readout = valid_q & (kind_q == TOK_READOUT);
  assign pair = pair_q;
  assign first = search & first_q;
  assign group = group_q;
  assign vpos = vpos_q;
  assign row = row_q;
  assign lane = lane_q;
  assign region_x = field ? rx_b_q : rx_a_q;
  assign region_line = field ? rl_b_q : rl_a_q;

  // POSITIONS OUTSIDE THE FIELD
  // A search position none of whose C candidates lies inside the field reads
  // no bank, loads no column register and hands nothing to the lanes, which
  // would mask every one of its candidates. The test is the 16x16 field rule
  // for integer vectors, and it skips nothing unless the block lies inside
  // the field.
  logic signed [12:0] block_x;
  logic signed [12:0] block_y;
  logic signed [12:0] group_first;
  logic signed [12:0] group_last;
  logic signed [12:0] first_line;
  logic               block_inside;
  logic               columns_inside;
  logic               lines_inside;

  assign block_x = $signed({2'b00, mbx, 4'b0000});
  assign block_y = $signed({3'b000, mby, 4'b0000});
  assign block_inside = (mbx < width) & (mby < height);

  always_comb begin
    logic signed [12:0] group_step;

    if (half) begin
      group_step = group_q ? 13'(COLUMNS) : 13'sd0;
    end else begin
      group_step = group_q ? 13'(-COLUMNS) : 13'(-2 * COLUMNS);
    end
    group_first = block_x + group_step;
    group_last = group_first + 13'(COLUMNS - 1);
    first_line = block_y + $signed({7'd0, vpos_q}) - 13'sd16;
  end

  assign columns_inside = (group_last >= 0) & (group_first + 13'sd16 <= $signed({2'b00, width, 4'b0000}));
  assign lines_inside = (first_line >= 0) & (first_line + 13'sd16 <= $signed({3'b000, height, 4'b0000}));
  assign search_read = search & (~block_inside | (columns_inside & lines_inside));

  // COLUMN ROWS
  // Refinement row k feeds block row b + k - 1 to the neighbours above and
  // level with the best (group a) and row b + k - 2 to those below (group b).
  logic [4:0] lane_rows;
  logic [3:0] lane_base;
  logic [3:0] row_a;
  logic [3:0] row_b;
  logic       take_a;
  logic       take_b;
  logic       last;

  assign lane_rows = (lane_q == 2'd0) ? 5'd16 : 5'd8;
  assign lane_base = (lane_q == 2'd2) ? 4'd8 : 4'd0;

  always_comb begin
    if (refine) begin
      row_a = lane_base + row_q[3:0] - 4'd1;
      row_b = lane_base + row_q[3:0] - 4'd2;
      take_a = (row_q >= 5'd1) & (row_q <= lane_rows);
      take_b = (row_q >= 5'd2) & (row_q <= lane_rows + 5'd1);
      last = (row_q == lane_rows + 5'd1);
    end else begin
      row_a = row_q[3:0];
      row_b = row_q[3:0];
      take_a = search_read;
      take_b = search_read;
      last = search_read & (row_q[3:0] == 4'd15);
    end
  end

  // CONTROL PIPELINE
  logic       read_1;
  logic       sample_2;
  logic       refine_2;
  logic       readout_2;
  logic [5:0] rows_2;
  logic [5:0] rows_3;
  logic [5:0] rows_4;
  logic       last_2;
  logic       last_3;
  logic       last_4;
  logic       last_5;

  assign read_1 = search_read | refine | readout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_2 <= 1'b0;
      sample_2 <= 1'b0;
      refine_2 <= 1'b0;
      readout_2 <= 1'b0;
      sample_3 <= 1'b0;
      refine_3 <= 1'b0;
      readout_3 <= 1'b0;
      sample_4 <= 1'b0;
      refine_4 <= 1'b0;
      rows_2 <= '0;
      rows_3 <= '0;
      rows_4 <= '0;
      accumulate_a_5 <= 1'b0;
      accumulate_b_5 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
      last_5 <= 1'b0;
      handover_6 <= 1'b0;
    end else begin
      read_2 <= read_1;
      sample_2 <= search_read | refine;
      refine_2 <= refine;
      readout_2 <= readout;
      sample_3 <= sample_2;
      refine_3 <= refine_2;
      readout_3 <= readout_2;
      sample_4 <= sample_3;
      refine_4 <= refine_3;
      rows_2 <= {take_a, ~row_a[3], row_a[2:0] == 3'd0, take_b, ~row_b[3], row_b[2:0] == 3'd0};
      rows_3 <= rows_2;
      rows_4 <= rows_3;
      accumulate_a_5 <= rows_4[5];
      accumulate_b_5 <= rows_4[2];
      last_2 <= last;
      last_3 <= last_2;
      last_4 <= last_3;
      last_5 <= last_4;
      handover_6 <= last_5;
    end
  end

  assign row_load_2 = sample_2;

  always_ff @(posedge clk) begin
    upper_a_5 <= rows_4[4];
    first_a_5 <= rows_4[3];
    upper_b_5 <= rows_4[1];
    first_b_5 <= rows_4[0];
  end

  // CANDIDATE BLOCK
  // Last rows are at least ten tokens apart, so one copy outlives the pipeline.
  always_ff @(posedge clk) begin
    if (last) begin
      block_refine <= refine;
      block_group <= group_q;
      block_vpos <= vpos_q;
      block_lane <= lane_q;
    end
  end

  // Refinement reads the integer bests, which settle SEARCH_TO_REFINE cycles
  // after the last search token
  for (genvar n = 1; n < SEARCH_TO_REFINE; n++) begin : g_settled
    property bests_settled;
      @(posedge clk) disable iff (!rst_n)
        refine |-> !$past(search, n);
    endproperty

    assert property (bests_settled);
  end

endmodule
