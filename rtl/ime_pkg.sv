// Motion estimator constants
package ime_pkg;

  // SAD array width
  localparam int COLUMNS = 16;

  // Read request to row at the columns
  localparam int WINDOW_LATENCY = 3;

  // Cost saturation
  localparam int COST_BITS = 18;
  localparam logic [COST_BITS-1:0] COST_MAX = {COST_BITS{1'b1}};

endpackage
