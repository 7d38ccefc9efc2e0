// Current-macroblock source that sends one field of rows on request.
module fourstate_current (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  int           macroblocks,
  input  logic         idle_unknown,
  output logic         cur_valid,
  input  logic         cur_ready,
  output logic [127:0] cur_data,
  output logic         cur_sof,
  output int           accepted
);

  int beat;
  int total;

  initial begin
    cur_valid = 1'b0;
    cur_data = '0;
    cur_sof = 1'b0;
    beat = 0;
    total = 0;
    accepted = 0;
  end

  // A core reset abandons the field, so a new one is sent from its first beat
  always @(posedge clk) begin
    if (!rst_n) begin
      total = 0;
      beat = 0;
      cur_valid <= 1'b0;
    end else begin
      if (cur_valid && cur_ready) begin
        accepted++;
        beat++;
      end
      if (start) begin
        total = 16 * macroblocks;
        beat = 0;
      end

      if (beat < total) begin
        cur_valid <= 1'b1;
        cur_sof <= (beat == 0);
        cur_data <= {16{8'(beat * 7 + 3)}};
      end else begin
        cur_valid <= 1'b0;
        if (idle_unknown) begin
          cur_sof <= 1'bx;
          cur_data <= 'x;
        end else begin
          cur_sof <= 1'b0;
        end
      end
    end
  end

endmodule
