// Minimum cost over the columns
module ime_min_tree #(
  parameter int COLUMNS  = ime_pkg::COLUMNS,
  parameter int TAG_BITS = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [COLUMNS-1:0]            in_enable,
  input  logic [COLUMNS*18-1:0]         in_cost,
  input  logic [COLUMNS*16-1:0]         in_sad,
  input  logic [COLUMNS-1:0]            in_pred_flag,
  input  logic [TAG_BITS-1:0]           in_tag,
  output logic                          out_valid,
  output logic [17:0]                   best_cost,
  output logic [15:0]                   best_sad,
  output logic                          best_pred_flag,
  output logic [$clog2(COLUMNS)-1:0]    best_column,
  output logic [TAG_BITS-1:0]           out_tag
);

  localparam int INDEX_BITS = $clog2(COLUMNS);
  localparam int LEVELS = INDEX_BITS;
  localparam int LEAVES = 1 << LEVELS;

  // Compare two levels in each stage
  localparam int LEVELS_PER_STAGE = 2;

  // Cycles from in_valid to out_valid
  localparam int LATENCY = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;

  typedef struct packed {
    logic                  enable;
    logic [17:0]           cost;
    logic [15:0]           sad;
    logic                  pred_flag;
    logic [INDEX_BITS-1:0] column;
  } candidate_t;

  typedef candidate_t [LEAVES-1:0] candidate_row_t;

  candidate_row_t         leaves;
  candidate_row_t         stage_row [LATENCY];
  logic [TAG_BITS-1:0]    stage_tag [LATENCY];
  logic [LATENCY-1:0]     stage_valid;
  logic                   tree_clk;

  // Keep the lower column on a tie and never choose a disabled one
  function automatic candidate_t pick(input candidate_t low, input candidate_t high);
    if (high.enable && (!low.enable || high.cost < low.cost)) begin
      return high;
    end
    return low;
  endfunction

  // Count the comparison levels of a stage
  function automatic int stage_levels(input int stage);
    int remaining;
    remaining = LEVELS - stage * LEVELS_PER_STAGE;
    return remaining < LEVELS_PER_STAGE ? remaining : LEVELS_PER_STAGE;
  endfunction

  // Reduce pairs in place, the winner of entries 2i and 2i+1 moving to entry i
  function automatic candidate_row_t reduce(input candidate_row_t row, input int levels);
    candidate_row_t result;
    result = row;
    for (int level = 0; level < levels; level++) begin
      for (int i = 0; i < LEAVES / 2; i++) begin
        result[i] = pick(result[2*i], result[2*i+1]);
      end
    end
    return result;
  endfunction

  // Gather the columns
  always_comb begin
    leaves = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      leaves[c].enable = in_enable[c];
      leaves[c].cost = in_cost[18*c +: 18];
      leaves[c].sad = in_sad[16*c +: 16];
      leaves[c].pred_flag = in_pred_flag[c];
      leaves[c].column = INDEX_BITS'(c);
    end
  end

  // Compare in stages
  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || stage_valid[LATENCY-2:0] != '0),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    stage_row[0] <= reduce(leaves, stage_levels(0));
    stage_tag[0] <= in_tag;
    for (int s = 1; s < LATENCY; s++) begin
      stage_row[s] <= reduce(stage_row[s-1], stage_levels(s));
      stage_tag[s] <= stage_tag[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY-1];
  assign best_cost = stage_row[LATENCY-1][0].cost;
  assign best_sad = stage_row[LATENCY-1][0].sad;
  assign best_pred_flag = stage_row[LATENCY-1][0].pred_flag;
  assign best_column = stage_row[LATENCY-1][0].column;
  assign out_tag = stage_tag[LATENCY-1];

endmodule
