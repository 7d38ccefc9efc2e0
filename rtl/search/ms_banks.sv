// Window banks and their read data registers.
module ms_banks (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // FIRST STAGE
  input  logic                read,
  input  logic                read_enable,
  input  logic [3:0][7:0]     read_address,
  input  logic [3:0]          write_enable,
  input  logic [1:0][7:0]     write_address,
  input  logic [3:0][63:0]    write_data,

  // Read data reaches the registers at the second edge after the token
  input  logic                read_2,
  output logic [3:0][63:0]    bank_data
);

  logic [3:0][63:0] sram_data;
  logic             data_clk;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    me_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (read_enable | write_enable[b]),
      .write      (write_enable[b]),
      .address    (read ? read_address[b] : write_address[b/2]),
      .write_data (write_data[b]),
      .read_data  (sram_data[b])
    );
  end

  me_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_2),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_data <= sram_data;
  end

  // A pause reads no bank, so reads and writes never meet
  property read_or_write;
    @(posedge clk) disable iff (!rst_n)
      read |-> (write_enable == 4'b0000);
  endproperty

  assert property (read_or_write);

endmodule
