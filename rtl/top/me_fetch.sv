// Window fetch requests with the first-field row-count gate.
module me_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // West row count pins
  input  logic        ffrow_valid,
  output logic        ffrow_ready,
  input  logic [7:0]  ffrow_count,

  // North request pins
  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_data,

  input  logic        holds_configuration,
  input  logic        traffic_lock,
  input  logic [2:0]  epoch,

  // Field start from the current-macroblock input
  input  logic        field_pending,
  input  logic [6:0]  field_width,
  input  logic [5:0]  field_height,
  output logic        field_taken,

  // Macroblocks whose last readout token has left
  input  logic [7:0]  done_count,

  // Strip table of the fill unit
  output logic        strip_write,
  output logic        strip_field,
  output logic [2:0]  strip_slot,
  output logic [5:0]  strip_last_line
);

  typedef enum logic [2:0] {
    MARKER,
    FIELD,
    PREPARE,
    CHECK,
    REQUEST,
    ADVANCE
  } state_t;

  state_t state;

  // ROW COUNT
  // A count is acted on three cycles after it is accepted, because its last
  // write is still in our pass-through until then.
  logic [7:0] count_pipe [3];
  logic [2:0] count_pipe_valid;
  logic [7:0] count_this;
  logic [7:0] count_next;
  logic       complete;
  logic       started;
  logic [5:0] height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffrow_ready <= 1'b0;
      count_pipe_valid <= 3'd0;
    end else begin
      ffrow_ready <= holds_configuration & ~traffic_lock;
      count_pipe_valid <= {count_pipe_valid[1:0], ffrow_valid & ffrow_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (ffrow_valid & ffrow_ready) begin
      count_pipe[0] <= ffrow_count;
    end
    count_pipe[1] <= count_pipe[0];
    count_pipe[2] <= count_pipe[1];
  end

  // The count is compared with the height of the field being fetched, or of
  // the field about to start. Until the first field after a core reset
  // starts, no field is in progress: every count then belongs to the field
  // that this start begins, and none sets complete.
  logic [5:0] height_for_count;
  logic       field_start;

  assign height_for_count = field_start ? field_height : height;

  // Field start first, then the arriving count
  logic [7:0] this_after_start;
  logic [7:0] next_after_start;
  logic       complete_after_start;

  assign field_start = (state == FIELD) & field_pending;

  always_comb begin
    this_after_start = count_this;
    next_after_start = count_next;
    complete_after_start = complete;
    if (field_start) begin
      if (!started) begin
        complete_after_start = (count_this == {2'b00, field_height});
      end else if (complete) begin
        this_after_start = count_next;
        complete_after_start = (count_next == {2'b00, field_height});
      end
      next_after_start = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_this <= 8'd0;
      count_next <= 8'd0;
      complete <= 1'b0;
      started <= 1'b0;
    end else begin
      count_this <= this_after_start;
      count_next <= next_after_start;
      complete <= complete_after_start;
      if (field_start) begin
        started <= 1'b1;
      end
      if (count_pipe_valid[2]) begin
        if (complete_after_start) begin
          count_next <= count_pipe[2];
        end else begin
          count_this <= count_pipe[2];
          complete <= (started | field_start) & (count_pipe[2] == {2'b00, height_for_count});
        end
      end
    end
  end

  // STRIP SEQUENCE
  logic [6:0] width;
  logic [5:0] row;
  logic [6:0] strip;
  logic [7:0] strip_count;
  logic       field_b;

  logic [9:0] row_top;
  logic [9:0] first_line;
  logic [9:0] last_line;
  logic [9:0] field_last_line;
  logic [5:0] window_first;
  logic [5:0] line_count;
  logic [5:0] gate_row;
  logic       slot_free;
  logic       rows_written;

  assign row_top = {row, 4'd0};
  assign field_last_line = {height, 4'd0} - 10'd1;

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      first_line <= (row == 6'd0) ? 10'd0 : row_top - 10'd16;
      last_line <= (row_top + 10'd32 > field_last_line) ? field_last_line : row_top + 10'd32;
      gate_row <= (row + 6'd2 > height - 6'd1) ? height - 6'd1 : row + 6'd2;
    end
  end

  assign window_first = 6'(first_line + 10'd16 - row_top);
  assign line_count = 6'(last_line - first_line + 10'd1);

  // Strip L (from 0) replaces strip L - 8, which macroblock L - 6 needs last
  logic [7:0] slot_margin;

  assign slot_margin = done_count + 8'd5 - strip_count;
  assign slot_free = ~slot_margin[7];
  assign rows_written = complete | (count_this > {2'b00, gate_row});

  // REQUEST REGISTER
  logic        request_done;
  logic [47:0] request_word;

  assign request_done = req_valid & req_ready;

  always_comb begin
    request_word = 48'd0;
    request_word[46] = field_b;
    request_word[45:43] = strip_count[2:0];
    request_word[42:37] = window_first;
    request_word[36:31] = line_count;
    request_word[30:24] = strip;
    request_word[23:14] = first_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MARKER;
      req_valid <= 1'b0;
      req_data <= 48'd0;
      width <= 7'd1;
      height <= 6'd1;
      row <= 6'd0;
      strip <= 7'd0;
      strip_count <= 8'd0;
      field_b <= 1'b0;
      field_taken <= 1'b0;
      strip_write <= 1'b0;
    end else begin
      field_taken <= 1'b0;
      strip_write <= 1'b0;
      case (state)
        MARKER: begin
          // The epoch has advanced by the time the core holds a configuration
          if (!req_valid & holds_configuration & ~traffic_lock) begin
            req_valid <= 1'b1;
            req_data <= {1'b1, 33'd0, epoch, 11'd0};
          end else if (request_done) begin
            req_valid <= 1'b0;
            state <= FIELD;
          end
        end
        FIELD: begin
          if (field_pending) begin
            field_taken <= 1'b1;
            width <= field_width;
            height <= field_height;
            row <= 6'd0;
            strip <= 7'd0;
            field_b <= 1'b0;
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (slot_free & (field_b | rows_written) & ~traffic_lock) begin
            req_valid <= 1'b1;
            req_data <= request_word;
            strip_write <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          // The transfer edge only drops valid; the counts move a cycle later
          if (request_done) begin
            req_valid <= 1'b0;
            state <= ADVANCE;
          end
        end
        default: begin
          if (!field_b) begin
            field_b <= 1'b1;
            state <= CHECK;
          end else begin
            field_b <= 1'b0;
            strip_count <= strip_count + 8'd1;
            if (strip != width - 7'd1) begin
              strip <= strip + 7'd1;
              state <= CHECK;
            end else if (row != height - 6'd1) begin
              strip <= 7'd0;
              row <= row + 6'd1;
              state <= PREPARE;
            end else begin
              state <= FIELD;
            end
          end
        end
      endcase
    end
  end

  assign strip_field = field_b;
  assign strip_slot = strip_count[2:0];
  assign strip_last_line = 6'(last_line + 10'd16 - row_top);

endmodule
