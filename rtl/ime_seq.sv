// Block sequencer
module ime_seq #(
  parameter int COLUMNS  = ime_pkg::COLUMNS,
  parameter int TAG_BITS = 23
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  // configuration
  input  logic                    merge_only,
  input  logic [2:0]              merge_count,
  input  logic [7:0]              width,
  input  logic [7:0]              height,
  input  logic                    commit_taken,
  output logic                    picture_active,
  // list builder and motion store
  input  logic                    early_ready,
  input  logic                    entry_missing,
  input  logic                    writeback_valid,
  output logic                    list_start,
  output logic                    prefetch_start,
  input  logic [4:0]              merge_scored,
  input  logic [4:0][7:0]         merge_dx,
  input  logic [4:0][7:0]         merge_dy,
  input  logic signed [7:0]       origin_x,
  input  logic signed [7:0]       origin_y,
  // current block store
  input  logic                    block_ready,
  output logic                    block_release,
  output logic [3:0]              read_row,
  // window
  input  logic                    window_ready,
  output logic                    read_valid,
  output logic [6:0]              read_v,
  output logic [6:0]              read_u,
  output logic                    read_wide,
  output logic                    base_load,
  output logic [3:0]              base_value,
  output logic                    limit_load,
  output logic [3:0]              limit_value,
  // SAD array, aligned with the rows
  output logic                    row_valid,
  output logic                    row_first,
  output logic                    row_last,
  output logic [COLUMNS-1:0]      column_enable,
  output logic                    group_merge,
  output logic [2:0]              merge_rate,
  output logic signed [7:0]       group_dx,
  output logic signed [7:0]       group_dy,
  output logic [TAG_BITS-1:0]     group_tag,
  // decision
  output logic                    block_start,
  output logic                    block_parity,
  output logic                    merge_none,
  input  logic                    skip,
  output logic                    result_allow,
  input  logic                    result_loaded,
  // block position
  output logic [7:0]              block_x,
  output logic [7:0]              block_y,
  output logic                    block_last
);

  localparam int GROUPS = 64 / COLUMNS;
  localparam int SEARCH_ROWS = 32;
  localparam int GROUP_ROWS = 16;
  localparam int PIPE_STAGES = ime_pkg::WINDOW_LATENCY;

  typedef enum logic [2:0] {
    STATE_COMMIT,
    STATE_LIST,
    STATE_BUILD,
    STATE_CHECK,
    STATE_MERGE,
    STATE_SEARCH,
    STATE_FINISH,
    STATE_DECIDE
  } state_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       merge;
    logic [2:0] slot;
    logic [1:0] group;
    logic [4:0] row;
    logic       final_merge;
    logic       final_search;
    logic       parity;
  } step_t;

  state_t      state;
  logic [1:0]  build_count;
  ime_pkg::successor_t following;
  logic        last_of_row;
  logic        lower_block;
  logic        limit_moves;
  logic [3:0]  row_start;
  logic [3:0]  next_row_start;
  logic [3:0]  block_base;
  logic [2:0]  merge_top;
  logic [2:0]  search_top;
  logic [2:0]  slot;
  logic [3:0]  step_row;
  logic [1:0]  group;
  logic [4:0]  search_row;
  logic [4:0]  later_scored;
  logic        more_merge;
  logic [2:0]  next_slot;
  logic [2:0]  first_slot;
  logic        reading;
  logic        step_last;
  logic        search_end;
  logic        searched_all;
  logic        moved;
  logic        base_pending;
  logic        list_pending;
  logic [PIPE_STAGES-1:0] valid_pipe;
  step_t       read_step;
  logic [6:0]  next_v;
  logic [6:0]  next_u;
  logic        request_clk;
  step_t       request_step;
  step_t       step_pipe [PIPE_STAGES];
  step_t       group_step;
  logic        group_clk;
  logic        group_load;
  logic [2:0]  group_slot;
  logic signed [7:0] group_dx_next;
  logic signed [7:0] group_dy_next;
  logic [2:0]  merge_rate_next;

  // Register the successor and the position flags
  // They settle two cycles after the block moves on, while the lists are still being built.
  always_ff @(posedge clk) begin
    following <= ime_pkg::successor(block_x, block_y, width, height);
    lower_block <= block_y[0] || 9'(block_y) + 9'd1 >= 9'(height);
  end

  assign last_of_row = following.row_end;
  assign block_last = following.picture_end;

  // Prepare the next base and fill limit
  // A row of tree blocks starts W + 6 columns after the one before. The fill limit moves
  // after a block of the lower block row, to the slot that no later block of the row reads,
  // and after a row's last block to the next row's eighth column.
  always_ff @(posedge clk) begin
    next_row_start <= last_of_row ? row_start + 4'(width) + 4'd6 : row_start;
    block_base <= row_start + 4'(block_x);
    limit_moves <= last_of_row || lower_block;
  end

  assign base_value = next_row_start + 4'(following.x);
  assign limit_value = last_of_row ? next_row_start + 4'd7 : block_base + 4'd8;

  // Find scored merge candidates in list order
  function automatic logic [2:0] lowest_set(input logic [4:0] mask);
    for (int i = 4; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_set = 3'(i);
      end
    end
    if (mask == 5'd0) begin
      lowest_set = 3'd0;
    end
  endfunction

  assign first_slot = lowest_set(merge_scored);
  assign later_scored = merge_scored & ~((5'd2 << slot) - 5'd1);
  assign more_merge = later_scored != 5'd0;
  assign next_slot = lowest_set(later_scored);

  // Step through the block
  assign reading = state == STATE_MERGE || state == STATE_SEARCH;
  assign search_end = group == 2'(GROUPS - 1) && search_row == 5'(SEARCH_ROWS - 1);
  assign step_last = step_row == 4'(GROUP_ROWS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_COMMIT;
      picture_active <= 1'b0;
      block_x <= '0;
      block_y <= '0;
      block_parity <= 1'b0;
      build_count <= '0;
      slot <= '0;
      step_row <= '0;
      group <= '0;
      search_row <= '0;
      searched_all <= 1'b0;
      moved <= 1'b0;
      list_pending <= 1'b0;
    end else begin
      if (list_start) begin
        list_pending <= 1'b0;
      end else if (commit_taken || (writeback_valid && !block_last)) begin
        list_pending <= 1'b1;
      end
      case (state)
        STATE_COMMIT: begin
          if (commit_taken) begin
            picture_active <= 1'b1;
            block_x <= '0;
            block_y <= '0;
            state <= STATE_LIST;
          end
        end
        STATE_LIST: begin
          if (list_start) begin
            build_count <= '0;
            state <= STATE_BUILD;
          end
          if (writeback_valid) begin
            if (block_last) begin
              picture_active <= 1'b0;
              state <= STATE_COMMIT;
            end else begin
              block_x <= following.x;
              block_y <= following.y;
            end
          end
        end
        STATE_BUILD: begin
          build_count <= build_count + 2'd1;
          if (build_count == 2'd1) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (block_ready && window_ready) begin
            block_parity <= !block_parity;
            searched_all <= 1'b0;
            moved <= 1'b0;
            step_row <= '0;
            group <= '0;
            search_row <= '0;
            slot <= first_slot;
            if (merge_scored != 5'd0) begin
              state <= STATE_MERGE;
            end else if (!merge_only) begin
              state <= STATE_SEARCH;
            end else begin
              state <= STATE_FINISH;
            end
          end
        end
        STATE_MERGE: begin
          step_row <= step_row + 4'd1;
          if (step_last) begin
            slot <= next_slot;
            if (!more_merge) begin
              state <= merge_only ? STATE_FINISH : STATE_SEARCH;
            end
          end
        end
        STATE_SEARCH: begin
          step_row <= step_row + 4'd1;
          if (step_last) begin
            group <= group + 2'd1;
            if (group == 2'(GROUPS - 1)) begin
              group <= '0;
              search_row <= search_row + 5'd1;
            end
            if (search_end) begin
              searched_all <= 1'b1;
              state <= STATE_FINISH;
            end else if (skip) begin
              state <= STATE_FINISH;
            end
          end
        end
        STATE_FINISH: begin
          state <= STATE_DECIDE;
        end
        default: begin
          if (!base_pending) begin
            moved <= 1'b1;
          end
          if (result_loaded) begin
            state <= STATE_LIST;
          end
        end
      endcase
    end
  end

  // Start the list builder once the write-back is in, or at once for a picture's first block
  assign list_start = state == STATE_LIST && early_ready && (list_pending || (writeback_valid && !block_last));

  assign block_start = state == STATE_CHECK && block_ready && window_ready;
  assign prefetch_start = block_start && !block_last;
  assign merge_none = merge_scored == 5'd0;

  // Move the window and free the current block after the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      base_load <= 1'b0;
      limit_load <= 1'b0;
      block_release <= 1'b0;
      base_pending <= 1'b0;
      row_start <= '0;
    end else begin
      base_load <= state == STATE_FINISH;
      limit_load <= state == STATE_FINISH && limit_moves;
      block_release <= state == STATE_FINISH;
      base_pending <= state == STATE_FINISH;
      if (base_load) begin
        row_start <= next_row_start;
      end
    end
  end

  // Hold a block that ends without a full search until the next block can start at once
  // The next window must be complete and the next block's neighbours fetched, so that its
  // write-back is followed by the first read within the bound. A fetch that waits for a
  // collocated entry does not hold the result, since the bound then counts from that entry.
  assign result_allow = state == STATE_DECIDE && moved
                        && (searched_all || block_last || (window_ready && (early_ready || entry_missing)));

  // Place the block's top row at window row 48 or 64
  // Both are multiples of 16, so the row within the block is a concatenation.
  assign merge_top = block_y[0] ? 3'd4 : 3'd3;
  assign search_top = block_y[0] ? 3'd3 : 3'd2;

  // Form the read of this cycle
  always_comb begin
    read_step.first = step_row == 4'd0;
    read_step.last = step_last;
    read_step.merge = state == STATE_MERGE;
    read_step.slot = slot;
    read_step.group = group;
    read_step.row = search_row;
    read_step.final_merge = state == STATE_MERGE && !more_merge;
    read_step.final_search = state == STATE_SEARCH && search_end;
    read_step.parity = block_parity;
    if (state == STATE_MERGE) begin
      next_v = 7'({merge_top, step_row} + 7'(merge_dy[slot]));
      next_u = 7'(7'd48 + merge_dx[slot]);
    end else begin
      next_v = 7'({search_top, step_row} + 7'(origin_y) + 7'(search_row));
      next_u = 7'(7'd16 + origin_x + 7'(COLUMNS * group));
    end
  end

  // Register the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PIPE_STAGES-2:0], reading};
    end
  end

  assign read_valid = valid_pipe[0];

  ime_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_v <= next_v;
    read_u <= next_u;
    read_wide <= state == STATE_SEARCH;
    read_row <= step_row;
    request_step <= read_step;
  end

  // Carry the step along with the window read
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= valid_pipe[PIPE_STAGES-1];
      row_first <= valid_pipe[PIPE_STAGES-1] && group_step.first;
      row_last <= valid_pipe[PIPE_STAGES-1] && group_step.last;
    end
  end

  assign step_pipe[0] = request_step;

  for (genvar s = 1; s < PIPE_STAGES; s++) begin : g_pipe
    logic  stage_clk;
    step_t stage_step;

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_pipe[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_step <= step_pipe[s-1];
    end

    assign step_pipe[s] = stage_step;
  end

  // Load the group's cost inputs with its first row
  assign group_step = step_pipe[PIPE_STAGES-1];
  assign group_load = valid_pipe[PIPE_STAGES-1] && group_step.first;
  assign group_slot = group_step.slot;

  always_comb begin
    if (group_step.merge) begin
      group_dx_next = merge_dx[group_slot];
      group_dy_next = merge_dy[group_slot];
    end else begin
      group_dx_next = origin_x - 8'sd32 + 8'(COLUMNS * group_step.group);
      group_dy_next = origin_y - 8'sd16 + 8'(group_step.row);
    end
    if (group_slot + 3'd1 < merge_count) begin
      merge_rate_next = group_slot + 3'd2;
    end else begin
      merge_rate_next = group_slot + 3'd1;
    end
  end

  ime_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_merge <= group_step.merge;
    merge_rate <= merge_rate_next;
    group_dx <= group_dx_next;
    group_dy <= group_dy_next;
    column_enable <= group_step.merge ? COLUMNS'(1) : {COLUMNS{1'b1}};
    group_tag <= {group_step.parity, group_step.final_search, group_step.final_merge, group_step.merge,
                  group_slot, 8'(group_dx_next), 8'(group_dy_next)};
  end

`ifndef SYNTHESIS
  // Check the block flow
  start_with_lists: assert property (@(posedge clk) disable iff (rst)
    list_start |-> early_ready);

  writeback_while_waiting: assert property (@(posedge clk) disable iff (rst)
    writeback_valid |-> state == STATE_LIST);

  base_after_reads: assert property (@(posedge clk) disable iff (rst)
    (base_load || limit_load) |-> !read_valid);

  limit_with_base: assert property (@(posedge clk) disable iff (rst)
    limit_load |-> base_load);

  position_in_picture: assert property (@(posedge clk) disable iff (rst)
    picture_active |-> block_x < width && block_y < height);
`endif

endmodule
