// Register ring master that sends write and read packets.
module fourstate_ring (
  input  logic       ring_clk,
  input  logic       idle_unknown,
  output logic [7:0] ring_in,
  output logic       ring_in_valid
);

  initial begin
    ring_in = '0;
    ring_in_valid = 1'b0;
  end

  task automatic send_byte(input logic [7:0] value);
    @(posedge ring_clk);
    ring_in <= value;
    ring_in_valid <= 1'b1;
  endtask

  task automatic rest(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in <= idle_unknown ? 8'bx : 8'h00;
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [7:0] value);
    send_byte({1'b1, address});
    send_byte(value);
    rest(2);
  endtask

  task automatic read_register(input logic [6:0] address);
    send_byte({1'b0, address});
    send_byte(8'h00);
    rest(2);
  endtask

endmodule
