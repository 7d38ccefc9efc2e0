// Memory controller that answers strip requests with fill beats on credits.
module fourstate_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         idle_unknown,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  output logic         fill_valid,
  output logic [15:0]  fill_tag,
  output logic [127:0] fill_data,
  input  logic         fill_credit,
  output int           beats
);

  logic [47:0] requests [$];
  int          credits;
  int          line;
  logic [47:0] request;
  logic [5:0]  lines;

  initial begin
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_tag = '0;
    fill_data = '0;
    credits = 0;
    line = 0;
    beats = 0;
  end

  // The credit counter and the held requests go with our core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      requests.delete();
      credits = 0;
      line = 0;
      req_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        requests.push_back(req_data);
      end
      if (fill_credit) begin
        credits++;
      end

      req_ready <= enable;
      if (enable && credits > 0 && requests.size() > 0) begin
        request = requests[0];
        lines = request[47] ? 6'd1 : request[36:31];
        fill_valid <= 1'b1;
        fill_tag <= {request[47:43], request[42:37] + 6'(line), request[13:11], 2'b00};
        fill_data <= {8{request[30:24], request[22:14]}} ^ {16{8'(line)}};
        credits--;
        beats++;
        line++;
        if (line >= lines) begin
          void'(requests.pop_front());
          line = 0;
        end
      end else begin
        fill_valid <= 1'b0;
        if (idle_unknown) begin
          fill_tag <= 'x;
          fill_data <= 'x;
        end
      end
    end
  end

endmodule
