`timescale 1ns/1ps

module tb_frame_store (
  input  logic         clk,
  input  int           width,
  input  int           height,
  input  longint       cycle,
  input  logic [143:0] thru_in,
  input  logic [143:0] thru_out,
  output int           failures
);

  // STORE
  // Field e of the encoder is kept at e << 20, raster order. written holds
  // the cycle at which each 16-pixel beat arrived, or -1.
  logic [7:0] pixels [0:(1 << 23) - 1];
  longint written [0:(1 << 19) - 1];
  int field = -1;
  int beat = 0;
  int edges = 0;

  initial begin
    failures = 0;
    for (int k = 0; k < (1 << 19); k++) written[k] = -1;
  end

  // The next case numbers its fields from 0 again
  task automatic reload();
    field = -1;
    beat = 0;
    for (int k = 0; k < (1 << 19); k++) written[k] = -1;
  endtask

  // The pass-through has no reset, so its first three outputs are whatever
  // its stages powered up with. Writes count from the fourth edge.
  always @(posedge clk) begin
    int index;
    if (edges < 3) begin
      edges++;
    end
    else if (thru_out[143]) begin
      if (thru_out[142]) begin
        field++;
        beat = 0;
      end
      if (field < 0 || field >= 8 || beat >= 16 * width * height) begin
        failures++;
        $display("ERROR cycle %0d: frame store beat outside a field (field %0d beat %0d)", cycle, field, beat);
      end
      else begin
        index = (field << 20) + beat * 16;
        for (int j = 0; j < 16; j++) pixels[index + j] = thru_out[8 * j +: 8];
        written[index >> 4] = cycle;
        beat++;
      end
    end
  end

  // PASS-THROUGH DELAY
  logic [143:0] history [0:2];
  int filled = 0;

  always @(posedge clk) begin
    if (filled >= 3 && thru_out !== history[2]) begin
      failures++;
      if (failures <= 10) begin
        $display("ERROR cycle %0d: thru_out %h, thru_in three cycles earlier %h", cycle, thru_out, history[2]);
      end
    end
    history[2] = history[1];
    history[1] = history[0];
    history[0] = thru_in;
    if (filled < 3) filled++;
  end

endmodule
