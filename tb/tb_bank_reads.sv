`timescale 1ns/1ps

package tb_bank_reads_pkg;

  bit counting;                    // cleared through every core reset
  bit closing;                     // each bank compares once when set
  int expected [4];                // reads of each bank, by partition
  int reports;
  int mismatches;

endpackage

module tb_bank_reads (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN
);

  // The partition is read off the instance path, which names u_search0 to
  // u_search3 alike in the RTL and in a netlist of either level.
  string path;
  int partition = -1;
  int reads;
  bit reported;

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k + 8 < path.len(); k++) begin
      if (path.substr(k, k + 7) == "u_search" && path[k + 8] >= "0" && path[k + 8] <= "3") begin
        partition = path[k + 8] - "0";
      end
    end
  end

  always @(posedge A_CLK) begin
    if (!tb_bank_reads_pkg::counting) begin
      reads <= 0;
      reported <= 1'b0;
    end
    else begin
      if (A_MEN && A_REN) reads <= reads + 1;
      if (tb_bank_reads_pkg::closing && !reported) begin
        reported <= 1'b1;
        tb_bank_reads_pkg::reports++;
        if (partition < 0) begin
          tb_bank_reads_pkg::mismatches++;
          $display("ERROR bank reads: no partition in the path %s", path);
        end
        else if (reads != tb_bank_reads_pkg::expected[partition]) begin
          tb_bank_reads_pkg::mismatches++;
          $display("ERROR bank reads: %s read %0d times, the skip rule gives %0d for partition %0d",
                   path, reads, tb_bank_reads_pkg::expected[partition], partition);
        end
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist tb_bank_reads u_bank_reads (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN)
);
