// Fill beat registers and the bank writes of a pause.
module ms_fill (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 field,

  // PINS
  input  logic                 win_valid,
  input  logic [15:0]          win_tag,
  input  logic [127:0]         win_data,

  // PAUSE TOKEN
  input  logic                 pause,
  input  logic                 pair,

  // BANK WRITES
  output logic [3:0]           write_enable,
  output logic [1:0][7:0]      write_address,
  output logic [3:0][63:0]     write_data
);

  // INPUT REGISTER
  logic         input_valid;
  logic [10:0]  input_tag;
  logic [127:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= win_valid;
    end
  end

  // Tag and data are read only behind input_valid, so they load with a beat
  logic input_clk;

  me_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag <= win_tag[15:5];
    input_data <= win_data;
  end

  // Beats of the other field and the marker are never written
  logic       input_own;
  logic [5:0] input_line;
  logic [2:0] input_slot;

  assign input_own = input_valid & ~input_tag[10] & (input_tag[9] == field);
  assign input_slot = input_tag[8:6];
  assign input_line = input_tag[5:0];

  // HELD BEAT
  logic         held_own;
  logic         held_clk;
  logic [5:0]   held_line;
  logic [2:0]   held_slot;
  logic [127:0] held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_own <= 1'b0;
    end else begin
      held_own <= input_own;
    end
  end

  me_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (input_own),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_line <= input_line;
    held_slot <= input_slot;
    held_data <= input_data;
  end

  // BANK PAIRS
  // Word 2s of a line l sits in bank 2((s + l) mod 2), word 2s+1 in the bank
  // above it, both at address 4l + s/2.
  logic write_held;
  logic write_input;
  logic held_pair;
  logic input_pair;

  assign write_held = pause & held_own;
  assign write_input = pause & pair & input_own;
  assign held_pair = held_slot[0] ^ held_line[0];
  assign input_pair = input_slot[0] ^ input_line[0];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic from_input;

    assign from_input = write_input & (input_pair == p[0]);
    assign write_enable[2*p] = from_input | (write_held & (held_pair == p[0]));
    assign write_enable[2*p+1] = write_enable[2*p];
    assign write_address[p] = from_input ? {input_line, input_slot[2:1]} : {held_line, held_slot[2:1]};
    assign write_data[2*p] = from_input ? input_data[63:0] : held_data[63:0];
    assign write_data[2*p+1] = from_input ? input_data[127:64] : held_data[127:64];
  end

  // A pair is two lines of one slot or beats of two fields
  property pair_banks_apart;
    @(posedge clk) disable iff (!rst_n)
      (write_held & write_input) |-> (held_pair != input_pair);
  endproperty

  assert property (pair_banks_apart);

endmodule
