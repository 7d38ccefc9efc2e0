// Constants shared by the search partition and the top.
package me_pkg;

  localparam int COLUMNS = 10;

  // TOKEN KINDS
  localparam logic [1:0] TOK_PAUSE = 2'd0;
  localparam logic [1:0] TOK_SEARCH = 2'd1;
  localparam logic [1:0] TOK_REFINE = 2'd2;
  localparam logic [1:0] TOK_READOUT = 2'd3;

  // Cycles from the last search token to the first refine token. The last
  // block reaches the lanes six cycles after its token, they judge one column
  // a cycle and settle one cycle later, and refinement reads them one cycle
  // after its token.
  localparam int SEARCH_TO_REFINE = COLUMNS + 7;

  localparam int CREDITS = 8;

endpackage
