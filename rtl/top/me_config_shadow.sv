// Core side of the configuration handshake and the received configuration.
module me_config_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        transfer_request,
  input  logic [29:0] transfer_data,
  output logic        acknowledge_low,
  output logic        wants_configuration,
  output logic        holds_configuration,
  output logic [29:0] configuration
);

  logic request_seen;
  logic acknowledge;

  me_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_request),
    .q     (request_seen)
  );

  // Data is sampled only once the synchronized request is high, so it has
  // been stable for at least two core cycles.
  // The request for a configuration rises only after the reset's release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wants_configuration <= 1'b0;
    end else begin
      wants_configuration <= ~holds_configuration & ~(request_seen & ~acknowledge);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      holds_configuration <= 1'b0;
      configuration <= {8'd0, 8'd0, 1'b1, 6'd34, 7'd120};
    end else begin
      if (request_seen & ~acknowledge) begin
        acknowledge <= 1'b1;
        holds_configuration <= 1'b1;
        configuration <= transfer_data;
      end else if (~request_seen & acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign acknowledge_low = ~acknowledge;

endmodule
