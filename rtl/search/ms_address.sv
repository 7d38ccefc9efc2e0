// Bank read addresses and aligner shift of search, refine and readout tokens.
module ms_address
  import me_pkg::*;
(
  input  logic                clk,
  input  logic                half,
  input  logic [6:0]          mbx,
  input  logic [2:0]          offset,

  // FIRST STAGE
  input  logic                search,
  input  logic                refine,
  input  logic                group,
  input  logic [5:0]          vpos,
  input  logic [4:0]          row,
  input  logic [1:0]          lane,
  input  logic [11:0]         region_x,
  input  logic [5:0]          region_line,
  input  logic [2:0]          region_offset,

  // Integer bests of the three lanes, half-pel units
  input  logic [2:0][6:0]     best_x,
  input  logic [2:0][6:0]     best_y,

  output logic [3:0][7:0]     read_address,
  output logic [4:0]          shift_3
);

  // RING POSITION AND LINE
  // Ring pixel (x + 16 off) mod 128 of the first pixel that the token needs
  logic [6:0] block_position;
  logic [6:0] group_offset;
  logic [6:0] lane_x;
  logic [6:0] lane_y;
  logic [6:0] position;
  logic [5:0] line;

  assign block_position = {mbx[2:0] + offset, 4'b0000};

  always_comb begin
    if (half) begin
      group_offset = group ? 7'(COLUMNS) : 7'd0;
    end else begin
      group_offset = group ? 7'(-COLUMNS) : 7'(-2 * COLUMNS);
    end
  end

  assign lane_x = lane[1] ? best_x[2] : (lane[0] ? best_x[1] : best_x[0]);
  assign lane_y = lane[1] ? best_y[2] : (lane[0] ? best_y[1] : best_y[0]);

  // Refinement reads 18 pixels from bx - 1 and lines from by - 1 + b
  always_comb begin
    if (search) begin
      position = block_position + group_offset;
      line = vpos + {2'b00, row[3:0]};
    end else if (refine) begin
      position = block_position + {lane_x[6], lane_x[6:1]} - 7'd1;
      line = lane_y[6:1] + 6'd15 + {2'b00, lane == 2'd2, 3'b000} + {1'b0, row};
    end else begin
      position = region_x[6:0] + {region_offset, 4'b0000};
      line = region_line + {1'b0, row};
    end
  end

  // BANKS
  // Word w of line l lies in bank (w + 2l) mod 4, so bank b holds word
  // (b - rotation) mod 4 of the four that the token reads.
  logic [1:0] rotation;

  assign rotation = position[4:3] + {line[0], 1'b0};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] index;
    logic [3:0] word;

    assign index = 2'(b) - rotation;
    assign word = position[6:3] + {2'b00, index};
    assign read_address[b] = {line, word[3:2]};
  end

  // ALIGNER SHIFT
  logic [4:0] shift_2;

  always_ff @(posedge clk) begin
    shift_2 <= {rotation, position[2:0]};
    shift_3 <= shift_2;
  end

endmodule
