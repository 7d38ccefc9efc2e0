`timescale 1ns/1ps

module tb_result_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  int          width,
  input  int          height,
  input  int          schedule [8],
  input  int          field_count,
  input  int          resume_field,
  input  int          stall,
  input  logic        hold,
  input  int          seed,
  input  longint      cycle,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  output int          results_seen,
  output int          position,
  output int          results_expected,
  output int          failures
);

  // EXPECTED RESULTS
  logic [63:0] expect_words [0:4095];
  string case_name;
  int macroblocks;
  int case_fields;
  int throughput_failures = 0;

  initial begin
    failures = 0;
    results_seen = 0;
    position = 0;
    results_expected = 0;
    res_ready = 1'b0;
    wait (ganges_me_tb.macroblocks > 0);
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/expect.hex"}, expect_words);
    macroblocks = width * height;
    case_fields = field_count;
    results_expected = field_count * macroblocks + ganges_me_tb.next_results;
  end

  // NEXT CASE
  // Its results were expected from the start, so that nothing waiting for
  // the last result takes the first case's last for it
  task automatic reload();
    if (position != case_fields * macroblocks) begin
      failures++;
      $display("ERROR cycle %0d: next case after %0d of %0d results", cycle, position, case_fields * macroblocks);
    end
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/expect.hex"}, expect_words);
    macroblocks = width * height;
    case_fields = field_count;
    position = 0;
  endtask

  // RANDOM
  logic [31:0] state = 32'h1f83_d9ab;
  logic seeded = 1'b0;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic string decode(logic [63:0] word);
    return $sformatf("mode %0d v0 (fs %0d, %0d, %0d) v1 (fs %0d, %0d, %0d) dm (%0d, %0d) zero %h cost %0d",
                     word[63:62], word[61], $signed(word[60:54]), $signed(word[53:47]),
                     word[46], $signed(word[45:39]), $signed(word[38:32]),
                     $signed(word[31:30]), $signed(word[29:28]), word[27:17], word[16:0]);
  endfunction

  // CHECK
  longint arrival [0:4095];
  logic in_reset = 1'b0;
  int stall_left = 0;
  logic long_stall_done = 1'b0;
  int report_limit = 12;
  logic [63:0] held_word;
  logic held = 1'b0;

  always @(posedge clk) begin
    int field;
    int index;
    logic [63:0] expected;
    if (!seeded) begin
      state = 32'hb5ad_4ece ^ 32'(seed) * 32'd999983;
      seeded = 1'b1;
    end

    if (!rst_n) begin
      // Results not yet out of an abandoned field are not expected
      if (!in_reset) begin
        results_expected = results_expected + position - resume_field * macroblocks;
        position = resume_field * macroblocks;
      end
      in_reset = 1'b1;
      held = 1'b0;
    end
    else begin
      in_reset = 1'b0;
      if (held && (!res_valid || res_data != held_word)) begin
        failures++;
        $display("ERROR cycle %0d: result %h withdrawn or changed before it was taken", cycle, held_word);
      end
      held = 1'b0;
      if (res_valid && res_ready) begin
        results_seen++;
        field = position / macroblocks;
        index = position % macroblocks;
        if (field >= field_count) begin
          failures++;
          $display("ERROR cycle %0d: result %0d beyond the %0d expected: %h %s",
                   cycle, results_seen, results_expected, res_data, decode(res_data));
        end
        else begin
          expected = expect_words[schedule[field] * macroblocks + index];
          arrival[position] = cycle;
          if ($test$plusargs("verbose")) $display("NOTE cycle %0d: result %0d of field %0d", cycle, index, field);
          if (res_data !== expected) begin
            failures++;
            if (report_limit > 0) begin
              report_limit--;
              $display("ERROR cycle %0d: field %0d (frame %0d) macroblock %0d (x %0d, y %0d)",
                       cycle, field, schedule[field], index, index % width, index / width);
              $display("  expected %h %s", expected, decode(expected));
              $display("  seen     %h %s", res_data, decode(res_data));
            end
          end
          position++;
        end
      end
      else if (res_valid) begin
        held = 1'b1;
        held_word = res_data;
      end
    end

    // Backpressure: random ready with long stalls now and then, and once a
    // stall of about ten macroblocks, which fills any results queue
    if (hold) begin
      res_ready <= 1'b0;
    end
    else if (stall != 0) begin
      if (results_seen == 4 && !long_stall_done) begin
        long_stall_done = 1'b1;
        stall_left = 12000;
      end
      if (stall_left > 0) begin
        stall_left--;
        res_ready <= 1'b0;
      end
      else begin
        if (next_random() % 256 == 0) stall_left = 500 + next_random() % 3000;
        res_ready <= next_random() % 2 == 0;
      end
    end
    else begin
      res_ready <= 1'b1;
    end
  end

  // THROUGHPUT
  // Mean spacing of results within a field, from its second result to the
  // one before its last, so that the fill of the pipeline at the start of a
  // field and its drain at the end are left out. Fields cut short by a reset
  // are not counted.
  task automatic report_throughput(input int limit);
    longint span;
    int intervals;
    int mean;
    span = 0;
    intervals = 0;
    for (int k = 0; k < field_count; k++) begin
      if (macroblocks >= 4 && position >= (k + 1) * macroblocks) begin
        span += arrival[k * macroblocks + macroblocks - 2] - arrival[k * macroblocks + 1];
        intervals += macroblocks - 3;
      end
    end
    if (intervals == 0) begin
      if (limit > 0) begin
        throughput_failures++;
        $display("ERROR throughput: no complete field to measure");
      end
      return;
    end
    mean = int'((span + intervals / 2) / intervals);
    $display("NOTE throughput: %0d cycles over %0d result intervals", span, intervals);
    $display("FIGURE mb_cycles %0d", mean);
    if (limit > 0 && mean > limit) begin
      throughput_failures++;
      $display("ERROR throughput: %0d cycles per macroblock, limit %0d", mean, limit);
    end
  endtask

endmodule
