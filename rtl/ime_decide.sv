// Merge, skip and search decision
module ime_decide #(
  parameter int COLUMNS  = ime_pkg::COLUMNS,
  parameter int TAG_BITS = 23
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  // configuration
  input  logic                          merge_only,
  input  logic [15:0]                   skip_threshold,
  input  logic [1:0]                    target_ref,
  // block
  input  logic                          block_start,
  input  logic                          block_parity,
  input  logic                          merge_none,
  input  logic [4:0][31:0]              merge_vector,
  input  logic [7:0]                    block_x,
  input  logic [7:0]                    block_y,
  input  logic                          block_last,
  // minimum of each group
  input  logic                          best_valid,
  input  logic [ime_pkg::COST_BITS-1:0]          best_cost,
  input  logic [15:0]                   best_sad,
  input  logic                          best_pred_flag,
  input  logic [$clog2(COLUMNS)-1:0]    best_column,
  input  logic [TAG_BITS-1:0]           best_tag,
  // outcome
  output logic                          skip,
  input  logic                          result_allow,
  input  logic                          result_full,
  output logic                          result_load,
  output logic [90:0]                   result_data,
  output logic                          result_last
);

  logic                   tag_parity;
  logic                   tag_final_search;
  logic                   tag_final_merge;
  logic                   tag_merge;
  logic [2:0]             tag_slot;
  logic signed [7:0]      tag_dx;
  logic signed [7:0]      tag_dy;
  logic                   current;
  logic                   merge_update;
  logic                   search_update;
  logic                   take_skip;
  logic                   take_merge;
  logic                   take_search;

  logic                   pending;
  logic                   merge_done;
  logic                   skip_checked;
  logic                   search_done;
  logic                   skip_found;
  logic [15:0]            skip_sad;
  logic [ime_pkg::COST_BITS-1:0]   skip_cost;
  logic [2:0]             skip_index;
  logic                   merge_found;
  logic [15:0]            merge_sad;
  logic [ime_pkg::COST_BITS-1:0]   merge_cost;
  logic [2:0]             merge_index;
  logic                   search_found;
  logic [15:0]            search_sad;
  logic [ime_pkg::COST_BITS-1:0]   search_cost;
  logic signed [7:0]      search_dx;
  logic signed [7:0]      search_dy;
  logic                   search_pred_flag;
  logic                   skip_clk;
  logic                   merge_clk;
  logic                   search_clk;
  logic                   decided;
  logic                   merge_wins;
  logic [31:0]            vector;
  logic [ime_pkg::COST_BITS-1:0]   cost;
  logic [15:0]            sad;
  logic                   merge_flag;
  logic                   none_flag;
  logic                   pred_flag;
  logic [2:0]             index;

  assign {tag_parity, tag_final_search, tag_final_merge, tag_merge, tag_slot, tag_dx, tag_dy} = best_tag;

  // Take only the groups of this block
  // A search stopped by a skip leaves groups in flight, and the parity keeps them out of the next block.
  assign current = best_valid && tag_parity == block_parity && pending;
  assign merge_update = current && tag_merge;
  assign search_update = current && !tag_merge;

  // Keep the running minima, the earlier entry winning a tie
  assign take_skip = merge_update && (!skip_found || best_sad < skip_sad);
  assign take_merge = merge_update && (!merge_found || best_cost < merge_cost);
  assign take_search = search_update && (!search_found || best_cost < search_cost);

  ime_clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (take_skip),
    .test_enable (scan_en),
    .gated_clk   (skip_clk)
  );

  ime_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (take_merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  ime_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (take_search),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge skip_clk) begin
    skip_sad <= best_sad;
    skip_cost <= best_cost;
    skip_index <= tag_slot;
  end

  always_ff @(posedge merge_clk) begin
    merge_sad <= best_sad;
    merge_cost <= best_cost;
    merge_index <= tag_slot;
  end

  always_ff @(posedge search_clk) begin
    search_sad <= best_sad;
    search_cost <= best_cost;
    search_dx <= tag_dx + 8'(best_column);
    search_dy <= tag_dy;
    search_pred_flag <= best_pred_flag;
  end

  // Track the phases of the block
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      merge_done <= 1'b0;
      skip_checked <= 1'b0;
      search_done <= 1'b0;
      skip_found <= 1'b0;
      merge_found <= 1'b0;
      search_found <= 1'b0;
      skip <= 1'b0;
    end else if (block_start) begin
      pending <= 1'b1;
      merge_done <= merge_none;
      skip_checked <= 1'b0;
      search_done <= 1'b0;
      skip_found <= 1'b0;
      merge_found <= 1'b0;
      search_found <= 1'b0;
      skip <= 1'b0;
    end else begin
      if (take_skip) begin
        skip_found <= 1'b1;
      end
      if (take_merge) begin
        merge_found <= 1'b1;
      end
      if (take_search) begin
        search_found <= 1'b1;
      end
      if (merge_update && tag_final_merge) begin
        merge_done <= 1'b1;
      end
      if (search_update && tag_final_search) begin
        search_done <= 1'b1;
      end

      // Test the best merge SAD once merge scoring has ended
      if (merge_done && !skip_checked) begin
        skip_checked <= 1'b1;
        skip <= skip_found && skip_sad <= skip_threshold;
      end
      if (result_load) begin
        pending <= 1'b0;
      end
    end
  end

  // Decide once every needed cost is in
  assign decided = pending && skip_checked && (skip || merge_only || search_done);
  assign merge_wins = merge_found && (merge_only || merge_cost <= search_cost);
  assign result_load = decided && result_allow && !result_full;

  always_comb begin
    vector = '0;
    cost = ime_pkg::COST_MAX;
    sad = '0;
    merge_flag = 1'b0;
    none_flag = 1'b0;
    pred_flag = 1'b0;
    index = '0;
    if (skip) begin
      vector = merge_vector[skip_index];
      cost = skip_cost;
      sad = skip_sad;
      merge_flag = 1'b1;
      index = skip_index;
    end else if (merge_wins) begin
      vector = merge_vector[merge_index];
      cost = merge_cost;
      sad = merge_sad;
      merge_flag = 1'b1;
      index = merge_index;
    end else if (merge_only) begin
      none_flag = 1'b1;
    end else begin
      vector = {14'(search_dy) , 2'b00, 14'(search_dx), 2'b00};
      cost = search_cost;
      sad = search_sad;
      pred_flag = search_pred_flag;
    end
  end

  assign result_data = {block_y, block_x, target_ref, index, pred_flag, none_flag, skip, merge_flag, sad, cost, vector};
  assign result_last = block_last;

endmodule
