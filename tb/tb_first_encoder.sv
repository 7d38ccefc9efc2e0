`timescale 1ns/1ps

module tb_first_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  int           width,
  input  int           height,
  input  int           schedule [8],
  input  int           field_count,
  input  int           restart_mask,
  input  int           gap_cycles,
  input  int           resume_field,
  input  int           release_field,
  input  logic         start,
  input  logic         count_hold,
  input  int           result_position,
  input  int           seed,
  output logic [143:0] thru_in,
  output logic         ffrow_valid,
  input  logic         ffrow_ready,
  output logic [7:0]   ffrow_count,
  output int           latest_field,
  output int           latest_value,
  output int           resent,
  output int           failures
);

  // FIELD A PICTURES
  logic [7:0] first [0:(1 << 21) - 1];
  string case_name;

  initial begin
    failures = 0;
    latest_field = -1;
    latest_value = 0;
    resent = 0;
    thru_in = '0;
    ffrow_valid = 1'b0;
    ffrow_count = 8'd0;
    case_name = "";
    wait (ganges_me_tb.macroblocks > 0);
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/first.hex"}, first);
  end

  // RANDOM
  logic [31:0] state = 32'h1234_5678;
  logic seeded = 1'b0;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // WRITE PROGRESS
  int field = 0;                   // field being written, in schedule order
  int beat = 0;                    // beat within the field, raster order
  logic writing = 1'b0;
  longint gap_start = -1;
  longint now = 0;

  int count_field [$];
  int count_value [$];
  logic awaiting_ready = 1'b0;
  int macroblocks;
  int field_beats;

  // A field starts while the last row of the one before is searched, or
  // once all that field's results are out
  function automatic logic may_start(int k);
    int last_row;
    if (!start || k >= field_count || k > release_field) return 1'b0;
    if (k == 0) return 1'b1;
    last_row = (k - 1) * macroblocks + (height - 1) * width - 2;
    if (restart_mask[k - 1]) return result_position >= last_row;
    return result_position >= k * macroblocks;
  endfunction

  // Rows are written up to four macroblock rows ahead of the next result
  function automatic logic may_write(int k, int line);
    return result_position + 4 * width >= k * macroblocks + (line / 16) * width;
  endfunction

  function automatic logic [127:0] beat_pixels(int k, int index);
    logic [127:0] pixels;
    int line;
    int strip;
    int base;
    line = index / width;
    strip = index % width;
    base = schedule[k] * field_beats * 16 + line * 16 * width + strip * 16;
    for (int j = 0; j < 16; j++) pixels[8 * j +: 8] = first[base + j];
    return pixels;
  endfunction

  // NEXT CASE
  // Taken once every field of the case before is written and its counts
  // are taken
  task automatic reload();
    if (writing || count_field.size() > 0) begin
      failures++;
      $display("ERROR cycle %0d: first-field encoder: next case while field %0d is written or counted", now, field);
    end
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/first.hex"}, first);
    field = 0;
    beat = 0;
    writing = 1'b0;
    gap_start = -1;
    latest_field = -1;
    latest_value = 0;
  endtask

  always @(posedge clk) begin
    logic [143:0] word;
    if (!seeded) begin
      state = 32'h9e37_79b9 ^ 32'(seed) * 32'd7919;
      seeded = 1'b1;
    end
    now++;
    macroblocks = width * height;
    field_beats = 16 * height * width;

    // PASS-THROUGH BUS
    // Idle cycles carry random bits, so that every bit of the bus is checked
    word = {next_random(), next_random(), next_random(), next_random(), next_random()};
    word[143] = 1'b0;
    if (!writing && field < field_count && may_start(field)) begin
      if (field > 0 && !restart_mask[field - 1] && gap_start < 0) gap_start = now;
      if (field == 0 || restart_mask[field - 1] || now - gap_start >= 64'(gap_cycles)) begin
        writing = 1'b1;
        beat = 0;
        $display("NOTE cycle %0d: first-field encoder starts field %0d (frame %0d)", now, field, schedule[field]);
      end
    end
    if (writing && may_write(field, beat / width) && next_random() % 4 != 0) begin
      word = {1'b1, beat == 0, 14'd0, beat_pixels(field, beat)};
      if (beat % width == width - 1 && (beat / width) % 16 == 15 && field >= resume_field) begin
        count_field.push_back(field);
        count_value.push_back((beat / width) / 16 + 1);
      end
      beat++;
      if (beat == field_beats) begin
        writing = 1'b0;
        field++;
        gap_start = -1;
      end
    end
    thru_in <= word;

    // ROW COUNT
    // Counts of a field abandoned by a core reset are dropped. Once
    // ffrow_ready rises after the reset, the latest count taken is presented
    // again unless a newer one waits, but only for the field A of the field
    // that we resume.
    if (!rst_n) begin
      while (count_field.size() > 0 && count_field[0] < resume_field) begin
        void'(count_field.pop_front());
        void'(count_value.pop_front());
      end
      awaiting_ready = 1'b1;
      ffrow_valid <= 1'b0;
    end
    else begin
      if (ffrow_valid && ffrow_ready) begin
        latest_field = count_field.pop_front();
        latest_value = count_value.pop_front();
      end
      if (awaiting_ready && ffrow_ready) begin
        awaiting_ready = 1'b0;
        if (count_field.size() == 0 && latest_field >= resume_field) begin
          count_field.push_front(latest_field);
          count_value.push_front(latest_value);
          resent++;
          $display("NOTE cycle %0d: first-field encoder presents count %0d of field %0d again after the core reset",
                   now, latest_value, latest_field);
        end
      end
      if (count_field.size() > 0 && (ffrow_valid && !ffrow_ready || !count_hold)) begin
        ffrow_valid <= 1'b1;
        ffrow_count <= 8'(count_value[0]);
      end
      else begin
        ffrow_valid <= 1'b0;
      end
    end
  end

endmodule
