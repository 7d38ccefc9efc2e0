// Fails a cycle in which a valid is unknown, or its data while it is high.
module fourstate_known #(
  parameter string NAME = "valid",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output int               unknowns,
  output int               highs
);

  initial begin
    unknowns = 0;
    highs = 0;
  end

  // Outputs change after the rising edge, so the falling edge sees each cycle
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(valid)) begin
        unknowns++;
        if (unknowns <= 5) begin
          $error("%s is %b", NAME, valid);
        end
      end else if (valid) begin
        highs++;
        if ($isunknown(data)) begin
          unknowns++;
          if (unknowns <= 5) begin
            $error("%s high with data %h", NAME, data);
          end
        end
      end
    end
  end

endmodule
