`timescale 1ns/1ps

package tb_bank_reads_pkg;

  int reports = 0;
  int mismatches = 0;
  int seen [4];

endpackage

module tb_bank_reads (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN
);

  localparam int BANKS = 16;
  localparam int REFINE_ROWS = 38;
  localparam int READOUT_ROWS = 18;

  // The partition is read off the instance path, which names u_search0 to
  // u_search3 alike in the RTL and in a netlist of either level.
  string path;
  int partition = -1;

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k + 8 < path.len(); k++) begin
      if (path.substr(k, k + 7) == "u_search" && path[k + 8] >= "0" && path[k + 8] <= "3") begin
        partition = path[k + 8] - "0";
      end
    end
  end

  // COUNT
  // Reads since the last core reset, after which the fields from
  // resume_field on are searched whole
  int reads = 0;

  always @(posedge A_CLK) begin
    if (!ganges_me_tb.rst_n) reads <= 0;
    else if (A_MEN && A_REN) reads <= reads + 1;
  end

  // SKIP RULE
  function automatic int positions_read(int mbx, int mby, int columns, int width, int height);
    int first_column;
    int lines;
    int groups;
    lines = 0;
    for (int dy = -16; dy <= 16; dy++) begin
      if (16 * mby + dy >= 0 && 16 * mby + dy + 16 <= 16 * height) lines++;
    end
    groups = 0;
    for (int group = 0; group < 2; group++) begin
      first_column = 16 * mbx + (partition % 2 == 0 ? -2 * columns : 0) + group * columns;
      if (first_column + columns - 1 >= 0 && first_column + 16 <= 16 * width) groups++;
    end
    return groups * lines;
  endfunction

  // CHECK
  // Taken once every expected result is out, which the testbench follows
  // with 600 idle cycles before it ends the run
  initial begin
    int width;
    int height;
    int fields;
    int expected;
    wait (ganges_me_tb.results_expected > 0 && ganges_me_tb.results_seen >= ganges_me_tb.results_expected);
    repeat (300) @(posedge A_CLK);
    width = ganges_me_tb.width;
    height = ganges_me_tb.height;
    fields = ganges_me_tb.field_count - ganges_me_tb.resume_field;
    expected = 0;
    for (int mby = 0; mby < height; mby++) begin
      for (int mbx = 0; mbx < width; mbx++) begin
        expected += 16 * positions_read(mbx, mby, ganges_me_tb.params[6], width, height) + REFINE_ROWS + READOUT_ROWS;
      end
    end
    expected *= fields;

    tb_bank_reads_pkg::reports++;
    if (partition < 0 || reads != expected) begin
      tb_bank_reads_pkg::mismatches++;
      $display("ERROR bank reads: %s read %0d times, the skip rule gives %0d for partition %0d",
               path, reads, expected, partition);
      $error("bank reads off the skip rule");
    end
    else begin
      tb_bank_reads_pkg::seen[partition] = reads;
    end
    if (tb_bank_reads_pkg::reports == BANKS && tb_bank_reads_pkg::mismatches == 0) begin
      $display("NOTE bank reads: all %0d banks as the skip rule gives over %0d fields, %0d, %0d, %0d and %0d per bank of partitions 0 to 3",
               BANKS, fields, tb_bank_reads_pkg::seen[0], tb_bank_reads_pkg::seen[1], tb_bank_reads_pkg::seen[2],
               tb_bank_reads_pkg::seen[3]);
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist tb_bank_reads u_bank_reads (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN)
);
