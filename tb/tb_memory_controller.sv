`timescale 1ns/1ps

module tb_memory_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  int           width,
  input  int           height,
  input  int           schedule [8],
  input  int           field_count,
  input  int           resume_field,
  input  int           singles,
  input  int           stale_keep,
  input  logic         hold,
  input  logic         request_hold,
  input  int           seed,
  input  longint       cycle,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  output logic         fill_valid,
  output logic [15:0]  fill_tag,
  output logic [127:0] fill_data,
  input  logic         fill_credit,
  output int           markers_accepted,
  output int           queue_depth,
  output int           credits,
  output longint       last_fill_cycle,
  output int           failures
);

  localparam int CREDITS = 8;

  // FIELD B PICTURES
  logic [7:0] second [0:(1 << 21) - 1];
  string case_name;

  initial begin
    failures = 0;
    markers_accepted = 0;
    queue_depth = 0;
    credits = 0;
    last_fill_cycle = -10;
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_tag = '0;
    fill_data = '0;
    wait (ganges_me_tb.macroblocks > 0);
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/second.hex"}, second);
  end

  // RANDOM
  logic [31:0] state = 32'h2545_f491;
  logic seeded = 1'b0;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // BEAT QUEUE
  logic [15:0]  queue_tag [$];
  logic [127:0] queue_data [$];
  longint       queue_time [$];
  longint       ready_time = 0;

  // Field of each reference the requests refer to, in schedule order. A
  // request whose (macroblock row, strip) is lower than the last one of its
  // reference belongs to the next field.
  int track [2];
  int last_key [2];
  logic in_reset = 1'b0;
  int gap = 0;
  int stale_sent = 0;
  int stale_left = 0;
  int report_limit = 20;
  logic expect_marker = 1'b1;
  logic verbose = 1'b0;

  initial verbose = $test$plusargs("verbose");
  int last_epoch = 0;
  int strips_accepted = 0;

  initial begin
    track[0] = 0;
    track[1] = 0;
    last_key[0] = -1;
    last_key[1] = -1;
  end

  function automatic void fail(string text);
    failures++;
    if (report_limit > 0) begin
      report_limit--;
      $display("ERROR cycle %0d: memory controller: %s", cycle, text);
    end
  endfunction

  function automatic logic [127:0] line_pixels(logic reference, int k, int line, int strip);
    logic [127:0] pixels;
    int base;
    if (reference == 1'b0) begin
      base = (k << 20) + line * 16 * width + strip * 16;
      for (int j = 0; j < 16; j++) pixels[8 * j +: 8] = ganges_me_tb.u_frame_store.pixels[base + j];
    end
    else begin
      base = schedule[k] * 256 * width * height + line * 16 * width + strip * 16;
      for (int j = 0; j < 16; j++) pixels[8 * j +: 8] = second[base + j];
    end
    return pixels;
  endfunction

  task automatic accept(logic [47:0] request);
    logic reference;
    int slot;
    int window_line;
    int lines;
    int strip;
    int field_line;
    int row;
    int key;
    int k;
    int latency;
    longint seen;
    logic late;

    reference = request[46];
    slot = request[45:43];
    window_line = request[42:37];
    lines = request[36:31];
    strip = request[30:24];
    field_line = request[23:14];
    latency = 4 + next_random() % 24;
    if (next_random() % 8 == 0) latency += 60 + next_random() % 100;
    if (ready_time < cycle + latency) ready_time = cycle + latency;

    // The first request after a core reset is a marker, and each marker
    // carries the next epoch
    if (expect_marker && !request[47]) fail($sformatf("request %h after a core reset is not a marker", request));
    expect_marker = 1'b0;

    // Marker: one beat with the request's bits and its epoch
    if (request[47]) begin
      if (request[46:14] != 33'd0 || request[10:0] != 11'd0) fail($sformatf("marker %h has bits set beside its epoch", request));
      if (markers_accepted > 0 && request[13:11] != 3'(last_epoch + 1)) begin
        fail($sformatf("marker %h has epoch %0d after epoch %0d", request, request[13:11], last_epoch));
      end
      last_epoch = request[13:11];
      markers_accepted++;
      queue_tag.push_back({request[47:37], request[13:11], 2'd0});
      queue_data.push_back({next_random(), next_random(), next_random(), next_random()});
      queue_time.push_back(ready_time);
      $display("NOTE cycle %0d: marker request %h, epoch %0d", cycle, request, request[13:11]);
      return;
    end

    // Request within the field and the window
    strips_accepted++;
    if (request[13:0] != 14'd0) fail($sformatf("strip request %h has bits 13:0 set", request));
    if (lines < 1 || lines > 49 || window_line + lines > 49) begin
      fail($sformatf("request %h: %0d lines from window line %0d", request, lines, window_line));
      return;
    end
    if (strip >= width || field_line + lines > 16 * height) begin
      fail($sformatf("request %h names pixels outside the field: strip %0d, lines %0d to %0d of %0d",
                     request, strip, field_line, field_line + lines - 1, 16 * height));
      return;
    end
    if ((field_line + 16 - window_line) % 16 != 0 || field_line + 16 < window_line) begin
      fail($sformatf("request %h: window line %0d is not field line %0d of a macroblock row", request, window_line, field_line));
      return;
    end
    row = (field_line + 16 - window_line) / 16;
    if (row >= height) begin
      fail($sformatf("request %h: window of macroblock row %0d, field has %0d", request, row, height));
      return;
    end

    key = row * 128 + strip;
    if (key < last_key[reference]) track[reference]++;
    last_key[reference] = key;
    k = track[reference];
    if (k >= field_count) begin
      fail($sformatf("request %h for field %0d, we send %0d fields", request, k, field_count));
      return;
    end

    // Field A lines must have passed thru_out before the request
    late = 1'b0;
    if (reference == 1'b0) begin
      for (int i = 0; i < lines && !late; i++) begin
        seen = ganges_me_tb.u_frame_store.written[((k << 20) + (field_line + i) * 16 * width + strip * 16) >> 4];
        if (seen < 0 || seen >= cycle) begin
          late = 1'b1;
          fail($sformatf("request %h reads field A line %0d strip %0d of field %0d (frame %0d) %s",
                         request, field_line + i, strip, k, schedule[k],
                         seen < 0 ? "before it was written" : $sformatf("written at cycle %0d, not before", seen)));
        end
      end
    end

    if (verbose) begin
      $display("NOTE cycle %0d: request %h field %0d reference %0d row %0d strip %0d lines %0d to %0d window %0d slot %0d",
               cycle, request, k, reference, row, strip, field_line, field_line + lines - 1, window_line, slot);
    end
    for (int i = 0; i < lines; i++) begin
      queue_tag.push_back({1'b0, reference, 3'(slot), 6'(window_line + i), 3'd0, 2'd0});
      queue_data.push_back(line_pixels(reference, k, field_line + i, strip));
      queue_time.push_back(ready_time);
    end
  endtask

  // NEXT CASE
  task automatic reload();
    if (queue_tag.size() > 0) fail($sformatf("next case with %0d beats queued", queue_tag.size()));
    case_name = ganges_me_tb.case_name;
    $readmemh({ganges_me_tb.case_folder, "/", case_name, "/second.hex"}, second);
    track[0] = 0;
    track[1] = 0;
    last_key[0] = -1;
    last_key[1] = -1;
  endtask

  // HANDSHAKES
  logic [47:0] held_request;
  logic held = 1'b0;

  always @(posedge clk) begin
    if (!seeded) begin
      state = 32'h7f4a_7c15 ^ 32'(seed) * 32'd104729;
      seeded = 1'b1;
    end

    if (!rst_n) begin
      // The counter is reset with the core. Accepted beats that the
      // controller had already started on stay queued as stale beats.
      if (!in_reset) begin
        while (queue_tag.size() > stale_keep) begin
          void'(queue_tag.pop_back());
          void'(queue_data.pop_back());
          void'(queue_time.pop_back());
        end
        stale_left = queue_tag.size();
        expect_marker = 1'b1;
        track[0] = resume_field;
        track[1] = resume_field;
        last_key[0] = -1;
        last_key[1] = -1;
      end
      in_reset = 1'b1;
      credits = 0;
      held = 1'b0;
      fill_valid <= 1'b0;
      req_ready <= next_random() % 2 == 0;
    end
    else begin
      if (in_reset) begin
        in_reset = 1'b0;
        $display("NOTE cycle %0d: memory controller out of reset with %0d stale beats queued", cycle, stale_left);
      end

      // Credits
      if (fill_credit) credits++;
      if (credits > CREDITS) fail($sformatf("%0d credits held, more than the %0d issued", credits, CREDITS));

      // Requests
      if (held && (!req_valid || req_data != held_request)) begin
        fail($sformatf("request %h withdrawn or changed before it was taken", held_request));
      end
      held = 1'b0;
      if (req_valid && req_ready) begin
        accept(req_data);
      end
      else if (req_valid) begin
        held = 1'b1;
        held_request = req_data;
      end
      req_ready <= queue_tag.size() < 300 && next_random() % 4 != 0 && !request_hold;

      // Beats, with credits, in request order
      if (gap > 0) begin
        gap--;
        fill_valid <= 1'b0;
      end
      else if (!hold && credits > 0 && queue_tag.size() > 0 && queue_time[0] <= cycle) begin
        fill_valid <= 1'b1;
        fill_tag <= queue_tag.pop_front();
        fill_data <= queue_data.pop_front();
        void'(queue_time.pop_front());
        credits--;
        last_fill_cycle = cycle;
        if (stale_left > 0) begin
          stale_left--;
          stale_sent++;
        end
        if (singles != 0) gap = 1 + (next_random() % 4 == 0 ? next_random() % 3 : 0);
        else gap = next_random() % 2 == 0 ? 0 : next_random() % 3;
      end
      else begin
        fill_valid <= 1'b0;
      end
    end
    queue_depth = queue_tag.size();
  end

endmodule
