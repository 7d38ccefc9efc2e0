`timescale 1ns/1ps

module ganges_me_tb;

  // CLOCKS
  real period_ns = 6.25;
  real ring_period_ns = 25.0;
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
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // CASE DATA
  string case_folder = "tests/cases";
  string case_name = "workload";
  string test_name = "workload";
  logic [31:0] params [0:15];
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

  // PORT QUIET IN RESET
  // Both resets are asserted asynchronously and released through two flops,
  // so no port may offer or accept a transfer from the edge that first sees
  // the reset low to the first edge after the release.
  int reset_failures = 0;
  int scenario_failures = 0;       // found by the run control itself
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !core_reset_seen) begin
      if (cur_ready || ffrow_ready || req_valid || res_valid || fill_credit) begin
        reset_failures <= reset_failures + 1;
        $display("ERROR cycle %0d: port active in core reset or its first cycle after: cur_ready %b ffrow_ready %b req_valid %b res_valid %b fill_credit %b",
                 cycle, cur_ready, ffrow_ready, req_valid, res_valid, fill_credit);
      end
    end
    core_reset_seen <= rst_n;
  end

  // The first credit after a release shows that the core holds a
  // configuration, from when on ffrow_ready stays high. Four cycles are
  // allowed between the two.
  longint first_credit = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_credit <= -1;
    end
    else begin
      if (fill_credit && first_credit < 0) first_credit <= cycle;
      if (first_credit >= 0 && cycle > first_credit + 4 && !ffrow_ready) begin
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
    if ((!ring_rst_n || !ring_reset_seen) && ring_out_valid) begin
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
  endtask

  // SETTINGS BY TEST
  task automatic choose_test();
    for (int k = 0; k < 8; k++) schedule[k] = 0;
    restart_mask = 8'hff;
    case (test_name)
      "workload", "singles": case_name = "workload";
      "backpressure": case_name = "workload";
      "core_reset", "ring_reset": case_name = "reset";
      "core_config": case_name = "bias";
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
      default: ;
    endcase
    if (test_name == "singles") throughput_limit = 1280;
  endtask

  // WATCHDOG
  longint watchdog_cycles;

  initial begin
    wait (macroblocks > 0);
    watchdog_cycles = 64'(field_count) * 64'(macroblocks) * 3000 + 60000;
    if (test_name == "frames") watchdog_cycles += 64'(gap_cycles);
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
    current_start = 1'b1;

    case (test_name)
      "core_reset": core_reset_run();
      "ring_reset": ring_reset_run();
      "core_config": core_config_run();
      default: ;
    endcase

    wait (results_seen >= results_expected && results_expected > 0);
    wait_cycles(600);

    // Every beat written or discarded returns its credit
    if (queue_depth != 0 || credits != 8) begin
      scenario_failures++;
      $display("ERROR end: %0d beats still queued and %0d credits held, expected 0 and 8", queue_depth, credits);
    end

    if (test_name == "workload" || test_name == "singles") u_results.report_throughput(throughput_limit);

    // The repeated frame resumed through exactly one count presented again
    if (test_name == "core_config" && encoder_resent != 1) begin
      scenario_failures++;
      $display("ERROR end: the encoder presented %0d counts again after the core reset, expected 1", encoder_resent);
    end

    failures = encoder_failures + store_failures + memory_failures + current_failures
             + result_failures + ring_failures + reset_failures + scenario_failures
             + u_results.throughput_failures;
    $display("SUMMARY results %0d of %0d, failures: encoder %0d pass-through %0d memory %0d current %0d results %0d ring %0d reset %0d run %0d throughput %0d",
             results_seen, results_expected, encoder_failures, store_failures, memory_failures,
             current_failures, result_failures, ring_failures, reset_failures, scenario_failures,
             u_results.throughput_failures);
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
