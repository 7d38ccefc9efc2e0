`timescale 1ns/1ps

module tb_current_source (
  input  logic         clk,
  input  logic         rst_n,
  input  int           width,
  input  int           height,
  input  int           schedule [8],
  input  int           field_count,
  input  int           resume_field,
  input  int           release_field,
  input  logic         start,
  input  int           gaps,
  input  int           stray_after_reset,
  input  int           seed,
  output logic         cur_valid,
  input  logic         cur_ready,
  output logic [127:0] cur_data,
  output logic         cur_sof,
  output int           fields_started,
  output int           failures
);

  // CURRENT PICTURES
  // Field k's current macroblocks come from second field schedule[k] + 1.
  logic [7:0] second [0:(1 << 21) - 1];
  string case_name;

  initial begin
    failures = 0;
    fields_started = 0;
    cur_valid = 1'b0;
    cur_data = '0;
    cur_sof = 1'b0;
    wait (ganges_me_tb.macroblocks > 0);
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/second.hex"}, second);
  end

  // RANDOM
  logic [31:0] state = 32'h6c07_8965;
  logic seeded = 1'b0;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // POSITION
  int field = 0;
  int beat = 0;                    // 16 beats per macroblock, raster order of macroblocks
  int pause = 0;
  int stray = 0;                   // beats without cur_sof to offer before the resume field
  logic in_reset = 1'b0;

  function automatic logic [127:0] row_pixels(int k, int index);
    logic [127:0] pixels;
    int macroblock;
    int row;
    int base;
    macroblock = index / 16;
    row = index % 16;
    base = (schedule[k] + 1) * 256 * width * height
         + ((macroblock / width) * 16 + row) * 16 * width + (macroblock % width) * 16;
    for (int j = 0; j < 16; j++) pixels[8 * j +: 8] = second[base + j];
    return pixels;
  endfunction

  // NEXT CASE
  task automatic reload();
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/second.hex"}, second);
    field = 0;
    beat = 0;
    pause = 0;
  endtask

  // A stall of the source is a run of cycles without valid. Mode 2 adds long
  // ones that empty the estimator's current buffer.
  function automatic int next_pause();
    if (gaps == 0) return 0;
    if (gaps >= 2 && next_random() % 64 == 0) return 200 + next_random() % 2000;
    if (next_random() % (gaps >= 2 ? 2 : 8) == 0) return 1 + next_random() % 4;
    return 0;
  endfunction

  always @(posedge clk) begin
    logic offer;
    if (!seeded) begin
      state = 32'h3c6e_f372 ^ 32'(seed) * 32'd15485863;
      seeded = 1'b1;
    end

    // A core reset abandons the field and starts again at the resume field
    if (!rst_n) begin
      if (!in_reset) begin
        field = resume_field;
        beat = 0;
        pause = 0;
        stray = stray_after_reset;
      end
      in_reset = 1'b1;
    end
    else begin
      in_reset = 1'b0;
      if (cur_valid && cur_ready && stray > 0) begin
        stray--;
        if (stray == 0) $display("NOTE cycle %0d: %0d beats without cur_sof taken after the reset", ganges_me_tb.cycle, stray_after_reset);
      end
      else if (cur_valid && cur_ready) begin
        if (beat == 0) fields_started++;
        beat++;
        if (beat == 16 * width * height) begin
          beat = 0;
          field++;
        end
        pause = next_pause();
      end
      else if (cur_valid && !cur_ready) begin
        pause = 0;
      end
      else if (pause > 0) begin
        pause--;
      end
    end

    // The first beat is offered in reset already, so that it meets the first
    // cycle after the reset ends. Beats without cur_sof offered after a reset
    // must be taken and dropped.
    offer = start && field < field_count && field <= release_field && pause == 0;
    cur_valid <= offer;
    if (offer && stray > 0) begin
      cur_data <= {next_random(), next_random(), next_random(), next_random()};
      cur_sof <= 1'b0;
    end
    else if (offer) begin
      cur_data <= row_pixels(field, beat);
      cur_sof <= beat == 0;
    end
    else begin
      cur_data <= {next_random(), next_random(), next_random(), next_random()};
      cur_sof <= next_random() % 2 == 0;
    end
  end

endmodule
