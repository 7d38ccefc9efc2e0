`timescale 1ns/1ps

module ganges_me_tb;

  // CLOCKS
  real period_ns = 6.25;
  real ring_period_ns = 25.0;
  real ring_delay_ns = 0.0;        // added once to a low phase of ring_clk
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Started off the core clock's grid, at a phase that the seed moves
  initial begin
    int start_seed;
    real offset_ns;
    start_seed = 1;
    void'($value$plusargs("seed=%d", start_seed));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    offset_ns = 1.3 + real'((start_seed * 7919) % 2300) / 100.0;
    #(offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
      if (!ring_clk && ring_delay_ns > 0.0) begin
        #(ring_delay_ns);
        ring_delay_ns = 0.0;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // CASE DATA
  string case_folder = "tests/cases";
  string case_name = "workload";
  string test_name = "workload";
  string next_case = "";           // searched after every field of the first case
  int next_results = 0;
  logic [31:0] params [0:15];
  logic [31:0] next_params [0:15];
  int width;
  int height;
  int second_bottom;
  int bias_16x8;
  int bias_dp;
  int frames;
  int scenario_argument;
  int macroblocks;

  // RUN SETTINGS
  int schedule [8];                // frame of each field we send, in order
  int field_count;
  int restart_mask;                // field k+1 starts while field k is searched when bit k is set
  int gap_cycles = 3000;
  int resume_field = 0;
  int encoder_release = 99;
  int current_release = 99;
  logic current_start = 1'b0;
  logic count_hold = 1'b0;
  logic fill_hold = 1'b0;
  int fill_singles = 0;
  int stale_keep = 4;
  int result_stall = 0;
  int current_gaps = 1;
  int current_stray = 0;
  int throughput_limit = 0;
  int seed = 1;
  int memory_tests = 0;
  logic result_hold = 1'b0;
  logic request_hold = 1'b0;

  // DUT PORTS
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Both resets fall after time 0, so that an asynchronous clear sees an edge
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end
  logic cur_valid;
  logic cur_ready;
  logic [127:0] cur_data;
  logic cur_sof;
  logic ffrow_valid;
  logic ffrow_ready;
  logic [7:0] ffrow_count;
  logic [143:0] thru_in;
  logic [143:0] thru_out;
  logic req_valid;
  logic req_ready;
  logic [47:0] req_data;
  logic fill_valid;
  logic [15:0] fill_tag;
  logic [127:0] fill_data;
  logic fill_credit;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic [7:0] ring_in;
  logic ring_in_valid;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic [19:0] scan_out;

  ganges_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cur_valid      (cur_valid),
    .cur_ready      (cur_ready),
    .cur_data       (cur_data),
    .cur_sof        (cur_sof),
    .ffrow_valid    (ffrow_valid),
    .ffrow_ready    (ffrow_ready),
    .ffrow_count    (ffrow_count),
    .thru_in        (thru_in),
    .thru_out       (thru_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // MODELS
  int encoder_failures;
  int store_failures;
  int memory_failures;
  int current_failures;
  int result_failures;
  int ring_failures;
  int results_seen;
  int result_position;
  int results_expected;
  int markers_accepted;
  int queue_depth;
  int credits;
  int fields_started;
  int encoder_latest_field;
  int encoder_latest_value;
  int encoder_resent;
  longint last_fill_cycle;

  tb_first_encoder u_encoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .width           (width),
    .height          (height),
    .schedule        (schedule),
    .field_count     (field_count),
    .restart_mask    (restart_mask),
    .gap_cycles      (gap_cycles),
    .resume_field    (resume_field),
    .release_field   (encoder_release),
    .start           (current_start),
    .count_hold      (count_hold),
    .result_position (result_position),
    .seed            (seed),
    .thru_in         (thru_in),
    .ffrow_valid     (ffrow_valid),
    .ffrow_ready     (ffrow_ready),
    .ffrow_count     (ffrow_count),
    .latest_field    (encoder_latest_field),
    .latest_value    (encoder_latest_value),
    .resent          (encoder_resent),
    .failures        (encoder_failures)
  );

  tb_frame_store u_frame_store (
    .clk      (clk),
    .width    (width),
    .height   (height),
    .cycle    (cycle),
    .thru_in  (thru_in),
    .thru_out (thru_out),
    .failures (store_failures)
  );

  tb_memory_controller u_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .width            (width),
    .height           (height),
    .schedule         (schedule),
    .field_count      (field_count),
    .resume_field     (resume_field),
    .singles          (fill_singles),
    .stale_keep       (stale_keep),
    .hold             (fill_hold),
    .request_hold     (request_hold),
    .seed             (seed),
    .cycle            (cycle),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .markers_accepted (markers_accepted),
    .queue_depth      (queue_depth),
    .credits          (credits),
    .last_fill_cycle  (last_fill_cycle),
    .failures         (memory_failures)
  );

  tb_current_source u_current (
    .clk               (clk),
    .rst_n             (rst_n),
    .width             (width),
    .height            (height),
    .schedule          (schedule),
    .field_count       (field_count),
    .resume_field      (resume_field),
    .release_field     (current_release),
    .start             (current_start),
    .gaps              (current_gaps),
    .stray_after_reset (current_stray),
    .seed              (seed),
    .cur_valid         (cur_valid),
    .cur_ready         (cur_ready),
    .cur_data          (cur_data),
    .cur_sof           (cur_sof),
    .fields_started    (fields_started),
    .failures          (current_failures)
  );

  tb_result_checker u_results (
    .clk              (clk),
    .rst_n            (rst_n),
    .width            (width),
    .height           (height),
    .schedule         (schedule),
    .field_count      (field_count),
    .resume_field     (resume_field),
    .stall            (result_stall),
    .hold             (result_hold),
    .seed             (seed),
    .cycle            (cycle),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .results_seen     (results_seen),
    .position         (result_position),
    .results_expected (results_expected),
    .failures         (result_failures)
  );

  tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .seed           (seed),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .failures       (ring_failures)
  );

  int memory_failures_seen;

  tb_memory_test u_memory_test (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .seed        (seed),
    .cur_ready   (cur_ready),
    .ffrow_ready (ffrow_ready),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .fill_valid  (fill_valid),
    .fill_credit (fill_credit),
    .failures    (memory_failures_seen)
  );

  // PORT QUIET IN RESET
  // Both resets are asserted asynchronously and released through two flops,
  // so no port may offer or accept a transfer from the edge that first sees
  // the reset low to the first edge after the release.
  int reset_failures = 0;
  int scenario_failures = 0;       // found by the run control itself
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;

  // From a random power-up state a reset synchronizer may already read low,
  // so its flops see no falling edge and the logic behind it clears only at
  // the first clock edge. That first edge of the first reset is not judged.
  logic core_reset_acted = 1'b0;
  logic ring_reset_acted = 1'b0;

  always @(posedge clk) begin
    core_reset_acted <= core_reset_acted | !rst_n;
  end

  always @(posedge ring_clk) begin
    ring_reset_acted <= ring_reset_acted | !ring_rst_n;
  end

  always @(posedge clk) begin
    if ((!rst_n || !core_reset_seen) && core_reset_acted) begin
      if (cur_ready || ffrow_ready || req_valid || res_valid || fill_credit) begin
        reset_failures <= reset_failures + 1;
        $display("ERROR cycle %0d: port active in core reset or its first cycle after: cur_ready %b ffrow_ready %b req_valid %b res_valid %b fill_credit %b",
                 cycle, cur_ready, ffrow_ready, req_valid, res_valid, fill_credit);
      end
    end
    core_reset_seen <= rst_n;
  end

  // The first credit after a release shows that the core holds a
  // configuration, from when on ffrow_ready stays high until a memory test
  // starts. Four cycles are allowed between the two.
  longint first_credit = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_credit <= -1;
    end
    else begin
      if (fill_credit && first_credit < 0) first_credit <= cycle;
      if (first_credit >= 0 && cycle > first_credit + 4 && !ffrow_ready && !u_memory_test.started) begin
        reset_failures <= reset_failures + 1;
        $display("ERROR cycle %0d: ffrow_ready low while the core holds a configuration (credits since cycle %0d)",
                 cycle, first_credit);
      end
    end
  end

  // GATE CLEARED BY A CORE RESET
  // The row-count gate starts at 0 after every core reset, so no field A
  // request may be offered before a count is accepted after the release.
  logic count_since_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_since_reset <= 1'b0;
    end
    else begin
      if (req_valid && !req_data[47] && !req_data[46] && !count_since_reset) begin
        reset_failures <= reset_failures + 1;
        $display("ERROR cycle %0d: field A request %h with no row count taken since the core reset", cycle, req_data);
      end
      if (ffrow_valid && ffrow_ready) count_since_reset <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if ((!ring_rst_n || !ring_reset_seen) && ring_reset_acted && ring_out_valid) begin
      reset_failures <= reset_failures + 1;
      $display("ERROR ring cycle %0d: ring_out_valid in ring reset or its first cycle after", ring_cycle);
    end
    ring_reset_seen <= ring_rst_n;
  end

  // RUN CONTROL
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Released on a set clock edge after a ring_clk edge. The power-up
  // release falls on the fifth falling clk edge after a rising ring_clk
  // edge, and a start written over the ring is taken at a fixed phase to
  // ring_clk, so a release one edge later flips the parity of the cycles
  // from the release to that start.
  task automatic core_reset_placed(input int cycles, input int falling_edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    @(posedge ring_clk);
    repeat (falling_edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic configure();
    u_ring.write_register(7'h20, width[7:0]);
    u_ring.write_register(7'h21, height[7:0]);
    u_ring.write_register(7'h22, second_bottom[7:0]);
    u_ring.write_register(7'h23, bias_16x8[7:0]);
    u_ring.write_register(7'h24, bias_dp[7:0]);
    u_ring.check_registers();
    u_ring.write_register(7'h25, 8'd1);
  endtask

  // The ring's registers after a ring reset, written again without a
  // COMMIT, so that the core reset after a memory test fetches the case's
  // configuration
  task automatic restore_configuration();
    u_ring.write_register(7'h20, width[7:0]);
    u_ring.write_register(7'h21, height[7:0]);
    u_ring.write_register(7'h22, second_bottom[7:0]);
    u_ring.write_register(7'h23, bias_16x8[7:0]);
    u_ring.write_register(7'h24, bias_dp[7:0]);
  endtask

  // STATUS bit 0 clear and bit 1 set: the core holds a configuration
  task automatic wait_configured(input string what);
    logic [7:0] status;
    int polls;
    polls = 0;
    status = 8'h01;
    while ((status[0] || !status[1]) && polls < 100) begin
      u_ring.read_register(7'h26, status);
      polls++;
    end
    if (status[0] || !status[1]) begin
      scenario_failures++;
      $display("ERROR %s: STATUS still 0x%02h after %0d reads", what, status, polls);
    end
    else begin
      $display("NOTE %s: STATUS 0x%02h after %0d reads", what, status, polls);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Mid-fill: beats are queued and one left the controller in the last cycle
  task automatic wait_mid_fill(input int least);
    int tries;
    tries = 0;
    while (!(queue_depth >= least && last_fill_cycle >= cycle - 1) && tries < 20000) begin
      @(posedge clk);
      tries++;
    end
    if (tries >= 20000) begin
      scenario_failures++;
      $display("ERROR cycle %0d: no fill in flight to reset into", cycle);
    end
  endtask

  // A read in the first ring cycle after a reset ends
  task automatic read_after_core_reset();
    logic [7:0] status;
    logic arrived;
    @(posedge ring_clk);
    u_ring.read_now(7'h26, status, arrived);
    if (!arrived) begin
      scenario_failures++;
      $display("ERROR ring: STATUS read in the first ring cycle after the core reset did not return");
    end
    else begin
      $display("NOTE ring: STATUS 0x%02h in the first ring cycle after the core reset", status);
    end
  endtask

  task automatic core_reset_run();
    int markers;
    int waited;

    // First reset in the first fill in flight after the first result, with
    // stale beats queued. The small case has fetched its whole field by its
    // second result, so the case's own count of results is not waited for.
    wait (results_seen >= 1);
    wait_mid_fill(stale_keep + 1);
    $display("NOTE cycle %0d: core reset after %0d results with %0d beats queued, %0d kept",
             cycle, results_seen, queue_depth, stale_keep);
    // Frame 1's field A is written through both resets, its counts held
    // until the second one is over
    resume_field = 1;
    count_hold = 1'b1;
    encoder_release = 99;
    fill_hold = 1'b1;
    markers = markers_accepted;
    core_reset(6);
    read_after_core_reset();

    // Second reset after the marker request, before its beat returns
    waited = 0;
    while (markers_accepted == markers && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (markers_accepted == markers) begin
      scenario_failures++;
      $display("ERROR cycle %0d: no marker request after the core reset", cycle);
    end
    wait_cycles(20);
    stale_keep = 64;
    $display("NOTE cycle %0d: second core reset with %0d beats queued, marker beat among them", cycle, queue_depth);
    core_reset(4);
    fill_hold = 1'b0;
    count_hold = 1'b0;
  endtask

  task automatic ring_reset_run();
    logic [7:0] status;
    logic [7:0] value;
    logic arrived;

    // Same configuration again, so the core's outcome is known either way
    wait (results_seen >= 2);
    u_ring.write_register(7'h20, width[7:0]);
    u_ring.write_register(7'h25, 8'd1);
    u_ring.read_register(7'h26, status);
    if (!status[0]) begin
      scenario_failures++;
      $display("ERROR ring: STATUS 0x%02h right after COMMIT, so the reset does not hit a transfer", status);
    end
    $display("NOTE ring cycle %0d: ring reset with STATUS 0x%02h", ring_cycle, status);
    ring_reset(4);

    // Access in the first ring cycle after the reset ends
    @(posedge ring_clk);
    u_ring.read_now(7'h20, value, arrived);
    if (arrived) begin
      $display("NOTE ring: read in the first cycle after the ring reset returned 0x%02h", value);
      if (value[6:0] != 7'd120) begin
        scenario_failures++;
        $display("ERROR ring: WIDTH 0x%02h in the first cycle after the ring reset, reset value 120", value);
      end
    end
    else begin
      $display("NOTE ring: read in the first cycle after the ring reset was not taken");
    end

    // Reset values
    u_ring.reset_expected();
    u_ring.check_registers();
    u_ring.read_register(7'h26, status);
    $display("NOTE ring: STATUS 0x%02h after the ring reset", status);
    if (status[0]) begin
      scenario_failures++;
      $display("ERROR ring: STATUS bit 0 set after the ring reset");
    end
    wait_configured("core's configuration shown after the ring reset");

    // A new transfer once the core took the next field on what it holds
    wait (fields_started >= 2);
    configure();
    wait_configured("transfer after the ring reset");
  endtask

  // The encoder has written the next field A whole and sent every count of
  // it before the reset, which the core held for the field after frame 0.
  // The reset clears them, so the repeated frame can only start through the
  // count that the encoder presents again.
  task automatic core_config_run();
    wait (results_seen >= macroblocks);
    wait (encoder_latest_field == 1 && encoder_latest_value == height);
    wait_cycles(100);
    $display("NOTE cycle %0d: core reset with every count of field 1 taken", cycle);

    // The reset meets a transfer of the same configuration under way
    u_ring.write_register(7'h25, 8'd1);
    resume_field = 1;
    @(negedge clk);
    rst_n = 1'b0;
    current_release = 1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    read_after_core_reset();
    wait_configured("configuration fetched after the core reset");

    // One row after a second core reset
    one_row_after_core_reset();
  endtask

  // FIRST FIELD AFTER A RESET
  // Row counts that arrive before the first field after a reset starts
  // belong to that field, a count equal to its H included.
  task automatic wait_count(input int field, input int value, input string what);
    int waited;
    waited = 0;
    while (!(encoder_latest_field == field && encoder_latest_value == value) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!(encoder_latest_field == field && encoder_latest_value == value)) begin
      scenario_failures++;
      $display("ERROR cycle %0d: %s: count %0d of field %0d not taken, latest %0d of field %0d", cycle, what, value,
               field, encoder_latest_value, encoder_latest_field);
    end
    else begin
      $display("NOTE cycle %0d: %s: count %0d of field %0d taken", cycle, what, value, field);
    end
  endtask

  task automatic wait_count_again(input string what);
    int waited;
    waited = 0;
    while (!count_since_reset && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!count_since_reset) begin
      scenario_failures++;
      $display("ERROR cycle %0d: %s: no count taken after the core reset", cycle, what);
    end
    else begin
      $display("NOTE cycle %0d: %s: count %0d of field %0d taken", cycle, what, encoder_latest_value,
               encoder_latest_field);
    end
  endtask

  // The source offers the field's cur_sof beat after the count, later by a
  // number of cycles that the seed sets
  task automatic release_source(input int least, input int spread);
    int delay;
    delay = least + (seed * 7919) % spread;
    wait_cycles(delay);
    $display("NOTE cycle %0d: source released %0d cycles after the count", cycle, delay);
    current_release = 99;
  endtask

  // The run ends here when a field's results do not come within 3000
  // cycles per macroblock and 20,000 more
  task automatic wait_results(input int count, input string what);
    int first;
    int strips;
    int limit;
    int waited;
    first = results_seen;
    strips = u_memory.strips_accepted;
    limit = count * 3000 + 20000;
    waited = 0;
    while (results_seen < first + count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (results_seen < first + count) begin
      $display("ERROR cycle %0d: %s: %0d of %0d results within %0d cycles, %0d strip requests taken then",
               cycle, what, results_seen - first, count, limit, u_memory.strips_accepted - strips);
      $display("BENCH FAIL");
      $error("%s: results missing", what);
      $finish;
    end
    $display("NOTE cycle %0d: %s: %0d results after %0d cycles, %0d strip requests", cycle, what, count, waited,
             u_memory.strips_accepted - strips);
  endtask

  // The next case, once every result of this one is out. The models start
  // again at its field 0.
  task automatic switch_case();
    @(negedge clk);
    case_name = next_case;
    next_case = "";
    load_case();
    resume_field = 0;
    u_encoder.reload();
    u_frame_store.reload();
    u_memory.reload();
    u_current.reload();
    u_results.reload();
  endtask

  // Power-up with one macroblock row, whose count is taken before the
  // field's first beat is offered
  task automatic one_row_run();
    wait_count(0, height, "count of the only row");
    release_source(1, 200);
    wait_results(macroblocks, "field of one row after power-up");
  endtask

  // Once every result of the case is out (edges in one_row_reset, bias in
  // core_config), a field of one row whose count is taken before a core
  // reset and presented again after it
  task automatic one_row_after_core_reset();
    wait (results_seen >= results_expected - next_results);
    encoder_release = -1;
    current_release = -1;
    wait_cycles(100);
    switch_case();
    configure();
    wait_configured("configuration of one row");
    encoder_release = 99;
    wait_count(0, height, "count of the next frame's row");
    wait_cycles(50);
    $display("NOTE cycle %0d: core reset with the count of the next frame's row taken", cycle);
    core_reset(8);
    wait_count_again("row count after the core reset");
    release_source(20, 281);
    wait_results(macroblocks, "field of one row after a core reset");
  endtask

  // A core reset with field A complete. Frame 0 is searched again on the
  // count presented again, and frame 1's counts arrive during that search.
  task automatic complete_reset_run();
    wait (results_seen >= 2);
    wait_count(0, height, "frame 0's last count");
    if (results_seen >= macroblocks) begin
      scenario_failures++;
      $display("ERROR cycle %0d: frame 0 ended before the core reset", cycle);
    end
    $display("NOTE cycle %0d: core reset after %0d results, frame 0's field A complete", cycle, results_seen);
    resume_field = 0;
    current_release = -1;
    core_reset(8);
    wait_count_again("row count after the core reset");
    release_source(50, 251);
    encoder_release = 99;
    wait_results(macroblocks, "frame 0 again");
    if (!(encoder_latest_field == 1 && encoder_latest_value == height)) begin
      scenario_failures++;
      $display("ERROR cycle %0d: frame 1's counts not all taken while frame 0 was searched, latest %0d of field %0d",
               cycle, encoder_latest_value, encoder_latest_field);
    end
    wait_results(macroblocks, "frame 1");
  endtask

  // MEMORY TEST WITH TRAFFIC
  // Field 0 with a result and a request waiting at the start, field 1 with
  // fill beats in flight and a core reset during the test, then field 1
  // again, which must match after that reset.
  task automatic memory_test_run();
    realtime written;
    logic [7:0] status;
    logic [7:0] control;
    logic [19:0] fails;
    longint started_cycle;
    int results_before;
    int cycles;
    int waited;

    // Writes beside MBIST_CTRL start nothing, nor does a 0 in its bit 0
    u_ring.write_register(7'h27, 8'hfe);
    u_ring.write_register(7'h2f, 8'h01);
    u_ring.write_register(7'h37, 8'h01);
    u_ring.write_register(7'h07, 8'h01);
    u_ring.write_register(7'h67, 8'h01);
    u_ring.write_register(7'h28, 8'hff);
    repeat (20) @(posedge ring_clk);
    u_memory_test.read_fails(fails);
    u_ring.read_register(7'h27, control);
    if (control != 8'd0 || fails != 20'd0) begin
      scenario_failures++;
      $display("ERROR ring: MBIST_CTRL %02h and MBIST_FAIL %05h after writes that start no test", control, fails);
    end
    u_memory_test.read_status(status);
    if (status != 8'd0) begin
      scenario_failures++;
      $display("ERROR ring: MBIST_STATUS %02h after writes that start no test", status);
    end

    // A result and a request wait with ready low when the test starts
    wait (results_seen >= 1);
    result_hold = 1'b1;
    request_hold = 1'b1;
    waited = 0;
    while (!(res_valid && req_valid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!(res_valid && req_valid)) begin
      scenario_failures++;
      $display("ERROR cycle %0d: no result and request waiting together", cycle);
    end
    $display("NOTE cycle %0d: memory test starts with a result and a request waiting, %0d results taken", cycle,
             results_seen);
    started_cycle = cycle;
    u_memory_test.note_monitors();
    u_memory_test.start_test(written);
    u_memory_test.wait_running("test with transfers waiting");
    wait_cycles(600);
    if (!(res_valid && req_valid)) begin
      scenario_failures++;
      $display("ERROR cycle %0d: the waiting result or request was withdrawn, res_valid %b req_valid %b", cycle,
               res_valid, req_valid);
    end

    // A second start while the test runs is ignored, so done keeps its time
    u_ring.write_register(7'h27, 8'h01);
    result_hold = 1'b0;
    request_hold = 1'b0;
    wait_cycles(100);
    if (u_memory_test.results_taken != 1 || u_memory_test.requests_taken != 1 || res_valid || req_valid) begin
      scenario_failures++;
      $display("ERROR cycle %0d: %0d results and %0d requests taken after ready rose, res_valid %b req_valid %b",
               cycle, u_memory_test.results_taken, u_memory_test.requests_taken, res_valid, req_valid);
    end

    // A ring reset alone in the test's middle leaves it running
    wait (cycle >= started_cycle + 2500);
    ring_reset(4);
    repeat (4) @(posedge ring_clk);
    restore_configuration();
    u_memory_test.wait_running("test after a ring reset");
    u_memory_test.wait_done(written, 0, 1'b1, "test with transfers waiting", status, cycles);
    u_memory_test.check_outcome(status, 20'd0, "test with transfers waiting");
    u_ring.read_register(7'h27, control);
    if (control != 8'd0) begin
      scenario_failures++;
      $display("ERROR ring: MBIST_CTRL reads %02h", control);
    end

    // A start after a finished test runs a new test
    u_memory_test.note_monitors();
    u_memory_test.start_test(written);
    u_memory_test.wait_running("second test");
    u_memory_test.wait_done(written, 1, 1'b1, "second test", status, cycles);
    u_memory_test.check_outcome(status, 20'd0, "second test");
    if (!u_memory_test.done_parities[0] || !u_memory_test.done_parities[1]) begin
      scenario_failures++;
      $display("ERROR cycle %0d: the test time was not taken at both parities of the status reads", cycle);
    end

    // Field 1 after a core reset, with a test started while beats are in flight
    resume_field = 1;
    results_before = results_seen;
    core_reset(6);
    read_after_core_reset();
    u_memory_test.check_cleared(written, "core reset after the test");
    wait (results_seen >= results_before + 1);
    wait_mid_fill(3);
    $display("NOTE cycle %0d: memory test starts with %0d beats queued", cycle, queue_depth);
    started_cycle = cycle;
    u_memory_test.start_test(written);
    u_memory_test.wait_running("test with fill beats in flight");
    wait (cycle >= started_cycle + 2000);
    $display("NOTE cycle %0d: core reset during the test, %0d fill beats arrived after its start", cycle,
             u_memory_test.beats_after_start);
    if (u_memory_test.beats_after_start == 0) begin
      scenario_failures++;
      $display("ERROR cycle %0d: no fill beat arrived after the test started", cycle);
    end
    resume_field = 2;
    core_reset_placed(6, 6);
    read_after_core_reset();
    u_memory_test.check_cleared(written, "core reset during the test");

    // A test after frame 1 again, at the other parity of cycles after the
    // core reset's release than the first test
    wait (results_seen >= results_expected);
    wait_cycles(100);
    u_memory_test.note_monitors();
    u_memory_test.start_test(written);
    u_memory_test.wait_running("test after the last result");
    u_memory_test.wait_done(written, 0, 1'b1, "test after the last result", status, cycles);
    u_memory_test.check_outcome(status, 20'd0, "test after the last result");
    if (!u_memory_test.start_parities[0] || !u_memory_test.start_parities[1]) begin
      scenario_failures++;
      $display("ERROR cycle %0d: the tests that ran to their end did not start at both parities of cycles after a core reset's release",
               cycle);
    end
  endtask

  // MEMORY TESTS WITH FAULTS
  // Each kind of fault in a bank of every partition and in each SRAM of the
  // top, one test each, with a core reset between them. The run's case
  // follows the last reset.
  task automatic memory_fault_run();
    string kinds [4] = '{"stuck-at", "transition", "decoder", "coupling"};
    int kind;
    int slot;
    int sram;
    int variant;
    for (int test = 0; test < 32; test++) begin
      kind = 1 + test / 8;
      slot = test % 8;
      sram = slot < 4 ? 4 * slot + (slot + kind - 1) % 4 : 12 + slot;
      variant = test == 1 ? 1 : test == 5 ? 2 : 0;
      u_memory_test.set_fault(kind, sram);
      u_memory_test.fault_test(kind, sram, variant, $sformatf("fault test %0d, %s", test, kinds[kind - 1]));
      u_memory_test.clear_fault();

      // Tests 3 and 7 follow tests 2 and 6 without a core reset, so their
      // start must clear the flag of a partition and of the top
      if (test != 2 && test != 6) begin
        core_reset(6);
        wait_configured("core reset after a memory test");
      end
    end
  endtask

  // EVERY COMPARE BIT
  task automatic memory_bits_run();
    for (int test = 0; test < 8; test++) begin
      u_memory_test.bit_sweep_test(test, $sformatf("bit sweep %0d", test));
      core_reset(6);
      wait_configured("core reset after a memory test");
    end
  endtask

  // LAST WORD AND RING PHASE
  // Sixteen tests with a fault that only the test's last read finds, one
  // bank each, at eight phases of ring_clk against clk and both parities of
  // the status reads
  task automatic memory_last_run();
    int sram;
    for (int test = 0; test < 16; test++) begin
      if (test % 2 == 0 && test > 0) begin
        ring_delay_ns = 3.0 * period_ns / 8.0;
        @(posedge ring_clk);
        @(posedge ring_clk);
      end
      sram = 4 * (test % 4) + test / 4;
      u_memory_test.last_word_test(sram, test % 2, $sformatf("last word test %0d, phase %0d of 8", test, (test / 2) * 3 % 8));
      core_reset(6);
      wait_configured("core reset after a memory test");
    end
  endtask

  // SETTINGS BY TEST
  task automatic choose_test();
    for (int k = 0; k < 8; k++) schedule[k] = 0;
    restart_mask = 8'hff;
    case (test_name)
      "workload", "singles": case_name = "workload";
      "backpressure": case_name = "workload";
      "core_reset", "ring_reset": case_name = "reset";
      "core_config": begin
        case_name = "bias";
        next_case = "one_row";
      end
      "memory_test": case_name = "reset";
      "memory_faults", "memory_last", "memory_bits": case_name = "ties";
      "one_row_reset": begin
        case_name = "edges";
        next_case = "one_row";
      end
      "complete_reset": case_name = "reset";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
  endtask

  task automatic load_case();
    string path;
    void'($value$plusargs("cases=%s", case_folder));
    path = {case_folder, "/", case_name, "/params.hex"};
    for (int k = 0; k < 16; k++) params[k] = 32'd0;
    $readmemh(path, params);
    width = params[0];
    height = params[1];
    second_bottom = params[2];
    bias_16x8 = params[3];
    bias_dp = params[4];
    frames = params[5];
    scenario_argument = params[8];
    macroblocks = width * height;
    field_count = frames;
    for (int k = 0; k < frames && k < 8; k++) schedule[k] = k;
    $display("NOTE test %s case %s: W %0d H %0d second_bottom %0d bias_16x8 %0d bias_dp %0d F %0d C %0d scenario %0d %0d",
             test_name, case_name, width, height, second_bottom, bias_16x8, bias_dp, frames,
             params[6], params[7], params[8]);
    if (width < 1 || height < 1 || frames < 1) begin
      $display("BENCH FAIL: case %s could not be read", case_name);
      $error("case %s could not be read", case_name);
      $finish;
    end
    if (next_case != "") begin
      for (int k = 0; k < 16; k++) next_params[k] = 32'd0;
      $readmemh({case_folder, "/", next_case, "/params.hex"}, next_params);
      next_results = next_params[0] * next_params[1] * next_params[5];
      if (next_results < 1) begin
        $display("BENCH FAIL: case %s could not be read", next_case);
        $error("case %s could not be read", next_case);
        $finish;
      end
    end
  endtask

  task automatic adjust_schedule();
    case (test_name)
      "singles": fill_singles = 1;
      "backpressure": begin
        field_count = 1;
        result_stall = 1;
        current_gaps = 2;
      end
      "frames": restart_mask = 8'h01;
      "core_reset": begin
        encoder_release = 0;
        stale_keep = 5;
      end
      "ring_reset": begin
        field_count = 3;
        schedule[2] = 1;
      end
      "core_config": begin
        current_stray = 7;
        encoder_release = 1;
        field_count = 2;
        schedule[1] = 0;
        current_release = 0;
      end
      "memory_test": begin
        field_count = 3;
        schedule[2] = 1;
        memory_tests = 4;
      end
      "one_row": current_release = -1;
      "complete_reset": encoder_release = 0;
      "memory_faults": memory_tests = 32;
      "memory_last": memory_tests = 16;
      "memory_bits": memory_tests = 8;
      default: ;
    endcase
    if (test_name == "singles") throughput_limit = 1280;
  endtask

  // WATCHDOG
  longint watchdog_cycles;

  initial begin
    wait (macroblocks > 0);
    watchdog_cycles = (64'(field_count) * 64'(macroblocks) + 64'(next_results)) * 3000 + 60000;
    if (test_name == "frames") watchdog_cycles += 64'(gap_cycles);
    watchdog_cycles += 64'(memory_tests) * 8000;
    wait (cycle >= watchdog_cycles);
    $display("ERROR watchdog: %0d of %0d results after %0d cycles, %0d beats queued, %0d credits held",
             results_seen, results_expected, cycle, queue_depth, credits);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // MAIN
  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    choose_test();
    load_case();
    adjust_schedule();

    // Both resets from the start, ring released first
    repeat (10) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    configure();
    wait_configured("first configuration");
    if (test_name == "memory_faults") memory_fault_run();
    if (test_name == "memory_last") memory_last_run();
    if (test_name == "memory_bits") memory_bits_run();
    current_start = 1'b1;

    case (test_name)
      "core_reset": core_reset_run();
      "ring_reset": ring_reset_run();
      "core_config": core_config_run();
      "memory_test": memory_test_run();
      "one_row": one_row_run();
      "one_row_reset": one_row_after_core_reset();
      "complete_reset": complete_reset_run();
      default: ;
    endcase

    wait (results_seen >= results_expected && results_expected > 0);
    wait_cycles(600);

    // Every beat written or discarded returns its credit
    if (queue_depth != 0 || credits != 8) begin
      scenario_failures++;
      $display("ERROR end: %0d beats still queued and %0d credits held, expected 0 and 8", queue_depth, credits);
    end

    if (test_name == "workload" || test_name == "singles" || test_name == "field_1080i") begin
      u_results.report_throughput(throughput_limit);
    end

    // The repeated frame and the row after the second reset each resumed
    // through one count presented again. The encoder presents at most one
    // per core reset, so a total of 2 means exactly one after each.
    if (test_name == "core_config" && encoder_resent != 2) begin
      scenario_failures++;
      $display("ERROR end: the encoder presented %0d counts again after the two core resets, expected 2", encoder_resent);
    end

    failures = encoder_failures + store_failures + memory_failures + current_failures
             + result_failures + ring_failures + reset_failures + scenario_failures
             + u_results.throughput_failures + memory_failures_seen;
    $display("SUMMARY results %0d of %0d, failures: encoder %0d pass-through %0d memory %0d current %0d results %0d ring %0d reset %0d run %0d throughput %0d memory test %0d",
             results_seen, results_expected, encoder_failures, store_failures, memory_failures,
             current_failures, result_failures, ring_failures, reset_failures, scenario_failures,
             u_results.throughput_failures, memory_failures_seen);
    if (failures == 0 && results_seen == results_expected) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
